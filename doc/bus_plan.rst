=======================
Sicklebill-PRT bus plan
=======================

Two wide trunks run up the spine. The broadcast trunk carries every beat from the hash stage to the rows that
own its lanes, and the return trunk carries pages down to the egress register. Both are elastic chains with
one station per row, so no trunk wire spans more than one hop in a cycle. The hop is what we budget here, and
the tile port budgets follow from the stations' taps.


Trunks
======

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 44 20

   * - trunk
     - way
     - bits
     - content
     - layer
   * - broadcast
     - up
     - 554
     - 512 tuple, 36 partition (4 x 9), 4 lane valid, flush, valid
     - M5
   * - broadcast ready
     - down
     - 1 per hop
     - next station can take a beat
     - M5
   * - return
     - down
     - 571
     - 512 data, 4 keep, last, urgent pending, 9 partition, 2 beat, 5 count, 32 word, 4 oldest age, valid
     - M7
   * - return ready
     - up
     - 1 per hop
     - next station can take a beat
     - M7
   * - refill
     - up
     - 36
     - 32 word, 3 tile number, valid
     - M5
   * - status
     - down
     - 8 per row
     - ``fl_pop``, ``tile_ready``, ``flush_done`` of the row's two tiles
     - M7
   * - core reset
     - up
     - 1
     - tile reset, one register per row
     - M7

The return trunk is 566 bits of page beat plus its valid. Every narrow chain is registered at each station as
the trunks are, so all of them share the hop budgets below.


Stations
========

Each row has a broadcast station and a return station side by side in the spine at the row's mid-height,
facing the tile pins. Broadcast station 0 is the hash stage. On the outline set at RTL freeze (*Sicklebill-PRT
specification*, Floorplan: 40 um base strip, 237.6 um tiles, 10.08 um channels), the stations stand at these
heights:

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - row
     - y (um)
     - legs
   * - base
     - about 20
     - ingest skid and egress register, about 140 um below station 0
   * - 0
     - 158.9
     - hash stage (broadcast station 0), return station 0
   * - 1
     - 406.6
     - station 1 of both trunks, 247.68 um above station 0
   * - 2
     - 654.3
     - station 2 of both trunks, 247.68 um above station 1
   * - 3
     - 902.0
     - station 3 of both trunks, 247.68 um above station 2

The plan was first derived for a hop of 225 um, with room for a tile 215 um tall. The outline set at RTL freeze
makes the hop 247.68 um and the base legs about 139 um, and the spacing and budgets below are derived for those.


Layers and tracks
=================

Both trunks run vertically in the 64 um spine. At each station the taps step down to M4, which is horizontal,
and run to the tile pins on the spine-facing edges.

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 30 22

   * - layer
     - pitch (um)
     - tracks in 64 um
     - use
     - share
   * - M5
     - 0.048
     - 1,333
     - broadcast 554, refill 36, ready
     - about 45%
   * - M7
     - 0.064
     - 1,000
     - return 571, status 32, reset, ready, clock trunk (double width)
     - about 60%
   * - M4
     - 0.048
     - 4,545 on a 218 um edge
     - taps to the 1,171 tile pins
     - about 26%

M7 is the fuller layer, and the M8 power straps also drop via stacks through it. If the spine's M7
overflows in global routing, the status and reset chains move to M5, which has room for them.


Repeater spacing
================

We estimate the spacing from the ASAP7 per-layer RC that the flow uses for its estimates and from the SS
Liberty tables (0.63 V, 100 C). The assumed figures are:

- M5 wire, 19.3 ohm/um and 0.172 fF/um
- M7 wire, 12.5 ohm/um and 0.147 fF/um
- repeater ``BUFx4_ASAP7_75t_R`` (RVT), input 0.51 fF, delay from the Liberty tables at 60 ps input transition
- wire delay 0.38 rcL\ :sup:`2` plus the wire resistance into the next input

.. list-table:: One repeated segment
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - length (um)
     - M5 delay (ps)
     - M5 ps/um
     - M5 transition (ps)
     - M7 delay (ps)
     - M7 ps/um
     - M7 transition (ps)
   * - 50
     - 71
     - 1.42
     - 43
     - 68
     - 1.35
     - 39
   * - 75
     - 82
     - 1.10
     - 58
     - 76
     - 1.01
     - 51
   * - 100
     - 94
     - 0.94
     - 72
     - 85
     - 0.85
     - 64
   * - 150
     - 123
     - 0.82
     - 102
     - 105
     - 0.70
     - 89
   * - 200
     - 158
     - 0.79
     - 133
     - 128
     - 0.64
     - 115

