Third whole sign-off run
========================

What was run
------------

The layout of the second run with two flow changes: the lower group channel is no longer written where the
lower descriptor pair and the CoDel tables have no height in common (its soft blockage had lain over open
rows), and repair at the clock tree and on global routes aims 0.15 ns past the setup target. The first change
alone left the flow's own routed slack at -0.159 ns at ss, and the margin took it to +0.064 ns. The run was
``signoff run signoff/gulbene_tm.toml -j 8 --record``.

Result
------

Verdict: SIGNOFF FAIL, 26 checks passed, DRC failed, power and IR open. From the report::

    setup/func/ss_100C_1v60    0.35507 ns, u_scheduler/old_pointer[7]$_DFFE_PP0P_/Q to u_scheduler/decision_serving$_DFFE_PP0P_/D
    hold/func/ff_n40C_1v95     0.10018 ns, ahb_haddr[10] to u_ahb_slave/request_addr[8]$_DFFE_PP_/D
    removal/func/ff_n40C_1v95  0.1821 ns, ahb_hresetn to u_ahb_slave/refill[0]$_DFFE_PN0P_/RESET_B
    drc rule/npc.2             1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (853.84, 578.13)

===============================  ==========  ==========  ==========
figure                           ss 100 C    tt 25 C     ff -40 C
===============================  ==========  ==========  ==========
setup slack, func                +0.355 ns   +2.966 ns   +3.506 ns
setup slack, shift               +4.785 ns   +7.729 ns   +8.150 ns
hold slack, func and shift       +0.351 ns   +0.206 ns   +0.100 ns
===============================  ==========  ==========  ==========

Utilization 47.4%, 40,189 placed cells with 342,038 um2 of cell area, 3.59 m of signal wire and 426,789 vias.
Clock latency 3.97 ns and skew 0.308 ns at ss, clock slew 112 ps at tt.

Diagnosis and fix
-----------------

The marker is a notch of 0.16 um in the merged npc of a ``buf_1`` and the ``and2_0`` that abuts it on the
right (npc shapes of both reach the shared edge at different heights). ``and2_0`` now keeps a free site on each
side too. A merged npc space and notch check at 0.27 um on the GDS, run by hand in KLayout, found this marker
(twice, as space and as notch) and none on the layout after the fix.

Not checked
-----------

Density was not checked by the DRC deck. Power and IR did not run, as in the second run.
