#!/bin/sh
# \
exec env CHECK_ARGS="$*" sta -no_init -no_splash -threads 1 -exit "$0"
set check_name hold_buffers
source [file join [file dirname [info script]] common.tcl]

set limit 8.0
set level [option level bge_tile]
set netlist [option netlist build/$level/final.v]
require_files $netlist

guarded {
  read_libraries [concat [kit_libraries TT] [macro_libraries]]
  read_verilog $netlist
  link_design $level
}

# Hold repair names its buffers hold1, hold2 and so on, at every stage of the flow. Fill, taps, decaps
# and macros are left out of the cell area.
set area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {![regexp {^(\w+?)_ASAP7_75t_[A-Z]+$} $master -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
  set library_cell [$instance liberty_cell]
  if {$library_cell eq "NULL"} {
    fail "$master has no Liberty view"
  }
  set size [get_property $library_cell area]
  set area [expr {$area + $size}]
  incr cells
  if {[string match hold* [get_name $instance]]} {
    set hold_area [expr {$hold_area + $size}]
    incr hold_count
  }
}
if {$cells == 0} {
  fail "$netlist holds no standard cell"
}

set share [expr {100.0 * $hold_area / $area}]
puts [format "%s: %d standard cells, %.1f um2" $level $cells $area]
puts [format "hold buffers: %d, %.1f um2, %.2f%% of the cell area (limit %.0f%%)" $hold_count $hold_area $share $limit]
if {$share >= $limit} {
  fail [format "hold buffers take %.2f%% of the cell area of %s" $share $level]
}
puts "PASS $check_name"
