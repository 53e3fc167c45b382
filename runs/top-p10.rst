top-p09 and top-p10: gather SRAMs facing the middle, die 300 um tall
====================================================================

These two runs cleared the routing congestion of the south strip. The top
places four partitions in a row above a strip that holds the ten SRAMs on its
south edge and the top's own logic between and above them. A trial global
route of top-p08 found 41,086 tracks of overflow (M6 22,602, M4 9,084, M2
8,718), with the hottest gcell at 218% at (420.7, 44.5) um. There the two
gather SRAMs, with 522 pins each, stood side by side with their pin edges at
the right end of the middle. No log of that route was kept in the run folder.

top-p09: gather SRAMs on either side of the middle
--------------------------------------------------

The two gather SRAMs now face the 160 um middle from either side, so that
their pin edges no longer crowd one spot. The four weight SRAMs stand behind
the left one and the four field SRAMs behind the right one, and the SRAMs span
123.8 to 508.3 um. The overflow fell to 10,923 tracks. What remained lay mostly
on M6 over the SRAM groups, and 1.8% of the die was still over
capacity. Lines from build/ecr_router/runs/p09/trial_route.log::

  M6              844322        325414           38.54%             2 /  0 / 7766
  Total          9144530       1315883           14.39%             7 /  0 / 10923
  [INFO GRT-9011] Tightest area (251.9, 5.7) (254.2, 8.0) um: 117% of what detailed routing can fill; 1.8% of the die is above 100%.

top-p10: die height raised to 300 um
------------------------------------

The die was raised from 673 by 290 um to 673 by 300 um, which makes the south
strip 65.2 um tall instead of 55.4 um and gives the horizontal layers room over
the SRAM groups. The partitions moved up by 9.8 um with the top of the core,
and the SRAMs kept their places on the south edge. The overflow fell to 137 tracks, and no part of the die is over capacity. Lines
from build/ecr_router/runs/p10/trial_route.log::

  M4             1343231        370201           27.56%             2 /  0 / 86
  Total         10116070       1229605           12.15%             4 /  0 / 137
  [INFO GRT-9011] Tightest area (230.3, 60.4) (232.6, 62.7) um: 105% of what detailed routing can fill; 0.0% of the die is above 100%.

Results
-------

==========================================  ==========  ==========  ==========
Figure                                      top-p08     top-p09     top-p10
==========================================  ==========  ==========  ==========
Die (um)                                    673 x 290   673 x 290   673 x 300
South strip height (um)                     55.4        55.4        65.2
Overflow at trial global route (tracks)     41,086      10,923      137
Overflow on M6 (tracks)                     22,602      7,766       17
Overflow on M4 (tracks)                     9,084       1,645       86
Overflow on M2 (tracks)                     8,718       1,512       34
Hottest gcell                               218%        117%        105%
Die over capacity                           1.8%        1.8%        0.0%
Worst setup slack at SS, capture (ps)       55.4        31.4        29.8
Worst setup slack at SS, func (ps)          55.4        31.4        29.8
Worst setup slack at SS, shift (ps)         177.8       176.5       176.7
Total negative slack, all modes (ps)        0.0         0.0         0.0
Worst SRAM input slack, estimate (ps)       58.2        not listed  83.0
Worst hold slack, capture (ps)              -8.7        -7.0        -1.6
Cells after placement                       37,924      37,786      38,356
Cell area (um2)                             5,919.8     5,917.9     5,961.4
Core area (um2)                             193,066.2   193,066.2   199,767.4
Utilization (cells, taps, macros)           81.0%       80.9%       78.3%
SLVT cells                                  6.3%        6.2%        6.1%
Drop estimate, VDD                          1.08%       1.08%       1.30%
Drop estimate, VSS                          1.29%       1.29%       1.24%
==========================================  ==========  ==========  ==========

Setup slack fell by 24 ps when the SRAMs moved and stayed positive in every
mode. The worst end of top-p09 is ``u_cw_master.issue_beat[1]`` and that of
top-p10 is ``u_ingress.ready_reg``. The VDD drop estimate rose from 1.08% to
1.30% with the taller die and remains under the 2.0% limit.

Not checked
-----------

The route was a trial global route for congestion only, with no detailed
routing, and it found no clock nets because there is no clock tree yet.
Clocks were ideal in all timing. In top-p10, 137 tracks of overflow remain
(hottest 105%). Hold fails by 1.6 ps on one scan hop (``u_cw_master.tdata[67]``,
SI pin), which waits for the clock tree. The SRAM figures rest on the
typical-only Liberty of the SRAMs and are estimates. The drop estimate assumes
50 mW a partition and 2 mW a top SRAM. The top-p08 figures for the route and
the drop have no report in that run's folder and are taken from runs.csv. The
summary and timing files in the reports/ folders of both runs are those of the
void run top-p07, and the runs' own timing is in reports_func, reports_capture
and reports_shift.
