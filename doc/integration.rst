================================
Sicklebill-PRT integration notes
================================

The accelerator carries two instances of ``sicklebill``, one per host DMA port. Each instance is a hard block
of a spine and eight hardened tiles, and it adjoins its own DMA engine at its bottom edge, where ingest, egress,
refill, ``clk`` and ``rst_n`` sit. The rules at the ports are in *Sicklebill-PRT interface*, and the floorplan
and clock plan in *Sicklebill-PRT specification*. Here we give what the chip needs to place, clock, reset,
power and test the block.

The figures come from S-F15 for the top and T-F8 for the tile, in the clean-checkout ``make signoff`` and
``make handoff`` of commit 99808b2, unless a figure names another run. Each level passes the sign-off command,
the top in a whole run on that database, and flat timing across both levels passes in both modes at both
corners. The clock insertion misses its limit (see Not yet delivered). Slack is at SS with 5% OCV and 30 ps
setup uncertainty, and every figure that passes through the tiles' SRAMs rests on their typical-only views, so
it is an estimate.


Outline and pins
================

The block is 414.72 x 1030.86 um, the outline set at RTL freeze (*Sicklebill-PRT specification*, Floorplan),
and the LEF handed off is the one to place.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 16 22

   * - edge
     - ports
     - pins
     - layers
     - span (um)
   * - bottom
     - ingest, egress, refill, ``clk``, ``rst_n``
     - 1,242
     - M5 and M7, alternating
     - x 87.5 to 327.3, centred on the die
   * - left
     - ``hclk``, ``hresetn``, AHB-Lite, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 122
     - M4 and M6, alternating
     - y 4.1 to 33.8

The pin order is the LEF's. ``clk`` sits at x 214.7 um on M5 and ``rst_n`` beside it, between ingest on the left
and egress on the right.

- We sign off the block placed R0. A mirrored placement has not been checked.
- The abstract blocks M1 to M7 over the whole block. M8 and M9 carry only the block's grid, whose straps are its
  supply pins (see Power), and the abstract leaves them open so that the chip's grid can join them. The chip must
  still route no signal over the block on M8 or M9, because the block's parasitics were extracted with nothing
  above its grid, and the return trunk runs on M7 below it.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - port
     - functional
     - shift
     - source
   * - ``clk``
     - 1.125 GHz (timed at 888 ps)
     - 100 MHz
     - the same clock root as the DMA engine
   * - ``hclk``
     - 500 MHz
     - 100 MHz
     - the fabric clock, asynchronous to ``clk``

The port budgets count from the mean clock arrival at the registers, on the block's side and on the DMA
engine's. The DMA engine must therefore clock its registers on the port paths at the block's mean register
arrival, counted from the shared root: the chip's delay from the root to the block's ``clk`` pin plus the figure
below, within the block's skew. The figures below are from the flat analysis of the
routed top with its eight routed tiles (``make clock-insertion`` and ``make flat-timing``) on sign-off's
extraction of each level. The limits are 590 ps of insertion and 100 ps of skew at SS, and S-F15 meets the skew
and misses the insertion. The hand-off SPEF is this extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``clk``, from its pin
     - S-F15, SS
     - S-F15, FF
   * - mean register arrival, which the DMA engine must match
     - 608.0 ps
     - 479.1 ps
   * - latest sink
     - 667.1 ps
     - 521.9 ps
   * - earliest sink
     - 577.8 ps
     - 447.4 ps
   * - skew, latest minus earliest
     - 89.3 ps
     - 74.5 ps
   * - tile clock pins
     - 391.9 to 402.4 ps
     - 329.9 to 345.2 ps

``hclk`` is not balanced to ``clk`` in functional mode. Its registers see a mean arrival of 186.4 ps at SS and
111.3 ps at FF, with 9.2 ps and 13.0 ps of skew (S-F15). The block's Liberty carries the insertion of both clocks as its clock tree
paths, so chip timing that reads it sees the same latency.


Port budgets
============

