# The next element of a scan chain from a net, through buffers and inverters: a flop's scan input, a
# macro's scan input or a scan output port. Exactly one must be found.
proc next_in_chain {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[string match scan_in* $pin] && [[$inst getMaster] isBlock]} {
        lappend found [list macro $iterm $parity]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[output_of $inst] getNet] $parity]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[output_of $inst] getNet] [expr {!$parity}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan chain ambiguous or broken after net [$net getName]: [llength $found] successors"
  }
  lindex $found 0
}

# chains from every scan input port, a macro's chain counted with its length and inversion from macro_chains,
# a dict of {master pin} to {output_pin flops inverted}
proc write_scan_chains {file macro_chains} {
  set block [ord::get_db_block]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set flops 0
    set inverted 0
    set through {}
    while 1 {
      lassign [next_in_chain $net] kind object parity
      set inverted [expr {$inverted ^ $parity}]
      if {$kind eq "port"} {
        break
      } elseif {$kind eq "flop"} {
        incr flops
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
      } else {
        set inst [$object getInst]
        set key [list [[$inst getMaster] getName] [[$object getMTerm] getName]]
        if {![dict exists $macro_chains $key]} {
          error "no chain known through $key"
        }
        lassign [dict get $macro_chains $key] output length flipped
        incr flops $length
        set inverted [expr {$inverted ^ $flipped}]
        lappend through [string map {\\ ""} [$inst getName]]
        set net [[$inst findITerm $output] getNet]
      }
      if {$net eq "NULL"} {
        error "scan chain from [$bterm getName] ends on an unconnected pin"
      }
    }
    if {[bit_index [$bterm getName]] != [bit_index [$object getName]]} {
      error "scan chain from [$bterm getName] leaves at [$object getName]"
    }
    lappend rows [list [bit_index [$bterm getName]] [$bterm getName] [$object getName] $flops \
      [expr {$inverted ? "yes" : "no"}] [expr {[llength $through] ? [join $through ,] : "-"}]]
  }
  set handle [open $file w]
  puts $handle [format "%-5s %-12s %-12s %6s %-8s %s" chain input output flops inverted through]
  foreach row [lsort -integer -index 0 $rows] {
    puts $handle [format "%-5d %-12s %-12s %6d %-8s %s" {*}$row]
  }
  close $handle
  puts "[llength $rows] scan chains, [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 3 }]] flops"
}
