proc stop {text} {
  puts "congestion_map: FAIL: $text"
  exit 1
}

# inputs
foreach name {CONGESTION_DEF CONGESTION_LEFS CONGESTION_LAYERS CONGESTION_IMAGE MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(CONGESTION_LEFS) $::env(CONGESTION_DEF) $::env(CONGESTION_LAYERS)] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}
set image $::env(CONGESTION_IMAGE)
set report [file rootname $image].rpt
set width [expr {[info exists ::env(CONGESTION_WIDTH)] ? $::env(CONGESTION_WIDTH) : 1600}]

if {[catch {
  foreach lef $::env(CONGESTION_LEFS) {
    read_lef $lef
  }
  read_def $::env(CONGESTION_DEF)
} error]} {
  stop "cannot load the layout: $error"
}

# global route with the flow's layer adjustments and iterations, kept going past overflow
file delete -force $report
if {[catch {
  source $::env(CONGESTION_LAYERS)
  global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $report
} error]} {
  stop "global route failed: $error"
}

# heat map over the macros, without cells or wires. gcells under half full are left clear so the hot spots
# stand out. the display controls need the gui, which runs offscreen.
proc draw_map {image width} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Background" color white
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing DisplayMin 50
  gui::set_heatmap Routing rebuild
  gui::fit
  save_image -width $width $image
}
file delete -force $image
gui::show "draw_map $image $width" false

if {![file exists $image] || [file size $image] == 0} {
  stop "no image in $image"
}
puts "congestion_map: wrote $image"
if {[file exists $report]} {
  puts "congestion_map: overflowing gcells in $report"
}
