First routed layout and whole sign-off run
==========================================

What was run
------------

The flow from the placed design at 512 flows: clock trees for ``core_clk`` (registers and both clock pins
of all nine macros, skew bounded at 0.15 ns) and ``ahb_hclk``, the constraints read again after the tree,
setup repair at the slow corner with maximum RC and hold repair at the fast corner with minimum RC, global
route on met1 to met4 with antenna repair, detailed route, fill, the final database, SPEF and a GDS merged
with the kit's cell and SRAM layouts. ``signoff run signoff/gulbene_tm.toml`` then ran every check on that
layout. The macro clock pins arrive within -0.115 and +0.063 ns of the register mean at the slow corner,
so no early clocking of the macros was used.

Verdict: SIGNOFF FAIL. The figures below are sign-off's, from its own extraction.

=============================  ==========  ==========  ==========
figure                         ss 100 C    tt 25 C     ff -40 C
=============================  ==========  ==========  ==========
setup slack, func              +0.305 ns   +3.038 ns   +3.521 ns
setup slack, shift             +2.288 ns   +6.440 ns   +8.146 ns
hold slack, func and shift     +0.468 ns   +0.230 ns   +0.118 ns
removal, ``ahb_hresetn``       +0.560 ns   +0.320 ns   +0.201 ns
=============================  ==========  ==========  ==========

TNS is zero in every mode and corner. Clock skew 0.339 ns, latency 3.79 ns at ss, clock slew 118 ps at
tt. Router violations 0, no open or short, LVS clean, one DRC marker. Utilization 47.3%, 39,454 placed
cells with 338,211 um2 of cell area. The worst setup path is still the search loop::

    setup/func/ss_100C_1v60  0.30483 ns, u_scheduler/old_pointer[3]$_DFFE_PP0P_/Q to u_scheduler/decision_serving$_DFFE_PP0P_/D
    hold/func/ff_n40C_1v95   0.11849 ns, u_desc_mem0/read_data[22]$_DFF_P_/Q to u_enqueue_unit/accepted_desc[29]$_DFF_P_/SCD

The SRAM read paths rest on the typical-only SRAM view, with the 10% derate, so their slack is an estimate.

Passed: lock, design, bench, coverage (98.3% of lines, 98.1% of branches), mutants (29 of 30, 17 of 20),
gatesim, size (31,300 logic cells), equiv, rtl, crossings, placement, macros, grid, routing, lvs, corners,
parasitics, slack, clocks, sdc, constrained, exceptions, goals (250 and 250 per 1000 cycles).

Failing items
-------------

From the report::

    structure  unread_input  1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
    antenna    nets          6 nets break an antenna rule: _03569_ on met4 at u_desc_mem0/u_sram/csb1 (ratio 3526.27, at most 3486.68) ...
    power      run           power.macro_mw: sky130_sram_1kbyte_1rw1r_32x256_8 must be a macro of the layout, with a power above zero
    ir         run           (the same)
    drc        rule/npc.2    1 of 'npc.2 : min. npc spacing ...' at (1618.20, 961.32)
    electrical slew/func/ss_100C_1v60  81 pins over; worst rebuffer245/A 2.776 ns (at most 1.5)
    record     run           runs/signoff.csv has no row for gulbene_tm

Diagnosis and what followed
---------------------------

* ``ahb_htrans[0]`` only tells SEQ from NONSEQ, which this slave answers alike. It is now listed under
  ``[[allow]]`` with that reason.
* The antenna nets are long met4 runs into SRAM pins and repair buffers that the repair at global route
  left just over the ratio. They need another round of repair after detailed route.
* The locked limits give a macro power for the 1 kbyte SRAM, which the design used at 256 flows. With 512
  flows every macro is the 2 kbyte part, and sign-off stops the power and IR checks on that entry. The
  locked file can't change here, so both stay open. The hand estimate of the drop is 0.71% per rail.
* The npc.2 marker sits beside a padded cell, so the padding list needs the neighbour's cell too.
* The slew misses are chains of repair buffers on long nets at the slow corner and the scan enable of the
  output buffer at tt. The slew margin of the repair has to grow.

Each open item stands in ``signoff/pending`` with its figure. None of these fixes has been run yet.
