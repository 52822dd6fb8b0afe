Release 1.2.1 run in one piece
==============================

What was run
------------

A fresh clone of commit db8003e, with ``build/`` linked to an empty folder under ``/var/cache``, ran ``make
signoff SIGNOFF_FLAGS=--record`` (started 18:35:23 UTC on 2026-12-26): the three revisions built from
synthesis (the base to GDS and hand-off views, the second revision as the ECO on the routed base with its new
cells now legalized with 4 free sites on each side, the third as the metal-only change on the second's routed
database), the sign-off command on the base and the second revision side by side at five jobs each, then on
the third revision at five jobs, and then the scan shift, four-state, target and equivalence checks on each
revision's netlist. Over release 1.2 (commit b8402d6) the commit changes the second revision's edit stage and
settings alone (run record Clock tree plan of release 1.2, Trial 22).

The target ended with exit status 0 after 9,078 s (2 h 31 min). The layouts and views of the three revisions
took 9 min 24 s, the first pair of sign-off runs 4,200 s (base) and 4,823 s (second revision), the third
revision's 3,641 s, beside the base's release run below, and the own checks 50 s. The largest process held 9.9
GB (its peak resident size), and no run was ended for memory. The probes and ``make correlation`` of the run
record Clock tree plan of release 1.2 (The estimates by stage) ran on five other cores and another build
during the layouts, and the clock-level and read-back commands below on this build during the later sign-off
runs.

Result
------

The closing lines of the three sign-off runs and of the own checks, from the make log::

    PASS  goals        5 of 5 items passed, 0 s                    (base)
    SIGNOFF PASS gulbene_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 953 s                  (second revision)
    PASS  goals        9 of 9 items passed, 0 s                    (second revision)
    SIGNOFF PASS gulbene_tm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 1038 s                 (third revision)
    PASS  goals        10 of 10 items passed, 0 s                  (third revision)
    SIGNOFF PASS gulbene_tm_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
    SCAN PASS                                                      (each of the three)
    XCHECK PASS                                                    (RTL and netlist, each of the three)
    targets: 10 of 10 met                                          (each of the three)
    equivalence check: EQUIVALENT (exit 0)                         (second and third revisions)

The equivalence checker's verdict line is given here in other words; its own messages are kept to ``tools/``.

Each run wrote its figures to ``runs/signoff.csv``, which is committed from this run. The base's final DEF is
the same file byte for byte as release 1.2's (one-piece run of b8402d6), and every figure of its sign-off
report equals that run's apart from the time of the RTL simulation. The second revision's final DEF is the
same file as that of the scratch build of Trial 22.

Figures
-------

From the three reports, at ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95 where three are given, with release
1.2's figure in brackets where it moved:

======================== ========================== ========================== ==========================
figure                   base                       second revision            third revision
======================== ========================== ========================== ==========================
setup, func, ns          +0.207 / +3.161 / +3.610   +0.044 / +3.161 / +3.611   +0.048 / +3.161 / +3.610
                                                    (+0.091 at ss)             (+0.094 at ss)
setup, shift, ns         +3.298 / +6.976 / +8.477   +3.297 / +6.975 / +8.477   +3.297 / +6.975 / +8.477
hold, both modes, ns     +0.152 / +0.072 / +0.031   +0.153 / +0.073 / +0.031   +0.153 / +0.073 / +0.031
core_clk mean insertion, 4.293 / 2.327 / 1.501      4.295 / 2.328 / 1.502      4.296 / 2.328 / 1.502
ns
ahb_hclk mean insertion, 0.893 / 0.506 / 0.345      0.893 / 0.506 / 0.345      0.893 / 0.506 / 0.345
ns
core_clk skew over       0.325                      0.329 (0.330)              0.329 (0.330)
registers at ss, ns
clock slew at tt, ps     145.2                      145.2 (145.0)              145.2 (145.0)
port skew (worst), ns    0.168                      0.171 (0.172)              0.171
clock power, mW (goal    8.562                      8.566                      8.567
9.0)
power, mW (SRAMs 111.0)  139.04                     139.05                     139.05
IR drop VDD / VSS        0.121% / 0.120%            0.121% / 0.120%            0.121% / 0.120%
placed cells             40,778                     40,911 (40,909)            40,911 (40,909)
cells added / moved /    --                         133 / 0 / 0 / 0 (131)      0 / 0 / 0 / 0
removed / resized
nets rerouted            --                         325 (337)                  32 (35)
global-route overflow    0                          0 (5 gcells)               0
(project report)
router and DRC           0, 0                       0, 0                       0, 0
violations
======================== ========================== ========================== ==========================

