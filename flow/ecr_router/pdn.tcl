# Top power grid

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the strip and the edge columns
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over everything, joining the partitions' M6 pins to the mesh
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 and M9 mesh under the bumps. M8 and M9 take at most 2 um, so each net
# gets an M8 strap every 10 um and an M9 strap of 1.6 um every 5.2 um, 1 um
# apart as the spacing table asks for wires over 1 um wide. That lays nearly
# as much M9 under each net as an 8 um strap every 25 um. Each bump feeds the
# three or four straps of its net that cross its footprint. With 6 um straps
# every 25 um and 1.6 um on M8 the drop at the outer partitions read 2.10%,
# against 2.0%, most of it in the spreading from the bumps on M9.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

# Vias. The M6 to M7 and M8 to M9 cut pitches keep pdngen's arrays apart
# enough for the deck's via spacing, which its defaults break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: the top's M7 straps drop onto their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ecr_partition \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

# SRAMs: the strip's M5 straps cross their M4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
