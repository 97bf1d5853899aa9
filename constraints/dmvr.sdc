# DMVR constraints

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 943 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The window and template macros have a typical view only, so their cell delays carry 10% more
# than the rest at every corner.
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram7_128x64]

# Scan enable
if {$mode eq "shift"} {
  # Hold the scan flops in shift and open every clock gate, to time the chains alone.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Hold the scan flops on their functional data, to time the design as it runs.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command port
set_input_delay {*}$outside -max 470 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 470 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Reset
# rst_n has no budget of its own, so it takes that of the command port, which sits beside it.
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Reference port
set_input_delay {*}$outside -max 380 [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports ref_ready]
set_output_delay {*}$outside -min 0 [get_ports ref_ready]

# Neighbor port
set_input_delay {*}$outside -max 380 [get_ports {nbr_valid nbr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {nbr_valid nbr_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports nbr_ready]
set_output_delay {*}$outside -min 0 [get_ports nbr_ready]

# Vector port
set_input_delay {*}$outside -max 380 [get_ports mv_ready]
set_input_delay {*}$outside -min 0 [get_ports mv_ready]
set_output_delay {*}$outside -max 380 [get_ports {mv_valid mv_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mv_valid mv_data[*]}]

# Scan chain ends
# The chain ends are timed in both modes, so that the stitched chains leave no open end in either.
set_input_delay {*}$outside -max 380 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
