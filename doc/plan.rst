Gulbene-TM block plan
=====================

Gulbene-TM is the bottleneck queue manager and fair-queuing scheduler of one direction of a 10 Gb/s
network impairment emulator. It takes 64-bit descriptors from the buffer manager, timestamps them and
links them into per-flow queues, serves the flows in deficit round robin or FQ-CoDel order, applies CoDel
at dequeue, and paces dequeues with a shaper that plays a looped capacity trace. Payload stays in DRAM
behind the buffer manager, so the block handles descriptors only.

The block is `gulbene_tm`, one flat level on sky130hd with nine SRAM macros. This document is the
specification. What is seen at the ports and registers is in the interface document (Gulbene-TM
interface), and the floorplan and power grid derivations are in Gulbene-TM floorplan.

Sizes
-----

The flow count is the parameter ``FLOWS`` (a power of two from 128 to 512). The trial synthesis gave 13,953
cells at 128 flows, 19,117 at 256 and 30,529 at 512 (run record Trial synthesis: choice of FLOWS), so we set
it to 512, the largest allowed count. The block at 512 flows synthesizes to about 31,300 cells, below the
36,000 first estimated, and 31,300 is the planned size that the block follows. ``FLOW_BITS`` is
log2(``FLOWS``). Above 256 flows the flow and CoDel memories take the 512-word macro, so all nine macros are
the same.

=====================  ==========  ===================================================
quantity               value       source
=====================  ==========  ===================================================
stored descriptors     512         four 512x32 macros side by side
flows                  512         ``FLOWS``
core clock             78.125 MHz  12.8 ns, half the 10GBASE-R reference
slot                   4 cycles    51.2 ns, one accept and one decision
line rate              19.53 M/s   one descriptor per slot, above 14.88 M/s for 64-byte frames
CoDel tick             128 cycles  1.6384 us
time field             21 bits     3.436 s at one tick
=====================  ==========  ===================================================

Clocks, resets and modes
------------------------

``core_clk`` (12.8 ns) drives all queue logic and both ports of all nine macros. ``ahb_hclk`` (20 ns)
drives the AHB-Lite slave and the fabric side of the register crossing. The clocks are asynchronous.

``core_rst_n`` is asserted asynchronously and released through a two-flop reset synchronizer in the core
domain. ``ahb_hresetn`` resets the fabric domain directly. AHB-Lite requires its release to be synchronous
to ``ahb_hclk``, so it is timed as a synchronous input (recovery and removal) and needs no synchronizer.
This lets the slave take an address phase in the first cycle after its reset.

Every register sits in exactly one domain. Three things cross:

* the register request (fabric to core) and acknowledge (core to fabric), each through a two-flop
  synchronizer, while the address, write data and read data are held stable by the sending side;
* core-ready, a core-domain bit that is cleared by the core reset and set when initialization ends,
  through a two-flop synchronizer into the fabric domain.

Reset behaviour
~~~~~~~~~~~~~~~

=====================  =====================================================================================
reset                  effect
=====================  =====================================================================================
core alone             All stored descriptors, flow state, vectors, pointers, buffers, shaper credit and
                       statistics are discarded, and the registers return to their reset values. The
                       trace memory keeps its contents. After the release, ``enq_ready`` stays low until
                       initialization ends, and every register access ends with ERROR until then. An
                       access in flight in the fabric domain ends with ERROR, unless the core completed
                       it before the reset.
fabric alone           The slave returns to idle and an access in flight is abandoned. A request that the
                       core had already seen may still be carried out. The queue side, its traffic and the
                       registers are not affected.
both                   Both of the above.
=====================  =====================================================================================

Minimum lengths:

* ``core_rst_n`` low for at least 2 ``core_clk`` cycles while the clock runs. Assertion clears every
  control flop at once, and the release takes 2 more cycles in the synchronizer. The fabric side needs no
  time inside the reset, because core-ready stays low for the whole initialization that follows, which is
  far longer than the fabric side takes to see it (3 ``ahb_hclk`` cycles).
* ``ahb_hresetn`` low for at least 2 ``ahb_hclk`` cycles. The request falls at assertion. After the
  release the fabric side waits 3 cycles for its synchronizers to refill, and then for the acknowledge to be
  low, before it raises a new request, so a short reset never leaves the core side waiting. The core side
  drops the acknowledge of a withdrawn request within 4 ``core_clk`` cycles, which the 3-cycle wait covers
  while the ``core_clk`` period is below 1.25 ``ahb_hclk`` periods (25 ns at 50 MHz). A slower core clock
  is outside this specification.

