========================
Sicklebill-PRT interface
========================

Sicklebill-PRT takes tuples on a 512-bit AXI4-Stream ingest and returns them as pages on a 512-bit
AXI4-Stream egress with a 48-bit header sideband. Free host page numbers come in on a 32-bit refill stream,
and the registers sit behind an AHB-Lite slave. Ingest, egress and refill run on ``clk``, and the slave runs
on ``hclk``. Everything that can be seen at these ports is specified here.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous
   * - ``in_tvalid``
     - in
     - 1
     - ``clk``
     - ingest beat valid
   * - ``in_tready``
     - out
     - 1
     - ``clk``
     - ingest ready, from flops
   * - ``in_tdata``
     - in
     - 512
     - ``clk``
     - four tuple lanes, lane ``j`` at ``[128j +: 128]``
   * - ``in_tkeep``
     - in
     - 64
     - ``clk``
     - byte keep, lane ``j`` at ``[16j +: 16]``
   * - ``in_tlast``
     - in
     - 1
     - ``clk``
     - end of batch
   * - ``eg_tvalid``
     - out
     - 1
     - ``clk``
     - egress beat valid
   * - ``eg_tready``
     - in
     - 1
     - ``clk``
     - egress ready
   * - ``eg_tdata``
     - out
     - 512
     - ``clk``
     - four tuple slots of a page beat
   * - ``eg_tkeep``
     - out
     - 64
     - ``clk``
     - byte keep, slot ``j`` at ``[16j +: 16]``
   * - ``eg_tlast``
     - out
     - 1
     - ``clk``
     - last beat (beat 3) of a page
   * - ``eg_tuser``
     - out
     - 48
     - ``clk``
     - page header
   * - ``rf_valid``
     - in
     - 1
     - ``clk``
     - refill word valid
   * - ``rf_ready``
     - out
     - 1
     - ``clk``
     - refill ready, from a flop
   * - ``rf_data``
     - in
     - 32
     - ``clk``
     - free host page number
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted asynchronously, released on an ``hclk`` edge
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address, bits [11:2] used
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer done
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - always 1
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - always 0 (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable, 0 in functional mode, 1 in shift mode
   * - ``test_mode``
     - in
     - 1
     - none
     - test mode, 0 in functional mode, 1 in shift mode
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs, shift mode only
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs, shift mode only (0 in RTL)

In the functional mode the tester ties ``scan_en`` and ``test_mode`` low. In RTL the chains are not yet
stitched, so ``scan_out`` is 0.


Streams
=======

Ingest, egress and refill follow the AXI4-Stream handshake.

- A transfer takes place at a rising ``clk`` edge at which valid and ready are both high.
- The source raises valid without waiting for ready, and holds valid high with its data, keep, last and user
  bits stable until the transfer.
- The block's ready may rise and fall at any time, with or without valid. ``in_tready`` and ``rf_ready`` come
  from flops gated only by the core reset (``in_tready`` also by the synchronised enable), and never depend
  on ``in_tvalid`` or ``rf_valid`` in the same cycle.
- ``eg_tvalid`` never depends on ``eg_tready``. Once high, it stays high with stable data until the
  transfer, except when a core reset ends the page (see Resets).
- TSTRB, TID and TDEST are not used, and ingest has no TUSER.

Some egress beats carry no tuple at all (``eg_tkeep`` all zero) but do carry the page's link or sequence
number in ``eg_tuser``. The path to the DMA engine must keep such null transfers.


Ingest
======

Lane ``j`` (0 to 3) of a beat is ``in_tdata[128j +: 128] = {row_id[63:0], key[63:0]}``, with the key in the
low half.

- Lane ``j`` carries a tuple when all 16 bits of ``in_tkeep[16j +: 16]`` are ones. With any other value the
  lane is empty and its data is ignored. Bytes are never packed.
- Tuples of a beat are taken in lane order, lane 0 first.
- A beat with no tuple and ``in_tlast = 0`` is accepted and dropped.
- A beat with ``in_tlast = 1`` ends a batch after its own tuples, whatever lanes it carries.

``in_tready`` is high when ``CTRL.enable`` is set (after its synchroniser), every tile has finished its
post-reset sweep, the ingest skid has room, no register flush marker is being injected in that cycle, and the
core is not in reset.


Partition function
==================

The partition of a tuple is ``p = CRC-32C(key)[8:0]``. The CRC uses the Castagnoli polynomial 0x1EDC6F41 in
reflected form (0x82F63B78), initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF, over the eight key bytes with
``key[7:0]`` first. The check value, CRC-32C of the ASCII string "123456789", is 0xE3069283.

.. list-table:: Examples
   :header-rows: 1
   :widths: 40 30 30

   * - key
     - CRC-32C
     - partition
   * - 0x0000000000000000
     - 0x8C28B28A
     - 138
   * - 0x0706050403020100
     - 0x8A2CBC3B
     - 59
   * - 0xFFFFFFFFFFFFFFFF
     - 0x48674BC7
     - 455


Egress pages
============

Each partition leaves as a chain of pages, and a page is always four beats. The beats of a page are
contiguous on the egress, and ``eg_tlast`` is high on beat 3 only.

- Slot ``j`` of beat ``b`` is ``eg_tdata[128j +: 128]``, which holds tuple ``4b + j`` of the page in the
  ingest format.
- ``eg_tkeep[16j +: 16]`` is all ones if ``4b + j < count`` and all zeros otherwise. The data of a slot with
  keep low is unspecified.

.. list-table:: ``eg_tuser``, the same fields on every beat except the word
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - content
   * - [8:0]
     - partition
     - ``p``, 0 to 511
   * - [10:9]
     - beat
     - 0 to 3
   * - [15:11]
     - count
     - tuples in the page, 1 to 16
   * - [47:16]
     - word
     - depends on the beat, below

.. list-table:: Beats of a page
   :header-rows: 1
   :widths: 10 24 66

   * - beat
     - tuples
     - word (``eg_tuser[47:16]``)
   * - 0
     - 0 to 3
     - host page, where this page goes
   * - 1
     - 4 to 7
     - link, the host page of the partition's next page
   * - 2
     - 8 to 11
     - sequence number, 9 bits zero-extended
   * - 3
     - 12 to 15
     - zero

A page is full (count 16) or was written out by a batch end (count 1 to 15). Within a partition:

- The first page after a core reset has sequence 0, and each later page has the previous sequence plus one,
  modulo 512.
- The host page of each later page is the link of the page before it.
- Tuples appear in the order in which they were accepted, across the pages of the chain.
- Pages leave in sequence order.

Pages of different partitions leave in any order. Every host page number taken from the refill stream
appears at most once as a host page and at most once as a link.


Refill stream
=============

Each ``rf_data`` word is a free host page number, written by the DMA engine. The block holds up to 2,048 of
them (256 per tile, counting words on their way to a tile) and takes them one per transfer.

The block never writes the page that a partition's last link names, so the DMA engine and the host must keep
these rules:

- It never sends host page 0, which the block uses to mark a partition with no page yet.
- Before it sends a host page number, it writes an empty-page mark (count 0) into that host page.
- It makes a page from the egress visible to the host (replacing the mark) only after it has taken the page's
  beat 3. A page cut short by a core reset therefore leaves the mark in place.
- The host walks a chain from its first page (sequence 0) along the links and stops at a page whose count
  is 0.

``rf_ready`` is high while some tile has a free slot, and never while the core is in reset. It does not depend on ``CTRL.enable``, so a stopped block still takes the
words its flush needs. A tile that needs a host page while its free list is empty stalls, and so does ingest
through it, until words arrive. After a core reset the free lists are empty and the DMA engine fills them
again. Numbers that the block held at the reset are never used and keep their mark.


Batches and flush
=================

A batch ends at a flush marker, which comes from a beat with ``in_tlast = 1`` or from a write of 1 to
``CTRL.flush``. The register flush injects a marker beat with no tuples between two input beats, and
``in_tready`` is low in the cycle of the injection. The marker goes ahead of every beat accepted after the
sixth ``clk`` edge that follows the ``hclk`` edge ending the write.

At a marker, every partition that holds tuples not yet in a page (fill 1 to 15) sends one page with those
tuples (count = fill) and a link to a fresh host page. Its next tuple goes into that host page, with the next
sequence number, so the chain continues into the next batch. Partitions with fill 0 send nothing. The pages
that a marker makes hold exactly the tuples accepted before it, the marker beat's own tuples included.

A marker with no tuple accepted since the previous marker makes no page, so back-to-back markers look like
one at the egress. Each marker costs every pipe a walk over its 32 partitions (at least 32 cycles, up to
2,080 under a drain backlog), so markers more often than once in 32 beats lower the ingest rate.


Registers
=========

The slave follows AHB-Lite with these rules:

- A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high in its address phase
  (NONSEQ or SEQ). IDLE and BUSY transfers are ignored.
- Every access is a 32-bit word access at ``ahb_haddr[11:2]``. ``ahb_haddr[1:0]`` and ``ahb_hsize`` are
  ignored, so a narrower write writes the whole word from ``ahb_hwdata``. Software uses word accesses.
- ``ahb_hreadyout`` is always 1 (no wait states) and ``ahb_hresp`` is always OKAY.
- A write takes effect at the end of its data phase, so a read in the next transfer returns the new value.
- Unmapped addresses read 0. Writes to them and to read-only registers are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 22 8 54

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - 0x5B7A0100
   * - 0x004
     - CTRL
     - RW
     - [0] enable (reset 0), [1] flush (write 1 injects a marker, reads 0), [2] snapshot (write 1 requests a
       counter snapshot, reads 0)
   * - 0x008
     - STATUS
     - RO
     - [0] core_ready, [1] empty, [2] snapshot_busy, [3] core_in_reset
   * - 0x010 to 0x01C
     - FREE_LEVEL0 to FREE_LEVEL3
     - RO
     - snapshot, word ``k`` holds the level of tile ``2k`` at [8:0] and of tile ``2k+1`` at [24:16]
   * - 0x020, 0x024
     - TUPLES_IN lo, hi
     - RO
     - snapshot, tuples accepted at ingest
   * - 0x028, 0x02C
     - PAGES_OUT lo, hi
     - RO
     - snapshot, pages sent on egress (counted at the transfer of beat 3)
   * - 0x030, 0x034
     - STALL_CYCLES lo, hi
     - RO
     - snapshot, ``clk`` cycles with ``in_tvalid = 1`` and ``in_tready = 0``
   * - 0x038, 0x03C
     - REFILL_WORDS lo, hi
     - RO
     - snapshot, refill words accepted

Bits not listed read 0. Every write to CTRL sets enable to bit 0 of the written word, so software writes the
current enable together with a flush or snapshot request.

**STATUS.** ``core_ready`` is high when the core is out of reset and every tile has finished its sweep.
``empty`` is high when the core holds no tuple and no page (every tile idle with all fills 0, and every spine
stage and the egress register empty). ``core_in_reset`` is high while the core is in reset. These three bits
cross from ``clk`` through synchronisers and lag the core by a few ``hclk`` cycles (at most eight), in the
first cycles after a fabric reset too. ``core_in_reset`` shows every core reset, however short. ``snapshot_busy`` is high from a snapshot request until its copy has landed.

**Levels.** A tile's level is 256 less its free-slot count in the spine, the refill words sent to the tile and
not yet handed out by it.

**Counters.** The counters are 64 bits wide, run on ``clk``, wrap, and are cleared and held at 0 by a core
reset. They count from the cycle after the third ``clk`` edge after ``rst_n`` rises (the fourth if ``rst_n``
rises within the first synchroniser stage's setup and hold window). The lo word holds bits [31:0] and the hi
word bits [63:32].

**Snapshot.** Levels and counters are read from an ``hclk`` copy, so a read never waits. To read them:

1. Write CTRL with snapshot = 1 (and the current enable).
2. Poll STATUS until snapshot_busy is 0.
3. Read the levels and counters. All of them come from the same ``clk`` cycle.

After a fabric reset a request is sent to the core only once the core has left that reset, no later than the
seventh ``hclk`` edge after the release, so its copy is always captured after the reset and ``snapshot_busy``
may stay high up to five cycles longer than usual. A read in the ``hclk`` cycle in which a new copy lands
returns the old copy. The lo and hi words are read in two
transfers, so no snapshot may be requested between them. While ``core_in_reset`` is 1, reads of 0x010 to 0x03C
return 0, a pending snapshot is aborted (snapshot_busy clears), and the copy is cleared to 0.


Enable and the stop sequence
============================

``CTRL.enable = 1`` opens ingest. ``CTRL.enable = 0`` closes it after the beats in flight, which are those
accepted until the change reaches the core, within four ``clk`` edges after the ``hclk`` edge that ends the
write. Enable does not affect egress or refill.

To stop the block with nothing left inside:

1. Write CTRL = 0 (enable 0).
2. In a later transfer, write CTRL with flush = 1 and enable 0.
3. Keep the refill stream and the egress running.
4. Poll STATUS until empty is 1.

Every tuple accepted has then left in a page, and every chain ends at its last link. Enable and flush cross
into ``clk`` through synchronisers of the same depth, and the second write follows the first by at least one
``hclk`` cycle (more than two ``clk`` cycles), so the marker is injected after the last beat accepted. A single
write of enable 0 with flush 1 gives no such order.


Resets
======

Each reset may be applied alone, in the middle of traffic.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - core reset alone (``rst_n`` low)
     - fabric reset alone (``hresetn`` low)
   * - state cleared
     - all core state: skids, stations, intakes, pipes, drain tables, egress register, free lists, refill
       counters (to 256), counters (to 0)
     - the register block: CTRL.enable to 0, snapshot copy to 0, snapshot_busy to 0
   * - held data
     - tuples and pages in the core are lost, every chain ends at its last link, and host pages in the free
       lists are never used
     - nothing lost, partial pages stay in the tiles until a flush
   * - ingest
     - ``in_tready`` low
     - closes after the beats in flight, as enable drops in the core
   * - egress, refill
     - ``eg_tvalid`` and ``rf_ready`` low
     - keep running, full pages drain
   * - registers
     - keep running, CTRL.enable keeps its value, core_in_reset reads 1, levels and counters read 0, a pending
       snapshot is aborted, snapshot requests are ignored and flush requests make no page
     - no AHB transfer is taken while ``hresetn`` is low, and ``ahb_hreadyout`` stays 1
   * - after release
     - ``rf_ready`` rises within five cycles, tiles sweep their tables, then ``in_tready`` rises (with enable set), and
       every partition starts a new chain with sequence 0 and a fresh host page
     - the first AHB transfer after release is taken, and the core's counters keep their values

Neither reset, alone or with the other, makes a flush marker or a snapshot.

**Edge of the core reset.** ``rst_n`` is asynchronous and must stay low for at least four ``clk`` cycles.
The reset takes the core no later than the second ``clk`` edge after ``rst_n`` falls, or the third if
``rst_n`` falls within the setup and hold window of the first synchroniser stage. Until then ``in_tready`` and
``rf_ready`` may still be high, and a beat or refill word accepted in that window is discarded by the reset.
The DMA engine must treat every ingest or refill transfer from the fall of ``rst_n`` as lost. ``eg_tvalid``
falls at most two edges after ``in_tready``. A beat taken at egress before then is a normal transfer, and the
rest of its page never comes.

**Length of the fabric reset.** ``hresetn`` must stay low for at least two ``hclk`` cycles. After a shorter
fabric reset a snapshot request can stay pending, with ``snapshot_busy`` high, until the next fabric reset.

**No transfer in reset.** No port accepts a transfer while the logic behind it is in reset. ``in_tready`` and
``rf_ready`` stay low while the core is in reset, ``in_tready`` also until every tile has finished its sweep,
and ``eg_tvalid`` stays low while the core is in reset. A refill word taken just after the reset reaches its
tile after the tile's own reset has ended. The AHB slave takes no transfer while ``hresetn`` is low.

**First cycle after a reset.** After ``hresetn`` rises, a transfer whose address phase is in the first
``hclk`` cycle is taken. After ``rst_n`` rises, ``rf_ready`` rises at the fourth or fifth ``clk`` edge.
``in_tready`` stays low for at least 34 ``clk`` cycles (synchroniser and the 32-cycle sweep), and with enable
set and nothing else holding it rises within 48 cycles. A transfer offered in the first cycle after ``rst_n``
rises therefore waits.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - requests
     - outcome
   * - register flush injection and an input beat in one cycle
     - The marker goes first and ``in_tready`` is low in that cycle. The beat is taken later and belongs to
       the next batch.
   * - register flush and a beat with ``in_tlast = 1`` at the same time
     - Two markers, in either order.
   * - CTRL write with enable and flush together
     - Both take effect. The order of the marker against beats accepted while enable crosses is free.
   * - CTRL.flush written while an earlier register marker still waits for injection
     - The two may become one marker, which is not visible at egress.
   * - CTRL.flush written while core_in_reset is 1
     - Makes no page. The request is dropped, or its marker arrives before any tuple of the new batch.
   * - CTRL.snapshot written while core_in_reset is 1
     - Ignored.
   * - CTRL.flush or CTRL.snapshot written less than 5 ``clk`` cycles before ``hresetn`` falls
     - The request may be lost. An earlier one takes effect.
   * - CTRL.snapshot written while snapshot_busy is 1
     - Ignored. The running snapshot completes.
   * - CTRL write with flush and snapshot together
     - Both requests are made.
   * - read of a level or counter while core_in_reset is 1
     - Returns 0 at once.
   * - read of a level or counter in the cycle in which a copy lands
     - Returns the old copy.
   * - core reset during a snapshot
     - The snapshot is aborted, snapshot_busy clears and the copy is 0.
   * - refill word and a pop in one tile
     - Both complete. A pop takes a prefetched word, never the word arriving in that cycle, and no word is
       refused or handed out twice.
   * - both pipes of a tile pop in one cycle
     - Both complete from the two prefetched words, pipe 0 with the older. With one word prefetched, pipe 0
       takes it and pipe 1 waits.
   * - refill words held by one tile
     - Order free. A tile may hand out a word before words that reached it earlier, so the host pages of a
       chain need not follow the order of the refill stream.
   * - drain read and pipe write on one bank
     - The read goes first and the write waits in the bank's write buffer (the pipe stalls if it is full),
       except that a read waits while the buffer is full. A page is read only when all its writes are in the
       bank, and a half is written again only after its last beat has been read.
   * - pages of different partitions at egress
     - Order free.
   * - pages of one partition at egress
     - Sequence order, with each page's four beats contiguous.
   * - refill word offered while every tile is full
     - ``rf_ready`` is low and the word waits at the source.

The rates and latencies that the testbench measures are given in *Sicklebill-PRT specification*, Latency
plan and Rates.
