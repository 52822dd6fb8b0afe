Second whole sign-off run
=========================

What was run
------------

The first whole run failed on antenna (6 nets), electrical (81 pins over the slew limit at ss), one npc.2
marker and the unread ``ahb_htrans[0]``. The flow was changed as below and run again from the floorplan, and
``signoff run signoff/gulbene_tm.toml -j 8 --record`` then ran every check and wrote ``runs/signoff.csv``.

Diagnosis and fixes
-------------------

* Antenna. Sign-off reads the platform's cell LEF, in which the antenna diode has no gate area. The kit's cell
  LEF, which the flow read, gives it one, so the flow counted every diode as a gate and saw 434 where sign-off
  saw 3,584 (met4 side-area ratio at ``u_desc_mem1/u_sram/addr0[2]``, limit 2,945). The flow now reads a
  run-time copy of the kit's cell LEF without that line, and repairs antennas again after detailed route.
* Slew. Every pin over the limit was on the ``scan_en`` tree (worst ``rebuffer245/A`` at 2.776 ns, limit
  1.5 ns). ``scan_en`` is constant in both modes, so the timer gave the tree no slew and timing repair sized
  its buffers down to ``buf_1`` and ``inv_1`` driving up to 836 um. Electrical repair now comes after timing
  repair, with the case analysis on ``scan_en`` lifted, and keeps 20% of each slew limit.
* npc.2. The marker at (1618.20, 961.32) lay between ``and2_0`` and ``o21ai_0``. ``o21ai_0`` now keeps a free
  site on each side, as ``conb_1`` does.
* ``ahb_htrans[0]`` is unread by design (Gulbene-TM interface, AHB-Lite behaviour) and is listed under
  ``[[allow]]``.

Result
------

Verdict: SIGNOFF OPEN, 27 checks passed, power and IR open. From the report::

    setup/func/ss_100C_1v60    0.31989 ns, u_scheduler/old_pointer[5]$_DFFE_PP0P_/Q to u_scheduler/decision_serving$_DFFE_PP0P_/D
    hold/func/ff_n40C_1v95     0.067111 ns, scan_in[6] to g_flow_store.u_codel_mem1/read_data[27]$_DFF_P_/SCD
    removal/func/ff_n40C_1v95  0.20442 ns, ahb_hresetn to u_ahb_slave/ahb_hreadyout$_DFFE_PN1P_/SET_B
    antenna nets               0 nets break an antenna rule
    electrical slew/func/ss_100C_1v60  0 pins over; worst u_trace_mem/u_sram/addr1[8] 1.192 ns (at most 1.5)
    drc deck                   ran 236 KLayout rules
    lvs top/gulbene_tm         compared 505860 instances, 40295 nets and 276 ports

===============================  ==========  ==========  ==========
figure                           ss 100 C    tt 25 C     ff -40 C
===============================  ==========  ==========  ==========
setup slack, func                +0.320 ns   +3.136 ns   +3.597 ns
setup slack, shift               +3.913 ns   +7.299 ns   +8.147 ns
hold slack, func and shift       +0.319 ns   +0.135 ns   +0.067 ns
removal, ``ahb_hresetn``         +0.570 ns   +0.327 ns   +0.204 ns
===============================  ==========  ==========  ==========

Clock latency 3.79 ns and skew 0.326 ns at ss, clock slew 111 ps at tt, port skew 0.185 ns. Utilization
47.4%, 39,733 placed cells with 341,061 um2 of cell area, 3.62 m of signal wire and 417,211 vias. DRC 0, router
violations 0. The SRAM paths rest on the typical-only SRAM view, so their slack is an estimate.

What failed or was not checked
------------------------------

Power and IR stop before any figure, because the locked limits give a macro power for
``sky130_sram_1kbyte_1rw1r_32x256_8``, which the 512-flow design doesn't place. Density was not checked by the
DRC deck. The record check wrote the figures and compared nothing.
