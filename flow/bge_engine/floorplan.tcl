source flow/library.tcl
source flow/bge_engine/views.tcl
read_kit
read_macros
read_verilog $build/synth.v
link_design $design(name)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc bounds {insts} {
  set boxes [lmap inst $insts { $inst getBBox }]
  list [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]] \
    [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]] \
    [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]] \
    [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

# The band period comes from the tile's own setup, read in a separate interpreter so that its settings stay apart.
set tile_setup [interp create]
$tile_setup eval [list source $tile(setup)]
set period [dbu [$tile_setup eval {set floorplan(band_period)}]]
set band_layer [$tech findLayer [$tile_setup eval {set floorplan(band_layer)}]]
interp delete $tile_setup

# tile pitch, a whole number of band periods
set tiles [instances_of $tile(name)]
set tile_master [$db findMaster $tile(name)]
set pitches {}
foreach size [list [$tile_master getWidth] [$tile_master getHeight]] {
  set pitch [expr {($size + [dbu $floorplan(channel)] + $period - 1) / $period * $period}]
  if {$pitch - $size > [dbu $floorplan(channel_max)]} {
    error "a channel of [microns [expr {$pitch - $size}]] um is wider than $floorplan(channel_max) um"
  }
  lappend pitches $pitch
}
lassign $pitches pitch_x pitch_y
set tile_rows $floorplan(tile_rows)
set tile_columns [expr {[llength $tiles] / $tile_rows}]
set array_width [expr {$tile_columns * $pitch_x - ($pitch_x - [$tile_master getWidth])}]
set array_height [expr {$tile_rows * $pitch_y - ($pitch_y - [$tile_master getHeight])}]

# outline: the macro column, the west strip, the array and the margins set the side
set column_width [[$db findMaster fakeram_256x64] getWidth]
set halo [dbu $floorplan(halo)]
set width [expr {$column_width + $halo + [dbu $floorplan(west_strip)] + $array_width + [dbu $floorplan(east_margin)]}]
set height [expr {[dbu $floorplan(south_strip)] + $array_height + [dbu $floorplan(north_strip)]}]
set row [[$db findMaster $floorplan(tap_cell)] getHeight]
set die [expr {(max($width, $height) + $row - 1) / $row * $row}]

# The core reaches the west edge so that the memories sit flush with it. Elsewhere the margin keeps strap ends clear of the pins.
set margin [dbu $floorplan(margin)]
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 [microns $die] [microns $die]] \
  -core_area [list 0 [microns $margin] [microns [expr {$die - $margin}]] [microns [expr {$die - $margin}]]]
source [kit_path openRoad make_tracks.tcl]

# tiles in the north-east, all in R0, origins on the track grid
set grid [dbu $floorplan(tile_grid)]
set array_x [expr {($die - [dbu $floorplan(east_margin)] - $array_width) / $grid * $grid}]
set array_y [expr {($die - [dbu $floorplan(north_strip)] - $array_height) / $grid * $grid}]
foreach inst $tiles {
  if {![regexp {row\[(\d+)\]\.column\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> tile_row tile_column]} {
    error "[$inst getName] does not name its row and column"
  }
  set x [expr {$array_x + $tile_column * $pitch_x}]
  set y [expr {$array_y + ($tile_rows - 1 - $tile_row) * $pitch_y}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation R0 -exact
}

# west column: activation memories above gradient memories, mirrored so that the pins face east
set m4_pitch [[$tech findLayer M4] getPitch]
set memories [instances_of fakeram_256x64]
set column {}
foreach kind {activation gradient} {
  foreach inst $memories {
    if {[string match *$kind* [$inst getName]]} {
      lappend column $inst
    }
  }
}
if {[llength $column] != 4} {
  error "expected two activation and two gradient memories, found [llength $column]"
}
# The memories stand a halo apart. Abutted, a wire on the pin nearest the shared edge came within M4 spacing
# of the neighbour's blockage, and the router left that marker however long it ran.
set y [expr {($die - $margin) / $m4_pitch * $m4_pitch}]
set gap [expr {($halo + $m4_pitch - 1) / $m4_pitch * $m4_pitch}]
foreach inst $column {
  set y [expr {$y - [[$inst getMaster] getHeight]}]
  place_macro -macro_name [$inst getName] -location [list 0 [microns $y]] -orientation MY -exact
  set y [expr {$y - $gap}]
}

# The banks stand upright in the south-west corner with their pins facing each other across a channel for the
# bank adders. Turned by 90 degrees, their m4 pins lie along a horizontal edge and the router finds no access point.
set banks [instances_of fakeram_256x128]
if {[llength $banks] != 2} {
  error "expected two bank memories, found [llength $banks]"
}
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_y [expr {($margin + $m4_pitch - 1) / $m4_pitch * $m4_pitch}]
set east_bank_x [expr {($array_x - $halo - $bank_width) / $m4_pitch * $m4_pitch}]
set bank_channel [expr {$east_bank_x - $bank_width - 2 * $halo}]
if {$bank_channel < [dbu $floorplan(row_min_width)]} {
  error "the bank channel keeps [microns $bank_channel] um of rows, less than $floorplan(row_min_width) um"
}
place_macro -macro_name [[lindex $banks 0] getName] -location [list 0 [microns $bank_y]] -orientation MY -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list [microns $east_bank_x] [microns $bank_y]] -orientation R0 -exact

# Rows stop at each macro's halo, and a row too short to hold a tap is removed.
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo) -row_min_width $floorplan(row_min_width)

# pins
source flow/bge_engine/pins.tcl

# m6 bands over the array, a third of every period from the tile origins, across the full width
set bands 0
for {set y $array_y} {$y < $array_y + $array_height} {incr y $period} {
  odb::dbObstruction_create $block $band_layer 0 $y $die [expr {$y + $period / 3}]
  incr bands
}

# taps
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell)

# power grid
source flow/bge_engine/pdn.tcl

# report
set file [open $build/reports/floorplan.txt w]
puts $file [format "%-28s %.3f x %.3f" "die (um)" [microns $die] [microns $die]]
puts $file [format "%-28s %.3f %.3f %.3f %.3f" "core (um)" {*}[lmap value [[$block getCoreArea] ll] { microns $value }] \
  {*}[lmap value [[$block getCoreArea] ur] { microns $value }]]
puts $file [format "%-28s %.3f x %.3f" "tile (um)" [microns [$tile_master getWidth]] [microns [$tile_master getHeight]]]
puts $file [format "%-28s %.3f x %.3f" "tile pitch (um)" [microns $pitch_x] [microns $pitch_y]]
puts $file [format "%-28s %.3f" "band period (um)" [microns $period]]
puts $file [format "%-28s %d of %.3f um" "m6 bands" $bands [microns [expr {$period / 3}]]]
puts $file [format "%-28s %.3f %.3f %.3f %.3f" "array (um)" {*}[bounds $tiles]]
puts $file [format "%-28s %.3f" "west strip (um)" [expr {[lindex [bounds $tiles] 0] - [lindex [bounds $column] 2]}]]
puts $file [format "%-28s %.3f" "north strip (um)" [expr {[microns $die] - [lindex [bounds $tiles] 3]}]]
puts $file [format "%-28s %.3f" "south strip (um)" [lindex [bounds $tiles] 1]]
puts $file [format "%-28s %.3f" "bank channel (um)" [microns [expr {$east_bank_x - $bank_width}]]]
foreach inst [concat $column $banks] {
  puts $file [format "%-28s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] {*}[bounds [list $inst]]]
}
close $file
puts [exec cat $build/reports/floorplan.txt]

save_stage 2_floorplan
