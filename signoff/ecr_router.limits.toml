# Expert-choice router block: limits of the specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 30,000 cells; the ceiling is twice that
cells = 60000

# Static drop: 3% of the supply at 1.25 times the workload's power is 2.4% at
# that power, because static drop is linear in current. The top holds 2.0% of it
# and each partition 0.4%, since their drops add.
[limits]
ir_drop_pct = 2.0

# The top routes signals on M1 to M7; M8 and M9 carry supply only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.35 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# Control ring clock, 200 MHz, asynchronous to the core clock, with the core
# clock's uncertainty, since no other figure is given for it
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# Test clock, 400 MHz from the chip's test controller
[[timing.clock]]
name = ["test_clk"]
modes = ["func", "shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.300]

# The four 100 MHz shift phases derived from the test clock
[[timing.clock]]
name = ["shift_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Any other clock takes the core clock's uncertainty
[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.008, 0.022]

# Ingress link, 45% of the core period outside the block
[[timing.port]]
name = ["ing_*"]
modes = ["func", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]

# Combine-weight and gather-list streams, 50% outside the block
[[timing.port]]
name = ["cw_*", "gl_*"]
modes = ["func", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

# Activation bus pass-through
[[timing.port]]
name = ["act_in*"]
modes = ["func", "capture"]
input_pct = [0, 55]

[[timing.port]]
name = ["act_out*"]
modes = ["func", "capture"]
output_pct = [0, 40]

# Control ring, 40% of the ring clock period
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan ports, 40% of the shift period of their phase
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every other port and mode: 40% of its clock's period, and the drive and load
# of a neighbouring block
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one batch every 1,100 core cycles, from the sustained workload run
[[goal]]
figure = "bench_batch_cycles"
max = 1100

# Outline: four partitions on their 62% outline in a row, channels of at most
# 12 um, the bus edge columns and the south strip of the top's logic and SRAMs
[[goal]]
figure = "die_area_um2"
max = 198500
