============================
Sicklebill-PRT design review
============================

The plan was reviewed twice before design work, each time from the requirements and the plan alone, by
working concrete cases through it. The first review gave the eleven findings numbered 1 to 11. The second
review, of the plan after those fixes, gave the six cases numbered 2.1 to 2.6. The first bench run and the
first global route of the tile then found four faults that neither review had shown, numbered 3.1 to 3.4.
A third review, of the drain, free list, return stations and tile floorplan as built after those fixes, gave
the cases numbered 4.1 to 4.5. The first full pass to GDS and sign-off, with its probes of the bench, then found
the cases numbered 5.1 to 5.6. A review of what that pass landed gave the six cases numbered 6.1 to 6.6, of which
6.1 is the first RTL change after the freeze. Three faults in the laid-out block's clock crossings and scan
shift gave the cases 7.1 to 7.3, and a review of their repair the cases 7.4 to 7.6. Every fix is in
*Sicklebill-PRT specification*, *Sicklebill-PRT interface* or *Sicklebill-PRT integration notes*.

The last column names the run that covers the fix:

- a run of the top-level testbench, by its name (workload, spread, hot, tile, backpressure, refill, flush,
  core_reset, fabric_reset, registers)
- the latency test (``make latency``) and the four-state reset test (``make reset-x``)
- the tile's global route trial (``make tile-groute``) and the floorplan check of the placed tile
  (``make tile-check``)

