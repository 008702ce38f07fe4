source flow/library.tcl
source flow/stages.tcl
open_stage 5_tree
read_macro_libraries
tree_session
set block [ord::get_db_block]

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# The scan input that a net reaches, through the buffers that repair put on the hop, as {pin buffers}.
proc next_scan_pin {start} {
  set found {}
  set buffers {}
  set nets [list $start]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[string match scan_end_* [$inst getName]]
          || ([string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI")} {
        lappend found $iterm
      } elseif {[is_buffer $inst] && [[output_of $inst] getNet] ne "NULL"} {
        lappend buffers $inst
        lappend nets [[output_of $inst] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan net [$start getName] reaches [llength $found] scan inputs"
  }
  list [lindex $found 0] $buffers
}

# clock buffers and gates above a flop, leaf first, ending at the clock port
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      lappend path [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set gate [$driver getInst]
    lappend path [$gate getName]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [input_of $gate]
    }
    set net [$input getNet]
  }
  return $path
}

# A path through the points from start to end: nearest neighbour first, then 2-opt with both ends held.
proc open_path {points start end} {
  set left {}
  for {set index 0} {$index < [llength $points]} {incr index} {
    lappend left $index
  }
  set order {}
  set here $start
  while {[llength $left]} {
    set best 0
    for {set index 1} {$index < [llength $left]} {incr index} {
      if {[distance $here [lindex $points [lindex $left $index]]] < [distance $here [lindex $points [lindex $left $best]]]} {
        set best $index
      }
    }
    lappend order [lindex $left $best]
    set here [lindex $points [lindex $left $best]]
    set left [lreplace $left $best $best]
  }

  set route [concat [list $start] [lmap index $order { lindex $points $index }] [list $end]]
  set count [llength $order]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $count} {incr first} {
      for {set second [expr {$first + 1}]} {$second <= $count} {incr second} {
        set a [lindex $route $first]
        set b [lindex $route $first+1]
        set c [lindex $route $second]
        set d [lindex $route $second+1]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set route [concat [lrange $route 0 $first] [lreverse [lrange $route $first+1 $second]] [lrange $route $second+1 end]]
          set order [concat [lrange $order 0 $first-1] [lreverse [lrange $order $first $second-1]] [lrange $order $second end]]
          set improved 1
        }
      }
    }
  }
  return $order
}

# Flops in the order of a walk down the clock tree: every subtree is finished before the next begins, and
# siblings follow a short path from the entry point towards the target. Returns the position of the last flop.
proc visit {node entry target} {
  global children centroid position
  set groups {}
  set points {}
  set flops {}
  foreach child $children($node) {
    if {[info exists children($child)]} {
      lappend groups $child
      lappend points $centroid($child)
    } else {
      lappend flops $child
    }
  }
  # the flops on the node's own net form one more group
  if {[llength $flops]} {
    lappend groups ""
    lappend points [mean_point [lmap flop $flops { set position($flop) }]]
  }
  set sequence [open_path $points $entry $target]
  foreach index $sequence next [lrange $sequence 1 end] {
    set goal [expr {$next eq "" ? $target : [lindex $points $next]}]
    set group [lindex $groups $index]
    if {$group ne ""} {
      set entry [visit $group $entry $goal]
      continue
    }
    foreach flop_index [open_path [lmap flop $flops { set position($flop) }] $entry $goal] {
      lappend ::order [lindex $flops $flop_index]
    }
    set entry $position([lindex $::order end])
  }
  return $entry
}

# hops by the clock branch they share, and their length
proc hop_summary {flops} {
  global leaf parent position
  set counts {leaf 0 branch 0 apart 0}
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {$leaf($from) eq $leaf($to)} {
      dict incr counts leaf
    } elseif {$parent($from) eq $parent($to)} {
      dict incr counts branch
    } else {
      dict incr counts apart
    }
    incr length [distance $position($from) $position($to)]
  }
  format "%5d same leaf, %4d same parent, %4d apart, %8.1f um" \
    [dict get $counts leaf] [dict get $counts branch] [dict get $counts apart] [microns $length]
}

# top chains as they stand, the tile chains left alone
set chains {}
set stale {}
foreach name [port_bits $scan(inputs)*] {
  set chain [bit_index $name]
  set input_net [inner_net [$block findBTerm $name]]
  lassign [next_scan_pin $input_net] pin buffers
  if {$pin eq "" || ![string match SDF* [[[$pin getInst] getMaster] getName]]} continue
  set flops {}
  while {![string match scan_end_* [[$pin getInst] getName]]} {
    set inst [$pin getInst]
    if {$inst in $flops} {
      error "chain $chain loops at [$inst getName]"
    }
    lappend flops $inst
    lappend stale {*}$buffers
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain stops at [$inst getName], whose QN is open"
    }
    lassign [next_scan_pin $net] pin buffers
    if {$pin eq ""} {
      error "chain $chain stops at [$inst getName], with no scan input beyond it"
    }
  }
  lappend stale {*}$buffers
  set end [$pin getInst]
  if {[$end getName] ne "scan_end_$chain"} {
    error "chain $chain ends at [$end getName]"
  }
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  dict set chains $chain [list $input_net $flops $end [list [$box xCenter] [$box yCenter]]]
}
if {![dict size $chains]} {
  error "no top scan chain found from $scan(inputs)"
}

# Each chain walks the clock tree above its own flops, from its scan input towards its scan output buffer.
set file [open_chain_report]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] input_net flops end port
  array unset children
  array unset linked
  array unset members
  array unset centroid
  set roots {}
  foreach flop $flops {
    set position($flop) [centre $flop]
    set path [clock_path $flop]
    set leaf($flop) [lindex $path 0]
    set parent($flop) [lindex $path 1]
    set above ""
    foreach node [lreverse $path] {
      if {$above eq ""} {
        if {$node ni $roots} {
          lappend roots $node
        }
      } elseif {![info exists linked($above,$node)]} {
        lappend children($above) $node
        set linked($above,$node) 1
      }
      lappend members($node) $position($flop)
      set above $node
    }
    lappend children($above) $flop
  }
  if {[llength $roots] != 1} {
    error "chain $chain holds flops below [join $roots {, }], not below one clock port"
  }
  foreach node [array names members] {
    set centroid($node) [mean_point $members($node)]
  }
  set ::order {}
  visit [lindex $roots 0] $port [centre $end]
  if {[lsort $::order] ne [lsort $flops]} {
    error "chain $chain: the walk reached [llength $::order] of [llength $flops] flops"
  }

  set order [synchronizer_off_end $chain $::order]
  puts "chain $chain before: [hop_summary $flops]"
  puts "chain $chain after:  [hop_summary $order]"

  set net $input_net
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $qn connect $net
    }
  }
  set pin [input_of $end]
  $pin disconnect
  $pin connect $net

  report_chain $file $scan(inputs)\[$chain\] $scan(outputs)\[$chain\] $order
}
close $file
puts [exec cat $build/reports/scan_chains.txt]

# Buffers that repair put on the old hops drive nothing now.
set removed 0
set names [lsort -unique [lmap inst $stale { $inst getName }]]
set pruned 1
while {$pruned} {
  set pruned 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[output_of $inst] getNet]
    if {$net ne "NULL" && ([llength [net_loads $net]] || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set pruned 1
  }
}
puts "$removed buffers of the old scan hops removed"

# new hops repaired and legalized
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "check_placement found $violations violations"
}
global_connect

save_stage 5_tree
