# Expert-choice router partition: limits of the specification
kind = "block"
kit = "asap7"

# Planned size 68,000 cells; the ceiling is twice that
cells = 136000

# Static drop: 3% of the supply at 1.25 times the workload's power is 2.4% at
# that power, because static drop is linear in current. The partition holds 0.4%
# of it and the top 2.0%, since their drops add.
[limits]
ir_drop_pct = 0.4

# Partitions route on M1 to M6 and carry their supply on M6 at most
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 1.35 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# Shift clock: this partition's 100 MHz phase of the test clock
[[timing.clock]]
name = ["shift_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Any other clock takes the core clock's uncertainty
[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.008, 0.022]

# Outline at 62% utilization: the routed cells, taps and eight SRAMs cover
# 21,166 um2, which at 62% is a core of 34,140 um2 and, with the core margin,
# a die of about 34,960 um2 (about 152.6 x 229.1 um at 2:3)
[[goal]]
figure = "die_area_um2"
max = 35000
