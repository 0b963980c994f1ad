# The SoC's bumps over the block, written by scripts/power_sources.py
[power]
sources.VDD = [
  ["M9", 14.22, 16.52],
  ["M9", 14.22, 20.52],
  ["M9", 14.22, 24.52],
  ["M9", 14.22, 28.52],
  ["M9", 14.22, 66.52],
  ["M9", 14.22, 70.52],
  ["M9", 14.22, 74.52],
  ["M9", 14.22, 78.52],
  ["M9", 64.22, 16.52],
  ["M9", 64.22, 20.52],
  ["M9", 64.22, 24.52],
  ["M9", 64.22, 28.52],
  ["M9", 64.22, 66.52],
  ["M9", 64.22, 70.52],
  ["M9", 64.22, 74.52],
  ["M9", 64.22, 78.52],
  ["M9", 114.22, 16.52],
  ["M9", 114.22, 20.52],
  ["M9", 114.22, 24.52],
  ["M9", 114.22, 28.52],
  ["M9", 114.22, 66.52],
  ["M9", 114.22, 70.52],
  ["M9", 114.22, 74.52],
  ["M9", 114.22, 78.52],
  ["M9", 164.22, 16.52],
  ["M9", 164.22, 20.52],
  ["M9", 164.22, 24.52],
  ["M9", 164.22, 28.52],
  ["M9", 164.22, 66.52],
  ["M9", 164.22, 70.52],
  ["M9", 164.22, 74.52],
  ["M9", 164.22, 78.52],
  ["M9", 214.22, 16.52],
  ["M9", 214.22, 20.52],
  ["M9", 214.22, 24.52],
  ["M9", 214.22, 28.52],
  ["M9", 214.22, 66.52],
  ["M9", 214.22, 70.52],
  ["M9", 214.22, 74.52],
  ["M9", 214.22, 78.52],
  ["M9", 264.22, 16.52],
  ["M9", 264.22, 20.52],
  ["M9", 264.22, 24.52],
  ["M9", 264.22, 28.52],
  ["M9", 264.22, 66.52],
  ["M9", 264.22, 70.52],
  ["M9", 264.22, 74.52],
  ["M9", 264.22, 78.52],
  ["M9", 314.22, 16.52],
  ["M9", 314.22, 20.52],
  ["M9", 314.22, 24.52],
  ["M9", 314.22, 28.52],
  ["M9", 314.22, 66.52],
  ["M9", 314.22, 70.52],
  ["M9", 314.22, 74.52],
  ["M9", 314.22, 78.52],
  ["M9", 364.22, 16.52],
  ["M9", 364.22, 20.52],
  ["M9", 364.22, 24.52],
  ["M9", 364.22, 28.52],
  ["M9", 364.22, 66.52],
  ["M9", 364.22, 70.52],
  ["M9", 364.22, 74.52],
  ["M9", 364.22, 78.52],
]
sources.VSS = [
  ["M9", 36.62, 41.52],
  ["M9", 36.62, 45.52],
  ["M9", 36.62, 49.52],
  ["M9", 36.62, 53.52],
  ["M9", 86.62, 41.52],
  ["M9", 86.62, 45.52],
  ["M9", 86.62, 49.52],
  ["M9", 86.62, 53.52],
  ["M9", 136.62, 41.52],
  ["M9", 136.62, 45.52],
  ["M9", 136.62, 49.52],
  ["M9", 136.62, 53.52],
  ["M9", 186.62, 41.52],
  ["M9", 186.62, 45.52],
  ["M9", 186.62, 49.52],
  ["M9", 186.62, 53.52],
  ["M9", 236.62, 41.52],
  ["M9", 236.62, 45.52],
  ["M9", 236.62, 49.52],
  ["M9", 236.62, 53.52],
  ["M9", 286.62, 41.52],
  ["M9", 286.62, 45.52],
  ["M9", 286.62, 49.52],
  ["M9", 286.62, 53.52],
  ["M9", 336.62, 41.52],
  ["M9", 336.62, 45.52],
  ["M9", 336.62, 49.52],
  ["M9", 336.62, 53.52],
]
