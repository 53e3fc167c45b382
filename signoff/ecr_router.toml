# Expert-choice router top: sign-off configuration

include = "signoff/ecr_router.limits.toml"
design = "design.json"

# The functional workload by default. The shift workload is a variant with a
# name of its own, for power and IR drop in shift mode:
#   signoff run signoff/ecr_router.toml -D variant=-shift -D power_mode=shift \
#     -D workload=test=shift --only power,ir
name = "ecr_router$variant"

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

[[mode]]
name = "func"
sdc = ["constraints/ecr_router/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecr_router/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ecr_router/capture.sdc"]

# SRAMs of the kit, with the project's models; the score bank's SRAM stands
# inside the partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

# The hardened partition, by its routed views and its own sign-off run
[[macro]]
name = "ecr_partition"
lef = "$partition/routed_views/ecr_partition.lef"
lib = { slow = "$partition/routed_views/ecr_partition_SS.lib", typical = "$partition/routed_views/ecr_partition_TT.lib", fast = "$partition/routed_views/ecr_partition_FF.lib" }
gds = "$partition/orfs/results/asap7/ecr_partition/base/6_final.gds"
report = "build/signoff/ecr_partition/report.json"

# Bits 127 to 102 of the combine-weight word are zero by its format
[[allow]]
what = "constant_output"
names = ["cw_tdata[127]", "cw_tdata[126]", "cw_tdata[125]", "cw_tdata[124]", "cw_tdata[123]", "cw_tdata[122]", "cw_tdata[121]", "cw_tdata[120]", "cw_tdata[119]", "cw_tdata[118]", "cw_tdata[117]", "cw_tdata[116]", "cw_tdata[115]", "cw_tdata[114]", "cw_tdata[113]", "cw_tdata[112]", "cw_tdata[111]", "cw_tdata[110]", "cw_tdata[109]", "cw_tdata[108]", "cw_tdata[107]", "cw_tdata[106]", "cw_tdata[105]", "cw_tdata[104]", "cw_tdata[103]", "cw_tdata[102]"]
reason = "bits 127 to 102 of the combine-weight word are zero by the stream format of the interface specification"

# Scan flops are swapped in after the floorplan and stitched after global
# placement; the scan ports stand in the RTL with their outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Control ring to core: the apply request is synchronized and qualifies the
# held words
[[crossing]]
scheme = "synchroniser"
from = ["u_control_ring.apply_request*"]
modes = ["func"]
reason = "the apply request enters u_config_crossing.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control_ring.apply_data*"]
modes = ["func"]
reason = "the applied words are held until the core acknowledges and are taken only on the synchronized request"

# Core to control ring: the acknowledge and the status bits
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.apply_ack*"]
modes = ["func"]
reason = "the acknowledge enters u_control_ring.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_ctrl.*", "u_ingress.frame_error*"]
to = ["u_control_ring.g_status_sync*"]
modes = ["func"]
reason = "each status bit enters its own synchronizer in the ring domain"

