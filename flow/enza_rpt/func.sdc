# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# Functional timing holds scan_en low. The flow sets FLOW_SCAN_EN_FREE, so that
# the shift paths from each scan flop to the next also get hold repair.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# LOADS AND DRIVERS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their own delays carry 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream
set stream_inputs [get_ports {in_valid in_first in_last in_cfg in_block[*] in_data[*]}]
set_input_delay {*}$outside -max 650 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 650 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Line port
set line_outputs [get_ports {out_line_valid out_line_data[*] out_line_mask[*] out_line_range[*] out_line_job[*]}]
set_input_delay {*}$outside -max 400 [get_ports out_line_ready]
set_input_delay {*}$outside -min 0 [get_ports out_line_ready]
set_output_delay {*}$outside -max 400 $line_outputs
set_output_delay {*}$outside -min 0 $line_outputs

# Bypass port
set desc_outputs [get_ports {out_desc_valid out_desc_data[*]}]
set_input_delay {*}$outside -max 500 [get_ports out_desc_ready]
set_input_delay {*}$outside -min 0 [get_ports out_desc_ready]
set_output_delay {*}$outside -max 500 $desc_outputs
set_output_delay {*}$outside -min 0 $desc_outputs

# Scan ports
# Nothing outside uses the chains while scan_en is low. They still get a budget
# here that keeps every path through the top and a lane within one cycle.
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n has no clock relation: its fall clears the synchronizer at once and its
# rise is taken through two flops. Its wire to the synchronizer is bounded to
# half a cycle, and it has no hold or removal requirement.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
