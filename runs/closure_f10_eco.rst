=========================================================
T-F8 and S-F10, the tile's macro clocks and the top's ECO
=========================================================

S-F9 had not been through the sign-off command. Its timing items, run alone on commit 09246e8's layout with
T-F7's views (``signoff run --only slack,clocks,electrical,sdc``; the clocks item was stopped unfinished), gave:

.. code-block:: text

   fail setup/func/SS: -0.030833 ns, u_bcast0.head_tuple[209] to u_bcast1.head_tuple[209]; 22 of 31819 endpoints miss
   fail hold/func/TT:  -0.00666 ns, in_tkeep[8] to u_ingest.accepted_lanes[0]; 1 endpoint
   fail hold/func/FF:  -0.030552 ns, in_tdata[452] to u_ingest.head_tuple[452]; 1295 of 31778 endpoints miss
   fail port_buffers: 73 ports meet logic with no buffer or pad between: in_tdata[104], in_tdata[105], ...

The flow's routed repair of the same database had ended at +1.1 ps setup and +2.0 ps hold. Three causes were
found, and one in the tile.

Extraction
==========

The flow and sign-off read the same extraction rules, but not alike. On ``clk_feed_base_2`` the flow's SPEF
has 2,493 ohm and 25.9 fF, sign-off's 2,501 ohm and 28.5 fF, and the feed stages come out about a fifth slower
at sign-off. The routed top read in the router with sign-off's own SPEF (both corners, the functional SDC read
after it) gave setup -30.74 ps and hold -30.08 ps, against sign-off's -30.83 and -30.55 ps. The route stage
therefore ends with an ECO (``flow/top/eco.tcl``): the routed and repaired top is extracted by the sign-off
command's parasitics item, timed on that SPEF, repaired for setup and then hold, and the touched nets are routed
again. The routed repair also reads the constraints again once the wires are extracted, so that its reference
register follows the routed tree.

A first ECO on S-F9 took setup to -20.3 ps (``u_tile4/scan_in[7]``) and hold to -10.9 ps, and could go no
further: at the ingest registers the hold buffers that the fast corner needed used up the slow corner's setup.

Base strip clock
================

Sign-off's fast corner clocked the ingest registers 118 ps after its reference register, a broadcast delivery
register in row 0. The base strip's tap stood one step (179 um) above the port and drove the base roots down a
tap net a step long, where every row's tap drives short nets. At sign-off's fast corner the base tap came 65 ps
after row 0's and the base gates root took another 61 ps where row 0's takes 15 ps. Wire delay is the same at
both corners while the cells' shrinks at the fast one, so the wire-heavy base strip came early against the
reference at the slow corner and late at the fast one, which closed the stream inputs' window between setup
and hold, and launched the broadcast trunk late into station 1.

The base feed now turns at its fourth inverter. Three even segments climb to the fold and two come down to the
base roots, so the feed has the rows' length, its tap stands beside the roots and every segment is straight. The
rows keep the router's length matching, and the base feed keeps only its layers.

Functional scan input
=====================

``scan_in[15]`` to ``u_tile4/scan_in[7]`` missed by 19.6 ps in the functional mode: 100 ps for the tester's
driver, then 333 ps of buffered wire to row 2. In that mode ``scan_en`` is low, and the tile's equivalence
check proves its netlist equal to RTL that never reads ``scan_in``, so no functional path starts there. Setup
from ``scan_in`` is false in the functional SDC, with that reason; its hold stays, and the shift mode keeps both.

Port buffers
============

The top's placement hook held the port buffers only through the buffer removal ahead of timing-driven
placement, and later repair removed or resized 73 of them. They are now held to the end, as in the tile.

Tile port skew
==============

T-F7 missed port skew by 2.2 ps (46.6 against 44.4 ps). A static timing run on the routed tile (its SPEF, the
slow corner) put 219 port registers 30 to 50 ps above the mean, all under ``clknet_leaf_5_clk``:

.. code-block:: text

    95.8  clkbuf_leaf_0_clk (BUFx16f, 13 loads)
   181.5  clkbuf_leaf_5_clk (BUFx12f, 6 loads, 85.7 ps)   net reaches y = 3.9 um
   289.7  u_drain.pressure_q[12]/CLK

The macro clock step had hung the buffers of banks 1 and 2 on that net because their pins then arrived near the
flops' mean, and the net grew down to the banks. Each trial is now also timed at one of the net's own loads, and
a net that the buffer slows by more than 2 ps is refused. T-F8 puts every macro on a net that it slows by 2.0 ps
or less.

An attempt to even the routed tree instead (``repair_clock_tree`` with a 30 ps skew limit on T-F7's routed
database) found the tree at 105.2 ps of skew over all its sinks, and its round was undone at -28.6 ps setup.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - T-F7 / S-F9 (5464971)
     - T-F8 / S-F10 (d400c07)
   * - tile port registers above their mean, SS (own timing run, flow's SPEF)
     - 49.5 ps
     - 20.3 ps
   * - tile after the routed repair, setup and hold
     - +2.0 ps, +15.6 ps
     - +18.2 ps, +10.7 ps
   * - tile global route overflow after the tree
     - 157
     - 175
   * - top after the routed repair, setup and hold (flow's extraction)
     - +1.1 ps, +2.0 ps
     - +8.4 ps, +10.1 ps
   * - top before the ECO, on sign-off's SPEF
     - -30.7 ps, -30.1 ps
     - -20.9 ps, -10.2 ps
   * - top at sign-off, setup at SS
     - -30.8 ps
     - -2.7 ps (66 endpoints, in_tdata to u_ingest.head_tuple)
   * - top at sign-off, hold at FF
     - -30.6 ps
     - +3.2 ps
   * - top port registers from their mean, SS (own timing run, sign-off's SPEF)
     - 
     - 16.4 ps
   * - top global route overflow
     - 0
     - 0
   * - top ports without a buffer
     - 73
     - 0

The S-F10 figures at sign-off come from ``signoff run --only slack,clocks,electrical,sdc,exceptions,constrained``,
whose clocks item was stopped unfinished; slack and electrical completed. Two top runs with T-F7's views and the
same scripts ended global routing one track over (a single vertical edge at x = 182 to 185 um, y = 364 to 366 um,
the lower left corner of row 1's station) and were stopped there; with T-F8's views the route ends at 0.

The ECO's hold buffers had taken the ingest registers' setup to 0.03 ps on sign-off's SPEF, which sign-off read as
-2.7 ps. They now keep the setup margin (commit e6c1020): on S-F10's database the ECO then ends at +0.4 ps setup,
on egress outputs, and +3.0 ps hold, on sign-off's SPEF with the touched nets estimated.
