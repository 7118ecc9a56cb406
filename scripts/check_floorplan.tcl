set misses 0
proc miss {text} {
  global misses
  incr misses
  puts "MISS: $text"
}
proc pass {text} {
  puts "ok:   $text"
}
proc expect {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $text
  } else {
    miss $text
  }
}

# inputs
foreach name {CHECK_DEF CHECK_CONFIG CHECK_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MISS: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_CONFIG) $::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    puts "MISS: cannot read $file"
    exit 1
  }
}

# flow settings, as written in the config
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?+]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    puts "MISS: $key is not set in the config"
    exit 1
  }
  return [dict get $settings $key]
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} error]} {
  puts "MISS: cannot load the layout: $error"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "MISS: no design in $::env(CHECK_DEF)"
  exit 1
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [$core dx]
set core_height [$core dy]
set die_width [$die dx]
set die_height [$die dy]
# the narrow revision keeps the base's frame, so shares of the width count on the base's die
set frame_core_width $core_width
set frame_die_width $die_width
if {[info exists ::env(CHECK_BASE_DIE_WIDTH)]} {
  set ceded [expr {[ord::microns_to_dbu $::env(CHECK_BASE_DIE_WIDTH)] - $die_width}]
  set frame_core_width [expr {$core_width + $ceded}]
  set frame_die_width [expr {$die_width + $ceded}]
}
proc um {dbu} {
  return [format %.1f [ord::dbu_to_microns [expr {round($dbu)}]]]
}

# size and utilization
expect {[setting UTILIZATION] == 0.55 && [setting ASPECT] == 1.6} "config sizes the core for 55% at 1.6:1"
set aspect [expr {double($core_width) / $core_height}]
set planned_aspect [expr {1.6 * $core_width / $frame_core_width}]
expect {abs($aspect - $planned_aspect) < 0.02} "core aspect [format %.3f $aspect], planned [format %.3f $planned_aspect]"
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / (double($core_width) * $core_height)}]
set planned_utilization [expr {0.55 * $frame_core_width / $core_width}]
expect {$utilization > $planned_utilization - 0.05 && $utilization < $planned_utilization + 0.07} \
  "utilization [format %.3f $utilization] near [format %.3f $planned_utilization]"

# macros
set east_edge [expr {[$core xMin] + (1.0 - [setting EAST_FREE_SHARE]) * $frame_core_width}]
expect {[setting EAST_FREE_SHARE] == 0.1} "east tenth kept free in the config"
expect {[llength $macros] == 19} "[llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] > $east_edge} {
    miss "[$inst getName] reaches into the east tenth (x [um [$box xMax]] > [um $east_edge])"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    miss "[$inst getName] is not fixed"
  }
}

