# VDD and VSS bumps alternate on a 50 um array, 10 by 3 about the die's centre, and each feeds the M9 straps of
# its net at points spread over its 16 um pad. The floorplan writes this list to build/hub/bump_sources.toml,
# and the floorplan step fails when it differs from the list here (flow/check_bumps.py).
[power]
sources.VDD = [
  ["M9", 9.052, 9.340],
  ["M9", 9.052, 13.340],
  ["M9", 9.052, 17.340],
  ["M9", 9.052, 21.340],
  ["M9", 19.052, 9.340],
  ["M9", 19.052, 13.340],
  ["M9", 19.052, 17.340],
  ["M9", 19.052, 21.340],
  ["M9", 109.052, 9.340],
  ["M9", 109.052, 13.340],
  ["M9", 109.052, 17.340],
  ["M9", 109.052, 21.340],
  ["M9", 119.052, 9.340],
  ["M9", 119.052, 13.340],
  ["M9", 119.052, 17.340],
  ["M9", 119.052, 21.340],
  ["M9", 209.052, 9.340],
  ["M9", 209.052, 13.340],
  ["M9", 209.052, 17.340],
  ["M9", 209.052, 21.340],
  ["M9", 219.052, 9.340],
  ["M9", 219.052, 13.340],
  ["M9", 219.052, 17.340],
  ["M9", 219.052, 21.340],
  ["M9", 309.052, 9.340],
  ["M9", 309.052, 13.340],
  ["M9", 309.052, 17.340],
  ["M9", 309.052, 21.340],
  ["M9", 319.052, 9.340],
  ["M9", 319.052, 13.340],
  ["M9", 319.052, 17.340],
  ["M9", 319.052, 21.340],
  ["M9", 409.052, 9.340],
  ["M9", 409.052, 13.340],
  ["M9", 409.052, 17.340],
  ["M9", 409.052, 21.340],
  ["M9", 419.052, 9.340],
  ["M9", 419.052, 13.340],
  ["M9", 419.052, 17.340],
  ["M9", 419.052, 21.340],
  ["M9", 59.052, 59.340],
  ["M9", 59.052, 63.340],
  ["M9", 59.052, 67.340],
  ["M9", 59.052, 71.340],
  ["M9", 69.052, 59.340],
  ["M9", 69.052, 63.340],
  ["M9", 69.052, 67.340],
  ["M9", 69.052, 71.340],
  ["M9", 159.052, 59.340],
  ["M9", 159.052, 63.340],
  ["M9", 159.052, 67.340],
  ["M9", 159.052, 71.340],
  ["M9", 169.052, 59.340],
  ["M9", 169.052, 63.340],
  ["M9", 169.052, 67.340],
  ["M9", 169.052, 71.340],
  ["M9", 259.052, 59.340],
  ["M9", 259.052, 63.340],
  ["M9", 259.052, 67.340],
  ["M9", 259.052, 71.340],
  ["M9", 269.052, 59.340],
  ["M9", 269.052, 63.340],
  ["M9", 269.052, 67.340],
  ["M9", 269.052, 71.340],
  ["M9", 359.052, 59.340],
  ["M9", 359.052, 63.340],
  ["M9", 359.052, 67.340],
  ["M9", 359.052, 71.340],
  ["M9", 369.052, 59.340],
  ["M9", 369.052, 63.340],
  ["M9", 369.052, 67.340],
  ["M9", 369.052, 71.340],
  ["M9", 459.052, 59.340],
  ["M9", 459.052, 63.340],
  ["M9", 459.052, 67.340],
  ["M9", 459.052, 71.340],
  ["M9", 469.052, 59.340],
  ["M9", 469.052, 63.340],
  ["M9", 469.052, 67.340],
  ["M9", 469.052, 71.340],
  ["M9", 9.052, 109.340],
  ["M9", 9.052, 113.340],
  ["M9", 9.052, 117.340],
  ["M9", 9.052, 121.340],
  ["M9", 19.052, 109.340],
  ["M9", 19.052, 113.340],
  ["M9", 19.052, 117.340],
  ["M9", 19.052, 121.340],
  ["M9", 109.052, 109.340],
  ["M9", 109.052, 113.340],
  ["M9", 109.052, 117.340],
  ["M9", 109.052, 121.340],
  ["M9", 119.052, 109.340],
  ["M9", 119.052, 113.340],
  ["M9", 119.052, 117.340],
  ["M9", 119.052, 121.340],
  ["M9", 209.052, 109.340],
  ["M9", 209.052, 113.340],
  ["M9", 209.052, 117.340],
  ["M9", 209.052, 121.340],
  ["M9", 219.052, 109.340],
  ["M9", 219.052, 113.340],
  ["M9", 219.052, 117.340],
  ["M9", 219.052, 121.340],
  ["M9", 309.052, 109.340],
  ["M9", 309.052, 113.340],
  ["M9", 309.052, 117.340],
  ["M9", 309.052, 121.340],
  ["M9", 319.052, 109.340],
  ["M9", 319.052, 113.340],
  ["M9", 319.052, 117.340],
  ["M9", 319.052, 121.340],
  ["M9", 409.052, 109.340],
  ["M9", 409.052, 113.340],
  ["M9", 409.052, 117.340],
  ["M9", 409.052, 121.340],
  ["M9", 419.052, 109.340],
  ["M9", 419.052, 113.340],
  ["M9", 419.052, 117.340],
  ["M9", 419.052, 121.340],
]
sources.VSS = [
  ["M9", 64.052, 9.340],
  ["M9", 64.052, 13.340],
  ["M9", 64.052, 17.340],
  ["M9", 64.052, 21.340],
  ["M9", 164.052, 9.340],
  ["M9", 164.052, 13.340],
  ["M9", 164.052, 17.340],
  ["M9", 164.052, 21.340],
  ["M9", 264.052, 9.340],
  ["M9", 264.052, 13.340],
  ["M9", 264.052, 17.340],
  ["M9", 264.052, 21.340],
  ["M9", 364.052, 9.340],
  ["M9", 364.052, 13.340],
  ["M9", 364.052, 17.340],
  ["M9", 364.052, 21.340],
  ["M9", 464.052, 9.340],
  ["M9", 464.052, 13.340],
  ["M9", 464.052, 17.340],
  ["M9", 464.052, 21.340],
  ["M9", 14.052, 59.340],
  ["M9", 14.052, 63.340],
  ["M9", 14.052, 67.340],
  ["M9", 14.052, 71.340],
  ["M9", 114.052, 59.340],
  ["M9", 114.052, 63.340],
  ["M9", 114.052, 67.340],
  ["M9", 114.052, 71.340],
  ["M9", 214.052, 59.340],
  ["M9", 214.052, 63.340],
  ["M9", 214.052, 67.340],
  ["M9", 214.052, 71.340],
  ["M9", 314.052, 59.340],
  ["M9", 314.052, 63.340],
  ["M9", 314.052, 67.340],
  ["M9", 314.052, 71.340],
  ["M9", 414.052, 59.340],
  ["M9", 414.052, 63.340],
  ["M9", 414.052, 67.340],
  ["M9", 414.052, 71.340],
  ["M9", 64.052, 109.340],
  ["M9", 64.052, 113.340],
  ["M9", 64.052, 117.340],
  ["M9", 64.052, 121.340],
  ["M9", 164.052, 109.340],
  ["M9", 164.052, 113.340],
  ["M9", 164.052, 117.340],
  ["M9", 164.052, 121.340],
  ["M9", 264.052, 109.340],
  ["M9", 264.052, 113.340],
  ["M9", 264.052, 117.340],
  ["M9", 264.052, 121.340],
  ["M9", 364.052, 109.340],
  ["M9", 364.052, 113.340],
  ["M9", 364.052, 117.340],
  ["M9", 364.052, 121.340],
  ["M9", 464.052, 109.340],
  ["M9", 464.052, 113.340],
  ["M9", 464.052, 117.340],
  ["M9", 464.052, 121.340],
]
