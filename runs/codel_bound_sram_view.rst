CoDel byte bound and the SRAMs' slow view
=========================================

Two faults needed the layout: CoDel signalled descriptors that left at most one maximum packet queued, and
the SRAM read paths were signed off at ss on the macros' 25 C typical view. Both are mended in the sources
from commit e1467f8 (RTL, model, plan) and 593c808 (SRAM view) on, and the three revisions were built again
in the project's build folder on this machine and signed off. None of the three configurations passes, for
the reasons below, so release 1.2.1 stays the release.

CoDel byte bound
----------------

RFC 8289's dequeue routine, and the host stack's fq_codel, clear the first-above time and signal nothing when
the bytes that stay queued after the packet are at most one maximum packet. The verdict had only the sojourn
test. The CoDel unit now keeps a 23-bit count of the bytes of every descriptor accepted and not yet taken by a
serving commit, over the whole store, updated in P0, so the verdict of s+5 sees the accepts up to s+3 and its
own commit, and ``above`` also needs that count over 1514. The model keeps the same count at its accept and
commit. The second and third revisions take the change with the base's RTL; the change order's patch only
moved by the new lines.

The locked testbench's codel run ends with the small-queue case, which failed on the old RTL ("drops and marks
of three descriptors of flow 120 that leave the block empty: expected 0, seen 1", and the same for flow 121)
and passes now. Two other runs of the same testbench now fail on every revision, in the simulator and in
sign-off (bench and gate-level, all four starts):

- ``registers``: 8 mismatches. The ``DROP_COUNT`` and ``MARK_COUNT`` counter write cases send 40 descriptors
  of 64 bytes to flow 32, one a slot, into an idle block, and expect the verdict of the last one to signal. A
  print of the model's count at each of flow 32's verdicts in the last burst read 128 bytes at 37 of them, 64
  at the next and 0 at the last, so no verdict of the burst may signal under the bound.
- ``reentry``: 11 mismatches. Each case ends its first episode when the feed leaves the flow nearly empty,
  and those last descriptors are no longer marked; the bench's own checks then stop each case ("count over
  last count 1", where the plan needs 2).

Both runs belong to the locked testbench, and the locked list of open items takes no row for them (sign-off's
lock check refuses a row that the locked list lacks), so bench, coverage, gatesim and the mutant check fail.
The four-state check's own traffic, which relied on marks of a flow of short descriptors, now queues
descriptors longer than one maximum packet (commit e55f745), and the scan bad case takes chain 6's length
from its own report (commit a958ed4), since the count adds 23 flops.

SRAM view at ss
---------------

``scripts/sram_characterise.py`` simulates the kit's SPICE netlist of each macro in ngspice 45, with the kit's
combined models of section ss at 1.60 V and 100 C. The kit's transistor subcircuits are written as devices on
one model card per kind, width and length (the mismatch term, zero outside Monte Carlo, set to zero): on a
254-cell cut the output crossings matched the kit's own subcircuits to within 1e-6 ns. The array is set by a
switch on each cell rather than an ``.ic`` line: with the kit's subcircuits and those lines the full 1 kbyte
netlist had not loaded after 20 minutes. Bit cells that are neither on the two accessed rows nor in the 32 read
columns are left out (4,288 of 16,384 cells kept in the 2 kbyte macro); against the full 1 kbyte netlist at tt
that moved no delay or transition by more than 0.43%. ``flow/sram_ss_100C_1v60.csv`` holds the measured grid,
and ``scripts/sram_liberty.py`` puts it into a copy of the kit's view at build time for the flow's slow scenes
and sign-off's slow corner.

================================  ===============================  ============================
2 kbyte macro, ss, 1.60 V, 100 C  clock fall to a 1 on dout, ns    output transition, ns
================================  ===============================  ============================
dout0, 0.002 / 0.01 / 0.05 pF     2.781 / 3.172 / 4.558            0.584 / 1.203 / 2.002
dout1, 0.002 / 0.01 / 0.05 pF     3.252 / 3.662 / 4.867            0.632 / 1.259 / 1.804
================================  ===============================  ============================

Clock transition 0.25 ns; from 0.05 to 0.5 ns adds about 0.07 ns. The outputs come straight from the sense
amplifiers, which the precharge resets while the clock is high, so a 0 after a 1 appears 1.9 to 2.6 ns after
the rising edge before the read, and the view gives the falling arc the rising one's tables. At tt the same
decks read 4.7 to 6.2 times the kit's typical delays (2 kbyte dout0 4.7 to 5.0), so the kit's view is far from
what its own netlist does. The family's old 100 C view reads 13 times its 25 C figures; this simulation gives
about 1.5 times from tt, 25 C to ss, 100 C.

