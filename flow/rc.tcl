# wire capacitance of global routing and its repairs, fitted to sign-off's extraction of the routed
# layouts. the platform's has Metal5 at about half that, so a weak driver's net led round a macro on Metal5
# reads light to repair. sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast one.
# the platform's resistance, about six times the extraction's, stays. with the extraction's, global routing
# led a long clock net of the base 1,000 um further round on Metal5, and skew passed 0.6 ns
set layer_capacitance {Metal2 0.169 Metal3 0.182 Metal4 0.179 Metal5 0.156}

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set layer_resistance [dict create]
foreach line [split [read $platform_rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
    dict set layer_resistance $layer $resistance
  }
}
close $platform_rc

foreach {corner scale} {slow 1.12 kit_slow 1.12 fast 0.88 kit_fast 0.88} {
  dict for {layer capacitance} $layer_capacitance {
    if {![dict exists $layer_resistance $layer]} {
      utl::error FLW 986 "no resistance of $layer in the platform's wire values"
    }
    set_layer_rc -corner $corner -layer $layer -resistance [dict get $layer_resistance $layer] \
      -capacitance [expr {$capacitance * $scale * 1e-3}]
  }
}
