Gulbene-TM verification
=======================

The block is verified by one self-checking testbench, ``gulbene_tm_tb`` in ``tb/gulbene_tm_tb.sv``, against a
reference model written from Gulbene-TM block plan and Gulbene-TM interface. The bench instantiates
``gulbene_tm`` as ``dut`` with its default parameters, drives both clocks and resets, the descriptor ports
and an AHB-Lite master, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. Each run is chosen with
``+test=NAME`` and, for the random runs, ``+seed=N``. The core clock period comes from ``+period_ns``
(12.8 ns by default) and the fabric clock is 20 ns. A watchdog ends a run that stops making progress.

Reference model
---------------

The model (``tb/gulbene_tm_model.sv``) is a class that the bench steps once a core cycle with what happened
at the ports: an accept with its descriptor, and the ``deq`` and ``rpt`` transfers. It predicts
``enq_ready``, ``deq_valid``, ``deq_desc``, ``rpt_valid`` and ``rpt_data`` for every cycle. Its state is
architectural and atomic, as the plan defines it:

* a queue per flow, which an accepted descriptor joins at the end of cycle e+1,
* the vectors, pointers and deficits, changed by the search in P0 and the commit in s+3,
* the CoDel state, changed by the verdict in s+5, which also loads the output and report buffers and
  refunds a drop,
* the store count, which falls with the free-list push in s+6,
* the shaper credit, added and charged in P3.

Forwarding and the memories are not modelled, so any forwarding fault shows as a difference at the ports.
CoDel times are kept without a bound, and the write-back clamp is applied with the time of the verdict. The
scrub is modelled by its visit schedule (Gulbene-TM block plan, Scrub and time range): in each P1 the model
clamps the flow that the visit of that slot writes, with the time of that P1, unless a verdict on the same
flow came in this P1 or the one before, whose write-back has then clamped it. The ports don't show the
visits, so the schedule is taken from the specification and the model aligns it to the block by the first
``enq_ready``, which is cycle ``FLOWS`` + 3 (515).

The bench's ``REVISION`` is 1 for the base design, where an entry into the dropping state sets the count to
1. From ``REVISION`` = 2 the model applies the re-entry rule of the change order (Gulbene-TM block plan,
Change order), and every run is then a check of the second revision. The rule reads an idle flow's
drop-next, which the scrub may have clamped, and the model reads its own copy with the clamps of the visits
made so far, including those made with an older, smaller ``INTERVAL``. With ``REVISION`` = 3 the model's
``INTERVAL`` also stores 65534 for a write of 65535, as the third revision's register does (Gulbene-TM block
plan, Third revision), and the ``registers`` run expects that read-back. The first and second revisions'
benches expect 65535, their erratum.

The model is exact while the shaper is off and the registers change only with the block idle. The shaper is
also modelled exactly for a one-entry trace once the credit has reached the burst limit, because its state
is then known from the ports. Elsewhere the bench checks properties only (see below).

Scoreboard
----------

Independently of the model, a scoreboard follows every accepted descriptor by its buffer handle. It checks
that each descriptor leaves once, by ``deq_desc`` or by a drop report, that a flow's delivered descriptors
and its drop reports each keep the order of acceptance, that a descriptor leaves unchanged apart from an ECN
change from 01 or 10 to 11, that such a change comes with one mark report, and that report words are well
formed. After a run drains, the four statistics counters are compared with the scoreboard's counts.

In every cycle of every run, ``deq_desc`` and ``rpt_data`` must hold the last word transferred while their
valid is low. The check starts with the first transfer after each core reset.

Runs
----

The runs below are the bench list of the sign-off configuration. The first time column is the team's
simulator (see ``tools/``), which compiles and runs in the times given, and the second is Verilator, which the
sign-off bench check uses and whose build takes about five minutes beforehand. Times are wall-clock seconds
for one run on the development machine.

