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
