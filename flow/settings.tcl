# DESIGN

set design_top gulbene_tm
set func_sdc constraints/gulbene_tm.func.sdc
set shift_sdc constraints/gulbene_tm.shift.sdc
set threads 8

# SYNTHESIS

# Enable flops have no sdf* scan twin and latches are not wanted. The RTL instantiates its own sdlclkp clock gates,
# and the scan flops come from the swap after the floorplan.
set synth_dont_use {
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dl*
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s*
}
set synth_reset_inputs {core_rst_n ahb_hresetn}
set synth_effort medium

# FLOORPLAN

set core_utilization 0.45           ;# cell area of the netlist plus macro area, over the core
set core_aspect 1.4                 ;# width over height, long side north
set core_margin 10.0                ;# die edge to core edge, um
# The outline was fixed at RTL freeze from the freeze netlist at the utilization and aspect above. The floorplan
# uses it as it stands and reports the utilization that the current netlist gives in it.
set frozen_core {2958.72 2113.44}   ;# core width and height, um
set site_name unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Macros are found by instance name among the SRAM masters. With FLOWS above 256 the flow and CoDel tables are
# 512x32 macros like the descriptor words.
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set desc_pattern {u_desc_mem*/u_sram}
set flow_pattern {*u_flow_mem*/u_sram}
set codel_pattern {*u_codel_mem*/u_sram}
set trace_pattern {u_trace_mem/u_sram}

# Macro tops sit 0.8 um above a multiple of 6.9 um, the grid on which the SRAM pins routed cleanly.
set macro_top_grid 6.9
set macro_top_offset 0.8

# Channel widths in um, from the net counts in the floorplan document. Four macro columns span the core, and the
# two edge channels take what the outline leaves beside them.
set north_band 200.0                ;# north core edge to the tops of the upper macro rows
set desc_spine 60.0                 ;# between the descriptor columns
set group_channel 60.0              ;# between the descriptor group and the flow and CoDel tables
set table_spine 60.0                ;# between the flow (and CoDel) columns
set desc_middle_channel 240.0       ;# upper descriptor pair read port against lower pair write port
set table_middle_channel 900.0      ;# flow read ports to CoDel tables, the scheduler's room
set trace_west_offset 320.0         ;# west core edge to the trace memory, room for the AHB slave
set trace_south_channel 60.0        ;# south core edge to the trace memory
set macro_halo 4.0                  ;# hard keep-out around every macro, um

# Soft blockages cover every channel narrower than this, so global placement leaves it to buffers and repair.
set narrow_channel 100.0
set channel_minimum 60.0            ;# between macro edges that face each other
set narrow_core_gap 20.0            ;# a macro is flush with the core edge or this far from it, for tapped rows

# CoDel change order room, kept at a reduced density below the CoDel tables
set codel_room_depth 160.0          ;# um below the CoDel tables
set codel_room_density 50           ;# percent

# PINS

set pin_layer_vertical met2
set pin_layer_horizontal met3
set north_pin_pitch 12.0            ;# core_clk lands at the north centre
set west_pin_pitch 8.0
set west_pin_start 40.0             ;# um above the south core edge
set south_pin_pitch 20.0

# POWER GRID

set rail_width 0.48
set met4_width 1.6
set met4_pitch 27.2                 ;# aim; the stage sets the pitch that puts a pair in both edge channels
set met4_pair_spacing 3.0           ;# between the VDD and VSS strap of a pair
set met5_width 3.2
set met5_pitch 81.6                 ;# 2% IR budget at 8 mW per macro, and at least four straps of each net per macro
set macro_grid_halo 2.0

# PLACEMENT

set place_density 0.40
set place_seed 1
set place_route_target 0.8           ;# routing demand over capacity that global placement aims at
set setup_margin 0.0                 ;# ns, held at placement
set placed_utilization_limit 0.60   ;# cells, taps, scan and repair over the core after placement

# Repair may size the scan flops and clock gates but never fall back to a plain flop or a latch.
set place_dont_use {
    sky130_fd_sc_hd__df* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
}

# SCAN

set scan_core_chains 7
set scan_core_clock core_clk
set scan_ahb_clock ahb_hclk
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_ahb_chain 7
set scan_band_height 20.0           ;# rows of the serpentine inside each chain's strip, um

# ROUTING

set signal_layers met1-met4
set clock_layers met3-met4

# TIMING

set report_paths 20

# CORNERS

# Setup is repaired at the slow corner with maximum wire RC and hold at the fast corner with minimum RC, in both
# modes. The SRAMs have a typical view only, which both corners read, with the derates of the constraints.
set modes {func shift}
set corners {slow fast}
set corner_rc {slow max fast min}

# SPARES

