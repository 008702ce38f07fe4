set check_root [file dirname [file dirname [file normalize [info script]]]]
cd $check_root

# options, given as --name value or --flag
set check_args {}
if {[info exists ::env(CHECK_ARGS)]} {
  set check_args $::env(CHECK_ARGS)
}

proc option {name default} {
  set index [lsearch -exact $::check_args --$name]
  if {$index < 0} {
    return $default
  }
  if {$index + 1 >= [llength $::check_args]} {
    fail "--$name needs a value"
  }
  lindex $::check_args $index+1
}

proc flag {name} {
  expr {[lsearch -exact $::check_args --$name] >= 0}
}

proc fail {reason} {
  puts "FAIL $::check_name: $reason"
  exit 1
}

proc finish {failures} {
  if {[flag estimate]} {
    puts "estimate only: the parasitics are not sign-off's extraction, so no verdict"
    if {[llength $failures]} {
      fail "[lindex $failures 0] (estimate)"
    }
    exit 2
  }
  if {[llength $failures]} {
    fail [join $failures "; "]
  }
  puts "PASS $::check_name"
  exit 0
}

proc require_files {args} {
  foreach file $args {
    if {![file exists $file] || [file size $file] == 0} {
      fail "$file is missing or empty"
    }
  }
}

# Run the body, and turn a Tcl error or a tool error into a failure line.
proc guarded {body} {
  if {[catch {uplevel 1 $body} message options]} {
    if {[dict get $options -code] == 1} {
      puts $::errorInfo
      fail "[lindex [split $message \n] 0]"
    }
    return -options $options $message
  }
}

proc kit_path {args} {
  file join $::env(FLOW_HOME) platforms asap7 {*}$args
}

# Kit Liberty for one corner, uncompressed into the checks' build folder. The clock gate's falling arc loses the
# condition that disables its default arc when ENA or SE is held at 1, or a gate held open in shift would pass no
# rising edge and leave its registers untimed.
proc kit_libraries {corner} {
  set folder build/checks/lib/$corner
  file mkdir $folder
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
      set copy $folder/$name
      if {![file exists $copy]} {
        set source [kit_path lib NLDM $name]
        if {[file exists $source.gz]} {
          set text [exec gzip -dc $source.gz]
        } elseif {[file exists $source]} {
          set channel [open $source]
          set text [read $channel]
          close $channel
        } else {
          fail "kit Liberty $source is missing"
        }
        if {$group eq "SEQ"} {
          regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        }
        # Checks run side by side, so each writes its own part file and the last rename wins.
        set channel [open $copy.[pid].part w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $copy.[pid].part $copy
      }
      lappend files $copy
    }
  }
  return $files
}

# The fakeram views are typical only. The engine's constraints derate them for every corner.
proc macro_libraries {} {
  set files {}
  foreach name {fakeram_256x64 fakeram_256x128} {
    lappend files [kit_path lib NLDM $name.lib]
  }
  return $files
}

proc read_libraries {files} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach file $files {
    require_files $file
    read_liberty $file
  }
}

# SPEF written from a flat layout may use | as its divider where names hold a slash.
proc read_parasitics {file {path ""}} {
  require_files $file
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  sta::set_path_divider /
}

