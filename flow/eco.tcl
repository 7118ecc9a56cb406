# routed layout, timed on sign-off's parasitics
foreach name {ECO_IN ECO_OUT ECO_SDC ECO_RC ECO_WIRE_RC ECO_SPEF_SLOW ECO_SPEF_FAST ECO_SLOW_LIBS ECO_FAST_LIBS ECO_KIT_SLOW_LIBS
  ECO_KIT_FAST_LIBS ECO_FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "$name is not set"
  }
}
foreach file [concat $::env(ECO_IN) $::env(ECO_SDC) $::env(ECO_RC) $::env(ECO_WIRE_RC) $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST) \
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
# 0.15 ns, because the kit's cell liberty, which chip integration reads, is aimed at 0.10 ns, and on the
# narrow trial layout the final extraction read 0.03 ns less than this session's view
set ::setup_margin 0.15
set ::hold_margin 0.05
proc misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  utl::info FLW 962 [format "setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout misses" $setup $hold $electrical]
  return [expr {$setup < $::setup_margin || $hold < $::hold_margin || $electrical > 0}]
}

# mean clk arrival at the flops, slow corner, late derate
proc clk_mean_arrival {} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
          set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
          incr count
        }
      }
      $paths finish
    }
  }
  if {!$count} {
    utl::error FLW 965 "no flop clocked by clk at the slow corner"
  }
  return [expr {$sum / $count}]
}
set mean [clk_mean_arrival]
utl::info FLW 966 [format "mean clk arrival %.3f ns" $mean]

# the two revisions' trees come out apart. delay cells between the clk port and the trunk bring the
# earlier one's mean arrival to the other's, so that the chip sees one clock latency for both revisions.
set pad_target ""
if {[info exists ::env(ECO_CLOCK_MEAN)] && $::env(ECO_CLOCK_MEAN) ne ""} {
  set pad_target $::env(ECO_CLOCK_MEAN)
  if {![string is double -strict $pad_target]} {
    utl::error FLW 967 "ECO_CLOCK_MEAN is no time: '$pad_target'"
  }
}
set pad_needed [expr {$pad_target ne "" && $pad_target - $mean > 0.05}]

# sign-off holds clock pins to 150 ps of slew at the typical corner, about 0.19 ns at the slow one. the
# builder can leave a far register on a leaf of its own cluster, so such a pin gets a buffer beside it
set ::clock_slew_bound 0.15
proc slow_clock_pins {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] > $::clock_slew_bound} {
      lappend found $pin
    }
  }
  utl::info FLW 969 [format "%d register clock pins over %.2f ns of slew" [llength $found] $::clock_slew_bound]
  return $found
}
set slow_pins [slow_clock_pins]

if {![misses] && !$pad_needed && ![llength $slow_pins]} {
  utl::info FLW 963 "nothing to repair"
  write_db $::env(ECO_OUT)
  exit
}

# instances as they stand, to find what a repair touched
set block [ord::get_db_block]
proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# only new and resized cells move in legalization, and the nets of every cell that is new, resized or
# moved lose their wires, for the router to redo
proc route_changes {before} {
  set block [ord::get_db_block]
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
}

set before [placed_cells]
remove_fillers
global_route -start_incremental

# each pad takes the candidate that lands nearest the target
if {$pad_needed} {
  set db [ord::get_db]
  set box [[$block findBTerm clk] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMax]] + 15}]
  set candidates {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set index 0
  while {$pad_target - $mean > 0.05 && $index < 4} {
    set inserted [insert_buffer -net [get_nets clk] -buffer_cell [lindex $candidates 0] -buffer_name clock_pad_$index \
      -net_name clock_pad_net_$index -location [list $x [expr {$y + 5 * $index}]]]
    set pad [sta::sta_to_db_inst $inserted]
    set best ""
    foreach cell $candidates {
      $pad swapMaster [$db findMaster $cell]
      set landed [clk_mean_arrival]
      if {$best eq "" || abs($pad_target - $landed) < abs($pad_target - [lindex $best 1])} {
        set best [list $cell $landed]
      }
    }
    lassign $best cell mean
    $pad swapMaster [$db findMaster $cell]
    $pad setDoNotTouch 1
    utl::info FLW 968 [format "%s at the clk root: mean arrival %.3f ns against the other revision's %.3f ns" $cell $mean $pad_target]
    incr index
  }
}

set index 0
foreach pin $slow_pins {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMax]]
  set buffer [insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 -buffer_name clock_sink_$index \
    -net_name clock_sink_net_$index -location [list $x $y]]
  set_dont_touch $buffer
  incr index
}
if {$index} {
  slow_clock_pins
}

repair_design
repair_timing -setup_margin $::setup_margin -hold_margin $::hold_margin -repair_tns 100

route_changes $before

# the router can lead a net that it reroutes round the congestion far round a macro, past what its driver
# may carry: in run 22 a net of 511 um came back at 2,268 um and 311 fF on an sg13g2_buf_1. the wires are
# estimated again from their routes with the fitted capacitance, and drivers that now miss a limit are
# repaired, timing with them, and routed once more
source $::env(ECO_WIRE_RC)
estimate_parasitics -global_routing
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
utl::info FLW 987 "$electrical slew, capacitance or fanout misses on the routed wires"
if {$electrical} {
  set before [placed_cells]
  global_route -start_incremental
  repair_design
  repair_timing -setup_margin $::setup_margin -hold_margin $::hold_margin -repair_tns 100
  route_changes $before
}
check_antennas
filler_placement $::env(ECO_FILL_CELLS)
global_connect
misses
write_db $::env(ECO_OUT)
