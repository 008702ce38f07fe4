source flow/library.tcl
set corner $::env(VIEW_CORNER)
read_db $build/final.odb
suppress_message STA 1212
foreach file [liberty_files $corner [db_flavours]] {
  read_liberty $file
}

# The views are timed without the input driver, which write_timing_model would count into every arc.
set ::input_driver ""
set ::clock_tree_built 1

# parasitics of the final stage, read again after the SDC for its port loads
read_spef $build/final.spef
read_constraints
read_spef $build/final.spef

# The clock pin gets the slew that the engine's tree delivers there (sign-off run of commit 21c433d: 41.5 ps
# at FF, 44 ps at TT; SS scaled from those), and the data pins a typical top-level slew.
set clock_slew [dict get {SS 50 TT 44 FF 42} $corner]
set_input_transition $clock_slew [get_ports clk]
set_input_transition 15 [all_inputs -no_clocks]

set name [string tolower $corner]
set raw $build/views/${block_name}_$name.raw.lib
write_timing_model -library_name ${block_name}_$name -cell_name $block_name $raw

# write_timing_model leaves the derates out of the setup and hold constraints and takes the clock
# insertion from one register for all, so its constraints were 20 to 45 ps optimistic against flat
# timing. Each constraint is taken again from the slack of the pin's own paths, with the derates on, the
# input delay counted from the clock pin's edge and no uncertainty, which the top adds itself.
set period [get_property [get_clocks clk] period]
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $data_inputs
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set constraints {}
foreach port $data_inputs {
  set values {}
  foreach side {max_rise max_fall min_rise min_fall} {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend values ""
    } elseif {[string match max* $side]} {
      lappend values [expr {$period - $slack}]
    } else {
      lappend values [expr {-$slack}]
    }
  }
  dict set constraints [get_full_name $port] $values
}

# The top derates each clock-to-output arc, so the arcs carry nominal delays, read with the derates off from
# the slack against an output delay of 0 at the tables' lightest load. Even so the earliest arrival lies about
# 6% before the latest on the same path, and one table holds only one value: each table is moved to the value
# that the top's derates turn into equal errors on both sides, and outputs whose error exceeds 5 ps are listed.
set derate_late 1.05
set derate_early 0.95
unset_timing_derate
set light 1.44
set_load $light [all_outputs]
# OpenSTA takes a port load set after the parasitics only once they are read again
read_spef $build/final.spef
set_output_delay 0 -clock clk [all_outputs]
set arrivals {}
set spread {}
foreach port [all_outputs] {
  set values {}
  foreach side {max_rise max_fall min_rise min_fall} {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend values ""
    } else {
      lappend values [expr {[string match max* $side] ? $period - $slack : $slack}]
    }
  }
  set table {}
  foreach late [lrange $values 0 1] early [lrange $values 2 3] transition {rise fall} {
    if {$late eq "" || $early eq ""} {
      lappend table ""
      continue
    }
    lappend table [expr {($derate_late * $late + $derate_early * $early) / 2}]
    set error [expr {$derate_late * $derate_early * ($late - $early) / 2}]
    if {$error > 5} {
      lappend spread [format "%s %s %.1f" [get_full_name $port] $transition $error]
    }
  }
  dict set arrivals [get_full_name $port] $table
}

# clock insertion to the registers, nominal
set insertion {}
foreach register [all_registers -edge_triggered -clock_pins] {
  foreach side {max_rise min_rise} {
    set value [get_property $register arrival_$side]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      dict lappend insertion $side $value
    }
  }
}
set insertion_max [tcl::mathfunc::max {*}[dict get $insertion max_rise]]
set insertion_min [tcl::mathfunc::min {*}[dict get $insertion min_rise]]

# one value of a group, after its keyword
proc set_values {text keyword value} {
  set pattern [string map [list KEY $keyword] {(KEY\(scalar\) \{\s*values\(")[^"]*(")}]
  regsub $pattern $text "\\1[format %.5f $value]\\2" text
  return $text
}

proc shift_table {text keyword value} {
  set pattern [string map [list KEY $keyword] {(KEY\(template_\d+\) \{[^\}]*?values\(")([^"]*)(")}]
  if {![regexp $pattern $text -> head numbers tail]} {
    error "no $keyword table"
  }
  set numbers [split [string map {" " ""} $numbers] ,]
  set offset [expr {$value - [lindex $numbers 0]}]
  set moved [join [lmap number $numbers { format %.5f [expr {$number + $offset}] }] ", "]
  regsub $pattern $text "\\1$moved\\3" text
  return $text
}

set handle [open $raw]
set library [read $handle]
close $handle
set index [regexp -inline {index_1\("([0-9.]+),} $library]
if {[lindex $index 1] != $light} {
  error "the first load of the arc tables is [lindex $index 1], not $light"
}

# each pin group in turn
set out {}
set patched 0
set position 0
set pin_pattern {\n    pin\("([^"]+)"\) \{}
set timing_pattern {timing\(\) \{.*?\n      \}}
while {[regexp -start $position -indices $pin_pattern $library whole pin_range]} {
  set start [lindex $whole 0]
  set end [string first "\n    [string index {\}} end]" $library $start]
  set pin [string range $library {*}$pin_range]
  set group [string range $library $start $end]
  append out [string range $library $position $start-1]
  set timings [regexp -all -inline $timing_pattern $group]
  foreach timing $timings {
    regexp {timing_type : ([a-z_]+);} $timing -> type
    set new $timing
    if {$type in {setup_rising hold_rising}} {
      if {![dict exists $constraints $pin]} {
        error "$pin has a $type constraint but is no data input"
      }
      lassign [dict get $constraints $pin] setup_rise setup_fall hold_rise hold_fall
      set rise [expr {$type eq "setup_rising" ? $setup_rise : $hold_rise}]
      set fall [expr {$type eq "setup_rising" ? $setup_fall : $hold_fall}]
      if {$rise eq "" || $fall eq ""} {
        error "$pin has a $type constraint, but no path of its own"
      }
      set new [set_values [set_values $new rise_constraint $rise] fall_constraint $fall]
    } elseif {$type eq "rising_edge"} {
      lassign [dict get $arrivals $pin] rise fall
      if {$rise eq "" || $fall eq ""} {
        error "$pin has a clock arc, but no arrival"
      }
      set new [shift_table [shift_table $new cell_rise $rise] cell_fall $fall]
    } elseif {$type eq "min_clock_tree_path"} {
      set new [set_values [set_values $new cell_rise $insertion_min] cell_fall $insertion_min]
    } elseif {$type eq "max_clock_tree_path"} {
      set new [set_values [set_values $new cell_rise $insertion_max] cell_fall $insertion_max]
    } else {
      error "$pin: no rule for a $type arc"
    }
    if {$new ne $timing} {
      incr patched
    }
    set group [string map [list $timing $new] $group]
  }
  append out $group
  set position [expr {$end + 1}]
}
append out [string range $library $position end]
set handle [open $build/views/${block_name}_$name.lib w]
puts -nonewline $handle $out
close $handle

set file [open $build/reports/views_$name.txt w]
puts $file [format "%d arcs and constraints of write_timing_model replaced" $patched]
puts $file [format "clock insertion %.1f to %.1f ps, nominal, clock pin slew %s ps" $insertion_min $insertion_max $clock_slew]
puts $file "outputs whose table is more than 5 ps off the earliest or latest arrival (ps):"
puts $file [join $spread \n]
close $file
puts [exec head -n 3 $build/reports/views_$name.txt]
puts "[llength $spread] output transitions more than 5 ps off"