# Scan inputs into the partitions outside shift mode: the partitions' views
# show a pin on core_clk, but scan_en holds every scan flop on its D input
[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["u_part*.scan_in*"]
modes = ["func", "capture"]
reason = "a scan input reaches only the SI pin of a partition's first scan flop, whose SE is scan_en, held at 0 in functional and capture mode, so nothing is taken from it there"

# Resets assert asynchronously and are released through their own synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "test_rst_n"]
modes = ["func"]
reason = "outside pins, each released through its own ecr_reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "test_rst_n"]
modes = ["shift", "capture"]
reason = "outside pins, each released through its own ecr_reset_sync; in test modes the ring domain runs on the core clock"

# Supply: fed at the bumps, each at six points of its own net's M9 strap
# across its 16 um footprint. The points below are written by
# flow/ecr_router/bumps.tcl (make top-ir) from the placed layout.
[power]
mode = "$power_mode"
workload = "$workload"
sources.VDD = [["M9", 19.180, 19.000], ["M9", 19.180, 25.000], ["M9", 19.180, 31.000], ["M9", 19.980, 19.000], ["M9", 19.980, 25.000], ["M9", 19.980, 31.000], ["M9", 14.180, 19.000], ["M9", 14.180, 25.000], ["M9", 14.180, 31.000], ["M9", 14.980, 19.000], ["M9", 14.980, 25.000], ["M9", 14.980, 31.000], ["M9", 9.180, 19.000], ["M9", 9.180, 25.000], ["M9", 9.180, 31.000], ["M9", 9.980, 19.000], ["M9", 9.980, 25.000], ["M9", 9.980, 31.000], ["M9", 19.180, 119.000], ["M9", 19.180, 125.000], ["M9", 19.180, 131.000], ["M9", 19.980, 119.000], ["M9", 19.980, 125.000], ["M9", 19.980, 131.000], ["M9", 14.180, 119.000], ["M9", 14.180, 125.000], ["M9", 14.180, 131.000], ["M9", 14.980, 119.000], ["M9", 14.980, 125.000], ["M9", 14.980, 131.000], ["M9", 9.180, 119.000], ["M9", 9.180, 125.000], ["M9", 9.180, 131.000], ["M9", 9.980, 119.000], ["M9", 9.980, 125.000], ["M9", 9.980, 131.000], ["M9", 19.180, 219.000], ["M9", 19.180, 225.000], ["M9", 19.180, 231.000], ["M9", 19.980, 219.000], ["M9", 19.980, 225.000], ["M9", 19.980, 231.000], ["M9", 14.180, 219.000], ["M9", 14.180, 225.000], ["M9", 14.180, 231.000], ["M9", 14.980, 219.000], ["M9", 14.980, 225.000], ["M9", 14.980, 231.000], ["M9", 9.180, 219.000], ["M9", 9.180, 225.000], ["M9", 9.180, 231.000], ["M9", 9.980, 219.000], ["M9", 9.980, 225.000], ["M9", 9.980, 231.000], ["M9", 69.180, 69.000], ["M9", 69.180, 75.000], ["M9", 69.180, 81.000], ["M9", 69.980, 69.000], ["M9", 69.980, 75.000], ["M9", 69.980, 81.000], ["M9", 64.180, 69.000], ["M9", 64.180, 75.000], ["M9", 64.180, 81.000], ["M9", 64.980, 69.000], ["M9", 64.980, 75.000], ["M9", 64.980, 81.000], ["M9", 59.180, 69.000], ["M9", 59.180, 75.000], ["M9", 59.180, 81.000], ["M9", 59.980, 69.000], ["M9", 59.980, 75.000], ["M9", 59.980, 81.000], ["M9", 69.180, 169.000], ["M9", 69.180, 175.000], ["M9", 69.180, 181.000], ["M9", 69.980, 169.000], ["M9", 69.980, 175.000], ["M9", 69.980, 181.000], ["M9", 64.180, 169.000], ["M9", 64.180, 175.000], ["M9", 64.180, 181.000], ["M9", 64.980, 169.000], ["M9", 64.980, 175.000], ["M9", 64.980, 181.000], ["M9", 59.180, 169.000], ["M9", 59.180, 175.000], ["M9", 59.180, 181.000], ["M9", 59.980, 169.000], ["M9", 59.980, 175.000], ["M9", 59.980, 181.000], ["M9", 69.180, 269.000], ["M9", 69.180, 275.000], ["M9", 69.180, 281.000], ["M9", 69.980, 269.000], ["M9", 69.980, 275.000], ["M9", 69.980, 281.000], ["M9", 64.180, 269.000], ["M9", 64.180, 275.000], ["M9", 64.180, 281.000], ["M9", 64.980, 269.000], ["M9", 64.980, 275.000], ["M9", 64.980, 281.000], ["M9", 59.180, 269.000], ["M9", 59.180, 275.000], ["M9", 59.180, 281.000], ["M9", 59.980, 269.000], ["M9", 59.980, 275.000], ["M9", 59.980, 281.000], ["M9", 119.180, 19.000], ["M9", 119.180, 25.000], ["M9", 119.180, 31.000], ["M9", 119.980, 19.000], ["M9", 119.980, 25.000], ["M9", 119.980, 31.000], ["M9", 114.180, 19.000], ["M9", 114.180, 25.000], ["M9", 114.180, 31.000], ["M9", 114.980, 19.000], ["M9", 114.980, 25.000], ["M9", 114.980, 31.000], ["M9", 109.180, 19.000], ["M9", 109.180, 25.000], ["M9", 109.180, 31.000], ["M9", 109.980, 19.000], ["M9", 109.980, 25.000], ["M9", 109.980, 31.000], ["M9", 119.180, 119.000], ["M9", 119.180, 125.000], ["M9", 119.180, 131.000], ["M9", 119.980, 119.000], ["M9", 119.980, 125.000], ["M9", 119.980, 131.000], ["M9", 114.180, 119.000], ["M9", 114.180, 125.000], ["M9", 114.180, 131.000], ["M9", 114.980, 119.000], ["M9", 114.980, 125.000], ["M9", 114.980, 131.000], ["M9", 109.180, 119.000], ["M9", 109.180, 125.000], ["M9", 109.180, 131.000], ["M9", 109.980, 119.000], ["M9", 109.980, 125.000], ["M9", 109.980, 131.000], ["M9", 119.180, 219.000], ["M9", 119.180, 225.000], ["M9", 119.180, 231.000], ["M9", 119.980, 219.000], ["M9", 119.980, 225.000], ["M9", 119.980, 231.000], ["M9", 114.180, 219.000], ["M9", 114.180, 225.000], ["M9", 114.180, 231.000], ["M9", 114.980, 219.000], ["M9", 114.980, 225.000], ["M9", 114.980, 231.000], ["M9", 109.180, 219.000], ["M9", 109.180, 225.000], ["M9", 109.180, 231.000], ["M9", 109.980, 219.000], ["M9", 109.980, 225.000], ["M9", 109.980, 231.000], ["M9", 169.180, 69.000], ["M9", 169.180, 75.000], ["M9", 169.180, 81.000], ["M9", 169.980, 69.000], ["M9", 169.980, 75.000], ["M9", 169.980, 81.000], ["M9", 164.180, 69.000], ["M9", 164.180, 75.000], ["M9", 164.180, 81.000], ["M9", 164.980, 69.000], ["M9", 164.980, 75.000], ["M9", 164.980, 81.000], ["M9", 159.180, 69.000], ["M9", 159.180, 75.000], ["M9", 159.180, 81.000], ["M9", 159.980, 69.000], ["M9", 159.980, 75.000], ["M9", 159.980, 81.000], ["M9", 169.180, 169.000], ["M9", 169.180, 175.000], ["M9", 169.180, 181.000], ["M9", 169.980, 169.000], ["M9", 169.980, 175.000], ["M9", 169.980, 181.000], ["M9", 164.180, 169.000], ["M9", 164.180, 175.000], ["M9", 164.180, 181.000], ["M9", 164.980, 169.000], ["M9", 164.980, 175.000], ["M9", 164.980, 181.000], ["M9", 159.180, 169.000], ["M9", 159.180, 175.000], ["M9", 159.180, 181.000], ["M9", 159.980, 169.000], ["M9", 159.980, 175.000], ["M9", 159.980, 181.000], ["M9", 169.180, 269.000], ["M9", 169.180, 275.000], ["M9", 169.180, 281.000], ["M9", 169.980, 269.000], ["M9", 169.980, 275.000], ["M9", 169.980, 281.000], ["M9", 164.180, 269.000], ["M9", 164.180, 275.000], ["M9", 164.180, 281.000], ["M9", 164.980, 269.000], ["M9", 164.980, 275.000], ["M9", 164.980, 281.000], ["M9", 159.180, 269.000], ["M9", 159.180, 275.000], ["M9", 159.180, 281.000], ["M9", 159.980, 269.000], ["M9", 159.980, 275.000], ["M9", 159.980, 281.000], ["M9", 219.180, 19.000], ["M9", 219.180, 25.000], ["M9", 219.180, 31.000], ["M9", 219.980, 19.000], ["M9", 219.980, 25.000], ["M9", 219.980, 31.000], ["M9", 214.180, 19.000], ["M9", 214.180, 25.000], ["M9", 214.180, 31.000], ["M9", 214.980, 19.000], ["M9", 214.980, 25.000], ["M9", 214.980, 31.000], ["M9", 209.180, 19.000], ["M9", 209.180, 25.000], ["M9", 209.180, 31.000], ["M9", 209.980, 19.000], ["M9", 209.980, 25.000], ["M9", 209.980, 31.000], ["M9", 219.180, 119.000], ["M9", 219.180, 125.000], ["M9", 219.180, 131.000], ["M9", 219.980, 119.000], ["M9", 219.980, 125.000], ["M9", 219.980, 131.000], ["M9", 214.180, 119.000], ["M9", 214.180, 125.000], ["M9", 214.180, 131.000], ["M9", 214.980, 119.000], ["M9", 214.980, 125.000], ["M9", 214.980, 131.000], ["M9", 209.180, 119.000], ["M9", 209.180, 125.000], ["M9", 209.180, 131.000], ["M9", 209.980, 119.000], ["M9", 209.980, 125.000], ["M9", 209.980, 131.000], ["M9", 219.180, 219.000], ["M9", 219.180, 225.000], ["M9", 219.180, 231.000], ["M9", 219.980, 219.000], ["M9", 219.980, 225.000], ["M9", 219.980, 231.000], ["M9", 214.180, 219.000], ["M9", 214.180, 225.000], ["M9", 214.180, 231.000], ["M9", 214.980, 219.000], ["M9", 214.980, 225.000], ["M9", 214.980, 231.000], ["M9", 209.180, 219.000], ["M9", 209.180, 225.000], ["M9", 209.180, 231.000], ["M9", 209.980, 219.000], ["M9", 209.980, 225.000], ["M9", 209.980, 231.000], ["M9", 269.180, 69.000], ["M9", 269.180, 75.000], ["M9", 269.180, 81.000], ["M9", 269.980, 69.000], ["M9", 269.980, 75.000], ["M9", 269.980, 81.000], ["M9", 264.180, 69.000], ["M9", 264.180, 75.000], ["M9", 264.180, 81.000], ["M9", 264.980, 69.000], ["M9", 264.980, 75.000], ["M9", 264.980, 81.000], ["M9", 259.180, 69.000], ["M9", 259.180, 75.000], ["M9", 259.180, 81.000], ["M9", 259.980, 69.000], ["M9", 259.980, 75.000], ["M9", 259.980, 81.000], ["M9", 269.180, 169.000], ["M9", 269.180, 175.000], ["M9", 269.180, 181.000], ["M9", 269.980, 169.000], ["M9", 269.980, 175.000], ["M9", 269.980, 181.000], ["M9", 264.180, 169.000], ["M9", 264.180, 175.000], ["M9", 264.180, 181.000], ["M9", 264.980, 169.000], ["M9", 264.980, 175.000], ["M9", 264.980, 181.000], ["M9", 259.180, 169.000], ["M9", 259.180, 175.000], ["M9", 259.180, 181.000], ["M9", 259.980, 169.000], ["M9", 259.980, 175.000], ["M9", 259.980, 181.000], ["M9", 269.180, 269.000], ["M9", 269.180, 275.000], ["M9", 269.180, 281.000], ["M9", 269.980, 269.000], ["M9", 269.980, 275.000], ["M9", 269.980, 281.000], ["M9", 264.180, 269.000], ["M9", 264.180, 275.000], ["M9", 264.180, 281.000], ["M9", 264.980, 269.000], ["M9", 264.980, 275.000], ["M9", 264.980, 281.000], ["M9", 259.180, 269.000], ["M9", 259.180, 275.000], ["M9", 259.180, 281.000], ["M9", 259.980, 269.000], ["M9", 259.980, 275.000], ["M9", 259.980, 281.000], ["M9", 319.180, 19.000], ["M9", 319.180, 25.000], ["M9", 319.180, 31.000], ["M9", 319.980, 19.000], ["M9", 319.980, 25.000], ["M9", 319.980, 31.000], ["M9", 314.180, 19.000], ["M9", 314.180, 25.000], ["M9", 314.180, 31.000], ["M9", 314.980, 19.000], ["M9", 314.980, 25.000], ["M9", 314.980, 31.000], ["M9", 309.180, 19.000], ["M9", 309.180, 25.000], ["M9", 309.180, 31.000], ["M9", 309.980, 19.000], ["M9", 309.980, 25.000], ["M9", 309.980, 31.000], ["M9", 319.180, 119.000], ["M9", 319.180, 125.000], ["M9", 319.180, 131.000], ["M9", 319.980, 119.000], ["M9", 319.980, 125.000], ["M9", 319.980, 131.000], ["M9", 314.180, 119.000], ["M9", 314.180, 125.000], ["M9", 314.180, 131.000], ["M9", 314.980, 119.000], ["M9", 314.980, 125.000], ["M9", 314.980, 131.000], ["M9", 309.180, 119.000], ["M9", 309.180, 125.000], ["M9", 309.180, 131.000], ["M9", 309.980, 119.000], ["M9", 309.980, 125.000], ["M9", 309.980, 131.000], ["M9", 319.180, 219.000], ["M9", 319.180, 225.000], ["M9", 319.180, 231.000], ["M9", 319.980, 219.000], ["M9", 319.980, 225.000], ["M9", 319.980, 231.000], ["M9", 314.180, 219.000], ["M9", 314.180, 225.000], ["M9", 314.180, 231.000], ["M9", 314.980, 219.000], ["M9", 314.980, 225.000], ["M9", 314.980, 231.000], ["M9", 309.180, 219.000], ["M9", 309.180, 225.000], ["M9", 309.180, 231.000], ["M9", 309.980, 219.000], ["M9", 309.980, 225.000], ["M9", 309.980, 231.000], ["M9", 369.180, 69.000], ["M9", 369.180, 75.000], ["M9", 369.180, 81.000], ["M9", 369.980, 69.000], ["M9", 369.980, 75.000], ["M9", 369.980, 81.000], ["M9", 364.180, 69.000], ["M9", 364.180, 75.000], ["M9", 364.180, 81.000], ["M9", 364.980, 69.000], ["M9", 364.980, 75.000], ["M9", 364.980, 81.000], ["M9", 359.180, 69.000], ["M9", 359.180, 75.000], ["M9", 359.180, 81.000], ["M9", 359.980, 69.000], ["M9", 359.980, 75.000], ["M9", 359.980, 81.000], ["M9", 369.180, 169.000], ["M9", 369.180, 175.000], ["M9", 369.180, 181.000], ["M9", 369.980, 169.000], ["M9", 369.980, 175.000], ["M9", 369.980, 181.000], ["M9", 364.180, 169.000], ["M9", 364.180, 175.000], ["M9", 364.180, 181.000], ["M9", 364.980, 169.000], ["M9", 364.980, 175.000], ["M9", 364.980, 181.000], ["M9", 359.180, 169.000], ["M9", 359.180, 175.000], ["M9", 359.180, 181.000], ["M9", 359.980, 169.000], ["M9", 359.980, 175.000], ["M9", 359.980, 181.000], ["M9", 369.180, 269.000], ["M9", 369.180, 275.000], ["M9", 369.180, 281.000], ["M9", 369.980, 269.000], ["M9", 369.980, 275.000], ["M9", 369.980, 281.000], ["M9", 364.180, 269.000], ["M9", 364.180, 275.000], ["M9", 364.180, 281.000], ["M9", 364.980, 269.000], ["M9", 364.980, 275.000], ["M9", 364.980, 281.000], ["M9", 359.180, 269.000], ["M9", 359.180, 275.000], ["M9", 359.180, 281.000], ["M9", 359.980, 269.000], ["M9", 359.980, 275.000], ["M9", 359.980, 281.000], ["M9", 419.180, 19.000], ["M9", 419.180, 25.000], ["M9", 419.180, 31.000], ["M9", 419.980, 19.000], ["M9", 419.980, 25.000], ["M9", 419.980, 31.000], ["M9", 414.180, 19.000], ["M9", 414.180, 25.000], ["M9", 414.180, 31.000], ["M9", 414.980, 19.000], ["M9", 414.980, 25.000], ["M9", 414.980, 31.000], ["M9", 409.180, 19.000], ["M9", 409.180, 25.000], ["M9", 409.180, 31.000], ["M9", 409.980, 19.000], ["M9", 409.980, 25.000], ["M9", 409.980, 31.000], ["M9", 419.180, 119.000], ["M9", 419.180, 125.000], ["M9", 419.180, 131.000], ["M9", 419.980, 119.000], ["M9", 419.980, 125.000], ["M9", 419.980, 131.000], ["M9", 414.180, 119.000], ["M9", 414.180, 125.000], ["M9", 414.180, 131.000], ["M9", 414.980, 119.000], ["M9", 414.980, 125.000], ["M9", 414.980, 131.000], ["M9", 409.180, 119.000], ["M9", 409.180, 125.000], ["M9", 409.180, 131.000], ["M9", 409.980, 119.000], ["M9", 409.980, 125.000], ["M9", 409.980, 131.000], ["M9", 419.180, 219.000], ["M9", 419.180, 225.000], ["M9", 419.180, 231.000], ["M9", 419.980, 219.000], ["M9", 419.980, 225.000], ["M9", 419.980, 231.000], ["M9", 414.180, 219.000], ["M9", 414.180, 225.000], ["M9", 414.180, 231.000], ["M9", 414.980, 219.000], ["M9", 414.980, 225.000], ["M9", 414.980, 231.000], ["M9", 409.180, 219.000], ["M9", 409.180, 225.000], ["M9", 409.180, 231.000], ["M9", 409.980, 219.000], ["M9", 409.980, 225.000], ["M9", 409.980, 231.000], ["M9", 469.180, 69.000], ["M9", 469.180, 75.000], ["M9", 469.180, 81.000], ["M9", 469.980, 69.000], ["M9", 469.980, 75.000], ["M9", 469.980, 81.000], ["M9", 464.180, 69.000], ["M9", 464.180, 75.000], ["M9", 464.180, 81.000], ["M9", 464.980, 69.000], ["M9", 464.980, 75.000], ["M9", 464.980, 81.000], ["M9", 459.180, 69.000], ["M9", 459.180, 75.000], ["M9", 459.180, 81.000], ["M9", 459.980, 69.000], ["M9", 459.980, 75.000], ["M9", 459.980, 81.000], ["M9", 469.180, 169.000], ["M9", 469.180, 175.000], ["M9", 469.180, 181.000], ["M9", 469.980, 169.000], ["M9", 469.980, 175.000], ["M9", 469.980, 181.000], ["M9", 464.180, 169.000], ["M9", 464.180, 175.000], ["M9", 464.180, 181.000], ["M9", 464.980, 169.000], ["M9", 464.980, 175.000], ["M9", 464.980, 181.000], ["M9", 459.180, 169.000], ["M9", 459.180, 175.000], ["M9", 459.180, 181.000], ["M9", 459.980, 169.000], ["M9", 459.980, 175.000], ["M9", 459.980, 181.000], ["M9", 469.180, 269.000], ["M9", 469.180, 275.000], ["M9", 469.180, 281.000], ["M9", 469.980, 269.000], ["M9", 469.980, 275.000], ["M9", 469.980, 281.000], ["M9", 464.180, 269.000], ["M9", 464.180, 275.000], ["M9", 464.180, 281.000], ["M9", 464.980, 269.000], ["M9", 464.980, 275.000], ["M9", 464.980, 281.000], ["M9", 459.180, 269.000], ["M9", 459.180, 275.000], ["M9", 459.180, 281.000], ["M9", 459.980, 269.000], ["M9", 459.980, 275.000], ["M9", 459.980, 281.000], ["M9", 519.180, 19.000], ["M9", 519.180, 25.000], ["M9", 519.180, 31.000], ["M9", 519.980, 19.000], ["M9", 519.980, 25.000], ["M9", 519.980, 31.000], ["M9", 514.180, 19.000], ["M9", 514.180, 25.000], ["M9", 514.180, 31.000], ["M9", 514.980, 19.000], ["M9", 514.980, 25.000], ["M9", 514.980, 31.000], ["M9", 509.180, 19.000], ["M9", 509.180, 25.000], ["M9", 509.180, 31.000], ["M9", 509.980, 19.000], ["M9", 509.980, 25.000], ["M9", 509.980, 31.000], ["M9", 519.180, 119.000], ["M9", 519.180, 125.000], ["M9", 519.180, 131.000], ["M9", 519.980, 119.000], ["M9", 519.980, 125.000], ["M9", 519.980, 131.000], ["M9", 514.180, 119.000], ["M9", 514.180, 125.000], ["M9", 514.180, 131.000], ["M9", 514.980, 119.000], ["M9", 514.980, 125.000], ["M9", 514.980, 131.000], ["M9", 509.180, 119.000], ["M9", 509.180, 125.000], ["M9", 509.180, 131.000], ["M9", 509.980, 119.000], ["M9", 509.980, 125.000], ["M9", 509.980, 131.000], ["M9", 519.180, 219.000], ["M9", 519.180, 225.000], ["M9", 519.180, 231.000], ["M9", 519.980, 219.000], ["M9", 519.980, 225.000], ["M9", 519.980, 231.000], ["M9", 514.180, 219.000], ["M9", 514.180, 225.000], ["M9", 514.180, 231.000], ["M9", 514.980, 219.000], ["M9", 514.980, 225.000], ["M9", 514.980, 231.000], ["M9", 509.180, 219.000], ["M9", 509.180, 225.000], ["M9", 509.180, 231.000], ["M9", 509.980, 219.000], ["M9", 509.980, 225.000], ["M9", 509.980, 231.000], ["M9", 569.180, 69.000], ["M9", 569.180, 75.000], ["M9", 569.180, 81.000], ["M9", 569.980, 69.000], ["M9", 569.980, 75.000], ["M9", 569.980, 81.000], ["M9", 564.180, 69.000], ["M9", 564.180, 75.000], ["M9", 564.180, 81.000], ["M9", 564.980, 69.000], ["M9", 564.980, 75.000], ["M9", 564.980, 81.000], ["M9", 559.180, 69.000], ["M9", 559.180, 75.000], ["M9", 559.180, 81.000], ["M9", 559.980, 69.000], ["M9", 559.980, 75.000], ["M9", 559.980, 81.000], ["M9", 569.180, 169.000], ["M9", 569.180, 175.000], ["M9", 569.180, 181.000], ["M9", 569.980, 169.000], ["M9", 569.980, 175.000], ["M9", 569.980, 181.000], ["M9", 564.180, 169.000], ["M9", 564.180, 175.000], ["M9", 564.180, 181.000], ["M9", 564.980, 169.000], ["M9", 564.980, 175.000], ["M9", 564.980, 181.000], ["M9", 559.180, 169.000], ["M9", 559.180, 175.000], ["M9", 559.180, 181.000], ["M9", 559.980, 169.000], ["M9", 559.980, 175.000], ["M9", 559.980, 181.000], ["M9", 569.180, 269.000], ["M9", 569.180, 275.000], ["M9", 569.180, 281.000], ["M9", 569.980, 269.000], ["M9", 569.980, 275.000], ["M9", 569.980, 281.000], ["M9", 564.180, 269.000], ["M9", 564.180, 275.000], ["M9", 564.180, 281.000], ["M9", 564.980, 269.000], ["M9", 564.980, 275.000], ["M9", 564.980, 281.000], ["M9", 559.180, 269.000], ["M9", 559.180, 275.000], ["M9", 559.180, 281.000], ["M9", 559.980, 269.000], ["M9", 559.980, 275.000], ["M9", 559.980, 281.000], ["M9", 619.180, 19.000], ["M9", 619.180, 25.000], ["M9", 619.180, 31.000], ["M9", 619.980, 19.000], ["M9", 619.980, 25.000], ["M9", 619.980, 31.000], ["M9", 614.180, 19.000], ["M9", 614.180, 25.000], ["M9", 614.180, 31.000], ["M9", 614.980, 19.000], ["M9", 614.980, 25.000], ["M9", 614.980, 31.000], ["M9", 609.180, 19.000], ["M9", 609.180, 25.000], ["M9", 609.180, 31.000], ["M9", 609.980, 19.000], ["M9", 609.980, 25.000], ["M9", 609.980, 31.000], ["M9", 619.180, 119.000], ["M9", 619.180, 125.000], ["M9", 619.180, 131.000], ["M9", 619.980, 119.000], ["M9", 619.980, 125.000], ["M9", 619.980, 131.000], ["M9", 614.180, 119.000], ["M9", 614.180, 125.000], ["M9", 614.180, 131.000], ["M9", 614.980, 119.000], ["M9", 614.980, 125.000], ["M9", 614.980, 131.000], ["M9", 609.180, 119.000], ["M9", 609.180, 125.000], ["M9", 609.180, 131.000], ["M9", 609.980, 119.000], ["M9", 609.980, 125.000], ["M9", 609.980, 131.000], ["M9", 619.180, 219.000], ["M9", 619.180, 225.000], ["M9", 619.180, 231.000], ["M9", 619.980, 219.000], ["M9", 619.980, 225.000], ["M9", 619.980, 231.000], ["M9", 614.180, 219.000], ["M9", 614.180, 225.000], ["M9", 614.180, 231.000], ["M9", 614.980, 219.000], ["M9", 614.980, 225.000], ["M9", 614.980, 231.000], ["M9", 609.180, 219.000], ["M9", 609.180, 225.000], ["M9", 609.180, 231.000], ["M9", 609.980, 219.000], ["M9", 609.980, 225.000], ["M9", 609.980, 231.000], ["M9", 669.180, 69.000], ["M9", 669.180, 75.000], ["M9", 669.180, 81.000], ["M9", 669.980, 69.000], ["M9", 669.980, 75.000], ["M9", 669.980, 81.000], ["M9", 664.180, 69.000], ["M9", 664.180, 75.000], ["M9", 664.180, 81.000], ["M9", 664.980, 69.000], ["M9", 664.980, 75.000], ["M9", 664.980, 81.000], ["M9", 659.180, 69.000], ["M9", 659.180, 75.000], ["M9", 659.180, 81.000], ["M9", 659.980, 69.000], ["M9", 659.980, 75.000], ["M9", 659.980, 81.000], ["M9", 669.180, 169.000], ["M9", 669.180, 175.000], ["M9", 669.180, 181.000], ["M9", 669.980, 169.000], ["M9", 669.980, 175.000], ["M9", 669.980, 181.000], ["M9", 664.180, 169.000], ["M9", 664.180, 175.000], ["M9", 664.180, 181.000], ["M9", 664.980, 169.000], ["M9", 664.980, 175.000], ["M9", 664.980, 181.000], ["M9", 659.180, 169.000], ["M9", 659.180, 175.000], ["M9", 659.180, 181.000], ["M9", 659.980, 169.000], ["M9", 659.980, 175.000], ["M9", 659.980, 181.000], ["M9", 669.180, 269.000], ["M9", 669.180, 275.000], ["M9", 669.180, 281.000], ["M9", 669.980, 269.000], ["M9", 669.980, 275.000], ["M9", 669.980, 281.000], ["M9", 664.180, 269.000], ["M9", 664.180, 275.000], ["M9", 664.180, 281.000], ["M9", 664.980, 269.000], ["M9", 664.980, 275.000], ["M9", 664.980, 281.000], ["M9", 659.180, 269.000], ["M9", 659.180, 275.000], ["M9", 659.180, 281.000], ["M9", 659.980, 269.000], ["M9", 659.980, 275.000], ["M9", 659.980, 281.000]]
sources.VSS = [["M9", 16.680, 69.000], ["M9", 16.680, 75.000], ["M9", 16.680, 81.000], ["M9", 17.480, 69.000], ["M9", 17.480, 75.000], ["M9", 17.480, 81.000], ["M9", 11.680, 69.000], ["M9", 11.680, 75.000], ["M9", 11.680, 81.000], ["M9", 12.480, 69.000], ["M9", 12.480, 75.000], ["M9", 12.480, 81.000], ["M9", 6.680, 69.000], ["M9", 6.680, 75.000], ["M9", 6.680, 81.000], ["M9", 7.480, 69.000], ["M9", 7.480, 75.000], ["M9", 7.480, 81.000], ["M9", 16.680, 169.000], ["M9", 16.680, 175.000], ["M9", 16.680, 181.000], ["M9", 17.480, 169.000], ["M9", 17.480, 175.000], ["M9", 17.480, 181.000], ["M9", 11.680, 169.000], ["M9", 11.680, 175.000], ["M9", 11.680, 181.000], ["M9", 12.480, 169.000], ["M9", 12.480, 175.000], ["M9", 12.480, 181.000], ["M9", 6.680, 169.000], ["M9", 6.680, 175.000], ["M9", 6.680, 181.000], ["M9", 7.480, 169.000], ["M9", 7.480, 175.000], ["M9", 7.480, 181.000], ["M9", 16.680, 269.000], ["M9", 16.680, 275.000], ["M9", 16.680, 281.000], ["M9", 17.480, 269.000], ["M9", 17.480, 275.000], ["M9", 17.480, 281.000], ["M9", 11.680, 269.000], ["M9", 11.680, 275.000], ["M9", 11.680, 281.000], ["M9", 12.480, 269.000], ["M9", 12.480, 275.000], ["M9", 12.480, 281.000], ["M9", 6.680, 269.000], ["M9", 6.680, 275.000], ["M9", 6.680, 281.000], ["M9", 7.480, 269.000], ["M9", 7.480, 275.000], ["M9", 7.480, 281.000], ["M9", 66.680, 19.000], ["M9", 66.680, 25.000], ["M9", 66.680, 31.000], ["M9", 67.480, 19.000], ["M9", 67.480, 25.000], ["M9", 67.480, 31.000], ["M9", 61.680, 19.000], ["M9", 61.680, 25.000], ["M9", 61.680, 31.000], ["M9", 62.480, 19.000], ["M9", 62.480, 25.000], ["M9", 62.480, 31.000], ["M9", 56.680, 19.000], ["M9", 56.680, 25.000], ["M9", 56.680, 31.000], ["M9", 57.480, 19.000], ["M9", 57.480, 25.000], ["M9", 57.480, 31.000], ["M9", 66.680, 119.000], ["M9", 66.680, 125.000], ["M9", 66.680, 131.000], ["M9", 67.480, 119.000], ["M9", 67.480, 125.000], ["M9", 67.480, 131.000], ["M9", 61.680, 119.000], ["M9", 61.680, 125.000], ["M9", 61.680, 131.000], ["M9", 62.480, 119.000], ["M9", 62.480, 125.000], ["M9", 62.480, 131.000], ["M9", 56.680, 119.000], ["M9", 56.680, 125.000], ["M9", 56.680, 131.000], ["M9", 57.480, 119.000], ["M9", 57.480, 125.000], ["M9", 57.480, 131.000], ["M9", 66.680, 219.000], ["M9", 66.680, 225.000], ["M9", 66.680, 231.000], ["M9", 67.480, 219.000], ["M9", 67.480, 225.000], ["M9", 67.480, 231.000], ["M9", 61.680, 219.000], ["M9", 61.680, 225.000], ["M9", 61.680, 231.000], ["M9", 62.480, 219.000], ["M9", 62.480, 225.000], ["M9", 62.480, 231.000], ["M9", 56.680, 219.000], ["M9", 56.680, 225.000], ["M9", 56.680, 231.000], ["M9", 57.480, 219.000], ["M9", 57.480, 225.000], ["M9", 57.480, 231.000], ["M9", 116.680, 69.000], ["M9", 116.680, 75.000], ["M9", 116.680, 81.000], ["M9", 117.480, 69.000], ["M9", 117.480, 75.000], ["M9", 117.480, 81.000], ["M9", 111.680, 69.000], ["M9", 111.680, 75.000], ["M9", 111.680, 81.000], ["M9", 112.480, 69.000], ["M9", 112.480, 75.000], ["M9", 112.480, 81.000], ["M9", 106.680, 69.000], ["M9", 106.680, 75.000], ["M9", 106.680, 81.000], ["M9", 107.480, 69.000], ["M9", 107.480, 75.000], ["M9", 107.480, 81.000], ["M9", 116.680, 169.000], ["M9", 116.680, 175.000], ["M9", 116.680, 181.000], ["M9", 117.480, 169.000], ["M9", 117.480, 175.000], ["M9", 117.480, 181.000], ["M9", 111.680, 169.000], ["M9", 111.680, 175.000], ["M9", 111.680, 181.000], ["M9", 112.480, 169.000], ["M9", 112.480, 175.000], ["M9", 112.480, 181.000], ["M9", 106.680, 169.000], ["M9", 106.680, 175.000], ["M9", 106.680, 181.000], ["M9", 107.480, 169.000], ["M9", 107.480, 175.000], ["M9", 107.480, 181.000], ["M9", 116.680, 269.000], ["M9", 116.680, 275.000], ["M9", 116.680, 281.000], ["M9", 117.480, 269.000], ["M9", 117.480, 275.000], ["M9", 117.480, 281.000], ["M9", 111.680, 269.000], ["M9", 111.680, 275.000], ["M9", 111.680, 281.000], ["M9", 112.480, 269.000], ["M9", 112.480, 275.000], ["M9", 112.480, 281.000], ["M9", 106.680, 269.000], ["M9", 106.680, 275.000], ["M9", 106.680, 281.000], ["M9", 107.480, 269.000], ["M9", 107.480, 275.000], ["M9", 107.480, 281.000], ["M9", 166.680, 19.000], ["M9", 166.680, 25.000], ["M9", 166.680, 31.000], ["M9", 167.480, 19.000], ["M9", 167.480, 25.000], ["M9", 167.480, 31.000], ["M9", 161.680, 19.000], ["M9", 161.680, 25.000], ["M9", 161.680, 31.000], ["M9", 162.480, 19.000], ["M9", 162.480, 25.000], ["M9", 162.480, 31.000], ["M9", 156.680, 19.000], ["M9", 156.680, 25.000], ["M9", 156.680, 31.000], ["M9", 157.480, 19.000], ["M9", 157.480, 25.000], ["M9", 157.480, 31.000], ["M9", 166.680, 119.000], ["M9", 166.680, 125.000], ["M9", 166.680, 131.000], ["M9", 167.480, 119.000], ["M9", 167.480, 125.000], ["M9", 167.480, 131.000], ["M9", 161.680, 119.000], ["M9", 161.680, 125.000], ["M9", 161.680, 131.000], ["M9", 162.480, 119.000], ["M9", 162.480, 125.000], ["M9", 162.480, 131.000], ["M9", 156.680, 119.000], ["M9", 156.680, 125.000], ["M9", 156.680, 131.000], ["M9", 157.480, 119.000], ["M9", 157.480, 125.000], ["M9", 157.480, 131.000], ["M9", 166.680, 219.000], ["M9", 166.680, 225.000], ["M9", 166.680, 231.000], ["M9", 167.480, 219.000], ["M9", 167.480, 225.000], ["M9", 167.480, 231.000], ["M9", 161.680, 219.000], ["M9", 161.680, 225.000], ["M9", 161.680, 231.000], ["M9", 162.480, 219.000], ["M9", 162.480, 225.000], ["M9", 162.480, 231.000], ["M9", 156.680, 219.000], ["M9", 156.680, 225.000], ["M9", 156.680, 231.000], ["M9", 157.480, 219.000], ["M9", 157.480, 225.000], ["M9", 157.480, 231.000], ["M9", 216.680, 69.000], ["M9", 216.680, 75.000], ["M9", 216.680, 81.000], ["M9", 217.480, 69.000], ["M9", 217.480, 75.000], ["M9", 217.480, 81.000], ["M9", 211.680, 69.000], ["M9", 211.680, 75.000], ["M9", 211.680, 81.000], ["M9", 212.480, 69.000], ["M9", 212.480, 75.000], ["M9", 212.480, 81.000], ["M9", 206.680, 69.000], ["M9", 206.680, 75.000], ["M9", 206.680, 81.000], ["M9", 207.480, 69.000], ["M9", 207.480, 75.000], ["M9", 207.480, 81.000], ["M9", 216.680, 169.000], ["M9", 216.680, 175.000], ["M9", 216.680, 181.000], ["M9", 217.480, 169.000], ["M9", 217.480, 175.000], ["M9", 217.480, 181.000], ["M9", 211.680, 169.000], ["M9", 211.680, 175.000], ["M9", 211.680, 181.000], ["M9", 212.480, 169.000], ["M9", 212.480, 175.000], ["M9", 212.480, 181.000], ["M9", 206.680, 169.000], ["M9", 206.680, 175.000], ["M9", 206.680, 181.000], ["M9", 207.480, 169.000], ["M9", 207.480, 175.000], ["M9", 207.480, 181.000], ["M9", 216.680, 269.000], ["M9", 216.680, 275.000], ["M9", 216.680, 281.000], ["M9", 217.480, 269.000], ["M9", 217.480, 275.000], ["M9", 217.480, 281.000], ["M9", 211.680, 269.000], ["M9", 211.680, 275.000], ["M9", 211.680, 281.000], ["M9", 212.480, 269.000], ["M9", 212.480, 275.000], ["M9", 212.480, 281.000], ["M9", 206.680, 269.000], ["M9", 206.680, 275.000], ["M9", 206.680, 281.000], ["M9", 207.480, 269.000], ["M9", 207.480, 275.000], ["M9", 207.480, 281.000], ["M9", 266.680, 19.000], ["M9", 266.680, 25.000], ["M9", 266.680, 31.000], ["M9", 267.480, 19.000], ["M9", 267.480, 25.000], ["M9", 267.480, 31.000], ["M9", 261.680, 19.000], ["M9", 261.680, 25.000], ["M9", 261.680, 31.000], ["M9", 262.480, 19.000], ["M9", 262.480, 25.000], ["M9", 262.480, 31.000], ["M9", 256.680, 19.000], ["M9", 256.680, 25.000], ["M9", 256.680, 31.000], ["M9", 257.480, 19.000], ["M9", 257.480, 25.000], ["M9", 257.480, 31.000], ["M9", 266.680, 119.000], ["M9", 266.680, 125.000], ["M9", 266.680, 131.000], ["M9", 267.480, 119.000], ["M9", 267.480, 125.000], ["M9", 267.480, 131.000], ["M9", 261.680, 119.000], ["M9", 261.680, 125.000], ["M9", 261.680, 131.000], ["M9", 262.480, 119.000], ["M9", 262.480, 125.000], ["M9", 262.480, 131.000], ["M9", 256.680, 119.000], ["M9", 256.680, 125.000], ["M9", 256.680, 131.000], ["M9", 257.480, 119.000], ["M9", 257.480, 125.000], ["M9", 257.480, 131.000], ["M9", 266.680, 219.000], ["M9", 266.680, 225.000], ["M9", 266.680, 231.000], ["M9", 267.480, 219.000], ["M9", 267.480, 225.000], ["M9", 267.480, 231.000], ["M9", 261.680, 219.000], ["M9", 261.680, 225.000], ["M9", 261.680, 231.000], ["M9", 262.480, 219.000], ["M9", 262.480, 225.000], ["M9", 262.480, 231.000], ["M9", 256.680, 219.000], ["M9", 256.680, 225.000], ["M9", 256.680, 231.000], ["M9", 257.480, 219.000], ["M9", 257.480, 225.000], ["M9", 257.480, 231.000], ["M9", 316.680, 69.000], ["M9", 316.680, 75.000], ["M9", 316.680, 81.000], ["M9", 317.480, 69.000], ["M9", 317.480, 75.000], ["M9", 317.480, 81.000], ["M9", 311.680, 69.000], ["M9", 311.680, 75.000], ["M9", 311.680, 81.000], ["M9", 312.480, 69.000], ["M9", 312.480, 75.000], ["M9", 312.480, 81.000], ["M9", 306.680, 69.000], ["M9", 306.680, 75.000], ["M9", 306.680, 81.000], ["M9", 307.480, 69.000], ["M9", 307.480, 75.000], ["M9", 307.480, 81.000], ["M9", 316.680, 169.000], ["M9", 316.680, 175.000], ["M9", 316.680, 181.000], ["M9", 317.480, 169.000], ["M9", 317.480, 175.000], ["M9", 317.480, 181.000], ["M9", 311.680, 169.000], ["M9", 311.680, 175.000], ["M9", 311.680, 181.000], ["M9", 312.480, 169.000], ["M9", 312.480, 175.000], ["M9", 312.480, 181.000], ["M9", 306.680, 169.000], ["M9", 306.680, 175.000], ["M9", 306.680, 181.000], ["M9", 307.480, 169.000], ["M9", 307.480, 175.000], ["M9", 307.480, 181.000], ["M9", 316.680, 269.000], ["M9", 316.680, 275.000], ["M9", 316.680, 281.000], ["M9", 317.480, 269.000], ["M9", 317.480, 275.000], ["M9", 317.480, 281.000], ["M9", 311.680, 269.000], ["M9", 311.680, 275.000], ["M9", 311.680, 281.000], ["M9", 312.480, 269.000], ["M9", 312.480, 275.000], ["M9", 312.480, 281.000], ["M9", 306.680, 269.000], ["M9", 306.680, 275.000], ["M9", 306.680, 281.000], ["M9", 307.480, 269.000], ["M9", 307.480, 275.000], ["M9", 307.480, 281.000], ["M9", 366.680, 19.000], ["M9", 366.680, 25.000], ["M9", 366.680, 31.000], ["M9", 367.480, 19.000], ["M9", 367.480, 25.000], ["M9", 367.480, 31.000], ["M9", 361.680, 19.000], ["M9", 361.680, 25.000], ["M9", 361.680, 31.000], ["M9", 362.480, 19.000], ["M9", 362.480, 25.000], ["M9", 362.480, 31.000], ["M9", 356.680, 19.000], ["M9", 356.680, 25.000], ["M9", 356.680, 31.000], ["M9", 357.480, 19.000], ["M9", 357.480, 25.000], ["M9", 357.480, 31.000], ["M9", 366.680, 119.000], ["M9", 366.680, 125.000], ["M9", 366.680, 131.000], ["M9", 367.480, 119.000], ["M9", 367.480, 125.000], ["M9", 367.480, 131.000], ["M9", 361.680, 119.000], ["M9", 361.680, 125.000], ["M9", 361.680, 131.000], ["M9", 362.480, 119.000], ["M9", 362.480, 125.000], ["M9", 362.480, 131.000], ["M9", 356.680, 119.000], ["M9", 356.680, 125.000], ["M9", 356.680, 131.000], ["M9", 357.480, 119.000], ["M9", 357.480, 125.000], ["M9", 357.480, 131.000], ["M9", 366.680, 219.000], ["M9", 366.680, 225.000], ["M9", 366.680, 231.000], ["M9", 367.480, 219.000], ["M9", 367.480, 225.000], ["M9", 367.480, 231.000], ["M9", 361.680, 219.000], ["M9", 361.680, 225.000], ["M9", 361.680, 231.000], ["M9", 362.480, 219.000], ["M9", 362.480, 225.000], ["M9", 362.480, 231.000], ["M9", 356.680, 219.000], ["M9", 356.680, 225.000], ["M9", 356.680, 231.000], ["M9", 357.480, 219.000], ["M9", 357.480, 225.000], ["M9", 357.480, 231.000], ["M9", 416.680, 69.000], ["M9", 416.680, 75.000], ["M9", 416.680, 81.000], ["M9", 417.480, 69.000], ["M9", 417.480, 75.000], ["M9", 417.480, 81.000], ["M9", 411.680, 69.000], ["M9", 411.680, 75.000], ["M9", 411.680, 81.000], ["M9", 412.480, 69.000], ["M9", 412.480, 75.000], ["M9", 412.480, 81.000], ["M9", 406.680, 69.000], ["M9", 406.680, 75.000], ["M9", 406.680, 81.000], ["M9", 407.480, 69.000], ["M9", 407.480, 75.000], ["M9", 407.480, 81.000], ["M9", 416.680, 169.000], ["M9", 416.680, 175.000], ["M9", 416.680, 181.000], ["M9", 417.480, 169.000], ["M9", 417.480, 175.000], ["M9", 417.480, 181.000], ["M9", 411.680, 169.000], ["M9", 411.680, 175.000], ["M9", 411.680, 181.000], ["M9", 412.480, 169.000], ["M9", 412.480, 175.000], ["M9", 412.480, 181.000], ["M9", 406.680, 169.000], ["M9", 406.680, 175.000], ["M9", 406.680, 181.000], ["M9", 407.480, 169.000], ["M9", 407.480, 175.000], ["M9", 407.480, 181.000], ["M9", 416.680, 269.000], ["M9", 416.680, 275.000], ["M9", 416.680, 281.000], ["M9", 417.480, 269.000], ["M9", 417.480, 275.000], ["M9", 417.480, 281.000], ["M9", 411.680, 269.000], ["M9", 411.680, 275.000], ["M9", 411.680, 281.000], ["M9", 412.480, 269.000], ["M9", 412.480, 275.000], ["M9", 412.480, 281.000], ["M9", 406.680, 269.000], ["M9", 406.680, 275.000], ["M9", 406.680, 281.000], ["M9", 407.480, 269.000], ["M9", 407.480, 275.000], ["M9", 407.480, 281.000], ["M9", 466.680, 19.000], ["M9", 466.680, 25.000], ["M9", 466.680, 31.000], ["M9", 467.480, 19.000], ["M9", 467.480, 25.000], ["M9", 467.480, 31.000], ["M9", 461.680, 19.000], ["M9", 461.680, 25.000], ["M9", 461.680, 31.000], ["M9", 462.480, 19.000], ["M9", 462.480, 25.000], ["M9", 462.480, 31.000], ["M9", 456.680, 19.000], ["M9", 456.680, 25.000], ["M9", 456.680, 31.000], ["M9", 457.480, 19.000], ["M9", 457.480, 25.000], ["M9", 457.480, 31.000], ["M9", 466.680, 119.000], ["M9", 466.680, 125.000], ["M9", 466.680, 131.000], ["M9", 467.480, 119.000], ["M9", 467.480, 125.000], ["M9", 467.480, 131.000], ["M9", 461.680, 119.000], ["M9", 461.680, 125.000], ["M9", 461.680, 131.000], ["M9", 462.480, 119.000], ["M9", 462.480, 125.000], ["M9", 462.480, 131.000], ["M9", 456.680, 119.000], ["M9", 456.680, 125.000], ["M9", 456.680, 131.000], ["M9", 457.480, 119.000], ["M9", 457.480, 125.000], ["M9", 457.480, 131.000], ["M9", 466.680, 219.000], ["M9", 466.680, 225.000], ["M9", 466.680, 231.000], ["M9", 467.480, 219.000], ["M9", 467.480, 225.000], ["M9", 467.480, 231.000], ["M9", 461.680, 219.000], ["M9", 461.680, 225.000], ["M9", 461.680, 231.000], ["M9", 462.480, 219.000], ["M9", 462.480, 225.000], ["M9", 462.480, 231.000], ["M9", 456.680, 219.000], ["M9", 456.680, 225.000], ["M9", 456.680, 231.000], ["M9", 457.480, 219.000], ["M9", 457.480, 225.000], ["M9", 457.480, 231.000], ["M9", 516.680, 69.000], ["M9", 516.680, 75.000], ["M9", 516.680, 81.000], ["M9", 517.480, 69.000], ["M9", 517.480, 75.000], ["M9", 517.480, 81.000], ["M9", 511.680, 69.000], ["M9", 511.680, 75.000], ["M9", 511.680, 81.000], ["M9", 512.480, 69.000], ["M9", 512.480, 75.000], ["M9", 512.480, 81.000], ["M9", 506.680, 69.000], ["M9", 506.680, 75.000], ["M9", 506.680, 81.000], ["M9", 507.480, 69.000], ["M9", 507.480, 75.000], ["M9", 507.480, 81.000], ["M9", 516.680, 169.000], ["M9", 516.680, 175.000], ["M9", 516.680, 181.000], ["M9", 517.480, 169.000], ["M9", 517.480, 175.000], ["M9", 517.480, 181.000], ["M9", 511.680, 169.000], ["M9", 511.680, 175.000], ["M9", 511.680, 181.000], ["M9", 512.480, 169.000], ["M9", 512.480, 175.000], ["M9", 512.480, 181.000], ["M9", 506.680, 169.000], ["M9", 506.680, 175.000], ["M9", 506.680, 181.000], ["M9", 507.480, 169.000], ["M9", 507.480, 175.000], ["M9", 507.480, 181.000], ["M9", 516.680, 269.000], ["M9", 516.680, 275.000], ["M9", 516.680, 281.000], ["M9", 517.480, 269.000], ["M9", 517.480, 275.000], ["M9", 517.480, 281.000], ["M9", 511.680, 269.000], ["M9", 511.680, 275.000], ["M9", 511.680, 281.000], ["M9", 512.480, 269.000], ["M9", 512.480, 275.000], ["M9", 512.480, 281.000], ["M9", 506.680, 269.000], ["M9", 506.680, 275.000], ["M9", 506.680, 281.000], ["M9", 507.480, 269.000], ["M9", 507.480, 275.000], ["M9", 507.480, 281.000], ["M9", 566.680, 19.000], ["M9", 566.680, 25.000], ["M9", 566.680, 31.000], ["M9", 567.480, 19.000], ["M9", 567.480, 25.000], ["M9", 567.480, 31.000], ["M9", 561.680, 19.000], ["M9", 561.680, 25.000], ["M9", 561.680, 31.000], ["M9", 562.480, 19.000], ["M9", 562.480, 25.000], ["M9", 562.480, 31.000], ["M9", 556.680, 19.000], ["M9", 556.680, 25.000], ["M9", 556.680, 31.000], ["M9", 557.480, 19.000], ["M9", 557.480, 25.000], ["M9", 557.480, 31.000], ["M9", 566.680, 119.000], ["M9", 566.680, 125.000], ["M9", 566.680, 131.000], ["M9", 567.480, 119.000], ["M9", 567.480, 125.000], ["M9", 567.480, 131.000], ["M9", 561.680, 119.000], ["M9", 561.680, 125.000], ["M9", 561.680, 131.000], ["M9", 562.480, 119.000], ["M9", 562.480, 125.000], ["M9", 562.480, 131.000], ["M9", 556.680, 119.000], ["M9", 556.680, 125.000], ["M9", 556.680, 131.000], ["M9", 557.480, 119.000], ["M9", 557.480, 125.000], ["M9", 557.480, 131.000], ["M9", 566.680, 219.000], ["M9", 566.680, 225.000], ["M9", 566.680, 231.000], ["M9", 567.480, 219.000], ["M9", 567.480, 225.000], ["M9", 567.480, 231.000], ["M9", 561.680, 219.000], ["M9", 561.680, 225.000], ["M9", 561.680, 231.000], ["M9", 562.480, 219.000], ["M9", 562.480, 225.000], ["M9", 562.480, 231.000], ["M9", 556.680, 219.000], ["M9", 556.680, 225.000], ["M9", 556.680, 231.000], ["M9", 557.480, 219.000], ["M9", 557.480, 225.000], ["M9", 557.480, 231.000], ["M9", 616.680, 69.000], ["M9", 616.680, 75.000], ["M9", 616.680, 81.000], ["M9", 617.480, 69.000], ["M9", 617.480, 75.000], ["M9", 617.480, 81.000], ["M9", 611.680, 69.000], ["M9", 611.680, 75.000], ["M9", 611.680, 81.000], ["M9", 612.480, 69.000], ["M9", 612.480, 75.000], ["M9", 612.480, 81.000], ["M9", 606.680, 69.000], ["M9", 606.680, 75.000], ["M9", 606.680, 81.000], ["M9", 607.480, 69.000], ["M9", 607.480, 75.000], ["M9", 607.480, 81.000], ["M9", 616.680, 169.000], ["M9", 616.680, 175.000], ["M9", 616.680, 181.000], ["M9", 617.480, 169.000], ["M9", 617.480, 175.000], ["M9", 617.480, 181.000], ["M9", 611.680, 169.000], ["M9", 611.680, 175.000], ["M9", 611.680, 181.000], ["M9", 612.480, 169.000], ["M9", 612.480, 175.000], ["M9", 612.480, 181.000], ["M9", 606.680, 169.000], ["M9", 606.680, 175.000], ["M9", 606.680, 181.000], ["M9", 607.480, 169.000], ["M9", 607.480, 175.000], ["M9", 607.480, 181.000], ["M9", 616.680, 269.000], ["M9", 616.680, 275.000], ["M9", 616.680, 281.000], ["M9", 617.480, 269.000], ["M9", 617.480, 275.000], ["M9", 617.480, 281.000], ["M9", 611.680, 269.000], ["M9", 611.680, 275.000], ["M9", 611.680, 281.000], ["M9", 612.480, 269.000], ["M9", 612.480, 275.000], ["M9", 612.480, 281.000], ["M9", 606.680, 269.000], ["M9", 606.680, 275.000], ["M9", 606.680, 281.000], ["M9", 607.480, 269.000], ["M9", 607.480, 275.000], ["M9", 607.480, 281.000], ["M9", 666.680, 19.000], ["M9", 666.680, 25.000], ["M9", 666.680, 31.000], ["M9", 667.480, 19.000], ["M9", 667.480, 25.000], ["M9", 667.480, 31.000], ["M9", 661.680, 19.000], ["M9", 661.680, 25.000], ["M9", 661.680, 31.000], ["M9", 662.480, 19.000], ["M9", 662.480, 25.000], ["M9", 662.480, 31.000], ["M9", 656.680, 19.000], ["M9", 656.680, 25.000], ["M9", 656.680, 31.000], ["M9", 657.480, 19.000], ["M9", 657.480, 25.000], ["M9", 657.480, 31.000], ["M9", 666.680, 119.000], ["M9", 666.680, 125.000], ["M9", 666.680, 131.000], ["M9", 667.480, 119.000], ["M9", 667.480, 125.000], ["M9", 667.480, 131.000], ["M9", 661.680, 119.000], ["M9", 661.680, 125.000], ["M9", 661.680, 131.000], ["M9", 662.480, 119.000], ["M9", 662.480, 125.000], ["M9", 662.480, 131.000], ["M9", 656.680, 119.000], ["M9", 656.680, 125.000], ["M9", 656.680, 131.000], ["M9", 657.480, 119.000], ["M9", 657.480, 125.000], ["M9", 657.480, 131.000], ["M9", 666.680, 219.000], ["M9", 666.680, 225.000], ["M9", 666.680, 231.000], ["M9", 667.480, 219.000], ["M9", 667.480, 225.000], ["M9", 667.480, 231.000], ["M9", 661.680, 219.000], ["M9", 661.680, 225.000], ["M9", 661.680, 231.000], ["M9", 662.480, 219.000], ["M9", 662.480, 225.000], ["M9", 662.480, 231.000], ["M9", 656.680, 219.000], ["M9", 656.680, 225.000], ["M9", 656.680, 231.000], ["M9", 657.480, 219.000], ["M9", 657.480, 225.000], ["M9", 657.480, 231.000]]
