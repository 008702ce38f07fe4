create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # Shift is timed in its own mode. The flow sets scan_enable_free to keep shift paths in the repair.
  set_case_analysis 0 [get_ports scan_en]
}

# port loads and drivers
set_load 10 [all_outputs]
if {![info exists ::input_driver]} {
  set ::input_driver BUFx4_ASAP7_75t_L
}
if {$::input_driver ne ""} {
  set_driving_cell -lib_cell $::input_driver -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at the registers. Outputs leave by 16% of the period and inputs may
# use 84%, because the partial-sum input feeds adder stage 1 directly.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# gradient lanes, west to east
set_input_delay {*}$outside -max 200 [get_ports grad_west_*]
set_input_delay {*}$outside -min -50 [get_ports grad_west_*]
set_output_delay {*}$outside -max 1050 [get_ports grad_east_*]
set_output_delay {*}$outside -min 0 [get_ports grad_east_*]

# activation, partial-sum and drain lanes, north to south
set_input_delay {*}$outside -max 200 [get_ports {act_north_* psum_north_* drain_north_*}]
set_input_delay {*}$outside -min -50 [get_ports {act_north_* psum_north_* drain_north_*}]
set_output_delay {*}$outside -max 1050 [get_ports {act_south_* psum_south_* drain_south_*}]
set_output_delay {*}$outside -min 0 [get_ports {act_south_* psum_south_* drain_south_*}]

# reset, tile row and scan from the engine
set_input_delay {*}$outside -max 200 [get_ports {rst_n tile_row[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -min -50 [get_ports {rst_n tile_row[*] scan_en scan_in[*]}]
set_output_delay {*}$outside -max 1050 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
