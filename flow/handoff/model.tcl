source flow/library.tcl
source flow/bge_engine/views.tcl
set corner $::env(VIEW_CORNER)
set name [string tolower $corner]
set out $::env(HANDOFF)/engine
read_db $build/final.odb
suppress_message STA 1212
if {![file exists [tile_view _$name.lib]]} {
  error "[tile_view _$name.lib] is missing"
}
foreach file [concat [liberty_files $corner [db_flavours]] [macro_libraries $corner]] {
  read_liberty $file
}

# As for the tile's views: no input driver, which write_timing_model would count into every arc.
set ::input_driver ""
set ::clock_tree_built 1
read_spef $out/${block_name}_$name.spef
read_constraints
read_spef $out/${block_name}_$name.spef

write_timing_model -library_name ${block_name}_$name -cell_name $block_name $out/${block_name}_$name.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
