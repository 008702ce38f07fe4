source flow/library.tcl
read_db $build/final.odb
set block [ord::get_db_block]
file mkdir $build/views

# The M6 band blockages only keep the tile's router out. The engine routes through the bands,
# so they must not reach the abstract as obstructions.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $floorplan(band_layer)} {
    odb::dbObstruction_destroy $obstruction
  }
}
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
