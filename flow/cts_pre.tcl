source [file join [file dirname [info script]] macro_clocks.tcl]
split_macro_clocks

# the tree builder balances the capture registers without their delay cell, which then makes them
# about 0.4 ns late; asking for them that much early lands them on the balanced latency
set capture_pins {}
dict for {name entry} $::macro_clock_split {
  foreach inst [capture_registers [[ord::get_db_block] findInst $name]] {
    lappend capture_pins [timing_pin $inst CLK]
  }
}
set_clock_latency -0.40 $capture_pins

# clock trunk. the root gates sit at the die centre, about 1 mm north of the clk pin. left to the
# builder they hang at the leaves of its tree over the whole die, which takes the gated branches past
# 3.0 ns. a chain of strong buffers, kept from the builder, takes clk straight up to them and to a root
# for the rest of the tree beside them. the front-end gate's branch spans the whole die, so it comes
# off the chain a stage earlier than the others, and the correlator clusters' shallow branches a stage
# later.
set block [ord::get_db_block]
unset -nocomplain ::timing_cells
set clock_net [[$block findBTerm clk] getNet]
set root_gates {}
set rest_pins {}
set kept {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [$inst getPlacementStatus] eq "FIRM"} {
    lappend root_gates $inst
  } else {
    lappend rest_pins [timing_pin $inst [[$iterm getMTerm] getName]]
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
    }
  }
}
if {[llength $root_gates] != 12} {
  utl::error FLW 956 "expected 12 root clock gates on clk, found [llength $root_gates]"
}
set rows [lsort -real -unique [lmap inst $root_gates {lindex [iterm_center [$inst findITerm CLK]] 1}]]
set trunk_x 0.0
foreach inst $root_gates {
  set trunk_x [expr {$trunk_x + [lindex [iterm_center [$inst findITerm CLK]] 0] / 12}]
}
set south [expr {[lindex $rows 0] - 8}]
set north [expr {[lindex $rows end] + 8}]

# branches at the gate block
set front_pins {}
set cluster_pins {}
set other_pins {}
foreach inst $root_gates {
  set pin [timing_pin $inst CLK]
  if {[$inst getName] eq "u_gate_front.u_icg"} {
    lappend front_pins $pin
  } elseif {[string match u_corr.g_cluster* [$inst getName]]} {
    lappend cluster_pins $pin
  } else {
    lappend other_pins $pin
  }
}
if {[llength $front_pins] != 1 || [llength $cluster_pins] != 8} {
  utl::error FLW 958 "expected the front-end gate and 8 cluster gates among the root gates"
}
proc trunk_buffer {cell pins name x y} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name clock_trunk_$name -net_name clock_trunk_$name]
  lappend ::trunk $buffer
  return [get_pins -of_objects $buffer -filter "direction==input"]
}
set ::trunk {}
# the macros' clock buffers are kept from repair, which also bars a buffer in front of them
foreach inst $kept {
  $inst setDoNotTouch 0
}
set rest [trunk_buffer sg13g2_buf_16 $rest_pins rest [expr {$trunk_x - 40}] $north]
foreach inst $kept {
  $inst setDoNotTouch 1
}
set ::trunk [lrange $::trunk 0 end-1]
set cluster_end [trunk_buffer sg13g2_buf_8 $cluster_pins clusters $trunk_x $south]
set cluster_feed [trunk_buffer sg13g2_buf_8 $cluster_end cluster_feed $trunk_x [expr {$south - 8}]]
set other_end [trunk_buffer sg13g2_buf_8 $other_pins others $trunk_x $north]
set trunk_loads [concat $front_pins $cluster_feed $other_end $rest]

# the chain from the pin, a stage about every 300 um
set box [[$block findBTerm clk] getBBox]
set pin_y [ord::dbu_to_microns [$box yMax]]
set span [expr {[lindex $rows 0] - $pin_y}]
set stages [expr {int(ceil($span / 300.0)) - 1}]
for {set stage $stages} {$stage > 0} {incr stage -1} {
  set y [expr {$pin_y + $span * $stage / ($stages + 1)}]
  set trunk_loads [trunk_buffer sg13g2_buf_16 $trunk_loads $stage $trunk_x $y]
}

# the rest of the tree is the builder's, below its root buffer
set_dont_touch [get_cells -of_objects $rest]
foreach buffer $::trunk {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
}
utl::info FLW 957 [format "clock trunk of %d stages at x %.1f um to %d root gates and the root of %d other sinks" \
  $stages $trunk_x [llength $root_gates] [llength $rest_pins]]
