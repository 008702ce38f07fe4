source flow/library.tcl
read_db $build/final.odb
set block [ord::get_db_block]
file mkdir $build/views

# The M6 band blockages only keep the tile's router out. The chip's buses run through the bands,
# so they must not reach the abstract as obstructions. Their rows are kept for the clipping below.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $floorplan(band_layer)} {
    lappend bands [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {![llength $bands]} {
  error "no $floorplan(band_layer) band in the tile"
}
set bands [lsort -integer -index 0 $bands]
set file [open $build/views/$block_name.bands w]
puts $file "# $floorplan(band_layer) band rows of $block_name, bottom and top in um, written by flow/abstract.tcl"
foreach band $bands {
  puts $file [format "%.3f %.3f" [microns [lindex $band 0]] [microns [lindex $band 1]]]
}
close $file
write_abstract_lef $build/views/$block_name.lef

# Below the band layer the tile is full of cells and wires, and the engine routes nothing across it
# there. The abstract covers each such layer whole with one rectangle: the thousands of small
# obstructions that write_abstract_lef leaves (most on the implant layers, the rest on M2 to M5)
# slowed the engine's detailed router to a tenth of its first pass in twelve minutes. The band layer
# keeps its own shapes, since the tile's supply pins lie on it.
proc cover_obstructions {file keep_layers} {
  set die [ord::get_db_block]
  set box [$die getDieArea]
  set whole [format "     RECT  %s %s %s %s ;" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set section ""
  set layer ""
  set covered 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$section eq "" && [lindex $words 0] eq "OBS"} {
      set section obs
    } elseif {$section eq "obs" && [lindex $words 0] eq "END"} {
      set section ""
      set layer ""
    } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      if {$layer ni $keep_layers} {
        lappend out $line $whole
        incr covered
        continue
      }
    } elseif {$section eq "obs" && $layer ni $keep_layers} {
      if {[lindex $words 0] ne "RECT"} {
        error "$file: unexpected line in an obstruction: $line"
      }
      continue
    }
    lappend out $line
  }
  if {$covered == 0} {
    error "$file: no obstruction layer was covered"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out \n]
  close $handle
}
cover_obstructions $build/views/$block_name.lef [list $floorplan(band_layer)]

# write_abstract_lef merges nearby shapes into obstructions that reach across the band rows, although
# the tile's router kept out of them (flow/band_check.py shows the tile's layout clear there). Each
# band-layer obstruction is cut back to the rows between the bands, and no band-layer shape of the
# abstract, obstruction or pin, may then touch a band.
proc clip_to_bands {file layer bands} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set section ""
  set current ""
  set clipped 0
  set touching {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key in {OBS PIN}} {
      set section $key
    } elseif {$key eq "END" && $section eq "OBS"} {
      set section ""
    } elseif {$key eq "LAYER"} {
      set current [lindex $words 1]
    } elseif {$key eq "RECT" && $current eq $layer && $section ne ""} {
      lassign [lrange $words 1 4] x1 y1 x2 y2
      set pieces [list [list $y1 $y2]]
      foreach band $bands {
        lassign [lmap value $band { microns $value }] low high
        set next {}
        foreach piece $pieces {
          lassign $piece a b
          if {$b <= $low || $a >= $high} {
            lappend next $piece
            continue
          }
          if {$section eq "PIN"} {
            lappend touching "$line"
          }
          if {$a < $low} { lappend next [list $a $low] }
          if {$b > $high} { lappend next [list $high $b] }
        }
        set pieces $next
      }
      if {$section eq "OBS"} {
        if {[llength $pieces] != 1 || $pieces ne [list [list $y1 $y2]]} {
          incr clipped
        }
        foreach piece $pieces {
          lappend out [format "     RECT  %s %s %s %s ;" $x1 [lindex $piece 0] $x2 [lindex $piece 1]]
        }
        continue
      }
    }
    lappend out $line
  }
  if {[llength $touching]} {
    error "$file: $layer pins in a band: [lrange $touching 0 4]"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return $clipped
}
puts "band-layer obstructions cut back: [clip_to_bands $build/views/$block_name.lef $floorplan(band_layer) $bands]"

# pin order along each edge, west to east and south to north, supply straps last
set rows {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend rows [list supply [$bterm getName] $layer $y]
        continue
      }
      set edge [pin_edge $bterm]
      lappend rows [list $edge [$bterm getName] $layer [expr {$edge in {north south} ? $x : $y}]]
    }
  }
}
set unplaced [lsearch -all -inline -index 0 $rows inside]
if {[llength $unplaced]} {
  error "pins off the edges: [lrange $unplaced 0 4]"
}

set file [open $build/views/$block_name.pins w]
puts $file [format "%-6s %5s  %-24s %-5s %s" edge order pin layer position_um]
foreach edge {north east south west supply} {
  set order 0
  foreach row [lsort -real -index 3 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row - name layer position
    puts $file [format "%-6s %5d  %-24s %-5s %.3f" $edge $order $name $layer $position]
    incr order
  }
}
close $file
