# TIME OF THE ROUTED BASE

# The patch lies between registers of core_clk. Its inputs arrive, and its outputs are needed, when the routed
# base has them at the slow corner (make patch-budgets on the base's sign-off run), counted from the clock at
# the registers. Outputs into the base's logic keep 0.2 ns of that for the patch's own wires.
create_clock -name core_clk -period 12.8

# Decision copy and interval
set_input_delay 1.45 -clock core_clk [all_inputs]

# Drop difference, which the base computes bit by bit from bit 0 up
set drop_difference_arrival {4 3.9 5 5.2 6 4.8 7 4.9 8 5.4 9 5.6 10 5.6 11 6.0 12 6.0 13 6.3 14 6.6 15 6.8 16 7.1
    17 7.5 18 7.8 19 8.2 20 8.7}
foreach {bit arrival} $drop_difference_arrival {
    set_input_delay $arrival -clock core_clk [get_ports drop_difference_$bit]
}

# Data inputs of the control-law registers, at the end of the control-law logic
set_input_delay 10.3 -clock core_clk [get_ports {law_count_in_* law_rate_in_*}]

# Whether the verdict uses the control law, which settles late in s+5, and the phase P0 decode
set_input_delay 9.4 -clock core_clk [get_ports use_law]
set_input_delay 8.2 -clock core_clk [get_ports load_signal]

# Control-law registers, and the last-count field of the verdict ahead of its multiplexer
set_output_delay 1.4 -clock core_clk [get_ports {law_count_out_* law_rate_out_*}]
set_output_delay 1.8 -clock core_clk [get_ports field_*]

# Control-law table inputs: count bits 0 to 3 start its longest paths, the higher bits and the dropping bit
# have more time.
set_output_delay 10.25 -clock core_clk [get_ports {table_p_21 table_p_22 table_p_23 table_p_24}]
set_output_delay 9.8 -clock core_clk [get_ports {table_p_25 table_p_26 table_p_27 table_p_28 table_p_29 table_p_30}]
set_output_delay 9.2 -clock core_clk [get_ports {table_p_31}]
set_output_delay 8.9 -clock core_clk [get_ports {table_n_24 table_n_28 table_n_30}]
set_output_delay 8.5 -clock core_clk [get_ports {table_n_31}]

# PORTS

set_driving_cell -lib_cell sky130_fd_sc_hd__inv_2 [all_inputs]
set_load 0.015 [all_outputs]
