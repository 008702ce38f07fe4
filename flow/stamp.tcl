lassign $argv stamp stage
set files [lrange $argv 2 end]
source flow/library.tcl
if {$stage eq "synth"} {
  lappend files {*}[rtl_files]
}

set text "threads $::env(THREADS)\n"
foreach group [list design kit $stage] {
  if {[array exists $group]} {
    append text "$group [lsort -stride 2 -index 0 [array get $group]]\n"
  }
}
append text [exec sha256sum {*}$files]
set sum [lindex [exec sha256sum << $text] 0]

set old ""
if {[file exists $stamp]} {
  set file [open $stamp]
  set old [string trim [read $file]]
  close $file
}
if {$sum ne $old} {
  file mkdir [file dirname $stamp]
  set file [open $stamp w]
  puts $file $sum
  close $file
}
