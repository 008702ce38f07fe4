set block_name $::env(BLOCK)
set name [string tolower $::env(VIEW_CORNER)]
set work $::env(HANDOFF)/logs/model_$name
set late $::env(HANDOFF)/engine/${block_name}_${name}_late.lib
set early $::env(HANDOFF)/engine/${block_name}_${name}_early.lib
set report $::env(HANDOFF)/reports/model_$name.txt
set limit 10.0
set optimism 0.1
file mkdir [file dirname $report]
file delete -force $report

foreach file [list $late $early $work/top.v $work/black_box.sdc $work/flat.txt $work/notes.txt] {
  if {![file exists $file]} {
    error "$file is missing: run flow/handoff/model.tcl first"
  }
}

# An error inside with_output_to_variable comes back as its result, so the body sets a flag as its last step.
proc quietly {label body} {
  set ::done 0
  set result [with_output_to_variable messages "$body; set ::done 1"]
  puts $messages
  if {!$::done} {
    error "$label failed: $result"
  }
  if {[regexp -line -nocase {^.*(warning|error).*$} $messages line]} {
    error "$label is not clean: $line"
  }
}

# one engine as a black box, with the engine's own constraints
quietly "reading $late" [list read_liberty -max $late]
quietly "reading $early" [list read_liberty -min $early]
quietly "linking the engine's view" "read_verilog [list $work/top.v]; link_design ${block_name}_top"
quietly "reading the black-box constraints" [list read_sdc $work/black_box.sdc]

# the worst path's slack from an input or to an output, as in the model step
proc slack {port side transition} {
  set option [expr {[get_property $port direction] eq "input" ? "-${transition}_from" : "-${transition}_to"}]
  set slacks {}
  foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
    lappend slacks [get_property $end slack]
  }
  expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "-"}
}

set channel [open $work/flat.txt]
set rows {}
set untimed {}
set one_sided {}
set listed {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3 || [llength [lindex $line 2]] != 4} {
    error "$work/flat.txt: unparsed line: $line"
  }
  lassign $line port direction slacks
  set object [get_ports -quiet $port]
  if {$object eq ""} {
    error "$port is no port of the black box"
  }
  dict set listed $port 1
  foreach check {setup setup hold hold} side {max max min min} transition {rise fall rise fall} flat $slacks {
    set model [slack $object $side $transition]
    if {$flat eq "-" && $model eq "-"} {
      dict set untimed [list $port $check] 1
      continue
    }
    if {$flat eq "-" || $model eq "-"} {
      lappend one_sided [list $port "$check $transition" $flat $model]
      continue
    }
    lappend rows [list $port $direction $check $transition $flat $model [expr {$model - $flat}]]
  }
}
close $channel
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {![dict exists $listed [get_name $port]]} {
    error "[get_name $port] has no slack from the routed engine in $work/flat.txt"
  }
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return 0
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

if {![llength $rows]} {
  error "$work/flat.txt and the views have no timed port in common"
}

# each port and check by its transition of largest difference
set largest {}
foreach row $rows {
  set key [list [lindex $row 0] [lindex $row 2]]
  if {![dict exists $largest $key] || abs([lindex $row 6]) > abs([lindex [dict get $largest $key] 6])} {
    dict set largest $key $row
  }
}

set text "Black-box timing of [file tail $late] and [file tail $early] against the routed engine at [string toupper $name]\n\n"
append text "A difference is a port's slack with the views as a black box, under the engine's own constraints with\n"
append text "their budgets moved to the clock pins, less its slack in the detailed timing of the routed engine, for a\n"
append text "rising and a falling port in turn. The larger of the two counts. The limit is $limit ps either way. Clock\n"
append text "ports carry the slack of every path that their clock launches and are left out. The detailed timing is\n"
append text "taken from $work/flat.txt, written by flow/handoff/model.tcl in the session that wrote the views. Each\n"
append text "slack is the worst path's, from an input or to an output. A port beyond $optimism ps in the positive\n"
append text "direction is optimistic.\n\n"
append text [format "%-14s %8s %6s %10s %11s %10s  %s\n" ports compared over optimistic "median (ps)" "worst (ps)" "worst at"]
set failures {}
foreach {label direction check} {inputs input setup inputs input hold outputs output setup outputs output hold all * *} {
  set selected [lmap row [dict values $largest] {
    expr {[string match $direction [lindex $row 1]] && [string match $check [lindex $row 2]] ? $row : [continue]}
  }]
  set magnitudes [lmap row $selected { expr {abs([lindex $row 6])} }]
  set over [lsort -unique [lmap row $selected { expr {abs([lindex $row 6]) > $limit ? [lindex $row 0] : [continue]} }]]
  set optimistic [lsort -unique [lmap row $selected { expr {[lindex $row 6] > $optimism ? [lindex $row 0] : [continue]} }]]
  set ports [lsort -unique [lmap row $selected { lindex $row 0 }]]
  set worst {}
  foreach row $selected {
    if {![llength $worst] || abs([lindex $row 6]) > abs([lindex $worst 6])} {
      set worst $row
    }
  }
  set where [expr {[llength $worst] ? [join [lrange $worst 2 3]] : "-"}]
  append text [format "%-14s %8d %6d %10d %11.1f %+10.1f  %s %s\n" "$label [string map {* ""} $check]" \
    [llength $ports] [llength $over] [llength $optimistic] [median $magnitudes] \
    [expr {[llength $worst] ? [lindex $worst 6] : 0}] [lindex $worst 0] $where]
  if {$label eq "all" && [llength $over]} {
    lappend failures "[llength $over] ports beyond $limit ps"
  }
  if {$label eq "all" && [llength $optimistic]} {
    lappend failures "[llength $optimistic] ports optimistic"
  }
}
append text "\nA positive difference means that the views report more slack than the routed engine.\n"

# ports beyond the limit or optimistic
set beyond [lsort -real -decreasing -index end [lmap row $rows {
  set difference [lindex $row 6]
  expr {abs($difference) > $limit || $difference > $optimism ? [linsert $row end [expr {abs($difference)}]] : [continue]}
}]]
if {[llength $beyond]} {
  append text "\nPorts beyond the limit or optimistic (ps):\n"
  append text [format "%-18s %-11s %9s %9s %10s\n" port check flat view difference]
  foreach row $beyond {
    lassign $row port direction check transition flat model difference
    append text [format "%-18s %-11s %9.2f %9.2f %+10.2f\n" $port "$check $transition" $flat $model $difference]
  }
}

if {[llength $one_sided]} {
  append text "\nPorts timed in one view only:\n"
  foreach item $one_sided {
    lassign $item port check flat model
    append text [format "%-18s %-11s flat %s, view %s\n" $port $check $flat $model]
  }
  lappend failures "[llength $one_sided] checks timed in one view only"
}

# Every side that neither view times must have been reported by the model step.
set channel [open $work/notes.txt]
set notes [read $channel]
close $channel
set noted {}
foreach line [split $notes \n] {
  dict set noted [lrange $line 0 1] 1
}
foreach item [dict keys $untimed] {
  if {![dict exists $noted $item]} {
    append text [format "\n%s %s is timed in neither view, and the model step gave no reason" {*}$item]
    lappend failures "[join $item] untimed without a reason"
  }
}
append text "\nFrom the model step:\n$notes"

set channel [open $report.part w]
puts -nonewline $channel $text
close $channel
file rename -force $report.part $report
puts $text
if {[llength $failures]} {
  error "[file tail $late] and [file tail $early] against the routed engine: [join $failures {, }], see $report"
}