Initialization
~~~~~~~~~~~~~~

Core cycle 0 is the first rising edge after the internal core reset is released. The slot phase is the
cycle number modulo 4 (P0 to P3), and a 32-bit cycle counter holds the cycle number. In cycles 0 to
``FLOWS`` - 1 a sweep writes zero to every flow's CoDel state, one flow a cycle. Core-ready rises at the
end of cycle ``FLOWS`` - 1, and ``enq_ready`` is first asserted in cycle ``FLOWS`` + 3, which is a P3
cycle. The descriptor store and the flow memories need no clearing (see Memories).

Modes
~~~~~

``func`` is normal operation. ``shift`` is scan shift, with ``scan_en`` and ``test_mode`` high and both
clocks driven from the tester at 20 ns. In ``test_mode`` the core reset synchronizer is bypassed so that
the tester controls the reset directly.

Memories
--------

All nine macros are dual-port. Port 0 (read-write) is used only for writes and port 1 (read-only) only
for reads. Read data arrive after the falling edge and are captured at the next rising edge by a flop
beside the macro, with at most a bypass multiplexer in front of it. A read issued in cycle t is captured at
the end of cycle t+1.

=============================  ======================================  ==========================================
instance                       macro                                   contents
=============================  ======================================  ==========================================
``u_desc_mem0``                sky130_sram_2kbyte_1rw1r_32x512_8       descriptor bits 31:0
``u_desc_mem1``                sky130_sram_2kbyte_1rw1r_32x512_8       descriptor bits 63:32
``u_desc_mem2``                sky130_sram_2kbyte_1rw1r_32x512_8       enqueue timestamp
``u_desc_mem3``                sky130_sram_2kbyte_1rw1r_32x512_8       link word
``u_flow_mem0``                sky130_sram_2kbyte_1rw1r_32x512_8       flow word 0
``u_flow_mem1``                sky130_sram_2kbyte_1rw1r_32x512_8       flow word 1
``u_codel_mem0``               sky130_sram_2kbyte_1rw1r_32x512_8       CoDel word 0
``u_codel_mem1``               sky130_sram_2kbyte_1rw1r_32x512_8       CoDel word 1
``u_trace_mem``                sky130_sram_2kbyte_1rw1r_32x512_8       capacity trace
=============================  ======================================  ==========================================

Word layouts:

====================  =========  ==========================================================================
word                  bits       field
====================  =========  ==========================================================================
timestamp             31:0       cycle counter in the cycle the descriptor was accepted
link                  8:0        next entry of the flow, or next entry of the free list
link                  22:9       next descriptor's length (zero in a free-list link)
link                  31:23      zero
flow word 0           8:0        tail entry
flow word 0           17:9       head entry
flow word 0           31:18      head descriptor's length
flow word 1           19:0       deficit in bytes, two's complement, saturating at -524288 and 524287
flow word 1           29:20      backlog, the number of stored descriptors (0 to 512)
flow word 1           31:30      zero
CoDel word 0          20:0       drop-next time in ticks
CoDel word 0          30:21      count, saturating at 1023
CoDel word 0          31         dropping
CoDel word 1          20:0       first-above time in ticks
CoDel word 1          30:21      last count (from the second revision: count minus last count minus 1)
CoDel word 1          31         first-above valid
trace                 15:0       rate, bytes per slot in units of 1/256 byte
trace                 31:16      duration, the entry lasts (duration + 1) x 16 slots
====================  =========  ==========================================================================

After reset the descriptor store is handed out in index order by an allocation counter, and freed entries
are linked into a free list through their link word, so the store needs no clearing. Flow state is valid
while the flow's bit is set in the new or the old mask. An enqueue to a flow in neither mask writes the
whole flow state. CoDel state is cleared by the sweep.

The slot
--------

Every memory port has a fixed phase for each use, so the enqueue and dequeue pipelines never compete for
a port.