What the view does not hold: the layout's wiring inside the macro (the netlist is the schematic), hold, pin
capacitance, power and the minimum period (the kit's values stay), and a resolved setup. The setup search
spoiled its own chained tests, so the tables give upper bounds (0.8 ns for an address rising with 1.3 ns of
transition), and a read with the address switching at that setup returned the right word.

Layout
------

The base was synthesized and laid out again from the changed RTL with the new view. Sign-off of the base at ss
reads setup +0.371 ns and, on the SRAM read paths, +0.732 ns at worst (``u_desc_mem2`` into
``read_data[8]``; the flow's routed report gives that read 3.603 ns of macro delay, where the typical view gave
0.38 to 0.53 ns). The second revision then needed
three changes, each found from its paths:

- Synthesis of the new base left no net for bit 17 of now minus drop-next, and the patch finder stopped. It
  now makes such a bit in the patch from now, drop-next and the borrow into it (commit 5cfdd92). On the base
  with the view every bit is a net again.
- With the view, the ECO stage's placement estimates read the base's SRAM read paths late and its repair
  buffered them, which left them -0.267 ns when routed. The repair now buffers only the nets that the patch
  reads, drives or takes pins from and those between its outputs and the next registers.
- The patch budgets were release 1.1's. ``make patch-budgets`` on the new base's sign-off run found the
  control-law table inputs needed 0.19 to 0.71 ns earlier, the phase P0 decode 7.0 ns later and ``use_law``
  0.76 ns later than budgeted; the patch is now synthesized to those figures.

=====  ================================  ===================  =================  =====  ============  =========
trial  base                              patch synthesis      repair             added  routed setup  overflow
                                                                                        at ss (flow)
=====  ================================  ===================  =================  =====  ============  =========
1      byte bound, typical SRAM view     release 1.1 budgets  all nets           185    -0.005        not read
2      same                              and 0.015 pF loads   all nets           173    +0.123        1
3      same, patch padding 2 sites       same                 all nets           159    +0.015        not read
4      same, no patch padding            same                 all nets           169    +0.103        not read
5      byte bound, simulated SRAM view   same                 all nets           309    -0.267        8
6      same                              same                 patch nets         157    -0.426        2
7      same                              same                 and their fan-out  148    -0.453        1
8      same                              new base's budgets   and their fan-out  165    +0.068        4
=====  ================================  ===================  =================  =====  ============  =========

Trials 3, 4, 6 and 7 ran in scratch copies of the build and were not kept. A ``keep`` attribute on the drop
difference, tried so that synthesis would leave every bit as a net, moved the placement so far that the spare
stage's check failed (the scheduler's registers 160.4 um from a cluster at the 90th percentile, over 150), and
was not kept. Trial 8 is the committed flow: 165 cells added against the 150 allowed, overflow 4 against 0.

Sign-off
--------

Base, from the build of commit e1467f8's RTL and 593c808's view (``signoff run signoff/gulbene_tm.toml -j 6``,
last check at 2,713 s)::

    FAIL  bench        13 of 16 items passed, 1276 s
    FAIL  electrical   17 of 19 items passed, 1844 s
            fail slew/func/ss_100C_1v60: 277 pins over; worst g_flow_store.u_flow_mem0/u_sram/dout1[6] 0.781 ns (at most 0.5)
    PASS  slack        48 of 48 items passed, 1846 s
    FAIL  gatesim      18 of 23 items passed, 2140 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail clock_power_mw: 9.2626 (at most 9)
    SIGNOFF FAIL gulbene_tm (not signed off): 24 passed; failed: bench, coverage, gatesim, electrical, goals; open: mutants

- bench, coverage, gatesim and mutants: the ``registers`` and ``reentry`` runs above.
- electrical: the view's output transitions are over the 0.5 ns that the kit's view sets on every pin without
  a limit of its own; even at 0.002 pF the simulated output takes 0.58 ns. No layout change mends that; the
  capture flops' inputs stay within the constraints' 1.5 ns.
- goals: clock power 9.26 mW against 9.0 (release 1.2.1: 8.56). Synthesis of the changed RTL moved the
  placement, and the tree builder made a larger tree on it. ``make clock-levels`` on the base's sign-off run:
  454 buffers and 13 clock gates, sinks at levels 9 and 10, 100.5 mm of clock wire, insertion 4.746 / 4.950 /
  5.124 ns (min / mean / max), skew 0.378 ns over the registers and SRAM pins, against 329 buffers, levels 7
  to 9, 91.6 mm, 4.069 / 4.292 / 4.460 ns and 0.391 ns in release 1.2.1. The cause in the builder was not
  looked into.

The second and third revisions (``-j 7`` each, side by side) fail the same checks, for the same reasons, and
the second also its goal of at most 150 cells added::

    SIGNOFF FAIL gulbene_tm_eco (not signed off): 25 passed; failed: bench, coverage, gatesim, electrical, goals; open: mutants
            fail clock_power_mw: 9.2715 (at most 9)
            fail cells_added: 165 (at most 150)
    SIGNOFF FAIL gulbene_tm_rev3 (not signed off): 25 passed; failed: bench, coverage, gatesim, electrical, goals; open: mutants
            fail clock_power_mw: 9.2724 (at most 9)

==========================  ==============  ============  ============  ============
sign-off figure             release 1.2.1   base          second        third
                            (base)          (now)         revision      revision
==========================  ==============  ============  ============  ============
setup at ss, ns             +0.207          +0.371        +0.068        +0.069
worst SRAM read at ss, ns   +4.225          +0.732        not in the    not in the
                            (typical view)                20 worst      20 worst
hold, worst corner, ns      +0.031          +0.151        +0.152        +0.152
clock power, mW             8.56            9.26          9.27          9.27
power, mW                   139.0           139.9         139.9         139.9
cells added                 n/a             n/a           165           0
==========================  ==============  ============  ============  ============

CI rehearsal: a clean clone of e6fef32 with an empty HOME ran ``.ci/run``: 18 passed, 1
failed, the function check (bench and coverage failed, mutants open, on the registers and reentry runs).

Not run or not checked: a clean-checkout ``make signoff`` in one piece, the release runs, the hand-off
read-back, ``make clock-levels`` and ``make correlation`` on the new layouts, the full 2 kbyte netlist and the
full netlist at ss, hold and a resolved setup of the SRAM view, and a timing of release 1.2.1's layout with the
new view.
