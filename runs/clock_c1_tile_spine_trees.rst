=====================================================
T-C1 and S-C1, the tile's tree and the spine's trees
=====================================================

S-F7 met neither clock limit: 718.9 ps to the latest sink and 130.2 ps of skew at the slow corner
(``make clock-insertion``), against 590 ps and 100 ps. The three trunk designs before it reworked the feeds. T-C1
and S-C1 take up the parts that they left alone: the tile's own tree, the trees under the spine's clock gates and
the padding between them. Both runs stop at the clock tree stage (``make TILE_THREADS=4 tile-cts`` and ``make
TOP_THREADS=4 TOP_TILE_VIEWS=<T-F6 views> top-cts``), so the top stands on T-F6's routed views and not on a view of
T-C1.

Budgets
=======

The specification's split (Clock tree) gives the top 300 ps from the port to a tile pin and the tile 250 ps. The
climb to row 3 alone takes 290 to 310 ps in S-F7's extraction, so the top cannot keep 300 ps with this floorplan.
We set the budgets at 350 ps for the top and 230 ps for the tile, 580 ps in all, which leaves 10 ps of the limit.

Diagnosis
=========

We read both trees at the slow corner, each sink at the midpoint of its early and late arrival, from the tile's
database after the clock tree and from S-F7's extracted top.

- The balance padded to a moving aim. Each round aimed at the latest target of that round and rounded the pads,
  so a pad that overshot raised the aim for the next round. Every tile driver, the latest target as built, took
  two or three pads: in S-F7 the pin of tile 7 came 92.7 ps after its tap, 73 ps of it in pads, and the rows'
  gates took two to four pads, 116 ps at row 1's. Of the 323 ps that the spine's gated trees took after their
  tap, 116 ps was padding, 33 ps the clock gate, 125 ps four buffer levels below it and 47 ps the roots.
- The base strip's feed turned back inside its third segment, whose ends stood 11 um apart, and the router did
  not lengthen that segment to the others. The base tap came at 292.6 ps against 344.1 to 354.8 ps for the rows,
  which put the earliest spine registers (588.6 ps, ``u_bcast0.spare_tuple``) 55 ps before the rest.
- In the tile, 12,932 of the 14,206 flops hang behind 125 clock gates. The RTL instantiates each gate as the RVT
  ``ICGx1``, to which the tree builder gives a single buffer to drive, so every gated sink has the gate and an
  extra level in its path. The latest sinks were the pool's entry registers beside the far banks (up to 172 um
  from the pin, which enters at the logic column's edge), whose gates sat on leaf nets of 190 um and more and saw
  the clock at up to 177 ps, against 125 to 139 ps for the drain's gates near the pin.
- The SRAM clock pins, on buffers of their own, came within the flops' range (229.0 to 254.8 ps).
- The top's trunk and trees were LVT and its gates RVT, at 0% SLVT, while the tile built its tree in SLVT.

Changes
=======

- ``clock_balance.tcl``: the aim is the latest target as the tree left it and stays fixed. Coarse pads go in
  while a target stays at or below it, fine pads while each brings the target nearer, and a pad comes out where the
  target ends past the aim and is nearer without it, over three sweeps. The roots and gates of a part count from
  the far end of their tap net.
- ``clock_trunk.tcl``: the base feed turns at its fourth inverter, so that each of its segments is a full step, and
  its tap drives the base roots from one step above the port. The trunk, feeds, taps, tile drivers, roots and
  trees take SLVT cells, and the spine's 27 clock gates the SLVT ``ICGx1``.
- ``tile_cts_pre.tcl``: the tile's 125 clock gates take the SLVT ``ICGx1`` before the tree is built.
- The top's configuration lists SLVT after RVT and LVT, so the spine is synthesised and placed with it too.

Trials on the tile's tree, each built on the stitched tile and measured before repair:

.. list-table::
   :header-rows: 1

   * - trial
     - flops (ps)
     - clock buffers
   * - as in T-F6
     - 217.3 to 252.3
     - 886
   * - ``-root_buf BUFx24``
     - 223.8 to 252.7
     - 1,031
   * - ``-max_slew 25``
     - 229.4 to 259.5
     - 1,391
   * - clusters of 16 over 30 um
     - 234.1 to 266.1
     - 1,626
   * - buffers at most 60 um apart
     - 249.6 to 279.0
     - 959
   * - ``-max_skew 20``
     - 257.1 to 275.5
     - 1,660
   * - ``-apply_ndr full``
     - 217.3 to 252.3
     - 886
   * - gates as SLVT ``ICGx1`` (kept)
     - 203.7 to 232.1
     - 995
   * - gates as SLVT ``ICGx5``
     - 197.6 to 219.8
     - 873