Every budget is a time at the block's pin, counted from the mean register arrival of the port's clock, with
30 ps of setup and 8 ps of hold uncertainty. The block's constraints drive every input from a
``BUFx2_ASAP7_75t_R`` and load every output with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 38 8 28 26

   * - ports
     - dir
     - budget at the pin
     - left to the other side
   * - ``in_tvalid``, ``in_tdata``, ``in_tkeep``, ``in_tlast``, ``eg_tready``, ``rf_valid``, ``rf_data``
     - in
     - arrive by 400 ps, hold 0 ps
     - the DMA engine's register to the pin, 400 ps
   * - ``in_tready``, ``eg_tvalid``, ``eg_tdata``, ``eg_tkeep``, ``eg_tlast``, ``eg_tuser``, ``rf_ready``
     - out
     - driven by 458 ps (888 - 30 - 400)
     - 400 ps to the DMA engine's register, its setup included
   * - AHB-Lite inputs, ``hresetn``
     - in
     - arrive by 1,100 ps of the 2,000 ps ``hclk`` period; ``hresetn``'s wire into the core's synchroniser is
       held to 444 ps beyond that
     - 1,100 ps
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - driven by 870 ps (2000 - 30 - 1100)
     - 1,100 ps
   * - ``scan_in``
     - in
     - in functional mode no setup requirement, since the chains are idle and the tiles never read it with
       ``scan_en`` low, and hold 0 ps; in shift, arrive by 2,000 ps
     - as the budget
   * - ``scan_out``
     - out
     - 400 ps in functional mode and 2,000 ps in shift
     - as the budget
   * - ``rst_n``
     - in
     - asynchronous, with its wire to the synchroniser bounded to 888 ps and no hold requirement; in shift, a
       synchronous input that arrives by 2,000 ps
     - 

The streams' budgets were planned against the spine's legs of *Sicklebill-PRT bus plan*, Hop budgets (ingest
skid to hash, return station 0 to egress). S-F15 meets them at the top's sign-off, counted from the top's own
reference register, and in the flat analysis, counted from the mean of the whole block, which is the figure that
the DMA engine sees. On sign-off's extraction of both levels, which the hand-off SPEF carries, the flat analysis
meets setup at SS by 4.17 ps and hold at FF by 10.01 ps in the functional mode, and in shift by 112.20 ps
and 10.01 ps. The top's own sign-off meets them by 4.4 ps of setup at SS and 6.2 ps of hold at FF
(``in_tdata[2]`` into ``u_ingest.head_tuple[2]``).


Resets
======

