============================
Sicklebill-PRT specification
============================

Sicklebill-PRT sits beside one host DMA port of the query-offload accelerator. It takes 128-bit tuples
(64-bit key, 64-bit row ID) four per beat, hashes each key to one of 512 partitions, and writes every
partition out as a chain of 16-tuple pages. Each page carries the host page number of the next, so the host
walks a partition as a chain without a counting pass. The block is built in ASAP7 at 1.125 GHz from a spine
and eight identical hardened tiles, and each tile owns 64 partitions.

We sustain four tuples a cycle with keys spread across partitions. A tile takes two a cycle (one per tail
pipe), and one partition takes one tuple every cycle. What is seen at the ports and registers is specified in
*Sicklebill-PRT interface*, and the trunks with the tile port budgets in *Sicklebill-PRT bus plan*.


Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - level
     - module
     - contents
   * - top
     - ``sicklebill``
     - spine logic, pin registers, register block, eight tile instances
   * - partition
     - ``sb_tile``
     - intake, two tail pipes, page pool, drain table, free list (11 SRAMs)

Tiles are numbered ``t = 2*row + side``, with row 0 at the bottom and side 0 on the left. One tile database
serves all eight positions and must close both as placed (R0, right side) and flipped (MY, left side).

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - clock
     - functional
     - scan shift
     - domain
   * - ``clk``
     - 0.888 ns
     - 10 ns
     - core (spine and tiles)
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - fabric (AHB-Lite slave and register block)

We time the core at 888 ps so that the achieved clock is never below 1.125 GHz. ``clk`` and ``hclk`` are
asynchronous. There are two modes:

- ``func`` with ``scan_en = 0`` and ``test_mode = 0``
- ``shift`` with ``scan_en = 1`` and ``test_mode = 1``

Uncertainty is 30 ps for setup and 8 ps for hold on every clock in both modes. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 5% OCV on cells and nets. The SRAM views are typical
only, so their cells carry a 10% derate, and every timing figure that rests on them is an estimate.


Resets
======

There is one reset per clock domain, both active low.

- ``hresetn`` is asserted asynchronously and released on an ``hclk`` edge, as AMBA systems provide it. The
  fabric domain uses it directly as a synchronous reset, so the AHB slave takes a transfer in the first
  ``hclk`` cycle after release.
- ``rst_n`` is asynchronous. It goes through ``sb_reset_sync`` (two stages, asynchronous assertion), whose
  output ``core_reset`` is the synchronous reset of the spine. When ``test_mode = 1`` a release of ``rst_n``
  reaches the output at once, and assertion still clears the stages; the bypass is an OR of the second stage
  with ``rst_n`` gated by ``test_mode``, so that in functional mode ``rst_n`` reaches nothing but the stages'
  clear pins. No ASAP7 scan
  flop has an asynchronous reset, which is why the core uses it synchronously. The two synchroniser stages are
  the only flops outside the scan chains.
- The spine units and the tiles take their reset from ``core_reset`` through one register stage, so all core
  state is cleared and released on the same edges, and every tile sees the reset for as long as the spine.

SRAM contents survive a reset. After each reset a tile writes zero into all 32 entries of both tail tables
(32 cycles), holds ``bc_credit`` at zero meanwhile, and then raises ``tile_ready`` from a flop. Ingest stays
closed until every tile is ready. What each reset does at the ports, and what becomes of a
transfer that meets the edge of a reset, is given in *Sicklebill-PRT interface*, Resets.


Data flow
=========

A beat travels up the spine and a page travels back down:

- ingest skid (two entries) at the base
- hash stage, which is also broadcast station 0 (row 0)
- broadcast stations 1 to 3, one per row
- tile intake, two tail pipes (stages R, U, W), page pool
- drain table, output skid
- return stations 3 to 0, one per row
- egress register at the base

The partition is ``p = CRC-32C(key)[8:0]``, as defined in *Sicklebill-PRT interface*, Partition function.
Tile ``t = p[8:6]`` (row ``t >> 1``, side ``t & 1``), pipe ``p[0]``, tail index ``p[5:1]`` and local
partition ``p[5:0]``. Refill words go up a narrow chain of their own, and the register block sits on
``hclk`` at the left end of the base strip.


Spine ingest and broadcast
--------------------------

The ingest register is a two-entry skid buffer, so ``in_tready`` comes from a flop
(``skid_ready_q``), gated only by the synchronised enable and ``core_reset``. ``skid_ready_q`` also
requires the synchronised enable, every ``tile_ready`` and no flush injection in that cycle. A register flush (``CTRL.flush``) injects one
marker beat (no tuples, end of batch) between two input beats.

The hash stage computes four CRCs and registers, per lane, the 9-bit partition and a lane-valid bit. It is
also broadcast station 0. Stations 1 to 3 stand one per row, each a two-entry skid register with four credit
counters (two tiles, two intake sections each). A station does two things with each beat:

- It sends one transfer to each of its tiles that has a lane in the beat, and to both tiles for every beat
  that carries a flush marker, so every tile sees every marker. Transfers to one tile keep beat order.
- It forwards the beat to the next station only if the beat has a lane for a higher row or carries a marker.

A beat leaves a station when both are done. The station drives all four lanes to a tile, with ``bc_mask[j]``
set for the lanes that belong to the tile and the local partition of every lane in ``bc_part``. One tile
netlist therefore serves all eight positions.

The arriving ready of the next station and the arriving credit pulses end on the station's control flops
(valid flags and counters) and on the clock gates of its data registers, never on per-bit data enables,
because those wires cross a full hop (see *Sicklebill-PRT bus plan*, Hop budgets).


Credits and intake depth
------------------------

The intake has two sections, one per pipe (section = ``p[0]``), each ``INTAKE_DEPTH`` entries deep. A section
takes up to four writes a cycle straight from the ``bc_`` ports (the compress operation of CS152 Lecture 18:
Vectors, Section 2) and releases one entry a cycle. An entry is ``{flush, has_tuple, index[4:0],
tuple[127:0]}``.

Every entry costs one credit. For a beat and a tile, the station needs, per section ``s``::

   need_s = (tuples for s) + (flush and no tuple for s ? 1 : 0)

It sends to the tile only when its counters for both of that tile's sections are at least ``need_s``.
Counters reset to ``INTAKE_DEPTH``. ``bc_credit[s]`` pulses for one cycle, from a flop, for each entry that
section ``s`` releases.

The credit loop is three cycles long. A station sends in cycle ``t`` (``bc_valid`` high), the entry is written
at the end of ``t``, released at the end of ``t+1`` at the earliest, ``bc_credit`` pulses in ``t+2``, and the
station adds the pulse to its counter in that same cycle's decision, so the credit is spent on a transfer in
``t+3``. The depth follows from it:

- One tuple a cycle into one section (a hot partition) keeps three credits in flight, so it needs a depth of 3.
- Beats of four tuples for one section need four credits each. A beat sent in ``t`` is released at the ends
  of ``t+1`` to ``t+4``. To keep the pipe busy, the next beat must be sent in ``t+4``, when only the credits
  of the releases at ``t+1`` and ``t+2`` are back. With depth ``D`` that needs ``D - 4 + 2 >= 4``, so
  ``D >= 6``.
- ``INTAKE_DEPTH`` is 8 (``sb_pkg``). The two entries above 6 absorb a marker-only entry and the cycles in
  which a beat waits for the credits of the tile's other section.

The requirements accept 4 to 16 entries. Below 6 a section loses rate on beats of four tuples for one pipe,
so 6 is our floor.

A section is built in columns of four entries, so that each column takes its write from one lane mux. The
depth is therefore rounded up to whole rows of four (depths 5 to 8 all build eight entries), and the station's
credits hold the occupancy at ``INTAKE_DEPTH``.


Flush markers in the intake
---------------------------

``in_tlast`` or ``CTRL.flush`` ends a batch, and the marker travels with its beat. In each section of each
tile the marker is placed as follows:

- If the beat writes tuples into the section, the last entry it writes there carries ``flush = 1``.
- If the beat writes no tuple into the section, one marker-only entry (``has_tuple = 0``, ``flush = 1``) is
  written there.

Both sections of every tile therefore see every marker exactly once, behind all earlier tuples of that
section.


Tail pipes
----------

Each tile has two tail pipes, split by partition parity, with three stages:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - action
   * - R
     - The intake head presents its index, and the tail table read is started.
   * - U
     - Tail entry from the SRAM, or forwarded from the previous tuple of the same index. Fill, bank and row are
       computed, the page switches on fill 15, and the entry is written back. The bank takes the write at the
       end of U when it is free.
   * - W
     - A write that found its bank busy waits in the bank's two-entry write buffer, which both pipes share,
       and reaches the bank on a later cycle.

