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
scrub visits a flow at a time that the ports don't show, so the model keeps each drop-next time twice, without
a scrub clamp and with the latest clamp that the scrub could have made. A run fails if a verdict would differ
between the two, so it only passes while it stays inside the exact model. The model aligns to the block by
the first ``enq_ready``, which is cycle ``FLOWS`` + 3 (515).

The model is exact while the shaper is off and the registers change only with the block idle. The shaper is
also modelled exactly for a one-entry trace once the credit has reached the burst limit, because its state
is then known from the ports. Elsewhere the bench checks properties only (see below). The scrub clamp case of
the ``codel`` run is one of these, because there the verdicts depend on when the scrub visited the flow.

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
   * - ``shaper``
     - exact shaper phase, pacing at 10 Mb/s, trace playback and entry length
     - 0.6 s
     - 1.2 s
   * - ``registers``
     - register map, AHB-Lite responses, counters, stopped core clock
     - 0.2 s
     - 0.05 s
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

All ten runs pass in both simulators with the RTL of this revision, in about 8 s and 10 s in all. The
commands are in the simulation make include described in ``tools/``.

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
  98). Without any scrub clamp the run would be 102. The model is off from here on.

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

``registers``

* Reset value of every register, field widths with all-ones and random data, read-only registers and unused
  addresses below 0x800, and read-back of 24 trace entries including the first and last.
* Write data changed after the first data-phase cycle, ERROR for every wrong size and misaligned address
  with nothing written, zero-wait OKAY for IDLE and BUSY, and no transfer for an address phase with
  ``ahb_hready`` low. ``ahb_hrdata`` holds the last read data in every data-phase cycle of a write and in
  both cycles of every ERROR response, in all runs.
* Counters against traffic with drops and marks, a clear of one counter leaving the others, and a clear
  during traffic, which leaves a count between the accepts after the write's completion and after its start.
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

Limits
------

* An idle period beyond the 2^21-tick wrap of the CoDel times (268 M cycles) is not simulated. The runs
  cover idle periods beyond 16 intervals at short intervals, where the scrub clamp acts.
* The deficit can't reach its saturation limits. A refill happens only at zero or below and adds at most
  16383, and a charge happens only from a positive deficit, so the deficit stays between -16382 and 16383.
* The re-entry rule of the change order is not enabled in the model, which sets the count to 1 on entry
  like the base design. The model has a switch for it.
* A ``TRACE_LENGTH`` above 512 is checked only for its read-back, not for playback of 512 entries.
* The crossing latency of a register access is not checked beyond the time-out, the ERROR rules and the
  refill cycles after the fabric reset.
* A counter write and a count in the same core cycle are not placed exactly, because the ports don't show
  the core cycle in which a register write lands. The clear during traffic is checked within bounds only.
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
