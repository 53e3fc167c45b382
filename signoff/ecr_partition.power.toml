# Partition SRAM power on the functional workload

# Every score-bank SRAM is read and written in each batch, so each counts as
# active. The kit's Liberty gives each 3.28 to 3.32 mW on this workload
# (power check, run part-r03), at or above the specification's 3 mW, so no
# SRAM power is added.
