read_db $::env(NARROW_BASE_DB)
set block [ord::get_db_block]
set old_die [$block getDieArea]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
if {[ord::microns_to_dbu $die_y1] != [$old_die yMax] || [ord::microns_to_dbu $die_x0] != [$old_die xMin]} {
  utl::error FLW 960 "the narrow die must keep the base's height and west edge"
}
set new_east [ord::microns_to_dbu $die_x1]

# nothing of the base may stand in the ceded strip but standard cells, which are placed again
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] > [ord::microns_to_dbu $core_x1]} {
    utl::error FLW 961 "macro [$inst getName] lies in the ceded strip"
  }
}
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMin] >= [ord::microns_to_dbu $core_x1]} {
    odb::dbBlockage_destroy $blockage
  }
}

# a spare that drives logic outside its group is logic, and is placed as logic
proc spare_in_use {inst} {
  regexp {^(spare_[0-9]+_)} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && ![string match $group* [[$load getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# every standard cell is placed again but the root clock gates, which the floorplan fixed by the clk pin,
# and the unused spares; the chains and the netlist stay the base's
set unplaced 0
set used_spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[string match spare_* [$inst getName]]} {
    if {![spare_in_use $inst]} continue
    $inst setDoNotTouch 0
    incr used_spares
  }
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [$inst getPlacementStatus] eq "FIRM"} {
    if {[[$inst getBBox] xMax] > [ord::microns_to_dbu $core_x1]} {
      utl::error FLW 964 "clock gate [$inst getName] lies in the ceded strip"
    }
    continue
  }
  $inst setPlacementStatus NONE
  incr unplaced
}
utl::info FLW 962 "$unplaced standard cells unplaced, $used_spares of them spares in use"

# die, core, rows and tracks, with rows cut at the macros as the base's floorplan cuts them
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
$block setDieArea [odb::Rect $die_x0 0 $new_east [$old_die yMax]]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set x0 [ord::microns_to_dbu $core_x0]
set y0 [ord::microns_to_dbu $core_y0]
set sites [expr {([ord::microns_to_dbu $core_x1] - $x0) / $site_width}]
set rows [expr {([ord::microns_to_dbu $core_y1] - $y0) / $row_height}]
for {set index 0} {$index < $rows} {incr index} {
  odb::dbRow_create $block ROW_$index $site $x0 [expr {$y0 + $index * $row_height}] \
    [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $sites $site_width
}
$block setCoreArea [odb::Rect $x0 $y0 [expr {$x0 + $sites * $site_width}] [expr {$y0 + $rows * $row_height}]]
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

# rows holding placed cells are not cut at the macros, so the spares stand aside while the rows are cut
set kept_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    lappend kept_spares [list $inst {*}[$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus NONE
  }
}
cut_rows
foreach entry $kept_spares {
  lassign $entry inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# spare groups in the ceded strip move into the core
source [file join [file dirname [info script]] spares.tcl]

# every pin again from the narrow revision's release 1.1 pin list, which moves the east pins with the edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
source $::env(FOOTPRINT_TCL)

# the grid again on the new core: the straps keep their x, since they count from the core's west edge
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
source $::env(PDN_TCL)
pdngen

# the router's settings that hold every later repair to the base's logic, stored in the design
source $::env(NARROW_REPAIR_SETTINGS)

write_db $::env(NARROW_OUT_DB)
