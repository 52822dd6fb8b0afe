Release 1.2 run in one piece
============================

What was run
------------

A fresh clone of commit b8402d6, with ``build/`` linked to an empty folder under ``/var/cache``, ran
``make signoff SIGNOFF_FLAGS=--record`` (started 13:46:58 UTC on 2026-12-26): the three revisions built from
synthesis (the base to GDS and hand-off views with its spare cells and the release 1.2 clock tree, the second
revision as the ECO on the routed base, the third as the metal-only change on the second's routed database),
the sign-off command on the base and the second revision side by side at five jobs each, then on the third
revision at five jobs, and then the scan shift, four-state, target and equivalence checks on each revision's
netlist.

The target ended with exit status 0 after 8,327 s (2 h 19 min). The layouts and views of the three revisions
took 9 min 18 s, the first pair of sign-off runs 3,914 s (base) and 3,768 s (second revision), the third
revision's 3,796 s, beside the base's release run below, and the own checks about one minute. The largest
process held 9.9 GB (its peak resident size), and no run was ended for memory.

Result
------

The closing lines of the three sign-off runs and of the own checks, from the make log::

    PASS  goals        5 of 5 items passed, 0 s                    (base)
    SIGNOFF PASS gulbene_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 1569 s                 (second revision)
    PASS  goals        9 of 9 items passed, 0 s                    (second revision)
    SIGNOFF PASS gulbene_tm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 1682 s                 (third revision)
    PASS  goals        10 of 10 items passed, 0 s                  (third revision)
    SIGNOFF PASS gulbene_tm_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
    SCAN PASS                                                      (each of the three)
    XCHECK PASS                                                    (RTL and netlist, each of the three)
    targets: 10 of 10 met                                          (each of the three)
    equivalence check: EQUIVALENT (exit 0)                         (second and third revisions)

The equivalence checker's verdict line is given here in other words; its own messages are kept to ``tools/``.

Each run wrote its figures to ``runs/signoff.csv``, which is committed from this run. Every figure of the
three sign-off reports equals that of the runs of each configuration on the build of commit 1f06e9a and its
revisions (run record Clock tree plan of release 1.2), apart from the time of the RTL simulation (89 figures
of the base, 94 of each revision), and each revision's final DEF is the same file byte for byte.

Figures
-------

From the three reports, at ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95 where three are given:

=============================== ========================= ========================= =========================
figure                          base                      second revision           third revision
=============================== ========================= ========================= =========================
setup, func, ns                 +0.207 / +3.161 / +3.610  +0.091 / +3.161 / +3.610  +0.094 / +3.161 / +3.610
setup, shift, ns                +3.298 / +6.976 / +8.477  +3.297 / +6.975 / +8.477  +3.296 / +6.975 / +8.477
hold, both modes, ns            +0.152 / +0.072 / +0.031  +0.153 / +0.073 / +0.031  +0.154 / +0.073 / +0.032
core_clk mean insertion, ns     4.293 / 2.327 / 1.501     4.295 / 2.328 / 1.502     4.296 / 2.329 / 1.502
ahb_hclk mean insertion, ns     0.893 / 0.506 / 0.345     0.893 / 0.506 / 0.345     0.893 / 0.506 / 0.345
core_clk skew over registers    0.325                     0.330                     0.330
at ss, ns
clock slew at tt, ps            145.2                     145.0                     145.0
port skew (worst), ns           0.168                     0.172                     0.171
clock power, mW (goal 9.0)      8.562                     8.566                     8.567
power, mW (SRAMs 111.0)         139.04                    139.05                    139.05
IR drop VDD / VSS               0.121% / 0.120%           0.121% / 0.120%           0.121% / 0.120%
placed cells                    40,778                    40,909                    40,909
cells added / moved / removed   --                        131 / 0 / 0 / 0           0 / 0 / 0 / 0
/ resized
nets rerouted                   --                        337                       35
router and DRC violations       0, 0                      0, 0                      0, 0
=============================== ========================= ========================= =========================

``make clock-levels`` on each run (sign-off's layout and SPEF at ss) gives the core_clk tree over its 4,153
register and SRAM clock pins: base 329 buffers and 13 clock gates, sinks at levels 7 to 9, insertion 4.069 /
4.292 / 4.460 ns (min / mean / max), skew 0.391 ns, 91,638 um of routed wire; second and third revisions
4.071 / 4.295 / 4.467 ns, skew 0.396 ns, 91,640 um. ahb_hclk: 97 pins, 0.889 / 0.893 / 0.899 ns, skew 0.010
ns on all three. Its split of sign-off's clock power adds up to the report's figure on each run (8.5621,
8.5659 and 8.5667 mW). ``make margins`` on the base's run: one setup endpoint within 0.3 ns at ss
(``u_scheduler/decision_serving``, +0.207 ns) and 49 hold endpoints within 0.1 ns at ff, the worst +0.031 ns
at ``u_enqueue_unit/accepted_desc[14]``; the worst SRAM read path, from the falling edge at ``u_desc_mem0``,
has +4.225 ns at ss.

Hand-off views
--------------

In the same build, the read-back rule's command (``scripts/read_handoff.tcl``, one corner a session) ran on
the views of each revision that the make run had written, with ``BUILD_DIR`` and ``HANDOFF_DIR`` set to that
revision's folder. All three: the LEF has 276 pins, none without a shape, each Liberty the same 274 signal pins
and the two clock pins, and the 20 top register paths through the views are met at both corners (worst +1.388
ns at ss, +0.474 ns at ff). Each Liberty carries its own corner: the clock-to-output arc of ``deq_valid``
starts at 5.248 ns in the ss view and 1.792 ns in the ff view of every revision.

Release runs
------------

``signoff run --release`` ran on each configuration in the same clone and build, against the record that the
make run had written: the base's (five jobs) beside the third revision's sign-off above, then the second's
and third's (five jobs each), the second started beside the end of the base's::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    exit 0, 3,712 s
    PASS  frozen       8 of 8 items passed, 1022 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm_eco: 31 passed; not applicable: rebuilt, levels, faults
    exit 0, 3,901 s
    PASS  frozen       8 of 8 items passed, 746 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm_rev3: 31 passed; not applicable: rebuilt, levels, faults
    exit 0, 4,032 s

A scratch build of trial 21 (run record Clock tree plan of release 1.2) ran on five other cores during the
second and third release runs.

A CI rehearsal in a clean clone of commit 52fc482 (this record without this paragraph) with an empty ``HOME``
ran ``.ci/run``: 19 passed, 0 failed, 1,201 s.

Not run
-------

The trials of the run record Clock tree plan of release 1.2 were not run again here. Density and fill are not
judged at the block's level (README, Closed and open).
