# hooks are sourced inside a proc, and the procs below share these
global spare_flop_row spare_gate_row spare_tie_loads spare_group_width spare_row_height spare_site_width spare_rows_at spare_keepouts spare_soft

set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend existing $inst
  }
}

# a group in two rows: the flops with two ties, the gates above them. each tie drives six inputs,
# because the library's fanout limit of 8 binds tie cells too
set spare_flop_row {tielo_0 sg13g2_tielo flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1 tiehi_0 sg13g2_tiehi}
set spare_gate_row {tielo_1 sg13g2_tielo inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
  and2 sg13g2_and2_1 or2 sg13g2_or2_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_1 tiehi_1 sg13g2_tiehi}
set spare_tie_loads {
  tielo_0 {flop_0 D flop_0 SCD flop_0 SCE flop_1 D flop_1 SCD flop_1 SCE}
  tiehi_0 {flop_0 RESET_B flop_1 RESET_B mux2 A0 mux2 A1 mux2 S buf A}
  tielo_1 {inv_0 A inv_1 A nor2 A nor2 B or2 A or2 B}
  tiehi_1 {nand2 A nand2 B and2 A and2 B xor2 A xor2 B}
}

proc row_width {cells} {
  set width 0
  foreach {cell master} $cells {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}
set spare_group_width [expr {max([row_width $spare_flop_row], [row_width $spare_gate_row])}]
set spare_row_height [[[lindex [$block getRows] 0] getBBox] dy]
set spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# rows by their lower edge, and what a group must not cover: blockages, macros and fixed cells
set spare_rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows_at [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set spare_keepouts {}
set spare_soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend spare_soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_covering {y x0 x1} {
  if {![dict exists $::spare_rows_at $y]} {
    return NULL
  }
  foreach span [dict get $::spare_rows_at $y] {
    lassign $span low high row
    if {$x0 >= $low && $x1 <= $high} {
      return $row
    }
  }
  return NULL
}

proc free_box {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# the legal group origin nearest a target point, on the site grid of two stacked rows
proc find_spot {target_x target_y reach {avoid_soft 1}} {
  set margin [expr {$reach + $::spare_group_width + 2 * $::spare_row_height}]
  set near {}
  foreach box [concat $::spare_keepouts [expr {$avoid_soft ? $::spare_soft : {}}]] {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $target_x - $margin && $bx0 < $target_x + $margin && $by1 > $target_y - $margin && $by0 < $target_y + $margin} {
      lappend near $box
    }
  }
  set best {}
  dict for {y spans} $::spare_rows_at {
    if {abs($y - $target_y) > $reach} continue
    set above [expr {$y + $::spare_row_height}]
    set x_origin [lindex $spans 0 0]
    set center [expr {$x_origin + round(double($target_x - $::spare_group_width / 2 - $x_origin) / $::spare_site_width) * $::spare_site_width}]
    set steps [expr {$reach / $::spare_site_width}]
    for {set step -$steps} {$step <= $steps} {incr step 2} {
      set x [expr {$center + $step * $::spare_site_width}]
      set cost [expr {abs($step * $::spare_site_width) + abs($y - $target_y)}]
      if {[llength $best] && $cost >= [lindex $best 0]} continue
      set x1 [expr {$x + $::spare_group_width}]
      if {[row_covering $y $x $x1] eq "NULL" || [row_covering $above $x $x1] eq "NULL"} continue
      if {![free_box $near $x $y $x1 [expr {$above + $::spare_row_height}]]} continue
      set best [list $cost $x $y]
    }
  }
  return [lrange $best 1 2]
}

proc place_row {group cells x y} {
  set block [ord::get_db_block]
  set row [row_covering $y $x [expr {$x + $::spare_group_width}]]
  foreach {cell master} $cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$cell]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

set ::spare_group_count 0
proc add_group {x y} {
  set block [ord::get_db_block]
  set group [format %03d $::spare_group_count]
  place_row $group $::spare_flop_row $x $y
  place_row $group $::spare_gate_row $x [expr {$y + $::spare_row_height}]
  dict for {tie loads} $::spare_tie_loads {
    set driver [$block findInst spare_${group}_$tie]
    set net [odb::dbNet_create $block spare_${group}_${tie}_net]
    [$driver findITerm [expr {[string match tiehi* $tie] ? "L_HI" : "L_LO"}]] connect $net
    foreach {cell pin} $loads {
      [[$block findInst spare_${group}_$cell] findITerm $pin] connect $net
    }
  }

  # repair must neither size nor remove the gates; a flop under dont_touch would stop the tree builder
  foreach {cell master} [concat $::spare_flop_row $::spare_gate_row] {
    if {![string match flop_* $cell]} {
      [$block findInst spare_${group}_$cell] setDoNotTouch 1
    }
  }
  lappend ::spare_keepouts [list $x $y [expr {$x + $::spare_group_width}] [expr {$y + 2 * $::spare_row_height}]]
  incr ::spare_group_count
}

# macro channels: groups on the centre line between the two bands of capture registers, since a spare
# outside a channel reaches its middle only through a mouth. the context channel is a soft blockage that
# keeps other logic away from its registers, and fixed spares may stand in it
set channel_pairs {}
for {set lane 0} {$lane < 6} {incr lane} {
  lappend channel_pairs "lane $lane" "g_lane\\\[$lane\\\].u_fold_lane.u_ram_set0.u_macro" \
    "g_lane\\\[$lane\\\].u_fold_lane.u_ram_set1.u_macro" 4 1
}
lappend channel_pairs "cir 0" {u_cir.g_slot\[0\].u_ram.u_macro} {u_cir.g_slot\[1\].u_ram.u_macro} 3 1
lappend channel_pairs "cir 1" {u_cir.g_slot\[2\].u_ram.u_macro} {u_cir.g_slot\[3\].u_ram.u_macro} 3 1
lappend channel_pairs context u_sched.u_ram_word_a.u_macro u_sched.u_ram_word_b.u_macro 4 0

# the corridor between the cir store and the fold column's south-east macro gets no grid point, since both
# neighbouring points fall on halos
lappend channel_pairs corridor {u_cir.g_slot\[1\].u_ram.u_macro} "g_lane\\\[3\\\].u_fold_lane.u_ram_set0.u_macro" 3 1
set channels {}
foreach {channel lower upper count avoid_soft} $channel_pairs {
  set lower [$block findInst $lower]
  set upper [$block findInst $upper]
  if {$lower eq "NULL" || $upper eq "NULL"} {
    utl::error FLW 971 "no macro pair for the $channel channel"
  }
  lappend channels [list $channel [$lower getBBox] [$upper getBBox] $count $avoid_soft]
}

# a revision cut from a layout with spares keeps them: groups beyond the core move whole to the nearest
# free spot inside it, and the rest stay where they are
if {[llength $existing]} {
  set core [$block getCoreArea]
  set groups [dict create]
  foreach inst $existing {
    regexp {^spare_([0-9]+)_} [$inst getName] -> group
    dict lappend groups $group $inst
  }
  # moved groups keep out of the macro channels, whose bands hold the capture registers
  foreach entry $channels {
    lassign $entry channel low high
    lappend spare_keepouts [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
  }
  set moved 0
  dict for {group insts} $groups {
    set outside 0
    set y_min {}
    foreach inst $insts {
      if {[$inst getPlacementStatus] ne "FIRM"} continue
      set box [$inst getBBox]
      if {[$box xMax] > [$core xMax]} {
        set outside 1
      }
      if {$y_min eq "" || [$box yMin] < $y_min} {
        set y_min [$box yMin]
      }
    }
    if {!$outside} continue
    set spot {}
    foreach reach {50 100 200 400} {
      set spot [find_spot [expr {[$core xMax] - $spare_group_width}] $y_min [ord::microns_to_dbu $reach]]
      if {[llength $spot]} break
    }
    if {![llength $spot]} {
      utl::error FLW 979 "no room inside the core for spare group $group"
    }
    lassign $spot x y
    foreach cells [list $spare_flop_row $spare_gate_row] row_y [list $y [expr {$y + $spare_row_height}]] {
      set row [row_covering $row_y $x [expr {$x + $spare_group_width}]]
      set cell_x $x
      foreach {cell master} $cells {
        set inst [$block findInst spare_${group}_$cell]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
          $inst setPlacementStatus PLACED
          $inst setOrient [$row getOrient]
          $inst setLocation $cell_x $row_y
          $inst setPlacementStatus FIRM
        }
        incr cell_x [[[ord::get_db] findMaster $master] getWidth]
      }
    }
    lappend spare_keepouts [list $x $y [expr {$x + $spare_group_width}] [expr {$y + 2 * $spare_row_height}]]
    incr moved
  }
  utl::info FLW 980 "[dict size $groups] spare groups kept, $moved moved into the core"
  return
}

set reach [ord::microns_to_dbu 40]
foreach entry $channels {
  lassign $entry channel low high count avoid_soft
  set center_y [expr {([$low yMax] + [$high yMin]) / 2 - $spare_row_height}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {[$low xMin] + ($index + 0.5) * [$low dx] / $count}]
    set spot [find_spot $x $center_y $reach $avoid_soft]
    if {![llength $spot]} {
      utl::error FLW 972 "no room for a spare group in the $channel channel"
    }
    add_group {*}$spot
  }
}
set channel_groups $::spare_group_count

# a grid over the rest of the standard-cell area; points on a macro, a halo, a blockage or in a channel are dropped
set pitch [ord::microns_to_dbu 180]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu 50]
set dropped 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set inside 0
    foreach box [concat $spare_keepouts $spare_soft [lmap entry $channels {
      lassign $entry channel low high
      list [$low xMin] [$low yMax] [$low xMax] [$high yMin]
    }]] {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      set spot [find_spot $x [expr {$y - $spare_row_height}] $reach]
      if {[llength $spot]} {
        add_group {*}$spot
        continue
      }
    }
    incr dropped
  }
}
set grid_groups [expr {$::spare_group_count - $channel_groups}]

