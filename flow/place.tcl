source flow/library.tcl
read_db $build/4_global.odb
set block [ord::get_db_block]

# Scan chains take the flops split by x in the order of their scan inputs, and each runs
# from north to south in strips, turning at the end of each.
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
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set top [[$block getCoreArea] yMax]
set strip [dbu $scan(strip)]

set file [open $build/reports/scan_chains.txt w]
puts $file [format "%-12s %-12s %8s %-10s %s" input output length inverted last]
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [lindex $inputs $chain 0]
  set output [string map [list $scan(inputs) $scan(outputs)] $input]
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]

  set ordered {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {($top - $y) / $strip}]
    lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
  set order [lmap flop $ordered { lindex $flop 0 }]

  # A chain that ends on the first stage of a synchronizer would load it with the scan output.
  set end [llength $order]
  while {$end > 0 && [matches_any $scan(not_last) [[lindex $order $end-1] getName]]} {
    incr end -1
  }
  if {$end == 0} {
    error "every flop of chain $chain is a synchronizer's first stage"
  }
  set order [concat [lreplace $order $end-1 $end-1] [list [lindex $order $end-1]]]

  set net [inner_net [$block findBTerm $input]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $qn connect $net
    }
  }

  # The scan output is tied low in the rtl. A buffer from the last flop takes the place of the tie.
  set tied [[$block findBTerm $output] getNet]
  set driver [net_driver $tied]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set tied [[input_of [$driver getInst]] getNet]
    set driver [net_driver $tied]
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "$output is not tied low in the netlist, so chain $chain cannot end there"
  }
  set tie [$driver getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $place(scan_buffer)] scan_end_$chain]
  $buffer setLocation {*}[$tie getLocation]
  $buffer setPlacementStatus PLACED
  $driver disconnect
  odb::dbInst_destroy $tie
  [input_of $buffer] connect $net
  [output_of $buffer] connect $tied

  puts $file [format "%-12s %-12s %8d %-10s %s" $input $output [llength $order] \
    [expr {[llength $order] % 2 ? "yes" : "no"}] [[lindex $order end] getName]]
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
read_constraints
source [kit_path setRC.tcl]
set_routing_layers -signal $place(layers) -clock $place(layers)
set_dont_use $place(dont_use)

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement

# setup with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "check_placement found $violations violations"
}
global_connect

# timing at the slow corner
estimate_parasitics -placement
require_constrained
report_summary place.txt
report_cells place.txt
puts [exec cat $build/reports/place.txt]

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