==============================  =====================  =====================  =====================  =====================
resource                        P0                     P1                     P2                     P3
==============================  =====================  =====================  =====================  =====================
``enq_*`` handshake                                                                                  accept
scheduler                       search                                                               commit
descriptor memories, port 0     new entry (words 0-2)  link old tail (link)   free-list push (link)
descriptor memories, port 1                            free-list prefetch                            head entry (all four)
flow memories, port 0           enqueue write                                 dequeue write
flow memories, port 1                                  decision read          enqueue read
CoDel memories, port 0                                 scrub write                                   write-back
CoDel memories, port 1                                 decision read                                 scrub read
trace memory, port 0                                   register write
trace memory, port 1            shaper read                                   register read
==============================  =====================  =====================  =====================  =====================

The new entry writes only words 0 to 2. Its link word is written when the next descriptor of the flow is
linked, and it holds a stale free-list link until then, which no reader uses.

Enqueue pipeline
~~~~~~~~~~~~~~~~

Cycle e is the P3 cycle in which a descriptor of flow f is accepted.

=======  =====  ===============================================================================================
cycle    phase  action
=======  =====  ===============================================================================================
e        P3     Handshake. Entry X is taken from the free-list head if the free list is not empty, else from
                the allocation counter. The descriptor and the cycle counter are registered.
e+1      P0     Words 0 to 2 of X are written. At the end of the cycle ``backlogged[f]`` is set. If f is in
                neither mask it is marked fresh and its bit is set in the new mask (``fq_enable`` = 1) or
                the old mask (``fq_enable`` = 0).
e+3      P2     Flow read of f.
e+4      P3     Flow state captured.
e+5      P0     Enqueue write of f (fields below).
e+6      P1     If f held descriptors, the link word of the old tail is written with X and the new length.
=======  =====  ===============================================================================================

Enqueue write fields:

=============================  ==========  =========  ==============  ==============  ===============
case                           tail        head       head length     backlog         deficit
=============================  ==========  =========  ==============  ==============  ===============
fresh flow                     X           X          length          1               quantum
in a mask, backlog 0           X           X          length          1               kept
backlog above 0                X           kept       kept            backlog + 1     kept
=============================  ==========  =========  ==============  ==============  ===============

Decision pipeline
~~~~~~~~~~~~~~~~~

Cycle s is the P0 cycle of a search that chooses flow f.

=======  =====  ===============================================================================================
cycle    phase  action
=======  =====  ===============================================================================================
s        P0     Search (see Scheduler). The choice, its mask and whether f was backlogged are registered.
s+1      P1     Flow read and CoDel read of f.
s+2      P2     Flow and CoDel state captured.
s+3      P3     Commit: refill and charge the deficit, update the vectors and pointers, charge the shaper,
                and read the head entry if the decision serves a descriptor.
s+4      P0     Head entry captured.
s+5      P1     Sojourn time and CoDel verdict. The output or report buffer is loaded, a drop is refunded.
s+6      P2     Dequeue write of f. Free-list push of the served entry.
s+7      P3     CoDel write-back of f, if a descriptor was served.
=======  =====  ===============================================================================================

Dequeue write fields: tail is kept, backlog falls by one if a descriptor was served, the deficit is the
commit's value plus any refund, and if a descriptor was served the head and head length are taken from the
served entry's link word.

Forwarding
~~~~~~~~~~

Both pipelines read and write the flow state, and reads and writes of the same flow overlap. Each reader
keeps its captured copy current until its own write: any write to the same flow in the cycle of the read or
later replaces the fields that the write carries, and the reader then applies only its own change. The
cases, each with a directed test:

* Two decisions for the same flow in consecutive slots. The second reads in s+5 and the first writes in
  s+6, so the second takes head, head length, deficit and backlog from that write before its commit in
  s+7. Its CoDel copy takes the first decision's write-back of s+7 before its verdict in s+9.
* An enqueue accepted in the P3 before a search (e = s-1). Its backlogged bit is set at the end of s, too
  late for that search, so the search cannot choose the flow for it. The commit counts it as pending, so a
  commit that takes the last stored descriptor keeps the backlogged bit. The enqueue write in s+4 reaches
  the decision's copy, whose write in s+6 keeps the newer tail, head, head length and count. The head
  matters for a refill decision on a flow in debt that an enqueue has just filled.
* The enqueue read (P2) in the cycle of a dequeue write (P2) to the same flow. The macro's result is not
  defined, so the write data are used.
