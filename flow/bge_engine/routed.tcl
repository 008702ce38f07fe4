# Repair sessions on the routed engine read the parasitics extracted before the repair, at each corner.
proc open_routed {stage} {
  global build
  set corners {slow SS typical TT fast FF}
  open_stage $stage $corners
  read_macro_corners $corners
  set ::clock_tree_built 1
  source [kit_path setRC.tcl]

  # The port budgets take their reference from the registers' clock arrivals when the SDC is read, so the
  # parasitics go in first (without them the repair read the operand input into a buffer macro 7 ps better
  # than sign-off), and again after the SDC for the port loads that it sets.
  foreach name [dict keys $corners] {
    read_spef -corner $name $build/eco_before.spef
  }
  read_constraints
  foreach name [dict keys $corners] {
    read_spef -corner $name $build/eco_before.spef
  }
}

proc report_slacks {file label} {
  set line "$label:"
  foreach corner {slow typical fast} {
    append line [format " %s setup %.1f hold %.1f," $corner [sta::worst_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  puts $file [format "%s %d slew misses" $line [sta::max_slew_violation_count]]
  flush $file
}

proc list_misses {file what} {
  set misses [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0]
  puts $file "[llength $misses] $what (at most 50 listed):"
  foreach path $misses {
    puts $file [format "  %.1f ps %s, from %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  flush $file
}
