Gulbene-TM design review
========================

The plan was reviewed before design work by reading it against the requirements, working concrete cases
through it and recomputing its budgets. A second review of the plan added cases S1 to S6, and a review of the
second revision and its ECO, after the ECO scripts had first run, added E1 to E5. A review of the spare cells
and of the third revision's plan, after a first trial of the spare stage and before the mix and the cluster
places were fixed, added P1 to P12. A review of the release 1.2 clock tree plan added T1 to T13; it read the plan after the
first exploratory tree trials and the first draft of a balance step on the routed layout, not before them. Each
fault below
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
     - The slow corner takes read and setup tables simulated on the kit's netlist at ss, 1.60 V, 100 C
       (``scripts/sram_characterise.py``). A 1 leaves dout 2.8 to 4.9 ns after the falling edge, and the
       capture flops beside the macros keep +0.994 ns at worst on release 1.3. The outputs' transition of
       0.58 to 2.0 ns at ss is over the kit's 0.5 ns, so the view takes the standard cells' limit at ss,
       1.5 ns.
     - sign-off setup and slew at ss with that view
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
   * - P1
     - The requirements name a base and one change order, and both still store 65535. The clamp's seven cells
       would fit in the second revision's ECO (134 + 7 of 150 cells), with no spares and no metal-only change,
       630 spare cells serve no function of the base, and a new stage changes the scripts of a design that an
       ECO has frozen.
     - high
     - Kept as a revision of its own: the clamp comes once the second revision's base layers are fixed, so it
       is made in metal on spares, which the base must then carry, and the base and the second revision are
       built again with them. The block plan (Change order, Third revision) says so, the interface and the
       plan give the first two revisions' erratum, and release 1.0.1 stays buildable from its own commit.
     - ``registers``, ``make interval-clamp``
   * - P2
     - The second revision's edit stage ends its repair with ``unset_dont_touch`` on every cell, which also
       clears it on the spares. Later repair, antenna and fill steps could then size or remove them.
     - high
     - The edit stage sets ``dont_touch`` on the spares again, and the second revision's goals allow no
       removed or resized cell.
     - sign-off goals ``cells_removed`` and ``cells_resized`` of the second revision, frozen ``placement``;
       the third revision's edit stage finds all 630 spares free
   * - P3
     - The nearness test measured the distance to the registers' mean place, where the stage itself puts the
       cluster, so it read 0.0 um and could never fail, while bits 12, 6 and 0 of ``INTERVAL`` lay 92 to 142
       um from that cluster.
     - medium
     - The stage measures every named register to its nearest cluster and fails when the 90th percentile is
       over the bound. The clusters of such a unit are placed by a k-means split of its named registers, three
       for the register file and three for the CoDel decision.
     - spare stage, which failed at 142.3 um with two register-file clusters and at 102.4 um with two CoDel
       clusters
   * - P4
     - No cluster near the AHB slave or the register crossing: the nearest lay 920 um from the slave's
       registers, so a decode fix (an error response to an unmapped address, say) needed two 900 um nets on
       the fabric clock.
     - medium
     - The AHB slave gets one cluster, and 90% of its registers must lie within 300 um of a cluster.
     - spare stage (90th percentile 269.1 um in the trial)
   * - P5
     - The spare flops can't serve a metal-only change, since their clock is tied and the frozen tree can take
       no sink. The clamp used all three ``nand4_2``, both ``and2_2`` and the ``or4_2`` of its cluster, so a
       second fix of the same kind had no full cluster within 100 um, and a compare with more than three
       inverted bits did not fit one cluster.
     - medium
     - The flops stay tied as planned, and the floorplan notes and integration notes state the limit. The mix
       has four inverters, and the register file three clusters.
     - spare report (clusters and mix), the edit stage's count of free spares
   * - P6
     - The tie nets carry ``dont_touch``, under which the detailed router cures no antenna. A cure of its own
       could add a diode, and a met4 antenna has no bridge, since met5 is not a signal layer.
     - medium
     - The edit stage clears ``dont_touch`` on the tie nets it takes pins from until the route stage has
       routed them. The route stage compares every cell after each step and fails on any change.
     - route stage checks, ``check_antennas`` and sign-off's antenna check on the third revision
   * - P7
     - A third-revision stage modelled on the second revision's would remove and place the fill again and
       legalize and repair cells, each of which the frozen base layers forbid.
     - medium
     - The spare stages run no fill removal, fill placement, legalization or repair, and compare every cell's
       name, master, place and orientation with their input.
     - both spare stages; sign-off frozen ``base_layers``
   * - P8
     - Nothing bounds how much of the routed layout a metal-only change reroutes.
     - low
     - A goal of at most 50 rerouted nets: the 26 that the patch opens and room for wires moved aside (38 in all
       in a trial).
     - sign-off goal ``nets_rerouted``
   * - P9
     - The floorplan notes chose the cluster nearest to the patch's inputs, the plan the one nearest to the
       register. The input nets also feed other registers, so the two differ.
     - low
     - The complete cluster with the least Manhattan distance to the register bits that the patch reads and
       drives, reported by the edit stage.
     - edit stage log
   * - P10
     - The largest-remainder step skipped every unit that must have a cluster nearby, not only those raised to
       one, so the scheduler (share 13.72) got 13 while the dequeue unit (1.42) got 2.
     - low
     - Clusters are shared out by largest remainder first, and the named units are raised afterwards.
     - spare report, which lists each unit's share and clusters
   * - P11
     - The tie pins alternated between the two tie cells over the whole cluster, so each tie net spanned the
       cluster and one gate's inputs sat on both.
     - low
     - Each cell took the tie on its side of the cluster's centre. Sign-off's routing check then found two
       contacts of one tie net too close on neighbouring pins of a spare ``nand2_2`` (mcon cut spacing at
       1308.0, 627.0 um), which the router does not check within a net. A cell's inputs now alternate between
       the two ties, starting with the nearer one, so no two pins of a cell share a net.
     - floorplan check (every spare input on a tie), sign-off routing check
   * - P12
     - The stage printed one round too many, the notes named the resets among the nets left out by name though
       only their width leaves them out, and a row's last cell could pass the row width.
     - low
     - Corrected in the stage and the floorplan notes.
     - spare stage log
   * - T1
     - The draft tree stage fed each SRAM clock pin's leaf from the input of the nearest register leaf, gated or
       not. In the trial netlist five SRAM clock pins sat behind the enqueue accept gate or the trace gate, so
       descriptor word 2 would be read only while the accept enable is high. Timing treats the gate as a buffer
       and would not show it.
     - high
     - A register leaf feeds an SRAM leaf only if its driver chain reaches the core_clk port through buffers
       alone. The stage's own walk stops at any clock gate.
     - tree stage (``clock_port``), equivalence of the routed netlist at sign-off
   * - T2
     - Fed by distance, SRAM pins sat 4 to 10 stages deep against 7 to 10 for registers, one 1.67 ns early at
       ss, and pins behind the accept gate 0.76 ns late. A ``clkbuf_8`` beside a pin drives about 8.5 fF and is
       0.12 to 0.14 ns faster than a loaded register leaf. Write setup at the CoDel SRAMs has about 1.0 ns and
       write hold at ff about 0.18 ns.
     - high
     - The feed is chosen by arrival among the ungated leaves near the pin, and the SRAM leaf is a
       ``clkbuf_2``, whose delay at that load is close to a loaded register leaf's. The pins' arrival against
       the mean is written by the tree stage for ss and ff.
     - tree stage clock report, sign-off setup and hold at the SRAM pins
   * - T3
     - A balance step after routing moved subtrees by up to 0.25 ns at ss with no timing repair after it, while
       18 endpoints have under 0.10 ns of hold at ff.
     - high
     - The balance step was dropped from the flow. Its trials made the skew worse (run record Clock tree plan of
       release 1.2).
     - not in the flow
   * - T4
     - A skew bound of 0.15 ns lets the tree builder spend the whole target on timing.
     - medium
     - The builder gets no bound, so it may spend skew on timing, and the flow's two balance steps set the
       skew (0.415 ns over the registers on release 1.3). Under 0.15 ns it kept 401 ps back for
       routing, which took up the whole bound, and built that base with 39 more buffers and 6 mm more wire. A
       bound of zero (trial 9 of release 1.2) had raised the routed skew and the clock power.
     - run record Clock power on the byte-bound base
   * - T5
     - Leaves on ``clkbuf_8`` and ``clkbuf_4`` with up to 30 registers break the 150 ps clock slew limit at
       tt: one trial had 102 register clock pins over it, the worst at 157 ps.
     - high
     - The builder aims at 0.30 ns of slew at the registers at ss. The signed-off base reads 145.2 ps at tt.
     - sign-off ``clock_slew_ps``, trial table
   * - T6
     - Most of the first trials' clock power saving came from weaker leaf buffers, which T5 forbids.
     - medium
     - Clock power is judged only on layouts that meet the slew limit, and by sign-off's own power run.
     - sign-off ``clock_power_mw``
   * - T7
     - The mean insertion target of 2.5 ns has no mechanism. The farthest registers lie about 3 mm from the
       north-centre pin, and buffered clock wire at ss costs 0.5 to 0.6 ns a millimetre, so the floor is about
       2.2 to 2.6 ns before the leaves.
     - medium
     - Kept as a target and listed as missed with its best figure.
     - sign-off ``clock_latency_ns``
   * - T8
     - The port-skew rule (registers on port paths within 2% of the period, 0.256 ns, of the mean at every
       corner) was not among the targets.
     - medium
     - Added to the targets.
     - sign-off ``clocks`` check and ``port_skew_ns``
   * - T9
     - The targets named only the base, but the second and third revisions sit on the same tree, and the
       second revision's patch budgets were taken from the release 1.1 base.
     - medium
     - The revisions are rebuilt on the new base and signed off, and their setup and hold are read there.
     - sign-off of ``gulbene_tm_eco`` and ``gulbene_tm_rev3``
   * - T10
     - The spare flops stay unclocked, so a frozen-tree change still cannot use them.
     - medium
     - Unchanged. Hanging them on the tree adds sinks that every later change would have to keep; listed as
       open in the README.
     - README open items
   * - T11
     - The draft balance step ignored input-capacitance and slew changes, rerouted the non-default trunk nets
       and could pick ``clkbuf_2`` on the tree.
     - medium
     - Dropped with T3.
     - not in the flow
   * - T12
     - The tree stage's clock report rests on placement estimates, sign-off's skew counts registers only, and
       the floorplan notes gave release 1.1's leaves an average of 15 registers where they had 18.9.
     - low
     - The routed tree is measured by ``make clock-levels`` and ``make correlation`` on sign-off's SPEF; the
       notes are corrected.
     - run record Clock tree and parasitics of release 1.1
   * - T13
     - A new mean insertion changes the block's clock arcs and the latency that the chip's tree balances to.
     - low
     - The integration notes take the new figures from the signed-off base.
     - ``make handoff-readback``
