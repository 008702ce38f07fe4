source flow/library.tcl
source flow/bge_engine/views.tcl
set corner $::env(VIEW_CORNER)
set name [string tolower $corner]
set out $::env(HANDOFF)/engine
set work $::env(HANDOFF)/logs/model_$name
file mkdir $work
read_db $build/final.odb
suppress_message STA 1212
if {![file exists [tile_view _$name.lib]]} {
  error "[tile_view _$name.lib] is missing"
}
foreach file [concat [liberty_files $corner [db_flavours]] [macro_libraries $corner]] {
  read_liberty $file
}

# As for the tile's views: no input driver, which write_timing_model would count into every arc.
set ::input_driver ""
set ::clock_tree_built 1
read_spef $out/${block_name}_$name.spef
read_constraints
read_spef $out/${block_name}_$name.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Each slack is the worst path's from an input or to an output. A port's slack property can pair its
# arrival with the required time of another path under the same clock tag.
proc port_slacks {port} {
  set from [expr {[get_property $port direction] eq "input"}]
  lmap {side transition} {max rise max fall min rise min fall} {
    set slacks {}
    foreach end [find_timing_paths [expr {$from ? "-${transition}_from" : "-${transition}_to"}] $port \
        -path_delay $side -group_path_count 1] {
      lappend slacks [get_property $end slack]
    }
    expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "-"}
  }
}

# the larger or smaller of a value and the one held under the key
proc keep {name side key value} {
  upvar $name values
  if {![dict exists $values {*}$key] || ($side eq "max" ? $value > [dict get $values {*}$key] : $value < [dict get $values {*}$key])} {
    dict set values {*}$key $value
  }
}

set clocks [lmap domain [all_clocks] { get_name $domain }]
set data_inputs [all_inputs -no_clocks]

# flat slack of every port, and its constraints as a black box sees them
set flat {}
foreach port [concat $data_inputs [all_outputs]] {
  dict set flat [get_name $port] [list [get_property $port direction] [port_slacks $port]]
}

# A black box has no register to refer its budgets to, so each delay taken from the mean clock arrival
# is moved by the arrival at the reference register: late for max, early for min.
write_sdc -no_timestamp -digits 4 $work/flat.sdc
set handle [open $work/flat.sdc]
set lines [split [read $handle] \n]
close $handle
set sdc {}
set dropped 0
set derates {}
set loads {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$} \
        $line -> direction value options side rest reference ports]} {
    set arrival [get_property [get_pins $reference] arrival_${side}_rise]
    set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    lappend sdc [format "set_%s_delay %.4f %s -%s %s%s" $direction $value $options $side $rest $ports]
    continue
  }
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
    dict set loads $port $value
  }
  if {[regexp {^set_timing_derate (-cell_delay )?-(early|late) ([0-9.]+)$} $line -> - side value]} {
    dict set derates $side $value
  }
  if {[regexp {^current_design } $line]} {
    lappend sdc "set_units -time ps -capacitance fF"
    continue
  }
  if {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
    incr dropped
    continue
  }
  if {[regexp {get_(pins|cells|nets|lib_cells)} $line]} {
    error "$work/flat.sdc: no black-box form for: $line"
  }
  lappend sdc $line
}
if {[dict size $derates] != 2} {
  error "$work/flat.sdc holds no global cell derates"
}
set handle [open $work/black_box.sdc w]
puts $handle [join $sdc \n]
close $handle
puts "black-box constraints: [llength $sdc] lines, $dropped derates of cells inside the engine left out"

# wrapper of one engine, bus for bus
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
  set bit [get_name $port]
  set bus [regsub {\[\d+\]$} $bit ""]
  dict lappend buses $bus [bit_index $bit]
  dict set directions $bus [get_property $port direction]
  dict set widths $bus [expr {$bus ne $bit}]
}
set declarations {}
set connections {}
dict for {bus bits} $buses {
  set range ""
  if {[dict get $widths $bus]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $bus] $range$bus;"
  lappend connections ".$bus\($bus\)"
}
set handle [open $work/top.v w]
puts $handle "module ${block_name}_top ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $block_name engine ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

