Gulbene-TM interface
====================

This is what the buffer manager, the fabric and the tester see of `gulbene_tm`. Timing inside the block is
in Gulbene-TM block plan. Cycle numbers below are core cycles, counted as in that document.

Ports
-----

==================  =====  ======  ==================================================================
port                dir    width   function
==================  =====  ======  ==================================================================
``core_clk``        in     1       core clock, 78.125 MHz
``core_rst_n``      in     1       core reset, active low, asynchronous
``enq_valid``       in     1       descriptor in: valid
``enq_ready``       out    1       descriptor in: ready
``enq_desc``        in     64      descriptor in
``deq_valid``       out    1       descriptor out: valid
``deq_ready``       in     1       descriptor out: ready
``deq_desc``        out    64      descriptor out
``rpt_valid``       out    1       report: valid
``rpt_ready``       in     1       report: ready
``rpt_data``        out    32      report word
``ahb_hclk``        in     1       fabric clock, 50 MHz
``ahb_hresetn``     in     1       fabric reset, active low, released synchronously to ``ahb_hclk``
``ahb_hsel``        in     1       AHB-Lite slave select
``ahb_haddr``       in     12      byte address
``ahb_htrans``      in     2       transfer type
``ahb_hwrite``      in     1       write
``ahb_hsize``       in     3       transfer size, only 010 (word) is accepted
``ahb_hwdata``      in     32      write data
``ahb_hready``      in     1       previous transfer done
``ahb_hrdata``      out    32      read data
``ahb_hreadyout``   out    1       transfer done
``ahb_hresp``       out    1       ERROR when high
``test_mode``       in     1       test mode, bypasses the core reset synchronizer
``scan_en``         in     1       scan shift enable
``scan_in``         in     8       scan chain inputs
``scan_out``        out    8       scan chain outputs
==================  =====  ======  ==================================================================

Every output is driven from a flop. With ``test_mode`` and ``scan_en`` low the scan outputs carry the last
flop of each chain and have no function.

Pin order
~~~~~~~~~

The descriptor, report and core clock pins are on the north edge, in the buffer manager's port order from
west to east: ``enq_valid``, ``enq_ready``, ``enq_desc[0]`` to ``enq_desc[63]``, ``core_clk``,
``core_rst_n``, ``deq_valid``, ``deq_ready``, ``deq_desc[0]`` to ``deq_desc[63]``, ``rpt_valid``,
``rpt_ready``, ``rpt_data[0]`` to ``rpt_data[31]``. The AHB-Lite pins are on the west edge and the test
pins on the south edge. The pin placement script fixes this order.

Descriptor
----------

=======  ==================================================================================
bits     field
=======  ==================================================================================
15:0     buffer handle
29:16    length in bytes, 1 to 16383
31:30    ECN codepoint (00 not ECN-capable, 01 and 10 ECN-capable, 11 CE)
40:32    flow, selecting one of the ``FLOWS`` queues; at ``FLOWS`` below 512 it must be below
         ``FLOWS``
63:41    metadata
=======  ==================================================================================

A descriptor leaves ``deq_desc`` exactly as it arrived, except that a marked descriptor has ECN 11. A
length of zero is accepted and charged as zero bytes.

Report word
-----------

=======  ==================================================================================
bits     field
=======  ==================================================================================
15:0     buffer handle of the descriptor
24:16    flow
29:25    zero
30       mark: the descriptor was delivered with ECN set to 11
31       drop: the descriptor was dropped, and its buffer can be freed
=======  ==================================================================================

Exactly one of bits 30 and 31 is set.

Descriptor and report handshakes
--------------------------------

A transfer takes place in a cycle in which valid and ready are both high. ``enq_ready`` is high only in
P3 cycles, once initialization has ended, while the store has a free entry, and never while the core is in
reset. It is first high in cycle ``FLOWS`` + 3 after the core reset, that is cycle 515 at 512 flows. An
``enq_desc`` that is offered while ``enq_ready`` is low is not taken, and ``enq_valid`` may be withdrawn.

