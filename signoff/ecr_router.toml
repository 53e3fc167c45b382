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
sources.VDD = [["M9", 13.500, 19.000], ["M9", 13.500, 25.000], ["M9", 13.500, 31.000], ["M9", 17.500, 19.000], ["M9", 17.500, 25.000], ["M9", 17.500, 31.000], ["M9", 13.500, 119.000], ["M9", 13.500, 125.000], ["M9", 13.500, 131.000], ["M9", 17.500, 119.000], ["M9", 17.500, 125.000], ["M9", 17.500, 131.000], ["M9", 13.500, 219.000], ["M9", 13.500, 225.000], ["M9", 13.500, 231.000], ["M9", 17.500, 219.000], ["M9", 17.500, 225.000], ["M9", 17.500, 231.000], ["M9", 63.500, 69.000], ["M9", 63.500, 75.000], ["M9", 63.500, 81.000], ["M9", 67.500, 69.000], ["M9", 67.500, 75.000], ["M9", 67.500, 81.000], ["M9", 63.500, 169.000], ["M9", 63.500, 175.000], ["M9", 63.500, 181.000], ["M9", 67.500, 169.000], ["M9", 67.500, 175.000], ["M9", 67.500, 181.000], ["M9", 63.500, 269.000], ["M9", 63.500, 275.000], ["M9", 63.500, 281.000], ["M9", 67.500, 269.000], ["M9", 67.500, 275.000], ["M9", 67.500, 281.000], ["M9", 113.500, 19.000], ["M9", 113.500, 25.000], ["M9", 113.500, 31.000], ["M9", 117.500, 19.000], ["M9", 117.500, 25.000], ["M9", 117.500, 31.000], ["M9", 113.500, 119.000], ["M9", 113.500, 125.000], ["M9", 113.500, 131.000], ["M9", 117.500, 119.000], ["M9", 117.500, 125.000], ["M9", 117.500, 131.000], ["M9", 113.500, 219.000], ["M9", 113.500, 225.000], ["M9", 113.500, 231.000], ["M9", 117.500, 219.000], ["M9", 117.500, 225.000], ["M9", 117.500, 231.000], ["M9", 163.500, 69.000], ["M9", 163.500, 75.000], ["M9", 163.500, 81.000], ["M9", 167.500, 69.000], ["M9", 167.500, 75.000], ["M9", 167.500, 81.000], ["M9", 163.500, 169.000], ["M9", 163.500, 175.000], ["M9", 163.500, 181.000], ["M9", 167.500, 169.000], ["M9", 167.500, 175.000], ["M9", 167.500, 181.000], ["M9", 163.500, 269.000], ["M9", 163.500, 275.000], ["M9", 163.500, 281.000], ["M9", 167.500, 269.000], ["M9", 167.500, 275.000], ["M9", 167.500, 281.000], ["M9", 213.500, 19.000], ["M9", 213.500, 25.000], ["M9", 213.500, 31.000], ["M9", 217.500, 19.000], ["M9", 217.500, 25.000], ["M9", 217.500, 31.000], ["M9", 213.500, 119.000], ["M9", 213.500, 125.000], ["M9", 213.500, 131.000], ["M9", 217.500, 119.000], ["M9", 217.500, 125.000], ["M9", 217.500, 131.000], ["M9", 213.500, 219.000], ["M9", 213.500, 225.000], ["M9", 213.500, 231.000], ["M9", 217.500, 219.000], ["M9", 217.500, 225.000], ["M9", 217.500, 231.000], ["M9", 263.500, 69.000], ["M9", 263.500, 75.000], ["M9", 263.500, 81.000], ["M9", 267.500, 69.000], ["M9", 267.500, 75.000], ["M9", 267.500, 81.000], ["M9", 263.500, 169.000], ["M9", 263.500, 175.000], ["M9", 263.500, 181.000], ["M9", 267.500, 169.000], ["M9", 267.500, 175.000], ["M9", 267.500, 181.000], ["M9", 263.500, 269.000], ["M9", 263.500, 275.000], ["M9", 263.500, 281.000], ["M9", 267.500, 269.000], ["M9", 267.500, 275.000], ["M9", 267.500, 281.000], ["M9", 313.500, 19.000], ["M9", 313.500, 25.000], ["M9", 313.500, 31.000], ["M9", 317.500, 19.000], ["M9", 317.500, 25.000], ["M9", 317.500, 31.000], ["M9", 313.500, 119.000], ["M9", 313.500, 125.000], ["M9", 313.500, 131.000], ["M9", 317.500, 119.000], ["M9", 317.500, 125.000], ["M9", 317.500, 131.000], ["M9", 313.500, 219.000], ["M9", 313.500, 225.000], ["M9", 313.500, 231.000], ["M9", 317.500, 219.000], ["M9", 317.500, 225.000], ["M9", 317.500, 231.000], ["M9", 363.500, 69.000], ["M9", 363.500, 75.000], ["M9", 363.500, 81.000], ["M9", 367.500, 69.000], ["M9", 367.500, 75.000], ["M9", 367.500, 81.000], ["M9", 363.500, 169.000], ["M9", 363.500, 175.000], ["M9", 363.500, 181.000], ["M9", 367.500, 169.000], ["M9", 367.500, 175.000], ["M9", 367.500, 181.000], ["M9", 363.500, 269.000], ["M9", 363.500, 275.000], ["M9", 363.500, 281.000], ["M9", 367.500, 269.000], ["M9", 367.500, 275.000], ["M9", 367.500, 281.000], ["M9", 413.500, 19.000], ["M9", 413.500, 25.000], ["M9", 413.500, 31.000], ["M9", 417.500, 19.000], ["M9", 417.500, 25.000], ["M9", 417.500, 31.000], ["M9", 413.500, 119.000], ["M9", 413.500, 125.000], ["M9", 413.500, 131.000], ["M9", 417.500, 119.000], ["M9", 417.500, 125.000], ["M9", 417.500, 131.000], ["M9", 413.500, 219.000], ["M9", 413.500, 225.000], ["M9", 413.500, 231.000], ["M9", 417.500, 219.000], ["M9", 417.500, 225.000], ["M9", 417.500, 231.000], ["M9", 463.500, 69.000], ["M9", 463.500, 75.000], ["M9", 463.500, 81.000], ["M9", 467.500, 69.000], ["M9", 467.500, 75.000], ["M9", 467.500, 81.000], ["M9", 463.500, 169.000], ["M9", 463.500, 175.000], ["M9", 463.500, 181.000], ["M9", 467.500, 169.000], ["M9", 467.500, 175.000], ["M9", 467.500, 181.000], ["M9", 463.500, 269.000], ["M9", 463.500, 275.000], ["M9", 463.500, 281.000], ["M9", 467.500, 269.000], ["M9", 467.500, 275.000], ["M9", 467.500, 281.000], ["M9", 513.500, 19.000], ["M9", 513.500, 25.000], ["M9", 513.500, 31.000], ["M9", 517.500, 19.000], ["M9", 517.500, 25.000], ["M9", 517.500, 31.000], ["M9", 513.500, 119.000], ["M9", 513.500, 125.000], ["M9", 513.500, 131.000], ["M9", 517.500, 119.000], ["M9", 517.500, 125.000], ["M9", 517.500, 131.000], ["M9", 513.500, 219.000], ["M9", 513.500, 225.000], ["M9", 513.500, 231.000], ["M9", 517.500, 219.000], ["M9", 517.500, 225.000], ["M9", 517.500, 231.000], ["M9", 563.500, 69.000], ["M9", 563.500, 75.000], ["M9", 563.500, 81.000], ["M9", 567.500, 69.000], ["M9", 567.500, 75.000], ["M9", 567.500, 81.000], ["M9", 563.500, 169.000], ["M9", 563.500, 175.000], ["M9", 563.500, 181.000], ["M9", 567.500, 169.000], ["M9", 567.500, 175.000], ["M9", 567.500, 181.000], ["M9", 563.500, 269.000], ["M9", 563.500, 275.000], ["M9", 563.500, 281.000], ["M9", 567.500, 269.000], ["M9", 567.500, 275.000], ["M9", 567.500, 281.000], ["M9", 613.500, 19.000], ["M9", 613.500, 25.000], ["M9", 613.500, 31.000], ["M9", 617.500, 19.000], ["M9", 617.500, 25.000], ["M9", 617.500, 31.000], ["M9", 613.500, 119.000], ["M9", 613.500, 125.000], ["M9", 613.500, 131.000], ["M9", 617.500, 119.000], ["M9", 617.500, 125.000], ["M9", 617.500, 131.000], ["M9", 613.500, 219.000], ["M9", 613.500, 225.000], ["M9", 613.500, 231.000], ["M9", 617.500, 219.000], ["M9", 617.500, 225.000], ["M9", 617.500, 231.000], ["M9", 663.500, 69.000], ["M9", 663.500, 75.000], ["M9", 663.500, 81.000], ["M9", 667.500, 69.000], ["M9", 667.500, 75.000], ["M9", 667.500, 81.000], ["M9", 663.500, 169.000], ["M9", 663.500, 175.000], ["M9", 663.500, 181.000], ["M9", 667.500, 169.000], ["M9", 667.500, 175.000], ["M9", 667.500, 181.000], ["M9", 663.500, 269.000], ["M9", 663.500, 275.000], ["M9", 663.500, 281.000], ["M9", 667.500, 269.000], ["M9", 667.500, 275.000], ["M9", 667.500, 281.000]]
sources.VSS = [["M9", 3.500, 69.000], ["M9", 3.500, 75.000], ["M9", 3.500, 81.000], ["M9", 7.500, 69.000], ["M9", 7.500, 75.000], ["M9", 7.500, 81.000], ["M9", 3.500, 169.000], ["M9", 3.500, 175.000], ["M9", 3.500, 181.000], ["M9", 7.500, 169.000], ["M9", 7.500, 175.000], ["M9", 7.500, 181.000], ["M9", 3.500, 269.000], ["M9", 3.500, 275.000], ["M9", 3.500, 281.000], ["M9", 7.500, 269.000], ["M9", 7.500, 275.000], ["M9", 7.500, 281.000], ["M9", 53.500, 19.000], ["M9", 53.500, 25.000], ["M9", 53.500, 31.000], ["M9", 57.500, 19.000], ["M9", 57.500, 25.000], ["M9", 57.500, 31.000], ["M9", 53.500, 119.000], ["M9", 53.500, 125.000], ["M9", 53.500, 131.000], ["M9", 57.500, 119.000], ["M9", 57.500, 125.000], ["M9", 57.500, 131.000], ["M9", 53.500, 219.000], ["M9", 53.500, 225.000], ["M9", 53.500, 231.000], ["M9", 57.500, 219.000], ["M9", 57.500, 225.000], ["M9", 57.500, 231.000], ["M9", 103.500, 69.000], ["M9", 103.500, 75.000], ["M9", 103.500, 81.000], ["M9", 107.500, 69.000], ["M9", 107.500, 75.000], ["M9", 107.500, 81.000], ["M9", 103.500, 169.000], ["M9", 103.500, 175.000], ["M9", 103.500, 181.000], ["M9", 107.500, 169.000], ["M9", 107.500, 175.000], ["M9", 107.500, 181.000], ["M9", 103.500, 269.000], ["M9", 103.500, 275.000], ["M9", 103.500, 281.000], ["M9", 107.500, 269.000], ["M9", 107.500, 275.000], ["M9", 107.500, 281.000], ["M9", 153.500, 19.000], ["M9", 153.500, 25.000], ["M9", 153.500, 31.000], ["M9", 157.500, 19.000], ["M9", 157.500, 25.000], ["M9", 157.500, 31.000], ["M9", 153.500, 119.000], ["M9", 153.500, 125.000], ["M9", 153.500, 131.000], ["M9", 157.500, 119.000], ["M9", 157.500, 125.000], ["M9", 157.500, 131.000], ["M9", 153.500, 219.000], ["M9", 153.500, 225.000], ["M9", 153.500, 231.000], ["M9", 157.500, 219.000], ["M9", 157.500, 225.000], ["M9", 157.500, 231.000], ["M9", 203.500, 69.000], ["M9", 203.500, 75.000], ["M9", 203.500, 81.000], ["M9", 207.500, 69.000], ["M9", 207.500, 75.000], ["M9", 207.500, 81.000], ["M9", 203.500, 169.000], ["M9", 203.500, 175.000], ["M9", 203.500, 181.000], ["M9", 207.500, 169.000], ["M9", 207.500, 175.000], ["M9", 207.500, 181.000], ["M9", 203.500, 269.000], ["M9", 203.500, 275.000], ["M9", 203.500, 281.000], ["M9", 207.500, 269.000], ["M9", 207.500, 275.000], ["M9", 207.500, 281.000], ["M9", 253.500, 19.000], ["M9", 253.500, 25.000], ["M9", 253.500, 31.000], ["M9", 257.500, 19.000], ["M9", 257.500, 25.000], ["M9", 257.500, 31.000], ["M9", 253.500, 119.000], ["M9", 253.500, 125.000], ["M9", 253.500, 131.000], ["M9", 257.500, 119.000], ["M9", 257.500, 125.000], ["M9", 257.500, 131.000], ["M9", 253.500, 219.000], ["M9", 253.500, 225.000], ["M9", 253.500, 231.000], ["M9", 257.500, 219.000], ["M9", 257.500, 225.000], ["M9", 257.500, 231.000], ["M9", 303.500, 69.000], ["M9", 303.500, 75.000], ["M9", 303.500, 81.000], ["M9", 307.500, 69.000], ["M9", 307.500, 75.000], ["M9", 307.500, 81.000], ["M9", 303.500, 169.000], ["M9", 303.500, 175.000], ["M9", 303.500, 181.000], ["M9", 307.500, 169.000], ["M9", 307.500, 175.000], ["M9", 307.500, 181.000], ["M9", 303.500, 269.000], ["M9", 303.500, 275.000], ["M9", 303.500, 281.000], ["M9", 307.500, 269.000], ["M9", 307.500, 275.000], ["M9", 307.500, 281.000], ["M9", 353.500, 19.000], ["M9", 353.500, 25.000], ["M9", 353.500, 31.000], ["M9", 357.500, 19.000], ["M9", 357.500, 25.000], ["M9", 357.500, 31.000], ["M9", 353.500, 119.000], ["M9", 353.500, 125.000], ["M9", 353.500, 131.000], ["M9", 357.500, 119.000], ["M9", 357.500, 125.000], ["M9", 357.500, 131.000], ["M9", 353.500, 219.000], ["M9", 353.500, 225.000], ["M9", 353.500, 231.000], ["M9", 357.500, 219.000], ["M9", 357.500, 225.000], ["M9", 357.500, 231.000], ["M9", 403.500, 69.000], ["M9", 403.500, 75.000], ["M9", 403.500, 81.000], ["M9", 407.500, 69.000], ["M9", 407.500, 75.000], ["M9", 407.500, 81.000], ["M9", 403.500, 169.000], ["M9", 403.500, 175.000], ["M9", 403.500, 181.000], ["M9", 407.500, 169.000], ["M9", 407.500, 175.000], ["M9", 407.500, 181.000], ["M9", 403.500, 269.000], ["M9", 403.500, 275.000], ["M9", 403.500, 281.000], ["M9", 407.500, 269.000], ["M9", 407.500, 275.000], ["M9", 407.500, 281.000], ["M9", 453.500, 19.000], ["M9", 453.500, 25.000], ["M9", 453.500, 31.000], ["M9", 457.500, 19.000], ["M9", 457.500, 25.000], ["M9", 457.500, 31.000], ["M9", 453.500, 119.000], ["M9", 453.500, 125.000], ["M9", 453.500, 131.000], ["M9", 457.500, 119.000], ["M9", 457.500, 125.000], ["M9", 457.500, 131.000], ["M9", 453.500, 219.000], ["M9", 453.500, 225.000], ["M9", 453.500, 231.000], ["M9", 457.500, 219.000], ["M9", 457.500, 225.000], ["M9", 457.500, 231.000], ["M9", 503.500, 69.000], ["M9", 503.500, 75.000], ["M9", 503.500, 81.000], ["M9", 507.500, 69.000], ["M9", 507.500, 75.000], ["M9", 507.500, 81.000], ["M9", 503.500, 169.000], ["M9", 503.500, 175.000], ["M9", 503.500, 181.000], ["M9", 507.500, 169.000], ["M9", 507.500, 175.000], ["M9", 507.500, 181.000], ["M9", 503.500, 269.000], ["M9", 503.500, 275.000], ["M9", 503.500, 281.000], ["M9", 507.500, 269.000], ["M9", 507.500, 275.000], ["M9", 507.500, 281.000], ["M9", 553.500, 19.000], ["M9", 553.500, 25.000], ["M9", 553.500, 31.000], ["M9", 557.500, 19.000], ["M9", 557.500, 25.000], ["M9", 557.500, 31.000], ["M9", 553.500, 119.000], ["M9", 553.500, 125.000], ["M9", 553.500, 131.000], ["M9", 557.500, 119.000], ["M9", 557.500, 125.000], ["M9", 557.500, 131.000], ["M9", 553.500, 219.000], ["M9", 553.500, 225.000], ["M9", 553.500, 231.000], ["M9", 557.500, 219.000], ["M9", 557.500, 225.000], ["M9", 557.500, 231.000], ["M9", 603.500, 69.000], ["M9", 603.500, 75.000], ["M9", 603.500, 81.000], ["M9", 607.500, 69.000], ["M9", 607.500, 75.000], ["M9", 607.500, 81.000], ["M9", 603.500, 169.000], ["M9", 603.500, 175.000], ["M9", 603.500, 181.000], ["M9", 607.500, 169.000], ["M9", 607.500, 175.000], ["M9", 607.500, 181.000], ["M9", 603.500, 269.000], ["M9", 603.500, 275.000], ["M9", 603.500, 281.000], ["M9", 607.500, 269.000], ["M9", 607.500, 275.000], ["M9", 607.500, 281.000], ["M9", 653.500, 19.000], ["M9", 653.500, 25.000], ["M9", 653.500, 31.000], ["M9", 657.500, 19.000], ["M9", 657.500, 25.000], ["M9", 657.500, 31.000], ["M9", 653.500, 119.000], ["M9", 653.500, 125.000], ["M9", 653.500, 131.000], ["M9", 657.500, 119.000], ["M9", 657.500, 125.000], ["M9", 657.500, 131.000], ["M9", 653.500, 219.000], ["M9", 653.500, 225.000], ["M9", 653.500, 231.000], ["M9", 657.500, 219.000], ["M9", 657.500, 225.000], ["M9", 657.500, 231.000]]
