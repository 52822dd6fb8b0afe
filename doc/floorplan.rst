Floorplan
=========

Gulbene-TM is one flat block of about 31,300 synthesized cells and nine SRAM macros on sky130hd. With ``FLOWS``
at 512, all nine macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 by 416.54 um), so the macros take 91% of
the area that the outline is sized from. The floorplan is therefore set by the macros, their pins and the
channels between them, not by the cell area. Everything below is built by the scripts in ``flow/`` from the
settings in ``flow/settings.tcl``, and ``scripts/check_floorplan.tcl`` holds the placed design to those settings.

Outline
-------

The outline is rectangular at 1.4:1 with the long side north, at 45% starting utilization. Utilization is the
synthesized cell area plus the macro area over the core area, as the placer and the sign-off report compute it.

================================ =====================
Synthesized cell area            255,972 um2
Macro area (9 macros)            2,560,846 um2
Core (width by height)           2958.72 by 2113.44 um
Core area                        6.253 mm2
Die (10 um margin)               2978.96 by 2135.20 um
Utilization at the start         45.0%
Utilization after placement      47.0%
================================ =====================

The floorplan stage records the synthesized cell area in ``build/gulbene_tm/floorplan.txt``, and the floorplan
check recomputes the starting utilization from it and the placed core.

Macro placement
---------------

The macros are found by instance name (``u_desc_mem*/u_sram``, ``*u_flow_mem*/u_sram``, ``*u_codel_mem*/u_sram``
and ``u_trace_mem/u_sram``), and their order by name gives the word or table that each holds. Their positions
follow from the core edges and the channel widths below, so a new outline moves them with it.

Four macro columns span the core from west to east: the two descriptor columns, then the two columns of flow and
CoDel tables.

* The descriptor words form a 2x2 group under a north band of 200 um, words 0 and 1 in the upper pair and words 2
  and 3 in the lower pair, all mirrored about the x axis (MX). The upper pair's write port then faces the
  enqueue logic in the north band and its read port faces the middle channel. The lower pair's write port faces
  the same channel, where the timestamp, link and free-list words are built, and its read data leave from its
  bottom edge toward the dequeue unit.
* The flow tables sit east of the descriptor group under the same north band, and the CoDel tables sit 900 um
  below them, near the south edge, all MX. The scheduler takes the region between, under the flow read ports.
  Only the CoDel unit reads and writes the CoDel tables, and it sits beside and below them.
* The trace memory sits in the south-west in R0, 320 um from the west edge and 60 um above the south edge. Its
  write port (bottom and west edges) faces the AHB slave, which fills the strip west of it under the AHB pins,
  and its read port (top and east edges) faces the shaper.

With four columns of 683.1 um and three 60 um channels between them, 23 um is left at each core edge. These edge
channels carry the few pins on the outer edges of the outer columns (port 0 controls on the west, port 1
addresses on the east). No macro touches the core edge, and none comes closer to it than 20 um, so every row
beside a macro keeps its taps.

Macro tops sit 0.8 um above a multiple of 6.9 um (the placement moves each top down to that grid, so every
channel keeps at least its set width). Every macro is FIRM, in R0 or MX, and has a 4 um halo with no rows.

Channels
--------

Each channel is sized from a count of the nets that run along it and cross it, taken from the placed netlist by
``scripts/count_channel_nets.tcl`` (``make channels``, after global placement). A net runs along a channel when
one of its macro pins faces it. It crosses a channel when its pins lie on both sides of the channel, level with it.
Nets along a channel need tracks parallel to it, so they set its width. Nets across it use the tracks across it,
which its length provides.

We count half of the parallel tracks as free for these nets, because the cells in and beside the channel use the
rest and met4 carries the supply straps. A vertical channel has met2 and met4 along it (3.26 tracks per um, so
1.6 free), and a horizontal channel has met1 and met3 (4.41 per um, of which we count met3 and a quarter of met1,
so 2.2 free). The width is the larger of the count over the free tracks and 60 um where macro pins face each
other. The middle channels are wider again, because they also hold the capture flops beside the macros and the
logic that feeds the write ports, and the one under the flow tables holds the whole scheduler.

