# Expert-choice router top: release 1.1's layout as the start of release 1.2

# Release 1.1's layout, rebuilt from the frozen sources, is the start of the
# metal-only fix of release 1.2, whose configuration is ecr_router.toml. This
# one judges the start's placement before routing (make top-early).

# The SRAMs' power in each workload, and the partitions' on the shift
# workload, come from a file of the variant's own
include = [
  "signoff/ecr_router.limits.toml",
  "signoff/ecr_router.power$variant.toml",
  "signoff/ecr_router.common.toml",
]
design = "design.json"

name = "ecr_router_start$variant"

[vars]
variant = ""
power_mode = "func"
workload = "test=workload"
partition = "build/ecr_partition"
routed = "build/ecr_router/orfs/results/asap7/ecr_router/base"

[files]
synth = "build/ecr_router/synth/ecr_router.v"
def = "$routed/6_final.def"
gds = "$routed/6_final.gds"