.. list-table::
   :header-rows: 1
   :widths: 16 56 12 12

   * - run
     - what it checks
     - simulator
     - Verilator
   * - ``latency``
     - idle and loaded port-to-port timing against fixed cycle counts
     - 0.2 s
     - 0.02 s
   * - ``hazards``
     - every forwarding case and pipeline hazard of the plan, search order and old mask, against the model
     - 0.7 s
     - 0.8 s
   * - ``fairness``
     - DRR shares, debt and refunds, against the model and by delivered bytes
     - 0.8 s
     - 0.7 s
   * - ``codel``
     - marking, dropping, control-law spacing and idle flows, against the model, and the scrub clamp
     - 1.3 s
     - 1.8 s
   * - ``reentry``
     - the re-entry count of the change order at and beside 16 intervals, for differences of 0 to 1022
     - 0.7 s
     - 0.6 s
   * - ``shaper``
     - exact shaper phase, pacing at 10 Mb/s, trace playback, entry length and trace lengths above 512
     - 0.8 s
     - 1.6 s
   * - ``registers``
     - register map, ``INTERVAL`` read-back of 65535, AHB-Lite responses, counters and a write in the cycle
       of a count, stopped core clock
     - 0.4 s
     - 0.07 s
   * - ``resets``
     - each reset alone and together, in traffic and in register accesses
     - 0.5 s
     - 0.2 s
   * - ``workload``
     - sustained line rate with 64-byte descriptors
     - 0.6 s
     - 0.3 s
   * - ``random`` (seeds 1 and 2)
     - random configurations and traffic with random backpressure, against the model
     - 1.4 s, 1.4 s
     - 2.1 s, 2.4 s

