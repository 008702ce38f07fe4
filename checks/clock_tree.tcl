#!/bin/sh
# \
exec env CHECK_ARGS="$*" sta -no_init -no_splash -threads 4 -exit "$0"
set check_name clock_tree
source [file join [file dirname [info script]] common.tcl]

# The budgets name no corner, so the typical one judges them.
set level [option level bge_tile]
set corner [option corner TT]
puts "clock latency and skew of $level at $corner, late arrivals with the constraints' derates, clocks propagated"

# A clock pin is timed at the input of the first cell behind it, so that the driver at a port of the
# tile alone (the constraints' driving cell) or the engine's tree above it is not counted inside the tile.
proc pin_arrival {net_name} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {[[$pin instance] is_leaf]} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    fail "$net_name reaches no cell"
  }
  tcl::mathfunc::min {*}[lmap load $loads { get_property $load arrival_max_rise }]
}

proc arrivals {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

set failures {}
proc judge {label values limit kind} {
  global failures
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set figure [expr {$kind eq "latency" ? $high : $high - $low}]
  set verdict [expr {$figure <= $limit ? "ok" : "over"}]
  puts [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $label [llength $values] $low \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high $figure $limit $verdict]
  if {$verdict ne "ok"} {
    lappend failures [format "%s %.1f ps, limit %.0f" $label $figure $limit]
  }
}

proc show {label values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f %8s  %s" $label [llength $values] $low \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}] - "not judged"]
}

proc header {} {
  puts [format "%-34s %6s %8s %8s %8s %8s %8s" "ps" pins min mean max figure limit]
}

guarded {
  if {$level eq "bge_tile"} {
    lassign [level_files bge_tile $corner] netlist spef
    set netlist [option netlist $netlist]
    set spef [string map [list CORNER $corner] [option spef $spef]]
    require_files $netlist $spef
    read_libraries [kit_libraries $corner]
    read_verilog $netlist
    link_design bge_tile
    read_parasitics $spef
    require_annotated
    read_mode constraints/bge_tile_func.sdc

    set pin [pin_arrival clk]
    set flops [arrivals [all_registers -clock clk -clock_pins]]
    header
    judge "tile clock pin to flop" [lmap time $flops { expr {$time - $pin} }] 350 latency
    judge "skew within the tile" $flops 80 skew
  } else {
    read_flat $corner
    read_flat_mode constraints/bge_engine_func.sdc

    set registers [all_registers -clock clk -clock_pins]
    set top {}
    set tile_pins {}
    set inside {}
    foreach tile [tile_instances] {
      set name [get_full_name $tile]
      dict set inside $name {}
      lappend tile_pins [pin_arrival $name/clk]
    }
    # The memories count as registers to the timer. They are listed apart, since the budgets are for flops.
    foreach register $registers {
      if {[string match fakeram_* [get_property [$register instance] ref_name]]} continue
      set name [get_full_name $register]
      set arrival [get_property $register arrival_max_rise]
      if {[regexp {^(.*\.tile)/} $name -> tile] && [dict exists $inside $tile]} {
        dict lappend inside $tile $arrival
      } else {
        lappend top $arrival
      }
    }
    if {![llength $top]} {
      fail "no top register is clocked by clk"
    }

    # The tile pins may be as late as the engine's flop budget less the slowest tile's own pin-to-flop
    # latency, measured here at the same corner.
    set inner 0
    foreach pin $tile_pins times [dict values $inside] {
      if {[llength $times]} {
        set inner [expr {max($inner, [tcl::mathfunc::max {*}$times] - $pin)}]
      }
    }
    header
    judge "root to tile clock pin" $tile_pins [expr {595 - $inner}] latency
    # The pins' spread comes from the tiles' input hold window, which binds at FF (specification,
    # Budgets); at SS and TT it is printed, and flat timing judges hold at the tile inputs.
    if {$corner eq "FF"} {
      judge "tile clock pins" $tile_pins 20 spread
    } else {
      show "tile clock pins (judged at FF)" $tile_pins
    }
    judge "root to top flop" $top 595 latency
    judge "root to any flop" [concat $top {*}[dict values $inside]] 595 latency
    judge "skew across the engine" [concat $top {*}[dict values $inside]] 100 skew
    set index 0
    dict for {tile times} $inside {
      set pin [lindex $tile_pins $index]
      incr index
      if {![llength $times]} {
        fail "$tile has no register clocked by clk"
      }
      judge "$tile pin to flop" [lmap time $times { expr {$time - $pin} }] 350 latency
      judge "$tile skew" $times 80 skew
    }
    set memories [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram_*" *] -filter "name == clk"]
    if {[llength $memories]} {
      puts [format "memory clock pins (not judged): %s ps" [join [lmap time [arrivals $memories] { format %.1f $time }] " "]]
    }
  }
}
finish $failures
