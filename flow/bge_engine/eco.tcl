source flow/library.tcl
source flow/bge_engine/views.tcl
source flow/bge_engine/routed.tcl
open_routed 6_route
set block [ord::get_db_block]

# The repair swaps threshold voltages only, which keeps every wire. Flat timing reads hold at FF 5.6 ps
# worse than the tile views.
set eco(hold_target) 8
set eco(paths) 2000

proc twin {inst vt} {
  set name [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] _ASAP7_75t_[vt_tag $vt]]
  [ord::get_db] findMaster $name
}

proc lvt_only {insts} {
  lmap inst $insts { expr {[string match *_L [[$inst getMaster] getName]] ? $inst : [continue]} }
}

proc swap {insts vt} {
  foreach inst $insts {
    set master [twin $inst $vt]
    if {$master eq "NULL"} {
      error "no [vt_tag $vt] twin of [[$inst getMaster] getName] for [$inst getName]"
    }
    $inst swapMaster $master
  }
}

# hold paths under the target, and what they lack of it
proc short_paths {} {
  global eco
  find_timing_paths -path_delay min -group_path_count $eco(paths) -endpoint_path_count 1 -slack_max $eco(hold_target)
}

proc shortfall {} {
  global eco
  set sum 0
  foreach path [short_paths] {
    set sum [expr {$sum + $eco(hold_target) - [get_property $path slack]}]
  }
  return $sum
}

# A change stands if it lessens the hold shortfall, leaves setup met and makes no hold miss worse.
proc try {insts label} {
  global file setup_floor
  set before [shortfall]
  set hold_before [sta::worst_slack -min]
  swap $insts RVT
  set setup [sta::worst_slack -max]
  set after [shortfall]
  set hold [sta::worst_slack -min]
  if {$after < $before - 0.05 && $setup >= $setup_floor && ($hold >= min(0, $hold_before) - 0.05)} {
    puts $file [format "%s: %d to RVT, shortfall %.1f to %.1f ps, worst setup %.1f ps, hold %.1f ps" $label \
      [llength $insts] $before $after $setup [sta::worst_slack -min]]
    flush $file
    return 1
  }
  swap $insts LVT
  return 0
}

set file [open $build/reports/eco.txt w]
report_slacks $file routed
set setup_floor [expr {min(0, [sta::worst_slack -max])}]

# The tile clock branches run faster once routed than the tree's estimate, so tile outputs reach the top's
# registers early. Their buffers are slowed stage by stage, east and west and every row together, so
# that the tiles stay balanced.
set stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_tile_} $name] && [twin $inst RVT] ne "NULL" && [string match *_L [[$inst getMaster] getName]]} {
    dict lappend stages [regsub {_row_[0-9]+$} [regsub {_(east|west)} $name ""] _row] $inst
  }
}
if {![dict size $stages]} {
  error "no LVT buffer on the tile clock branches"
}
dict for {stage insts} $stages {
  try $insts "tile clock stage $stage"
}

# The delay trims ahead of the east and west branches, both sides together.
set trims {}
foreach side {east west} {
  set net [[[$block findInst clock_tile_$side] findITerm A] getNet]
  while {[set driver [net_driver $net]] ne "" && [string match clock_trim_* [[$driver getInst] getName]]} {
    lappend trims [$driver getInst]
    set net [[input_of [$driver getInst]] getNet]
  }
}
set trims [lvt_only $trims]
if {[llength $trims]} {
  try $trims "tile clock trims ahead of both branches"
}

# The tile clock pins may stand clock(tile_pin_spread) apart at FF, late arrivals, where the tiles' input hold
# window binds. While they stand further apart, the buffers above the earliest pin that the latest pin does not
# share are slowed one at a time from the pin upwards, and a swap stands if it narrows the spread, makes no
# hold miss worse and leaves setup met. The eco's margin of 1 ps stands for the extraction of sign-off.
proc tile_pin_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == bge_tile" *] -filter "name == clk"] {
    sta::redirect_string_begin
    report_arrival -scene fast $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      error "no arrival at [get_full_name $pin]: $text"
    }
    dict set arrivals [sta::sta_to_db_pin $pin] $late
  }
  if {[dict size $arrivals] != 16} {
    error "[dict size $arrivals] tile clock pins, not 16"
  }
  return $arrivals
}