``deq_valid`` and ``rpt_valid`` stay high, with their data held, until the transfer. While valid is low,
``deq_desc`` and ``rpt_data`` hold the last word transferred, and are undefined before the first. Each port has a
four-entry buffer inside the block, and the scheduler makes no decision whose result could find its buffer
full, so backpressure on either port stops decisions and never drops a result.

Order and outcome:

* Descriptors of one flow leave in the order they were accepted, by ``deq_desc`` or by a drop report.
* Every accepted descriptor leaves exactly once, either on ``deq_desc`` (with a mark report if marked) or
  as a drop report.
* A marked descriptor's mark report and its ``deq_desc`` transfer are loaded in the same cycle. The two
  ports are independent, so either transfer can happen first.
* Between flows the order follows the scheduler (Gulbene-TM block plan, Scheduler) and the cycles of the
  accepts. An enqueue into an idle block gives ``deq_valid`` 11 cycles after its handshake.
* A descriptor is eligible for a decision 5 cycles after its handshake, and a decision loads the output
  buffer 5 cycles after it is made, so ``deq_valid`` rises at most 6 cycles after the decision.

Registers
---------

The registers are 32 bits wide at word addresses. Only word transfers (``ahb_hsize`` = 010) at aligned
addresses are served. Reads of unused addresses below 0x800 return zero and writes to them are ignored.

=========  ==================  ======  ============  =================================================================
address    name                access  reset         fields
=========  ==================  ======  ============  =================================================================
0x000      ``ID``              RO      0x47540200    bits 31:16 0x4754, bits 15:0 ``FLOWS``
0x004      ``CONTROL``         RW      0x00000007    bit 0 ``codel_enable``, bit 1 ``ecn_enable``, bit 2 ``fq_enable``,
                                                     bit 3 ``shaper_enable``
0x008      ``QUANTUM``         RW      1514          bits 13:0 bytes added by a refill, 1 to 16383
0x00C      ``TARGET``          RW      3052          bits 15:0 CoDel target in ticks (5 ms)
0x010      ``INTERVAL``        RW      61035         bits 15:0 CoDel interval in ticks (100 ms), at most 65534;
                                                     a write of 65535 stores 65534 (third revision)
0x014      ``BURST``           RW      3028          bits 17:0 largest shaper credit in bytes
0x018      ``TRACE_LENGTH``    RW      1             bits 9:0 trace entries played, 1 to 512
0x01C      ``STATUS``          RO      0             bits 9:0 descriptors in the store, bits 24:16 current trace entry,
                                                     0 while the shaper is disabled
0x020      ``ENQ_COUNT``       RC      0             descriptors accepted
0x024      ``DEQ_COUNT``       RC      0             descriptors transferred on ``deq_desc``
0x028      ``DROP_COUNT``      RC      0             descriptors dropped
0x02C      ``MARK_COUNT``      RC      0             descriptors marked
0x800      ``TRACE[0..511]``   RW      (none)        trace entries, word i at 0x800 + 4i
=========  ==================  ======  ============  =================================================================

RC counters wrap at 2^32. A write to a counter clears it, whatever the data, and a read leaves it
unchanged. A write and a count in the same cycle leave zero.
Unwritten fields read as zero. A ``TRACE_LENGTH`` of 0 is played as 1, and a value above 512 as 512.
``ticks`` are 128 core cycles (1.6384 us).

From the third revision a write of 65535 to ``INTERVAL`` stores 65534, which is what the register reads back
and what CoDel uses, so the interval stays within its specified range. Every other value is stored as
written.

Erratum of the first and second revisions: ``INTERVAL`` stores and reads back 65535 after a write of 65535,
which is outside the specified range. CoDel then takes some times of an idle or stalled flow for times in the
future for up to 2^20 ticks (1.7 s), and in the second revision a flow that returns in that time can start
dropping from the count of its earlier episode where the re-entry rule gives 1 (Gulbene-TM block plan, Scrub
and time range). Software should write at most 65534.

