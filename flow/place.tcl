source flow/library.tcl
source flow/stages.tcl
read_db $build/4_global.odb
set block [ord::get_db_block]

# Scan chains take the flops split by x in the order of their scan inputs.
set inputs {}
foreach name [port_bits $scan(inputs)*] {
  set box [[$block findBTerm $name] getBBox]
  lappend inputs [list $name [$box xMin]]
}
set inputs [lsort -integer -index 1 $inputs]
set chains [llength $inputs]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]

set file [open_chain_report]
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [lindex $inputs $chain 0]
  set output [string map [list $scan(inputs) $scan(outputs)] $input]
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  stitch_chain $file $chain $input $output [lrange $flops $first $last] $place(scan_buffer)
}
close $file
puts [exec cat $build/reports/scan_chains.txt]

# timing views, with the flavours that repair may add
foreach vt $place(vt) {
  if {$vt ni [db_flavours]} {
    read_lef [cell_lef $vt]
  }
}
read_libraries
placement_session $place(dont_use)
repair_placement

# timing at the slow corner
estimate_parasitics -placement
require_constrained
report_stage place

# static drop with the default activity
close [open $build/reports/place_drop.txt w]
foreach {net voltage} [list VDD $kit(supply) VSS 0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  tee -file $build/reports/place_drop.txt -append -quiet [list analyze_power_grid -net $net]
}

save_stage 4_place

# picture of the placed tile
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/reports/place.png
