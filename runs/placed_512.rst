First placement at 512 flows
============================

What was run
------------

``make ci`` from a clean build at ``FLOWS`` = 512: synthesis, floorplan with the designed macro placement,
pins, power grid, scan flop swap, global placement, chain stitching, detailed placement and a timing report
at the slow corner (ss, 1.60 V, 100 C) in ``func``, with scan flops and clock gates in, 5% OCV (10% on the
SRAMs), 3% setup uncertainty, ideal clocks and wires estimated from placement. The CI checks (constraints,
endpoints, macros, supplies in both modes, equivalence, early sign-off, floorplan and scan check) passed.
The whole target took 174 s.

Results
-------

=========================  ======================================================
figure                     value
=========================  ======================================================
cells after synthesis      31,319 (4,232 registers)
core                       2958.72 x 2113.44 um (1.400:1), 45.0% at the start
die                        2978.96 x 2135.20 um
utilization after place    47.0%
WNS, TNS (core_clk)        +0.539 ns, 0
worst ahb_hclk path        +5.83 ns (``ahb_hsize[0]`` to the slave's state)
worst SRAM read path       +3.78 ns (estimate, typical SRAM view)
scan chains                seven core chains of 590 or 591 flops, one fabric chain of 97
=========================  ======================================================

The worst core paths, from the report::

    u_scheduler/old_pointer[4]         -> u_scheduler/decision_serving     0.539 (MET)
    u_dequeue_unit/previous_forward    -> u_shaper/credit[27]              0.981 (MET)
    u_codel_unit/law_rate[11]          -> u_codel_unit/product_high[23]    0.986 (MET)
    u_scheduler/backlogged[505]        -> u_scheduler/decision_flow[0]     0.999 (MET)

Diagnosis
---------

The worst path is the search loop: the old pointer selects the candidates at or after it, the two-level
priority tree finds the first, and the serving flag takes the chosen flow's backlogged bit. It has about 45
levels of logic and 11.2 ns of delay with no long wire, so it is logic depth, which the 512-bit search sets.
The next are the shaper credit after a drop refund and the control-law multiply, each near 1 ns of slack.
No RTL change was needed for the placed target of -0.64 ns.

Not checked here
----------------

Hold and removal are not meaningful before the clock tree (the removal check on ``ahb_hresetn`` read -0.18
ns with ideal clocks and a zero minimum input delay). Shift-mode slack, the fast corner, global routing and
IR drop were not run in this step.
