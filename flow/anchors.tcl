set block [ord::get_db_block]
set site_width [ord::microns_to_dbu 0.48]
set capture_reach [ord::microns_to_dbu 30]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flop D pins fed by a net, through buffers that repair may have added
proc data_loads {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdfrbpq_* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $iterm
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend todo [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# free row spans, with the fixed cells taken out
set ::occupied [dict create]
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return $row
    }
  }
  return NULL
}
proc fits {row x width} {
  global occupied
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  set y [[$row getBBox] yMin]
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span low high
      if {$x < $high && $low < $x + $width} {
        return 0
      }
    }
  }
  return 1
}
proc claim {inst row x} {
  global occupied
  set y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
    set box [$inst getBBox]
    dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# rows beside an edge that reach x, nearest first; step +1 goes up from y, -1 down
proc rows_from {x y step} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    if {($step > 0 && [$box yMin] >= $y) || ($step < 0 && [$box yMax] <= $y)} {
      lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
    }
  }
  return [lmap entry [lrange [lsort -integer -index 0 $rows] 0 3] {lindex $entry 1}]
}

# capture registers in front of their A_DOUT pins, in the first free rows outside the pin halo; they stay
# fixed for the whole flow, since legalization after the tree moved some of them beyond 30 um
set anchored 0
set worst 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [data_loads [$iterm getNet]] {
      lappend pins [list {*}[iterm_center $iterm] $load]
    }
  }
  if {![llength $pins]} {
    utl::error FLW 940 "[$macro getName] has no capture registers on A_DOUT"
  }

  # pins face the channel: up for MX, down for R0
  set pin_y [lindex $pins 0 1]
  if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
    set edge [expr {[$box yMax] + [ord::microns_to_dbu 15]}]
    set step 1
  } else {
    set edge [expr {[$box yMin] - [ord::microns_to_dbu 15]}]
    set step -1
  }

  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry pin_x pin_y load
    set flop [$load getInst]
    set width [[$flop getMaster] getWidth]
    set d_offset [lindex [iterm_center $load] 0]
    set d_offset [expr {$d_offset - [lindex [$flop getLocation] 0]}]
    set best {}
    foreach row [rows_from $pin_x $edge $step] {
      set x0 [lindex [$row getOrigin] 0]
      set x [expr {$x0 + round(double($pin_x - $d_offset - $x0) / $site_width) * $site_width}]
      set dy [expr {abs([[$row getBBox] yMin] - $edge)}]
      for {set shift -24} {$shift <= 24} {incr shift} {
        set try [expr {$x + $shift * $site_width}]
        set cost [expr {$dy + abs($shift) * $site_width}]
        if {([llength $best] == 0 || $cost < [lindex $best 0]) && [fits $row $try $width]} {
          set best [list $cost $row $try]
        }
      }
    }
    set placed [llength $best]
    if {$placed} {
      claim $flop [lindex $best 1] [lindex $best 2]
    }
    if {!$placed} {
      utl::error FLW 941 "no room for [$flop getName] beside [$macro getName]"
    }
    lassign [iterm_center $load] d_x d_y
    set distance [expr {abs($d_x - $pin_x) + abs($d_y - $pin_y)}]
    if {$distance > $worst} {
      set worst $distance
      set farthest [$flop getName]
    }
    incr anchored
  }
}
if {$worst > $capture_reach} {
  utl::error FLW 942 "$farthest lies [ord::dbu_to_microns $worst] um from its pin"
}
utl::info FLW 943 "$anchored capture registers placed at their pins, farthest [ord::dbu_to_microns $worst] um"

# each root gate's enable register in the same row, just west of its gate
set enables 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [$gate getPlacementStatus] ne "FIRM"} continue
  set net [[$gate findITerm GATE] getNet]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_sdfrbpq_* [[[$driver getInst] getMaster] getName]]} continue
  set flop [$driver getInst]
  set box [$gate getBBox]
  set row [row_at [$box yMin]]
  set x [expr {[$box xMin] - [[$flop getMaster] getWidth] - $site_width}]
  if {$row eq "NULL" || ![fits $row $x [[$flop getMaster] getWidth]]} {
    utl::error FLW 944 "no room for [$flop getName] beside [$gate getName]"
  }
  claim $flop $row $x
  incr enables
}
utl::info FLW 945 "$enables enable registers beside their gates"

