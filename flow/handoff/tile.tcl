source flow/library.tcl
set out $::env(HANDOFF)/tile
file mkdir $out
read_db $build/final.odb
set block [ord::get_db_block]

# pins and supply straps, positions in database units
set rows {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$type in {POWER GROUND}} {
        lappend rows [list [$bterm getName] strap $layer $y [string tolower $type]]
        continue
      }
      set edge [pin_edge $bterm]
      if {$edge eq "inside"} {
        error "[$bterm getName] is not on an edge"
      }
      lappend rows [list [$bterm getName] $edge $layer [expr {$edge in {north south} ? $x : $y}] \
        [string tolower [$bterm getIoType]]]
    }
  }
}

# An output must face an input at the same offset on the same layer, so that abutted tiles connect straight across.
set facing {north south south north east west west east}
foreach row $rows {
  lassign $row name edge layer offset
  set at($edge,$layer,$offset) $name
}
set table {}
foreach row $rows {
  lassign $row name edge layer offset direction
  set opposite -
  if {$edge ne "strap" && [info exists at([dict get $facing $edge],$layer,$offset)]} {
    set opposite $at([dict get $facing $edge],$layer,$offset)
  }
  if {$direction eq "output"} {
    set partner [$block findBTerm $opposite]
    if {$opposite eq "-" || [$partner getIoType] ne "INPUT"} {
      error "output $name on the $edge edge faces no input (found $opposite)"
    }
  }
  lappend table [list $name $edge $layer $offset $direction $opposite]
}

set file [open $out/${block_name}_pin_order.txt w]
puts $file [format "%-24s %-6s %-5s %10s  %-9s %s" pin edge layer offset_um direction opposite]
foreach edge {north east south west strap} {
  foreach row [lsort -integer -index 3 [lsearch -all -inline -index 1 $table $edge]] {
    lassign $row name edge layer offset direction opposite
    puts $file [format "%-24s %-6s %-5s %10.3f  %-9s %s" $name $edge $layer [microns $offset] $direction $opposite]
  }
}
close $file
puts "[llength $table] pin shapes, [llength [lsearch -all -index 5 -not $table -]] facing a partner"

source flow/handoff/chains.tcl
write_scan_chains $out/${block_name}_scan_chains.txt {}

source flow/handoff/netlists.tcl
