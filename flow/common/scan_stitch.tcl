# Scan chain stitch by location

# Runs after the first global placement. The scan flops are cut into
# SCAN_CHAINS vertical strips of equal count, west to east. Chain i runs north
# through the west half of strip i and back south through its east half, so
# both of its ends lie near the south edge, where its ports are. Chain i uses
# the ports scan_in and scan_out of index SCAN_FIRST_PORT + i.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chains $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set root_patterns [expr {[info exists ::env(SCAN_CLOCK_ROOT)] ? $::env(SCAN_CLOCK_ROOT) : "u_clock_mux.u_mux"}]

# Follow a clock pin back to the root through gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Collect the scan flops and check their clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  set known 0
  foreach pattern $root_patterns {
    if {[string match $pattern $root]} {
      set known 1
    }
  }
  if {!$known} {
    error "scan_stitch: [$inst getName] is clocked from '$root', not from $root_patterns"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}
puts "scan_stitch: $total scan flops, all clocked from $root_patterns"

# Order each chain as a U within its strip
set by_x [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set middle [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
  lappend orders [lmap entry [concat $up $down] {lindex $entry 0}]
}

# Free a scan output from its tie cell and port buffer
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_if_unread $input
    }
  }
}

# Remove a net that nothing reads any more, with its tie cell
proc remove_if_unread {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[string match "TIE*" [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

# Stitch each chain and write the listing
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set listing [open $::env(SCAN_LISTING) w]
puts $listing "# chain scan_in scan_out length inversions, then one scan cell a line, scan_in first"
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set port [expr {$first_port + $chain}]
  set port_in [$block findBTerm "scan_in\[$port\]"]
  set port_out [$block findBTerm "scan_out\[$port\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "scan_stitch: no scan_in or scan_out port $port for chain $chain"
  }

  # Start the chain on a buffer of its own by the scan_in pin. The ports were
  # unread when the flow buffered its ports, so they have none yet.
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
  set pin_box [[lindex [$port_in getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect [$port_in getNet]
  set previous [odb::dbNet_create $block "scan_chain_in_$port"]
  [$in_buffer findITerm Y] connect $previous

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${port}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # End the chain on a buffer of its own at the last cell. Constant outputs
  # can share one tie net after the placer removed their buffers, so a shared
  # port is moved to a net of its own first.
  set out_net [$port_out getNet]
  if {[llength [$out_net getBTerms]] > 1} {
    $port_out disconnect
    set out_net [odb::dbNet_create $block "scan_chain_out_$port"]
    $port_out connect $out_net
  } else {
    free_output $out_net
  }
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  # Each scan cell passes its bit on inverted
  set length [llength $order]
  puts $listing "chain $port scan_in\[$port\] scan_out\[$port\] $length $length"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  puts "scan_stitch: chain $chain, $length cells"
}
close $listing

global_connect
puts "scan_stitch: listing written to $::env(SCAN_LISTING)"
