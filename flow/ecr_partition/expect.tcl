# Partition floorplan expectations

# Cells, taps and SRAMs over the core, after placement. Routing is to end at
# 62% at most, and the clock tree, hold buffers and repair still add about a
# point on the outline of the specification's die area goal.
set expect(utilization_pct) {55.0 61.5}

# Score-bank SRAMs, R0 or mirrored, with rows cut 2.16 um around them
set expect(macro_master) {fakeram_256x128}
set expect(macro_count)  {8}
set expect(macro_orient) {R0 MY}
set expect(macro_halo_um) 2.16

# Pin rules, first match wins: the bus west and east on M6, all else south
set expect(pins) {
  {act_in*  W {M6}}
  {act_out* E {M6}}
  {*        S {M3 M5}}
}
set expect(pin_pairs) {{act_in act_out}}

# Layers
set expect(max_signal_layer) M6
set expect(supply_pin_layer) M6

# Scan
set expect(chains) 8
set expect(scan_exclude) {}
