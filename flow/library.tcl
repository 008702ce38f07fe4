set block_name $::env(BLOCK)
set build build/$block_name
source flow/$block_name/setup.tcl

proc kit_path {args} {
  file join $::env(FLOW_HOME) platforms asap7 {*}$args
}

# sources
proc design_description {} {
  global design
  set json designs/$design(name).json
  if {![file exists $json]} {
    return {}
  }
  package require json
  set file [open $json]
  set description [json::json2dict [read $file]]
  close $file
  return $description
}

proc rtl_files {} {
  global design
  if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
    return $::env(RTL_FILES)
  }
  set description [design_description]
  if {![dict exists $description files]} {
    return $design(rtl)
  }
  return [dict get $description files]
}

proc rtl_include_args {} {
  set args {}
  set description [design_description]
  if {[dict exists $description inc]} {
    foreach folder [dict get $description inc] {
      lappend args -I $folder
    }
  }
  return $args
}

# kit views
proc vt_tag {vt} {
  string map {LVT L RVT R SLVT SL} $vt
}

proc cell_lef {vt} {
  kit_path lef asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}

proc lef_files {} {
  global kit
  set files [list [kit_path lef asap7_tech_1x_201209.lef]]
  foreach vt $kit(vt) {
    lappend files [cell_lef $vt]
  }
  return $files
}

# Repair can bring flavours beyond the synthesis ones into a database.
proc db_flavours {} {
  set libraries [lmap library [[ord::get_db] getLibs] { $library getName }]
  set flavours {}
  foreach vt {LVT RVT SLVT} {
    if {[file rootname [file tail [cell_lef $vt]]] in $libraries} {
      lappend flavours $vt
    }
  }
  return $flavours
}

# Liberty goes into the build folder uncompressed, one copy per corner and flavour.
proc liberty_files {{corner ""} {flavours ""}} {
  global kit build
  if {$corner eq ""} {
    set corner $kit(corner)
  }
  if {$flavours eq ""} {
    set flavours $kit(vt)
  }
  set files {}
  file mkdir $build/lib
  foreach vt $flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
      set copy $build/lib/$name
      if {![file exists $copy]} {
        set source [kit_path lib NLDM $name]
        if {[file exists $source.gz]} {
          exec gzip -dc $source.gz > $copy.part
        } else {
          file copy -force $source $copy.part
        }
        file rename -force $copy.part $copy
      }
      lappend files $copy
    }
  }
  return $files
}

# openroad sessions
proc read_kit {} {
  suppress_message STA 1212
  foreach file [lef_files] {
    read_lef $file
  }
  foreach file [liberty_files] {
    read_liberty $file
  }
}

# corners as a list of names and kit corners, {slow SS fast FF}, or the kit corner alone
proc open_stage {name {corners ""}} {
  global build
  read_db $build/$name.odb
  read_libraries $corners
}

