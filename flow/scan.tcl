source flow/library.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set enable [$block findBTerm $scan(enable)]
set enable_net [$enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan(enable)]
  $enable connect $enable_net
}

# scan_replace crashes on this kit, so each flop is rebuilt here under its own name.
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> cell flavour]} continue
  if {![dict exists $scan(swap) $cell]} continue
  set twin [$db findMaster [dict get $scan(swap) $cell]$flavour]
  set name [$inst getName]
  $inst rename $name.plain
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  dict incr swapped [$twin getName]
}
global_connect

# A flop or latch left without a scan twin would be missing from the chains.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

set file [open $build/reports/scan.txt w]
dict for {cell count} $swapped {
  puts $file [format "%-28s %d" $cell $count]
}
close $file
puts [exec cat $build/reports/scan.txt]

save_stage 3_scan
