source flow/library.tcl
set out $::env(HANDOFF)/engine
file mkdir $out
read_db $build/final.odb
read_libraries
source [kit_path setRC.tcl]

# The kit's rules hold a single RC model, so every corner is extracted with it, as in the final stage.
foreach corner {SS TT FF} {
  extract_parasitics -ext_model_file [kit_path rcx_patterns.rules]
  write_spef $out/${block_name}_[string tolower $corner].spef
}