The delay per um is lowest near 200 um on M5 and 250 um on M7, but the curve is flat there and the transition
has passed 110 ps. We keep the transition at every repeater input near 65 ps at SS, which keeps each stage
close to the table's calibrated range and the hold fixing at FF small. That allows about 85 um on M5 and
100 um on M7.

We split each 247.68 um hop into three segments of 82.6 um on both layers. The station's upsized output flop
drives the first segment, and two repeaters stand at one and two thirds of the hop, so the repeater rows of both
trunks sit at the same heights in the spine. Between the table's rows for 75 and 100 um, a segment takes 86 ps
on M5 with about 62 ps of transition, and 79 ps on M7, so a hop takes 257 ps on M5 and 236 ps on M7. The base
legs of about 139 um get one repeater each, two segments of 70 um at 80 ps on M5 and 74 ps on M7.


Hop budgets
===========

Each hop must close in one 888 ps cycle. We take the flop's clock to output as 120 ps and its setup as 40 ps
(``SDFHx1`` at SS), the full 100 ps skew limit between rows, 40 ps between a station and its own tiles, and 5%
OCV on the data path.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - item (ps)
     - broadcast data
     - return data
     - ready against the flow
     - ingest skid to hash
     - return 0 to egress
     - credit from tile
   * - clock to output
     - 120
     - 120
     - 120
     - 150
     - 120
     - 300
   * - wire and repeaters
     - 257
     - 236
     - 257
     - 160
     - 148
     - 95
   * - logic at the receiver
     - 40
     - 60
     - 200
     - 300
     - 40
     - 180
   * - OCV 5%
     - 21
     - 21
     - 29
     - 31
     - 15
     - 29
   * - setup
     - 40
     - 40
     - 40
     - 40
     - 40
     - 40
   * - uncertainty
     - 30
     - 30
     - 30
     - 30
     - 30
     - 30
   * - skew
     - 100
     - 100
     - 100
     - 100
     - 100
     - 40
   * - **total**
     - **608**
     - **607**
     - **776**
     - **811**
     - **493**
     - **714**
   * - **slack**
     - **280**
     - **281**
     - **112**
     - **77**
     - **395**
     - **174**

The columns are:

- Broadcast data, station ``r`` to the skid entry of station ``r+1``.
- Return data, station ``r+1`` through the three-way page merge into the skid entry of station ``r``.
- The ready of a station to the station that feeds it. It ends on the valid and pending flags and on the clock
  gates of the data registers. The receiver's logic is 100 ps, and a clock gate's check falls at its own clock
  pin, about 100 ps ahead of the registers behind it, which costs another 100 ps. Ended on 554 per-bit data
  enables instead, it would need a buffer tree of about 200 ps in place of the clock gate and leave under
  20 ps, so the data registers take their enable only through their clock gates. This is the tightest path
  of the trunks.
- Ingest skid to the hash register. The skid's output mux adds 30 ps, and each of the nine partition bits is
  an XOR of up to 38 key bits, six levels of two-input XOR at about 50 ps. This is the tightest data leg. If
  it fails, the hash register moves down into the base strip and the leg to row 0 becomes a plain hop.
- Return station 0 to the egress register at the base.
- ``bc_credit`` from the tile's flop (300 ps at the tile pin, see below) through the tap into the credit
  counter and the send decision of the station.


Tile port budgets
=================

The tile's constraints use these figures. They count from the mean clock arrival at the registers at both ends,
as the sign-off port check does. Inputs are given as arrival at the tile pin, and outputs as the time by which
the tile must have driven its pin. Taps run up to 100 um from the station (32 um across half the spine, then
along the tile edge to the pin) and take about 95 ps with one tap driver, or 80 ps for a single bit with a
strong driver.

.. list-table::
   :header-rows: 1
   :widths: 26 8 42 12 12

   * - ports
     - dir
     - outside the tile (ps)
     - budget (ps)
     - inside (ps)
   * - ``bc_valid``, ``bc_mask``, ``bc_part``, ``bc_tuple``, ``bc_flush``
     - in
     - station flop 120, tap driver 45, tap 95, skew in the row 40, margin 50
     - 350
     - 508
   * - ``rt_ready``
     - in
     - station ready flop 120, driver 30, tap 80, skew in the row 40, margin 30
     - 300
     - 558
   * - ``rf_valid``, ``rf_data``
     - in
     - refill row register, as the broadcast
     - 350
     - 508
   * - ``rst_n``
     - in
     - reset row register, as the broadcast
     - 350
     - 508
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - ``scan_en`` and ``test_mode`` are constant in each mode, ``scan_in`` shifts at 10 ns
     - 350
     - 
   * - ``bc_credit``, ``rt_valid``, ``rt_data``, ``rt_keep``, ``rt_last``, ``rt_user``, ``fl_pop``,
       ``tile_ready``, ``flush_done``, ``scan_out``
     - out
     - of 558: tap 95, skew 40, credit counter and send decision 180, setup 40, OCV 29, spare 174
     - 300
     - tile flop 120, buffer 40, route 95, margin 45

