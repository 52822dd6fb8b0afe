# CLOCKS

create_clock -name core_clk -period 12.8 [get_ports core_clk]
create_clock -name ahb_hclk -period 20.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.384 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 0.05 [get_clocks ahb_hclk]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk ahb_hclk}]

# MODE

# Scan and test logic are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use outside test mode.
set_case_analysis 0 [get_ports test_mode]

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

set north_inputs [get_ports {enq_valid enq_desc[*] deq_ready rpt_ready}]
set north_outputs [get_ports {enq_ready deq_valid deq_desc[*] rpt_valid rpt_data[*]}]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $north_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $ahb_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $test_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports core_rst_n]
set_load 0.010 $north_outputs
set_load 0.030 $ahb_outputs
set_load 0.010 $test_outputs

# PORT BUDGETS

source /opt/signoff/sdc.tcl

# Descriptor and report ports on core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4.5 $north_inputs
set_input_delay {*}$core_outside -min 0.0 $north_inputs
set_output_delay {*}$core_outside -max 4.5 $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs

# AHB-Lite slave on ahb_hclk, reset included
set ahb_outside [at_mean_arrival ahb_hclk]
set_input_delay {*}$ahb_outside -max 11.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 11.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Test ports, chains 0 to 6 on core_clk and chain 7 on ahb_hclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 8.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 8.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ahb_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_outside -max 8.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$ahb_outside -max 8.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ahb_outside -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# CORE RESET

# core_rst_n is asserted asynchronously and released through the core reset synchronizer, so it has no clock of its own.
# The zero input delay only makes the port a start point. Its wire is bounded by one core period instead of a
# recovery check.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay 12.8 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists for an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK CROSSINGS

# core_clk and ahb_hclk are asynchronous. Request, acknowledge and core-ready pass through two-flop synchronizers, and
# the access address and data are held stable while they cross, so every crossing is bounded by one core period.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Same bound from the fabric side into the core.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
