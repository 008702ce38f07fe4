source flow/library.tcl
set database $build/4_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set passed 0
set failed 0
proc judge {condition item {detail ""}} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
    puts "pass  $item"
  } else {
    incr ::failed
    puts "FAIL  $item: $detail"
  }
}

# settings against the floorplan targets
judge {$floorplan(utilization) == 0.58} "utilization setting" $floorplan(utilization)
judge {[lindex [split $place(layers) -] end] eq "M6"} "routing layers end on M6" $place(layers)
judge {$floorplan(band_layer) eq "M6"} "bands on M6" $floorplan(band_layer)
judge {$floorplan(tap_cell) eq "TAPCELL_ASAP7_75t_R" && $floorplan(tap_distance) <= 25} \
  "tap cell and distance" "$floorplan(tap_cell) $floorplan(tap_distance)"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
judge {[$die xMin] == 0 && [$die yMin] == 0 && $width == $height} "square die at the origin" \
  "[microns $width] x [microns $height]"
judge {[$core dx] == [$core dy]} "square core" "[microns [$core dx]] x [microns [$core dy]]"

# utilization of the synthesized netlist
set file [open $build/synth.v]
set netlist [read $file]
close $file
set cell_area 0
foreach {line cell} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} $netlist] {
  set master [$db findMaster $cell]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
judge {abs($utilization - 0.58) <= 0.005} "core utilization of the synthesized cells" \
  [format "%.2f%%" [expr {100 * $utilization}]]

# pins: side, layer, half and the output exactly opposite its input
set widths {}
foreach bterm [$block getBTerms] {
  dict incr widths [regsub {\[\d+\]$} [$bterm getName] ""]
}
set middle [expr {$width / 2}]
set pins_wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bus [regsub {\[\d+\]$} $name ""]
  set lane [expr {[bit_index $name] * 2 / [dict get $widths $bus]}]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [pin_edge $bterm]
  set partner ""
  switch -glob $name {
    grad_west_* {
      set rule [list west M4 [expr {$lane == 0 ? $y > $middle : $y < $middle}]]
    }
    grad_east_* {
      set partner [string map {grad_east_ grad_west_} $name]
      set rule [list east M4 1]
    }
    act_north_* - psum_north_* - drain_north_* - scan_in* {
      set rule [list north M5 [expr {$lane == 0 ? $x < $middle : $x > $middle}]]
    }
    act_south_* - psum_south_* - drain_south_* - scan_out* {
      set partner [string map {_south_ _north_ scan_out scan_in} $name]
      set rule [list south M5 1]
    }
    clk - rst_n - tile_row* - scan_en {
      set rule [list north M5 1]
    }
    default {
      lappend pins_wrong "$name has no rule"
      continue
    }
  }
  lassign $rule side layer_name in_half
  if {$edge ne $side || [$layer getName] ne $layer_name || !$in_half} {
    lappend pins_wrong "$name on $edge [$layer getName] at ([microns $x] [microns $y])"
  }
  if {$partner ne ""} {
    set other [[lindex [[$block findBTerm $partner] getBPins] 0] getBBox]
    set across [expr {$side in {east west} ? ([$other yMin] + [$other yMax]) / 2 == $y : ([$other xMin] + [$other xMax]) / 2 == $x}]
    if {!$across} {
      lappend pins_wrong "$name is not opposite $partner"
    }
  }
}
judge {[llength $pins_wrong] == 0} "pin sides, layers, halves and opposite pins" [join [lrange $pins_wrong 0 9] "; "]

# m6 bands
set period [dbu $floorplan(band_period)]
set band [expr {$period / 3}]
set channel [dbu $floorplan(channel)]
judge {($height + $channel) % $period == 0} "tile pitch a whole number of band periods" \
  "[microns [expr {$height + $channel}]] um over [microns $period] um"

set m6 [$tech findLayer M6]
set bands {}
for {set y 0} {$y < $height} {incr y $period} {
  lappend bands [list $y [expr {min($y + $band, $height)}]]
}
set half_width [expr {[$m6 getWidth] / 2}]
set free 0
set tracks [[$block findTrackGrid $m6] getGridY]
foreach track $tracks {
  foreach range $bands {
    lassign $range low high
    if {$track - $half_width >= $low && $track + $half_width <= $high} {
      incr free
      break
    }
  }
}
judge {3 * $free >= [llength $tracks]} "a third of the M6 tracks in bands" "$free of [llength $tracks]"

