create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so the memories take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# A tile's earliest output arrival lies 4 to 7% before its latest even without derates, more than one table
# value can hold under the pair above, so its views' clock-to-output tables are fitted to this early derate on
# its cell. A flat netlist has no such cell and leaves the derate out.
set tile_cells [get_lib_cells -quiet */bge_tile]
if {[llength $tile_cells]} {
  set_timing_derate -early -cell_delay 0.88 $tile_cells
}

if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # Shift is timed in its own mode. The flow sets scan_enable_free to keep shift paths in the repair.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The tiles want scan_en about 500 ps ahead of their clock, which only the shift period gives, so the flow
  # repairs the hold of scan_en here and leaves its setup to the shift mode.
  set_false_path -setup -from [get_ports scan_en]
}

# port loads and drivers
set_load 10 [all_outputs]
if {![info exists ::input_driver]} {
  set ::input_driver BUFx4_ASAP7_75t_L
}
if {$::input_driver ne ""} {
  set_driving_cell -lib_cell $::input_driver -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains, the last one through the ring registers
set ring_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend compute_scan_in "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}

# operand input
set_input_delay {*}$outside -max 500 [get_ports {op_valid op_data*}]
set_input_delay {*}$outside -min 0 [get_ports {op_valid op_data*}]
set_output_delay {*}$outside -max 500 [get_ports op_ready]
set_output_delay {*}$outside -min 0 [get_ports op_ready]

# data-gradient output
set_input_delay {*}$outside -max 560 [get_ports dg_ready]
set_input_delay {*}$outside -min 0 [get_ports dg_ready]
set_output_delay {*}$outside -max 560 [get_ports {dg_valid dg_data* dg_last dg_more}]
set_output_delay {*}$outside -min 0 [get_ports {dg_valid dg_data* dg_last dg_more}]

# weight-gradient read-back
set_input_delay {*}$outside -max 625 [get_ports wg_ready]
set_input_delay {*}$outside -min 0 [get_ports wg_ready]
set_output_delay {*}$outside -max 625 [get_ports {wg_valid wg_data* wg_last}]
set_output_delay {*}$outside -min 0 [get_ports {wg_valid wg_data* wg_last}]

# register ring
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# resets and scan, each on the clock of its registers
set_input_delay {*}$outside -max 500 [get_ports [list rst_n scan_en {*}$compute_scan_in]]
set_input_delay {*}$outside -min 0 [get_ports [list rst_n scan_en {*}$compute_scan_in]]
set_output_delay {*}$outside -max 500 [get_ports $compute_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $compute_scan_out]
set_input_delay {*}$ring_outside -max 500 [get_ports [list ring_rst_n scan_in\[$ring_chain\]]]
set_input_delay {*}$ring_outside -min 0 [get_ports [list ring_rst_n scan_in\[$ring_chain\]]]
set_output_delay {*}$ring_outside -max 500 [get_ports scan_out\[$ring_chain\]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out\[$ring_chain\]]

# crossings and asynchronous resets
# STATUS and CONTROL cross to ring_clk in handshakes whose data is held, so one compute period bounds the skew of their bits.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same handshakes cross back from ring_clk to clk.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# A crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The reset pins are asynchronous and each passes a two-flop synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous pin has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
