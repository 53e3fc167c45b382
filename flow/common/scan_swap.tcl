# Scan flop swap

# Every plain flop becomes the scan flop of the same size and threshold, with
# its scan enable on the scan_en port. Scan inputs stay open until the chains
# are stitched after global placement. Flops whose names match SCAN_EXCLUDE
# stay plain and off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$scan_enable getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${size}_ASAP7_75t_${vt} for $name"
  }

  # Note the signal nets, then rebuild the instance under its own name
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets [[$iterm getMTerm] getName] $net
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $kept kept plain"
