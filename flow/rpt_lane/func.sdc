# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The banks have only a typical view, so they carry 10% at the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# SCAN ENABLE
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # Scan shift is timed in the shift mode, so functional timing holds the enable low.
  set_case_analysis 0 [get_ports scan_en]
} elseif {![info exists ::env(FLOW_VIEW)]} {
  # The flow leaves scan_en free so that shift paths get hold repair. Its setup belongs to the 10 ns shift
  # mode, so the flow does not build its tree to every scan flop and clock gate for 1 ns. The timing views
  # keep the setup arcs for the top.
  set_false_path -setup -from [get_ports scan_en]
}

# LOADS AND DRIVERS
# Inputs are driven as from the spine's buffers. The timing views are written without drivers, since
# write_timing_model counts a port's driver into every arc, and the top times its own.
set_load 4 [all_outputs]
if {![info exists ::env(FLOW_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SLICE LINK
set slice_inputs [get_ports {rst_n sl_valid sl_op[*] sl_data[*] sl_row[*]}]
set_input_delay {*}$outside -max 550 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 550 [get_ports {sl_credit sl_empty}]
set_output_delay {*}$outside -min 0 [get_ports {sl_credit sl_empty}]

# LINE LINK
set line_outputs [get_ports {ln_valid ln_token ln_range[*] ln_mask[*] ln_data[*]}]
set_output_delay {*}$outside -max 550 $line_outputs
set_output_delay {*}$outside -min 0 $line_outputs
set_input_delay {*}$outside -max 550 [get_ports ln_credit]
set_input_delay {*}$outside -min 0 [get_ports ln_credit]

# SCAN PORTS
set_input_delay {*}$outside -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 550 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
