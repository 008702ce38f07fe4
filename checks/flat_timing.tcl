#!/bin/sh
# \
exec env CHECK_ARGS="$*" sta -no_init -no_splash -exit "$0"
set check_name flat_timing
source [file join [file dirname [info script]] common.tcl]

proc slack {side} {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
}

proc negative_total {side} {
  sta::time_sta_ui [sta::total_negative_slack_cmd $side]
}

# one session
if {[flag session]} {
  set corner [option corner TT]
  set mode [option mode func]
  guarded {
    read_flat $corner
    read_flat_mode constraints/bge_engine_$mode.sdc
    puts [format "result %.1f %.1f %.1f %.1f" [slack max] [negative_total max] [slack min] [negative_total min]]
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1
  }
  exit 0
}

# every mode at every corner
set sessions {}
foreach corner [option corners {SS TT FF}] {
  require_files {*}[flat_files $corner]
  foreach mode [option modes {func shift}] {
    lappend sessions [list $mode.$corner [list --corner $corner --mode $mode]]
  }
}
set results [run_sessions [info script] $sessions]

puts [format "%-10s %12s %12s %12s %12s" "ps" "setup slack" "setup tns" "hold slack" "hold tns"]
set failures {}
dict for {name text} $results {
  if {![regexp -line {^result (\S+) (\S+) (\S+) (\S+)$} $text -> setup setup_total hold hold_total]} {
    lappend failures "$name printed no slack"
    continue
  }
  puts [format "%-10s %12.1f %12.1f %12.1f %12.1f" $name $setup $setup_total $hold $hold_total]
  if {$setup < 0} {
    lappend failures "setup slack $setup ps in $name"
  }
  if {$hold < 0} {
    lappend failures "hold slack $hold ps in $name"
  }
}
finish $failures