At commit 75de4e8 every bench run passes at both levels, including the hot run's long mixed window after a
flush (row 4.2), and the latency and four-state tests pass. The tile's global route still
overflows its derated capacity where the logic column crosses the strip, and the detailed router clears it
(see *Sicklebill-PRT specification*, Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - With seven free lists full and tile 7 one slot short, refill steering read levels several cycles old and
       kept sending words to tile 7, which could not refuse them. Host pages were dropped, or one page went to
       two chains.
     - high
     - Per-tile free-slot counters in the spine, decremented on each word sent and incremented on ``fl_pop``.
       ``rf_ready`` comes from a flop, high while a counter is above zero.
     - refill, workload (every host page used once)
   * - 2
     - After a core reset the tail tables kept their old entries (unknown at power-up). The first tuples reused
       a host page sent before the reset, carried old tuples and a wrong sequence number, and control outputs
       went unknown.
     - high
     - Each tile zeroes both tables after every reset (32 cycles) with its credits at zero, then raises
       ``tile_ready``. Ingest waits for every tile.
     - core_reset, ``make reset-x``
   * - 3
     - With a two-stage synchroniser, ``in_tready`` and ``rf_ready`` stayed high for two to three edges after
       ``rst_n`` fell and took 12 tuples and 3 refill words that the reset wiped. A synchronised fabric reset
       lost the first AHB write after release.
     - high
     - ``hresetn`` is used directly (released synchronously by the system), so the first transfer after
       release is taken. The ingest and refill side is settled by 2.5.
     - core_reset, fabric_reset
   * - 4
     - With ``rf_ready`` gated by enable, a stop whose flush needed more links than the free lists held
       waited for refill words that could never come.
     - high
     - Enable gates only ``in_tready``. The stop sequence is clear enable, flush, wait for empty.
     - flush (stop sequence)
   * - 5
     - Partition 449 on lane 0 of every beat, random keys on the other lanes. The page it needed back waited
       behind other tiles' pages, so its pipe stalled and ingest stopped (a cycle model gave 0.905 tuples a
       cycle for the partition and 3.62 for the block).
     - high
     - Urgent pages (partition already on its other half) go first at the drain and at every return station,
       as extended by 3.4.
     - hot
   * - 6
     - An 8-entry drain queue overflowed under random keys at four tuples a cycle, where the egress has no
       spare beat (a model gave 3.98 tuples a cycle before credit and station effects).
     - medium
     - First a 16-entry queue, now the 64-slot drain table of 2.1.
     - workload (goal of at least 3.96 tuples a cycle)
   * - 7
     - The fourth tuple of one beat into one pipe of a row-3 tile reached the pool at cycle 12, over the bound
       of 11.
     - medium
     - The intake loads straight from the ``bc_`` ports, so the first tuple writes at 8 and the fourth at 11.
     - ``make latency``
   * - 8
     - With a five-cycle credit loop, an intake depth of 4 gave 0.5 tuples a cycle for beats of four tuples
       into one section.
     - medium
     - Three-cycle credit loop and a derived depth (6 needed, 8 set).
     - tile (tile burst)
   * - 9
     - Six of the eight pool banks per tile could not route out. All 267 pins of a bank are on one M4 edge,
       the rows of four faced their neighbours' backs, and the 31 um strips held about 930 usable tracks
       against 1,596 nets.
     - high
     - Banks mirrored so that their pin edges face channels that hold their write buffers and read muxes,
       pipes in the strip between the bank rows, and the tile grows if global routing still overflows. It
       still overflowed, and 3.1 gives the floorplan as built.
     - ``make tile-groute``, ``make tile-check``
   * - 10
     - Tile pins on M6 lay above the tile's M5 routing limit.
     - medium
     - Every tile signal pin is on M4, and the spine steps its taps down to M4.
     - ``make tile-check`` (pins and routing layers)
   * - 11
     - Unit estimates fell below their own flop counts, and the total left out repeaters, hold buffers and
       clock buffers, although the requirements count cells as placed (about 230,000 to 270,000).
     - medium
     - Re-estimated per unit. Measured counts at first synthesis and at placement are reported.
     - tile and top synthesis, ``make tile-place`` (cell counts)
   * - 2.1
     - Keys that visit all 512 partitions in turn fill every partition in the same round, 64 pages per tile in
       128 cycles against a 16-entry queue drained at one page per 32 cycles. Ingest fell to 2.4 tuples a
       cycle.
     - high
     - One drain slot per partition (64 per tile), which cannot overflow, picked as 3.2 gives.
     - spread, workload
   * - 2.2
     - Two pipes with equal fill counts (every partition of a round under that order) wrote the same bank in
       every cycle, a drain read took the bank from both, and nothing said what a write does when its bank's
       buffer is full.
     - high
     - Banks rotated by index and pipe. A full write buffer stalls the pipe in U.
     - tile (every partition of one tile in turn at equal fill), spread
   * - 2.3
     - A flush marker on a beat with no tuple for a section (a register flush, or ``in_tlast`` on a beat whose
       lanes go elsewhere) had no intake entry and no credit. It could neither wait behind the section's
       earlier tuples nor be kept from overrunning a full section.
     - high
     - The marker rides on the last entry that its beat writes into a section, or takes a marker-only entry.
       Every entry costs a credit, and the station counts the marker in its need.
     - flush
   * - 2.4
     - The block never writes the page that a partition's last link names, so a host walking a chain after a
       flush or a core reset could not tell where the chain ends.
     - high
     - The DMA engine never sends page 0 and writes an empty-page mark (count 0) into every host page before
       sending its number. The host stops at count 0.
     - flush (with the stop sequence), core_reset (chains walked to their mark)
   * - 2.5
     - Gating ``in_tready`` and ``rf_ready`` with the raw ``rst_n`` ran an asynchronous input to two outputs.
       An ``rst_n`` edge near a ``clk`` edge could reach the DMA engine and the block's registers at different
       times, so one side could count a transfer that the other did not, and the path needed a bound with no
       sound figure.
     - medium
     - The ports are gated by ``core_reset``, the synchroniser's output. Transfers in the two or three edges
       before it takes hold are discarded, as the interface states.
     - core_reset, port timing in sign-off
   * - 2.6
     - A counter read that waited for the ``clk`` domain held the AHB bus, and hung it while the core was in
       reset.
     - high
     - Snapshot registers on ``hclk``, so reads never wait. A core reset aborts a snapshot, and counter reads
       then return 0.
     - registers, core_reset
   * - 3.1
     - The first global route of the tile (T-G1, 183.2 x 198.7 um) overflowed by 63,085. 1,623 nets had to
       cross the mouth of the strip between the bank rows against 469 tracks, because the drain's lane
       rotation in the logic column took the 128-bit outputs of all eight banks (1,024 wires) and a tail table
       stood at the mouth.
     - high
     - Banks ``k`` and ``k+4`` share a column and a pin channel, and a 2:1 pair select there passes the bank
       that a beat reads, which halves the read wires to 512. The bottom row is flipped so that both rows'
       outputs face the strip, the tile is 169.344 x 218.16 um with a 43.44 um strip, the tail tables stand in
       the logic column, and fences hold the write buffers near the strip until global placement.
     - ``make tile-groute`` (overflow 11, not yet 0), ``make tile-check``
   * - 3.2
     - workload in the first bench run gave 3.858 tuples a cycle against the goal of 3.96. The drain served a
       tile's waiting pages in slot order, so a partition filled its other half before its page had drained
       and stalled its pipe, once for 125 cycles while the egress worked through a backlog of tile 5's pages.
     - high
     - Each slot keeps a two-bit pressure level from the fill of its partition's other half. The drain takes
       level 3, then levels 2 and 1, then urgent slots, then the rest, each class in round robin, which
       approximates earliest deadline first.
     - workload (4.0000), spread
   * - 3.3
     - tile in the first bench run: with every partition of one tile in turn at equal fill, the 64 partitions
       fill together and pop 64 links in 32 cycles, but the free list supplied one word a cycle. Tile turn
       gave 1.732 tuples a cycle against 1.96, and tile burst 1.761 against 1.80.
     - medium
     - A stock of 16 words in flops ahead of the two prefetched words passes up to two words a cycle, and a
       refill word goes straight into it when it has room.
     - tile (turn 2.017, burst 1.865)
   * - 3.4
     - hot in the first bench run, after a flush: the hot partition's urgent page queued behind non-urgent
       flush pages at the return stations, which saw only the flag of each input's head page. Ingest stalled
       for 207 cycles in a window in which it must stay open.
     - high
     - ``rt_user[0]`` is high while the tile holds any urgent page, and each station tells the one below, from
       a flop, that an urgent page waits in it or above. A station takes such an input first, with the pages
       queued ahead of the urgent one.
     - hot (one partition alone: 1.0000 tuples a cycle; the mixed windows in row 4.2)
   * - 4.1
     - A drain beat that found both output skid entries full waited in the banks' output registers. A bank's
       output follows every access and is unknown after an idle edge, so a write to that bank in the wait
       changed the beat.
     - high
     - Every beat is taken into a skid entry at the edge after its read. The skid has three entries behind
       the output register, and the drain issues a beat only when an entry is sure to be free. The free
       list takes each SRAM word into its stock the cycle after the read for the same reason.
     - every bench run (page data against the model), ``make latency`` (drain to egress 8 cycles)
   * - 4.2
     - Partition 449 on lane 0 of every beat beside random keys on the other lanes, after a flush that left a
       backlog of full pages. Nearly every partition turned hot under the backlog, every tile raised its
       flag, and urgent-first no longer picked out the hot tile. The weighted round robin then kept each
       tile's share at an eighth, so a tile with more of the backlog kept it, and its pages waited long
       enough for their partitions to refill the other half.
     - high
     - A partition is hot only if it refills its other half while its page is young, the flag covers only
       urgent pages of hot partitions, and urgent pages travel with their own bit and pass the round robin.
       Each tile shows the age of its oldest waiting page, and the stations serve the oldest after the urgent
       ones, so the backlog's wait is shared across tiles. The stall cycles fell from 1,361 and 1,509
       (commit 63aa1bb) to 5 and 0 (commit cfb0e39). The 5 were the hot partition's first page after the
       flush, which turned urgent only once four tuples had reached its other half. A long run of one
       partition through a page close now makes it hot at once, and the tile raises its flag from the
       page's eleventh tuple (commit 75de4e8): 0 and 0.
     - hot (windows 4 and 5: 0 stall cycles)
   * - 4.3
     - A quiet page could wait without bound, because the classes above it (pressure levels, urgent pages)
       never emptied under traffic.
     - low
     - A five-bit age per slot in 64-cycle ticks. The drain serves pages at risk, then pressure level 2,
       then the oldest, and the tile shows its oldest age to the stations, which serve the oldest input
       after the urgent ones.
     - hot, workload (page wait figure)
   * - 4.4
     - Stations 0 to 2 park their grant on the upstream input and station 3 on its left tile, so a lone page
       of tile 7 waits a cycle at station 3 and meets the drain-to-egress bound of 8 cycles exactly.
     - low
     - Stated in the specification's latency table; no margin is claimed.
     - ``make latency`` (tile 7: 8, tile 6: 7)
   * - 4.5
     - The tile outline was set for 52% utilisation of its core, but the RTL has grown since, and the placed
       tile fills 56.5%.
     - low
     - The outline is set again at RTL freeze, from the cells as placed.
     - ``make tile-check`` (utilisation bound 47 to 57%)
   * - 5.1
     - The trunk brought each tile clock pin to the spine registers' arrival, but a routed tile clocks its
       registers some 250 ps after its pin, so paths from the tile outputs into the spine missed setup by
       290.9 ps (S-F2).
     - high
     - A tile pin counts with the mean of its view's clock tree paths, and the tile drivers lose their padding.
     - ``make flat-timing`` (functional setup -396 ps in S-F2, -49 ps in S-F7)
   * - 5.2
     - The plan gives the top 300 ps from the port to a tile pin, but the climb of about 830 um to row 3 takes
       about 330 ps at the slow corner on the widest M7 wire that buffer chains were timed on, and the trees
       under the spine's clock gates about 380 ps.
     - high
     - Open. LVT inverter feeds at four times the width, matched in length, took the insertion from 1.435 ns
       to 719 ps, against 590 ps.
     - ``make clock-insertion`` (S-F2 to S-F7)
   * - 5.3
     - Partition 449 on lane 0 of every beat right after a flush: its first page turned urgent only once
       four tuples had reached its other half, too late to pass the backlog, and ingest stopped for 5 cycles.
     - high
     - A long run of one partition through a page close makes it hot at once, and the tile raises its flag
       from the page's eleventh tuple.
     - hot (windows 4 and 5: 0 stall cycles)
   * - 5.4
     - A run whose pipe's last write before a gap was of its own partition counted one write long, so a page
       closed by the eighth write of such a run made its partition hot.
     - low
     - A run starts afresh after a cycle in which its pipe wrote nothing.
     - backpressure (fourth drain-order round)
   * - 5.5
     - A third long hot window, on partition 448 after those of 449 and 1, stops ingest for 12 of 8,204 cycles,
       and with the windows of 448 and 449 the second stops for 42; the backlog that the earlier windows leave
       decides it.
     - high
     - Fixed after the freeze, see 6.1. Both cases are now bench runs.
     - hot (window 6), hot_order
   * - 5.6
     - The reset synchroniser's test-mode bypass lets the raw ``rst_n`` reach clock gate enables and core
       reset registers in the netlist, which the crossing check fails, and its removal at the synchroniser
       misses by 135 ps in shift mode (S-F4).
     - medium
     - Synthesis had built the bypass multiplexer with a consensus term through which ``rst_n`` reached the
       core beside the stages in functional mode. The bypass is now an OR of the second stage with ``rst_n``
       gated by ``test_mode``. In shift mode a released ``rst_n`` holds the output high whatever the stages
       hold, so the shift constraints set no removal check at the stages' clear pins, with that reason.
     - top sign-off, crossings and slack (S-F8)
   * - 6.1
     - The hot run's third long window (partition 448 after 449 and 1) and the hot_order run (448, then 449)
       stopped ingest on the frozen RTL for 12 of 8,204 and 4 of 8,196 cycles (run B-H1). Under the backlog of
       the earlier windows a hot page waited up to 18 cycles at station 3, and the next hot page was freed 21
       and 23 cycles after its close, against 16. The hot partitions of earlier windows stayed hot, so their tiles
       raised the flag while one of their pages waited and took urgent turns at the stations. The hot tile
       started pages of its own up to the hot page's tenth tuple, or in the cycle after a stalled close, and
       their beats held the output skid. The reader waited for skid space on such a page while the hot page
       was ready. The first page of a window closed before its run was long.
     - high
     - The flag covers hot partitions that run (the pipe's last two writes are theirs), the close of a hot
       page and a run from its fourth write, and no longer a waiting page of a hot partition. No page of a
       lower class starts from the eighth tuple of a hot page, nor in the cycle of a hot close. A page at risk
       takes the reader from a loaded page of a lower class that has not issued a beat.
     - hot (windows 4 to 6), hot_order: 0 stall cycles at both levels
   * - 6.2
     - The top RTL tied the tiles' 64 ``scan_in`` pins low and layout stitched them into the 16 chains, so the
       tile pins differed between RTL and netlist and the top's equiv and rtl checks failed on them (S-F4).
     - medium
     - The RTL wires each top chain through its four tiles (``scan_in[j]`` to chain ``j mod 8`` of tiles 0, 1,
       3 and 2, or 4, 5, 7 and 6) and drives ``scan_out[j]`` from the last. Layout inserts only the spine's
       flops, between the last tile and the port, so ``[[inserted]]`` names ports alone.
     - top sign-off, equiv and rtl; ``make top-scan-shift`` with its fault
   * - 6.3
     - Clock insertion 719 ps and skew 130 ps against 590 and 100 (S-F7). The balance padded every target to a
       moving aim (73 ps of pads before tile 7's pin), the base feed turned inside a short segment and came
       55 ps early, nine in ten tile flops hung behind RVT ``ICGx1`` gates, and the top's trunk had no SLVT.
     - high
     - The balance pads to a fixed aim, the base feed runs full steps, and the trunk, trees and clock gates of
       both levels take SLVT cells. Budgets of 350 ps (top) and 230 ps (tile) replace the plan's 300 and 250.
       A clock ECO pads the routed top on sign-off's extraction up to the latest tile driver (S-F12).
     - ``make clock-insertion`` (S-F8: 657.0 and 109.7 ps; S-F11 in release 1.0: 664.5 and 123.2 ps; S-F12
       after the clock ECO, on sign-off's extraction: 689.1 ps, still missed, and 87.9 ps, met)
   * - 6.4
     - Global route ended over the derated capacity at both levels (the tile up to 150 tracks, the top one
       track), and the route targets accepted it.
     - medium
     - The outline set at RTL freeze (tile 172.8 x 237.6 um, strip 61.8 um) and the tail tables and free list
       moved clear of the strip's mouth. The top's global route ends at 0. The tile's still ends over it in
       front of bank 0 (73 to 175 tracks) after seventeen trials, and is an open miss. Neither route target
       takes an allowance: the tile's build goes on from its route, and ``make signoff`` fails its overflow
       check.
     - ``make tile-grt-overflow``, ``make top-route`` (T-O1 to T-O17, T-F7, S-F8; T-F8 175 tracks and S-F11 0)
   * - 6.5
     - The size report gave the cells at each stage but not why they grow from synthesis to routing.
     - low
     - ``make size-report`` sorts the added cells by class and by the unit that they drive, and checks that
       the classes add up to the routed count. Repair buffers are the largest class at both levels.
     - ``make size-report`` and its bad case
   * - 6.6
     - CI took 39 minutes against its aim of 20, mostly because it routed the tile for the top's views and the
       routed tile's equivalence.
     - low
     - CI runs the flow through the tile's placement, early sign-off with the top synthesised on the placed
       tile's views, and the benches beside the flow. The routed tile's equivalence runs in ``make signoff``.
     - ``.ci/run`` on a clean checkout of commit 5464971: 849 s; of commit c9fbcc6: 555 s
   * - 7.1
     - A snapshot written in the first cycle after a fabric reset was dropped: the acknowledge of a request made
       just before the reset landed in its data phase, so STATUS read 0x1 at once and the counters read 0.
     - high
     - The core's view of the fabric reset crosses back into ``hclk`` through one stage more than the
       acknowledge. After each fabric reset no request is sent until the core has been seen in the reset and
       out of it, an acknowledge that lands meanwhile is dropped, and a request written meanwhile stays busy.
     - fabric_snapshot (fails in 3 of 48 resets on the RTL of 6bad507)
   * - 7.2
     - A fabric reset could make a flush marker or a capture: the toggles crossed through two stages like
       ``hresetn``, so a toggle cleared by the reset could reach the core first (3 of 40 resets with 150 ps of
       reset wire against 30 ps).
     - medium
     - The toggles and enable cross through three stages and ``hresetn`` through two, with its wire held to
       half a core period beyond the bus budget. ``in_tready`` takes enable straight from its synchroniser, so
       ingest still closes within four edges of the write.
     - ``make request-race`` and ``make request-race-fault`` (28 of 240 resets with two stages)
   * - 7.3
     - The scan chains' lockup hops between ``clk`` and ``hclk`` were untimed in shift, and with ``hclk`` half
       a period behind ``clk`` the bit taken, and a chain's length, would depend on skew.
     - medium
     - In shift ``hclk``'s edge lies within 2.5 ns of ``clk``'s. The shift constraints time every hop against
       that window and keep their exceptions to the functional crossings.
     - sign-off's shift slack (worst hop +1.26 ns at SS, S-F15); ``make top-scan-shift`` at both edges of
       the window
   * - 7.4
     - With ``hresetn`` asserted well ahead of an ``hclk`` edge and a reset wire near its bound, the reset was
       taken to lag the cleared toggle by more than a core period.
     - none
     - No fault: the bound holds the wire itself to about 444 ps whatever the assertion time, and a toggle
       clears only at the ``hclk`` edge after ``hresetn`` has fallen, so the lag stays under half a period.
     - by reasoning
   * - 7.5
     - A toggle's own delay, up to a core period, can put its first capture on the second ``clk`` edge after the
       write, and a beat at the sixth edge then went ahead of the register marker that the interface placed
       after the fifth.
     - low
     - *Sicklebill-PRT interface*, Batches and flush, gives the sixth edge.
     - by reasoning; no test
   * - 7.6
     - A fabric reset of one ``hclk`` cycle, below the stated two, left the core's view of it between two
       ``hclk`` edges at some phases (16 of 111), so a snapshot request stayed pending until the next fabric
       reset.
     - low
     - The documents give the two-cycle minimum with this consequence. The RTL is unchanged.
     - no test