The tail table (``fakeregfile_32x46``, one per pipe) is two-port. A read at the same edge as a write to the
same address returns the old data, so only the write of the previous tuple must be forwarded, and tuples of
one partition go through at one per cycle. The forwarding mux, the fill incrementer and the bank decode form
the one loop that must close in one cycle beside the banks.

In U, a tuple is handled as follows:

- If its host page is 0 (no page yet), the pipe pops a host page from the free list. This is the
  partition's first page.
- The tuple is written as tuple ``i = fill`` of the current staging page, and fill is incremented.
- If that makes the fill 16 (fill was 15), the page is full. The pipe pops a link, puts the page into the
  partition's drain table slot, switches half, sets fill 0, sets host page to the link and increments the
  chain length.

A tuple stalls in U (and R holds) when:

- the free list is empty and a pop is needed
- the page would switch while the partition's other half still waits in the drain table
- the write buffer of the target bank is full

No tuple is ever lost. Within a partition, tuples leave in arrival order (beat order, lane 0 first).

.. list-table:: Tail entry (46 bits)
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - [31:0]
     - host page
     - host page of the current page, 0 for no page yet
   * - [32]
     - half
     - staging half in use
   * - [36:33]
     - fill
     - tuples in the current page (0 to 15)
   * - [45:37]
     - chain length
     - pages written so far, modulo 512, and the sequence number of the current page


Page pool and bank rotation
---------------------------

Staging page ``s = {pipe, index, half}`` (7 bits) gives every partition two halves, 128 staging pages per
tile. A page of 16 tuples is striped over the eight ``fakeram_256x128`` banks of the tile (the lane-interleaved
banks of CS152 Lecture 18: Vectors, Section 1). Tuple ``i`` of page ``s`` goes to::

   bank = (i + index[2:0] + 4*pipe) mod 8
   row  = {s, i[3]}

The first plan used ``bank = i mod 8``. Two pipes whose current partitions hold equal fill counts then write
the same bank in the same cycle. Under an even key order every partition in a round holds the same fill count,
so the collision repeats on every tuple that the two pipes handle together. One write per cycle goes to the
bank's buffer, the next collision refills it, and a drain read on that bank takes it from both. The rotation
puts pipes with equal fill and equal ``index[2:0]`` four banks apart and spreads partitions with equal fill
over all eight banks, so two pipes now collide as often as two random fill counts would (one pair in eight).

A drain beat ``b`` reads tuples ``4b`` to ``4b+3``, which lie in four different banks
(``(4b + j + index[2:0] + 4*pipe) mod 8`` for lane ``j``) in row ``{s, b[1]}``. Four consecutive banks modulo 8
are exactly one bank of each pair ``k`` and ``k+4`` (``k`` = 0 to 3). The two banks of a pair share a column
and a pin channel, and a 2:1 pair select in the channel passes the one that the beat reads. This halves the
read wires that cross the pool, from 1,024 to 512. The lane rotation at the output skid puts the four pair
outputs back into lane order. A select holds while its banks hold their output, so a beat that waits for the
skid keeps its data.

Banks are single-port, and each has a two-entry write buffer that both pipes share. The write data of both
pipes is broadcast to all eight buffers. A drain read wins its bank, and a pipe write that loses, or that meets
an older buffered write, waits in the buffer. The pipe stalls when the buffer is full. A drain beat in turn
waits while one of its four banks has a full buffer, so that the oldest buffered write reaches the bank at the
next edge.

The drain must know when every write of a closed page is in the banks. The pool counts landing epochs for
this. An epoch ends once every write that was buffered at its start has reached its bank, so a page closed
during epoch ``e`` is complete once epoch ``e + 2`` begins.


Drain table
-----------

Each tile has one drain slot per local partition, 64 slots indexed by ``{pipe, index}``, held in flops behind
clock gates. A slot holds half, host page, link, count (5 bits) and sequence (9 bits), with its valid, started,
urgent, fast and hot flags, a two-bit pressure level, a five-bit age and its landing epoch. A page enters its
partition's slot when it fills or is flushed.

One slot per partition always suffices. While one half waits in the table, the pipe writes the other, and it
stalls before it would switch back to the waiting half. A partition therefore never has more than one page
waiting, and the table can never overflow.

The first plan had a 16-entry drain queue, which fails under an even key order. Let the keys visit all 512
partitions in turn, in the same order each round, at four tuples a cycle:

- A round is 512 tuples in 128 cycles, one tuple per partition, so every partition fills a page in the same
  round, once every 16 rounds (8,192 tuples, 2,048 cycles).
- That round makes 512 pages in 128 cycles, 64 in each tile.
- The egress carries one beat a cycle, a page every 4 cycles, and a busy tile gets an eighth of it, a page
  every 32 cycles.
- With 16 entries, a tile holds 16 pages and drains 4 during the round. Its other 44 pages wait for space at
  one per 32 cycles, which stretches the round by 44 x 32 = 1,408 cycles while ingest stalls.
- The period becomes 2,048 + 1,408 = 3,456 cycles for 8,192 tuples, 2.4 tuples a cycle.

With a slot per partition the tile takes all 64 pages of the round. The egress then has to carry 512 pages of
four beats in the 2,048 cycles before each partition fills its other half, which is 2,048 beats in 2,048
cycles and exactly the egress capacity. The order is sustained only because stations switch pages without a
bubble and the drain reads one beat a cycle. Under this order any lost egress cycle costs an ingest cycle, and
a page drained later than its partition's next fill stalls that pipe for the difference. The drain therefore
takes first the pages whose partitions will need them back soonest.

**Urgent rule.** A waiting page becomes urgent when its partition writes a tuple into its other half, because
the partition has moved on and will need this half back. A page is fast when its partition brings the other
half to four tuples while the page is young (see Age). A partition is hot from then until one of its pages
drains without being fast, and the next full page of a hot partition is urgent from the cycle it closes. A
flushed page is urgent only by the first rule.

A partition also turns hot at once when a long run of its tuples goes through a page close. A run is a series
of writes of one partition in one pipe in consecutive cycles, and a run is long from its ninth write. When a
long run closes a full page and its next write goes into the other half, the partition is hot from that write,
four tuples sooner than by the fast rule, and the closed page is at risk from then. A long run that stops at the
close makes nothing hot, so a page written in one burst is ordered like any other. Without this rule the first
page of a hot partition stalled its pipe behind a backlog, such as the one that a flush leaves, because the
stations could not make way in the time left.

