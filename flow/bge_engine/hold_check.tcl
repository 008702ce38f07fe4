source flow/library.tcl
read_db $build/6_hold.odb
set block [ord::get_db_block]

# The router's own check over the whole engine, in a session of its own so that it reads the clock nets'
# rules as saved rather than as they stood for the route.
set_routing_layers -signal $route(layers) -clock $cts(route_layers)
drt::check_drc -output_file $build/reports/hold_check.rpt

# nets with a rule, and nets routed again
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rule_nets [$net getName] [[$net getNonDefaultRule] getName]
  }
}
set routed {}
if {[file exists $build/reports/hold_nets.txt]} {
  set handle [open $build/reports/hold_nets.txt]
  foreach name [split [string trim [read $handle]] \n] {
    dict set routed $name 1
  }
  close $handle
}

# spacing markers with a rule net among their shapes, those beside a net routed again listed in full
set handle [open $build/reports/hold_check.rpt]
set text [read $handle]
close $handle
set markers 0
set spacing {}
set new {}
foreach entry [lrange [split [regsub -all {violation type:} $text \x01] \x01] 1 end] {
  incr markers
  set type [string trim [lindex [split $entry \n] 0]]
  if {![regexp -nocase {spac|eol} $type]} continue
  set nets [lmap {- name} [regexp -all -inline {net:(\S+)} $entry] { set name }]
  set rule [lmap name $nets { expr {[dict exists $rule_nets $name] ? $name : [continue]} }]
  if {![llength $rule]} continue
  regexp {bbox = (.*)$} [string trim $entry] -> where
  set line "  $type, [join $nets {, }], $where"
  lappend spacing $line
  foreach name $nets {
    if {[dict exists $routed $name]} {
      lappend new $line
      break
    }
  }
}

set file [open $build/reports/hold.txt a]
puts $file "router's check with the rules back on: $markers markers, [llength $spacing] spacing violations against\
  non-default-rule nets, [llength $new] of them beside a net routed again"
foreach line $new {
  puts $file $line
}
set others [lmap line $spacing { expr {$line in $new ? [continue] : $line} }]
if {[llength $others]} {
  puts $file "spacing violations against rule nets beside nets not routed again (at most 20 listed):"
  foreach line [lrange $others 0 19] {
    puts $file $line
  }
}
close $file
puts [exec cat $build/reports/hold.txt]
