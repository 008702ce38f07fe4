lassign [die_size] width height
set half [expr {$width / 2}]
set edge $floorplan(margin)
set middle 2.0

# gradient lanes on the west edge, pe row 0 in the upper half
spread_pins [lane_bits grad_west_* 0 2] west M4 [expr {$half + $middle}] [expr {$height - $edge}]
spread_pins [lane_bits grad_west_* 1 2] west M4 $edge [expr {$half - $middle}]

# activation, partial-sum, drain and scan lanes on the north edge, pe column 0 in the west half
set lanes {act_north_* psum_north_* drain_north_* scan_in*}
spread_pins [lane_bits $lanes 0 2] north M5 $edge [expr {$half - $middle}]
spread_pins [lane_bits $lanes 1 2] north M5 [expr {$half + $middle}] [expr {$width - $edge}]

# clock, reset and tile row in the middle of the north edge
spread_pins [port_bits {clk rst_n tile_row* scan_en}] north M5 [expr {$half - $middle}] [expr {$half + $middle}]

# outputs
place_opposite {grad_east_ grad_west_ act_south_ act_north_ psum_south_ psum_north_
  drain_south_ drain_north_ scan_out scan_in}
