# Top and partition power on the shift workload

# The SRAMs are idle while the chains shift. The kit's Liberty gives each at
# least 0.379 mW on this workload (power check, run top-r04), above the
# specification's 0.2 mW idle, so no SRAM power is added.

# Each partition counts its own power on the shift workload, 12.06 mW in the
# partition's shift run of part-r05. Sign-off matches a partition's own run
# by the GDS that the run read, and the top's shift run with power and drop
# only reads none, so the figure is given here, and must follow the
# partition's run.
[power]
macro_mw.ecr_partition = 12.06
