Gulbene-TM integration notes
============================

`gulbene_tm` is a hard block of 2978.96 by 2135.20 um on sky130hd. Its ports, registers and behaviour are in
Gulbene-TM interface. These notes give what the chip needs to place, power, clock and test it. The figures are
those of release 1.3, from the run record Release 1.3 run in one piece, on the base, unless a line names
another.

Views
-----

``make handoff`` writes, from the final database of a revision, the abstract LEF, Liberty timing models at
ss_100C_1v60 and ff_n40C_1v95 (each written in a session with only that corner loaded), the netlist, SPEF at
both corners and the SDC of the functional mode. The second revision's views are built by ``make eco-views``
under ``build/gulbene_tm_eco/handoff``, and the third revision's by ``make rev3-views`` under
``build/gulbene_tm_rev3/handoff``. ``make handoff-readback`` reads the LEF and each Liberty in a fresh session
of the open tools with the kit's views, places the block in a top of its own and times a register path through
it. Its command, run on the views of each of the three revisions of release 1.3, found the 276 pins in both
views with the same names and directions, every pin with a shape, and the 20 top register paths met at both
corners. Each Liberty carries its own corner's delays: the clock-to-output arc of ``deq_valid`` starts at 5.398
ns in the ss view and 1.841 ns in the ff view.

The Liberty models hold the functional mode only. ``scan_en``, ``test_mode`` and ``ahb_htrans[0]`` have no
arc (the first two are held by case analysis, the last is not read), and ``core_rst_n`` has a setup arc only,
since it is asynchronous and released through the block's synchronizer.

Pins
----

============  ======  =====================================================================================
edge          layer   pins, west to east or south to north
============  ======  =====================================================================================
north         met2    ``enq_valid``, ``enq_ready``, ``enq_desc[0]`` to ``[63]``, ``core_clk``, ``core_rst_n``,
                      ``deq_valid``, ``deq_ready``, ``deq_desc[0]`` to ``[63]``, ``rpt_valid``,
                      ``rpt_ready``, ``rpt_data[0]`` to ``[31]``, at a 12 um pitch, in the buffer manager's
                      port order, with ``core_clk`` at the centre (168 pins)
west          met3    the AHB-Lite slave at an 8 um pitch from 40 um above the south edge (88 pins)
south         met2    eight scan slots, ``scan_in[7]`` and ``scan_out[7]`` in the westmost, chains 0 to 6
                      eastward, ``test_mode`` and ``scan_en`` at the centre (18 pins)
east          none    no signal pins
============  ======  =====================================================================================

The LEF obstructs li1 to met5 over the whole block, so the chip routes no signal over it.

Supply
------

VDD and VSS are horizontal met5 straps, 3.2 um wide, across the whole width of the block: VDD at
y = 29.68 + 81.6 k um and VSS at y = 70.48 + 81.6 k um (k = 0 to 25), 26 of each. They are the block's supply
pins and are meant to be the chip's met5 grid over the block, joined at both ends or along their length.
Signals use met1 to met4 only. The block's own static drop on the workload is 0.121% on VDD and 0.120% on VSS
with the straps held at the supply, so of the 2% budget per rail the chip grid may take the rest. The power on
the workload at tt is 139.4 mW, of which the nine SRAMs are 111.0 mW. Both figures rest on the SRAMs' typical
view and the 8 mW per macro of the limits, so they are estimates.

Clocks
------

Both clocks enter as ports. The latencies below are sign-off's mean arrival at the registers of each clock at
each corner, with its own parasitics and no derate, on release 1.3's base; the spread at ss is from ``make
clock-levels`` on the same run. The second and third revisions keep the base's tree and read within 0.003 ns
of these means. Earlier releases' figures are those of their own commits.

==========  ============  ==========================  ==========  ================
clock       corner        insertion min/mean/max      skew        port skew
==========  ============  ==========================  ==========  ================
core_clk    ss_100C_1v60  3.932 / 4.137 / 4.347 ns    0.415 ns    0.210 ns (worst
                                                                  corner)
core_clk    tt_025C_1v80  mean 2.257 ns
core_clk    ff_n40C_1v95  mean 1.471 ns
ahb_hclk    ss_100C_1v60  0.816 / 0.833 / 0.840 ns    0.024 ns
ahb_hclk    tt_025C_1v80  mean 0.472 ns
ahb_hclk    ff_n40C_1v95  mean 0.320 ns
==========  ============  ==========================  ==========  ================

The core_clk skew above counts the SRAM clock pins, which have leaves of their own and arrive within the
registers' range (3.985 to 4.132 ns), so over the registers alone it is the same 0.415 ns. The Liberty models carry the tree as the
clock-tree arcs of each clock pin, so a chip that balances its own registers against the block takes the
block's mean insertion at each corner as the block's clock latency.

The core_clk port drives 1.13 mm of met3 and met4 to the tree's first buffer (``make clock-levels``), 0.186 pF
at tt in sign-off's parasitics, where release 1.1's port net was 0.005 pF. The chip's clock driver sees that
load.

Port budgets
------------

Every port is timed against the mean clock arrival at the block's registers of its clock, so a budget counts
from that arrival, not from the clock port.

