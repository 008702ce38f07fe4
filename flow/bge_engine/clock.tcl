source flow/library.tcl
source flow/stages.tcl
open_stage 4_place
read_macro_libraries
read_constraints
tree_session
set block [ord::get_db_block]
set db [ord::get_db]

proc place_buffer {name master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# A buffer right before some cell pins on one net, so that they are clocked later.
proc delay_buffer {name master pins} {
  set input [[lindex $pins 0] getNet]
  lassign [[lindex $pins 0] getAvgXY] - x y
  foreach pin $pins {
    $pin disconnect
  }
  set output [place_buffer $name $master $x $y $input]
  foreach pin $pins {
    $pin connect $output
  }
}

# flops below a clock net, through its buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      # dummy loads drive nothing
      set output [[output_of $inst] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
      }
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc arrivals {pins} {
  lmap pin $pins { get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# sinks of the compute clock
set port_net [[$block findBTerm $design(clock)] getNet]
set tile_pins {}
set memory_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $tile(name)} {
    lappend tile_pins $iterm
  } elseif {[$master getName] in $kit(macros)} {
    lappend memory_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend register_pins $iterm
  }
  $iterm disconnect
}

# Tile tree, placed by hand in the channels, since no rows lie in the array. The clock pins sit on the tiles'
# north edges, so a trunk runs down the channel between each pair of columns, and in the channel above each
# row of tiles a buffer of its own drives the two pins beside the trunk. The last row's buffer hangs on the
# trunk one channel up. Rows that are reached early get delay buffers later.
set rows {}
set columns {}
foreach pin $tile_pins {
  lassign [$pin getAvgXY] - x y
  dict lappend rows $y $pin
  lappend columns $x
}
set rows [lsort -integer -decreasing -stride 2 -index 0 $rows]
set columns [lsort -integer -unique $columns]
if {[dict size $rows] != $floorplan(tile_rows) || [llength $columns] != 4 || 4 * [dict size $rows] != [llength $tile_pins]} {
  error "tile clock pins are not on a grid of $floorplan(tile_rows) rows and 4 columns"
}
set middle [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set halves [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set lift [dbu $clock(channel_offset)]
set channels [lmap y [dict keys $rows] { expr {$y + $lift} }]

set box [[lindex [[$block findBTerm $design(clock)] getBPins] 0] getBBox]
set port_x [$box xCenter]
set clock_root [place_buffer clock_root $clock(root_buffer) $port_x [lindex $channels 0] $port_net]

set tile_heads {}
set row_groups {}
set depth [dict size $rows]
foreach side {west east} x $halves {
  set trunk [place_buffer clock_tile_$side $clock(root_buffer) $x [lindex $channels 0] $clock_root]
  lappend tile_heads [[$block findInst clock_tile_$side] findITerm A]
  set row 0
  dict for {y pins} $rows {
    if {$row > 0 && $row < $depth - 1} {
      set trunk [place_buffer clock_tile_${side}_$row $clock(root_buffer) $x [lindex $channels $row] $trunk]
    }
    set net [place_buffer clock_tile_${side}_row_$row $clock(row_buffer) $x [lindex $channels $row] $trunk]
    set group {}
    foreach pin $pins {
      lassign [$pin getAvgXY] - pin_x
      if {($pin_x < $middle) == ($side eq "west")} {
        $pin connect $net
        lappend group $pin
      }
    }
    dict set row_groups [list [[$block findInst clock_tile_${side}_row_$row] findITerm A]] $group
    incr row
  }
}

# Register tree, in regions around the array, each built from a root at its middle. The trunks to the west
# and south roots are buffered along the north strip, the west strip and the middle channel.
set boxes [lmap pin $tile_pins { [$pin getInst] getBBox }]
set array_west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set array_south [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set array_north [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set sides {north {} west {} south {}}
foreach pin $register_pins {
  lassign [$pin getAvgXY] - x y
  set distances [list [expr {$array_north - $y}] [expr {$x - $array_west}] [expr {$y - $array_south}]]
  dict lappend sides [lindex {north west south} [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]] $pin
}

# The west strip is cut along y and the south strip along x into parts of equal count.
set regions {}
dict for {side pins} $sides {
  set parts [dict get $clock(region_parts) $side]
  set axis [expr {$side eq "west" ? 2 : 1}]
  set sorted [lsort -integer -index 0 [lmap pin $pins { list [lindex [$pin getAvgXY] $axis] $pin }]]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $sorted] / $parts}]
    set last [expr {($part + 1) * [llength $sorted] / $parts - 1}]
    dict set regions ${side}_$part [lmap item [lrange $sorted $first $last] { lindex $item 1 }]
  }
}
set spacing [dbu $clock(repeater_distance)]

proc centre {pins} {
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}

# buffers at most spacing apart along a path of points, the last one at its end
proc trunk {name points input} {
  global spacing clock
  set net $input
  set count 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    if {$length == 0} continue
    set steps [expr {max(1, ($length + $spacing - 1) / $spacing)}]
    for {set step 1} {$step <= $steps} {incr step} {
      set at_x [expr {$x + ($to_x - $x) * $step / $steps}]
      set at_y [expr {$y + ($to_y - $y) * $step / $steps}]
      set net [place_buffer ${name}_[incr count] $clock(root_buffer) $at_x $at_y $net]
    }
    lassign $point x y
  }
  return $net
}

