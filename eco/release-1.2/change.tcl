# release 1.1's final layout, with its libraries and constraints
foreach name {CHANGE_IN CHANGE_OUT CHANGE_SDC CHANGE_RC CHANGE_REPORT CHANGE_SLOW_LIBS CHANGE_FAST_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "$name is not set"
  }
}
foreach file [concat $::env(CHANGE_IN) $::env(CHANGE_SDC) $::env(CHANGE_RC) $::env(CHANGE_SLOW_LIBS) $::env(CHANGE_FAST_LIBS)] {
  if {![file readable $file]} {
    utl::error FLW 971 "cannot read $file"
  }
}

define_corners slow fast
foreach {corner libs} [list slow $::env(CHANGE_SLOW_LIBS) fast $::env(CHANGE_FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHANGE_IN)
set ::clock_tree_built 1
read_sdc $::env(CHANGE_SDC)
source $::env(CHANGE_RC)
set block [ord::get_db_block]
set report [open $::env(CHANGE_REPORT) w]
set max_fanout 8

proc note {text} {
  puts $::report $text
  utl::info FLW 972 $text
}

proc stop {text} {
  utl::error FLW 973 "change stopped: $text"
}

proc um {dbu} {
  return [format %.1f [expr {$dbu / 1000.0}]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    stop "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc net_of {inst name} {
  return [[pin $inst $name] getNet]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# every net whose pins change loses its wires, and is checked against the fanout limit
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc move {inst name net} {
  $inst setDoNotTouch 0
  set iterm [pin $inst $name]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    stop "cannot create net $name"
  }
  $net setSigType SIGNAL
  touch $net
  return $net
}

set claimed [dict create]
proc output_net {inst pin_name net_name} {
  dict set ::claimed [$inst getName] 1
  $inst setDoNotTouch 0
  set iterm [pin $inst $pin_name]
  set net [$iterm getNet]
  if {$net ne "NULL" && [loads $net] > 0} {
    stop "[$inst getName] $pin_name already drives [$net getName]"
  }
  set net [new_net $net_name]
  $iterm connect $net
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [master_of $inst]]
}

# nets reached from a register's output through buffers and inverters, with their polarity
proc repeater_tree {net} {
  set tree [dict create [$net getName] 0]
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net parity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} continue
      set out [[driver_pin $inst] getNet]
      if {$out eq "NULL" || [dict exists $tree [$out getName]]} continue
      set next [expr {[string match *inv* [master_of $inst]] ? 1 - $parity : $parity}]
      dict set tree [$out getName] $next
      lappend queue $out $next
    }
  }
  return $tree
}

proc driver_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop "[$inst getName] has no output"
}

# input pins of the combinational cone behind a net, to a depth of five cells
proc cone_pins {net} {
  set pins {}
  set seen [dict create]
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net depth]
    set out [driver $net]
    if {$out eq "NULL" || $depth >= 5} continue
    set inst [$out getInst]
    if {[[$inst getMaster] isSequential] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend pins $iterm
      lappend queue [$iterm getNet] [expr {$depth + 1}]
    }
  }
  return $pins
}

# registers of the change
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

set gain {}
for {set bit 0} {$bit < 6} {incr bit} {
  set found [register "u_window.fe_gain\\\[$bit\\\]*"]
  if {[llength $found] != 1} {
    stop "[llength $found] registers for fe_gain\[$bit\]"
  }
  lappend gain [lindex $found 0]
}
set enable [register "u_window.fe_rx_en*"]
if {[llength $enable] != 1} {
  stop "[llength $enable] registers for fe_rx_en"
}
set reset_registers [register "u_reset.reset_region*"]
if {[llength $reset_registers] == 0} {
  stop "no reset register u_reset.reset_region"
}

