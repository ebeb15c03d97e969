# Printed by scripts/feed_points.py from the placed top (make feed-points OUTLINE=compact).
# Each rail's bumps stand 50 um apart, 25 um from the other rail's, as 16 um pads that touch
# each of the rail's M9 straps under them over the pad's length.
[power]
sources.VDD = [
  ["M9", 10.492, 23.28], ["M9", 10.492, 26.28], ["M9", 10.492, 29.28], ["M9", 10.492, 32.28], ["M9", 10.492, 35.28], ["M9", 10.492, 73.28], ["M9", 10.492, 76.28], ["M9", 10.492, 79.28], ["M9", 10.492, 82.28], ["M9", 10.492, 85.28], ["M9", 10.492, 123.28], ["M9", 10.492, 126.28], ["M9", 10.492, 129.28], ["M9", 10.492, 132.28], ["M9", 10.492, 135.28], ["M9", 10.492, 173.28], ["M9", 10.492, 176.28], ["M9", 10.492, 179.28], ["M9", 10.492, 182.28], ["M9", 10.492, 185.28], ["M9", 10.492, 223.28], ["M9", 10.492, 226.28], ["M9", 10.492, 229.28], ["M9", 10.492, 232.28], ["M9", 10.492, 235.28], ["M9", 10.492, 273.28], ["M9", 10.492, 276.28], ["M9", 10.492, 279.28], ["M9", 10.492, 282.28], ["M9", 10.492, 285.28], ["M9", 10.492, 323.28], ["M9", 10.492, 326.28], ["M9", 10.492, 329.28], ["M9", 10.492, 332.28], ["M9", 10.492, 335.28], ["M9", 16.492, 23.28], ["M9", 16.492, 26.28], ["M9", 16.492, 29.28], ["M9", 16.492, 32.28], ["M9", 16.492, 35.28], ["M9", 16.492, 73.28], ["M9", 16.492, 76.28], ["M9", 16.492, 79.28], ["M9", 16.492, 82.28], ["M9", 16.492, 85.28], ["M9", 16.492, 123.28], ["M9", 16.492, 126.28], ["M9", 16.492, 129.28], ["M9", 16.492, 132.28], ["M9", 16.492, 135.28], ["M9", 16.492, 173.28], ["M9", 16.492, 176.28], ["M9", 16.492, 179.28], ["M9", 16.492, 182.28], ["M9", 16.492, 185.28], ["M9", 16.492, 223.28], ["M9", 16.492, 226.28], ["M9", 16.492, 229.28], ["M9", 16.492, 232.28], ["M9", 16.492, 235.28], ["M9", 16.492, 273.28], ["M9", 16.492, 276.28], ["M9", 16.492, 279.28], ["M9", 16.492, 282.28], ["M9", 16.492, 285.28], ["M9", 16.492, 323.28], ["M9", 16.492, 326.28], ["M9", 16.492, 329.28], ["M9", 16.492, 332.28], ["M9", 16.492, 335.28],
  ["M9", 58.492, 23.28], ["M9", 58.492, 26.28], ["M9", 58.492, 29.28], ["M9", 58.492, 32.28], ["M9", 58.492, 35.28], ["M9", 58.492, 73.28], ["M9", 58.492, 76.28], ["M9", 58.492, 79.28], ["M9", 58.492, 82.28], ["M9", 58.492, 85.28], ["M9", 58.492, 123.28], ["M9", 58.492, 126.28], ["M9", 58.492, 129.28], ["M9", 58.492, 132.28], ["M9", 58.492, 135.28], ["M9", 58.492, 173.28], ["M9", 58.492, 176.28], ["M9", 58.492, 179.28], ["M9", 58.492, 182.28], ["M9", 58.492, 185.28], ["M9", 58.492, 223.28], ["M9", 58.492, 226.28], ["M9", 58.492, 229.28], ["M9", 58.492, 232.28], ["M9", 58.492, 235.28], ["M9", 58.492, 273.28], ["M9", 58.492, 276.28], ["M9", 58.492, 279.28], ["M9", 58.492, 282.28], ["M9", 58.492, 285.28], ["M9", 58.492, 323.28], ["M9", 58.492, 326.28], ["M9", 58.492, 329.28], ["M9", 58.492, 332.28], ["M9", 58.492, 335.28], ["M9", 64.492, 23.28], ["M9", 64.492, 26.28], ["M9", 64.492, 29.28], ["M9", 64.492, 32.28], ["M9", 64.492, 35.28], ["M9", 64.492, 73.28], ["M9", 64.492, 76.28], ["M9", 64.492, 79.28], ["M9", 64.492, 82.28], ["M9", 64.492, 85.28], ["M9", 64.492, 123.28], ["M9", 64.492, 126.28], ["M9", 64.492, 129.28], ["M9", 64.492, 132.28], ["M9", 64.492, 135.28], ["M9", 64.492, 173.28], ["M9", 64.492, 176.28], ["M9", 64.492, 179.28], ["M9", 64.492, 182.28], ["M9", 64.492, 185.28], ["M9", 64.492, 223.28], ["M9", 64.492, 226.28], ["M9", 64.492, 229.28], ["M9", 64.492, 232.28], ["M9", 64.492, 235.28], ["M9", 64.492, 273.28], ["M9", 64.492, 276.28], ["M9", 64.492, 279.28], ["M9", 64.492, 282.28], ["M9", 64.492, 285.28], ["M9", 64.492, 323.28], ["M9", 64.492, 326.28], ["M9", 64.492, 329.28], ["M9", 64.492, 332.28], ["M9", 64.492, 335.28], ["M9", 70.492, 23.28], ["M9", 70.492, 26.28], ["M9", 70.492, 29.28], ["M9", 70.492, 32.28], ["M9", 70.492, 35.28], ["M9", 70.492, 73.28], ["M9", 70.492, 76.28], ["M9", 70.492, 79.28], ["M9", 70.492, 82.28], ["M9", 70.492, 85.28], ["M9", 70.492, 123.28], ["M9", 70.492, 126.28], ["M9", 70.492, 129.28], ["M9", 70.492, 132.28], ["M9", 70.492, 135.28], ["M9", 70.492, 173.28], ["M9", 70.492, 176.28], ["M9", 70.492, 179.28], ["M9", 70.492, 182.28], ["M9", 70.492, 185.28], ["M9", 70.492, 223.28], ["M9", 70.492, 226.28], ["M9", 70.492, 229.28], ["M9", 70.492, 232.28], ["M9", 70.492, 235.28], ["M9", 70.492, 273.28], ["M9", 70.492, 276.28], ["M9", 70.492, 279.28], ["M9", 70.492, 282.28], ["M9", 70.492, 285.28], ["M9", 70.492, 323.28], ["M9", 70.492, 326.28], ["M9", 70.492, 329.28], ["M9", 70.492, 332.28], ["M9", 70.492, 335.28],
  ["M9", 106.492, 23.28], ["M9", 106.492, 26.28], ["M9", 106.492, 29.28], ["M9", 106.492, 32.28], ["M9", 106.492, 35.28], ["M9", 106.492, 73.28], ["M9", 106.492, 76.28], ["M9", 106.492, 79.28], ["M9", 106.492, 82.28], ["M9", 106.492, 85.28], ["M9", 106.492, 123.28], ["M9", 106.492, 126.28], ["M9", 106.492, 129.28], ["M9", 106.492, 132.28], ["M9", 106.492, 135.28], ["M9", 106.492, 173.28], ["M9", 106.492, 176.28], ["M9", 106.492, 179.28], ["M9", 106.492, 182.28], ["M9", 106.492, 185.28], ["M9", 106.492, 223.28], ["M9", 106.492, 226.28], ["M9", 106.492, 229.28], ["M9", 106.492, 232.28], ["M9", 106.492, 235.28], ["M9", 106.492, 273.28], ["M9", 106.492, 276.28], ["M9", 106.492, 279.28], ["M9", 106.492, 282.28], ["M9", 106.492, 285.28], ["M9", 106.492, 323.28], ["M9", 106.492, 326.28], ["M9", 106.492, 329.28], ["M9", 106.492, 332.28], ["M9", 106.492, 335.28], ["M9", 112.492, 23.28], ["M9", 112.492, 26.28], ["M9", 112.492, 29.28], ["M9", 112.492, 32.28], ["M9", 112.492, 35.28], ["M9", 112.492, 73.28], ["M9", 112.492, 76.28], ["M9", 112.492, 79.28], ["M9", 112.492, 82.28], ["M9", 112.492, 85.28], ["M9", 112.492, 123.28], ["M9", 112.492, 126.28], ["M9", 112.492, 129.28], ["M9", 112.492, 132.28], ["M9", 112.492, 135.28], ["M9", 112.492, 173.28], ["M9", 112.492, 176.28], ["M9", 112.492, 179.28], ["M9", 112.492, 182.28], ["M9", 112.492, 185.28], ["M9", 112.492, 223.28], ["M9", 112.492, 226.28], ["M9", 112.492, 229.28], ["M9", 112.492, 232.28], ["M9", 112.492, 235.28], ["M9", 112.492, 273.28], ["M9", 112.492, 276.28], ["M9", 112.492, 279.28], ["M9", 112.492, 282.28], ["M9", 112.492, 285.28], ["M9", 112.492, 323.28], ["M9", 112.492, 326.28], ["M9", 112.492, 329.28], ["M9", 112.492, 332.28], ["M9", 112.492, 335.28], ["M9", 118.492, 23.28], ["M9", 118.492, 26.28], ["M9", 118.492, 29.28], ["M9", 118.492, 32.28], ["M9", 118.492, 35.28], ["M9", 118.492, 73.28], ["M9", 118.492, 76.28], ["M9", 118.492, 79.28], ["M9", 118.492, 82.28], ["M9", 118.492, 85.28], ["M9", 118.492, 123.28], ["M9", 118.492, 126.28], ["M9", 118.492, 129.28], ["M9", 118.492, 132.28], ["M9", 118.492, 135.28], ["M9", 118.492, 173.28], ["M9", 118.492, 176.28], ["M9", 118.492, 179.28], ["M9", 118.492, 182.28], ["M9", 118.492, 185.28], ["M9", 118.492, 223.28], ["M9", 118.492, 226.28], ["M9", 118.492, 229.28], ["M9", 118.492, 232.28], ["M9", 118.492, 235.28], ["M9", 118.492, 273.28], ["M9", 118.492, 276.28], ["M9", 118.492, 279.28], ["M9", 118.492, 282.28], ["M9", 118.492, 285.28], ["M9", 118.492, 323.28], ["M9", 118.492, 326.28], ["M9", 118.492, 329.28], ["M9", 118.492, 332.28], ["M9", 118.492, 335.28],
  ["M9", 160.492, 23.28], ["M9", 160.492, 26.28], ["M9", 160.492, 29.28], ["M9", 160.492, 32.28], ["M9", 160.492, 35.28], ["M9", 160.492, 73.28], ["M9", 160.492, 76.28], ["M9", 160.492, 79.28], ["M9", 160.492, 82.28], ["M9", 160.492, 85.28], ["M9", 160.492, 123.28], ["M9", 160.492, 126.28], ["M9", 160.492, 129.28], ["M9", 160.492, 132.28], ["M9", 160.492, 135.28], ["M9", 160.492, 173.28], ["M9", 160.492, 176.28], ["M9", 160.492, 179.28], ["M9", 160.492, 182.28], ["M9", 160.492, 185.28], ["M9", 160.492, 223.28], ["M9", 160.492, 226.28], ["M9", 160.492, 229.28], ["M9", 160.492, 232.28], ["M9", 160.492, 235.28], ["M9", 160.492, 273.28], ["M9", 160.492, 276.28], ["M9", 160.492, 279.28], ["M9", 160.492, 282.28], ["M9", 160.492, 285.28], ["M9", 160.492, 323.28], ["M9", 160.492, 326.28], ["M9", 160.492, 329.28], ["M9", 160.492, 332.28], ["M9", 160.492, 335.28], ["M9", 166.492, 23.28], ["M9", 166.492, 26.28], ["M9", 166.492, 29.28], ["M9", 166.492, 32.28], ["M9", 166.492, 35.28], ["M9", 166.492, 73.28], ["M9", 166.492, 76.28], ["M9", 166.492, 79.28], ["M9", 166.492, 82.28], ["M9", 166.492, 85.28], ["M9", 166.492, 123.28], ["M9", 166.492, 126.28], ["M9", 166.492, 129.28], ["M9", 166.492, 132.28], ["M9", 166.492, 135.28], ["M9", 166.492, 173.28], ["M9", 166.492, 176.28], ["M9", 166.492, 179.28], ["M9", 166.492, 182.28], ["M9", 166.492, 185.28], ["M9", 166.492, 223.28], ["M9", 166.492, 226.28], ["M9", 166.492, 229.28], ["M9", 166.492, 232.28], ["M9", 166.492, 235.28], ["M9", 166.492, 273.28], ["M9", 166.492, 276.28], ["M9", 166.492, 279.28], ["M9", 166.492, 282.28], ["M9", 166.492, 285.28], ["M9", 166.492, 323.28], ["M9", 166.492, 326.28], ["M9", 166.492, 329.28], ["M9", 166.492, 332.28], ["M9", 166.492, 335.28],
  ["M9", 208.492, 23.28], ["M9", 208.492, 26.28], ["M9", 208.492, 29.28], ["M9", 208.492, 32.28], ["M9", 208.492, 35.28], ["M9", 208.492, 73.28], ["M9", 208.492, 76.28], ["M9", 208.492, 79.28], ["M9", 208.492, 82.28], ["M9", 208.492, 85.28], ["M9", 208.492, 123.28], ["M9", 208.492, 126.28], ["M9", 208.492, 129.28], ["M9", 208.492, 132.28], ["M9", 208.492, 135.28], ["M9", 208.492, 173.28], ["M9", 208.492, 176.28], ["M9", 208.492, 179.28], ["M9", 208.492, 182.28], ["M9", 208.492, 185.28], ["M9", 208.492, 223.28], ["M9", 208.492, 226.28], ["M9", 208.492, 229.28], ["M9", 208.492, 232.28], ["M9", 208.492, 235.28], ["M9", 208.492, 273.28], ["M9", 208.492, 276.28], ["M9", 208.492, 279.28], ["M9", 208.492, 282.28], ["M9", 208.492, 285.28], ["M9", 208.492, 323.28], ["M9", 208.492, 326.28], ["M9", 208.492, 329.28], ["M9", 208.492, 332.28], ["M9", 208.492, 335.28], ["M9", 214.492, 23.28], ["M9", 214.492, 26.28], ["M9", 214.492, 29.28], ["M9", 214.492, 32.28], ["M9", 214.492, 35.28], ["M9", 214.492, 73.28], ["M9", 214.492, 76.28], ["M9", 214.492, 79.28], ["M9", 214.492, 82.28], ["M9", 214.492, 85.28], ["M9", 214.492, 123.28], ["M9", 214.492, 126.28], ["M9", 214.492, 129.28], ["M9", 214.492, 132.28], ["M9", 214.492, 135.28], ["M9", 214.492, 173.28], ["M9", 214.492, 176.28], ["M9", 214.492, 179.28], ["M9", 214.492, 182.28], ["M9", 214.492, 185.28], ["M9", 214.492, 223.28], ["M9", 214.492, 226.28], ["M9", 214.492, 229.28], ["M9", 214.492, 232.28], ["M9", 214.492, 235.28], ["M9", 214.492, 273.28], ["M9", 214.492, 276.28], ["M9", 214.492, 279.28], ["M9", 214.492, 282.28], ["M9", 214.492, 285.28], ["M9", 214.492, 323.28], ["M9", 214.492, 326.28], ["M9", 214.492, 329.28], ["M9", 214.492, 332.28], ["M9", 214.492, 335.28], ["M9", 220.492, 23.28], ["M9", 220.492, 26.28], ["M9", 220.492, 29.28], ["M9", 220.492, 32.28], ["M9", 220.492, 35.28], ["M9", 220.492, 73.28], ["M9", 220.492, 76.28], ["M9", 220.492, 79.28], ["M9", 220.492, 82.28], ["M9", 220.492, 85.28], ["M9", 220.492, 123.28], ["M9", 220.492, 126.28], ["M9", 220.492, 129.28], ["M9", 220.492, 132.28], ["M9", 220.492, 135.28], ["M9", 220.492, 173.28], ["M9", 220.492, 176.28], ["M9", 220.492, 179.28], ["M9", 220.492, 182.28], ["M9", 220.492, 185.28], ["M9", 220.492, 223.28], ["M9", 220.492, 226.28], ["M9", 220.492, 229.28], ["M9", 220.492, 232.28], ["M9", 220.492, 235.28], ["M9", 220.492, 273.28], ["M9", 220.492, 276.28], ["M9", 220.492, 279.28], ["M9", 220.492, 282.28], ["M9", 220.492, 285.28], ["M9", 220.492, 323.28], ["M9", 220.492, 326.28], ["M9", 220.492, 329.28], ["M9", 220.492, 332.28], ["M9", 220.492, 335.28],
  ["M9", 256.492, 23.28], ["M9", 256.492, 26.28], ["M9", 256.492, 29.28], ["M9", 256.492, 32.28], ["M9", 256.492, 35.28], ["M9", 256.492, 73.28], ["M9", 256.492, 76.28], ["M9", 256.492, 79.28], ["M9", 256.492, 82.28], ["M9", 256.492, 85.28], ["M9", 256.492, 123.28], ["M9", 256.492, 126.28], ["M9", 256.492, 129.28], ["M9", 256.492, 132.28], ["M9", 256.492, 135.28], ["M9", 256.492, 173.28], ["M9", 256.492, 176.28], ["M9", 256.492, 179.28], ["M9", 256.492, 182.28], ["M9", 256.492, 185.28], ["M9", 256.492, 223.28], ["M9", 256.492, 226.28], ["M9", 256.492, 229.28], ["M9", 256.492, 232.28], ["M9", 256.492, 235.28], ["M9", 256.492, 273.28], ["M9", 256.492, 276.28], ["M9", 256.492, 279.28], ["M9", 256.492, 282.28], ["M9", 256.492, 285.28], ["M9", 256.492, 323.28], ["M9", 256.492, 326.28], ["M9", 256.492, 329.28], ["M9", 256.492, 332.28], ["M9", 256.492, 335.28], ["M9", 262.492, 23.28], ["M9", 262.492, 26.28], ["M9", 262.492, 29.28], ["M9", 262.492, 32.28], ["M9", 262.492, 35.28], ["M9", 262.492, 73.28], ["M9", 262.492, 76.28], ["M9", 262.492, 79.28], ["M9", 262.492, 82.28], ["M9", 262.492, 85.28], ["M9", 262.492, 123.28], ["M9", 262.492, 126.28], ["M9", 262.492, 129.28], ["M9", 262.492, 132.28], ["M9", 262.492, 135.28], ["M9", 262.492, 173.28], ["M9", 262.492, 176.28], ["M9", 262.492, 179.28], ["M9", 262.492, 182.28], ["M9", 262.492, 185.28], ["M9", 262.492, 223.28], ["M9", 262.492, 226.28], ["M9", 262.492, 229.28], ["M9", 262.492, 232.28], ["M9", 262.492, 235.28], ["M9", 262.492, 273.28], ["M9", 262.492, 276.28], ["M9", 262.492, 279.28], ["M9", 262.492, 282.28], ["M9", 262.492, 285.28], ["M9", 262.492, 323.28], ["M9", 262.492, 326.28], ["M9", 262.492, 329.28], ["M9", 262.492, 332.28], ["M9", 262.492, 335.28], ["M9", 268.492, 23.28], ["M9", 268.492, 26.28], ["M9", 268.492, 29.28], ["M9", 268.492, 32.28], ["M9", 268.492, 35.28], ["M9", 268.492, 73.28], ["M9", 268.492, 76.28], ["M9", 268.492, 79.28], ["M9", 268.492, 82.28], ["M9", 268.492, 85.28], ["M9", 268.492, 123.28], ["M9", 268.492, 126.28], ["M9", 268.492, 129.28], ["M9", 268.492, 132.28], ["M9", 268.492, 135.28], ["M9", 268.492, 173.28], ["M9", 268.492, 176.28], ["M9", 268.492, 179.28], ["M9", 268.492, 182.28], ["M9", 268.492, 185.28], ["M9", 268.492, 223.28], ["M9", 268.492, 226.28], ["M9", 268.492, 229.28], ["M9", 268.492, 232.28], ["M9", 268.492, 235.28], ["M9", 268.492, 273.28], ["M9", 268.492, 276.28], ["M9", 268.492, 279.28], ["M9", 268.492, 282.28], ["M9", 268.492, 285.28], ["M9", 268.492, 323.28], ["M9", 268.492, 326.28], ["M9", 268.492, 329.28], ["M9", 268.492, 332.28], ["M9", 268.492, 335.28],
  ["M9", 310.492, 23.28], ["M9", 310.492, 26.28], ["M9", 310.492, 29.28], ["M9", 310.492, 32.28], ["M9", 310.492, 35.28], ["M9", 310.492, 73.28], ["M9", 310.492, 76.28], ["M9", 310.492, 79.28], ["M9", 310.492, 82.28], ["M9", 310.492, 85.28], ["M9", 310.492, 123.28], ["M9", 310.492, 126.28], ["M9", 310.492, 129.28], ["M9", 310.492, 132.28], ["M9", 310.492, 135.28], ["M9", 310.492, 173.28], ["M9", 310.492, 176.28], ["M9", 310.492, 179.28], ["M9", 310.492, 182.28], ["M9", 310.492, 185.28], ["M9", 310.492, 223.28], ["M9", 310.492, 226.28], ["M9", 310.492, 229.28], ["M9", 310.492, 232.28], ["M9", 310.492, 235.28], ["M9", 310.492, 273.28], ["M9", 310.492, 276.28], ["M9", 310.492, 279.28], ["M9", 310.492, 282.28], ["M9", 310.492, 285.28], ["M9", 310.492, 323.28], ["M9", 310.492, 326.28], ["M9", 310.492, 329.28], ["M9", 310.492, 332.28], ["M9", 310.492, 335.28], ["M9", 316.492, 23.28], ["M9", 316.492, 26.28], ["M9", 316.492, 29.28], ["M9", 316.492, 32.28], ["M9", 316.492, 35.28], ["M9", 316.492, 73.28], ["M9", 316.492, 76.28], ["M9", 316.492, 79.28], ["M9", 316.492, 82.28], ["M9", 316.492, 85.28], ["M9", 316.492, 123.28], ["M9", 316.492, 126.28], ["M9", 316.492, 129.28], ["M9", 316.492, 132.28], ["M9", 316.492, 135.28], ["M9", 316.492, 173.28], ["M9", 316.492, 176.28], ["M9", 316.492, 179.28], ["M9", 316.492, 182.28], ["M9", 316.492, 185.28], ["M9", 316.492, 223.28], ["M9", 316.492, 226.28], ["M9", 316.492, 229.28], ["M9", 316.492, 232.28], ["M9", 316.492, 235.28], ["M9", 316.492, 273.28], ["M9", 316.492, 276.28], ["M9", 316.492, 279.28], ["M9", 316.492, 282.28], ["M9", 316.492, 285.28], ["M9", 316.492, 323.28], ["M9", 316.492, 326.28], ["M9", 316.492, 329.28], ["M9", 316.492, 332.28], ["M9", 316.492, 335.28],
  ["M9", 358.492, 23.28], ["M9", 358.492, 26.28], ["M9", 358.492, 29.28], ["M9", 358.492, 32.28], ["M9", 358.492, 35.28], ["M9", 358.492, 73.28], ["M9", 358.492, 76.28], ["M9", 358.492, 79.28], ["M9", 358.492, 82.28], ["M9", 358.492, 85.28], ["M9", 358.492, 123.28], ["M9", 358.492, 126.28], ["M9", 358.492, 129.28], ["M9", 358.492, 132.28], ["M9", 358.492, 135.28], ["M9", 358.492, 173.28], ["M9", 358.492, 176.28], ["M9", 358.492, 179.28], ["M9", 358.492, 182.28], ["M9", 358.492, 185.28], ["M9", 358.492, 223.28], ["M9", 358.492, 226.28], ["M9", 358.492, 229.28], ["M9", 358.492, 232.28], ["M9", 358.492, 235.28], ["M9", 358.492, 273.28], ["M9", 358.492, 276.28], ["M9", 358.492, 279.28], ["M9", 358.492, 282.28], ["M9", 358.492, 285.28], ["M9", 358.492, 323.28], ["M9", 358.492, 326.28], ["M9", 358.492, 329.28], ["M9", 358.492, 332.28], ["M9", 358.492, 335.28], ["M9", 364.492, 23.28], ["M9", 364.492, 26.28], ["M9", 364.492, 29.28], ["M9", 364.492, 32.28], ["M9", 364.492, 35.28], ["M9", 364.492, 73.28], ["M9", 364.492, 76.28], ["M9", 364.492, 79.28], ["M9", 364.492, 82.28], ["M9", 364.492, 85.28], ["M9", 364.492, 123.28], ["M9", 364.492, 126.28], ["M9", 364.492, 129.28], ["M9", 364.492, 132.28], ["M9", 364.492, 135.28], ["M9", 364.492, 173.28], ["M9", 364.492, 176.28], ["M9", 364.492, 179.28], ["M9", 364.492, 182.28], ["M9", 364.492, 185.28], ["M9", 364.492, 223.28], ["M9", 364.492, 226.28], ["M9", 364.492, 229.28], ["M9", 364.492, 232.28], ["M9", 364.492, 235.28], ["M9", 364.492, 273.28], ["M9", 364.492, 276.28], ["M9", 364.492, 279.28], ["M9", 364.492, 282.28], ["M9", 364.492, 285.28], ["M9", 364.492, 323.28], ["M9", 364.492, 326.28], ["M9", 364.492, 329.28], ["M9", 364.492, 332.28], ["M9", 364.492, 335.28], ["M9", 370.492, 23.28], ["M9", 370.492, 26.28], ["M9", 370.492, 29.28], ["M9", 370.492, 32.28], ["M9", 370.492, 35.28], ["M9", 370.492, 73.28], ["M9", 370.492, 76.28], ["M9", 370.492, 79.28], ["M9", 370.492, 82.28], ["M9", 370.492, 85.28], ["M9", 370.492, 123.28], ["M9", 370.492, 126.28], ["M9", 370.492, 129.28], ["M9", 370.492, 132.28], ["M9", 370.492, 135.28], ["M9", 370.492, 173.28], ["M9", 370.492, 176.28], ["M9", 370.492, 179.28], ["M9", 370.492, 182.28], ["M9", 370.492, 185.28], ["M9", 370.492, 223.28], ["M9", 370.492, 226.28], ["M9", 370.492, 229.28], ["M9", 370.492, 232.28], ["M9", 370.492, 235.28], ["M9", 370.492, 273.28], ["M9", 370.492, 276.28], ["M9", 370.492, 279.28], ["M9", 370.492, 282.28], ["M9", 370.492, 285.28], ["M9", 370.492, 323.28], ["M9", 370.492, 326.28], ["M9", 370.492, 329.28], ["M9", 370.492, 332.28], ["M9", 370.492, 335.28],
  ["M9", 406.492, 23.28], ["M9", 406.492, 26.28], ["M9", 406.492, 29.28], ["M9", 406.492, 32.28], ["M9", 406.492, 35.28], ["M9", 406.492, 73.28], ["M9", 406.492, 76.28], ["M9", 406.492, 79.28], ["M9", 406.492, 82.28], ["M9", 406.492, 85.28], ["M9", 406.492, 123.28], ["M9", 406.492, 126.28], ["M9", 406.492, 129.28], ["M9", 406.492, 132.28], ["M9", 406.492, 135.28], ["M9", 406.492, 173.28], ["M9", 406.492, 176.28], ["M9", 406.492, 179.28], ["M9", 406.492, 182.28], ["M9", 406.492, 185.28], ["M9", 406.492, 223.28], ["M9", 406.492, 226.28], ["M9", 406.492, 229.28], ["M9", 406.492, 232.28], ["M9", 406.492, 235.28], ["M9", 406.492, 273.28], ["M9", 406.492, 276.28], ["M9", 406.492, 279.28], ["M9", 406.492, 282.28], ["M9", 406.492, 285.28], ["M9", 406.492, 323.28], ["M9", 406.492, 326.28], ["M9", 406.492, 329.28], ["M9", 406.492, 332.28], ["M9", 406.492, 335.28], ["M9", 412.492, 23.28], ["M9", 412.492, 26.28], ["M9", 412.492, 29.28], ["M9", 412.492, 32.28], ["M9", 412.492, 35.28], ["M9", 412.492, 73.28], ["M9", 412.492, 76.28], ["M9", 412.492, 79.28], ["M9", 412.492, 82.28], ["M9", 412.492, 85.28], ["M9", 412.492, 123.28], ["M9", 412.492, 126.28], ["M9", 412.492, 129.28], ["M9", 412.492, 132.28], ["M9", 412.492, 135.28], ["M9", 412.492, 173.28], ["M9", 412.492, 176.28], ["M9", 412.492, 179.28], ["M9", 412.492, 182.28], ["M9", 412.492, 185.28], ["M9", 412.492, 223.28], ["M9", 412.492, 226.28], ["M9", 412.492, 229.28], ["M9", 412.492, 232.28], ["M9", 412.492, 235.28], ["M9", 412.492, 273.28], ["M9", 412.492, 276.28], ["M9", 412.492, 279.28], ["M9", 412.492, 282.28], ["M9", 412.492, 285.28], ["M9", 412.492, 323.28], ["M9", 412.492, 326.28], ["M9", 412.492, 329.28], ["M9", 412.492, 332.28], ["M9", 412.492, 335.28], ["M9", 418.492, 23.28], ["M9", 418.492, 26.28], ["M9", 418.492, 29.28], ["M9", 418.492, 32.28], ["M9", 418.492, 35.28], ["M9", 418.492, 73.28], ["M9", 418.492, 76.28], ["M9", 418.492, 79.28], ["M9", 418.492, 82.28], ["M9", 418.492, 85.28], ["M9", 418.492, 123.28], ["M9", 418.492, 126.28], ["M9", 418.492, 129.28], ["M9", 418.492, 132.28], ["M9", 418.492, 135.28], ["M9", 418.492, 173.28], ["M9", 418.492, 176.28], ["M9", 418.492, 179.28], ["M9", 418.492, 182.28], ["M9", 418.492, 185.28], ["M9", 418.492, 223.28], ["M9", 418.492, 226.28], ["M9", 418.492, 229.28], ["M9", 418.492, 232.28], ["M9", 418.492, 235.28], ["M9", 418.492, 273.28], ["M9", 418.492, 276.28], ["M9", 418.492, 279.28], ["M9", 418.492, 282.28], ["M9", 418.492, 285.28], ["M9", 418.492, 323.28], ["M9", 418.492, 326.28], ["M9", 418.492, 329.28], ["M9", 418.492, 332.28], ["M9", 418.492, 335.28],
  ["M9", 460.492, 23.28], ["M9", 460.492, 26.28], ["M9", 460.492, 29.28], ["M9", 460.492, 32.28], ["M9", 460.492, 35.28], ["M9", 460.492, 73.28], ["M9", 460.492, 76.28], ["M9", 460.492, 79.28], ["M9", 460.492, 82.28], ["M9", 460.492, 85.28], ["M9", 460.492, 123.28], ["M9", 460.492, 126.28], ["M9", 460.492, 129.28], ["M9", 460.492, 132.28], ["M9", 460.492, 135.28], ["M9", 460.492, 173.28], ["M9", 460.492, 176.28], ["M9", 460.492, 179.28], ["M9", 460.492, 182.28], ["M9", 460.492, 185.28], ["M9", 460.492, 223.28], ["M9", 460.492, 226.28], ["M9", 460.492, 229.28], ["M9", 460.492, 232.28], ["M9", 460.492, 235.28], ["M9", 460.492, 273.28], ["M9", 460.492, 276.28], ["M9", 460.492, 279.28], ["M9", 460.492, 282.28], ["M9", 460.492, 285.28], ["M9", 460.492, 323.28], ["M9", 460.492, 326.28], ["M9", 460.492, 329.28], ["M9", 460.492, 332.28], ["M9", 460.492, 335.28], ["M9", 466.492, 23.28], ["M9", 466.492, 26.28], ["M9", 466.492, 29.28], ["M9", 466.492, 32.28], ["M9", 466.492, 35.28], ["M9", 466.492, 73.28], ["M9", 466.492, 76.28], ["M9", 466.492, 79.28], ["M9", 466.492, 82.28], ["M9", 466.492, 85.28], ["M9", 466.492, 123.28], ["M9", 466.492, 126.28], ["M9", 466.492, 129.28], ["M9", 466.492, 132.28], ["M9", 466.492, 135.28], ["M9", 466.492, 173.28], ["M9", 466.492, 176.28], ["M9", 466.492, 179.28], ["M9", 466.492, 182.28], ["M9", 466.492, 185.28], ["M9", 466.492, 223.28], ["M9", 466.492, 226.28], ["M9", 466.492, 229.28], ["M9", 466.492, 232.28], ["M9", 466.492, 235.28], ["M9", 466.492, 273.28], ["M9", 466.492, 276.28], ["M9", 466.492, 279.28], ["M9", 466.492, 282.28], ["M9", 466.492, 285.28], ["M9", 466.492, 323.28], ["M9", 466.492, 326.28], ["M9", 466.492, 329.28], ["M9", 466.492, 332.28], ["M9", 466.492, 335.28],
]
sources.VSS = [
  ["M9", 31.492, 23.28], ["M9", 31.492, 26.28], ["M9", 31.492, 29.28], ["M9", 31.492, 32.28], ["M9", 31.492, 35.28], ["M9", 31.492, 73.28], ["M9", 31.492, 76.28], ["M9", 31.492, 79.28], ["M9", 31.492, 82.28], ["M9", 31.492, 85.28], ["M9", 31.492, 123.28], ["M9", 31.492, 126.28], ["M9", 31.492, 129.28], ["M9", 31.492, 132.28], ["M9", 31.492, 135.28], ["M9", 31.492, 173.28], ["M9", 31.492, 176.28], ["M9", 31.492, 179.28], ["M9", 31.492, 182.28], ["M9", 31.492, 185.28], ["M9", 31.492, 223.28], ["M9", 31.492, 226.28], ["M9", 31.492, 229.28], ["M9", 31.492, 232.28], ["M9", 31.492, 235.28], ["M9", 31.492, 273.28], ["M9", 31.492, 276.28], ["M9", 31.492, 279.28], ["M9", 31.492, 282.28], ["M9", 31.492, 285.28], ["M9", 31.492, 323.28], ["M9", 31.492, 326.28], ["M9", 31.492, 329.28], ["M9", 31.492, 332.28], ["M9", 31.492, 335.28], ["M9", 37.492, 23.28], ["M9", 37.492, 26.28], ["M9", 37.492, 29.28], ["M9", 37.492, 32.28], ["M9", 37.492, 35.28], ["M9", 37.492, 73.28], ["M9", 37.492, 76.28], ["M9", 37.492, 79.28], ["M9", 37.492, 82.28], ["M9", 37.492, 85.28], ["M9", 37.492, 123.28], ["M9", 37.492, 126.28], ["M9", 37.492, 129.28], ["M9", 37.492, 132.28], ["M9", 37.492, 135.28], ["M9", 37.492, 173.28], ["M9", 37.492, 176.28], ["M9", 37.492, 179.28], ["M9", 37.492, 182.28], ["M9", 37.492, 185.28], ["M9", 37.492, 223.28], ["M9", 37.492, 226.28], ["M9", 37.492, 229.28], ["M9", 37.492, 232.28], ["M9", 37.492, 235.28], ["M9", 37.492, 273.28], ["M9", 37.492, 276.28], ["M9", 37.492, 279.28], ["M9", 37.492, 282.28], ["M9", 37.492, 285.28], ["M9", 37.492, 323.28], ["M9", 37.492, 326.28], ["M9", 37.492, 329.28], ["M9", 37.492, 332.28], ["M9", 37.492, 335.28], ["M9", 43.492, 23.28], ["M9", 43.492, 26.28], ["M9", 43.492, 29.28], ["M9", 43.492, 32.28], ["M9", 43.492, 35.28], ["M9", 43.492, 73.28], ["M9", 43.492, 76.28], ["M9", 43.492, 79.28], ["M9", 43.492, 82.28], ["M9", 43.492, 85.28], ["M9", 43.492, 123.28], ["M9", 43.492, 126.28], ["M9", 43.492, 129.28], ["M9", 43.492, 132.28], ["M9", 43.492, 135.28], ["M9", 43.492, 173.28], ["M9", 43.492, 176.28], ["M9", 43.492, 179.28], ["M9", 43.492, 182.28], ["M9", 43.492, 185.28], ["M9", 43.492, 223.28], ["M9", 43.492, 226.28], ["M9", 43.492, 229.28], ["M9", 43.492, 232.28], ["M9", 43.492, 235.28], ["M9", 43.492, 273.28], ["M9", 43.492, 276.28], ["M9", 43.492, 279.28], ["M9", 43.492, 282.28], ["M9", 43.492, 285.28], ["M9", 43.492, 323.28], ["M9", 43.492, 326.28], ["M9", 43.492, 329.28], ["M9", 43.492, 332.28], ["M9", 43.492, 335.28],
  ["M9", 85.492, 23.28], ["M9", 85.492, 26.28], ["M9", 85.492, 29.28], ["M9", 85.492, 32.28], ["M9", 85.492, 35.28], ["M9", 85.492, 73.28], ["M9", 85.492, 76.28], ["M9", 85.492, 79.28], ["M9", 85.492, 82.28], ["M9", 85.492, 85.28], ["M9", 85.492, 123.28], ["M9", 85.492, 126.28], ["M9", 85.492, 129.28], ["M9", 85.492, 132.28], ["M9", 85.492, 135.28], ["M9", 85.492, 173.28], ["M9", 85.492, 176.28], ["M9", 85.492, 179.28], ["M9", 85.492, 182.28], ["M9", 85.492, 185.28], ["M9", 85.492, 223.28], ["M9", 85.492, 226.28], ["M9", 85.492, 229.28], ["M9", 85.492, 232.28], ["M9", 85.492, 235.28], ["M9", 85.492, 273.28], ["M9", 85.492, 276.28], ["M9", 85.492, 279.28], ["M9", 85.492, 282.28], ["M9", 85.492, 285.28], ["M9", 85.492, 323.28], ["M9", 85.492, 326.28], ["M9", 85.492, 329.28], ["M9", 85.492, 332.28], ["M9", 85.492, 335.28], ["M9", 91.492, 23.28], ["M9", 91.492, 26.28], ["M9", 91.492, 29.28], ["M9", 91.492, 32.28], ["M9", 91.492, 35.28], ["M9", 91.492, 73.28], ["M9", 91.492, 76.28], ["M9", 91.492, 79.28], ["M9", 91.492, 82.28], ["M9", 91.492, 85.28], ["M9", 91.492, 123.28], ["M9", 91.492, 126.28], ["M9", 91.492, 129.28], ["M9", 91.492, 132.28], ["M9", 91.492, 135.28], ["M9", 91.492, 173.28], ["M9", 91.492, 176.28], ["M9", 91.492, 179.28], ["M9", 91.492, 182.28], ["M9", 91.492, 185.28], ["M9", 91.492, 223.28], ["M9", 91.492, 226.28], ["M9", 91.492, 229.28], ["M9", 91.492, 232.28], ["M9", 91.492, 235.28], ["M9", 91.492, 273.28], ["M9", 91.492, 276.28], ["M9", 91.492, 279.28], ["M9", 91.492, 282.28], ["M9", 91.492, 285.28], ["M9", 91.492, 323.28], ["M9", 91.492, 326.28], ["M9", 91.492, 329.28], ["M9", 91.492, 332.28], ["M9", 91.492, 335.28],
  ["M9", 133.492, 23.28], ["M9", 133.492, 26.28], ["M9", 133.492, 29.28], ["M9", 133.492, 32.28], ["M9", 133.492, 35.28], ["M9", 133.492, 73.28], ["M9", 133.492, 76.28], ["M9", 133.492, 79.28], ["M9", 133.492, 82.28], ["M9", 133.492, 85.28], ["M9", 133.492, 123.28], ["M9", 133.492, 126.28], ["M9", 133.492, 129.28], ["M9", 133.492, 132.28], ["M9", 133.492, 135.28], ["M9", 133.492, 173.28], ["M9", 133.492, 176.28], ["M9", 133.492, 179.28], ["M9", 133.492, 182.28], ["M9", 133.492, 185.28], ["M9", 133.492, 223.28], ["M9", 133.492, 226.28], ["M9", 133.492, 229.28], ["M9", 133.492, 232.28], ["M9", 133.492, 235.28], ["M9", 133.492, 273.28], ["M9", 133.492, 276.28], ["M9", 133.492, 279.28], ["M9", 133.492, 282.28], ["M9", 133.492, 285.28], ["M9", 133.492, 323.28], ["M9", 133.492, 326.28], ["M9", 133.492, 329.28], ["M9", 133.492, 332.28], ["M9", 133.492, 335.28], ["M9", 139.492, 23.28], ["M9", 139.492, 26.28], ["M9", 139.492, 29.28], ["M9", 139.492, 32.28], ["M9", 139.492, 35.28], ["M9", 139.492, 73.28], ["M9", 139.492, 76.28], ["M9", 139.492, 79.28], ["M9", 139.492, 82.28], ["M9", 139.492, 85.28], ["M9", 139.492, 123.28], ["M9", 139.492, 126.28], ["M9", 139.492, 129.28], ["M9", 139.492, 132.28], ["M9", 139.492, 135.28], ["M9", 139.492, 173.28], ["M9", 139.492, 176.28], ["M9", 139.492, 179.28], ["M9", 139.492, 182.28], ["M9", 139.492, 185.28], ["M9", 139.492, 223.28], ["M9", 139.492, 226.28], ["M9", 139.492, 229.28], ["M9", 139.492, 232.28], ["M9", 139.492, 235.28], ["M9", 139.492, 273.28], ["M9", 139.492, 276.28], ["M9", 139.492, 279.28], ["M9", 139.492, 282.28], ["M9", 139.492, 285.28], ["M9", 139.492, 323.28], ["M9", 139.492, 326.28], ["M9", 139.492, 329.28], ["M9", 139.492, 332.28], ["M9", 139.492, 335.28], ["M9", 145.492, 23.28], ["M9", 145.492, 26.28], ["M9", 145.492, 29.28], ["M9", 145.492, 32.28], ["M9", 145.492, 35.28], ["M9", 145.492, 73.28], ["M9", 145.492, 76.28], ["M9", 145.492, 79.28], ["M9", 145.492, 82.28], ["M9", 145.492, 85.28], ["M9", 145.492, 123.28], ["M9", 145.492, 126.28], ["M9", 145.492, 129.28], ["M9", 145.492, 132.28], ["M9", 145.492, 135.28], ["M9", 145.492, 173.28], ["M9", 145.492, 176.28], ["M9", 145.492, 179.28], ["M9", 145.492, 182.28], ["M9", 145.492, 185.28], ["M9", 145.492, 223.28], ["M9", 145.492, 226.28], ["M9", 145.492, 229.28], ["M9", 145.492, 232.28], ["M9", 145.492, 235.28], ["M9", 145.492, 273.28], ["M9", 145.492, 276.28], ["M9", 145.492, 279.28], ["M9", 145.492, 282.28], ["M9", 145.492, 285.28], ["M9", 145.492, 323.28], ["M9", 145.492, 326.28], ["M9", 145.492, 329.28], ["M9", 145.492, 332.28], ["M9", 145.492, 335.28],
  ["M9", 181.492, 23.28], ["M9", 181.492, 26.28], ["M9", 181.492, 29.28], ["M9", 181.492, 32.28], ["M9", 181.492, 35.28], ["M9", 181.492, 73.28], ["M9", 181.492, 76.28], ["M9", 181.492, 79.28], ["M9", 181.492, 82.28], ["M9", 181.492, 85.28], ["M9", 181.492, 123.28], ["M9", 181.492, 126.28], ["M9", 181.492, 129.28], ["M9", 181.492, 132.28], ["M9", 181.492, 135.28], ["M9", 181.492, 173.28], ["M9", 181.492, 176.28], ["M9", 181.492, 179.28], ["M9", 181.492, 182.28], ["M9", 181.492, 185.28], ["M9", 181.492, 223.28], ["M9", 181.492, 226.28], ["M9", 181.492, 229.28], ["M9", 181.492, 232.28], ["M9", 181.492, 235.28], ["M9", 181.492, 273.28], ["M9", 181.492, 276.28], ["M9", 181.492, 279.28], ["M9", 181.492, 282.28], ["M9", 181.492, 285.28], ["M9", 181.492, 323.28], ["M9", 181.492, 326.28], ["M9", 181.492, 329.28], ["M9", 181.492, 332.28], ["M9", 181.492, 335.28], ["M9", 187.492, 23.28], ["M9", 187.492, 26.28], ["M9", 187.492, 29.28], ["M9", 187.492, 32.28], ["M9", 187.492, 35.28], ["M9", 187.492, 73.28], ["M9", 187.492, 76.28], ["M9", 187.492, 79.28], ["M9", 187.492, 82.28], ["M9", 187.492, 85.28], ["M9", 187.492, 123.28], ["M9", 187.492, 126.28], ["M9", 187.492, 129.28], ["M9", 187.492, 132.28], ["M9", 187.492, 135.28], ["M9", 187.492, 173.28], ["M9", 187.492, 176.28], ["M9", 187.492, 179.28], ["M9", 187.492, 182.28], ["M9", 187.492, 185.28], ["M9", 187.492, 223.28], ["M9", 187.492, 226.28], ["M9", 187.492, 229.28], ["M9", 187.492, 232.28], ["M9", 187.492, 235.28], ["M9", 187.492, 273.28], ["M9", 187.492, 276.28], ["M9", 187.492, 279.28], ["M9", 187.492, 282.28], ["M9", 187.492, 285.28], ["M9", 187.492, 323.28], ["M9", 187.492, 326.28], ["M9", 187.492, 329.28], ["M9", 187.492, 332.28], ["M9", 187.492, 335.28], ["M9", 193.492, 23.28], ["M9", 193.492, 26.28], ["M9", 193.492, 29.28], ["M9", 193.492, 32.28], ["M9", 193.492, 35.28], ["M9", 193.492, 73.28], ["M9", 193.492, 76.28], ["M9", 193.492, 79.28], ["M9", 193.492, 82.28], ["M9", 193.492, 85.28], ["M9", 193.492, 123.28], ["M9", 193.492, 126.28], ["M9", 193.492, 129.28], ["M9", 193.492, 132.28], ["M9", 193.492, 135.28], ["M9", 193.492, 173.28], ["M9", 193.492, 176.28], ["M9", 193.492, 179.28], ["M9", 193.492, 182.28], ["M9", 193.492, 185.28], ["M9", 193.492, 223.28], ["M9", 193.492, 226.28], ["M9", 193.492, 229.28], ["M9", 193.492, 232.28], ["M9", 193.492, 235.28], ["M9", 193.492, 273.28], ["M9", 193.492, 276.28], ["M9", 193.492, 279.28], ["M9", 193.492, 282.28], ["M9", 193.492, 285.28], ["M9", 193.492, 323.28], ["M9", 193.492, 326.28], ["M9", 193.492, 329.28], ["M9", 193.492, 332.28], ["M9", 193.492, 335.28],
  ["M9", 235.492, 23.28], ["M9", 235.492, 26.28], ["M9", 235.492, 29.28], ["M9", 235.492, 32.28], ["M9", 235.492, 35.28], ["M9", 235.492, 73.28], ["M9", 235.492, 76.28], ["M9", 235.492, 79.28], ["M9", 235.492, 82.28], ["M9", 235.492, 85.28], ["M9", 235.492, 123.28], ["M9", 235.492, 126.28], ["M9", 235.492, 129.28], ["M9", 235.492, 132.28], ["M9", 235.492, 135.28], ["M9", 235.492, 173.28], ["M9", 235.492, 176.28], ["M9", 235.492, 179.28], ["M9", 235.492, 182.28], ["M9", 235.492, 185.28], ["M9", 235.492, 223.28], ["M9", 235.492, 226.28], ["M9", 235.492, 229.28], ["M9", 235.492, 232.28], ["M9", 235.492, 235.28], ["M9", 235.492, 273.28], ["M9", 235.492, 276.28], ["M9", 235.492, 279.28], ["M9", 235.492, 282.28], ["M9", 235.492, 285.28], ["M9", 235.492, 323.28], ["M9", 235.492, 326.28], ["M9", 235.492, 329.28], ["M9", 235.492, 332.28], ["M9", 235.492, 335.28], ["M9", 241.492, 23.28], ["M9", 241.492, 26.28], ["M9", 241.492, 29.28], ["M9", 241.492, 32.28], ["M9", 241.492, 35.28], ["M9", 241.492, 73.28], ["M9", 241.492, 76.28], ["M9", 241.492, 79.28], ["M9", 241.492, 82.28], ["M9", 241.492, 85.28], ["M9", 241.492, 123.28], ["M9", 241.492, 126.28], ["M9", 241.492, 129.28], ["M9", 241.492, 132.28], ["M9", 241.492, 135.28], ["M9", 241.492, 173.28], ["M9", 241.492, 176.28], ["M9", 241.492, 179.28], ["M9", 241.492, 182.28], ["M9", 241.492, 185.28], ["M9", 241.492, 223.28], ["M9", 241.492, 226.28], ["M9", 241.492, 229.28], ["M9", 241.492, 232.28], ["M9", 241.492, 235.28], ["M9", 241.492, 273.28], ["M9", 241.492, 276.28], ["M9", 241.492, 279.28], ["M9", 241.492, 282.28], ["M9", 241.492, 285.28], ["M9", 241.492, 323.28], ["M9", 241.492, 326.28], ["M9", 241.492, 329.28], ["M9", 241.492, 332.28], ["M9", 241.492, 335.28],
  ["M9", 283.492, 23.28], ["M9", 283.492, 26.28], ["M9", 283.492, 29.28], ["M9", 283.492, 32.28], ["M9", 283.492, 35.28], ["M9", 283.492, 73.28], ["M9", 283.492, 76.28], ["M9", 283.492, 79.28], ["M9", 283.492, 82.28], ["M9", 283.492, 85.28], ["M9", 283.492, 123.28], ["M9", 283.492, 126.28], ["M9", 283.492, 129.28], ["M9", 283.492, 132.28], ["M9", 283.492, 135.28], ["M9", 283.492, 173.28], ["M9", 283.492, 176.28], ["M9", 283.492, 179.28], ["M9", 283.492, 182.28], ["M9", 283.492, 185.28], ["M9", 283.492, 223.28], ["M9", 283.492, 226.28], ["M9", 283.492, 229.28], ["M9", 283.492, 232.28], ["M9", 283.492, 235.28], ["M9", 283.492, 273.28], ["M9", 283.492, 276.28], ["M9", 283.492, 279.28], ["M9", 283.492, 282.28], ["M9", 283.492, 285.28], ["M9", 283.492, 323.28], ["M9", 283.492, 326.28], ["M9", 283.492, 329.28], ["M9", 283.492, 332.28], ["M9", 283.492, 335.28], ["M9", 289.492, 23.28], ["M9", 289.492, 26.28], ["M9", 289.492, 29.28], ["M9", 289.492, 32.28], ["M9", 289.492, 35.28], ["M9", 289.492, 73.28], ["M9", 289.492, 76.28], ["M9", 289.492, 79.28], ["M9", 289.492, 82.28], ["M9", 289.492, 85.28], ["M9", 289.492, 123.28], ["M9", 289.492, 126.28], ["M9", 289.492, 129.28], ["M9", 289.492, 132.28], ["M9", 289.492, 135.28], ["M9", 289.492, 173.28], ["M9", 289.492, 176.28], ["M9", 289.492, 179.28], ["M9", 289.492, 182.28], ["M9", 289.492, 185.28], ["M9", 289.492, 223.28], ["M9", 289.492, 226.28], ["M9", 289.492, 229.28], ["M9", 289.492, 232.28], ["M9", 289.492, 235.28], ["M9", 289.492, 273.28], ["M9", 289.492, 276.28], ["M9", 289.492, 279.28], ["M9", 289.492, 282.28], ["M9", 289.492, 285.28], ["M9", 289.492, 323.28], ["M9", 289.492, 326.28], ["M9", 289.492, 329.28], ["M9", 289.492, 332.28], ["M9", 289.492, 335.28], ["M9", 295.492, 23.28], ["M9", 295.492, 26.28], ["M9", 295.492, 29.28], ["M9", 295.492, 32.28], ["M9", 295.492, 35.28], ["M9", 295.492, 73.28], ["M9", 295.492, 76.28], ["M9", 295.492, 79.28], ["M9", 295.492, 82.28], ["M9", 295.492, 85.28], ["M9", 295.492, 123.28], ["M9", 295.492, 126.28], ["M9", 295.492, 129.28], ["M9", 295.492, 132.28], ["M9", 295.492, 135.28], ["M9", 295.492, 173.28], ["M9", 295.492, 176.28], ["M9", 295.492, 179.28], ["M9", 295.492, 182.28], ["M9", 295.492, 185.28], ["M9", 295.492, 223.28], ["M9", 295.492, 226.28], ["M9", 295.492, 229.28], ["M9", 295.492, 232.28], ["M9", 295.492, 235.28], ["M9", 295.492, 273.28], ["M9", 295.492, 276.28], ["M9", 295.492, 279.28], ["M9", 295.492, 282.28], ["M9", 295.492, 285.28], ["M9", 295.492, 323.28], ["M9", 295.492, 326.28], ["M9", 295.492, 329.28], ["M9", 295.492, 332.28], ["M9", 295.492, 335.28],
  ["M9", 331.492, 23.28], ["M9", 331.492, 26.28], ["M9", 331.492, 29.28], ["M9", 331.492, 32.28], ["M9", 331.492, 35.28], ["M9", 331.492, 73.28], ["M9", 331.492, 76.28], ["M9", 331.492, 79.28], ["M9", 331.492, 82.28], ["M9", 331.492, 85.28], ["M9", 331.492, 123.28], ["M9", 331.492, 126.28], ["M9", 331.492, 129.28], ["M9", 331.492, 132.28], ["M9", 331.492, 135.28], ["M9", 331.492, 173.28], ["M9", 331.492, 176.28], ["M9", 331.492, 179.28], ["M9", 331.492, 182.28], ["M9", 331.492, 185.28], ["M9", 331.492, 223.28], ["M9", 331.492, 226.28], ["M9", 331.492, 229.28], ["M9", 331.492, 232.28], ["M9", 331.492, 235.28], ["M9", 331.492, 273.28], ["M9", 331.492, 276.28], ["M9", 331.492, 279.28], ["M9", 331.492, 282.28], ["M9", 331.492, 285.28], ["M9", 331.492, 323.28], ["M9", 331.492, 326.28], ["M9", 331.492, 329.28], ["M9", 331.492, 332.28], ["M9", 331.492, 335.28], ["M9", 337.492, 23.28], ["M9", 337.492, 26.28], ["M9", 337.492, 29.28], ["M9", 337.492, 32.28], ["M9", 337.492, 35.28], ["M9", 337.492, 73.28], ["M9", 337.492, 76.28], ["M9", 337.492, 79.28], ["M9", 337.492, 82.28], ["M9", 337.492, 85.28], ["M9", 337.492, 123.28], ["M9", 337.492, 126.28], ["M9", 337.492, 129.28], ["M9", 337.492, 132.28], ["M9", 337.492, 135.28], ["M9", 337.492, 173.28], ["M9", 337.492, 176.28], ["M9", 337.492, 179.28], ["M9", 337.492, 182.28], ["M9", 337.492, 185.28], ["M9", 337.492, 223.28], ["M9", 337.492, 226.28], ["M9", 337.492, 229.28], ["M9", 337.492, 232.28], ["M9", 337.492, 235.28], ["M9", 337.492, 273.28], ["M9", 337.492, 276.28], ["M9", 337.492, 279.28], ["M9", 337.492, 282.28], ["M9", 337.492, 285.28], ["M9", 337.492, 323.28], ["M9", 337.492, 326.28], ["M9", 337.492, 329.28], ["M9", 337.492, 332.28], ["M9", 337.492, 335.28], ["M9", 343.492, 23.28], ["M9", 343.492, 26.28], ["M9", 343.492, 29.28], ["M9", 343.492, 32.28], ["M9", 343.492, 35.28], ["M9", 343.492, 73.28], ["M9", 343.492, 76.28], ["M9", 343.492, 79.28], ["M9", 343.492, 82.28], ["M9", 343.492, 85.28], ["M9", 343.492, 123.28], ["M9", 343.492, 126.28], ["M9", 343.492, 129.28], ["M9", 343.492, 132.28], ["M9", 343.492, 135.28], ["M9", 343.492, 173.28], ["M9", 343.492, 176.28], ["M9", 343.492, 179.28], ["M9", 343.492, 182.28], ["M9", 343.492, 185.28], ["M9", 343.492, 223.28], ["M9", 343.492, 226.28], ["M9", 343.492, 229.28], ["M9", 343.492, 232.28], ["M9", 343.492, 235.28], ["M9", 343.492, 273.28], ["M9", 343.492, 276.28], ["M9", 343.492, 279.28], ["M9", 343.492, 282.28], ["M9", 343.492, 285.28], ["M9", 343.492, 323.28], ["M9", 343.492, 326.28], ["M9", 343.492, 329.28], ["M9", 343.492, 332.28], ["M9", 343.492, 335.28],
  ["M9", 385.492, 23.28], ["M9", 385.492, 26.28], ["M9", 385.492, 29.28], ["M9", 385.492, 32.28], ["M9", 385.492, 35.28], ["M9", 385.492, 73.28], ["M9", 385.492, 76.28], ["M9", 385.492, 79.28], ["M9", 385.492, 82.28], ["M9", 385.492, 85.28], ["M9", 385.492, 123.28], ["M9", 385.492, 126.28], ["M9", 385.492, 129.28], ["M9", 385.492, 132.28], ["M9", 385.492, 135.28], ["M9", 385.492, 173.28], ["M9", 385.492, 176.28], ["M9", 385.492, 179.28], ["M9", 385.492, 182.28], ["M9", 385.492, 185.28], ["M9", 385.492, 223.28], ["M9", 385.492, 226.28], ["M9", 385.492, 229.28], ["M9", 385.492, 232.28], ["M9", 385.492, 235.28], ["M9", 385.492, 273.28], ["M9", 385.492, 276.28], ["M9", 385.492, 279.28], ["M9", 385.492, 282.28], ["M9", 385.492, 285.28], ["M9", 385.492, 323.28], ["M9", 385.492, 326.28], ["M9", 385.492, 329.28], ["M9", 385.492, 332.28], ["M9", 385.492, 335.28], ["M9", 391.492, 23.28], ["M9", 391.492, 26.28], ["M9", 391.492, 29.28], ["M9", 391.492, 32.28], ["M9", 391.492, 35.28], ["M9", 391.492, 73.28], ["M9", 391.492, 76.28], ["M9", 391.492, 79.28], ["M9", 391.492, 82.28], ["M9", 391.492, 85.28], ["M9", 391.492, 123.28], ["M9", 391.492, 126.28], ["M9", 391.492, 129.28], ["M9", 391.492, 132.28], ["M9", 391.492, 135.28], ["M9", 391.492, 173.28], ["M9", 391.492, 176.28], ["M9", 391.492, 179.28], ["M9", 391.492, 182.28], ["M9", 391.492, 185.28], ["M9", 391.492, 223.28], ["M9", 391.492, 226.28], ["M9", 391.492, 229.28], ["M9", 391.492, 232.28], ["M9", 391.492, 235.28], ["M9", 391.492, 273.28], ["M9", 391.492, 276.28], ["M9", 391.492, 279.28], ["M9", 391.492, 282.28], ["M9", 391.492, 285.28], ["M9", 391.492, 323.28], ["M9", 391.492, 326.28], ["M9", 391.492, 329.28], ["M9", 391.492, 332.28], ["M9", 391.492, 335.28],
  ["M9", 433.492, 23.28], ["M9", 433.492, 26.28], ["M9", 433.492, 29.28], ["M9", 433.492, 32.28], ["M9", 433.492, 35.28], ["M9", 433.492, 73.28], ["M9", 433.492, 76.28], ["M9", 433.492, 79.28], ["M9", 433.492, 82.28], ["M9", 433.492, 85.28], ["M9", 433.492, 123.28], ["M9", 433.492, 126.28], ["M9", 433.492, 129.28], ["M9", 433.492, 132.28], ["M9", 433.492, 135.28], ["M9", 433.492, 173.28], ["M9", 433.492, 176.28], ["M9", 433.492, 179.28], ["M9", 433.492, 182.28], ["M9", 433.492, 185.28], ["M9", 433.492, 223.28], ["M9", 433.492, 226.28], ["M9", 433.492, 229.28], ["M9", 433.492, 232.28], ["M9", 433.492, 235.28], ["M9", 433.492, 273.28], ["M9", 433.492, 276.28], ["M9", 433.492, 279.28], ["M9", 433.492, 282.28], ["M9", 433.492, 285.28], ["M9", 433.492, 323.28], ["M9", 433.492, 326.28], ["M9", 433.492, 329.28], ["M9", 433.492, 332.28], ["M9", 433.492, 335.28], ["M9", 439.492, 23.28], ["M9", 439.492, 26.28], ["M9", 439.492, 29.28], ["M9", 439.492, 32.28], ["M9", 439.492, 35.28], ["M9", 439.492, 73.28], ["M9", 439.492, 76.28], ["M9", 439.492, 79.28], ["M9", 439.492, 82.28], ["M9", 439.492, 85.28], ["M9", 439.492, 123.28], ["M9", 439.492, 126.28], ["M9", 439.492, 129.28], ["M9", 439.492, 132.28], ["M9", 439.492, 135.28], ["M9", 439.492, 173.28], ["M9", 439.492, 176.28], ["M9", 439.492, 179.28], ["M9", 439.492, 182.28], ["M9", 439.492, 185.28], ["M9", 439.492, 223.28], ["M9", 439.492, 226.28], ["M9", 439.492, 229.28], ["M9", 439.492, 232.28], ["M9", 439.492, 235.28], ["M9", 439.492, 273.28], ["M9", 439.492, 276.28], ["M9", 439.492, 279.28], ["M9", 439.492, 282.28], ["M9", 439.492, 285.28], ["M9", 439.492, 323.28], ["M9", 439.492, 326.28], ["M9", 439.492, 329.28], ["M9", 439.492, 332.28], ["M9", 439.492, 335.28], ["M9", 445.492, 23.28], ["M9", 445.492, 26.28], ["M9", 445.492, 29.28], ["M9", 445.492, 32.28], ["M9", 445.492, 35.28], ["M9", 445.492, 73.28], ["M9", 445.492, 76.28], ["M9", 445.492, 79.28], ["M9", 445.492, 82.28], ["M9", 445.492, 85.28], ["M9", 445.492, 123.28], ["M9", 445.492, 126.28], ["M9", 445.492, 129.28], ["M9", 445.492, 132.28], ["M9", 445.492, 135.28], ["M9", 445.492, 173.28], ["M9", 445.492, 176.28], ["M9", 445.492, 179.28], ["M9", 445.492, 182.28], ["M9", 445.492, 185.28], ["M9", 445.492, 223.28], ["M9", 445.492, 226.28], ["M9", 445.492, 229.28], ["M9", 445.492, 232.28], ["M9", 445.492, 235.28], ["M9", 445.492, 273.28], ["M9", 445.492, 276.28], ["M9", 445.492, 279.28], ["M9", 445.492, 282.28], ["M9", 445.492, 285.28], ["M9", 445.492, 323.28], ["M9", 445.492, 326.28], ["M9", 445.492, 329.28], ["M9", 445.492, 332.28], ["M9", 445.492, 335.28],
  ["M9", 481.492, 23.28], ["M9", 481.492, 26.28], ["M9", 481.492, 29.28], ["M9", 481.492, 32.28], ["M9", 481.492, 35.28], ["M9", 481.492, 73.28], ["M9", 481.492, 76.28], ["M9", 481.492, 79.28], ["M9", 481.492, 82.28], ["M9", 481.492, 85.28], ["M9", 481.492, 123.28], ["M9", 481.492, 126.28], ["M9", 481.492, 129.28], ["M9", 481.492, 132.28], ["M9", 481.492, 135.28], ["M9", 481.492, 173.28], ["M9", 481.492, 176.28], ["M9", 481.492, 179.28], ["M9", 481.492, 182.28], ["M9", 481.492, 185.28], ["M9", 481.492, 223.28], ["M9", 481.492, 226.28], ["M9", 481.492, 229.28], ["M9", 481.492, 232.28], ["M9", 481.492, 235.28], ["M9", 481.492, 273.28], ["M9", 481.492, 276.28], ["M9", 481.492, 279.28], ["M9", 481.492, 282.28], ["M9", 481.492, 285.28], ["M9", 481.492, 323.28], ["M9", 481.492, 326.28], ["M9", 481.492, 329.28], ["M9", 481.492, 332.28], ["M9", 481.492, 335.28], ["M9", 487.492, 23.28], ["M9", 487.492, 26.28], ["M9", 487.492, 29.28], ["M9", 487.492, 32.28], ["M9", 487.492, 35.28], ["M9", 487.492, 73.28], ["M9", 487.492, 76.28], ["M9", 487.492, 79.28], ["M9", 487.492, 82.28], ["M9", 487.492, 85.28], ["M9", 487.492, 123.28], ["M9", 487.492, 126.28], ["M9", 487.492, 129.28], ["M9", 487.492, 132.28], ["M9", 487.492, 135.28], ["M9", 487.492, 173.28], ["M9", 487.492, 176.28], ["M9", 487.492, 179.28], ["M9", 487.492, 182.28], ["M9", 487.492, 185.28], ["M9", 487.492, 223.28], ["M9", 487.492, 226.28], ["M9", 487.492, 229.28], ["M9", 487.492, 232.28], ["M9", 487.492, 235.28], ["M9", 487.492, 273.28], ["M9", 487.492, 276.28], ["M9", 487.492, 279.28], ["M9", 487.492, 282.28], ["M9", 487.492, 285.28], ["M9", 487.492, 323.28], ["M9", 487.492, 326.28], ["M9", 487.492, 329.28], ["M9", 487.492, 332.28], ["M9", 487.492, 335.28], ["M9", 493.492, 23.28], ["M9", 493.492, 26.28], ["M9", 493.492, 29.28], ["M9", 493.492, 32.28], ["M9", 493.492, 35.28], ["M9", 493.492, 73.28], ["M9", 493.492, 76.28], ["M9", 493.492, 79.28], ["M9", 493.492, 82.28], ["M9", 493.492, 85.28], ["M9", 493.492, 123.28], ["M9", 493.492, 126.28], ["M9", 493.492, 129.28], ["M9", 493.492, 132.28], ["M9", 493.492, 135.28], ["M9", 493.492, 173.28], ["M9", 493.492, 176.28], ["M9", 493.492, 179.28], ["M9", 493.492, 182.28], ["M9", 493.492, 185.28], ["M9", 493.492, 223.28], ["M9", 493.492, 226.28], ["M9", 493.492, 229.28], ["M9", 493.492, 232.28], ["M9", 493.492, 235.28], ["M9", 493.492, 273.28], ["M9", 493.492, 276.28], ["M9", 493.492, 279.28], ["M9", 493.492, 282.28], ["M9", 493.492, 285.28], ["M9", 493.492, 323.28], ["M9", 493.492, 326.28], ["M9", 493.492, 329.28], ["M9", 493.492, 332.28], ["M9", 493.492, 335.28],
]
