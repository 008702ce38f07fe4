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

# A port's slack property can take the clock reconvergence credit of a register's own loop, which no path
# from the port shares, so the slacks are read with that removal off.
sta::set_crpr_enabled 0

# Weak top drivers on long nets reach a tile pin with up to 260 ps of slew, which slows the first cells
# inside by up to 50 ps, so each constraint is a table over the pin's transition.
set transitions {5 10 20 40 80 160 320}
set constraints {}
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  foreach port $data_inputs {
    set values [expr {[dict exists $constraints [get_full_name $port]] ? [dict get $constraints [get_full_name $port]] : {{} {} {} {}}}]
    set index 0
    foreach side {max_rise max_fall min_rise min_fall} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        set value ""
      } elseif {[string match max* $side]} {
        set value [expr {$period - $slack}]
      } else {
        set value [expr {-$slack}]
      }
      lset values $index [linsert [lindex $values $index] end $value]
      incr index
    }
    dict set constraints [get_full_name $port] $values
  }
}
set_input_transition 15 $data_inputs

# The top derates each clock-to-output arc, so the arcs carry nominal delays, read with the derates off from
# the slack against an output delay of 0 at the tables' lightest load. The earliest arrival lies 4 to 7%
# before the latest on the same path, more than the top's derates spread one value, so the engine's SDC gives
# the tile's cell an early derate of its own, below every arc's early-to-late ratio. Each table is then set
# where the late derate and that early derate leave equal errors, later than the latest arrival and earlier
# than the earliest, and outputs whose error exceeds 5 ps are listed.
set derate_late 1.05
set derate_early 0.95
set tile_early {}
foreach sdc {constraints/bge_engine_func.sdc constraints/bge_engine_shift.sdc} {
  set handle [open $sdc]
  set matches [regexp -all -inline -line {^\s*set_timing_derate -early -cell_delay ([0-9.]+) \$tile_cells$} [read $handle]]
  close $handle
  if {[llength $matches] != 2} {
    error "$sdc sets no single early derate on the tile's cell"
  }
  lappend tile_early [lindex $matches 1]
}
if {[llength [lsort -unique $tile_early]] != 1} {
  error "the engine's modes give the tile's cell different early derates: $tile_early"
}
set tile_early [lindex $tile_early 0]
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
    if {$derate_early * $early < $tile_early * $late} {
      error [format "%s %s: early-to-late ratio %.4f is below the tile's early derate %s" [get_full_name $port] \
        $transition [expr {$derate_early * $early / $late}] $tile_early]
    }
    set value [expr {($derate_late * $late + $derate_early * $early) / ($derate_late + $tile_early)}]
    lappend table $value
    set error [expr {$derate_late * ($value - $late)}]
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

# a constraint group's scalar made a table over the pin's transition
proc set_constraint {text keyword values} {
  set numbers [join [lmap value $values { format %.5f $value }] ", "]
  set pattern [string map [list KEY $keyword] {KEY\(scalar\) \{(\s*)values\("[^"]*"\)}]
  if {![regsub $pattern $text "$keyword\(constraint_transition\) \{\\1index_1\(\"[join $::transitions {, }]\"\);\\1values\(\"$numbers\"\)" text]} {
    error "no scalar $keyword"
  }
  return $text
}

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
set template "  lu_table_template(constraint_transition) \{\n    variable_1 : constrained_pin_transition;\n"
append template "    index_1(\"[join $transitions {, }]\");\n  \}\n"
set first [string first "  lu_table_template(" $library]
if {$first < 0} {
  error "the raw view has no table template"
}
set library "[string range $library 0 $first-1]$template[string range $library $first end]"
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
      if {"" in [concat $rise $fall]} {
        error "$pin has a $type constraint, but no path of its own"
      }
      set new [set_constraint [set_constraint $new rise_constraint $rise] fall_constraint $fall]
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
puts $file "early derate of the tile's cell at the top $tile_early"
puts $file "outputs whose table is more than 5 ps off the earliest and latest arrival (ps):"
puts $file [join $spread \n]
close $file
puts [exec head -n 3 $build/reports/views_$name.txt]
puts "[llength $spread] output transitions more than 5 ps off"
