Scrub model
===========

What changed
------------

The reference model used to bound the scrub: it kept each drop-next time without a scrub clamp and with the
latest clamp that the scrub could have made, and failed a run as outside the exact model where a verdict
differed between the two. The scrub clamp case of the ``codel`` run ran with the model off, and with the
second revision random seeds 3, 9, 15, 16, 21, 24, 26 and 33 of 1 to 40 ended as outside the exact model.

The model now follows the visit schedule of the specification (Gulbene-TM block plan, Scrub and time range):
in each P1 it clamps the flow that the visit of that slot writes, unless a verdict on the same flow came in
that P1 or the one before. The scrub clamp case keeps the model on. The RTL is unchanged.

What was run
------------

With Verilator 5.046, on the bench of this change, with ``REVISION`` 1 (the sources) and 2 (the sources with
the change order's patches):

* the simulator list (``latency`` ``hazards`` ``fairness`` ``codel`` ``shaper`` ``registers`` ``resets``
  ``workload`` ``reentry`` ``random-1`` ``random-2``): 11 of 11 pass on each revision; the scrub clamp case
  gives 97 marks in a row on both, within its bounds of 94 to 98 (102 without a clamp);
* random seeds 1 to 200 on each revision: all pass;
* the simulator list in the simulator (its make target in ``tools/sim.mk``) with ``REVISION`` 1, and the same
  list with ``REVISION`` 2: 11 of 11 pass on each.

``make model-probe`` then built the second revision's bench once and ran ``codel``, ``reentry`` and random
seeds 1 to 40 with the model's schedule changed by ``+probe_scrub``, 42 runs each. From
``build/model_probe/summary.txt``::

    schedule     runs failed  failed runs
    none           42      0
    off            42      8  codel random-9 random-15 random-16 random-21 random-24 random-26 random-33
    shift_1        42      0
    shift_16       42      0
    shift_256      42      1  codel
    no_skip        42      0

``none`` is the specified schedule, ``off`` no scrub in the model, ``shift_N`` the visits N slots late, and
``no_skip`` a visit that also clamps a flow judged in the same or the previous P1. The bench tells the
model from one without a scrub and from one half a round late, but not from a schedule 1 or 16 slots late
or without the skip rule. This weakness is listed under Limits in Gulbene-TM verification.

The probe's own checks were seen to fail on bad inputs: a schedule name that the model does not know ends
every run of it as not taken up, and the probe then exits 1.

What was not run
----------------

The sign-off command's function checks (bench, coverage, mutants, gatesim) on this bench ran in the
clean-checkout run of commit d55d4de and passed on both revisions (run record Release 1.0.1 run). No idle
period or re-entry across the 2^21-tick wrap of the CoDel times was run.