==================== ======== ========= ======= ====== ============= ===================================
Channel              Width um Length um Along   Across Least width   Reason for the width
==================== ======== ========= ======= ====== ============= ===================================
west_upper           23.0     416.5     10      0      6             edge remainder, no facing macro
west_lower           23.0     416.5     10      0      6             edge remainder, no facing macro
desc_spine_upper     60.3     416.5     16      23     60            pins face each other
desc_spine_lower     60.3     416.5     16      13     60            pins face each other
desc_middle          245.9    1426.5    149     16     67            capture flops and write logic, routed
group_upper          60.3     416.5     16      35     60            pins face each other
table_spine_upper    60.3     416.5     16      42     60            pins face each other
table_spine_lower    60.3     416.5     16      43     60            pins face each other
table_middle         901.4    1426.5    146     1      66            the scheduler at 40% density, routed
east_upper           22.5     416.5     6       0      4             edge remainder, no facing macro
east_lower           22.5     416.5     6       0      4             edge remainder, no facing macro
trace_south          63.3     683.1     40      0      18            trace write port, no facing macro
==================== ======== ========= ======= ====== ============= ===================================

Every channel narrower than 100 um carries a soft placement blockage, so global placement leaves it to routes,
buffers and repair. The middle channels and the trace memory's south channel are placement area. The lower
descriptor pair ends above the CoDel tables, so the group channel has no lower part.

The two middle channels were first 140 and 240 um wide, the widths that the net counts give. With the
scheduler packed into the 240 um channel at the placement density of 62%, global routing overflowed on 13% of
the die, up to twelve times the capacity at the flow read ports. Moving the CoDel tables down to the south
edge gave the scheduler a region 900 um high, and at a placement density of 40% the global route has no
overflow. The run records hold the trials.

Regions
-------

* The north band (200 um) holds the port registers, the enqueue front end and the output and report buffers.
* The AHB slave and the register crossing sit in the south-west, between the west pins and the trace memory.
* The dequeue unit and the shaper sit between the lower descriptor pair and the trace memory.
* The scheduler fills the region under the flow tables, from the descriptor group to about two thirds of the
  way to the east edge.
* The CoDel unit sits beside and below the CoDel tables. An area 160 um deep below them, from their west edge to
  the east core edge, is held at 50% density during global placement for the change order. The partial
  blockage is taken out after global placement, because the taps under it are fixed cells.

Pins
----

Pins sit on met2 on the north and south edges and on met3 on the west edge. The east edge has no signal pins.

* North: from west to east ``enq_valid``, ``enq_ready``, ``enq_desc[0]`` to ``[63]``, ``core_clk``,
  ``core_rst_n``, ``deq_valid``, ``deq_ready``, ``deq_desc[0]`` to ``[63]``, ``rpt_valid``, ``rpt_ready`` and
  ``rpt_data[0]`` to ``[31]``, at a 12 um pitch with ``core_clk`` at the north centre.
* West: the AHB-Lite slave at an 8 um pitch from 40 um above the south edge, with ``ahb_hclk`` amid its inputs.
* South: the die width is cut into eight slots. The fabric chain's ``scan_in[7]`` and ``scan_out[7]`` take the
  west slot below the AHB slave, and chains 0 to 6 follow from west to east. ``test_mode`` and ``scan_en`` sit
  at the south centre.

Power grid
----------

Cells have met1 rails (0.48 um) on every row. Vertical met4 straps (1.6 um) come in VDD and VSS pairs, 3 um
apart. Horizontal met5 straps (3.2 um) cross the whole block, macros included, and are the block's supply pins,
as they are the chip grid. The SRAM rings (``vccd1`` and ``vssd1``) take their current from the met5 straps that
cross them, through vias onto the rings' met4 sides, because the macros block met1 to met4. ``VPWR``, ``VPB`` and
``vccd1`` join ``VDD``, and ``VGND``, ``VNB`` and ``vssd1`` join ``VSS``.