proc macro {pattern} {
  set found {}
  foreach inst $::macros {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc facing {lower upper channel text} {
  set low [$lower getBBox]
  set high [$upper getBBox]
  set gap [expr {[$high yMin] - [$low yMax]}]
  expect {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"} "$text: pins face (lower [$lower getOrient], upper [$upper getOrient])"
  expect {[$low xMin] == [$high xMin] && abs($gap - [ord::microns_to_dbu $channel]) <= 10} "$text: channel [um $gap] um"
}

set west_strip [ord::microns_to_dbu 300]
for {set lane 0} {$lane < 6} {incr lane} {
  set set0 [macro "g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_fold_lane\\.u_ram_set0\\.u_macro$"]
  set set1 [macro "g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_fold_lane\\.u_ram_set1\\.u_macro$"]
  if {[llength $set0] != 1 || [llength $set1] != 1} {
    miss "fold lane $lane: macros not found"
    continue
  }
  facing $set0 $set1 100 "fold lane $lane"
  expect {[[$set0 getBBox] xMin] >= [$core xMin] + $west_strip} "fold lane $lane east of the west strip"
  lappend fold_pairs [list $set0 $set1]
}
if {[info exists fold_pairs]} {
  for {set lane 1} {$lane < [llength $fold_pairs]} {incr lane} {
    set below [lindex $fold_pairs [expr {$lane - 1}] 1]
    set above [lindex $fold_pairs $lane 0]
    if {[[$below getBBox] xMin] == [[$above getBBox] xMin]} {
      set seam [expr {[[$above getBBox] yMin] - [[$below getBBox] yMax]}]
      expect {$seam >= [ord::microns_to_dbu 5] && $seam <= [ord::microns_to_dbu 10]} \
        "fold lanes [expr {$lane - 1}] and $lane stand back to back, 5 to 10 um apart"
    }
  }
}
foreach pair {{0 1} {2 3}} {
  lassign $pair low high
  set lower [macro "u_cir\\.g_slot\\\\?\\\[$low\\\\?\\\]\\.u_ram\\.u_macro$"]
  set upper [macro "u_cir\\.g_slot\\\\?\\\[$high\\\\?\\\]\\.u_ram\\.u_macro$"]
  if {[llength $lower] != 1 || [llength $upper] != 1} {
    miss "cir slots $pair: macros not found"
    continue
  }
  set box [$lower getBBox]
  facing $lower $upper 80 "cir slots $pair"
  set middle [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  expect {$middle > $frame_core_width / 2 && [$box yMin] < [$core yMin] + $core_height / 4} "cir slots $pair in the south-east"
}
set word_a [macro {u_sched\.u_ram_word_a\.u_macro$}]
set word_b [macro {u_sched\.u_ram_word_b\.u_macro$}]
if {[llength $word_a] == 1 && [llength $word_b] == 1} {
  facing $word_a $word_b 80 "anchor contexts"
  set middle [expr {([[$word_a getBBox] yMax] + [[$word_b getBBox] yMin]) / 2 - [$core yMin]}]
  set east [expr {[[$word_a getBBox] xMax] - [$core xMin]}]
  if {![info exists ::env(FROZEN_OUTLINE)] || $::env(FROZEN_OUTLINE) == 1} {
    expect {$middle > 0.6 * $core_height && $east > 0.8 * $frame_core_width} "anchor contexts in the north-east"
  } else {
    expect {abs($middle - $core_height / 2) < 0.05 * $core_height} "anchor contexts at mid-height"
  }
} else {
  miss "anchor context macros not found"
}
set results [macro {u_results\.u_ram\.u_macro$}]
if {[llength $results] == 1} {
  set box [$results getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
  expect {[$results getOrient] eq "R0"} "results macro pins down"
  expect {$middle > 0.55 * $frame_core_width && $middle < 0.85 * $frame_core_width && [$box yMax] > [$core yMax] - [ord::microns_to_dbu 60]} "results macro in the north-east"
} else {
  miss "results macro not found"
}

# root clock gates near the centre; the control units' local gates sit beside their banks
set root_gates [list {^u_corr\.g_cluster\\?\[[0-9]+\\?\]\.u_clock_gate\.u_icg$} {^u_gate_front\.u_icg$} \
  {^u_cir\.u_clock_gate\.u_icg$} {^u_results\.u_gate_results\.u_icg$}]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set root 0
  foreach pattern $root_gates {
    if {[regexp $pattern [$inst getName]]} {
      set root 1
    }
  }
  if {$root} {
    incr gates
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + $frame_die_width / 2.0))}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
    if {$dx > 0.05 * $frame_die_width || $dy > 0.05 * $die_height} {
      miss "clock gate [$inst getName] is [um $dx], [um $dy] um from the centre"
    }
  }
}
expect {$gates == 11} "$gates of 11 root clock gates checked"

# pins by side
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
proc side_of {x y} {
  global die
  if {$x <= [$die xMin]} { return west }
  if {$x >= [$die xMax]} { return east }
  if {$y <= [$die yMin]} { return south }
  if {$y >= [$die yMax]} { return north }
  set near [lsort -real -index 1 [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]]
  return [lindex $near 0 0]
}
set groups {
  {^(adc_|fe_)} west 0 1
  {^nb_} east 0 1
  {^(apb_|irq$)} north 0.55 0.85
  {^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)} south 0.3 0.7
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set place [pin_place $bterm]
  if {![llength $place]} {
    miss "port $name is not placed"
    continue
  }
  lassign $place x y layer
  set side [side_of $x $y]
  set known 0
  foreach {pattern want low high} $groups {
    if {![regexp $pattern $name]} continue
    set known 1
    if {$side ne $want} {
      miss "port $name on the $side side, not $want"
    } elseif {$want in {north south}} {
      set share [expr {double($x - [$die xMin]) / $frame_die_width}]
      if {$share < $low || $share > $high} {
        miss "port $name at [format %.3f $share] of the width, outside $low to $high"
      }
    }
    break
  }
  if {!$known} {
    miss "port $name belongs to no pin group"
  }
  if {$side in {north south} && $x > $east_edge} {
    miss "port $name in the east tenth"
  }
  if {$layer ni {Metal2 Metal3}} {
    miss "port $name on $layer"
  }
  if {$name eq "clk"} {
    set share [expr {double($x - [$die xMin]) / $frame_die_width}]
    expect {abs($share - 0.5) < 0.01} "clk at [format %.3f $share] of the width"
  }
}
pass "$signal_ports signal ports checked for side and span"

