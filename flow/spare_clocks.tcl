set block [ord::get_db_block]
set spares {}
set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } else {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      set box [$inst getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
    }
  }
}
set map_file $::env(RESULTS_DIR)/spare_clocks.txt

# the narrow revision keeps the base's connections, so that its logic stays the base's
if {$::env(NARROW) == 1} {
  if {![file readable $map_file]} {
    utl::error FLW 975 "cannot read the base's spare clocks in $map_file"
  }
  set file [open $map_file]
  set connected 0
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      utl::error FLW 976 "spare clock line '$line' names no flop or net of this layout"
    }
    [$inst findITerm CLK] connect $net
    incr connected
  }
  close $file
  if {$connected != [llength $spares]} {
    utl::error FLW 977 "$connected spare clocks in $map_file for [llength $spares] spare flops"
  }
  utl::info FLW 978 "$connected spare flops on the base's clock nets"
  return
}

# each spare flop takes the clock net that most of its eight nearest registers share, the nearest on a tie
set file [open $map_file w]
foreach inst $spares {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near [lrange [lsort -integer -index 0 [lmap entry $registers {
    list [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}] [lindex $entry 2]
  }]] 0 7]
  set votes [dict create]
  foreach entry $near {
    dict incr votes [lindex $entry 1]
  }
  set best ""
  foreach entry $near {
    set net [lindex $entry 1]
    if {$best eq "" || [dict get $votes $net] > [dict get $votes $best]} {
      set best $net
    }
  }
  [$inst findITerm CLK] connect $best
  puts $file [list [$inst getName] [$best getName]]
}
close $file
utl::info FLW 974 "[llength $spares] spare flops on the clock nets of their neighbours"