set sum_x 0
set sum_y 0
foreach inst $gain {
  lassign [center $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set gain_center [list [expr {$sum_x / 6}] [expr {$sum_y / 6}]]
note "fe_gain registers around ([um [lindex $gain_center 0]], [um [lindex $gain_center 1]]) um"

# the active-low reset: the reset registers' trees, inverted once
set reset_low [dict create]
foreach inst $reset_registers {
  dict for {name parity} [repeater_tree [net_of $inst Q]] {
    if {$parity == 1} {
      dict set reset_low $name 1
    }
  }
}

# each bit's next-state logic loads the write and holds the register; its hold input becomes the
# requested gain, so the same logic now serves the request
set feedback {}
set reset_nets [dict create]
foreach inst $gain {
  set tree [repeater_tree [net_of $inst Q]]
  set found [dict create]
  foreach iterm [cone_pins [net_of $inst D]] {
    set name [[$iterm getNet] getName]
    if {[dict exists $reset_low $name]} {
      dict set reset_nets $name [$iterm getNet]
    }
    if {[dict exists $tree $name] && ![is_repeater [$iterm getInst]]} {
      dict set found $iterm [dict get $tree $name]
    }
  }
  if {[dict size $found] != 1} {
    stop "[dict size $found] hold inputs in the next-state logic of [$inst getName]"
  }
  # repeaters that feed only this input belong to it: the change starts at the first of them
  set chosen [lindex [dict keys $found] 0]
  while {1} {
    set net [$chosen getNet]
    set from [driver $net]
    if {$from eq "NULL" || ![is_repeater [$from getInst]] || [loads $net] > 1} break
    set chosen [pin [$from getInst] A]
  }
  set chosen [list $chosen [dict get $tree [[$chosen getNet] getName]]]
  note "hold input of [$inst getName]: [[[lindex $chosen 0] getInst] getName] [[[lindex $chosen 0] getMTerm] getName]\
 on [[[lindex $chosen 0] getNet] getName], [expr {[lindex $chosen 1] ? "inverted" : "same polarity"}]"
  lappend feedback $chosen
}
if {[dict size $reset_nets] == 0} {
  stop "no active-low reset net in the fe_gain next-state logic"
}

# spare groups within 320 um, each with a free mux2, and2, inverter and buffer
proc spare {group cell} {
  set inst [$::block findInst spare_${group}_$cell]
  if {$inst eq "NULL"} {
    stop "spare_${group}_$cell does not exist"
  }
  return $inst
}

proc unused {inst} {
  if {[dict exists $::claimed [$inst getName]]} {
    return 0
  }
  set out [[driver_pin $inst] getNet]
  return [expr {$out eq "NULL" || [loads $out] == 0}]
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_mux2$} [$inst getName] -> group] && [unused $inst] &&
      [unused [spare $group and2]] && [unused [spare $group inv_0]] && [unused [spare $group buf]] &&
      [distance [center $inst] $gain_center] < 320000} {
    lappend groups $group
  }
}
if {[llength $groups] < 6} {
  stop "only [llength $groups] free spare groups within 320 um of fe_gain"
}

# port registers: those that drive an output or sample a data input through buffers and inverters only
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {^(clk|apb_clk|rst_n|apb_rst_n|test_mode|scan_en|scan_in.*)$} [$bterm getName]]} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    while {[set from [driver $net]] ne "NULL" && [is_repeater [$from getInst]]} {
      set net [[pin [$from getInst] A] getNet]
    }
    if {$from ne "NULL" && [[[$from getInst] getMaster] isSequential]} {
      dict set port_registers [[$from getInst] getName] 1
    }
  } else {
    dict for {name parity} [repeater_tree $net] {
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
          dict set port_registers [[$iterm getInst] getName] 1
        }
      }
    }
  }
}
note "[dict size $port_registers] port registers"

# leaves of clk by the tree builder's names; gated clocks' leaves carry the gate's net name instead
proc clk_leaf {net} {
  return [expr {[string match clknet_leaf_*_clk [$net getName]]}]
}
proc clocks_port_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::port_registers [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
proc clocks_registers_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm D] eq "NULL")} {
      return 0
    }
  }
  return 1
}

