source flow/library.tcl
set out $::env(HANDOFF)/engine
file mkdir $out
read_db $build/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

source flow/handoff/netlists.tcl

# scan chains, each tile's chain counted from the tile's own list
set tile_chains {}
set handle [open $::env(HANDOFF)/tile/$tile(name)_scan_chains.txt]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line - input output flops inverted
  dict set tile_chains [list $tile(name) $input] [list $output $flops [expr {$inverted eq "yes"}]]
}
close $handle
source flow/handoff/chains.tcl
write_scan_chains $out/${block_name}_scan_chains.txt $tile_chains

# m6 bands, kept free for the chip's buses over the engine, with the layer from the tile's own setup
set tile_setup [interp create]
$tile_setup eval [list source $tile(setup)]
set band_layer [$tile_setup eval {set floorplan(band_layer)}]
interp delete $tile_setup
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $band_layer} continue
  if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
    error "the $band_layer obstruction at [microns [$box yMin]] um does not span the die"
  }
  lappend bands [list [$box yMin] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
if {[llength $bands] == 0} {
  error "no bands on $band_layer"
}
set bands [lsort -integer -index 0 $bands]
set file [open $out/${block_name}_bands.txt w]
puts $file [format "%-5s %-5s %10s %10s %10s %10s" band layer x_min_um y_min_um x_max_um y_max_um]
set index 0
foreach band $bands {
  lassign $band low high
  puts $file [format "%-5d %-5s %10.3f %10.3f %10.3f %10.3f" $index $band_layer \
    [microns [$die xMin]] [microns $low] [microns [$die xMax]] [microns $high]]
  incr index
}
close $file
puts "[llength $bands] bands on $band_layer"

# abstract
# Without -bloat_factor 0 the writer closes the gaps between the m6 straps, across the bands.
set lef $out/$block_name.lef
write_abstract_lef -bloat_factor 0 $lef.part

# The chip connects to the mesh on M8 and M9, so the supply pins are its straps there, taken from the
# database: the writer gives M9 whole but M8 only as stubs at the die edge. Every other layer is covered
# whole, except the band layer, whose cover leaves the bands open.
set supply_layers {M8 M9}
set supply_shapes {}
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach swire [[$bterm getNet] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $supply_layers} continue
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      dict lappend straps [$bterm getName] [list $layer $box]
      lappend supply_shapes $layer,[join $box ,]
    }
  }
}
foreach net [dict keys $straps] {
  foreach layer $supply_layers {
    if {[llength [lsearch -all -index 0 [dict get $straps $net] $layer]] == 0} {
      error "$net has no strap on $layer"
    }
  }
}

proc lef_rect {indent box} {
  format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}[lmap value $box { microns $value }]
}

set whole [lef_rect "     " [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
set band_cover {}
set bottom [$die yMin]
foreach band [concat $bands [list [list [$die yMax] [$die yMax]]]] {
  lassign $band low high
  if {$low > $bottom} {
    lappend band_cover [lef_rect "     " [list [$die xMin] $bottom [$die xMax] $low]]
  }
  set bottom $high
}

set handle [open $lef.part]
set lines [split [read $handle] \n]
close $handle
set result {}
set section ""
set obstructions {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]
  switch -- $section,$first {
    ,PIN {
      set section pin
      set pin [lindex $words 1]
      set supply 0
    }
    pin,USE {
      set supply [expr {[lindex $words 1] in {POWER GROUND}}]
    }
    pin,PORT {
      if {$supply} {
        lappend result $line
        foreach layer $supply_layers {
          lappend result "      LAYER $layer ;"
          foreach strap [lsearch -all -inline -index 0 [dict get $straps $pin] $layer] {
            lappend result [lef_rect "        " [lindex $strap 1]]
          }
        }
        set section port
        continue
      }
    }
    pin,END {
      if {[lindex $words 1] eq $pin} {
        set section ""
      }
    }
    port,LAYER - port,RECT {
      continue
    }
    port,END {
      set section pin
    }
    ,OBS {
      set section obs
      set layer ""
      continue
    }
    obs,LAYER {
      set layer [lindex $words 1]
      if {$layer eq $band_layer} {
        dict set obstructions $layer $band_cover
      } elseif {$layer ni $supply_layers} {
        dict set obstructions $layer [list $whole]
      } else {
        dict set obstructions $layer {}
      }
      continue
    }
    obs,RECT {
      # mesh straps already given as supply pins
      set box [lmap value [lrange $words 1 4] { dbu $value }]
      if {$layer in $supply_layers && "$layer,[join $box ,]" ni $supply_shapes} {
        dict lappend obstructions $layer $line
      }
      continue
    }
    obs,END {
      lappend result "  OBS"
      dict for {layer shapes} $obstructions {
        if {[llength $shapes]} {
          lappend result "    LAYER $layer ;" {*}$shapes
        }
      }
      set section ""
    }
    default {
      if {$section in {port obs}} {
        error "$lef.part: unexpected line: $line"
      }
    }
  }
  lappend result $line
}

if {![dict exists $obstructions $band_layer]} {
  error "$lef.part has no obstruction on $band_layer"
}
set handle [open $lef w]
puts -nonewline $handle [join $result \n]
close $handle
file delete $lef.part
puts "abstract: [llength $supply_shapes] supply straps on $supply_layers, obstructions on [dict size $obstructions] layers"

# read back
read_lef $lef
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL" || [llength [$master getMTerms]] != [llength [$block getBTerms]] ||
    [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error "$lef does not read back as a $block_name of [llength [$block getBTerms]] pins and the die's size"
}
