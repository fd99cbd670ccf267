# ------------------------------------------------------------------
# dace_top.bumps.toml   supply feed points of the bump array
# ------------------------------------------------------------------
# Written by scripts/bump_sources.py from the power grid of 2_pdn.def;
# do not edit. 130 VDD and 130 VSS points, bumps every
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
]
