source flow/library.tcl
source flow/stages.tcl
source flow/bge_engine/routed.tcl
open_routed 6_eco
set_routing_layers -signal $route(layers) -clock $cts(route_layers)
set_dont_use $place(dont_use)
set block [ord::get_db_block]

# Hold buffers on the routed engine, for what the threshold-voltage repair leaves: paths that need delay in
# their data path. The threshold-voltage repair changed no wire, so the parasitics that it read still hold.
# The margin is what flat timing across the tiles keeps. In the release run of commit 3af1c22 this stage
# left FF hold at +6.0 ps and flat timing read +0.2 ps, all of it on one tile output whose view was 5.8 ps
# optimistic; the views fitted to the tile's early derate read that path within 0.1 ps of flat timing.
set hold(margin) 6
# detailed routes of the touched nets; each further one takes the nets of pins without an access point
set hold(route_attempts) 3

# Slew: a net whose transition comes within slew(margin) of the library's limit (320 ps, the cells'
# default_max_transition, which sign-off reads as the limit) at any corner gets a stronger driver here, where
# the resized cells are placed and routed again with the hold buffers. In the release run of commit 77657a2
# sign-off's extraction read two loads of one scan flop's output 3.5 ps over the limit at SS, where this
# stage's timing read them just over it.
set slew(limit) 320
set slew(margin) 10
set slew(rounds) 4
# Where the driver's own pin is fast and its loads are slow, the wire is at fault and a stronger driver does
# not help: a buffer halfway to the slow loads takes them over. So it does where no stronger master exists,
# as for the adders' XOR2x2 outputs, whose wires of up to 90 um read 444 ps in the run of commit f4a9dc7.
set slew(buffer) BUFx4f_ASAP7_75t_L
set slew(splits) 0

# Clock pins: the tree can leave a register on a trunk net far from its driver, where its clock pin reads
# over sign-off's 60 ps at TT (121.7 ps on bank.reader.entry_data[0][160], 66 um from its driver, in the run
# of commit 25a7552). Such a register moves to the nearest leaf buffer that the same net drives, which also
# gives it the latency of its neighbours. The pins are read at SS, where that pin read 125.6 ps and the
# tree's leaf pins up to 60.5 ps.
set clock_slew(target) 65

# Setup: paths under the margin after the slew repair are repaired by sizing and buffering before the hold
# buffers go in. In the run of commit f4a9dc7 the routed engine read -10.0 ps at SS on a bank-update adder
# path, 131 ps of it in the wire behind one of those XOR gates.
set setup(margin) 5

proc finish {file} {
  close $file
  puts [exec cat $::build/reports/hold.txt]
  save_stage 6_hold
}

# pins whose transition is over the target at any corner, with their worst transition
proc slew_pins {target} {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach {- pin limit slew} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
    if {abs($limit - $target) > 0.05} {
      error "slew limit $limit at $pin, not $target"
    }
    if {![dict exists $pins $pin] || [dict get $pins $pin] < $slew} {
      dict set pins $pin $slew
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count && ![dict size $pins]} {
    error "$count pins over a slew of $target ps, none read from the report"
  }
  return $pins
}

# A stronger master of the same footprint and function: the LVT twin of an RVT cell, else the next drive
# strength of its family in the same threshold voltage that placement may use, with the same pins.
proc stronger {inst} {
  global place
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match *_ASAP7_75t_R $name]} {
    return [[ord::get_db] findMaster [regsub {_R$} $name _L]]
  }
  if {![regexp {^(.+?)x([0-9]+(?:p[0-9]+)?)([A-Za-z]*)(_ASAP7_75t_[A-Z]+)$} $name -> family drive suffix tail]} {
    return NULL
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best NULL
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set other [$candidate getName]
      if {![regexp {^(.+?)x([0-9]+(?:p[0-9]+)?)([A-Za-z]*)(_ASAP7_75t_[A-Z]+)$} $other -> f d - t]
          || $f ne $family || $t ne $tail || [matches_any $place(dont_use) $other]
          || [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set d [string map {p .} $d]
      if {$d > [string map {p .} $drive] && ($best eq "NULL" || $d < $best_drive)} {
        set best $candidate
        set best_drive $d
      }
    }
  }
  return $best
}

# a buffer driving the slow loads, halfway between the driver and their centre, or beside a weak driver
proc split_net {driver loads weak} {
  global slew block
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach pin $loads {
    lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set share [expr {$weak ? 0.0 : 0.5}]
  set x [expr {($driver_x + $share * ($sum_x / double([llength $loads]) - $driver_x)) / $dbu}]
  set y [expr {($driver_y + $share * ($sum_y / double([llength $loads]) - $driver_y)) / $dbu}]
  # insert_buffer crashes while making a name of its own
  incr slew(splits)
  set buffer [insert_buffer -buffer_cell $slew(buffer) -net [get_nets -of_objects [get_pins [lindex $loads 0]]] \
    -load_pins [get_pins $loads] -location [list $x $y] -buffer_name slew_buffer_$slew(splits) \
    -net_name slew_net_$slew(splits)]
  return [format "%s at %.1f %.1f" [get_full_name $buffer] $x $y]
}

# flops' clock pins over the target at the slowest corner
proc clock_slew_pins {} {
  global clock_slew
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {$slew > $clock_slew(target) && [matches_any {DFF* SDF*} [$master getName]]} {
      dict set pins [get_full_name $pin] $slew
    }
  }
  return $pins
}

