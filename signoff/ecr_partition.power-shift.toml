# Partition SRAM power on the shift workload

# Every SRAM clock gate has scan_en on its test enable, and the chip enables
# are decoded from scan flops that shift the 50% pattern, so each score-bank
# SRAM is clocked on every pulse of its phase and reads or writes on a large
# share of them. Each therefore counts as active at the specification's
# 3 mW. The kit's Liberty gives each 0.560 to 0.580 mW on this workload
# (power check of the partition's shift variant, run drop-r03), and every
# copy gets the difference from the lowest, rounded up.
[power]
macro_mw.fakeram_256x128 = 2.45
