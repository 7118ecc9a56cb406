set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}
proc stop {text} {
  puts "FAIL: $text"
  puts "clock_check: cannot run"
  exit 1
}

set insertion_limit 3.0
set skew_limit 0.6
set offset_limit 0.45
set revision_limit 0.10

# inputs: a DEF with its LEFs, or a netlist. parasitics from sign-off's extraction, a SPEF for each corner,
# else estimated from the placement
foreach name {CLOCK_SDC CLOCK_SLOW_LIBS CLOCK_FAST_LIBS CLOCK_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set have_def [expr {[info exists ::env(CLOCK_DEF)] && $::env(CLOCK_DEF) ne ""}]
set have_netlist [expr {[info exists ::env(CLOCK_NETLIST)] && $::env(CLOCK_NETLIST) ne ""}]
set spefs [dict create]
foreach {corner name} {slow CLOCK_SPEF_SLOW fast CLOCK_SPEF_FAST} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set spefs $corner $::env($name)
  }
}
if {$have_def == $have_netlist} {
  stop "give exactly one of CLOCK_DEF and CLOCK_NETLIST"
}
if {[dict size $spefs] == 1} {
  stop "give the SPEF of both corners, or of neither"
}
if {$have_netlist && ![dict size $spefs]} {
  stop "a netlist needs CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST"
}
set inputs [concat $::env(CLOCK_SDC) $::env(CLOCK_SLOW_LIBS) $::env(CLOCK_FAST_LIBS) $::env(CLOCK_LEFS) [dict values $spefs]]
lappend inputs [expr {$have_def ? $::env(CLOCK_DEF) : $::env(CLOCK_NETLIST)}]
if {![dict size $spefs]} {
  if {![info exists ::env(CLOCK_RC)] || $::env(CLOCK_RC) eq ""} {
    stop "CLOCK_RC is not set, and without a SPEF the wires are estimated by it"
  }
  lappend inputs $::env(CLOCK_RC)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}

# the design at two corners
if {[catch {
  define_corners slow fast
  foreach lib $::env(CLOCK_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(CLOCK_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  if {$have_def} {
    read_def $::env(CLOCK_DEF)
  } else {
    read_verilog $::env(CLOCK_NETLIST)
    link_design $::env(CLOCK_TOP)
  }
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  if {[dict size $spefs]} {
    dict for {corner spef} $spefs {
      read_spef -corner $corner $spef
    }
  } else {
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
  }
} error]} {
  stop "cannot load the design: $error"
}

# late arrivals with the constraints' derates, as sign-off times the tree
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
report_worst_slack -max
puts [format "parasitics: %s" [expr {[dict size $spefs] ? "extracted, [join [dict values $spefs] {, }]" : "estimated from the placement"}]]

# rising-edge arrival of each corner at a pin, from the propagated paths
proc arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
      dict set found $corner [list $clock [sta::time_sta_ui [$path arrival]]]
    }
    $paths finish
  }
  return $found
}

proc is_macro {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# flop clock pins: edge-triggered registers that are not macros
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[is_macro [$pin instance]]} continue
  lappend flops $pin
}
if {![llength $flops]} {
  stop "no flop clock pins"
}

set table [dict create]
set untimed 0
foreach pin $flops {
  set times [arrivals $pin]
  if {![dict size $times]} {
    incr untimed
    continue
  }
  dict for {corner entry} $times {
    lassign $entry clock time
    dict lappend table $corner $clock $time
  }
}
if {$untimed} {
  fail "$untimed flop clock pins have no propagated clock"
}

puts [format "%-6s %-8s %6s %9s %9s %9s %7s" corner clock flops "max ns" "mean ns" "min ns" "skew ns"]
foreach corner {slow fast} {
  if {![dict exists $table $corner]} {
    fail "no arrivals at the $corner corner"
    continue
  }
  set by_clock [dict create]
  foreach {clock time} [dict get $table $corner] {
    dict lappend by_clock $clock $time
  }
  dict for {clock times} $by_clock {
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    puts [format "%-6s %-8s %6d %9.3f %9.3f %9.3f %7.3f" $corner $clock [llength $times] $latest $mean $earliest $skew]
    if {$latest > $insertion_limit} {
      fail [format "%s insertion delay %.3f ns at %s, over %.1f ns" $clock $latest $corner $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "%s skew %.3f ns at %s, over %.1f ns" $clock $skew $corner $skew_limit]
    }
  }
}