Trace entry:

=======  ==================================================================================
bits     field
=======  ==================================================================================
15:0     rate: credit added per slot, in 1/256 byte (16384 is 64 bytes per slot, 10 Gb/s)
31:16    duration: the entry lasts (duration + 1) x 16 slots
=======  ==================================================================================

The reset values give a working FQ-CoDel setup with the shaper disabled, so traffic flows before software
has written anything. A register write takes effect in the core within a few cycles of its acknowledge,
and its effect on decisions already in the pipeline is free. Software should change ``QUANTUM``,
``TARGET``, ``INTERVAL`` and the ``CONTROL`` enables while the block is idle if it needs an exact
boundary. Setting ``shaper_enable`` restarts playback at entry 0 with zero credit. A trace entry written
while the shaper plays takes effect when the entry is next read, in the second slot of the entry before it. A
``TRACE_LENGTH`` write takes effect after the one or two entries already chosen, which play even if they lie
at or above the new length.

AHB-Lite behaviour
------------------

A transfer starts in a cycle with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. IDLE and BUSY
transfers get a zero-wait OKAY. A NONSEQ or SEQ transfer is answered as follows.

=================================================================  ====================================
condition                                                          response
=================================================================  ====================================
``ahb_hsize`` not 010, or ``ahb_haddr[1:0]`` not 00                ERROR
core not ready (core reset, initialization)                        ERROR
an earlier access timed out and its handshake is not idle yet      ERROR
otherwise                                                          wait states, then OKAY
core-ready falls while the access waits                            ERROR
no acknowledge within 256 ``ahb_hclk`` cycles                      ERROR
=================================================================  ====================================

The ERRORs of the first three rows come without wait states. In the three refill cycles after
``ahb_hresetn`` rises, core-ready is judged only at their end, so an access started there while the core is
not ready takes up to three wait states before its ERROR. ``ahb_hreadyout`` is high, with ``ahb_hresp`` low,
during ``ahb_hresetn`` and whenever the slave has no data phase of its own.

ERROR takes two cycles, the first with ``ahb_hreadyout`` low and ``ahb_hresp`` high, the second with both
high. A served access holds ``ahb_hreadyout`` low for its wait states. Write data are taken in the first
data-phase cycle. ``ahb_hrdata`` keeps the last read data during writes and ERROR responses. An address
phase that arrives in the first cycle after ``ahb_hresetn`` rises is captured and served. Its synchronizers
refill for three cycles after the release, the first of which is that address phase, so its request rises
two cycles later than that of an access started later, which adds two wait cycles when both requests meet
``core_clk`` at the same phase.

The time-out counts data-phase cycles. If no acknowledge has arrived by the end of the 256th, the next two
cycles carry the ERROR. A timed-out access keeps its place: it raises its request once an earlier
acknowledge has fallen, and holds it until its own acknowledge returns. While core-ready is low the slave
withdraws its request, and the core side starts no access before initialization ends. An access that ends
with ERROR is not carried out, except a write that timed out and an access that the core completed just
before a core reset, which may end with ERROR or OKAY; a trace write among them stays written.

A write that timed out is still carried out if ``core_clk`` resumes without a core reset, and its
handshake then becomes idle again.

Resets
------

==============================  =============================  =============================================
reset                           minimum length                 effect
==============================  =============================  =============================================
``core_rst_n`` alone            2 ``core_clk`` cycles          queue state, registers and statistics cleared,
                                                               trace memory kept, AHB accesses end with ERROR
                                                               until initialization ends
``ahb_hresetn`` alone           2 ``ahb_hclk`` cycles          slave idle, access in flight abandoned, queue
                                                               traffic and registers unaffected
both                            both of the above              both
==============================  =============================  =============================================

While ``core_rst_n`` is low ``enq_ready``, ``deq_valid`` and ``rpt_valid`` are low. Initialization takes
``FLOWS`` cycles after the reset ends (cycles 0 to ``FLOWS`` - 1), and the first register access or
descriptor can be taken in the cycles given above.
