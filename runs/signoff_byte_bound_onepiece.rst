Byte-bound sources run in one piece
===================================

What was run
------------

A fresh clone of commit d20d9bb, with ``build/`` linked to an empty folder under ``/var/cache``, ran ``make
signoff SIGNOFF_FLAGS=--record`` (started 15:12:20 UTC on 2026-12-27): the three revisions built from
synthesis, the sign-off command on the base and the second revision side by side at five jobs each, then on
the third revision at five jobs, and then the scan shift, four-state, target and equivalence checks on each
revision's netlist. The commit carries the CoDel byte bound, the simulated SRAM view at ss and the clock tree of
200 um leaves (run records CoDel byte bound and the SRAMs' slow view; Clock power on the byte-bound base), and
lists the locked ``registers`` and ``reentry`` runs as open in ``tb/pending`` (README, State of the sources).

The target ended with exit status 0 after 6,954 s (1 h 56 min): the layouts and views of the three revisions
7 min 53 s, the base's sign-off 2,889 s and the second revision's 2,989 s side by side, the third revision's
3,454 s, and the own checks 37 s. A CI rehearsal of the same commit ran on a second clean clone during the
layouts and the first pair of runs.

Result
------

The closing lines of the three sign-off runs and of the own checks, from the make log::

    OPEN  bench        13 of 15 items passed, 1359 s               (base)
    OPEN  coverage     1 of 2 items passed, 2586 s
    OPEN  mutants      0 of 1 items passed, 2686 s
    OPEN  gatesim      18 of 22 items passed, 2725 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN gulbene_tm (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 845 s                  (second revision)
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN gulbene_tm_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 1379 s                 (third revision)
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF OPEN gulbene_tm_rev3 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record
    SCAN PASS                                                      (each of the three)
    XCHECK PASS                                                    (RTL and netlist, each of the three)
    targets: 10 of 10 met                                          (each of the three)
    equivalence check: EQUIVALENT (exit 0)                         (second and third revisions)

The equivalence checker's verdict line is given here in other words; its own messages are kept to ``tools/``.
The open checks are those of the rows in ``tb/pending``: on each revision the bench and the gate-level runs
(on the synthesized and the final netlist) fail in the ``registers`` and ``reentry`` runs alone, coverage is
not measured because those runs fail, and the mutant check does not run. Every other check passes. Not
applicable: ``record``, because the run wrote it.

Each run wrote its figures to ``runs/signoff.csv``, which is committed from this run in place of release
1.2.1's. The final DEF and netlist of each revision are the same files, byte for byte, as those of the build
folder's sign-off runs in the run record Clock power on the byte-bound base, and the figures that record
quotes from those runs (setup, hold, clock power, skew, insertion, power, worst slew, cells added and nets
rerouted) are the same here.

Figures
-------

From the three reports, at ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95 where three are given:

======================== ========================== ========================== ==========================
figure                   base                       second revision            third revision
======================== ========================== ========================== ==========================
setup, func, ns          +0.222 / +3.082 / +3.549   +0.133 / +3.082 / +3.549   +0.134 / +3.081 / +3.548
setup, shift, ns         +4.378 / +7.863 / +8.588   +4.378 / +7.862 / +8.588   +4.378 / +7.862 / +8.588
hold, both modes, ns     +0.460 / +0.243 / +0.142   +0.464 / +0.245 / +0.142   +0.465 / +0.246 / +0.142
core_clk mean insertion, 4.137 / 2.257 / 1.471      4.139 / 2.258 / 1.471      4.139 / 2.258 / 1.471
ns
ahb_hclk mean insertion, 0.833 / 0.472 / 0.320      0.833 / 0.472 / 0.320      0.833 / 0.472 / 0.320
ns
core_clk skew over       0.415                      0.415                      0.415
registers at ss, ns
clock slew at tt, ps     140.3                      140.3                      140.3
port skew (worst), ns    0.210                      0.209                      0.208
clock power, mW (goal    8.757                      8.763                      8.763
9.0)
power, mW (SRAMs 111.0)  139.38                     139.39                     139.39
IR drop                  0.121%                     0.121%                     0.121%
worst slew at ss, ns     1.307 (SRAM address pin,   1.307                      1.307
(limit 1.5)              ``u_desc_mem3``)
placed cells             40,823                     40,970                     40,970
cells added / moved /    --                         147 / 0 / 0 / 0            0 / 0 / 0 / 0
removed / resized
nets rerouted            --                         346                        35
router and DRC           0, 0                       0, 0                       0, 0
violations
======================== ========================== ========================== ==========================

The global-route overflow of the project's congestion report is that of the run record Clock power on the
byte-bound base, on the same layouts: 2 gcells in the base (met2) and in the second revision's incremental
route (met1), 0 in the third's.

Own checks on these netlists
----------------------------

``make registers-gates`` and ``make reentry-gates`` were added after this commit (commits d9f513d to 3f9744f).
They ran afterwards from the main checkout, with ``CHECK_NETLIST`` set to each revision's final netlist of this
build and ``RTL_FILES`` to that revision's sources: on all three, the registers run failed in the listed
counter write lines alone (8 mismatches; the ``INTERVAL`` read-back of 65535 gave 65535, 65535 and 65534 as
each revision's bench expects), and the reentry run printed exactly the 11 listed lines.

Hand-off views
--------------

In the same build, the read-back rule's command (``scripts/read_handoff.tcl``, one corner a session) ran on
the views of each revision that the make run had written, with ``BUILD_DIR`` and ``HANDOFF_DIR`` set to that
revision's folder. All three: the LEF has 276 pins, none without a shape, each Liberty the same 274 signal
pins and the two clock pins, no pin in one view alone, and the 20 top register paths through the views are
met at both corners (worst +1.584 ns at ss, +0.508 ns at ff). Each Liberty carries its own corner: the
clock-to-output arc of ``deq_valid`` starts at 5.398 ns in the ss view and 1.841 ns in the ff view of every
revision. The read-back times the block with ideal clocks, so its paths take the views' clock-to-output arcs
less their internal clock latency (``deq_valid`` at 1.686 ns at ss).

Not run
-------

* ``signoff run --release``: its bars take nothing open, and the rows above are open.
* ``make clock-levels``, ``make margins``, ``make correlation`` and ``make patch-budgets`` on this build. The
  first and last ran on the build folder's runs of the same layouts (run record Clock power on the byte-bound
  base).

CI rehearsals
-------------

Each a clean clone, with ``build/`` on an empty folder and an empty HOME, running
``.ci/run``: commit d20d9bb, 21 passed and 0 failed, the function check ending SIGNOFF PARTIAL with bench,
coverage and mutants open on the rows of ``tb/pending``; commit de6ad38, with the listed registers and reentry
checks in RTL and on the placed netlist, 27 passed and 0 failed in 922 s.
