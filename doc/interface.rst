=========
Interface
=========

The precoder takes one tone per cycle on an AXI4-Stream at its west edge and
returns the precoded tone 22 cycles later on a second stream at its east edge.
Firmware loads coefficients and reads the power and error figures through an
AHB-Lite slave on the north edge. This document gives what is seen at the ports
of ``thp_top`` and ``thp_partition`` and in the registers. The arithmetic,
coefficient layout, stream rule and drop rule are in the plan.

Top ports
=========

Port budgets count from the mean clock arrival at the registers, with
``sg13g2_buf_4`` as driver and 20 fF of load. In ``shift`` mode every port gets
25% of the 40 ns period.

.. list-table:: ``thp_top``
   :header-rows: 1
   :widths: 22 7 7 8 8 14 34

   * - port
     - dir
     - bits
     - edge
     - clock
     - budget (func)
     - function
   * - ``clk``
     - in
     - 1
     - west
     -
     -
     - main clock, 8.51 ns
   * - ``rst_n``
     - in
     - 1
     - west
     -
     - asynchronous
     - main-domain reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - clk
     - input 3.8 ns
     - beat valid, no TREADY
   * - ``s_axis_tdata``
     - in
     - 96
     - west
     - clk
     - input 3.8 ns
     - lane m (bits 32m+31:32m) is mode m, I in 13:0 and Q in 29:16, signed,
       and bits 15:14 and 31:30 of each lane are ignored. Only I 7:0 and
       Q 23:16 are registered, since the normalising wrap discards the rest
   * - ``s_axis_tuser``
     - in
     - 16
     - west
     - clk
     - input 3.8 ns
     - 10:0 tone index, 11 symbol start, 15:12 passed to the output
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - clk
     - output 3.4 ns
     - beat valid, no TREADY
   * - ``m_axis_tdata``
     - out
     - 96
     - east
     - clk
     - output 3.4 ns
     - lane n is line n (0 pair A, 1 pair B, 2 phantom), I in 15:0 and Q in
       31:16, signed
   * - ``m_axis_tuser``
     - out
     - 16
     - east
     - clk
     - output 3.4 ns
     - the tone's input TUSER
   * - ``hclk``
     - in
     - 1
     - north
     -
     -
     - fabric clock, 10 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - north
     -
     - asynchronous
     - fabric-domain reset, active low
   * - ``ahb_hsel``
     - in
     - 1
     - north
     - hclk
     - input 5.0 ns
     - HSEL
   * - ``ahb_haddr``
     - in
     - 12
     - north
     - hclk
     - input 5.0 ns
     - HADDR[11:0]
   * - ``ahb_htrans``
     - in
     - 2
     - north
     - hclk
     - input 5.0 ns
     - HTRANS
   * - ``ahb_hwrite``
     - in
     - 1
     - north
     - hclk
     - input 5.0 ns
     - HWRITE
   * - ``ahb_hsize``
     - in
     - 3
     - north
     - hclk
     - input 5.0 ns
     - HSIZE
   * - ``ahb_hwdata``
     - in
     - 32
     - north
     - hclk
     - input 5.0 ns
     - HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - north
     - hclk
     - input 5.0 ns
     - HREADY of the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - north
     - hclk
     - output 5.0 ns
     - HREADYOUT
   * - ``ahb_hresp``
     - out
     - 1
     - north
     - hclk
     - output 5.0 ns
     - HRESP, 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - north
     - hclk
     - output 5.0 ns
     - HRDATA
   * - ``irq``
     - out
     - 1
     - north
     - hclk
     - output 5.0 ns
     - interrupt, active high, from a register
   * - ``scan_enable``
     - in
     - 1
     - south
     - clk, hclk
     - 25% of the period
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - south
     - clk, hclk
     - 25% of the period
     - bypasses the reset synchronizers and enables the clock gates, 0 in
       ``func``
   * - ``scan_in``
     - in
     - 20
     - south
     - clk, hclk
     - 25% of the period
     - chain inputs, bits 4p+3:4p for partition p, 18:16 for the top on
       ``clk`` and 19 for the top on ``hclk``
   * - ``scan_out``
     - out
     - 20
     - south
     - clk, hclk
     - 25% of the period
     - chain outputs, same numbering