The second revision's patch paths lost 0.047 ns of setup at ss (worst endpoint ``u_codel_unit/law_rate[2]`` as
before), since its cells, spread to leave free sites, lie further from each other and from the CoDel pins they
join; the repair added two more buffers. The third revision's clamp sits on the second's layout, so its worst
path is the same patch path. The overflow is the project's congestion report of each revision's global route
(base: release 1.2's run, the same layout); the second revision's incremental route left 5 gcells over in
release 1.2 and 0 here.

``make clock-levels`` on each run (sign-off's layout and SPEF at ss) gives the core_clk tree over its 4,153
register and SRAM clock pins: base 329 buffers and 13 clock gates, sinks at levels 7 to 9, insertion 4.069 /
4.292 / 4.460 ns (min / mean / max), skew 0.391 ns, 91,638 um of routed wire; second and third revisions 4.071
/ 4.295 / 4.466 ns, skew 0.395 ns, 91,643 um. ahb_hclk: 97 pins, 0.889 / 0.893 / 0.899 ns, skew 0.010 ns on
all three. Its split of sign-off's clock power adds up to the report's figure on each run (8.5621, 8.5660 and
8.5668 mW). ``make margins`` was not run on this build; the base is release 1.2's layout, whose margins are in
the run record Release 1.2 run in one piece.

Patch budgets
-------------

``make patch-budgets`` (added after this run, commit aae2433, with the build's paths given on its command
line) ran on this build's base sign-off run: the latest arrival at each patch input's base net and the
earliest required time at the base pins that each patch output takes over, at ss on sign-off's SPEF, counted
from the mean core_clk arrival (4.293 ns), against ``eco/reentry_patch.sdc``. 18 of the 82 inputs arrive later
than their budget: ``load_signal``, the control-law registers' load enable, by 4.334 ns (at 5.534 ns; the SDC
gives it the default of 1.2 ns), and the others by 0.001 to 0.266 ns (``count_6`` the latest, at 1.466 ns
against 1.2). 14 of the 51 outputs are needed earlier than their budget, by 0.071 to 0.260 ns (``table_p_29``
needed at 3.240 ns against 3.5). The budgets steer only the patch's own synthesis; sign-off times the whole
paths through the patch, and its worst is +0.044 ns.

Hand-off views
--------------

In the same build, the read-back rule's command (``scripts/read_handoff.tcl``, one corner a session) ran on
the views of each revision that the make run had written, with ``BUILD_DIR`` and ``HANDOFF_DIR`` set to that
revision's folder. All three: the LEF has 276 pins, none without a shape, each Liberty the same 274 signal
pins and the two clock pins, and the 20 top register paths through the views are met at both corners (worst
+1.388 ns at ss, +0.474 ns at ff). Each Liberty carries its own corner: the clock-to-output arc of
``deq_valid`` starts at 5.248 ns in the ss view and 1.792 ns in the ff view of every revision.

Release runs
------------

``signoff run --release`` ran on each configuration in the same clone and build, against the record that the
make run had written: the base's (five jobs) beside the second and third revisions' sign-off above, then the
second's and third's side by side (five jobs each)::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    exit 0, 3,665 s
    PASS  frozen       8 of 8 items passed, 2498 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm_eco: 31 passed; not applicable: rebuilt, levels, faults
    exit 0, 4,101 s
    PASS  frozen       8 of 8 items passed, 947 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm_rev3: 31 passed; not applicable: rebuilt, levels, faults
    exit 0, 3,869 s

A CI rehearsal in a clean clone of commit b251c33 (the flow settings' comments after the release commit,
before the report scripts and documents) with an empty ``HOME`` ran ``.ci/run`` beside the second and third
release runs: 19 passed, 0 failed, 1,157 s. A second one on commit 618748e, the commit of this record before
this sentence, ran 19 passed, 0 failed, 1,246 s.

Not run
-------

The trials of the run record Clock tree plan of release 1.2 were not run again here. Density and fill are not
judged at the block's level (README, Closed and open).
