# Expert-choice router top: sign-off configuration of release 1.2

# Release 1.2 is a metal-only fix of release 1.1's routed top. Its function
# comes from the patched copy of the sources that make eco-sources writes, and
# its layout from make eco-final on release 1.1's routed start, which
# ecr_router_start.toml describes. The figures of record stay those of
# release 1.1, which the fix must keep.
include = [
  "signoff/ecr_router.limits.toml",
  "signoff/ecr_router.power$variant.toml",
  "signoff/ecr_router.common.toml",
]
design = "build/eco/design.json"

# The functional workload by default, and the shift workload as a variant:
#   signoff run signoff/ecr_router.toml -D variant=-shift -D power_mode=shift \
#     -D workload=test=shift
name = "ecr_router$variant"

[vars]
variant = ""
power_mode = "func"
workload = "test=workload"
partition = "build/ecr_partition"
routed = "build/ecr_router/orfs/results/asap7/ecr_router/eco"

[files]
synth = "build/eco/synth/ecr_router.v"
def = "$routed/6_final.def"
gds = "$routed/6_final.gds"

# Only signal wires on M2 to M7 and vias V1 to V6 may change, by the
# specification's table of metal-only fixes. The rails on M1 and M2 and the
# straps on M5 to M7 are supply nets, which the patch does not route.
[frozen]
start = "build/eco/start/ecr_router.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V7", "M8", "V8", "M9"]
reason = "release 1.2 changes release 1.1's routed top in metal alone, through its spare cells"
# The check counts a V1 via under M1, where the DEF draws it. A fix reaches a
# spare's pins through V1 from M2, so every net that the patch connects shows
# new or removed VIA12s there, and nothing else: no M1 wire of these nets
# changed, and make eco-masks finds the merged M1 mask unchanged. They are
# the nets that the patch changed but _34494_, net1068 and net20462, in
# which the check finds no change on M1.
except = [
  "_34493_", "net1054", "net1055", "net1056", "net1057", "net1066",
  "net12052", "net6897",
  "eco_r12_apply_busy", "eco_r12_apply_idle", "eco_r12_apply_n", "eco_r12_revision_0",
  "eco_r12_revision_0_n", "eco_r12_revision_1", "eco_r12_revision_1_n", "eco_r12_revision_2",
  "eco_r12_revision_3", "eco_r12_revision_3_n", "eco_r12_shift", "eco_r12_shift_n",
  "eco_r12_status_bit9", "spare_c008_low", "spare_c009_low", "spare_c026_low",
  "_08269_", "_21033_", "_23319_", "eco_r12_drain_start", "spare_c043_low",
]

# A metal-only fix adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