# the design before the change: the fe_gain registers' clock arrival, that of each leaf, and the flops'
estimate_parasitics -placement
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set gain_arrival 0
foreach inst $gain {
  set gain_arrival [expr {$gain_arrival + [clock_arrival $inst] / 6.0}]
}
note [format "fe_gain clock arrival %.3f ns (slow, placement estimate)" $gain_arrival]

# leaves of registers alone, whose arrival is within 0.25 ns of fe_gain's
set leaves {}
foreach net [$block getNets] {
  if {![clk_leaf $net] || [loads $net] >= $max_fanout || [clocks_port_register $net] ||
      ![clocks_registers_only $net]} continue
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [$iterm getInst]
    }
  }
  if {$sink eq "" || abs([clock_arrival $sink] - $gain_arrival) > 0.25} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  lappend leaves [list $net [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
}

foreach entry $leaves {
  lassign $entry leaf place
  if {[distance $place $gain_center] < 400000} {
    note "leaf [$leaf getName] at ([um [lindex $place 0]], [um [lindex $place 1]]) um, [loads $leaf] sinks"
  }
}

# six spare flops within 450 um, those on clk first, then by distance
proc clock_net {inst} {
  return [net_of $inst CLK]
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_flop_\d$} [$inst getName]] && [unused $inst]} {
    set on_clk [string match clknet_leaf_*_clk [[clock_net $inst] getName]]
    set away [distance [center $inst] $gain_center]
    if {$away < 450000} {
      lappend flops [list $inst [expr {$on_clk ? 0 : 1}] $away]
    }
  }
}
set flops [lsort -real -index 2 $flops]
set flops [lsort -integer -index 1 $flops]

# a flop not on clk needs a leaf with room within 70 um, so that the leaf's slew holds
set request {}
set flop_leaf [dict create]
set room [dict create]
foreach entry $leaves {
  dict set room [[lindex $entry 0] getName] [expr {$max_fanout - [loads [lindex $entry 0]]}]
}
foreach entry $flops {
  set inst [lindex $entry 0]
  if {[llength $request] == 6} break
  if {[clk_leaf [clock_net $inst]]} {
    lappend request $inst
    continue
  }
  set best ""
  foreach leaf_entry $leaves {
    lassign $leaf_entry leaf place
    set away [distance [center $inst] $place]
    if {[dict get $room [$leaf getName]] > 0 && $away < 70000 && ($best eq "" || $away < $best_away)} {
      set best $leaf
      set best_away $away
    }
  }
  if {$best eq ""} continue
  lappend request $inst
  dict set flop_leaf [$inst getName] $best
  dict incr room [$best getName] -1
}
if {[llength $request] < 6} {
  stop "only [llength $request] free spare flops within 450 um of fe_gain on clk or with a clk leaf beside them"
}
set arrivals [dict create]
foreach inst $request {
  dict set arrivals [$inst getName] [clock_arrival $inst]
}

# each bit takes the group nearest its fe_gain register, then the flop nearest that group
proc pair_off {pairs} {
  set result [dict create]
  set taken [dict create]
  foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair key value
    if {[dict exists $result $key] || [dict exists $taken $value]} continue
    dict set result $key $value
    dict set taken $value 1
  }
  return $result
}
set pairs {}
foreach inst $gain {
  foreach group $groups {
    lappend pairs [list [$inst getName] $group [distance [center [spare $group mux2]] [center $inst]]]
  }
}
set bit_group [pair_off $pairs]
set pairs {}
foreach inst $gain {
  set place [center [spare [dict get $bit_group [$inst getName]] mux2]]
  foreach flop $request {
    lappend pairs [list [$inst getName] [$flop getName] [distance [center $flop] $place]]
  }
}
set bit_flop [pair_off $pairs]
set bit_groups [dict values $bit_group]

foreach inst $gain {
  set name [$inst getName]
  set flop [$block findInst [dict get $bit_flop $name]]
  set mux [spare [dict get $bit_group $name] mux2]
  note "bit $name: flop [$flop getName] at ([um [lindex [center $flop] 0]], [um [lindex [center $flop] 1]]) um,\
 group [dict get $bit_group $name] at ([um [lindex [center $mux] 0]], [um [lindex [center $mux] 1]]) um"
}

