#!/bin/sh
# \
exec env CHECK_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"
set check_name estimate
source [file join [file dirname [info script]] common.tcl]

# Until sign-off has extracted the layouts, the latest database gives a netlist and parasitics for the
# checks' --estimate runs: placement estimates, or an extraction where the database is routed.
set level [option level bge_tile]
set database [option odb ""]
foreach stage {final 6_route 5_cts 4_clock 4_place 3_place} {
  if {$database eq "" && [file exists build/$level/$stage.odb]} {
    set database build/$level/$stage.odb
  }
}
if {$database eq ""} {
  fail "$level has no database yet"
}
set folder [option out build/checks/estimate/$level]
require_files $database
file mkdir $folder

read_libraries [concat [kit_libraries SS] [macro_libraries]]
read_db $database
source [kit_path setRC.tcl]
if {[flag extract] || [file tail $database] in {final.odb 6_route.odb}} {
  extract_parasitics -ext_model_file [kit_path rcx_patterns.rules]
  write_spef $folder/estimate.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $folder/estimate.spef
}
write_verilog $folder/final.v
puts "netlist and parasitics of $database in $folder"
