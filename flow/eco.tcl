# routed layout, timed on sign-off's parasitics
foreach name {ECO_IN ECO_OUT ECO_SDC ECO_RC ECO_SPEF_SLOW ECO_SPEF_FAST ECO_SLOW_LIBS ECO_FAST_LIBS ECO_KIT_SLOW_LIBS
  ECO_KIT_FAST_LIBS ECO_FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "$name is not set"
  }
}
foreach file [concat $::env(ECO_IN) $::env(ECO_SDC) $::env(ECO_RC) $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST) \
  $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS) $::env(ECO_KIT_SLOW_LIBS) $::env(ECO_KIT_FAST_LIBS)] {
  if {![file readable $file]} {
    utl::error FLW 961 "cannot read $file"
  }
}

# the kit's cells (kit_slow, kit_fast) beside the flow's, on the same parasitics, so that the repair works to
# the worse of the two liberty revisions
define_corners slow fast kit_slow kit_fast
foreach {corner libs} [list slow $::env(ECO_SLOW_LIBS) fast $::env(ECO_FAST_LIBS) \
  kit_slow $::env(ECO_KIT_SLOW_LIBS) kit_fast $::env(ECO_KIT_FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC)
foreach {corner spef} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST) \
  kit_slow $::env(ECO_SPEF_SLOW) kit_fast $::env(ECO_SPEF_FAST)] {
  read_spef -corner $corner $spef
}

# the margins cover the difference between the flow's extraction and sign-off's. setup is repaired to
# 0.12 ns, because the kit's cell liberty, which chip integration reads, is aimed at 0.10 ns
set ::setup_margin 0.12
set ::hold_margin 0.05
proc misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  utl::info FLW 962 [format "setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout misses" $setup $hold $electrical]
  return [expr {$setup < $::setup_margin || $hold < $::hold_margin || $electrical > 0}]
}

if {![misses]} {
  utl::info FLW 963 "nothing to repair"
  write_db $::env(ECO_OUT)
  exit
}

# instances as they stand, to find what the repair touched
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup_margin $::setup_margin -hold_margin $::hold_margin -repair_tns 100

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of every cell that is new, resized or moved lose their wires, for the router to redo
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 964 "[dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
check_antennas
filler_placement $::env(ECO_FILL_CELLS)
global_connect
misses
write_db $::env(ECO_OUT)
