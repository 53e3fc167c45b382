run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
part-s01,c9206e6+wt,partition,synthesis,,,,,,56073,8241.2,"first count at TOPK_UNITS=16 (planned 68,000); RTL from the working tree before its commit; 12,910 registers reported, SLVT 4.8%"
part-p01,c9206e6+wt,partition,placement,31.7,0.0,-8.9,,,60470,9522.4,"netlist synthesized again from the working tree (56,237 cells, 12,848 registers); ideal clocks, SS; top-k loop +47.1 ps; util 59.7%; SLVT 8.8%; bus flops scattered"
part-p02,c9206e6+wt,partition,placement,28.8,0.0,-8.0,,,60871,9540.2,"soft bus column region and RVT port buffers; top-k loop +28.8 ps; util 59.7%; SLVT 6.6%; scan_out ports found shorted, stitch fixed"
part-p03,c9206e6+wt,partition,placement,37.6,0.0,-8.8,,,60790,9547.5,"upper SRAMs on the row grid; top-k loop +73.0 ps; util 59.7%; SLVT 7.9%; floorplan check passes"
part-s02,b119cc8,partition,synthesis,,,,,,56497,8245.8,"committed partition RTL; 12,849 registers; SLVT 5.3%; scan netlist 9,182.5 um2; corrected planned size 56,500"
part-p04,b119cc8,partition,placement,41.1,0.0,-8.9,2,,61193,9590.2,"first placement of the committed RTL; top-k loop +61.8 ps; util 59.9%; SLVT 8.3%; overflow = gcell edges over capacity at a trial global route; early sign-off constraints pass"
top-s01,b119cc8+wt,top,synthesis,,,,,,31212,4757.8,"first count of the top's own cells (planned 30,000) with a provisional partition view; 9,224 registers, 8 clock gates, SLVT 8.0%; synthesis estimate meets 741 ps by 1 ps"
top-p01,b119cc8+wt,top,placement,-396.8,-76114.4,20.5,,,42476,6375.4,"stale netlist and provisional partition outline (the flow kept 1_synth.odb); no setup repair; chains unstitched; merge and renorm spread over 460 um, repeaters in the partition channels"
top-s02,b119cc8+wt,top,synthesis,,,,,,31973,4869.3,"top RTL of 09:57 on the partition's placed views; 9,288 registers"
top-p02,b119cc8+wt,top,placement,22.8,0.0,20.3,,,39998,6233.4,"ideal clocks, SS, func mode; SRAMs grouped by shared bus, soft blockages in the partition channels, density 0.60, repair_timing after resize (-112.2 ps before); chains unstitched; util 81.1%; SLVT 7.4%; drop estimate 1.16% VDD, 1.38% VSS with partitions at 50 mW"
top-p03,b119cc8+wt,top,placement,24.5,0.0,-7.4,,,39283,6118.4,"partition views of part-p04; 8 top chains of 1,128 stitched by location with a build-folder copy of the shared stitch that takes a first port of 32 (the committed hook refuses the shared script until it does); hold -7.4 ps on one scan hop at ideal clocks; util 81.3%; SLVT 10.0%; early sign-off fails constrained only on 256 gd_list_reg flops (RTL)"
top-p04,b119cc8+wt,top,placement,-24.5,-24.5,-6.8,,,37444,5873.4,"top RTL of 10:07 (30,299 own cells, 8,740 registers); scan_en buffered at its pin; chains stitched as in top-p03; one failing end, u_ingress.sc_last[3] to u_part3/sc_last, after legalization moved a repair buffer (largest move 58 um); util 80.9%; SLVT 6.2%"
top-p05,b119cc8+wt,top,placement,42.1,0.0,-6.8,,,37463,5785.7,"as top-p04 with a second setup repair after legalization (-24.5 ps before it); chains stitched as in top-p03; hold -6.8 ps on one scan hop at ideal clocks; util 80.9%; SLVT 11.2%"
part-p05,b119cc8,partition,placement,30.9,0.0,-8.2,0,,60943,9559.0,"south pins ordered by interface group; top-k loop +49.7 ps; util 59.8%; SLVT 7.0%; views and early sign-off from this run"
top-p06,b119cc8+wt,top,placement,44.9,0.0,-8.8,,,37532,5875.4,"M9 as 6 um VSS/VDD pairs at a 25 um pitch, centred under the bump columns, 6 source points a bump; chains stitched as in top-p03; drop estimate 1.08% VDD, 1.30% VSS (partitions at 50 mW, SRAMs at 2 mW); util 80.9%; SLVT 8.7%"
top-p08,b119cc8+wt,top,placement,55.4,0.0,-8.7,,,37924,5919.8,"flow works to capture.sdc (the ring at the core period); partition views with shift_clk arcs, core_clk and the phases bounded by the shift period in every mode; func +55.4 ps, capture +55.4 ps, shift +177.8 ps, TNS 0 in all; hold -8.7 ps on one scan hop at ideal clocks; chains stitched as in top-p03; drop estimate 1.08% VDD, 1.29% VSS; util 81.0%; SLVT 6.3%"
part-p06,b119cc8,partition,placement,30.9,0.0,-8.2,0,,60943,9559.0,"part-p05 again with the stitch that takes a first port index; placement, chains and DEF identical to part-p05; views with the arcs of both clocks"
part-p07,b119cc8,partition,placement,32.8,0.0,17.1,0,,60955,9562.8,"scan_in ports buffered at the stitch; top-k loop +61.1 ps; util 59.8%; SLVT 7.0%; views and early sign-off from this run"
top-p09,b119cc8+wt,top,placement,31.4,0.0,-7.0,10923,,,,"gather SRAMs on either side of the middle, facing it (trial global route of top-p08: 41,086 overflow, 218% at the two gather pin edges side by side); capture +31.4 ps, func +31.4 ps, shift +176.5 ps; overflow = tracks over capacity at a trial global route, now M6 7,766, M4 1,645, M2 1,512, hottest 117% at (251.9, 5.7); chains stitched as in top-p03"
top-p10,b119cc8+wt,top,placement,29.8,0.0,-1.6,137,,38356,5961.4,"die 673 x 300 (strip 65.2 um) for horizontal room over the SRAM groups; capture and func +29.8 ps, shift +176.7 ps; trial global route overflow 137 (M4 86, M2 34, M6 17), hottest 105%, none of the die over 100%; drop estimate 1.30% VDD, 1.24% VSS; util 78.3%; SLVT 6.1%; chains stitched as in top-p03"
top-p11,b119cc8+wt,top,placement,29.0,0.0,20.4,199,,38382,5961.6,"every input pin without a buffer of its own gets one after global placement, kept by dont_touch (6: scan_en and scan inputs the stitch had wired straight to flops); capture and func +29.0 ps, shift +176.7 ps, TNS 0; trial global route overflow 199, hottest 106%; drop estimate 1.30% VDD, 1.24% VSS; util 78.3%; SLVT 5.8%; chains stitched as in top-p03"
part-p08,b119cc8,partition,placement,60.1,0.0,16.2,0,,60862,9539.2,"M5 supply straps at 2.7 um in place of 5.4 um; drop estimate p99 0.76 mV (was 2.14); top-k loop +60.1 ps; util 59.7%; SLVT 8.0%; views and early sign-off from this run"
top-p12,b119cc8+wt,top,placement,46.4,0.0,20.5,160,,38424,5965.9,"the committed flow end to end (shared stitch with a first port of 32, 8 chains of 1,091 to 1,092); capture and func +46.4 ps, shift +177.0 ps, TNS 0 in all, ideal clocks at SS; trial global route overflow 160, hottest 105%; drop estimate 1.30% VDD, 1.24% VSS; top floorplan check passes; util 78.3%; SLVT 5.8%"
top-p14,b119cc8+wt,top,placement,65.2,0.0,20.4,397,,38401,5978.9,"top RTL of 11:01 (30,003 own cells, 8,742 registers: BIST_FAIL and BIST_BUSY now registered); func and capture hold the phase gates at 0 in place of the phase clocks; every pin buffer kept from repair (2,038); capture and func +65.2 ps, shift +161.6 ps, TNS 0; trial global route overflow 397, hottest 108%; drop estimate 1.30% VDD, 1.24% VSS; top floorplan check passes; util 78.3%; SLVT 6.0%"
part-p09,b119cc8,partition,placement,31.6,0.0,16.4,0,,61199,9567.4,"each constant output on a tie cell of its own (one TIELO drove 64 ports); top-k loop +42.2 ps; util 59.8%; SLVT 7.3%; views and early sign-off from this run"
top-p07,b119cc8+wt,top,placement,-739.5,-1384436.9,-4.9,,,38678,6090.3,"void: the partition's new slow view had arcs to shift_clk, and the phases met core_clk at the partition pins with no relation, so repair chased false cross-clock paths (SLVT 24.6%); func and capture then bounded core_clk to and from the phases"
top-p13,b119cc8+wt,top,placement,30.2,0.0,20.3,205,,38320,5961.4,"func and capture hold the phase gates at 0 in place of the phase clocks; capture and func +30.2 ps, shift +161.6 ps; 117 ingress pins had lost their buffers to repair, so top-p14 keeps every pin buffer"
part-r01,c1a7658+wt,partition,routing,31.8,0.0,3.3,0,0,65079,9921.1,"placement of part-p09; tree from the root mux with the router's own 25 ps skew bound (dropped in part-r02), 438-446 ps at SS; SRAMs on two copies of the bank clock gate from root level 1, 51-59 ps ahead at SS, 19-25 at FF; extracted SS/TT/FF setup +31.8/+137.9/+184.7 ps, hold +4.5/+5.5/+3.3 ps; hold cells 2.53% of cell area; util 60.8%; SLVT 7.0%; sign-off slack, electrical, placement and routing pass, clocks stopped"
ci-part-5aff5ca,5aff5ca,partition,placement,31.6,0.0,16.4,,,61199,9567.4,"CI rehearsal in a clean clone: synthesis 56,497 cells, placement identical to part-p09 (top-k loop +42.2 ps, util 59.8%, SLVT 7.3%); floorplan check, shift simulation, early sign-off and equivalence pass"
ci-top-5aff5ca,5aff5ca,top,placement,48.8,0.0,20.3,,,39006,6032.1,"CI rehearsal in a clean clone on the partition's views of ci-part-5aff5ca: synthesis 30,963 own cells; func and capture +48.8 ps, shift +137.3 ps, TNS 0, ideal clocks at SS; util 78.3%; SLVT 6.1%; floorplan check, shift simulation, early sign-off and equivalence pass"
top-r01,5aff5ca+wt,top,routing,-120.7,-59817.3,-477.8,164,0,55597,7199.3,"placement of top-p14 with the partition views of part-r02; tree from the core port with insertion delays, SRAM gate copies 31-45 ps ahead at SS (23-32 at FF) on 7-10 delay buffers, partition clock pins delayed to 306-323 ps at SS; func/capture SS setup -120.7 ps on port paths (about 70 ps of derate on a 700 ps tree plus hold cells), FF setup +100.2 ps, hold +11.3/+1.7 ps SS/FF; shift hold -477.8 ps at the scan inputs of partitions 1-3 (constraints conflict with capture setup); hold cells 12.34% of cell area; SLVT 14.8%; overflow 18 tracks before repair, 164 over adjusted capacity after, all with free tracks; GDS merged; detailed route ran before global route was judged; not signed off"
part-r02,5aff5ca+wt,partition,routing,28.7,0.0,7.0,0,0,64479,9841.9,"placement of part-p09; tree with the flow's own options (329-339 ps at SS, 481 buffers); SRAM gate copies on the root mux net with their test enable from the scan_en port buffer, 59-68 ps ahead at SS, 21-27 at FF; sign-off slack, clocks, electrical, placement, routing pass: func/capture SS setup +28.7 ps, hold +21.9/+14.0/+7.3 ps SS/TT/FF, shift hold FF +7.0 ps, clock slew 31.0 ps at TT, port skew 9.1 ps; hold cells 2.23% of cell area; util 60.6%; SLVT 6.1%; make partition-final reproduces the routed DEF"
part-r03,1435569,partition,routing,29.9,0.0,8.1,0,0,64358,9842.5,"sign-off PASS (27 checks); placement of part-p09 on the committed RTL; SRAM clock taps BUFx4f, 5 um into the rows and 3 um below the pin (VSS drop 3.94 mV in the first full run, 3.49 with BUFx4f at the pin, 1.69 mV = 0.24% now); SRAM clocks 38-47 ps ahead at SS, 14-19 at FF; setup +29.9 ps SS, hold +8.1 ps FF in every mode; clock slew 31.1 ps TT; port skew 8.4 ps; hold cells 2.26%; util 60.6%; SLVT 6.6%; power 54.5 mW on the workload; coverage 99.1/98.4%; mutants 90%/80%"
top-r02,d7ff005,top,routing,1.5,0.0,-5.2,,0,48976,6854.4,"placement of the committed RTL on part-r03's views; partition core_clk pins on branches from the port (253-273 ps at SS); shift phases a BUFx12f every 40 um, partition 0 matched to the top at FF by 3 delay buffers at the core mux's phase input; no repair on global routes; routed-database repair: capture at both corners, setup at SS, shift at FF and SS on scan paths and partition pins; one-corner reports: func/capture setup +1.5 ps SS, hold +6.6 ps FF; shift hold -3.1 ps FF, -5.2 ps SS on input-port paths; hold cells 10.6% of the top's cell area, 3.5% of the block's; SLVT 9.1% top, 7.2% block; util 78.9%; 0 router violations; flat timing passes (phase 0 skew 69.3 ps SS)"
top-r03,7db3419,top,routing,,0.0,-21.3,,0,48561,6828.5,"layout of record; full sign-off: setup met in every mode and corner, hold fails on input-port paths only (func/capture FF -14.3/-15.0 ps, shift FF -21.3 ps, SS -12.4, TT -8.5), electrical, crossings, ir (VDD 1.85%, VSS 1.83%), power, gatesim, clocks, lvs pass; mutants 23/30 with the proofs killed for memory; route report: capture SS setup -3.4 ps, func FF hold -10.8 ps; hold cells 10.33% top, 3.45% block; SLVT 12.7% top, 7.6% block; util 78.9%; register latency 531.8 ps SS; 0 router violations; a second build in another folder read -1.0 ps hold and +3.4 ps setup"
top-r04,df26893,top,routing,1.4,,-28.1,,0,48749,6839.0,"layout of record: M9 1.6 um straps every 5.2 um for each net (774 bump points a net); route report: func/capture SS setup +1.4/-2.1 ps, func/capture FF hold -10.8/-8.6 ps, shift hold -23.9 FF/-28.1 SS, all input-port paths; hold cells 10.41% top, 3.47% block; SLVT 13.7% top, 7.9% block; util 78.9%; 0 router violations; flat timing, memory test and final shift simulation pass; full sign-off in runs/top-r04.rst"
part-r04,7376623,partition,routing,32.7,0.0,4.1,0,0,63828,9820.1,"sign-off PASS (28 checks, die area goal included); die 152.82 x 228.96 um (34,990 um2), core margin 0.54 um; root clock mux buffered, LVT tree: register latency 279.7 ps SS / 176.3 ps FF (380.4 / 200.7 in part-r03); SRAM clocks 45-54 ps behind their writers at SS; hold margin 8 ps; setup +32.7 ps SS, hold +4.1 ps FF; clock slew 26.7 ps TT; hold cells 2.09%; util 61.1%; SLVT 5.4%; power 54.7 mW functional, 12.1 mW shift; drop 0.23% / 0.035%"
top-r05,beafda4,top,routing,21.4,0.0,0.2,,0,44193,6407.2,"sign-off PASS (29 checks, die area goal included) at 4 threads in 85 min; die 668.196 x 296.73 um (198,274 um2); core clock mux buffered, LVT tree, partition branches LVT BUFx16f every 60 um, partitions matched to the top registers they trade data with; register latency 471.1 ps SS / 275.3 ps FF (sign-off mean); routed repair adds an input-port hold step at FF, one corner and mode a session, within the SS setup slack; shift mode drops functional-input checks at scan flops' D pins; setup +21.4 ps SS, hold +0.16 ps FF (act_in), +9.5 ps shift FF; hold cells 7.21% top, 2.81% block; SLVT 5.2% block; util 78.6%; drop 1.92% VDD / 1.87% VSS functional (271.1 mW), 0.43% shift (59.2 mW); flat timing, memory test, final shift simulation pass"
release-r01,9cf6486,partition,routing,32.7,0.0,4.1,0,0,63828,9820.1,"make signoff with the release bars from a clean clone; routed DEF byte for byte that of part-r04; SIGNOFF PASS 28 checks (lock compared in the top's run), record 15 of 15, 30.8 min at 8 threads, 24.8 GiB machine peak, no swap"
release-r01,9cf6486,top,routing,21.4,0.0,0.2,,0,44193,6407.2,"make signoff with the release bars from a clean clone; routed DEF byte for byte that of top-r05; SIGNOFF PASS 30 checks, record 16 of 16, mutants 90% / 70%, 88.9 min at 4 threads, 36.3 GiB machine peak, no swap; shift variants pass power and ir; own checks pass (scan-toggle, routed-check, flat-timing, memory-test, scan-shift-final)"
bench-r01,1f02c86,both,function,,,,,,,,"sign-off's function checks (lock, design, bench, coverage, mutants, gatesim) on the strengthened testbench: partition mutants 93.3% / 85% (90% / 80% at release-r01), top 90% / 70%; bench and gatesim pass at both levels; layouts untouched"
spare-r01,7d0b185,partition,routing,24.9,0.0,8.2,,0,65239,9964.3,"spare cells: 92 clusters, 1,104 cells and 92 ties (118.0 um2, 1.24%), all free after routing; util 61.6% (61.1% without); route report setup +18.0 ps SS (+38.9 without), hold +6.9 ps FF; hold cells 2.13%; SLVT 4.3%; sign-off design, placement, routing, electrical, lvs, equiv and slack pass; clocks and constrained not judged"
spare-r01,7d0b185,top,routing,9.8,0.0,3.6,,0,45525,6537.3,"spare cells: 105 clusters, 1,260 cells and 105 ties (134.7 um2, 2.33%), all free after routing; util 78.6%; route report setup +12.1 ps SS (capture), hold +3.2 ps FF (capture, ing_data[96]); hold cells 7.81% top, 2.93% block; SLVT 4.30% block; sign-off slack, design, placement, lvs and equiv pass; routing, electrical, clocks, constrained and drc not run"
extract-r01,7a113f9,top,routing,10.6,0.0,1.4,,0,,,"trial rebuilds of the top from release 1.0's placement: the router's own extraction read 132.9 pF against sign-off's 121.7 pF, and constraints read before the wires chose the port budgets' reference register on bare pins; act_in[171] hold at FF +5.5 ps (own SPEF) against +0.14 ps (sign-off's SPEF); the stock port-hold repair then broke SS setup by 70 ps (-70.3 ps), mended by one-buffer-a-time delays; figures of the last trial"
part-r05,6daf21e,partition,routing,24.9,0.0,8.2,0,0,65239,9964.3,"sign-off PASS (28 checks, lock compared) with --record at 8 threads in 26.7 min; shift workload in full SIGNOFF PASS (28 checks) in 32.0 min; spare cells 92 clusters (1,104 cells, 92 ties, 1.24%); util 61.6%; hold cells 2.13%; clock slew 25.7 ps TT; power 54.6 mW functional, 12.1 mW shift; drop 0.22% / 0.035%; routed wires extracted as sign-off does"
top-r06,6daf21e,top,routing,2.5,0.0,4.1,,0,45528,6550.3,"sign-off PASS (29 checks, lock compared) with --record at 4 threads in 95.6 min; route report equals sign-off within 0.1 ps in every mode and corner; spare cells 105 clusters (1,260 cells, 105 ties, 2.33%); shift phases balanced at the pins of partitions 1 to 3 (10, 9 and 1 BUFx4f): phase means within 19 ps of phase 0 at SS, 5 ps at FF, flop pairs 2,439-2,549 ps; hold cells 7.98% top, 2.96% block; SLVT 4.3%; power 269.7 mW; drop 1.92% VDD / 1.86% VSS functional; mutants 90% / 70%; shift workload in full SIGNOFF PASS (29 checks) in 92.4 min, 59.0 mW, drop 0.42% / 0.41%; scan toggle 0.499-0.501"
release-r02,e21c459,partition,routing,24.9,0.0,8.2,0,0,65239,9964.3,"release 1.1: make signoff with the release bars from a clean clone, locked limits beside it; routed DEF byte for byte that of part-r05; SIGNOFF PASS 29 checks, lock compared, record 15 of 15, 28.8 min at 8 threads, 32.3 GiB machine peak, no swap; shift workload in full SIGNOFF PASS 28 checks in 27.4 min, 12.06 mW, drop 0.031% / 0.035%"
release-r02,e21c459,top,routing,2.5,0.0,4.1,,0,45528,6550.3,"release 1.1: make signoff with the release bars from a clean clone; routed DEF byte for byte that of top-r06; SIGNOFF PASS 30 checks, lock compared, record 16 of 16, mutants 90% / 70%, 85.4 min at 4 threads, 46.6 GiB machine peak, 1.8 GiB swap; shift workload in full SIGNOFF PASS 29 checks in 89.9 min, 59.03 mW, drop 0.42% / 0.41%; own checks pass (scan-toggle, routed-check, flat-timing, memory-test, scan-shift-final, spare-list); whole call 4 h 6 min"
drop-r02,e21c459,both,power,,,,,,,,"static drop of both levels added from release-r02's ir items (layouts of part-r05 and top-r06): functional 2.134% VDD / 2.083% VSS, 2.67% / 2.60% at 1.25 times the power; shift 0.455% / 0.446%, 0.57% / 0.56%; limit 3%; estimates (typical-only SRAM views)"
eco-r01,8c5e2cd,top,routing,2.4,0.0,4.2,,0,45528,6550.3,"metal-only fix of release 1.2 on release 1.1's routed top (start DEF and ODB checksums equal): 13 spares (11 in c009), 27 nets rerouted, masks M2-M7 and V1-V6; capture SS word-7 bits +14.4 to +28.3 ps after tries at -115.2, -68.9 and -2.3 ps; route reports within 0.1 ps of the start; frozen passes at both levels; sign-off without the function checks on try 4: 23 passed, levels/goals/record missed for the checks left out"
release-r03,98ac3f3,partition,routing,24.9,0.0,8.2,0,0,65239,9964.3,"first release run for release 1.2, clean clone, locked limits beside it; layouts and patch in 13 min, start checksums pass, patched DEF as eco-r01; partition SIGNOFF PASS 30 checks (frozen judged and passed, record 15 of 15) in 31.0 min, 28.9 GiB; shift variant in full SIGNOFF PASS 29 checks in 31.8 min"
release-r03,98ac3f3,top,routing,,,,,,45528,6550.3,"top's run stopped 3 min in after the design check failed: 13 bench runs, at most 12"
eco-r02,20f8d5c,top,routing,2.5,0.0,4.2,,0,45528,6550.3,"top's main run with the release bars in release-r03's clone: SIGNOFF FAIL, 30 passed, failed electrical (port_buffers: ring_apply met the patch's inverter ahead of any buffer); frozen, equiv, rtl, bench, gatesim, mutants 90% / 70%, drc, lvs, record 16 of 16 pass; 108 min, 46.7 GiB peak, 2.3 GiB swap; own checks pass but scan toggle; fixed at 8a5fc83 (electrical 19 of 19 and frozen alone pass on its layout)"
eco-r03,d890549,partition,routing,24.9,0.0,8.2,0,0,65239,9964.3,"partition of release 1.2 (release 1.1's, frozen judged and passed) with its SRAMs active on the shift workload (2.45 mW added to each); make signoff-partition SIGNOFF_SHIFT_FULL=1 at 29e2055 in the project's build: SIGNOFF PASS 29 checks, shift variant in full SIGNOFF PASS 29 checks, 31.663 mW shift (was 12.063)"
eco-r03,d890549,top,routing,2.5,0.0,4.2,,0,45528,6550.3,"release 1.2's patch with two mends (memory test only while ing_ready is low, ring hold register on apply_edge alone): 14 spares, 32 nets; tries -126.6 ps (!accept), +0.4 ps, met; SIGNOFF PASS 30 checks (92.6 min, 38.6 GiB) and shift variant in full SIGNOFF PASS 30 checks (84.0 min, 45.9 GiB, 0.2 GiB swap), frozen judged and passed; own checks of make signoff and handoff pass"
drop-r03,d890549,both,power,,,,,,,,"shift workload with every SRAM active: top 153.7 mW (was 59.0), drop 1.110% VDD / 1.080% VSS; partition 0.053% / 0.052%; both levels at 1.25 times the power 1.45% / 1.42% shift, 2.67% / 2.60% functional; limit 3%; estimates (typical-only SRAM views)"
memory-r03,8a8762c,top,routing,2.5,0.0,4.2,,0,45528,6550.3,"one make signoff call in a clean clone on a machine of 47.2 GiB without swap: the guard added 25 GiB of swap; partition SIGNOFF PASS 29 checks (34.2 min), top SIGNOFF PASS 30 checks (119.4 min; 46.8 GiB memory and 2.9 GiB swap at the peak, with the mutant check's two synthesis passes side by side); shift variants power and drop only, pass; own checks pass; exit 0 in 207 min; recorded figures unchanged"
