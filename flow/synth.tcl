yosys -import
source flow/library.tcl
file mkdir $build/reports

set top $design(name)
set libraries [liberty_files]
set flop_library [lsearch -inline $libraries *_SEQ_[lindex $kit(vt) 0]_*]

set liberty_args {}
foreach file $libraries {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $synth(dont_use) {
  lappend dont_use_args -dont_use $pattern
}

# cells and rtl
foreach file $libraries {
  read_liberty -lib $file
}
read_slang -D SYNTHESIS --top $top --compat=vcs --ignore-assertions {*}[rtl_include_args] {*}[rtl_files]
hierarchy -check -top $top

# generic synthesis, no adder map and no abc yet
synth -flatten -top $top -noabc

# Registers are named after their wires here, before mapping, so that equivalence checks can pair them.
splitnets
yosys rename -wire t:*DFF*

# flops
dfflibmap -liberty $flop_library {*}$dont_use_args
opt

# logic for the clock period
# One round of delay-oriented restructuring before mapping took the multipliers and adders from
# about 1240 ps to 760 ps in abc's own estimate, for a quarter more area.
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth(abc_driver)"
puts $file "set_load $synth(abc_load)"
close $file
set script $build/abc.script
set file [open $script w]
puts $file [join {strash {&get -n} &st &syn2 {&if -g -K 6} &synch2 {&nf {D}} &put buffer {upsize {D}} {dnsize {D}} {stime -p}} "\n"]
close $file
abc -script $script -D $synth(delay) {*}$liberty_args {*}$dont_use_args -constr $constraints

# netlist
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_[vt_tag [lindex $kit(vt) 0]] H \
  -locell TIELOx1_ASAP7_75t_[vt_tag [lindex $kit(vt) 0]] L
insbuf -buf BUFx2_ASAP7_75t_[vt_tag [lindex $kit(vt) 0]] A Y
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.part
file rename -force $build/synth.v.part $build/synth.v

# report
tee -q -o $build/reports/synth_stat.json stat -json {*}$liberty_args
tee -q -o $build/reports/synth_stat.txt stat {*}$liberty_args

package require json
set file [open $build/reports/synth_stat.json]
set module [dict get [json::json2dict [read $file]] modules \\$top]
close $file

set total 0
set buffers 0
set flops 0
array set flavour {L 0 R 0 SL 0}
dict for {cell count} [dict get $module num_cells_by_type] {
  incr total $count
  if {[string match BUF* $cell]} {
    incr buffers $count
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    incr flops $count
    if {[regsub {_ASAP7_75t_\w+$} $cell ""] ni $synth(flops)} {
      error "$cell has no scan twin"
    }
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> tag]} {
    incr flavour($tag) $count
  }
}

set file [open $build/reports/synth.txt w]
puts $file [format "%-28s %s" "cells" $total]
puts $file [format "%-28s %s" "cells without buffers" [expr {$total - $buffers}]]
puts $file [format "%-28s %s" "flops" $flops]
puts $file [format "%-28s %.1f" "cell area (um2)" [dict get $module area]]
foreach {tag name} {L LVT R RVT SL SLVT} {
  puts $file [format "%-28s %.1f%%" "$name share" [expr {100.0 * $flavour($tag) / $total}]]
}
close $file
puts [exec cat $build/reports/synth.txt]
