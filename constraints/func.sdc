# Functional mode constraints

# Mode
# Hold the scan clock mux on the functional clocks and the scan flops in capture.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# rx_clk
create_clock -name rx_clk -period 1176 [get_ports rx_clk]
set_clock_uncertainty -setup 35 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set rx_outside [at_mean_arrival rx_clk]

# RX bus
set rx_inputs [get_ports {rx_valid rx_data[*] rx_chan[*] rx_sop rx_eop rx_bytes[*] rx_err}]
set_input_delay {*}$rx_outside -max 530 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs

# XOFF calendar
set xoff_outputs [get_ports {xoff_word[*] xoff_slot[*]}]
set_output_delay {*}$rx_outside -max 470 $xoff_outputs
set_output_delay {*}$rx_outside -min 0 $xoff_outputs

# NPU bus
set_input_delay {*}$core_outside -max 555 [get_ports npu_ready]
set_input_delay {*}$core_outside -min 0 [get_ports npu_ready]
set npu_outputs [get_ports {npu_valid npu_data[*] npu_chan[*] npu_len[*] npu_sop npu_eop npu_err}]
set_output_delay {*}$core_outside -max 555 $npu_outputs
set_output_delay {*}$core_outside -min 0 $npu_outputs

# Scan ports
# Each scan port is timed at 40% of the period of the flop's clock behind
# it. Chain 0 begins with the rx_clk flops and ends, like chains 1 to 15, on
# clk_core flops.
set_input_delay {*}$rx_outside -max 471 [get_ports {scan_in[0]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max 445 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Lockup latch of chain 0
# The latch is clocked by rx_clk and drives only the SI pin of a clk_core
# scan flop, which this mode never selects. The timer still checks SI, so
# the path is bounded like a crossing and carries no hold check. The latch
# is added when the chains are stitched, after the placement stage has read
# this file, so that stage warns that the pin is not found and drops both
# lines.
set_max_delay 1111 -ignore_clock_latency -through [get_pins {scan_lockup_0_rx_clk/Q}]
set_false_path -hold -through [get_pins {scan_lockup_0_rx_clk/Q}]

# Resets
# The resets are asserted asynchronously and released through the reset
# synchronizers, so they are bounded like a crossing and carry no hold check.
set_input_delay {*}$core_outside -max 530 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$rx_outside -max 530 [get_ports rx_rst_n]
set_input_delay {*}$rx_outside -min 0 [get_ports rx_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# Crossings into clk_core
# The write pointer crosses in Gray code, so its bits must arrive within one period of each other.
set_max_delay 1111 -ignore_clock_latency -to [get_pins {u_rx_fifo.u_write_gray_to_core.first_stage*/D}]
set_false_path -hold -to [get_pins {u_rx_fifo.u_write_gray_to_core.first_stage*/D}]

# The cleared flag is a level held until the core answers, taken by a synchronizer.
set_max_delay 1111 -ignore_clock_latency -to [get_pins {u_rx_fifo.u_cleared_to_core.first_stage*/D}]
set_false_path -hold -to [get_pins {u_rx_fifo.u_cleared_to_core.first_stage*/D}]

# Crossings into rx_clk
# The running and clean flags are levels taken by synchronizers.
set_max_delay 1111 -ignore_clock_latency -to [get_pins {u_rx_fifo.u_running_to_rx.first_stage*/D u_rx_fifo.u_clean_to_rx.first_stage*/D}]
set_false_path -hold -to [get_pins {u_rx_fifo.u_running_to_rx.first_stage*/D u_rx_fifo.u_clean_to_rx.first_stage*/D}]

# Each XOFF flag is a level of its own, taken by a synchronizer, and the calendar tolerates one slot of skew between flags.
set_max_delay 1111 -ignore_clock_latency -to [get_pins {u_xoff.u_stop_to_rx.first_stage*/D}]
set_false_path -hold -to [get_pins {u_xoff.u_stop_to_rx.first_stage*/D}]
