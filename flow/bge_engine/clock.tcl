source flow/library.tcl
source flow/bge_engine/views.tcl
open_stage 3_place
read_macro_libraries
read_constraints
source [kit_path setRC.tcl]
set_dont_use $synth(dont_use)
set block [ord::get_db_block]

# The platform takes clock wires at 51 ohm/um. The tree is routed on M5, which has 19.
set_wire_rc -clock -layer $clock(layer)

# The tree builder would put the memories on the macro tree with the tiles and clock them far from the registers.
# Their clock pins leave the net here and join the register tree once it is built, at the leaf of the nearest
# flop that shared their net, so that neither a gated clock nor the ring clock can reach them.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $kit(macros)} {
    set pin [$inst findITerm clk]
    lappend memory_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    dict lappend flops [[$pin getNet] getName] $pin
  }
}

# The tiles are macro sinks with the insertion delay of their Liberty view, so the tree reaches their clock pins
# that much earlier than the top registers and the tile flops are clocked together with them.
clock_tree_synthesis -root_buf $clock(root_buffer) -buf_list $clock(buffers) \
  -sink_clustering_enable -repair_clock_nets

foreach memory $memory_clocks {
  lassign $memory pin net_name
  set box [$pin getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set nearest ""
  foreach flop [dict get $flops $net_name] {
    lassign [[$flop getInst] getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  $pin connect [$nearest getNet]
}

# timing against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
detailed_placement
check_placement
global_connect

# clock arrivals at the slow corner: the top registers should trail the tile pins by the tile's insertion delay
proc spread {label pins limit} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format "%-28s %7.1f %7.1f %7.1f %7.1f   %s" $label $low $mean $high [expr {$high - $low}] $limit
}
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile(name)"] -filter "name == clk"]
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*"] -filter "name == clk"]
set register_pins {}
foreach pin [all_registers -clock $design(clock) -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $tile(name)} {
    lappend register_pins $pin
  }
}
set file [open $build/reports/clock_arrival.txt w]
puts $file [format "%-28s %7s %7s %7s %7s   %s" "clock pins (ps)" min mean max spread limit]
puts $file [spread "tile clock pins" $tile_pins "max $clock(tile_pin_latency), spread $clock(tile_pin_spread)"]
puts $file [spread "top registers" $register_pins "max $clock(flop_latency), skew $clock(skew)"]
puts $file [spread "memories" $memory_pins "with the top registers"]
close $file
puts [exec cat $build/reports/clock_arrival.txt]
report_summary clock.txt

save_stage 4_clock