=========================================  =========  ==================  =============================
ports                                      clock      budget outside      inside the block
=========================================  =========  ==================  =============================
north inputs (``enq_*``, ``deq_ready``,    core_clk   4.5 ns, hold 0      the rest of 12.8 ns
``rpt_ready``) and outputs
west inputs and outputs (AHB-Lite)         ahb_hclk   11.0 ns, hold 0     the rest of 20 ns
scan inputs and outputs, ``scan_en``,      their own  8.0 ns, hold 0      shift at 20 ns
``test_mode``                              clock
=========================================  =========  ==================  =============================

The constraints load north outputs with 10 fF and AHB outputs with 30 fF, and drive north inputs from a
``buf_2`` and AHB inputs from a ``buf_4``. The hand-off models were written without the driving cells.

Resets
------

``core_rst_n`` resets the core asynchronously and is released through a synchronizer, and ``ahb_hresetn``
resets the fabric side directly, with recovery and removal timed against ``ahb_hclk`` (removal at least
+0.248 ns, at ff). Each needs at least two cycles of its own clock, and they may come in either order or
together (Gulbene-TM interface, Resets). After ``core_rst_n`` ends, the block initializes its tables for 512
core cycles, and answers register accesses with ERROR until then.

Scan
----

=============  ==========  ======  =========================================================
chain          clock       flops   ports
=============  ==========  ======  =========================================================
0 to 6         core_clk    590 or  ``scan_in[0:6]``, ``scan_out[0:6]`` (590 in chains 0 and 3,
                           591     591 in the others)
7              ahb_hclk    97      ``scan_in[7]``, ``scan_out[7]``
=============  ==========  ======  =========================================================

Shift with ``test_mode`` and ``scan_en`` high and both clocks at 20 ns. ``make scan-sim`` flushes a pattern
through every chain of the final netlist.

Estimates
---------

The kit has a 25 C typical Liberty view of the SRAMs only. At ss the block is timed with read and setup tables
simulated on the kit's netlist at ss, 1.60 V, 100 C, and at tt and ff with the typical view and a 10% derate,
so the SRAM paths at tt and ff and the view's hold, pin capacitance and power are estimates (Gulbene-TM block
plan, Timing budgets). The worst SRAM read path at ss, from the falling edge into a capture flop beside the
macro, has +0.994 ns (``g_flow_store.u_flow_mem0`` into ``read_data[16]``, by the router's timer on
sign-off's parasitics of the base). The SRAMs' power is taken as 8 mW each.

Left to the chip
----------------

* Metal and diffusion fill, and the density rules, over the merged layout. The block's GDS holds fill cells in
  the rows and no fill shapes.
* The met5 grid beyond the block and its connection to the straps.
* Input drivers and output loads within the budgets above.

Spare cells
-----------

The base holds 21 clusters of spare cells for late metal-only fixes, 630 logic cells and 42 tie cells in all,
each named ``spare<cluster>_<cell>_<n>`` and fixed in place (Gulbene-TM floorplan, Spare cells, which lists the
mix and where each cluster sits). Every input of a spare sits on a tie cell's low output and every output is
open. The chip must keep them: a netlist or layout step that removes cells with open outputs, or ties that
drive only such cells, would remove them, and the block's LVS and equivalence both include them. Their two scan
flops a cluster are in no chain and have their clock tied, so the timer reports 42 unclocked clock pins, all of
spare flops. Using a spare flop adds a clock sink, which a metal-only change with the clock tree frozen does not
allow. The third revision uses seven spares of cluster 2, and 623 are left.

Second revision
---------------

The second revision (the change order's re-entry rule) is an ECO of the routed base. It has the same outline,
pins, pin order, power grid, clock tree, scan chains and spare cells. Sign-off's frozen check holds the ports,
pins, pin order, outline, clock tree, the place of every base cell and macro, met5 and via4 to the base. The
grid's met4 straps and met1 rails share their layers with signals, so its grid check and LVS cover them, and
the scan shift against the base's chain report covers the chains. It adds 147 cells in the CoDel logic (107 of
the re-entry logic, one tie cell and 39 buffers), each legalized with 4 free sites on each side, removes,
moves and resizes no base cell, and reroutes 346 nets. Its slack at sign-off is +0.133 ns for setup at ss and
+0.142 ns for hold at ff, and its drop and power are those of the base. Its views replace the base's one for one.

Third revision
--------------

The third revision (the ``INTERVAL`` clamp) is a metal-only change of the second revision's routed layout. Its
seven cells are spares of cluster 2, so every cell, fill and tie cell keeps its master and place, and only
met1 to met4 and their vias change. Sign-off's frozen check holds the ports, pins, pin order, outline, clock
tree, the cells and fill of every layer below the metal, met5 and via4 to the second revision, with 0 cells
added, removed, moved or resized and 35 nets rerouted. Its slack at sign-off is +0.134 ns for setup at ss and
+0.142 ns for hold at ff, and its drop and power are those of the base. Its views replace the second
revision's one for one. Software can't tell the revisions apart by a register: the ``ID`` register is the same
in all three.
