source flow/library.tcl
source flow/bge_engine/views.tcl
set corners {slow SS typical TT fast FF}
open_stage 6_route $corners
read_macro_corners $corners
set ::clock_tree_built 1
source [kit_path setRC.tcl]
set_routing_layers -signal $route(layers) -clock $cts(route_layers)
set_dont_use $place(dont_use)
set block [ord::get_db_block]

# Repair on the routed database with the parasitics extracted from it, whose hold slacks matched
# sign-off's within 0.1 ps. Setup is repaired only where it is missed, since each resized cell costs
# its nets a new route. Flat timing read hold at FF 5.6 ps worse than the tile views did (-17.7 against
# -12.1 ps), so hold is repaired to 10 ps on top of the constraints' uncertainty.
set eco(setup_margin) 0
set eco(hold_margin) 10

read_constraints
foreach name [dict keys $corners] {
  read_spef -corner $name $build/eco_before.spef
}

proc report_slacks {file label} {
  set line "$label:"
  foreach corner {slow typical fast} {
    append line [format " %s setup %.1f hold %.1f," $corner [sta::worst_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  puts $file [format "%s %d slew and %d capacitance misses" $line [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

set file [open $build/reports/eco.txt w]
report_slacks $file routed
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Nothing to mend: the routed database goes on as it is.
if {$setup >= $eco(setup_margin) && $hold >= $eco(hold_margin) && $misses == 0} {
  puts $file "no change"
  close $file
  puts [exec cat $build/reports/eco.txt]
  save_stage 6_eco
  return
}

# repair, with the incremental global route giving the changed nets their guides
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
if {$misses > 0} {
  repair_design
}
if {$setup < $eco(setup_margin)} {
  repair_timing -setup -setup_margin $eco(setup_margin)
}
unset_dont_use $cts(hold_cells)
repair_timing -hold -hold_margin $eco(hold_margin)
set_dont_use $cts(hold_cells)

# Legalisation moves only the cells that repair added or resized: the others are locked around it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net at a new, resized or moved cell, routed again
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name]} {
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
global_connect
puts $file [format "%d cells added, %d resized or moved, %d nets routed again" $added $changed [dict size $touched]]

# The detailed router takes every net that has a guide afresh, over the wires already there. Only the
# touched nets keep their guides, so that the others keep their routes.
set kept 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [llength [$net getGuides]] > 0} {
    $net clearGuides
    incr kept
  }
}
puts $file "$kept nets keep their routes"

detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route(passes) -verbose 1
set handle [open $build/reports/eco_drc.rpt]
set left [regexp -all -line {^violation type} [read $handle]]
close $handle
puts $file "detailed routing violations left: $left"
close $file
puts [exec cat $build/reports/eco.txt]
save_stage 6_eco
