======================================================
S-F3 to S-F6, the top's clock trunk on the routed tile
======================================================

S-F2 routed the top on the routed tile's views, whose outputs carry the tile's own clock latency, and its
sign-off timing missed setup by 290.9 ps from the tile outputs into the spine. The trunk had padded each tile
clock pin to the spine registers' arrival, so the tile's registers were clocked some 250 ps after the spine's.
S-F3 to S-F6 rework the trunk, on the tile of commit 75de4e8 (T-F3) for S-F3 and S-F4 and on later tiles for S-F5 and S-F6. The figures are from the
project's flat timing and clock insertion checks (``make flat-timing clock-insertion``), which read the routed
top with its eight routed tiles and their parasitics.

Diagnosis
=========

A probe of S-F2 showed where the 1.435 ns of insertion went at the slow corner:

- the feed from the port to each row's tap, eight RVT buffer stages over about 830 um: about 500 ps
- eight to twelve pad buffers ahead of every tap and tile driver: 330 to 480 ps
- the trees under the spine's clock gates: about 380 ps below their root

The pads followed from balancing the tile pins to the spine registers. Counting a tile pin with the tile's own
latency, the mean of its view's shortest and longest clock tree paths (183 to 274 ps), lets the tile drivers
go without most of their padding.

Buffer chains in a placed copy of the top, timed on M7 wire, showed that a feed's delay is mostly its wire
charged through its drivers: eight BUFx16f stages took 545 ps, four 519 ps, and six INVx13 stages 478 ps. At
twice and four times the wire width six INVx13 stages took 370 and 334 ps.

Changes
=======

- S-F3: feeds of six RVT INVx13 stages, the first beside the root; trunk, feeds and taps at four times the width
  and twice the spacing on M5 to M7; clock nets between buffers on M5 to M7; tile pins counted with the tile's
  latency; hclk's registers on a plain and a gated root of their own.
- S-F4: the trunk, feeds and trees in LVT; the taps padded to one arrival on an M7 estimate of the feeds.
- S-F5: the taps' padding goes. A lower part's feed turns back inside one segment, which is then shorter, and
  the estimate of the feeds was about 1.6 times the extracted delay, so the rows spread. Each target is now
  balanced from its own tap's output, and the router makes every feed segment as long as the longest. S-F5
  stands on the tile T-F4 (commit d9fce72), which missed setup by 50.32 ps inside.
- S-F6: the same trunk, with both levels repaired on their routed databases (tile T-F5, commit c7a858c).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - S-F2
     - S-F3
     - S-F4
     - S-F5
     - S-F6
   * - clk insertion at SS, latest (ps)
     - 1,435.0
     - 956.4
     - 818.7
     - 761.4
     - 767.6
   * - clk insertion at SS, earliest (ps)
     - 1,107.4
     - 794.2
     - 700.4
     - 631.3
     - 633.6
   * - clk skew at SS (ps)
     - 327.6
     - 162.2
     - 118.3
     - 130.1
     - 134.0
   * - tile clock pins at SS (ps)
     - 1,108 to 1,163
     - 581 to 687
     - 494 to 550
     - 436 to 462
     - 433 to 469
   * - tile's own tree, slow view (ps)
     - 183 to 274
     - 200 to 272
     - 200 to 272
     - 190 to 304
     - 190 to 304
   * - hclk skew at SS (ps)
     - 180.9
     - 8.9
     - 7.4
     - 2.2
     - 2.2
   * - functional setup at SS (ps, endpoints)
     - -396.09 (1,559)
     - -49.17 (459)
     - -30.37 (438)
     - -50.32 (2,365)
     - -40.46 (541)
   * - functional hold at SS / FF (ps)
     - -149.06 / -111.24
     - -33.87 / -21.60
     - -39.31 / -5.73
     - +6.75 / -30.62
     - -18.26 / -19.95
   * - shift hold at SS / FF (ps)
     - -149.06 / -111.24
     - -162.16 / -67.19
     - -142.26 / -63.69
     - -50.93 / -30.62
     - -144.18 / -84.68

The tile pins now lie within 26 to 36 ps of one another, and the skew that is left is mostly the tile's own:
its tree spans 115 ps in T-F4 and T-F5, against 72 ps in T-F3. S-F5's setup miss is the tile's own path from a
tail table to a write buffer, which the routed repair of S-F6 mends; S-F6's is on the egress outputs, whose
registers sit 77 ps after the flat design's mean arrival, from which the port budgets count.

The insertion is still far over the specification's 590 ps. With the tile's own tree at up to 272 ps, the top
has about 320 ps from the port to a tile pin, and the climb to row 3 alone takes about 330 ps at the slow corner
on the widest M7 wire that the chains tried. The trees under the spine's clock gates, about 380 ps deep, then
set the latest spine registers. The 590 ps limit does not appear reachable with this floorplan and this tile
tree, and the specification's split of 300 ps at the top and 250 ps in the tile is not met on either side.