* A link written to the entry that is being read as the head. The link of e+6 (P1) can fall in s+5, after
  the head entry was captured, for a flow of one descriptor with an enqueue in flight. The captured link
  word takes it before the dequeue write of s+6.
* An entry freed in P2 and taken again in the P3 of the same slot: the push updates the free-list head
  before the accept, and the entry's contents were read in s+3.
* The scrub and a decision on the same flow. A scrub write that meets the decision read (P1) of the same
  flow is forwarded into the decision's copy. A scrub whose read meets a write-back (P3) of the same flow
  does not write, because the write-back clamps times as the scrub does. A scrub write after the decision
  read is not forwarded, because a clamp changes no verdict and the write-back clamps again.
* A read of an address that the other port writes in the same cycle. The macro does not define the result.
  Besides the two flow and CoDel cases above, the free-list prefetch (P1) and the link write (P1) never meet,
  because one addresses a free entry and the other a stored one, and the trace memory's uses sit in
  different phases.

Scheduler
---------

The scheduler keeps four vectors of ``FLOWS`` bits in flops: ``backlogged``, ``new_mask``, ``old_mask`` and
``debt``, and a pointer for each mask. All are zero after reset.

Search (P0)
~~~~~~~~~~~

A decision is made in a P0 cycle when all of these hold:

* initialization has ended;
* some flow is a candidate: new candidates are ``new_mask & backlogged``, old candidates are
  ``old_mask & (backlogged | debt)``;
* the output buffer and the report buffer each hold at most 3 - n entries, where n is 1 if a decision was
  made in the previous slot and 0 otherwise;
* the shaper is disabled, or its credit is above zero.

If any new candidate exists the decision takes the first new candidate at or after ``new_pointer``,
wrapping around, else the first old candidate at or after ``old_pointer``. The decision is serving if the
chosen flow's ``backlogged`` bit is set, and a refill decision otherwise.

Commit (P3)
~~~~~~~~~~~

With Q the quantum, d the flow's deficit, n the flow's stored descriptors including an enqueue accepted in
the P3 before the search, and L the head descriptor's length:

#. If d <= 0, d = d + Q (refill).
#. The decision serves a descriptor if it is serving and d > 0. Then d = d - L, the shaper is charged L,
   and n falls by one.
#. The deficit is stored, saturating within its field.
#. The flow stays under its pointer if it served, n > 0 and d > 0. Otherwise the pointer moves to the
   next flow (f + 1, wrapping), and a flow chosen from the new mask moves to the old mask.
#. If the decision served and n = 0, ``backlogged[f]`` is cleared.
#. ``debt[f]`` is set if n = 0 and d <= 0, and cleared otherwise.
#. For an old decision, every flow between the old pointer at the search and f (f not included, wrapping)
   that is neither backlogged nor in debt at the commit leaves the old mask.

A flow that empties with a deficit of zero or less stays in the old mask with its debt bit set. Each visit
refills it and costs a decision without a descriptor, until the deficit is positive. It then leaves the
old mask when the old pointer passes it, so an old flow that empties with credit costs no decision.

Dequeue and CoDel
-----------------

In s+5 the served descriptor's sojourn time is the cycle counter minus its timestamp, modulo 2^32. Times
in the CoDel state are in ticks: now is the cycle counter divided by 128, modulo 2^21, and two times are
compared by their difference as a signed 21-bit number. As in RFC 8289, a descriptor is never signalled
while at most one maximum packet (1514 bytes) stays queued after it. The bytes counted are those of every
descriptor in the store, over all flows, that has been accepted and not yet taken by a serving commit, so
the count seen in s+5 holds the accepts up to s+3 and the verdict's own commit. With target T and interval
I from the registers, the verdict and the new state are:

.. code-block:: text

   above = codel_enable and sojourn >= T * 128 and queued_bytes > 1514
   ok = false
   if not above:                  first_above_valid = 0
   elif not first_above_valid:    first_above_valid = 1, first_above = now + I
   elif now >= first_above:       ok = true
   signal = false
   if dropping:
       if not ok:                 dropping = 0
       elif now >= drop_next:     signal = true, count = count + 1 (saturating),
                                  drop_next = control_law(drop_next, count)
   elif ok:
       signal = true, dropping = 1
       count = 1                  (re-entry count, see Change order)
       last_count = count
       drop_next = control_law(now, count)
   if the commit left the flow empty: first_above_valid = 0, dropping = 0