proc repair_clock_pins {file} {
  global block clock_slew
  set moved {}
  dict for {pin value} [clock_slew_pins] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set best NULL
    foreach load [$net getITerms] {
      set child [$load getInst]
      if {[$load isOutputSignal] || ![string match BUF* [[$child getMaster] getName]]} continue
      set leaf [[output_of $child] getNet]
      if {$leaf eq "NULL" || [llength [$leaf getITerms]] < 2} continue
      lassign [$child getLocation] child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      puts $file [format "clock pin %s %.1f ps: no leaf buffer on %s, left" $pin $value [$net getName]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend moved $net $best
    puts $file [format "clock pin %s %.1f ps: from %s to %s, %.1f um from its driver" $pin $value \
      [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  puts $file "[dict size [clock_slew_pins]] clock pins over $clock_slew(target) ps left"
  flush $file
  return $moved
}

proc repair_slew {file} {
  global slew block
  set target [expr {$slew(limit) - $slew(margin)}]
  for {set round 1} {$round <= $slew(rounds)} {incr round} {
    set pins [slew_pins $target]
    if {![dict size $pins]} break
    set drivers {}
    dict for {pin value} $pins {
      if {[string first / $pin] < 0} {
        puts $file [format "slew %.1f ps at port %s: left" $value $pin]
        continue
      }
      set driver [net_driver [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
      if {$driver eq ""} {
        puts $file [format "slew %.1f ps at %s: net driven by a port, left" $value $pin]
        continue
      }
      dict lappend drivers $driver $pin
    }
    set changed 0
    dict for {driver slow} $drivers {
      set inst [$driver getInst]
      set old [[$inst getMaster] getName]
      set loads [lmap pin $slow {expr {[sta::sta_to_db_pin [get_pins $pin]] ne $driver ? $pin : [continue]}}]
      set at [join [lmap pin $slow {format "%s %.1f ps" $pin [dict get $pins $pin]}] {, }]
      set master NULL
      set weak [expr {[llength $loads] < [llength $slow]}]
      if {$weak || ![llength $loads]} {
        set master [stronger $inst]
      }
      if {$master ne "NULL"} {
        $inst swapMaster $master
        puts $file "slew round $round: [$inst getName] $old to [$master getName], at $at"
      } elseif {[llength $loads]} {
        set location [split_net $driver $loads $weak]
        puts $file "slew round $round: [$inst getName] ($old) net split by $location, at $at"
      } else {
        puts $file "slew round $round: [$inst getName] ($old) has no stronger master, at $at"
        continue
      }
      incr changed
    }
    flush $file
    if {!$changed} break
  }
  set left [slew_pins $target]
  puts $file [format "%d pins over %.0f ps of slew left, %d over the limit; worst setup %.1f ps" \
    [dict size $left] $target [llength [dict keys [slew_pins $slew(limit)]]] [sta::worst_slack -max]]
  flush $file
}

set file [open $build/reports/hold.txt w]
file delete $build/reports/hold_nets.txt
report_slacks $file before
set slew_before [slew_pins [expr {$slew(limit) - $slew(margin)}]]
set_max_transition $slew(limit) [current_design]
if {[sta::worst_slack -min] >= $hold(margin) && [sta::worst_slack -max] >= $setup(margin) && ![dict size $slew_before]
    && ![dict size [clock_slew_pins]]} {
  puts $file "no change"
  finish $file
  return
}
list_misses $file "hold misses"

# Hold repair inserts buffers and delay cells only; setup stays met at every corner. Before it, nets near the
# slew limit get a stronger driver or a buffer, and setup is repaired.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set clock_nets [repair_clock_pins $file]
repair_slew $file
set_max_transition $slew(limit) [current_design]
if {[sta::worst_slack -max] < $setup(margin)} {
  repair_timing -setup -setup_margin $setup(margin) -skip_gate_cloning -skip_pin_swap
  report_slacks $file "setup repaired"
}
repair_hold $hold(margin) -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_vt_swap -skip_crit_vt_swap

# Legalisation moves only the cells that repair added or resized: the others are locked around it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net at a new, resized or moved cell loses its wires and gets new guides
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set touched {}
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name]} {
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
destroy_wires [dict values $touched]
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold.rpt
global_connect
puts $file [format "%d cells added, %d resized or moved, %d nets routed again" $added $changed [dict size $touched]]
report_slacks $file "repaired, new nets unextracted"
flush $file

# The router holds a wire of a net with a non-default rule to that rule's spacing even where the wire was
# routed before and meets the LEF's: on a trial on the routed tile, every marker of such a route was a
# clock net's pin stub beside a supply rail on M1 or M2, and passes did not clear them. The nets that are
# not routed again lose their rule for the route only, and the check that follows it looks for new wires
# closer to them than the rule allows.
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]]} {
    dict set rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts $file "[dict size $rules] nets not routed again lose their non-default rule for the route"

# The router can stop on a pin without an access point (DRT-1231) on a net that it was not asked to route,
# next to a new cell. That net loses its wires as well, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {
    detailed_route -output_drc $build/reports/hold_drc.rpt -drc_report_iter_step 1 \
      -droute_end_iter $route(passes) -verbose 1
  } message]} break
  if {$attempt >= $hold(route_attempts) || ![regexp {No access point for (\S+)/(\S+)} $message -> inst_name pin_name]} {
    error "detailed route of the hold repair: $message"
  }
  set inst [$block findInst $inst_name]
  set net [[$inst findITerm $pin_name] getNet]
  puts $file "route $attempt: no access point for $inst_name/$pin_name, net [$net getName] routed again"
  dict set touched [$net getName] $net
  flush $file
  global_route -start_incremental
  destroy_wires [list $net]
  global_route -end_incremental
}
puts $file "detailed routing violations left: [drc_markers $build/reports/hold_drc.rpt]"

dict for {net rule} $rules {
  $net setNonDefaultRule $rule
}
puts $file "[dict size $rules] nets get their non-default rule back"

# nets routed again, for the check
set handle [open $build/reports/hold_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
finish $file
