drop-r02: static drop of both levels at 1.25 times the power, revised layouts
=============================================================================

Run drop-r01 worked out the drop of both levels together, and at 1.25 times
the power, for release 1.0's layouts. This run does the same for the layouts
of commit 6daf21e (runs part-r05 and top-r06), which are release 1.1's, from
the items of sign-off's ir check in each level's functional run and its shift
variant run in full. The release run release-r02 (commit e21c459) gave the
same eight items, word for word, as runs part-r05 and top-r06. The method is drop-r01's. The partition's own
drop adds to the top's at its supply pins, so the sum bounds the drop at a
partition's cells, and static drop grows with the current, so at 1.25 times
the power it is 1.25 times as large.

Figures
-------

Static drop at the typical corner, per cent of 0.7 V:

==========  ====  =========  =======  ======  ===============  =====
Workload    Rail  Partition  Top      Sum     Sum at 1.25 x    Limit
==========  ====  =========  =======  ======  ===============  =====
functional  VDD   0.218%     1.916%   2.134%  2.67%            3%
functional  VSS   0.221%     1.862%   2.083%  2.60%            3%
shift       VDD   0.031%     0.423%   0.455%  0.57%            3%
shift       VSS   0.035%     0.411%   0.446%  0.56%            3%
==========  ====  =========  =======  ======  ===============  =====

The ir items they come from::

  ecr_partition        drop/VDD  0.218 % (at most 0.4), 1.53 mV at output1174 (113.373, 142.83)
  ecr_partition        drop/VSS  0.22057 % (at most 0.4), 1.54 mV at sram_clock_root_west (39.798, 184.14)
  ecr_partition-shift  drop/VDD  0.031429 % (at most 0.4), 0.22 mV at output1174 (113.373, 142.83)
  ecr_partition-shift  drop/VSS  0.034714 % (at most 0.4), 0.243 mV at rebuffer7159 (113.238, 143.64)
  ecr_router           drop/VDD  1.9163 % (at most 2), 13.4 mV at u_part0 (89.664, 181.077)
  ecr_router           drop/VSS  1.8621 % (at most 2), 13 mV at u_part3 (578.682, 180.693)
  ecr_router-shift     drop/VDD  0.42329 % (at most 2), 2.96 mV at u_part0 (89.664, 181.077)
  ecr_router-shift     drop/VSS  0.41114 % (at most 2), 2.88 mV at u_part3 (578.682, 180.693)

Power on the same runs: 54.56 mW a partition and 269.7 mW in all on the
functional workload, 12.06 mW a partition and 59.03 mW in all on the shift
workload. Against drop-r01 the sums moved by at most 0.03 points.

Not checked
-----------

SRAM power and the partition's power rest on the kit's typical-only SRAM
views and on the specification's SRAM figures, so every drop figure here is
an estimate. The drop is static: no dynamic or vectorless drop was run. The
sum is a bound made by adding two runs' worst points, which lie at different
places of the partition; no run of both levels flat was made.
