drop-r03: shift-workload power and drop with the SRAMs counted as active
=========================================================================

Every SRAM clock gate has ``scan_en`` on its test enable, and the SRAMs' chip
enables are decoded from scan flops that shift the 50% pattern, so each SRAM
is clocked on every pulse of its phase and reads or writes on a large share
of them while the chains shift. By the specification's definition (active
when accessed by the workload) each is active. Until this run the shift
variants took the Liberty's own figure for each SRAM, 0.38 to 0.58 mW, and
the recorded shift power and drop were about 2.5 times too low. This run
gives each SRAM its active figure and signs off both shift variants again.
It ran in the project's build at commit d890549, on the layouts of run
eco-r03.

SRAM power
----------

The power check of each shift variant, with no SRAM power added, gave the
Liberty figures below (``power/instances.tsv`` of the partition's shift run
and of the top's, the top on the patched layout). Sign-off's ``macro_mw``
adds a figure to each copy of a master, so each master gets its active figure
less its lowest Liberty figure, rounded up to 0.01 mW.

======================  ======  ==================  ======  =========
Master                  Copies  Liberty, shift      Active  Added
======================  ======  ==================  ======  =========
``fakeram_256x128``     8 a     0.560 to 0.580 mW   3 mW    2.45 mW
                        level
``fakeram7_256x32``     4       0.380 to 0.466 mW   2 mW    1.63 mW
``fakeram_256x64``      4       0.382 to 0.469 mW   2 mW    1.62 mW
``fakeram7_64x256``     2       0.390 to 0.398 mW   2 mW    1.62 mW
======================  ======  ==================  ======  =========

The partition's shift variant then gave 31.663 mW, against 12.063 mW, which
is 12.063 + 8 x 2.45. ``signoff/ecr_router.power-shift.toml`` gives each
partition that figure, 31.66 mW, since the top's run reads no partition
shift run.

Sign-off
--------

Both shift variants ran in full, one run at a time::

  SIGNOFF PASS ecr_partition-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ecr_router-shift: 30 passed; not applicable: antenna, rebuilt, faults, record

  ecr_partition-shift  power     31.663 mW
  ecr_partition-shift  drop/VDD  0.053 % (at most 0.4), 0.371 mV at u_score_bank.g_ram[5].u_sram.u_ram (124.136, 184.464)
  ecr_partition-shift  drop/VSS  0.052143 % (at most 0.4), 0.365 mV at u_score_bank.g_ram[5].u_sram.u_ram (124.136, 184.464)
  ecr_router-shift     power     153.7 mW on the run test=shift, mode shift, corner TT
  ecr_router-shift     drop/VDD  1.1096 % (at most 2), 7.77 mV at u_part0 (89.664, 181.077)
  ecr_router-shift     drop/VSS  1.0796 % (at most 2), 7.56 mV at u_part3 (578.682, 180.693)

The partition's shift run took 32 minutes at 8 threads, the top's 84 minutes
at 4, with a machine peak of 45.9 GiB and 0.2 GiB of swap.

Drop of both levels
-------------------

The method is drop-r01's: the partition's own drop adds to the top's at its
supply pins, and static drop grows with the current, so at 1.25 times the
power it is 1.25 times as large. Per cent of 0.7 V:

==========  ====  =========  =======  ======  ===============  =====
Workload    Rail  Partition  Top      Sum     Sum at 1.25 x    Limit
==========  ====  =========  =======  ======  ===============  =====
functional  VDD   0.218%     1.916%   2.134%  2.67%            3%
functional  VSS   0.221%     1.862%   2.083%  2.60%            3%
shift       VDD   0.053%     1.110%   1.163%  1.45%            3%
shift       VSS   0.052%     1.080%   1.132%  1.42%            3%
==========  ====  =========  =======  ======  ===============  =====

The functional figures are those of the two levels' main runs in eco-r03,
equal item for item to release-r02's. Against drop-r02 the shift sums at
1.25 times the power rose from 0.57% and 0.56%, and the block's shift power
from 59.0 to 153.7 mW.

Not checked
-----------

SRAM power rests on the kit's typical-only SRAM views and on the
specification's figures, so every figure here is an estimate. The drop is
static, and the sum adds two runs' worst points, which lie at different
places. No run of both levels flat was made.