set uncovered {}
foreach range $bands {
  lassign $range low high
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box xMin] <= 0 && [$box xMax] >= $width
        && [$box yMin] <= $low && [$box yMax] >= $high} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend uncovered "[microns $low]-[microns $high]"
  }
}
judge {[llength $uncovered] == 0} "M6 routing blockage over every band" [join $uncovered ", "]

# every wire, strap and pin: none in a band on M6, none above M6
set top_level [$m6 getRoutingLevel]
set intruders {}
proc inspect {layer x1 y1 x2 y2 owner} {
  global bands m6 top_level intruders
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} return
  if {[$layer getRoutingLevel] > $top_level} {
    lappend intruders "$owner on [$layer getName]"
    return
  }
  if {$layer ne $m6} return
  foreach range $bands {
    lassign $range low high
    if {max($y1, $y2) > $low && min($y1, $y2) < $high} {
      lappend intruders "$owner in the band at [microns $low]"
      return
    }
  }
}

# Routed wires are read with the decoder: each point on a path extends the segment from the one before.
proc inspect_wire {wire owner} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set half [expr {[$layer getWidth] / 2}]
      lassign [expr {$previous eq "" ? [list $x $y] : $previous}] x0 y0
      inspect $layer [expr {min($x, $x0) - $half}] [expr {min($y, $y0) - $half}] \
        [expr {max($x, $x0) + $half}] [expr {max($y, $y0) + $half}] $owner
      set previous [list $x $y]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      inspect [$via getTopLayer] {*}$previous {*}$previous $owner
    } else {
      set previous ""
    }
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        inspect [$via getTopLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      } else {
        inspect [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    inspect_wire [$net getWire] [$net getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      inspect [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]
    }
  }
}
judge {[llength $intruders] == 0} "M6 bands free and nothing above M6" [join [lrange $intruders 0 9] "; "]

set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_pins [$bterm getName] [[$box getTechLayer] getName] 1
    }
  }
}
judge {[dict size $supply_pins] == 2 && [lsort -unique [concat {*}[lmap {net layers} $supply_pins {dict keys $layers}]]] eq "M6"} \
  "supply pins on M6" $supply_pins

# taps along both wells of every cell
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps [$box yMin] [lindex $entry 0]
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells $entry
  }
}
set row [[lindex [$block getRows] 0] getSite]
set row_height [$row getHeight]
set reach [dbu 30]
set far {}
foreach cell $cells {
  lassign $cell x y
  foreach neighbour [list [expr {$y - $row_height}] [expr {$y + $row_height}]] {
    set nearest ""
    foreach tap_row [list $y $neighbour] {
      if {![dict exists $taps $tap_row]} continue
      foreach tap [dict get $taps $tap_row] {
        if {$nearest eq "" || abs($tap - $x) < $nearest} {
          set nearest [expr {abs($tap - $x)}]
        }
      }
    }
    if {$nearest eq "" || $nearest > $reach} {
      lappend far "([microns $x] [microns $y])"
      break
    }
  }
}
judge {[llength $far] == 0} "every cell within 30 um of a tap along both wells" \
  "[llength $far] cells, first [lrange $far 0 4]"

# scan chains, followed through buffers
proc next_stop {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[output_of $inst] getNet]
      } elseif {[$iterm getMTerm] eq [[$inst getMaster] findMTerm SI]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set inputs [port_bits $scan(inputs)*]
set chains_wrong {}
set stitched 0
set lengths {}
foreach input $inputs {
  set output [string map [list $scan(inputs) $scan(outputs)] $input]
  set stops [next_stop [[$block findBTerm $input] getNet]]
  set length 0
  set last ""
  while {[llength $stops] == 1 && [[lindex $stops 0] getName] ne $output} {
    set inst [[lindex $stops 0] getInst]
    if {[info exists seen([$inst getName])]} {
      lappend chains_wrong "$input loops at [$inst getName]"
      break
    }
    set seen([$inst getName]) 1
    incr length
    set last [$inst getName]
    set stops [next_stop [[$inst findITerm QN] getNet]]
  }
  if {[llength $stops] != 1 || [[lindex $stops 0] getName] ne $output} {
    lappend chains_wrong "$input does not reach $output after $length flops"
  } elseif {[matches_any $scan(not_last) $last]} {
    lappend chains_wrong "$input ends on the synchronizer stage $last"
  }
  incr stitched $length
  lappend lengths $length
}
judge {[llength $inputs] == 2} "two scan chains" [llength $inputs]
judge {[llength $chains_wrong] == 0 && $stitched == $flops} "chains from scan_in to scan_out through every flop" \
  "[join $chains_wrong {; }] ($stitched of $flops flops, lengths $lengths)"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