A signalled descriptor is marked if ``ecn_enable`` is set and its ECN field is not 00: the field becomes 11,
the descriptor goes to the output buffer and a mark report to the report buffer. Otherwise it is dropped: a
drop report goes to the report buffer, and its length is refunded to the shaper credit and to the deficit.
If the commit had ended the flow's turn by using up its deficit (n > 0 and d <= 0 after the charge), one
quantum is added with the refund, because the pointer has already left the flow. A refunded flow that the
commit had put in debt leaves debt. A descriptor that is not signalled goes to the output buffer.

The control law adds interval / sqrt(count) to a time. With count in [2^e, 2^(e+1)) and m the four bits
below its leading one, the step is (I x R) / 65536, truncated, where R = TABLE[e mod 2][m] >> (e / 2):

====  =====================================================================================================
row   TABLE[row][0..15]
====  =====================================================================================================
0     65535 63578 61787 60139 58616 57204 55888 54660 53509 52428 51410 50449 49540 48678 47860 47082
1     46340 44957 43690 42525 41448 40449 39519 38650 37837 37072 36352 35673 35030 34421 33842 33292
====  =====================================================================================================

For a count below 16 the bits below the leading one are left-aligned and filled with zeros (count 3 gives
m = 8 and R = 37837). The multiply is off the output path and takes two cycles (s+5 and s+6). The clamp
of the write-back applies to the final drop-next, with the time of s+5.

Scrub and time range
~~~~~~~~~~~~~~~~~~~~

CoDel state lasts while a flow is idle, so the time since drop-next or first-above has no bound. In each
slot the scrub reads one flow's CoDel state (P3) and writes it back in the next P1, visiting the flows in
order, so each flow is visited every 4 x ``FLOWS`` cycles (16 ticks at 512 flows). A drop-next time, or a
valid first-above time, that lies more than 16 intervals before now is set to exactly 16 intervals before
now, with the time of the P1 that writes. The decision write-back applies the same clamp.

The visits start after the reset sweep: visit i reads flow i mod ``FLOWS`` in the P3 of core cycle
``FLOWS`` + 3 + 4i, the cycle of the first ``enq_ready`` for i = 0, and writes it in the P1 two cycles later.
A visit whose read meets the write-back of the same flow writes nothing, and a visit write in the P1 of a
verdict on the same flow is replaced by that verdict's write-back, which clamps in the same way. The
schedule is fixed from reset and doesn't depend on traffic.

A clamped time is still in the past and still at least 16 intervals old, so no comparison made at that
time changes. A dropping flow whose drop-next has fallen more than 16 intervals behind continues its
schedule from the clamped time, so it catches up sooner than an unclamped schedule would. The clamp is
part of this specification.
Every stored time then lies between now - (16 I + 16) ticks and now + I. The 21-bit difference reads a
past time as positive only up to 2^20 - 1 ticks, so it stays exact when 16 I + 16 < 2^20, that is for
I <= 65534 ticks (107.4 ms). At 65535 a clamped time is 2^20 ticks old at the next scrub visit, reads as
negative, and is not clamped again. ``INTERVAL`` is therefore specified up to 65534, and from the third
revision a write of 65535 stores 65534 (see Change order), so I never exceeds 65534.

Erratum of the first and second revisions: ``INTERVAL`` stores a write of 65535 unchanged, and I is then
65535. A time that a visit clamps is 2^20 ticks old at the flow's next visit, reads as a time in the future
and stays so for 2^20 ticks, unless a verdict writes it anew. Every comparison with it is wrong in that time.
In the second revision a flow that comes back then reads its drop-next as recent and can enter with the
difference of its counts where the rule gives 1 (Gulbene-TM design review, E1). Software avoids it by
writing at most 65534.

Shaper
------

The shaper holds a byte credit in units of 1/256 byte, cleared while the shaper is disabled. When
``shaper_enable`` rises, playback starts at trace entry 0 with zero credit, from the first P3 after entry 0
has been read. In each P3 cycle the current
entry's rate is added, the credit is limited to the burst register (in bytes), and then a commit's charge is
subtracted. A drop's refund is added in s+5 without the limit. Entry i supplies its rate for
(duration + 1) x 16 consecutive slots, and the entries repeat from 0 after ``trace_length`` entries. The
search requires a credit above zero, so the commit charges the head length in s+3 and the next search, in
s+4, already sees it. Descriptors therefore leave one at a time at the traced rate.

