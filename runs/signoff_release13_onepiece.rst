Release 1.3 run in one piece
============================

What was run
------------

A fresh clone of commit cdd637e, with ``build/`` linked to an empty folder under ``/var/cache``, ran ``make
signoff SIGNOFF_FLAGS=--record`` (started 20:10:48 UTC on 2026-12-27): the three revisions built from
synthesis, the sign-off command on the base and the second revision side by side at five jobs each, then on
the third revision at five jobs, and then the scan shift, four-state, target and equivalence checks on each
revision's netlist. The commit carries the CoDel byte bound, the simulated SRAM view at ss and the clock tree of
200 um leaves (run records CoDel byte bound and the SRAMs' slow view; Clock power on the byte-bound base), and
the locked testbench as corrected for the byte bound, with its list of open items empty.

The testbench's corrected cases
-------------------------------

The locked ``registers`` run's ``DROP_COUNT`` and ``MARK_COUNT`` counter write bursts are now 40 descriptors of
1514 bytes in flow 32, followed by one of 1000 bytes in flow 33 and one in flow 34, 4 and 8 cycles after the
last, and the burst's last signal is taken from flow 32's last served decision in the model's log. Each
``reentry`` case feeds its first episode until its last counted mark keeps 24 of the 64-byte descriptors
behind it, and the scrub case enters 7 ticks ahead in place of 6. Before, both runs failed on every revision
once CoDel kept the byte bound, and stood open with coverage and mutants (run record Byte-bound sources run in
one piece); the checks that stood in for them are gone from the test command and from ``make signoff``.

In the team's simulator, before the run, the third revision's ``registers`` run passed whole (``make
interval-clamp-registers``) and its bad case still failed the second revision's RTL at the four ``INTERVAL``
read-backs alone. Sign-off's function checks on the three revisions' sources of the build folder (``--only
lock,design,bench,coverage,mutants``, four jobs each) passed bench (15 of 15) and coverage on the base and the
third revision, and the mutant check on both with the same four survivors, which no port can show (Gulbene-TM
verification, Limits); the second revision's run was stopped once the one-piece run had started. During the
release runs, the ``registers`` and ``reentry`` runs of each revision's RTL and bench passed in the team's
simulator with no mismatch.

Result
------

The target ended with exit status 0 after 7,020 s: the layouts and views of the three revisions about 8
minutes, the base's sign-off 3,103 s and the second revision's 3,114 s side by side, the third revision's
3,391 s (beside the base's release run), and the own checks 43 s. The final DEF and netlist of
each revision are the same files, byte for byte, as those of the run record Byte-bound sources run in one
piece, so every layout figure below equals that record's. Closing lines, from the make log::

    PASS  bench        15 of 15 items passed, 2337 s               (base)
    PASS  coverage     3 of 3 items passed, 1623 s
    PASS  gatesim      22 of 22 items passed, 2890 s
    PASS  mutants      2 of 2 items passed, 3103 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS gulbene_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 2440 s                 (second revision)
    PASS  mutants      2 of 2 items passed, 3114 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS gulbene_tm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 786 s                  (third revision)
    PASS  mutants      2 of 2 items passed, 3045 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS gulbene_tm_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
    SCAN PASS                                                      (each of the three)
    XCHECK PASS                                                    (RTL and netlist, each of the three)
    targets: 10 of 10 met                                          (each of the three)
    equivalence check: EQUIVALENT (exit 0)                         (second and third revisions)

The equivalence checker's verdict line is given here in other words; its own messages are kept to ``tools/``.
Not applicable: ``record``, because the run wrote it. Each run wrote its 15 figures to ``runs/signoff.csv``,
which came out the same, byte for byte, as the committed record of the run before, since every figure is the
same. Coverage reads 98.35% of lines on the base, and the mutant check 96.7% of mutants killed (85.0% of the
control mutants), with the four survivors of Gulbene-TM verification, Limits, on each revision.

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
placed cells             40,823                     40,970                     40,970
cells added / moved /    --                         147 / 0 / 0 / 0            0 / 0 / 0 / 0
removed / resized
nets rerouted            --                         346                        35
router and DRC           0, 0                       0, 0                       0, 0
violations
======================== ========================== ========================== ==========================

After the make run, in the same clone: ``make clock-levels`` on each revision's sign-off run gave core_clk
3.932 / 4.137 / 4.347 ns over the 4,176 register and SRAM clock pins (skew 0.415 ns; the SRAM pins alone 3.985
to 4.132 ns), 391 buffers and 13 clock gates, 93.5 mm of routed clock wire, and ahb_hclk 0.816 / 0.833 / 0.840
ns (skew 0.024 ns), the same on the three revisions within 0.001 ns; its split of clock power equals
sign-off's to 0.0000 mW. The worst SRAM read path at ss, by the router's timer on the base's sign-off SPEF with
the functional constraints, is ``g_flow_store.u_flow_mem0`` into ``read_data[16]``, +0.994 ns. Removal of
``ahb_hresetn`` at ff has +0.248 ns (sign-off's hold report).

Release runs
------------

``signoff run --release`` ran on each configuration in the same clone and build, against the record that the
make run had written: the base's (five jobs) beside the third revision's sign-off above, then the second's
and third's side by side (five jobs each)::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    exit 0, 3,055 s
    PASS  frozen       8 of 8 items passed, 1549 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm_eco: 31 passed; not applicable: rebuilt, levels, faults
    exit 0, 3,010 s
    PASS  frozen       8 of 8 items passed, 799 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm_rev3: 31 passed; not applicable: rebuilt, levels, faults
    exit 0, 3,287 s

Every other check of each release run passed as well.

Hand-off views
--------------

In the same build, the read-back rule's command (``scripts/read_handoff.tcl``, one corner a session) ran on
the views of each revision that the make run had written, with ``BUILD_DIR`` and ``HANDOFF_DIR`` set to that
revision's folder. All three: the LEF has 276 pins, none without a shape, each Liberty the same 274 signal
pins and the two clock pins, no pin in one view alone, and the 20 top register paths through the views are
met at both corners (worst +1.584 ns at ss, +0.508 ns at ff). Each Liberty carries its own corner: the
clock-to-output arc of ``deq_valid`` starts at 5.398 ns in the ss view and 1.841 ns in the ff view of every
revision.

Layout trials (not kept)
------------------------

The byte-bound layouts end global route 2 gcells over in the base (met2, at a corner of ``u_desc_mem3``, the
worst with 9 wires on 8 tracks) and in the second
revision's incremental route (met1), and read 0.415 ns of core_clk skew over the registers, where release
1.2.1 had 0 and 0.325 ns. The trials below ran in scratch copies of the build, from the base's clock tree
stage onward (placement and tree unchanged), at eight pinned threads. Arrivals are at ss with the derates
lifted, on the flow's SPEF of each final DEF (the open extractor with sign-off's rules); the kept base reads
3.932 to 4.347 ns on sign-off's own SPEF, as ``make clock-levels`` does.

Cause of the skew, kept base. The latest sinks are the leaves of one subtree east of the centre,
``clkbuf_6_9__f_core_clk`` (4.29 to 4.35 ns, at x of 1,560 to 1,900 um), and the earliest two lone leaves with one and two sinks (3.93
and 3.95 ns) and a gated branch (3.96 ns). The balance of the routed stage aims every subtree at the 98th
percentile of the arrivals and keeps the size that brings a subtree's sinks nearest it in the mean square,
so a subtree with a wide spread of its own ends with sinks past every other: on the kept base it took the
routed arrivals from 3.663 to 4.125 ns before it to 3.938 to 4.356 ns after it. The global-route stage's
estimate puts the gated branches later than the routed extraction does, by 0.078 to 0.140 ns a branch
against 0.034 ns for the ungated sinks on average (``10_global_route`` against ``11_detail_route`` of the kept
base, one scene at ss, derates lifted), so the balance there leaves them early once routed.

=====  ======================================================  ==========================  ============
trial  change                                                  routed balance, expected    final, skew
                                                               (sinks at ss, ns)           (ns)
=====  ======================================================  ==========================  ============
1      leaves with sinks beyond the 1st or 99th percentile     3.884 to 4.306              not read
       resized towards that band, after the balance
2      1, and no size may take a sink past the latest          3.742 to 4.168              0.484
       arrival before the balance (over the parent's sinks)
3      2, with only the early leaves resized, and only to a    3.774 to 4.137              0.434
       smaller size
4      3, the clock gates resized too (sdlclkp_1 to _4), and   3.781 to 4.143              0.401
       the routed balance only to sizes no larger than the
       cell's own
=====  ======================================================  ==========================  ============

In trial 2 a one-sink leaf that the late-end pass had made a clkbuf_16 moved when legalized and arrived at
4.237 ns against 4.168 expected; trials 3 and 4 keep resized cells on their sites, and their finals came
within 0.04 to 0.08 ns of the expectation. Trial 4 is limited by the register file's gated branches (3.78 ns
routed): the buffer above three of the gates, ``clkbuf_leaf_4_core_clk``, would bring them to a mean of 4.09
ns as a clkbuf_4, but its output slew at ss would be 0.711 ns at the gates' clock pins, beyond the balance's
bound of 0.6 ns, on a tree whose worst clock pin slew at tt is 140.3 ps against sign-off's 150 ps. None of the four reached 0.325 ns, so the flow's
balance is unchanged.

Overflow. A last full global route after the antenna repair of the global-route stage (trial 5) ended the
base with overflow 0 by the project's report, with setup at the stage's estimate +0.341 ns against +0.345, and
no antenna violation. The routed balance then expected 3.958 to 4.401 ns. The second revision on that base
added 149 cells (147 on the kept base, 150 allowed), its edit stage's estimate read -0.017 ns (+0.010), and
its incremental global route ended 3 gcells over on met3. The base's overflow moved into the second revision
with less room for its cells, so the stage is unchanged. With the ceiling of trial 2 alone on that base
(trial 6), the routed balance expected 3.782 to 4.194 ns.

Not run
-------

* ``make margins``, ``make correlation`` and ``make patch-budgets`` on this build. The patch budgets' last
  run is that of the run record Clock power on the byte-bound base, on the same layout.

CI rehearsal
------------

A clean clone of cdd637e, with ``build/`` on an empty folder and an empty HOME, ran ``.ci/run`` during the
one-piece run's sign-off: 19 passed, 0 failed, in 918 s; its function check passed lock, design, bench (15 of
15), mutants and coverage and ended SIGNOFF PARTIAL, as a run of some groups does. A clean clone of 67714e2,
the commit that records this run, ran it again in the same way: 19 passed, 0 failed, in 899 s.
