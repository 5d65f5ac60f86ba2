======================================================
T-F8 and S-F12, the clock ECO on sign-off's extraction
======================================================

Release 1.0 (S-F11 with T-F8) passed the sign-off command at both levels and failed the project's flat timing
and clock checks. Those checks read the flow's own extraction of each level, while both levels are signed off,
and the top is repaired by its ECO, on the sign-off command's extraction. S-F12 reads sign-off's extraction in
the flat checks too, and pads the routed top's clock on it.

Two extractions
===============

We timed the routed S-F11 flat on both extractions, at the slow corner, with the same netlists and constraints.
The taps of the clock feeds (late arrival at the tap inverter's output) and the checks gave:

.. list-table::
   :header-rows: 1

   * - figure
     - flow's extraction
     - sign-off's extraction
   * - taps of base, row 0, row 1, row 2, row 3 (ps)
     - 369.5, 418.3, 385.5, 391.0, 394.3
     - 442.1, 437.5, 402.1, 407.7, 444.8
   * - tile clock pins (ps)
     - 372.8 to 404.7
     - 389.0 to 431.0
   * - ``clk`` insertion, earliest sink, skew (ps)
     - 664.5, 541.3, 123.2
     - 689.1, 572.7, 116.4
   * - flat setup at SS
     - -39.17 ps on 902 endpoints (``rf_data[27]``)
     - -5.96 ps on 44 endpoints (``eg_tdata[449]``)
   * - flat hold at FF
     - -11.67 ps on 170 endpoints (``eg_tdata[408]``)
     - +10.00 ps

The two agree on resistance within 1% and differ on capacitance by layer. On a feed segment of 178 um of M7
(``clk_feed_row3_2``) the flow's SPEF has 23 fF and sign-off's 27 fF; on one of 132 um of M6 and 49 um of M7
(``clk_feed_row1_4``) 23 fF and 16 fF. The router had given the feeds of rows 0, 1 and 2 detours of 68 to
132 um on M5 and M6, and the base feed runs its long segments (221 um) on M7, so sign-off's extraction puts the
base strip and row 3 about 40 ps after rows 1 and 2, where the flow's had put the base strip first. The flat
misses on the flow's extraction came from a clock order that neither level's sign-off sees. From this run on,
``make flat-timing`` and ``make clock-insertion`` read the SPEF that the sign-off command's parasitics item
writes for each level during ``make signoff``.

Clock ECO
=========

The balance after the tree works on placement estimates, and the router matches the feeds only in length. A new
step (``flow/top/clock_eco.tcl``) runs on the routed and repaired top before the timing ECO: sign-off extracts
it, and each tile driver, register root and clock gate is padded towards the latest tile driver, counting a
tile pin with the mean of the tile view's shortest and longest clock tree paths (218.4 ps). The latest sinks
are the tiles' SRAM clock pins, so no tile goes past the latest one, and spine trees already later than the aim
stay. A pad's input net loses its extracted wires once the pad is in, so each pad is judged by its own delay
behind that net, and each step tries four buffer cells and keeps the one that ends nearest the aim.

.. code-block:: text

   clock eco: 39 targets from 633.8 to 710.6 ps
   clock eco: aim 690.5 ps, the latest tile driver
   clock eco: clk_row1_root                       633.8 ->  692.5 ps
   clock eco: clk_tile3_driver                    646.2 ->  691.5 ps
   clock eco: 21 pads, targets from 680.8 to 710.6 ps

Sign-off extracts the padded top again for the timing ECO.

Surplus hold buffers
====================

A first top with the clock ECO (trial, not committed as it stood) met sign-off's setup by 3.9 ps and hold by
6.0 ps, and flat setup missed by 1.11 ps on three egress outputs. ``eg_tdata[20]`` had three ``HB2xp67`` hold
buffers on its path and met hold at FF by 55.6 ps at the top on sign-off's extraction. The routed repair had put
them in on the flow's extraction, on which the base strip's clock came early, and setup repair keeps hold
buffers. The timing ECO now first takes out, on each path short of the setup margin, a hold buffer whose delay
at the fast corner leaves the endpoint twice the hold margin (20 ps), one a path and round, before its setup and
hold repair:

.. code-block:: text

   eco: before, setup -27.2 ps, hold -8.9 ps
   eco: 162 hold buffers taken out, setup -7.1 ps, hold -8.9 ps
   eco: after, setup 5.2 ps, hold 8.3 ps

Results
=======

Flat timing and clock insertion on sign-off's extraction (S-F12 with T-F8, commit 0bd7baa, in the working copy):

.. list-table::
   :header-rows: 1

   * - figure
     - S-F11
     - S-F12
   * - flat setup at SS, functional
     - -5.96 ps
     - +2.23 ps
   * - flat hold at FF, functional and shift
     - +10.00 ps
     - +9.76 ps
   * - ``clk`` insertion at SS
     - 689.1 ps
     - 689.1 ps
   * - earliest sink at SS, skew
     - 572.7 ps, 116.4 ps
     - 601.2 ps, 87.9 ps
   * - spine flops, tile flops, SRAM clock pins at SS
     - 580.1 to 654.3, 572.7 to 668.8, 596.8 to 689.1 ps
     - 619.8 to 654.3, 601.2 to 668.8, 625.3 to 689.1 ps
   * - skew at FF (for information)
     - 96.5 ps
     - 75.1 ps

Only delay was added, so the latest sink, an SRAM clock pin in tile 6 or 7 some 258 ps after its tile's pin,
stays at 689.1 ps, 99.1 ps over the 590 ps limit on this extraction (664.5 ps on the flow's).

make signoff from a clean checkout
==================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit 0bd7baa with an empty build folder and
ended after 3 hours 31 minutes with exit 2, on the clock insertion alone. The
clock ECO and the timing ECO gave the same lines as in the working copy above, and the flat checks the same
figures. ``make handoff`` ran in the same clone beside the top's sign-off run and rebuilt every view
(``runs/handoff_reports.txt``), and CI ran on another clone beside it too.

.. code-block:: text

   SIGNOFF PASS sb_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sicklebill: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   func_slow          2.23         0.00      0      28.20         0.00      0    81s  PASS
   func_fast             -            -      -       9.76         0.00      0    85s  PASS
   clk slow: 126964 sinks, insertion max 689.1 ps, min 601.2 ps, skew 87.9 ps
   PASS scan_shift_top (16 chains of 7915 to 7987 flops)

The top meets setup at sign-off by 0.9 ps (``in_tdata[357]`` into the ingest register) and hold at FF by 6.0 ps
(``in_tkeep[28]``), with IR drops of 1.15% and 1.04%. The size report gives 85,003 logic cells in the top
(84,648 in S-F11) and an SLVT share of 17.29% over the block. Latency and the four-state reset test pass.
The top's DRC of the merged GDS took 2 hours 7 minutes beside CI and the hand-off. Port skew is 16.1 ps at the
top and 18.4 ps in the tile, against 44.4 ps.

What failed or was not checked
==============================

- On the flow's extraction S-F12 misses flat setup by 45.44 ps (838 endpoints) and hold at FF by 18.94 ps
  (283 endpoints), with 668.0 ps of insertion and 114.0 ps of skew. The layout is now closed on sign-off's
  extraction, and the two disagree by this much on the clock. Which of them is nearer the silicon was not
  examined. The hand-off SPEF and the top's Liberty are still the flow's.
- The clock ECO counts a tile by its view's mean tree path, not by the tile's own extraction at sign-off.
- The pads' input nets are timed without wires while the ECO chooses pads, so a pad's share of the tap net's
  delay is estimated. The second extraction and the sign-off run measure the result.