The first rule for hot asked only for four tuples before the page drained. Under a backlog a slow partition
reaches that too, so most partitions turned hot, every tile raised its flag, and the stations no longer told
the hot tile apart (the hot run's long mixed windows lost 711 and 370 cycles at commit 227983d).

**Age.** A tick every 64 cycles advances a five-bit age in every slot, which is cleared when a page enters
the slot and stops at 31. A page is young up to an age of 1 (64 to 128 cycles after its close). The drain
also keeps the oldest age, the highest age in ticks of 128 cycles (the age over 2) among slots that are valid
and not yet started. It is searched two bits a cycle from the top, with the upper bits and the matching
slots registered between the steps, so it is two cycles old.

**Pressure.** Each slot also keeps a pressure level of two bits, the top two bits of the fill that its
partition has written into the other half while the page waits. The level follows each write a cycle late,
because the write is registered first to keep these flops off the fill loop, and it is cleared when the slot
is loaded. A page at level 3 is needed back within four tuples of its partition.

**Selection.** Among valid slots whose writes are all in the pool, the drain takes first the pages at risk
(urgent pages of hot partitions and pressure level 3), then pressure level 2, then the pages at the oldest
age, then level 1, then urgent slots, then the rest, each class in round robin starting after the last slot
served. The classes after the oldest serve only while the oldest age, two cycles old, matches no ready slot.
With keys drawn at random, how soon a partition fills its other half depends on how far it has filled it and
not on how long its page has waited, so level 2 goes before age. Age orders the rest, as the return stations
judge the tiles by it (see Return stations and egress). From the eighth tuple of a hot partition's page until
that page has been started, no page of a lower class is started, because under a standing backlog the output
skid can take most of a page period to empty, and a page started later would still hold it when the hot page
is ready. The pick is registered one cycle ahead of the page load, while the current page is still being
read. A page at risk that is picked while the reader holds a page of a lower class that has not issued a beat
yet takes the reader, and the other page waits in its slot again. A page that waits for skid space therefore
never holds the reader ahead of a page at risk.

Under a standing backlog at full rate it is the merge across tiles that decides how long a page waits, so
the tile shows its oldest age to the stations.

A page is read as four beats, one beat (four banks) a cycle, into the output skid that drives ``rt_*``: an
output register with three entries behind it. A bank's output is valid only in the cycle after its read, so
every beat is taken into a skid entry at the next edge, and the drain issues a beat only when an entry is
sure to be free for it. A beat waits while one of its four banks has a full write buffer, so the drain never
wins over a full buffer. The slot is freed at the edge at which the banks take its last beat's reads, so a write into that half
reaches the banks one edge later at the earliest.

**Urgent flag.** ``rt_user[0]`` is high while a hot partition of the tile runs, that is while the last two
writes of its pipe are its own (idle cycles between them do not count), and while an urgent page of a hot
partition is in the output skid. Pressure level 3 does not raise it, because under a backlog most tiles hold
such a page and a flag that every tile raises orders nothing. The stations judge a tile by this flag, so they
also take the pages queued ahead of the urgent one. A hot partition that runs fills a page every 16 cycles,
so the flag stays up from one of its pages to the next. A waiting page of a hot partition that no longer runs
does not raise it, nor does a lone write of one. Such a page can wait for hundreds of cycles under a backlog,
and while it raised the flag the stations shared their urgent turns between its tile and the tile that needed
them.

The flag is also raised from the pipe's close request of a hot partition, so it rises at the edge at which
the slot turns urgent. A run of a partition that is not yet hot raises it from the run's fourth write until
the partition turns hot or the run stops, and meanwhile the drain starts no page of a lower class. The first
page of a burst can close before its run is long, and under a standing backlog the stations need most of a
page period to make way for it. The flag comes from a flop.

**Age and next bits.** ``rt_user[49:46]`` shows the oldest age, held at 14 at most, and 15 while a page at
risk waits and has not been started. ``rt_user[50]`` is high when
the beat after the one shown is already in the output skid. Both come from flops and are valid in every
cycle, with or without ``rt_valid``.

.. list-table:: Tile return sideband (``rt_user``, 51 bits)
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [0]
     - urgent flag of the tile
   * - [6:1]
     - local partition of the page shown
   * - [8:7]
     - beat number
   * - [13:9]
     - tuple count
   * - [45:14]
     - word of the beat (host page, link, sequence or zero)
   * - [49:46]
     - oldest age of the tile
   * - [50]
     - next beat follows


Free list
---------

The free list is a ``fakeram7_256x32`` behind a stock of 16 words in flops and two prefetched words. Up to two
words a cycle move from the stock to the prefetched words, so both pipes can pop on every cycle of a burst.
Pipe 0 always takes the older prefetched word, and pipe 1 takes the newer one whenever pipe 0 needs a word in
the same cycle, so that its choice never waits for pipe 0's stall decision.

Refill words (``rf_valid``, ``rf_data``) are registered as they arrive. A refill word goes straight into the
stock when it has room, and otherwise into the SRAM, used as a circular buffer. The SRAM refills the stock at
one read a cycle whenever the port is not writing. When all 64 partitions of a tile fill together (64 links in
32 cycles), the stock covers the refill delay, and after that the refill word and one SRAM read a cycle keep
both pipes supplied. Words are not handed out in the order in which they arrived.

The tile cannot refuse a refill word. ``fl_pop[k]`` pulses, from a flop, for each word that pipe ``k`` takes,
and the spine counts 256 words per tile.


Flush walk
----------

When a pipe releases an entry with ``flush = 1`` (after the entry's tuple, if it has one), it walks its 32
indices through the same R and U stages. Every partition with fill greater than 0 is written out as a
partial page (count = fill) with a freshly popped link. The partition then switches half, sets fill 0, takes
the link as its host page and increments the chain length, so its chain continues into the next batch.
Partitions with fill 0 are untouched. The stall rules of the pipe apply unchanged, and the walk takes at
least 32 cycles. A walk waits at each partition whose other half is still in the drain table, so under a drain
backlog it holds its pipe, and ingest once that pipe's intake section is full, for up to 2,080 cycles after a
marker. With the egress always ready, at most one page per partition waits in the block (512 pages), and the
page that a walk waits for is urgent, ahead of the pages that the marker makes. Those 512 pages leave in
512 x 4 = 2,048 cycles at one beat a cycle, and the walk's 32 steps come on top. The pipe then goes on with its
next entry.


Return stations and egress
--------------------------

Return station ``r`` merges three inputs at page granularity: the station above (none for ``r = 3``), the left
tile and the right tile of its row. Each input shows an age, the tile's ``rt_user[49:46]`` or, from above,
the highest age of the three inputs of the station above. A station registers the ages as they arrive and
compares them in the next cycle, so the grant decision only picks among registered comparisons, and an age
takes two cycles a station. Among pages that are not urgent, the inputs at the highest age go first, so the
stations together approximate a merge in which the oldest page of the whole block leaves first. Inputs at
equal age share the egress by a weighted round robin, with weights equal to the tiles that an input serves
(upstream ``2*(3-r)``, left 1, right 1), so every tile gets an eighth of it when all are equal. After the
upstream input, the tile not served last comes first.

A page is urgent when its tile's ``rt_user[0]`` is high as its first beat is taken, and each station passes a
page's urgent bit down with its beats. Each station tells the one below, from flops, that the beat after the
one it shows will follow in the next cycle (next), and that its output should be taken first (pending).
Pending is high when the station has granted an urgent input, or when an urgent page waits at one of its
inputs behind a page, or beats, that are not urgent. At each page boundary a station grants, in this order:

#. an urgent input that shows a page head, in the round robin order, without counting the page in the round
   robin (the upstream input is urgent while pending is high)
#. the input whose page has just ended, when it is urgent and promises its next beat, or is the upstream
   input with pending high
#. among the inputs that show a head, and the input that has just ended if it promises its next beat, those
   at the highest age, in the round robin order
#. the input whose page has just ended, when no other input shows a head

The grant moves only at a page boundary and is decided a cycle ahead, so switching between pages costs no
cycle. A source whose page ends in the cycle of the decision shows no head yet, so the station keeps it only
when its next bit promises the following beat, or on pending alone. A grant kept on pending alone may leave
an input cycle unused when the beat does not come, which only the path of an urgent page is worth.

The first return stations shared the egress by the weighted round robin alone. At exactly full rate a tile
with more waiting pages than the others then kept them, because each busy tile got exactly its own arrival
rate. In the hot run's window 4 the backlog left by the earlier flush stood in a few tiles, and their pages
waited longer than their partitions took to fill the other half (409 stall cycles at commit 1582dad). A pending raised for every urgent page anywhere above made
the same backlog gather in the bottom tiles, because the stations below the hot tile then gave their upstream
input the egress for most of each hot page's 16 cycles.

An idle station parks its grant on its upstream input, and station 3 on its left tile, so a lone page from
above passes a station without waiting. A lone page from any other input waits one cycle for the grant.

Each station writes its tile's number into partition bits [8:6] of its own tiles' pages. The egress register
at the base builds ``eg_tuser`` and ``eg_tkeep`` (each ``rt_keep`` bit expanded to 16 bits) and drops the
urgent bit. Backpressure from ``eg_tready`` travels down the elastic chain one station a cycle. Pages of one
partition leave in sequence order, because the partition has at most one page in its tile's drain table and
every station keeps the order of each input.


Refill
------

The spine keeps a free-slot counter per tile (0 to 256, reset to 256). Each accepted refill word goes to the
tile with the most free slots (ties to the lowest tile number), whose counter decrements on sending. A counter
increments for each bit of its tile's ``fl_pop``. Words travel up a narrow chain of their own, one register
per row.

``rf_ready = refill_ready_q & ~core_reset``, where ``refill_ready_q`` is a flop that is high while some
counter is above zero. The refill logic and the tiles leave reset on the same edge, and a word needs at least
one more cycle to reach a tile, so no word reaches a tile in reset. The free lists take words during the
table sweep. ``rf_ready`` does not depend on enable, so a stopped block can still finish its flush. The
counters also give the register block its free-list levels.


Tile status and empty
---------------------

- ``tile_ready`` is high after the post-reset sweep, until the next reset.
- ``flush_done`` is a level, high when the tile holds no tuple: intake empty, no partition with fill above 0,
  drain table empty, write buffers and output skid empty, pipes idle.
- ``STATUS.empty`` is high when every ``flush_done`` is high and all spine stages, skids, stations and the
  egress register are empty. It is synchronised into ``hclk``.


Registers
---------

The AHB-Lite slave on ``hclk`` holds ID, control, status, free-list levels and four 64-bit counters on
``clk`` (tuples in, pages out, ingest stall cycles, refill words). Counters are read through a snapshot, so a
read never waits on ``clk``. ``CTRL.enable`` crosses into ``clk`` as a level, and ``CTRL.flush`` and
``CTRL.snapshot`` as request toggles, all three through three-stage synchronisers. The ``clk`` side keeps a copy
of each toggle as last seen, updated every cycle, and acts on a change only while neither the core reset nor the
fabric reset is asserted. ``hresetn`` is synchronised into ``clk`` for this, through two stages.

A toggle that ``hresetn`` clears would otherwise look like a new request. ``hresetn`` falls before the ``hclk``
edge that clears the toggles, but two synchronisers may resolve a cycle apart, so the toggles must cross through
one stage more than ``hresetn``. The reset then always reaches ``clk`` no later than the cleared toggle, provided
that its own wire lags the toggle's by less than a core period, and the constraints hold that wire to half a
period. Enable keeps the toggles' depth, so that a flush written after enable was cleared never reaches the core
first, and ``in_tready`` takes enable straight from its synchroniser, so ingest still closes within four ``clk``
edges of the write.

The snapshot acknowledge toggle is on ``clk`` and survives a fabric reset, so the acknowledge of a request made
just before the reset can reach ``hclk`` after the release. The core's synchronised ``hresetn`` therefore
crosses back into ``hclk``, through one stage more than the acknowledge. After each fabric reset the register
block sends no snapshot request until it has seen the core in that reset and out of it again. An acknowledge
that lands meanwhile is dropped, and a request written meanwhile keeps ``snapshot_busy`` high and is sent when
the core is out, so its copy is always captured after the reset. This needs ``hresetn`` low for at least two
``hclk`` cycles, so that the core's view of the reset lasts long enough to be taken back on ``hclk``. After a
shorter one, a snapshot request can stay pending until the next fabric reset. The map and the rules are in *Sicklebill-PRT interface*, Registers.


Latency plan
============

Latencies are counted in ``clk`` edges without contention, as the latency test counts them. The ingest path
runs from the edge at which ingest accepts the beat to the edge at which the pool bank writes the tuple. The
drain path runs from the edge at which the banks take the first beat's read to the first edge at which
``eg_tvalid`` is high. In the tables below, the register of row ``k`` is loaded at edge ``k``.

.. list-table:: Ingest to pool write, row 3 tile
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - stage
     - loaded at the edge
   * - 0
     - ingest
     - ingest skid (beat accepted)
   * - 1
     - hash, station 0
     - partitions and lane valid bits
   * - 2
     - station 1
     - beat
   * - 3
     - station 2
     - beat
   * - 4
     - station 3
     - beat, ``bc_*`` to the tile
   * - 5
     - intake
     - intake entry
   * - 6
     - R
     - tail table read
   * - 7
     - U
     - pool bank (the tuple is written), tail table write-back

Stations 1 to 3 decide their tiles' transfers as a beat arrives, so ``bc_*`` is loaded at the same edge as
the station's head. The first tuple of a pipe is written at edge 7. The fourth tuple of a beat into one pipe
waits three more cycles in the intake, because a section releases one entry a cycle, and is written at edge 10.
The first edition of this plan counted the accepting cycle as well and gave 8 and 11 for the same stages.

.. list-table:: First drain read to egress, row 3 tile
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - stage
     - loaded at the edge
   * - 0
     - bank read
     - four banks take the read of beat 0
   * - 1
     - output skid
     - pair select and lane rotation, ``rt_*``
   * - 2 to 5
     - return stations 3 to 0
     - page beat
   * - 6
     - egress
     - egress register

``eg_tvalid`` is high after edge 6, and edge 7 is the first at which the beat can be taken. The read data lands
in the output skid with only the pair select, the lane rotation and the entry select after the banks. That
path starts at the bank's clock to output, which rests on a typical-only view with a 10% derate, so its timing
is an estimate until the flat run.

.. list-table:: Latency against the requirements (latency test, ``make latency``, commit 401c95c)
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - path (row 3)
     - plan
     - measured
     - limit
     - spare
   * - ingest to pool write, first tuple of a pipe
     - 7
     - 7
     - 11
     - 4
   * - ingest to pool write, fourth tuple of one beat into one pipe
     - 10
     - 10
     - 11
     - 1
   * - first drain read to ``eg_tvalid``, tile 6
     - 7
     - 7
     - 8
     - 1
   * - first drain read to ``eg_tvalid``, tile 7
     - 7
     - 8
     - 8
     - 0

Tile 7 takes a cycle more because station 3 parks its grant on tile 6, and a lone page of tile 7 waits a cycle
for the grant (see Return stations and egress). On the ingest path a tile of row ``r`` is ``3 - r`` cycles
faster. On the drain path it passes ``3 - r`` fewer stations but waits a cycle for the grant at its own
station, because stations 0 to 2 park on their upstream input, so it takes ``5 + r`` cycles. The rows below 3
have not been measured. A write that finds its bank busy takes longer, which counts as contention.


Rates
=====

- Four tuples a cycle with keys spread across partitions. The sign-off goal is at least 3.96 tuples a cycle.
- Two tuples a cycle into one tile, one per pipe.
- One tuple every cycle into one partition, also with random keys on the other lanes, because the page that a
  hot partition needs back is urgent at the drain and at every return station, and the other pages leave
  oldest first across the tiles. The run rule covers the first page of a hot partition (see below). This holds
  once every walk of the last marker has ended.
- An even key order that visits all 512 partitions in turn runs the egress exactly at capacity (see Drain
  table).
- A flush marker holds every pipe for at least 32 cycles.

The bench measures them in the runs below. The first column of figures is the first bench run (B1 in the run
table), before the pressure-ordered drain, the free-list stock and the urgent flag down the return chain. The
second is the sign-off bench (``make bench``) at commit 75de4e8.

.. list-table:: Rates measured by the bench
   :header-rows: 1
   :widths: 12 34 18 18 18

   * - run
     - figure
     - goal or floor
     - first bench run
     - commit 75de4e8
   * - workload
     - tuples a cycle, random keys
     - at least 3.96
     - 3.858
     - 4.0000
   * - spread
     - tuples a cycle, all 512 partitions in turn
     - at least 3.96
     - 2.177 (fail)
     - 4.0000
   * - hot
     - tuples a cycle into one partition
     - at least 0.99, no stall
     - 207 stall cycles
     - 1.0000, no stall cycle
   * - tile
     - tile burst, tuples a cycle
     - at least 1.80 at depth 8
     - 1.761
     - 1.865
   * - tile
     - tile turn, tuples a cycle
     - at least 1.96
     - 1.732
     - 2.017

**Hot with a backlog.** In the hot run's window 4 a backlog stands from the earlier flush, and at exactly full
rate it cannot shrink without a stall. Before the run rule (see Urgent rule) the hot partition's first page
became urgent only once four tuples had reached its other half, and ``in_tready`` dropped in 5 of 8,197
cycles of that window. With the run rule the window has no stall.

Each long window leaves a backlog for the next, and the hot run's third window (partition 448 after 449 and
1) and the ``hot_order`` run (448, then 449) stopped ingest on the frozen RTL of commit d9fce72 for 12 of
8,204 and 4 of 8,196 cycles (run B-H1). Under that backlog a hot page waited up to 18 cycles at station 3,
and the next hot page was freed 21 and 23 cycles after its close. Four things had used up its 16 cycles:

- the hot partitions of the earlier windows were still hot, so their tiles raised the flag while one of their
  pages waited, and took urgent turns at the stations
- the hot tile started a page of its own shortly before the hot page closed (before its eleventh tuple, or in
  the cycle after a close that had stalled), and its beats then held the output skid
- the reader took a plain page that waited for the skid while the hot page was ready
- the first page of a window closed before its run was long and turned hot only four tuples later

With the flag, the start rules and the reader's swap as given above, both runs hold ``in_tready`` high in
every window.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 22 16 14 14 14

   * - use
     - macro
     - size (um)
     - per tile
     - total
     - wrapper
   * - page pool bank
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 64
     - ``sb_pool_bank``
   * - free list
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 8
     - ``sb_free_ram``
   * - tail table (1r1w)
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 2
     - 16
     - ``sb_tail_ram``

Every macro has its pins on its left edge on M4, with its power on M4 stripes across its width. Each is
instantiated only in its wrapper and has our own behavioural model. The bank's 267 signal pins set the pool
layout below.


Floorplan
=========

Four tile rows stand on a 40 um base strip, with a 64 um spine column up the centre between the left and right
tiles of each row. The die follows from the tile::

   width  = 2 x 172.8 + 64 (spine) + margins
   height = 40 (base strip) + 4 x 237.6 + 3 x 10 + margins

which the top's floorplan rounds to its grids as 414.72 x 1030.86 um, 1:2.49.

.. image:: images/sb_tile_place.png
   :width: 300
   :alt: placed tile

The placed tile (T-F8), shown with the spine edge on the left: the logic column with the free list and the tail
tables, and the pool's two rows of mirrored bank pairs on the right.

**Outline.** The outline was set at RTL freeze (commit d9fce72, see Size) and is held by the locked limits: a
tile of at most 41,300 um2, a die of at most 430,000 um2 with a height of 2.4 to 2.6 times its width, and plain
channels between tiles of at most 12 um. We derive it from the tile, because the tile's aspect sets the die's:

- *Height.* The pool's two bank rows (84.0 um each), the flipped bottom row's 1.08 um lift onto the M4 tracks
  and the 2.4 um above the top row take 171.48 um of the core. Every further row goes to the strip between the
  bank rows. With the die's margins the die is about ``4h + 80`` um tall and ``2w + 69`` um wide, so at a fixed
  tile area the die's aspect follows the tile's height.
- *Width.* The tile placed at RTL freeze (T-F4) holds 20,526 um2 of cells, taps and macros. At 52% that is a
  core of 39,473 um2, and the width is the whole number of 1.728 um steps that gives it over the core's height.
- *Pin edge.* The tile's 1,171 signal pins stand on every third M4 track of the spine-facing edge, which takes
  169 um of the edge at any of the heights below.

.. list-table:: Outline candidates at 52%
   :header-rows: 1

   * - tile (um)
     - rows, steps
     - tile area (um2)
     - strip (um)
     - die (um)
     - die area (um2)
     - aspect
   * - 176.256 x 233.28
     - 108, 102
     - 41,117
     - 57.48
     - 421.632 x 1013.85
     - 427,472
     - 2.405
   * - 174.528 x 235.44
     - 109, 101
     - 41,091
     - 59.64
     - 418.176 x 1022.49
     - 427,581
     - 2.445
   * - **172.8 x 237.6**
     - **110, 100**
     - **41,057**
     - **61.80**
     - **414.72 x 1030.86**
     - **427,518**
     - **2.486**
   * - 171.072 x 239.76
     - 111, 99
     - 41,016
     - 63.96
     - 411.264 x 1039.50
     - 427,509
     - 2.528

We take 110 rows and 100 steps, the candidate nearest 1:2.5. The core is 169.344 x 233.28 um, which the
cells, taps and macros of RTL freeze fill to 51.96%, and the wider strip leaves room for the next change to
the tile's RTL. The channels between tile rows are 10.08 um and the spine 65.664 um.

The top below was placed on the views of the placed tile T-O7 (``make tile-views-placed``, with ideal clocks),
and its global route trial has no clock trunk yet. The top's route after its trunk has not been run on this
outline.

.. list-table:: Outline as laid out
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - tile
     - 41,300 um2
     - 172.8 x 237.6 um, 41,057 um2
     - T-O7
   * - tile utilisation after placement
     - 52%, check bound 47 to 57%
     - 52.1% (8,775 um2 of cells and taps, 11,791 um2 of macros)
     - T-O7, ``make tile-check``
   * - die
     - 430,000 um2
     - 414.72 x 1030.86 um, 427,518 um2
     - S-O2, ``make top-place``
   * - aspect
     - 2.4 to 2.6
     - 2.486
     - S-O2
   * - channels between tile rows
     - 12 um
     - 10.08 um
     - S-O2
   * - tile setup after placement, slow corner
     - 0 ps
     - +1.6 ps, TNS 0
     - T-O7, ``make tile-place``
   * - tile global route after the clock tree
     - 0 tracks of overflow
     - 73 (fails), setup -25.6 ps
     - T-O7, ``make tile-grt``
   * - top cells after placement
     - none
     - 8,867 um2, 9.4% of the core beside the tiles
     - S-O2, ``make top-report``
   * - top setup after placement, slow corner
     - 0 ps
     - +15.8 ps, TNS 0 (hold +14.2 ps)
     - S-O2, ``make top-report``
   * - top global route trial
     - 0 tracks of overflow
     - 0
     - S-O2, ``make top-groute``

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - object
     - place
     - size or pitch
   * - base strip
     - y 0 to 40.128 um, full width
     - 40.128 um high
   * - tile row ``r``
     - y ``40.128 + 247.68r`` to ``277.728 + 247.68r`` um
     - tiles 172.8 x 237.6 um, 10.08 um channel between rows
   * - spine
     - centre of the die
     - 65.664 um wide
   * - stations of row ``r``
     - spine, at the row's mid-height (y 158.9, 406.6, 654.3, 902.0 um)
     - 247.68 um apart

The tile is 100 x 1.728 um wide and 110 x 2.16 um tall. The 1.728 um step is a multiple of the site
(0.054 um) and of every vertical routing pitch up to M7 (0.036, 0.048, 0.064 um), so the flipped copy stays on
track, and 2.16 um is a whole number of rows and of M4 tracks. Right tiles are placed R0 and left tiles MY, so
both present their pins to the spine.

**Base strip.** The ingest skid and the hash logic sit at the centre, the egress register beside them, then
the refill distribution and counters, and the register block at the left end next to the AHB pins.

**Pin edges.** Ingest, egress, refill, ``clk`` and ``rst_n`` sit on the bottom edge within about 120 um of the
centre line, on M5 and M7, where the DMA engine adjoins. ``hclk``, ``hresetn``, the AHB-Lite slave and the
scan ports sit on the left edge beside the base strip, on M4 and M6. The tile's 1,171 pins all sit on its
spine-facing edge on M4 (24% of the M4 tracks of its 237.6 um edge), in the order of the data flow from
bottom to top: return beats (y 36 to 118 um), ``clk`` and ``rst_n`` at mid-height, broadcast beats (y 121 to
199 um), then refill and status beside the free list.

**Layers.** Tiles route to M5 and the top to M7. M8 and M9 carry power only. The broadcast trunk runs on M5
and the return trunk on M7, both vertical in the spine, and their taps step down to M4 to meet the tile pins.


Tile
----

The tile's core is 169.344 x 233.28 um. It keeps 1.728 um at the sides and 2.16 um at the top and bottom,
which puts the macros' placement grid on both the rows and the M4 tracks.

A bank's 267 pins are all on its west edge on M4, and no horizontal layer below M5 crosses a bank. The page
pool therefore stands on the side away from the spine as two rows of four banks, and every wire between the
logic column and the far pin channels runs in the strip between the rows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - object
     - place
   * - logic column
     - from the spine-facing edge to the first channel, about 55.6 um: intake, pipes, drain table, output skid
   * - bank columns
     - x = 66.528, 83.376, 123.984, 140.832 um. Column ``k`` holds bank ``k`` in the bottom row and bank
       ``k+4`` in the top row.
   * - bottom row
     - y 3.24 to 87.24 um, flipped (MX, or R180 for the banks that face east), four rows above the core
       edge so that the flipped banks' pins fall on the M4 tracks
   * - strip
     - y 87.24 to 149.04 um, 61.8 um high
   * - top row
     - y 149.04 to 233.04 um, R0 or MY
   * - first channel
     - 7 um, cut from the logic column in front of column 0, for banks 0 and 4
   * - middle channel
     - 23.9 um between columns 1 and 2, which face it, for banks 1, 2, 5 and 6
   * - edge channel
     - 13.5 um between column 3 and the far edge, for banks 3 and 7
   * - tail tables
     - stacked in the logic column at the top of the strip's height (y 108.0 to 146.4 um), facing east, 36 um
       clear of column 0
   * - free list
     - top of the logic column against the first channel (x 44.496 um), its pins towards the refill pins

Columns 0 and 1 stand back to back, and so do columns 2 and 3. The bottom row is flipped about its horizontal
axis, which brings the read outputs of both rows (the lower 37 um of a bank as drawn) next to the strip. Each
channel holds the write buffers of the banks that face it and, at the strip, the pair select of each of its
pairs, whose output enters the strip directly. The tail tables stand clear of the strip's mouth, where every
wire between the logic column and the pool passes and the pipes gather.

Two controls steer global placement and are released after it, so that repair, hold and clock buffers can
stand anywhere:

- Fences keep each bank's write buffer, with its clock gates and the drivers of its bank inputs, within 56 um
  of the strip in its channel, and each pair select in the strip within its channel. Left free, the placer
  gathered all eight buffers in the strip on the common write bus, so their write data crossed the pool a
  second time.
- The strip over the bank columns is held to 30% cell density. Cells drawn into it from the drain table
  otherwise packed to half density and left the router short there.

**Strip tracks.** At the first bank column the strip must carry:

- the outputs of the three pair selects beyond it, 3 x 128 = 384 read wires (pair 0's select stands in the
  first channel, beside the logic column)
- the write data of both pipes (2 x 128), with their rows, banks, requests and commits, about 280 wires

That is about 660 wires. The strip's 61.8 um holds about 1,600 M2 and 1,290 M4 tracks, about 2,170 after the
router's 25% derating. The middle channel carries the read and write wires of two pairs, some 800 along it
beside the strip, and its 22 um gives the router about 790 tracks there (16 um would give about 580).

**Why the outline changed.** The first floorplan was a tile of 183.2 x 198.7 um with a 26.16 um strip, the
drain's lane rotation in the logic column taking all eight banks' outputs (1,024 wires), and the tail tables at
the strip's mouth. Its first global route (T-G1 in the run table) overflowed by 63,085, with 1,623 nets to
cross the strip's mouth against 469 tracks. The pair selects, the flipped bottom row, the taller outline, the
tables in the logic column and the fences brought the overflow down to 11. The outline of RTL freeze then took
the tile from 181.44 x 218.16 um to 172.8 x 237.6 um: the strip gained 19.4 um and the logic column lost 8.6 um.

.. list-table:: Tile global route
   :header-rows: 1
   :widths: 30 24 14 16 16

   * - floorplan
     - outline (um)
     - strip (um)
     - GR overflow
     - WNS (ps)
   * - first floorplan (T-G1)
     - 183.2 x 198.7
     - 26.16
     - 63,085
     - +52.1
   * - revised pool (T-R19, ``make tile-groute``)
     - 169.344 x 218.16
     - 43.44
     - 11
     - +11.0
   * - as built, after the clock tree (T-F2, ``make tile-grt``)
     - 181.44 x 218.16
     - 42.36
     - 80
     - +28.8
   * - outline of RTL freeze, after the clock tree (T-O7, ``make tile-grt``)
     - 172.8 x 237.6
     - 61.8
     - 73
     - -25.6

Slack is at the slow corner, after placement in the first three rows and after the flow's global route in the
last, and rests on typical-only SRAM views, so it is an estimate. The overflow after the clock tree is that of
the flow's global route after scan stitching, the clock tree, hold repair and the repair on global routes,
against the derated capacity. The channel ends are blocked during global placement, so that drain logic does
not spill into the foot of the middle channel.

**Global route on the outline of RTL freeze.** The global route must end with no overflow before detailed
routing, and the outline does not yet meet that. The build goes on from the route as it ends, and ``make
signoff`` fails its overflow check (``make tile-grt-overflow``). Each run below changed the floorplan at the RTL of commit
d9fce72 and was taken through placement, the placed global route trial (``make tile-groute``) and the flow's
global route after the clock tree (``make tile-grt``):

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - run
     - change
     - WNS after placement (ps)
     - trial overflow
     - overflow after the clock tree
     - WNS at global route (ps)
   * - T-O1
     - outline 172.8 x 237.6 um, floorplan as before
     - +27.4
     - 16
     - 96
     - -36.0
   * - T-O2
     - tail tables at the top of the strip's height
     - +5.6
     - 31
     - 122
     - -17.8
   * - T-O3
     - free list against the first channel, first channel 9 um
     - -7.2
     - 21
     - 132
     - -38.4
   * - T-O4
     - as T-O3 with a 7 um first channel, bins of 55%
     - +5.2
     - 18
     - 195
     - -37.3
   * - T-O5
     - output skid fenced in the strip over columns 0 and 1
     - -18.6
     - 265
     - not run
     - not run
   * - T-O6
     - free list against the 7 um first channel
     - +18.7
     - 17
     - 104
     - -56.5
   * - T-O7
     - T-O6 with the tail tables at the top of the strip's height (kept)
     - +1.6
     - 25
     - 73
     - -25.6
   * - T-O8
     - T-O7 with the first channel's write buffers in the strip, 16 um wide
     - +2.3
     - 40
     - 113
     - -54.1
   * - T-O9
     - T-O7 with a 9 um first channel and a 21.5 um middle channel
     - +21.3
     - 25
     - 94
     - -52.5
   * - T-O10
     - T-O7 with cells held to 40% in global placement where the logic column meets bank 0 at the strip
     - +15.1
     - 22
     - 56
     - -75.1

The free list in the middle of the logic column split the intake, and the broadcast wires to its far half
overflowed under it by about 20, which its place against the first channel removes. The tail tables at the
strip's middle left the wires from the pins below mid-height to squeeze under the lower table and between the
two; at the top of the strip's height the overflow there falls to about 10. What remains (T-O7) lies at the
strip's lower edge between the logic column and bank 0: bank 0's read data climbing to its pair select, both
pipes' write data going down to bank 0's buffer, and the read data of the far pairs turning down to the skid
all cross that edge within about 25 um. Widening the first channel (from the logic column or from the middle
channel), moving its buffers into the strip, fencing the skid in the strip and lowering the bin density each made
it worse. A density cap on that corner alone (T-O10) took the overflow to 56 but setup to -75.1 ps (TNS
-2,823 ps, on ``scan_out[7]`` and the drain's pick), so the layout stays at T-O7. There setup after the global
route misses by 25.6 ps (TNS -54.2 ps), on the skid's outputs to ``rt_data`` and on a pipe's write into bank 3.

With the RTL after the freeze the same floorplan ends 175 tracks over (T-F8): 74 after the main route, 99 after
the repairs on the global route and 175 after the flow's last update. Two more trials on that layout missed
too. Routed again in full after the repairs, the tile ends 136 over (T-O11), and the tail tables side by side at
the top of the strip's height give 82 after the main route and 155 in full (T-O12). Of the nets on the hottest
edges, the largest group is the pairs' read data turning down out of the strip to the output skid, which stands
below the strip beside the ``rt_data`` pins. Return pins centred on the strip, with the broadcast pins above them
on every second track, take the tile to 16 to 21 tracks after the main route and 30 to 48 at the end (T-O13 to
T-O17), on the columns of the M5 straps' vias where the read data enters the skid. The top has not been laid out
to sign-off with such a tile: its global route ended 1 to 25 tracks over and its setup missed by more than 100 ps
(S-O3 to S-O6), so the tile keeps the pin order of T-F8.


Clock tree
==========

``clk`` enters at the bottom centre. A top trunk runs up the spine with one tap per row at mid-height. Each
tap feeds both tile clock pins (on the spine edge at mid-height) and the row's stations. Lower taps are padded
so that all tile pins see the same latency. SRAM clock pins hang on the register tree, with no tree of their
own.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - budget
     - note
   * - port to tile clock pin (top)
     - 300 ps
     - trunk about 834 um to row 3, estimated at about 320 ps
   * - tile clock pin to flops and SRAM pins
     - 250 ps
     - farthest sink about 280 um from the pin
   * - insertion, both levels
     - 550 ps
     - limit 590 ps, 40 ps spare, 20 ps with the trunk estimate
   * - skew, both levels
     - 100 ps
     - stations and spine registers balanced to the tile flops

The top budget holds only with a strong trunk. From the ASAP7 SS Liberty and the per-layer RC (M7 12.5 ohm/um
and 0.147 fF/um at single width, about 6.3 ohm/um and 0.165 fF/um at double width and spacing), strong
buffers (``BUFx16f``) repeated every 200 to 250 um give:

- about 0.33 to 0.35 ps/um on M7 at double width and spacing, so 275 to 292 ps for the 834 um to row 3's tap,
  and about 320 ps with the port buffer and the tap to the tile pin
- about 0.44 ps/um on M7 at single width, which misses the top budget by about 100 ps

The clock trunk is therefore the one net with a non-default rule (double width and spacing on M7). With the
tile as built, row 3's tap is 67 um higher than first planned, and the trunk is estimated at about 20 ps over
its budget, which the spare of the insertion limit takes. These figures are estimates from the tables. The
measured insertion after clock tree synthesis decides, and if the top takes more than 300 ps, the tile must
give up the difference within the 590 ps limit.

Port budgets count from the mean clock arrival at the registers, and the registers on port paths must sit
close to that mean. Every register therefore sits near the common arrival of about 550 ps, stations and base
registers included. The base registers are close to the port and
get their latency from about 500 ps of delay cells, whose variation is part of the skew budget. Clock pin
transition stays at or below 60 ps at the typical corner. ``hclk`` has a small tree of its own for the
register block and is not balanced to ``clk``.

**As built in the first pass.** In the tile the tree is built from SLVT buffers, and each SRAM clock pin has a
buffer of its own on the ungated tree, chosen by its measured arrival. Hanging the SRAM pins on the nearest
leaf net put them about 300 ps after the flops and ran hold repair out of buffers. The tile's flops see 245 ps
at the slow corner with 66 ps of skew (T-F1). At the top five buffered feeds of equal length take ``clk`` to
the base strip and to each row, and the taps, roots and clock gates are padded until the tile pins and
registers agree within 23 ps. On the placed tile's views, whose clock pin is an unbuffered net of about
0.94 pF, that gave about 1.3 ns of latency at the slow corner and tile clock pin slews of 0.78 to 1.02 ns
(S-F1). Neither meets the budgets above, and the top's tree is built again on the routed tile's views.

**As built in the second pass.** A tile's registers are clocked the tile's own tree latency after its clock
pin, so the top counts a tile pin with the mean of the shortest and longest clock tree paths in the tile's slow
view and no longer pads the tile drivers to the spine registers. The feeds are LVT inverter chains (six
``INVx13`` stages, the first beside the port's root buffer) on M5 to M7 at four times the width and twice the
spacing, the router makes every feed segment as long as the longest, and every tile driver, register root and
clock gate is padded from its own tap. ``hclk``'s plain and gated registers hang on roots of their own. The
project's clock check on the routed top with its eight routed tiles (S-F6, commit c7a858c) measures:

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - tile clock pins
     - 433 to 469 ps
     - 319 to 349 ps
   * - ``clk`` insertion, latest and earliest sink
     - 768 ps, 634 ps
     - 566 ps, 439 ps
   * - ``clk`` skew, latest minus earliest
     - 134 ps
     - 127 ps
   * - ``hclk`` skew
     - 2.2 ps
     - 5.2 ps

The insertion misses the 590 ps limit by 178 ps and the skew its 100 ps by 34 ps. The climb to row 3 alone
takes about 330 ps at the slow corner on the widest M7 wire that buffer chains were timed on, the trees under
the spine's clock gates are about 380 ps deep, and the tile's own tree spans 190 to 304 ps (T-F5, 115 ps of
spread in the tile alone). Neither the 300 ps at the top nor the 250 ps in the tile is met, and the 590 ps
limit does not appear reachable with this floorplan and these trees (see the run record of S-F3 to S-F6).

**As built in the third pass.** The fourth attempt took up the parts that the trunk designs had left alone
(run record T-C1 and S-C1). The balance pads every target to one fixed aim, the latest target as the tree left
it, instead of an aim that rose with each rounded pad. The base strip's feed runs full steps. The trunk, the
feeds, the taps and roots, the spine's trees and the clock gates of both levels take SLVT cells, and the tile's
125 clock gates the SLVT ``ICGx1``. Since the climb to the row taps alone takes about 300 ps, the budgets are now
350 ps from the port to a tile pin and 230 ps in the tile, 580 ps in all. On the outline set at RTL freeze
(S-F8 with T-F7, ``make clock-insertion``):

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - tile clock pins
     - 361.5 to 394.6 ps
     - 302.7 to 333.1 ps
   * - ``clk`` insertion, latest and earliest sink
     - 657.0 ps, 547.3 ps
     - 524.8 ps, 420.4 ps
   * - spine flops
     - 562.3 to 628.9 ps
     - 420.4 to 474.4 ps
   * - ``clk`` skew, latest minus earliest
     - 109.7 ps
     - 104.5 ps
   * - ``hclk`` skew
     - 18.7 ps
     - 2.3 ps

The insertion still misses the 590 ps limit, by 67 ps, and the skew its 100 ps by 9.7 ps. The top takes up to
45 ps over its 350 ps to the tile pins, and the tile's latest flops, the pool's entry registers beside the far
banks behind their clock gates, come some 260 ps after the tile's pin against 230 ps. Four attempts have missed
the limit, and it stays an open miss with this figure.

**As built in the fourth pass.** The base strip's feed once ran a full step up to its tap and back down to the
base roots, so the base strip's registers came early against the rows at the slow corner and late at the fast
one. S-F10 folds the feed at its fourth inverter, with its tap beside the roots (run record T-F8 and S-F10),
which met the top's hold at the fast corner at sign-off. In release 1.0 (S-F11 with T-F8, clean-checkout ``make
signoff`` of commit 043df7b):

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - tile clock pins
     - 372.8 to 404.7 ps
     - 312.3 to 340.4 ps
   * - ``clk`` insertion, latest and earliest sink
     - 664.5 ps, 541.3 ps
     - 513.6 ps, 408.7 ps
   * - spine flops
     - 541.3 to 624.5 ps
     - 408.7 to 472.6 ps
   * - tile flops, SRAM clock pins
     - 558.5 to 643.6 ps, 580.1 to 664.5 ps
     - 437.9 to 513.6 ps, 456.5 to 504.3 ps
   * - ``clk`` skew, latest minus earliest
     - 123.2 ps
     - 104.8 ps
   * - ``hclk`` skew
     - 6.9 ps
     - 11.3 ps

The insertion misses its limit by 74.5 ps and the skew by 23.2 ps. The latest sinks are the first pipe's table
SRAMs in tiles 0 and 1, some 260 ps after their tile's pin, and the earliest are the base strip's registers.
The fold brought the earliest sink from 565.5 ps (S-F9) to 541.3 ps at the slow corner, which widened the skew
from 99.2 ps. Five attempts have missed the insertion, and both figures stay open misses.

**As built in the fifth pass.** Until S-F11 the flat checks read the flow's own extraction, while both levels
are signed off on the sign-off command's. The two differ by layer (sign-off gives M7 up to a sixth more
capacitance and M6 less), and on sign-off's the feeds' taps of rows 1 and 2 came about 40 ps before those of the
base strip and row 3. A clock ECO therefore pads every tile pin, register root and clock gate of the routed top
on sign-off's extraction up to the latest tile, and never pads a tile past it, since the tiles' SRAM clock pins
are the latest sinks. Each row's tap drives its two tile pins with no buffer between, which took about 25 ps
off the latest tile (run record S-F15). The flat checks read sign-off's extraction. In S-F15 with T-F8
(clean-checkout ``make signoff`` of commit 99808b2):

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - tile clock pins
     - 391.9 to 402.4 ps
     - 329.9 to 345.2 ps
   * - ``clk`` insertion, latest and earliest sink
     - 667.1 ps, 577.8 ps
     - 521.9 ps, 447.4 ps
   * - spine flops
     - 587.8 to 622.9 ps
     - 447.4 to 482.9 ps
   * - tile flops, SRAM clock pins
     - 577.8 to 646.8 ps, 601.9 to 667.1 ps
     - 455.6 to 521.9 ps, 474.6 to 512.1 ps
   * - ``clk`` skew, latest minus earliest
     - 89.3 ps
     - 74.5 ps
   * - ``hclk`` skew
     - 9.2 ps
     - 13.0 ps

The skew meets its 100 ps. The insertion misses its limit by 77.1 ps. The latest sinks are the first pipe's
table SRAMs, some 265 ps after their tile's pin, and padding only adds delay. Seven attempts have missed the
insertion, and it stays an open miss.


Scan and clock gating
=====================

Every flop except the two ``rst_n`` synchroniser stages is a scan flop. The tile has 8 chains and the top 16.
The top's RTL runs chain ``j`` from ``scan_in[j]`` through chain ``j mod 8`` of four tiles to ``scan_out[j]``:
tiles 0, 1, 3 and 2 for ``j < 8``, and 4, 5, 7 and 6 for ``j >= 8``. Each chain crosses the spine in its lower
row, climbs one row on the right and crosses back, so no link between two tiles is longer than the spine's width
or one row pitch, and it leaves the last tile at the foot of the spine's upper row.

Layout inserts the chain's share of the spine flops between the last tile and ``scan_out[j]``, and leaves every
tile pin as the RTL connects it. The share runs down one strip of the spine through the station flops of the
chain's two rows, through a share of the fabric (``hclk``) flops between two lockup latches, and through a share
of the base strip to the scan pins. A chain that passes between the ``clk`` and ``hclk`` registers does so
through a lockup latch, and no chain ends on a synchroniser's first stage. The tile's RTL ties its own
``scan_out`` to 0, and its chains are stitched in the tile's layout.

As stitched, a tile holds 14,184 scan flops in eight chains of 1,773 (commit cfb0e39), with a lockup latch
wherever a chain passes from one clock gate's branch to another. The spine's 13,440 flops (commit 227983d) make
16 chains of 804 to 877 spine flops, so a top chain holds about 7,900 flops. At 100 MHz a load takes about
79 us.

Clock gates are ``sb_clock_gate`` instances (``ICGx1_ASAP7_75t_R``) on the skid entries, intake sections,
write buffers, drain table slots and counters. ``test_mode`` drives every gate's test enable and bypasses the
reset synchroniser, so in shift mode every clock runs and ``rst_n`` acts directly.


Power grid and IR drop
======================

The tile grid is M1 and M2 rails with M5 and M6 straps, and its power pins are on M6. The M5 straps cross the
banks and drop onto the macros' M4 power stripes. The top has its own rails and M5 and M6 straps in the spine
and base strip, adds M8 straps laid over the tiles' M6 pins (found by query) with via stacks through M7, and M9
straps across the die. The block's power pins are its M9 straps.

Static IR drop is limited to 3% per rail and split between the levels, because their drops add:

- 1.5% in the tile, from its M6 pins to its cells and macros
- 1.5% at the top, from the M9 pins to the tile pins and the spine cells

For the analysis each ``fakeram_256x128`` draws 3 mW and each other macro 1 mW. A tile's macros draw 27 mW
(about 39 mA at 0.7 V), and the block's 216 mW. Cell power will come from the workload run's activity, and
no power analysis has been run yet.


Size
====

The plan estimated each unit in synthesised cells. The table sets it against synthesis at the slow corner
(888 ps) with each unit's border kept, so that each unit can be counted (``make tile-units`` for the tile and
``make top-synth`` for the spine, with the tiles as blocks). The flat tile (``make tile-synth``), which the
layout uses, has 38,346 cells, of which 14,184 are registers (commit cfb0e39). The spine's counts are from commit
8b00856.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - unit
     - plan (cells)
     - synthesised
   * - intake (two sections of 8)
     - 6,500
     - 5,756
   * - tail pipes (2)
     - 3,000
     - 1,820
   * - pool, write buffers and pair selects
     - 5,500
     - 8,865
   * - drain table (64 slots)
     - 11,000 with the skid
     - 15,414
   * - output skid
     - 
     - 5,682
   * - free list
     - 1,500 with the rest
     - 2,210
   * - initialisation and glue
     - 
     - 53
   * - **tile**
     - **about 27,500**
     - **39,800** (38,346 flat)
   * - ingest skid
     - 3,000 with the hash
     - 2,644
   * - broadcast stations (4, station 0 with the hash-side delivery register 4,558)
     - 6,600
     - 12,954
   * - return stations (4)
     - 9,700 with the egress
     - 13,513
   * - egress register
     - 
     - 2,792
   * - refill
     - 2,000 with the registers
     - 1,282
   * - register block, AHB slave and counters
     - 
     - about 2,430
   * - reset and status
     - 
     - about 80
   * - top-level glue and hash
     - 
     - 3,857
   * - **spine**
     - **about 21,000**
     - **39,621**
   * - **block, eight flat tiles and the spine**
     - **about 241,000**
     - **346,870**

