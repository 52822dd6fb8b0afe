ECO trials for the re-entry rule
================================

What was run
------------

Each trial changed the RTL of the re-entry rule, mapped the patch alone, and ran the ECO edit stage on the
routed base of the fifth sign-off run (same layout as the fourth), with every base cell locked and fixed in
size. Slacks are the flow's estimates at the slow corner after the edit, which read about 0.3 ns low (see
Fifth whole sign-off run, Correlation), unless a line says sign-off.

The routed base leaves little time where the rule acts. At the slow corner the control-law table must have
its count and dropping inputs within about 1.5 ns of the decision copy (+1.53 ns slack on the count bits),
while the drop difference ``now - drop-next`` settles bit by bit up to 12.24 ns after the clock edge at the
registers (8.3 ns from the clock at the flops).

Trials
------

==============================================  ==========  ==================  ===============================
structure                                       cells       setup, ss           what limited it
==============================================  ==========  ==================  ===============================
1. rule in s+4 ahead of the control-law table   144 to 178  -6.6 to -1.9 ns     the recent test waits for the
   (count from recent and count - last count)   (patch)                         drop difference, 8 ns late
2. comparison and difference registered from    149         -1.88 ns            the next-copy nets settle late
   the next decision copy (11 new flops),                                       (forwarding select); the 10-bit
   count 1 forced into the control-law                                          adder behind them
   registers
3. difference computed in s+4 from the copy,    155 to 170  -1.0 to -0.5 ns     10-bit adder and its
   count 1 forced into the registers                                            comparison ahead of the table
4. word 1 holds count - last count - 1, count   134         -0.10 ns (flow)     adopted
   1 forced into the registers                              +0.144 ns
                                                            (sign-off)
==============================================  ==========  ==================  ===============================

In the adopted structure the table sees only a 10-bit zero and all-ones test of the stored field and a 2:1
multiplexer, and the field gains a 10-bit increment in the verdict, where the base has more time. An entry
that is not recent loads count 1 and rate 65535 straight into the control-law registers, so the late drop
difference only has to reach their data inputs. The change adds no register.

From the last trial's edit log::

    ECO repaired func_slow: setup WNS -0.001 ns, TNS -0.001 ns, hold WNS 0.234 ns, TNS 0.000 ns
    ECO edit func_slow: setup WNS -0.096 ns, TNS -0.096 ns, hold WNS 0.298 ns, TNS 0.000 ns
    ECO cells added: 134

Sizing and buffering
--------------------

Sizing alone closed the first run of structure 4 to -0.88 ns, with 115 cells. With buffers allowed on the new
nets, and the base cells still untouched, the repair was stopped at three points by the flow's estimate:

==================  ==========  ========================  ======================
stopping point      cells       flow, after extraction    sign-off, ss setup
==================  ==========  ========================  ======================
0.0 ns              149         not extracted             not run
-0.2 ns             132         -0.347 ns                 -0.003 ns (run eco1)
-0.1 ns             134         -0.181 ns                 +0.144 ns (run eco2)
==================  ==========  ========================  ======================

Run eco2 (development build, ``--only frozen,goals,timing``) also read hold +0.062 ns at ff, 134 cells added,
0 moved, 0 resized and 357 nets rerouted, with the frozen check passed. The stopping point is set in the settings (ECO, ``eco_setup_margin``).

What failed or was not checked
------------------------------

The trials' intermediate databases were not kept. Trials 1 to 3 were not extracted or signed off, since the
flow's estimate already missed by more than its 0.3 ns pessimism.