Streams
=======

A beat is taken on each rising ``clk`` edge at which ``s_axis_tvalid`` is 1.
There is no back-pressure. The tone sampled on edge n is presented on
``m_axis_*`` from edge n + 21 for one cycle, so the next block samples it on
edge n + 22. The delay is 22 cycles for every tone, whatever the gaps, and the
output order is the input order. Lane n of ``m_axis_tdata`` is X_n as defined
in the plan, from the inputs and the coefficient set stored for the tone's
index. ``m_axis_tuser`` is the tone's ``s_axis_tuser``, all 16 bits. While
``m_axis_tvalid`` is 0, ``m_axis_tdata`` and ``m_axis_tuser`` hold their last
value. After ``rst_n`` they are not defined until the first output beat.

Input that keeps the stream rule is not dropped. Under the drop rule a beat
that arrives 1, 2 or 3 cycles after the last accepted beat of its partition
(index modulo 4) produces no output beat and increments DROP_COUNT. The
sequence check increments SEQUENCE_COUNT once for a beat with a wrong index or
start bit. One beat can increment both counters. DROP_COUNT, SEQUENCE_COUNT
and OVERRUN_COUNT saturate at 0xFFFFFFFF.

The power monitor sums XI^2 + XQ^2 of each line over the output beats of a
symbol, from a beat with TUSER bit 11 set up to the beat before the next one,
into 43-bit unsigned sums. A symbol of at most 2,048 beats cannot overflow
them (2 x 2^30 x 2^11 = 2^42). Longer symbols occur only on a malformed stream,
and their sums are not specified. The result closes on the next start beat and
goes to the fabric side. After ``rst_n`` the sums are discarded until the first
start beat, so the first result covers the first whole symbol.

AHB-Lite slave
==============

The slave runs on ``hclk`` with 32-bit data. A transfer is taken when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1. SEQ and NONSEQ
transfers are treated alike. Only word transfers (HSIZE = 2) with
HADDR[1:0] = 0 to a mapped address are legal. Any other transfer (byte or
halfword, misaligned, unmapped, or a write to a read-only register) and the
refused accesses listed in the registers' rules get a two-cycle ERROR response
and change nothing. An OKAY response has no wait states. ``ahb_hreadyout`` is 1
except in the first cycle of an ERROR response, and ``ahb_hresp`` is 1 in both
cycles of it. Reads of write-only registers return 0. Unused bits read as 0 and
are ignored on writes.

``irq`` is 1 while any IRQ_STATUS bit is 1 together with its IRQ_ENABLE bit.
It comes from a register on ``hclk``, so it follows a change of either register
one ``hclk`` cycle later.

Registers
=========

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 22 9 12 43

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x54480101
     - block and revision number
   * - 0x004
     - STATUS
     - RO
     - see fields
     - state flags
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0
     - interrupt enables, bits as IRQ_STATUS
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - interrupt status
   * - 0x010
     - COUNTER_CLEAR
     - WO
     -
     - counter clear requests
   * - 0x014
     - DROP_COUNT
     - RO
     - 0
     - dropped beats, from the latest snapshot
   * - 0x018
     - SEQUENCE_COUNT
     - RO
     - 0
     - sequence errors, from the latest snapshot
   * - 0x01C
     - OVERRUN_COUNT
     - RO
     - 0
     - power results that found RESULT still set, counted on ``hclk``
   * - 0x040 + 4w
     - STAGE0 to STAGE9
     - RW
     - none
     - staging word w = coefficient set bits 32w+31:32w (w = 0 to 9)
   * - 0x068
     - COMMIT
     - WO
     -
     - tone index in bits 10:0, and a legal write starts a commit
   * - 0x080, 0x084
     - POWER0_LO, POWER0_HI
     - RO
     - none
     - line 0 sum, bits 31:0 in LO, bits 42:32 in HI 10:0
   * - 0x088, 0x08C
     - POWER1_LO, POWER1_HI
     - RO
     - none
     - line 1 sum
   * - 0x090, 0x094
     - POWER2_LO, POWER2_HI
     - RO
     - none
     - line 2 sum

