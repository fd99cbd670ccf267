# ------------------------------------------------------------------
# dace_top.bumps.toml   supply feed points of the bump array
# ------------------------------------------------------------------
# Written by scripts/bump_sources.py from the power grid of 2_pdn.def;
# do not edit. 156 VDD and 169 VSS points, bumps every
# 50.0 um for each rail, pads 16.0 um wide.

[power]
sources.VDD = [
  ["M9", 6.064, 12.500],
  ["M9", 6.064, 62.500],
  ["M9", 6.064, 112.500],
  ["M9", 6.064, 162.500],
  ["M9", 6.064, 212.500],
  ["M9", 6.064, 262.500],
  ["M9", 6.064, 312.500],
  ["M9", 6.064, 362.500],
  ["M9", 6.064, 412.500],
  ["M9", 6.064, 462.500],
  ["M9", 6.064, 512.500],
  ["M9", 6.064, 562.500],
  ["M9", 6.064, 612.500],
  ["M9", 18.864, 12.500],
  ["M9", 18.864, 62.500],
  ["M9", 18.864, 112.500],
  ["M9", 18.864, 162.500],
  ["M9", 18.864, 212.500],
  ["M9", 18.864, 262.500],
  ["M9", 18.864, 312.500],
  ["M9", 18.864, 362.500],
  ["M9", 18.864, 412.500],
  ["M9", 18.864, 462.500],
  ["M9", 18.864, 512.500],
  ["M9", 18.864, 562.500],
  ["M9", 18.864, 612.500],
  ["M9", 57.264, 12.500],
  ["M9", 57.264, 62.500],
  ["M9", 57.264, 112.500],
  ["M9", 57.264, 162.500],
  ["M9", 57.264, 212.500],
  ["M9", 57.264, 262.500],
  ["M9", 57.264, 312.500],
  ["M9", 57.264, 362.500],
  ["M9", 57.264, 412.500],
  ["M9", 57.264, 462.500],
  ["M9", 57.264, 512.500],
  ["M9", 57.264, 562.500],
  ["M9", 57.264, 612.500],
  ["M9", 70.064, 12.500],
  ["M9", 70.064, 62.500],
  ["M9", 70.064, 112.500],
  ["M9", 70.064, 162.500],
  ["M9", 70.064, 212.500],
  ["M9", 70.064, 262.500],
  ["M9", 70.064, 312.500],
  ["M9", 70.064, 362.500],
  ["M9", 70.064, 412.500],
  ["M9", 70.064, 462.500],
  ["M9", 70.064, 512.500],
  ["M9", 70.064, 562.500],
  ["M9", 70.064, 612.500],
  ["M9", 108.464, 12.500],
  ["M9", 108.464, 62.500],
  ["M9", 108.464, 112.500],
  ["M9", 108.464, 162.500],
  ["M9", 108.464, 212.500],
  ["M9", 108.464, 262.500],
  ["M9", 108.464, 312.500],
  ["M9", 108.464, 362.500],
  ["M9", 108.464, 412.500],
  ["M9", 108.464, 462.500],
  ["M9", 108.464, 512.500],
  ["M9", 108.464, 562.500],
  ["M9", 108.464, 612.500],
  ["M9", 159.664, 12.500],
  ["M9", 159.664, 62.500],
  ["M9", 159.664, 112.500],
  ["M9", 159.664, 162.500],
  ["M9", 159.664, 212.500],
  ["M9", 159.664, 262.500],
  ["M9", 159.664, 312.500],
  ["M9", 159.664, 362.500],
  ["M9", 159.664, 412.500],
  ["M9", 159.664, 462.500],
  ["M9", 159.664, 512.500],
  ["M9", 159.664, 562.500],
  ["M9", 159.664, 612.500],
  ["M9", 210.864, 12.500],
  ["M9", 210.864, 62.500],
  ["M9", 210.864, 112.500],
  ["M9", 210.864, 162.500],
  ["M9", 210.864, 212.500],
  ["M9", 210.864, 262.500],
  ["M9", 210.864, 312.500],
  ["M9", 210.864, 362.500],
  ["M9", 210.864, 412.500],
  ["M9", 210.864, 462.500],
  ["M9", 210.864, 512.500],
  ["M9", 210.864, 562.500],
  ["M9", 210.864, 612.500],
  ["M9", 262.064, 12.500],
  ["M9", 262.064, 62.500],
  ["M9", 262.064, 112.500],
  ["M9", 262.064, 162.500],
  ["M9", 262.064, 212.500],
  ["M9", 262.064, 262.500],
  ["M9", 262.064, 312.500],
  ["M9", 262.064, 362.500],
  ["M9", 262.064, 412.500],
  ["M9", 262.064, 462.500],
  ["M9", 262.064, 512.500],
  ["M9", 262.064, 562.500],
  ["M9", 262.064, 612.500],
  ["M9", 313.264, 12.500],
  ["M9", 313.264, 62.500],
  ["M9", 313.264, 112.500],
  ["M9", 313.264, 162.500],
  ["M9", 313.264, 212.500],
  ["M9", 313.264, 262.500],
  ["M9", 313.264, 312.500],
  ["M9", 313.264, 362.500],
  ["M9", 313.264, 412.500],
  ["M9", 313.264, 462.500],
  ["M9", 313.264, 512.500],
  ["M9", 313.264, 562.500],
  ["M9", 313.264, 612.500],
  ["M9", 364.464, 12.500],
  ["M9", 364.464, 62.500],
  ["M9", 364.464, 112.500],
  ["M9", 364.464, 162.500],
  ["M9", 364.464, 212.500],
  ["M9", 364.464, 262.500],
  ["M9", 364.464, 312.500],
  ["M9", 364.464, 362.500],
  ["M9", 364.464, 412.500],
  ["M9", 364.464, 462.500],
  ["M9", 364.464, 512.500],
  ["M9", 364.464, 562.500],
  ["M9", 364.464, 612.500],
  ["M9", 415.664, 12.500],
  ["M9", 415.664, 62.500],
  ["M9", 415.664, 112.500],
  ["M9", 415.664, 162.500],
  ["M9", 415.664, 212.500],
  ["M9", 415.664, 262.500],
  ["M9", 415.664, 312.500],
  ["M9", 415.664, 362.500],
  ["M9", 415.664, 412.500],
  ["M9", 415.664, 462.500],
  ["M9", 415.664, 512.500],
  ["M9", 415.664, 562.500],
  ["M9", 415.664, 612.500],
  ["M9", 466.864, 12.500],
  ["M9", 466.864, 62.500],
  ["M9", 466.864, 112.500],
  ["M9", 466.864, 162.500],
  ["M9", 466.864, 212.500],
  ["M9", 466.864, 262.500],
  ["M9", 466.864, 312.500],
  ["M9", 466.864, 362.500],
  ["M9", 466.864, 412.500],
  ["M9", 466.864, 462.500],
  ["M9", 466.864, 512.500],
  ["M9", 466.864, 562.500],
  ["M9", 466.864, 612.500],
]
sources.VSS = [
  ["M9", 41.264, 37.500],
  ["M9", 41.264, 87.500],
  ["M9", 41.264, 137.500],
  ["M9", 41.264, 187.500],
  ["M9", 41.264, 237.500],
  ["M9", 41.264, 287.500],
  ["M9", 41.264, 337.500],
  ["M9", 41.264, 387.500],
  ["M9", 41.264, 437.500],
  ["M9", 41.264, 487.500],
  ["M9", 41.264, 537.500],
  ["M9", 41.264, 587.500],
  ["M9", 41.264, 637.500],
  ["M9", 79.664, 37.500],
  ["M9", 79.664, 87.500],
  ["M9", 79.664, 137.500],
  ["M9", 79.664, 187.500],
  ["M9", 79.664, 237.500],
  ["M9", 79.664, 287.500],
  ["M9", 79.664, 337.500],
  ["M9", 79.664, 387.500],
  ["M9", 79.664, 437.500],
  ["M9", 79.664, 487.500],
  ["M9", 79.664, 537.500],
  ["M9", 79.664, 587.500],
  ["M9", 79.664, 637.500],
  ["M9", 92.464, 37.500],
  ["M9", 92.464, 87.500],
  ["M9", 92.464, 137.500],
  ["M9", 92.464, 187.500],
  ["M9", 92.464, 237.500],
  ["M9", 92.464, 287.500],
  ["M9", 92.464, 337.500],
  ["M9", 92.464, 387.500],
  ["M9", 92.464, 437.500],
  ["M9", 92.464, 487.500],
  ["M9", 92.464, 537.500],
  ["M9", 92.464, 587.500],
  ["M9", 92.464, 637.500],
  ["M9", 130.864, 37.500],
  ["M9", 130.864, 87.500],
  ["M9", 130.864, 137.500],
  ["M9", 130.864, 187.500],
  ["M9", 130.864, 237.500],
  ["M9", 130.864, 287.500],
  ["M9", 130.864, 337.500],
  ["M9", 130.864, 387.500],
  ["M9", 130.864, 437.500],
  ["M9", 130.864, 487.500],
  ["M9", 130.864, 537.500],
  ["M9", 130.864, 587.500],
  ["M9", 130.864, 637.500],
  ["M9", 143.664, 37.500],
  ["M9", 143.664, 87.500],
  ["M9", 143.664, 137.500],
  ["M9", 143.664, 187.500],
  ["M9", 143.664, 237.500],
  ["M9", 143.664, 287.500],
  ["M9", 143.664, 337.500],
  ["M9", 143.664, 387.500],
  ["M9", 143.664, 437.500],
  ["M9", 143.664, 487.500],
  ["M9", 143.664, 537.500],
  ["M9", 143.664, 587.500],
  ["M9", 143.664, 637.500],
  ["M9", 182.064, 37.500],
  ["M9", 182.064, 87.500],
  ["M9", 182.064, 137.500],
  ["M9", 182.064, 187.500],
  ["M9", 182.064, 237.500],
  ["M9", 182.064, 287.500],
  ["M9", 182.064, 337.500],
  ["M9", 182.064, 387.500],
  ["M9", 182.064, 437.500],
  ["M9", 182.064, 487.500],
  ["M9", 182.064, 537.500],
  ["M9", 182.064, 587.500],
  ["M9", 182.064, 637.500],
  ["M9", 194.864, 37.500],
  ["M9", 194.864, 87.500],
  ["M9", 194.864, 137.500],
  ["M9", 194.864, 187.500],
  ["M9", 194.864, 237.500],
  ["M9", 194.864, 287.500],
  ["M9", 194.864, 337.500],
  ["M9", 194.864, 387.500],
  ["M9", 194.864, 437.500],
  ["M9", 194.864, 487.500],
  ["M9", 194.864, 537.500],
  ["M9", 194.864, 587.500],
  ["M9", 194.864, 637.500],
  ["M9", 233.264, 37.500],
  ["M9", 233.264, 87.500],
  ["M9", 233.264, 137.500],
  ["M9", 233.264, 187.500],
  ["M9", 233.264, 237.500],
  ["M9", 233.264, 287.500],
  ["M9", 233.264, 337.500],
  ["M9", 233.264, 387.500],
  ["M9", 233.264, 437.500],
  ["M9", 233.264, 487.500],
  ["M9", 233.264, 537.500],
  ["M9", 233.264, 587.500],
  ["M9", 233.264, 637.500],
  ["M9", 284.464, 37.500],
  ["M9", 284.464, 87.500],
  ["M9", 284.464, 137.500],
  ["M9", 284.464, 187.500],
  ["M9", 284.464, 237.500],
  ["M9", 284.464, 287.500],
  ["M9", 284.464, 337.500],
  ["M9", 284.464, 387.500],
  ["M9", 284.464, 437.500],
  ["M9", 284.464, 487.500],
  ["M9", 284.464, 537.500],
  ["M9", 284.464, 587.500],
  ["M9", 284.464, 637.500],
  ["M9", 335.664, 37.500],
  ["M9", 335.664, 87.500],
  ["M9", 335.664, 137.500],
  ["M9", 335.664, 187.500],
  ["M9", 335.664, 237.500],
  ["M9", 335.664, 287.500],
  ["M9", 335.664, 337.500],
  ["M9", 335.664, 387.500],
  ["M9", 335.664, 437.500],
  ["M9", 335.664, 487.500],
  ["M9", 335.664, 537.500],
  ["M9", 335.664, 587.500],
  ["M9", 335.664, 637.500],
  ["M9", 386.864, 37.500],
  ["M9", 386.864, 87.500],
  ["M9", 386.864, 137.500],
  ["M9", 386.864, 187.500],
  ["M9", 386.864, 237.500],
  ["M9", 386.864, 287.500],
  ["M9", 386.864, 337.500],
  ["M9", 386.864, 387.500],
  ["M9", 386.864, 437.500],
  ["M9", 386.864, 487.500],
  ["M9", 386.864, 537.500],
  ["M9", 386.864, 587.500],
  ["M9", 386.864, 637.500],
  ["M9", 438.064, 37.500],
  ["M9", 438.064, 87.500],
  ["M9", 438.064, 137.500],
  ["M9", 438.064, 187.500],
  ["M9", 438.064, 237.500],
  ["M9", 438.064, 287.500],
  ["M9", 438.064, 337.500],
  ["M9", 438.064, 387.500],
  ["M9", 438.064, 437.500],
  ["M9", 438.064, 487.500],
  ["M9", 438.064, 537.500],
  ["M9", 438.064, 587.500],
  ["M9", 438.064, 637.500],
  ["M9", 489.264, 37.500],
  ["M9", 489.264, 87.500],
  ["M9", 489.264, 137.500],
  ["M9", 489.264, 187.500],
  ["M9", 489.264, 237.500],
  ["M9", 489.264, 287.500],
  ["M9", 489.264, 337.500],
  ["M9", 489.264, 387.500],
  ["M9", 489.264, 437.500],
  ["M9", 489.264, 487.500],
  ["M9", 489.264, 537.500],
  ["M9", 489.264, 587.500],
  ["M9", 489.264, 637.500],
]
