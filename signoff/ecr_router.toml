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
sources.VDD = [["M9", 19.880, 19.000], ["M9", 19.880, 25.000], ["M9", 19.880, 31.000], ["M9", 20.680, 19.000], ["M9", 20.680, 25.000], ["M9", 20.680, 31.000], ["M9", 14.680, 19.000], ["M9", 14.680, 25.000], ["M9", 14.680, 31.000], ["M9", 15.480, 19.000], ["M9", 15.480, 25.000], ["M9", 15.480, 31.000], ["M9", 9.480, 19.000], ["M9", 9.480, 25.000], ["M9", 9.480, 31.000], ["M9", 10.280, 19.000], ["M9", 10.280, 25.000], ["M9", 10.280, 31.000], ["M9", 19.880, 119.000], ["M9", 19.880, 125.000], ["M9", 19.880, 131.000], ["M9", 20.680, 119.000], ["M9", 20.680, 125.000], ["M9", 20.680, 131.000], ["M9", 14.680, 119.000], ["M9", 14.680, 125.000], ["M9", 14.680, 131.000], ["M9", 15.480, 119.000], ["M9", 15.480, 125.000], ["M9", 15.480, 131.000], ["M9", 9.480, 119.000], ["M9", 9.480, 125.000], ["M9", 9.480, 131.000], ["M9", 10.280, 119.000], ["M9", 10.280, 125.000], ["M9", 10.280, 131.000], ["M9", 19.880, 219.000], ["M9", 19.880, 225.000], ["M9", 19.880, 231.000], ["M9", 20.680, 219.000], ["M9", 20.680, 225.000], ["M9", 20.680, 231.000], ["M9", 14.680, 219.000], ["M9", 14.680, 225.000], ["M9", 14.680, 231.000], ["M9", 15.480, 219.000], ["M9", 15.480, 225.000], ["M9", 15.480, 231.000], ["M9", 9.480, 219.000], ["M9", 9.480, 225.000], ["M9", 9.480, 231.000], ["M9", 10.280, 219.000], ["M9", 10.280, 225.000], ["M9", 10.280, 231.000], ["M9", 66.680, 69.000], ["M9", 66.680, 75.000], ["M9", 66.680, 81.000], ["M9", 67.480, 69.000], ["M9", 67.480, 75.000], ["M9", 67.480, 81.000], ["M9", 61.480, 69.000], ["M9", 61.480, 75.000], ["M9", 61.480, 81.000], ["M9", 62.280, 69.000], ["M9", 62.280, 75.000], ["M9", 62.280, 81.000], ["M9", 56.280, 69.000], ["M9", 56.280, 75.000], ["M9", 56.280, 81.000], ["M9", 57.080, 69.000], ["M9", 57.080, 75.000], ["M9", 57.080, 81.000], ["M9", 66.680, 169.000], ["M9", 66.680, 175.000], ["M9", 66.680, 181.000], ["M9", 67.480, 169.000], ["M9", 67.480, 175.000], ["M9", 67.480, 181.000], ["M9", 61.480, 169.000], ["M9", 61.480, 175.000], ["M9", 61.480, 181.000], ["M9", 62.280, 169.000], ["M9", 62.280, 175.000], ["M9", 62.280, 181.000], ["M9", 56.280, 169.000], ["M9", 56.280, 175.000], ["M9", 56.280, 181.000], ["M9", 57.080, 169.000], ["M9", 57.080, 175.000], ["M9", 57.080, 181.000], ["M9", 66.680, 269.000], ["M9", 66.680, 275.000], ["M9", 66.680, 281.000], ["M9", 67.480, 269.000], ["M9", 67.480, 275.000], ["M9", 67.480, 281.000], ["M9", 61.480, 269.000], ["M9", 61.480, 275.000], ["M9", 61.480, 281.000], ["M9", 62.280, 269.000], ["M9", 62.280, 275.000], ["M9", 62.280, 281.000], ["M9", 56.280, 269.000], ["M9", 56.280, 275.000], ["M9", 56.280, 281.000], ["M9", 57.080, 269.000], ["M9", 57.080, 275.000], ["M9", 57.080, 281.000], ["M9", 118.680, 19.000], ["M9", 118.680, 25.000], ["M9", 118.680, 31.000], ["M9", 119.480, 19.000], ["M9", 119.480, 25.000], ["M9", 119.480, 31.000], ["M9", 113.480, 19.000], ["M9", 113.480, 25.000], ["M9", 113.480, 31.000], ["M9", 114.280, 19.000], ["M9", 114.280, 25.000], ["M9", 114.280, 31.000], ["M9", 108.280, 19.000], ["M9", 108.280, 25.000], ["M9", 108.280, 31.000], ["M9", 109.080, 19.000], ["M9", 109.080, 25.000], ["M9", 109.080, 31.000], ["M9", 118.680, 119.000], ["M9", 118.680, 125.000], ["M9", 118.680, 131.000], ["M9", 119.480, 119.000], ["M9", 119.480, 125.000], ["M9", 119.480, 131.000], ["M9", 113.480, 119.000], ["M9", 113.480, 125.000], ["M9", 113.480, 131.000], ["M9", 114.280, 119.000], ["M9", 114.280, 125.000], ["M9", 114.280, 131.000], ["M9", 108.280, 119.000], ["M9", 108.280, 125.000], ["M9", 108.280, 131.000], ["M9", 109.080, 119.000], ["M9", 109.080, 125.000], ["M9", 109.080, 131.000], ["M9", 118.680, 219.000], ["M9", 118.680, 225.000], ["M9", 118.680, 231.000], ["M9", 119.480, 219.000], ["M9", 119.480, 225.000], ["M9", 119.480, 231.000], ["M9", 113.480, 219.000], ["M9", 113.480, 225.000], ["M9", 113.480, 231.000], ["M9", 114.280, 219.000], ["M9", 114.280, 225.000], ["M9", 114.280, 231.000], ["M9", 108.280, 219.000], ["M9", 108.280, 225.000], ["M9", 108.280, 231.000], ["M9", 109.080, 219.000], ["M9", 109.080, 225.000], ["M9", 109.080, 231.000], ["M9", 170.680, 69.000], ["M9", 170.680, 75.000], ["M9", 170.680, 81.000], ["M9", 171.480, 69.000], ["M9", 171.480, 75.000], ["M9", 171.480, 81.000], ["M9", 165.480, 69.000], ["M9", 165.480, 75.000], ["M9", 165.480, 81.000], ["M9", 166.280, 69.000], ["M9", 166.280, 75.000], ["M9", 166.280, 81.000], ["M9", 160.280, 69.000], ["M9", 160.280, 75.000], ["M9", 160.280, 81.000], ["M9", 161.080, 69.000], ["M9", 161.080, 75.000], ["M9", 161.080, 81.000], ["M9", 155.880, 69.000], ["M9", 155.880, 75.000], ["M9", 155.880, 81.000], ["M9", 170.680, 169.000], ["M9", 170.680, 175.000], ["M9", 170.680, 181.000], ["M9", 171.480, 169.000], ["M9", 171.480, 175.000], ["M9", 171.480, 181.000], ["M9", 165.480, 169.000], ["M9", 165.480, 175.000], ["M9", 165.480, 181.000], ["M9", 166.280, 169.000], ["M9", 166.280, 175.000], ["M9", 166.280, 181.000], ["M9", 160.280, 169.000], ["M9", 160.280, 175.000], ["M9", 160.280, 181.000], ["M9", 161.080, 169.000], ["M9", 161.080, 175.000], ["M9", 161.080, 181.000], ["M9", 155.880, 169.000], ["M9", 155.880, 175.000], ["M9", 155.880, 181.000], ["M9", 170.680, 269.000], ["M9", 170.680, 275.000], ["M9", 170.680, 281.000], ["M9", 171.480, 269.000], ["M9", 171.480, 275.000], ["M9", 171.480, 281.000], ["M9", 165.480, 269.000], ["M9", 165.480, 275.000], ["M9", 165.480, 281.000], ["M9", 166.280, 269.000], ["M9", 166.280, 275.000], ["M9", 166.280, 281.000], ["M9", 160.280, 269.000], ["M9", 160.280, 275.000], ["M9", 160.280, 281.000], ["M9", 161.080, 269.000], ["M9", 161.080, 275.000], ["M9", 161.080, 281.000], ["M9", 155.880, 269.000], ["M9", 155.880, 275.000], ["M9", 155.880, 281.000], ["M9", 217.480, 19.000], ["M9", 217.480, 25.000], ["M9", 217.480, 31.000], ["M9", 218.280, 19.000], ["M9", 218.280, 25.000], ["M9", 218.280, 31.000], ["M9", 212.280, 19.000], ["M9", 212.280, 25.000], ["M9", 212.280, 31.000], ["M9", 213.080, 19.000], ["M9", 213.080, 25.000], ["M9", 213.080, 31.000], ["M9", 207.080, 19.000], ["M9", 207.080, 25.000], ["M9", 207.080, 31.000], ["M9", 207.880, 19.000], ["M9", 207.880, 25.000], ["M9", 207.880, 31.000], ["M9", 217.480, 119.000], ["M9", 217.480, 125.000], ["M9", 217.480, 131.000], ["M9", 218.280, 119.000], ["M9", 218.280, 125.000], ["M9", 218.280, 131.000], ["M9", 212.280, 119.000], ["M9", 212.280, 125.000], ["M9", 212.280, 131.000], ["M9", 213.080, 119.000], ["M9", 213.080, 125.000], ["M9", 213.080, 131.000], ["M9", 207.080, 119.000], ["M9", 207.080, 125.000], ["M9", 207.080, 131.000], ["M9", 207.880, 119.000], ["M9", 207.880, 125.000], ["M9", 207.880, 131.000], ["M9", 217.480, 219.000], ["M9", 217.480, 225.000], ["M9", 217.480, 231.000], ["M9", 218.280, 219.000], ["M9", 218.280, 225.000], ["M9", 218.280, 231.000], ["M9", 212.280, 219.000], ["M9", 212.280, 225.000], ["M9", 212.280, 231.000], ["M9", 213.080, 219.000], ["M9", 213.080, 225.000], ["M9", 213.080, 231.000], ["M9", 207.080, 219.000], ["M9", 207.080, 225.000], ["M9", 207.080, 231.000], ["M9", 207.880, 219.000], ["M9", 207.880, 225.000], ["M9", 207.880, 231.000], ["M9", 269.480, 69.000], ["M9", 269.480, 75.000], ["M9", 269.480, 81.000], ["M9", 270.280, 69.000], ["M9", 270.280, 75.000], ["M9", 270.280, 81.000], ["M9", 264.280, 69.000], ["M9", 264.280, 75.000], ["M9", 264.280, 81.000], ["M9", 265.080, 69.000], ["M9", 265.080, 75.000], ["M9", 265.080, 81.000], ["M9", 259.080, 69.000], ["M9", 259.080, 75.000], ["M9", 259.080, 81.000], ["M9", 259.880, 69.000], ["M9", 259.880, 75.000], ["M9", 259.880, 81.000], ["M9", 269.480, 169.000], ["M9", 269.480, 175.000], ["M9", 269.480, 181.000], ["M9", 270.280, 169.000], ["M9", 270.280, 175.000], ["M9", 270.280, 181.000], ["M9", 264.280, 169.000], ["M9", 264.280, 175.000], ["M9", 264.280, 181.000], ["M9", 265.080, 169.000], ["M9", 265.080, 175.000], ["M9", 265.080, 181.000], ["M9", 259.080, 169.000], ["M9", 259.080, 175.000], ["M9", 259.080, 181.000], ["M9", 259.880, 169.000], ["M9", 259.880, 175.000], ["M9", 259.880, 181.000], ["M9", 269.480, 269.000], ["M9", 269.480, 275.000], ["M9", 269.480, 281.000], ["M9", 270.280, 269.000], ["M9", 270.280, 275.000], ["M9", 270.280, 281.000], ["M9", 264.280, 269.000], ["M9", 264.280, 275.000], ["M9", 264.280, 281.000], ["M9", 265.080, 269.000], ["M9", 265.080, 275.000], ["M9", 265.080, 281.000], ["M9", 259.080, 269.000], ["M9", 259.080, 275.000], ["M9", 259.080, 281.000], ["M9", 259.880, 269.000], ["M9", 259.880, 275.000], ["M9", 259.880, 281.000], ["M9", 321.480, 19.000], ["M9", 321.480, 25.000], ["M9", 321.480, 31.000], ["M9", 316.280, 19.000], ["M9", 316.280, 25.000], ["M9", 316.280, 31.000], ["M9", 317.080, 19.000], ["M9", 317.080, 25.000], ["M9", 317.080, 31.000], ["M9", 311.080, 19.000], ["M9", 311.080, 25.000], ["M9", 311.080, 31.000], ["M9", 311.880, 19.000], ["M9", 311.880, 25.000], ["M9", 311.880, 31.000], ["M9", 305.880, 19.000], ["M9", 305.880, 25.000], ["M9", 305.880, 31.000], ["M9", 306.680, 19.000], ["M9", 306.680, 25.000], ["M9", 306.680, 31.000], ["M9", 321.480, 119.000], ["M9", 321.480, 125.000], ["M9", 321.480, 131.000], ["M9", 316.280, 119.000], ["M9", 316.280, 125.000], ["M9", 316.280, 131.000], ["M9", 317.080, 119.000], ["M9", 317.080, 125.000], ["M9", 317.080, 131.000], ["M9", 311.080, 119.000], ["M9", 311.080, 125.000], ["M9", 311.080, 131.000], ["M9", 311.880, 119.000], ["M9", 311.880, 125.000], ["M9", 311.880, 131.000], ["M9", 305.880, 119.000], ["M9", 305.880, 125.000], ["M9", 305.880, 131.000], ["M9", 306.680, 119.000], ["M9", 306.680, 125.000], ["M9", 306.680, 131.000], ["M9", 321.480, 219.000], ["M9", 321.480, 225.000], ["M9", 321.480, 231.000], ["M9", 316.280, 219.000], ["M9", 316.280, 225.000], ["M9", 316.280, 231.000], ["M9", 317.080, 219.000], ["M9", 317.080, 225.000], ["M9", 317.080, 231.000], ["M9", 311.080, 219.000], ["M9", 311.080, 225.000], ["M9", 311.080, 231.000], ["M9", 311.880, 219.000], ["M9", 311.880, 225.000], ["M9", 311.880, 231.000], ["M9", 305.880, 219.000], ["M9", 305.880, 225.000], ["M9", 305.880, 231.000], ["M9", 306.680, 219.000], ["M9", 306.680, 225.000], ["M9", 306.680, 231.000], ["M9", 368.280, 69.000], ["M9", 368.280, 75.000], ["M9", 368.280, 81.000], ["M9", 369.080, 69.000], ["M9", 369.080, 75.000], ["M9", 369.080, 81.000], ["M9", 363.080, 69.000], ["M9", 363.080, 75.000], ["M9", 363.080, 81.000], ["M9", 363.880, 69.000], ["M9", 363.880, 75.000], ["M9", 363.880, 81.000], ["M9", 357.880, 69.000], ["M9", 357.880, 75.000], ["M9", 357.880, 81.000], ["M9", 358.680, 69.000], ["M9", 358.680, 75.000], ["M9", 358.680, 81.000], ["M9", 368.280, 169.000], ["M9", 368.280, 175.000], ["M9", 368.280, 181.000], ["M9", 369.080, 169.000], ["M9", 369.080, 175.000], ["M9", 369.080, 181.000], ["M9", 363.080, 169.000], ["M9", 363.080, 175.000], ["M9", 363.080, 181.000], ["M9", 363.880, 169.000], ["M9", 363.880, 175.000], ["M9", 363.880, 181.000], ["M9", 357.880, 169.000], ["M9", 357.880, 175.000], ["M9", 357.880, 181.000], ["M9", 358.680, 169.000], ["M9", 358.680, 175.000], ["M9", 358.680, 181.000], ["M9", 368.280, 269.000], ["M9", 368.280, 275.000], ["M9", 368.280, 281.000], ["M9", 369.080, 269.000], ["M9", 369.080, 275.000], ["M9", 369.080, 281.000], ["M9", 363.080, 269.000], ["M9", 363.080, 275.000], ["M9", 363.080, 281.000], ["M9", 363.880, 269.000], ["M9", 363.880, 275.000], ["M9", 363.880, 281.000], ["M9", 357.880, 269.000], ["M9", 357.880, 275.000], ["M9", 357.880, 281.000], ["M9", 358.680, 269.000], ["M9", 358.680, 275.000], ["M9", 358.680, 281.000], ["M9", 420.280, 19.000], ["M9", 420.280, 25.000], ["M9", 420.280, 31.000], ["M9", 421.080, 19.000], ["M9", 421.080, 25.000], ["M9", 421.080, 31.000], ["M9", 415.080, 19.000], ["M9", 415.080, 25.000], ["M9", 415.080, 31.000], ["M9", 415.880, 19.000], ["M9", 415.880, 25.000], ["M9", 415.880, 31.000], ["M9", 409.880, 19.000], ["M9", 409.880, 25.000], ["M9", 409.880, 31.000], ["M9", 410.680, 19.000], ["M9", 410.680, 25.000], ["M9", 410.680, 31.000], ["M9", 420.280, 119.000], ["M9", 420.280, 125.000], ["M9", 420.280, 131.000], ["M9", 421.080, 119.000], ["M9", 421.080, 125.000], ["M9", 421.080, 131.000], ["M9", 415.080, 119.000], ["M9", 415.080, 125.000], ["M9", 415.080, 131.000], ["M9", 415.880, 119.000], ["M9", 415.880, 125.000], ["M9", 415.880, 131.000], ["M9", 409.880, 119.000], ["M9", 409.880, 125.000], ["M9", 409.880, 131.000], ["M9", 410.680, 119.000], ["M9", 410.680, 125.000], ["M9", 410.680, 131.000], ["M9", 420.280, 219.000], ["M9", 420.280, 225.000], ["M9", 420.280, 231.000], ["M9", 421.080, 219.000], ["M9", 421.080, 225.000], ["M9", 421.080, 231.000], ["M9", 415.080, 219.000], ["M9", 415.080, 225.000], ["M9", 415.080, 231.000], ["M9", 415.880, 219.000], ["M9", 415.880, 225.000], ["M9", 415.880, 231.000], ["M9", 409.880, 219.000], ["M9", 409.880, 225.000], ["M9", 409.880, 231.000], ["M9", 410.680, 219.000], ["M9", 410.680, 225.000], ["M9", 410.680, 231.000], ["M9", 467.080, 69.000], ["M9", 467.080, 75.000], ["M9", 467.080, 81.000], ["M9", 467.880, 69.000], ["M9", 467.880, 75.000], ["M9", 467.880, 81.000], ["M9", 461.880, 69.000], ["M9", 461.880, 75.000], ["M9", 461.880, 81.000], ["M9", 462.680, 69.000], ["M9", 462.680, 75.000], ["M9", 462.680, 81.000], ["M9", 456.680, 69.000], ["M9", 456.680, 75.000], ["M9", 456.680, 81.000], ["M9", 457.480, 69.000], ["M9", 457.480, 75.000], ["M9", 457.480, 81.000], ["M9", 467.080, 169.000], ["M9", 467.080, 175.000], ["M9", 467.080, 181.000], ["M9", 467.880, 169.000], ["M9", 467.880, 175.000], ["M9", 467.880, 181.000], ["M9", 461.880, 169.000], ["M9", 461.880, 175.000], ["M9", 461.880, 181.000], ["M9", 462.680, 169.000], ["M9", 462.680, 175.000], ["M9", 462.680, 181.000], ["M9", 456.680, 169.000], ["M9", 456.680, 175.000], ["M9", 456.680, 181.000], ["M9", 457.480, 169.000], ["M9", 457.480, 175.000], ["M9", 457.480, 181.000], ["M9", 467.080, 269.000], ["M9", 467.080, 275.000], ["M9", 467.080, 281.000], ["M9", 467.880, 269.000], ["M9", 467.880, 275.000], ["M9", 467.880, 281.000], ["M9", 461.880, 269.000], ["M9", 461.880, 275.000], ["M9", 461.880, 281.000], ["M9", 462.680, 269.000], ["M9", 462.680, 275.000], ["M9", 462.680, 281.000], ["M9", 456.680, 269.000], ["M9", 456.680, 275.000], ["M9", 456.680, 281.000], ["M9", 457.480, 269.000], ["M9", 457.480, 275.000], ["M9", 457.480, 281.000], ["M9", 519.080, 19.000], ["M9", 519.080, 25.000], ["M9", 519.080, 31.000], ["M9", 519.880, 19.000], ["M9", 519.880, 25.000], ["M9", 519.880, 31.000], ["M9", 513.880, 19.000], ["M9", 513.880, 25.000], ["M9", 513.880, 31.000], ["M9", 514.680, 19.000], ["M9", 514.680, 25.000], ["M9", 514.680, 31.000], ["M9", 508.680, 19.000], ["M9", 508.680, 25.000], ["M9", 508.680, 31.000], ["M9", 509.480, 19.000], ["M9", 509.480, 25.000], ["M9", 509.480, 31.000], ["M9", 519.080, 119.000], ["M9", 519.080, 125.000], ["M9", 519.080, 131.000], ["M9", 519.880, 119.000], ["M9", 519.880, 125.000], ["M9", 519.880, 131.000], ["M9", 513.880, 119.000], ["M9", 513.880, 125.000], ["M9", 513.880, 131.000], ["M9", 514.680, 119.000], ["M9", 514.680, 125.000], ["M9", 514.680, 131.000], ["M9", 508.680, 119.000], ["M9", 508.680, 125.000], ["M9", 508.680, 131.000], ["M9", 509.480, 119.000], ["M9", 509.480, 125.000], ["M9", 509.480, 131.000], ["M9", 519.080, 219.000], ["M9", 519.080, 225.000], ["M9", 519.080, 231.000], ["M9", 519.880, 219.000], ["M9", 519.880, 225.000], ["M9", 519.880, 231.000], ["M9", 513.880, 219.000], ["M9", 513.880, 225.000], ["M9", 513.880, 231.000], ["M9", 514.680, 219.000], ["M9", 514.680, 225.000], ["M9", 514.680, 231.000], ["M9", 508.680, 219.000], ["M9", 508.680, 225.000], ["M9", 508.680, 231.000], ["M9", 509.480, 219.000], ["M9", 509.480, 225.000], ["M9", 509.480, 231.000], ["M9", 571.080, 69.000], ["M9", 571.080, 75.000], ["M9", 571.080, 81.000], ["M9", 565.880, 69.000], ["M9", 565.880, 75.000], ["M9", 565.880, 81.000], ["M9", 566.680, 69.000], ["M9", 566.680, 75.000], ["M9", 566.680, 81.000], ["M9", 560.680, 69.000], ["M9", 560.680, 75.000], ["M9", 560.680, 81.000], ["M9", 561.480, 69.000], ["M9", 561.480, 75.000], ["M9", 561.480, 81.000], ["M9", 556.280, 69.000], ["M9", 556.280, 75.000], ["M9", 556.280, 81.000], ["M9", 571.080, 169.000], ["M9", 571.080, 175.000], ["M9", 571.080, 181.000], ["M9", 565.880, 169.000], ["M9", 565.880, 175.000], ["M9", 565.880, 181.000], ["M9", 566.680, 169.000], ["M9", 566.680, 175.000], ["M9", 566.680, 181.000], ["M9", 560.680, 169.000], ["M9", 560.680, 175.000], ["M9", 560.680, 181.000], ["M9", 561.480, 169.000], ["M9", 561.480, 175.000], ["M9", 561.480, 181.000], ["M9", 556.280, 169.000], ["M9", 556.280, 175.000], ["M9", 556.280, 181.000], ["M9", 571.080, 269.000], ["M9", 571.080, 275.000], ["M9", 571.080, 281.000], ["M9", 565.880, 269.000], ["M9", 565.880, 275.000], ["M9", 565.880, 281.000], ["M9", 566.680, 269.000], ["M9", 566.680, 275.000], ["M9", 566.680, 281.000], ["M9", 560.680, 269.000], ["M9", 560.680, 275.000], ["M9", 560.680, 281.000], ["M9", 561.480, 269.000], ["M9", 561.480, 275.000], ["M9", 561.480, 281.000], ["M9", 556.280, 269.000], ["M9", 556.280, 275.000], ["M9", 556.280, 281.000], ["M9", 617.880, 19.000], ["M9", 617.880, 25.000], ["M9", 617.880, 31.000], ["M9", 618.680, 19.000], ["M9", 618.680, 25.000], ["M9", 618.680, 31.000], ["M9", 612.680, 19.000], ["M9", 612.680, 25.000], ["M9", 612.680, 31.000], ["M9", 613.480, 19.000], ["M9", 613.480, 25.000], ["M9", 613.480, 31.000], ["M9", 607.480, 19.000], ["M9", 607.480, 25.000], ["M9", 607.480, 31.000], ["M9", 608.280, 19.000], ["M9", 608.280, 25.000], ["M9", 608.280, 31.000], ["M9", 617.880, 119.000], ["M9", 617.880, 125.000], ["M9", 617.880, 131.000], ["M9", 618.680, 119.000], ["M9", 618.680, 125.000], ["M9", 618.680, 131.000], ["M9", 612.680, 119.000], ["M9", 612.680, 125.000], ["M9", 612.680, 131.000], ["M9", 613.480, 119.000], ["M9", 613.480, 125.000], ["M9", 613.480, 131.000], ["M9", 607.480, 119.000], ["M9", 607.480, 125.000], ["M9", 607.480, 131.000], ["M9", 608.280, 119.000], ["M9", 608.280, 125.000], ["M9", 608.280, 131.000], ["M9", 617.880, 219.000], ["M9", 617.880, 225.000], ["M9", 617.880, 231.000], ["M9", 618.680, 219.000], ["M9", 618.680, 225.000], ["M9", 618.680, 231.000], ["M9", 612.680, 219.000], ["M9", 612.680, 225.000], ["M9", 612.680, 231.000], ["M9", 613.480, 219.000], ["M9", 613.480, 225.000], ["M9", 613.480, 231.000], ["M9", 607.480, 219.000], ["M9", 607.480, 225.000], ["M9", 607.480, 231.000], ["M9", 608.280, 219.000], ["M9", 608.280, 225.000], ["M9", 608.280, 231.000], ["M9", 669.880, 69.000], ["M9", 669.880, 75.000], ["M9", 669.880, 81.000], ["M9", 670.680, 69.000], ["M9", 670.680, 75.000], ["M9", 670.680, 81.000], ["M9", 664.680, 69.000], ["M9", 664.680, 75.000], ["M9", 664.680, 81.000], ["M9", 665.480, 69.000], ["M9", 665.480, 75.000], ["M9", 665.480, 81.000], ["M9", 659.480, 69.000], ["M9", 659.480, 75.000], ["M9", 659.480, 81.000], ["M9", 660.280, 69.000], ["M9", 660.280, 75.000], ["M9", 660.280, 81.000], ["M9", 669.880, 169.000], ["M9", 669.880, 175.000], ["M9", 669.880, 181.000], ["M9", 670.680, 169.000], ["M9", 670.680, 175.000], ["M9", 670.680, 181.000], ["M9", 664.680, 169.000], ["M9", 664.680, 175.000], ["M9", 664.680, 181.000], ["M9", 665.480, 169.000], ["M9", 665.480, 175.000], ["M9", 665.480, 181.000], ["M9", 659.480, 169.000], ["M9", 659.480, 175.000], ["M9", 659.480, 181.000], ["M9", 660.280, 169.000], ["M9", 660.280, 175.000], ["M9", 660.280, 181.000], ["M9", 669.880, 269.000], ["M9", 669.880, 275.000], ["M9", 669.880, 281.000], ["M9", 670.680, 269.000], ["M9", 670.680, 275.000], ["M9", 670.680, 281.000], ["M9", 664.680, 269.000], ["M9", 664.680, 275.000], ["M9", 664.680, 281.000], ["M9", 665.480, 269.000], ["M9", 665.480, 275.000], ["M9", 665.480, 281.000], ["M9", 659.480, 269.000], ["M9", 659.480, 275.000], ["M9", 659.480, 281.000], ["M9", 660.280, 269.000], ["M9", 660.280, 275.000], ["M9", 660.280, 281.000]]
sources.VSS = [["M9", 17.280, 69.000], ["M9", 17.280, 75.000], ["M9", 17.280, 81.000], ["M9", 18.080, 69.000], ["M9", 18.080, 75.000], ["M9", 18.080, 81.000], ["M9", 12.080, 69.000], ["M9", 12.080, 75.000], ["M9", 12.080, 81.000], ["M9", 12.880, 69.000], ["M9", 12.880, 75.000], ["M9", 12.880, 81.000], ["M9", 6.880, 69.000], ["M9", 6.880, 75.000], ["M9", 6.880, 81.000], ["M9", 7.680, 69.000], ["M9", 7.680, 75.000], ["M9", 7.680, 81.000], ["M9", 17.280, 169.000], ["M9", 17.280, 175.000], ["M9", 17.280, 181.000], ["M9", 18.080, 169.000], ["M9", 18.080, 175.000], ["M9", 18.080, 181.000], ["M9", 12.080, 169.000], ["M9", 12.080, 175.000], ["M9", 12.080, 181.000], ["M9", 12.880, 169.000], ["M9", 12.880, 175.000], ["M9", 12.880, 181.000], ["M9", 6.880, 169.000], ["M9", 6.880, 175.000], ["M9", 6.880, 181.000], ["M9", 7.680, 169.000], ["M9", 7.680, 175.000], ["M9", 7.680, 181.000], ["M9", 17.280, 269.000], ["M9", 17.280, 275.000], ["M9", 17.280, 281.000], ["M9", 18.080, 269.000], ["M9", 18.080, 275.000], ["M9", 18.080, 281.000], ["M9", 12.080, 269.000], ["M9", 12.080, 275.000], ["M9", 12.080, 281.000], ["M9", 12.880, 269.000], ["M9", 12.880, 275.000], ["M9", 12.880, 281.000], ["M9", 6.880, 269.000], ["M9", 6.880, 275.000], ["M9", 6.880, 281.000], ["M9", 7.680, 269.000], ["M9", 7.680, 275.000], ["M9", 7.680, 281.000], ["M9", 69.280, 19.000], ["M9", 69.280, 25.000], ["M9", 69.280, 31.000], ["M9", 70.080, 19.000], ["M9", 70.080, 25.000], ["M9", 70.080, 31.000], ["M9", 64.080, 19.000], ["M9", 64.080, 25.000], ["M9", 64.080, 31.000], ["M9", 64.880, 19.000], ["M9", 64.880, 25.000], ["M9", 64.880, 31.000], ["M9", 58.880, 19.000], ["M9", 58.880, 25.000], ["M9", 58.880, 31.000], ["M9", 59.680, 19.000], ["M9", 59.680, 25.000], ["M9", 59.680, 31.000], ["M9", 69.280, 119.000], ["M9", 69.280, 125.000], ["M9", 69.280, 131.000], ["M9", 70.080, 119.000], ["M9", 70.080, 125.000], ["M9", 70.080, 131.000], ["M9", 64.080, 119.000], ["M9", 64.080, 125.000], ["M9", 64.080, 131.000], ["M9", 64.880, 119.000], ["M9", 64.880, 125.000], ["M9", 64.880, 131.000], ["M9", 58.880, 119.000], ["M9", 58.880, 125.000], ["M9", 58.880, 131.000], ["M9", 59.680, 119.000], ["M9", 59.680, 125.000], ["M9", 59.680, 131.000], ["M9", 69.280, 219.000], ["M9", 69.280, 225.000], ["M9", 69.280, 231.000], ["M9", 70.080, 219.000], ["M9", 70.080, 225.000], ["M9", 70.080, 231.000], ["M9", 64.080, 219.000], ["M9", 64.080, 225.000], ["M9", 64.080, 231.000], ["M9", 64.880, 219.000], ["M9", 64.880, 225.000], ["M9", 64.880, 231.000], ["M9", 58.880, 219.000], ["M9", 58.880, 225.000], ["M9", 58.880, 231.000], ["M9", 59.680, 219.000], ["M9", 59.680, 225.000], ["M9", 59.680, 231.000], ["M9", 121.280, 69.000], ["M9", 121.280, 75.000], ["M9", 121.280, 81.000], ["M9", 116.080, 69.000], ["M9", 116.080, 75.000], ["M9", 116.080, 81.000], ["M9", 116.880, 69.000], ["M9", 116.880, 75.000], ["M9", 116.880, 81.000], ["M9", 110.880, 69.000], ["M9", 110.880, 75.000], ["M9", 110.880, 81.000], ["M9", 111.680, 69.000], ["M9", 111.680, 75.000], ["M9", 111.680, 81.000], ["M9", 106.480, 69.000], ["M9", 106.480, 75.000], ["M9", 106.480, 81.000], ["M9", 121.280, 169.000], ["M9", 121.280, 175.000], ["M9", 121.280, 181.000], ["M9", 116.080, 169.000], ["M9", 116.080, 175.000], ["M9", 116.080, 181.000], ["M9", 116.880, 169.000], ["M9", 116.880, 175.000], ["M9", 116.880, 181.000], ["M9", 110.880, 169.000], ["M9", 110.880, 175.000], ["M9", 110.880, 181.000], ["M9", 111.680, 169.000], ["M9", 111.680, 175.000], ["M9", 111.680, 181.000], ["M9", 106.480, 169.000], ["M9", 106.480, 175.000], ["M9", 106.480, 181.000], ["M9", 121.280, 269.000], ["M9", 121.280, 275.000], ["M9", 121.280, 281.000], ["M9", 116.080, 269.000], ["M9", 116.080, 275.000], ["M9", 116.080, 281.000], ["M9", 116.880, 269.000], ["M9", 116.880, 275.000], ["M9", 116.880, 281.000], ["M9", 110.880, 269.000], ["M9", 110.880, 275.000], ["M9", 110.880, 281.000], ["M9", 111.680, 269.000], ["M9", 111.680, 275.000], ["M9", 111.680, 281.000], ["M9", 106.480, 269.000], ["M9", 106.480, 275.000], ["M9", 106.480, 281.000], ["M9", 168.080, 19.000], ["M9", 168.080, 25.000], ["M9", 168.080, 31.000], ["M9", 168.880, 19.000], ["M9", 168.880, 25.000], ["M9", 168.880, 31.000], ["M9", 162.880, 19.000], ["M9", 162.880, 25.000], ["M9", 162.880, 31.000], ["M9", 163.680, 19.000], ["M9", 163.680, 25.000], ["M9", 163.680, 31.000], ["M9", 157.680, 19.000], ["M9", 157.680, 25.000], ["M9", 157.680, 31.000], ["M9", 158.480, 19.000], ["M9", 158.480, 25.000], ["M9", 158.480, 31.000], ["M9", 168.080, 119.000], ["M9", 168.080, 125.000], ["M9", 168.080, 131.000], ["M9", 168.880, 119.000], ["M9", 168.880, 125.000], ["M9", 168.880, 131.000], ["M9", 162.880, 119.000], ["M9", 162.880, 125.000], ["M9", 162.880, 131.000], ["M9", 163.680, 119.000], ["M9", 163.680, 125.000], ["M9", 163.680, 131.000], ["M9", 157.680, 119.000], ["M9", 157.680, 125.000], ["M9", 157.680, 131.000], ["M9", 158.480, 119.000], ["M9", 158.480, 125.000], ["M9", 158.480, 131.000], ["M9", 168.080, 219.000], ["M9", 168.080, 225.000], ["M9", 168.080, 231.000], ["M9", 168.880, 219.000], ["M9", 168.880, 225.000], ["M9", 168.880, 231.000], ["M9", 162.880, 219.000], ["M9", 162.880, 225.000], ["M9", 162.880, 231.000], ["M9", 163.680, 219.000], ["M9", 163.680, 225.000], ["M9", 163.680, 231.000], ["M9", 157.680, 219.000], ["M9", 157.680, 225.000], ["M9", 157.680, 231.000], ["M9", 158.480, 219.000], ["M9", 158.480, 225.000], ["M9", 158.480, 231.000], ["M9", 220.080, 69.000], ["M9", 220.080, 75.000], ["M9", 220.080, 81.000], ["M9", 220.880, 69.000], ["M9", 220.880, 75.000], ["M9", 220.880, 81.000], ["M9", 214.880, 69.000], ["M9", 214.880, 75.000], ["M9", 214.880, 81.000], ["M9", 215.680, 69.000], ["M9", 215.680, 75.000], ["M9", 215.680, 81.000], ["M9", 209.680, 69.000], ["M9", 209.680, 75.000], ["M9", 209.680, 81.000], ["M9", 210.480, 69.000], ["M9", 210.480, 75.000], ["M9", 210.480, 81.000], ["M9", 220.080, 169.000], ["M9", 220.080, 175.000], ["M9", 220.080, 181.000], ["M9", 220.880, 169.000], ["M9", 220.880, 175.000], ["M9", 220.880, 181.000], ["M9", 214.880, 169.000], ["M9", 214.880, 175.000], ["M9", 214.880, 181.000], ["M9", 215.680, 169.000], ["M9", 215.680, 175.000], ["M9", 215.680, 181.000], ["M9", 209.680, 169.000], ["M9", 209.680, 175.000], ["M9", 209.680, 181.000], ["M9", 210.480, 169.000], ["M9", 210.480, 175.000], ["M9", 210.480, 181.000], ["M9", 220.080, 269.000], ["M9", 220.080, 275.000], ["M9", 220.080, 281.000], ["M9", 220.880, 269.000], ["M9", 220.880, 275.000], ["M9", 220.880, 281.000], ["M9", 214.880, 269.000], ["M9", 214.880, 275.000], ["M9", 214.880, 281.000], ["M9", 215.680, 269.000], ["M9", 215.680, 275.000], ["M9", 215.680, 281.000], ["M9", 209.680, 269.000], ["M9", 209.680, 275.000], ["M9", 209.680, 281.000], ["M9", 210.480, 269.000], ["M9", 210.480, 275.000], ["M9", 210.480, 281.000], ["M9", 266.880, 19.000], ["M9", 266.880, 25.000], ["M9", 266.880, 31.000], ["M9", 267.680, 19.000], ["M9", 267.680, 25.000], ["M9", 267.680, 31.000], ["M9", 261.680, 19.000], ["M9", 261.680, 25.000], ["M9", 261.680, 31.000], ["M9", 262.480, 19.000], ["M9", 262.480, 25.000], ["M9", 262.480, 31.000], ["M9", 256.480, 19.000], ["M9", 256.480, 25.000], ["M9", 256.480, 31.000], ["M9", 257.280, 19.000], ["M9", 257.280, 25.000], ["M9", 257.280, 31.000], ["M9", 266.880, 119.000], ["M9", 266.880, 125.000], ["M9", 266.880, 131.000], ["M9", 267.680, 119.000], ["M9", 267.680, 125.000], ["M9", 267.680, 131.000], ["M9", 261.680, 119.000], ["M9", 261.680, 125.000], ["M9", 261.680, 131.000], ["M9", 262.480, 119.000], ["M9", 262.480, 125.000], ["M9", 262.480, 131.000], ["M9", 256.480, 119.000], ["M9", 256.480, 125.000], ["M9", 256.480, 131.000], ["M9", 257.280, 119.000], ["M9", 257.280, 125.000], ["M9", 257.280, 131.000], ["M9", 266.880, 219.000], ["M9", 266.880, 225.000], ["M9", 266.880, 231.000], ["M9", 267.680, 219.000], ["M9", 267.680, 225.000], ["M9", 267.680, 231.000], ["M9", 261.680, 219.000], ["M9", 261.680, 225.000], ["M9", 261.680, 231.000], ["M9", 262.480, 219.000], ["M9", 262.480, 225.000], ["M9", 262.480, 231.000], ["M9", 256.480, 219.000], ["M9", 256.480, 225.000], ["M9", 256.480, 231.000], ["M9", 257.280, 219.000], ["M9", 257.280, 225.000], ["M9", 257.280, 231.000], ["M9", 318.880, 69.000], ["M9", 318.880, 75.000], ["M9", 318.880, 81.000], ["M9", 319.680, 69.000], ["M9", 319.680, 75.000], ["M9", 319.680, 81.000], ["M9", 313.680, 69.000], ["M9", 313.680, 75.000], ["M9", 313.680, 81.000], ["M9", 314.480, 69.000], ["M9", 314.480, 75.000], ["M9", 314.480, 81.000], ["M9", 308.480, 69.000], ["M9", 308.480, 75.000], ["M9", 308.480, 81.000], ["M9", 309.280, 69.000], ["M9", 309.280, 75.000], ["M9", 309.280, 81.000], ["M9", 318.880, 169.000], ["M9", 318.880, 175.000], ["M9", 318.880, 181.000], ["M9", 319.680, 169.000], ["M9", 319.680, 175.000], ["M9", 319.680, 181.000], ["M9", 313.680, 169.000], ["M9", 313.680, 175.000], ["M9", 313.680, 181.000], ["M9", 314.480, 169.000], ["M9", 314.480, 175.000], ["M9", 314.480, 181.000], ["M9", 308.480, 169.000], ["M9", 308.480, 175.000], ["M9", 308.480, 181.000], ["M9", 309.280, 169.000], ["M9", 309.280, 175.000], ["M9", 309.280, 181.000], ["M9", 318.880, 269.000], ["M9", 318.880, 275.000], ["M9", 318.880, 281.000], ["M9", 319.680, 269.000], ["M9", 319.680, 275.000], ["M9", 319.680, 281.000], ["M9", 313.680, 269.000], ["M9", 313.680, 275.000], ["M9", 313.680, 281.000], ["M9", 314.480, 269.000], ["M9", 314.480, 275.000], ["M9", 314.480, 281.000], ["M9", 308.480, 269.000], ["M9", 308.480, 275.000], ["M9", 308.480, 281.000], ["M9", 309.280, 269.000], ["M9", 309.280, 275.000], ["M9", 309.280, 281.000], ["M9", 370.880, 19.000], ["M9", 370.880, 25.000], ["M9", 370.880, 31.000], ["M9", 371.680, 19.000], ["M9", 371.680, 25.000], ["M9", 371.680, 31.000], ["M9", 365.680, 19.000], ["M9", 365.680, 25.000], ["M9", 365.680, 31.000], ["M9", 366.480, 19.000], ["M9", 366.480, 25.000], ["M9", 366.480, 31.000], ["M9", 360.480, 19.000], ["M9", 360.480, 25.000], ["M9", 360.480, 31.000], ["M9", 361.280, 19.000], ["M9", 361.280, 25.000], ["M9", 361.280, 31.000], ["M9", 356.080, 19.000], ["M9", 356.080, 25.000], ["M9", 356.080, 31.000], ["M9", 370.880, 119.000], ["M9", 370.880, 125.000], ["M9", 370.880, 131.000], ["M9", 371.680, 119.000], ["M9", 371.680, 125.000], ["M9", 371.680, 131.000], ["M9", 365.680, 119.000], ["M9", 365.680, 125.000], ["M9", 365.680, 131.000], ["M9", 366.480, 119.000], ["M9", 366.480, 125.000], ["M9", 366.480, 131.000], ["M9", 360.480, 119.000], ["M9", 360.480, 125.000], ["M9", 360.480, 131.000], ["M9", 361.280, 119.000], ["M9", 361.280, 125.000], ["M9", 361.280, 131.000], ["M9", 356.080, 119.000], ["M9", 356.080, 125.000], ["M9", 356.080, 131.000], ["M9", 370.880, 219.000], ["M9", 370.880, 225.000], ["M9", 370.880, 231.000], ["M9", 371.680, 219.000], ["M9", 371.680, 225.000], ["M9", 371.680, 231.000], ["M9", 365.680, 219.000], ["M9", 365.680, 225.000], ["M9", 365.680, 231.000], ["M9", 366.480, 219.000], ["M9", 366.480, 225.000], ["M9", 366.480, 231.000], ["M9", 360.480, 219.000], ["M9", 360.480, 225.000], ["M9", 360.480, 231.000], ["M9", 361.280, 219.000], ["M9", 361.280, 225.000], ["M9", 361.280, 231.000], ["M9", 356.080, 219.000], ["M9", 356.080, 225.000], ["M9", 356.080, 231.000], ["M9", 417.680, 69.000], ["M9", 417.680, 75.000], ["M9", 417.680, 81.000], ["M9", 418.480, 69.000], ["M9", 418.480, 75.000], ["M9", 418.480, 81.000], ["M9", 412.480, 69.000], ["M9", 412.480, 75.000], ["M9", 412.480, 81.000], ["M9", 413.280, 69.000], ["M9", 413.280, 75.000], ["M9", 413.280, 81.000], ["M9", 407.280, 69.000], ["M9", 407.280, 75.000], ["M9", 407.280, 81.000], ["M9", 408.080, 69.000], ["M9", 408.080, 75.000], ["M9", 408.080, 81.000], ["M9", 417.680, 169.000], ["M9", 417.680, 175.000], ["M9", 417.680, 181.000], ["M9", 418.480, 169.000], ["M9", 418.480, 175.000], ["M9", 418.480, 181.000], ["M9", 412.480, 169.000], ["M9", 412.480, 175.000], ["M9", 412.480, 181.000], ["M9", 413.280, 169.000], ["M9", 413.280, 175.000], ["M9", 413.280, 181.000], ["M9", 407.280, 169.000], ["M9", 407.280, 175.000], ["M9", 407.280, 181.000], ["M9", 408.080, 169.000], ["M9", 408.080, 175.000], ["M9", 408.080, 181.000], ["M9", 417.680, 269.000], ["M9", 417.680, 275.000], ["M9", 417.680, 281.000], ["M9", 418.480, 269.000], ["M9", 418.480, 275.000], ["M9", 418.480, 281.000], ["M9", 412.480, 269.000], ["M9", 412.480, 275.000], ["M9", 412.480, 281.000], ["M9", 413.280, 269.000], ["M9", 413.280, 275.000], ["M9", 413.280, 281.000], ["M9", 407.280, 269.000], ["M9", 407.280, 275.000], ["M9", 407.280, 281.000], ["M9", 408.080, 269.000], ["M9", 408.080, 275.000], ["M9", 408.080, 281.000], ["M9", 469.680, 19.000], ["M9", 469.680, 25.000], ["M9", 469.680, 31.000], ["M9", 470.480, 19.000], ["M9", 470.480, 25.000], ["M9", 470.480, 31.000], ["M9", 464.480, 19.000], ["M9", 464.480, 25.000], ["M9", 464.480, 31.000], ["M9", 465.280, 19.000], ["M9", 465.280, 25.000], ["M9", 465.280, 31.000], ["M9", 459.280, 19.000], ["M9", 459.280, 25.000], ["M9", 459.280, 31.000], ["M9", 460.080, 19.000], ["M9", 460.080, 25.000], ["M9", 460.080, 31.000], ["M9", 469.680, 119.000], ["M9", 469.680, 125.000], ["M9", 469.680, 131.000], ["M9", 470.480, 119.000], ["M9", 470.480, 125.000], ["M9", 470.480, 131.000], ["M9", 464.480, 119.000], ["M9", 464.480, 125.000], ["M9", 464.480, 131.000], ["M9", 465.280, 119.000], ["M9", 465.280, 125.000], ["M9", 465.280, 131.000], ["M9", 459.280, 119.000], ["M9", 459.280, 125.000], ["M9", 459.280, 131.000], ["M9", 460.080, 119.000], ["M9", 460.080, 125.000], ["M9", 460.080, 131.000], ["M9", 469.680, 219.000], ["M9", 469.680, 225.000], ["M9", 469.680, 231.000], ["M9", 470.480, 219.000], ["M9", 470.480, 225.000], ["M9", 470.480, 231.000], ["M9", 464.480, 219.000], ["M9", 464.480, 225.000], ["M9", 464.480, 231.000], ["M9", 465.280, 219.000], ["M9", 465.280, 225.000], ["M9", 465.280, 231.000], ["M9", 459.280, 219.000], ["M9", 459.280, 225.000], ["M9", 459.280, 231.000], ["M9", 460.080, 219.000], ["M9", 460.080, 225.000], ["M9", 460.080, 231.000], ["M9", 521.680, 69.000], ["M9", 521.680, 75.000], ["M9", 521.680, 81.000], ["M9", 516.480, 69.000], ["M9", 516.480, 75.000], ["M9", 516.480, 81.000], ["M9", 517.280, 69.000], ["M9", 517.280, 75.000], ["M9", 517.280, 81.000], ["M9", 511.280, 69.000], ["M9", 511.280, 75.000], ["M9", 511.280, 81.000], ["M9", 512.080, 69.000], ["M9", 512.080, 75.000], ["M9", 512.080, 81.000], ["M9", 506.080, 69.000], ["M9", 506.080, 75.000], ["M9", 506.080, 81.000], ["M9", 506.880, 69.000], ["M9", 506.880, 75.000], ["M9", 506.880, 81.000], ["M9", 521.680, 169.000], ["M9", 521.680, 175.000], ["M9", 521.680, 181.000], ["M9", 516.480, 169.000], ["M9", 516.480, 175.000], ["M9", 516.480, 181.000], ["M9", 517.280, 169.000], ["M9", 517.280, 175.000], ["M9", 517.280, 181.000], ["M9", 511.280, 169.000], ["M9", 511.280, 175.000], ["M9", 511.280, 181.000], ["M9", 512.080, 169.000], ["M9", 512.080, 175.000], ["M9", 512.080, 181.000], ["M9", 506.080, 169.000], ["M9", 506.080, 175.000], ["M9", 506.080, 181.000], ["M9", 506.880, 169.000], ["M9", 506.880, 175.000], ["M9", 506.880, 181.000], ["M9", 521.680, 269.000], ["M9", 521.680, 275.000], ["M9", 521.680, 281.000], ["M9", 516.480, 269.000], ["M9", 516.480, 275.000], ["M9", 516.480, 281.000], ["M9", 517.280, 269.000], ["M9", 517.280, 275.000], ["M9", 517.280, 281.000], ["M9", 511.280, 269.000], ["M9", 511.280, 275.000], ["M9", 511.280, 281.000], ["M9", 512.080, 269.000], ["M9", 512.080, 275.000], ["M9", 512.080, 281.000], ["M9", 506.080, 269.000], ["M9", 506.080, 275.000], ["M9", 506.080, 281.000], ["M9", 506.880, 269.000], ["M9", 506.880, 275.000], ["M9", 506.880, 281.000], ["M9", 568.480, 19.000], ["M9", 568.480, 25.000], ["M9", 568.480, 31.000], ["M9", 569.280, 19.000], ["M9", 569.280, 25.000], ["M9", 569.280, 31.000], ["M9", 563.280, 19.000], ["M9", 563.280, 25.000], ["M9", 563.280, 31.000], ["M9", 564.080, 19.000], ["M9", 564.080, 25.000], ["M9", 564.080, 31.000], ["M9", 558.080, 19.000], ["M9", 558.080, 25.000], ["M9", 558.080, 31.000], ["M9", 558.880, 19.000], ["M9", 558.880, 25.000], ["M9", 558.880, 31.000], ["M9", 568.480, 119.000], ["M9", 568.480, 125.000], ["M9", 568.480, 131.000], ["M9", 569.280, 119.000], ["M9", 569.280, 125.000], ["M9", 569.280, 131.000], ["M9", 563.280, 119.000], ["M9", 563.280, 125.000], ["M9", 563.280, 131.000], ["M9", 564.080, 119.000], ["M9", 564.080, 125.000], ["M9", 564.080, 131.000], ["M9", 558.080, 119.000], ["M9", 558.080, 125.000], ["M9", 558.080, 131.000], ["M9", 558.880, 119.000], ["M9", 558.880, 125.000], ["M9", 558.880, 131.000], ["M9", 568.480, 219.000], ["M9", 568.480, 225.000], ["M9", 568.480, 231.000], ["M9", 569.280, 219.000], ["M9", 569.280, 225.000], ["M9", 569.280, 231.000], ["M9", 563.280, 219.000], ["M9", 563.280, 225.000], ["M9", 563.280, 231.000], ["M9", 564.080, 219.000], ["M9", 564.080, 225.000], ["M9", 564.080, 231.000], ["M9", 558.080, 219.000], ["M9", 558.080, 225.000], ["M9", 558.080, 231.000], ["M9", 558.880, 219.000], ["M9", 558.880, 225.000], ["M9", 558.880, 231.000], ["M9", 620.480, 69.000], ["M9", 620.480, 75.000], ["M9", 620.480, 81.000], ["M9", 621.280, 69.000], ["M9", 621.280, 75.000], ["M9", 621.280, 81.000], ["M9", 615.280, 69.000], ["M9", 615.280, 75.000], ["M9", 615.280, 81.000], ["M9", 616.080, 69.000], ["M9", 616.080, 75.000], ["M9", 616.080, 81.000], ["M9", 610.080, 69.000], ["M9", 610.080, 75.000], ["M9", 610.080, 81.000], ["M9", 610.880, 69.000], ["M9", 610.880, 75.000], ["M9", 610.880, 81.000], ["M9", 620.480, 169.000], ["M9", 620.480, 175.000], ["M9", 620.480, 181.000], ["M9", 621.280, 169.000], ["M9", 621.280, 175.000], ["M9", 621.280, 181.000], ["M9", 615.280, 169.000], ["M9", 615.280, 175.000], ["M9", 615.280, 181.000], ["M9", 616.080, 169.000], ["M9", 616.080, 175.000], ["M9", 616.080, 181.000], ["M9", 610.080, 169.000], ["M9", 610.080, 175.000], ["M9", 610.080, 181.000], ["M9", 610.880, 169.000], ["M9", 610.880, 175.000], ["M9", 610.880, 181.000], ["M9", 620.480, 269.000], ["M9", 620.480, 275.000], ["M9", 620.480, 281.000], ["M9", 621.280, 269.000], ["M9", 621.280, 275.000], ["M9", 621.280, 281.000], ["M9", 615.280, 269.000], ["M9", 615.280, 275.000], ["M9", 615.280, 281.000], ["M9", 616.080, 269.000], ["M9", 616.080, 275.000], ["M9", 616.080, 281.000], ["M9", 610.080, 269.000], ["M9", 610.080, 275.000], ["M9", 610.080, 281.000], ["M9", 610.880, 269.000], ["M9", 610.880, 275.000], ["M9", 610.880, 281.000], ["M9", 667.280, 19.000], ["M9", 667.280, 25.000], ["M9", 667.280, 31.000], ["M9", 668.080, 19.000], ["M9", 668.080, 25.000], ["M9", 668.080, 31.000], ["M9", 662.080, 19.000], ["M9", 662.080, 25.000], ["M9", 662.080, 31.000], ["M9", 662.880, 19.000], ["M9", 662.880, 25.000], ["M9", 662.880, 31.000], ["M9", 656.880, 19.000], ["M9", 656.880, 25.000], ["M9", 656.880, 31.000], ["M9", 657.680, 19.000], ["M9", 657.680, 25.000], ["M9", 657.680, 31.000], ["M9", 667.280, 119.000], ["M9", 667.280, 125.000], ["M9", 667.280, 131.000], ["M9", 668.080, 119.000], ["M9", 668.080, 125.000], ["M9", 668.080, 131.000], ["M9", 662.080, 119.000], ["M9", 662.080, 125.000], ["M9", 662.080, 131.000], ["M9", 662.880, 119.000], ["M9", 662.880, 125.000], ["M9", 662.880, 131.000], ["M9", 656.880, 119.000], ["M9", 656.880, 125.000], ["M9", 656.880, 131.000], ["M9", 657.680, 119.000], ["M9", 657.680, 125.000], ["M9", 657.680, 131.000], ["M9", 667.280, 219.000], ["M9", 667.280, 225.000], ["M9", 667.280, 231.000], ["M9", 668.080, 219.000], ["M9", 668.080, 225.000], ["M9", 668.080, 231.000], ["M9", 662.080, 219.000], ["M9", 662.080, 225.000], ["M9", 662.080, 231.000], ["M9", 662.880, 219.000], ["M9", 662.880, 225.000], ["M9", 662.880, 231.000], ["M9", 656.880, 219.000], ["M9", 656.880, 225.000], ["M9", 656.880, 231.000], ["M9", 657.680, 219.000], ["M9", 657.680, 225.000], ["M9", 657.680, 231.000]]
