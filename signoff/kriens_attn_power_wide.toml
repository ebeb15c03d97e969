# Printed by scripts/feed_points.py from the placed top (make feed-points OUTLINE=wide).
# Each rail's bumps stand 50 um apart, 25 um from the other rail's, as 16 um pads that touch
# each of the rail's M9 straps under them over the pad's length.
[power]
sources.VDD = [
  ["M9", 11.978, 33.27], ["M9", 11.978, 36.27], ["M9", 11.978, 39.27], ["M9", 11.978, 42.27], ["M9", 11.978, 45.27], ["M9", 11.978, 83.27], ["M9", 11.978, 86.27], ["M9", 11.978, 89.27], ["M9", 11.978, 92.27], ["M9", 11.978, 95.27], ["M9", 11.978, 133.27], ["M9", 11.978, 136.27], ["M9", 11.978, 139.27], ["M9", 11.978, 142.27], ["M9", 11.978, 145.27], ["M9", 11.978, 183.27], ["M9", 11.978, 186.27], ["M9", 11.978, 189.27], ["M9", 11.978, 192.27], ["M9", 11.978, 195.27], ["M9", 11.978, 233.27], ["M9", 11.978, 236.27], ["M9", 11.978, 239.27], ["M9", 11.978, 242.27], ["M9", 11.978, 245.27], ["M9", 11.978, 283.27], ["M9", 11.978, 286.27], ["M9", 11.978, 289.27], ["M9", 11.978, 292.27], ["M9", 11.978, 295.27], ["M9", 11.978, 333.27], ["M9", 11.978, 336.27], ["M9", 11.978, 339.27], ["M9", 11.978, 342.27], ["M9", 11.978, 345.27], ["M9", 17.978, 33.27], ["M9", 17.978, 36.27], ["M9", 17.978, 39.27], ["M9", 17.978, 42.27], ["M9", 17.978, 45.27], ["M9", 17.978, 83.27], ["M9", 17.978, 86.27], ["M9", 17.978, 89.27], ["M9", 17.978, 92.27], ["M9", 17.978, 95.27], ["M9", 17.978, 133.27], ["M9", 17.978, 136.27], ["M9", 17.978, 139.27], ["M9", 17.978, 142.27], ["M9", 17.978, 145.27], ["M9", 17.978, 183.27], ["M9", 17.978, 186.27], ["M9", 17.978, 189.27], ["M9", 17.978, 192.27], ["M9", 17.978, 195.27], ["M9", 17.978, 233.27], ["M9", 17.978, 236.27], ["M9", 17.978, 239.27], ["M9", 17.978, 242.27], ["M9", 17.978, 245.27], ["M9", 17.978, 283.27], ["M9", 17.978, 286.27], ["M9", 17.978, 289.27], ["M9", 17.978, 292.27], ["M9", 17.978, 295.27], ["M9", 17.978, 333.27], ["M9", 17.978, 336.27], ["M9", 17.978, 339.27], ["M9", 17.978, 342.27], ["M9", 17.978, 345.27],
  ["M9", 59.978, 33.27], ["M9", 59.978, 36.27], ["M9", 59.978, 39.27], ["M9", 59.978, 42.27], ["M9", 59.978, 45.27], ["M9", 59.978, 83.27], ["M9", 59.978, 86.27], ["M9", 59.978, 89.27], ["M9", 59.978, 92.27], ["M9", 59.978, 95.27], ["M9", 59.978, 133.27], ["M9", 59.978, 136.27], ["M9", 59.978, 139.27], ["M9", 59.978, 142.27], ["M9", 59.978, 145.27], ["M9", 59.978, 183.27], ["M9", 59.978, 186.27], ["M9", 59.978, 189.27], ["M9", 59.978, 192.27], ["M9", 59.978, 195.27], ["M9", 59.978, 233.27], ["M9", 59.978, 236.27], ["M9", 59.978, 239.27], ["M9", 59.978, 242.27], ["M9", 59.978, 245.27], ["M9", 59.978, 283.27], ["M9", 59.978, 286.27], ["M9", 59.978, 289.27], ["M9", 59.978, 292.27], ["M9", 59.978, 295.27], ["M9", 59.978, 333.27], ["M9", 59.978, 336.27], ["M9", 59.978, 339.27], ["M9", 59.978, 342.27], ["M9", 59.978, 345.27], ["M9", 65.978, 33.27], ["M9", 65.978, 36.27], ["M9", 65.978, 39.27], ["M9", 65.978, 42.27], ["M9", 65.978, 45.27], ["M9", 65.978, 83.27], ["M9", 65.978, 86.27], ["M9", 65.978, 89.27], ["M9", 65.978, 92.27], ["M9", 65.978, 95.27], ["M9", 65.978, 133.27], ["M9", 65.978, 136.27], ["M9", 65.978, 139.27], ["M9", 65.978, 142.27], ["M9", 65.978, 145.27], ["M9", 65.978, 183.27], ["M9", 65.978, 186.27], ["M9", 65.978, 189.27], ["M9", 65.978, 192.27], ["M9", 65.978, 195.27], ["M9", 65.978, 233.27], ["M9", 65.978, 236.27], ["M9", 65.978, 239.27], ["M9", 65.978, 242.27], ["M9", 65.978, 245.27], ["M9", 65.978, 283.27], ["M9", 65.978, 286.27], ["M9", 65.978, 289.27], ["M9", 65.978, 292.27], ["M9", 65.978, 295.27], ["M9", 65.978, 333.27], ["M9", 65.978, 336.27], ["M9", 65.978, 339.27], ["M9", 65.978, 342.27], ["M9", 65.978, 345.27], ["M9", 71.978, 33.27], ["M9", 71.978, 36.27], ["M9", 71.978, 39.27], ["M9", 71.978, 42.27], ["M9", 71.978, 45.27], ["M9", 71.978, 83.27], ["M9", 71.978, 86.27], ["M9", 71.978, 89.27], ["M9", 71.978, 92.27], ["M9", 71.978, 95.27], ["M9", 71.978, 133.27], ["M9", 71.978, 136.27], ["M9", 71.978, 139.27], ["M9", 71.978, 142.27], ["M9", 71.978, 145.27], ["M9", 71.978, 183.27], ["M9", 71.978, 186.27], ["M9", 71.978, 189.27], ["M9", 71.978, 192.27], ["M9", 71.978, 195.27], ["M9", 71.978, 233.27], ["M9", 71.978, 236.27], ["M9", 71.978, 239.27], ["M9", 71.978, 242.27], ["M9", 71.978, 245.27], ["M9", 71.978, 283.27], ["M9", 71.978, 286.27], ["M9", 71.978, 289.27], ["M9", 71.978, 292.27], ["M9", 71.978, 295.27], ["M9", 71.978, 333.27], ["M9", 71.978, 336.27], ["M9", 71.978, 339.27], ["M9", 71.978, 342.27], ["M9", 71.978, 345.27],
  ["M9", 107.978, 33.27], ["M9", 107.978, 36.27], ["M9", 107.978, 39.27], ["M9", 107.978, 42.27], ["M9", 107.978, 45.27], ["M9", 107.978, 83.27], ["M9", 107.978, 86.27], ["M9", 107.978, 89.27], ["M9", 107.978, 92.27], ["M9", 107.978, 95.27], ["M9", 107.978, 133.27], ["M9", 107.978, 136.27], ["M9", 107.978, 139.27], ["M9", 107.978, 142.27], ["M9", 107.978, 145.27], ["M9", 107.978, 183.27], ["M9", 107.978, 186.27], ["M9", 107.978, 189.27], ["M9", 107.978, 192.27], ["M9", 107.978, 195.27], ["M9", 107.978, 233.27], ["M9", 107.978, 236.27], ["M9", 107.978, 239.27], ["M9", 107.978, 242.27], ["M9", 107.978, 245.27], ["M9", 107.978, 283.27], ["M9", 107.978, 286.27], ["M9", 107.978, 289.27], ["M9", 107.978, 292.27], ["M9", 107.978, 295.27], ["M9", 107.978, 333.27], ["M9", 107.978, 336.27], ["M9", 107.978, 339.27], ["M9", 107.978, 342.27], ["M9", 107.978, 345.27], ["M9", 113.978, 33.27], ["M9", 113.978, 36.27], ["M9", 113.978, 39.27], ["M9", 113.978, 42.27], ["M9", 113.978, 45.27], ["M9", 113.978, 83.27], ["M9", 113.978, 86.27], ["M9", 113.978, 89.27], ["M9", 113.978, 92.27], ["M9", 113.978, 95.27], ["M9", 113.978, 133.27], ["M9", 113.978, 136.27], ["M9", 113.978, 139.27], ["M9", 113.978, 142.27], ["M9", 113.978, 145.27], ["M9", 113.978, 183.27], ["M9", 113.978, 186.27], ["M9", 113.978, 189.27], ["M9", 113.978, 192.27], ["M9", 113.978, 195.27], ["M9", 113.978, 233.27], ["M9", 113.978, 236.27], ["M9", 113.978, 239.27], ["M9", 113.978, 242.27], ["M9", 113.978, 245.27], ["M9", 113.978, 283.27], ["M9", 113.978, 286.27], ["M9", 113.978, 289.27], ["M9", 113.978, 292.27], ["M9", 113.978, 295.27], ["M9", 113.978, 333.27], ["M9", 113.978, 336.27], ["M9", 113.978, 339.27], ["M9", 113.978, 342.27], ["M9", 113.978, 345.27], ["M9", 119.978, 33.27], ["M9", 119.978, 36.27], ["M9", 119.978, 39.27], ["M9", 119.978, 42.27], ["M9", 119.978, 45.27], ["M9", 119.978, 83.27], ["M9", 119.978, 86.27], ["M9", 119.978, 89.27], ["M9", 119.978, 92.27], ["M9", 119.978, 95.27], ["M9", 119.978, 133.27], ["M9", 119.978, 136.27], ["M9", 119.978, 139.27], ["M9", 119.978, 142.27], ["M9", 119.978, 145.27], ["M9", 119.978, 183.27], ["M9", 119.978, 186.27], ["M9", 119.978, 189.27], ["M9", 119.978, 192.27], ["M9", 119.978, 195.27], ["M9", 119.978, 233.27], ["M9", 119.978, 236.27], ["M9", 119.978, 239.27], ["M9", 119.978, 242.27], ["M9", 119.978, 245.27], ["M9", 119.978, 283.27], ["M9", 119.978, 286.27], ["M9", 119.978, 289.27], ["M9", 119.978, 292.27], ["M9", 119.978, 295.27], ["M9", 119.978, 333.27], ["M9", 119.978, 336.27], ["M9", 119.978, 339.27], ["M9", 119.978, 342.27], ["M9", 119.978, 345.27],
  ["M9", 161.978, 33.27], ["M9", 161.978, 36.27], ["M9", 161.978, 39.27], ["M9", 161.978, 42.27], ["M9", 161.978, 45.27], ["M9", 161.978, 83.27], ["M9", 161.978, 86.27], ["M9", 161.978, 89.27], ["M9", 161.978, 92.27], ["M9", 161.978, 95.27], ["M9", 161.978, 133.27], ["M9", 161.978, 136.27], ["M9", 161.978, 139.27], ["M9", 161.978, 142.27], ["M9", 161.978, 145.27], ["M9", 161.978, 183.27], ["M9", 161.978, 186.27], ["M9", 161.978, 189.27], ["M9", 161.978, 192.27], ["M9", 161.978, 195.27], ["M9", 161.978, 233.27], ["M9", 161.978, 236.27], ["M9", 161.978, 239.27], ["M9", 161.978, 242.27], ["M9", 161.978, 245.27], ["M9", 161.978, 283.27], ["M9", 161.978, 286.27], ["M9", 161.978, 289.27], ["M9", 161.978, 292.27], ["M9", 161.978, 295.27], ["M9", 161.978, 333.27], ["M9", 161.978, 336.27], ["M9", 161.978, 339.27], ["M9", 161.978, 342.27], ["M9", 161.978, 345.27], ["M9", 167.978, 33.27], ["M9", 167.978, 36.27], ["M9", 167.978, 39.27], ["M9", 167.978, 42.27], ["M9", 167.978, 45.27], ["M9", 167.978, 83.27], ["M9", 167.978, 86.27], ["M9", 167.978, 89.27], ["M9", 167.978, 92.27], ["M9", 167.978, 95.27], ["M9", 167.978, 133.27], ["M9", 167.978, 136.27], ["M9", 167.978, 139.27], ["M9", 167.978, 142.27], ["M9", 167.978, 145.27], ["M9", 167.978, 183.27], ["M9", 167.978, 186.27], ["M9", 167.978, 189.27], ["M9", 167.978, 192.27], ["M9", 167.978, 195.27], ["M9", 167.978, 233.27], ["M9", 167.978, 236.27], ["M9", 167.978, 239.27], ["M9", 167.978, 242.27], ["M9", 167.978, 245.27], ["M9", 167.978, 283.27], ["M9", 167.978, 286.27], ["M9", 167.978, 289.27], ["M9", 167.978, 292.27], ["M9", 167.978, 295.27], ["M9", 167.978, 333.27], ["M9", 167.978, 336.27], ["M9", 167.978, 339.27], ["M9", 167.978, 342.27], ["M9", 167.978, 345.27],
  ["M9", 209.978, 33.27], ["M9", 209.978, 36.27], ["M9", 209.978, 39.27], ["M9", 209.978, 42.27], ["M9", 209.978, 45.27], ["M9", 209.978, 83.27], ["M9", 209.978, 86.27], ["M9", 209.978, 89.27], ["M9", 209.978, 92.27], ["M9", 209.978, 95.27], ["M9", 209.978, 133.27], ["M9", 209.978, 136.27], ["M9", 209.978, 139.27], ["M9", 209.978, 142.27], ["M9", 209.978, 145.27], ["M9", 209.978, 183.27], ["M9", 209.978, 186.27], ["M9", 209.978, 189.27], ["M9", 209.978, 192.27], ["M9", 209.978, 195.27], ["M9", 209.978, 233.27], ["M9", 209.978, 236.27], ["M9", 209.978, 239.27], ["M9", 209.978, 242.27], ["M9", 209.978, 245.27], ["M9", 209.978, 283.27], ["M9", 209.978, 286.27], ["M9", 209.978, 289.27], ["M9", 209.978, 292.27], ["M9", 209.978, 295.27], ["M9", 209.978, 333.27], ["M9", 209.978, 336.27], ["M9", 209.978, 339.27], ["M9", 209.978, 342.27], ["M9", 209.978, 345.27], ["M9", 215.978, 33.27], ["M9", 215.978, 36.27], ["M9", 215.978, 39.27], ["M9", 215.978, 42.27], ["M9", 215.978, 45.27], ["M9", 215.978, 83.27], ["M9", 215.978, 86.27], ["M9", 215.978, 89.27], ["M9", 215.978, 92.27], ["M9", 215.978, 95.27], ["M9", 215.978, 133.27], ["M9", 215.978, 136.27], ["M9", 215.978, 139.27], ["M9", 215.978, 142.27], ["M9", 215.978, 145.27], ["M9", 215.978, 183.27], ["M9", 215.978, 186.27], ["M9", 215.978, 189.27], ["M9", 215.978, 192.27], ["M9", 215.978, 195.27], ["M9", 215.978, 233.27], ["M9", 215.978, 236.27], ["M9", 215.978, 239.27], ["M9", 215.978, 242.27], ["M9", 215.978, 245.27], ["M9", 215.978, 283.27], ["M9", 215.978, 286.27], ["M9", 215.978, 289.27], ["M9", 215.978, 292.27], ["M9", 215.978, 295.27], ["M9", 215.978, 333.27], ["M9", 215.978, 336.27], ["M9", 215.978, 339.27], ["M9", 215.978, 342.27], ["M9", 215.978, 345.27], ["M9", 221.978, 33.27], ["M9", 221.978, 36.27], ["M9", 221.978, 39.27], ["M9", 221.978, 42.27], ["M9", 221.978, 45.27], ["M9", 221.978, 83.27], ["M9", 221.978, 86.27], ["M9", 221.978, 89.27], ["M9", 221.978, 92.27], ["M9", 221.978, 95.27], ["M9", 221.978, 133.27], ["M9", 221.978, 136.27], ["M9", 221.978, 139.27], ["M9", 221.978, 142.27], ["M9", 221.978, 145.27], ["M9", 221.978, 183.27], ["M9", 221.978, 186.27], ["M9", 221.978, 189.27], ["M9", 221.978, 192.27], ["M9", 221.978, 195.27], ["M9", 221.978, 233.27], ["M9", 221.978, 236.27], ["M9", 221.978, 239.27], ["M9", 221.978, 242.27], ["M9", 221.978, 245.27], ["M9", 221.978, 283.27], ["M9", 221.978, 286.27], ["M9", 221.978, 289.27], ["M9", 221.978, 292.27], ["M9", 221.978, 295.27], ["M9", 221.978, 333.27], ["M9", 221.978, 336.27], ["M9", 221.978, 339.27], ["M9", 221.978, 342.27], ["M9", 221.978, 345.27],
  ["M9", 257.978, 33.27], ["M9", 257.978, 36.27], ["M9", 257.978, 39.27], ["M9", 257.978, 42.27], ["M9", 257.978, 45.27], ["M9", 257.978, 83.27], ["M9", 257.978, 86.27], ["M9", 257.978, 89.27], ["M9", 257.978, 92.27], ["M9", 257.978, 95.27], ["M9", 257.978, 133.27], ["M9", 257.978, 136.27], ["M9", 257.978, 139.27], ["M9", 257.978, 142.27], ["M9", 257.978, 145.27], ["M9", 257.978, 183.27], ["M9", 257.978, 186.27], ["M9", 257.978, 189.27], ["M9", 257.978, 192.27], ["M9", 257.978, 195.27], ["M9", 257.978, 233.27], ["M9", 257.978, 236.27], ["M9", 257.978, 239.27], ["M9", 257.978, 242.27], ["M9", 257.978, 245.27], ["M9", 257.978, 283.27], ["M9", 257.978, 286.27], ["M9", 257.978, 289.27], ["M9", 257.978, 292.27], ["M9", 257.978, 295.27], ["M9", 257.978, 333.27], ["M9", 257.978, 336.27], ["M9", 257.978, 339.27], ["M9", 257.978, 342.27], ["M9", 257.978, 345.27], ["M9", 263.978, 33.27], ["M9", 263.978, 36.27], ["M9", 263.978, 39.27], ["M9", 263.978, 42.27], ["M9", 263.978, 45.27], ["M9", 263.978, 83.27], ["M9", 263.978, 86.27], ["M9", 263.978, 89.27], ["M9", 263.978, 92.27], ["M9", 263.978, 95.27], ["M9", 263.978, 133.27], ["M9", 263.978, 136.27], ["M9", 263.978, 139.27], ["M9", 263.978, 142.27], ["M9", 263.978, 145.27], ["M9", 263.978, 183.27], ["M9", 263.978, 186.27], ["M9", 263.978, 189.27], ["M9", 263.978, 192.27], ["M9", 263.978, 195.27], ["M9", 263.978, 233.27], ["M9", 263.978, 236.27], ["M9", 263.978, 239.27], ["M9", 263.978, 242.27], ["M9", 263.978, 245.27], ["M9", 263.978, 283.27], ["M9", 263.978, 286.27], ["M9", 263.978, 289.27], ["M9", 263.978, 292.27], ["M9", 263.978, 295.27], ["M9", 263.978, 333.27], ["M9", 263.978, 336.27], ["M9", 263.978, 339.27], ["M9", 263.978, 342.27], ["M9", 263.978, 345.27], ["M9", 269.978, 33.27], ["M9", 269.978, 36.27], ["M9", 269.978, 39.27], ["M9", 269.978, 42.27], ["M9", 269.978, 45.27], ["M9", 269.978, 83.27], ["M9", 269.978, 86.27], ["M9", 269.978, 89.27], ["M9", 269.978, 92.27], ["M9", 269.978, 95.27], ["M9", 269.978, 133.27], ["M9", 269.978, 136.27], ["M9", 269.978, 139.27], ["M9", 269.978, 142.27], ["M9", 269.978, 145.27], ["M9", 269.978, 183.27], ["M9", 269.978, 186.27], ["M9", 269.978, 189.27], ["M9", 269.978, 192.27], ["M9", 269.978, 195.27], ["M9", 269.978, 233.27], ["M9", 269.978, 236.27], ["M9", 269.978, 239.27], ["M9", 269.978, 242.27], ["M9", 269.978, 245.27], ["M9", 269.978, 283.27], ["M9", 269.978, 286.27], ["M9", 269.978, 289.27], ["M9", 269.978, 292.27], ["M9", 269.978, 295.27], ["M9", 269.978, 333.27], ["M9", 269.978, 336.27], ["M9", 269.978, 339.27], ["M9", 269.978, 342.27], ["M9", 269.978, 345.27],
  ["M9", 311.978, 33.27], ["M9", 311.978, 36.27], ["M9", 311.978, 39.27], ["M9", 311.978, 42.27], ["M9", 311.978, 45.27], ["M9", 311.978, 83.27], ["M9", 311.978, 86.27], ["M9", 311.978, 89.27], ["M9", 311.978, 92.27], ["M9", 311.978, 95.27], ["M9", 311.978, 133.27], ["M9", 311.978, 136.27], ["M9", 311.978, 139.27], ["M9", 311.978, 142.27], ["M9", 311.978, 145.27], ["M9", 311.978, 183.27], ["M9", 311.978, 186.27], ["M9", 311.978, 189.27], ["M9", 311.978, 192.27], ["M9", 311.978, 195.27], ["M9", 311.978, 233.27], ["M9", 311.978, 236.27], ["M9", 311.978, 239.27], ["M9", 311.978, 242.27], ["M9", 311.978, 245.27], ["M9", 311.978, 283.27], ["M9", 311.978, 286.27], ["M9", 311.978, 289.27], ["M9", 311.978, 292.27], ["M9", 311.978, 295.27], ["M9", 311.978, 333.27], ["M9", 311.978, 336.27], ["M9", 311.978, 339.27], ["M9", 311.978, 342.27], ["M9", 311.978, 345.27], ["M9", 317.978, 33.27], ["M9", 317.978, 36.27], ["M9", 317.978, 39.27], ["M9", 317.978, 42.27], ["M9", 317.978, 45.27], ["M9", 317.978, 83.27], ["M9", 317.978, 86.27], ["M9", 317.978, 89.27], ["M9", 317.978, 92.27], ["M9", 317.978, 95.27], ["M9", 317.978, 133.27], ["M9", 317.978, 136.27], ["M9", 317.978, 139.27], ["M9", 317.978, 142.27], ["M9", 317.978, 145.27], ["M9", 317.978, 183.27], ["M9", 317.978, 186.27], ["M9", 317.978, 189.27], ["M9", 317.978, 192.27], ["M9", 317.978, 195.27], ["M9", 317.978, 233.27], ["M9", 317.978, 236.27], ["M9", 317.978, 239.27], ["M9", 317.978, 242.27], ["M9", 317.978, 245.27], ["M9", 317.978, 283.27], ["M9", 317.978, 286.27], ["M9", 317.978, 289.27], ["M9", 317.978, 292.27], ["M9", 317.978, 295.27], ["M9", 317.978, 333.27], ["M9", 317.978, 336.27], ["M9", 317.978, 339.27], ["M9", 317.978, 342.27], ["M9", 317.978, 345.27],
  ["M9", 359.978, 33.27], ["M9", 359.978, 36.27], ["M9", 359.978, 39.27], ["M9", 359.978, 42.27], ["M9", 359.978, 45.27], ["M9", 359.978, 83.27], ["M9", 359.978, 86.27], ["M9", 359.978, 89.27], ["M9", 359.978, 92.27], ["M9", 359.978, 95.27], ["M9", 359.978, 133.27], ["M9", 359.978, 136.27], ["M9", 359.978, 139.27], ["M9", 359.978, 142.27], ["M9", 359.978, 145.27], ["M9", 359.978, 183.27], ["M9", 359.978, 186.27], ["M9", 359.978, 189.27], ["M9", 359.978, 192.27], ["M9", 359.978, 195.27], ["M9", 359.978, 233.27], ["M9", 359.978, 236.27], ["M9", 359.978, 239.27], ["M9", 359.978, 242.27], ["M9", 359.978, 245.27], ["M9", 359.978, 283.27], ["M9", 359.978, 286.27], ["M9", 359.978, 289.27], ["M9", 359.978, 292.27], ["M9", 359.978, 295.27], ["M9", 359.978, 333.27], ["M9", 359.978, 336.27], ["M9", 359.978, 339.27], ["M9", 359.978, 342.27], ["M9", 359.978, 345.27], ["M9", 365.978, 33.27], ["M9", 365.978, 36.27], ["M9", 365.978, 39.27], ["M9", 365.978, 42.27], ["M9", 365.978, 45.27], ["M9", 365.978, 83.27], ["M9", 365.978, 86.27], ["M9", 365.978, 89.27], ["M9", 365.978, 92.27], ["M9", 365.978, 95.27], ["M9", 365.978, 133.27], ["M9", 365.978, 136.27], ["M9", 365.978, 139.27], ["M9", 365.978, 142.27], ["M9", 365.978, 145.27], ["M9", 365.978, 183.27], ["M9", 365.978, 186.27], ["M9", 365.978, 189.27], ["M9", 365.978, 192.27], ["M9", 365.978, 195.27], ["M9", 365.978, 233.27], ["M9", 365.978, 236.27], ["M9", 365.978, 239.27], ["M9", 365.978, 242.27], ["M9", 365.978, 245.27], ["M9", 365.978, 283.27], ["M9", 365.978, 286.27], ["M9", 365.978, 289.27], ["M9", 365.978, 292.27], ["M9", 365.978, 295.27], ["M9", 365.978, 333.27], ["M9", 365.978, 336.27], ["M9", 365.978, 339.27], ["M9", 365.978, 342.27], ["M9", 365.978, 345.27], ["M9", 371.978, 33.27], ["M9", 371.978, 36.27], ["M9", 371.978, 39.27], ["M9", 371.978, 42.27], ["M9", 371.978, 45.27], ["M9", 371.978, 83.27], ["M9", 371.978, 86.27], ["M9", 371.978, 89.27], ["M9", 371.978, 92.27], ["M9", 371.978, 95.27], ["M9", 371.978, 133.27], ["M9", 371.978, 136.27], ["M9", 371.978, 139.27], ["M9", 371.978, 142.27], ["M9", 371.978, 145.27], ["M9", 371.978, 183.27], ["M9", 371.978, 186.27], ["M9", 371.978, 189.27], ["M9", 371.978, 192.27], ["M9", 371.978, 195.27], ["M9", 371.978, 233.27], ["M9", 371.978, 236.27], ["M9", 371.978, 239.27], ["M9", 371.978, 242.27], ["M9", 371.978, 245.27], ["M9", 371.978, 283.27], ["M9", 371.978, 286.27], ["M9", 371.978, 289.27], ["M9", 371.978, 292.27], ["M9", 371.978, 295.27], ["M9", 371.978, 333.27], ["M9", 371.978, 336.27], ["M9", 371.978, 339.27], ["M9", 371.978, 342.27], ["M9", 371.978, 345.27],
  ["M9", 407.978, 33.27], ["M9", 407.978, 36.27], ["M9", 407.978, 39.27], ["M9", 407.978, 42.27], ["M9", 407.978, 45.27], ["M9", 407.978, 83.27], ["M9", 407.978, 86.27], ["M9", 407.978, 89.27], ["M9", 407.978, 92.27], ["M9", 407.978, 95.27], ["M9", 407.978, 133.27], ["M9", 407.978, 136.27], ["M9", 407.978, 139.27], ["M9", 407.978, 142.27], ["M9", 407.978, 145.27], ["M9", 407.978, 183.27], ["M9", 407.978, 186.27], ["M9", 407.978, 189.27], ["M9", 407.978, 192.27], ["M9", 407.978, 195.27], ["M9", 407.978, 233.27], ["M9", 407.978, 236.27], ["M9", 407.978, 239.27], ["M9", 407.978, 242.27], ["M9", 407.978, 245.27], ["M9", 407.978, 283.27], ["M9", 407.978, 286.27], ["M9", 407.978, 289.27], ["M9", 407.978, 292.27], ["M9", 407.978, 295.27], ["M9", 407.978, 333.27], ["M9", 407.978, 336.27], ["M9", 407.978, 339.27], ["M9", 407.978, 342.27], ["M9", 407.978, 345.27], ["M9", 413.978, 33.27], ["M9", 413.978, 36.27], ["M9", 413.978, 39.27], ["M9", 413.978, 42.27], ["M9", 413.978, 45.27], ["M9", 413.978, 83.27], ["M9", 413.978, 86.27], ["M9", 413.978, 89.27], ["M9", 413.978, 92.27], ["M9", 413.978, 95.27], ["M9", 413.978, 133.27], ["M9", 413.978, 136.27], ["M9", 413.978, 139.27], ["M9", 413.978, 142.27], ["M9", 413.978, 145.27], ["M9", 413.978, 183.27], ["M9", 413.978, 186.27], ["M9", 413.978, 189.27], ["M9", 413.978, 192.27], ["M9", 413.978, 195.27], ["M9", 413.978, 233.27], ["M9", 413.978, 236.27], ["M9", 413.978, 239.27], ["M9", 413.978, 242.27], ["M9", 413.978, 245.27], ["M9", 413.978, 283.27], ["M9", 413.978, 286.27], ["M9", 413.978, 289.27], ["M9", 413.978, 292.27], ["M9", 413.978, 295.27], ["M9", 413.978, 333.27], ["M9", 413.978, 336.27], ["M9", 413.978, 339.27], ["M9", 413.978, 342.27], ["M9", 413.978, 345.27], ["M9", 419.978, 33.27], ["M9", 419.978, 36.27], ["M9", 419.978, 39.27], ["M9", 419.978, 42.27], ["M9", 419.978, 45.27], ["M9", 419.978, 83.27], ["M9", 419.978, 86.27], ["M9", 419.978, 89.27], ["M9", 419.978, 92.27], ["M9", 419.978, 95.27], ["M9", 419.978, 133.27], ["M9", 419.978, 136.27], ["M9", 419.978, 139.27], ["M9", 419.978, 142.27], ["M9", 419.978, 145.27], ["M9", 419.978, 183.27], ["M9", 419.978, 186.27], ["M9", 419.978, 189.27], ["M9", 419.978, 192.27], ["M9", 419.978, 195.27], ["M9", 419.978, 233.27], ["M9", 419.978, 236.27], ["M9", 419.978, 239.27], ["M9", 419.978, 242.27], ["M9", 419.978, 245.27], ["M9", 419.978, 283.27], ["M9", 419.978, 286.27], ["M9", 419.978, 289.27], ["M9", 419.978, 292.27], ["M9", 419.978, 295.27], ["M9", 419.978, 333.27], ["M9", 419.978, 336.27], ["M9", 419.978, 339.27], ["M9", 419.978, 342.27], ["M9", 419.978, 345.27],
  ["M9", 461.978, 33.27], ["M9", 461.978, 36.27], ["M9", 461.978, 39.27], ["M9", 461.978, 42.27], ["M9", 461.978, 45.27], ["M9", 461.978, 83.27], ["M9", 461.978, 86.27], ["M9", 461.978, 89.27], ["M9", 461.978, 92.27], ["M9", 461.978, 95.27], ["M9", 461.978, 133.27], ["M9", 461.978, 136.27], ["M9", 461.978, 139.27], ["M9", 461.978, 142.27], ["M9", 461.978, 145.27], ["M9", 461.978, 183.27], ["M9", 461.978, 186.27], ["M9", 461.978, 189.27], ["M9", 461.978, 192.27], ["M9", 461.978, 195.27], ["M9", 461.978, 233.27], ["M9", 461.978, 236.27], ["M9", 461.978, 239.27], ["M9", 461.978, 242.27], ["M9", 461.978, 245.27], ["M9", 461.978, 283.27], ["M9", 461.978, 286.27], ["M9", 461.978, 289.27], ["M9", 461.978, 292.27], ["M9", 461.978, 295.27], ["M9", 461.978, 333.27], ["M9", 461.978, 336.27], ["M9", 461.978, 339.27], ["M9", 461.978, 342.27], ["M9", 461.978, 345.27], ["M9", 467.978, 33.27], ["M9", 467.978, 36.27], ["M9", 467.978, 39.27], ["M9", 467.978, 42.27], ["M9", 467.978, 45.27], ["M9", 467.978, 83.27], ["M9", 467.978, 86.27], ["M9", 467.978, 89.27], ["M9", 467.978, 92.27], ["M9", 467.978, 95.27], ["M9", 467.978, 133.27], ["M9", 467.978, 136.27], ["M9", 467.978, 139.27], ["M9", 467.978, 142.27], ["M9", 467.978, 145.27], ["M9", 467.978, 183.27], ["M9", 467.978, 186.27], ["M9", 467.978, 189.27], ["M9", 467.978, 192.27], ["M9", 467.978, 195.27], ["M9", 467.978, 233.27], ["M9", 467.978, 236.27], ["M9", 467.978, 239.27], ["M9", 467.978, 242.27], ["M9", 467.978, 245.27], ["M9", 467.978, 283.27], ["M9", 467.978, 286.27], ["M9", 467.978, 289.27], ["M9", 467.978, 292.27], ["M9", 467.978, 295.27], ["M9", 467.978, 333.27], ["M9", 467.978, 336.27], ["M9", 467.978, 339.27], ["M9", 467.978, 342.27], ["M9", 467.978, 345.27],
  ["M9", 509.978, 33.27], ["M9", 509.978, 36.27], ["M9", 509.978, 39.27], ["M9", 509.978, 42.27], ["M9", 509.978, 45.27], ["M9", 509.978, 83.27], ["M9", 509.978, 86.27], ["M9", 509.978, 89.27], ["M9", 509.978, 92.27], ["M9", 509.978, 95.27], ["M9", 509.978, 133.27], ["M9", 509.978, 136.27], ["M9", 509.978, 139.27], ["M9", 509.978, 142.27], ["M9", 509.978, 145.27], ["M9", 509.978, 183.27], ["M9", 509.978, 186.27], ["M9", 509.978, 189.27], ["M9", 509.978, 192.27], ["M9", 509.978, 195.27], ["M9", 509.978, 233.27], ["M9", 509.978, 236.27], ["M9", 509.978, 239.27], ["M9", 509.978, 242.27], ["M9", 509.978, 245.27], ["M9", 509.978, 283.27], ["M9", 509.978, 286.27], ["M9", 509.978, 289.27], ["M9", 509.978, 292.27], ["M9", 509.978, 295.27], ["M9", 509.978, 333.27], ["M9", 509.978, 336.27], ["M9", 509.978, 339.27], ["M9", 509.978, 342.27], ["M9", 509.978, 345.27], ["M9", 515.978, 33.27], ["M9", 515.978, 36.27], ["M9", 515.978, 39.27], ["M9", 515.978, 42.27], ["M9", 515.978, 45.27], ["M9", 515.978, 83.27], ["M9", 515.978, 86.27], ["M9", 515.978, 89.27], ["M9", 515.978, 92.27], ["M9", 515.978, 95.27], ["M9", 515.978, 133.27], ["M9", 515.978, 136.27], ["M9", 515.978, 139.27], ["M9", 515.978, 142.27], ["M9", 515.978, 145.27], ["M9", 515.978, 183.27], ["M9", 515.978, 186.27], ["M9", 515.978, 189.27], ["M9", 515.978, 192.27], ["M9", 515.978, 195.27], ["M9", 515.978, 233.27], ["M9", 515.978, 236.27], ["M9", 515.978, 239.27], ["M9", 515.978, 242.27], ["M9", 515.978, 245.27], ["M9", 515.978, 283.27], ["M9", 515.978, 286.27], ["M9", 515.978, 289.27], ["M9", 515.978, 292.27], ["M9", 515.978, 295.27], ["M9", 515.978, 333.27], ["M9", 515.978, 336.27], ["M9", 515.978, 339.27], ["M9", 515.978, 342.27], ["M9", 515.978, 345.27], ["M9", 521.978, 33.27], ["M9", 521.978, 36.27], ["M9", 521.978, 39.27], ["M9", 521.978, 42.27], ["M9", 521.978, 45.27], ["M9", 521.978, 83.27], ["M9", 521.978, 86.27], ["M9", 521.978, 89.27], ["M9", 521.978, 92.27], ["M9", 521.978, 95.27], ["M9", 521.978, 133.27], ["M9", 521.978, 136.27], ["M9", 521.978, 139.27], ["M9", 521.978, 142.27], ["M9", 521.978, 145.27], ["M9", 521.978, 183.27], ["M9", 521.978, 186.27], ["M9", 521.978, 189.27], ["M9", 521.978, 192.27], ["M9", 521.978, 195.27], ["M9", 521.978, 233.27], ["M9", 521.978, 236.27], ["M9", 521.978, 239.27], ["M9", 521.978, 242.27], ["M9", 521.978, 245.27], ["M9", 521.978, 283.27], ["M9", 521.978, 286.27], ["M9", 521.978, 289.27], ["M9", 521.978, 292.27], ["M9", 521.978, 295.27], ["M9", 521.978, 333.27], ["M9", 521.978, 336.27], ["M9", 521.978, 339.27], ["M9", 521.978, 342.27], ["M9", 521.978, 345.27],
]
sources.VSS = [
  ["M9", 32.978, 33.27], ["M9", 32.978, 36.27], ["M9", 32.978, 39.27], ["M9", 32.978, 42.27], ["M9", 32.978, 45.27], ["M9", 32.978, 83.27], ["M9", 32.978, 86.27], ["M9", 32.978, 89.27], ["M9", 32.978, 92.27], ["M9", 32.978, 95.27], ["M9", 32.978, 133.27], ["M9", 32.978, 136.27], ["M9", 32.978, 139.27], ["M9", 32.978, 142.27], ["M9", 32.978, 145.27], ["M9", 32.978, 183.27], ["M9", 32.978, 186.27], ["M9", 32.978, 189.27], ["M9", 32.978, 192.27], ["M9", 32.978, 195.27], ["M9", 32.978, 233.27], ["M9", 32.978, 236.27], ["M9", 32.978, 239.27], ["M9", 32.978, 242.27], ["M9", 32.978, 245.27], ["M9", 32.978, 283.27], ["M9", 32.978, 286.27], ["M9", 32.978, 289.27], ["M9", 32.978, 292.27], ["M9", 32.978, 295.27], ["M9", 32.978, 333.27], ["M9", 32.978, 336.27], ["M9", 32.978, 339.27], ["M9", 32.978, 342.27], ["M9", 32.978, 345.27], ["M9", 38.978, 33.27], ["M9", 38.978, 36.27], ["M9", 38.978, 39.27], ["M9", 38.978, 42.27], ["M9", 38.978, 45.27], ["M9", 38.978, 83.27], ["M9", 38.978, 86.27], ["M9", 38.978, 89.27], ["M9", 38.978, 92.27], ["M9", 38.978, 95.27], ["M9", 38.978, 133.27], ["M9", 38.978, 136.27], ["M9", 38.978, 139.27], ["M9", 38.978, 142.27], ["M9", 38.978, 145.27], ["M9", 38.978, 183.27], ["M9", 38.978, 186.27], ["M9", 38.978, 189.27], ["M9", 38.978, 192.27], ["M9", 38.978, 195.27], ["M9", 38.978, 233.27], ["M9", 38.978, 236.27], ["M9", 38.978, 239.27], ["M9", 38.978, 242.27], ["M9", 38.978, 245.27], ["M9", 38.978, 283.27], ["M9", 38.978, 286.27], ["M9", 38.978, 289.27], ["M9", 38.978, 292.27], ["M9", 38.978, 295.27], ["M9", 38.978, 333.27], ["M9", 38.978, 336.27], ["M9", 38.978, 339.27], ["M9", 38.978, 342.27], ["M9", 38.978, 345.27], ["M9", 44.978, 33.27], ["M9", 44.978, 36.27], ["M9", 44.978, 39.27], ["M9", 44.978, 42.27], ["M9", 44.978, 45.27], ["M9", 44.978, 83.27], ["M9", 44.978, 86.27], ["M9", 44.978, 89.27], ["M9", 44.978, 92.27], ["M9", 44.978, 95.27], ["M9", 44.978, 133.27], ["M9", 44.978, 136.27], ["M9", 44.978, 139.27], ["M9", 44.978, 142.27], ["M9", 44.978, 145.27], ["M9", 44.978, 183.27], ["M9", 44.978, 186.27], ["M9", 44.978, 189.27], ["M9", 44.978, 192.27], ["M9", 44.978, 195.27], ["M9", 44.978, 233.27], ["M9", 44.978, 236.27], ["M9", 44.978, 239.27], ["M9", 44.978, 242.27], ["M9", 44.978, 245.27], ["M9", 44.978, 283.27], ["M9", 44.978, 286.27], ["M9", 44.978, 289.27], ["M9", 44.978, 292.27], ["M9", 44.978, 295.27], ["M9", 44.978, 333.27], ["M9", 44.978, 336.27], ["M9", 44.978, 339.27], ["M9", 44.978, 342.27], ["M9", 44.978, 345.27],
  ["M9", 86.978, 33.27], ["M9", 86.978, 36.27], ["M9", 86.978, 39.27], ["M9", 86.978, 42.27], ["M9", 86.978, 45.27], ["M9", 86.978, 83.27], ["M9", 86.978, 86.27], ["M9", 86.978, 89.27], ["M9", 86.978, 92.27], ["M9", 86.978, 95.27], ["M9", 86.978, 133.27], ["M9", 86.978, 136.27], ["M9", 86.978, 139.27], ["M9", 86.978, 142.27], ["M9", 86.978, 145.27], ["M9", 86.978, 183.27], ["M9", 86.978, 186.27], ["M9", 86.978, 189.27], ["M9", 86.978, 192.27], ["M9", 86.978, 195.27], ["M9", 86.978, 233.27], ["M9", 86.978, 236.27], ["M9", 86.978, 239.27], ["M9", 86.978, 242.27], ["M9", 86.978, 245.27], ["M9", 86.978, 283.27], ["M9", 86.978, 286.27], ["M9", 86.978, 289.27], ["M9", 86.978, 292.27], ["M9", 86.978, 295.27], ["M9", 86.978, 333.27], ["M9", 86.978, 336.27], ["M9", 86.978, 339.27], ["M9", 86.978, 342.27], ["M9", 86.978, 345.27], ["M9", 92.978, 33.27], ["M9", 92.978, 36.27], ["M9", 92.978, 39.27], ["M9", 92.978, 42.27], ["M9", 92.978, 45.27], ["M9", 92.978, 83.27], ["M9", 92.978, 86.27], ["M9", 92.978, 89.27], ["M9", 92.978, 92.27], ["M9", 92.978, 95.27], ["M9", 92.978, 133.27], ["M9", 92.978, 136.27], ["M9", 92.978, 139.27], ["M9", 92.978, 142.27], ["M9", 92.978, 145.27], ["M9", 92.978, 183.27], ["M9", 92.978, 186.27], ["M9", 92.978, 189.27], ["M9", 92.978, 192.27], ["M9", 92.978, 195.27], ["M9", 92.978, 233.27], ["M9", 92.978, 236.27], ["M9", 92.978, 239.27], ["M9", 92.978, 242.27], ["M9", 92.978, 245.27], ["M9", 92.978, 283.27], ["M9", 92.978, 286.27], ["M9", 92.978, 289.27], ["M9", 92.978, 292.27], ["M9", 92.978, 295.27], ["M9", 92.978, 333.27], ["M9", 92.978, 336.27], ["M9", 92.978, 339.27], ["M9", 92.978, 342.27], ["M9", 92.978, 345.27],
  ["M9", 134.978, 33.27], ["M9", 134.978, 36.27], ["M9", 134.978, 39.27], ["M9", 134.978, 42.27], ["M9", 134.978, 45.27], ["M9", 134.978, 83.27], ["M9", 134.978, 86.27], ["M9", 134.978, 89.27], ["M9", 134.978, 92.27], ["M9", 134.978, 95.27], ["M9", 134.978, 133.27], ["M9", 134.978, 136.27], ["M9", 134.978, 139.27], ["M9", 134.978, 142.27], ["M9", 134.978, 145.27], ["M9", 134.978, 183.27], ["M9", 134.978, 186.27], ["M9", 134.978, 189.27], ["M9", 134.978, 192.27], ["M9", 134.978, 195.27], ["M9", 134.978, 233.27], ["M9", 134.978, 236.27], ["M9", 134.978, 239.27], ["M9", 134.978, 242.27], ["M9", 134.978, 245.27], ["M9", 134.978, 283.27], ["M9", 134.978, 286.27], ["M9", 134.978, 289.27], ["M9", 134.978, 292.27], ["M9", 134.978, 295.27], ["M9", 134.978, 333.27], ["M9", 134.978, 336.27], ["M9", 134.978, 339.27], ["M9", 134.978, 342.27], ["M9", 134.978, 345.27], ["M9", 140.978, 33.27], ["M9", 140.978, 36.27], ["M9", 140.978, 39.27], ["M9", 140.978, 42.27], ["M9", 140.978, 45.27], ["M9", 140.978, 83.27], ["M9", 140.978, 86.27], ["M9", 140.978, 89.27], ["M9", 140.978, 92.27], ["M9", 140.978, 95.27], ["M9", 140.978, 133.27], ["M9", 140.978, 136.27], ["M9", 140.978, 139.27], ["M9", 140.978, 142.27], ["M9", 140.978, 145.27], ["M9", 140.978, 183.27], ["M9", 140.978, 186.27], ["M9", 140.978, 189.27], ["M9", 140.978, 192.27], ["M9", 140.978, 195.27], ["M9", 140.978, 233.27], ["M9", 140.978, 236.27], ["M9", 140.978, 239.27], ["M9", 140.978, 242.27], ["M9", 140.978, 245.27], ["M9", 140.978, 283.27], ["M9", 140.978, 286.27], ["M9", 140.978, 289.27], ["M9", 140.978, 292.27], ["M9", 140.978, 295.27], ["M9", 140.978, 333.27], ["M9", 140.978, 336.27], ["M9", 140.978, 339.27], ["M9", 140.978, 342.27], ["M9", 140.978, 345.27], ["M9", 146.978, 33.27], ["M9", 146.978, 36.27], ["M9", 146.978, 39.27], ["M9", 146.978, 42.27], ["M9", 146.978, 45.27], ["M9", 146.978, 83.27], ["M9", 146.978, 86.27], ["M9", 146.978, 89.27], ["M9", 146.978, 92.27], ["M9", 146.978, 95.27], ["M9", 146.978, 133.27], ["M9", 146.978, 136.27], ["M9", 146.978, 139.27], ["M9", 146.978, 142.27], ["M9", 146.978, 145.27], ["M9", 146.978, 183.27], ["M9", 146.978, 186.27], ["M9", 146.978, 189.27], ["M9", 146.978, 192.27], ["M9", 146.978, 195.27], ["M9", 146.978, 233.27], ["M9", 146.978, 236.27], ["M9", 146.978, 239.27], ["M9", 146.978, 242.27], ["M9", 146.978, 245.27], ["M9", 146.978, 283.27], ["M9", 146.978, 286.27], ["M9", 146.978, 289.27], ["M9", 146.978, 292.27], ["M9", 146.978, 295.27], ["M9", 146.978, 333.27], ["M9", 146.978, 336.27], ["M9", 146.978, 339.27], ["M9", 146.978, 342.27], ["M9", 146.978, 345.27],
  ["M9", 182.978, 33.27], ["M9", 182.978, 36.27], ["M9", 182.978, 39.27], ["M9", 182.978, 42.27], ["M9", 182.978, 45.27], ["M9", 182.978, 83.27], ["M9", 182.978, 86.27], ["M9", 182.978, 89.27], ["M9", 182.978, 92.27], ["M9", 182.978, 95.27], ["M9", 182.978, 133.27], ["M9", 182.978, 136.27], ["M9", 182.978, 139.27], ["M9", 182.978, 142.27], ["M9", 182.978, 145.27], ["M9", 182.978, 183.27], ["M9", 182.978, 186.27], ["M9", 182.978, 189.27], ["M9", 182.978, 192.27], ["M9", 182.978, 195.27], ["M9", 182.978, 233.27], ["M9", 182.978, 236.27], ["M9", 182.978, 239.27], ["M9", 182.978, 242.27], ["M9", 182.978, 245.27], ["M9", 182.978, 283.27], ["M9", 182.978, 286.27], ["M9", 182.978, 289.27], ["M9", 182.978, 292.27], ["M9", 182.978, 295.27], ["M9", 182.978, 333.27], ["M9", 182.978, 336.27], ["M9", 182.978, 339.27], ["M9", 182.978, 342.27], ["M9", 182.978, 345.27], ["M9", 188.978, 33.27], ["M9", 188.978, 36.27], ["M9", 188.978, 39.27], ["M9", 188.978, 42.27], ["M9", 188.978, 45.27], ["M9", 188.978, 83.27], ["M9", 188.978, 86.27], ["M9", 188.978, 89.27], ["M9", 188.978, 92.27], ["M9", 188.978, 95.27], ["M9", 188.978, 133.27], ["M9", 188.978, 136.27], ["M9", 188.978, 139.27], ["M9", 188.978, 142.27], ["M9", 188.978, 145.27], ["M9", 188.978, 183.27], ["M9", 188.978, 186.27], ["M9", 188.978, 189.27], ["M9", 188.978, 192.27], ["M9", 188.978, 195.27], ["M9", 188.978, 233.27], ["M9", 188.978, 236.27], ["M9", 188.978, 239.27], ["M9", 188.978, 242.27], ["M9", 188.978, 245.27], ["M9", 188.978, 283.27], ["M9", 188.978, 286.27], ["M9", 188.978, 289.27], ["M9", 188.978, 292.27], ["M9", 188.978, 295.27], ["M9", 188.978, 333.27], ["M9", 188.978, 336.27], ["M9", 188.978, 339.27], ["M9", 188.978, 342.27], ["M9", 188.978, 345.27], ["M9", 194.978, 33.27], ["M9", 194.978, 36.27], ["M9", 194.978, 39.27], ["M9", 194.978, 42.27], ["M9", 194.978, 45.27], ["M9", 194.978, 83.27], ["M9", 194.978, 86.27], ["M9", 194.978, 89.27], ["M9", 194.978, 92.27], ["M9", 194.978, 95.27], ["M9", 194.978, 133.27], ["M9", 194.978, 136.27], ["M9", 194.978, 139.27], ["M9", 194.978, 142.27], ["M9", 194.978, 145.27], ["M9", 194.978, 183.27], ["M9", 194.978, 186.27], ["M9", 194.978, 189.27], ["M9", 194.978, 192.27], ["M9", 194.978, 195.27], ["M9", 194.978, 233.27], ["M9", 194.978, 236.27], ["M9", 194.978, 239.27], ["M9", 194.978, 242.27], ["M9", 194.978, 245.27], ["M9", 194.978, 283.27], ["M9", 194.978, 286.27], ["M9", 194.978, 289.27], ["M9", 194.978, 292.27], ["M9", 194.978, 295.27], ["M9", 194.978, 333.27], ["M9", 194.978, 336.27], ["M9", 194.978, 339.27], ["M9", 194.978, 342.27], ["M9", 194.978, 345.27],
  ["M9", 236.978, 33.27], ["M9", 236.978, 36.27], ["M9", 236.978, 39.27], ["M9", 236.978, 42.27], ["M9", 236.978, 45.27], ["M9", 236.978, 83.27], ["M9", 236.978, 86.27], ["M9", 236.978, 89.27], ["M9", 236.978, 92.27], ["M9", 236.978, 95.27], ["M9", 236.978, 133.27], ["M9", 236.978, 136.27], ["M9", 236.978, 139.27], ["M9", 236.978, 142.27], ["M9", 236.978, 145.27], ["M9", 236.978, 183.27], ["M9", 236.978, 186.27], ["M9", 236.978, 189.27], ["M9", 236.978, 192.27], ["M9", 236.978, 195.27], ["M9", 236.978, 233.27], ["M9", 236.978, 236.27], ["M9", 236.978, 239.27], ["M9", 236.978, 242.27], ["M9", 236.978, 245.27], ["M9", 236.978, 283.27], ["M9", 236.978, 286.27], ["M9", 236.978, 289.27], ["M9", 236.978, 292.27], ["M9", 236.978, 295.27], ["M9", 236.978, 333.27], ["M9", 236.978, 336.27], ["M9", 236.978, 339.27], ["M9", 236.978, 342.27], ["M9", 236.978, 345.27], ["M9", 242.978, 33.27], ["M9", 242.978, 36.27], ["M9", 242.978, 39.27], ["M9", 242.978, 42.27], ["M9", 242.978, 45.27], ["M9", 242.978, 83.27], ["M9", 242.978, 86.27], ["M9", 242.978, 89.27], ["M9", 242.978, 92.27], ["M9", 242.978, 95.27], ["M9", 242.978, 133.27], ["M9", 242.978, 136.27], ["M9", 242.978, 139.27], ["M9", 242.978, 142.27], ["M9", 242.978, 145.27], ["M9", 242.978, 183.27], ["M9", 242.978, 186.27], ["M9", 242.978, 189.27], ["M9", 242.978, 192.27], ["M9", 242.978, 195.27], ["M9", 242.978, 233.27], ["M9", 242.978, 236.27], ["M9", 242.978, 239.27], ["M9", 242.978, 242.27], ["M9", 242.978, 245.27], ["M9", 242.978, 283.27], ["M9", 242.978, 286.27], ["M9", 242.978, 289.27], ["M9", 242.978, 292.27], ["M9", 242.978, 295.27], ["M9", 242.978, 333.27], ["M9", 242.978, 336.27], ["M9", 242.978, 339.27], ["M9", 242.978, 342.27], ["M9", 242.978, 345.27],
  ["M9", 284.978, 33.27], ["M9", 284.978, 36.27], ["M9", 284.978, 39.27], ["M9", 284.978, 42.27], ["M9", 284.978, 45.27], ["M9", 284.978, 83.27], ["M9", 284.978, 86.27], ["M9", 284.978, 89.27], ["M9", 284.978, 92.27], ["M9", 284.978, 95.27], ["M9", 284.978, 133.27], ["M9", 284.978, 136.27], ["M9", 284.978, 139.27], ["M9", 284.978, 142.27], ["M9", 284.978, 145.27], ["M9", 284.978, 183.27], ["M9", 284.978, 186.27], ["M9", 284.978, 189.27], ["M9", 284.978, 192.27], ["M9", 284.978, 195.27], ["M9", 284.978, 233.27], ["M9", 284.978, 236.27], ["M9", 284.978, 239.27], ["M9", 284.978, 242.27], ["M9", 284.978, 245.27], ["M9", 284.978, 283.27], ["M9", 284.978, 286.27], ["M9", 284.978, 289.27], ["M9", 284.978, 292.27], ["M9", 284.978, 295.27], ["M9", 284.978, 333.27], ["M9", 284.978, 336.27], ["M9", 284.978, 339.27], ["M9", 284.978, 342.27], ["M9", 284.978, 345.27], ["M9", 290.978, 33.27], ["M9", 290.978, 36.27], ["M9", 290.978, 39.27], ["M9", 290.978, 42.27], ["M9", 290.978, 45.27], ["M9", 290.978, 83.27], ["M9", 290.978, 86.27], ["M9", 290.978, 89.27], ["M9", 290.978, 92.27], ["M9", 290.978, 95.27], ["M9", 290.978, 133.27], ["M9", 290.978, 136.27], ["M9", 290.978, 139.27], ["M9", 290.978, 142.27], ["M9", 290.978, 145.27], ["M9", 290.978, 183.27], ["M9", 290.978, 186.27], ["M9", 290.978, 189.27], ["M9", 290.978, 192.27], ["M9", 290.978, 195.27], ["M9", 290.978, 233.27], ["M9", 290.978, 236.27], ["M9", 290.978, 239.27], ["M9", 290.978, 242.27], ["M9", 290.978, 245.27], ["M9", 290.978, 283.27], ["M9", 290.978, 286.27], ["M9", 290.978, 289.27], ["M9", 290.978, 292.27], ["M9", 290.978, 295.27], ["M9", 290.978, 333.27], ["M9", 290.978, 336.27], ["M9", 290.978, 339.27], ["M9", 290.978, 342.27], ["M9", 290.978, 345.27], ["M9", 296.978, 33.27], ["M9", 296.978, 36.27], ["M9", 296.978, 39.27], ["M9", 296.978, 42.27], ["M9", 296.978, 45.27], ["M9", 296.978, 83.27], ["M9", 296.978, 86.27], ["M9", 296.978, 89.27], ["M9", 296.978, 92.27], ["M9", 296.978, 95.27], ["M9", 296.978, 133.27], ["M9", 296.978, 136.27], ["M9", 296.978, 139.27], ["M9", 296.978, 142.27], ["M9", 296.978, 145.27], ["M9", 296.978, 183.27], ["M9", 296.978, 186.27], ["M9", 296.978, 189.27], ["M9", 296.978, 192.27], ["M9", 296.978, 195.27], ["M9", 296.978, 233.27], ["M9", 296.978, 236.27], ["M9", 296.978, 239.27], ["M9", 296.978, 242.27], ["M9", 296.978, 245.27], ["M9", 296.978, 283.27], ["M9", 296.978, 286.27], ["M9", 296.978, 289.27], ["M9", 296.978, 292.27], ["M9", 296.978, 295.27], ["M9", 296.978, 333.27], ["M9", 296.978, 336.27], ["M9", 296.978, 339.27], ["M9", 296.978, 342.27], ["M9", 296.978, 345.27],
  ["M9", 332.978, 33.27], ["M9", 332.978, 36.27], ["M9", 332.978, 39.27], ["M9", 332.978, 42.27], ["M9", 332.978, 45.27], ["M9", 332.978, 83.27], ["M9", 332.978, 86.27], ["M9", 332.978, 89.27], ["M9", 332.978, 92.27], ["M9", 332.978, 95.27], ["M9", 332.978, 133.27], ["M9", 332.978, 136.27], ["M9", 332.978, 139.27], ["M9", 332.978, 142.27], ["M9", 332.978, 145.27], ["M9", 332.978, 183.27], ["M9", 332.978, 186.27], ["M9", 332.978, 189.27], ["M9", 332.978, 192.27], ["M9", 332.978, 195.27], ["M9", 332.978, 233.27], ["M9", 332.978, 236.27], ["M9", 332.978, 239.27], ["M9", 332.978, 242.27], ["M9", 332.978, 245.27], ["M9", 332.978, 283.27], ["M9", 332.978, 286.27], ["M9", 332.978, 289.27], ["M9", 332.978, 292.27], ["M9", 332.978, 295.27], ["M9", 332.978, 333.27], ["M9", 332.978, 336.27], ["M9", 332.978, 339.27], ["M9", 332.978, 342.27], ["M9", 332.978, 345.27], ["M9", 338.978, 33.27], ["M9", 338.978, 36.27], ["M9", 338.978, 39.27], ["M9", 338.978, 42.27], ["M9", 338.978, 45.27], ["M9", 338.978, 83.27], ["M9", 338.978, 86.27], ["M9", 338.978, 89.27], ["M9", 338.978, 92.27], ["M9", 338.978, 95.27], ["M9", 338.978, 133.27], ["M9", 338.978, 136.27], ["M9", 338.978, 139.27], ["M9", 338.978, 142.27], ["M9", 338.978, 145.27], ["M9", 338.978, 183.27], ["M9", 338.978, 186.27], ["M9", 338.978, 189.27], ["M9", 338.978, 192.27], ["M9", 338.978, 195.27], ["M9", 338.978, 233.27], ["M9", 338.978, 236.27], ["M9", 338.978, 239.27], ["M9", 338.978, 242.27], ["M9", 338.978, 245.27], ["M9", 338.978, 283.27], ["M9", 338.978, 286.27], ["M9", 338.978, 289.27], ["M9", 338.978, 292.27], ["M9", 338.978, 295.27], ["M9", 338.978, 333.27], ["M9", 338.978, 336.27], ["M9", 338.978, 339.27], ["M9", 338.978, 342.27], ["M9", 338.978, 345.27], ["M9", 344.978, 33.27], ["M9", 344.978, 36.27], ["M9", 344.978, 39.27], ["M9", 344.978, 42.27], ["M9", 344.978, 45.27], ["M9", 344.978, 83.27], ["M9", 344.978, 86.27], ["M9", 344.978, 89.27], ["M9", 344.978, 92.27], ["M9", 344.978, 95.27], ["M9", 344.978, 133.27], ["M9", 344.978, 136.27], ["M9", 344.978, 139.27], ["M9", 344.978, 142.27], ["M9", 344.978, 145.27], ["M9", 344.978, 183.27], ["M9", 344.978, 186.27], ["M9", 344.978, 189.27], ["M9", 344.978, 192.27], ["M9", 344.978, 195.27], ["M9", 344.978, 233.27], ["M9", 344.978, 236.27], ["M9", 344.978, 239.27], ["M9", 344.978, 242.27], ["M9", 344.978, 245.27], ["M9", 344.978, 283.27], ["M9", 344.978, 286.27], ["M9", 344.978, 289.27], ["M9", 344.978, 292.27], ["M9", 344.978, 295.27], ["M9", 344.978, 333.27], ["M9", 344.978, 336.27], ["M9", 344.978, 339.27], ["M9", 344.978, 342.27], ["M9", 344.978, 345.27],
  ["M9", 386.978, 33.27], ["M9", 386.978, 36.27], ["M9", 386.978, 39.27], ["M9", 386.978, 42.27], ["M9", 386.978, 45.27], ["M9", 386.978, 83.27], ["M9", 386.978, 86.27], ["M9", 386.978, 89.27], ["M9", 386.978, 92.27], ["M9", 386.978, 95.27], ["M9", 386.978, 133.27], ["M9", 386.978, 136.27], ["M9", 386.978, 139.27], ["M9", 386.978, 142.27], ["M9", 386.978, 145.27], ["M9", 386.978, 183.27], ["M9", 386.978, 186.27], ["M9", 386.978, 189.27], ["M9", 386.978, 192.27], ["M9", 386.978, 195.27], ["M9", 386.978, 233.27], ["M9", 386.978, 236.27], ["M9", 386.978, 239.27], ["M9", 386.978, 242.27], ["M9", 386.978, 245.27], ["M9", 386.978, 283.27], ["M9", 386.978, 286.27], ["M9", 386.978, 289.27], ["M9", 386.978, 292.27], ["M9", 386.978, 295.27], ["M9", 386.978, 333.27], ["M9", 386.978, 336.27], ["M9", 386.978, 339.27], ["M9", 386.978, 342.27], ["M9", 386.978, 345.27], ["M9", 392.978, 33.27], ["M9", 392.978, 36.27], ["M9", 392.978, 39.27], ["M9", 392.978, 42.27], ["M9", 392.978, 45.27], ["M9", 392.978, 83.27], ["M9", 392.978, 86.27], ["M9", 392.978, 89.27], ["M9", 392.978, 92.27], ["M9", 392.978, 95.27], ["M9", 392.978, 133.27], ["M9", 392.978, 136.27], ["M9", 392.978, 139.27], ["M9", 392.978, 142.27], ["M9", 392.978, 145.27], ["M9", 392.978, 183.27], ["M9", 392.978, 186.27], ["M9", 392.978, 189.27], ["M9", 392.978, 192.27], ["M9", 392.978, 195.27], ["M9", 392.978, 233.27], ["M9", 392.978, 236.27], ["M9", 392.978, 239.27], ["M9", 392.978, 242.27], ["M9", 392.978, 245.27], ["M9", 392.978, 283.27], ["M9", 392.978, 286.27], ["M9", 392.978, 289.27], ["M9", 392.978, 292.27], ["M9", 392.978, 295.27], ["M9", 392.978, 333.27], ["M9", 392.978, 336.27], ["M9", 392.978, 339.27], ["M9", 392.978, 342.27], ["M9", 392.978, 345.27],
  ["M9", 434.978, 33.27], ["M9", 434.978, 36.27], ["M9", 434.978, 39.27], ["M9", 434.978, 42.27], ["M9", 434.978, 45.27], ["M9", 434.978, 83.27], ["M9", 434.978, 86.27], ["M9", 434.978, 89.27], ["M9", 434.978, 92.27], ["M9", 434.978, 95.27], ["M9", 434.978, 133.27], ["M9", 434.978, 136.27], ["M9", 434.978, 139.27], ["M9", 434.978, 142.27], ["M9", 434.978, 145.27], ["M9", 434.978, 183.27], ["M9", 434.978, 186.27], ["M9", 434.978, 189.27], ["M9", 434.978, 192.27], ["M9", 434.978, 195.27], ["M9", 434.978, 233.27], ["M9", 434.978, 236.27], ["M9", 434.978, 239.27], ["M9", 434.978, 242.27], ["M9", 434.978, 245.27], ["M9", 434.978, 283.27], ["M9", 434.978, 286.27], ["M9", 434.978, 289.27], ["M9", 434.978, 292.27], ["M9", 434.978, 295.27], ["M9", 434.978, 333.27], ["M9", 434.978, 336.27], ["M9", 434.978, 339.27], ["M9", 434.978, 342.27], ["M9", 434.978, 345.27], ["M9", 440.978, 33.27], ["M9", 440.978, 36.27], ["M9", 440.978, 39.27], ["M9", 440.978, 42.27], ["M9", 440.978, 45.27], ["M9", 440.978, 83.27], ["M9", 440.978, 86.27], ["M9", 440.978, 89.27], ["M9", 440.978, 92.27], ["M9", 440.978, 95.27], ["M9", 440.978, 133.27], ["M9", 440.978, 136.27], ["M9", 440.978, 139.27], ["M9", 440.978, 142.27], ["M9", 440.978, 145.27], ["M9", 440.978, 183.27], ["M9", 440.978, 186.27], ["M9", 440.978, 189.27], ["M9", 440.978, 192.27], ["M9", 440.978, 195.27], ["M9", 440.978, 233.27], ["M9", 440.978, 236.27], ["M9", 440.978, 239.27], ["M9", 440.978, 242.27], ["M9", 440.978, 245.27], ["M9", 440.978, 283.27], ["M9", 440.978, 286.27], ["M9", 440.978, 289.27], ["M9", 440.978, 292.27], ["M9", 440.978, 295.27], ["M9", 440.978, 333.27], ["M9", 440.978, 336.27], ["M9", 440.978, 339.27], ["M9", 440.978, 342.27], ["M9", 440.978, 345.27], ["M9", 446.978, 33.27], ["M9", 446.978, 36.27], ["M9", 446.978, 39.27], ["M9", 446.978, 42.27], ["M9", 446.978, 45.27], ["M9", 446.978, 83.27], ["M9", 446.978, 86.27], ["M9", 446.978, 89.27], ["M9", 446.978, 92.27], ["M9", 446.978, 95.27], ["M9", 446.978, 133.27], ["M9", 446.978, 136.27], ["M9", 446.978, 139.27], ["M9", 446.978, 142.27], ["M9", 446.978, 145.27], ["M9", 446.978, 183.27], ["M9", 446.978, 186.27], ["M9", 446.978, 189.27], ["M9", 446.978, 192.27], ["M9", 446.978, 195.27], ["M9", 446.978, 233.27], ["M9", 446.978, 236.27], ["M9", 446.978, 239.27], ["M9", 446.978, 242.27], ["M9", 446.978, 245.27], ["M9", 446.978, 283.27], ["M9", 446.978, 286.27], ["M9", 446.978, 289.27], ["M9", 446.978, 292.27], ["M9", 446.978, 295.27], ["M9", 446.978, 333.27], ["M9", 446.978, 336.27], ["M9", 446.978, 339.27], ["M9", 446.978, 342.27], ["M9", 446.978, 345.27],
  ["M9", 482.978, 33.27], ["M9", 482.978, 36.27], ["M9", 482.978, 39.27], ["M9", 482.978, 42.27], ["M9", 482.978, 45.27], ["M9", 482.978, 83.27], ["M9", 482.978, 86.27], ["M9", 482.978, 89.27], ["M9", 482.978, 92.27], ["M9", 482.978, 95.27], ["M9", 482.978, 133.27], ["M9", 482.978, 136.27], ["M9", 482.978, 139.27], ["M9", 482.978, 142.27], ["M9", 482.978, 145.27], ["M9", 482.978, 183.27], ["M9", 482.978, 186.27], ["M9", 482.978, 189.27], ["M9", 482.978, 192.27], ["M9", 482.978, 195.27], ["M9", 482.978, 233.27], ["M9", 482.978, 236.27], ["M9", 482.978, 239.27], ["M9", 482.978, 242.27], ["M9", 482.978, 245.27], ["M9", 482.978, 283.27], ["M9", 482.978, 286.27], ["M9", 482.978, 289.27], ["M9", 482.978, 292.27], ["M9", 482.978, 295.27], ["M9", 482.978, 333.27], ["M9", 482.978, 336.27], ["M9", 482.978, 339.27], ["M9", 482.978, 342.27], ["M9", 482.978, 345.27], ["M9", 488.978, 33.27], ["M9", 488.978, 36.27], ["M9", 488.978, 39.27], ["M9", 488.978, 42.27], ["M9", 488.978, 45.27], ["M9", 488.978, 83.27], ["M9", 488.978, 86.27], ["M9", 488.978, 89.27], ["M9", 488.978, 92.27], ["M9", 488.978, 95.27], ["M9", 488.978, 133.27], ["M9", 488.978, 136.27], ["M9", 488.978, 139.27], ["M9", 488.978, 142.27], ["M9", 488.978, 145.27], ["M9", 488.978, 183.27], ["M9", 488.978, 186.27], ["M9", 488.978, 189.27], ["M9", 488.978, 192.27], ["M9", 488.978, 195.27], ["M9", 488.978, 233.27], ["M9", 488.978, 236.27], ["M9", 488.978, 239.27], ["M9", 488.978, 242.27], ["M9", 488.978, 245.27], ["M9", 488.978, 283.27], ["M9", 488.978, 286.27], ["M9", 488.978, 289.27], ["M9", 488.978, 292.27], ["M9", 488.978, 295.27], ["M9", 488.978, 333.27], ["M9", 488.978, 336.27], ["M9", 488.978, 339.27], ["M9", 488.978, 342.27], ["M9", 488.978, 345.27], ["M9", 494.978, 33.27], ["M9", 494.978, 36.27], ["M9", 494.978, 39.27], ["M9", 494.978, 42.27], ["M9", 494.978, 45.27], ["M9", 494.978, 83.27], ["M9", 494.978, 86.27], ["M9", 494.978, 89.27], ["M9", 494.978, 92.27], ["M9", 494.978, 95.27], ["M9", 494.978, 133.27], ["M9", 494.978, 136.27], ["M9", 494.978, 139.27], ["M9", 494.978, 142.27], ["M9", 494.978, 145.27], ["M9", 494.978, 183.27], ["M9", 494.978, 186.27], ["M9", 494.978, 189.27], ["M9", 494.978, 192.27], ["M9", 494.978, 195.27], ["M9", 494.978, 233.27], ["M9", 494.978, 236.27], ["M9", 494.978, 239.27], ["M9", 494.978, 242.27], ["M9", 494.978, 245.27], ["M9", 494.978, 283.27], ["M9", 494.978, 286.27], ["M9", 494.978, 289.27], ["M9", 494.978, 292.27], ["M9", 494.978, 295.27], ["M9", 494.978, 333.27], ["M9", 494.978, 336.27], ["M9", 494.978, 339.27], ["M9", 494.978, 342.27], ["M9", 494.978, 345.27],
]