# constraints as sign-off reads them, clocks propagated
proc read_mode {sdc} {
  require_files $sdc
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc tile_instances {} {
  get_cells -filter "ref_name == bge_tile" *
}

# final files of each level, or the estimate written from the latest database
proc level_files {level corner} {
  if {[flag estimate]} {
    set folder build/checks/estimate/$level
    return [list $folder/final.v $folder/estimate.spef]
  }
  list build/$level/final.v build/signoff/$level/parasitics/$corner.spef
}

proc capture {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

# Drivers without parasitics, leaving out those that drive nothing (the tree's dummy loads, unused ports).
proc require_annotated {} {
  set missing {}
  foreach line [split [capture { report_parasitic_annotation -report_unannotated }] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] driven nets have no parasitics, for example [lindex $missing 0]"
  }
}

# netlists and parasitics of both levels, a SPEF option naming CORNER for each corner
proc flat_files {corner} {
  lassign [level_files bge_tile $corner] tile_netlist tile_spef
  lassign [level_files bge_engine $corner] engine_netlist engine_spef
  list [option tile-netlist $tile_netlist] [string map [list CORNER $corner] [option tile-spef $tile_spef]] \
    [option engine-netlist $engine_netlist] [string map [list CORNER $corner] [option engine-spef $engine_spef]]
}

# the engine with every tile as its netlist, each level with its own parasitics
proc read_flat {corner} {
  lassign [flat_files $corner] tile_netlist tile_spef engine_netlist engine_spef
  require_files $tile_netlist $tile_spef $engine_netlist $engine_spef
  puts "flat: $engine_netlist with $tile_netlist, parasitics $engine_spef and $tile_spef"

  read_libraries [concat [kit_libraries $corner] [macro_libraries]]
  read_verilog $tile_netlist
  read_verilog $engine_netlist
  link_design bge_engine
  if {[llength [tile_instances]] == 0} {
    fail "$engine_netlist holds no bge_tile instance"
  }
  read_parasitics $engine_spef
  foreach tile [tile_instances] {
    read_parasitics $tile_spef [get_full_name $tile]
  }
  require_annotated
}

# Port budgets count from the mean clock arrival at the top's own registers. Sign-off leaves the macros
# (tiles and memories) out of that mean, so their registers are kept from the constraints while they are read.
proc read_flat_mode {sdc} {
  set macros [concat [tile_instances] [get_cells -quiet -filter "ref_name =~ fakeram_*" *]]
  set prefixes [lmap macro $macros { string cat [get_full_name $macro] / }]
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} [format {
    set found {}
    foreach object [all_registers_flat {*}$args] {
      set name [get_full_name $object]
      set inside 0
      foreach prefix {%s} {
        if {[string first $prefix $name] == 0} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend found $object
      }
    }
    return $found
  } $prefixes]
  set code [catch {read_mode $sdc} message]
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
  if {$code} {
    error $message
  }
}

# One sta process for each session, as sign-off keeps one corner and one mode to a session.
# Two run at a time on two threads each, unless --parallel says otherwise.
proc run_sessions {script sessions {timeout 3600}} {
  set folder build/checks/$::check_name
  file mkdir $folder
  set ::sessions_running 0
  set logs {}
  foreach session $sessions {
    lassign $session name arguments
    while {$::sessions_running >= [option parallel 2]} {
      vwait ::sessions_running
    }
    set log $folder/$name.log
    dict set logs $name $log
    set command [list env CHECK_ARGS=[concat $::check_args $arguments --session] timeout $timeout \
      sta -no_init -no_splash -threads 2 -exit $script 2>@1]
    set pipe [open |$command r]
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list session_output $pipe $name [open $log w]]
    incr ::sessions_running
    puts "session $name started, log $log"
  }
  while {$::sessions_running > 0} {
    vwait ::sessions_running
  }
  set texts {}
  dict for {name log} $logs {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {[info exists ::session_status($name)] && $::session_status($name) ne ""} {
      puts [join [lrange [split [string trim $text] \n] end-15 end] \n]
      fail "session $name stopped ($::session_status($name)); see $log"
    }
    dict set texts $name $text
  }
  return $texts
}

proc session_output {pipe name log} {
  puts -nonewline $log [read $pipe]
  if {![eof $pipe]} {
    return
  }
  close $log
  fconfigure $pipe -blocking 1
  set ::session_status($name) ""
  if {[catch {close $pipe} message]} {
    set ::session_status($name) [lindex [split $message \n] 0]
  }
  incr ::sessions_running -1
}
