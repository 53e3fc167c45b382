# Top and partition power on the shift workload

# Every SRAM clock gate of the combine and gather stores has scan_en on its
# test enable, and the chip enables come from scan flops that shift the 50%
# pattern, so each top SRAM is clocked on every pulse of phase 0 and reads or
# writes on a large share of them. Each therefore counts as active at the
# specification's 2 mW. The kit's Liberty gives the 256x32 SRAMs at least
# 0.380 mW on this workload, the 256x64 SRAMs 0.382 mW and the 64x256 SRAMs
# 0.390 mW (power check of the shift variant, run drop-r03), and each master
# gets the difference from its lowest, rounded up, on every copy.

# Each partition counts its own power on the shift workload, its SRAMs at the
# active figure, 31.66 mW in the partition's shift run of drop-r03. Sign-off
# matches a partition's own run by the GDS that the run read, and the top's
# shift run with power and drop only reads none, so the figure is given
# here, and must follow the partition's run.
[power]
macro_mw.fakeram7_256x32 = 1.63
macro_mw.fakeram_256x64 = 1.62
macro_mw.fakeram7_64x256 = 1.62
macro_mw.ecr_partition = 31.66
