# Spare cell list

foreach name {SPARE_DB SPARE_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare_list: $name is not set"
  }
}
if {![file readable $::env(SPARE_DB)]} {
  error "spare_list: no database $::env(SPARE_DB)"
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell whether a spare still has its inputs on a spare tie and its outputs open
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && [string match spare_* [$source getName]]
          && [string match TIE* [[$source getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# Collect the spare cells and their ties, by name
set rows {}
set cells 0
set ties 0
set used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![$inst isPlaced]} {
    error "spare_list: $name is not placed"
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    incr ties
  } elseif {[spare_free $inst]} {
    incr cells
  } else {
    puts "spare_list: $name is in use, left off the list"
    incr used
    continue
  }
  if {![$inst isDoNotTouch]} {
    error "spare_list: $name has lost its dont_touch"
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
if {$cells == 0} {
  error "spare_list: no free spare cells in $::env(SPARE_DB)"
}

# Write one line a cell, sorted by name
file mkdir [file dirname $::env(SPARE_LIST)]
set file [open $::env(SPARE_LIST) w]
puts $file "instance,master,x_um,y_um,orientation"
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row name master x y orientation
  puts $file [format "%s,%s,%.3f,%.3f,%s" $name $master $x $y $orientation]
}
close $file
puts "spare_list: $cells free spare cells, $used in use, and $ties ties of [$block getName] in $::env(SPARE_LIST)"