The block comes to 8 x 38,346 + 40,102 = 346,870 synthesised cells at commit cfb0e39 (the spine flat, as the
layout takes it), against the requirements' estimate of about
194,000 as placed and the architecture's 21,500 per tile. The main causes are:

- the 64-slot drain table (15,414), which replaced the 16-entry queue of the first plan, with its pressure
  levels, ages and the search for the oldest age
- the output skid's three entries behind its output register (5,682)
- the pool's write buffers (8,865 with the pair selects), two 128-bit entries per bank that both pipes can load
- the free list's stock of 16 words in flops
- the ASAP7 flops that synthesis may use, whose outputs are inverted (``DFFHQN``), so the netlists carry many
  inverters (about 13,400 inverters and buffers in the spine beside its 13,442 registers, and 3,531 in each
  tile)

As placed, trunk repeaters (about 7,900, see *Sicklebill-PRT bus plan*), tap buffers, hold buffers on the SRAM
inputs, scan hold buffers and clock buffers come on top. We keep the function as it is and report the
measured counts.

**Intake depth.** ``INTAKE_DEPTH`` moves the tile's size most. At commit cd49ba4, depths 6, 7 and 8 synthesised to
exactly the same 33,959 cells, because the intake is built in columns of four entries and all three build eight entries per
section (the credits still hold the occupancy at the depth). A depth of 16 gives 37,591. All of them are far
above the requirements' 22,000 per tile, so the depth nearest to it is any of 6 to 8. We keep the planned 8,
which among them tolerates bursts aimed at one tile best.

