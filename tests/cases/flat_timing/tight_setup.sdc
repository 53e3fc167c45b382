# Core clock setup beyond reach

# Take 800 ps of the 740.7 ps core period as setup uncertainty, read after
# the functional constraints, so that every core path misses setup.
set_clock_uncertainty -setup 800 [get_clocks core_clk]
