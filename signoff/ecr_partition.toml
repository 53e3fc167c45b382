include = [
  "signoff/ecr_partition.limits.toml",
  "signoff/ecr_partition.power$variant.toml",
]
design = "designs/ecr_partition.json"

# The functional workload by default. The shift workload is a variant with a
# name of its own, for power and IR drop in shift mode:
#   signoff run signoff/ecr_partition.toml -D variant=-shift -D power_mode=shift \
#     -D workload=test=shift --only power,ir
name = "ecr_partition$variant"

[vars]
variant = ""
power_mode = "func"
workload = "test=workload"

[files]
synth = "build/ecr_partition/orfs/results/asap7/ecr_partition/base/1_2_yosys.v"
def = "build/ecr_partition/orfs/results/asap7/ecr_partition/base/6_final.def"
gds = "build/ecr_partition/orfs/results/asap7/ecr_partition/base/6_final.gds"

# The partition of release 1.2 is release 1.1's, unchanged: the metal-only
# fix is in the top alone
[frozen]
start = "build/eco/start/ecr_partition.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 keeps release 1.1's partition as it is"

[[mode]]
name = "func"
sdc = ["constraints/ecr_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecr_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ecr_partition/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

# The top's SRAMs, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

# Bits 12 to 9 of every gather-list entry are zero by the entry format
[[allow]]
what = "constant_output"
names = [
  "gd_list[9]", "gd_list[10]", "gd_list[11]", "gd_list[12]", "gd_list[25]",
  "gd_list[26]", "gd_list[27]", "gd_list[28]", "gd_list[41]", "gd_list[42]",
  "gd_list[43]", "gd_list[44]", "gd_list[57]", "gd_list[58]", "gd_list[59]",
  "gd_list[60]", "gd_list[73]", "gd_list[74]", "gd_list[75]", "gd_list[76]",
  "gd_list[89]", "gd_list[90]", "gd_list[91]", "gd_list[92]", "gd_list[105]",
  "gd_list[106]", "gd_list[107]", "gd_list[108]", "gd_list[121]",
  "gd_list[122]", "gd_list[123]", "gd_list[124]", "gd_list[137]",
  "gd_list[138]", "gd_list[139]", "gd_list[140]", "gd_list[153]",
  "gd_list[154]", "gd_list[155]", "gd_list[156]", "gd_list[169]",
  "gd_list[170]", "gd_list[171]", "gd_list[172]", "gd_list[185]",
  "gd_list[186]", "gd_list[187]", "gd_list[188]", "gd_list[201]",
  "gd_list[202]", "gd_list[203]", "gd_list[204]", "gd_list[217]",
  "gd_list[218]", "gd_list[219]", "gd_list[220]", "gd_list[233]",
  "gd_list[234]", "gd_list[235]", "gd_list[236]", "gd_list[249]",
  "gd_list[250]", "gd_list[251]", "gd_list[252]"
]
reason = "the gather-list entry format leaves bits 12 to 9 of each entry at zero"

# Scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow, after synthesis"

# Port budgets, as shares of the clock period outside the partition; the
# derivation is in the partition port budgets document.
[[timing.port]]
name = ["act_in*"]
modes = ["func", "capture"]
input_pct = [0, 50]

[[timing.port]]
name = ["act_out*"]
modes = ["func", "capture"]
output_pct = [0, 50]

[[timing.port]]
name = ["sc_*", "fb_*", "gd_*", "cfg_*", "cd_*", "st_*"]
modes = ["func", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["rst_n"]
input_pct = [0, 35]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_pct = [0, 35]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Power and IR drop on the variant's workload, in the variant's mode, with
# the SRAM power of ecr_partition.power.toml or ecr_partition.power-shift.toml
[power]
mode = "$power_mode"
workload = "$workload"