The met4 pairs repeat at 27.185 um, the pitch nearest 27.2 um that puts one pair on the centre line of both edge
channels. Every other channel between macros is 60 um wide, which holds a pair at any phase, so no rail segment
between two macros or between a macro and the core edge is left without a strap. The power grid stage fails if a
vertical channel lacks a strap of either net.

The pitches come from the 2% static drop budget (36 mV per rail at 1.8 V) with 8 mW per macro.

* Current. The nine macros draw 72 mW (40 mA). The cells were estimated at 59 mW in the placed netlist with an
  input activity of 0.1 and no clock tree, and we allow 80 mW for them, so the block draws about 84 mA. The macro
  rows are the densest part, at 4.44 mA over 284,500 um2, or 1.6e-8 A/um2, and we apply that density everywhere.
* met5. A strap of one net collects the current of a band one pitch P5 high and is fed at both block edges by the
  chip grid, so its drop in the middle is J P5 (rho5 / w5) L2 / 8. With rho5 = 0.0285 ohm/sq, w5 = 3.2 um and
  L = 2.96 mm, keeping this under 1% (18 mV, half the budget) needs P5 under 115 um. Two straps of each net over
  every macro need P5 under 206 um. We take 81.6 um (24 met5 tracks), which gives 12.7 mV (0.71%) and at least
  five straps of each net over every macro.
* met4. A strap between two met5 straps of its net (81.6 um) carries a 27.2 um band. Even under a cluster of cells
  at 62% density (1.1e-7 A/um2) its drop is under 0.1 mV.
* met1. A rail between two straps of its net (27.2 um) carries one row. Under the same cluster its drop is under
  0.01 mV.

The block's own drop is thus about 0.7% per rail, which leaves more than half of the budget to the chip grid
above it. The sign-off analysis with the workload's power (fifth sign-off run) reads 0.121% on VDD and 0.120%
on VSS, worst at the SRAM rings of ``u_desc_mem2`` and ``u_trace_mem``. It feeds each net over all of its met5
straps, which are the block's supply pins and run its whole width, so the strap drop of the estimate, which
fed each strap at its two ends only, is not part of it. What remains is the drop through the via stacks and
met4 into the rings. The chip grid's own drop along the straps adds to it.

Signals route on met1 to met4 (``set_routing_layers``). met5 carries supply only.

Scan
----

After the floorplan every flop takes its ``sky130_fd_sc_hd__sdf*`` twin of the same drive, with its name and
connections kept and ``SCE`` on ``scan_en``. The RTL's clock gates are ``sky130_fd_sc_hd__sdlclkp`` with ``SCE``
already on ``scan_en``, and the swap stage fails if one is not. Synthesis uses no enable flop or latch, which have
no such twin.

After global placement the flops are stitched into eight chains by location. Chains 0 to 6 hold the core_clk flops,
cut into seven strips of equal count from west to east. Chain 7 holds the ahb_hclk flops. Each chain runs north up
the west half of its strip and back south down the east half, in 20 um bands that alternate direction, so it
starts and ends near its pins on the south edge. No chain crosses clocks, and a chain whose last flop would be a
synchronizer's first stage ends on another flop. A first stage is a flop whose data comes straight from a flop of
the other clock, or a reset synchronizer flop with constant data and a clear from a port.

================ ============ ======= =================
Chain            Clock        Flops   Length um
================ ============ ======= =================
0 to 6           core_clk     590-591 11,800 to 14,600
7                ahb_hclk     97      2,100
================ ============ ======= =================

Spare cells
-----------

