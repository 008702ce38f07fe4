source flow/library.tcl
source flow/bge_engine/views.tcl
open_stage 6_route $cts(corners)
read_macro_corners $cts(corners)
set ::clock_tree_built 1
source [kit_path setRC.tcl]
set_routing_layers -signal $route(layers) -clock $cts(route_layers)
set_dont_use $place(dont_use)
set block [ord::get_db_block]

# timing on the routed wires, extracted as in the final stage and read at each corner
proc read_routed {spef} {
  global cts
  extract_parasitics -ext_model_file [kit_path rcx_patterns.rules]
  write_spef $spef
  foreach name [dict keys $cts(corners)] {
    read_spef -corner $name $spef
  }
}

proc worst {side} {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
}

read_routed $build/eco_before.spef
read_constraints
foreach name [dict keys $cts(corners)] {
  read_spef -corner $name $build/eco_before.spef
}
set setup [worst max]
set hold [worst min]
set file [open $build/reports/eco.txt w]
puts $file [format "routed: worst setup slack %.1f ps, hold %.1f ps" $setup $hold]

# Nothing to mend: the routed database goes on as it is.
if {$setup >= 0 && $hold >= 0} {
  puts $file "no change"
  close $file
  puts [exec cat $build/reports/eco.txt]
  save_stage 6_eco
  return
}

# Repair holds every cell of the routed design in place except those it adds or resizes.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
if {$setup < 0} {
  repair_timing -setup -setup_margin $eco(setup_margin)
}
unset_dont_use $cts(hold_cells)
repair_timing -hold -hold_margin $eco(hold_margin)
set_dont_use $cts(hold_cells)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Every net at a new, resized or moved cell is routed again.
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {![dict exists $before $name]} {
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
puts $file [format "%d cells added, %d nets routed again" $added [dict size $touched]]

detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route(passes) -verbose 1
set handle [open $build/reports/eco_drc.rpt]
set left [regexp -all -line {^violation type} [read $handle]]
close $handle
puts $file "detailed routing violations left: $left"

# timing after the change, extracted again
read_routed $build/eco_after.spef
puts $file [format "after: worst setup slack %.1f ps, hold %.1f ps" [worst max] [worst min]]
close $file
puts [exec cat $build/reports/eco.txt]
save_stage 6_eco
