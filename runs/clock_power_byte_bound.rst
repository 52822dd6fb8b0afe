Clock power on the byte-bound base
==================================

Sign-off of the sources with the CoDel byte bound and the SRAMs' slow view (run record CoDel byte bound and
the SRAMs' slow view) failed three checks that the locked testbench does not decide: the slew of 277 SRAM
outputs at ss, the clock power of the base (9.26 mW against the goal of 9.0), and the cells that the second
revision adds (165 against 150). This record holds the causes found and the runs made for them. All runs are
in the project's build folder on this machine, at eight pinned threads for the layouts.

SRAM output slew at ss
----------------------

The slew limit on the SRAMs' dout pins is the ``default_max_transition`` of 0.5 ns that sign-off's view of
the macro took from the kit's 25 C typical view. The simulated output at ss, 1.60 V, 100 C takes 0.58 ns even
at 0.002 pF. ``scripts/sram_liberty.py --cell-lib`` now gives sign-off's view the limit of the standard-cell
library of the same corner, 1.5 ns (commit 5064d53). The layout's copy keeps the kit's 0.5 ns: a first run with
1.5 ns in the layout's copy too moved the placement (the repair no longer shortened the dout loads), after
which the spare stage's check on the scheduler failed (90th percentile 159.0 um from a cluster, over 150). That
run and two built on it (the scheduler's clusters placed at a split of its registers alone, then a second
revision that started 14.5 ns short with 12 cells legalized up to 243 um away, 215 cells added, and a third
revision whose global route added an antenna diode, which the metal-only stage refuses) were not kept. The
electrical check now passes on the base.

Every layout stage now depends on the content of the SRAM views, and the clock tree stage on the tree
builder's options; before, neither started the flow again.

Clock tree
----------

Cause. With the simulated SRAM view, placement puts the SRAM reads' capture registers by the macros: those of
``u_desc_mem0`` lay at x = 1026 to 1467 um on release 1.2.1's placement and lie at x = 245 to 973 um now. The
registers spread over 173 cells of 100 um against 164. The tree builder, bounded to 0.15 ns of skew, kept back
401 ps for routing (its own report), which took up the whole bound, and balanced to no skew.

Builder alone, on the byte-bound base's placement (clock power by the timer on the placement estimates, the
slow corner's cells and default activity; a comparison between trees, not a figure of the workload):

==========================================  =======  ========  ============  =============
builder's options                           buffers  wire, mm  latency, ns   clock power,
                                                               (its own)     mW (timer)
==========================================  =======  ========  ============  =============
release 1.2.1's placement, bound 0.15 ns    311      83.7      3.31 to 3.44  7.34
bound 0.15 ns                               436      93.7      3.88 to 4.08  7.80
bound 0.5 ns                                406      92.4      3.65 to 3.88  7.63
bound 0 (no skew on purpose)                401      91.3      3.32 to 3.54  8.21
no bound                                    397      87.4      3.47 to 3.73  7.49
no bound, leaves within 200 um              373      88.8      3.42 to 3.56  7.36
no bound, leaves within 120 um              480      89.5      3.21 to 3.45  7.89
no bound, data paths not timed              424      93.2      3.38 to 3.66  7.52
==========================================  =======  ========  ============  =============

