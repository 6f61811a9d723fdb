# Ieper-DEC top, scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Select the scan inputs of every flop and open the clock gates
set_case_analysis 1 [get_ports scan_en]

# Hold the reset synchronizers released
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Slew limit
# The kit's cells hold 320 ps at their pins, the memories 227 ps. The lanes'
# views state no limit, so the design carries the kit's 320 ps and the
# lanes' pins are repaired and checked with the rest: run 31's flat timing
# read 447 ps at lane 2's scan input, driven from lane 1's scan output
# through 67.6 fF without a repeater.
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Core domain: chains 0 to 3, record input and column output
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register domain: chain 4 and the register port
set reg_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {scan_in[4] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {scan_out[4] reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 3000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 3000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Resets
# rst_n and reg_rst_n still reach the first synchronizer stages, which are
# not on a chain. Keep the functional bound and drop hold, as in that mode.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay 943 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between clk and reg_clk
# No chain crosses between the domains, and the functional crossings keep the
# bound of that mode, since the layout is the same.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
