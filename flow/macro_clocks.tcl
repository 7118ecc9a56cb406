# each macro's capture registers hang below a buffer and a delay cell at the macro's clock pin, built
# before the tree; after the tree the macro's clock pins go on the buffer's output, ahead of the delay
set ::macro_clock_buffer sg13g2_buf_4
set ::macro_clock_delay sg13g2_dlygate4sd2_1
set ::macro_offset 0.45

proc capture_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set todo [list [$iterm getNet]]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbpq_* $master] && [[$load getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[string match sg13g2_buf_* $master]} {
          lappend todo [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# timing pins of database instances, looked up by name once
proc timing_pin {inst pin} {
  if {![info exists ::timing_cells]} {
    set ::timing_cells [dict create]
    foreach cell [get_cells *] {
      dict set ::timing_cells [[sta::sta_to_db_inst $cell] getName] $cell
    }
  }
  return [get_pins -of_objects [dict get $::timing_cells [$inst getName]] -filter "name==$pin"]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the macro's pin edge, and a point a few rows out from it into the channel
proc clock_spot {macro} {
  lassign [iterm_center [$macro findITerm A_CLK]] x y
  set box [$macro getBBox]
  set top [ord::dbu_to_microns [$box yMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  if {abs($y - $top) < abs($y - $bottom)} {
    return [list $x [expr {$top + 15 + 9}]]
  }
  return [list $x [expr {$bottom - 15 - 9}]]
}

# the buffer goes where the macro's branch leaves the capture registers' branch: right above the
# capture registers, or above their clock gate where the macro stays ungated
proc split_macro_clock {macro index} {
  set captures [capture_registers $macro]
  if {![llength $captures]} {
    utl::error FLW 951 "[$macro getName] has no capture registers"
  }
  set nets [lsort -unique [lmap inst $captures {[[$inst findITerm CLK] getNet] getName}]]
  if {[llength $nets] != 1} {
    utl::error FLW 952 "the capture registers of [$macro getName] sit on [llength $nets] clock nets"
  }
  set capture_net [[[lindex $captures 0] findITerm CLK] getNet]
  set macro_net [[$macro findITerm A_CLK] getNet]
  set clock_pins [lmap inst $captures {timing_pin $inst CLK}]
  set split_pins $clock_pins
  if {$macro_net ne $capture_net} {
    set gate NULL
    foreach iterm [$capture_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL" || [[$gate findITerm CLK] getNet] ne $macro_net} {
      utl::error FLW 953 "[$macro getName] is clocked neither with its capture registers nor ahead of their gate"
    }
    set split_pins [list [timing_pin $gate CLK]]
  }

  lassign [clock_spot $macro] x y
  set buffer [insert_buffer -buffer_cell $::macro_clock_buffer -load_pins $split_pins -location [list $x $y] \
    -buffer_name macro_clock_$index -net_name macro_clock_$index]
  set delay [insert_buffer -buffer_cell $::macro_clock_delay -load_pins $clock_pins -location [list [expr {$x + 6}] $y] \
    -buffer_name capture_delay_$index -net_name capture_clock_$index]
  set_dont_touch [list $buffer $delay]
  return [get_full_name $buffer]
}

proc split_macro_clocks {} {
  set ::macro_clock_split [dict create]
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    # the bist clocks share the functional pins' net, so they move with them
    foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend pins $pin
    }
    set buffer [split_macro_clock $inst $index]
    foreach pin $pins {
      [$inst findITerm $pin] disconnect
    }
    dict set ::macro_clock_split [$inst getName] [list $buffer $pins]
    incr index
  }
  utl::info FLW 950 "[dict size $::macro_clock_split] macros off the tree, their capture registers behind a delay"
}

proc hang_macro_clocks {} {
  set block [ord::get_db_block]
  dict for {name entry} $::macro_clock_split {
    lassign $entry buffer pins
    set macro [$block findInst $name]
    set net [[[$block findInst $buffer] findITerm X] getNet]
    foreach pin $pins {
      [$macro findITerm $pin] connect $net
    }
  }
  estimate_parasitics -placement
  dict for {name entry} $::macro_clock_split {
    set macro [$block findInst $name]
    set captures [capture_registers $macro]
    set macro_pin [timing_pin $macro A_CLK]
    set slow 1e9
    set fast 1e9
    foreach inst $captures {
      set pin [timing_pin $inst CLK]
      set slow [expr {min($slow, [get_property $pin arrival_max_rise] - [get_property $macro_pin arrival_max_rise])}]
      set fast [expr {min($fast, [get_property $pin arrival_min_rise] - [get_property $macro_pin arrival_min_rise])}]
    }
    set message [format "%s %.3f ns ahead of its %d capture registers (%.3f early)" $name $slow [llength $captures] $fast]
    if {$slow < $::macro_offset} {
      utl::warn FLW 954 $message
    } else {
      utl::info FLW 955 $message
    }
  }
}
