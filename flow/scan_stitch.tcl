set block [ord::get_db_block]

# the chains follow a first global placement. the flow skips that placement when the pins are placed,
# and the anchored capture registers are placed already, so count the cells still unplaced.
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 100} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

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

# clock port behind a clock pin, through buffers, inverters and clock gates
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

proc flop_domain {inst} {
  global domain_of_net
  set net [input_net $inst CLK]
  if {![info exists domain_of_net($net)]} {
    set domain_of_net($net) [clock_port $net]
  }
  return $domain_of_net($net)
}

# a flop that samples another domain, a constant or a port may be a synchronizer's first stage
proc may_be_first_stage {inst} {
  if {[regexp {(^|\.)u_sync[^.]*\.stage_1} [$inst getName]]} {
    return 1
  }
  set net [input_net $inst D]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[regexp {^sg13g2_tie} $master]} {
    return 1
  }
  if {$master eq "sg13g2_sdfrbpq_1" && [flop_domain $source] ne [flop_domain $inst]} {
    return 1
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# value that each net of the reset trees carries during reset, through buffers and inverters
proc reset_values {} {
  set block [ord::get_db_block]
  set values [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_reset\.reset_region} [$inst getName]] && [regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      if {$net ne "NULL"} {
        dict set values $net 1
        lappend frontier $net
      }
    }
  }
  set apb_reset [[$block findBTerm apb_rst_n] getNet]
  dict set values $apb_reset 0
  lappend frontier $apb_reset
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        set out [[$inst findITerm X] getNet]
        set value [dict get $values $net]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        set out [[$inst findITerm Y] getNet]
        set value [expr {1 - [dict get $values $net]}]
      } else {
        continue
      }
      if {$out ne "NULL" && ![dict exists $values $out]} {
        dict set values $out $value
        lappend frontier $out
      }
    }
  }
  return $values
}

# three-valued cell functions from the liberty, with 2 for unknown
proc tv_not {a} {
  return [expr {$a == 2 ? 2 : 1 - $a}]
}
proc tv_and {a b} {
  return [expr {$a == 0 || $b == 0 ? 0 : ($a == 1 && $b == 1 ? 1 : 2)}]
}
proc tv_or {a b} {
  return [expr {$a == 1 || $b == 1 ? 1 : ($a == 0 && $b == 0 ? 0 : 2)}]
}
proc tv_xor {a b} {
  return [expr {$a == 2 || $b == 2 ? 2 : $a ^ $b}]
}

# liberty function to a tcl script over pin values: + below ^ below * below !
proc function_script {text} {
  set ::function_tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]} $text]
  set script [function_or]
  if {[llength $::function_tokens]} {
    error "unparsed function '$text'"
  }
  return $script
}
proc function_or {} {
  set left [function_xor]
  while {[lindex $::function_tokens 0] eq "+"} {
    set ::function_tokens [lrange $::function_tokens 1 end]
    set left "\[tv_or $left [function_xor]\]"
  }
  return $left
}
proc function_xor {} {
  set left [function_and]
  while {[lindex $::function_tokens 0] eq "^"} {
    set ::function_tokens [lrange $::function_tokens 1 end]
    set left "\[tv_xor $left [function_and]\]"
  }
  return $left
}
proc function_and {} {
  set left [function_not]
  while {[lindex $::function_tokens 0] eq "*"} {
    set ::function_tokens [lrange $::function_tokens 1 end]
    set left "\[tv_and $left [function_not]\]"
  }
  return $left
}
proc function_not {} {
  set ::function_tokens [lassign $::function_tokens token]
  if {$token eq "!"} {
    return "\[tv_not [function_not]\]"
  } elseif {$token eq "("} {
    set inner [function_or]
    set ::function_tokens [lassign $::function_tokens close]
    if {$close ne ")"} {
      error "missing ) in a function"
    }
    return $inner
  } elseif {$token in {0 1}} {
    return $token
  }
  return "\[dict get \$pins $token\]"
}