# pin contract: edge, layer and centre of every signal pin as the hand-off's pin order gives them
if {[info exists ::env(CHECK_PINS)]} {
  set unit [expr {double([$block getDefUnits])}]
  set layout_pins [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set type [expr {$net eq "NULL" ? [$bterm getSigType] : [$net getSigType]}]
    if {$type in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] <= [$die xMin]} {
          set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
        } else {
          set edge south
        }
        dict lappend layout_pins [$bterm getName] [list $edge [[$box getTechLayer] getName] \
          [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]] \
          [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]]
      }
    }
  }

  set contract_pins [dict create]
  set loaded 0
  set garbled 0
  if {[catch {open $::env(CHECK_PINS)} file]} {
    miss "cannot read the pin contract $::env(CHECK_PINS)"
  } else {
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set header 0
    set number 0
    foreach line $lines {
      incr number
      if {[string match #* $line]} continue
      if {!$header} {
        if {$line ne "edge,pin,layer,x_um,y_um"} {
          miss "$::env(CHECK_PINS) line $number is not the header edge,pin,layer,x_um,y_um"
          incr garbled
          break
        }
        set header 1
        continue
      }
      set number_pattern {-?[0-9]+(?:\.[0-9]+)?}
      if {![regexp "^(west|east|north|south),(\[^,\]+),(\[^,\]+),($number_pattern),($number_pattern)\$" \
              $line -> edge name layer x y]} {
        miss "$::env(CHECK_PINS) line $number not understood: $line"
        incr garbled
        continue
      }
      dict lappend contract_pins $name [list $edge $layer [format %.3f $x] [format %.3f $y]]
    }
    if {[dict size $contract_pins]} {
      set loaded 1
    } elseif {!$garbled} {
      miss "$::env(CHECK_PINS) lists no pin"
    }
  }

  # pins against a contract that was read
  if {$loaded} {
    set moved 0
    dict for {name places} $layout_pins {
      if {![dict exists $contract_pins $name]} {
        incr moved
        miss "pin $name is not in the pin contract"
      } elseif {[lsort $places] ne [lsort [dict get $contract_pins $name]]} {
        incr moved
        miss "pin $name at [join $places {, }], the pin contract has [join [dict get $contract_pins $name] {, }]"
      }
    }
    dict for {name places} $contract_pins {
      if {![dict exists $layout_pins $name]} {
        incr moved
        miss "pin $name of the pin contract is not in the layout"
      }
    }
    if {!$moved && !$garbled} {
      pass "[dict size $layout_pins] signal pins at their edge, layer and centre in $::env(CHECK_PINS)"
    }
  }
}

# a final layout after a change in metal ends here: its placement, wires and chains are sign-off's and
# the scan check's, and the sections below read a placed layout
if {[info exists ::env(CHECK_FINAL)]} {
  if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
  }
  puts "check_floorplan: outline, macros and pins of the final layout met"
  exit 0
}

