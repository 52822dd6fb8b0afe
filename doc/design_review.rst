Gulbene-TM design review
========================

The plan was reviewed before design work by reading it against the requirements, working concrete cases
through it and recomputing its budgets. A second review of the plan added cases S1 to S6, and a review of the
second revision and its ECO, after the ECO scripts had first run, added E1 to E5. Each fault below
was shown by a failing case, and the plan was changed as the fix column says. The cover column names the
testbench run (``+test=NAME``, listed in Gulbene-TM verification) or the flow run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Flow with A then B chosen in a search. A dequeue write in the P2 in which entry A lands cannot carry
       B, and deferring it lets an enqueue's newer tail and count be overwritten, losing a descriptor.
     - high
     - Slot re-phased: dequeue write in s+6 after the head entry lands, enqueue write in P0. Each reader
       keeps its copy current until its own write and applies only its own fields.
     - ``hazards`` (enqueue in the slot after a commit, enqueue read beside a dequeue write), ``random``
   * - R2
     - Quantum 1514 and 16383-byte descriptors. Refill-and-serve charged the flow on every visit and the
       deficit wrapped to a large positive value that starved other flows.
     - high
     - A refilled flow is served only if the refilled deficit is positive, otherwise the slot carries
       nothing. The deficit saturates within its 20-bit field. The quantum resets to 1514.
     - ``fairness`` (lengths above the quantum, saturation)
   * - R3
     - A dropped non-ECN flow against a marked ECN flow got 200 against 800 Mb/s, because drops were
       charged to the deficit and to the shaper.
     - high
     - A drop's length is refunded to the deficit and to the shaper credit in s+5.
     - ``fairness`` (dropped against marked flow, delivered bytes against the model)
   * - R4
     - One pointer shared by both masks. New flows arriving between old turns moved it, and one old flow
       won about 26 times as often as the others.
     - medium
     - One pointer per mask. A new-flow decision never moves the old pointer.
     - ``fairness`` (new flows between old turns)
   * - R5
     - Retiring an empty old flow cost a decision, capping sparse single-descriptor traffic at 9.77 M/s.
     - medium
     - Backlogged vector in flops. The search takes only candidates, and an empty old flow leaves the old
       mask as the old pointer passes it.
     - ``fairness`` (sparse single-descriptor flows), ``workload``
   * - R6
     - An AHB access during a core reset or with ``core_clk`` stopped waited for an acknowledge that never
       came, and AHB-Lite has no time-out.
     - high
     - Core-ready crosses into the fabric domain. While it is low every access ends with ERROR, and an
       access in flight when it falls ends with ERROR. Minimum reset lengths cover the handshake.
     - ``resets``, ``registers``
   * - R7
     - 21-bit CoDel times wrap every 3.436 s, so a flow idle for 3.5 s saw a stale time as recent.
     - medium
     - The scrub clamps times older than 16 intervals to exactly 16 intervals, and the interval register
       is limited to 65535 ticks so that the difference stays exact.
     - ``codel`` (idle beyond 16 intervals at a short interval), ``hazards`` (scrub against a decision).
       An idle period beyond the 2^21-tick wrap (268 M cycles) is not simulated.
   * - R8
     - The first plan's eligibility took 7 cycles against a target of 5.
     - high
     - Search in P0, backlogged bit set at the end of cycle 1, so the search of cycle 5 can choose the
       flow. An idle enqueue reaches ``deq_valid`` in cycle 11.
     - ``latency``
   * - R9
     - The lower descriptor macros in R0 faced their write port away from its logic, and about 128 nets
       shared a 60 um spine.
     - high
     - All four descriptor macros mirrored about the x axis, words 2 and 3 in the lower pair. Channels are
       sized from a count of their nets.
     - Gulbene-TM floorplan (nets per channel), global route of the placed design
   * - R10
     - A channel without a met4 strap left rail segments floating, and macro current enters only by met5.
     - low
     - A met4 strap pair in every channel and a met5 pitch that gives each macro two straps of each net.
     - flow supply check in CI, sign-off grid and ir
   * - R11
     - The SRAMs have a 25 C typical view only. The one 100 C view of the family is several nanoseconds
       slower, which would break every half-cycle read.
     - medium
     - No change. Capture flops stay beside the macros with no logic in the read path, and every figure
       that rests on the typical view is marked as an estimate.
     - macro read-path slack at the slow corner, marked as an estimate in the run records
   * - S1
     - Shaper at 10 Mb/s with 1514-byte descriptors. The charge came at the output load, after the next
       search, so descriptors left in back-to-back pairs followed by 2.4 ms of silence.
     - high
     - The commit charges the head length in s+3, so the search of s+4 sees it. A drop returns it in s+5.
     - ``shaper`` (pacing at a low rate)
   * - S2
     - A flow below target idled for 2 s. The scrub turned a first-above time of zero into an old time,
       and the next above-target descriptor was dropped without the interval wait.
     - medium
     - First-above valid bit, cleared below target and when the flow empties. The scrub clamps only valid
       times.
     - ``codel`` (idle beyond 16 intervals, flow that empties above target)
   * - S3
     - With core-ready high, ``core_clk`` stopped without a reset. The access waited for an acknowledge
       that never came and the fabric hung.
     - high
     - A 256-cycle time-out ends the access with ERROR. The request stays until the handshake is idle, and
       accesses until then end with ERROR.
     - ``registers`` (stopped core clock)
   * - S4
     - Quantum and lengths 1514. A dropped descriptor's commit used up the deficit and moved the pointer,
       so the refunded flow lost its turn and got half its share.
     - medium
     - A drop whose commit ended the flow's turn is refunded together with one quantum.
     - ``fairness`` (dropped flow against a delivered flow)
   * - S5
     - 9000-byte descriptors against quantum 1514, each arriving after the last left. The emptied flow's
       debt was forgotten and it got about six times its share.
     - medium
     - A flow that empties with a deficit of zero or less stays in the old mask with a debt bit and takes
       refill decisions until its deficit is positive.
     - ``fairness`` (debt of an emptied flow), ``hazards`` (debt patterns)
   * - S6
     - An AHB write in the first cycle after ``ahb_hresetn`` rose was taken while the slave's flops were
       still held by the reset synchronizer, and answered OKAY without effect.
     - high
     - The fabric domain is reset directly by ``ahb_hresetn``, whose release AHB-Lite requires to be
       synchronous, with recovery and removal timed. The slave captures the first address phase.
     - ``resets`` (access in the first cycle after each reset)
   * - E1
     - ``INTERVAL`` = 65535. The scrub clamps an idle flow's drop-next to 16 I = 1,048,560 ticks old, and at
       its next visit 16 ticks later the 21-bit difference is 2^20, which reads as negative. The time is not
       clamped again, and a re-entry in the following 2^20 ticks reads it as recent (count 5 where the rule
       gives 1).
     - medium
     - The exactness bound of the stored times was wrong: it holds for ``INTERVAL`` up to 65534, and the
       specification now gives that range. The third revision clamps the register: a write of 65535 stores
       and reads back 65534. The first and second revisions store 65535, outside the specification, which
       the plan and the interface document give as their erratum.
     - ``make interval-clamp`` (the case at the CoDel unit, with the interval from the register file; the
       second revision fails it with count 5, ``make interval-clamp-bad``), ``registers`` (read-back of a
       write of 65535 and of the values beside it)
   * - E2
     - An ECO that adds no register. The edit stage still reconnected the decision-copy register's scan
       input and rerouted its clock leaf ``clknet_leaf_22_core_clk`` (a new 19 um met4 detour), its scan
       enable and scan input, while the clock tree is frozen.
     - medium
     - The clock leaf, scan enable and scan input are touched only when registers are added, and the edit
       stage fails if it would reroute a clock net.
     - ECO edit stage; sign-off frozen check on the ECO
   * - E3
     - Bench ``reentry`` at an interval of 4 ticks, where the control step is 0 for every count from 16 up,
       so no port shows an entry count of 16 or more. A field that kept counting at count 1023 would enter
       with 47 in place of 1022 and pass.
     - medium
     - The own test ``make codel-unit`` drives the changed CoDel unit alone and checks the count and the
       field of every write-back against the rule, counts of 16 and more among them.
     - ``make codel-unit``
   * - E4
     - The edit stage reset its list of rewired nets after the tie block, so the old wires of the ten tied
       pins were left to the router's incremental session.
     - low
     - The list is started once, before any rewiring.
     - ECO edit stage
   * - E5
     - No ``reentry`` case has a drop-next in the future at the entry (d < 0), which happens when
       ``INTERVAL`` is lowered between episodes. A rule that compared d as unsigned would pass.
     - low
     - ``make codel-unit`` raises ``INTERVAL`` during a dropping episode, so that drop-next lies in the
       future, and enters with d from -2824 to -90 ticks and count minus last count of 1 to 1022.
     - ``make codel-unit`` (entries with d below 0)
