source flow/library.tcl
source flow/bge_engine/views.tcl
read_db $build/4_global.odb
set block [ord::get_db_block]

# The clock port behind a flop's clock pin, through buffers and clock gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [input_of $inst]
    }
    set net [$input getNet]
  }
  return ""
}

# top scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![info exists ports($net)]} {
    set ports($net) [clock_port $net]
  }
  set box [$inst getBBox]
  dict lappend domains $ports($net) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[lsort [dict keys $domains]] ne [lsort [list $design(clock) ring_clk]]} {
  error "scan flops are clocked from [dict keys $domains], not from $design(clock) and ring_clk alone"
}

# The top's chains follow the tile columns' chains: two through the compute registers, split by x, and the last
# through the ring registers.
set ring_chain [expr {[llength [port_bits $scan(inputs)*]] - 1}]
set compute_flops [lsort -integer -index 1 [dict get $domains $design(clock)]]
set half [expr {[llength $compute_flops] / 2}]
set chains [list \
  [expr {$ring_chain - 2}] [lrange $compute_flops 0 $half-1] \
  [expr {$ring_chain - 1}] [lrange $compute_flops $half end] \
  $ring_chain [dict get $domains ring_clk]]

# Each chain runs from north to south in strips, turning at the end of each.
set top [[$block getCoreArea] yMax]
set strip [dbu $scan(strip)]
set file [open $build/reports/scan_chains.txt w]
puts $file [format "%-12s %-12s %8s %-10s %s" input output length inverted last]
foreach {chain flops} $chains {
  set input $scan(inputs)\[$chain\]
  set output $scan(outputs)\[$chain\]
  set ordered {}
  foreach flop $flops {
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

  # The scan input has no load in the rtl, so it may come without a net, and buffer_ports has given it no
  # input buffer: one is placed at the pin.
  set bterm [$block findBTerm $input]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $input]
  }
  if {![llength [net_loads [$bterm getNet]]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan(buffer)] scan_input_$chain]
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [input_of $buffer] connect [$bterm getNet]
    [output_of $buffer] connect [odb::dbNet_create $block scan_input_${chain}_net]
  }
  set net [inner_net $bterm]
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan(buffer)] scan_end_$chain]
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

# timing views
read_libraries
read_macro_libraries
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
repair_timing -setup -setup_margin $place(setup_margin) -skip_last_gasp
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

save_stage 4_place

# picture of the cells, with the layers hidden
save_picture $build/reports/place.png {*}[hidden_layers *]
