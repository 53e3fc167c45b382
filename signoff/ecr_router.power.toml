# Top SRAM power on the functional workload

# Every top SRAM is read or written in each batch, so each counts as active
# at the specification's 2 mW. The kit's Liberty gives the 256x32 and 256x64
# SRAMs at least 1.439 mW and the 64x256 SRAMs at least 0.306 mW on this
# workload (power check, run top-r04), and each master gets the difference,
# rounded up, on every copy.
[power]
macro_mw.fakeram7_256x32 = 0.57
macro_mw.fakeram_256x64 = 0.57
macro_mw.fakeram7_64x256 = 1.70
