# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# In shift every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
set clocked_inputs [get_ports {in_valid in_first in_last in_cfg in_block[*] in_data[*] out_line_ready out_desc_ready scan_in[*]}]
set_input_delay {*}$outside -max 2000 $clocked_inputs
set_input_delay {*}$outside -min 0 $clocked_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESET
# rst_n has no clock relation: its fall clears the synchronizer at once and its
# rise is taken through two flops. Its wire to the synchronizer is bounded to
# half a functional cycle, and it has no hold or removal requirement.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