global_route -start_incremental

# requested gain: the next-state logic now feeds the spare flop, and holds the flop's output
set index 0
foreach inst $gain entry $feedback {
  set name [$inst getName]
  set flop [$block findInst [dict get $bit_flop $name]]
  set next [net_of $inst D]
  move $flop D $next
  [pin $inst D] disconnect
  set requested [output_net $flop Q "change_gain_request_$index"]
  lassign $entry iterm parity
  if {$parity == 0} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $requested
  } else {
    set group [dict get $bit_group $name]
    set inverter [spare $group inv_0]
    move $inverter A $requested
    set inverted [output_net $inverter Y "change_gain_request_n_$index"]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $inverted
  }
  incr index
}

# fe_gain takes the request while fe_rx_en is low: mux on fe_rx_en, then the synchronous reset.
# fe_rx_en reaches the muxes through spare buffers no more than 300 um apart, the first beside its register
# so that the port's path keeps its load
proc free_buffers {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_(\d+)_buf$} [$inst getName] -> group] && [lsearch $::bit_groups $group] < 0 && [unused $inst]} {
      lappend found $inst
    }
  }
  return $found
}
proc nearest {insts place} {
  set best ""
  foreach inst $insts {
    set away [distance [center $inst] $place]
    if {$best eq "" || $away < $best_away} {
      set best $inst
      set best_away $away
    }
  }
  return $best
}
# the muxes in a west and an east half, each half's select from the buffer of its most central group
proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set muxes [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} \
  [lmap group $bit_groups {spare $group mux2}]]
set halves [list [lrange $muxes 0 2] [lrange $muxes 3 5]]
set half_buffers {}
foreach half $halves {
  set place [centroid $half]
  set best ""
  foreach mux $half {
    regexp {^spare_(\d+)_mux2$} [$mux getName] -> group
    set away [distance [center [spare $group buf]] $place]
    if {$best eq "" || $away < $best_away} {
      set best [spare $group buf]
      set best_away $away
    }
  }
  lappend half_buffers $best
}

# the trunk from fe_rx_en: the cheapest chain of free spare buffers, hops of at most 300 um, each buffer
# priced as 80 um of wire
set nodes [free_buffers]
set goal [centroid $half_buffers]
set start [nearest $nodes [center $enable]]
set cost [dict create [$start getName] 0]
set previous_node [dict create]
set open [list $start]
set done [dict create]
set finish ""
while {[llength $open] > 0} {
  set here [lindex [lsort -real -index 1 [lmap node $open {list $node [dict get $cost [$node getName]]}]] 0 0]
  set open [lsearch -all -inline -not -exact $open $here]
  dict set done [$here getName] 1
  if {[distance [center $here] $goal] <= 300000} {
    set finish $here
    break
  }
  foreach node $nodes {
    if {[dict exists $done [$node getName]]} continue
    set hop [distance [center $here] [center $node]]
    if {$hop > 300000} continue
    set total [expr {[dict get $cost [$here getName]] + $hop + 80000}]
    if {![dict exists $cost [$node getName]] || $total < [dict get $cost [$node getName]]} {
      dict set cost [$node getName] $total
      dict set previous_node [$node getName] $here
      if {[lsearch -exact $open $node] < 0} {
        lappend open $node
      }
    }
  }
}
if {$finish eq ""} {
  stop "no chain of spare buffers from fe_rx_en to the muxes"
}
set enable_path [list $finish]
while {[dict exists $previous_node [[lindex $enable_path 0] getName]]} {
  set enable_path [linsert $enable_path 0 [dict get $previous_node [[lindex $enable_path 0] getName]]]
}
set net [net_of $enable Q]
set index 0
foreach buffer $enable_path {
  move $buffer A $net
  set net [output_net $buffer X "change_front_enable_$index"]
  incr index
}
set trunk $net
set select [dict create]
foreach half $halves buffer $half_buffers {
  move $buffer A $trunk
  set half_net [output_net $buffer X "change_front_enable_$index"]
  foreach mux $half {
    dict set select [$mux getName] $half_net
  }
  incr index
}
note "fe_rx_en to the muxes through [join [lmap buffer $enable_path {$buffer getName}] { -> }], then\
 [join [lmap buffer $half_buffers {$buffer getName}] { and }]"

