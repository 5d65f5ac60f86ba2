====
Runs
====

Every run that decided something, at both levels, in the order they were made. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, on ideal clocks until the clock
tree exists. Figures rest on typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 10 10 8 10 8 22

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - GR overflow
     - DRC
     - area
   * - T-P1
     - sb_tile
     - placement
     - -63.9
     - -4,675
     - -5.2
     - not run
     - not run
     - 183.2 x 198.7 um
   * - T-P6
     - sb_tile
     - placement
     - +52.1
     - 0
     - -6.7
     - not run
     - not run
     - 183.2 x 198.7 um, 54.4%
   * - T-G1
     - sb_tile
     - global route
     - +52.1
     - 0
     - -6.7
     - 63,085
     - not run
     - 183.2 x 198.7 um
   * - T-R1
     - sb_tile
     - global route
     - +67.8
     - 0
     - -0.3
     - 6,123
     - not run
     - 165.9 x 218.2 um
   * - T-R15
     - sb_tile
     - global route
     - +25.3
     - 0
     - +0.9
     - 24
     - not run
     - 169.3 x 218.2 um
   * - T-R19
     - sb_tile
     - global route
     - +11.0
     - 0
     - +0.9
     - 11
     - not run
     - 169.3 x 218.2 um, 54.9%
   * - S-R10
     - sicklebill
     - placement, global route
     - -256
     - not recorded
     - not recorded
     - 686
     - not run
     - 400.9 x 953.4 um
   * - S-R12
     - sicklebill
     - placement, global route
     - +17.3
     - 0
     - +0.6
     - 662
     - not run
     - 400.9 x 953.4 um
   * - S-R15
     - sicklebill
     - placement, global route
     - +20.8
     - 0
     - +0.9
     - 107
     - not run
     - 407.8 x 953.4 um
   * - S-R16
     - sicklebill
     - placement, global route (227983d)
     - +3.3
     - 0
     - +0.6
     - 78
     - not run
     - 407.8 x 953.4 um
   * - T-F1
     - sb_tile
     - routed, GDS, full sign-off (227983d)
     - -2.27 (sign-off)
     - -2.6 (sign-off)
     - +12.6 (FF)
     - 128 (derated)
     - 0
     - 169.3 x 218.2 um, 59.2%
   * - S-R17
     - sicklebill
     - placement (cfb0e39)
     - -15.6
     - -15.6
     - +1.0
     - not run
     - not run
     - 407.8 x 953.4 um
   * - T-P21
     - sb_tile
     - placement (cfb0e39)
     - +28.8
     - 0
     - +0.7
     - see T-F2
     - not run
     - 181.4 x 218.2 um, 53.7%
   * - S-F1
     - sicklebill
     - routed, GDS, sign-off timing (227983d, placed tile views)
     - -10.6 (sign-off)
     - -167 (sign-off)
     - -55.0 (FF)
     - 0
     - 0
     - 407.8 x 953.4 um
   * - T-F2
     - sb_tile
     - routed, GDS (cfb0e39)
     - +0.49
     - 0
     - +13.3 (FF)
     - 80 (derated)
     - 0
     - 181.4 x 218.2 um, 56.6%
   * - S-R18
     - sicklebill
     - placement on the routed tile views (cfb0e39)
     - +12.6
     - 0
     - +22.0
     - not run
     - not run
     - 432.0 x 953.4 um
   * - S-F2
     - sicklebill
     - routed, GDS (cfb0e39, routed tile views)
     - see S-F2
     - see S-F2
     - see S-F2
     - 1 (before detailed route)
     - 0
     - 432.0 x 953.4 um
   * - T-F3
     - sb_tile
     - routed, GDS, full sign-off (75de4e8)
     - +18.95
     - 0
     - +9.33 (FF)
     - 138 (derated)
     - 0
     - 181.4 x 218.2 um, 53.9%
   * - S-F3
     - sicklebill
     - routed, GDS (75de4e8, T-F3 views), flat timing
     - -49.17 (flat)
     - -10,782 (flat)
     - -33.87 (SS), -21.60 (FF)
     - 1 (before detailed route)
     - 0
     - 432.0 x 953.4 um
   * - S-F4
     - sicklebill
     - routed, GDS (75de4e8, T-F3 views), flat timing, full sign-off
     - -30.37 (flat)
     - -6,111 (flat)
     - -39.31 (SS), -5.73 (FF)
     - 0
     - 0
     - 432.0 x 953.4 um
   * - T-F4
     - sb_tile
     - routed, GDS (d9fce72)
     - -50.32
     - -5,757
     - +9.36 (FF)
     - 108 (derated)
     - 0
     - 181.4 x 218.2 um, 53.9%
   * - S-F5
     - sicklebill
     - routed, GDS (d9fce72, T-F4 views), flat timing
     - -50.32 (flat, in the tiles)
     - -29,295 (flat)
     - +6.75 (SS), -30.62 (FF)
     - 0
     - 0
     - 432.0 x 953.4 um
   * - T-F5
     - sb_tile
     - routed, repaired on the routed database, GDS (c7a858c)
     - +4.36
     - 0
     - +13.97 (FF)
     - 108 (derated)
     - 0
     - 181.4 x 218.2 um, 53.9%
   * - S-F6
     - sicklebill
     - routed, repaired, GDS (c7a858c, T-F5 views), flat timing
     - -40.46 (flat)
     - -9,477 (flat)
     - -18.26 (SS), -19.95 (FF)
     - 0
     - 0
     - 432.0 x 953.4 um
   * - T-F6
     - sb_tile
     - routed, repaired, GDS, with the revised port budgets (f134654)
     - +16.42
     - 0
     - +13.70 (FF)
     - 70 (derated)
     - 0
     - 181.4 x 218.2 um, 53.8%
   * - S-F7
     - sicklebill
     - routed, repaired, GDS (f134654, T-F6 views), flat timing
     - -49.31 (flat)
     - -12,245 (flat)
     - +39.96 (SS), -7.45 (FF)
     - 1 (before detailed route)
     - 0
     - 432.0 x 953.4 um

   * - T-C1
     - sb_tile
     - clock tree, SLVT clock gates (2f0b029)
     - -32.9
     - not recorded
     - +4.0 (FF)
     - not run
     - not run
     - 181.4 x 218.2 um
   * - S-C1
     - sicklebill
     - clock tree, fixed balance aim, SLVT trunk and gates (2f0b029, T-F6 views)
     - -105.4
     - not recorded
     - -207.3 (SS), -181.1 (FF)
     - not run
     - not run
     - 432.0 x 953.4 um
   * - T-O7
     - sb_tile
     - global route after the tree, outline set at RTL freeze, frozen RTL
     - -25.6
     - -54.2
     - +15.3 (FF)
     - 73 (derated)
     - not run
     - 172.8 x 237.6 um, 52.1%
   * - T-F7
     - sb_tile
     - routed, repaired, GDS, sign-off (e6474e3)
     - +7.0 (sign-off)
     - 0
     - +15.2 (sign-off)
     - 157 (derated)
     - 0
     - 172.8 x 237.6 um, 52.1%
   * - S-F8
     - sicklebill
     - routed, repaired, GDS, sign-off without DRC, DRC alone, flat timing (e6474e3, T-F7 views)
     - -31.49 (flat), -32.8 (sign-off)
     - -2,247 (flat)
     - +0.25 (flat, FF), -34.2 (sign-off, FF)
     - 0
     - 0
     - 414.7 x 1030.9 um
   * - S-F9
     - sicklebill
     - routed, repaired, GDS, flat timing; scan_in budget 100 ps (5464971, T-F7 views)
     - -15.55 (flat)
     - -193 (flat)
     - +3.87 (flat, FF)
     - 0
     - 0
     - 414.7 x 1030.9 um
   * - T-F8
     - sb_tile
     - routed, repaired, GDS; macro clock buffers that slow their net by more than 2 ps refused (d400c07)
     - +18.2 (flow)
     - 0
     - +10.7 (flow)
     - 175 (derated)
     - 0
     - 172.8 x 237.6 um, 52.1%
   * - S-F10
     - sicklebill
     - routed, repaired, ECO on sign-off's SPEF, timing items of sign-off (d400c07, T-F8 views)
     - -2.7 (sign-off)
     - 
     - +3.2 (sign-off, FF)
     - 0
     - not run
     - 414.7 x 1030.9 um
   * - T-F8
     - sb_tile
     - clean-checkout make signoff (c9fbcc6 and 043df7b), SIGNOFF PASS
     - +27.4 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 175 (derated)
     - 0
     - 172.8 x 237.6 um, 52.1%
   * - S-F11
     - sicklebill
     - clean-checkout make signoff (c9fbcc6 and 043df7b), ECO keeping the setup margin (e6c1020, T-F8 views)
     - +2.5 (sign-off), -39.17 (flat)
     - -18,437 (flat)
     - +2.7 (sign-off, FF), -11.67 (flat, FF)
     - 0
     - 0
     - 414.7 x 1030.9 um
   * - S-F12
     - sicklebill
     - clean-checkout make signoff (0bd7baa), clock ECO and hold-buffer trim on sign-off's extraction (T-F8 views)
     - +0.9 (sign-off), +2.23 (flat, sign-off's extraction), -45.44 (flat, flow's)
     - 0 (flat, sign-off's extraction)
     - +6.0 (sign-off, FF), +9.76 (flat, FF)
     - 0
     - 0
     - 414.7 x 1030.9 um
   * - T-F8
     - sb_tile
     - clean-checkout make signoff (405f1f9), bench with the test-mode reset, SIGNOFF PASS; --release PASS (50d87a6)
     - +27.4 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 175 (derated)
     - 0
     - 172.8 x 237.6 um, 52.1%
   * - S-F12
     - sicklebill
     - clean-checkout make signoff (405f1f9), bench with the test-mode reset, hand-off on sign-off's extraction
     - +0.9 (sign-off), +2.23 (flat)
     - 0 (flat)
     - +6.0 (sign-off, FF), +9.76 (flat, FF)
     - 0
     - 0
     - 414.7 x 1030.9 um
   * - T-F8
     - sb_tile
     - clean-checkout make signoff with release bars (c5c32df), SIGNOFF PASS
     - +27.4 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 175 (derated)
     - 0
     - 172.8 x 237.6 um, 52.1%
   * - S-F12
     - sicklebill
     - clean-checkout make signoff with release bars (c5c32df), SIGNOFF PASS, hand-off
     - +0.9 (sign-off), +2.23 (flat)
     - 0 (flat)
     - +6.0 (sign-off, FF), +9.76 (flat, FF)
     - 0
     - 0
     - 414.7 x 1030.9 um
   * - T-O11
     - sb_tile
     - global route after the tree, the repaired netlist routed again in full (469da64, not kept)
     - -9.5
     - -9.5
     - +10.5 (FF)
     - 136 (derated)
     - not run
     - 172.8 x 237.6 um
   * - T-O12
     - sb_tile
     - global route after the tree, tail tables side by side (469da64, not kept)
     - +1.5
     - 0
     - +14.8 (FF)
     - 82 (main route), 155 (full)
     - not run
     - 172.8 x 237.6 um
   * - T-O13
     - sb_tile
     - global route after the tree, return pins at the strip's height (c63edc3, not kept)
     - +22.2
     - 0
     - +15.0 (FF)
     - 35 (18 main route)
     - not run
     - 172.8 x 237.6 um
   * - T-O14
     - sb_tile
     - global route, T-O13 with the skid fenced in the logic column (not kept)
     - not run
     - not run
     - not run
     - 12,155 (failed)
     - not run
     - 172.8 x 237.6 um
   * - T-O15
     - sb_tile
     - routed, repaired, views; T-O13 with the strip's middle computed (not kept)
     - +24.0 (routed repair)
     - 0
     - +10.7 (routed repair)
     - 42 (21 main route)
     - not run
     - 172.8 x 237.6 um
   * - T-O16
     - sb_tile
     - global route after the tree, T-O15 with the clock at mid-height (not kept)
     - -63.1
     - -854.7
     - +15.0 (FF)
     - 48 (16 main route)
     - not run
     - 172.8 x 237.6 um
   * - T-O17
     - sb_tile
     - routed, repaired, views; T-O16 with the tail tables side by side at the strip's height (not kept)
     - +27.8 (routed repair)
     - 0
     - +13.8 (routed repair)
     - 30 (21 main route)
     - not run
     - 172.8 x 237.6 um
   * - S-O3
     - sicklebill
     - global route, T-O13 views, station bands at mid-height (not kept)
     - -164.2
     - -1,200
     - not recorded
     - 2 (6 main route)
     - not run
     - 414.7 x 1030.9 um
   * - S-O4
     - sicklebill
     - global route, T-O15 views, bands over the tile pins' span (not kept)
     - not read
     - not read
     - not read
     - 25 (29 main route)
     - not run
     - 414.7 x 1030.9 um
   * - S-O5
     - sicklebill
     - routed with one track allowed, T-O15 views, bands centred on the pins' span; ECO stopped with an error (not kept)
     - -132.2 (routed repair)
     - not recorded
     - +10.4 (routed repair)
     - 1
     - not run
     - 414.7 x 1030.9 um
   * - S-O6
     - sicklebill
     - global route, T-O17 views, the top's scripts as built (not kept)
     - -186.9
     - -3,344
     - not recorded
     - 3 (8 main route)
     - not run
     - 414.7 x 1030.9 um
   * - T-F8
     - sb_tile
     - clean-checkout make signoff without an overflow allowance (c63edc3), SIGNOFF PASS; overflow check fails
     - +27.4 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 175 (derated)
     - 0
     - 172.8 x 237.6 um, 52.1%
   * - S-F12
     - sicklebill
     - clean-checkout make signoff without an overflow allowance (c63edc3), SIGNOFF PASS, hand-off
     - +0.9 (sign-off), +2.23 (flat)
     - 0 (flat)
     - +6.0 (sign-off, FF), +9.76 (flat, FF)
     - 0
     - 0
     - 414.7 x 1030.9 um
   * - S-F13
     - sicklebill
     - routed, first layout of the register-block repairs (12874c3); scan_out buffers stranded (not kept)
     - -124.9 (sign-off)
     - not recorded
     - +4.3 (sign-off)
     - 0
     - not run
     - 414.7 x 1030.9 um
   * - T-F8
     - sb_tile
     - clean-checkout make signoff (03f332e), rebuilt to the same figures, SIGNOFF PASS; overflow check fails
     - +27.4 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 175 (derated)
     - 0
     - 172.8 x 237.6 um, 52.1%
   * - S-F14
     - sicklebill
     - clean-checkout make signoff (03f332e), scan_out buffers beside their pins; flat timing fails
     - +4.4 (sign-off), -61.25 (flat)
     - -538.65 (flat)
     - +10.6 (sign-off, FF), -4.59 (flat, FF)
     - 0
     - 0
     - 414.7 x 1030.9 um
   * - S-O7
     - sicklebill
     - routed, base shares as stripes ending beside the scan pins (trial, not kept)
     - +4.6 (sign-off), -19.72 (flat)
     - -61.38 (flat)
     - -2.1 (sign-off, FF), +8.07 (flat, FF)
     - 0
     - not run
     - 414.7 x 1030.9 um
   * - S-O8
     - sicklebill
     - routed, outputs against fixed tile arrivals, taps drive the tile pins (trial, not kept)
     - -5.96 (flat)
     - -671.67 (flat)
     - +10.01 (flat, FF)
     - 0
     - not run
     - 414.7 x 1030.9 um
   * - S-O9
     - sicklebill
     - routed repair only, stream inputs against fixed tile arrivals (trial, not kept)
     - -464.7 (routed repair)
     - not recorded
     - +0.9 (routed repair)
     - 0
     - not run
     - 414.7 x 1030.9 um
   * - S-O10
     - sicklebill
     - routed, outputs against a tile pin; the ECO left 8 stream inputs short of hold (not kept)
     - +4.4 (sign-off), +4.01 (flat)
     - 0 (flat)
     - -6.8 (sign-off, FF), +4.49 (flat, FF)
     - 0
     - not run
     - 414.7 x 1030.9 um
   * - S-F15
     - sicklebill
     - clean-checkout make signoff (99808b2), all sign-off items pass but the record (cell area); flat timing passes; a whole top sign-off on its database against the new record gives SIGNOFF PASS
     - +4.4 (sign-off), +4.17 (flat)
     - 0 (flat)
     - +6.2 (sign-off, FF), +10.01 (flat, FF)
     - 0
     - 0
     - 414.7 x 1030.9 um

Each run that decided something has a record of its own in this folder, titled by its run:

- T-P1, return ready into the drain pick
- T-G1, global route across the pool
- S-R10, bottom stream pin spread
- T-R1 to T-R19, the revised pool floorplan
- B1, first bench run on the full RTL
- B2 and B3, throughput closed and the even key order
- T-F1, the tile's first pass to GDS and sign-off, and T-F2, the same flow on the wider tile
- S-F1, the top's first pass to GDS and sign-off, and S-F2, the same flow on the routed tile
- S-F3 to S-F6, the top's clock trunk on the routed tile, with T-F4 and T-F5
- T-F3 and S-F4, the full sign-off runs of both levels
- T-C1 and S-C1, the tile's tree and the spine's trees
- T-O1 to T-O10, T-F7, S-F8 and S-F9, the outline at RTL freeze
- T-F8 and S-F10, the tile's macro clocks and the top's ECO
- T-F8 and S-F11, make signoff from a clean checkout
- T-F8 and S-F12, the clock ECO on sign-off's extraction
- T-F8 and S-F12, make signoff of the bench's test-mode reset
- T-F8 and S-F12, make signoff with release bars
- T-O11 and T-O12, two more global route trials on the tile
- T-O13 to T-O17 and S-O3 to S-O6, return pins at the strip's height
- T-F8 and S-F12, make signoff without an allowance
- S-F13, S-F14 and S-O7, top layouts of the register-block repairs
- T-F8 and S-F14, make signoff of the register-block repairs
- S-O8 to S-O10 and S-F15, port budgets against the tiles' clock