# another revision's mean arrival, from its clock check's report, which this one must keep within the limit
if {[info exists ::env(CLOCK_BASE_REPORT)] && $::env(CLOCK_BASE_REPORT) ne ""} {
  set base_mean ""
  if {[catch {
    set file [open $::env(CLOCK_BASE_REPORT)]
    set text [read $file]
    close $file
  } error]} {
    fail "cannot read the base's report: $error"
  } elseif {![regexp -line {^slow\s+clk\s+\d+\s+\S+\s+(\S+)\s+\S+\s+\S+$} $text -> base_mean] ||
            ![string is double -strict $base_mean]} {
    fail "no slow clk line in the base's report $::env(CLOCK_BASE_REPORT)"
  } elseif {![dict exists $table slow]} {
    fail "no slow arrivals to compare with the base's"
  } else {
    set times {}
    foreach {clock time} [dict get $table slow] {
      if {$clock eq "clk"} {
        lappend times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set apart [expr {$mean - $base_mean}]
    puts [format "clk mean arrival at slow %.3f ns, the base's %.3f ns, %+.3f ns apart" $mean $base_mean $apart]
    if {abs($apart) > $revision_limit} {
      fail [format "clk mean arrival %.3f ns apart from the base's, over %.2f ns" $apart $revision_limit]
    }
  }
}

# each macro's read clock against its capture registers, the flops fed from A_DOUT through buffers alone
proc pin_named {cell name} {
  return [get_pins -quiet -of_objects $cell -filter "name==$name"]
}
proc capture_registers {macro} {
  set found {}
  foreach dout [get_pins -quiet -of_objects $macro -filter "direction==output"] {
    if {![string match {A_DOUT*} [get_property $dout name]]} continue
    set todo [list [get_nets -quiet -of_objects $dout]]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [$load instance]
        if {[is_macro $cell]} continue
        if {[get_property $load name] eq "D"} {
          lappend found [list $cell $dout]
        } elseif {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
          lappend todo [get_nets -quiet -of_objects [pin_named $cell X]]
        }
      }
    }
  }
  return $found
}
proc center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

puts ""
puts [format "%-46s %8s %9s %9s %12s" macro captures "slow ns" "fast ns" "farthest um"]
set macros 0
foreach macro [get_cells *] {
  if {![is_macro $macro]} continue
  incr macros
  set name [get_full_name $macro]
  set clock_pin [pin_named $macro A_CLK]
  if {$clock_pin eq "" || [get_nets -quiet -of_objects $clock_pin] eq ""} {
    fail "$name has no read clock"
    continue
  }
  set clock_times [arrivals $clock_pin]
  set captures [capture_registers $macro]
  if {![llength $captures]} {
    fail "$name has no capture registers"
    continue
  }
  set offsets [dict create slow 1e9 fast 1e9]
  set farthest 0
  foreach entry $captures {
    lassign $entry cell dout
    set times [arrivals [pin_named $cell CLK]]
    foreach corner {slow fast} {
      if {![dict exists $times $corner] || ![dict exists $clock_times $corner]} {
        dict set offsets $corner -1e9
        continue
      }
      set offset [expr {[lindex [dict get $times $corner] 1] - [lindex [dict get $clock_times $corner] 1]}]
      dict set offsets $corner [expr {min([dict get $offsets $corner], $offset)}]
    }
    lassign [center [pin_named $cell D]] x0 y0
    lassign [center $dout] x1 y1
    set farthest [expr {max($farthest, abs($x0 - $x1) + abs($y0 - $y1))}]
  }
  set slow [dict get $offsets slow]
  set fast [dict get $offsets fast]
  puts [format "%-46s %8d %9.3f %9.3f %12.1f" $name [llength $captures] $slow $fast [ord::dbu_to_microns $farthest]]
  # the read path binds at the slow corner, where the offset is budgeted; the fast one is reported
  if {$slow < $offset_limit} {
    fail [format "%s is %.3f ns ahead of its capture registers at slow, under %.2f ns" $name $slow $offset_limit]
  }
}
if {!$macros} {
  fail "no macros"
}

# spare flops that a change in metal put to use, with their clock net and arrival
set used_spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_\d+_flop_\d$} [$inst getName]]} continue
  set out [$inst findITerm Q]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
  set loads 0
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    lappend used_spares $inst
  }
}
if {[llength $used_spares]} {
  puts ""
  puts [format "%-18s %-22s %6s %9s %9s" "spare flop" "clock net" sinks "slow ns" "fast ns"]
  foreach inst $used_spares {
    set net [[$inst findITerm CLK] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    set times [arrivals [get_pins [$inst getName]/CLK]]
    set slow [expr {[dict exists $times slow] ? [lindex [dict get $times slow] 1] : "none"}]
    set fast [expr {[dict exists $times fast] ? [lindex [dict get $times fast] 1] : "none"}]
    if {$slow eq "none" || $fast eq "none"} {
      fail "spare flop [$inst getName] in use has no propagated clock"
      continue
    }
    puts [format "%-18s %-22s %6d %9.3f %9.3f" [$inst getName] [$net getName] $sinks $slow $fast]
  }
}

if {$failures} {
  puts "clock_check: $failures failures"
  exit 1
}
puts "clock_check: all limits met"
exit 0