# the and2s of each half take the reset from a spare buffer fed by the nearest active-low net of the same
# reset tree that has room and a driver of strength 4 or more
set reset_tree_nets [dict create]
foreach inst $reset_registers {
  set tree [repeater_tree [net_of $inst Q]]
  set serves 0
  dict for {name net} $reset_nets {
    if {[dict exists $tree $name]} {
      set serves 1
    }
  }
  if {!$serves} continue
  dict for {name parity} $tree {
    if {$parity == 1} {
      dict set reset_tree_nets $name [$block findNet $name]
    }
  }
}
proc reset_net_near {place} {
  set best ""
  dict for {name net} $::reset_tree_nets {
    set from [driver $net]
    if {[loads $net] >= $::max_fanout || $from eq "NULL" ||
        ![regexp {_(4|8|16)$} [master_of [$from getInst]]]} continue
    set away [distance [center [$from getInst]] $place]
    if {$best eq "" || $away < $best_away} {
      set best $net
      set best_away $away
    }
  }
  if {$best eq ""} {
    stop "no strong active-low reset net with room near ([um [lindex $place 0]], [um [lindex $place 1]]) um"
  }
  return $best
}
set reset_n [dict create]
foreach half $halves {
  set place [centroid $half]
  set best ""
  foreach mux $half {
    regexp {^spare_(\d+)_mux2$} [$mux getName] -> group
    set buffer [spare $group buf]
    if {![unused $buffer]} continue
    set away [distance [center $buffer] $place]
    if {$best eq "" || $away < $best_away} {
      set best $buffer
      set best_away $away
    }
  }
  if {$best eq ""} {
    stop "no free buffer for the reset of a half"
  }
  set source [reset_net_near [center $best]]
  move $best A $source
  set half_net [output_net $best X "change_gain_reset_n_$index"]
  incr index
  foreach mux $half {
    dict set reset_n [$mux getName] $half_net
  }
  note "reset to [join [lmap mux $half {$mux getName}] {, }] from [$source getName] through [$best getName]"
}

set index 0
foreach inst $gain {
  set name [$inst getName]
  set group [dict get $bit_group $name]
  set flop [$block findInst [dict get $bit_flop $name]]
  set mux [spare $group mux2]
  set gate [spare $group and2]
  move $mux A0 [net_of $flop Q]
  move $mux A1 [net_of $inst Q]
  move $mux S [dict get $select [$mux getName]]
  set held [output_net $mux X "change_gain_next_$index"]
  move $gate A $held
  move $gate B [dict get $reset_n [$mux getName]]
  set gated [output_net $gate X "change_gain_$index"]
  [pin $inst D] connect $gated
  incr index
}

# clocks: a flop not on clk moves to the leaf chosen for it
foreach inst $request {
  set net [clock_net $inst]
  if {![dict exists $flop_leaf [$inst getName]]} {
    note "clock [$inst getName] stays on [$net getName]"
    continue
  }
  set leaf [dict get $flop_leaf [$inst getName]]
  move $inst CLK $leaf
  note "clock [$inst getName] moved from [$net getName] to [$leaf getName], now [loads $leaf] sinks"
}