.. list-table:: Fields
   :header-rows: 1
   :widths: 22 8 25 45

   * - register
     - bit
     - field
     - meaning
   * - ID
     - 7:0
     - METAL_REVISION
     - metal revision of the base layers, 0 for a full-layer release. Release
       1.2 is metal revision 1 of the release 1.1 base
   * - ID
     - 15:8
     - BASE_REVISION
     - the full-layer base, 0x01 in releases 1.0 to 1.2. The next
       full-layer release raises it and sets METAL_REVISION back to 0 in
       its RTL
   * - ID
     - 31:16
     -
     - constant 0x5448
   * - STATUS
     - 0
     - COMMIT_PENDING
     - a commit has been accepted and its SRAM write is not yet confirmed
       (0 after ``hresetn``)
   * - STATUS
     - 1
     - MAIN_RESET
     - the main domain is in reset, set at the first ``hclk`` edge after
       ``rst_n`` falls and cleared at the third ``hclk`` edge after it rises
       (timing under "Resets at the ports")
   * - STATUS
     - 2
     - CLEAR_PENDING
     - a clear of DROP_COUNT or SEQUENCE_COUNT is in progress (0 after
       ``hresetn``)
   * - STATUS
     - 3
     - RESULT_VALID
     - the same flag as IRQ_STATUS.RESULT
   * - IRQ_STATUS
     - 0
     - RESULT
     - a new power result is in POWER0 to POWER2, and writing 1 releases them
       for the next result
   * - IRQ_STATUS
     - 1
     - OVERRUN
     - a result arrived while RESULT was set and was discarded
   * - IRQ_STATUS
     - 2
     - COMMIT_DONE
     - a commit's SRAM write has been confirmed. Set at the ``hclk`` edge at
       which COMMIT_PENDING falls, unless ``hresetn`` clears COMMIT_PENDING
   * - COUNTER_CLEAR
     - 0
     - DROP_COUNT
     - clear by handshake to the main domain
   * - COUNTER_CLEAR
     - 1
     - SEQUENCE_COUNT
     - clear by handshake to the main domain
   * - COUNTER_CLEAR
     - 2
     - OVERRUN_COUNT
     - clear at once on ``hclk``

Access rules:

The slave decides the response in the address phase, before the write data
arrives. "While a flag is 1" below means that the flag is 1 in the address
phase, so it is the flag's value just before the ``hclk`` edge that ends the
address phase. A STATUS read returns the flags in its data phase, that is,
their values just after that edge.

* Writes to STAGE0 to STAGE9 or COMMIT get ERROR while COMMIT_PENDING or
  MAIN_RESET is 1. Staging reads are always allowed.
* Reads of POWER0_LO to POWER2_HI get ERROR while MAIN_RESET is 1.
* Every COUNTER_CLEAR write gets ERROR while CLEAR_PENDING or MAIN_RESET is 1,
  whatever its data, so a write of bit 2 alone is refused too. It then clears
  nothing.
* A legal COMMIT write sets COMMIT_PENDING at the end of its data phase. A
  STAGE or COMMIT write whose address phase ends with that data phase gets
  ERROR as if COMMIT_PENDING were 1, and a STATUS read there returns
  COMMIT_PENDING at 1. A COUNTER_CLEAR write directly behind a legal
  COUNTER_CLEAR write with bit 0 or 1 set is refused the same way, with
  CLEAR_PENDING in place of COMMIT_PENDING. A legal write of bit 2 alone
  starts no handshake and leaves CLEAR_PENDING at 0.
* After a commit, a STATUS read that returns COMMIT_PENDING at 0 is followed
  by IRQ_STATUS reads with COMMIT_DONE at 1 until firmware clears it.
* POWER registers change only while RESULT is 0. Firmware reads them while
  RESULT is 1 and then writes 1 to IRQ_STATUS.RESULT.
* Staging words, the commit index and the POWER registers have no reset. They
  keep their contents through both resets, and POWER contents are not defined
  before the first result.