Each clock domain has one reset, active low.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - rules
   * - ``rst_n``
     - Asserted and released asynchronously, and synchronised in the block by two stages. It must stay low for at
       least four ``clk`` cycles. The core is in reset by the second ``clk`` edge after ``rst_n`` falls (the
       third if it falls in the first stage's setup and hold window), so the DMA engine must treat every ingest
       and refill transfer from the fall of ``rst_n`` as lost. After release ``rf_ready`` rises at the fourth or
       fifth ``clk`` edge, and ``in_tready`` stays low for at least 34 cycles while the tiles clear their
       tables. The DMA engine must refill the free lists after every core reset.
   * - ``hresetn``
     - Asserted asynchronously and released on an ``hclk`` edge, as AMBA systems provide it. The block uses it
       without a synchroniser as the fabric domain's synchronous reset, so its release must already be
       synchronous to ``hclk``. It must stay low for at least two ``hclk`` cycles, or a snapshot request can stay
       pending until the next fabric reset. The AHB slave takes no transfer while it is low, and takes one in
       the first ``hclk`` cycle after release.

At power-up both resets are held low until both clocks run. At power-up ``eg_tvalid`` is undefined until the
second ``clk`` edge with ``rst_n`` low, so the DMA engine takes no egress beat before then. The resets may then
be released in either order, and either may later be applied alone. What each does at the ports is in *Sicklebill-PRT interface*, Resets. In shift
mode both are held high, and ``test_mode`` bypasses the ``rst_n`` synchroniser.


Power
=====

The block has one supply net and one ground net (``VDD``, ``VSS``), at 0.7 V nominal (SS 0.63 V, FF 0.77 V).
Its supply pins are the straps of its grid:

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - layer
     - direction
     - straps
     - size
   * - M9
     - vertical
     - 38 ``VDD``, 38 ``VSS``
     - 1.6 um wide, 10.8 um pitch for each net, across the whole height
   * - M8
     - horizontal
     - 95 ``VDD``, 96 ``VSS``
     - 1.6 um wide, 10.8 um pitch for each net, across the whole width

The chip's grid must meet the M9 straps where the LEF gives them. Static IR drop is limited to 3% per rail from
the block's pins, split as 1.5% in the tiles and 1.5% at the top, and the chip's drop down to the pins comes on
top of that. The measured drops are 1.16% on ``VDD`` and 0.92% on ``VSS`` in the tile (T-F8), and 1.15% and 1.04%
at the top with the tiles' grids merged and each tile's own power (S-F15).

The analysis takes 3 mW for each ``fakeram_256x128`` and 1 mW for each other macro. A tile holds eight
``fakeram_256x128``, one ``fakeram7_256x32`` and two ``fakeregfile_32x46``, 27 mW, so the block's 88 macros
take 216 mW. The cell power has not yet been taken from the workload's activity.


Scan and test mode
==================

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - port
     - width
     - use
   * - ``scan_en``
     - 1
     - 0 in functional mode, 1 in shift mode
   * - ``test_mode``
     - 1
     - 0 in functional mode, 1 in shift mode, where it opens every clock gate and bypasses the ``rst_n``
       synchroniser
   * - ``scan_in``
     - 16
     - chain inputs
   * - ``scan_out``
     - 16
     - chain outputs

Top chain ``j`` runs from ``scan_in[j]`` through chain ``j mod 8`` of tiles 0, 1, 3 and 2 (``j < 8``) or 4, 5, 7
and 6 (``j >= 8``), then through its share of the spine flops to ``scan_out[j]``. Every flop is in a chain except
the two stages of the ``rst_n`` synchroniser.

- The chains hold 7,915 to 7,987 flops, four tile chains of 1,776 flops each and the rest in the spine
  (S-F15 with T-F8), so a load takes about 80 us at 100 MHz.
- Chains 0, 4, 5, 6, 7 and 9 to 15 return the complement of what was shifted in, because the ASAP7 scan flop
  has only an inverted output.
- A chain that passes between ``clk`` and ``hclk`` registers does so through a lockup latch (32 in the spine, 125
  in each tile). In shift both clocks run at 100 MHz from the tester's clock, and the rising edge of ``hclk``
  at its pin must lie within 2.5 ns of that of ``clk``, early or late. A lockup latch passes its bit while its
  clock is low, so at half a period between the two clocks the bit taken, and the chain's length, would depend
  on skew. The shift constraints time every hop between the two domains against that window, and the shift
  test of the routed top passes at both of its edges, with ``hclk`` 2.5 ns behind and 2.5 ns ahead of ``clk``
  (``make top-scan-shift``, S-F15).

Only the functional and shift modes are timed, so capture timing for ATPG is not part of this delivery. In shift
mode a released ``rst_n`` raises the synchroniser's output directly, so its stages' clear has no removal check
there. Flat shift timing of S-F15 on sign-off's extraction meets setup by 112.20 ps at SS and hold by 10.01 ps
at FF. In the top's sign-off the hops between the domains meet setup against the window by 1.26 ns at SS
and 1.66 ns at FF.


Spine trunks
============

Two elastic trunks run up the spine, with one station per tile row, and fill its M5 and M7 tracks. This is the
wiring under the block's area that the chip must leave alone (*Sicklebill-PRT bus plan*).

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 12 48

   * - trunk
     - way
     - bits
     - layer
     - repeaters
   * - broadcast
     - up
     - 554
     - M5
     - ``BUFx4_ASAP7_75t_R`` every third of a hop (about 82.6 um), one on the base leg of about 139 um
   * - return
     - down
     - 571
     - M7
     - as the broadcast
   * - taps to the tiles
     - across
     - up to 1,171 a tile
     - M4
     - one driver a bit where repair needs it

The stations stand in a 90 um band at each row's mid-height, y 158.9, 406.6, 654.3 and 902.0 um, 247.68 um apart,
with the ingest skid, the hash pipeline and the egress register in the 40 um base strip below station 0
(*Sicklebill-PRT bus plan*, As laid out).


Hand-off views
==============

``make handoff`` builds the views into ``build/handoff``, runs whatever layout stage is out of date, and fails
on a view that does not match the block's or the tile's ports. ``make handoff-excerpts`` writes a short
summary of its reports into the run records.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - view
     - content
   * - GDS
     - the tile, and the block with the tile's own layout merged in its eight places. The kit has no layout for
       the SRAM macros, so they stay empty cells. The merge reads the library cells of the kit's GDS and of the
       tile's, so 259 of them hold each shape twice over the same geometry.
   * - LEF
     - the block, 1,366 pins (1,364 signal and two supply) and the obstructions above; the tile, 172.8 x
       237.6 um with 1,171 signal pins on M4, its supply pins on M6, and M1 to M6 blocked
   * - Liberty
     - a timing model per corner (SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C) of each level, each written in
       a session of its own from the routed database and that corner's parasitics. The block's is written from
       the SPEF handed off. The tile's is the one that the top was built and signed off with, and rests on the
       flow's own extraction of the tile. The block's has 686 inputs and
       678 outputs, setup and hold checks on 649 inputs, clock to output on 676 outputs, and the clock tree paths
       of ``clk`` and ``hclk``. The 35 AHB-Lite inputs that the slave leaves unread have no arc, nor do the
       constant ``ahb_hreadyout`` and ``ahb_hresp``. The tile's models, and the block's through them, rest on the
       SRAMs' typical-only views with a 10% derate, so their figures are estimates.
   * - netlist
     - the routed gate netlists of the tile and the block with the scan chains stitched, and each level's chain
       record
   * - SPEF
     - the parasitics of each level at each corner, as the sign-off command extracts the final database, on
       which each level is signed off. The kit's extraction rules hold one corner, so the three files are one
       extraction.
   * - DEF
     - the routed block
   * - SDC
     - the functional and shift modes of both levels. They take the mean register arrival from the sign-off
       command's SDC helper (``at_mean_arrival``), which the chip's analysis must provide or replace with fixed
       latencies.
   * - reports
     - the worst paths of each level, mode and corner, and the flat timing and clock insertion across the levels

The models are written with ``scan_en`` and ``test_mode`` free, so they hold the arcs of both modes. The chip must
set both by case analysis, or it also sees the test-mode bypass from ``rst_n`` and ``test_mode`` to ``in_tready``
and ``rf_ready``. The models leave out the exceptions with ``-through`` or ``-to``, so the crossings between
``clk`` and ``hclk`` must be constrained at the chip as the block's SDC does.


Not yet delivered
=================

- The block is not signed off. Each level passes the sign-off command (T-F8, S-F15) and flat timing passes,
  but two of the project's checks fail. The clock misses the insertion limit, as given under Clocks, because
  the latest sinks, the first pipe's tail-table SRAMs in each tile, are clocked some 265 ps after the tile's
  clock pin. The tile's global route after the clock tree ends 175 tracks over its derated capacity against
  0, at the lower edge of the pipe strip in front of bank 0. The detailed router leaves no violation there.
- The flow's own extraction and the sign-off command's differ by layer (the flow's gives M7 less capacitance
  and M6 more). The hand-off carries sign-off's, on which both levels are signed off and the top was repaired,
  and on it the hand-off's timing of the top meets setup at SS by 4.45 ps and hold at FF by 7.00 ps. On the
  flow's extraction the top of S-F12 missed setup at SS by 32.9 ps on 713 endpoints (``rf_data[6]`` into the
  refill register), and S-F15 was not timed on it. Which extraction is nearer the silicon was not examined,
  and the tile's Liberty rests on the flow's.