proc read_libraries {{corners ""}} {
  suppress_message STA 1212
  if {$corners eq ""} {
    foreach file [liberty_files "" [db_flavours]] {
      read_liberty $file
    }
    return
  }
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach file [liberty_files $corner [db_flavours]] {
      read_liberty -corner $name $file
    }
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb.part
  file rename -force $build/$name.odb.part $build/$name.odb
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# The flow times shift paths with the functional clock, so that their hold is repaired.
proc read_constraints {} {
  global design
  set ::scan_enable_free 1
  tee -variable messages -quiet [list read_sdc $design(func_sdc)]
  puts $messages
  if {[regexp -line {^\[(WARNING|ERROR) .*$} $messages line]} {
    error "$design(func_sdc) is not clean: $line"
  }
}

proc require_constrained {} {
  tee -variable messages -quiet { check_setup -verbose }
  if {[string trim $messages] ne ""} {
    puts $messages
    error "check_setup reports unconstrained or unclocked paths"
  }
}

proc report_summary {file} {
  global build
  close [open $build/reports/$file w]
  foreach command {
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -digits 1}
    {report_design_area}
    {report_checks -path_delay max -fields {fanout cap slew} -digits 1}
  } {
    tee -file $build/reports/$file -append -quiet $command
  }
}

# pins
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  lsort -dictionary -unique $names
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# The bits of each bus that belong to one of count equal lanes, lane 0 holding the lowest bits.
proc lane_bits {patterns lane count} {
  set buses {}
  foreach name [port_bits $patterns] {
    dict lappend buses [regsub {\[\d+\]$} $name ""] $name
  }
  set names {}
  dict for {bus bits} $buses {
    set width [llength $bits]
    foreach name $bits {
      if {[bit_index $name] * $count / $width == $lane} {
        lappend names $name
      }
    }
  }
  return $names
}

proc die_size {} {
  set box [[ord::get_db_block] getDieArea]
  list [microns [$box xMax]] [microns [$box yMax]]
}

proc track_positions {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

proc put_pin {name edge layer_name position} {
  global floorplan
  lassign [die_size] width height
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set thickness [microns [$layer getWidth]]
  set depth $floorplan(pin_depth)
  switch $edge {
    west  { set location [list 0 $position]; set size [list $depth $thickness] }
    east  { set location [list $width $position]; set size [list $depth $thickness] }
    south { set location [list $position 0]; set size [list $thickness $depth] }
    north { set location [list $position $height]; set size [list $thickness $depth] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

# even spread, one track each
proc spread_pins {names edge layer_name from to} {
  set tracks [track_positions $layer_name]
  set step [expr {($to - $from) / [llength $names]}]
  set used {}
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set target [dbu $position]
    set best ""
    foreach track $tracks {
      if {$track in $used} continue
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    lappend used $best
    put_pin $name $edge $layer_name [microns $best]
    set position [expr {$position + $step}]
  }
}

# outputs opposite their inputs, paired by name
proc place_opposite {pairs} {
  set block [ord::get_db_block]
  foreach {output input} $pairs {
    foreach name [port_bits ${output}*] {
      set partner [$block findBTerm [string map [list $output $input] $name]]
      set pin [lindex [$partner getBPins] 0]
      set box [lindex [$pin getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch [pin_edge $partner] {
        west  { put_pin $name east $layer [microns $y] }
        east  { put_pin $name west $layer [microns $y] }
        north { put_pin $name south $layer [microns $x] }
        south { put_pin $name north $layer [microns $x] }
      }
    }
  }
}

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# nets through buffers
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net that an input port reaches behind its port buffers.
proc inner_net {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
    set net [[output_of [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

# cells by flavour, taps and fill left out
proc report_cells {file} {
  global build
  set shares [dict create LVT 0 RVT 0 SLVT 0]
  set total 0
  set area 0
  set hold_area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr total
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set area [expr {$area + $size}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $size}]
    }
    foreach {tag vt} {SL SLVT L LVT R RVT} {
      if {[string match *_ASAP7_75t_$tag [$master getName]]} {
        dict incr shares $vt
        break
      }
    }
  }
  set channel [open $build/reports/$file a]
  puts $channel [format "%-28s %d" "cells" $total]
  puts $channel [format "%-28s %.1f" "cell area (um2)" $area]
  dict for {vt count} $shares {
    puts $channel [format "%-28s %.1f%%" "$vt share" [expr {100.0 * $count / $total}]]
  }
  puts $channel [format "%-28s %.2f%%" "hold buffer area" [expr {100.0 * $hold_area / $area}]]
  close $channel
}

# latency and skew at the register clock pins, and the worst slew there and at the clock gates, each corner
proc report_clock {file} {
  global build
  set path $build/reports/$file
  close [open $path w]
  set pins [get_pins -of_objects [all_registers] -filter "is_clock == 1"]
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    lappend pins {*}[get_pins -of_objects $gates -filter "name == CLK"]
  }
  foreach scene [sta::scenes] {
    tee -file $path -append -quiet [list report_clock_latency -scenes $scene -digits 1]
    set worst 0
    foreach pin $pins {
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 1])}]
        }
      }
    }
    set channel [open $path a]
    puts $channel [format "%-28s %.1f ps at %s\n" "worst clock pin slew" $worst $scene]
    close $channel
  }
}
