read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
set block [ord::get_db_block]

if {$::env(HANDOFF_STEP) in {abstract pins}} {
  if {$::env(HANDOFF_STEP) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/rxbb.lef
    write_verilog $out/rxbb.v
    write_verilog -include_pwr_gnd $out/rxbb_pg.v
  }

  # pin order: every signal pin with its edge, layer and centre in um
  set die [$block getDieArea]
  set unit [expr {double([$block getDefUnits])}]
  set rows {}
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[$box xMin] <= [$die xMin]} {
          set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
        } else {
          set edge south
        }
        lappend rows [list $edge [$term getName] [[$box getTechLayer] getName] \
          [format %.3f [expr {$x / $unit}]] [format %.3f [expr {$y / $unit}]]]
      }
    }
  }

  # west and east from south to north, north and south from west to east
  set file [open $out/rxbb_pins.csv w]
  puts $file "edge,pin,layer,x_um,y_um"
  foreach edge {west east north south} {
    set index [expr {$edge in {west east} ? 4 : 3}]
    set edge_rows [lsearch -all -inline -index 0 $rows $edge]
    foreach row [lsort -real -index $index $edge_rows] {
      puts $file [join $row ,]
    }
  }
  close $file
  puts "handoff: [llength $rows] pins"
  exit
}

# this corner's libraries alone
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set corner $::env(HANDOFF_CORNER)

# stand-alone constraints
# the sign-off procedures pick the reference pin of the port budgets at this corner, and the pick can differ
# between corners, so every corner gets a file of its own
if {$::env(HANDOFF_STEP) eq "sdc"} {
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -digits 6 $out/rxbb_$::env(HANDOFF_MODE)_$corner.sdc
  puts "handoff: constraints $::env(HANDOFF_MODE) $corner"
  exit
}

# read-back without the sign-off procedures
if {$::env(HANDOFF_STEP) eq "sdc_read"} {
  set sdc $out/rxbb_$::env(HANDOFF_MODE)_$corner.sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach word {/opt/signoff at_mean_arrival mean_clock_arrival} {
    if {[string first $word $text] >= 0} {
      puts "handoff: FAIL: [file tail $sdc] names $word"
      exit 1
    }
  }
  rename source source_file
  proc source {args} {
    if {[string match /opt/signoff/* [file normalize [lindex $args end]]]} {
      error "[lindex $args end] is not part of the hand-off"
    }
    uplevel 1 [list source_file {*}$args]
  }
  if {[catch {tee -variable messages [list read_sdc $sdc]} error]} {
    puts "handoff: FAIL: [file tail $sdc] does not read: $error"
    exit 1
  }
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    puts "handoff: FAIL: [file tail $sdc] reads with $line"
    exit 1
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      puts "handoff: FAIL: [file tail $sdc] leaves [get_name $clock] ideal"
      exit 1
    }
  }
  puts "handoff: [file tail $sdc] reads on its own, [llength [all_clocks]] propagated clocks"
  exit
}

# timing model from this corner's libraries and parasitics alone, so that no arc takes another corner's delay.
# the model is named by the revision in the header of the cells' liberty, the first library read.
set file [open [lindex $::env(HANDOFF_LIBS) 0]]
set header [read $file 4096]
close $file
if {![regexp {\$Revision:\s*([0-9]+)\.([0-9]+)\.([0-9]+)\s*\$} $header -> major minor patch]} {
  puts "handoff: FAIL: no revision in the header of [lindex $::env(HANDOFF_LIBS) 0]"
  exit 1
}
set model rxbb_${corner}_rev$major$minor$patch
read_spef $::env(HANDOFF_SPEF)

# model clocks with the propagated tree, test mode off and scan_en free so that its arcs are kept.
# no driving cell is set, because the model would count it into every arc from an input.
create_clock -name clk -period 6.0096 [get_ports clk]
create_clock -name apb_clk -period 31.25 [get_ports apb_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

write_timing_model -library_name $model $out/$model.lib
puts "handoff: timing model $model"