# port registers at their pins: the first register after each input and the last before each output that a
# port budget times, traced through repeaters and the one gate that synthesis puts in front of a D for a
# synchronous reset or load enable. the placer pulled them to their logic, up to 2,816 um from the pin
proc repeater {inst} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]
}
proc register {inst} {
  return [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
}
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
proc d_loads {net} {
  set registers {}
  set gates {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        }
      } elseif {[repeater $inst]} {
        lappend todo {*}[output_nets $inst]
      } else {
        lappend gates $inst
      }
    }
  }
  return [list $registers $gates]
}
proc port_registers {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    lassign [d_loads $net] registers gates
    foreach gate [lsort -unique $gates] {
      foreach out [output_nets $gate] {
        lappend registers {*}[lindex [d_loads $out] 0]
      }
    }
    return [lsort -unique $registers]
  }
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[register $inst]} {
      return [list $inst]
    }
    if {![repeater $inst]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
}

# hard blockages, the macros' halos among them
set ::hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc clear_of_blockages {x y width height} {
  foreach box $::hard_blockages {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
      return 0
    }
  }
  return 1
}

# the free spot nearest a point, by rows outward from it
set ::rows_at [dict create]
foreach row [$block getRows] {
  dict lappend ::rows_at [[$row getBBox] yMin] $row
}
proc nearest_spot {target_x target_y width} {
  set site [ord::microns_to_dbu 0.48]
  set reach [ord::microns_to_dbu 300]
  set best {}
  set candidates {}
  dict for {y rows} $::rows_at {
    if {abs($y - $target_y) <= $reach} {
      lappend candidates [list [expr {abs($y - $target_y)}] $y $rows]
    }
  }
  foreach entry [lsort -integer -index 0 $candidates] {
    lassign $entry dy y rows
    if {[llength $best] && $dy >= [lindex $best 0]} break
    foreach row $rows {
      set box [$row getBBox]
      set x0 [$box xMin]
      set start [expr {$x0 + round(double(min(max($target_x, $x0), [$box xMax] - $width) - $x0) / $site) * $site}]
      set offset [expr {abs($start - $target_x)}]
      for {set step 0} {$step * $site <= $reach} {incr step} {
        if {[llength $best] && $dy + max(0, $step * $site - $offset) >= [lindex $best 0]} break
        foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
          set cost [expr {$dy + abs($x - $target_x)}]
          if {([llength $best] == 0 || $cost < [lindex $best 0]) && [fits $row $x $width] &&
              [clear_of_blockages $x $y $width [$box dy]]} {
            set best [list $cost $row $x]
          }
        }
      }
    }
  }
  return [lrange $best 1 2]
}

# each register beside the mean of its pins, in order along the edge
set port_pattern {^(adc_|fe_|nb_|apb_|irq$)}
set pins_of [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp $port_pattern [$bterm getName]] || [$bterm getName] eq "apb_clk" || [$bterm getNet] eq "NULL"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach inst [port_registers $bterm] {
    dict lappend pins_of $inst $pin
  }
}
set core [$block getCoreArea]
set targets {}
dict for {inst pins} $pins_of {
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
  set x 0
  set y 0
  foreach pin $pins {
    incr x [lindex $pin 0]
    incr y [lindex $pin 1]
  }
  set x [expr {min(max($x / [llength $pins], [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y / [llength $pins], [$core yMin]), [$core yMax])}]
  lappend targets [list [expr {$x + $y}] $inst $x $y]
}
set worst 0
set ::port_anchored {}
foreach entry [lsort -integer -index 0 $targets] {
  lassign $entry key inst x y
  lappend ::port_anchored $inst
  set width [[$inst getMaster] getWidth]
  set spot [nearest_spot [expr {$x - $width / 2}] [expr {$y - [ord::microns_to_dbu 1.89]}] $width]
  if {![llength $spot]} {
    utl::error FLW 946 "no room for [$inst getName] within 300 um of its pin"
  }
  claim $inst {*}$spot
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  if {$distance > $worst} {
    set worst $distance
    set farthest [$inst getName]
  }
}
utl::info FLW 947 "[llength $targets] port registers placed at their pins, farthest [ord::dbu_to_microns $worst] um ($farthest)"

# spare groups around the fixed cells
source [file join [file dirname [info script]] spares.tcl]
