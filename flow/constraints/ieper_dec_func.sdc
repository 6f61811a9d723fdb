# Ieper-DEC top, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Let the reset synchronizers work
set_case_analysis 0 [get_ports test_mode]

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

# Record input, DMA at the west edge
set record_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 400 $record_inputs
set_input_delay {*}$core_outside -min 0 $record_inputs
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Column output, host fabric at the east edge
set column_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 470 $column_outputs
set_output_delay {*}$core_outside -min 0 $column_outputs
set_input_delay {*}$core_outside -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# Register port, management block at the west edge
set reg_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 2500 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 2500 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Scan ports
# No flop selects its scan input while scan_en is 0, which leaves scan_in
# without effect here. scan_out leaves a functional flop and is budgeted only
# in shift. Its path from the flop is bounded to one core period without the
# clock latency, which the lane branch makes most of a period at the top, and
# its hold check is dropped, because nothing outside samples it in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 943 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# Resets
# rst_n and reg_rst_n are asserted asynchronously and released through
# reset_sync. Bound them to one core period so that assertion reaches every
# synchronizer within a cycle, and drop hold, which has no meaning for them.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay 943 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between clk and reg_clk
# The request and acknowledge pass through sync_2ff, and address, data and
# read data are held by the handshake while they cross. Bound each direction
# to one core period, less than the two synchronizer cycles that the request
# or acknowledge takes, and drop hold, which has no meaning across them.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
