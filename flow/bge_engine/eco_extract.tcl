source flow/library.tcl
read_db $build/6_route.odb

# The repair stage reads these parasitics rather than extracting itself: the detailed router that
# followed an extraction in the same session met 282,246 markers a fifth into its first pass (twice),
# where the same route without the extraction met 33.
extract_parasitics -ext_model_file [kit_path rcx_patterns.rules]
write_spef $build/eco_before.spef