Firmware loads a tone by writing STAGE0 to STAGE9 and then COMMIT. Before the
next tone it waits for COMMIT_DONE, by ``irq`` or by reading IRQ_STATUS, and
clears it, or it polls until COMMIT_PENDING falls. A write refused with ERROR
is repeated.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A tone read and a commit write of the same tone, or of another tone of
       the same partition, in one cycle
     - The read goes first and gets the old set. The write follows in the next
       cycle. The next symbol's read of that tone gets the new set.
   * - A commit while a symbol is in flight
     - Every symbol uses a tone's whole old set or whole new set (gains, bit
       loadings and terms together). Which symbol switches is not chosen by
       firmware.
   * - Staging or COMMIT write while COMMIT_PENDING is 1
     - ERROR, nothing changes. The pending commit completes with the data it
       was given.
   * - Staging or COMMIT write while MAIN_RESET is 1
     - ERROR, nothing changes.
   * - COMMIT write while COMMIT_PENDING is 0 but the previous handshake has
       not returned to idle
     - Accepted. COMMIT_PENDING is set and the request waits until the
       previous acknowledge has fallen.
   * - COMMIT directly followed by a STAGE or COMMIT write
     - The second write gets ERROR.
   * - Read of POWER registers while a result arrives
     - While RESULT is 1 the registers do not change. While RESULT is 0 all
       six load in one ``hclk`` cycle, so a read returns the old or the new
       word whole, and a LO and HI pair read across the arrival can come from
       different results.
   * - A result arrives while RESULT is 1
     - The result is discarded, OVERRUN_COUNT increments and IRQ_STATUS.OVERRUN
       is set. POWER registers are unchanged.
   * - A result arrives in the same ``hclk`` cycle as a write of 1 to
       IRQ_STATUS.RESULT
     - The result is loaded and RESULT stays 1. No overrun is counted.
   * - OVERRUN is set in the same cycle as a write of 1 to IRQ_STATUS.OVERRUN
     - The bit stays 1.
   * - A commit's SRAM write is confirmed (COMMIT_PENDING falls) in the same
       ``hclk`` cycle as a write of 1 to IRQ_STATUS.COMMIT_DONE
     - COMMIT_DONE stays 1.
   * - Two symbol starts closer together than one snapshot handshake
     - Only on a malformed stream. The newer closed result replaces the one
       waiting to cross.
   * - Read of DROP_COUNT or SEQUENCE_COUNT while a snapshot arrives
     - Each returns the old or the new value whole. The two counters read one
       after the other can come from different snapshots. A snapshot is at
       most 150 ns older than the main-domain counter, which counts a beat at
       the second ``clk`` edge after the edge that samples it. The bound does
       not hold across a reset: after ``rst_n`` and after ``hresetn`` alone
       the counters read as given under Resets during a handshake (snapshot
       rows).
   * - Clear of DROP_COUNT or SEQUENCE_COUNT and a counted event in the same
       clk cycle
     - The counter is cleared and the event counted, so it reads 1. Events in
       earlier cycles are cleared and events in later cycles are added.
   * - Read of a counter while or after it is cleared
     - The main side acknowledges a clear only after a snapshot taken after
       the clear has reached the fabric side. While CLEAR_PENDING is 1 a read
       can return the old count. Once it is 0, reads show the cleared count
       plus later events.
   * - Clear of OVERRUN_COUNT and an overrun in the same ``hclk`` cycle
     - The counter reads 1.
   * - A dropped beat
     - No output beat, DROP_COUNT increments, and the sequence check still
       treats it as the previous valid beat.

Resets at the ports
===================

The minimum length of each reset is 40 ns (4 ``hclk`` cycles). Either may be
asserted at any time, with the other asserted or not. Both clocks must run
during a reset.

``rst_n`` takes effect at the second ``clk`` edge after it falls (the third if
it falls within a setup time of an edge). The last output beat delivered is the
one the next block samples on that edge. From then on ``m_axis_tvalid`` is 0 at
the sampling edges, and the tones still inside the block are lost. Beats
presented while ``rst_n`` is low, and at the first two ``clk`` edges after it
rises, are ignored and not counted. The first beat taken is the one sampled at
the third ``clk`` edge after ``rst_n`` rises (the fourth if it rises within a
setup time of an edge). It is checked for the start bit only, and the drop rule
starts afresh.

