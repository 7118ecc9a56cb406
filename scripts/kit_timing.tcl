proc stop {text} {
  puts "kit-timing: FAIL: $text"
  exit 1
}

# an untimed side reports INF, which Tcl reads as a number
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# inputs
foreach name {KIT_TIMING_DEF KIT_TIMING_LEFS KIT_TIMING_LIBS KIT_TIMING_SPEF KIT_TIMING_SDC KIT_TIMING_RESULT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set libs $::env(KIT_TIMING_LIBS)
foreach file [concat $::env(KIT_TIMING_DEF) $::env(KIT_TIMING_LEFS) $libs $::env(KIT_TIMING_SPEF) $::env(KIT_TIMING_SDC)] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}

# the revision of the cells, from the header of the first library
set file [open [lindex $libs 0]]
set header [read $file 4096]
close $file
if {![regexp {\$Revision:\s*([0-9.]+)\s*\$} $header -> revision]} {
  stop "no revision in the header of [lindex $libs 0]"
}

# one corner's libraries and parasitics alone. any warning while reading counts as a read error, because a
# parasitics file of another layout reads with warnings only and would leave nets without wires.
set messages ""
if {[catch {
  foreach lib $libs {
    tee -variable text [list read_liberty $lib]
    append messages $text
  }
  foreach lef $::env(KIT_TIMING_LEFS) {
    read_lef $lef
  }
  read_def $::env(KIT_TIMING_DEF)
  tee -variable text [list read_spef $::env(KIT_TIMING_SPEF)]
  append messages $text
  set ::clock_tree_built 1
  tee -variable text [list read_sdc $::env(KIT_TIMING_SDC)]
  append messages $text
  set_propagated_clock [all_clocks]
} error]} {
  stop "cannot load the design: $error"
}
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
  stop "the design reads with $line"
}

# worst slack, total negative slack and the worst path of each side. the pass rests on the path's slack,
# whose six digits keep a slack just below zero from rounding to zero.
set figures [dict create revision $revision]
foreach {side delay} {setup max hold min} {
  tee -quiet -variable text [list report_worst_slack -$delay -digits 4]
  if {![regexp "worst slack $delay (\\S+)" $text -> slack] || ![finite $slack]} {
    stop "no constrained $side path: '[string trim $text]'"
  }
  tee -quiet -variable text [list report_tns -$delay -digits 4]
  if {![regexp "tns $delay (\\S+)" $text -> tns] || ![finite $tns]} {
    stop "no $side tns in '[string trim $text]'"
  }
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    stop "no constrained $side path"
  }
  set path [lindex $paths 0]
  set exact($side) [get_property $path slack]
  if {![finite $exact($side)]} {
    stop "the worst $side path has no slack"
  }
  dict set figures ${side}_slack $slack
  dict set figures ${side}_tns $tns
  dict set figures ${side}_startpoint [get_full_name [get_property $path startpoint]]
  dict set figures ${side}_endpoint [get_full_name [get_property $path endpoint]]
}

# the worst 100 endpoints of each side, for comparison with sign-off's table
if {[info exists ::env(KIT_TIMING_ENDPOINTS)] && $::env(KIT_TIMING_ENDPOINTS) ne ""} {
  if {[catch {
    set file [open $::env(KIT_TIMING_ENDPOINTS) w]
    foreach {side delay} {setup max hold min} {
      set worst [dict create]
      foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set endpoint [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
        if {![finite $slack]} continue
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
          dict set worst $endpoint $slack
        }
      }
      set ranked [lsort -real -index 1 [lmap {endpoint slack} $worst {list $endpoint $slack}]]
      foreach entry [lrange $ranked 0 99] {
        puts $file [format "%s %.6f %s" $side [lindex $entry 1] [lindex $entry 0]]
      }
    }
    close $file
  } error]} {
    stop "cannot write $::env(KIT_TIMING_ENDPOINTS): $error"
  }
}

puts "kit-timing: cells $revision, [file tail $::env(KIT_TIMING_SDC)], [file tail $::env(KIT_TIMING_SPEF)]"
foreach side {setup hold} {
  puts [format "worst %s slack %s ns, tns %s ns, from %s to %s" $side \
    [dict get $figures ${side}_slack] [dict get $figures ${side}_tns] \
    [dict get $figures ${side}_startpoint] [dict get $figures ${side}_endpoint]]
}

if {[catch {
  set file [open $::env(KIT_TIMING_RESULT) w]
  dict for {key value} $figures {
    puts $file "$key $value"
  }
  close $file
} error]} {
  stop "cannot write $::env(KIT_TIMING_RESULT): $error"
}

set failures 0
foreach side {setup hold} {
  if {$exact($side) < 0} {
    puts "kit-timing: FAIL: worst $side slack $exact($side) ns at [dict get $figures ${side}_endpoint]"
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts "kit-timing: setup and hold met"
exit 0
