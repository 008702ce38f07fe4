#!/bin/sh
# \
exec env CHECK_ARGS="$*" sta -no_init -no_splash -exit "$0"
set check_name model_vs_flat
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

# setup and hold difference of every pin timed in both views, worst first
proc compare {model flat} {
  set rows {}
  dict for {pin slacks} $flat {
    if {![dict exists $model $pin]} continue
    foreach side {setup hold} index {0 1} {
      set a [lindex [dict get $model $pin] $index]
      set b [lindex $slacks $index]
      if {$a eq "-" && $b eq "-"} continue
      set difference [expr {$a eq "-" || $b eq "-" ? 1e9 : abs($a - $b)}]
      lappend rows [list $pin $side $a $b $difference]
    }
  }
  lsort -decreasing -real -index 4 $rows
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

    # path through one pin, once the tables are compared
    set pin [option pin ""]
    if {$pin ne ""} {
      puts "$view path through $pin:"
      report_checks -path_delay [option side max] -through [get_pins $pin] -format full_clock_expanded -digits 1
      exit 0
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
        puts "flat path through $pin:"
        report_checks -path_delay [expr {$side eq "setup" ? "max" : "min"}] -through [get_pins $pin] \
          -format full_clock_expanded -digits 1
      }
    }
  }
  exit 0
}

# models first, then the flat sessions that compare against them
set corners [option corners {SS TT FF}]
set modes [option modes func]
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
    foreach row $rows {
      if {[lindex $row 4] > $limit} {
        incr over
      }
    }
    set worst [expr {$difference >= 1e9 ? "untimed in one view" : [format "%.1f ps" $difference]}]
    puts [format "%-9s %5d slacks compared, %4d over %.0f ps, worst %s at %s %s (model %s, flat %s)" \
      $name [llength $rows] $over $limit $worst $pin $side $model $flat]
    if {$over} {
      lappend failures "$over slacks of $name differ by more than $limit ps, worst $pin $side"
      set arguments [list --corner $corner --mode $mode --pin $pin --side [expr {$side eq "setup" ? "max" : "min"}]]
      lappend paths [list $name.model.path [concat $arguments --view model]]
    }
  }
}

# paths through the pin of the worst difference, in both views
proc show_path {text} {
  set start [string first " path through " $text]
  if {$start >= 0} {
    puts [string range $text [expr {[string last \n $text $start] + 1}] end]
  }
}
if {[llength $paths]} {
  dict for {name text} [run_sessions [info script] $paths] {
    show_path $text
    set channel [open $folder/[string map {.model.path .flat} $name].log]
    show_path [read $channel]
    close $channel
  }
}
finish $failures
