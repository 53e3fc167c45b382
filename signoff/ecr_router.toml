# Expert-choice router top: sign-off configuration

include = "signoff/ecr_router.limits.toml"
design = "design.json"

[vars]
partition_views = "build/ecr_partition/views"

[files]
synth = "build/ecr_router/synth/ecr_router.v"
def = "build/ecr_router/ecr_router_placed.def"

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

# The hardened partition, by its placed views
[[macro]]
name = "ecr_partition"
lef = "$partition_views/ecr_partition.lef"
lib = { slow = "$partition_views/ecr_partition_SS.lib", typical = "$partition_views/ecr_partition_TT.lib", fast = "$partition_views/ecr_partition_FF.lib" }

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
sources.VDD = [["M9", 14.000, 19.000], ["M9", 14.000, 25.000], ["M9", 14.000, 31.000], ["M9", 17.000, 19.000], ["M9", 17.000, 25.000], ["M9", 17.000, 31.000], ["M9", 14.000, 119.000], ["M9", 14.000, 125.000], ["M9", 14.000, 131.000], ["M9", 17.000, 119.000], ["M9", 17.000, 125.000], ["M9", 17.000, 131.000], ["M9", 14.000, 219.000], ["M9", 14.000, 225.000], ["M9", 14.000, 231.000], ["M9", 17.000, 219.000], ["M9", 17.000, 225.000], ["M9", 17.000, 231.000], ["M9", 64.000, 69.000], ["M9", 64.000, 75.000], ["M9", 64.000, 81.000], ["M9", 67.000, 69.000], ["M9", 67.000, 75.000], ["M9", 67.000, 81.000], ["M9", 64.000, 169.000], ["M9", 64.000, 175.000], ["M9", 64.000, 181.000], ["M9", 67.000, 169.000], ["M9", 67.000, 175.000], ["M9", 67.000, 181.000], ["M9", 64.000, 269.000], ["M9", 64.000, 275.000], ["M9", 64.000, 281.000], ["M9", 67.000, 269.000], ["M9", 67.000, 275.000], ["M9", 67.000, 281.000], ["M9", 114.000, 19.000], ["M9", 114.000, 25.000], ["M9", 114.000, 31.000], ["M9", 117.000, 19.000], ["M9", 117.000, 25.000], ["M9", 117.000, 31.000], ["M9", 114.000, 119.000], ["M9", 114.000, 125.000], ["M9", 114.000, 131.000], ["M9", 117.000, 119.000], ["M9", 117.000, 125.000], ["M9", 117.000, 131.000], ["M9", 114.000, 219.000], ["M9", 114.000, 225.000], ["M9", 114.000, 231.000], ["M9", 117.000, 219.000], ["M9", 117.000, 225.000], ["M9", 117.000, 231.000], ["M9", 164.000, 69.000], ["M9", 164.000, 75.000], ["M9", 164.000, 81.000], ["M9", 167.000, 69.000], ["M9", 167.000, 75.000], ["M9", 167.000, 81.000], ["M9", 164.000, 169.000], ["M9", 164.000, 175.000], ["M9", 164.000, 181.000], ["M9", 167.000, 169.000], ["M9", 167.000, 175.000], ["M9", 167.000, 181.000], ["M9", 164.000, 269.000], ["M9", 164.000, 275.000], ["M9", 164.000, 281.000], ["M9", 167.000, 269.000], ["M9", 167.000, 275.000], ["M9", 167.000, 281.000], ["M9", 214.000, 19.000], ["M9", 214.000, 25.000], ["M9", 214.000, 31.000], ["M9", 217.000, 19.000], ["M9", 217.000, 25.000], ["M9", 217.000, 31.000], ["M9", 214.000, 119.000], ["M9", 214.000, 125.000], ["M9", 214.000, 131.000], ["M9", 217.000, 119.000], ["M9", 217.000, 125.000], ["M9", 217.000, 131.000], ["M9", 214.000, 219.000], ["M9", 214.000, 225.000], ["M9", 214.000, 231.000], ["M9", 217.000, 219.000], ["M9", 217.000, 225.000], ["M9", 217.000, 231.000], ["M9", 264.000, 69.000], ["M9", 264.000, 75.000], ["M9", 264.000, 81.000], ["M9", 267.000, 69.000], ["M9", 267.000, 75.000], ["M9", 267.000, 81.000], ["M9", 264.000, 169.000], ["M9", 264.000, 175.000], ["M9", 264.000, 181.000], ["M9", 267.000, 169.000], ["M9", 267.000, 175.000], ["M9", 267.000, 181.000], ["M9", 264.000, 269.000], ["M9", 264.000, 275.000], ["M9", 264.000, 281.000], ["M9", 267.000, 269.000], ["M9", 267.000, 275.000], ["M9", 267.000, 281.000], ["M9", 314.000, 19.000], ["M9", 314.000, 25.000], ["M9", 314.000, 31.000], ["M9", 317.000, 19.000], ["M9", 317.000, 25.000], ["M9", 317.000, 31.000], ["M9", 314.000, 119.000], ["M9", 314.000, 125.000], ["M9", 314.000, 131.000], ["M9", 317.000, 119.000], ["M9", 317.000, 125.000], ["M9", 317.000, 131.000], ["M9", 314.000, 219.000], ["M9", 314.000, 225.000], ["M9", 314.000, 231.000], ["M9", 317.000, 219.000], ["M9", 317.000, 225.000], ["M9", 317.000, 231.000], ["M9", 364.000, 69.000], ["M9", 364.000, 75.000], ["M9", 364.000, 81.000], ["M9", 367.000, 69.000], ["M9", 367.000, 75.000], ["M9", 367.000, 81.000], ["M9", 364.000, 169.000], ["M9", 364.000, 175.000], ["M9", 364.000, 181.000], ["M9", 367.000, 169.000], ["M9", 367.000, 175.000], ["M9", 367.000, 181.000], ["M9", 364.000, 269.000], ["M9", 364.000, 275.000], ["M9", 364.000, 281.000], ["M9", 367.000, 269.000], ["M9", 367.000, 275.000], ["M9", 367.000, 281.000], ["M9", 414.000, 19.000], ["M9", 414.000, 25.000], ["M9", 414.000, 31.000], ["M9", 417.000, 19.000], ["M9", 417.000, 25.000], ["M9", 417.000, 31.000], ["M9", 414.000, 119.000], ["M9", 414.000, 125.000], ["M9", 414.000, 131.000], ["M9", 417.000, 119.000], ["M9", 417.000, 125.000], ["M9", 417.000, 131.000], ["M9", 414.000, 219.000], ["M9", 414.000, 225.000], ["M9", 414.000, 231.000], ["M9", 417.000, 219.000], ["M9", 417.000, 225.000], ["M9", 417.000, 231.000], ["M9", 464.000, 69.000], ["M9", 464.000, 75.000], ["M9", 464.000, 81.000], ["M9", 467.000, 69.000], ["M9", 467.000, 75.000], ["M9", 467.000, 81.000], ["M9", 464.000, 169.000], ["M9", 464.000, 175.000], ["M9", 464.000, 181.000], ["M9", 467.000, 169.000], ["M9", 467.000, 175.000], ["M9", 467.000, 181.000], ["M9", 464.000, 269.000], ["M9", 464.000, 275.000], ["M9", 464.000, 281.000], ["M9", 467.000, 269.000], ["M9", 467.000, 275.000], ["M9", 467.000, 281.000], ["M9", 514.000, 19.000], ["M9", 514.000, 25.000], ["M9", 514.000, 31.000], ["M9", 517.000, 19.000], ["M9", 517.000, 25.000], ["M9", 517.000, 31.000], ["M9", 514.000, 119.000], ["M9", 514.000, 125.000], ["M9", 514.000, 131.000], ["M9", 517.000, 119.000], ["M9", 517.000, 125.000], ["M9", 517.000, 131.000], ["M9", 514.000, 219.000], ["M9", 514.000, 225.000], ["M9", 514.000, 231.000], ["M9", 517.000, 219.000], ["M9", 517.000, 225.000], ["M9", 517.000, 231.000], ["M9", 564.000, 69.000], ["M9", 564.000, 75.000], ["M9", 564.000, 81.000], ["M9", 567.000, 69.000], ["M9", 567.000, 75.000], ["M9", 567.000, 81.000], ["M9", 564.000, 169.000], ["M9", 564.000, 175.000], ["M9", 564.000, 181.000], ["M9", 567.000, 169.000], ["M9", 567.000, 175.000], ["M9", 567.000, 181.000], ["M9", 564.000, 269.000], ["M9", 564.000, 275.000], ["M9", 564.000, 281.000], ["M9", 567.000, 269.000], ["M9", 567.000, 275.000], ["M9", 567.000, 281.000], ["M9", 614.000, 19.000], ["M9", 614.000, 25.000], ["M9", 614.000, 31.000], ["M9", 617.000, 19.000], ["M9", 617.000, 25.000], ["M9", 617.000, 31.000], ["M9", 614.000, 119.000], ["M9", 614.000, 125.000], ["M9", 614.000, 131.000], ["M9", 617.000, 119.000], ["M9", 617.000, 125.000], ["M9", 617.000, 131.000], ["M9", 614.000, 219.000], ["M9", 614.000, 225.000], ["M9", 614.000, 231.000], ["M9", 617.000, 219.000], ["M9", 617.000, 225.000], ["M9", 617.000, 231.000], ["M9", 664.000, 69.000], ["M9", 664.000, 75.000], ["M9", 664.000, 81.000], ["M9", 667.000, 69.000], ["M9", 667.000, 75.000], ["M9", 667.000, 81.000], ["M9", 664.000, 169.000], ["M9", 664.000, 175.000], ["M9", 664.000, 181.000], ["M9", 667.000, 169.000], ["M9", 667.000, 175.000], ["M9", 667.000, 181.000], ["M9", 664.000, 269.000], ["M9", 664.000, 275.000], ["M9", 664.000, 281.000], ["M9", 667.000, 269.000], ["M9", 667.000, 275.000], ["M9", 667.000, 281.000]]
sources.VSS = [["M9", 6.000, 69.000], ["M9", 6.000, 75.000], ["M9", 6.000, 81.000], ["M9", 9.000, 69.000], ["M9", 9.000, 75.000], ["M9", 9.000, 81.000], ["M9", 6.000, 169.000], ["M9", 6.000, 175.000], ["M9", 6.000, 181.000], ["M9", 9.000, 169.000], ["M9", 9.000, 175.000], ["M9", 9.000, 181.000], ["M9", 6.000, 269.000], ["M9", 6.000, 275.000], ["M9", 6.000, 281.000], ["M9", 9.000, 269.000], ["M9", 9.000, 275.000], ["M9", 9.000, 281.000], ["M9", 56.000, 19.000], ["M9", 56.000, 25.000], ["M9", 56.000, 31.000], ["M9", 59.000, 19.000], ["M9", 59.000, 25.000], ["M9", 59.000, 31.000], ["M9", 56.000, 119.000], ["M9", 56.000, 125.000], ["M9", 56.000, 131.000], ["M9", 59.000, 119.000], ["M9", 59.000, 125.000], ["M9", 59.000, 131.000], ["M9", 56.000, 219.000], ["M9", 56.000, 225.000], ["M9", 56.000, 231.000], ["M9", 59.000, 219.000], ["M9", 59.000, 225.000], ["M9", 59.000, 231.000], ["M9", 106.000, 69.000], ["M9", 106.000, 75.000], ["M9", 106.000, 81.000], ["M9", 109.000, 69.000], ["M9", 109.000, 75.000], ["M9", 109.000, 81.000], ["M9", 106.000, 169.000], ["M9", 106.000, 175.000], ["M9", 106.000, 181.000], ["M9", 109.000, 169.000], ["M9", 109.000, 175.000], ["M9", 109.000, 181.000], ["M9", 106.000, 269.000], ["M9", 106.000, 275.000], ["M9", 106.000, 281.000], ["M9", 109.000, 269.000], ["M9", 109.000, 275.000], ["M9", 109.000, 281.000], ["M9", 156.000, 19.000], ["M9", 156.000, 25.000], ["M9", 156.000, 31.000], ["M9", 159.000, 19.000], ["M9", 159.000, 25.000], ["M9", 159.000, 31.000], ["M9", 156.000, 119.000], ["M9", 156.000, 125.000], ["M9", 156.000, 131.000], ["M9", 159.000, 119.000], ["M9", 159.000, 125.000], ["M9", 159.000, 131.000], ["M9", 156.000, 219.000], ["M9", 156.000, 225.000], ["M9", 156.000, 231.000], ["M9", 159.000, 219.000], ["M9", 159.000, 225.000], ["M9", 159.000, 231.000], ["M9", 206.000, 69.000], ["M9", 206.000, 75.000], ["M9", 206.000, 81.000], ["M9", 209.000, 69.000], ["M9", 209.000, 75.000], ["M9", 209.000, 81.000], ["M9", 206.000, 169.000], ["M9", 206.000, 175.000], ["M9", 206.000, 181.000], ["M9", 209.000, 169.000], ["M9", 209.000, 175.000], ["M9", 209.000, 181.000], ["M9", 206.000, 269.000], ["M9", 206.000, 275.000], ["M9", 206.000, 281.000], ["M9", 209.000, 269.000], ["M9", 209.000, 275.000], ["M9", 209.000, 281.000], ["M9", 256.000, 19.000], ["M9", 256.000, 25.000], ["M9", 256.000, 31.000], ["M9", 259.000, 19.000], ["M9", 259.000, 25.000], ["M9", 259.000, 31.000], ["M9", 256.000, 119.000], ["M9", 256.000, 125.000], ["M9", 256.000, 131.000], ["M9", 259.000, 119.000], ["M9", 259.000, 125.000], ["M9", 259.000, 131.000], ["M9", 256.000, 219.000], ["M9", 256.000, 225.000], ["M9", 256.000, 231.000], ["M9", 259.000, 219.000], ["M9", 259.000, 225.000], ["M9", 259.000, 231.000], ["M9", 306.000, 69.000], ["M9", 306.000, 75.000], ["M9", 306.000, 81.000], ["M9", 309.000, 69.000], ["M9", 309.000, 75.000], ["M9", 309.000, 81.000], ["M9", 306.000, 169.000], ["M9", 306.000, 175.000], ["M9", 306.000, 181.000], ["M9", 309.000, 169.000], ["M9", 309.000, 175.000], ["M9", 309.000, 181.000], ["M9", 306.000, 269.000], ["M9", 306.000, 275.000], ["M9", 306.000, 281.000], ["M9", 309.000, 269.000], ["M9", 309.000, 275.000], ["M9", 309.000, 281.000], ["M9", 356.000, 19.000], ["M9", 356.000, 25.000], ["M9", 356.000, 31.000], ["M9", 359.000, 19.000], ["M9", 359.000, 25.000], ["M9", 359.000, 31.000], ["M9", 356.000, 119.000], ["M9", 356.000, 125.000], ["M9", 356.000, 131.000], ["M9", 359.000, 119.000], ["M9", 359.000, 125.000], ["M9", 359.000, 131.000], ["M9", 356.000, 219.000], ["M9", 356.000, 225.000], ["M9", 356.000, 231.000], ["M9", 359.000, 219.000], ["M9", 359.000, 225.000], ["M9", 359.000, 231.000], ["M9", 406.000, 69.000], ["M9", 406.000, 75.000], ["M9", 406.000, 81.000], ["M9", 409.000, 69.000], ["M9", 409.000, 75.000], ["M9", 409.000, 81.000], ["M9", 406.000, 169.000], ["M9", 406.000, 175.000], ["M9", 406.000, 181.000], ["M9", 409.000, 169.000], ["M9", 409.000, 175.000], ["M9", 409.000, 181.000], ["M9", 406.000, 269.000], ["M9", 406.000, 275.000], ["M9", 406.000, 281.000], ["M9", 409.000, 269.000], ["M9", 409.000, 275.000], ["M9", 409.000, 281.000], ["M9", 456.000, 19.000], ["M9", 456.000, 25.000], ["M9", 456.000, 31.000], ["M9", 459.000, 19.000], ["M9", 459.000, 25.000], ["M9", 459.000, 31.000], ["M9", 456.000, 119.000], ["M9", 456.000, 125.000], ["M9", 456.000, 131.000], ["M9", 459.000, 119.000], ["M9", 459.000, 125.000], ["M9", 459.000, 131.000], ["M9", 456.000, 219.000], ["M9", 456.000, 225.000], ["M9", 456.000, 231.000], ["M9", 459.000, 219.000], ["M9", 459.000, 225.000], ["M9", 459.000, 231.000], ["M9", 506.000, 69.000], ["M9", 506.000, 75.000], ["M9", 506.000, 81.000], ["M9", 509.000, 69.000], ["M9", 509.000, 75.000], ["M9", 509.000, 81.000], ["M9", 506.000, 169.000], ["M9", 506.000, 175.000], ["M9", 506.000, 181.000], ["M9", 509.000, 169.000], ["M9", 509.000, 175.000], ["M9", 509.000, 181.000], ["M9", 506.000, 269.000], ["M9", 506.000, 275.000], ["M9", 506.000, 281.000], ["M9", 509.000, 269.000], ["M9", 509.000, 275.000], ["M9", 509.000, 281.000], ["M9", 556.000, 19.000], ["M9", 556.000, 25.000], ["M9", 556.000, 31.000], ["M9", 559.000, 19.000], ["M9", 559.000, 25.000], ["M9", 559.000, 31.000], ["M9", 556.000, 119.000], ["M9", 556.000, 125.000], ["M9", 556.000, 131.000], ["M9", 559.000, 119.000], ["M9", 559.000, 125.000], ["M9", 559.000, 131.000], ["M9", 556.000, 219.000], ["M9", 556.000, 225.000], ["M9", 556.000, 231.000], ["M9", 559.000, 219.000], ["M9", 559.000, 225.000], ["M9", 559.000, 231.000], ["M9", 606.000, 69.000], ["M9", 606.000, 75.000], ["M9", 606.000, 81.000], ["M9", 609.000, 69.000], ["M9", 609.000, 75.000], ["M9", 609.000, 81.000], ["M9", 606.000, 169.000], ["M9", 606.000, 175.000], ["M9", 606.000, 181.000], ["M9", 609.000, 169.000], ["M9", 609.000, 175.000], ["M9", 609.000, 181.000], ["M9", 606.000, 269.000], ["M9", 606.000, 275.000], ["M9", 606.000, 281.000], ["M9", 609.000, 269.000], ["M9", 609.000, 275.000], ["M9", 609.000, 281.000], ["M9", 656.000, 19.000], ["M9", 656.000, 25.000], ["M9", 656.000, 31.000], ["M9", 659.000, 19.000], ["M9", 659.000, 25.000], ["M9", 659.000, 31.000], ["M9", 656.000, 119.000], ["M9", 656.000, 125.000], ["M9", 656.000, 131.000], ["M9", 659.000, 119.000], ["M9", 659.000, 125.000], ["M9", 659.000, 131.000], ["M9", 656.000, 219.000], ["M9", 656.000, 225.000], ["M9", 656.000, 231.000], ["M9", 659.000, 219.000], ["M9", 659.000, 225.000], ["M9", 659.000, 231.000]]