The base carries spare cells for late fixes that must leave its cells and their places alone. They are placed
by their own stage after detailed placement and before the clock tree (``flow/8_1_spare_cells.tcl``), fixed in
place, and named ``spare<cluster>_<cell>_<n>``. Each cluster holds the same mix of 30 cells and two tie cells:

=================== ===== ====================================================================
Cell                Count Use
=================== ===== ====================================================================
``inv_2``           4     polarity, and the inverted bits of a compared constant
``buf_4``           1     a net across a unit
``buf_8``           1     a net to another cluster or across the block
``nand2_2``         3     decodes, gating
``nor2_2``          3     decodes, gating
``and2_2``          2     enables, qualification of a written value
``or2_2``           2     merging of conditions
``nand4_2``         3     comparisons of a register field with a constant
``nor4_2``          2     zero and all-ones tests
``or4_2``           1     merging of four conditions
``a21oi_2``         1     an AND-OR term with its inversion
``o21ai_2``         1     an OR-AND term with its inversion
``xor2_2``          1     a comparison bit, an increment
``xnor2_2``         1     a comparison bit
``mux2_2``          2     a choice between a register's old and new source
``sdfxtp_1``        1     a scan flop
``sdfrtp_1``        1     a scan flop with a reset
``conb_1``          2     ties
=================== ===== ====================================================================

Clusters are shared out to the units in proportion to their logic at 1.25% of the logic cells, by largest
remainder. Synthesis is flat, so only the registers keep a unit's name. The stage gives every other cell the
unit that most of its neighbours have, outward from the registers, leaving out clock and scan pins and every
net of more than 32 pins, such as the resets and enables. Inside a unit the clusters sit at the centres of a
k-means split of its cells.

Late changes are most likely at four places, which get clusters of their own among the registers named below,
placed first by a k-means split of those registers. The stage fails if the 90th percentile of those registers'
distances to the nearest cluster is over the bound.

=================== ======== ==================================================== ========
Unit                Clusters Registers                                            Bound
=================== ======== ==================================================== ========
u_register_file     3        ``INTERVAL``, ``TARGET``, ``QUANTUM``, ``BURST``,    100 um
                             the enables and the trace length
u_codel_unit        3        control law and past-time flags of the decision      100 um
u_scheduler         1        all                                                  150 um
u_ahb_slave         1        all                                                  300 um
=================== ======== ==================================================== ========

The clusters of the base (from ``build/gulbene_tm/reports/spare_cells.rpt``, release 1.1 run):

======== ================ ============ ========== ========================================
Cluster  Unit             Centre, um   Size, um   Placed by
======== ================ ============ ========== ========================================
0        u_enqueue_unit   1250, 1489   59 x 14    share of the unit's logic
1        u_register_file  859, 605     40 x 24    configuration registers
2        u_register_file  1075, 747    37 x 24    configuration registers
3        u_register_file  1249, 737    38 x 22    configuration registers
4        top              1651, 1004   39 x 16    share of the top level's logic
5        u_ahb_slave      181, 369     36 x 19    AHB decode
6        u_codel_unit     1295, 620    52 x 22    CoDel decision registers
7        u_codel_unit     1432, 703    40 x 19    CoDel decision registers
8        u_codel_unit     1642, 632    42 x 24    CoDel decision registers
9        u_dequeue_unit   1670, 1926   79 x 6     share of the unit's logic (see below)
10       u_scheduler      1851, 1096   36 x 22    scheduler registers, then share
11       u_scheduler      1476, 1336   38 x 27    share of the unit's logic
12       u_scheduler      1579, 816    39 x 22    share of the unit's logic
13       u_scheduler      1682, 1336   39 x 27    share of the unit's logic
14       u_scheduler      1830, 823    41 x 24    share of the unit's logic
15       u_scheduler      1612, 1073   38 x 19    share of the unit's logic
16       u_scheduler      1915, 1357   37 x 22    share of the unit's logic
17       u_scheduler      2024, 1098   42 x 19    share of the unit's logic
18       u_scheduler      2137, 1315   39 x 19    share of the unit's logic
19       u_scheduler      2082, 899    38 x 24    share of the unit's logic
20       u_scheduler      2248, 1111   38 x 24    share of the unit's logic
======== ================ ============ ========== ========================================

