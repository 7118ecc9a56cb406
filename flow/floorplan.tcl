set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

set west_strip 300.0
set halo 20.0
set pin_halo 15.0
set lane_channel 100.0
set seam_gap 7.56
set column_gap 80.0
set mouth_depth 40.0
set cir_channel 80.0
set context_channel 80.0
set east_limit [expr {(1.0 - $::env(EAST_FREE_SHARE)) * $core_width - $halo}]

proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc index_of {inst pattern} {
  regexp $pattern [$inst getName] -> index
  return $index
}

# x and y from the core's lower left; the blockage keeps cells off the halo
proc place_macro {inst x y orient halo_south halo_north halo_side} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {round(([ord::dbu_to_microns [$core xMin]] + $x) / 0.01) * 0.01}]
  set y [expr {round(([ord::dbu_to_microns [$core yMin]] + $y) / 0.01) * 0.01}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - [ord::microns_to_dbu $halo_side]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo_south]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $halo_side]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo_north]}]
  utl::info FLW 910 "[$inst getName] at $x $y $orient"
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# fold column: lane pairs south to north, set 0 pins up, set 1 pins down across the lane channel.
# pairs stand two rows apart, because abutting macros break the Metal2 and well spacing rules at the
# seam, and the seam rows are kept free of cells
set fold_0 [find_macros {g_lane\\?\[([0-9]+)\\?\]\.u_fold_lane\.u_ram_set0\.u_macro$}]
set fold_1 [find_macros {g_lane\\?\[([0-9]+)\\?\]\.u_fold_lane\.u_ram_set1\.u_macro$}]
if {[llength $fold_0] != 6 || [llength $fold_1] != 6} {
  utl::error FLW 911 "expected six fold macros of each set, found [llength $fold_0] and [llength $fold_1]"
}
lassign [master_size [lindex $fold_0 0]] fold_width fold_height
set pair_height [expr {2 * $fold_height + $lane_channel}]
set pair_pitch [expr {$pair_height + $seam_gap}]
set pairs_per_column [expr {$core_height >= 6 * $pair_pitch + 2 * $halo ? 6 : 3}]
set column_height [expr {$pairs_per_column * $pair_pitch - $seam_gap}]
set fold_bottom [expr {($core_height - $column_height) / 2}]
foreach set0 $fold_0 set1 $fold_1 {
  set lane [index_of $set0 {g_lane\\?\[([0-9]+)}]
  set column [expr {$lane / $pairs_per_column}]
  set row [expr {$lane % $pairs_per_column}]
  set x [expr {$west_strip + $halo + $column * ($fold_width + $column_gap)}]
  set y [expr {$fold_bottom + $row * $pair_pitch}]
  place_macro $set0 $x $y MX [expr {$row == 0 ? $halo : $seam_gap / 2}] $pin_halo $halo
  place_macro $set1 $x [expr {$y + $fold_height + $lane_channel}] R0 $pin_halo \
    [expr {$row == $pairs_per_column - 1 ? $halo : $seam_gap / 2}] $halo
}

# global routing overflowed between the two columns and at the lane channels' mouths, so the gap
# between the columns is left to the router and the outer mouths are kept clear of logic at placement
proc blockage {x0 y0 x1 y1} {
  set core [[ord::get_db_block] getCoreArea]
  return [odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$core xMin] + [ord::microns_to_dbu $x0]}] [expr {[$core yMin] + [ord::microns_to_dbu $y0]}] \
    [expr {[$core xMin] + [ord::microns_to_dbu $x1]}] [expr {[$core yMin] + [ord::microns_to_dbu $y1]}]]
}
set columns [expr {6 / $pairs_per_column}]
set fold_west [expr {$west_strip + $halo}]
set fold_east [expr {$fold_west + $columns * $fold_width + ($columns - 1) * $column_gap}]
for {set column 1} {$column < $columns} {incr column} {
  set x [expr {$fold_west + $column * ($fold_width + $column_gap)}]
  blockage [expr {$x - $column_gap}] $fold_bottom $x [expr {$fold_bottom + $column_height}]
}
for {set row 0} {$row < $pairs_per_column} {incr row} {
  set y [expr {$fold_bottom + $row * $pair_pitch + $fold_height}]
  [blockage [expr {$fold_west - $mouth_depth}] $y $fold_west [expr {$y + $lane_channel}]] setSoft
  [blockage $fold_east $y [expr {$fold_east + $mouth_depth}] [expr {$y + $lane_channel}]] setSoft
}

