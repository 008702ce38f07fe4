lassign [bounds $tiles] array_west array_south array_east array_north
set column_east [lindex [bounds $column] 2]
set column_south [lindex [bounds $column] 1]
lassign [bounds $banks] - - bank_east bank_north
set edge $floorplan(margin)
set gap $floorplan(halo)

# operand input on the west edge, between the banks and the memory column
spread_pins [port_bits {op_data* op_ready op_valid}] west M4 [expr {$bank_north + $gap}] [expr {$column_south - $gap}]

# ring on the north edge over the west strip
spread_pins [port_bits {ring_clk ring_rst_n ring_in_* ring_out_*}] north M5 [expr {$column_east + $gap}] [expr {$array_west - $gap}]

# each tile column's two scan chains enter above it
set chain 0
foreach inst [lrange $tiles 0 [expr {$tile_columns - 1}]] {
  lassign [bounds [list $inst]] west - east
  set middle [expr {($west + $east) / 2}]
  spread_pins [list scan_in\[$chain\] scan_in\[[expr {$chain + 1}]\]] north M5 [expr {$middle + $gap}] [expr {$middle + 2 * $gap}]
  incr chain 2
}

# compute clock, reset, scan enable and the top's scan inputs at the middle of the array
set middle [expr {($array_west + $array_east) / 2}]
set others [lrange [port_bits scan_in*] $chain end]
spread_pins [concat clk rst_n scan_en $others] north M5 [expr {$middle - $gap}] [expr {$middle + $gap}]

# read-back beside the banks, data gradients under the array, scan outputs at the east end
# The read-back handshake sits in the channel between the banks, under the read-back logic: from east of the
# banks, wg_ready crossed 27 um to reach it and missed setup at SS by 2 ps. The other handshakes sit at the
# west end of their group, nearest the sequencer.
lassign [bounds [lindex $banks 0]] - - west_bank_east
set channel_middle [expr {($west_bank_east + [lindex [bounds [lindex $banks 1]] 0]) / 2}]
spread_pins [port_bits {wg_ready wg_valid wg_last}] south M5 [expr {$channel_middle - $gap}] [expr {$channel_middle + $gap}]
set readback_east [expr {$bank_east + $gap + $floorplan(readback_pins)}]
spread_pins [port_bits wg_data*] south M5 [expr {$bank_east + $gap}] $readback_east
spread_pins [concat [port_bits {dg_ready dg_valid dg_last dg_more}] [port_bits dg_data*]] south M5 $readback_east [expr {$array_east - $floorplan(scan_pins)}]
spread_pins [port_bits scan_out*] south M5 [expr {$array_east - $floorplan(scan_pins)}] [expr {$array_east - $edge}]