# output pin and function of each combinational cell in the liberty
proc read_functions {path} {
  set cells [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line - cell]} {
      dict set cells $cell {}
    } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
      dict set cells $cell sequential
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line - pin]} {
      set direction ""
    } elseif {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line - direction]} {
    } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line - function] && $direction eq "output"} {
      if {[dict get $cells $cell] ne "sequential"} {
        dict lappend cells $cell $pin $function
      }
    }
  }
  close $file
  set functions [dict create]
  dict for {cell outputs} $cells {
    if {[llength $outputs] == 2} {
      dict set functions $cell [list [lindex $outputs 0] [function_script [lindex $outputs 1]]]
    }
  }
  return $functions
}

# value of a net during reset, unknown past flops, ports, macros and a few levels of logic
proc reset_value {net values depth} {
  if {$net eq "NULL"} {
    return 2
  }
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  if {$depth > 8 || [llength [$net getBTerms]]} {
    return 2
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 2
  }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  if {![dict exists $::functions $master]} {
    return 2
  }
  lassign [dict get $::functions $master] output script
  if {[[$driver getMTerm] getName] ne $output} {
    return 2
  }
  set pins [dict create]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      dict set pins [[$iterm getMTerm] getName] [reset_value [$iterm getNet] $values [expr {$depth + 1}]]
    }
  }
  return [eval expr $script]
}

# the synchronous reset sets the flop's next state
proc reset_forced {inst values} {
  return [expr {[reset_value [input_net $inst D] $values 0] != 2}]
}

# flops that the synchronous reset sets, in the clock domains of the chains
proc reset_set_flops {} {
  set ::functions [read_functions [lindex $::env(LIB_FILES) 0]]
  set values [reset_values]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![regexp {^(u_reset\.|spare_)} [$inst getName]] &&
        [reset_forced $inst $values]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 935 "port $name has no pin shape"
}

# flops by clock domain
set domains [dict create clk {} apb_clk {}]
# spare flops stay off the chains
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [string match spare_* [$inst getName]]} continue
  set domain [flop_domain $inst]
  if {![dict exists $domains $domain]} {
    utl::error FLW 931 "[$inst getName] is clocked from '$domain', not clk or apb_clk"
  }
  dict lappend domains $domain [list $inst {*}[center $inst]]
}

set chain_count $::env(SCAN_CHAINS)
set apb_chains $::env(SCAN_APB_CHAINS)
set plan [list clk [expr {$chain_count - $apb_chains}] 0 apb_clk $apb_chains [expr {$chain_count - $apb_chains}]]

set scan_en [port_net scan_en]

# stripes of flops across the core, west to east
set stripes {}
foreach {domain count first} $plan {
  set flops [lsort -integer -index 1 [dict get $domains $domain]]
  if {[llength $flops] < $count} {
    utl::error FLW 932 "$domain has [llength $flops] flops for $count chains"
  }
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  for {set k 0} {$k < $count} {incr k} {
    lappend stripes [expr {$first + $k}] $domain [lrange $flops [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
  }
}

# each chain ends on the flop nearest its scan_out pin that the synchronous reset sets, so that scan_out
# is known after reset in mission mode. a synchronizer's first stage never ends a chain.
set known [reset_set_flops]
utl::info FLW 936 "the synchronous reset sets [llength $known] flops"
set ends [dict create]
foreach {index domain stripe} $stripes {
  lassign [pin_center "scan_out\[$index\]"] pin_x pin_y
  set best ""
  foreach inst $known {
    if {[flop_domain $inst] ne $domain || [dict exists $ends $inst] || [may_be_first_stage $inst]} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 933 "chain $index has no flop set by the reset to end it"
  }
  dict set ends $best $index
  dict set end_of $index $best
  utl::info FLW 937 "scan chain $index ends on [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um from its pin"
}

# up the west half of each stripe and down its east half, then the end flop
set chains {}
foreach {index domain stripe} $stripes {
  foreach {end_flop chain} $ends {
    set stripe [lsearch -all -inline -not -exact -index 0 $stripe $end_flop]
  }
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
  set order [lmap entry $order {lindex $entry 0}]
  lappend order [dict get $end_of $index]
  lappend chains $index $domain $order
}

foreach {index domain order} $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_en
    set previous [q_net $inst]
  }

  # scan_out leaves its tie cell for the last flop
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set driver [driver_of $old]
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      odb::dbNet_destroy $old
      if {$driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
    }
  }
  $bterm connect $previous
  utl::info FLW 934 "scan chain $index on $domain: [llength $order] flops"
}
