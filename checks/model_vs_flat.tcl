#!/bin/sh
# \
exec env CHECK_ARGS="$*" sta -no_init -no_splash -exit "$0"
set check_name model_vs_flat
package require math::statistics
source [file join [file dirname [info script]] common.tcl]

set limit 10.0
set folder build/checks/model_vs_flat

proc slack_value {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc worst {pins side} {
  set values {}
  foreach pin $pins {
    set value [slack_value $pin $side]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::min {*}$values
}

# Leaf inputs that a net reaches, through the pins of other tiles.
proc leaf_loads {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [$pin instance]
    if {[get_property $instance ref_name] eq "bge_tile"} {
      set inner [get_nets -quiet [get_full_name $instance]/[get_property $pin lib_pin_name]]
      if {$inner ne ""} {
        lappend found {*}[leaf_loads $inner]
      }
    } elseif {[$instance is_leaf]} {
      lappend found $pin
    }
  }
  return $found
}

# The pins whose slack is that of every path through a tile pin: its loads inside for an input,
# the loads outside for an output, or the driver inside where an output reaches only a port.
proc through_pins {tile pin} {
  set name [get_full_name $tile]/[get_property $pin lib_pin_name]
  set inner [get_nets -quiet $name]
  if {$inner in {"" NULL}} {
    return {}
  }
  if {[get_property $pin direction] eq "input"} {
    set loads {}
    foreach load [get_pins -quiet -of_objects $inner -filter "direction == input"] {
      if {[[$load instance] is_leaf]} {
        lappend loads $load
      }
    }
    return $loads
  }
  set outside [get_nets -quiet -of_objects $pin]
  set loads [expr {$outside in {"" NULL} ? {} : [leaf_loads $outside]}]
  if {[llength $loads]} {
    return $loads
  }
  get_pins -quiet -of_objects $inner -filter "direction == output"
}

proc tile_view {corner} {
  return [option views build/bge_tile/views]/bge_tile_[string tolower $corner].lib
}

proc read_table {file} {
  set table {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
      dict set table [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $channel
  return $table
}

# setup and hold difference of every pin timed in both views, worst first, with the signed difference last
proc compare {model flat} {
  set rows {}
  dict for {pin slacks} $flat {
    if {![dict exists $model $pin]} continue
    foreach side {setup hold} index {0 1} {
      set a [lindex [dict get $model $pin] $index]
      set b [lindex $slacks $index]
      if {$a eq "-" && $b eq "-"} continue
      set difference [expr {$a eq "-" || $b eq "-" ? 1e9 : abs($a - $b)}]
      set signed [expr {$a eq "-" || $b eq "-" ? 0 : $a - $b}]
      lappend rows [list $pin $side $a $b $difference $signed]
    }
  }
  lsort -decreasing -real -index 4 $rows
}

# the worst path's slack through a pin, as a path session printed it
proc path_slack {text view pin side} {
  set found {}
  foreach line [split $text \n] {
    set words [split [string trim $line]]
    if {[llength $words] == 6 && [lrange $words 0 4] eq [list path slack $view $pin $side]} {
      lappend found [lindex $words 5]
    }
  }
  if {![llength $found]} {
    return ""
  }
  tcl::mathfunc::min {*}$found
}

# one session, with the tiles as their Liberty views or as their netlists
if {[flag session]} {
  set corner [option corner TT]
  set mode [option mode func]
  set view [option view flat]
  set table $folder/$mode.$corner.$view.txt
  guarded {
    if {$view eq "model"} {
      lassign [flat_files $corner] - - netlist spef
      set library [tile_view $corner]
      require_files $netlist $spef $library
      puts "model: $netlist with $library, parasitics $spef"
      read_libraries [concat [kit_libraries $corner] [macro_libraries] [list $library]]
      read_verilog $netlist
      link_design bge_engine
      read_parasitics $spef
      require_annotated
    } else {
      read_flat $corner
    }
    read_flat_mode constraints/bge_engine_$mode.sdc

    # Slacks are tabulated with clock reconvergence pessimism removal off. With it on, the views' session keeps
    # one required time per clock tag at a register, taken from the path with the most common clock (the
    # register's own loop), and a tile output's arrival shares that tag, so its pin slack took a credit that no
    # path through the pin gets. With it off, a pin's slack is that of the worst path through it, in both views.
    sta::set_crpr_enabled 0

    # path through one pin, once the tables are compared
    set pin [option pin ""]
    if {$pin ne ""} {
      set side [option side max]
      foreach end [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1] {
        puts [format "path slack %s %s %s %.2f" $view $pin $side [get_property $end slack]]
      }
      sta::set_crpr_enabled 1
      puts "$view path through $pin, clock reconvergence pessimism removed:"
      report_checks -path_delay $side -through [get_pins $pin] -format full_clock_expanded -digits 1
      exit 0
    }

    # paths that leave a tile and return to it, whose common clock inside the tile only flat timing credits
    if {$view eq "model"} {
      set loops 0
      foreach tile [tile_instances] {
        set clock [get_pins -quiet [get_full_name $tile]/clk]
        set inputs [get_pins -quiet -of_objects $tile -filter "direction == input"]
        if {$clock eq "" || ![llength $inputs]} continue
        incr loops [llength [find_timing_paths -from $clock -to $inputs -path_delay min_max -group_path_count 1]]
      }
      puts "paths from a tile back into the same tile: $loops"
    }

    set channel [open $table.part w]
    set count 0
    foreach tile [tile_instances] {
      foreach pin [get_pins -of_objects $tile] {
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        set through [expr {$view eq "model" ? [list $pin] : [through_pins $tile $pin]}]
        set setup [worst $through max]
        set hold [worst $through min]
        puts $channel [format "%s %s %s" [get_full_name $pin] [expr {$setup eq "" ? "-" : [format %.2f $setup]}] \
          [expr {$hold eq "" ? "-" : [format %.2f $hold]}]]
        incr count
      }
    }
    close $channel
    file rename -force $table.part $table
    puts "$count tile pins written to $table"

    # The flat session runs second, so it shows its own path through the pin of the worst difference.
    set other $folder/$mode.$corner.model.txt
    if {$view eq "flat" && [file exists $other]} {
      lassign [lindex [compare [read_table $other] [read_table $table]] 0] pin side
      if {$pin ne ""} {
        set side [expr {$side eq "setup" ? "max" : "min"}]
        foreach end [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1] {
          puts [format "path slack flat %s %s %.2f" $pin $side [get_property $end slack]]
        }
        sta::set_crpr_enabled 1
        puts "flat path through $pin, clock reconvergence pessimism removed:"
        report_checks -path_delay $side -through [get_pins $pin] -format full_clock_expanded -digits 1
      }
    }
  }
  exit 0
}

# models first, then the flat sessions that compare against them
set corners [option corners {SS TT FF}]
set modes [option modes {func shift}]
foreach corner $corners {
  require_files {*}[flat_files $corner] [tile_view $corner]
}
foreach view {model flat} {
  set sessions {}
  foreach corner $corners {
    foreach mode $modes {
      file delete -force $folder/$mode.$corner.$view.txt
      lappend sessions [list $mode.$corner.$view [list --corner $corner --mode $mode --view $view]]
    }
  }
  run_sessions [info script] $sessions
}

set failures {}
set paths {}
set worst_rows {}
puts [format "%-12s %8s %6s %9s %9s  %s" session compared over "median" "worst" "worst at (model, flat)"]
foreach corner $corners {
  foreach mode $modes {
    set name $mode.$corner
    set rows [compare [read_table $folder/$name.model.txt] [read_table $folder/$name.flat.txt]]
    if {![llength $rows]} {
      lappend failures "$name compared no pin"
      continue
    }
    lassign [lindex $rows 0] pin side model flat difference
    set over 0
    set signed {}
    foreach row $rows {
      if {[lindex $row 4] > $limit} {
        incr over
      }
      if {[lindex $row 4] < 1e9} {
        lappend signed [lindex $row 5]
      }
    }
    set worst [expr {$difference >= 1e9 ? "untimed in one view" : [format "%.1f ps" $difference]}]
    set median [expr {[llength $signed] ? [::math::statistics::median $signed] : 0}]
    puts [format "%-12s %8d %6d %+7.1f ps %9s  %s %s (%s, %s)" $name [llength $rows] $over $median $worst \
      $pin $side $model $flat]
    if {$over} {
      lappend failures "$over slacks of $name differ by more than $limit ps, worst $pin $side"
    }
    dict set worst_rows $name [lindex $rows 0]
    set arguments [list --corner $corner --mode $mode --pin $pin --side [expr {$side eq "setup" ? "max" : "min"}]]
    lappend paths [list $name.model.path [concat $arguments --view model]]
  }
}
puts "median: the views' slack less flat timing's, over the slacks timed in both"

# The worst pin of each session is timed again as paths through it, and its table entries must match.
proc show_path {text} {
  set start [string first " path through " $text]
  if {$start >= 0} {
    puts [string range $text [expr {[string last \n $text $start] + 1}] end]
  }
}
if {[llength $paths]} {
  dict for {name text} [run_sessions [info script] $paths] {
    set session [string map {.model.path ""} $name]
    set channel [open $folder/$session.flat.log]
    set flat_text [read $channel]
    close $channel
    lassign [dict get $worst_rows $session] pin side model flat
    set path_side [expr {$side eq "setup" ? "max" : "min"}]
    foreach view {model flat} table [list $model $flat] output [list $text $flat_text] {
      set value [path_slack $output $view $pin $path_side]
      puts [format "%-12s %-5s %s %s: table %s, worst path %s" $session $view $pin $side $table \
        [expr {$value eq "" ? "none" : $value}]]
      if {$table eq "-" && $value eq ""} continue
      if {$table eq "-" || $value eq "" || abs($table - $value) > 0.05} {
        lappend failures "$session $view table gives $table at $pin $side, its worst path [expr {$value eq "" ? "none" : $value}]"
      }
    }
    show_path $text
    show_path $flat_text
  }
}
finish $failures
