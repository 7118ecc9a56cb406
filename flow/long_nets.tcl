# weak drivers of a far load get a buffer beside them, after global placement and again before global
# routing. the estimates hold such a net inside the slew limit, so repair leaves it, but the reroute after
# hold repair can double its wire through the crowded lane channels: in release 1.2 a fold read net behind
# an sg13g2_o21ai_1 went from 116 fF at the first global route to 254 fF and missed setup by 0.96 ns
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 250]
set slew_limit 0.5
set buffer_cell sg13g2_buf_4

estimate_parasitics -placement

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# signal nets of drive 1 and 2 logic, inverters and registers with a load beyond the reach and a slow edge
set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {_[12]$} $master] || [regexp {^sg13g2_(buf|dlygate|slgcp|lgcp|tie)} $master]} continue
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
  lassign [pin_centre $driver] x y
  set far 0
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] load_x load_y
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {$far <= $reach} continue
  set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
  if {![llength $pin] || [get_property $pin slew_max] <= $slew_limit} continue
  lappend far_nets [list [$net getName] $x $y]
}

foreach entry $far_nets {
  lassign $entry name x y
  insert_buffer -net [get_nets $name] -buffer_cell $buffer_cell -buffer_name reach \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detailed_placement
utl::info FLW 985 "[llength $far_nets] nets of weak drivers with a load beyond [ord::dbu_to_microns $reach] um and a slew over $slew_limit ns buffered at the driver"
