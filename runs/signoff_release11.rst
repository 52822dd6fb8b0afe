Release 1.1 run, three revisions from a clean checkout
======================================================

What was run
------------

A fresh clone of commit 517082a, with ``build/`` linked to an empty folder under ``/var/cache``, ran
``make signoff SIGNOFF_FLAGS=--record``: the base from synthesis to GDS and hand-off views with the spare
cells placed after detailed placement, the second revision as the ECO on that routed base, the third revision
as the metal-only change on the second revision's routed database, the sign-off command on the three
configurations side by side at three jobs each, and the scan shift, four-state, target and equivalence checks
on each revision's netlist. It took 5,227 s (87 minutes) and ended with exit status 2.

The base and the third revision ended with SIGNOFF PASS. The second revision's run was ended by the kernel's
out-of-memory killer after its slack check, at 4,026 s, before its verdict (``Out of memory: Killed process
4331 (python3)``, 9.0 GB resident), while the three runs and their tools held about 44 of the machine's 47 GB.
Every own check passed on the three netlists. The second revision's sign-off was then run again alone, on the
same build and commit, with ``--record`` and five jobs, beside the base's release run (below). The make target
now runs the base and the second revision side by side and the third after them, which has not yet been run in
one piece.

Result
------

From the make run::

    SIGNOFF PASS gulbene_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gulbene_tm_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  slack        48 of 48 items passed, 4026 s      (second revision, its last line)
    SCAN PASS                                             (each of the three)
    XCHECK PASS                                           (RTL and netlist, each of the three)
    targets: 10 of 10 met                                 (each of the three)
    equivalence check: EQUIVALENT (exit 0)                (second and third revisions)
    make: *** [Makefile:345: signoff] Error 1

The equivalence checker's verdict line is given here in other words; its own messages are kept to ``tools/``.

From the second revision's run alone::

    PASS  frozen       8 of 8 items passed, 734 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS gulbene_tm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    exit 0 seconds 3715

Figures
-------

The base column of release 1.0.1 (run record Release 1.0.1 run) is given for the figures that moved.

=================================  ====================  ==================  ==================  ==================
figure                             base, release 1.0.1   base                second revision     third revision
=================================  ====================  ==================  ==================  ==================
setup slack, func, ss / tt / ff    +0.420 / +3.020 /     +0.334 / +3.033 /   +0.216 / +3.032 /   +0.215 / +3.032 /
                                   +3.548 ns             +3.553 ns           +3.553 ns           +3.553 ns
setup slack, shift, ss / tt / ff   +4.876 / +7.759 /     +4.731 / +7.659 /   +4.485 / +7.573 /   +4.485 / +7.573 /
                                   +8.164 ns             +8.090 ns           +8.090 ns           +8.090 ns
hold slack, ss / tt / ff, both     +0.229 / +0.117 /     +0.341 / +0.161 /   +0.342 / +0.156 /   +0.342 / +0.156 /
modes                              +0.062 ns             +0.075 ns           +0.075 ns           +0.075 ns
core_clk latency / skew, ss        3.958 / 0.305 ns      3.669 / 0.423 ns    3.671 / 0.423 ns    3.671 / 0.424 ns
port skew, ss                      0.164 ns              0.218 ns            0.219 ns            0.219 ns
static drop VDD / VSS              0.121 / 0.120%        0.121 / 0.120%      0.121 / 0.120%      0.121 / 0.120%
power (macros)                     142.2 (111.0) mW      141.1 (111.0) mW    141.1 (111.0) mW    141.1 (111.0) mW
placed cells, utilization          39,918, 47.40%        40,434, 47.48%      40,564, 47.49%      40,564, 47.49%
signal wire, vias                  3.573 m, 424,613      3.574 m, 426,275    3.585 m, 428,513    3.586 m, 428,686
cells added / removed / moved /    n/a                   n/a                 130 / 0 / 0 / 0,    0 / 0 / 0 / 0, 45
resized, nets rerouted                                                       371
coverage, lines / branches         98.3 / 98.1%          98.3 / 98.1%        98.3 / 98.1%        98.3 / 98.1%
mutants caught, all / control      29 of 30, 17 of 20    29 of 30, 17 of 20  29 of 30, 17 of 20  29 of 30, 17 of 20
=================================  ====================  ==================  ==================  ==================

TNS is zero in every mode and corner of the three revisions. The worst VDD drop is at ``u_desc_mem2``
(2.18 mV) and the worst VSS drop at ``u_trace_mem`` (2.15 mV), both of a 1.8 V supply, in every revision.
The worst setup path of the base runs from ``u_scheduler/old_pointer[3]`` to ``u_scheduler/decision_serving``,
and that of the third revision is the second revision's, from ``u_codel_unit/copy_word1[26]`` to
``u_codel_unit/law_rate[2]`` through the re-entry logic. The worst hold path of the base is ``enq_desc[53]``
into its port register, and of the third revision ``scan_in[3]`` into the first flop of chain 3.

Spare cells
-----------

The base holds 21 clusters of 30 logic cells and two ties (630 spare logic cells, 1.6% of the 39,762 other
placed cells, and 42 ties), shared out as the floorplan notes give (Gulbene-TM floorplan, Spare cells). The
stage's report::

    near u_register_file: 88 registers, distance to the nearest cluster median 20.0 um, 90th percentile 54.6 um, largest 105.7 um
    near u_ahb_slave: 93 registers, distance to the nearest cluster median 190.7 um, 90th percentile 269.1 um, largest 315.6 um
    near u_codel_unit: 67 registers, distance to the nearest cluster median 23.1 um, 90th percentile 53.5 um, largest 85.0 um
    near u_scheduler: 2127 registers, distance to the nearest cluster median 82.9 um, 90th percentile 129.7 um, largest 183.1 um

