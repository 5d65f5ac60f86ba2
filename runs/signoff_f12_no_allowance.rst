==================================================
T-F8 and S-F12, make signoff without an allowance
==================================================

The tile's route target used to accept up to 200 tracks of global route overflow. From commit 3785414 the limit
is 0: the detailed route prints the figure and goes on, and ``make tile-grt-overflow`` checks it among the
project's checks of ``make signoff``. This run is plain ``make signoff`` on a new clone of commit c63edc3 with an
empty build folder, at 8 threads for the tile's layout, 4 for the top's and 14 jobs for each sign-off run. The
RTL, bench, constraints and layout scripts are those of the run of commit c5c32df. A first start on commit
fb9b5e2 was stopped during the top's layout to free the cores for the trials T-O13 to T-O17, and nothing of it is
used.

.. code-block:: text

   global route overflow 175, limit 0
   tile-route: detailed routing goes on; make tile-grt-overflow reports the miss
   tile-route: router violations 0
   top-route: global route overflow 0 (.../5_1_grt.log, final congestion report), limit 0
   SIGNOFF PASS sb_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sicklebill: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   global route overflow 175, limit 0
   PASS flat timing func slow
   PASS flat timing func fast
   PASS flat timing shift slow
   PASS flat timing shift fast
   FAIL clock insertion slow: clk insertion 689.1 ps over 590 ps
   clk slow: 126964 sinks, insertion max 689.1 ps, min 601.2 ps, skew 87.9 ps

The lock item is not applicable in a clone outside the project's own folder. The tile's scan shift test, the size
report, the top's scan shift test, the latency test and the four-state reset test passed. The overflow check and
the clock insertion failed, so the make ended with exit 2 after 10,264 s (2 hours 51 minutes). ``make handoff``
in the same clone then ended with exit 0 in 1,179 s, and ``runs/handoff_reports.txt`` is its excerpt.

Every figure equals that of the runs of commits 405f1f9 and c5c32df at the same thread counts: tile setup +27.4 ps
and hold +10.0 ps at sign-off, top +0.9 ps and +6.0 ps, flat setup +2.23 ps at SS and hold +9.76 ps at FF on
sign-off's extraction, shift setup +198.38 ps, ``clk`` insertion 689.1 ps and skew 87.9 ps, 537,251 logic cells
as routed, SLVT 17.29% of them. Whether the databases are equal byte for byte was not compared.

Not run here: ``make tail-read-proof`` and ``make drain-order-proof``. The misses of ``signoff/pending`` stand:
the clock insertion, the tile's global route overflow, and the agreement of the two extractions.