Entry i + 1 is read in the second slot of entry i, the first being the first slot in which entry i's rate is
added, and the entry after it (i + 2, or 0 past ``trace_length``) is chosen when that read returns, with
``trace_length`` as it is then. After ``shaper_enable`` is set, entry 0 is read in the first P0 that comes
two or more cycles later.

Output and report buffers
-------------------------

The output buffer and the report buffer are four-entry FIFOs whose head register drives ``deq_desc`` or
``rpt_data``. A decision loads them in s+5, so ``deq_valid`` or ``rpt_valid`` rises in s+6. The room rule
of the search counts the decision still in flight from the previous slot, so a decision never finds its
buffer full, and backpressure never stalls a read that has been issued.

Report word: bit 31 drop, bit 30 mark, bits 24:16 flow, bits 15:0 buffer handle, other bits zero.

Register access
---------------

The AHB slave passes one access at a time to the core. It captures the address phase, holds the address,
direction and write data in registers, raises the request and holds ``ahb_hreadyout`` low. The core side
sees the request through its synchronizer, carries out the access (a trace write in the next P1, a trace
read in the next P2), holds the read data in a register and raises the acknowledge. The slave completes the
transfer when it sees the acknowledge, lowers the request, and waits for the acknowledge to fall before the
next access. The register map and the error rules are in the interface document.

The slave answers with ERROR, and does not raise the request, while core-ready is low. It also ends a
waiting access with ERROR if core-ready falls, or if no acknowledge arrives within 256 ``ahb_hclk``
cycles, as happens when ``core_clk`` stops. After a time-out the request is held until the acknowledge
returns and the handshake is idle, and every access until then ends with ERROR, so a write that timed out
can still take effect when ``core_clk`` resumes.

Throughput and latency
----------------------

One accept and one decision per four-cycle slot give 78.125 / 4 = 19.53 M descriptors/s in each direction,
above the 14.88 M/s of minimum-size 10 GbE frames. A refill decision costs a slot without a descriptor.
With the quantum at least the largest length, it happens only for a flow that empties in debt.

Counting the accept in P3 as cycle 0, the backlogged bit is set at the end of cycle 1 and the search of
cycle 5 is the first that can choose the flow, so a descriptor is eligible 5 cycles after its handshake.
Counting the search as cycle 0, the output buffer is loaded in cycle 5 and ``deq_valid`` rises in cycle 6.
An enqueue into an idle block therefore gives ``deq_valid`` 11 cycles after its handshake.

Timing budgets
--------------

At the slow corner (ss, 1.60 V, 100 C) with 5% OCV and 3% setup uncertainty the core has 12.4 ns per
cycle. A north input has 7.9 ns inside the block after its 4.5 ns budget, and a west input 8.4 ns after
11 ns at 20 ns with 0.6 ns of uncertainty. Every output is driven from a flop and no input reaches an output
through logic alone, because 11 ns in plus 11 ns out exceeds the fabric period. A macro read has the half
cycle after the falling edge. At ss the macros' simulated view puts a 1 on dout 2.8 to 4.9 ns after the
falling edge (0.002 to 0.05 pF), and the precharge after the rising edge before it has already brought every
other bit to 0, so the capture flop beside the macro keeps +0.994 ns at worst on release 1.3's base. The view
comes from the kit's schematic netlist, without the wiring of the macro's layout. The 512-bit search is one
cycle, built as a two-level priority tree.

Scan and clock gating
---------------------

All flops are scan flops in eight chains, seven in the core domain and one in the fabric domain, so no
chain crosses clocks. Chains are stitched by location after global placement and never end on a
synchronizer's first stage. The RTL has the scan ports, with ``scan_out`` tied low until stitching. Clock
gates are ``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper, with the test enable tied to
``scan_en``. They gate the register file, the statistics counters and the wide pipeline registers that
load once per slot.

Change order
------------

The change order adds the standard CoDel re-entry rule as a second revision of the block. The base sets
count to 1 on entering the dropping state. The second revision keeps the count of an earlier dropping
episode when the flow comes back soon after it.

The rule acts only at a verdict that enters the dropping state (the flow is not dropping and ``ok`` holds).
It reads the decision copy of the flow's CoDel words, which already includes a write-back or scrub write
of the same slot:

