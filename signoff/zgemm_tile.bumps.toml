# Bump feed of the tile's IR-drop check, included by the configurations of
# both revisions (signoff/zgemm_tile.toml and signoff/zgemm_tile_revb.toml),
# since revision B keeps revision A's die and supply grid.
# Bump feed: each rail's bumps 50 um apart on M9, fed where the net's M9 and
# M8 straps cross under each 16 um pad. Written by
# tclsh scripts/bump_sources.tcl from the die in flow/zgemm_tile/config.mk
# and the straps in flow/grid_top.tcl; run it again when either changes.
[power]
sources.VDD = [
  ["M9", 14.080, 32.080],
  ["M9", 14.080, 38.080],
  ["M9", 14.080, 44.080],
  ["M9", 20.080, 32.080],
  ["M9", 20.080, 38.080],
  ["M9", 20.080, 44.080],
  ["M9", 62.080, 32.080],
  ["M9", 62.080, 38.080],
  ["M9", 62.080, 44.080],
  ["M9", 68.080, 32.080],
  ["M9", 68.080, 38.080],
  ["M9", 68.080, 44.080],
  ["M9", 74.080, 32.080],
  ["M9", 74.080, 38.080],
  ["M9", 74.080, 44.080],
  ["M9", 110.080, 32.080],
  ["M9", 110.080, 38.080],
  ["M9", 110.080, 44.080],
  ["M9", 116.080, 32.080],
  ["M9", 116.080, 38.080],
  ["M9", 116.080, 44.080],
  ["M9", 122.080, 32.080],
  ["M9", 122.080, 38.080],
  ["M9", 122.080, 44.080],
  ["M9", 164.080, 32.080],
  ["M9", 164.080, 38.080],
  ["M9", 164.080, 44.080],
  ["M9", 170.080, 32.080],
  ["M9", 170.080, 38.080],
  ["M9", 170.080, 44.080],
  ["M9", 212.080, 32.080],
  ["M9", 212.080, 38.080],
  ["M9", 212.080, 44.080],
  ["M9", 218.080, 32.080],
  ["M9", 218.080, 38.080],
  ["M9", 218.080, 44.080],
  ["M9", 224.080, 32.080],
  ["M9", 224.080, 38.080],
  ["M9", 224.080, 44.080],
  ["M9", 260.080, 32.080],
  ["M9", 260.080, 38.080],
  ["M9", 260.080, 44.080],
  ["M9", 266.080, 32.080],
  ["M9", 266.080, 38.080],
  ["M9", 266.080, 44.080],
  ["M9", 272.080, 32.080],
  ["M9", 272.080, 38.080],
  ["M9", 272.080, 44.080],
  ["M9", 314.080, 32.080],
  ["M9", 314.080, 38.080],
  ["M9", 314.080, 44.080],
  ["M9", 320.080, 32.080],
  ["M9", 320.080, 38.080],
  ["M9", 320.080, 44.080],
  ["M9", 14.080, 86.080],
  ["M9", 14.080, 92.080],
  ["M9", 20.080, 86.080],
  ["M9", 20.080, 92.080],
  ["M9", 62.080, 86.080],
  ["M9", 62.080, 92.080],
  ["M9", 68.080, 86.080],
  ["M9", 68.080, 92.080],
  ["M9", 74.080, 86.080],
  ["M9", 74.080, 92.080],
  ["M9", 110.080, 86.080],
  ["M9", 110.080, 92.080],
  ["M9", 116.080, 86.080],
  ["M9", 116.080, 92.080],
  ["M9", 122.080, 86.080],
  ["M9", 122.080, 92.080],
  ["M9", 164.080, 86.080],
  ["M9", 164.080, 92.080],
  ["M9", 170.080, 86.080],
  ["M9", 170.080, 92.080],
  ["M9", 212.080, 86.080],
  ["M9", 212.080, 92.080],
  ["M9", 218.080, 86.080],
  ["M9", 218.080, 92.080],
  ["M9", 224.080, 86.080],
  ["M9", 224.080, 92.080],
  ["M9", 260.080, 86.080],
  ["M9", 260.080, 92.080],
  ["M9", 266.080, 86.080],
  ["M9", 266.080, 92.080],
  ["M9", 272.080, 86.080],
  ["M9", 272.080, 92.080],
  ["M9", 314.080, 86.080],
  ["M9", 314.080, 92.080],
  ["M9", 320.080, 86.080],
  ["M9", 320.080, 92.080],
  ["M9", 14.080, 134.080],
  ["M9", 14.080, 140.080],
  ["M9", 14.080, 146.080],
  ["M9", 20.080, 134.080],
  ["M9", 20.080, 140.080],
  ["M9", 20.080, 146.080],
  ["M9", 62.080, 134.080],
  ["M9", 62.080, 140.080],
  ["M9", 62.080, 146.080],
  ["M9", 68.080, 134.080],
  ["M9", 68.080, 140.080],
  ["M9", 68.080, 146.080],
  ["M9", 74.080, 134.080],
  ["M9", 74.080, 140.080],
  ["M9", 74.080, 146.080],
  ["M9", 110.080, 134.080],
  ["M9", 110.080, 140.080],
  ["M9", 110.080, 146.080],
  ["M9", 116.080, 134.080],
  ["M9", 116.080, 140.080],
  ["M9", 116.080, 146.080],
  ["M9", 122.080, 134.080],
  ["M9", 122.080, 140.080],
  ["M9", 122.080, 146.080],
  ["M9", 164.080, 134.080],
  ["M9", 164.080, 140.080],
  ["M9", 164.080, 146.080],
  ["M9", 170.080, 134.080],
  ["M9", 170.080, 140.080],
  ["M9", 170.080, 146.080],
  ["M9", 212.080, 134.080],
  ["M9", 212.080, 140.080],
  ["M9", 212.080, 146.080],
  ["M9", 218.080, 134.080],
  ["M9", 218.080, 140.080],
  ["M9", 218.080, 146.080],
  ["M9", 224.080, 134.080],
  ["M9", 224.080, 140.080],
  ["M9", 224.080, 146.080],
  ["M9", 260.080, 134.080],
  ["M9", 260.080, 140.080],
  ["M9", 260.080, 146.080],
  ["M9", 266.080, 134.080],
  ["M9", 266.080, 140.080],
  ["M9", 266.080, 146.080],
  ["M9", 272.080, 134.080],
  ["M9", 272.080, 140.080],
  ["M9", 272.080, 146.080],
  ["M9", 314.080, 134.080],
  ["M9", 314.080, 140.080],
  ["M9", 314.080, 146.080],
  ["M9", 320.080, 134.080],
  ["M9", 320.080, 140.080],
  ["M9", 320.080, 146.080]
]
sources.VSS = [
  ["M9", 35.080, 35.080],
  ["M9", 35.080, 41.080],
  ["M9", 35.080, 47.080],
  ["M9", 41.080, 35.080],
  ["M9", 41.080, 41.080],
  ["M9", 41.080, 47.080],
  ["M9", 47.080, 35.080],
  ["M9", 47.080, 41.080],
  ["M9", 47.080, 47.080],
  ["M9", 89.080, 35.080],
  ["M9", 89.080, 41.080],
  ["M9", 89.080, 47.080],
  ["M9", 95.080, 35.080],
  ["M9", 95.080, 41.080],
  ["M9", 95.080, 47.080],
  ["M9", 137.080, 35.080],
  ["M9", 137.080, 41.080],
  ["M9", 137.080, 47.080],
  ["M9", 143.080, 35.080],
  ["M9", 143.080, 41.080],
  ["M9", 143.080, 47.080],
  ["M9", 149.080, 35.080],
  ["M9", 149.080, 41.080],
  ["M9", 149.080, 47.080],
  ["M9", 185.080, 35.080],
  ["M9", 185.080, 41.080],
  ["M9", 185.080, 47.080],
  ["M9", 191.080, 35.080],
  ["M9", 191.080, 41.080],
  ["M9", 191.080, 47.080],
  ["M9", 197.080, 35.080],
  ["M9", 197.080, 41.080],
  ["M9", 197.080, 47.080],
  ["M9", 239.080, 35.080],
  ["M9", 239.080, 41.080],
  ["M9", 239.080, 47.080],
  ["M9", 245.080, 35.080],
  ["M9", 245.080, 41.080],
  ["M9", 245.080, 47.080],
  ["M9", 287.080, 35.080],
  ["M9", 287.080, 41.080],
  ["M9", 287.080, 47.080],
  ["M9", 293.080, 35.080],
  ["M9", 293.080, 41.080],
  ["M9", 293.080, 47.080],
  ["M9", 299.080, 35.080],
  ["M9", 299.080, 41.080],
  ["M9", 299.080, 47.080],
  ["M9", 335.080, 35.080],
  ["M9", 335.080, 41.080],
  ["M9", 335.080, 47.080],
  ["M9", 341.080, 35.080],
  ["M9", 341.080, 41.080],
  ["M9", 341.080, 47.080],
  ["M9", 347.080, 35.080],
  ["M9", 347.080, 41.080],
  ["M9", 347.080, 47.080],
  ["M9", 35.080, 83.080],
  ["M9", 35.080, 89.080],
  ["M9", 35.080, 95.080],
  ["M9", 41.080, 83.080],
  ["M9", 41.080, 89.080],
  ["M9", 41.080, 95.080],
  ["M9", 47.080, 83.080],
  ["M9", 47.080, 89.080],
  ["M9", 47.080, 95.080],
  ["M9", 89.080, 83.080],
  ["M9", 89.080, 89.080],
  ["M9", 89.080, 95.080],
  ["M9", 95.080, 83.080],
  ["M9", 95.080, 89.080],
  ["M9", 95.080, 95.080],
  ["M9", 137.080, 83.080],
  ["M9", 137.080, 89.080],
  ["M9", 137.080, 95.080],
  ["M9", 143.080, 83.080],
  ["M9", 143.080, 89.080],
  ["M9", 143.080, 95.080],
  ["M9", 149.080, 83.080],
  ["M9", 149.080, 89.080],
  ["M9", 149.080, 95.080],
  ["M9", 185.080, 83.080],
  ["M9", 185.080, 89.080],
  ["M9", 185.080, 95.080],
  ["M9", 191.080, 83.080],
  ["M9", 191.080, 89.080],
  ["M9", 191.080, 95.080],
  ["M9", 197.080, 83.080],
  ["M9", 197.080, 89.080],
  ["M9", 197.080, 95.080],
  ["M9", 239.080, 83.080],
  ["M9", 239.080, 89.080],
  ["M9", 239.080, 95.080],
  ["M9", 245.080, 83.080],
  ["M9", 245.080, 89.080],
  ["M9", 245.080, 95.080],
  ["M9", 287.080, 83.080],
  ["M9", 287.080, 89.080],
  ["M9", 287.080, 95.080],
  ["M9", 293.080, 83.080],
  ["M9", 293.080, 89.080],
  ["M9", 293.080, 95.080],
  ["M9", 299.080, 83.080],
  ["M9", 299.080, 89.080],
  ["M9", 299.080, 95.080],
  ["M9", 335.080, 83.080],
  ["M9", 335.080, 89.080],
  ["M9", 335.080, 95.080],
  ["M9", 341.080, 83.080],
  ["M9", 341.080, 89.080],
  ["M9", 341.080, 95.080],
  ["M9", 347.080, 83.080],
  ["M9", 347.080, 89.080],
  ["M9", 347.080, 95.080],
  ["M9", 35.080, 137.080],
  ["M9", 35.080, 143.080],
  ["M9", 41.080, 137.080],
  ["M9", 41.080, 143.080],
  ["M9", 47.080, 137.080],
  ["M9", 47.080, 143.080],
  ["M9", 89.080, 137.080],
  ["M9", 89.080, 143.080],
  ["M9", 95.080, 137.080],
  ["M9", 95.080, 143.080],
  ["M9", 137.080, 137.080],
  ["M9", 137.080, 143.080],
  ["M9", 143.080, 137.080],
  ["M9", 143.080, 143.080],
  ["M9", 149.080, 137.080],
  ["M9", 149.080, 143.080],
  ["M9", 185.080, 137.080],
  ["M9", 185.080, 143.080],
  ["M9", 191.080, 137.080],
  ["M9", 191.080, 143.080],
  ["M9", 197.080, 137.080],
  ["M9", 197.080, 143.080],
  ["M9", 239.080, 137.080],
  ["M9", 239.080, 143.080],
  ["M9", 245.080, 137.080],
  ["M9", 245.080, 143.080],
  ["M9", 287.080, 137.080],
  ["M9", 287.080, 143.080],
  ["M9", 293.080, 137.080],
  ["M9", 293.080, 143.080],
  ["M9", 299.080, 137.080],
  ["M9", 299.080, 143.080],
  ["M9", 335.080, 137.080],
  ["M9", 335.080, 143.080],
  ["M9", 341.080, 137.080],
  ["M9", 341.080, 143.080],
  ["M9", 347.080, 137.080],
  ["M9", 347.080, 143.080]
]