# scan: the six flops go into a chain link between two clk registers, away from synchronizers and the
# reset registers, each with its enable on the nearest scan-enable net with room
set sum_x 0
set sum_y 0
foreach inst $request {
  lassign [center $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set request_center [list [expr {$sum_x / 6}] [expr {$sum_y / 6}]]
proc chain_order {start} {
  set order {}
  set remaining $::request
  set here $start
  while {[llength $remaining] > 0} {
    set nearest [lindex [lsort -real -index 1 [lmap inst $remaining {list $inst [distance [center $inst] $here]}]] 0 0]
    lappend order $nearest
    set here [center $nearest]
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
  }
  return $order
}

# the link whose insertion adds the least wire, the six flops taken nearest first from its start
set link ""
set link_cost ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [regexp {^spare_|u_sync|reset} [$inst getName]]} continue
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || ![clk_leaf [clock_net $inst]]} continue
  if {[distance [center $inst] $request_center] > 600000} continue
  set from [driver [$scan_in getNet]]
  if {$from eq "NULL"} continue
  set previous [$from getInst]
  if {![[$previous getMaster] isSequential] || [$from getMTerm] eq "NULL" ||
      [[$from getMTerm] getName] ne "Q" || ![clk_leaf [clock_net $previous]] ||
      [regexp {^spare_|u_sync|reset} [$previous getName]]} continue
  set order [chain_order [center $previous]]
  set cost [expr {[distance [center $previous] [center [lindex $order 0]]] +
    [distance [center [lindex $order end]] [center $inst]] - [distance [center $previous] [center $inst]]}]
  foreach one [lrange $order 0 end-1] two [lrange $order 1 end] {
    set cost [expr {$cost + [distance [center $one] [center $two]]}]
  }
  if {$link eq "" || $cost < $link_cost} {
    set link [list $previous $inst]
    set link_cost $cost
  }
}
if {$link eq ""} {
  stop "no scan link between two clk registers"
}
lassign $link previous following
set order [chain_order [center $previous]]
set chain_net [net_of $following SCD]
foreach inst $order {
  move $inst SCD $chain_net
  set chain_net [net_of $inst Q]
}
move $following SCD $chain_net
note "scan: [$previous getName] -> [join [lmap inst $order {$inst getName}] { -> }] -> [$following getName],\
 [um $link_cost] um of added wire"

set enable_nets {}
dict for {name parity} [repeater_tree [[$block findBTerm scan_en] getNet]] {
  set net [$block findNet $name]
  if {$parity == 0 && [driver $net] ne "NULL"} {
    lappend enable_nets $net
  }
}
foreach inst $order {
  set best ""
  foreach net $enable_nets {
    if {[loads $net] >= $max_fanout} continue
    set away [distance [center [[driver $net] getInst]] [center $inst]]
    if {$best eq "" || $away < $best_away} {
      set best $net
      set best_away $away
    }
  }
  if {$best eq ""} {
    stop "no scan-enable net with room for [$inst getName]"
  }
  move $inst SCE $best
  note "scan enable of [$inst getName] from [$best getName], driven [um $best_away] um away, now [loads $best] loads"
}

# every touched net with a load has one driver, and the fanout limit holds on it
dict for {name net} $touched {
  if {[loads $net] > $max_fanout} {
    stop "net $name would have [loads $net] loads, over the limit of $max_fanout"
  }
  set drivers [llength [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]]
  if {[loads $net] > 0 && $drivers != 1} {
    stop "net $name would have $drivers drivers"
  }
}

# used spares and touched nets for the record
set used {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_*_tie* [$inst getName]] && ![unused $inst]} {
    lappend used "[$inst getName] ([um [lindex [center $inst] 0]], [um [lindex [center $inst] 1]])"
  }
}
note "spares used: [llength $used]"
foreach entry $used {
  note "  $entry"
}
note "nets touched: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  note "  $name [loads [dict get $touched $name]] loads"
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
check_antennas

# the moved clock sinks and the new paths, on the global route's estimate
estimate_parasitics -placement
foreach inst $request {
  set after [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  note [format "arrival %s CLK: %.3f ns before, %.3f ns after (slow, placement estimate)" [$inst getName] \
    [dict get $arrivals [$inst getName]] $after]
}
report_checks -through [get_nets change_gain_*] -path_delay max -corner slow -format end
report_checks -through [get_nets change_gain_*] -path_delay min -corner fast -format end
report_checks -to [get_pins -of_objects [get_cells [lmap inst $request {$inst getName}]]] -path_delay min -corner fast \
  -group_path_count 12 -format end

close $report
write_db $::env(CHANGE_OUT)