set start [list $port_x [lindex $channels 0]]
set region_heads {}
set region_nets {}
dict for {region pins} $regions {
  lassign [centre $pins] x y
  switch -glob $region {
    north_* { set points [list $start [list $x [lindex $channels 0]]] }
    west_* { set points [list $start [list $x [lindex $channels 0]] [list $x $y]] }
    south_* {
      set points [list $start [list $middle [lindex $channels 0]]]
      foreach channel [lrange $channels 1 end] {
        lappend points [list $middle $channel]
      }
      lappend points [list $x $y]
    }
  }
  set net [trunk clock_$region $points $clock_root]
  lappend region_heads [[$block findInst clock_${region}_1] findITerm A]
  foreach pin $pins {
    $pin connect $net
  }
  lappend region_nets [$net getName]
}

# each region, each clock gate's branch and the ring clock get a tree of their own
set clock_nets $region_nets
foreach pin $register_pins {
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -buf_list $clock(buffers) -sink_clustering_enable \
  -sink_clustering_size $clock(cluster_size) -sink_clustering_max_diameter $clock(cluster_diameter) \
  -repair_clock_nets -clk_nets [join $clock_nets " "]

# Each memory gets a buffer of its own beside its clock pin, hung on the net one level above the leaf of the
# nearest register that shared its clock, so that it is clocked with the registers. On the leaf itself, the
# wire out to the macro edge took the leaf's slew to 178 ps.
set flops {}
foreach pin $register_pins {
  if {![string match ICG* [[[$pin getInst] getMaster] getName]]} {
    lappend flops $pin
  }
}
set memory 0
foreach pin $memory_pins {
  lassign [$pin getAvgXY] - x y
  set nearest ""
  foreach flop $flops {
    lassign [$flop getAvgXY] - flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  set leaf [[net_driver [$nearest getNet]] getInst]
  set net [place_buffer clock_memory_[incr memory] $clock(row_buffer) $x $y [[input_of $leaf] getNet]]
  $pin connect $net
}

# A clock gate adds its own branch below the leaf, so each gate moves up the tree by the depth of that branch
# and waits there for the other registers in the trims.
foreach pin $register_pins {
  set inst [$pin getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [$pin getNet]
  for {set level 0} {$level < $clock(gate_lift)} {incr level} {
    set driver [[net_driver $net] getInst]
    if {![is_buffer $driver] || ![string match clkbuf* [$driver getName]]} break
    set net [[input_of $driver] getNet]
  }
  $pin disconnect
  $pin connect $net
}

# The tile flops are clocked the tile's insertion delay after its pin, midway between its early and late value.
set file [open [tile_view _[string tolower $kit(corner)].lib]]
set liberty [read $file]
close $file
set insertion {}
foreach side {min max} {
  if {![regexp "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\[^\}\]*?values\\s*\\(\\s*\"(\[0-9.\]+)" $liberty -> value]} {
    error "the tile's Liberty view gives no ${side}_clock_tree_path"
  }
  lappend insertion $value
}
if {[regexp {time_unit\s*:\s*"1ns"} $liberty]} {
  set insertion [lmap value $insertion { expr {$value * 1000} }]
}
set insertion [mean $insertion]

# Delay trims at the slow corner, as many buffers on an early branch as its lag needs. Rows of tiles wait for
# the latest row, regions for the latest region and clock gates for the other registers, and then the tile tree
# or the register tree waits for the other. Each step has a fixed reference, so that trims cannot climb.
set gates {}
set gated {}
foreach pin $register_pins {
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    lappend gates [list $pin] $sinks
    lappend gated {*}$sinks
  }
}
set ungated {}
foreach flop $flops {
  if {$flop ni $gated} {
    lappend ungated $flop
  }
}
set region_groups {}
foreach head $region_heads region [dict keys $regions] {
  dict set region_groups [list $head] [lmap pin [dict get $regions $region] { expr {$pin in $ungated ? $pin : [continue]} }]
}
set ::clock_tree_built 1
read_constraints
set trims 0

# groups: {driven pin lists} {measured pins}; reference: a script for the target, run once
proc trim_to {label groups reference} {
  global clock trims
  estimate_parasitics -placement
  set target [uplevel #0 $reference]
  for {set round 0} {$round < $clock(trim_rounds)} {incr round} {
    estimate_parasitics -placement
    set early {}
    set means {}
    dict for {driven pins} $groups {
      lappend means [mean [arrivals $pins]]
      set lag [expr {$target - [lindex $means end]}]
      if {$lag > $clock(trim_step)} {
        set count [expr {max(1, int(($lag - $clock(trim_step)) / $clock(trim_delay)))}]
        foreach pins $driven {
          lappend early $pins $count
        }
      }
    }
    puts [format "%s round %d: target %.1f, branches %s, %d late" $label $round $target \
      [join [lmap value $means { format %.0f $value }] " "] [expr {[llength $early] / 2}]]
    if {![llength $early]} break
    foreach {pins count} $early {
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        delay_buffer clock_trim_[incr trims] $clock(delay_buffer) $pins
      }
    }
  }
}

# Legalizing moves the trims a little, so the steps are taken again after it.
foreach pass {1 2} {
  set row_reference {tcl::mathfunc::max {*}[lmap pins [dict values $row_groups] { mean [arrivals $pins] }]}
  trim_to rows $row_groups $row_reference
  set region_reference {tcl::mathfunc::max {*}[lmap pins [dict values $region_groups] { mean [arrivals $pins] }]}
  trim_to regions $region_groups $region_reference
  trim_to gates $gates {mean [arrivals $ungated]}

  # The tile flops and the registers meet at the mean of the two.
  estimate_parasitics -placement
  set balance [expr {[mean [arrivals $flops]] - $insertion - [mean [arrivals $tile_pins]]}]
  if {$balance > 0} {
    trim_to tiles [list [lmap head $tile_heads { list $head }] $tile_pins] {expr {[mean [arrivals $flops]] - $insertion}}
  } else {
    trim_to registers [list [lmap head $region_heads { list $head }] $flops] \
      {expr {[mean [arrivals $tile_pins]] + $insertion}}
  }
  detailed_placement
}
puts "$trims delay buffers"
check_placement
global_connect

# arrivals at the slow corner, against the limits
estimate_parasitics -placement
proc spread {label values limit} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  format "%-28s %7.1f %7.1f %7.1f %7.1f   %s" $label $low [mean $values] $high [expr {$high - $low}] $limit
}
set tile_times [arrivals $tile_pins]
set file [open $build/reports/clock_arrival.txt w]
puts $file [format "%-28s %7s %7s %7s %7s   %s" "clock pins (ps)" min mean max spread limit]
puts $file [spread "tile clock pins" $tile_times "max $clock(tile_pin_latency), spread $clock(tile_pin_spread)"]
puts $file [spread "tile flops" [lmap time $tile_times { expr {$time + $insertion} }] "insertion [format %.1f $insertion]"]
puts $file [spread "top registers" [arrivals $flops] "max $clock(flop_latency), skew $clock(skew)"]
puts $file [spread "gated registers" [arrivals $gated] "with the top registers"]
puts $file [spread "memories" [arrivals $memory_pins] "with the top registers"]
close $file
puts [exec cat $build/reports/clock_arrival.txt]

save_stage 5_tree
