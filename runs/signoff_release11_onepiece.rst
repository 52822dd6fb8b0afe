Release 1.1 run in one piece
============================

What was run
------------

A fresh clone of commit 3ee1624, with ``build/`` linked to an empty folder under ``/var/cache``, ran
``make signoff SIGNOFF_FLAGS=--record`` in the target's present order: the three revisions built from
synthesis (the base to GDS and hand-off views with its spare cells, the second revision as the ECO on the
routed base, the third as the metal-only change on the second's routed database), the sign-off command on the
base and the second revision side by side at five jobs each, then on the third revision at five jobs, and
then the scan shift, four-state, target and equivalence checks on each revision's netlist. The design files
of 3ee1624 are those of the release 1.1 run (commit 517082a); the commits between them change the order of
the sign-off runs in the make target, one comment of a unit bench, run records and documents.

The target ended with exit status 0 after 8,362 s (2 h 19 min). The layouts and views of the three revisions
took about 4.5 minutes, the first pair of sign-off runs 3,604 s (base) and 3,666 s (second revision), the
third revision's 4,338 s, beside the base's release run below, and the own checks about one minute. The
largest process held 10.7 GB (its peak resident size), and no run was ended for memory; in one look during
the first pair, 29 of the machine's 47 GB were in use.

Result
------

The closing lines of the three sign-off runs and of the own checks, from the make log::

    SIGNOFF PASS gulbene_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 2332 s                 (second revision)
    PASS  goals        8 of 8 items passed, 0 s                    (second revision)
    SIGNOFF PASS gulbene_tm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 1322 s                 (third revision)
    PASS  goals        9 of 9 items passed, 0 s                    (third revision)
    SIGNOFF PASS gulbene_tm_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
    SCAN PASS                                                      (each of the three)
    XCHECK PASS                                                    (RTL and netlist, each of the three)
    targets: 10 of 10 met                                          (each of the three)
    equivalence check: EQUIVALENT (exit 0)                         (second and third revisions)

The equivalence checker's verdict line is given here in other words; its own messages are kept to ``tools/``.

Each run wrote its figures to ``runs/signoff.csv``, and the file came out the same as the committed one, which
the release 1.1 run had written. Every figure of the three sign-off reports equals that run's, apart from the
time of the RTL simulation (89 figures of the base, 94 of each revision), and each revision's final DEF is the
same file byte for byte. The base's GDS has the same size as that run's and differs in 3,128 bytes, the first
of them in the library header's date; the GDS files were not compared shape by shape. The figures of the run
record Release 1.1 run therefore stand for this run too: setup slack func at ss +0.334, +0.216 and +0.215 ns
for the base, second and third revision, hold at ff +0.075 ns on all three, 130 cells added by the second
revision and none added, removed, moved or resized by the third, with 45 nets rerouted.

Release runs
------------

``signoff run --release`` ran on each configuration in the same clone and build, against the record that the
make run had written: the base's (five jobs) beside the third revision's sign-off above, then the second's and
third's (five jobs each) side by side::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    exit 0 seconds 4345
    PASS  frozen       8 of 8 items passed, 2319 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm_eco: 31 passed; not applicable: rebuilt, levels, faults
    exit 0 seconds 4587
    PASS  frozen       8 of 8 items passed, 3700 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm_rev3: 31 passed; not applicable: rebuilt, levels, faults
    exit 0 seconds 4175

A CI rehearsal in a clean clone of commit 0fa8fa2 (this record without this paragraph) with an empty ``HOME``
ran ``.ci/run``: 19 passed, 0 failed, 1,623 s.

Correlation
-----------

``make correlation`` (added after this run, and run on its build) timed the base's signed-off database once
with sign-off's SPEF and once with the flow's, one corner a session, with the same timer and constraints:

==========================================  ================  ================
figure                                      sign-off SPEF     flow SPEF
==========================================  ================  ================
worst setup, func, ss (decision_serving)    +0.334 ns         +0.043 ns
endpoints within 0.5 ns of setup at ss      1                 4
worst hold, func, ff (enq_desc[53] port     +0.075 ns         +0.081 ns
register)
endpoints within 0.1 ns of hold at ff       18                13
core_clk at ss, min / mean / max            3.451 / 3.670 /   3.420 / 3.580 /
                                            3.875 ns          3.767 ns
core_clk skew at ss                         0.424 ns          0.347 ns
==========================================  ================  ================

With sign-off's SPEF the timer gives sign-off's own worst setup, +0.334 ns at the same endpoint, so the gap
lies in the extraction, as on the layout of the fifth whole sign-off run (run record Fifth whole sign-off run,
Correlation). The flow reads setup 0.291 ns low at ss, as before (0.30 to 0.33 ns). On hold it now reads
0.006 ns high at ff, where it read 0.004 ns low before: well within the 0.10 ns margin that each hold repair
of the flow keeps (layout settings). Of the 0.424 ns of skew, 0.077 ns comes from sign-off's extraction of the
clock nets; the flow's own figure, 0.347 ns, was 0.189 ns on that earlier layout (run record Fifth whole
sign-off run, Clock trees), so most of the rise with the spares lies in the tree itself: the free list's port
registers on leaf 207 (26 sinks, 3.451 ns) against the trace-write registers behind the trace clock gate in
the south-west (3.875 ns).

Not run
-------

The make run does not read the hand-off views back. ``make handoff-readback`` ran after it on the base's
views of the same build: 276 pins in the LEF and in each Liberty with the same names and directions, none
without a shape, and the 20 top register paths met at both corners. The second and third revisions' views
were not read back in this build. The margins target was not run apart from the correlation sessions above.
