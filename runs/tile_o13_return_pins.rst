==================================================================
T-O13 to T-O17 and S-O3 to S-O6, return pins at the strip's height
==================================================================

T-O11 and T-O12 left the largest group of nets on the tile's hottest edges as the pairs' read data turning down
out of the strip to the output skid, which follows the ``rt_data`` pins below the strip. These trials move the
return pins to the strip's height, so that the skid stands beside them at that height, and take the tile and then
the top as far as needed to judge the change. S-O6 ran after the clean-checkout run of this session had started. They ran on the RTL and scripts of commit c63edc3 with the changed
scripts in build folders of their own, the tile at 4 threads (8 for the route of T-O15) and the top at 4. None was
kept, and the clean-checkout ``make signoff`` of this session ran on the layout of T-F8 and S-F12.

Pin order
=========

In T-F8 the tile's edge holds, bottom to top, the scan pins, the return beats (y 36 to 118 um), ``clk`` and
``rst_n`` at mid-height (118.8 um) and the broadcast beats (121 to 199 um), all on every third M4 track. In
these trials the return beats stand centred on the strip (about 85 to 159 um), and the broadcast beats above
them take every second track (160 to 212 um), since every third would run past the top of the edge. Two
placements of ``clk`` and ``rst_n`` were tried: just below the return beats (76 um), and at mid-height in the
middle of the return beats, where the floorplan check of the specification requires the clock pin.

Tile
====

.. list-table::
   :header-rows: 1

   * - run
     - change from T-F8
     - main route
     - after the repairs
     - last update
     - setup at global route (ps)
   * - T-F8
     - as built
     - 74
     - 93, 99
     - 175
     - -55.0 (TNS -242.6)
   * - T-O13
     - return beats on the strip, ``clk`` at 76 um, tail tables one above the other just below the strip
     - 18
     - 34, 52
     - 35
     - +22.2 (TNS 0)
   * - T-O14
     - T-O13 with the skid fenced in the logic column at the strip's height
     - 12,155 (global route failed)
     -
     -
     -
   * - T-O15
     - T-O13 with the strip's middle computed from the bank rows (pins one track lower)
     - 21
     - 53, 65
     - 42
     - -0.6 (TNS -0.6)
   * - T-O16
     - T-O15 with ``clk`` and ``rst_n`` at mid-height among the return beats
     - 16
     - 28, 82
     - 48
     - -63.1 (TNS -854.7)
   * - T-O17
     - T-O16 with the tail tables side by side at the top of the strip's height, 8.64 um apart
     - 21
     - 23, 45
     - 30
     - -28.8 (TNS -28.8)

The move takes the main route from 74 to 16 to 21 tracks and the last figure from 175 to 30 to 48. What
remains lies almost wholly on two lines of gcells at x = 37.6 and 46.2 um, between y = 117 and 137 um, one
track over each. These are the columns of the M5 power straps (every 8.64 um), whose stacked vias down to the
M2 rails take M4 tracks in every row, and the read data still crosses them on its way into the skid. The fence
of T-O14 packed the drain into the lower logic column and failed outright. The routed tile of T-O15 met setup
by 24.0 ps and hold by 10.7 ps after the routed repair (T-F8: 18.2 and 10.7 ps).

Top
===

.. list-table::
   :header-rows: 1

   * - run
     - tile and top change
     - top global route (main, last)
     - setup after the repair on global routes (ps)
   * - S-F12
     - as built
     - 0, 0
     - +26.2
   * - S-O3
     - T-O13's tile, station bands of 90 um at mid-height as built
     - 6, 2
     - -164.2 (TNS -1,200, 37 ends, worst ``scan_out[9]``)
   * - S-O4
     - T-O15's tile, station bands over the whole span of the tile's signal pins (135 um)
     - 29, 25
     - not read
   * - S-O5
     - T-O15's tile, bands of 90 um centred on that span
     - 1, 1
     - -114.6 (TNS -1,332, 36 ends, worst ``scan_out[12]``)
   * - S-O6
     - T-O17's tile (clock pin at mid-height), the top's scripts as built
     - 8, 3
     - -186.9 (TNS -3,344, 88 ends, worst ``u_refill.pop_stage_q[62]``)

In S-O3 and S-O6 the overflow lies where the broadcast taps of row 0 leave the top of the station band, and in S-O4 across
the spine at the lower edge of row 1's band. S-O5 was routed with the top's route target allowing one track:
after the routed repair setup missed by 132.2 ps (hold +10.4 ps, S-F12: +8.4 and +10.1 ps), the clock ECO aimed
at 711.4 ps, the latest tile driver (S-F12: 690.5 ps), and the ECO then stopped with an error in its trim of hold
buffers (``flow/top/eco.tcl``): a path that it had listed before taking a buffer out still held that buffer's pin.
The worst failing ends at the top are ``scan_out`` ports, and the routed repair reports a 476 ps edge on the net
to ``scan_out[12]``; why they fail with these tile pins and not with T-F8's was not found.

Result
======

Return pins at the strip's height cut the tile's overflow by a factor of about four, but none of the five
trials clears it, and the top has not yet been laid out to a signed-off state with such a tile: its global route
ends one or more tracks over, its setup misses by more than 100 ps (at the ``scan_out`` ports, and in S-O6 at the
refill chain), and in S-O5 its clock aim is 21 ps later. The ECO's trim of hold buffers can touch a buffer that it has already taken out, which S-F12 did not
meet. The next attempt would take T-O17's tile (clock pin and tail tables where the specification has them), find
the cause of the ``scan_out`` misses at the top, mend the ECO's trim, and look at the straps' vias across the
skid's inputs.