# clock buffers above a tile clock pin (an odb pin), from the pin upwards
proc clock_chain {iterm} {
  set net [$iterm getNet]
  set chain {}
  while {[set driver [net_driver $net]] ne "" && [is_buffer [$driver getInst]]} {
    lappend chain [$driver getInst]
    set net [[input_of [$driver getInst]] getNet]
  }
  return $chain
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

set spread_target [expr {$clock(tile_pin_spread) - 1}]
set arrivals [tile_pin_arrivals]
puts $file [format "tile clock pins at FF: %.1f ps apart" [spread $arrivals]]
while {[spread $arrivals] > $spread_target} {
  set order [lsort -real -stride 2 -index 1 $arrivals]
  set earliest [lindex $order 0]
  set latest [lindex $order end-1]
  set shared [clock_chain $latest]
  set kept 0
  foreach inst [lvt_only [clock_chain $earliest]] {
    if {$inst in $shared} continue
    set before [spread $arrivals]
    set hold_before [sta::worst_slack -min]
    swap [list $inst] RVT
    set after [tile_pin_arrivals]
    set hold [sta::worst_slack -min]
    set setup [sta::worst_slack -max]
    if {[spread $after] < $before - 0.05 && $setup >= $setup_floor && $hold >= min(0, $hold_before) - 0.05} {
      puts $file [format "tile clock pins: [$inst getName] to RVT, spread %.1f to %.1f ps, worst setup %.1f ps, hold %.1f ps" \
        $before [spread $after] $setup $hold]
      flush $file
      set arrivals $after
      set kept 1
      break
    }
    swap [list $inst] LVT
  }
  if {!$kept} {
    puts $file [format "tile clock pins: no swap narrows the spread of %.1f ps further" [spread $arrivals]]
    break
  }
}

# The register tree's regions were balanced at the slow corner on estimated wires, and once routed they come
# apart: at FF the west region next to the read-back entry registers clocked them 79 ps before the south
# region that captures them. Each region's tree is slowed level by level below its trunk, then stage by stage
# up its trunk, every buffer of a level together, so that the region's own skew stays as it was. The memories'
# own clock buffers stay as they are, since a later memory clock needs more hold on its inputs.
proc tree_levels {net} {
  set levels {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set level {}
    set next {}
    foreach net $frontier {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst] && ![string match clock_memory_* [$inst getName]]} {
          lappend level $inst
          set output [[output_of $inst] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set frontier $next
  }
  return $levels
}

set regions {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_((north|west|south)_[0-9]+)_([0-9]+)$} [$inst getName] -> region - stage]} {
    dict set regions $region $stage $inst
  }
}
if {![dict size $regions]} {
  error "no trunk of the register tree"
}
dict for {region stages} $regions {
  set last [lindex [lsort -integer [dict keys $stages]] end]
  set groups [tree_levels [[output_of [dict get $stages $last]] getNet]]
  foreach stage [lsort -integer -decreasing [dict keys $stages]] {
    lappend groups [list [dict get $stages $stage]]
  }
  set level 0
  foreach group $groups {
    set group [lvt_only $group]
    if {[llength $group]} {
      try $group "region $region, level $level"
    }
    incr level
  }
}

# Then each short path in turn: its launching register and data cells from LVT to RVT. The paths are read
# before any change, since a change frees the timer's paths.
for {set round 1} {$round <= 3} {incr round} {
  set candidates {}
  foreach path [short_paths] {
    set insts {}
    foreach point [lrange [get_property $path points] 0 end-1] {
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {$inst ne "NULL" && [string match *_ASAP7_75t_L [[$inst getMaster] getName]] && $inst ni $insts} {
        lappend insts $inst
      }
    }
    if {[llength $insts]} {
      lappend candidates [get_full_name [get_property $path endpoint]] $insts
    }
  }
  set changed 0
  foreach {endpoint insts} $candidates {
    set left {}
    foreach inst $insts {
      if {[string match *_L [[$inst getMaster] getName]]} {
        lappend left $inst
      }
    }
    if {[llength $left]} {
      incr changed [try $left "path to $endpoint"]
    }
  }
  if {!$changed} break
}

report_slacks $file after
list_misses $file "hold misses left"
close $file
puts [exec cat $build/reports/eco.txt]
save_stage 6_eco
