# the changed layout, and the nets whose capacitance the change raised near their limit
foreach name {CHANGE_IN CHANGE_OUT CHANGE_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 975 "$name is not set"
  }
}
foreach file [list $::env(CHANGE_IN) $::env(CHANGE_NETS)] {
  if {![file readable $file]} {
    utl::error FLW 976 "cannot read $file"
  }
}
read_db $::env(CHANGE_IN)
set block [ord::get_db_block]

set wanted [dict create]
set file [open $::env(CHANGE_NETS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    dict set wanted [string trim $line] 1
  }
}
close $file

# names compared without the layout's escapes
set found {}
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {[dict exists $wanted $name]} {
    lappend found $net
    dict unset wanted $name
  }
}
if {[dict size $wanted]} {
  utl::error FLW 977 "nets not in the layout: [dict keys $wanted]"
}

# their old routes were fitted to release 1.1's congestion; new ones are usually far shorter
global_route -start_incremental
foreach net $found {
  set wire [$net getWire]
  set before [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set lengths [$net getName] $before
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
check_antennas
foreach net $found {
  set wire [$net getWire]
  set after [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
  utl::info FLW 978 [format "rerouted %s: %.1f um, %.1f um before" [$net getName] $after [dict get $lengths [$net getName]]]
}
write_db $::env(CHANGE_OUT)