The third revision maps its seven cells onto cluster 3 of the register file, 1,352 um in all from the 16
interval bits by Manhattan distance, and leaves 623 spares::

    Patch of 7 cells on spare cluster 3, 1352.0 um in all from the 16 register bits
    Spare cells: 630, used by this change 7, free before it 630, left 623

Its frozen check passed every item with base layers kept (ports, pins, pin order, outline, clock tree, base
layers, met5, via4: 0 changes each), and its goals: 0 cells added, removed, moved or resized, and 45 nets
rerouted against at most 50. Its route stage left no router or antenna violation, and its global route
session carried an overflow of 2 (1 on met1 and 1 on met3) that the detailed router resolved. The global
router's grid of that session (``build/gulbene_tm_rev3/reports/congestion_global_route.rpt``)::

    layer  direction      tracks   resource     demand    usage  overflow    over    >=90%   >=100%     peak
    met1   horizontal    2706680     969703        228    0.02%         1       1        2        2     100%
    met2   vertical      2001084     848480        312    0.04%         0       0        0        0      75%
    met3   horizontal    1353340     560394        958    0.17%         1       1        8        8     100%
    met4   vertical      1000542     395862         80    0.02%         0       0        0        0      25%

The third revision's static drop is the base's on each rail: VDD 0.121% (2.18 mV at ``u_desc_mem2``) and
VSS 0.120% (2.15 mV at ``u_trace_mem``). Its worst setup slack is +0.215 ns (func), +4.485 ns (shift) at ss,
+3.032 and +7.573 ns at tt and +3.553 and +8.090 ns at ff, and its worst hold slack +0.342, +0.156 and
+0.075 ns at ss, tt and ff in both modes. The clamp's own path, from the register crossing's written data through the
spares into bit 0 of the interval register, has +5.520 ns of setup at ss and +0.777 ns of hold at ff.

Why the figures moved
---------------------

The spare clusters are fixed cells placed before the clock tree, so the tree, the repairs at the tree and at
global route, and the routes all start from another placement. The tree came out with another shape: the
core_clk skew at ss rose from 0.305 to 0.423 ns, between the port registers of the free list on the earliest
leaf (3.451 ns) and the trace-write registers behind the trace clock gate near ``u_trace_mem`` (3.875 ns), and
the mean insertion fell from 3.958 to 3.669 ns. Setup at ss lost 0.086 ns (func) and 0.145 ns (shift), hold
at ff gained 0.013 ns, and the port skew rose to 0.218 ns, within its 0.5 ns limit. The spares add 672 cells
and 0.08 points of utilization. Their leakage is too small to show, and the power fell by 1.1 mW with the tree's
clock power (10.7 mW against 11.8).

The base's global route ended its repair with an overflow of 4 tracks on met2, after antenna repair, where
release 1.0.1 had none, and the detailed router routed it with no violation. The second revision's
incremental global route carried an overflow of 12 (7 on met1, 2 on met2, 3 on met3), with its peak at
1621 to 1628, 628 to 635 um, beside spare cluster 8 of the CoDel unit, which now takes room where the re-entry
logic goes. The detailed router routed it with no violation.

The second revision was made again on the new base by the same scripts. It adds 130 cells (104 of the
re-entry logic, one tie cell and 25 buffers) where it added 134 (with 29 buffers), removes, moves and resizes
none, and reroutes 371 nets where it rerouted 348, within its 150 added and 300 moved cells. Its worst setup
path is the same, from ``u_codel_unit/copy_word1[26]`` to ``u_codel_unit/law_rate[2]`` through the re-entry
logic, and its slack at ss rose from +0.187 to +0.216 ns with the new placement of the base's CoDel logic.
Its hold slack is the base's.

Trial on the first spare layout
-------------------------------

Before the run above, partial sign-off runs (``--only logic,layout,decks,timing``) on the first layout with
spares, where each spare cell took the tie on its side of the cluster, passed every check that finished but
one::

    FAIL  routing      5 of 6 items passed, 997 s
            fail rules/Cut_Spacing/mcon: 1 in .../routing/violations.txt: spare6_tie_1_low at 1308.010 626.960 um

Two contacts of one tie net sat too close on neighbouring pins of a spare ``nand2_2``, which the router does
not check within a net. A spare cell's inputs now alternate between the two ties (design review, P11), and
the release run's routing check passed on all three revisions. The second and third revisions' partial runs
were stopped before their verdicts; the second's routing check had been ended by the memory limit, with
three runs side by side at four and five jobs.

Not run
-------

The make target in its new order (two configurations side by side, then the third) did not run in one piece
in this run; it did later, at commit 3ee1624, with the same figures (run record Release 1.1 run in one
piece), which also gives the correlation of the flow's extraction on this layout. The margins of the fifth
whole sign-off run were not run again on this layout apart from those correlation sessions.

Release runs
------------

``signoff run --release`` ran on each configuration in the same build, against the record that the runs
above had written: the base's (five jobs) beside the second revision's run again, the third revision's (five
jobs) beside the CI rehearsal, and the second revision's (five jobs) after that rehearsal::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    exit 0 seconds 3708
    PASS  frozen       8 of 8 items passed, 1652 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm_eco: 31 passed; not applicable: rebuilt, levels, faults
    exit 0 seconds 4050
    PASS  frozen       8 of 8 items passed, 815 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm_rev3: 31 passed; not applicable: rebuilt, levels, faults
    exit 0 seconds 3717

A CI rehearsal in a clean clone of commit b7e42b0 with an empty ``HOME`` ran ``.ci/run``: 19 passed, 0 failed,
1,104 s.
