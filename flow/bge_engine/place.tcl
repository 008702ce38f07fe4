source flow/library.tcl
source flow/stages.tcl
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
  dict lappend domains $ports($net) [list $inst {*}[centre $inst]]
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

set file [open_chain_report]
foreach {chain flops} $chains {
  set input $scan(inputs)\[$chain\]
  set output $scan(outputs)\[$chain\]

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
  stitch_chain $file $chain $input $output $flops $scan(buffer)
}
close $file
puts [exec cat $build/reports/scan_chains.txt]

# timing views
read_libraries
read_macro_views
placement_session $place(dont_use)
repair_placement -skip_last_gasp

# timing at the slow corner
estimate_parasitics -placement
require_constrained
report_stage place

save_stage 4_place

# picture of the cells, with the layers hidden
save_picture $build/reports/place.png {*}[hidden_layers *]