.. list-table:: Measured cell counts
   :header-rows: 1
   :widths: 22 22 26 30

   * - level
     - synthesis
     - placement and routing (logic cells, without taps, tie and fill)
     - run
   * - tile (``sb_tile``)
     - 39,012, of them 14,208 registers
     - 48,017 placed, 56,531 routed (T-F8)
     - ``make size-report`` in the clean-checkout ``make signoff``, commit 0bd7baa
   * - spine (``sicklebill`` without tiles)
     - 40,100, of them 13,547 registers
     - 85,003 routed (S-F12)
     - as the tile
   * - block (eight tiles and the spine)
     - 352,196
     - 537,251 routed, with 88 macros
     - sum of the levels

The routed block holds 1,679,042 standard cells in all, of which 1,141,791 are taps, tie cells and fill. At the
RTL freeze (commit d9fce72) the tile synthesised to 39,152 cells and the spine to 40,208.

**Growth from synthesis to routing.** ``make size-report`` sorts the logic cells of each routed level against its
synthesised netlist. A cell of the netlist is kept, resized or swapped for its scan twin by name, and every other
cell was added by layout and falls in a class by the name that its step gives it. Repair buffers are those of
setup, slew and capacitance repair, and each class is also counted by the unit that its cells drive. On the
layouts of T-F8 and S-F12 (commit 0bd7baa):