# Spare clusters are shared out in proportion to the units' logic at this share of the logic cells, and a few more
# go where late changes are most likely. The mix serves the fixes that a block of registers, decodes
# and comparisons needs most: gates of up to four inputs, AOI and OAI, XOR, muxes, buffers that drive a net across a
# unit, and two scan flops, one with a reset.
set spare_share 0.0125
set spare_mix {
    inv_2 4 buf_4 1 buf_8 1 nand2_2 3 nor2_2 3 and2_2 2 or2_2 2 nand4_2 3 nor4_2 2 or4_2 1
    a21oi_2 1 o21ai_2 1 xor2_2 1 xnor2_2 1 mux2_2 2 sdfxtp_1 1 sdfrtp_1 1
}
set spare_rows 4
set spare_wide_net 32               ;# nets with more pins, such as resets and enables, are left out
# Late changes are most likely at the configuration registers, the CoDel decision, the scheduler and the AHB
# decode. Each of these units gets at least the number of clusters given here, placed among the registers named,
# and 90% of those registers must lie within the distance given, in um, of a cluster. The scheduler's registers
# spread over the whole region under the flow tables, which its share of the clusters covers. The AHB slave is
# small and spread along the west edge, and its fabric clock leaves a 300 um net time to spare.
set spare_near {
    u_register_file {3 100.0 {u_register_file/interval* u_register_file/target* u_register_file/quantum*
        u_register_file/burst* u_register_file/*_enable* u_register_file/trace_length*}}
    u_codel_unit {3 100.0 {u_codel_unit/law_* u_codel_unit/past_*}}
    u_scheduler {1 150.0 {u_scheduler/*}}
    u_ahb_slave {1 300.0 {u_ahb_slave/*}}
}

# CLOCK TREE

# On the byte-bound base the capture registers of the SRAM reads sit by the macros, and the nets above the leaves
# drew most of the tree's switching power beside the leaves themselves. Leaves span up to 200 um, every level
# above them takes the non-default rule's wider spacing, and each SRAM clock pin's leaf is fed from a register
# leaf within 200 um, or from the nearer of the two nearest: the timer's clock power on the routed base fell from
# 9.82 to 9.43 mW (at 150 um, the upper half of the levels on the rule and feeds within 600 um).
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_leaf_size 30
set clock_leaf_diameter 200.0       ;# um
set clock_macro_buffer sky130_fd_sc_hd__clkbuf_2   ;# its delay at an SRAM pin's load matches a loaded register leaf
set clock_gates_with_registers 0
set clock_wide_levels full          ;# levels of clock nets on the non-default rule
set clock_macros_apart 1           ;# SRAM clock pins on leaves of their own
set clock_macro_reach 200.0         ;# um from an SRAM clock pin to the leaf that feeds its own
set clock_macro_choices 2
# The tree is balanced on the global routes by resizing the buffers above its leaves.
set clock_balance_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_balance_passes 2
set clock_balance_quantile 0.98     ;# of the sinks' arrivals, the target of the balance
set clock_balance_step 0.03         ;# ns from the target that a subtree may keep
set clock_balance_slew 0.6          ;# ns at ss, at the output of a resized buffer
set clock_macro_offset 4.0          ;# um beyond the macro halo
# These cells take a free site on each side before every legalization, since their npc shapes next to some
# neighbours break npc.2 (conb_1 by o21ai_0 and and3_1, and2_0 by o21ai_0 and buf_1).
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0}
set padding_sites 1
set hold_margin 0.10                ;# ns, at the fast corner, for the move from estimates to extraction
# The routed balance moves clock arrivals by up to about 0.1 ns at ff after the repairs of the tree and
# global-route stages, so these keep a wider hold margin.
set route_hold_margin 0.20          ;# ns, at the fast corner
set route_setup_margin 0.15         ;# ns, at the slow corner, for the same move on setup
set slew_margin 20                  ;# percent of each slew limit kept for routing, also on the scan_en tree

# GLOBAL ROUTE

# No layer share is held back from the global router. Any reserve, even 5% on met1, left the 60 um channel east of
# the lower descriptor pair overflowing, and the detailed router finds its own room at pins.
set layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30               ;# percent below the antenna ratio

# DETAILED ROUTE

set route_seed 1

# FINISH

set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ECO

set eco_scan_register sky130_fd_sc_hd__sdfxtp_1
# Sites kept free on each side of every new cell while the ECO legalizes them. Packed next to the places of
# their pins, half of the cells filled a few rows beside the CoDel unit's registers, whose horizontal tracks the
# base's wires already take, and the incremental global route left 5 gcells over on met1 and met2; 4 sites
# spread them to 0, 2 left 6.
set eco_cell_padding 4
# The ECO's buffering stops 0.3 ns short of zero by its placement estimate, which takes the patch's nets shorter
# than they route beside the CoDel unit's registers. On the byte-bound base a clkbuf_1 that the repair put in met
# its estimate and took 0.75 ns into 41 fF when routed, so the two weakest buffers are left out. On the base with
# the tree of 200 um leaves the repair added 151 cells stopping 0.2 ns short, and the flow's routed report read
# +0.136 ns; stopping 0.3 ns short it adds 147, and the report reads +0.131 ns.
set eco_setup_margin -0.3
set eco_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1}

# The third revision's clamp is a metal-only change on spare cells. It reads the data input of every bit of the
# interval register and drives that of bit 0.
set spare_patch_register u_register_file/interval
set spare_patch_width 16
set spare_patch_outputs {stored_0 0}