The scheduler's registers spread over the whole region under the flow tables, which its share of clusters
covers. The dequeue unit's centre falls on a flow table, so the legalizer spread its cluster along two rows of
the north band above it. The AHB slave is small and spread along the west edge, and its fabric clock leaves a 300 um net time to
spare. The legalizer moves only the spare cells into free sites near their places, with every other cell
locked. The stage writes the clusters, their units, boxes and distances to
``build/gulbene_tm/reports/spare_cells.rpt``.

Every input of a spare cell goes to the low output of one of the cluster's two tie cells, the clock, scan
input, scan enable and reset of the flops too, so the reset flop is held in reset. A cell's inputs alternate
between the two ties, starting with the nearer one, because two contacts of one net on neighbouring pins broke
the cut spacing at sign-off. The outputs stay open. The
tie nets and the spare cells carry ``dont_touch``, so that no later repair buffers, sizes or removes them, and
the second revision's ECO keeps it on them. A spare flop is clocked by no tree, so using one adds a clock sink,
which the frozen clock tree of a metal-only change does not allow. It serves only a change that also rebuilds
the tree.

Sign-off's structure check raises no item for the spare cells, whose tied inputs and open outputs it accepts,
and its equivalence check passes them. The timer lists the spare flops' clock pins as unclocked, and the
design check of the flow allows that for those pins alone.

A metal-only change maps its patch onto spare cells (``flow/15_spare_edit.tcl``). The patch is synthesized with
only the mix's cells. The edit stage takes, of the clusters that hold every cell the patch needs, the one with
the least Manhattan distance to the register bits that the patch reads and drives. It takes the used inputs off
the tie nets, connects the patch nets, and destroys the wires of every net whose pins changed. The route stage
(``flow/16_spare_route.tcl``) routes those nets incrementally on met1 to met4 and repairs antennas with metal
bridges alone, since a diode would be a new cell. Both stages fail if any cell's master, place or orientation
changes, and the fill and tie cells stay.

Clock trees
-----------

The core_clk pin sits at the north centre, and its registers spread over the whole core: 4,135 registers (3,741
on the free clock, 394 behind 13 clock gates), most of them in the scheduler region under the flow tables, the
capture rows along the descriptor channel, the north band, and about 180 in the south-west beside the trace
memory. The nine SRAMs put their 18 clock pins at the die's corners and edges. Release 1.1 let the tree builder
take every sink from the pin, so the far SRAM pins set its depth: 9 to 14 stages, 3.67 ns of mean insertion at
ss, 418 buffers (276 ``clkbuf_16``), 95 mm of clock wire, half of it on met1 and met2, and 10.7 mW. The plan
below replaces that tree. The run record Clock tree plan of release 1.2 holds its measurements and trials.

Plan
~~~~

* Registers are clustered by their density. In the dense regions they stand about 20 um apart (about 2,900 a
  mm2), and a leaf takes up to 30 registers within 200 um. Release 1.1's leaves held 18.9 registers on
  average (224 leaves). The builder aims at 0.30 ns of slew at the registers at ss, which keeps the 150 ps
  clock slew limit at tt (release 1.3 reads 140.3 ps).
* The SRAM clock pins leave the tree while it is built, so that the tree's depth follows the register region
  and not the die. Each pin then gets a leaf of its own, a ``clkbuf_2`` beside the pin outside the macro halo,
  whose delay at the pin's load is close to that of a loaded register leaf. Its input is that of a register
  leaf on the free clock within 200 um of the pin (or of the two nearest, where none is that near), the one
  whose registers' mean arrival at ss lies nearest the mean of all registers. Since the SRAM views at ss pull
  the read data's capture registers to the macros, most pins have register leaves that near. A leaf behind
  a clock gate never feeds an SRAM.
