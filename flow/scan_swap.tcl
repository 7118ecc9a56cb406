# every plain flop becomes the scan flop, which has the same pins plus SCD and SCE
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set plain {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $plain} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "Q_N" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 920 "$name uses Q_N, which the scan flop lacks"
    }
    if {$pin ni {D CLK RESET_B Q}} continue
    lappend connections $pin $net
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
utl::info FLW 921 "$swapped flops swapped to sg13g2_sdfrbpq_1"

# the router's repair settings, stored in the design for every later stage
source $::env(REPAIR_SETTINGS)
