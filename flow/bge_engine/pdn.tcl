add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 and M9 carry no resistance in the platform, which stops any drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

# core grid: rails, m5 straps, m6 straps between the bands
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
  -pitch $pdn(m5_pitch) -offset [expr {$pdn(m5_pitch) / 2}]

# One m6 strap sits in the middle of each gap between bands, power and ground in turn, in phase with the tiles.
# pdngen counts the offset from the core edge.
set core_y [[$block getCoreArea] yMin]
set strap [dbu $pdn(m6_width)]
set first [expr {$array_y + 2 * $period / 3 - $strap / 2}]
set first [expr {$core_y + ($first - $core_y) % (2 * $period)}]
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) \
  -spacing [microns [expr {$period - $strap}]] -pitch [microns [expr {2 * $period}]] \
  -offset [microns [expr {$first - $core_y}]]

# m7 straps over the tiles and the top, m8 and m9 mesh
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing [expr {$pdn(m7_pitch) / 2 - $pdn(m7_width)}] \
  -pitch $pdn(m7_pitch) -offset [expr {$pdn(m7_pitch) / 4}]
add_pdn_stripe -grid core -layer M8 -width $pdn(mesh_width) -spacing [expr {$pdn(mesh_pitch) / 2 - $pdn(mesh_width)}] \
  -pitch $pdn(mesh_pitch) -offset [expr {$pdn(mesh_pitch) / 4}]
add_pdn_stripe -grid core -layer M9 -width $pdn(mesh_width) -spacing [expr {$pdn(mesh_pitch) / 2 - $pdn(mesh_width)}] \
  -pitch $pdn(mesh_pitch) -offset [expr {$pdn(mesh_pitch) / 4}]

# pdngen's default via arrays break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m6_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m8_cut_pitch)

# memories: m4 pins under the m5 straps
define_pdn_grid -name memories -macro -cells $kit(macros) -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid memories -layers {M4 M5}

# tiles: m6 pins under the m7 straps
define_pdn_grid -name tiles -macro -cells $tile(name) -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $pdn(m6_cut_pitch)

pdngen

# Bumps sit on a square grid for each net, the ground grid offset by half a pitch in both directions. A bump feeds
# the m9 straps of its net under its pad at three points each, since one point alone overstates the drop on thin M9.
proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  lsort -integer -unique $centres
}

set bump_pitch [dbu $pdn(bump_pitch)]
set pad [dbu $pdn(pad_size)]
set first_bump [expr {(($die - $pad) % ($bump_pitch / 2)) / 2 + $pad / 2}]
set file [open $build/bumps.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} offset [list 0 [expr {$bump_pitch / 2}]] {
  set centres [strap_centres $net M9]
  set points {}
  set bumps 0
  for {set bump_x [expr {$first_bump + $offset}]} {$bump_x + $pad / 2 <= $die} {incr bump_x $bump_pitch} {
    for {set bump_y [expr {$first_bump + $offset}]} {$bump_y + $pad / 2 <= $die} {incr bump_y $bump_pitch} {
      incr bumps
      foreach x $centres {
        if {abs($x - $bump_x) > $pad / 2} continue
        foreach y [list [expr {$bump_y - $pad / 2}] $bump_y [expr {$bump_y + $pad / 2}]] {
          lappend points [format {["M9", %.3f, %.3f]} [microns $x] [microns $y]]
        }
      }
    }
  }
  puts $file "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts [format "%-28s %d bumps, %d points" "$net bumps" $bumps [llength $points]]
}
close $file
