# every signal pin at its centre and layer in the revision's release 1.1 pin list, so that the chip's wiring
# to the block stays as it was; the pins are fixed and io placement leaves them alone
set block [ord::get_db_block]
set contract $::env(PIN_CONTRACT)
if {[catch {open $contract} file]} {
  utl::error FLW 900 "cannot read the pin list $contract"
}
set lines [split [string trimright [read $file] \n] \n]
close $file

# pin shapes as release 1.1 drew them, 0.72 um into the die and one wire wide along the edge
set depth 0.72
set width 0.20

set placed [dict create]
set number 0
foreach line $lines {
  incr number
  if {[string match #* $line] || $line eq "edge,pin,layer,x_um,y_um"} continue
  if {![regexp {^(west|east|north|south),([^,]+),(Metal[2-5]),(-?[0-9.]+),(-?[0-9.]+)$} $line -> edge name layer x y]} {
    utl::error FLW 902 "$contract line $number not understood: $line"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 903 "$contract names $name, which the design lacks"
  }
  set size [expr {$edge in {west east} ? [list $depth $width] : [list $width $depth]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  dict set placed $name 1
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 904 "[$bterm getName] is not in $contract"
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
utl::info FLW 905 "[dict size $placed] pins placed from $contract"