The larger gate went further, but the simulation models of the scan shift tests stand in for ``ICGx1`` alone.

Results
=======

The clock tree stage times its clocks on placement estimates. The tile's figures come from its own database,
the top's from its database with the tile pins counted at their view's latency, and the estimate takes the top's
feeds at about twice their extracted delay, so the top's absolute figures at this stage are not insertion.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - tile, flops and SRAM pins from the pin (ps)
     - 216.8 to 273.4 (T-F6)
     - 203.7 to 242.6 (T-C1)
   * - tile, mean and spread (ps)
     - 237.1, 56.6
     - 217.3, 38.9
   * - tile, SRAM clock pins (ps)
     - 229.0 to 254.8
     - 205.2 to 228.2
   * - tile, tree builder's own figure (ps)
     - 225.5 to 257.0, depth 7 to 8
     - 209.4 to 238.0, depth 6 to 8
   * - tile, clock buffers
     - 886 and 19 at the SRAMs
     - 995 and 17
   * - tile, setup SS, hold SS and FF (ps)
     - -26.3, +24.9, +8.9
     - -32.9, +25.7, +4.0
   * - tile, cells and SLVT share of logic cells
     - 57,315, 18.1%
     - 56,104, 16.1%
   * - top, tile pins, estimate (ps)
     - 682.0 to 786.2 (S-F7)
     - 575.4 to 668.3 (S-C1)
   * - top, gated tree of ``u_bcast1.u_head_gate`` after its tap, estimate (ps)
     - 323, four pads
     - 239, two pads
   * - top, pad buffers
     - 141
     - 70
   * - top, clock tree buffers
     - 874 LVT
     - 799 SLVT
   * - top, balance
     - means within 22.6 ps
     - aim 255.0 ps after the tap, set by tile 6's driver; means within 27.6 ps
   * - top, logic cells and SLVT share
     - 69,936, 0%
     - 67,951, 12.6%

The tile's worst setup path at this stage runs from a pool entry register to ``scan_out[7]`` in both runs and is
6.6 ps worse in T-C1. Its register stands 9 to 10 ps behind the flops' mean in both, and the path was not looked
into further. Swapping the gates
alone in T-F6's routed and extracted tile, with no new tree, moves its sinks from 209.3 to 259.9 ps to 201.1 to
242.7 ps, timed with the port's driving cell.

On S-F7's extracted top, the tile drivers without their pads put the tile pins at 373.8 to 385.8 ps, and with the
trunk, feeds, taps and drivers in SLVT at 338.4 to 350.0 ps, against 437.3 to 470.6 ps as built. With the tile's
tree 17 to 31 ps shorter at its latest sink than T-F6's (248.8 ps after the pin in S-F7) and 8 to 13 ps at its
earliest, the latest sink would come at about 568 to 582 ps and the skew at about 45 to 60 ps, if the spine's
registers stay inside the tiles' range as the balance aims. These are estimates from parts, not a measurement.

What failed or was not checked
==============================

- Nothing was routed, so ``make clock-insertion`` and ``make flat-timing`` were not run on T-C1 or S-C1. The
  feeds' extracted delay in SLVT, the new base feed and the tile's routed tree are unmeasured.
- The estimate now puts the base strip's tap with row 3's, up to 94 ps after the other rows', where the old
  feed's short segment had put it before them all. Hold in functional mode at the clock tree stage then reads
  -181.1 ps at FF on 1,100 endpoints, 1,099 of them base registers behind the stream inputs, and -207.3 ps at SS.
  The repair there put in 9,605 hold buffers (S-F7 kept 11,136). Setup reads -105.4 ps (S-F7 -256.1 ps). The
  repairs after global routing and on the routed database were not run.
- The SLVT clock gates were not put through sign-off's equivalence and RTL checks, nor the scan shift tests,
  which map every threshold to the RVT models.
- The top was not run on a view of T-C1. Its shorter tree would lower the balance's aim by the change in the
  tile's mean latency, about 20 ps.
- The SLVT share was counted at the clock tree stage only: 16.1% in the tile and 12.6% at the top, about 15.6% of
  the block's logic cells, against T-F6 and S-F7's 15.5% at the same stage.
- No gated tree of the spine spans tile rows, so no station needs a gate of its own for that. The stations',
  the ingest's and the egress's gates drive 517 to 606 registers each through three or four levels, because the
  tree builder gives ``ICGx1`` a single buffer. Two gates on the same enable for each such group would take off
  about one level (25 to 30 ps) in the RTL, but the spine's trees are now padded up to the tile drivers' aim, so
  that would not move the insertion.
