source flow/library.tcl
set out $::env(HANDOFF)/rtl

# An ECO's RTL patches belong in the hand-off too, but nothing applies them to a copy yet, so they stop it.
set patches [glob -nocomplain eco/*.patch]
if {[llength $patches]} {
  error "[llength $patches] ECO patches in eco/, which the hand-off cannot apply yet"
}

file delete -force $out
file mkdir $out
foreach file [rtl_files] {
  if {[file exists $out/[file tail $file]]} {
    error "two sources named [file tail $file]"
  }
  exec cp $file $out/[file tail $file]
}
puts "[llength [rtl_files]] sources of $design(name)"
