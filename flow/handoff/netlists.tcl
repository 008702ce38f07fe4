# Physical-only cells go into the layout netlist alone.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[matches_any {CORE_SPACER CORE_WELLTAP ENDCAP*} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
set expected [dict create physical 0 logical 0]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr expected [expr {[[$inst getMaster] getName] in $physical ? "physical" : "logical"}]
}

write_verilog -remove_cells $physical $out/$block_name.v
write_verilog -include_pwr_gnd $out/${block_name}_lvs.v

# instances and supply ports as written
foreach {file kind} [list $out/$block_name.v logic $out/${block_name}_lvs.v layout] {
  set counts [dict create physical 0 logical 0]
  set ports {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^ (\S+) (\S+)\s+\(} $line -> cell]} {
      dict incr counts [expr {$cell in $physical ? "physical" : "logical"}]
    } elseif {[regexp {^ inout (VDD|VSS);} $line -> port]} {
      lappend ports $port
    }
  }
  close $handle
  set want [dict get $expected physical]
  if {$kind eq "logic"} {
    set want 0
  } elseif {[lsort $ports] ne {VDD VSS}} {
    error "$file declares supply ports {$ports}, not VDD and VSS"
  }
  if {[dict get $counts physical] != $want || [dict get $counts logical] != [dict get $expected logical]} {
    error "$file holds $counts instances, the database [dict get $expected logical] logical and $want physical"
  }
  puts [format "%-40s %7d cells, %7d physical" [file tail $file] [dict get $counts logical] [dict get $counts physical]]
}