On the AHB side ``rst_n`` acts through MAIN_RESET. The reset is synchronized
to ``hclk`` with an asynchronous assertion, and the result is registered once
more so that no asynchronous edge reaches the response flops. MAIN_RESET
therefore rises at the first ``hclk`` edge after ``rst_n`` falls (the second
if it falls within a setup time of an edge), and a transfer whose address
phase ends at that edge is still served as if the main domain were running.
MAIN_RESET falls at the third ``hclk`` edge after ``rst_n`` rises (the fourth
if it rises within a setup time of an edge). A transfer whose address phase
ends at that third edge still sees MAIN_RESET at 1 and gets ERROR if it is one
of the refused accesses, while a STATUS read taken at the same edge already
returns 0. The first staging, COMMIT, COUNTER_CLEAR or POWER access served
after ``rst_n`` is therefore one whose address phase ends at the fourth
``hclk`` edge after the rise or later. Once a STATUS read has returned
MAIN_RESET at 0, the next transfer is not refused for MAIN_RESET unless
``rst_n`` has fallen again.

``hresetn`` takes effect at the second ``hclk`` edge after it falls. Transfers
whose address phase falls at the first or second ``hclk`` edge after it rises
are ignored with an OKAY response, and a read returns no defined data. The
first transfer taken is the one whose address phase ends at the third ``hclk``
edge after the rise. ``hresetn`` sets MAIN_RESET, which follows the main domain
again from that third edge, so that first transfer gets ERROR if it is one of
the accesses that MAIN_RESET refuses.

With ``test_mode`` at 1 the reset synchronizers are bypassed and each reset
acts on its domain's flops directly. ``m_axis_tvalid`` falls as soon as
``rst_n`` falls, and the beat sampled at the first ``clk`` edge after
``rst_n`` rises is taken, with the usual latency of 22 cycles and its TUSER.
MAIN_RESET is set at the first ``hclk`` edge after ``rst_n`` falls and cleared
at the first after it rises. A transfer whose address phase ends at the first
``hclk`` edge after ``hresetn`` rises is taken. ``hresetn`` also sets
MAIN_RESET, which follows ``rst_n`` again from that edge, so that transfer
gets ERROR if it is one of the accesses that MAIN_RESET refuses. Every gated
register loads on every clock edge in this mode, so ``m_axis_tdata``, the
staging words and the POWER, DROP_COUNT and SEQUENCE_COUNT registers are not
defined while ``test_mode`` is 1 or after it, until both resets have been
applied and the registers written or loaded again.

.. list-table:: Resets during a handshake
   :header-rows: 1
   :widths: 18 14 68

   * - handshake
     - reset
     - outcome
   * - commit
     - ``rst_n``
     - The main side forgets the commit. Its request is still high, so after
       the reset the main side performs it again from the held staging data.
       The tone keeps its whole old set until then, and COMMIT_PENDING stays
       1 until the write has been done. If the write had already been done,
       it is repeated with the same data. COMMIT_DONE is not changed by the
       reset and is set when COMMIT_PENDING falls after the write.
   * - commit
     - ``hresetn``
     - The request falls. A capture already made holds the unchanged staging
       data. The main side sends the fifth beat, and so writes the SRAMs, only
       if it still sees the request high, and it does not acknowledge a
       withdrawn commit. COMMIT_PENDING and COMMIT_DONE read 0, and the
       withdrawn commit never sets COMMIT_DONE. The commit is done with its
       data or not at all, and firmware commits again if it needs the tone.
   * - commit
     - both
     - Done with its data or not at all. COMMIT_PENDING and COMMIT_DONE read 0,
       and COMMIT_DONE is not set for this commit.
   * - snapshot
     - ``rst_n``
     - The snapshot register keeps its data while the fabric side may copy
       it. A result closed before the reset is delivered whole or lost. The
       next snapshot carries the counts since the reset. No snapshot is taken
       while the main domain is in reset, so DROP_COUNT and SEQUENCE_COUNT
       keep the counts from before the reset until the first snapshot after
       it arrives, at most 90 ns after ``rst_n`` rises.
   * - snapshot
     - ``hresetn``
     - The main side keeps its request and data. After the reset the fabric
       side copies the snapshot, and a result that was in it is delivered,
       even if it had been delivered before the reset. A result already
       delivered and not yet released when ``hresetn`` acts is not delivered
       again: the POWER registers keep it, and RESULT reads 0 until the next
       result arrives. DROP_COUNT and SEQUENCE_COUNT read 0 in transfers whose
       address phase ends at the third or fourth ``hclk`` edge after
       ``hresetn`` rises, and the latest snapshot from the fifth edge on,
       while the main domain runs.
   * - clear
     - ``rst_n``
     - The counters are cleared by the reset. A request still high is served
       again after it, and CLEAR_PENDING falls when it is acknowledged.
   * - clear
     - ``hresetn``
     - The request falls. The clear has been done or not, the main side does
       not acknowledge it, and CLEAR_PENDING reads 0.

