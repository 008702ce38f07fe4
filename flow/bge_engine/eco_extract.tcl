source flow/library.tcl
read_db $build/6_route.odb

# The repair stage reads these parasitics from a session of its own: a detailed route that followed an
# extraction in its session met 282,574 markers a fifth into its first pass, where the same route
# without it met 33.
extract_parasitics -ext_model_file [kit_path rcx_patterns.rules]
write_spef $build/eco_before.spef
