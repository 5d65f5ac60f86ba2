==========================================================
T-O11 and T-O12, two more global route trials on the tile
==========================================================

The tile's global route after the clock tree still ends 175 tracks over the derated capacity in T-F8, and the
route target accepted up to 200. We ran two more trials on the layout of T-F8 (the RTL and scripts of commit
469da64), each from the floorplan to the flow's global route (``make tile-grt``) at 4 threads in a build folder
of its own, and then made the miss a failing check instead of an allowance. Neither trial was kept.

Where the overflow is
=====================

The flow's global route runs in four steps: the main route after the clock tree, an update after the repair of
design rules, an update after the timing repair, and a last update after power recovery, which changes no net but
reroutes the nets around the congestion in three passes. In T-F8 the router reports 74 tracks over the derated
capacity on 73 gcell edges after the main route, then 93, 99 and, after the last update, 175 on 169 edges, every
edge with free tracks left.

The main route's report puts 53 of its 74 tracks on horizontal edges (M2 and M4, the tile's only horizontal
layers) and 21 on vertical ones, all but one between x = 20 and 70 um and y = 80 and 130 um: the strip's lower edge
between the logic column and bank 0. The report lists 830 nets on those edges, of which 805 were found by name in
the database after the global route; 123 of them load the output skid (the
pair selects' read data and their merge into the skid entries), 52 come from bank 0's port, 14 from the tail
tables and 51 are clock nets. The skid sits at y = 47 to 96 um, below the strip, with the ``rt_data`` pins at
44 to 118 um, so the read data of every pair turns down out of the strip there, under the two tail tables,
which stand one above the other at x = 24 to 30 um and y = 108 to 146 um and block M2 and M4 there. The strip
runs from y = 87 to 149 um.

Trials
======

.. list-table::
   :header-rows: 1

   * - run
     - change
     - main route
     - after the timing repair
     - last update
     - full route of the repaired netlist
     - setup at global route (ps)
   * - T-F8
     - as built
     - 74
     - 99
     - 175
     - not run
     - -55.0 (TNS -242.6)
   * - T-O11
     - T-F8, then the repaired netlist routed again in full with the main route's 30 rounds
     - 74
     - 99
     - 175
     - 136
     - -9.5 (TNS -9.5), after the full route
   * - T-O12
     - the tail tables side by side at the top of the strip's height, so that they block 17 um of it
       instead of 38 um; and the full route of T-O11
     - 82
     - 80
     - 80
     - 155
     - +1.5 (TNS 0), after the full route

T-O11 shows that the growth from 74 to 175 is not only the last update's few passes: routed in full, the
repaired netlist still ends 136 tracks over. The repairs on the global route add 2,186 hold buffers (the hold
repair starts from the banks' write data inputs), 259 buffers for slew and 293 for setup; where they stand was not
mapped. The hottest edge moves from (49.0, 84.4) to (61.6, 84.4) um, the top of bank 0's pin channel.

T-O12 opens the strip's height under the tables, but its main route ends 8 tracks worse, with the hottest edge at
(47.9, 102.6) um, where the read data now turns down beside the pipes, and its full route 19 tracks worse than
T-O11's. Its incremental updates end at 80, which shows how far those updates wander (303 after the repair of
design rules, then 80), so a comparison reads the main or the full route. Setup after the global route reads better
in both trials because it is read after the full route (T-O11 has the netlist of T-F8); the two estimates were not
compared path by path.

Result
======

Neither change clears the corner, which holds three flows that this floorplan sends through the same edge: bank
0's read data up to its pair select, the pipes' write data down to bank 0's buffers, and the far pairs' read
data down to the skid. Twelve trials have now missed the limit (T-O1 to T-O12). What would remove the crossing
is a skid at the strip's height with the ``rt_data`` pins beside it, which changes the tile's pins and with them
the top's return trunk. It was tried next (T-O13 to T-O17).

The tile's route target therefore no longer takes an allowance. ``TILE_GRT_OVERFLOW_LIMIT`` is 0, the detailed
route prints the overflow against it and goes on, and ``make tile-grt-overflow``, one of the project's checks in
``make signoff``, fails on the figure of the layout that was built. The miss stays in ``signoff/pending``.
