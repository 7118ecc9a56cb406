proc fail {message} {
  puts "ir_groups: FAIL: $message"
  exit 1
}

foreach name {IR_DB IR_SDC IR_SPEF IR_IDLE_SAIF SAIF_SCOPE IR_FEED IR_TECH_LEF IR_LIMIT IR_SUPPLY IR_WORKLOAD_MW IR_OUT
    CELL_LIB_TYP CELL_LIB_SLOW MACRO_LIBS_TYP MACRO_LIBS_SLOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(IR_DB) $::env(IR_SDC) $::env(IR_SPEF) $::env(IR_IDLE_SAIF) $::env(IR_FEED) $::env(IR_TECH_LEF) \
    $::env(CELL_LIB_TYP) $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_TYP) $::env(MACRO_LIBS_SLOW)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
foreach name {IR_LIMIT IR_SUPPLY IR_WORKLOAD_MW} {
  if {![string is double -strict $::env($name)] || !($::env($name) > 0)} {
    fail "$name is not a positive number: $::env($name)"
  }
}
set supply $::env(IR_SUPPLY)
set limit $::env(IR_LIMIT)
set groups [expr {[info exists ::env(IR_GROUPS)] && $::env(IR_GROUPS) ne "" ? $::env(IR_GROUPS) : {0 1 2 3}}]
file mkdir $::env(IR_OUT)

# feed points of the sign-off configuration
proc feed_points {file net} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp "(?n)^sources\\.$net = \\\[\n((?:.*\n)*?)\\\]\n" $text -> body]} {
    fail "$file has no sources.$net list"
  }
  set points {}
  foreach line [split [string trim $body] "\n"] {
    set rest [string trim $line]
    while {[regexp {^\["(\w+)", ([0-9.]+), ([0-9.]+)\],?\s*(.*)$} $rest -> layer x y rest]} {
      lappend points [list $layer $x $y]
    }
    if {$rest ne ""} {
      fail "$file: sources.$net line not understood: $line"
    }
  }
  if {[llength $points] == 0} {
    fail "$file lists no feed point of $net"
  }
  return $points
}

# sheet and via resistances of the kit's technology LEF, which the database may hold scaled
proc kit_resistances {file} {
  set stream [open $file]
  set layer ""
  set ohms {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set ohms $layer $value
    }
  }
  close $stream
  if {[dict size $ohms] == 0} {
    fail "$file gives no layer resistance"
  }
  return $ohms
}

# typical corner for power, slow kept for the constraints' driving cells
define_corners typ slow
read_liberty -corner typ $::env(CELL_LIB_TYP)
read_liberty -corner slow $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_TYP) {
  read_liberty -corner typ $lib
}
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
puts "ir_groups: database $::env(IR_DB), corner typ, supply $supply V"

set tech [ord::get_db_tech]
set block [ord::get_db_block]
dict for {layer ohms} [kit_resistances $::env(IR_TECH_LEF)] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL" && $tech_layer ne ""} {
    $tech_layer setResistance $ohms
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "the database has no net $net"
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply -corner typ
set_pdnsim_net_voltage -net VSS -voltage 0 -corner typ

# one source file per rail, each point the width of a TopMetal1 strap
foreach {net volts} [list VDD $supply VSS 0] {
  set points [feed_points $::env(IR_FEED) $net]
  set stream [open $::env(IR_OUT)/$net.vsrc w]
  foreach point $points {
    lassign $point layer x y
    if {$layer ne "TopMetal1"} {
      fail "feed point $point of $net is not on TopMetal1, the grid's top layer"
    }
    puts $stream "$x, $y, 2.2, $volts"
  }
  close $stream
  puts "ir_groups: $net fed at [llength $points] points"
}

# idle activity for the standard cells
read_saif -scope $::env(SAIF_SCOPE) $::env(IR_IDLE_SAIF)

# macros of each test group
set group_patterns {
  0 {{g_lane\[[0-5]\].u_fold_lane.u_ram_set0.u_macro}}
  1 {{g_lane\[[0-5]\].u_fold_lane.u_ram_set1.u_macro}}
  2 {{u_cir.g_slot\[[02]\].u_ram.u_macro} u_sched.u_ram_word_a.u_macro u_sched.u_ram_word_b.u_macro}
  3 {{u_cir.g_slot\[[13]\].u_ram.u_macro} u_results.u_ram.u_macro}
}
set group_sizes {0 6 1 6 2 4 3 3}
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [string map {\\ {}} [get_full_name $cell]]
  dict set macros $name [get_property $cell ref_name]
  dict set macro_cell $name $cell
  foreach pin [get_pins -of_objects $cell] {
    dict set macro_pins $name [get_property $pin lib_pin_name] $pin
  }
}
if {[dict size $macros] == 0} {
  fail "the database has no SRAM macro"
}
dict for {group patterns} $group_patterns {
  set members {}
  dict for {name master} $macros {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $name
      }
    }
  }
  if {[llength $members] != [dict get $group_sizes $group]} {
    fail "group $group has [llength $members] macros ([join $members {, }]), not [dict get $group_sizes $group]"
  }
  dict set group_macros $group $members
}
set grouped [concat {*}[dict values $group_macros]]
if {[llength [lsort -unique $grouped]] != [dict size $macros]} {
  fail "the groups take [llength [lsort -unique $grouped]] of the [dict size $macros] macros"
}

