# Printed by scripts/feed_points.py from the placed top (make feed-points OUTLINE=aligned).
# Each rail's bumps stand 50 um apart, 25 um from the other rail's, as 16 um pads that touch
# each of the rail's M9 straps under them over the pad's length.
[power]
sources.VDD = [
  ["M9", 15.81, 43.15], ["M9", 15.81, 46.15], ["M9", 15.81, 49.15], ["M9", 15.81, 52.15], ["M9", 15.81, 55.15], ["M9", 15.81, 93.15], ["M9", 15.81, 96.15], ["M9", 15.81, 99.15], ["M9", 15.81, 102.15], ["M9", 15.81, 105.15], ["M9", 15.81, 143.15], ["M9", 15.81, 146.15], ["M9", 15.81, 149.15], ["M9", 15.81, 152.15], ["M9", 15.81, 155.15], ["M9", 15.81, 193.15], ["M9", 15.81, 196.15], ["M9", 15.81, 199.15], ["M9", 15.81, 202.15], ["M9", 15.81, 205.15], ["M9", 15.81, 243.15], ["M9", 15.81, 246.15], ["M9", 15.81, 249.15], ["M9", 15.81, 252.15], ["M9", 15.81, 255.15], ["M9", 15.81, 293.15], ["M9", 15.81, 296.15], ["M9", 15.81, 299.15], ["M9", 15.81, 302.15], ["M9", 15.81, 305.15], ["M9", 21.81, 43.15], ["M9", 21.81, 46.15], ["M9", 21.81, 49.15], ["M9", 21.81, 52.15], ["M9", 21.81, 55.15], ["M9", 21.81, 93.15], ["M9", 21.81, 96.15], ["M9", 21.81, 99.15], ["M9", 21.81, 102.15], ["M9", 21.81, 105.15], ["M9", 21.81, 143.15], ["M9", 21.81, 146.15], ["M9", 21.81, 149.15], ["M9", 21.81, 152.15], ["M9", 21.81, 155.15], ["M9", 21.81, 193.15], ["M9", 21.81, 196.15], ["M9", 21.81, 199.15], ["M9", 21.81, 202.15], ["M9", 21.81, 205.15], ["M9", 21.81, 243.15], ["M9", 21.81, 246.15], ["M9", 21.81, 249.15], ["M9", 21.81, 252.15], ["M9", 21.81, 255.15], ["M9", 21.81, 293.15], ["M9", 21.81, 296.15], ["M9", 21.81, 299.15], ["M9", 21.81, 302.15], ["M9", 21.81, 305.15],
  ["M9", 63.81, 43.15], ["M9", 63.81, 46.15], ["M9", 63.81, 49.15], ["M9", 63.81, 52.15], ["M9", 63.81, 55.15], ["M9", 63.81, 93.15], ["M9", 63.81, 96.15], ["M9", 63.81, 99.15], ["M9", 63.81, 102.15], ["M9", 63.81, 105.15], ["M9", 63.81, 143.15], ["M9", 63.81, 146.15], ["M9", 63.81, 149.15], ["M9", 63.81, 152.15], ["M9", 63.81, 155.15], ["M9", 63.81, 193.15], ["M9", 63.81, 196.15], ["M9", 63.81, 199.15], ["M9", 63.81, 202.15], ["M9", 63.81, 205.15], ["M9", 63.81, 243.15], ["M9", 63.81, 246.15], ["M9", 63.81, 249.15], ["M9", 63.81, 252.15], ["M9", 63.81, 255.15], ["M9", 63.81, 293.15], ["M9", 63.81, 296.15], ["M9", 63.81, 299.15], ["M9", 63.81, 302.15], ["M9", 63.81, 305.15], ["M9", 69.81, 43.15], ["M9", 69.81, 46.15], ["M9", 69.81, 49.15], ["M9", 69.81, 52.15], ["M9", 69.81, 55.15], ["M9", 69.81, 93.15], ["M9", 69.81, 96.15], ["M9", 69.81, 99.15], ["M9", 69.81, 102.15], ["M9", 69.81, 105.15], ["M9", 69.81, 143.15], ["M9", 69.81, 146.15], ["M9", 69.81, 149.15], ["M9", 69.81, 152.15], ["M9", 69.81, 155.15], ["M9", 69.81, 193.15], ["M9", 69.81, 196.15], ["M9", 69.81, 199.15], ["M9", 69.81, 202.15], ["M9", 69.81, 205.15], ["M9", 69.81, 243.15], ["M9", 69.81, 246.15], ["M9", 69.81, 249.15], ["M9", 69.81, 252.15], ["M9", 69.81, 255.15], ["M9", 69.81, 293.15], ["M9", 69.81, 296.15], ["M9", 69.81, 299.15], ["M9", 69.81, 302.15], ["M9", 69.81, 305.15], ["M9", 75.81, 43.15], ["M9", 75.81, 46.15], ["M9", 75.81, 49.15], ["M9", 75.81, 52.15], ["M9", 75.81, 55.15], ["M9", 75.81, 93.15], ["M9", 75.81, 96.15], ["M9", 75.81, 99.15], ["M9", 75.81, 102.15], ["M9", 75.81, 105.15], ["M9", 75.81, 143.15], ["M9", 75.81, 146.15], ["M9", 75.81, 149.15], ["M9", 75.81, 152.15], ["M9", 75.81, 155.15], ["M9", 75.81, 193.15], ["M9", 75.81, 196.15], ["M9", 75.81, 199.15], ["M9", 75.81, 202.15], ["M9", 75.81, 205.15], ["M9", 75.81, 243.15], ["M9", 75.81, 246.15], ["M9", 75.81, 249.15], ["M9", 75.81, 252.15], ["M9", 75.81, 255.15], ["M9", 75.81, 293.15], ["M9", 75.81, 296.15], ["M9", 75.81, 299.15], ["M9", 75.81, 302.15], ["M9", 75.81, 305.15],
  ["M9", 111.81, 43.15], ["M9", 111.81, 46.15], ["M9", 111.81, 49.15], ["M9", 111.81, 52.15], ["M9", 111.81, 55.15], ["M9", 111.81, 93.15], ["M9", 111.81, 96.15], ["M9", 111.81, 99.15], ["M9", 111.81, 102.15], ["M9", 111.81, 105.15], ["M9", 111.81, 143.15], ["M9", 111.81, 146.15], ["M9", 111.81, 149.15], ["M9", 111.81, 152.15], ["M9", 111.81, 155.15], ["M9", 111.81, 193.15], ["M9", 111.81, 196.15], ["M9", 111.81, 199.15], ["M9", 111.81, 202.15], ["M9", 111.81, 205.15], ["M9", 111.81, 243.15], ["M9", 111.81, 246.15], ["M9", 111.81, 249.15], ["M9", 111.81, 252.15], ["M9", 111.81, 255.15], ["M9", 111.81, 293.15], ["M9", 111.81, 296.15], ["M9", 111.81, 299.15], ["M9", 111.81, 302.15], ["M9", 111.81, 305.15], ["M9", 117.81, 43.15], ["M9", 117.81, 46.15], ["M9", 117.81, 49.15], ["M9", 117.81, 52.15], ["M9", 117.81, 55.15], ["M9", 117.81, 93.15], ["M9", 117.81, 96.15], ["M9", 117.81, 99.15], ["M9", 117.81, 102.15], ["M9", 117.81, 105.15], ["M9", 117.81, 143.15], ["M9", 117.81, 146.15], ["M9", 117.81, 149.15], ["M9", 117.81, 152.15], ["M9", 117.81, 155.15], ["M9", 117.81, 193.15], ["M9", 117.81, 196.15], ["M9", 117.81, 199.15], ["M9", 117.81, 202.15], ["M9", 117.81, 205.15], ["M9", 117.81, 243.15], ["M9", 117.81, 246.15], ["M9", 117.81, 249.15], ["M9", 117.81, 252.15], ["M9", 117.81, 255.15], ["M9", 117.81, 293.15], ["M9", 117.81, 296.15], ["M9", 117.81, 299.15], ["M9", 117.81, 302.15], ["M9", 117.81, 305.15], ["M9", 123.81, 43.15], ["M9", 123.81, 46.15], ["M9", 123.81, 49.15], ["M9", 123.81, 52.15], ["M9", 123.81, 55.15], ["M9", 123.81, 93.15], ["M9", 123.81, 96.15], ["M9", 123.81, 99.15], ["M9", 123.81, 102.15], ["M9", 123.81, 105.15], ["M9", 123.81, 143.15], ["M9", 123.81, 146.15], ["M9", 123.81, 149.15], ["M9", 123.81, 152.15], ["M9", 123.81, 155.15], ["M9", 123.81, 193.15], ["M9", 123.81, 196.15], ["M9", 123.81, 199.15], ["M9", 123.81, 202.15], ["M9", 123.81, 205.15], ["M9", 123.81, 243.15], ["M9", 123.81, 246.15], ["M9", 123.81, 249.15], ["M9", 123.81, 252.15], ["M9", 123.81, 255.15], ["M9", 123.81, 293.15], ["M9", 123.81, 296.15], ["M9", 123.81, 299.15], ["M9", 123.81, 302.15], ["M9", 123.81, 305.15],
  ["M9", 165.81, 43.15], ["M9", 165.81, 46.15], ["M9", 165.81, 49.15], ["M9", 165.81, 52.15], ["M9", 165.81, 55.15], ["M9", 165.81, 93.15], ["M9", 165.81, 96.15], ["M9", 165.81, 99.15], ["M9", 165.81, 102.15], ["M9", 165.81, 105.15], ["M9", 165.81, 143.15], ["M9", 165.81, 146.15], ["M9", 165.81, 149.15], ["M9", 165.81, 152.15], ["M9", 165.81, 155.15], ["M9", 165.81, 193.15], ["M9", 165.81, 196.15], ["M9", 165.81, 199.15], ["M9", 165.81, 202.15], ["M9", 165.81, 205.15], ["M9", 165.81, 243.15], ["M9", 165.81, 246.15], ["M9", 165.81, 249.15], ["M9", 165.81, 252.15], ["M9", 165.81, 255.15], ["M9", 165.81, 293.15], ["M9", 165.81, 296.15], ["M9", 165.81, 299.15], ["M9", 165.81, 302.15], ["M9", 165.81, 305.15], ["M9", 171.81, 43.15], ["M9", 171.81, 46.15], ["M9", 171.81, 49.15], ["M9", 171.81, 52.15], ["M9", 171.81, 55.15], ["M9", 171.81, 93.15], ["M9", 171.81, 96.15], ["M9", 171.81, 99.15], ["M9", 171.81, 102.15], ["M9", 171.81, 105.15], ["M9", 171.81, 143.15], ["M9", 171.81, 146.15], ["M9", 171.81, 149.15], ["M9", 171.81, 152.15], ["M9", 171.81, 155.15], ["M9", 171.81, 193.15], ["M9", 171.81, 196.15], ["M9", 171.81, 199.15], ["M9", 171.81, 202.15], ["M9", 171.81, 205.15], ["M9", 171.81, 243.15], ["M9", 171.81, 246.15], ["M9", 171.81, 249.15], ["M9", 171.81, 252.15], ["M9", 171.81, 255.15], ["M9", 171.81, 293.15], ["M9", 171.81, 296.15], ["M9", 171.81, 299.15], ["M9", 171.81, 302.15], ["M9", 171.81, 305.15],
  ["M9", 213.81, 43.15], ["M9", 213.81, 46.15], ["M9", 213.81, 49.15], ["M9", 213.81, 52.15], ["M9", 213.81, 55.15], ["M9", 213.81, 93.15], ["M9", 213.81, 96.15], ["M9", 213.81, 99.15], ["M9", 213.81, 102.15], ["M9", 213.81, 105.15], ["M9", 213.81, 143.15], ["M9", 213.81, 146.15], ["M9", 213.81, 149.15], ["M9", 213.81, 152.15], ["M9", 213.81, 155.15], ["M9", 213.81, 193.15], ["M9", 213.81, 196.15], ["M9", 213.81, 199.15], ["M9", 213.81, 202.15], ["M9", 213.81, 205.15], ["M9", 213.81, 243.15], ["M9", 213.81, 246.15], ["M9", 213.81, 249.15], ["M9", 213.81, 252.15], ["M9", 213.81, 255.15], ["M9", 213.81, 293.15], ["M9", 213.81, 296.15], ["M9", 213.81, 299.15], ["M9", 213.81, 302.15], ["M9", 213.81, 305.15], ["M9", 219.81, 43.15], ["M9", 219.81, 46.15], ["M9", 219.81, 49.15], ["M9", 219.81, 52.15], ["M9", 219.81, 55.15], ["M9", 219.81, 93.15], ["M9", 219.81, 96.15], ["M9", 219.81, 99.15], ["M9", 219.81, 102.15], ["M9", 219.81, 105.15], ["M9", 219.81, 143.15], ["M9", 219.81, 146.15], ["M9", 219.81, 149.15], ["M9", 219.81, 152.15], ["M9", 219.81, 155.15], ["M9", 219.81, 193.15], ["M9", 219.81, 196.15], ["M9", 219.81, 199.15], ["M9", 219.81, 202.15], ["M9", 219.81, 205.15], ["M9", 219.81, 243.15], ["M9", 219.81, 246.15], ["M9", 219.81, 249.15], ["M9", 219.81, 252.15], ["M9", 219.81, 255.15], ["M9", 219.81, 293.15], ["M9", 219.81, 296.15], ["M9", 219.81, 299.15], ["M9", 219.81, 302.15], ["M9", 219.81, 305.15], ["M9", 225.81, 43.15], ["M9", 225.81, 46.15], ["M9", 225.81, 49.15], ["M9", 225.81, 52.15], ["M9", 225.81, 55.15], ["M9", 225.81, 93.15], ["M9", 225.81, 96.15], ["M9", 225.81, 99.15], ["M9", 225.81, 102.15], ["M9", 225.81, 105.15], ["M9", 225.81, 143.15], ["M9", 225.81, 146.15], ["M9", 225.81, 149.15], ["M9", 225.81, 152.15], ["M9", 225.81, 155.15], ["M9", 225.81, 193.15], ["M9", 225.81, 196.15], ["M9", 225.81, 199.15], ["M9", 225.81, 202.15], ["M9", 225.81, 205.15], ["M9", 225.81, 243.15], ["M9", 225.81, 246.15], ["M9", 225.81, 249.15], ["M9", 225.81, 252.15], ["M9", 225.81, 255.15], ["M9", 225.81, 293.15], ["M9", 225.81, 296.15], ["M9", 225.81, 299.15], ["M9", 225.81, 302.15], ["M9", 225.81, 305.15],
  ["M9", 261.81, 43.15], ["M9", 261.81, 46.15], ["M9", 261.81, 49.15], ["M9", 261.81, 52.15], ["M9", 261.81, 55.15], ["M9", 261.81, 93.15], ["M9", 261.81, 96.15], ["M9", 261.81, 99.15], ["M9", 261.81, 102.15], ["M9", 261.81, 105.15], ["M9", 261.81, 143.15], ["M9", 261.81, 146.15], ["M9", 261.81, 149.15], ["M9", 261.81, 152.15], ["M9", 261.81, 155.15], ["M9", 261.81, 193.15], ["M9", 261.81, 196.15], ["M9", 261.81, 199.15], ["M9", 261.81, 202.15], ["M9", 261.81, 205.15], ["M9", 261.81, 243.15], ["M9", 261.81, 246.15], ["M9", 261.81, 249.15], ["M9", 261.81, 252.15], ["M9", 261.81, 255.15], ["M9", 261.81, 293.15], ["M9", 261.81, 296.15], ["M9", 261.81, 299.15], ["M9", 261.81, 302.15], ["M9", 261.81, 305.15], ["M9", 267.81, 43.15], ["M9", 267.81, 46.15], ["M9", 267.81, 49.15], ["M9", 267.81, 52.15], ["M9", 267.81, 55.15], ["M9", 267.81, 93.15], ["M9", 267.81, 96.15], ["M9", 267.81, 99.15], ["M9", 267.81, 102.15], ["M9", 267.81, 105.15], ["M9", 267.81, 143.15], ["M9", 267.81, 146.15], ["M9", 267.81, 149.15], ["M9", 267.81, 152.15], ["M9", 267.81, 155.15], ["M9", 267.81, 193.15], ["M9", 267.81, 196.15], ["M9", 267.81, 199.15], ["M9", 267.81, 202.15], ["M9", 267.81, 205.15], ["M9", 267.81, 243.15], ["M9", 267.81, 246.15], ["M9", 267.81, 249.15], ["M9", 267.81, 252.15], ["M9", 267.81, 255.15], ["M9", 267.81, 293.15], ["M9", 267.81, 296.15], ["M9", 267.81, 299.15], ["M9", 267.81, 302.15], ["M9", 267.81, 305.15], ["M9", 273.81, 43.15], ["M9", 273.81, 46.15], ["M9", 273.81, 49.15], ["M9", 273.81, 52.15], ["M9", 273.81, 55.15], ["M9", 273.81, 93.15], ["M9", 273.81, 96.15], ["M9", 273.81, 99.15], ["M9", 273.81, 102.15], ["M9", 273.81, 105.15], ["M9", 273.81, 143.15], ["M9", 273.81, 146.15], ["M9", 273.81, 149.15], ["M9", 273.81, 152.15], ["M9", 273.81, 155.15], ["M9", 273.81, 193.15], ["M9", 273.81, 196.15], ["M9", 273.81, 199.15], ["M9", 273.81, 202.15], ["M9", 273.81, 205.15], ["M9", 273.81, 243.15], ["M9", 273.81, 246.15], ["M9", 273.81, 249.15], ["M9", 273.81, 252.15], ["M9", 273.81, 255.15], ["M9", 273.81, 293.15], ["M9", 273.81, 296.15], ["M9", 273.81, 299.15], ["M9", 273.81, 302.15], ["M9", 273.81, 305.15],
  ["M9", 315.81, 43.15], ["M9", 315.81, 46.15], ["M9", 315.81, 49.15], ["M9", 315.81, 52.15], ["M9", 315.81, 55.15], ["M9", 315.81, 93.15], ["M9", 315.81, 96.15], ["M9", 315.81, 99.15], ["M9", 315.81, 102.15], ["M9", 315.81, 105.15], ["M9", 315.81, 143.15], ["M9", 315.81, 146.15], ["M9", 315.81, 149.15], ["M9", 315.81, 152.15], ["M9", 315.81, 155.15], ["M9", 315.81, 193.15], ["M9", 315.81, 196.15], ["M9", 315.81, 199.15], ["M9", 315.81, 202.15], ["M9", 315.81, 205.15], ["M9", 315.81, 243.15], ["M9", 315.81, 246.15], ["M9", 315.81, 249.15], ["M9", 315.81, 252.15], ["M9", 315.81, 255.15], ["M9", 315.81, 293.15], ["M9", 315.81, 296.15], ["M9", 315.81, 299.15], ["M9", 315.81, 302.15], ["M9", 315.81, 305.15], ["M9", 321.81, 43.15], ["M9", 321.81, 46.15], ["M9", 321.81, 49.15], ["M9", 321.81, 52.15], ["M9", 321.81, 55.15], ["M9", 321.81, 93.15], ["M9", 321.81, 96.15], ["M9", 321.81, 99.15], ["M9", 321.81, 102.15], ["M9", 321.81, 105.15], ["M9", 321.81, 143.15], ["M9", 321.81, 146.15], ["M9", 321.81, 149.15], ["M9", 321.81, 152.15], ["M9", 321.81, 155.15], ["M9", 321.81, 193.15], ["M9", 321.81, 196.15], ["M9", 321.81, 199.15], ["M9", 321.81, 202.15], ["M9", 321.81, 205.15], ["M9", 321.81, 243.15], ["M9", 321.81, 246.15], ["M9", 321.81, 249.15], ["M9", 321.81, 252.15], ["M9", 321.81, 255.15], ["M9", 321.81, 293.15], ["M9", 321.81, 296.15], ["M9", 321.81, 299.15], ["M9", 321.81, 302.15], ["M9", 321.81, 305.15],
  ["M9", 363.81, 43.15], ["M9", 363.81, 46.15], ["M9", 363.81, 49.15], ["M9", 363.81, 52.15], ["M9", 363.81, 55.15], ["M9", 363.81, 93.15], ["M9", 363.81, 96.15], ["M9", 363.81, 99.15], ["M9", 363.81, 102.15], ["M9", 363.81, 105.15], ["M9", 363.81, 143.15], ["M9", 363.81, 146.15], ["M9", 363.81, 149.15], ["M9", 363.81, 152.15], ["M9", 363.81, 155.15], ["M9", 363.81, 193.15], ["M9", 363.81, 196.15], ["M9", 363.81, 199.15], ["M9", 363.81, 202.15], ["M9", 363.81, 205.15], ["M9", 363.81, 243.15], ["M9", 363.81, 246.15], ["M9", 363.81, 249.15], ["M9", 363.81, 252.15], ["M9", 363.81, 255.15], ["M9", 363.81, 293.15], ["M9", 363.81, 296.15], ["M9", 363.81, 299.15], ["M9", 363.81, 302.15], ["M9", 363.81, 305.15], ["M9", 369.81, 43.15], ["M9", 369.81, 46.15], ["M9", 369.81, 49.15], ["M9", 369.81, 52.15], ["M9", 369.81, 55.15], ["M9", 369.81, 93.15], ["M9", 369.81, 96.15], ["M9", 369.81, 99.15], ["M9", 369.81, 102.15], ["M9", 369.81, 105.15], ["M9", 369.81, 143.15], ["M9", 369.81, 146.15], ["M9", 369.81, 149.15], ["M9", 369.81, 152.15], ["M9", 369.81, 155.15], ["M9", 369.81, 193.15], ["M9", 369.81, 196.15], ["M9", 369.81, 199.15], ["M9", 369.81, 202.15], ["M9", 369.81, 205.15], ["M9", 369.81, 243.15], ["M9", 369.81, 246.15], ["M9", 369.81, 249.15], ["M9", 369.81, 252.15], ["M9", 369.81, 255.15], ["M9", 369.81, 293.15], ["M9", 369.81, 296.15], ["M9", 369.81, 299.15], ["M9", 369.81, 302.15], ["M9", 369.81, 305.15], ["M9", 375.81, 43.15], ["M9", 375.81, 46.15], ["M9", 375.81, 49.15], ["M9", 375.81, 52.15], ["M9", 375.81, 55.15], ["M9", 375.81, 93.15], ["M9", 375.81, 96.15], ["M9", 375.81, 99.15], ["M9", 375.81, 102.15], ["M9", 375.81, 105.15], ["M9", 375.81, 143.15], ["M9", 375.81, 146.15], ["M9", 375.81, 149.15], ["M9", 375.81, 152.15], ["M9", 375.81, 155.15], ["M9", 375.81, 193.15], ["M9", 375.81, 196.15], ["M9", 375.81, 199.15], ["M9", 375.81, 202.15], ["M9", 375.81, 205.15], ["M9", 375.81, 243.15], ["M9", 375.81, 246.15], ["M9", 375.81, 249.15], ["M9", 375.81, 252.15], ["M9", 375.81, 255.15], ["M9", 375.81, 293.15], ["M9", 375.81, 296.15], ["M9", 375.81, 299.15], ["M9", 375.81, 302.15], ["M9", 375.81, 305.15],
  ["M9", 411.81, 43.15], ["M9", 411.81, 46.15], ["M9", 411.81, 49.15], ["M9", 411.81, 52.15], ["M9", 411.81, 55.15], ["M9", 411.81, 93.15], ["M9", 411.81, 96.15], ["M9", 411.81, 99.15], ["M9", 411.81, 102.15], ["M9", 411.81, 105.15], ["M9", 411.81, 143.15], ["M9", 411.81, 146.15], ["M9", 411.81, 149.15], ["M9", 411.81, 152.15], ["M9", 411.81, 155.15], ["M9", 411.81, 193.15], ["M9", 411.81, 196.15], ["M9", 411.81, 199.15], ["M9", 411.81, 202.15], ["M9", 411.81, 205.15], ["M9", 411.81, 243.15], ["M9", 411.81, 246.15], ["M9", 411.81, 249.15], ["M9", 411.81, 252.15], ["M9", 411.81, 255.15], ["M9", 411.81, 293.15], ["M9", 411.81, 296.15], ["M9", 411.81, 299.15], ["M9", 411.81, 302.15], ["M9", 411.81, 305.15], ["M9", 417.81, 43.15], ["M9", 417.81, 46.15], ["M9", 417.81, 49.15], ["M9", 417.81, 52.15], ["M9", 417.81, 55.15], ["M9", 417.81, 93.15], ["M9", 417.81, 96.15], ["M9", 417.81, 99.15], ["M9", 417.81, 102.15], ["M9", 417.81, 105.15], ["M9", 417.81, 143.15], ["M9", 417.81, 146.15], ["M9", 417.81, 149.15], ["M9", 417.81, 152.15], ["M9", 417.81, 155.15], ["M9", 417.81, 193.15], ["M9", 417.81, 196.15], ["M9", 417.81, 199.15], ["M9", 417.81, 202.15], ["M9", 417.81, 205.15], ["M9", 417.81, 243.15], ["M9", 417.81, 246.15], ["M9", 417.81, 249.15], ["M9", 417.81, 252.15], ["M9", 417.81, 255.15], ["M9", 417.81, 293.15], ["M9", 417.81, 296.15], ["M9", 417.81, 299.15], ["M9", 417.81, 302.15], ["M9", 417.81, 305.15], ["M9", 423.81, 43.15], ["M9", 423.81, 46.15], ["M9", 423.81, 49.15], ["M9", 423.81, 52.15], ["M9", 423.81, 55.15], ["M9", 423.81, 93.15], ["M9", 423.81, 96.15], ["M9", 423.81, 99.15], ["M9", 423.81, 102.15], ["M9", 423.81, 105.15], ["M9", 423.81, 143.15], ["M9", 423.81, 146.15], ["M9", 423.81, 149.15], ["M9", 423.81, 152.15], ["M9", 423.81, 155.15], ["M9", 423.81, 193.15], ["M9", 423.81, 196.15], ["M9", 423.81, 199.15], ["M9", 423.81, 202.15], ["M9", 423.81, 205.15], ["M9", 423.81, 243.15], ["M9", 423.81, 246.15], ["M9", 423.81, 249.15], ["M9", 423.81, 252.15], ["M9", 423.81, 255.15], ["M9", 423.81, 293.15], ["M9", 423.81, 296.15], ["M9", 423.81, 299.15], ["M9", 423.81, 302.15], ["M9", 423.81, 305.15],
  ["M9", 465.81, 43.15], ["M9", 465.81, 46.15], ["M9", 465.81, 49.15], ["M9", 465.81, 52.15], ["M9", 465.81, 55.15], ["M9", 465.81, 93.15], ["M9", 465.81, 96.15], ["M9", 465.81, 99.15], ["M9", 465.81, 102.15], ["M9", 465.81, 105.15], ["M9", 465.81, 143.15], ["M9", 465.81, 146.15], ["M9", 465.81, 149.15], ["M9", 465.81, 152.15], ["M9", 465.81, 155.15], ["M9", 465.81, 193.15], ["M9", 465.81, 196.15], ["M9", 465.81, 199.15], ["M9", 465.81, 202.15], ["M9", 465.81, 205.15], ["M9", 465.81, 243.15], ["M9", 465.81, 246.15], ["M9", 465.81, 249.15], ["M9", 465.81, 252.15], ["M9", 465.81, 255.15], ["M9", 465.81, 293.15], ["M9", 465.81, 296.15], ["M9", 465.81, 299.15], ["M9", 465.81, 302.15], ["M9", 465.81, 305.15], ["M9", 471.81, 43.15], ["M9", 471.81, 46.15], ["M9", 471.81, 49.15], ["M9", 471.81, 52.15], ["M9", 471.81, 55.15], ["M9", 471.81, 93.15], ["M9", 471.81, 96.15], ["M9", 471.81, 99.15], ["M9", 471.81, 102.15], ["M9", 471.81, 105.15], ["M9", 471.81, 143.15], ["M9", 471.81, 146.15], ["M9", 471.81, 149.15], ["M9", 471.81, 152.15], ["M9", 471.81, 155.15], ["M9", 471.81, 193.15], ["M9", 471.81, 196.15], ["M9", 471.81, 199.15], ["M9", 471.81, 202.15], ["M9", 471.81, 205.15], ["M9", 471.81, 243.15], ["M9", 471.81, 246.15], ["M9", 471.81, 249.15], ["M9", 471.81, 252.15], ["M9", 471.81, 255.15], ["M9", 471.81, 293.15], ["M9", 471.81, 296.15], ["M9", 471.81, 299.15], ["M9", 471.81, 302.15], ["M9", 471.81, 305.15],
]
sources.VSS = [
  ["M9", 36.81, 43.15], ["M9", 36.81, 46.15], ["M9", 36.81, 49.15], ["M9", 36.81, 52.15], ["M9", 36.81, 55.15], ["M9", 36.81, 93.15], ["M9", 36.81, 96.15], ["M9", 36.81, 99.15], ["M9", 36.81, 102.15], ["M9", 36.81, 105.15], ["M9", 36.81, 143.15], ["M9", 36.81, 146.15], ["M9", 36.81, 149.15], ["M9", 36.81, 152.15], ["M9", 36.81, 155.15], ["M9", 36.81, 193.15], ["M9", 36.81, 196.15], ["M9", 36.81, 199.15], ["M9", 36.81, 202.15], ["M9", 36.81, 205.15], ["M9", 36.81, 243.15], ["M9", 36.81, 246.15], ["M9", 36.81, 249.15], ["M9", 36.81, 252.15], ["M9", 36.81, 255.15], ["M9", 36.81, 293.15], ["M9", 36.81, 296.15], ["M9", 36.81, 299.15], ["M9", 36.81, 302.15], ["M9", 36.81, 305.15], ["M9", 42.81, 43.15], ["M9", 42.81, 46.15], ["M9", 42.81, 49.15], ["M9", 42.81, 52.15], ["M9", 42.81, 55.15], ["M9", 42.81, 93.15], ["M9", 42.81, 96.15], ["M9", 42.81, 99.15], ["M9", 42.81, 102.15], ["M9", 42.81, 105.15], ["M9", 42.81, 143.15], ["M9", 42.81, 146.15], ["M9", 42.81, 149.15], ["M9", 42.81, 152.15], ["M9", 42.81, 155.15], ["M9", 42.81, 193.15], ["M9", 42.81, 196.15], ["M9", 42.81, 199.15], ["M9", 42.81, 202.15], ["M9", 42.81, 205.15], ["M9", 42.81, 243.15], ["M9", 42.81, 246.15], ["M9", 42.81, 249.15], ["M9", 42.81, 252.15], ["M9", 42.81, 255.15], ["M9", 42.81, 293.15], ["M9", 42.81, 296.15], ["M9", 42.81, 299.15], ["M9", 42.81, 302.15], ["M9", 42.81, 305.15], ["M9", 48.81, 43.15], ["M9", 48.81, 46.15], ["M9", 48.81, 49.15], ["M9", 48.81, 52.15], ["M9", 48.81, 55.15], ["M9", 48.81, 93.15], ["M9", 48.81, 96.15], ["M9", 48.81, 99.15], ["M9", 48.81, 102.15], ["M9", 48.81, 105.15], ["M9", 48.81, 143.15], ["M9", 48.81, 146.15], ["M9", 48.81, 149.15], ["M9", 48.81, 152.15], ["M9", 48.81, 155.15], ["M9", 48.81, 193.15], ["M9", 48.81, 196.15], ["M9", 48.81, 199.15], ["M9", 48.81, 202.15], ["M9", 48.81, 205.15], ["M9", 48.81, 243.15], ["M9", 48.81, 246.15], ["M9", 48.81, 249.15], ["M9", 48.81, 252.15], ["M9", 48.81, 255.15], ["M9", 48.81, 293.15], ["M9", 48.81, 296.15], ["M9", 48.81, 299.15], ["M9", 48.81, 302.15], ["M9", 48.81, 305.15],
  ["M9", 90.81, 43.15], ["M9", 90.81, 46.15], ["M9", 90.81, 49.15], ["M9", 90.81, 52.15], ["M9", 90.81, 55.15], ["M9", 90.81, 93.15], ["M9", 90.81, 96.15], ["M9", 90.81, 99.15], ["M9", 90.81, 102.15], ["M9", 90.81, 105.15], ["M9", 90.81, 143.15], ["M9", 90.81, 146.15], ["M9", 90.81, 149.15], ["M9", 90.81, 152.15], ["M9", 90.81, 155.15], ["M9", 90.81, 193.15], ["M9", 90.81, 196.15], ["M9", 90.81, 199.15], ["M9", 90.81, 202.15], ["M9", 90.81, 205.15], ["M9", 90.81, 243.15], ["M9", 90.81, 246.15], ["M9", 90.81, 249.15], ["M9", 90.81, 252.15], ["M9", 90.81, 255.15], ["M9", 90.81, 293.15], ["M9", 90.81, 296.15], ["M9", 90.81, 299.15], ["M9", 90.81, 302.15], ["M9", 90.81, 305.15], ["M9", 96.81, 43.15], ["M9", 96.81, 46.15], ["M9", 96.81, 49.15], ["M9", 96.81, 52.15], ["M9", 96.81, 55.15], ["M9", 96.81, 93.15], ["M9", 96.81, 96.15], ["M9", 96.81, 99.15], ["M9", 96.81, 102.15], ["M9", 96.81, 105.15], ["M9", 96.81, 143.15], ["M9", 96.81, 146.15], ["M9", 96.81, 149.15], ["M9", 96.81, 152.15], ["M9", 96.81, 155.15], ["M9", 96.81, 193.15], ["M9", 96.81, 196.15], ["M9", 96.81, 199.15], ["M9", 96.81, 202.15], ["M9", 96.81, 205.15], ["M9", 96.81, 243.15], ["M9", 96.81, 246.15], ["M9", 96.81, 249.15], ["M9", 96.81, 252.15], ["M9", 96.81, 255.15], ["M9", 96.81, 293.15], ["M9", 96.81, 296.15], ["M9", 96.81, 299.15], ["M9", 96.81, 302.15], ["M9", 96.81, 305.15],
  ["M9", 138.81, 43.15], ["M9", 138.81, 46.15], ["M9", 138.81, 49.15], ["M9", 138.81, 52.15], ["M9", 138.81, 55.15], ["M9", 138.81, 93.15], ["M9", 138.81, 96.15], ["M9", 138.81, 99.15], ["M9", 138.81, 102.15], ["M9", 138.81, 105.15], ["M9", 138.81, 143.15], ["M9", 138.81, 146.15], ["M9", 138.81, 149.15], ["M9", 138.81, 152.15], ["M9", 138.81, 155.15], ["M9", 138.81, 193.15], ["M9", 138.81, 196.15], ["M9", 138.81, 199.15], ["M9", 138.81, 202.15], ["M9", 138.81, 205.15], ["M9", 138.81, 243.15], ["M9", 138.81, 246.15], ["M9", 138.81, 249.15], ["M9", 138.81, 252.15], ["M9", 138.81, 255.15], ["M9", 138.81, 293.15], ["M9", 138.81, 296.15], ["M9", 138.81, 299.15], ["M9", 138.81, 302.15], ["M9", 138.81, 305.15], ["M9", 144.81, 43.15], ["M9", 144.81, 46.15], ["M9", 144.81, 49.15], ["M9", 144.81, 52.15], ["M9", 144.81, 55.15], ["M9", 144.81, 93.15], ["M9", 144.81, 96.15], ["M9", 144.81, 99.15], ["M9", 144.81, 102.15], ["M9", 144.81, 105.15], ["M9", 144.81, 143.15], ["M9", 144.81, 146.15], ["M9", 144.81, 149.15], ["M9", 144.81, 152.15], ["M9", 144.81, 155.15], ["M9", 144.81, 193.15], ["M9", 144.81, 196.15], ["M9", 144.81, 199.15], ["M9", 144.81, 202.15], ["M9", 144.81, 205.15], ["M9", 144.81, 243.15], ["M9", 144.81, 246.15], ["M9", 144.81, 249.15], ["M9", 144.81, 252.15], ["M9", 144.81, 255.15], ["M9", 144.81, 293.15], ["M9", 144.81, 296.15], ["M9", 144.81, 299.15], ["M9", 144.81, 302.15], ["M9", 144.81, 305.15], ["M9", 150.81, 43.15], ["M9", 150.81, 46.15], ["M9", 150.81, 49.15], ["M9", 150.81, 52.15], ["M9", 150.81, 55.15], ["M9", 150.81, 93.15], ["M9", 150.81, 96.15], ["M9", 150.81, 99.15], ["M9", 150.81, 102.15], ["M9", 150.81, 105.15], ["M9", 150.81, 143.15], ["M9", 150.81, 146.15], ["M9", 150.81, 149.15], ["M9", 150.81, 152.15], ["M9", 150.81, 155.15], ["M9", 150.81, 193.15], ["M9", 150.81, 196.15], ["M9", 150.81, 199.15], ["M9", 150.81, 202.15], ["M9", 150.81, 205.15], ["M9", 150.81, 243.15], ["M9", 150.81, 246.15], ["M9", 150.81, 249.15], ["M9", 150.81, 252.15], ["M9", 150.81, 255.15], ["M9", 150.81, 293.15], ["M9", 150.81, 296.15], ["M9", 150.81, 299.15], ["M9", 150.81, 302.15], ["M9", 150.81, 305.15],
  ["M9", 186.81, 43.15], ["M9", 186.81, 46.15], ["M9", 186.81, 49.15], ["M9", 186.81, 52.15], ["M9", 186.81, 55.15], ["M9", 186.81, 93.15], ["M9", 186.81, 96.15], ["M9", 186.81, 99.15], ["M9", 186.81, 102.15], ["M9", 186.81, 105.15], ["M9", 186.81, 143.15], ["M9", 186.81, 146.15], ["M9", 186.81, 149.15], ["M9", 186.81, 152.15], ["M9", 186.81, 155.15], ["M9", 186.81, 193.15], ["M9", 186.81, 196.15], ["M9", 186.81, 199.15], ["M9", 186.81, 202.15], ["M9", 186.81, 205.15], ["M9", 186.81, 243.15], ["M9", 186.81, 246.15], ["M9", 186.81, 249.15], ["M9", 186.81, 252.15], ["M9", 186.81, 255.15], ["M9", 186.81, 293.15], ["M9", 186.81, 296.15], ["M9", 186.81, 299.15], ["M9", 186.81, 302.15], ["M9", 186.81, 305.15], ["M9", 192.81, 43.15], ["M9", 192.81, 46.15], ["M9", 192.81, 49.15], ["M9", 192.81, 52.15], ["M9", 192.81, 55.15], ["M9", 192.81, 93.15], ["M9", 192.81, 96.15], ["M9", 192.81, 99.15], ["M9", 192.81, 102.15], ["M9", 192.81, 105.15], ["M9", 192.81, 143.15], ["M9", 192.81, 146.15], ["M9", 192.81, 149.15], ["M9", 192.81, 152.15], ["M9", 192.81, 155.15], ["M9", 192.81, 193.15], ["M9", 192.81, 196.15], ["M9", 192.81, 199.15], ["M9", 192.81, 202.15], ["M9", 192.81, 205.15], ["M9", 192.81, 243.15], ["M9", 192.81, 246.15], ["M9", 192.81, 249.15], ["M9", 192.81, 252.15], ["M9", 192.81, 255.15], ["M9", 192.81, 293.15], ["M9", 192.81, 296.15], ["M9", 192.81, 299.15], ["M9", 192.81, 302.15], ["M9", 192.81, 305.15], ["M9", 198.81, 43.15], ["M9", 198.81, 46.15], ["M9", 198.81, 49.15], ["M9", 198.81, 52.15], ["M9", 198.81, 55.15], ["M9", 198.81, 93.15], ["M9", 198.81, 96.15], ["M9", 198.81, 99.15], ["M9", 198.81, 102.15], ["M9", 198.81, 105.15], ["M9", 198.81, 143.15], ["M9", 198.81, 146.15], ["M9", 198.81, 149.15], ["M9", 198.81, 152.15], ["M9", 198.81, 155.15], ["M9", 198.81, 193.15], ["M9", 198.81, 196.15], ["M9", 198.81, 199.15], ["M9", 198.81, 202.15], ["M9", 198.81, 205.15], ["M9", 198.81, 243.15], ["M9", 198.81, 246.15], ["M9", 198.81, 249.15], ["M9", 198.81, 252.15], ["M9", 198.81, 255.15], ["M9", 198.81, 293.15], ["M9", 198.81, 296.15], ["M9", 198.81, 299.15], ["M9", 198.81, 302.15], ["M9", 198.81, 305.15],
  ["M9", 240.81, 43.15], ["M9", 240.81, 46.15], ["M9", 240.81, 49.15], ["M9", 240.81, 52.15], ["M9", 240.81, 55.15], ["M9", 240.81, 93.15], ["M9", 240.81, 96.15], ["M9", 240.81, 99.15], ["M9", 240.81, 102.15], ["M9", 240.81, 105.15], ["M9", 240.81, 143.15], ["M9", 240.81, 146.15], ["M9", 240.81, 149.15], ["M9", 240.81, 152.15], ["M9", 240.81, 155.15], ["M9", 240.81, 193.15], ["M9", 240.81, 196.15], ["M9", 240.81, 199.15], ["M9", 240.81, 202.15], ["M9", 240.81, 205.15], ["M9", 240.81, 243.15], ["M9", 240.81, 246.15], ["M9", 240.81, 249.15], ["M9", 240.81, 252.15], ["M9", 240.81, 255.15], ["M9", 240.81, 293.15], ["M9", 240.81, 296.15], ["M9", 240.81, 299.15], ["M9", 240.81, 302.15], ["M9", 240.81, 305.15], ["M9", 246.81, 43.15], ["M9", 246.81, 46.15], ["M9", 246.81, 49.15], ["M9", 246.81, 52.15], ["M9", 246.81, 55.15], ["M9", 246.81, 93.15], ["M9", 246.81, 96.15], ["M9", 246.81, 99.15], ["M9", 246.81, 102.15], ["M9", 246.81, 105.15], ["M9", 246.81, 143.15], ["M9", 246.81, 146.15], ["M9", 246.81, 149.15], ["M9", 246.81, 152.15], ["M9", 246.81, 155.15], ["M9", 246.81, 193.15], ["M9", 246.81, 196.15], ["M9", 246.81, 199.15], ["M9", 246.81, 202.15], ["M9", 246.81, 205.15], ["M9", 246.81, 243.15], ["M9", 246.81, 246.15], ["M9", 246.81, 249.15], ["M9", 246.81, 252.15], ["M9", 246.81, 255.15], ["M9", 246.81, 293.15], ["M9", 246.81, 296.15], ["M9", 246.81, 299.15], ["M9", 246.81, 302.15], ["M9", 246.81, 305.15],
  ["M9", 288.81, 43.15], ["M9", 288.81, 46.15], ["M9", 288.81, 49.15], ["M9", 288.81, 52.15], ["M9", 288.81, 55.15], ["M9", 288.81, 93.15], ["M9", 288.81, 96.15], ["M9", 288.81, 99.15], ["M9", 288.81, 102.15], ["M9", 288.81, 105.15], ["M9", 288.81, 143.15], ["M9", 288.81, 146.15], ["M9", 288.81, 149.15], ["M9", 288.81, 152.15], ["M9", 288.81, 155.15], ["M9", 288.81, 193.15], ["M9", 288.81, 196.15], ["M9", 288.81, 199.15], ["M9", 288.81, 202.15], ["M9", 288.81, 205.15], ["M9", 288.81, 243.15], ["M9", 288.81, 246.15], ["M9", 288.81, 249.15], ["M9", 288.81, 252.15], ["M9", 288.81, 255.15], ["M9", 288.81, 293.15], ["M9", 288.81, 296.15], ["M9", 288.81, 299.15], ["M9", 288.81, 302.15], ["M9", 288.81, 305.15], ["M9", 294.81, 43.15], ["M9", 294.81, 46.15], ["M9", 294.81, 49.15], ["M9", 294.81, 52.15], ["M9", 294.81, 55.15], ["M9", 294.81, 93.15], ["M9", 294.81, 96.15], ["M9", 294.81, 99.15], ["M9", 294.81, 102.15], ["M9", 294.81, 105.15], ["M9", 294.81, 143.15], ["M9", 294.81, 146.15], ["M9", 294.81, 149.15], ["M9", 294.81, 152.15], ["M9", 294.81, 155.15], ["M9", 294.81, 193.15], ["M9", 294.81, 196.15], ["M9", 294.81, 199.15], ["M9", 294.81, 202.15], ["M9", 294.81, 205.15], ["M9", 294.81, 243.15], ["M9", 294.81, 246.15], ["M9", 294.81, 249.15], ["M9", 294.81, 252.15], ["M9", 294.81, 255.15], ["M9", 294.81, 293.15], ["M9", 294.81, 296.15], ["M9", 294.81, 299.15], ["M9", 294.81, 302.15], ["M9", 294.81, 305.15], ["M9", 300.81, 43.15], ["M9", 300.81, 46.15], ["M9", 300.81, 49.15], ["M9", 300.81, 52.15], ["M9", 300.81, 55.15], ["M9", 300.81, 93.15], ["M9", 300.81, 96.15], ["M9", 300.81, 99.15], ["M9", 300.81, 102.15], ["M9", 300.81, 105.15], ["M9", 300.81, 143.15], ["M9", 300.81, 146.15], ["M9", 300.81, 149.15], ["M9", 300.81, 152.15], ["M9", 300.81, 155.15], ["M9", 300.81, 193.15], ["M9", 300.81, 196.15], ["M9", 300.81, 199.15], ["M9", 300.81, 202.15], ["M9", 300.81, 205.15], ["M9", 300.81, 243.15], ["M9", 300.81, 246.15], ["M9", 300.81, 249.15], ["M9", 300.81, 252.15], ["M9", 300.81, 255.15], ["M9", 300.81, 293.15], ["M9", 300.81, 296.15], ["M9", 300.81, 299.15], ["M9", 300.81, 302.15], ["M9", 300.81, 305.15],
  ["M9", 336.81, 43.15], ["M9", 336.81, 46.15], ["M9", 336.81, 49.15], ["M9", 336.81, 52.15], ["M9", 336.81, 55.15], ["M9", 336.81, 93.15], ["M9", 336.81, 96.15], ["M9", 336.81, 99.15], ["M9", 336.81, 102.15], ["M9", 336.81, 105.15], ["M9", 336.81, 143.15], ["M9", 336.81, 146.15], ["M9", 336.81, 149.15], ["M9", 336.81, 152.15], ["M9", 336.81, 155.15], ["M9", 336.81, 193.15], ["M9", 336.81, 196.15], ["M9", 336.81, 199.15], ["M9", 336.81, 202.15], ["M9", 336.81, 205.15], ["M9", 336.81, 243.15], ["M9", 336.81, 246.15], ["M9", 336.81, 249.15], ["M9", 336.81, 252.15], ["M9", 336.81, 255.15], ["M9", 336.81, 293.15], ["M9", 336.81, 296.15], ["M9", 336.81, 299.15], ["M9", 336.81, 302.15], ["M9", 336.81, 305.15], ["M9", 342.81, 43.15], ["M9", 342.81, 46.15], ["M9", 342.81, 49.15], ["M9", 342.81, 52.15], ["M9", 342.81, 55.15], ["M9", 342.81, 93.15], ["M9", 342.81, 96.15], ["M9", 342.81, 99.15], ["M9", 342.81, 102.15], ["M9", 342.81, 105.15], ["M9", 342.81, 143.15], ["M9", 342.81, 146.15], ["M9", 342.81, 149.15], ["M9", 342.81, 152.15], ["M9", 342.81, 155.15], ["M9", 342.81, 193.15], ["M9", 342.81, 196.15], ["M9", 342.81, 199.15], ["M9", 342.81, 202.15], ["M9", 342.81, 205.15], ["M9", 342.81, 243.15], ["M9", 342.81, 246.15], ["M9", 342.81, 249.15], ["M9", 342.81, 252.15], ["M9", 342.81, 255.15], ["M9", 342.81, 293.15], ["M9", 342.81, 296.15], ["M9", 342.81, 299.15], ["M9", 342.81, 302.15], ["M9", 342.81, 305.15], ["M9", 348.81, 43.15], ["M9", 348.81, 46.15], ["M9", 348.81, 49.15], ["M9", 348.81, 52.15], ["M9", 348.81, 55.15], ["M9", 348.81, 93.15], ["M9", 348.81, 96.15], ["M9", 348.81, 99.15], ["M9", 348.81, 102.15], ["M9", 348.81, 105.15], ["M9", 348.81, 143.15], ["M9", 348.81, 146.15], ["M9", 348.81, 149.15], ["M9", 348.81, 152.15], ["M9", 348.81, 155.15], ["M9", 348.81, 193.15], ["M9", 348.81, 196.15], ["M9", 348.81, 199.15], ["M9", 348.81, 202.15], ["M9", 348.81, 205.15], ["M9", 348.81, 243.15], ["M9", 348.81, 246.15], ["M9", 348.81, 249.15], ["M9", 348.81, 252.15], ["M9", 348.81, 255.15], ["M9", 348.81, 293.15], ["M9", 348.81, 296.15], ["M9", 348.81, 299.15], ["M9", 348.81, 302.15], ["M9", 348.81, 305.15],
  ["M9", 390.81, 43.15], ["M9", 390.81, 46.15], ["M9", 390.81, 49.15], ["M9", 390.81, 52.15], ["M9", 390.81, 55.15], ["M9", 390.81, 93.15], ["M9", 390.81, 96.15], ["M9", 390.81, 99.15], ["M9", 390.81, 102.15], ["M9", 390.81, 105.15], ["M9", 390.81, 143.15], ["M9", 390.81, 146.15], ["M9", 390.81, 149.15], ["M9", 390.81, 152.15], ["M9", 390.81, 155.15], ["M9", 390.81, 193.15], ["M9", 390.81, 196.15], ["M9", 390.81, 199.15], ["M9", 390.81, 202.15], ["M9", 390.81, 205.15], ["M9", 390.81, 243.15], ["M9", 390.81, 246.15], ["M9", 390.81, 249.15], ["M9", 390.81, 252.15], ["M9", 390.81, 255.15], ["M9", 390.81, 293.15], ["M9", 390.81, 296.15], ["M9", 390.81, 299.15], ["M9", 390.81, 302.15], ["M9", 390.81, 305.15], ["M9", 396.81, 43.15], ["M9", 396.81, 46.15], ["M9", 396.81, 49.15], ["M9", 396.81, 52.15], ["M9", 396.81, 55.15], ["M9", 396.81, 93.15], ["M9", 396.81, 96.15], ["M9", 396.81, 99.15], ["M9", 396.81, 102.15], ["M9", 396.81, 105.15], ["M9", 396.81, 143.15], ["M9", 396.81, 146.15], ["M9", 396.81, 149.15], ["M9", 396.81, 152.15], ["M9", 396.81, 155.15], ["M9", 396.81, 193.15], ["M9", 396.81, 196.15], ["M9", 396.81, 199.15], ["M9", 396.81, 202.15], ["M9", 396.81, 205.15], ["M9", 396.81, 243.15], ["M9", 396.81, 246.15], ["M9", 396.81, 249.15], ["M9", 396.81, 252.15], ["M9", 396.81, 255.15], ["M9", 396.81, 293.15], ["M9", 396.81, 296.15], ["M9", 396.81, 299.15], ["M9", 396.81, 302.15], ["M9", 396.81, 305.15],
  ["M9", 438.81, 43.15], ["M9", 438.81, 46.15], ["M9", 438.81, 49.15], ["M9", 438.81, 52.15], ["M9", 438.81, 55.15], ["M9", 438.81, 93.15], ["M9", 438.81, 96.15], ["M9", 438.81, 99.15], ["M9", 438.81, 102.15], ["M9", 438.81, 105.15], ["M9", 438.81, 143.15], ["M9", 438.81, 146.15], ["M9", 438.81, 149.15], ["M9", 438.81, 152.15], ["M9", 438.81, 155.15], ["M9", 438.81, 193.15], ["M9", 438.81, 196.15], ["M9", 438.81, 199.15], ["M9", 438.81, 202.15], ["M9", 438.81, 205.15], ["M9", 438.81, 243.15], ["M9", 438.81, 246.15], ["M9", 438.81, 249.15], ["M9", 438.81, 252.15], ["M9", 438.81, 255.15], ["M9", 438.81, 293.15], ["M9", 438.81, 296.15], ["M9", 438.81, 299.15], ["M9", 438.81, 302.15], ["M9", 438.81, 305.15], ["M9", 444.81, 43.15], ["M9", 444.81, 46.15], ["M9", 444.81, 49.15], ["M9", 444.81, 52.15], ["M9", 444.81, 55.15], ["M9", 444.81, 93.15], ["M9", 444.81, 96.15], ["M9", 444.81, 99.15], ["M9", 444.81, 102.15], ["M9", 444.81, 105.15], ["M9", 444.81, 143.15], ["M9", 444.81, 146.15], ["M9", 444.81, 149.15], ["M9", 444.81, 152.15], ["M9", 444.81, 155.15], ["M9", 444.81, 193.15], ["M9", 444.81, 196.15], ["M9", 444.81, 199.15], ["M9", 444.81, 202.15], ["M9", 444.81, 205.15], ["M9", 444.81, 243.15], ["M9", 444.81, 246.15], ["M9", 444.81, 249.15], ["M9", 444.81, 252.15], ["M9", 444.81, 255.15], ["M9", 444.81, 293.15], ["M9", 444.81, 296.15], ["M9", 444.81, 299.15], ["M9", 444.81, 302.15], ["M9", 444.81, 305.15], ["M9", 450.81, 43.15], ["M9", 450.81, 46.15], ["M9", 450.81, 49.15], ["M9", 450.81, 52.15], ["M9", 450.81, 55.15], ["M9", 450.81, 93.15], ["M9", 450.81, 96.15], ["M9", 450.81, 99.15], ["M9", 450.81, 102.15], ["M9", 450.81, 105.15], ["M9", 450.81, 143.15], ["M9", 450.81, 146.15], ["M9", 450.81, 149.15], ["M9", 450.81, 152.15], ["M9", 450.81, 155.15], ["M9", 450.81, 193.15], ["M9", 450.81, 196.15], ["M9", 450.81, 199.15], ["M9", 450.81, 202.15], ["M9", 450.81, 205.15], ["M9", 450.81, 243.15], ["M9", 450.81, 246.15], ["M9", 450.81, 249.15], ["M9", 450.81, 252.15], ["M9", 450.81, 255.15], ["M9", 450.81, 293.15], ["M9", 450.81, 296.15], ["M9", 450.81, 299.15], ["M9", 450.81, 302.15], ["M9", 450.81, 305.15],
]