* Clock gates stay where placement puts them, among the logic that drives their enable, and the builder takes
  them as sinks with the time behind them. Moving each gate to the median of its registers made the tree a
  stage deeper.
* The builder joins clusters level by level, with no skew bound of its own (tool settings, tools/): under a
  bound it keeps a reserve for routing, which took up all of 0.15 ns, and balanced the tree with more stages
  that the balance steps below make again anyway.
* Clock nets above the leaves route on met3 and met4, on the builder's non-default rule: the default width
  and 2.4 to 4.6 times the default spacing, which lowers their coupling capacitance. Leaves route on any signal
  layer, without the rule, since their registers' pins are on met1.
* The builder's own wire model does not see the skew that routing gives its subtrees: its estimate read 0.09
  to 0.11 ns, the routed layout 0.6 to 0.8 ns, almost all of it between subtrees, since the registers of one
  leaf arrive within a few picoseconds. The buffers above the leaves are therefore resized to bring the
  subtrees together, twice: on the global routes before that stage's repairs, and on the routed layout with
  the open extractor's SPEF, which equals sign-off's. Each buffer, from the top down, tries every size in the
  timer and keeps the one that brings its sinks nearest the 98th percentile of all arrivals, since the latest
  subtrees already run on the largest buffers. Leaves keep their size for the slew limit.
* The routed balance moves arrivals by up to about 0.1 ns at ff after the hold repairs, which the hold
  margin of the tree and global-route stages covers (Routing).

Targets
~~~~~~~