proc macro_pin {name pin} {
  global macro_pins
  if {![dict exists $macro_pins $name $pin]} {
    fail "no pin $pin on $name"
  }
  return [dict get $macro_pins $name $pin]
}

proc macro_bus {name master bus} {
  set width [expr {[string match *x32_* $master] ? 32 : [string match *x48_* $master] ? 48 : 64}]
  if {[string match *_ADDR $bus]} {
    set width [expr {[string match *_64x64_* $master] ? 6 : 8}]
  }
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins [macro_pin $name "$bus\[$bit\]"]
  }
  return $pins
}

proc activity {pins activity duty} {
  set_power_activity -pins $pins -activity $activity -duty $duty -clock clk
}

# March C- runs w0, r0 w1, r1 w0, r0 w1, r1 w0 and r0 over each word: 10 operations, 5 of them reads, and
# the write enable changes 2 times in each of the 4 read-write elements, 0.8 times a cycle. the address
# advances 6 times in 10 cycles, so bit n changes 0.6 / 2^n times a cycle. about half the data bits change.
proc set_access {name master} {
  set words [expr {[string match *_64x64_* $master] ? 0.25 : 1.0}]
  set ports [expr {[string match *_2P_* $master] ? {A B} : {A}}]
  foreach port $ports {
    set address [macro_bus $name $master ${port}_ADDR]
    for {set bit 0} {$bit < [llength $address]} {incr bit} {
      activity [lindex $address $bit] [expr {0.6 * $words / (1 << $bit)}] 0.5
    }
  }

  # the Liberty's access conditions take the enables as independent, so that complementary enables at
  # duty 0.5 count a quarter of the cycles as no access. the read enable of a one-port macro is held high
  # instead, which charges every write at the larger energy of write and read together.
  if {$ports eq "A"} {
    activity [macro_pin $name A_MEN] 0 $words
    activity [macro_pin $name A_WEN] [expr {0.8 * $words}] 0.5
    activity [macro_pin $name A_REN] 0 1
    activity [macro_bus $name $master A_DIN] [expr {0.5 * $words}] 0.5
  } else {
    # a fold buffer reads on port A and writes on port B, each in half the cycles
    activity [macro_pin $name A_MEN] 0.8 0.5
    activity [macro_pin $name A_WEN] 0 0
    activity [macro_pin $name A_REN] 0 1
    activity [macro_pin $name B_MEN] 0.8 0.5
    activity [macro_pin $name B_WEN] 0 1
    activity [macro_pin $name B_REN] 0 0
    activity [macro_bus $name $master B_DIN] 0.5 0.5
  }
}

# an idle macro holds its enables low and its inputs still
proc set_idle {name} {
  global macro_pins
  dict for {port pin} [dict get $macro_pins $name] {
    if {[regexp {^[AB]_(MEN|WEN|REN|ADDR|DIN)} $port]} {
      activity $pin 0 0
    }
  }
}

proc net_pins {pin direction} {
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == $direction"]
}

# the test holds open the clock gates of every macro, which are closed in the idle run. each gate is found
# back from a macro's clock pin through the tree's buffers and inverters, and every pin of the tree below
# it, capture registers included, is given the clock's activity.
proc open_macro_gates {} {
  global macro_pins
  set gates {}
  dict for {name pins} $macro_pins {
    dict for {port pin} $pins {
      if {![regexp {^[AB]_CLK$} $port]} {
        continue
      }
      set driver [net_pins $pin output]
      while {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_slgcp_* $master]} {
          dict set gates [get_full_name $cell] $driver
          break
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
          break
        }
        set driver [net_pins [get_pins -of_objects $cell -filter "direction == input"] output]
      }
    }
  }
  set tree {}
  set front [dict values $gates]
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      lappend tree $driver
      foreach load [net_pins $driver input] {
        lappend tree $load
        set cell [get_cells -of_objects $load]
        if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
          lappend next [get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set front $next
  }
  activity $tree 2 0.5
  puts "ir_groups: [dict size $gates] macro clock gates opened, [llength $tree] clock pins below them"
  return [dict size $gates]
}

