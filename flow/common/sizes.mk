# PARTITION SIZE
# From synthesis of btrx_part: 1.36 mm2 of cells after global placement (scan flops and
# placement buffers included) and 1.15 mm2 of macros fill 52% of a core of 6690 sites
# (0.48 um) by 398 rows (3.78 um). The top's die is then 2:1.
PART_SITES ?= 6690
PART_ROWS ?= 398