# Each input is constrained against every clock that captures it, with the derates on and without the
# uncertainty, which the top adds itself. A setup value is the data delay plus the library setup less the
# capture latency. A path under set_max_delay -ignore_clock_latency keeps the capture latency out, so that the
# top reaches the same slack under the same exception.
set notes {}
set constraints {}
set checked {}
foreach port $data_inputs {
  set pin [sta::get_port_pin $port]
  set starts {}
  foreach side {max min} {
    foreach transition {rise fall} {
      dict set starts $side $transition [get_property $pin arrival_${side}_$transition]
    }
  }
  foreach domain $clocks {
    foreach transition {rise fall} {
      # Path ends are freed by the next timing query, so their numbers are copied first.
      set found {}
      foreach end [find_timing_paths -${transition}_from $port -to [get_clocks $domain] -path_delay min_max \
          -group_path_count 1 -endpoint_path_count 1] {
        if {!([$end is_check] || [$end is_path_delay])} {
          error "[get_name $port]: no rule for a path that ends at [get_full_name [$end pin]]"
        }
        lappend found [list [$end min_max] [ps [$end data_arrival_time]] [ps [$end margin]] \
          [expr {[$end is_path_delay] ? 0 : [ps [$end target_clk_delay]]}]]
      }
      foreach item $found {
        lassign $item side arrival margin latency
        set delay [expr {$arrival - [dict get $starts $side $transition]}]
        if {$side eq "max"} {
          set value [expr {$delay + $margin - $latency}]
        } else {
          set value [expr {$latency + $margin - $delay}]
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        keep constraints max [list [list [get_name $port] $domain $check $transition]] $value
        dict set checked [get_name $port] $check 1
      }
    }
  }
  foreach check {setup hold} {
    if {![dict exists $checked [get_name $port] $check]} {
      lappend notes [list [get_name $port] $check "no $check path to a register under the constraints"]
    }
  }
}

set combinational [find_timing_paths -from $data_inputs -to [all_outputs] -path_delay min_max -group_path_count 1]
if {[llength $combinational]} {
  error "a path from an input reaches [get_full_name [[lindex $combinational 0] pin]], and a view has no rule for it"
}

# The top derates each clock-to-output arc, so the late view's tables are moved to the latest arrival over
# the late derate, and the early view's to the earliest over the early derate, at the load of the port's budget.
set derate_late [dict get $derates late]
set derate_early [dict get $derates early]
set arrivals {}
foreach domain $clocks {
  foreach transition {rise fall} {
    foreach side {max min} {
      set found {}
      foreach end [find_timing_paths -from [get_clocks $domain] -${transition}_to [all_outputs] -path_delay $side \
          -group_path_count 10000 -endpoint_path_count 1] {
        lappend found [list [get_full_name [$end pin]] [ps [$end data_arrival_time]]]
      }
      foreach item $found {
        lassign $item port_name value
        keep arrivals $side [list [list $port_name $domain $transition $side]] $value
      }
    }
  }
}
set tables {late {} early {}}
foreach port [all_outputs] {
  set port_name [get_name $port]
  set timed_port 0
  foreach domain $clocks {
    foreach transition {rise fall} {
      if {![dict exists $arrivals [list $port_name $domain $transition max]]} continue
      set late [expr {[dict get $arrivals [list $port_name $domain $transition max]] / $derate_late}]
      if {[dict exists $arrivals [list $port_name $domain $transition min]]} {
        set early [expr {[dict get $arrivals [list $port_name $domain $transition min]] / $derate_early}]
      } else {
        set early $late
        lappend notes [list $port_name hold "no hold path from $domain, $transition arc of the early view set from the latest arrival"]
      }
      dict set tables late [list $port_name $domain $transition] $late
      dict set tables early [list $port_name $domain $transition] $early
      set timed_port 1
    }
  }
  if {!$timed_port} {
    lappend notes [list $port_name setup "no path from any clock"]
  }
}

write_timing_model -library_name ${block_name}_$name -cell_name $block_name $work/${block_name}_$name.raw.lib

# clock insertion to the registers, nominal, with the tiles' own insertion behind their clock pins
proc tile_insertion {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {\n    pin\("clk"\) \{(.*?)\n    \}} $text -> group]} {
    error "$file has no clk pin"
  }
  set values {}
  foreach timing [regexp -all -inline {\n      timing\(\) \{.*?\n      \}} $group] {
    if {![regexp {timing_type : (min|max)_clock_tree_path;} $timing -> type]} continue
    foreach transition {rise fall} {
      if {[regexp "cell_$transition\\(scalar\\) \\\{\\s*values\\(\"(\[-0-9.\]+)\"" $timing -> value]} {
        dict set values ${type}_$transition $value
      }
    }
  }
  if {[dict size $values] != 4} {
    error "$file lacks clock insertion of its clk pin"
  }
  return $values
}
set tile_insertion [tile_insertion [tile_view _$name.lib]]
unset_timing_derate
set insertion {}
foreach domain $clocks {
  foreach pin [all_registers -clock $domain -clock_pins] {
    set inside [expr {[get_property [$pin instance] ref_name] eq $tile(name)}]
    foreach side {min max} {
      foreach transition {rise fall} {
        set value [get_property $pin arrival_${side}_$transition]
        if {![finite $value]} continue
        if {$inside} {
          set value [expr {$value + [dict get $tile_insertion ${side}_$transition]}]
        }
        keep insertion $side [list [list $domain $side $transition]] $value
      }
    }
  }
}

