source flow/library.tcl
read_kit
read_verilog $build/synth.v
link_design $design(name)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# outline
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set row [[[lindex [[ord::get_db] getLibs] 0] findSite $kit(site)] getHeight]
set side [expr {sqrt($cell_area / $floorplan(utilization))}]
set core [expr {round($side / $row) * $row}]

# The die grows to a whole number of band periods less the channel, and the core
# sits in the middle on the row grid.
set period [dbu $floorplan(band_period)]
set channel [dbu $floorplan(channel)]
set margin [dbu $floorplan(margin)]
set periods [expr {($core + 2 * $margin + $channel + $period - 1) / $period}]
set die [expr {$periods * $period - $channel}]
set offset [expr {($die - $core) / 2 / $row * $row}]
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 [microns $die] [microns $die]] \
  -core_area [list [microns $offset] [microns $offset] [microns [expr {$offset + $core}]] [microns [expr {$offset + $core}]]]
source [kit_path openRoad make_tracks.tcl]

# pins
source flow/$block_name/pins.tcl

# m6 bands, a third of every period from the tile origin
set band_layer [$tech findLayer $floorplan(band_layer)]
set bands 0
for {set y 0} {$y < $die} {incr y $period} {
  odb::dbObstruction_create $block $band_layer 0 $y $die [expr {min($y + $period / 3, $die)}]
  incr bands
}

# taps
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell)

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $floorplan(band_layer)
add_pdn_stripe -grid core -layer M1 -width $floorplan(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $floorplan(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $floorplan(m5_width) -spacing $floorplan(m5_spacing) \
  -pitch $floorplan(m5_pitch) -offset [expr {$floorplan(m5_pitch) / 2}]

# One m6 strap sits in the middle of each gap between bands, power and ground in turn.
# pdngen counts the offset from the core edge.
set strap [dbu $floorplan(m6_width)]
set center [expr {$period / 3 + ($period - $period / 3) / 2}]
set first [expr {$center - $strap / 2}]
while {$first < $offset} {
  incr first $period
}
add_pdn_stripe -grid core -layer M6 -width $floorplan(m6_width) \
  -spacing [microns [expr {$period - $strap}]] -pitch [microns [expr {2 * $period}]] \
  -offset [microns [expr {$first - $offset}]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# report
set file [open $build/reports/floorplan.txt w]
puts $file [format "%-28s %.3f x %.3f" "die (um)" [microns $die] [microns $die]]
puts $file [format "%-28s %.3f x %.3f" "core (um)" [microns $core] [microns $core]]
puts $file [format "%-28s %.1f" "synthesized area (um2)" [expr {$cell_area / 1e6}]]
puts $file [format "%-28s %.2f%%" "utilization" [expr {100.0 * $cell_area / $core / $core}]]
puts $file [format "%-28s %d of %.3f um" "m6 bands" $bands [microns $period]]
puts $file [format "%-28s %.3f um" "tile pitch" [microns [expr {$die + $channel}]]]
close $file
puts [exec cat $build/reports/floorplan.txt]

save_stage 2_floorplan