# port registers: the first register after each input and the last before each output of the port budgets,
# traced through buffers, inverters and delay cells, and through the one gate that synthesis puts in front
# of a register's D for its synchronous reset or load enable
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}
proc repeater {inst} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]
}
proc register {inst} {
  return [regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]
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
# registers whose D a net reaches through repeaters, and the other gates it reaches on the way
proc d_loads {net} {
  set registers {}
  set gates {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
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
  if {$net eq "NULL"} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lassign [d_loads $net] registers gates
    foreach gate [lsort -unique $gates] {
      foreach out [output_nets $gate] {
        lappend registers {*}[lindex [d_loads $out] 0]
      }
    }
    return [lsort -unique $registers]
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      return {}
    }
    set inst [$inst getInst]
    if {[register $inst]} {
      return [list $inst]
    }
    if {![repeater $inst]} {
      return {}
    }
    set net [input_net $inst A]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

set port_reach [ord::microns_to_dbu 200]
set port_groups {adc {^adc_} fe {^fe_} nb {^nb_} apb {^apb_} irq {^irq$}}
set clock_ports {apb_clk}
set port_worst [dict create]
set port_count [dict create]
set port_members [dict create]
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $clock_ports || [$bterm getSigType] in {POWER GROUND}} continue
  set group ""
  foreach {key pattern} $port_groups {
    if {[regexp $pattern $name]} {
      set group $key
    }
  }
  if {$group eq ""} continue
  set place [pin_place $bterm]
  if {![llength $place]} continue
  lassign $place pin_x pin_y
  set registers [port_registers $bterm]
  if {![llength $registers]} {
    lappend unregistered $name
    continue
  }
  foreach inst $registers {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    dict incr port_count $group
    dict set port_members $group [$inst getName] $inst
    if {![dict exists $port_worst $group] || $distance > [lindex [dict get $port_worst $group] 0]} {
      dict set port_worst $group [list $distance $name [$inst getName]]
    }
  }
}
foreach {group pattern} $port_groups {
  if {![dict exists $port_worst $group]} {
    miss "no port register traced from the $group ports"
    continue
  }
  lassign [dict get $port_worst $group] distance name register
  expect {$distance <= $port_reach} \
    "$group port registers within [um $port_reach] um of their pins, farthest [um $distance] um ($register at $name, [dict get $port_count $group] registers)"
}
if {[llength $unregistered]} {
  puts "      [llength $unregistered] ports reach no register through repeaters and one gate: [lsort -dictionary $unregistered]"
}

# layers
expect {[setting MIN_ROUTING_LAYER] in {Metal1 Metal2 Metal3} && [setting MAX_ROUTING_LAYER] eq "Metal5"} \
  "signals routed on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
set pdn_script [file join [file dirname $::env(CHECK_CONFIG)] pdn.tcl]
if {[file readable $pdn_script]} {
  set text [read [set handle [open $pdn_script]]]
  close $handle
  expect {![string match *TopMetal2* $text]} "grid script leaves TopMetal2 alone"
} else {
  miss "cannot read $pdn_script"
}
set top_layers {}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} continue
      set name [$layer getName]
      if {$name eq "TopMetal2" || (!$special && $name ni {Metal1 Metal2 Metal3 Metal4 Metal5})} {
        dict incr top_layers "[$net getName] $name"
      }
    }
  }
  if {!$special && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        dict incr top_layers "[$net getName] [[$shape getTechLayer] getName]"
      }
    }
  }
}
expect {![dict size $top_layers]} "no signal above Metal5 and nothing on TopMetal2 ([dict keys $top_layers])"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr supply_pins [[$box getTechLayer] getName]
    }
  }
}
expect {[dict keys $supply_pins] eq "TopMetal1"} "supply pins on [dict keys $supply_pins]"