# one value of a group, after its keyword
proc set_values {text keyword value} {
  set pattern [string map [list KEY $keyword] {(KEY\(scalar\) \{\s*values\(")[^"]*(")}]
  if {![regsub $pattern $text "\\1[format %.5f $value]\\2" text]} {
    error "no $keyword value"
  }
  return $text
}

# a table moved so that it reads value at the load
proc shift_table {text keyword value load} {
  set pattern [string map [list KEY $keyword] {(KEY\(template_\d+\) \{\s*index_1\(")([^"]*)("\);\s*values\(")([^"]*)(")}]
  if {![regexp $pattern $text -> - indices - numbers -]} {
    error "no $keyword table"
  }
  set indices [split [string map {" " ""} $indices] ,]
  set numbers [split [string map {" " ""} $numbers] ,]
  set last [expr {[llength $indices] - 1}]
  set lower 0
  while {$lower < $last - 1 && $load > [lindex $indices $lower+1]} {
    incr lower
  }
  lassign [lrange $indices $lower $lower+1] x0 x1
  lassign [lrange $numbers $lower $lower+1] y0 y1
  set offset [expr {$value - ($y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0))}]
  set moved [join [lmap number $numbers { format %.5f [expr {$number + $offset}] }] ", "]
  regsub $pattern $text "\\1\\2\\3$moved\\5" text
  return $text
}

proc constraint_group {domain type values} {
  set text "\n      timing() \{\n        related_pin : \"$domain\";\n        timing_type : $type;"
  foreach transition {rise fall} {
    if {[dict exists $values $transition]} {
      append text "\n        ${transition}_constraint(scalar) {\n          values(\"[format %.5f [dict get $values $transition]]\");\n        }"
    }
  }
  append text "\n      \}"
}

set handle [open $work/${block_name}_$name.raw.lib]
set raw [read $handle]
close $handle

# an early and a late view, each with the constraints of both checks
foreach kind {early late} {
  set library [regsub {library \(\S+\)} $raw "library (${block_name}_${name}_$kind)"]

  # each pin group in turn, bus bits included
  set result {}
  set position 0
  set patched 0
  set timed {}
  set replaced {}
  set pin_pattern {\n    pin\("([^"]+)"\) \{}
  set timing_pattern {\n      timing\(\) \{.*?\n      \}}
  while {[regexp -start $position -indices $pin_pattern $library whole pin_range]} {
    set start [lindex $whole 0]
    set end [string first "\n    \}" $library [lindex $whole 1]]
    set pin [string range $library {*}$pin_range]
    set group [string range $library $start [expr {$end - 1}]]
    append result [string range $library $position [expr {$start - 1}]]
    foreach timing [regexp -all -inline $timing_pattern $group] {
      set related ""
      regexp {timing_type : ([a-z_]+);} $timing -> type
      regexp {related_pin : "([^"]+)";} $timing -> related
      if {$type in {setup_rising hold_rising}} {
        set group [string map [list $timing ""] $group]
        dict set replaced [list $pin $type $related] 1
        continue
      }
      if {$type eq "rising_edge"} {
        if {![dict exists $tables $kind [list $pin $related rise]] || ![dict exists $tables $kind [list $pin $related fall]]} {
          error "$pin has a clock arc from $related, but no path of its own from it"
        }
        # The top adds the pin's own capacitance to the port's load, and the table is read at the sum.
        if {![regexp {\n      capacitance : ([0-9.]+);} $group -> load]} {
          error "$pin has no capacitance"
        }
        set load [expr {$load + ([dict exists $loads $pin] ? [dict get $loads $pin] : 0)}]
        set new [shift_table $timing cell_rise [dict get $tables $kind [list $pin $related rise]] $load]
        set new [shift_table $new cell_fall [dict get $tables $kind [list $pin $related fall]] $load]
        dict set timed $pin $related 1
      } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
        set side [string range $type 0 2]
        set new $timing
        foreach transition {rise fall} {
          set new [set_values $new cell_$transition [dict get $insertion [list $pin $side $transition]]]
        }
      } else {
        error "$pin: no rule for a $type arc"
      }
      set group [string map [list $timing $new] $group]
      incr patched
    }
    foreach domain $clocks {
      foreach {check type} {setup setup_rising hold hold_rising} {
        set values {}
        foreach transition {rise fall} {
          if {[dict exists $constraints [list $pin $domain $check $transition]]} {
            dict set values $transition [dict get $constraints [list $pin $domain $check $transition]]
          }
        }
        if {[dict size $values]} {
          append group [constraint_group $domain $type $values]
          dict unset replaced [list $pin $type $domain]
          dict set timed $pin $domain 1
          incr patched
        }
      }
    }
    append result $group
    set position $end
  }
  append result [string range $library $position end]

  dict for {key -} [expr {$kind eq "late" ? $replaced : {}}] {
    lassign $key pin type domain
    lappend notes [list $pin [string map {_rising ""} $type] "write_timing_model's constraint against $domain left out, the constraints time no such path"]
  }

  # every arc found on the layout must have reached the view
  foreach key [concat [dict keys $constraints] [dict keys [dict get $tables $kind]]] {
    lassign $key pin domain
    if {![dict exists $timed $pin $domain]} {
      error "$pin is timed against $domain, but the view has no pin group or arc for it"
    }
  }

  set file $out/${block_name}_${name}_$kind.lib
  set handle [open $file.part w]
  puts -nonewline $handle $result
  close $handle
  file rename -force $file.part $file
}

# flat slacks and the untimed sides, for the comparison
set handle [open $work/flat.txt w]
dict for {port values} $flat {
  puts $handle [list $port {*}$values]
}
close $handle
set handle [open $work/notes.txt w]
foreach note $notes {
  puts $handle [format "%-18s %-6s %s" {*}$note]
}
foreach domain $clocks {
  puts $handle [format "%-18s %-6s %.1f to %.1f ps, nominal" $domain insertion \
    [dict get $insertion [list $domain min rise]] [dict get $insertion [list $domain max rise]]]
}
close $handle
puts "$patched arcs and constraints written, [llength $notes] untimed sides of ports"