# rows of groups along the core side of each edge's block of port registers, for late fixes at the ports
set port_pitch [ord::microns_to_dbu 80]
set die [$block getDieArea]
set blocks [dict create]
foreach inst [expr {[info exists ::port_anchored] ? $::port_anchored : {}}] {
  set box [$inst getBBox]
  set edges [list [list west [expr {[$box xMin] - [$die xMin]}]] [list east [expr {[$die xMax] - [$box xMax]}]] \
    [list south [expr {[$box yMin] - [$die yMin]}]] [list north [expr {[$die yMax] - [$box yMax]}]]]
  set edge [lindex [lsort -integer -index 1 $edges] 0 0]
  if {[dict exists $blocks $edge]} {
    lassign [dict get $blocks $edge] x0 y0 x1 y1
    dict set blocks $edge [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set blocks $edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {edge box} $blocks {
  lassign $box x0 y0 x1 y1
  set along [expr {$edge in {west east} ? [list $y0 $y1] : [list $x0 $x1]}]
  set count [expr {max(1, int(ceil(double([lindex $along 1] - [lindex $along 0]) / $port_pitch)))}]
  set step [expr {double([lindex $along 1] - [lindex $along 0]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set position [expr {round([lindex $along 0] + ($index + 0.5) * $step)}]
    switch $edge {
      west {set target [list [expr {$x1 + $spare_group_width / 2}] [expr {$position - $spare_row_height}]]}
      east {set target [list [expr {$x0 - $spare_group_width / 2}] [expr {$position - $spare_row_height}]]}
      north {set target [list $position [expr {$y0 - 2 * $spare_row_height}]]}
      south {set target [list $position $y1]}
    }
    set spot {}
    foreach reach {40 80 160} {
      set spot [find_spot {*}$target [ord::microns_to_dbu $reach]]
      if {[llength $spot]} break
    }
    if {![llength $spot]} {
      utl::error FLW 975 "no room for a spare group beside the $edge port registers"
    }
    add_group {*}$spot
  }
}
set port_groups [expr {$::spare_group_count - $channel_groups - $grid_groups}]

global_connect
utl::info FLW 976 "$port_groups spare groups beside the port registers of [join [dict keys $blocks] {, }]"
utl::info FLW 973 "$::spare_group_count spare groups, $channel_groups in the macro channels, $grid_groups on the 180 um grid ($dropped points dropped)"