# spare groups: complete, fixed, spread over the core and into every lane channel
set spare_cells {tielo_0 flop_0 flop_1 tiehi_0 tielo_1 inv_0 inv_1 nand2 nor2 and2 or2 mux2 xor2 buf tiehi_1}
set groups [dict create]
set spare_names {}
set loose 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([0-9]+)_(.+)$} $name -> group cell] || $cell ni $spare_cells} {
    miss "$name is not a spare cell of a group"
    continue
  }
  lappend spare_names $name
  dict lappend groups $group $inst
  if {[$inst getPlacementStatus] ne "FIRM"} {
    incr loose
  }
}
set spare_names [lsort $spare_names]
set incomplete 0
dict for {group insts} $groups {
  if {[llength $insts] != [llength $spare_cells]} {
    incr incomplete
  }
}
expect {[dict size $groups] >= 120 && $incomplete == 0} \
  "[dict size $groups] spare groups of [llength $spare_cells] cells, $incomplete incomplete"
expect {$loose == 0} "[llength $spare_names] spare cells, $loose not fixed"
if {[info exists ::env(CHECK_SPARES_OUT)]} {
  set file [open $::env(CHECK_SPARES_OUT) w]
  puts $file [join $spare_names \n]
  close $file
}
if {[info exists ::env(CHECK_BASE_SPARES)]} {
  if {[catch {open $::env(CHECK_BASE_SPARES)} file]} {
    miss "cannot read the base's spare list $::env(CHECK_BASE_SPARES)"
  } else {
    set base_names [lsort [split [string trim [read $file]] \n]]
    close $file
    expect {$base_names eq $spare_names} "spare cells by name equal the base's ([llength $base_names] there)"
  }
}

# group centres, from each group's fixed cells
set centres {}
dict for {group insts} $groups {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend centres [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# a change at an edge takes the spares beside its port registers
set port_spare_reach [ord::microns_to_dbu 120]
dict for {group members} $port_members {
  set farthest 0
  set farthest_name ""
  dict for {name inst} $members {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest > $farthest} {
      set farthest [expr {$nearest eq "" ? 2 * $port_spare_reach : $nearest}]
      set farthest_name $name
    }
  }
  expect {$farthest <= $port_spare_reach} \
    "$group port registers within [um $port_spare_reach] um of a spare group, farthest [um $farthest] um ($farthest_name)"
}

# each lane channel, between its fold pair, holds at least three groups on its free band
for {set lane 0} {$lane < 6} {incr lane} {
  set low [lindex [macro "^g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_fold_lane\\.u_ram_set0"] 0]
  set high [lindex [macro "^g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_fold_lane\\.u_ram_set1"] 0]
  if {$low eq "" || $high eq ""} {
    miss "no fold pair for lane $lane"
    continue
  }
  set count 0
  foreach centre $centres {
    lassign $centre x y
    if {$x > [[$low getBBox] xMin] && $x < [[$low getBBox] xMax] && $y > [[$low getBBox] yMax] && $y < [[$high getBBox] yMin]} {
      incr count
    }
  }
  expect {$count >= 3} "lane $lane channel holds $count spare groups"
}

# every placed standard cell within reach of a group, looked up on a coarse grid of the centres
set bin [ord::microns_to_dbu 200]
set bins [dict create]
foreach centre $centres {
  dict lappend bins [expr {[lindex $centre 0] / $bin}],[expr {[lindex $centre 1] / $bin}] $centre
}
set spare_reach 200
set farthest 0
set farthest_cell ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED} || [string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  for {set dx -2} {$dx <= 2} {incr dx} {
    for {set dy -2} {$dy <= 2} {incr dy} {
      set key [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]
      if {![dict exists $bins $key]} continue
      foreach centre [dict get $bins $key] {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    set nearest [ord::microns_to_dbu 400]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
expect {[llength $centres] > 0 && $farthest <= [ord::microns_to_dbu $spare_reach]} \
  "farthest cell from a spare group [um $farthest] um ($farthest_cell), limit $spare_reach um"

# spare flops on their neighbours' clock nets, which clock other registers too
set spare_clocks [dict create]
set unclocked 0
foreach name [lsearch -all -inline $spare_names spare_*_flop_*] {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  set shared 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [[$iterm getInst] getName]]} {
        set shared 1
        break
      }
    }
  }
  if {!$shared} {
    incr unclocked
    if {$unclocked <= 5} {
      miss "$name is clocked by [expr {$net eq "NULL" ? "nothing" : [$net getName]}], which clocks no register"
    }
    continue
  }
  dict incr spare_clocks [$net getName]
}
set flop_count [llength [lsearch -all $spare_names spare_*_flop_*]]
expect {$unclocked == 0 && $flop_count == 2 * [dict size $groups]} \
  "$flop_count spare flops on [dict size $spare_clocks] register clock nets, $unclocked without one"