All eleven runs pass with the RTL of each revision, and on each revision's final netlist at gate level
(sign-off's bench and gate-level simulation checks, run record Release 1.3 run in one piece).
The commands are in the simulation make include described in ``tools/``.

Directed cases
--------------

``latency``

* An enqueue into an idle block gives ``deq_valid`` 11 cycles after the handshake, for eight flows and
  lengths.
* A new flow enqueued while an old flow of 1514-byte descriptors is being served is chosen by the search 5
  cycles after its handshake, and its descriptor is on ``deq_desc`` 11 cycles after it.
* Every delivered descriptor of 40, with the output buffer empty, rises on ``deq_valid`` 6 cycles after its
  search.

``hazards`` (all against the model)

* All 255 enqueue patterns of one flow over eight slots, from an idle block, with a quantum of 16383 so that
  the flow takes consecutive decisions. This covers two decisions for one flow in consecutive slots, an
  enqueue in the P3 before a search (e = s-1) on a flow of one descriptor, the link written to the head
  being read, the enqueue read beside a dequeue write, and an enqueue in the slot after a commit.
* The same 255 patterns and 200 random patterns of two flows over ten slots with a quantum of 64 and
  64-byte descriptors, so that flows empty in debt and take refill decisions while enqueues arrive. Part
  of them run with ``fq_enable`` low.
* The same placements with CoDel at target 0 and interval 1 tick, mixed lengths and ECN, so that drops with
  refunds and marks fall in every position.
* A flow that keeps its turn holds its pointer against a flow that arrives between the pointer's old place
  and the flow, for the new mask and the old mask.
* Search order from a pointer in the middle of a group: one descriptor for each of the 512 flows waits behind
  the held output, and the search then goes once around from new pointer 264 (``fq_enable`` high) and from
  old pointer 392 (``fq_enable`` low), with candidates on both sides of the pointer.
* Flows 0 to 298 empty with credit and stay in the old mask while flow 301 takes old decisions at the old
  pointer, which passes none of them. They return while flow 301 is in its turn and wait for the old
  pointer, instead of being served as new flows.
* The store filled to 512 with both output ports held, ``enq_ready`` then low, and entries freed and taken
  again in the same slot when the ports are released. ``STATUS`` reads 512 when full and 0 when empty.
* One flow served in every slot for 3000 slots with CoDel at target 1 tick and interval 4 ticks, while its
  state changes by drops and marks. The scrub meets the decision read and the write-back of this flow in
  each pass.

``fairness``

* Five backlogged flows with lengths 16383, 9000, 3000, 600 and 64 and a quantum of 1514. Delivered bytes
  over 3000 slots agree within one largest length plus a quantum.
* A quantum of 64 against 16383-byte descriptors, which drives the deficit to -16319, beside a flow of
  64-byte descriptors. The short flow keeps its share and the bytes agree within one largest length. The
  deficit can't reach the saturation limits of its field (see Limits).
* Old flows 10, 20 and 30 backlogged while one-descriptor new flows arrive at random indices every third
  slot. The three old flows' delivered counts agree within two.
* A bulk flow beside 32 flows that each hold one 64-byte descriptor at a time. At least 900 descriptors
  leave per 1000 slots.
* A non-ECN flow that CoDel drops against an ECN flow that it marks, first with mixed lengths and then with
  quantum and all lengths at 1514. Delivered bytes agree within three quanta.
* 200 descriptors of lengths 0 and 64 on three flows with a quantum of 64, against the model.
* A flow of 9000-byte descriptors against a quantum of 1514, each enqueued just after the previous one
  left, beside a backlogged flow of 1514-byte descriptors. The debt is kept, and delivered bytes agree
  within 9000 plus a quantum.

``codel``

* Eight flows with all four ECN codepoints under backpressure at target 2 and interval 16 ticks. Drops and
  marks both occur.
* ECN disabled, where every signal is a drop, and CoDel disabled, where no descriptor is signalled.
* One flow in one dropping episode at interval 16 ticks. The ticks between consecutive drops equal the
  control-law step for counts 1 to 11.
* One ECN flow marked continuously for 72,000 cycles at interval 8 ticks, so that the count saturates at
  1023, where the control-law step is zero.
* A flow whose last sojourn was below target, idle for 300 ticks (over 16 intervals), whose next descriptor
  is held above target. It is not dropped, because a fresh interval wait starts.
* The same after a flow that emptied while dropping above target.
* Scrub clamp: a flow that has just started dropping at interval 48 ticks is held for 18 intervals and 24
  ticks, so that its drop-next time is more than 16 intervals old. After the release it is marked in every
  slot until the control law catches up with now. The scrub visits the flow every 16 ticks, so the run of
  marks must lie between the runs computed for a scrub clamp at the decision and 17 ticks before it (94 to
  98). Without any scrub clamp the run would be 102. The model stays on through the case, so each verdict
  is also compared with the model's visit schedule (the run gives 97 marks on both revisions).
* Small queue: a one-entry trace passes one 64-byte descriptor every 40 slots, at target and interval 1
  tick. Of three descriptors of one flow, the second is judged above target and the third an interval
  later, and the third leaves the block empty. None may be dropped or marked, on flow 120 with ECN 00 and
  on flow 121 with ECN 01.

``reentry``

Each case runs on a flow of its own at target 1 tick and interval 4 ticks, where 16 intervals are 64 ticks.
All descriptors are ECN-capable and 64 bytes long, so every signal is a mark and shows on ``deq_desc``. A
feed offers one descriptor of the flow in every slot, and the output held for 192 cycles leaves a backlog
that keeps the sojourn above target. The first above-target verdict is placed in tick B - 4, so that the flow
enters the dropping state at the first verdict of tick B. The first episode enters with count 1 and ends
after a set number of marks, at a descriptor that is judged below target while the flow stays backlogged
(one case lets the flow empty instead). CoDel signals only while more than one maximum packet (1514 bytes)
stays queued behind a verdict, so each first episode is fed until its last counted mark keeps 24 of the
64-byte descriptors behind it. The second entry is placed d ticks after the stored drop-next, which
the bench takes from the model. The bench computes the entry count from the rule of the revision and checks
the verdict cycles of the entry and of the next three marks against the control law for that count, besides
the comparison with the model.

==================================  ==================================  =======  ======================
case                                first episode                       d        entry count (1 / 2)
==================================  ==================================  =======  ======================
one tick inside 16 intervals        2 marks after the entry             63       1 / 2
exactly 16 intervals                2 marks                             64       1 / 1
one tick beyond 16 intervals        2 marks                             65       1 / 1
difference 0                        entry only                          48       1 / 1
difference 1                        1 mark                              48       1 / 1
difference 2                        2 marks                             48       1 / 2
difference in the hundreds          up to count 300 (325 at the exit)   48       1 / 325
count saturated                     up to count 1023                    48       1 / 1022
after the flow emptied              2 marks, then emptied               48       1 / 2
drop-next clamped by the scrub      2 marks                             89       1 / 1
==================================  ==================================  =======  ======================

The last column gives the entry count for ``REVISION`` 1 and 2, and ``REVISION`` 3 expects the counts of 2. In
the scrub case a first-above time is set after the exit, and the output is then held without a feed until
drop-next is more than 16 intervals and 16 ticks old, so the scrub has clamped it. The entry is the first
verdict after the hold. Its d is 89 ticks from the stored time, and the block reads 64 to 80 ticks from the
clamped one, which must count as not recent.

After a case that fails, the model's queues and buffers are emptied once the block has drained, so that each
case is judged on its own.

In the team's simulator the base RTL with ``REVISION`` = 1, the RTL of the change order with ``REVISION`` =
2 and the third revision's sources with ``REVISION`` = 3 each pass the run.

``shaper``

* Exact phase: one trace entry of 64 bytes a slot, burst 3028, credit at the burst before traffic, mixed
  lengths with drops refunded to the credit, against the model.
* Pacing: one entry at rate 16 (10 Mb/s) and three 1514-byte descriptors. They leave one at a time, 96,896
  cycles (1.24 ms) apart within 1%.
* Playback of three entries of different rates and durations. Delivered bytes over 40 trace periods agree
  with the trace within one period, and ``STATUS`` shows entries 0 to 2 and no other. A ``TRACE_LENGTH`` of
  0 plays entry 0 alone and reads back as 0.
* Entry length: entry 0 adds 64 bytes a slot and entry 1 nothing, each for 16 slots, with CoDel off and one
  backlogged flow. The credit is zero at the start of every trace period, so every burst carries exactly
  16 descriptors and consecutive bursts start exactly 128 cycles apart.
* Trace lengths of 600 and 1023, played as 512: all 512 entries have duration 0, entry 1 adds 64 bytes a
  slot, entry 511 adds 32 and the others nothing. Over one trace period and one entry, ``STATUS`` polled
  back to back (about every 14 cycles) steps through entries 0 to 511 and then shows 0, and the bursts of
  entries 1, 511 and 1 carry 16, 8 and 16 descriptors and start 32,640 and 32,768 cycles (510 and 512
  entries) after the first.
  The first burst is taken in entry 1, because the flow is backlogged only some cycles after playback starts.

``registers``

* Reset value of every register, field widths with all-ones and random data, read-only registers and unused
  addresses below 0x800, and read-back of 24 trace entries including the first and last.
* ``INTERVAL`` written with 0x0000FFFF, 0xFFFFFFFF, 0x8001FFFF, 0x0000FFFE, 0xFFFF0000 and the sixteen values
  with one bit of 65535 cleared, each read back. With ``REVISION`` = 3 every write whose bits 15:0 are 65535
  reads back 65534 (including the all-ones write of the field widths), and every other write its bits 15:0.
  With ``REVISION`` 1 and 2 all read back their bits 15:0, so 65535 reads back 65535 (erratum). The run
  prints the read-back of 65535 with the revision. ``make interval-clamp-registers`` runs it on the third
  revision's sources, and ``make interval-clamp-registers-bad`` runs the third revision's bench on the
  second revision's RTL, which must fail at the four writes whose bits 15:0 are 65535 and nowhere else.
* Write data changed after the first data-phase cycle, ERROR for every wrong size and misaligned address
  with nothing written, zero-wait OKAY for IDLE and BUSY, and no transfer for an address phase with
  ``ahb_hready`` low. ``ahb_hrdata`` holds the last read data in every data-phase cycle of a write and in
  both cycles of every ERROR response, in all runs.
* Counters against traffic with drops and marks, a clear of one counter leaving the others, and a clear
  during traffic, which leaves a count between the accepts after the write's completion and after its start.
* A counter write in the core cycle of a count, for all four counters. A register write is carried out in the
  cycle after the request synchronizer, in any phase, and both clocks and the slot phase repeat every
  1280 ns (100 core cycles), so an access that starts at the same point of that period is carried out in the
  same core cycle. For start offsets of 20 ns and up, in steps of 20 ns, the bench reads ``DEQ_COUNT``
  around one ``deq_desc`` transfer placed 0, 1, 2 and more cycles after the start, and the first transfer
  that the read no longer counts is in the read's cycle. It stops when it has an offset for P1 and one for
  P3, which are 40 and 60 ns (20 ns gives P0). Writes started at the P1 offset then meet a transfer in their
  cycle, and the last drop or mark of a burst at target 0 and interval 1 tick, and writes at the P3 offset
  meet an accept. A burst is 40 descriptors of 1514 bytes in one flow, followed by one of 1000 bytes in each
  of two other flows, so that more than one maximum packet stays queued behind every verdict of the burst;
  its last signal is the burst flow's last served decision in the model's log. Each counter reads 0 afterwards. With the count moved one cycle (transfer)
  or one slot (accept, drop, mark) earlier it also reads 0, and moved later it reads 1.
* ``core_clk`` stopped with core-ready high: a write ends with ERROR after 256 data-phase cycles, the next
  accesses end with ERROR, and after the clock resumes the write has taken effect.
* The same with a read of ``TARGET``. The read is carried out when the clock resumes, and ``ahb_hrdata``
  keeps the ``ID`` value read before it through the following writes and ERROR responses.
* A write and a read as NONSEQ in the first cycle after ``ahb_hresetn`` rises, both served. Each takes
  exactly two wait cycles more than the same access started two cycles later in the 1280 ns period that
  both clocks and the slot phase repeat in. Its request rises after the three refill cycles, and so meets
  the core at the same phase as the reference access, whose request rises after one data-phase cycle.

``resets``

* Core reset alone in traffic with ports held in part: outputs low during the reset, accesses end with ERROR
  until initialization ends and then recover within ``FLOWS`` + 20 cycles, registers back at their reset
  values, trace entries kept.
* Fabric reset alone in traffic, with an access in flight abandoned and another in the first cycle after
  the release. Traffic stays exact against the model and registers and counters are unchanged.
* Both resets at their minimum length (2 cycles each) from three random traffic states.
* A fabric reset in each of 16 cycles of a register write, after which the register holds the old or the new
  value and the next access is served.
* A core reset in each of 24 core cycles of a register write, after which the register holds its reset
  value, since an access that meets a core reset is not carried out.
* Accesses during a long core reset, which end with ERROR.

``workload``

64 flows of 64-byte descriptors are filled to seven each with the ports held, then enqueued round robin at
one descriptor a slot with a quantum of 256, so that no flow empties. Over a window of 40,000 cycles the run
prints ``FIGURE enq_per_kcycle`` and ``FIGURE deq_per_kcycle`` (descriptors leaving by ``deq_desc`` or
drop report). Both are 250.0, and the run fails below 249.5.

``random``

Ten phases of 5000 slots, each from an idle block with a random quantum, enables, target (1 to 8 ticks) and
interval (8 to 96 ticks), set of 1 to 512 flows and length distribution (including lengths of 0 and 16383).
Offered load, ready probabilities and hold periods of both output ports change every few hundred slots, and
``enq_valid`` is withdrawn at random while ``enq_ready`` is low. The quantum is raised to 1514 where long
descriptors against a small quantum over many flows would take too long to drain.

A last phase of 5000 slots changes ``QUANTUM``, ``CONTROL`` (the shaper included, with a two-entry trace),
``TARGET`` and ``INTERVAL`` during traffic. The model is off from there on, and the scoreboard checks order,
conservation and the counters after the drain. Besides the two seeds of the bench list, seeds 1 to 120 were
run once and passed.

The random draws that make up one descriptor are taken in separate statements, because simulators evaluate
the arguments of a call in different orders. Both simulators therefore see the same traffic for a seed.

CoDel unit
----------

The bench sees an entry count only through the times of the drops and marks that follow, and at the
intervals that its cases can afford the control step is 0 for every count from 16 up. ``make codel-unit``
therefore runs the second revision's ``codel_unit`` alone (``tests/codel/codel_unit_tb.sv``), with its two
memories as arrays in the testbench and its ports driven as the scheduler drives them, at target 2 ticks and
interval 4 ticks. A reference written from the rule keeps each flow's dropping bit, count, true last count and
count field, and every write-back is compared with it: dropping, count, field and first-above valid, and the
signal in s+5. Flows enter at d of 16 I - 1, 16 I and 16 I + 1 and, after ``INTERVAL`` is raised during a
dropping episode, at d from -2824 to -90 ticks, with count minus last count of 0, 1, 2, 5, 16, 349 and 1022,
the last from a count saturated at 1023. The run checks 19,104 write-backs and 25 entries in about 0.2 s.
``make codel-unit-bad`` runs it on the base unit, which must fail. With the count field's increment left on at
count 1023, it also fails (292 errors).

INTERVAL clamp at the CoDel unit
--------------------------------

Review finding E1 needs about 2^20 ticks (134 M cycles) between the scrub clamp and the re-entry, which the
top bench can't afford. ``make interval-clamp`` runs the third revision's ``register_file`` and ``codel_unit``
together (``tests/codel/interval_clamp_tb.sv``), with the CoDel memories as arrays in the testbench and
``INTERVAL``, ``TARGET`` and the enables taken from the register file, which the bench writes and reads at its
access port as the register crossing does. Flow 100 enters at interval 4 ticks and is dropped five times, so
that count minus last count is 5, and leaves the dropping state below target. ``INTERVAL`` is then written
with 65535 and must read back 65534, and the unit must take 65534. The flow's next above-target verdict comes
65535 ticks before the planned entry, which lies 80 ticks after its drop-next has become 16 x 65535 ticks old.

The bench's time counter jumps twice by a multiple of the visit period (983,104 and 65,360 ticks), so the
phase and the visit schedule are kept. Before each jump the bench reads every flow's stored times and stops
with an error if a visit within the jump could clamp one of them, with the unit's limit or the specified one.
The last 175 ticks before the entry run in full, from 62 ticks before the first stored time could be clamped,
with 11 visits of the flow. A reference kept in ticks without the 21-bit bound, with the clamps as specified,
checks every write-back of the flow (dropping, count, count field, drop-next, first-above valid and time), the
signal in s+5, and every visit's write against the schedule of Gulbene-TM block plan, Scrub and time range. On
the third revision the visits clamp drop-next to 1,048,544 ticks old each time, and the entry, at d of
1,048,555 ticks, starts with count 1 and field 1023. The run takes about 1 s.

``make interval-clamp-bad`` runs the same bench on the second revision's RTL, which must fail: ``INTERVAL``
reads back 65535, a visit finds the clamped drop-next at -1048576 ticks (2^20) and leaves it, and the entry
takes count 5 where the rule gives 1. It also runs the third revision with the second jump planned to end 40
ticks beyond the first possible clamp, where the bench must stop at its jump check.

Limits
------

* An idle period beyond the 2^21-tick wrap of the CoDel times (268 M cycles) is not simulated. The runs
  cover idle periods beyond 16 intervals at short intervals, where the scrub clamp acts.
* The deficit can't reach its saturation limits. A refill happens only at zero or below and adds at most
  16383, and a charge happens only from a positive deficit, so the deficit stays between -16382 and 16383.
* The re-entry rule is not checked across the 2^21-tick wrap of the CoDel times. A re-entry there needs
  about 268 M cycles (3.4 s) of simulated time, which Verilator at the bench's 100,000 to 170,000 cycles a
  second runs in 30 to 45 minutes, against 40 s for the whole bench list. The difference d stays exact
  across the wrap by the time range of the stored times (Gulbene-TM block plan, Scrub and time range).
* While ``INTERVAL`` is held, a re-entry with d of 0 or below (drop-next in the future) can't occur. An
  exit clears the first-above time, so the next entry comes at least one interval after it, and a stored
  drop-next is never more than one interval minus a tick after the verdict that wrote it. The negative half
  of the comparison is therefore not exercised.
* The model takes the scrub's visit schedule from the specification, since the ports don't show it, and the
  bench tells only some wrong schedules from it. ``make model-probe`` runs the second revision's ``codel``
  and ``reentry`` runs and random seeds 1 to 40 with the model's schedule changed (run record Scrub model):
  with no scrub in the model, ``codel`` and seven random seeds fail; with the visits 256 slots late, ``codel``
  fails; with the visits 1 or 16 slots late, or with a visit also clamping a flow judged in the same or the
  previous P1, every run passes. A clamp decides a verdict only where a time is about 16 intervals old at a
  verdict, at a flow visited every 16 ticks, so small errors of the schedule rarely show. With the schedule
  as specified, random seeds 1 to 200 pass on both revisions. Before the model followed the visits, it
  bounded them, and seeds 3, 9, 15, 16, 21, 24, 26 and 33 of 1 to 40 ended as outside that model with
  ``REVISION`` = 2.
* From the third revision a write of 65535 to ``INTERVAL`` stores 65534 (Gulbene-TM block plan, Third
  revision). In the first and second revisions 65535 is stored and is outside the specification (erratum): a
  clamped drop-next then reads as 2^20 ticks in the future at the next scrub visit and is not clamped again.
  The top bench writes 65535 only in the ``registers`` run, without traffic, because the consequence needs
  2^20 ticks. The INTERVAL clamp test at the CoDel unit shows it in one case, one flow with count minus last
  count 5 and one placement of its drop-next against the visits, and it skips the idle stretches with its
  jumps; it does not cross the 2^21-tick wrap. No run uses CoDel at an interval of 65534 with traffic at the
  block's ports, so the step of the control law and the first-above time at that interval are checked at the
  unit only.
* The bench's ``reentry`` cases can't tell entry counts of 16 or more apart at their interval. The CoDel unit
  test checks those counts and the count field at the unit's memory ports, and takes drop-next and the
  first-above time from what the unit writes, so it does not check the control-law step or the clamp values.
* The trace index is 9 bits wide, so a ``TRACE_LENGTH`` of 513 to 1023 that reached the shaper unclamped
  would also wrap from entry 511 to 0. The playback cases show the 512-entry period but can't tell the
  clamp from its absence.
* The crossing latency of a register access is not checked beyond the time-out, the ERROR rules and the
  refill cycles after the fabric reset.
* The counter write cases find the cycle of an access from reads and assume that a write started at the
  same point of the 1280 ns period is carried out in the same cycle. That holds because reads and writes
  take the same path through the slave and the crossing, but the ports can't show it for the write itself.
  The cases need the 12.8 ns core period and fail at any other. Accepts come only in P3 and drops and marks
  only in P1, so for those counters the nearest counts beside the write are a slot away. The clear during
  traffic is checked within bounds only.
* Four changes that a sign-off mutant run drew can't be seen at any port, so no test can catch them:

  - ``codel_unit``: ``past_first`` loaded in every cycle instead of only in P0. Its only reader is the
    verdict in P1, which sees the value of P0 either way.
  - ``codel_unit``: ``scrub_visit`` inverted at its output, which also feeds its own hold path. The flop
    then toggles outside P3, and its only reader, in P1, sees the value loaded in P3 again.
  - ``dequeue_unit``: ``push_entry`` loaded in every cycle except P1 with a commit. It still holds the
    served entry in the P2 of its push, and otherwise only drives the link memory's write address while
    that port is idle.
  - ``scheduler``: the P0 branch of the ``old_mask`` update taken in P1 and P2 as well. It acts only with
    ``mark_valid``, which is high in P0 cycles alone, since an accept happens only in P3.
