# The SoC's bumps over the block, written by scripts/power_sources.py
[power]
sources.VDD = [
  ["M9", 36.765, 10.96],
  ["M9", 36.765, 14.96],
  ["M9", 36.765, 18.96],
  ["M9", 36.765, 22.96],
  ["M9", 28.432, 10.96],
  ["M9", 28.432, 14.96],
  ["M9", 28.432, 18.96],
  ["M9", 28.432, 22.96],
  ["M9", 36.765, 60.96],
  ["M9", 36.765, 64.96],
  ["M9", 36.765, 68.96],
  ["M9", 36.765, 72.96],
  ["M9", 28.432, 60.96],
  ["M9", 28.432, 64.96],
  ["M9", 28.432, 68.96],
  ["M9", 28.432, 72.96],
  ["M9", 36.765, 110.96],
  ["M9", 36.765, 114.96],
  ["M9", 36.765, 118.96],
  ["M9", 36.765, 122.96],
  ["M9", 28.432, 110.96],
  ["M9", 28.432, 114.96],
  ["M9", 28.432, 118.96],
  ["M9", 28.432, 122.96],
  ["M9", 86.763, 10.96],
  ["M9", 86.763, 14.96],
  ["M9", 86.763, 18.96],
  ["M9", 86.763, 22.96],
  ["M9", 78.43, 10.96],
  ["M9", 78.43, 14.96],
  ["M9", 78.43, 18.96],
  ["M9", 78.43, 22.96],
  ["M9", 86.763, 60.96],
  ["M9", 86.763, 64.96],
  ["M9", 86.763, 68.96],
  ["M9", 86.763, 72.96],
  ["M9", 78.43, 60.96],
  ["M9", 78.43, 64.96],
  ["M9", 78.43, 68.96],
  ["M9", 78.43, 72.96],
  ["M9", 86.763, 110.96],
  ["M9", 86.763, 114.96],
  ["M9", 86.763, 118.96],
  ["M9", 86.763, 122.96],
  ["M9", 78.43, 110.96],
  ["M9", 78.43, 114.96],
  ["M9", 78.43, 118.96],
  ["M9", 78.43, 122.96],
  ["M9", 136.761, 10.96],
  ["M9", 136.761, 14.96],
  ["M9", 136.761, 18.96],
  ["M9", 136.761, 22.96],
  ["M9", 128.428, 10.96],
  ["M9", 128.428, 14.96],
  ["M9", 128.428, 18.96],
  ["M9", 128.428, 22.96],
  ["M9", 136.761, 60.96],
  ["M9", 136.761, 64.96],
  ["M9", 136.761, 68.96],
  ["M9", 136.761, 72.96],
  ["M9", 128.428, 60.96],
  ["M9", 128.428, 64.96],
  ["M9", 128.428, 68.96],
  ["M9", 128.428, 72.96],
  ["M9", 136.761, 110.96],
  ["M9", 136.761, 114.96],
  ["M9", 136.761, 118.96],
  ["M9", 136.761, 122.96],
  ["M9", 128.428, 110.96],
  ["M9", 128.428, 114.96],
  ["M9", 128.428, 118.96],
  ["M9", 128.428, 122.96],
  ["M9", 186.759, 10.96],
  ["M9", 186.759, 14.96],
  ["M9", 186.759, 18.96],
  ["M9", 186.759, 22.96],
  ["M9", 178.426, 10.96],
  ["M9", 178.426, 14.96],
  ["M9", 178.426, 18.96],
  ["M9", 178.426, 22.96],
  ["M9", 186.759, 60.96],
  ["M9", 186.759, 64.96],
  ["M9", 186.759, 68.96],
  ["M9", 186.759, 72.96],
  ["M9", 178.426, 60.96],
  ["M9", 178.426, 64.96],
  ["M9", 178.426, 68.96],
  ["M9", 178.426, 72.96],
  ["M9", 186.759, 110.96],
  ["M9", 186.759, 114.96],
  ["M9", 186.759, 118.96],
  ["M9", 186.759, 122.96],
  ["M9", 178.426, 110.96],
  ["M9", 178.426, 114.96],
  ["M9", 178.426, 118.96],
  ["M9", 178.426, 122.96],
  ["M9", 236.757, 10.96],
  ["M9", 236.757, 14.96],
  ["M9", 236.757, 18.96],
  ["M9", 236.757, 22.96],
  ["M9", 228.424, 10.96],
  ["M9", 228.424, 14.96],
  ["M9", 228.424, 18.96],
  ["M9", 228.424, 22.96],
  ["M9", 236.757, 60.96],
  ["M9", 236.757, 64.96],
  ["M9", 236.757, 68.96],
  ["M9", 236.757, 72.96],
  ["M9", 228.424, 60.96],
  ["M9", 228.424, 64.96],
  ["M9", 228.424, 68.96],
  ["M9", 228.424, 72.96],
  ["M9", 236.757, 110.96],
  ["M9", 236.757, 114.96],
  ["M9", 236.757, 118.96],
  ["M9", 236.757, 122.96],
  ["M9", 228.424, 110.96],
  ["M9", 228.424, 114.96],
  ["M9", 228.424, 118.96],
  ["M9", 228.424, 122.96],
]
sources.VSS = [
  ["M9", 64.577, 35.96],
  ["M9", 64.577, 39.96],
  ["M9", 64.577, 43.96],
  ["M9", 64.577, 47.96],
  ["M9", 59.004, 35.96],
  ["M9", 59.004, 39.96],
  ["M9", 59.004, 43.96],
  ["M9", 59.004, 47.96],
  ["M9", 56.244, 35.96],
  ["M9", 56.244, 39.96],
  ["M9", 56.244, 43.96],
  ["M9", 56.244, 47.96],
  ["M9", 50.671, 35.96],
  ["M9", 50.671, 39.96],
  ["M9", 50.671, 43.96],
  ["M9", 50.671, 47.96],
  ["M9", 64.577, 85.96],
  ["M9", 64.577, 89.96],
  ["M9", 64.577, 93.96],
  ["M9", 64.577, 97.96],
  ["M9", 59.004, 85.96],
  ["M9", 59.004, 89.96],
  ["M9", 59.004, 93.96],
  ["M9", 59.004, 97.96],
  ["M9", 56.244, 85.96],
  ["M9", 56.244, 89.96],
  ["M9", 56.244, 93.96],
  ["M9", 56.244, 97.96],
  ["M9", 50.671, 85.96],
  ["M9", 50.671, 89.96],
  ["M9", 50.671, 93.96],
  ["M9", 50.671, 97.96],
  ["M9", 114.575, 35.96],
  ["M9", 114.575, 39.96],
  ["M9", 114.575, 43.96],
  ["M9", 114.575, 47.96],
  ["M9", 109.002, 35.96],
  ["M9", 109.002, 39.96],
  ["M9", 109.002, 43.96],
  ["M9", 109.002, 47.96],
  ["M9", 106.242, 35.96],
  ["M9", 106.242, 39.96],
  ["M9", 106.242, 43.96],
  ["M9", 106.242, 47.96],
  ["M9", 100.669, 35.96],
  ["M9", 100.669, 39.96],
  ["M9", 100.669, 43.96],
  ["M9", 100.669, 47.96],
  ["M9", 114.575, 85.96],
  ["M9", 114.575, 89.96],
  ["M9", 114.575, 93.96],
  ["M9", 114.575, 97.96],
  ["M9", 109.002, 85.96],
  ["M9", 109.002, 89.96],
  ["M9", 109.002, 93.96],
  ["M9", 109.002, 97.96],
  ["M9", 106.242, 85.96],
  ["M9", 106.242, 89.96],
  ["M9", 106.242, 93.96],
  ["M9", 106.242, 97.96],
  ["M9", 100.669, 85.96],
  ["M9", 100.669, 89.96],
  ["M9", 100.669, 93.96],
  ["M9", 100.669, 97.96],
  ["M9", 164.573, 35.96],
  ["M9", 164.573, 39.96],
  ["M9", 164.573, 43.96],
  ["M9", 164.573, 47.96],
  ["M9", 159.0, 35.96],
  ["M9", 159.0, 39.96],
  ["M9", 159.0, 43.96],
  ["M9", 159.0, 47.96],
  ["M9", 156.24, 35.96],
  ["M9", 156.24, 39.96],
  ["M9", 156.24, 43.96],
  ["M9", 156.24, 47.96],
  ["M9", 150.667, 35.96],
  ["M9", 150.667, 39.96],
  ["M9", 150.667, 43.96],
  ["M9", 150.667, 47.96],
  ["M9", 164.573, 85.96],
  ["M9", 164.573, 89.96],
  ["M9", 164.573, 93.96],
  ["M9", 164.573, 97.96],
  ["M9", 159.0, 85.96],
  ["M9", 159.0, 89.96],
  ["M9", 159.0, 93.96],
  ["M9", 159.0, 97.96],
  ["M9", 156.24, 85.96],
  ["M9", 156.24, 89.96],
  ["M9", 156.24, 93.96],
  ["M9", 156.24, 97.96],
  ["M9", 150.667, 85.96],
  ["M9", 150.667, 89.96],
  ["M9", 150.667, 93.96],
  ["M9", 150.667, 97.96],
  ["M9", 214.571, 35.96],
  ["M9", 214.571, 39.96],
  ["M9", 214.571, 43.96],
  ["M9", 214.571, 47.96],
  ["M9", 208.998, 35.96],
  ["M9", 208.998, 39.96],
  ["M9", 208.998, 43.96],
  ["M9", 208.998, 47.96],
  ["M9", 206.238, 35.96],
  ["M9", 206.238, 39.96],
  ["M9", 206.238, 43.96],
  ["M9", 206.238, 47.96],
  ["M9", 200.665, 35.96],
  ["M9", 200.665, 39.96],
  ["M9", 200.665, 43.96],
  ["M9", 200.665, 47.96],
  ["M9", 214.571, 85.96],
  ["M9", 214.571, 89.96],
  ["M9", 214.571, 93.96],
  ["M9", 214.571, 97.96],
  ["M9", 208.998, 85.96],
  ["M9", 208.998, 89.96],
  ["M9", 208.998, 93.96],
  ["M9", 208.998, 97.96],
  ["M9", 206.238, 85.96],
  ["M9", 206.238, 89.96],
  ["M9", 206.238, 93.96],
  ["M9", 206.238, 97.96],
  ["M9", 200.665, 85.96],
  ["M9", 200.665, 89.96],
  ["M9", 200.665, 93.96],
  ["M9", 200.665, 97.96],
]