# cir store: two facing pairs in the south-east
set cir [find_macros {u_cir\.g_slot\\?\[([0-9]+)\\?\]\.u_ram\.u_macro$}]
if {[llength $cir] != 4} {
  utl::error FLW 912 "expected four cir macros, found [llength $cir]"
}
lassign [master_size [lindex $cir 0]] cir_width cir_height
foreach inst $cir {
  set slot [index_of $inst {g_slot\\?\[([0-9]+)}]
  set pair [expr {$slot / 2}]
  set x [expr {$east_limit - (2 - $pair) * $cir_width - (1 - $pair) * 2 * $halo}]
  if {$slot % 2 == 0} {
    place_macro $inst $x $halo MX $halo $pin_halo $halo
  } else {
    place_macro $inst $x [expr {$halo + $cir_height + $cir_channel}] R0 $pin_halo $halo $halo
  }
}

# results below the apb pins, pins down
set results [find_macros {u_results\.u_ram\.u_macro$}]
if {[llength $results] != 1} {
  utl::error FLW 914 "expected one results macro"
}
lassign [master_size $results] results_width results_height
set x [expr {min(0.7 * $core_width - $results_width / 2, $east_limit - $results_width)}]
place_macro $results $x [expr {$core_height - $halo - $results_height}] R0 $pin_halo $halo $halo

# anchor contexts: a facing pair at the east limit below the results macro, or at mid-height by the nb
# pins in the outline sized from synthesis. at mid-height the pair splits the correlator's east half,
# and lag cells that straddle it missed the placed timing target by 0.16 to 0.49 ns
set word_a [find_macros {u_sched\.u_ram_word_a\.u_macro$}]
set word_b [find_macros {u_sched\.u_ram_word_b\.u_macro$}]
if {[llength $word_a] != 1 || [llength $word_b] != 1} {
  utl::error FLW 913 "expected one context macro of each word"
}
lassign [master_size $word_a] context_width context_height
set x [expr {$east_limit - $context_width}]
if {$::env(FROZEN_OUTLINE) == 1} {
  set context_top [expr {$core_height - $halo - $results_height - 3 * $halo}]
  set channel_y [expr {$context_top - $context_height - $context_channel}]
} else {
  set channel_y [expr {$core_height / 2 - $context_channel / 2}]
}
place_macro $word_a $x [expr {$channel_y - $context_height}] MX $halo $pin_halo $halo
place_macro $word_b $x [expr {$channel_y + $context_channel}] R0 $pin_halo $halo $halo

# every macro placed once, none overlapping
set macros [find_macros {.}]
if {[llength $macros] != 19} {
  utl::error FLW 915 "expected 19 macros, found [llength $macros]"
}
foreach a $macros {
  if {[$a getPlacementStatus] ne "FIRM"} {
    utl::error FLW 916 "[$a getName] was not placed"
  }
  set box_a [$a getBBox]
  if {[$box_a xMin] < [$core xMin] || [$box_a yMin] < [$core yMin] ||
      [$box_a xMax] > [$core xMax] || [$box_a yMax] > [$core yMax]} {
    utl::error FLW 917 "[$a getName] leaves the core"
  }
  foreach b $macros {
    if {$a eq $b} continue
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      utl::error FLW 918 "[$a getName] overlaps [$b getName]"
    }
  }
}

# the context channel holds the scheduler's capture registers; correlator cells placed there straddle
# the macro pair, whose Metal2 and Metal4 obstructions send their wires round the macros
[blockage [expr {$east_limit - $context_width}] [expr {$channel_y + $pin_halo}] \
  $east_limit [expr {$channel_y + $context_channel - $pin_halo}]] setSoft

# root clock gates in a block of three by four at the east end of the centre's box, each with room on
# its west for its enable register; the trunk enters the lane channel at its east mouth. the local gates
# of the control units are left to placement beside their banks
set root_gates [list {^u_corr\.g_cluster\\?\[[0-9]+\\?\]\.u_clock_gate\.u_icg$} {^u_gate_front\.u_icg$} \
  {^u_cir\.u_clock_gate\.u_icg$} {^u_results\.u_gate_results\.u_icg$} {^u_gate_mbist\.u_icg$}]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  foreach pattern $root_gates {
    if {[regexp $pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
}
if {[llength $gates] != 12} {
  utl::error FLW 920 "expected 12 root clock gates, found [llength $gates]"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set site_width 0.48
set row_height 3.78
set slot_width [expr {53 * $site_width}]
set columns 3
set die_x [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set die_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2}]
set east [expr {$die_x + 0.04 * 2 * $die_x}]
set west [expr {$core_x + round(($east - $columns * $slot_width - $core_x) / $site_width) * $site_width}]
set rows [expr {int(ceil([llength $gates] / double($columns)))}]
set south [expr {$core_y + round(($die_y - $core_y) / $row_height - $rows / 2) * $row_height}]
set index 0
foreach inst $gates {
  set x [expr {$west + ($index % $columns) * $slot_width + 36 * $site_width}]
  set y [expr {$south + ($index / $columns) * $row_height}]
  set orient R0
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [ord::microns_to_dbu $y]} {
      set orient [$row getOrient]
    }
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr index
}
utl::info FLW 919 "[llength $gates] root clock gates at the centre"
