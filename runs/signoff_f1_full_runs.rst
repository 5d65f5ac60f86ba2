====================================================
T-F3 and S-F4, the full sign-off runs of both levels
====================================================

Both levels were signed off in full, in both modes, on the RTL of commit 75de4e8: the tile first (T-F3, with
``--record``), then the top (S-F4) on the tile's views from T-F3, from a checkout of commit eb6088c, whose flow
built S-F4. Both runs were made with ``-j 4`` for the tile and ``-j 8`` for the top. The tile run took 93
minutes and the top run 105 minutes, most of them in DRC.

Tile (T-F3)
===========

Twenty-six checks passed; one failed, and seven had nothing to judge (no frozen view, no antenna rules in the
kit, no goals, faults or earlier record)::

   FAIL  electrical   12 of 13 items passed, 1774 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rt_ready
   PASS  slack        36 of 36 items passed, 1787 s
   PASS  clocks       10 of 10 items passed, 3164 s
   PASS  ir           2 of 2 items passed, 4072 s
   PASS  drc          3 of 3 items passed, 5340 s
   PASS  mutants      2 of 2 items passed, 5578 s
   SIGNOFF FAIL sb_tile (not signed off): 26 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / FF
     - +21.7 ps / +147.1 ps
   * - hold slack, func, SS / FF
     - +38.0 ps / +6.8 ps
   * - clock latency and skew at SS
     - 241 ps, 62.7 ps (clock slew 44.3 ps)
   * - static IR drop
     - 1.19% (8.3 mV)
   * - power on the workload
     - 75.1 mW, of it 67.9 mW in the macros
   * - DRC, LVS
     - 0 violations, clean
   * - coverage, mutants
     - 100% of lines and branches; 90% and 100% in control

Setup repair had removed the input buffer of ``rt_ready``, which left the port on a logic gate. The flow keeps
the buffers that placement puts on the ports from repair since commit 6791349, and T-F5 and T-F6 have one on
``rt_ready``; neither has been signed off in full.

Top (S-F4)
==========

The top's run passed 21 checks and failed eight::

   FAIL  structure    5 of 7 items passed, 87 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": ahb_hreadyout, ahb_hresp
           fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ...
   FAIL  crossings    6 of 7 items passed, 242 s
           fail reset/rst_n: rst_n reaches u_ingest.u_head_gate.u_cell.ENA, which is no flip-flop, ...
   FAIL  lvs          1 of 3 items passed, 522 s
           fail gds/cells: 1 cells differ between the GDS and the database: sb_tile is not drawn as in its library
   FAIL  slack        36 of 45 items passed, 544 s
           fail hold/func/SS: -0.030724 ns (at least 0), scan_in[5] to u_bcast0.head_tuple[415]$_DFF_P_/SI
           fail hold/func/FF: -0.023904 ns (at least 0), in_tkeep[29] to u_ingest.accepted_tuples[2]$_SDFF_PP0_/D; 274 of 31776 endpoints miss
           fail removal/shift/SS: -0.13543 ns (at least 0), rst_n to u_core_reset.u_reset_sync.stage_first$_DFF_PN0_/RESETN
   FAIL  equiv        5 of 6 items passed, 1956 s
           fail macros: 64 of 4704 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed, 2369 s
           error registers: 181 of 13554 registers' next states are undecided, with differences elsewhere: ...
   PASS  electrical   13 of 13 items passed, 535 s
   PASS  clocks       16 of 16 items passed, 2157 s
   PASS  ir           2 of 2 items passed, 1700 s
   PASS  mutants      2 of 2 items passed, 3366 s
   FAIL  drc          2 of 3 items passed, 6298 s
           fail gds/cells: 1 cells differ between the GDS and the database: sb_tile is not drawn as in its library
   FAIL  levels       0 of 1 items passed, 0 s
           fail sb_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL sicklebill (not signed off): 21 passed; failed: equiv, rtl, structure, crossings, drc, lvs, slack, levels

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / shift, SS
     - +14.4 ps / +163.1 ps
   * - hold slack, func, SS / FF
     - -30.7 ps / -23.9 ps
   * - clock latency of the top's registers and skew at SS
     - 798 ps, 84.6 ps (port skew 36.6 ps, clock slew 26.9 ps)
   * - static IR drop of the top's own grid
     - 0.71% (4.95 mV)
   * - power of the top's own cells on the workload
     - 31.4 mW
   * - DRC markers judged, router violations
     - 0, 0

Setup is met at every corner on the tile's views, and the clocks check (port skew, slew, the tree) passes,
with ``hclk``'s port skew, which failed in S-F2 at 166 ps, now within its limit. The misses are:

- Hold on the scan inputs at SS and behind the stream inputs at FF. The top is repaired on its routed
  database since commit c7a858c, which S-F4 predates.
- The removal of ``rst_n`` at the reset synchroniser in shift mode, where the shift constraints time its
  asynchronous clear against ``clk``, and the crossing check, which follows the raw ``rst_n`` through the
  synchroniser's test-mode bypass into clock gate enables and core reset registers. Both need a change of the
  reset synchroniser or of its constraints, which is open.
- LVS and DRC's cell check, because the GDS held the tiles as their LEF abstract; the deck's own rules passed on
  the 845 windows that it ran. The levels check fails because the tile's own run (T-F3) did not pass.
  The merge takes the tile's own GDS since commit 1732935 (S-F7), whose LVS and DRC have not been run.
- The structure check, on two constant AHB-Lite outputs and 35 unread inputs that the interface specifies. The
  configuration lists them since commit 1732935, and a partial run on S-F4 then passes it.
- The equivalence and rtl checks on the tiles' 64 ``scan_in`` pins, which layout stitches into the chains while
  the RTL ties them low. ``[[inserted]]`` takes only ports of the final netlist, so the pins cannot be named;
  the top's scan shift test shows the chains through them. 181 registers stayed undecided.


Not run
=======

The later layouts T-F5, S-F6 (commit c7a858c) and T-F6 (commit f134654) were not signed off in full. They are
judged by the flow's reports and the project's checks, which the README and the run table give.
