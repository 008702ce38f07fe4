source flow/library.tcl
source flow/bge_engine/views.tcl
set mode $::env(SDC_MODE)
set out $::env(HANDOFF)/engine
set sdc $out/${block_name}_$mode.sdc

# the hand-off netlist against the slow corner's views, every flavour of the kit
suppress_msg 1212 1140
foreach file [concat [liberty_files $kit(corner) {LVT RVT SLVT}] [macro_libraries $kit(corner)]] {
  read_liberty $file
}
read_verilog $out/$block_name.v
link_design $block_name

# with_output_to_variable runs its body in a scope of its own and returns an error as its result, so the
# body carries its values and marks its own completion.
set ::done 0
set result [with_output_to_variable messages "read_sdc [list $sdc]; set ::done 1"]
puts $messages
if {!$::done} {
  error "$sdc does not read back: $result"
}
if {[regexp -line -nocase {^.*(warning|error).*$} $messages line]} {
  error "$sdc does not read back cleanly: $line"
}
set ::done 0
set result [with_output_to_variable messages "check_setup -verbose; set ::done 1"]
if {!$::done} {
  error "check_setup failed: $result"
}
set handle [open $::env(HANDOFF)/logs/${block_name}_${mode}_setup.txt]
set expected [read $handle]
close $handle
if {[string trim $messages] ne [string trim $expected]} {
  puts $messages
  error "$sdc constrains other endpoints than constraints/${block_name}_$mode.sdc"
}
set endpoints [llength [sta::endpoints]]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $messages -> unconstrained
puts "$sdc reads back clean, with the coverage of the project's constraints: $endpoints endpoints, $unconstrained unconstrained"
if {[string trim $messages] ne ""} {
  puts $messages
}
