# memory and tile views, at a level with macros
if {[info exists kit(macros)]} {
  source flow/$block_name/views.tcl
}

proc read_macro_views {{corners ""}} {
  global kit
  if {![info exists kit(macros)]} {
    return
  }
  if {$corners eq ""} {
    read_macro_libraries
  } else {
    read_macro_corners $corners
  }
}

# scan chains
proc open_chain_report {} {
  global build
  set file [open $build/reports/scan_chains.txt w]
  puts $file [format "%-12s %-12s %8s %-10s %s" input output length inverted last]
  return $file
}

proc report_chain {file input output order} {
  puts $file [format "%-12s %-12s %8d %-10s %s" $input $output [llength $order] \
    [expr {[llength $order] % 2 ? "yes" : "no"}] [[lindex $order end] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain that ends on the first stage of a synchronizer would load it with the scan output.
proc synchronizer_off_end {chain order} {
  global scan
  set end [llength $order]
  while {$end > 0 && [matches_any $scan(not_last) [[lindex $order $end-1] getName]]} {
    incr end -1
  }
  if {$end == 0} {
    error "every flop of chain $chain is a synchronizer's first stage"
  }
  concat [lreplace $order $end-1 $end-1] [list [lindex $order $end-1]]
}

# A chain takes its flops, each as {inst x y}, from north to south in strips, turning at the end of each.
proc stitch_chain {file chain input output flops buffer_cell} {
  global scan
  set block [ord::get_db_block]
  set top [[$block getCoreArea] yMax]
  set strip [dbu $scan(strip)]
  set ordered {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {($top - $y) / $strip}]
    lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
  set order [synchronizer_off_end $chain [lmap flop $ordered { lindex $flop 0 }]]

  set net [inner_net [$block findBTerm $input]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $qn connect $net
    }
  }

  # The scan output is tied low in the rtl. A buffer from the last flop takes the place of the tie.
  set tied [[$block findBTerm $output] getNet]
  set driver [net_driver $tied]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set tied [[input_of [$driver getInst]] getNet]
    set driver [net_driver $tied]
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "$output is not tied low in the netlist, so chain $chain cannot end there"
  }
  set tie [$driver getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] scan_end_$chain]
  $buffer setLocation {*}[$tie getLocation]
  $buffer setPlacementStatus PLACED
  $driver disconnect
  odb::dbInst_destroy $tie
  [input_of $buffer] connect $net
  [output_of $buffer] connect $tied

  report_chain $file $input $output $order
}

# clock tree
proc tree_session {} {
  global cts place
  source [kit_path setRC.tcl]
  set_wire_rc -clock -layer $cts(layer)
  set_routing_layers -signal $place(layers) -clock $cts(route_layers)
  set_dont_use $place(dont_use)
}

# placement
proc placement_session {dont_use} {
  global place
  read_constraints
  source [kit_path setRC.tcl]
  set_routing_layers -signal $place(layers) -clock $place(layers)
  set_dont_use $dont_use
}

proc legalize {} {
  detailed_placement
  optimize_mirroring
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    error "check_placement found $violations violations"
  }
  global_connect
}

# repair and legalization, then setup with ideal clocks
proc repair_placement {args} {
  global place
  estimate_parasitics -placement
  repair_design
  detailed_placement

  estimate_parasitics -placement
  repair_timing -setup -setup_margin $place(setup_margin) {*}$args
  legalize
}

# Hold repair may use the delay cells that a level lists in cts(hold_cells), which the placement list bars.
proc repair_hold {margin args} {
  global cts
  if {[info exists cts(hold_cells)]} {
    unset_dont_use $cts(hold_cells)
  }
  repair_timing -hold -hold_margin $margin {*}$args
  if {[info exists cts(hold_cells)]} {
    set_dont_use $cts(hold_cells)
  }
}

# global route
proc routing_session {} {
  global cts route place
  set ::clock_tree_built 1
  read_constraints
  source [kit_path setRC.tcl]
  set_wire_rc -clock -layer $cts(layer)
  set_routing_layers -signal $route(layers) -clock $cts(route_layers)
  foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_dont_use $place(dont_use)
}

proc repair_routed {} {
  global build route
  repair_timing -setup -setup_margin $route(setup_margin)
  repair_hold $route(hold_margin)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
}

proc save_global_route {} {
  global route
  global_connect
  estimate_parasitics -global_routing
  report_stage global_route
  save_stage 6_global_route

  # Detailed routing starts only with setup nearly met.
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$slack < -$route(setup_limit)} {
    error "worst setup slack [format %.1f $slack] ps at global route, detailed routing not started"
  }
}

# reports
proc report_stage {name {clock ""}} {
  global build
  report_summary $name.txt
  report_cells $name.txt
  set files [list $build/reports/$name.txt]
  if {$clock eq "-clock"} {
    report_clock ${name}_clock.txt
    lappend files $build/reports/${name}_clock.txt
  }
  puts [exec cat {*}$files]
}

# The router leaves its remaining violations in the report, one entry each.
proc drc_markers {file} {
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}
