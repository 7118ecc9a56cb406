set tolerance 0.001

proc stop {text} {
  puts "FAIL: $text"
  puts "sdc_compare: cannot run"
  exit 1
}

# untimed ports read INF, which Tcl takes for a number
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# inputs
foreach name {COMPARE_RUN COMPARE_DB COMPARE_LIBS COMPARE_SPEF COMPARE_SDC COMPARE_RESULT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set run $::env(COMPARE_RUN)
if {$run ni {project standalone}} {
  stop "COMPARE_RUN is $run, not project or standalone"
}
set inputs [concat $::env(COMPARE_DB) $::env(COMPARE_LIBS) $::env(COMPARE_SPEF) $::env(COMPARE_SDC)]
if {$run eq "standalone"} {
  lappend inputs $::env(COMPARE_RESULT)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}

# a stand-alone file must time without the sign-off procedures
if {$run eq "standalone"} {
  rename source source_file
  proc source {args} {
    if {[string match /opt/signoff/* [file normalize [lindex $args end]]]} {
      error "[lindex $args end] is refused for a stand-alone SDC"
    }
    uplevel 1 [list source_file {*}$args]
  }
}

# the sign-off procedures give reference pins only once the tree is built
if {[catch {
  foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
  }
  read_db $::env(COMPARE_DB)
  read_spef $::env(COMPARE_SPEF)
  set ::clock_tree_built 1
  tee -variable messages [list read_sdc $::env(COMPARE_SDC)]
  set_propagated_clock [all_clocks]
} error]} {
  stop "cannot load the design: $error"
}
if {$run eq "standalone" && [regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
  stop "the stand-alone SDC reads with $line"
}

proc worst {side} {
  tee -quiet -variable text [list report_worst_slack -$side -digits 6]
  if {![regexp "worst slack $side (\\S+)" $text -> slack] || ![finite $slack]} {
    stop "no worst $side slack in '[string trim $text]'"
  }
  return $slack
}

# worst setup and hold, and the slack at each port
set figures [dict create setup [worst max] hold [worst min]]
foreach port [get_ports *] {
  foreach {side property} {setup slack_max hold slack_min} {
    dict set figures "$side [get_full_name $port]" [get_property $port $property]
  }
}
puts [format "worst setup slack %.4f ns" [dict get $figures setup]]
puts [format "worst hold slack %.4f ns" [dict get $figures hold]]

if {$run eq "project"} {
  set file [open $::env(COMPARE_RESULT) w]
  dict for {key value} $figures {
    puts $file [list $key $value]
  }
  close $file
  puts "sdc_compare: [dict size $figures] figures written"
  exit 0
}

# against the project's run
set file [open $::env(COMPARE_RESULT)]
set reference [dict create]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  if {[catch {llength $line} count] || $count != 2} {
    stop "unparsed line '$line' in $::env(COMPARE_RESULT)"
  }
  dict set reference {*}$line
}
close $file
foreach key {setup hold} {
  if {![dict exists $reference $key] || ![finite [dict get $reference $key]]} {
    stop "no worst $key slack in $::env(COMPARE_RESULT)"
  }
}

proc label {key} {
  lassign $key side port
  return [expr {$port eq "" ? "worst $side slack" : "$side slack at $port"}]
}

set failures {}
set largest 0.0
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
  if {![dict exists $figures $key]} {
    lappend failures "[label $key] is timed with the project's SDC only"
    continue
  }
  if {![dict exists $reference $key]} {
    lappend failures "[label $key] is timed with the stand-alone SDC only"
    continue
  }
  set project [dict get $reference $key]
  set standalone [dict get $figures $key]
  if {[finite $project] && [finite $standalone]} {
    set difference [expr {abs($standalone - $project)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
      lappend failures [format "%s %.4f ns with the stand-alone SDC, %.4f ns with the project's" \
        [label $key] $standalone $project]
    }
  } elseif {$project ne $standalone} {
    lappend failures "[label $key] $standalone with the stand-alone SDC, $project with the project's"
  }
}

puts [format "with the project's SDC: worst setup slack %.4f ns, worst hold slack %.4f ns" [dict get $reference setup] [dict get $reference hold]]
puts [format "%d figures compared, largest difference %.4f ns" [dict size $figures] $largest]
if {[llength $failures]} {
  foreach text [lrange $failures 0 19] {
    puts "FAIL: $text"
  }
  puts "sdc_compare: [llength $failures] of [dict size $figures] figures disagree"
  exit 1
}
puts "sdc_compare: setup and hold slack agree within $tolerance ns"
exit 0
