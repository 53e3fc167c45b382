# Power grid geometry
# Sizes in um. The pin placement reads these too, to keep signal pins off the
# straps.

# The M5 straps come twice as often as the platform's, because the partition
# may drop only 0.4% of its supply. At 2.7 um the estimate at placement stays
# under a third of that (run part-p08).
set grid_m5_width   0.120
set grid_m5_spacing 0.072
set grid_m5_pitch   2.700
set grid_m5_offset  0.300

set grid_m6_width   0.288
set grid_m6_spacing 0.096
set grid_m6_pitch   5.400
set grid_m6_offset  0.513
