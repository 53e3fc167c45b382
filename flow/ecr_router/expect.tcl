# Top floorplan expectations

# Cells, taps, SRAMs and partitions over the core, after placement. The
# partitions cover most of it, so the band is narrow.
set expect(utilization_pct) {76.0 82.0}

# Partitions and SRAMs, R0 or mirrored, on the routing-track grid, with rows
# cut 2 um around them
set expect(macro_master) {ecr_partition fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
set expect(macro_count)  {4 4 4 2}
set expect(macro_orient) {R0 MY}
set expect(macro_grid_um) 0.576
set expect(macro_halo_um) 2.0

# Pin rules, first match wins: the bus west and east on the partitions' layer,
# all else south
set expect(pins) {
  {act_in*  W {M6}}
  {act_out* E {M6}}
  {*        S {M5}}
}
set expect(pin_pairs) {{act_in act_out}}

# Layers: signals up to M7, supply to M9, fed at the bumps' source points with
# no supply pins
set expect(max_signal_layer) M7
set expect(supply_pin_layer) {}
set expect(max_supply_layer) M9

# Scan: chains 32 to 39, with the test-clock domain plain
set expect(chains) 8
set expect(first_chain) 32
set expect(scan_exclude) {u_shift_divider.*}