The inside column is the period less the uncertainty and the outside time, and it includes the capturing
flop's setup. For an input that is 888 - 30 - 350 = 508 ps. An output budget of 300 ps is an output delay of
888 - 30 - 300 = 558 ps. The tile's reset tree gets the 508 ps of ``rst_n``, enough for five buffer levels
across the tile.


Repeater count
==============

- Broadcast: 554 bits with two repeaters on each of three hops and one on the base leg, about 3,900.
- Return: 571 bits in the same way, about 4,000.
- Taps: up to one driver per bit and tile on the broadcast side (about 542 bits, eight tiles), about 4,300,
  where the repair step needs them.

The trunks take about 7,900 cells as placed, and the taps up to 4,300 more. These are estimates, and the
placement run counts them.


Revision from flat timing
=========================

We revise the tile port budgets once, from the flat timing of the routed top with its eight routed tiles and
their extracted parasitics (S-F6, commit c7a858c, slow corner, functional mode). For each group of tile ports the
worst path that crosses it was traced, and the time at which it reaches the tile pin (inputs) or leaves the
tile (outputs) is given from the mean register arrival of the flat design, 671.0 ps. The slack is that of the
whole path, from a spine register to a tile register or back.

.. list-table::
   :header-rows: 1
   :widths: 30 14 32 24

   * - ports
     - planned (ps)
     - flat timing (time at the pin, slack)
     - revised (ps)
   * - ``bc_*`` inputs
     - 350
     - 318, +21.8 ps
     - 350
   * - ``rt_ready``
     - 300
     - 327, +97.5 ps
     - 350
   * - ``rf_valid``, ``rf_data``
     - 350
     - 571, +52.2 ps
     - 600
   * - ``rst_n``
     - 350
     - 331, +42.2 ps
     - 350
   * - ``rt_*`` outputs
     - 300
     - 261, +29.3 ps
     - 300
   * - ``bc_credit``
     - 300
     - 218, +45.4 ps
     - 300
   * - ``fl_pop``
     - 300
     - 205, +107.4 ps
     - 300
   * - ``tile_ready``, ``flush_done``
     - 300
     - +37.9 ps
     - 300

Every crossing path meets with some slack, so no budget is cut. ``rt_ready`` and the refill words reach the
tiles later than planned: ``rt_ready`` from the station's ready register through its tap, and the refill words
from the refill chain's row register, which sits in the base strip for the lower rows. Both enter a tile
register with little logic before it, so their budgets rise to 350 and 600 ps, which still leaves 74 and 23 ps in
the tile by the slacks above. The others keep their plan. The tile's constraints and its sign-off configuration
carry the revised figures. Note that the flat design's mean arrival counts the tiles' own registers, about
30 ps later than the spine's, so the times at the pin are a little early against the tile's own reference.


As laid out
===========

In S-F11 (clean-checkout ``make signoff`` of commit 043df7b) the stations' registers lie in these heights,
given by the median and the 10th and 90th percentiles of their placed y:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - registers
     - 10% (um)
     - median (um)
     - 90% (um)
     - plan (um)
   * - hash stage (``u_bcast0``), all 1,778
     - 7.8
     - 28.1
     - 196.8
     - base strip and row 0
   * - hash stage delivery register
     - 167.7
     - 190.9
     - 202.2
     - 158.9
   * - return station 0
     - 118.8
     - 140.7
     - 175.2
     - 158.9
   * - broadcast station 1, return station 1
     - 402.6, 366.4
     - 430.9, 385.0
     - 447.4, 419.0
     - 406.6
   * - broadcast station 2, return station 2
     - 654.5, 613.7
     - 679.6, 632.9
     - 695.2, 663.9
     - 654.3
   * - broadcast station 3, return station 3
     - 908.8, 862.4
     - 928.5, 880.2
     - 943.1, 904.5
     - 902.0

Every station stays in the 90 um band that the placement guides give it at its row's mid-height. Within the
band the broadcast stations settle about 24 um above mid-height and the return stations about 22 um below.
Every row's station moves by about the same amount, so the hops between rows 1 to 3 measure 247.3 to 248.9 um
between medians, as planned. The hash stage departs from the table under Stations: only its delivery
register stands at row 0, 32 um above the planned height and level with the tile's broadcast pins, while the
hash pipeline lies in the base strip beside the ingest skid. The trunks keep their layers and the repeater
spacing of a third of a hop. At sign-off the top meets setup on these hops (+2.5 ps worst, on a stream input)
and hold (+2.7 ps at FF).
