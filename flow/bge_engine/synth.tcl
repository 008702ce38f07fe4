yosys -import
source flow/library.tcl
source flow/bge_engine/views.tcl

# The memories and the tiles are cells here: their views are read first, and the tile's source leaves
# the list, so that the shared recipe elaborates the top around them.
foreach file [macro_libraries] {
  read_liberty -lib $file
}
set sources [rtl_files]
set tile_source [lsearch -inline -glob $sources */$tile(name).sv]
set ::env(RTL_FILES) [lsearch -all -inline -exact -not $sources $tile_source]

# Without a Liberty view yet, the tile is elaborated alone and emptied to its ports.
if {![file exists [tile_view _[string tolower $kit(corner)].lib]]} {
  foreach file [liberty_files] {
    read_liberty -lib $file
  }
  read_slang -D SYNTHESIS --top $tile(name) --compat=vcs --ignore-assertions {*}$sources
  blackbox $tile(name)
}

source flow/synth.tcl