With both resets together, each handshake ends idle on both sides, and a
commit, clear or result that was in flight is completed whole or not at all.

Partition ports
===============

All partition ports are on ``clk`` except the scan ports in ``shift`` mode.
Their budgets are set from the top's floorplan.

.. list-table:: ``thp_partition``
   :header-rows: 1
   :widths: 20 7 7 8 58

   * - port
     - dir
     - bits
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - main clock
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, synchronous to ``clk`` (from a flop at the top)
   * - ``tone_valid``
     - in
     - 1
     - west
     - a tone for this partition, on its entry phase
   * - ``tone_data``
     - in
     - 48
     - west
     - mode k at bits 16k+15:16k, the low 8 bits of I in 7:0 and of Q in 15:8
   * - ``tone_index``
     - in
     - 9
     - west
     - tone index bits 10:2
   * - ``coef_write``
     - in
     - 1
     - west
     - beat strobe for this partition
   * - ``coef_word``
     - in
     - 3
     - west
     - beat number 0 to 4
   * - ``coef_index``
     - in
     - 9
     - west
     - tone index bits 10:2
   * - ``coef_data``
     - in
     - 64
     - west
     - set bits 64w+63:64w for beat w
   * - ``line_valid``
     - out
     - 1
     - east
     - result valid
   * - ``line_data``
     - out
     - 96
     - east
     - lane n is line n, I in 15:0 and Q in 31:16
   * - ``scan_enable``
     - in
     - 1
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - test mode
   * - ``scan_in``
     - in
     - 4
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - chain outputs (tied to 0 in RTL, connected when the chains are
       stitched)

The top keeps these rules at the partition's ports:

* ``tone_valid`` pulses are a multiple of four cycles apart. The rule holds
  between tones with no reset between them, and the first tone after a reset
  may come on any cycle.
* A commit arrives as five beats on consecutive cycles, ``coef_word`` 0 to 4 in
  order, with the same ``coef_index``. The next commit's first beat is sampled
  at the earliest on the edge after the one that writes the SRAMs.
* A withdrawn commit stops after beat 3. The partition then writes nothing,
  and the next commit's five beats replace the collected ones. Its first beat
  may come in the cycle after beat 3.
* ``rst_n`` is low for at least three cycles.

While ``coef_write`` is 0 the partition ignores ``coef_word``, ``coef_index``
and ``coef_data`` in every cycle, so the shared bus may carry any value, also
between the fifth beat and a deferred write. Tones and beats sampled while
``rst_n`` is low are ignored, and the first edge with ``rst_n`` at 1 takes them
as usual.

A tone sampled with ``tone_valid`` on edge t is presented on ``line_valid`` and
``line_data`` from edge t + 15 for one cycle. ``line_data`` holds its value
while ``line_valid`` is 0, so the top can take it up to three cycles later. The
SRAMs are read in the cycle after edge t. After the beat with ``coef_word`` 4
the partition writes all five SRAMs in the next cycle, or one cycle later if
that cycle carries a read. During ``rst_n`` the partition drops the collected
beats and a write that has not been done, keeps the SRAM contents, and holds
``line_valid`` at 0.