* ``d`` is ``now`` minus the stored drop-next, a 21-bit two's complement difference of tick times.
* The entry is recent when ``d`` is below ``16 x INTERVAL`` as a signed number. A drop-next in the future
  (``d`` negative) is recent. ``d`` equal to ``16 x INTERVAL`` is not.
* ``delta`` is count minus last count. Count never falls below last count, because both are cleared by the
  reset sweep, an entry sets last count to the new count, and only a dropping flow counts up.
* A recent entry with ``delta`` above 1 starts with count equal to ``delta``. Every other entry starts with
  count 1, as in the base.

The control law then uses the new count for the first drop-next, as for any entry. ``delta`` is at most
1022, so the entry never saturates the count, and later drops count up to 1023 and stay there as before.

The rule reads only drop-next and the two counts. The first-above time and its valid bit decide whether
the flow enters, as in the base, and an emptied flow keeps its count, last count and drop-next, so a flow
that empties and comes back within 16 intervals is treated like any other. The scrub clamps a drop-next
that is more than ``16 x INTERVAL`` old to exactly ``16 x INTERVAL`` before ``now``, so while ``INTERVAL`` is
unchanged a clamped time always reads as not recent, which is what its true value would give. After
``INTERVAL`` is raised, a time that the scrub clamped with the old, smaller limit can read as recent where its
true value would not, so an entry soon after such a write can start from the difference of the counts where
the unclamped time would give 1. Which one it is follows from the visit schedule (Scrub and time range),
which the ports don't show. The stored times stay within
``now - (16 x INTERVAL + 16)`` and ``now + INTERVAL``, so ``d`` is exact across the wrap of the 21-bit
tick time.

In the second revision, bits 30:21 of CoDel word 1 hold ``delta`` minus 1, modulo 1024, in place of last
count. An entry writes 1023 there, and a drop of a dropping flow adds 1 while the count is below 1023, so
the field always equals count minus last count minus 1. The reset sweep's zero reads as ``delta`` 1, which,
like the true 0, starts count at 1.

In the RTL the rule is the block labelled RE-ENTRY COUNT in ``codel_unit``, with the field update in the
verdict. The s+4 precompute shows an entry with ``delta`` above 1 (the field neither 0 nor 1023) to the
control-law logic as a dropping flow whose count is the field, so that the increment of a dropping flow
gives ``delta``. An entry that is not recent loads count 1 and its rate (65535) into the control-law
registers directly, because the drop difference settles about 8 ns after the clock at the slow corner,
while the control-law table must have its inputs within about 1.5 ns of the decision copy (routed base,
slow corner). The change adds no register. The reference model switches the rule on with the revision
(``REVISION`` = 2 and up in the testbench). The second revision is built as an ECO on the routed base (see
Gulbene-TM floorplan, ECO).

Third revision
~~~~~~~~~~~~~~

The third revision is the second with a clamp at the ``INTERVAL`` register, which keeps I within the range of
Scrub and time range (Gulbene-TM design review, E1). It is a revision of its own because it comes once the
second revision's base layers are fixed, so it is made in metal alone. A write whose bits 15:0 are 65535 stores 65534, and the
register reads back 65534. Every other value is stored as written, and the reset value stays 61035. The scrub,
the verdict and the re-entry rule are those of the second revision, and with I at most 65534 a clamped
drop-next always reads as not recent while ``INTERVAL`` is unchanged. The first two revisions store 65535
(erratum, see Scrub and time range).

In the RTL the clamp is the write of the interval register in ``register_file``, and nothing else changes. The
reference model applies it from ``REVISION`` = 3 in the testbench, with the re-entry rule. In the layout the
clamp is a metal-only change on spare cells, on top of the second revision's routed database (see Gulbene-TM
floorplan, Spare cells).

RTL freeze
----------

The RTL is frozen at commit ba81df5 (``FLOWS`` = 512). Its synthesized netlist has 31,319 cells with
255,972 um2 of cell area, and with the nine macros (2,560,846 um2) at 45% starting utilization and 1.4:1
the core is 2958.72 x 2113.44 um and the die 2978.96 x 2135.20 um (6,360,675 um2), with a 10 um margin
(see Gulbene-TM floorplan). The outline is fixed from here on. A later change to the RTL needs a reason
from a report, a review or a failing test, and is recorded in the run records.
