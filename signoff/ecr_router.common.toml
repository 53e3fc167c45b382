# Expert-choice router top: sign-off settings of every release

# Modes, macros, allowances, crossings and supply, shared by the
# configurations of release 1.1's layout and of the metal-only fix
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
sources.VDD = [["M9", 14.680, 17.365], ["M9", 14.680, 23.365], ["M9", 14.680, 29.365], ["M9", 15.480, 17.365], ["M9", 15.480, 23.365], ["M9", 15.480, 29.365], ["M9", 9.480, 17.365], ["M9", 9.480, 23.365], ["M9", 9.480, 29.365], ["M9", 10.280, 17.365], ["M9", 10.280, 23.365], ["M9", 10.280, 29.365], ["M9", 4.280, 17.365], ["M9", 4.280, 23.365], ["M9", 4.280, 29.365], ["M9", 5.080, 17.365], ["M9", 5.080, 23.365], ["M9", 5.080, 29.365], ["M9", 14.680, 117.365], ["M9", 14.680, 123.365], ["M9", 14.680, 129.365], ["M9", 15.480, 117.365], ["M9", 15.480, 123.365], ["M9", 15.480, 129.365], ["M9", 9.480, 117.365], ["M9", 9.480, 123.365], ["M9", 9.480, 129.365], ["M9", 10.280, 117.365], ["M9", 10.280, 123.365], ["M9", 10.280, 129.365], ["M9", 4.280, 117.365], ["M9", 4.280, 123.365], ["M9", 4.280, 129.365], ["M9", 5.080, 117.365], ["M9", 5.080, 123.365], ["M9", 5.080, 129.365], ["M9", 14.680, 217.365], ["M9", 14.680, 223.365], ["M9", 14.680, 229.365], ["M9", 15.480, 217.365], ["M9", 15.480, 223.365], ["M9", 15.480, 229.365], ["M9", 9.480, 217.365], ["M9", 9.480, 223.365], ["M9", 9.480, 229.365], ["M9", 10.280, 217.365], ["M9", 10.280, 223.365], ["M9", 10.280, 229.365], ["M9", 4.280, 217.365], ["M9", 4.280, 223.365], ["M9", 4.280, 229.365], ["M9", 5.080, 217.365], ["M9", 5.080, 223.365], ["M9", 5.080, 229.365], ["M9", 61.480, 67.365], ["M9", 61.480, 73.365], ["M9", 61.480, 79.365], ["M9", 62.280, 67.365], ["M9", 62.280, 73.365], ["M9", 62.280, 79.365], ["M9", 56.280, 67.365], ["M9", 56.280, 73.365], ["M9", 56.280, 79.365], ["M9", 57.080, 67.365], ["M9", 57.080, 73.365], ["M9", 57.080, 79.365], ["M9", 51.080, 67.365], ["M9", 51.080, 73.365], ["M9", 51.080, 79.365], ["M9", 51.880, 67.365], ["M9", 51.880, 73.365], ["M9", 51.880, 79.365], ["M9", 61.480, 167.365], ["M9", 61.480, 173.365], ["M9", 61.480, 179.365], ["M9", 62.280, 167.365], ["M9", 62.280, 173.365], ["M9", 62.280, 179.365], ["M9", 56.280, 167.365], ["M9", 56.280, 173.365], ["M9", 56.280, 179.365], ["M9", 57.080, 167.365], ["M9", 57.080, 173.365], ["M9", 57.080, 179.365], ["M9", 51.080, 167.365], ["M9", 51.080, 173.365], ["M9", 51.080, 179.365], ["M9", 51.880, 167.365], ["M9", 51.880, 173.365], ["M9", 51.880, 179.365], ["M9", 61.480, 267.365], ["M9", 61.480, 273.365], ["M9", 61.480, 279.365], ["M9", 62.280, 267.365], ["M9", 62.280, 273.365], ["M9", 62.280, 279.365], ["M9", 56.280, 267.365], ["M9", 56.280, 273.365], ["M9", 56.280, 279.365], ["M9", 57.080, 267.365], ["M9", 57.080, 273.365], ["M9", 57.080, 279.365], ["M9", 51.080, 267.365], ["M9", 51.080, 273.365], ["M9", 51.080, 279.365], ["M9", 51.880, 267.365], ["M9", 51.880, 273.365], ["M9", 51.880, 279.365], ["M9", 113.480, 17.365], ["M9", 113.480, 23.365], ["M9", 113.480, 29.365], ["M9", 114.280, 17.365], ["M9", 114.280, 23.365], ["M9", 114.280, 29.365], ["M9", 108.280, 17.365], ["M9", 108.280, 23.365], ["M9", 108.280, 29.365], ["M9", 109.080, 17.365], ["M9", 109.080, 23.365], ["M9", 109.080, 29.365], ["M9", 103.080, 17.365], ["M9", 103.080, 23.365], ["M9", 103.080, 29.365], ["M9", 103.880, 17.365], ["M9", 103.880, 23.365], ["M9", 103.880, 29.365], ["M9", 113.480, 117.365], ["M9", 113.480, 123.365], ["M9", 113.480, 129.365], ["M9", 114.280, 117.365], ["M9", 114.280, 123.365], ["M9", 114.280, 129.365], ["M9", 108.280, 117.365], ["M9", 108.280, 123.365], ["M9", 108.280, 129.365], ["M9", 109.080, 117.365], ["M9", 109.080, 123.365], ["M9", 109.080, 129.365], ["M9", 103.080, 117.365], ["M9", 103.080, 123.365], ["M9", 103.080, 129.365], ["M9", 103.880, 117.365], ["M9", 103.880, 123.365], ["M9", 103.880, 129.365], ["M9", 113.480, 217.365], ["M9", 113.480, 223.365], ["M9", 113.480, 229.365], ["M9", 114.280, 217.365], ["M9", 114.280, 223.365], ["M9", 114.280, 229.365], ["M9", 108.280, 217.365], ["M9", 108.280, 223.365], ["M9", 108.280, 229.365], ["M9", 109.080, 217.365], ["M9", 109.080, 223.365], ["M9", 109.080, 229.365], ["M9", 103.080, 217.365], ["M9", 103.080, 223.365], ["M9", 103.080, 229.365], ["M9", 103.880, 217.365], ["M9", 103.880, 223.365], ["M9", 103.880, 229.365], ["M9", 165.480, 67.365], ["M9", 165.480, 73.365], ["M9", 165.480, 79.365], ["M9", 166.280, 67.365], ["M9", 166.280, 73.365], ["M9", 166.280, 79.365], ["M9", 160.280, 67.365], ["M9", 160.280, 73.365], ["M9", 160.280, 79.365], ["M9", 161.080, 67.365], ["M9", 161.080, 73.365], ["M9", 161.080, 79.365], ["M9", 155.080, 67.365], ["M9", 155.080, 73.365], ["M9", 155.080, 79.365], ["M9", 155.880, 67.365], ["M9", 155.880, 73.365], ["M9", 155.880, 79.365], ["M9", 150.680, 67.365], ["M9", 150.680, 73.365], ["M9", 150.680, 79.365], ["M9", 165.480, 167.365], ["M9", 165.480, 173.365], ["M9", 165.480, 179.365], ["M9", 166.280, 167.365], ["M9", 166.280, 173.365], ["M9", 166.280, 179.365], ["M9", 160.280, 167.365], ["M9", 160.280, 173.365], ["M9", 160.280, 179.365], ["M9", 161.080, 167.365], ["M9", 161.080, 173.365], ["M9", 161.080, 179.365], ["M9", 155.080, 167.365], ["M9", 155.080, 173.365], ["M9", 155.080, 179.365], ["M9", 155.880, 167.365], ["M9", 155.880, 173.365], ["M9", 155.880, 179.365], ["M9", 150.680, 167.365], ["M9", 150.680, 173.365], ["M9", 150.680, 179.365], ["M9", 165.480, 267.365], ["M9", 165.480, 273.365], ["M9", 165.480, 279.365], ["M9", 166.280, 267.365], ["M9", 166.280, 273.365], ["M9", 166.280, 279.365], ["M9", 160.280, 267.365], ["M9", 160.280, 273.365], ["M9", 160.280, 279.365], ["M9", 161.080, 267.365], ["M9", 161.080, 273.365], ["M9", 161.080, 279.365], ["M9", 155.080, 267.365], ["M9", 155.080, 273.365], ["M9", 155.080, 279.365], ["M9", 155.880, 267.365], ["M9", 155.880, 273.365], ["M9", 155.880, 279.365], ["M9", 150.680, 267.365], ["M9", 150.680, 273.365], ["M9", 150.680, 279.365], ["M9", 212.280, 17.365], ["M9", 212.280, 23.365], ["M9", 212.280, 29.365], ["M9", 213.080, 17.365], ["M9", 213.080, 23.365], ["M9", 213.080, 29.365], ["M9", 207.080, 17.365], ["M9", 207.080, 23.365], ["M9", 207.080, 29.365], ["M9", 207.880, 17.365], ["M9", 207.880, 23.365], ["M9", 207.880, 29.365], ["M9", 201.880, 17.365], ["M9", 201.880, 23.365], ["M9", 201.880, 29.365], ["M9", 202.680, 17.365], ["M9", 202.680, 23.365], ["M9", 202.680, 29.365], ["M9", 212.280, 117.365], ["M9", 212.280, 123.365], ["M9", 212.280, 129.365], ["M9", 213.080, 117.365], ["M9", 213.080, 123.365], ["M9", 213.080, 129.365], ["M9", 207.080, 117.365], ["M9", 207.080, 123.365], ["M9", 207.080, 129.365], ["M9", 207.880, 117.365], ["M9", 207.880, 123.365], ["M9", 207.880, 129.365], ["M9", 201.880, 117.365], ["M9", 201.880, 123.365], ["M9", 201.880, 129.365], ["M9", 202.680, 117.365], ["M9", 202.680, 123.365], ["M9", 202.680, 129.365], ["M9", 212.280, 217.365], ["M9", 212.280, 223.365], ["M9", 212.280, 229.365], ["M9", 213.080, 217.365], ["M9", 213.080, 223.365], ["M9", 213.080, 229.365], ["M9", 207.080, 217.365], ["M9", 207.080, 223.365], ["M9", 207.080, 229.365], ["M9", 207.880, 217.365], ["M9", 207.880, 223.365], ["M9", 207.880, 229.365], ["M9", 201.880, 217.365], ["M9", 201.880, 223.365], ["M9", 201.880, 229.365], ["M9", 202.680, 217.365], ["M9", 202.680, 223.365], ["M9", 202.680, 229.365], ["M9", 264.280, 67.365], ["M9", 264.280, 73.365], ["M9", 264.280, 79.365], ["M9", 265.080, 67.365], ["M9", 265.080, 73.365], ["M9", 265.080, 79.365], ["M9", 259.080, 67.365], ["M9", 259.080, 73.365], ["M9", 259.080, 79.365], ["M9", 259.880, 67.365], ["M9", 259.880, 73.365], ["M9", 259.880, 79.365], ["M9", 253.880, 67.365], ["M9", 253.880, 73.365], ["M9", 253.880, 79.365], ["M9", 254.680, 67.365], ["M9", 254.680, 73.365], ["M9", 254.680, 79.365], ["M9", 264.280, 167.365], ["M9", 264.280, 173.365], ["M9", 264.280, 179.365], ["M9", 265.080, 167.365], ["M9", 265.080, 173.365], ["M9", 265.080, 179.365], ["M9", 259.080, 167.365], ["M9", 259.080, 173.365], ["M9", 259.080, 179.365], ["M9", 259.880, 167.365], ["M9", 259.880, 173.365], ["M9", 259.880, 179.365], ["M9", 253.880, 167.365], ["M9", 253.880, 173.365], ["M9", 253.880, 179.365], ["M9", 254.680, 167.365], ["M9", 254.680, 173.365], ["M9", 254.680, 179.365], ["M9", 264.280, 267.365], ["M9", 264.280, 273.365], ["M9", 264.280, 279.365], ["M9", 265.080, 267.365], ["M9", 265.080, 273.365], ["M9", 265.080, 279.365], ["M9", 259.080, 267.365], ["M9", 259.080, 273.365], ["M9", 259.080, 279.365], ["M9", 259.880, 267.365], ["M9", 259.880, 273.365], ["M9", 259.880, 279.365], ["M9", 253.880, 267.365], ["M9", 253.880, 273.365], ["M9", 253.880, 279.365], ["M9", 254.680, 267.365], ["M9", 254.680, 273.365], ["M9", 254.680, 279.365], ["M9", 316.280, 17.365], ["M9", 316.280, 23.365], ["M9", 316.280, 29.365], ["M9", 311.080, 17.365], ["M9", 311.080, 23.365], ["M9", 311.080, 29.365], ["M9", 311.880, 17.365], ["M9", 311.880, 23.365], ["M9", 311.880, 29.365], ["M9", 305.880, 17.365], ["M9", 305.880, 23.365], ["M9", 305.880, 29.365], ["M9", 306.680, 17.365], ["M9", 306.680, 23.365], ["M9", 306.680, 29.365], ["M9", 300.680, 17.365], ["M9", 300.680, 23.365], ["M9", 300.680, 29.365], ["M9", 301.480, 17.365], ["M9", 301.480, 23.365], ["M9", 301.480, 29.365], ["M9", 316.280, 117.365], ["M9", 316.280, 123.365], ["M9", 316.280, 129.365], ["M9", 311.080, 117.365], ["M9", 311.080, 123.365], ["M9", 311.080, 129.365], ["M9", 311.880, 117.365], ["M9", 311.880, 123.365], ["M9", 311.880, 129.365], ["M9", 305.880, 117.365], ["M9", 305.880, 123.365], ["M9", 305.880, 129.365], ["M9", 306.680, 117.365], ["M9", 306.680, 123.365], ["M9", 306.680, 129.365], ["M9", 300.680, 117.365], ["M9", 300.680, 123.365], ["M9", 300.680, 129.365], ["M9", 301.480, 117.365], ["M9", 301.480, 123.365], ["M9", 301.480, 129.365], ["M9", 316.280, 217.365], ["M9", 316.280, 223.365], ["M9", 316.280, 229.365], ["M9", 311.080, 217.365], ["M9", 311.080, 223.365], ["M9", 311.080, 229.365], ["M9", 311.880, 217.365], ["M9", 311.880, 223.365], ["M9", 311.880, 229.365], ["M9", 305.880, 217.365], ["M9", 305.880, 223.365], ["M9", 305.880, 229.365], ["M9", 306.680, 217.365], ["M9", 306.680, 223.365], ["M9", 306.680, 229.365], ["M9", 300.680, 217.365], ["M9", 300.680, 223.365], ["M9", 300.680, 229.365], ["M9", 301.480, 217.365], ["M9", 301.480, 223.365], ["M9", 301.480, 229.365], ["M9", 363.080, 67.365], ["M9", 363.080, 73.365], ["M9", 363.080, 79.365], ["M9", 363.880, 67.365], ["M9", 363.880, 73.365], ["M9", 363.880, 79.365], ["M9", 357.880, 67.365], ["M9", 357.880, 73.365], ["M9", 357.880, 79.365], ["M9", 358.680, 67.365], ["M9", 358.680, 73.365], ["M9", 358.680, 79.365], ["M9", 352.680, 67.365], ["M9", 352.680, 73.365], ["M9", 352.680, 79.365], ["M9", 353.480, 67.365], ["M9", 353.480, 73.365], ["M9", 353.480, 79.365], ["M9", 363.080, 167.365], ["M9", 363.080, 173.365], ["M9", 363.080, 179.365], ["M9", 363.880, 167.365], ["M9", 363.880, 173.365], ["M9", 363.880, 179.365], ["M9", 357.880, 167.365], ["M9", 357.880, 173.365], ["M9", 357.880, 179.365], ["M9", 358.680, 167.365], ["M9", 358.680, 173.365], ["M9", 358.680, 179.365], ["M9", 352.680, 167.365], ["M9", 352.680, 173.365], ["M9", 352.680, 179.365], ["M9", 353.480, 167.365], ["M9", 353.480, 173.365], ["M9", 353.480, 179.365], ["M9", 363.080, 267.365], ["M9", 363.080, 273.365], ["M9", 363.080, 279.365], ["M9", 363.880, 267.365], ["M9", 363.880, 273.365], ["M9", 363.880, 279.365], ["M9", 357.880, 267.365], ["M9", 357.880, 273.365], ["M9", 357.880, 279.365], ["M9", 358.680, 267.365], ["M9", 358.680, 273.365], ["M9", 358.680, 279.365], ["M9", 352.680, 267.365], ["M9", 352.680, 273.365], ["M9", 352.680, 279.365], ["M9", 353.480, 267.365], ["M9", 353.480, 273.365], ["M9", 353.480, 279.365], ["M9", 415.080, 17.365], ["M9", 415.080, 23.365], ["M9", 415.080, 29.365], ["M9", 415.880, 17.365], ["M9", 415.880, 23.365], ["M9", 415.880, 29.365], ["M9", 409.880, 17.365], ["M9", 409.880, 23.365], ["M9", 409.880, 29.365], ["M9", 410.680, 17.365], ["M9", 410.680, 23.365], ["M9", 410.680, 29.365], ["M9", 404.680, 17.365], ["M9", 404.680, 23.365], ["M9", 404.680, 29.365], ["M9", 405.480, 17.365], ["M9", 405.480, 23.365], ["M9", 405.480, 29.365], ["M9", 415.080, 117.365], ["M9", 415.080, 123.365], ["M9", 415.080, 129.365], ["M9", 415.880, 117.365], ["M9", 415.880, 123.365], ["M9", 415.880, 129.365], ["M9", 409.880, 117.365], ["M9", 409.880, 123.365], ["M9", 409.880, 129.365], ["M9", 410.680, 117.365], ["M9", 410.680, 123.365], ["M9", 410.680, 129.365], ["M9", 404.680, 117.365], ["M9", 404.680, 123.365], ["M9", 404.680, 129.365], ["M9", 405.480, 117.365], ["M9", 405.480, 123.365], ["M9", 405.480, 129.365], ["M9", 415.080, 217.365], ["M9", 415.080, 223.365], ["M9", 415.080, 229.365], ["M9", 415.880, 217.365], ["M9", 415.880, 223.365], ["M9", 415.880, 229.365], ["M9", 409.880, 217.365], ["M9", 409.880, 223.365], ["M9", 409.880, 229.365], ["M9", 410.680, 217.365], ["M9", 410.680, 223.365], ["M9", 410.680, 229.365], ["M9", 404.680, 217.365], ["M9", 404.680, 223.365], ["M9", 404.680, 229.365], ["M9", 405.480, 217.365], ["M9", 405.480, 223.365], ["M9", 405.480, 229.365], ["M9", 461.880, 67.365], ["M9", 461.880, 73.365], ["M9", 461.880, 79.365], ["M9", 462.680, 67.365], ["M9", 462.680, 73.365], ["M9", 462.680, 79.365], ["M9", 456.680, 67.365], ["M9", 456.680, 73.365], ["M9", 456.680, 79.365], ["M9", 457.480, 67.365], ["M9", 457.480, 73.365], ["M9", 457.480, 79.365], ["M9", 451.480, 67.365], ["M9", 451.480, 73.365], ["M9", 451.480, 79.365], ["M9", 452.280, 67.365], ["M9", 452.280, 73.365], ["M9", 452.280, 79.365], ["M9", 461.880, 167.365], ["M9", 461.880, 173.365], ["M9", 461.880, 179.365], ["M9", 462.680, 167.365], ["M9", 462.680, 173.365], ["M9", 462.680, 179.365], ["M9", 456.680, 167.365], ["M9", 456.680, 173.365], ["M9", 456.680, 179.365], ["M9", 457.480, 167.365], ["M9", 457.480, 173.365], ["M9", 457.480, 179.365], ["M9", 451.480, 167.365], ["M9", 451.480, 173.365], ["M9", 451.480, 179.365], ["M9", 452.280, 167.365], ["M9", 452.280, 173.365], ["M9", 452.280, 179.365], ["M9", 461.880, 267.365], ["M9", 461.880, 273.365], ["M9", 461.880, 279.365], ["M9", 462.680, 267.365], ["M9", 462.680, 273.365], ["M9", 462.680, 279.365], ["M9", 456.680, 267.365], ["M9", 456.680, 273.365], ["M9", 456.680, 279.365], ["M9", 457.480, 267.365], ["M9", 457.480, 273.365], ["M9", 457.480, 279.365], ["M9", 451.480, 267.365], ["M9", 451.480, 273.365], ["M9", 451.480, 279.365], ["M9", 452.280, 267.365], ["M9", 452.280, 273.365], ["M9", 452.280, 279.365], ["M9", 513.880, 17.365], ["M9", 513.880, 23.365], ["M9", 513.880, 29.365], ["M9", 514.680, 17.365], ["M9", 514.680, 23.365], ["M9", 514.680, 29.365], ["M9", 508.680, 17.365], ["M9", 508.680, 23.365], ["M9", 508.680, 29.365], ["M9", 509.480, 17.365], ["M9", 509.480, 23.365], ["M9", 509.480, 29.365], ["M9", 503.480, 17.365], ["M9", 503.480, 23.365], ["M9", 503.480, 29.365], ["M9", 504.280, 17.365], ["M9", 504.280, 23.365], ["M9", 504.280, 29.365], ["M9", 513.880, 117.365], ["M9", 513.880, 123.365], ["M9", 513.880, 129.365], ["M9", 514.680, 117.365], ["M9", 514.680, 123.365], ["M9", 514.680, 129.365], ["M9", 508.680, 117.365], ["M9", 508.680, 123.365], ["M9", 508.680, 129.365], ["M9", 509.480, 117.365], ["M9", 509.480, 123.365], ["M9", 509.480, 129.365], ["M9", 503.480, 117.365], ["M9", 503.480, 123.365], ["M9", 503.480, 129.365], ["M9", 504.280, 117.365], ["M9", 504.280, 123.365], ["M9", 504.280, 129.365], ["M9", 513.880, 217.365], ["M9", 513.880, 223.365], ["M9", 513.880, 229.365], ["M9", 514.680, 217.365], ["M9", 514.680, 223.365], ["M9", 514.680, 229.365], ["M9", 508.680, 217.365], ["M9", 508.680, 223.365], ["M9", 508.680, 229.365], ["M9", 509.480, 217.365], ["M9", 509.480, 223.365], ["M9", 509.480, 229.365], ["M9", 503.480, 217.365], ["M9", 503.480, 223.365], ["M9", 503.480, 229.365], ["M9", 504.280, 217.365], ["M9", 504.280, 223.365], ["M9", 504.280, 229.365], ["M9", 565.880, 67.365], ["M9", 565.880, 73.365], ["M9", 565.880, 79.365], ["M9", 560.680, 67.365], ["M9", 560.680, 73.365], ["M9", 560.680, 79.365], ["M9", 561.480, 67.365], ["M9", 561.480, 73.365], ["M9", 561.480, 79.365], ["M9", 555.480, 67.365], ["M9", 555.480, 73.365], ["M9", 555.480, 79.365], ["M9", 556.280, 67.365], ["M9", 556.280, 73.365], ["M9", 556.280, 79.365], ["M9", 551.080, 67.365], ["M9", 551.080, 73.365], ["M9", 551.080, 79.365], ["M9", 565.880, 167.365], ["M9", 565.880, 173.365], ["M9", 565.880, 179.365], ["M9", 560.680, 167.365], ["M9", 560.680, 173.365], ["M9", 560.680, 179.365], ["M9", 561.480, 167.365], ["M9", 561.480, 173.365], ["M9", 561.480, 179.365], ["M9", 555.480, 167.365], ["M9", 555.480, 173.365], ["M9", 555.480, 179.365], ["M9", 556.280, 167.365], ["M9", 556.280, 173.365], ["M9", 556.280, 179.365], ["M9", 551.080, 167.365], ["M9", 551.080, 173.365], ["M9", 551.080, 179.365], ["M9", 565.880, 267.365], ["M9", 565.880, 273.365], ["M9", 565.880, 279.365], ["M9", 560.680, 267.365], ["M9", 560.680, 273.365], ["M9", 560.680, 279.365], ["M9", 561.480, 267.365], ["M9", 561.480, 273.365], ["M9", 561.480, 279.365], ["M9", 555.480, 267.365], ["M9", 555.480, 273.365], ["M9", 555.480, 279.365], ["M9", 556.280, 267.365], ["M9", 556.280, 273.365], ["M9", 556.280, 279.365], ["M9", 551.080, 267.365], ["M9", 551.080, 273.365], ["M9", 551.080, 279.365], ["M9", 612.680, 17.365], ["M9", 612.680, 23.365], ["M9", 612.680, 29.365], ["M9", 613.480, 17.365], ["M9", 613.480, 23.365], ["M9", 613.480, 29.365], ["M9", 607.480, 17.365], ["M9", 607.480, 23.365], ["M9", 607.480, 29.365], ["M9", 608.280, 17.365], ["M9", 608.280, 23.365], ["M9", 608.280, 29.365], ["M9", 602.280, 17.365], ["M9", 602.280, 23.365], ["M9", 602.280, 29.365], ["M9", 603.080, 17.365], ["M9", 603.080, 23.365], ["M9", 603.080, 29.365], ["M9", 612.680, 117.365], ["M9", 612.680, 123.365], ["M9", 612.680, 129.365], ["M9", 613.480, 117.365], ["M9", 613.480, 123.365], ["M9", 613.480, 129.365], ["M9", 607.480, 117.365], ["M9", 607.480, 123.365], ["M9", 607.480, 129.365], ["M9", 608.280, 117.365], ["M9", 608.280, 123.365], ["M9", 608.280, 129.365], ["M9", 602.280, 117.365], ["M9", 602.280, 123.365], ["M9", 602.280, 129.365], ["M9", 603.080, 117.365], ["M9", 603.080, 123.365], ["M9", 603.080, 129.365], ["M9", 612.680, 217.365], ["M9", 612.680, 223.365], ["M9", 612.680, 229.365], ["M9", 613.480, 217.365], ["M9", 613.480, 223.365], ["M9", 613.480, 229.365], ["M9", 607.480, 217.365], ["M9", 607.480, 223.365], ["M9", 607.480, 229.365], ["M9", 608.280, 217.365], ["M9", 608.280, 223.365], ["M9", 608.280, 229.365], ["M9", 602.280, 217.365], ["M9", 602.280, 223.365], ["M9", 602.280, 229.365], ["M9", 603.080, 217.365], ["M9", 603.080, 223.365], ["M9", 603.080, 229.365], ["M9", 664.680, 67.365], ["M9", 664.680, 73.365], ["M9", 664.680, 79.365], ["M9", 665.480, 67.365], ["M9", 665.480, 73.365], ["M9", 665.480, 79.365], ["M9", 659.480, 67.365], ["M9", 659.480, 73.365], ["M9", 659.480, 79.365], ["M9", 660.280, 67.365], ["M9", 660.280, 73.365], ["M9", 660.280, 79.365], ["M9", 654.280, 67.365], ["M9", 654.280, 73.365], ["M9", 654.280, 79.365], ["M9", 655.080, 67.365], ["M9", 655.080, 73.365], ["M9", 655.080, 79.365], ["M9", 664.680, 167.365], ["M9", 664.680, 173.365], ["M9", 664.680, 179.365], ["M9", 665.480, 167.365], ["M9", 665.480, 173.365], ["M9", 665.480, 179.365], ["M9", 659.480, 167.365], ["M9", 659.480, 173.365], ["M9", 659.480, 179.365], ["M9", 660.280, 167.365], ["M9", 660.280, 173.365], ["M9", 660.280, 179.365], ["M9", 654.280, 167.365], ["M9", 654.280, 173.365], ["M9", 654.280, 179.365], ["M9", 655.080, 167.365], ["M9", 655.080, 173.365], ["M9", 655.080, 179.365], ["M9", 664.680, 267.365], ["M9", 664.680, 273.365], ["M9", 664.680, 279.365], ["M9", 665.480, 267.365], ["M9", 665.480, 273.365], ["M9", 665.480, 279.365], ["M9", 659.480, 267.365], ["M9", 659.480, 273.365], ["M9", 659.480, 279.365], ["M9", 660.280, 267.365], ["M9", 660.280, 273.365], ["M9", 660.280, 279.365], ["M9", 654.280, 267.365], ["M9", 654.280, 273.365], ["M9", 654.280, 279.365], ["M9", 655.080, 267.365], ["M9", 655.080, 273.365], ["M9", 655.080, 279.365]]
sources.VSS = [["M9", 12.080, 67.365], ["M9", 12.080, 73.365], ["M9", 12.080, 79.365], ["M9", 12.880, 67.365], ["M9", 12.880, 73.365], ["M9", 12.880, 79.365], ["M9", 6.880, 67.365], ["M9", 6.880, 73.365], ["M9", 6.880, 79.365], ["M9", 7.680, 67.365], ["M9", 7.680, 73.365], ["M9", 7.680, 79.365], ["M9", 1.680, 67.365], ["M9", 1.680, 73.365], ["M9", 1.680, 79.365], ["M9", 2.480, 67.365], ["M9", 2.480, 73.365], ["M9", 2.480, 79.365], ["M9", 12.080, 167.365], ["M9", 12.080, 173.365], ["M9", 12.080, 179.365], ["M9", 12.880, 167.365], ["M9", 12.880, 173.365], ["M9", 12.880, 179.365], ["M9", 6.880, 167.365], ["M9", 6.880, 173.365], ["M9", 6.880, 179.365], ["M9", 7.680, 167.365], ["M9", 7.680, 173.365], ["M9", 7.680, 179.365], ["M9", 1.680, 167.365], ["M9", 1.680, 173.365], ["M9", 1.680, 179.365], ["M9", 2.480, 167.365], ["M9", 2.480, 173.365], ["M9", 2.480, 179.365], ["M9", 12.080, 267.365], ["M9", 12.080, 273.365], ["M9", 12.080, 279.365], ["M9", 12.880, 267.365], ["M9", 12.880, 273.365], ["M9", 12.880, 279.365], ["M9", 6.880, 267.365], ["M9", 6.880, 273.365], ["M9", 6.880, 279.365], ["M9", 7.680, 267.365], ["M9", 7.680, 273.365], ["M9", 7.680, 279.365], ["M9", 1.680, 267.365], ["M9", 1.680, 273.365], ["M9", 1.680, 279.365], ["M9", 2.480, 267.365], ["M9", 2.480, 273.365], ["M9", 2.480, 279.365], ["M9", 64.080, 17.365], ["M9", 64.080, 23.365], ["M9", 64.080, 29.365], ["M9", 64.880, 17.365], ["M9", 64.880, 23.365], ["M9", 64.880, 29.365], ["M9", 58.880, 17.365], ["M9", 58.880, 23.365], ["M9", 58.880, 29.365], ["M9", 59.680, 17.365], ["M9", 59.680, 23.365], ["M9", 59.680, 29.365], ["M9", 53.680, 17.365], ["M9", 53.680, 23.365], ["M9", 53.680, 29.365], ["M9", 54.480, 17.365], ["M9", 54.480, 23.365], ["M9", 54.480, 29.365], ["M9", 64.080, 117.365], ["M9", 64.080, 123.365], ["M9", 64.080, 129.365], ["M9", 64.880, 117.365], ["M9", 64.880, 123.365], ["M9", 64.880, 129.365], ["M9", 58.880, 117.365], ["M9", 58.880, 123.365], ["M9", 58.880, 129.365], ["M9", 59.680, 117.365], ["M9", 59.680, 123.365], ["M9", 59.680, 129.365], ["M9", 53.680, 117.365], ["M9", 53.680, 123.365], ["M9", 53.680, 129.365], ["M9", 54.480, 117.365], ["M9", 54.480, 123.365], ["M9", 54.480, 129.365], ["M9", 64.080, 217.365], ["M9", 64.080, 223.365], ["M9", 64.080, 229.365], ["M9", 64.880, 217.365], ["M9", 64.880, 223.365], ["M9", 64.880, 229.365], ["M9", 58.880, 217.365], ["M9", 58.880, 223.365], ["M9", 58.880, 229.365], ["M9", 59.680, 217.365], ["M9", 59.680, 223.365], ["M9", 59.680, 229.365], ["M9", 53.680, 217.365], ["M9", 53.680, 223.365], ["M9", 53.680, 229.365], ["M9", 54.480, 217.365], ["M9", 54.480, 223.365], ["M9", 54.480, 229.365], ["M9", 116.080, 67.365], ["M9", 116.080, 73.365], ["M9", 116.080, 79.365], ["M9", 110.880, 67.365], ["M9", 110.880, 73.365], ["M9", 110.880, 79.365], ["M9", 111.680, 67.365], ["M9", 111.680, 73.365], ["M9", 111.680, 79.365], ["M9", 105.680, 67.365], ["M9", 105.680, 73.365], ["M9", 105.680, 79.365], ["M9", 106.480, 67.365], ["M9", 106.480, 73.365], ["M9", 106.480, 79.365], ["M9", 101.280, 67.365], ["M9", 101.280, 73.365], ["M9", 101.280, 79.365], ["M9", 116.080, 167.365], ["M9", 116.080, 173.365], ["M9", 116.080, 179.365], ["M9", 110.880, 167.365], ["M9", 110.880, 173.365], ["M9", 110.880, 179.365], ["M9", 111.680, 167.365], ["M9", 111.680, 173.365], ["M9", 111.680, 179.365], ["M9", 105.680, 167.365], ["M9", 105.680, 173.365], ["M9", 105.680, 179.365], ["M9", 106.480, 167.365], ["M9", 106.480, 173.365], ["M9", 106.480, 179.365], ["M9", 101.280, 167.365], ["M9", 101.280, 173.365], ["M9", 101.280, 179.365], ["M9", 116.080, 267.365], ["M9", 116.080, 273.365], ["M9", 116.080, 279.365], ["M9", 110.880, 267.365], ["M9", 110.880, 273.365], ["M9", 110.880, 279.365], ["M9", 111.680, 267.365], ["M9", 111.680, 273.365], ["M9", 111.680, 279.365], ["M9", 105.680, 267.365], ["M9", 105.680, 273.365], ["M9", 105.680, 279.365], ["M9", 106.480, 267.365], ["M9", 106.480, 273.365], ["M9", 106.480, 279.365], ["M9", 101.280, 267.365], ["M9", 101.280, 273.365], ["M9", 101.280, 279.365], ["M9", 162.880, 17.365], ["M9", 162.880, 23.365], ["M9", 162.880, 29.365], ["M9", 163.680, 17.365], ["M9", 163.680, 23.365], ["M9", 163.680, 29.365], ["M9", 157.680, 17.365], ["M9", 157.680, 23.365], ["M9", 157.680, 29.365], ["M9", 158.480, 17.365], ["M9", 158.480, 23.365], ["M9", 158.480, 29.365], ["M9", 152.480, 17.365], ["M9", 152.480, 23.365], ["M9", 152.480, 29.365], ["M9", 153.280, 17.365], ["M9", 153.280, 23.365], ["M9", 153.280, 29.365], ["M9", 162.880, 117.365], ["M9", 162.880, 123.365], ["M9", 162.880, 129.365], ["M9", 163.680, 117.365], ["M9", 163.680, 123.365], ["M9", 163.680, 129.365], ["M9", 157.680, 117.365], ["M9", 157.680, 123.365], ["M9", 157.680, 129.365], ["M9", 158.480, 117.365], ["M9", 158.480, 123.365], ["M9", 158.480, 129.365], ["M9", 152.480, 117.365], ["M9", 152.480, 123.365], ["M9", 152.480, 129.365], ["M9", 153.280, 117.365], ["M9", 153.280, 123.365], ["M9", 153.280, 129.365], ["M9", 162.880, 217.365], ["M9", 162.880, 223.365], ["M9", 162.880, 229.365], ["M9", 163.680, 217.365], ["M9", 163.680, 223.365], ["M9", 163.680, 229.365], ["M9", 157.680, 217.365], ["M9", 157.680, 223.365], ["M9", 157.680, 229.365], ["M9", 158.480, 217.365], ["M9", 158.480, 223.365], ["M9", 158.480, 229.365], ["M9", 152.480, 217.365], ["M9", 152.480, 223.365], ["M9", 152.480, 229.365], ["M9", 153.280, 217.365], ["M9", 153.280, 223.365], ["M9", 153.280, 229.365], ["M9", 214.880, 67.365], ["M9", 214.880, 73.365], ["M9", 214.880, 79.365], ["M9", 215.680, 67.365], ["M9", 215.680, 73.365], ["M9", 215.680, 79.365], ["M9", 209.680, 67.365], ["M9", 209.680, 73.365], ["M9", 209.680, 79.365], ["M9", 210.480, 67.365], ["M9", 210.480, 73.365], ["M9", 210.480, 79.365], ["M9", 204.480, 67.365], ["M9", 204.480, 73.365], ["M9", 204.480, 79.365], ["M9", 205.280, 67.365], ["M9", 205.280, 73.365], ["M9", 205.280, 79.365], ["M9", 214.880, 167.365], ["M9", 214.880, 173.365], ["M9", 214.880, 179.365], ["M9", 215.680, 167.365], ["M9", 215.680, 173.365], ["M9", 215.680, 179.365], ["M9", 209.680, 167.365], ["M9", 209.680, 173.365], ["M9", 209.680, 179.365], ["M9", 210.480, 167.365], ["M9", 210.480, 173.365], ["M9", 210.480, 179.365], ["M9", 204.480, 167.365], ["M9", 204.480, 173.365], ["M9", 204.480, 179.365], ["M9", 205.280, 167.365], ["M9", 205.280, 173.365], ["M9", 205.280, 179.365], ["M9", 214.880, 267.365], ["M9", 214.880, 273.365], ["M9", 214.880, 279.365], ["M9", 215.680, 267.365], ["M9", 215.680, 273.365], ["M9", 215.680, 279.365], ["M9", 209.680, 267.365], ["M9", 209.680, 273.365], ["M9", 209.680, 279.365], ["M9", 210.480, 267.365], ["M9", 210.480, 273.365], ["M9", 210.480, 279.365], ["M9", 204.480, 267.365], ["M9", 204.480, 273.365], ["M9", 204.480, 279.365], ["M9", 205.280, 267.365], ["M9", 205.280, 273.365], ["M9", 205.280, 279.365], ["M9", 261.680, 17.365], ["M9", 261.680, 23.365], ["M9", 261.680, 29.365], ["M9", 262.480, 17.365], ["M9", 262.480, 23.365], ["M9", 262.480, 29.365], ["M9", 256.480, 17.365], ["M9", 256.480, 23.365], ["M9", 256.480, 29.365], ["M9", 257.280, 17.365], ["M9", 257.280, 23.365], ["M9", 257.280, 29.365], ["M9", 251.280, 17.365], ["M9", 251.280, 23.365], ["M9", 251.280, 29.365], ["M9", 252.080, 17.365], ["M9", 252.080, 23.365], ["M9", 252.080, 29.365], ["M9", 261.680, 117.365], ["M9", 261.680, 123.365], ["M9", 261.680, 129.365], ["M9", 262.480, 117.365], ["M9", 262.480, 123.365], ["M9", 262.480, 129.365], ["M9", 256.480, 117.365], ["M9", 256.480, 123.365], ["M9", 256.480, 129.365], ["M9", 257.280, 117.365], ["M9", 257.280, 123.365], ["M9", 257.280, 129.365], ["M9", 251.280, 117.365], ["M9", 251.280, 123.365], ["M9", 251.280, 129.365], ["M9", 252.080, 117.365], ["M9", 252.080, 123.365], ["M9", 252.080, 129.365], ["M9", 261.680, 217.365], ["M9", 261.680, 223.365], ["M9", 261.680, 229.365], ["M9", 262.480, 217.365], ["M9", 262.480, 223.365], ["M9", 262.480, 229.365], ["M9", 256.480, 217.365], ["M9", 256.480, 223.365], ["M9", 256.480, 229.365], ["M9", 257.280, 217.365], ["M9", 257.280, 223.365], ["M9", 257.280, 229.365], ["M9", 251.280, 217.365], ["M9", 251.280, 223.365], ["M9", 251.280, 229.365], ["M9", 252.080, 217.365], ["M9", 252.080, 223.365], ["M9", 252.080, 229.365], ["M9", 313.680, 67.365], ["M9", 313.680, 73.365], ["M9", 313.680, 79.365], ["M9", 314.480, 67.365], ["M9", 314.480, 73.365], ["M9", 314.480, 79.365], ["M9", 308.480, 67.365], ["M9", 308.480, 73.365], ["M9", 308.480, 79.365], ["M9", 309.280, 67.365], ["M9", 309.280, 73.365], ["M9", 309.280, 79.365], ["M9", 303.280, 67.365], ["M9", 303.280, 73.365], ["M9", 303.280, 79.365], ["M9", 304.080, 67.365], ["M9", 304.080, 73.365], ["M9", 304.080, 79.365], ["M9", 313.680, 167.365], ["M9", 313.680, 173.365], ["M9", 313.680, 179.365], ["M9", 314.480, 167.365], ["M9", 314.480, 173.365], ["M9", 314.480, 179.365], ["M9", 308.480, 167.365], ["M9", 308.480, 173.365], ["M9", 308.480, 179.365], ["M9", 309.280, 167.365], ["M9", 309.280, 173.365], ["M9", 309.280, 179.365], ["M9", 303.280, 167.365], ["M9", 303.280, 173.365], ["M9", 303.280, 179.365], ["M9", 304.080, 167.365], ["M9", 304.080, 173.365], ["M9", 304.080, 179.365], ["M9", 313.680, 267.365], ["M9", 313.680, 273.365], ["M9", 313.680, 279.365], ["M9", 314.480, 267.365], ["M9", 314.480, 273.365], ["M9", 314.480, 279.365], ["M9", 308.480, 267.365], ["M9", 308.480, 273.365], ["M9", 308.480, 279.365], ["M9", 309.280, 267.365], ["M9", 309.280, 273.365], ["M9", 309.280, 279.365], ["M9", 303.280, 267.365], ["M9", 303.280, 273.365], ["M9", 303.280, 279.365], ["M9", 304.080, 267.365], ["M9", 304.080, 273.365], ["M9", 304.080, 279.365], ["M9", 365.680, 17.365], ["M9", 365.680, 23.365], ["M9", 365.680, 29.365], ["M9", 366.480, 17.365], ["M9", 366.480, 23.365], ["M9", 366.480, 29.365], ["M9", 360.480, 17.365], ["M9", 360.480, 23.365], ["M9", 360.480, 29.365], ["M9", 361.280, 17.365], ["M9", 361.280, 23.365], ["M9", 361.280, 29.365], ["M9", 355.280, 17.365], ["M9", 355.280, 23.365], ["M9", 355.280, 29.365], ["M9", 356.080, 17.365], ["M9", 356.080, 23.365], ["M9", 356.080, 29.365], ["M9", 350.880, 17.365], ["M9", 350.880, 23.365], ["M9", 350.880, 29.365], ["M9", 365.680, 117.365], ["M9", 365.680, 123.365], ["M9", 365.680, 129.365], ["M9", 366.480, 117.365], ["M9", 366.480, 123.365], ["M9", 366.480, 129.365], ["M9", 360.480, 117.365], ["M9", 360.480, 123.365], ["M9", 360.480, 129.365], ["M9", 361.280, 117.365], ["M9", 361.280, 123.365], ["M9", 361.280, 129.365], ["M9", 355.280, 117.365], ["M9", 355.280, 123.365], ["M9", 355.280, 129.365], ["M9", 356.080, 117.365], ["M9", 356.080, 123.365], ["M9", 356.080, 129.365], ["M9", 350.880, 117.365], ["M9", 350.880, 123.365], ["M9", 350.880, 129.365], ["M9", 365.680, 217.365], ["M9", 365.680, 223.365], ["M9", 365.680, 229.365], ["M9", 366.480, 217.365], ["M9", 366.480, 223.365], ["M9", 366.480, 229.365], ["M9", 360.480, 217.365], ["M9", 360.480, 223.365], ["M9", 360.480, 229.365], ["M9", 361.280, 217.365], ["M9", 361.280, 223.365], ["M9", 361.280, 229.365], ["M9", 355.280, 217.365], ["M9", 355.280, 223.365], ["M9", 355.280, 229.365], ["M9", 356.080, 217.365], ["M9", 356.080, 223.365], ["M9", 356.080, 229.365], ["M9", 350.880, 217.365], ["M9", 350.880, 223.365], ["M9", 350.880, 229.365], ["M9", 412.480, 67.365], ["M9", 412.480, 73.365], ["M9", 412.480, 79.365], ["M9", 413.280, 67.365], ["M9", 413.280, 73.365], ["M9", 413.280, 79.365], ["M9", 407.280, 67.365], ["M9", 407.280, 73.365], ["M9", 407.280, 79.365], ["M9", 408.080, 67.365], ["M9", 408.080, 73.365], ["M9", 408.080, 79.365], ["M9", 402.080, 67.365], ["M9", 402.080, 73.365], ["M9", 402.080, 79.365], ["M9", 402.880, 67.365], ["M9", 402.880, 73.365], ["M9", 402.880, 79.365], ["M9", 412.480, 167.365], ["M9", 412.480, 173.365], ["M9", 412.480, 179.365], ["M9", 413.280, 167.365], ["M9", 413.280, 173.365], ["M9", 413.280, 179.365], ["M9", 407.280, 167.365], ["M9", 407.280, 173.365], ["M9", 407.280, 179.365], ["M9", 408.080, 167.365], ["M9", 408.080, 173.365], ["M9", 408.080, 179.365], ["M9", 402.080, 167.365], ["M9", 402.080, 173.365], ["M9", 402.080, 179.365], ["M9", 402.880, 167.365], ["M9", 402.880, 173.365], ["M9", 402.880, 179.365], ["M9", 412.480, 267.365], ["M9", 412.480, 273.365], ["M9", 412.480, 279.365], ["M9", 413.280, 267.365], ["M9", 413.280, 273.365], ["M9", 413.280, 279.365], ["M9", 407.280, 267.365], ["M9", 407.280, 273.365], ["M9", 407.280, 279.365], ["M9", 408.080, 267.365], ["M9", 408.080, 273.365], ["M9", 408.080, 279.365], ["M9", 402.080, 267.365], ["M9", 402.080, 273.365], ["M9", 402.080, 279.365], ["M9", 402.880, 267.365], ["M9", 402.880, 273.365], ["M9", 402.880, 279.365], ["M9", 464.480, 17.365], ["M9", 464.480, 23.365], ["M9", 464.480, 29.365], ["M9", 465.280, 17.365], ["M9", 465.280, 23.365], ["M9", 465.280, 29.365], ["M9", 459.280, 17.365], ["M9", 459.280, 23.365], ["M9", 459.280, 29.365], ["M9", 460.080, 17.365], ["M9", 460.080, 23.365], ["M9", 460.080, 29.365], ["M9", 454.080, 17.365], ["M9", 454.080, 23.365], ["M9", 454.080, 29.365], ["M9", 454.880, 17.365], ["M9", 454.880, 23.365], ["M9", 454.880, 29.365], ["M9", 464.480, 117.365], ["M9", 464.480, 123.365], ["M9", 464.480, 129.365], ["M9", 465.280, 117.365], ["M9", 465.280, 123.365], ["M9", 465.280, 129.365], ["M9", 459.280, 117.365], ["M9", 459.280, 123.365], ["M9", 459.280, 129.365], ["M9", 460.080, 117.365], ["M9", 460.080, 123.365], ["M9", 460.080, 129.365], ["M9", 454.080, 117.365], ["M9", 454.080, 123.365], ["M9", 454.080, 129.365], ["M9", 454.880, 117.365], ["M9", 454.880, 123.365], ["M9", 454.880, 129.365], ["M9", 464.480, 217.365], ["M9", 464.480, 223.365], ["M9", 464.480, 229.365], ["M9", 465.280, 217.365], ["M9", 465.280, 223.365], ["M9", 465.280, 229.365], ["M9", 459.280, 217.365], ["M9", 459.280, 223.365], ["M9", 459.280, 229.365], ["M9", 460.080, 217.365], ["M9", 460.080, 223.365], ["M9", 460.080, 229.365], ["M9", 454.080, 217.365], ["M9", 454.080, 223.365], ["M9", 454.080, 229.365], ["M9", 454.880, 217.365], ["M9", 454.880, 223.365], ["M9", 454.880, 229.365], ["M9", 516.480, 67.365], ["M9", 516.480, 73.365], ["M9", 516.480, 79.365], ["M9", 511.280, 67.365], ["M9", 511.280, 73.365], ["M9", 511.280, 79.365], ["M9", 512.080, 67.365], ["M9", 512.080, 73.365], ["M9", 512.080, 79.365], ["M9", 506.080, 67.365], ["M9", 506.080, 73.365], ["M9", 506.080, 79.365], ["M9", 506.880, 67.365], ["M9", 506.880, 73.365], ["M9", 506.880, 79.365], ["M9", 500.880, 67.365], ["M9", 500.880, 73.365], ["M9", 500.880, 79.365], ["M9", 501.680, 67.365], ["M9", 501.680, 73.365], ["M9", 501.680, 79.365], ["M9", 516.480, 167.365], ["M9", 516.480, 173.365], ["M9", 516.480, 179.365], ["M9", 511.280, 167.365], ["M9", 511.280, 173.365], ["M9", 511.280, 179.365], ["M9", 512.080, 167.365], ["M9", 512.080, 173.365], ["M9", 512.080, 179.365], ["M9", 506.080, 167.365], ["M9", 506.080, 173.365], ["M9", 506.080, 179.365], ["M9", 506.880, 167.365], ["M9", 506.880, 173.365], ["M9", 506.880, 179.365], ["M9", 500.880, 167.365], ["M9", 500.880, 173.365], ["M9", 500.880, 179.365], ["M9", 501.680, 167.365], ["M9", 501.680, 173.365], ["M9", 501.680, 179.365], ["M9", 516.480, 267.365], ["M9", 516.480, 273.365], ["M9", 516.480, 279.365], ["M9", 511.280, 267.365], ["M9", 511.280, 273.365], ["M9", 511.280, 279.365], ["M9", 512.080, 267.365], ["M9", 512.080, 273.365], ["M9", 512.080, 279.365], ["M9", 506.080, 267.365], ["M9", 506.080, 273.365], ["M9", 506.080, 279.365], ["M9", 506.880, 267.365], ["M9", 506.880, 273.365], ["M9", 506.880, 279.365], ["M9", 500.880, 267.365], ["M9", 500.880, 273.365], ["M9", 500.880, 279.365], ["M9", 501.680, 267.365], ["M9", 501.680, 273.365], ["M9", 501.680, 279.365], ["M9", 563.280, 17.365], ["M9", 563.280, 23.365], ["M9", 563.280, 29.365], ["M9", 564.080, 17.365], ["M9", 564.080, 23.365], ["M9", 564.080, 29.365], ["M9", 558.080, 17.365], ["M9", 558.080, 23.365], ["M9", 558.080, 29.365], ["M9", 558.880, 17.365], ["M9", 558.880, 23.365], ["M9", 558.880, 29.365], ["M9", 552.880, 17.365], ["M9", 552.880, 23.365], ["M9", 552.880, 29.365], ["M9", 553.680, 17.365], ["M9", 553.680, 23.365], ["M9", 553.680, 29.365], ["M9", 563.280, 117.365], ["M9", 563.280, 123.365], ["M9", 563.280, 129.365], ["M9", 564.080, 117.365], ["M9", 564.080, 123.365], ["M9", 564.080, 129.365], ["M9", 558.080, 117.365], ["M9", 558.080, 123.365], ["M9", 558.080, 129.365], ["M9", 558.880, 117.365], ["M9", 558.880, 123.365], ["M9", 558.880, 129.365], ["M9", 552.880, 117.365], ["M9", 552.880, 123.365], ["M9", 552.880, 129.365], ["M9", 553.680, 117.365], ["M9", 553.680, 123.365], ["M9", 553.680, 129.365], ["M9", 563.280, 217.365], ["M9", 563.280, 223.365], ["M9", 563.280, 229.365], ["M9", 564.080, 217.365], ["M9", 564.080, 223.365], ["M9", 564.080, 229.365], ["M9", 558.080, 217.365], ["M9", 558.080, 223.365], ["M9", 558.080, 229.365], ["M9", 558.880, 217.365], ["M9", 558.880, 223.365], ["M9", 558.880, 229.365], ["M9", 552.880, 217.365], ["M9", 552.880, 223.365], ["M9", 552.880, 229.365], ["M9", 553.680, 217.365], ["M9", 553.680, 223.365], ["M9", 553.680, 229.365], ["M9", 615.280, 67.365], ["M9", 615.280, 73.365], ["M9", 615.280, 79.365], ["M9", 616.080, 67.365], ["M9", 616.080, 73.365], ["M9", 616.080, 79.365], ["M9", 610.080, 67.365], ["M9", 610.080, 73.365], ["M9", 610.080, 79.365], ["M9", 610.880, 67.365], ["M9", 610.880, 73.365], ["M9", 610.880, 79.365], ["M9", 604.880, 67.365], ["M9", 604.880, 73.365], ["M9", 604.880, 79.365], ["M9", 605.680, 67.365], ["M9", 605.680, 73.365], ["M9", 605.680, 79.365], ["M9", 615.280, 167.365], ["M9", 615.280, 173.365], ["M9", 615.280, 179.365], ["M9", 616.080, 167.365], ["M9", 616.080, 173.365], ["M9", 616.080, 179.365], ["M9", 610.080, 167.365], ["M9", 610.080, 173.365], ["M9", 610.080, 179.365], ["M9", 610.880, 167.365], ["M9", 610.880, 173.365], ["M9", 610.880, 179.365], ["M9", 604.880, 167.365], ["M9", 604.880, 173.365], ["M9", 604.880, 179.365], ["M9", 605.680, 167.365], ["M9", 605.680, 173.365], ["M9", 605.680, 179.365], ["M9", 615.280, 267.365], ["M9", 615.280, 273.365], ["M9", 615.280, 279.365], ["M9", 616.080, 267.365], ["M9", 616.080, 273.365], ["M9", 616.080, 279.365], ["M9", 610.080, 267.365], ["M9", 610.080, 273.365], ["M9", 610.080, 279.365], ["M9", 610.880, 267.365], ["M9", 610.880, 273.365], ["M9", 610.880, 279.365], ["M9", 604.880, 267.365], ["M9", 604.880, 273.365], ["M9", 604.880, 279.365], ["M9", 605.680, 267.365], ["M9", 605.680, 273.365], ["M9", 605.680, 279.365], ["M9", 662.080, 17.365], ["M9", 662.080, 23.365], ["M9", 662.080, 29.365], ["M9", 662.880, 17.365], ["M9", 662.880, 23.365], ["M9", 662.880, 29.365], ["M9", 656.880, 17.365], ["M9", 656.880, 23.365], ["M9", 656.880, 29.365], ["M9", 657.680, 17.365], ["M9", 657.680, 23.365], ["M9", 657.680, 29.365], ["M9", 651.680, 17.365], ["M9", 651.680, 23.365], ["M9", 651.680, 29.365], ["M9", 652.480, 17.365], ["M9", 652.480, 23.365], ["M9", 652.480, 29.365], ["M9", 662.080, 117.365], ["M9", 662.080, 123.365], ["M9", 662.080, 129.365], ["M9", 662.880, 117.365], ["M9", 662.880, 123.365], ["M9", 662.880, 129.365], ["M9", 656.880, 117.365], ["M9", 656.880, 123.365], ["M9", 656.880, 129.365], ["M9", 657.680, 117.365], ["M9", 657.680, 123.365], ["M9", 657.680, 129.365], ["M9", 651.680, 117.365], ["M9", 651.680, 123.365], ["M9", 651.680, 129.365], ["M9", 652.480, 117.365], ["M9", 652.480, 123.365], ["M9", 652.480, 129.365], ["M9", 662.080, 217.365], ["M9", 662.080, 223.365], ["M9", 662.080, 229.365], ["M9", 662.880, 217.365], ["M9", 662.880, 223.365], ["M9", 662.880, 229.365], ["M9", 656.880, 217.365], ["M9", 656.880, 223.365], ["M9", 656.880, 229.365], ["M9", 657.680, 217.365], ["M9", 657.680, 223.365], ["M9", 657.680, 229.365], ["M9", 651.680, 217.365], ["M9", 651.680, 223.365], ["M9", 651.680, 229.365], ["M9", 652.480, 217.365], ["M9", 652.480, 223.365], ["M9", 652.480, 229.365]]