Routed base (clock group of the timer's report on the flow's slow SPEF with the typical cells, and sign-off's
clock power on the bench's workload):

===================================================  ===============  ==================
base                                                 timer, mW        sign-off, mW
===================================================  ===============  ==================
bound 0.15 ns (as built before)                      not read         9.26
no bound (commit 3f0970d)                            9.82             9.174
and every level above the leaves on the non-default  9.64             not run
rule
and SRAM leaves fed from within 200 um (two nearest  9.61             not run
otherwise; 600 um and five before)
and leaves within 200 um (commit bceac98)            9.43             8.757
===================================================  ===============  ==================

The non-default rule keeps the default width and takes 2.4 to 4.6 times the default spacing; with it on every
level above the leaves (110 rule entries in the DEF against 21) the detailed route ended with no violations. The
nets that carry the SRAM leaves' feeds fell from 20.3 to 15.6 mm of routed wire.

``make clock-levels`` on the final base's sign-off run: 391 buffers and 13 clock gates, sinks at levels 6 to 8,
93.5 mm of routed clock wire, insertion 3.932 / 4.137 / 4.347 ns, skew 0.415 ns over the registers and SRAM
pins (SRAM pins alone 3.985 to 4.132 ns). Clock power 8.757 mW: buffers 2.735 mW internal and 5.985 mW
switching, the leaf nets (level 7) 3.955 mW of it, the level above them 1.125 mW.

Second revision
---------------

On the base with the unbounded tree the ECO added 137 cells and the flow's routed report read -0.004 ns, on a
path through a ``clkbuf_1`` that the repair had put in: it met its placement estimate and took 0.75 ns into
41 fF when routed. Trials, each a whole second revision in a scratch copy of the build (routed slack from the
flow's report, both corners in one session):

=====================================================  =====  ============  ==============================
ECO repair                                             added  routed, ns    kept
=====================================================  =====  ============  ==============================
as before (stops 0.2 ns short by estimate)             137    -0.004        no
stops 0.15 ns short                                    138    -0.063        no
and a sizing pass aiming at +0.1 ns                    137    -0.004        no (it sized nothing)
and that pass with sizing priced at 30% of area        137    -0.004        no
clkbuf_1 and buf_1 left out                            142    +0.054        yes
on the final base, 0.2 ns short                        151    +0.136        no
on the final base, 0.3 ns short                        147    +0.131        yes (commit bceac98)
=====================================================  =====  ============  ==============================

``make patch-budgets`` on the final base's sign-off run found 3 of the patch's 82 inputs later than budgeted
(``law_rate_in_3`` to ``_5``, by up to 0.068 ns) and no output needed earlier. With that budget raised to 10.4
ns the patch mapped to 116 cells and the ECO added 158, so the budgets stay as committed; the routed slack of
+0.131 ns takes the 0.068 ns.

Sign-off
--------

Base, ``signoff run signoff/gulbene_tm.toml -j 10`` on the final layout::

    FAIL  bench        13 of 15 items passed, 1302 s
    ERROR coverage     1 of 2 items passed, 1366 s
    OPEN  mutants      0 of 1 items passed, 1486 s
    FAIL  gatesim      18 of 22 items passed, 1488 s
    SIGNOFF FAIL gulbene_tm (not signed off): 26 passed; failed: bench, coverage, gatesim; open: mutants;
    not applicable: frozen, rebuilt, levels, faults

The four failures are the locked testbench's ``registers`` and ``reentry`` runs (run record CoDel byte bound
and the SRAMs' slow view). Electrical, goals (clock power 8.757 mW) and every layout check pass. Setup at ss
+0.222 ns, hold +0.142 ns (ff), clock slew at tt 140.3 ps, power 139.4 mW.

The second and third revisions, made again by their scripts on the final base (``-j 7`` each, side by
side), fail the same checks for the same runs and pass every other::

    SIGNOFF FAIL gulbene_tm_eco (not signed off): 27 passed; failed: bench, coverage, gatesim; open: mutants;
    not applicable: rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 582 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL gulbene_tm_rev3 (not signed off): 27 passed; failed: bench, coverage, gatesim; open: mutants;
    not applicable: rebuilt, levels, faults

==========================  ==============  ============  ============  ============
sign-off figure             release 1.2.1   base          second        third
                            (base)                        revision      revision
==========================  ==============  ============  ============  ============
setup at ss, ns             +0.207          +0.222        +0.133        +0.134
hold at ff, ns              +0.031          +0.142        +0.142        +0.142
clock power, mW             8.56            8.757         8.763         8.763
mean insertion at ss, ns    4.293           4.137         4.139         4.139
skew over registers, ns     0.325           0.415         0.415         0.415
clock slew at tt, ps        145.2           140.3         140.3         140.3
power, mW                   139.0           139.4         139.4         139.4
cells added                 n/a             n/a           147           0
nets rerouted               n/a             n/a           346           35
==========================  ==============  ============  ============  ============

The worst SRAM read path at ss, by the router's timer on sign-off's SPEF of the base with the project's
constraints, is ``u_flow_mem0`` into ``read_data[16]``, +0.995 ns. The electrical check's worst slew is
1.307 ns at an address pin of ``u_desc_mem3``, within the 1.5 ns limit but just beyond the 1.3 ns up to which
the view's setup tables were simulated.

Global route, by the project's congestion report (``make congestion``; its picture of the base is kept as
``runs/congestion_byte_bound.png``): the base 2 gcells over on met2 (release 1.2.1: 0), the second revision's
incremental route 2 on met1, the third's 0. The detailed routes of all three end with no violations, and
sign-off's routing and DRC checks pass. ``runs/layout_byte_bound.png`` is the base's detailed route, drawn by
``scripts/routed_picture.tcl`` from its DEF.

``make handoff-readback`` on the base's views, one corner a session: 276 pins, none without a shape, the same
pins in the LEF and the Liberty, and every path it reports met at both corners. Not run: the read-back of the
second and third revisions' views, a clean-checkout ``make signoff`` in one piece, the release runs and ``make
correlation`` on these layouts.

CI rehearsal: a clean clone of a0402fa with an empty HOME ran ``.ci/run``: 18 passed, 1 failed, the function
check (bench and coverage failed and mutants open, on the registers and reentry runs). The clone of 7ca8582
before it also failed ``make early``, which had not built sign-off's SRAM views (commit a0402fa).
