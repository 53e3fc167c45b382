# Top SRAM power on the shift workload

# The SRAMs are idle while the chains shift. The kit's Liberty gives each at
# least 0.379 mW on this workload (power check, run top-r04), above the
# specification's 0.2 mW idle, so no SRAM power is added.
