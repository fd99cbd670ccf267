# ------------------------------------------------------------------
# dace_top.bumps.toml   supply feed points of the bump array
# ------------------------------------------------------------------
# Written by scripts/bump_sources.py from the power grid of 2_pdn.def;
# do not edit. 299 VDD and 299 VSS points, bumps every
# 50.0 um for each rail, pads 16.0 um wide.

[power]
sources.VDD = [
  ["M9", 8.944, 12.500],
  ["M9", 8.944, 62.500],
  ["M9", 8.944, 112.500],
  ["M9", 8.944, 162.500],
  ["M9", 8.944, 212.500],
  ["M9", 8.944, 262.500],
  ["M9", 8.944, 312.500],
  ["M9", 8.944, 362.500],
  ["M9", 8.944, 412.500],
  ["M9", 8.944, 462.500],
  ["M9", 8.944, 512.500],
  ["M9", 8.944, 562.500],
  ["M9", 8.944, 612.500],
  ["M9", 15.748, 12.500],
  ["M9", 15.748, 62.500],
  ["M9", 15.748, 112.500],
  ["M9", 15.748, 162.500],
  ["M9", 15.748, 212.500],
  ["M9", 15.748, 262.500],
  ["M9", 15.748, 312.500],
  ["M9", 15.748, 362.500],
  ["M9", 15.748, 412.500],
  ["M9", 15.748, 462.500],
  ["M9", 15.748, 512.500],
  ["M9", 15.748, 562.500],
  ["M9", 15.748, 612.500],
  ["M9", 56.572, 12.500],
  ["M9", 56.572, 62.500],
  ["M9", 56.572, 112.500],
  ["M9", 56.572, 162.500],
  ["M9", 56.572, 212.500],
  ["M9", 56.572, 262.500],
  ["M9", 56.572, 312.500],
  ["M9", 56.572, 362.500],
  ["M9", 56.572, 412.500],
  ["M9", 56.572, 462.500],
  ["M9", 56.572, 512.500],
  ["M9", 56.572, 562.500],
  ["M9", 56.572, 612.500],
  ["M9", 63.376, 12.500],
  ["M9", 63.376, 62.500],
  ["M9", 63.376, 112.500],
  ["M9", 63.376, 162.500],
  ["M9", 63.376, 212.500],
  ["M9", 63.376, 262.500],
  ["M9", 63.376, 312.500],
  ["M9", 63.376, 362.500],
  ["M9", 63.376, 412.500],
  ["M9", 63.376, 462.500],
  ["M9", 63.376, 512.500],
  ["M9", 63.376, 562.500],
  ["M9", 63.376, 612.500],
  ["M9", 70.180, 12.500],
  ["M9", 70.180, 62.500],
  ["M9", 70.180, 112.500],
  ["M9", 70.180, 162.500],
  ["M9", 70.180, 212.500],
  ["M9", 70.180, 262.500],
  ["M9", 70.180, 312.500],
  ["M9", 70.180, 362.500],
  ["M9", 70.180, 412.500],
  ["M9", 70.180, 462.500],
  ["M9", 70.180, 512.500],
  ["M9", 70.180, 562.500],
  ["M9", 70.180, 612.500],
  ["M9", 111.004, 12.500],
  ["M9", 111.004, 62.500],
  ["M9", 111.004, 112.500],
  ["M9", 111.004, 162.500],
  ["M9", 111.004, 212.500],
  ["M9", 111.004, 262.500],
  ["M9", 111.004, 312.500],
  ["M9", 111.004, 362.500],
  ["M9", 111.004, 412.500],
  ["M9", 111.004, 462.500],
  ["M9", 111.004, 512.500],
  ["M9", 111.004, 562.500],
  ["M9", 111.004, 612.500],
  ["M9", 117.808, 12.500],
  ["M9", 117.808, 62.500],
  ["M9", 117.808, 112.500],
  ["M9", 117.808, 162.500],
  ["M9", 117.808, 212.500],
  ["M9", 117.808, 262.500],
  ["M9", 117.808, 312.500],
  ["M9", 117.808, 362.500],
  ["M9", 117.808, 412.500],
  ["M9", 117.808, 462.500],
  ["M9", 117.808, 512.500],
  ["M9", 117.808, 562.500],
  ["M9", 117.808, 612.500],
  ["M9", 158.632, 12.500],
  ["M9", 158.632, 62.500],
  ["M9", 158.632, 112.500],
  ["M9", 158.632, 162.500],
  ["M9", 158.632, 212.500],
  ["M9", 158.632, 262.500],
  ["M9", 158.632, 312.500],
  ["M9", 158.632, 362.500],
  ["M9", 158.632, 412.500],
  ["M9", 158.632, 462.500],
  ["M9", 158.632, 512.500],
  ["M9", 158.632, 562.500],
  ["M9", 158.632, 612.500],
  ["M9", 165.436, 12.500],
  ["M9", 165.436, 62.500],
  ["M9", 165.436, 112.500],
  ["M9", 165.436, 162.500],
  ["M9", 165.436, 212.500],
  ["M9", 165.436, 262.500],
  ["M9", 165.436, 312.500],
  ["M9", 165.436, 362.500],
  ["M9", 165.436, 412.500],
  ["M9", 165.436, 462.500],
  ["M9", 165.436, 512.500],
  ["M9", 165.436, 562.500],
  ["M9", 165.436, 612.500],
  ["M9", 206.260, 12.500],
  ["M9", 206.260, 62.500],
  ["M9", 206.260, 112.500],
  ["M9", 206.260, 162.500],
  ["M9", 206.260, 212.500],
  ["M9", 206.260, 262.500],
  ["M9", 206.260, 312.500],
  ["M9", 206.260, 362.500],
  ["M9", 206.260, 412.500],
  ["M9", 206.260, 462.500],
  ["M9", 206.260, 512.500],
  ["M9", 206.260, 562.500],
  ["M9", 206.260, 612.500],
  ["M9", 213.064, 12.500],
  ["M9", 213.064, 62.500],
  ["M9", 213.064, 112.500],
  ["M9", 213.064, 162.500],
  ["M9", 213.064, 212.500],
  ["M9", 213.064, 262.500],
  ["M9", 213.064, 312.500],
  ["M9", 213.064, 362.500],
  ["M9", 213.064, 412.500],
  ["M9", 213.064, 462.500],
  ["M9", 213.064, 512.500],
  ["M9", 213.064, 562.500],
  ["M9", 213.064, 612.500],
  ["M9", 219.868, 12.500],
  ["M9", 219.868, 62.500],
  ["M9", 219.868, 112.500],
  ["M9", 219.868, 162.500],
  ["M9", 219.868, 212.500],
  ["M9", 219.868, 262.500],
  ["M9", 219.868, 312.500],
  ["M9", 219.868, 362.500],
  ["M9", 219.868, 412.500],
  ["M9", 219.868, 462.500],
  ["M9", 219.868, 512.500],
  ["M9", 219.868, 562.500],
  ["M9", 219.868, 612.500],
  ["M9", 260.692, 12.500],
  ["M9", 260.692, 62.500],
  ["M9", 260.692, 112.500],
  ["M9", 260.692, 162.500],
  ["M9", 260.692, 212.500],
  ["M9", 260.692, 262.500],
  ["M9", 260.692, 312.500],
  ["M9", 260.692, 362.500],
  ["M9", 260.692, 412.500],
  ["M9", 260.692, 462.500],
  ["M9", 260.692, 512.500],
  ["M9", 260.692, 562.500],
  ["M9", 260.692, 612.500],
  ["M9", 267.496, 12.500],
  ["M9", 267.496, 62.500],
  ["M9", 267.496, 112.500],
  ["M9", 267.496, 162.500],
  ["M9", 267.496, 212.500],
  ["M9", 267.496, 262.500],
  ["M9", 267.496, 312.500],
  ["M9", 267.496, 362.500],
  ["M9", 267.496, 412.500],
  ["M9", 267.496, 462.500],
  ["M9", 267.496, 512.500],
  ["M9", 267.496, 562.500],
  ["M9", 267.496, 612.500],
  ["M9", 308.320, 12.500],
  ["M9", 308.320, 62.500],
  ["M9", 308.320, 112.500],
  ["M9", 308.320, 162.500],
  ["M9", 308.320, 212.500],
  ["M9", 308.320, 262.500],
  ["M9", 308.320, 312.500],
  ["M9", 308.320, 362.500],
  ["M9", 308.320, 412.500],
  ["M9", 308.320, 462.500],
  ["M9", 308.320, 512.500],
  ["M9", 308.320, 562.500],
  ["M9", 308.320, 612.500],
  ["M9", 315.124, 12.500],
  ["M9", 315.124, 62.500],
  ["M9", 315.124, 112.500],
  ["M9", 315.124, 162.500],
  ["M9", 315.124, 212.500],
  ["M9", 315.124, 262.500],
  ["M9", 315.124, 312.500],
  ["M9", 315.124, 362.500],
  ["M9", 315.124, 412.500],
  ["M9", 315.124, 462.500],
  ["M9", 315.124, 512.500],
  ["M9", 315.124, 562.500],
  ["M9", 315.124, 612.500],
  ["M9", 355.948, 12.500],
  ["M9", 355.948, 62.500],
  ["M9", 355.948, 112.500],
  ["M9", 355.948, 162.500],
  ["M9", 355.948, 212.500],
  ["M9", 355.948, 262.500],
  ["M9", 355.948, 312.500],
  ["M9", 355.948, 362.500],
  ["M9", 355.948, 412.500],
  ["M9", 355.948, 462.500],
  ["M9", 355.948, 512.500],
  ["M9", 355.948, 562.500],
  ["M9", 355.948, 612.500],
  ["M9", 362.752, 12.500],
  ["M9", 362.752, 62.500],
  ["M9", 362.752, 112.500],
  ["M9", 362.752, 162.500],
  ["M9", 362.752, 212.500],
  ["M9", 362.752, 262.500],
  ["M9", 362.752, 312.500],
  ["M9", 362.752, 362.500],
  ["M9", 362.752, 412.500],
  ["M9", 362.752, 462.500],
  ["M9", 362.752, 512.500],
  ["M9", 362.752, 562.500],
  ["M9", 362.752, 612.500],
  ["M9", 369.556, 12.500],
  ["M9", 369.556, 62.500],
  ["M9", 369.556, 112.500],
  ["M9", 369.556, 162.500],
  ["M9", 369.556, 212.500],
  ["M9", 369.556, 262.500],
  ["M9", 369.556, 312.500],
  ["M9", 369.556, 362.500],
  ["M9", 369.556, 412.500],
  ["M9", 369.556, 462.500],
  ["M9", 369.556, 512.500],
  ["M9", 369.556, 562.500],
  ["M9", 369.556, 612.500],
  ["M9", 410.380, 12.500],
  ["M9", 410.380, 62.500],
  ["M9", 410.380, 112.500],
  ["M9", 410.380, 162.500],
  ["M9", 410.380, 212.500],
  ["M9", 410.380, 262.500],
  ["M9", 410.380, 312.500],
  ["M9", 410.380, 362.500],
  ["M9", 410.380, 412.500],
  ["M9", 410.380, 462.500],
  ["M9", 410.380, 512.500],
  ["M9", 410.380, 562.500],
  ["M9", 410.380, 612.500],
  ["M9", 417.184, 12.500],
  ["M9", 417.184, 62.500],
  ["M9", 417.184, 112.500],
  ["M9", 417.184, 162.500],
  ["M9", 417.184, 212.500],
  ["M9", 417.184, 262.500],
  ["M9", 417.184, 312.500],
  ["M9", 417.184, 362.500],
  ["M9", 417.184, 412.500],
  ["M9", 417.184, 462.500],
  ["M9", 417.184, 512.500],
  ["M9", 417.184, 562.500],
  ["M9", 417.184, 612.500],
  ["M9", 458.008, 12.500],
  ["M9", 458.008, 62.500],
  ["M9", 458.008, 112.500],
  ["M9", 458.008, 162.500],
  ["M9", 458.008, 212.500],
  ["M9", 458.008, 262.500],
  ["M9", 458.008, 312.500],
  ["M9", 458.008, 362.500],
  ["M9", 458.008, 412.500],
  ["M9", 458.008, 462.500],
  ["M9", 458.008, 512.500],
  ["M9", 458.008, 562.500],
  ["M9", 458.008, 612.500],
  ["M9", 464.812, 12.500],
  ["M9", 464.812, 62.500],
  ["M9", 464.812, 112.500],
  ["M9", 464.812, 162.500],
  ["M9", 464.812, 212.500],
  ["M9", 464.812, 262.500],
  ["M9", 464.812, 312.500],
  ["M9", 464.812, 362.500],
  ["M9", 464.812, 412.500],
  ["M9", 464.812, 462.500],
  ["M9", 464.812, 512.500],
  ["M9", 464.812, 562.500],
  ["M9", 464.812, 612.500],
]
sources.VSS = [
  ["M9", 32.960, 37.500],
  ["M9", 32.960, 87.500],
  ["M9", 32.960, 137.500],
  ["M9", 32.960, 187.500],
  ["M9", 32.960, 237.500],
  ["M9", 32.960, 287.500],
  ["M9", 32.960, 337.500],
  ["M9", 32.960, 387.500],
  ["M9", 32.960, 437.500],
  ["M9", 32.960, 487.500],
  ["M9", 32.960, 537.500],
  ["M9", 32.960, 587.500],
  ["M9", 32.960, 637.500],
  ["M9", 39.764, 37.500],
  ["M9", 39.764, 87.500],
  ["M9", 39.764, 137.500],
  ["M9", 39.764, 187.500],
  ["M9", 39.764, 237.500],
  ["M9", 39.764, 287.500],
  ["M9", 39.764, 337.500],
  ["M9", 39.764, 387.500],
  ["M9", 39.764, 437.500],
  ["M9", 39.764, 487.500],
  ["M9", 39.764, 537.500],
  ["M9", 39.764, 587.500],
  ["M9", 39.764, 637.500],
  ["M9", 80.588, 37.500],
  ["M9", 80.588, 87.500],
  ["M9", 80.588, 137.500],
  ["M9", 80.588, 187.500],
  ["M9", 80.588, 237.500],
  ["M9", 80.588, 287.500],
  ["M9", 80.588, 337.500],
  ["M9", 80.588, 387.500],
  ["M9", 80.588, 437.500],
  ["M9", 80.588, 487.500],
  ["M9", 80.588, 537.500],
  ["M9", 80.588, 587.500],
  ["M9", 80.588, 637.500],
  ["M9", 87.392, 37.500],
  ["M9", 87.392, 87.500],
  ["M9", 87.392, 137.500],
  ["M9", 87.392, 187.500],
  ["M9", 87.392, 237.500],
  ["M9", 87.392, 287.500],
  ["M9", 87.392, 337.500],
  ["M9", 87.392, 387.500],
  ["M9", 87.392, 437.500],
  ["M9", 87.392, 487.500],
  ["M9", 87.392, 537.500],
  ["M9", 87.392, 587.500],
  ["M9", 87.392, 637.500],
  ["M9", 94.196, 37.500],
  ["M9", 94.196, 87.500],
  ["M9", 94.196, 137.500],
  ["M9", 94.196, 187.500],
  ["M9", 94.196, 237.500],
  ["M9", 94.196, 287.500],
  ["M9", 94.196, 337.500],
  ["M9", 94.196, 387.500],
  ["M9", 94.196, 437.500],
  ["M9", 94.196, 487.500],
  ["M9", 94.196, 537.500],
  ["M9", 94.196, 587.500],
  ["M9", 94.196, 637.500],
  ["M9", 135.020, 37.500],
  ["M9", 135.020, 87.500],
  ["M9", 135.020, 137.500],
  ["M9", 135.020, 187.500],
  ["M9", 135.020, 237.500],
  ["M9", 135.020, 287.500],
  ["M9", 135.020, 337.500],
  ["M9", 135.020, 387.500],
  ["M9", 135.020, 437.500],
  ["M9", 135.020, 487.500],
  ["M9", 135.020, 537.500],
  ["M9", 135.020, 587.500],
  ["M9", 135.020, 637.500],
  ["M9", 141.824, 37.500],
  ["M9", 141.824, 87.500],
  ["M9", 141.824, 137.500],
  ["M9", 141.824, 187.500],
  ["M9", 141.824, 237.500],
  ["M9", 141.824, 287.500],
  ["M9", 141.824, 337.500],
  ["M9", 141.824, 387.500],
  ["M9", 141.824, 437.500],
  ["M9", 141.824, 487.500],
  ["M9", 141.824, 537.500],
  ["M9", 141.824, 587.500],
  ["M9", 141.824, 637.500],
  ["M9", 182.648, 37.500],
  ["M9", 182.648, 87.500],
  ["M9", 182.648, 137.500],
  ["M9", 182.648, 187.500],
  ["M9", 182.648, 237.500],
  ["M9", 182.648, 287.500],
  ["M9", 182.648, 337.500],
  ["M9", 182.648, 387.500],
  ["M9", 182.648, 437.500],
  ["M9", 182.648, 487.500],
  ["M9", 182.648, 537.500],
  ["M9", 182.648, 587.500],
  ["M9", 182.648, 637.500],
  ["M9", 189.452, 37.500],
  ["M9", 189.452, 87.500],
  ["M9", 189.452, 137.500],
  ["M9", 189.452, 187.500],
  ["M9", 189.452, 237.500],
  ["M9", 189.452, 287.500],
  ["M9", 189.452, 337.500],
  ["M9", 189.452, 387.500],
  ["M9", 189.452, 437.500],
  ["M9", 189.452, 487.500],
  ["M9", 189.452, 537.500],
  ["M9", 189.452, 587.500],
  ["M9", 189.452, 637.500],
  ["M9", 230.276, 37.500],
  ["M9", 230.276, 87.500],
  ["M9", 230.276, 137.500],
  ["M9", 230.276, 187.500],
  ["M9", 230.276, 237.500],
  ["M9", 230.276, 287.500],
  ["M9", 230.276, 337.500],
  ["M9", 230.276, 387.500],
  ["M9", 230.276, 437.500],
  ["M9", 230.276, 487.500],
  ["M9", 230.276, 537.500],
  ["M9", 230.276, 587.500],
  ["M9", 230.276, 637.500],
  ["M9", 237.080, 37.500],
  ["M9", 237.080, 87.500],
  ["M9", 237.080, 137.500],
  ["M9", 237.080, 187.500],
  ["M9", 237.080, 237.500],
  ["M9", 237.080, 287.500],
  ["M9", 237.080, 337.500],
  ["M9", 237.080, 387.500],
  ["M9", 237.080, 437.500],
  ["M9", 237.080, 487.500],
  ["M9", 237.080, 537.500],
  ["M9", 237.080, 587.500],
  ["M9", 237.080, 637.500],
  ["M9", 243.884, 37.500],
  ["M9", 243.884, 87.500],
  ["M9", 243.884, 137.500],
  ["M9", 243.884, 187.500],
  ["M9", 243.884, 237.500],
  ["M9", 243.884, 287.500],
  ["M9", 243.884, 337.500],
  ["M9", 243.884, 387.500],
  ["M9", 243.884, 437.500],
  ["M9", 243.884, 487.500],
  ["M9", 243.884, 537.500],
  ["M9", 243.884, 587.500],
  ["M9", 243.884, 637.500],
  ["M9", 284.708, 37.500],
  ["M9", 284.708, 87.500],
  ["M9", 284.708, 137.500],
  ["M9", 284.708, 187.500],
  ["M9", 284.708, 237.500],
  ["M9", 284.708, 287.500],
  ["M9", 284.708, 337.500],
  ["M9", 284.708, 387.500],
  ["M9", 284.708, 437.500],
  ["M9", 284.708, 487.500],
  ["M9", 284.708, 537.500],
  ["M9", 284.708, 587.500],
  ["M9", 284.708, 637.500],
  ["M9", 291.512, 37.500],
  ["M9", 291.512, 87.500],
  ["M9", 291.512, 137.500],
  ["M9", 291.512, 187.500],
  ["M9", 291.512, 237.500],
  ["M9", 291.512, 287.500],
  ["M9", 291.512, 337.500],
  ["M9", 291.512, 387.500],
  ["M9", 291.512, 437.500],
  ["M9", 291.512, 487.500],
  ["M9", 291.512, 537.500],
  ["M9", 291.512, 587.500],
  ["M9", 291.512, 637.500],
  ["M9", 332.336, 37.500],
  ["M9", 332.336, 87.500],
  ["M9", 332.336, 137.500],
  ["M9", 332.336, 187.500],
  ["M9", 332.336, 237.500],
  ["M9", 332.336, 287.500],
  ["M9", 332.336, 337.500],
  ["M9", 332.336, 387.500],
  ["M9", 332.336, 437.500],
  ["M9", 332.336, 487.500],
  ["M9", 332.336, 537.500],
  ["M9", 332.336, 587.500],
  ["M9", 332.336, 637.500],
  ["M9", 339.140, 37.500],
  ["M9", 339.140, 87.500],
  ["M9", 339.140, 137.500],
  ["M9", 339.140, 187.500],
  ["M9", 339.140, 237.500],
  ["M9", 339.140, 287.500],
  ["M9", 339.140, 337.500],
  ["M9", 339.140, 387.500],
  ["M9", 339.140, 437.500],
  ["M9", 339.140, 487.500],
  ["M9", 339.140, 537.500],
  ["M9", 339.140, 587.500],
  ["M9", 339.140, 637.500],
  ["M9", 379.964, 37.500],
  ["M9", 379.964, 87.500],
  ["M9", 379.964, 137.500],
  ["M9", 379.964, 187.500],
  ["M9", 379.964, 237.500],
  ["M9", 379.964, 287.500],
  ["M9", 379.964, 337.500],
  ["M9", 379.964, 387.500],
  ["M9", 379.964, 437.500],
  ["M9", 379.964, 487.500],
  ["M9", 379.964, 537.500],
  ["M9", 379.964, 587.500],
  ["M9", 379.964, 637.500],
  ["M9", 386.768, 37.500],
  ["M9", 386.768, 87.500],
  ["M9", 386.768, 137.500],
  ["M9", 386.768, 187.500],
  ["M9", 386.768, 237.500],
  ["M9", 386.768, 287.500],
  ["M9", 386.768, 337.500],
  ["M9", 386.768, 387.500],
  ["M9", 386.768, 437.500],
  ["M9", 386.768, 487.500],
  ["M9", 386.768, 537.500],
  ["M9", 386.768, 587.500],
  ["M9", 386.768, 637.500],
  ["M9", 393.572, 37.500],
  ["M9", 393.572, 87.500],
  ["M9", 393.572, 137.500],
  ["M9", 393.572, 187.500],
  ["M9", 393.572, 237.500],
  ["M9", 393.572, 287.500],
  ["M9", 393.572, 337.500],
  ["M9", 393.572, 387.500],
  ["M9", 393.572, 437.500],
  ["M9", 393.572, 487.500],
  ["M9", 393.572, 537.500],
  ["M9", 393.572, 587.500],
  ["M9", 393.572, 637.500],
  ["M9", 434.396, 37.500],
  ["M9", 434.396, 87.500],
  ["M9", 434.396, 137.500],
  ["M9", 434.396, 187.500],
  ["M9", 434.396, 237.500],
  ["M9", 434.396, 287.500],
  ["M9", 434.396, 337.500],
  ["M9", 434.396, 387.500],
  ["M9", 434.396, 437.500],
  ["M9", 434.396, 487.500],
  ["M9", 434.396, 537.500],
  ["M9", 434.396, 587.500],
  ["M9", 434.396, 637.500],
  ["M9", 441.200, 37.500],
  ["M9", 441.200, 87.500],
  ["M9", 441.200, 137.500],
  ["M9", 441.200, 187.500],
  ["M9", 441.200, 237.500],
  ["M9", 441.200, 287.500],
  ["M9", 441.200, 337.500],
  ["M9", 441.200, 387.500],
  ["M9", 441.200, 437.500],
  ["M9", 441.200, 487.500],
  ["M9", 441.200, 537.500],
  ["M9", 441.200, 587.500],
  ["M9", 441.200, 637.500],
  ["M9", 482.024, 37.500],
  ["M9", 482.024, 87.500],
  ["M9", 482.024, 137.500],
  ["M9", 482.024, 187.500],
  ["M9", 482.024, 237.500],
  ["M9", 482.024, 287.500],
  ["M9", 482.024, 337.500],
  ["M9", 482.024, 387.500],
  ["M9", 482.024, 437.500],
  ["M9", 482.024, 487.500],
  ["M9", 482.024, 537.500],
  ["M9", 482.024, 587.500],
  ["M9", 482.024, 637.500],
  ["M9", 488.828, 37.500],
  ["M9", 488.828, 87.500],
  ["M9", 488.828, 137.500],
  ["M9", 488.828, 187.500],
  ["M9", 488.828, 237.500],
  ["M9", 488.828, 287.500],
  ["M9", 488.828, 337.500],
  ["M9", 488.828, 387.500],
  ["M9", 488.828, 437.500],
  ["M9", 488.828, 487.500],
  ["M9", 488.828, 537.500],
  ["M9", 488.828, 587.500],
  ["M9", 488.828, 637.500],
]
