Fourth whole sign-off run
=========================

What was run
------------

The layout of the third run with ``and2_0`` padded by a free site on each side, rebuilt from the clock tree,
then ``signoff run signoff/gulbene_tm.toml -j 8 --record``, which wrote ``runs/signoff.csv``. Before the run,
a merged npc space and notch check at 0.27 um on the GDS in KLayout found no marker. The run took 28 minutes.

Result
------

Verdict: SIGNOFF OPEN, 27 checks passed, power and IR open. From the report::

    setup/func/ss_100C_1v60    0.41974 ns, u_scheduler/backlogged[418]$_DFFE_PP0P_/Q to u_scheduler/decision_serving$_DFFE_PP0P_/D
    hold/func/ff_n40C_1v95     0.06201 ns, enq_desc[63] to u_enqueue_unit/accepted_desc[63]$_DFF_P_/D
    removal/func/ff_n40C_1v95  0.18086 ns, ahb_hresetn to u_ahb_slave/refill[1]$_DFFE_PN0P_/RESET_B
    slew/func/ss_100C_1v60     0 pins over; worst u_desc_mem2/u_sram/addr1[1] 1.253 ns (at most 1.5)
    drc deck                   ran 236 KLayout rules
    lvs top/gulbene_tm         compared 505814 instances, 40629 nets and 276 ports
    SIGNOFF OPEN gulbene_tm (not signed off): 27 passed; open: power, ir

===============================  ==========  ==========  ==========
figure                           ss 100 C    tt 25 C     ff -40 C
===============================  ==========  ==========  ==========
setup slack, func                +0.420 ns   +3.020 ns   +3.548 ns
setup slack, shift               +4.876 ns   +7.759 ns   +8.164 ns
hold slack, func and shift       +0.229 ns   +0.117 ns   +0.062 ns
removal, ``ahb_hresetn``         +0.349 ns   +0.256 ns   +0.181 ns
===============================  ==========  ==========  ==========

TNS is zero in every mode and corner. Clock latency 3.96 ns and skew 0.305 ns at ss, clock slew 112 ps at tt,
port skew 0.164 ns. Utilization 47.4%, 39,918 placed cells with 342,655 um2 of cell area, 3.57 m of signal
wire and 424,613 vias. Router violations 0, DRC 0. The die is 2978.96 by 2135.20 um (6.361 mm2), the core
2958.72 by 2113.44 um. The SRAM paths rest on the typical-only SRAM view, with the 10% derate, so their slack
is an estimate.

The flow's own extraction read +0.125 ns setup at ss and +0.058 ns hold at ff on the same layout. The
hand-off views (LEF, Liberty at ss and ff, netlist, SPEF at both corners, SDC) were written from it, and
``make scan-sim``, ``make xcheck`` and ``make targets`` passed on its netlist.

What failed or was not checked
------------------------------

Power and IR stop before any figure, because the locked limits give a macro power for
``sky130_sram_1kbyte_1rw1r_32x256_8``, which the 512-flow design doesn't place; no power or drop figure
exists. Density was not checked by the DRC deck. The record check wrote the figures and compared nothing.