For core_clk at ss with sign-off's extraction: skew over the registers and SRAM clock pins at most 0.15 ns,
mean insertion at most 2.5 ns, clock power at most 9.0 mW (the specification's goal), ahb_hclk skew at most
0.05 ns, functional setup at ss no worse than release 1.1 (+0.334 ns), hold met at ss and ff in both modes,
the scan shift and port budgets met, and the registers on port paths within 2% of the period (0.256 ns) of
the mean at every corner.

The SRAMs' read data arrives after the falling edge and has half a cycle to its capture registers, so an SRAM
clock pin that arrives late takes time from that path, and one that arrives early takes it from the write
address and data. The balance step therefore holds each SRAM pin at the registers' mean, and the flow writes
its arrival against that mean at ss and ff to ``build/gulbene_tm/reports/clock_tree.rpt``.

``scan_en`` is held constant in both modes, so the timer gives its buffer tree no slew. Its case analysis is
lifted for the electrical repair after each timing repair, and the constraints are read again after it.

Routing
-------

Signals and clocks route on met1 to met4, and met5 carries the supply grid alone. The global router keeps back
no share of any layer, since any reserve left the channel east of the lower descriptor pair overflowing in the
trials, and the detailed router finds its own room at the pins. Repair at the clock tree and at global route
aims 0.15 ns past the setup target and 0.20 ns past the hold target, for the step from estimates to
extraction and for the routed balance.

Antennas are repaired after global route and again after detailed route, at 30% below the ratio. The SRAM
LEFs give their pins no gate area, so the run-time copy of each gives every input 0.06 um2. The kit's cell LEF
gives the antenna diode a gate area, which the cell LEF of the sign-off views does not have, so the run-time
copy drops it. Otherwise each diode would count as a gate, and the flow would pass nets that sign-off fails.
``conb_1``, ``o21ai_0`` and ``and2_0`` keep one free site on each side, since their npc shapes beside some
neighbours break npc.2. The rows are filled with ``fill_1`` to ``fill_8`` after detailed routing.

Fill and density
----------------

The rows hold the kit's ``fill_1`` to ``fill_8`` cells in every free site after detailed routing, and the
GDS holds those cells, the standard cells, the macros and the routing. It holds no metal or diffusion fill
shapes. The density rules are not checked at the block's level: density is judged over windows of the whole
die, the block will be filled together with the chip's own fill, and its met5 is the chip grid. The chip
therefore runs metal fill and the density rules over the merged layout.

ECO
---

The second revision is one ECO on the routed base database, with macros, pins, the power grid and the clock
tree left as they are (``flow/13_eco_edit.tcl``, ``flow/14_eco_route.tcl``):

* ``scripts/eco_reentry.py`` finds the points of the change in the base netlist by query: the registers by
  name, the pins of the control-law logic that read the dropping bit and the count (only in the logic that
  feeds the control-law registers alone), the data inputs of those registers, the nets that carry the drop
  difference and the phase P0 decode (by simulating the CoDel logic on random states), and the pins of the
  verdict's last-count field. It writes a wrapper around ``eco/reentry_count.sv`` with the polarities of
  those nets.
* Synthesis maps the patch alone, with the arrival and required times of the routed base
  (``eco/reentry_patch.sdc``), to about 107 cells. It uses none of the cells that need a free site beside them.
* The edit stage removes the fill, adds the patch cells and one tie cell, moves the pins over, and places
  each new cell at the mean place of the CoDel pins it connects, with registers of other units left out.
  The legalizer moves only new cells while every base cell is locked, and keeps 4 free sites on each side of
  each new cell (``eco_cell_padding``): packed, half of them filled a few rows beside the CoDel unit's
  registers, whose horizontal tracks the base's wires already take, and the incremental global route left 5
  gcells over on the release 1.2 base. Sign-off's frozen check holds the place of every base cell and macro,
  the spares among them. Sizing of the new cells, and buffers only on the new nets, then close timing with
  every base cell untouched, to 0.3 ns short of zero by the flow's placement estimate, which takes the patch's
  nets shorter than they route, and without ``clkbuf_1`` and ``buf_1``, the two weakest buffers. On release
  1.3 that estimate read +0.064 ns after the repair where sign-off read +0.133 ns. The spares keep their
  ``dont_touch`` throughout.
* The route stage routes the opened nets incrementally, repairs antennas, and puts the fill back.

The change adds no register, so no clock leaf or scan chain changes, and the scan chain report of the base
holds for the ECO. Should a register be added, the edit stage hangs it on the clock leaf and scan enable of
the decision-copy register of count bit 0 and opens that register's chain just ahead of it.

The change lengthens three paths of the CoDel unit: the decision copy into the control-law table (s+4), by a
10-bit zero and all-ones test and a 2:1 multiplexer; the drop difference into the control-law registers, by
a 16-bit comparison and the forcing to count 1; and the verdict's last-count field (s+5), by a 10-bit
increment behind the control-law decision. On the base these had +1.5, +3.0 and +2.3 ns at the slow corner.

Checks
------

``make check-floorplan`` reads the placed DEF in the open tools and fails on any of these:

* outline aspect and starting utilization off their settings, or placed utilization over 60%;
* a macro out of place, off the 6.9 um top grid, in an orientation other than R0, MX, MY or R180, or a
  descriptor macro in any orientation but MX;
* macros that face each other across less than 60 um, a macro closer than 20 um to the core edge without being
  flush, a cell inside a macro halo, a narrow channel without a soft blockage, or the CoDel area over its density;
* a port on the wrong edge or layer, the north ports out of order, or ``core_clk`` away from the north centre;
* a plain flop or latch, a flop with ``SCE`` off ``scan_en``, a chain that branches, stops, crosses clocks or
  ends on a synchronizer's first stage, a flop in no chain (spare flops apart), or core chains that differ by
  more than one flop;
* a spare cell that is not fixed or has an input off its tie cells, or no spare cell at all;
* signal or clock routing above met4, or supply straps on layers other than met1, met4 and met5.

``make check-floorplan-bad`` plants one fault of each kind in a copy of the placed design
(``tests/cases/bad_floorplan.tcl``) and passes only if the check fails on every one.