# a clock pin at another rate than the clock's or an enable without the activity set fails
proc check_activity {name} {
  global macro_pins clock_density
  dict for {port pin} [dict get $macro_pins $name] {
    lassign [get_property $pin activity] density duty origin
    if {[regexp {^[AB]_CLK$} $port]} {
      if {$origin ni {clock user} || abs($density / $clock_density - 1) > 0.01} {
        fail "clock pin $name/$port has activity $density $duty $origin, not the clock's $clock_density"
      }
    } elseif {[regexp {^[AB]_MEN$} $port] && $origin ne "user"} {
      fail "activity of $name/$port is $density $duty $origin, not the one set"
    }
  }
}

# worst drop from the solver's voltage at every instance pin of the rail, and at the pins of the given macros
proc worst_drop {net file members} {
  global supply
  if {![file readable $file]} {
    fail "no voltage file $file for $net"
  }
  set stream [open $file]
  set header [gets $stream]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $stream
    fail "$file does not start with the solver's header: $header"
  }
  set worst ""
  set at_macros ""
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      close $stream
      fail "$file line not understood: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
    if {[lsearch -exact $members [string map {\\ {}} [lindex $fields 0]]] >= 0 && ($at_macros eq "" || $drop > $at_macros)} {
      set at_macros $drop
    }
    incr rows
  }
  close $stream
  if {$rows == 0} {
    fail "$file holds no voltage"
  }
  if {$at_macros eq ""} {
    fail "$file holds no pin of [join $members {, }]"
  }
  return [list $worst $at_macros]
}

# standard cells at the idle activity, before the test opens the macros' clock gates
dict for {name master} $macros {
  set_idle $name
}
set power [sta::design_power [sta::find_corner typ]]
puts [format "ir_groups: idle standard cells %.3f mW, macros %.3f mW" \
  [expr {([lindex $power 3] - [lindex $power 19]) * 1e3}] [expr {[lindex $power 19] * 1e3}]]

set clock_density [expr {2.0 / [get_property [get_clocks clk] period] * 1e9}]
if {[open_macro_gates] == 0} {
  fail "no clock gate found in front of the macros"
}
set status 0
set results {}
foreach group $groups {
  if {![dict exists $group_macros $group]} {
    fail "no test group $group"
  }
  dict for {name master} $macros {
    set_idle $name
  }
  foreach name [dict get $group_macros $group] {
    set_access $name [dict get $macros $name]
  }
  dict for {name master} $macros {
    check_activity $name
  }

  report_power -corner typ
  set power [sta::design_power [sta::find_corner typ]]
  set total [expr {[lindex $power 3] * 1e3}]
  set macro [expr {[lindex $power 19] * 1e3}]
  if {!($total > 0) || !($macro > 0)} {
    fail "group $group has no power (total $total mW, macros $macro mW)"
  }
  set group_macro 0.0
  foreach name [dict get $group_macros $group] {
    set instance_power [sta::instance_power [dict get $macro_cell $name] [sta::find_corner typ]]
    set group_macro [expr {$group_macro + [lindex $instance_power 3] * 1e3}]
    puts [format "ir_groups: group %s macro %s %.3f mW (internal %.3f mW, switching %.3f mW)" $group $name \
      [expr {[lindex $instance_power 3] * 1e3}] [expr {[lindex $instance_power 0] * 1e3}] [expr {[lindex $instance_power 1] * 1e3}]]
  }
  puts [format "ir_groups: group %s power %.3f mW, macros %.3f mW, the group's macros %.3f mW, standard cells %.3f mW" \
    $group $total $macro $group_macro [expr {$total - $macro}]]
  if {$total > $::env(IR_WORKLOAD_MW)} {
    puts [format "ir_groups: FAIL: group %s draws %.3f mW, above the workload's %.3f mW" $group $total $::env(IR_WORKLOAD_MW)]
    set status 1
  }

  foreach net {VDD VSS} {
    set voltage_file $::env(IR_OUT)/group$group.$net.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net -corner typ -vsrc $::env(IR_OUT)/$net.vsrc -voltage_file $voltage_file
    lassign [worst_drop $net $voltage_file [dict get $group_macros $group]] drop at_macros
    set percent [expr {100.0 * $drop / $supply}]
    puts [format "ir_groups: group %s %s worst drop %.3f mV, %.3f%% of %s V, limit %s%%, at the group's macros %.3f mV" \
      $group $net [expr {$drop * 1e3}] $percent $supply $limit [expr {$at_macros * 1e3}]]
    if {$percent > $limit} {
      puts [format "ir_groups: FAIL: group %s %s drops %.3f%%, above %s%%" $group $net $percent $limit]
      set status 1
    }
    dict set results $group $net $drop
  }
}

foreach group $groups {
  foreach net {VDD VSS} {
    if {![dict exists $results $group $net]} {
      fail "no drop of group $group on $net"
    }
  }
}
if {$status} {
  puts "ir_groups: FAIL"
  exit 1
}
puts "ir_groups: PASS"
exit 0
