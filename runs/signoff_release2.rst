Release 1.0.1 run, both revisions from a clean checkout
=======================================================

What was run
------------

A fresh clone of commit d55d4de, with ``build/`` linked to an empty folder under ``/var/cache`` and an empty
``HOME``, ran ``make signoff SIGNOFF_FLAGS=--record``: the base from synthesis to GDS and hand-off views, the
second revision as the ECO on the routed base, the sign-off command on ``signoff/gulbene_tm.toml`` and on
``signoff/gulbene_tm_eco.toml``, and the scan shift, four-state, target and equivalence checks on each
revision's netlist. It took 7,952 s (133 minutes; a CI rehearsal shared the machine for its first 20 minutes and the base's
release run for its last 60) and ended with exit status 0.

Commit d55d4de differs from release 1.0 (commit 8615f60) in the bench and the second revision's sign-off
configuration only: the reference model follows the scrub's visit schedule (run record Scrub model), and the
frozen check also keeps the place of every base cell and macro. RTL, constraints and flow are the same, and
every layout figure below equals that of the Release run. The command's record wrote the same figures as
that run, so ``runs/signoff.csv`` is unchanged.

Result
------

From the run::

    SIGNOFF PASS gulbene_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    chain 7 clock ahb_hclk: 97 flops, 1149 bits through unchanged, PASS
    XCHECK PASS
    targets: 10 of 10 met
    PASS  frozen       8 of 8 items passed, 1094 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gulbene_tm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    XCHECK PASS
    targets: 10 of 10 met
    equivalence check: EQUIVALENT (exit 0)
    exit 0 seconds 7952

The equivalence checker's verdict line is given here in other words; its own messages are kept to ``tools/``.

=================================  ==================  ==================
figure                             base                second revision
=================================  ==================  ==================
setup slack, func, ss / tt / ff    +0.420 / +3.020 /   +0.187 / +3.020 /
                                   +3.548 ns           +3.548 ns
setup slack, shift, ss / tt / ff   +4.876 / +7.759 /   +4.875 / +7.757 /
                                   +8.164 ns           +8.164 ns
hold slack, ss / tt / ff           +0.229 / +0.117 /   +0.229 / +0.117 /
                                   +0.062 ns           +0.062 ns
core_clk latency / skew, ss        3.958 / 0.305 ns    3.959 / 0.305 ns
port skew, ss                      0.164 ns            0.165 ns
static drop VDD / VSS              0.121 / 0.120%      0.121 / 0.120%
power (macros)                     142.2 (111.0) mW    142.2 (111.0) mW
placed cells, utilization          39,918, 47.40%      40,052, 47.42%
signal wire, vias                  3.573 m, 424,613    3.583 m, 426,855
ECO cells added / removed /        n/a                 134 / 0 / 0 / 0,
moved / resized, nets rerouted                         348
coverage, lines / branches         98.3 / 98.1%        98.3 / 98.1%
mutants caught, all / control      29 of 30, 17 of 20  29 of 30, 17 of 20
bench run time (Verilator)         14.6 s              14.6 s
=================================  ==================  ==================

TNS is zero in every mode and corner of both revisions. The worst VDD drop is at ``u_desc_mem2`` (2.18 mV)
and the worst VSS drop at ``u_trace_mem`` (2.15 mV), both of a 1.8 V supply.

The command's mutation check gave the same result on both revisions as before: 29 of 30 mutants caught and
17 of 20 of the control draw, with the same four survivors (Gulbene-TM verification, Mutants). The scrub
visit mutant still survives with the model following the visits: inverting ``scrub_visit`` at its output
leaves its only reader in P1 with the value loaded in P3.

Release runs
------------

``signoff run signoff/gulbene_tm.toml --release`` (7 cores, started while the make run's second revision was
still in sign-off) and ``signoff run signoff/gulbene_tm_eco.toml --release`` (7 cores, after the make run)
ran in the same build, and each compared its figures with the record that the run above had written::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    exit 0 seconds 4335
    PASS  frozen       8 of 8 items passed, 830 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm_eco: 31 passed; not applicable: rebuilt, levels, faults
    exit 0 seconds 3162

Both reports mark the run as a release.

What failed or was not checked
------------------------------

* The core_clk skew stays at 0.305 ns (Fifth whole sign-off run, Clock trees).
* The density rules were not run on the block (Gulbene-TM floorplan, Fill and density).
* The record check wrote the figures and compared nothing in the make run; the release runs compared with it.
* An earlier build of commit 271f5e8 in this session, made to try the frozen check with the places kept, ended
  SIGNOFF FAIL on the second revision's mutation check alone: a kill meant for the model probe's build also
  ended that check's compiler. That run is not a record; its frozen check with places kept passed (8 of
  8 items).
