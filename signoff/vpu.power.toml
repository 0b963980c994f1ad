# The SoC's bumps over the block, written by scripts/power_sources.py
[power]
sources.VDD = [
  ["M9", 17.061, 16.52],
  ["M9", 17.061, 20.52],
  ["M9", 17.061, 24.52],
  ["M9", 17.061, 28.52],
  ["M9", 17.061, 66.52],
  ["M9", 17.061, 70.52],
  ["M9", 17.061, 74.52],
  ["M9", 17.061, 78.52],
  ["M9", 67.059, 16.52],
  ["M9", 67.059, 20.52],
  ["M9", 67.059, 24.52],
  ["M9", 67.059, 28.52],
  ["M9", 58.726, 16.52],
  ["M9", 58.726, 20.52],
  ["M9", 58.726, 24.52],
  ["M9", 58.726, 28.52],
  ["M9", 67.059, 66.52],
  ["M9", 67.059, 70.52],
  ["M9", 67.059, 74.52],
  ["M9", 67.059, 78.52],
  ["M9", 58.726, 66.52],
  ["M9", 58.726, 70.52],
  ["M9", 58.726, 74.52],
  ["M9", 58.726, 78.52],
  ["M9", 117.057, 16.52],
  ["M9", 117.057, 20.52],
  ["M9", 117.057, 24.52],
  ["M9", 117.057, 28.52],
  ["M9", 108.724, 16.52],
  ["M9", 108.724, 20.52],
  ["M9", 108.724, 24.52],
  ["M9", 108.724, 28.52],
  ["M9", 117.057, 66.52],
  ["M9", 117.057, 70.52],
  ["M9", 117.057, 74.52],
  ["M9", 117.057, 78.52],
  ["M9", 108.724, 66.52],
  ["M9", 108.724, 70.52],
  ["M9", 108.724, 74.52],
  ["M9", 108.724, 78.52],
  ["M9", 167.055, 16.52],
  ["M9", 167.055, 20.52],
  ["M9", 167.055, 24.52],
  ["M9", 167.055, 28.52],
  ["M9", 158.722, 16.52],
  ["M9", 158.722, 20.52],
  ["M9", 158.722, 24.52],
  ["M9", 158.722, 28.52],
  ["M9", 167.055, 66.52],
  ["M9", 167.055, 70.52],
  ["M9", 167.055, 74.52],
  ["M9", 167.055, 78.52],
  ["M9", 158.722, 66.52],
  ["M9", 158.722, 70.52],
  ["M9", 158.722, 74.52],
  ["M9", 158.722, 78.52],
  ["M9", 217.053, 16.52],
  ["M9", 217.053, 20.52],
  ["M9", 217.053, 24.52],
  ["M9", 217.053, 28.52],
  ["M9", 208.72, 16.52],
  ["M9", 208.72, 20.52],
  ["M9", 208.72, 24.52],
  ["M9", 208.72, 28.52],
  ["M9", 217.053, 66.52],
  ["M9", 217.053, 70.52],
  ["M9", 217.053, 74.52],
  ["M9", 217.053, 78.52],
  ["M9", 208.72, 66.52],
  ["M9", 208.72, 70.52],
  ["M9", 208.72, 74.52],
  ["M9", 208.72, 78.52],
  ["M9", 267.051, 16.52],
  ["M9", 267.051, 20.52],
  ["M9", 267.051, 24.52],
  ["M9", 267.051, 28.52],
  ["M9", 258.718, 16.52],
  ["M9", 258.718, 20.52],
  ["M9", 258.718, 24.52],
  ["M9", 258.718, 28.52],
  ["M9", 267.051, 66.52],
  ["M9", 267.051, 70.52],
  ["M9", 267.051, 74.52],
  ["M9", 267.051, 78.52],
  ["M9", 258.718, 66.52],
  ["M9", 258.718, 70.52],
  ["M9", 258.718, 74.52],
  ["M9", 258.718, 78.52],
  ["M9", 317.049, 16.52],
  ["M9", 317.049, 20.52],
  ["M9", 317.049, 24.52],
  ["M9", 317.049, 28.52],
  ["M9", 308.716, 16.52],
  ["M9", 308.716, 20.52],
  ["M9", 308.716, 24.52],
  ["M9", 308.716, 28.52],
  ["M9", 317.049, 66.52],
  ["M9", 317.049, 70.52],
  ["M9", 317.049, 74.52],
  ["M9", 317.049, 78.52],
  ["M9", 308.716, 66.52],
  ["M9", 308.716, 70.52],
  ["M9", 308.716, 74.52],
  ["M9", 308.716, 78.52],
  ["M9", 367.047, 16.52],
  ["M9", 367.047, 20.52],
  ["M9", 367.047, 24.52],
  ["M9", 367.047, 28.52],
  ["M9", 358.714, 16.52],
  ["M9", 358.714, 20.52],
  ["M9", 358.714, 24.52],
  ["M9", 358.714, 28.52],
  ["M9", 367.047, 66.52],
  ["M9", 367.047, 70.52],
  ["M9", 367.047, 74.52],
  ["M9", 367.047, 78.52],
  ["M9", 358.714, 66.52],
  ["M9", 358.714, 70.52],
  ["M9", 358.714, 74.52],
  ["M9", 358.714, 78.52],
]
sources.VSS = [
  ["M9", 44.873, 41.52],
  ["M9", 44.873, 45.52],
  ["M9", 44.873, 49.52],
  ["M9", 44.873, 53.52],
  ["M9", 39.3, 41.52],
  ["M9", 39.3, 45.52],
  ["M9", 39.3, 49.52],
  ["M9", 39.3, 53.52],
  ["M9", 36.54, 41.52],
  ["M9", 36.54, 45.52],
  ["M9", 36.54, 49.52],
  ["M9", 36.54, 53.52],
  ["M9", 30.967, 41.52],
  ["M9", 30.967, 45.52],
  ["M9", 30.967, 49.52],
  ["M9", 30.967, 53.52],
  ["M9", 94.871, 41.52],
  ["M9", 94.871, 45.52],
  ["M9", 94.871, 49.52],
  ["M9", 94.871, 53.52],
  ["M9", 89.298, 41.52],
  ["M9", 89.298, 45.52],
  ["M9", 89.298, 49.52],
  ["M9", 89.298, 53.52],
  ["M9", 86.538, 41.52],
  ["M9", 86.538, 45.52],
  ["M9", 86.538, 49.52],
  ["M9", 86.538, 53.52],
  ["M9", 80.965, 41.52],
  ["M9", 80.965, 45.52],
  ["M9", 80.965, 49.52],
  ["M9", 80.965, 53.52],
  ["M9", 144.869, 41.52],
  ["M9", 144.869, 45.52],
  ["M9", 144.869, 49.52],
  ["M9", 144.869, 53.52],
  ["M9", 139.296, 41.52],
  ["M9", 139.296, 45.52],
  ["M9", 139.296, 49.52],
  ["M9", 139.296, 53.52],
  ["M9", 136.536, 41.52],
  ["M9", 136.536, 45.52],
  ["M9", 136.536, 49.52],
  ["M9", 136.536, 53.52],
  ["M9", 130.963, 41.52],
  ["M9", 130.963, 45.52],
  ["M9", 130.963, 49.52],
  ["M9", 130.963, 53.52],
  ["M9", 194.867, 41.52],
  ["M9", 194.867, 45.52],
  ["M9", 194.867, 49.52],
  ["M9", 194.867, 53.52],
  ["M9", 189.294, 41.52],
  ["M9", 189.294, 45.52],
  ["M9", 189.294, 49.52],
  ["M9", 189.294, 53.52],
  ["M9", 186.534, 41.52],
  ["M9", 186.534, 45.52],
  ["M9", 186.534, 49.52],
  ["M9", 186.534, 53.52],
  ["M9", 180.961, 41.52],
  ["M9", 180.961, 45.52],
  ["M9", 180.961, 49.52],
  ["M9", 180.961, 53.52],
  ["M9", 244.865, 41.52],
  ["M9", 244.865, 45.52],
  ["M9", 244.865, 49.52],
  ["M9", 244.865, 53.52],
  ["M9", 239.292, 41.52],
  ["M9", 239.292, 45.52],
  ["M9", 239.292, 49.52],
  ["M9", 239.292, 53.52],
  ["M9", 236.532, 41.52],
  ["M9", 236.532, 45.52],
  ["M9", 236.532, 49.52],
  ["M9", 236.532, 53.52],
  ["M9", 230.959, 41.52],
  ["M9", 230.959, 45.52],
  ["M9", 230.959, 49.52],
  ["M9", 230.959, 53.52],
  ["M9", 294.863, 41.52],
  ["M9", 294.863, 45.52],
  ["M9", 294.863, 49.52],
  ["M9", 294.863, 53.52],
  ["M9", 289.29, 41.52],
  ["M9", 289.29, 45.52],
  ["M9", 289.29, 49.52],
  ["M9", 289.29, 53.52],
  ["M9", 286.53, 41.52],
  ["M9", 286.53, 45.52],
  ["M9", 286.53, 49.52],
  ["M9", 286.53, 53.52],
  ["M9", 280.957, 41.52],
  ["M9", 280.957, 45.52],
  ["M9", 280.957, 49.52],
  ["M9", 280.957, 53.52],
  ["M9", 344.861, 41.52],
  ["M9", 344.861, 45.52],
  ["M9", 344.861, 49.52],
  ["M9", 344.861, 53.52],
  ["M9", 339.288, 41.52],
  ["M9", 339.288, 45.52],
  ["M9", 339.288, 49.52],
  ["M9", 339.288, 53.52],
  ["M9", 336.528, 41.52],
  ["M9", 336.528, 45.52],
  ["M9", 336.528, 49.52],
  ["M9", 336.528, 53.52],
  ["M9", 330.955, 41.52],
  ["M9", 330.955, 45.52],
  ["M9", 330.955, 49.52],
  ["M9", 330.955, 53.52],
]
