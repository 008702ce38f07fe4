source flow/library.tcl
source flow/bge_engine/views.tcl
set mode $::env(SDC_MODE)
set out $::env(HANDOFF)/engine
read_db $build/final.odb
read_libraries $cts(corners)
read_macro_corners $cts(corners)

# The budgets resolve against the routed tree, as in the final stage: parasitics first, then the mode's
# own constraints with their scan enable and input drivers, then the SDC as the timer holds it.
set ::clock_tree_built 1
dict for {name corner} $cts(corners) {
  read_spef -corner $name $out/${block_name}_[string tolower $corner].spef
}
set constraints constraints/${block_name}_$mode.sdc
tee -variable messages -quiet [list read_sdc $constraints]
puts $messages
if {[regexp -line {^\[(WARNING|ERROR) .*$} $messages line]} {
  error "$constraints is not clean: $line"
}

# The read-back must find the same endpoints unconstrained as the project's own constraints do, none in the best case.
tee -variable coverage -quiet {check_setup -verbose}
file mkdir $::env(HANDOFF)/logs
set handle [open $::env(HANDOFF)/logs/${block_name}_${mode}_setup.txt w]
puts -nonewline $handle $coverage
close $handle

set sdc $out/${block_name}_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc.part

# The result must stand alone, and names its units, which write_sdc leaves to the libraries.
set handle [open $sdc.part]
set text [read $handle]
close $handle
if {![regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text]} {
  error "$sdc.part names no current design"
}

# write_sdc names the tile's cell in each corner's library that the session holds, and a reader with one
# corner loaded finds the others missing. The derates on the tile's cell go back to the guarded form of the
# project's constraints, which finds the cell in whatever library is loaded and leaves a flat netlist alone.
set derates {}
foreach line [split $text \n] {
  if {[regexp {^(set_timing_derate .*)\[get_lib_cells (?:\{([^\}]*)\}|(\S+))\]\s*$} $line -> command list one]
      && [lsearch -not -glob [concat $list $one] */bge_tile] < 0} {
    if {$command ni $derates} {
      lappend derates $command
    }
  } else {
    lappend kept $line
  }
}
if {![llength $derates]} {
  error "$sdc.part holds no derate on the tile's cell"
}
set text [join $kept \n]
append text "\n# the tile's cell in the library that is loaded, none in a flat netlist\n"
append text "set tile_cells \[get_lib_cells -quiet */bge_tile\]\nif {\[llength \$tile_cells\]} {\n"
foreach command $derates {
  append text "  $command\$tile_cells\n"
}
append text "}\n"
foreach {pattern reason} {
  {(?n)^\s*source\M}              "sources a file"
  {(?:^|[\s\{\"\[])/[A-Za-z]}       "names a file by its path"
  {at_mean_arrival|clock_arrival}  "calls the budget procedures"
} {
  if {[regexp $pattern $text match]} {
    error "$sdc.part $reason: $match"
  }
}
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
file delete $sdc.part
puts "$sdc: [llength [split $text \n]] lines"
