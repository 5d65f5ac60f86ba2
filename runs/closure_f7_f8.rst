=====================================================
T-O1 to T-O10, T-F7 and S-F8, the outline at RTL freeze
=====================================================

The review of the first pass left the layouts on the outline before RTL freeze (tile 181.44 x 218.16 um, die
432.0 x 953.37 um, 1:2.21), which misses the locked aspect of 2.4 to 2.6, with both route targets accepting
global route overflow. This pass lays both levels out on the outline set at RTL freeze, with the four changes
that followed the freeze (the drain's hot rules, the tile scan links in the top RTL, the ingest's registered lane
count and the reset synchroniser's bypass) and the clock rework of T-C1 and S-C1. All runs are at commit e6474e3
or its content, at 8 threads for the tile and 4 for the top.

Outline
=======

The tile of 172.8 x 237.6 um (*Sicklebill-PRT specification*, Floorplan) keeps 52% utilisation and gives a
die of 414.72 x 1030.86 um (427,518 um2, 1:2.49) with 10.08 um channels. Its strip between the bank rows is
61.8 um against 42.36 um, but the logic column is 8.6 um narrower, and the flow's global route after the tree
overflowed by 96 tracks at the strip's lower edge in front of bank 0. Ten floorplan trials on the frozen RTL
(T-O1 to T-O10) moved the tail tables, the free list, the channels and the density there:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow after the tree
     - setup at global route (ps)
   * - T-O1
     - outline only
     - 96
     - -36.0
   * - T-O2 to T-O6
     - tail tables higher, free list moved, wider first channel, lower density, output skid fenced
     - 104 to 265
     -
   * - T-O7
     - free list against the first channel, tail tables at the top of the strip's height
     - 73
     - -25.6
   * - T-O8, T-O9
     - first channel's buffers in the strip, first channel widened
     - 94 to 113
     -
   * - T-O10
     - T-O7 with a 40% density cap where the logic column meets bank 0
     - 56
     - -75.1

T-O7 was kept. Three flows cross the strip's lower edge within about 25 um there: bank 0's read data up to its
pair select, both pipes' write data down to bank 0's write buffer, and the far pairs' read data down to the output
skid. With the RTL after the freeze the same floorplan ends 157 tracks over (T-F7), every edge with free tracks,
and the detailed router leaves no violation. The route target keeps an allowance of 200 tracks, which is an open
miss. The top's global route ends at 0 with no allowance (S-F8).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - T-F6 and S-F7 (f134654)
     - T-F7 and S-F8 (e6474e3)
   * - tile setup after the routed repair
     - +16.4 ps
     - +2.0 ps
   * - tile hold at FF after the routed repair
     - +13.7 ps
     - +15.6 ps
   * - tile global route overflow after the tree
     - 70
     - 157
   * - top global route overflow
     - 1
     - 0
   * - top setup and hold after the routed repair
     - 
     - -12.1 ps, +4.5 ps
   * - flat setup, functional, SS
     - -49.3 ps, 617 endpoints
     - -31.5 ps, 258 endpoints
   * - flat hold, functional, FF
     - -7.5 ps, 50 endpoints
     - +0.25 ps
   * - flat hold, shift, SS and FF
     - -77.3 ps, -50.4 ps
     - +33.8 ps, +0.25 ps
   * - ``clk`` insertion and skew at SS
     - 718.9 ps, 130.2 ps
     - 657.0 ps, 109.7 ps
   * - logic cells, block, routed
     - 522,291
     - 550,052
   * - SLVT share of logic cells, block
     - 15.6%
     - 14.5%
   * - die
     - 432.0 x 953.37 um, 1:2.21
     - 414.72 x 1030.86 um, 1:2.49

Flat setup is from ``make flat-timing``, insertion from ``make clock-insertion`` and the cells from ``make
size-report``, each on the routed levels with extracted parasitics. Every flat setup miss is an egress output.
The worst, ``eg_tdata[438]``, leaves a register clocked 683.7 ps after the ``clk`` port, against a reference
register of the analysis in tile 5 at 536.3 ps, and its output carries two hold buffers (124 ps) for the minimum
output delay of 0:

.. code-block:: text

   683.65  u_egress.out_data[438]$_DFF_P_/CLK
   776.64  .../QN (SDFHx1)     821.27  hold55322 (HB1xp67)    873.51  output1057 (BUFx2)
   943.85  load_slew38803      1035.11 hold54383 (HB1xp67)    1035.69 eg_tdata[438]
   1404.21 reference u_tile5/u_drain.run_length_q[3]/CLK, less 400 ps output delay: slack -31.49

The analysis times the output against its late clock and the reference register's early one, with 5% OCV on
both. Not yet examined is how much of the 147 ps between them the balance of the base strip's roots can take
back. The tile's setup margin fell from 16.4 to 2.0 ps, mostly on the
drain's slot clock gates, whose enables come from registers clocked some 260 ps after the gates themselves.
The top's routed repair ends at -12.1 ps on ``u_tile3/scan_in[7]``, the scan link from tile 1 across the spine,
which the tile's Liberty times in both modes.

S-F9
====

The SDC check of S-F8 took the functional ``scan_in`` budget of 0 ps for none, so ``scan_in`` keeps 100 ps for
the tester's driver (commit 5464971), and the top was laid out again from its floorplan on the same tile views.
Its routed repair ends at +1.1 ps setup and +2.0 ps hold (S-F8: -12.1 and +4.5 ps). Flat timing misses setup by
15.5 ps on 29 endpoints, of which the ten that it lists are egress outputs and ``in_tready``, and meets hold (+3.9 ps at FF). The clock reaches
its latest sink at 664.7 ps, with 99.2 ps of skew at SS, within the 100 ps limit for the first time; the tile
pins see 379.6 to 402.3 ps. S-F9 has not been through the sign-off command.
