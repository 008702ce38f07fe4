source flow/library.tcl
set corner $::env(VIEW_CORNER)
read_db $build/final.odb
suppress_message STA 1212
foreach file [liberty_files $corner [db_flavours]] {
  read_liberty $file
}

# The views are timed without the input driver, which write_timing_model would count into every arc.
set ::input_driver ""
set ::clock_tree_built 1

# parasitics of the final stage, read again after the SDC for its port loads
read_spef $build/final.spef
read_constraints
read_spef $build/final.spef

set name [string tolower $corner]
write_timing_model -library_name ${block_name}_$name -cell_name $block_name $build/views/${block_name}_$name.lib
report_clock views_clock_$name.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