.. list-table::
   :header-rows: 1

   * - level
     - hold
     - scan hold
     - clock
     - port
     - trunk repeaters
     - repair
     - removed
     - growth
     - resized
   * - tile
     - 5,206
     - 156
     - 1,107
     - 1,167
     - 0
     - 10,811
     - 1,052
     - 17,520
     - 10,614
   * - spine
     - 20,176
     - 264
     - 913
     - 1,325
     - 124
     - 22,473
     - 402
     - 44,905
     - 7,989

The growth also counts 125 lockup latches in the tile and 32 in the spine. Repair buffers are the largest class
at both levels. In the tile, 4,938 of them drive the pool: the write data and addresses of both pipes fan out to
eight banks across the strip, and the pair selects' read data crosses it back. The next class is hold, 4,361
buffers on the pool's inputs, whose SRAMs need about 50 ps of hold at every corner. In the spine the repair
buffers sit on the two trunks (8,653 on the return stations' inputs and 7,888 on the broadcast stations'), since
the router's repair, not the planned repeater stations, spaces the long wires up the spine. Spine hold comes
next (20,176), and its cause is the clock: the spine's flops are clocked 620 to 654 ps after the ``clk`` port
(S-F12, sign-off's extraction), so every ingest input (6,568 buffers) and every station input fed from a row
below must be delayed against a minimum input delay of 0 (see Clock tree). The ECO on sign-off's extraction adds
hold buffers there too. Since S-F12 it also takes out hold buffers that the routed repair put on paths short of
setup, where hold keeps twice its margin without them (162 in S-F12). S-F11 had 19,857 hold buffers in the
spine. The layouts of T-F7 and S-F8 grew by 19,716 cells in the tile and 40,151 in the spine. The first pass
(T-F6 and S-F7) grew by 15,462 cells in the tile and 46,657 in the spine.

**RTL freeze.** The RTL is frozen at commit d9fce72. The last changes before it were the run rule for hot
partitions (commit 75de4e8, for the hot run's stall after a flush) and the restart of a run after a gap (commit
d9fce72, for a probe of the drain order that counted a run one write long). From here on an RTL change needs a
reason from a report, a review or a failing test, given in its commit message. One such reason stands already:
a probe of the hot run with a third long window, on partition 448 after partitions 449 and 1, stops ingest for
12 of 8,204 cycles, and one with the windows of 448 and 449 stops it for 42 of 8,234 cycles in 449's (see
*Tests*, Runs). The first RTL change after the freeze answers it. Both cases became bench runs (the third
window of ``hot`` and the ``hot_order`` run), which failed on the frozen RTL (run B-H1), and the drain's rules
for hot partitions changed for them (see Drain table, and Rates, Hot with a backlog).