foreach {net count} [lsort -stride 2 -index 1 -integer -decreasing $spare_clocks] {
  puts "      $count spare flops on $net"
}

# scan chains
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(slgcp|lgcp)_} $master]} {
      set net [input_net $inst CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [input_net $inst A]
    } else {
      return ""
    }
  }
  return ""
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# scan flops and ports reached from a net through buffers and inverter pairs
proc scan_loads {net} {
  set found {}
  set todo [list $net 0]
  while {[llength $todo]} {
    set todo [lassign $todo net inverted]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [expr {$inverted ? "inverted" : $inst}]
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend todo [output_net $inst] $inverted
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend todo [output_net $inst] [expr {!$inverted}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out} [$bterm getName]]} {
        lappend found [expr {$inverted ? "inverted" : $bterm}]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
expect {$plain_flops == 0} "$scan_flops scan flops, $plain_flops plain flops left"

set chained 0
set chains 0
for {set index 0} {$index < [setting SCAN_CHAINS]} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "scan_in\[$index\] drives nothing"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set domains {}
  set length 0
  set last ""
  set end ""
  while {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {$load eq "inverted"} {
      break
    }
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    incr length
    dict set domains [clock_port [input_net $load CLK]] 1
    set last $load
    set loads [scan_loads [output_net $last]]
    if {$length > $scan_flops} break
  }
  if {$end ne "scan_out\[$index\]"} {
    miss "scan chain $index does not reach scan_out\[$index\] ([llength $loads] branches after $length flops)"
    continue
  }
  incr chains
  incr chained $length
  if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] ni {clk apb_clk}} {
    miss "scan chain $index clocked from [dict keys $domains]"
  }
  # the last flop samples its own domain
  set source [driver_of [input_net $last D]]
  if {$source ne "NULL" && [regexp {^sg13g2_sdfrbpq} [[[$source getInst] getMaster] getName]] &&
      [clock_port [input_net [$source getInst] CLK]] ne [clock_port [input_net $last CLK]]} {
    miss "scan chain $index ends on a synchronizer's first stage [$last getName]"
  }
  puts "      chain $index: $length flops on [dict keys $domains]"
}
expect {$chains == [setting SCAN_CHAINS] && [setting SCAN_CHAINS] == 16} "$chains of 16 scan chains stitched"
expect {$chained == $scan_flops} "$chained of $scan_flops scan flops on a chain"

set scan_en [$block findBTerm scan_en]
if {$scan_en ne "NULL" && [$scan_en getNet] ne "NULL"} {
  set fanout [llength [[$scan_en getNet] getITerms]]
  expect {$fanout <= 16} "scan_en port drives $fanout pins, a buffer tree below"
} else {
  miss "scan_en drives nothing"
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
