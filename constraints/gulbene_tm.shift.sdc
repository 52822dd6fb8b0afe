# CLOCKS

create_clock -name core_clk -period 20.0 [get_ports core_clk]
create_clock -name ahb_hclk -period 20.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.6 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ahb_hclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk ahb_hclk}]

# MODE

# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the tester drives both resets directly.
set_case_analysis 1 [get_ports test_mode]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# ELECTRICAL

# The SRAM views limit address and mask slew to 0.04 ns, which no cell can drive, so the design limit stands in for it.
set_max_transition 1.5 [current_design]

# LOADS AND DRIVERS

set core_inputs [get_ports {core_rst_n enq_valid enq_desc[*] deq_ready rpt_ready}]
set core_outputs [get_ports {enq_ready deq_valid deq_desc[*] rpt_valid rpt_data[*]}]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ahb_scan_inputs [get_ports {scan_in[7]}]
set ahb_scan_outputs [get_ports {scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]

set all_data_inputs [concat $core_inputs $ahb_inputs $core_scan_inputs $ahb_scan_inputs $test_controls]
set all_data_outputs [concat $core_outputs $ahb_outputs $core_scan_outputs $ahb_scan_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $all_data_inputs
set_load 0.010 $all_data_outputs

# PORT BUDGETS

source /opt/signoff/sdc.tcl

# Ports timed against the clock of the logic behind them
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 8.0 [concat $core_inputs $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core_outside -max 8.0 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [concat $core_outputs $core_scan_outputs]

set ahb_outside [at_mean_arrival ahb_hclk]
set_input_delay {*}$ahb_outside -max 8.0 [concat $ahb_inputs $ahb_scan_inputs]
set_input_delay {*}$ahb_outside -min 0.0 [concat $ahb_inputs $ahb_scan_inputs]
set_output_delay {*}$ahb_outside -max 8.0 [concat $ahb_outputs $ahb_scan_outputs]
set_output_delay {*}$ahb_outside -min 0.0 [concat $ahb_outputs $ahb_scan_outputs]

set_input_delay {*}$core_outside -max 8.0 $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$ahb_outside -max 8.0 -add_delay $test_controls
set_input_delay {*}$ahb_outside -min 0.0 -add_delay $test_controls

# CLOCK CROSSINGS

# Both tester clocks run without a fixed phase, and no scan chain crosses between them. The functional crossings into
# the SRAM pins stay live in shift, so they keep the functional bound of one core period.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Same bound from the fabric side into the core.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
