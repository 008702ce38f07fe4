source flow/library.tcl
source flow/stages.tcl
read_db $build/$final(routed).odb

# fill and supplies
# The placer fills each gap in the implant of its neighbours, so every flavour in the database
# needs its own fillers.
set fillers {}
foreach vt [db_flavours] {
  foreach cell $final(fill_cells) {
    lappend fillers [regsub {_R$} $cell _[vt_tag $vt]]
  }
}
filler_placement $fillers
global_connect
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "check_placement found $violations violations"
}

# database, def and netlist, written before extraction
write_db $build/final.odb.part
file rename -force $build/final.odb.part $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing on extracted parasitics at each corner
read_libraries $cts(corners)
read_macro_views $cts(corners)
set ::clock_tree_built 1
source [kit_path setRC.tcl]
extract_parasitics -ext_model_file [kit_path rcx_patterns.rules]
write_spef $build/final.spef

# The timer sees no wire capacitance from extract_parasitics alone, so the parasitics go in through
# the SPEF, once for each corner. The port budgets take their reference register from the arrivals
# at the time the SDC is read, and the SPEF is read again after it for the port loads that it sets.
set corners [dict keys $cts(corners)]
foreach name $corners {
  read_spef -corner $name $build/final.spef
}
read_constraints
foreach name $corners {
  read_spef -corner $name $build/final.spef
}
require_constrained
report_stage final -clock

# picture of the routed block
set ::env(QT_QPA_PLATFORM) offscreen
if {[info exists kit(macros)]} {
  # the engine's without the supply mesh above M7
  save_picture $build/reports/route.png -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    {*}[hidden_layers {M8 M9 V7 V8}]
} else {
  save_image -width 280 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/reports/route.png
}
