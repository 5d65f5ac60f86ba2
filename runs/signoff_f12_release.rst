==============================================
T-F8 and S-F12, make signoff with release bars
==============================================

The clean-checkout ``make signoff`` of commit 405f1f9 gave SIGNOFF PASS at both levels, but later commits added
the tail table proof and changed the top's route target, and ``signoff run --release`` had been run only at the
tile. This run repeats ``make signoff`` on a fresh clone of commit c5c32df, with the release bars at both levels.
The RTL, bench, constraints and layout scripts are those of commit 405f1f9.

First attempt
=============

``make signoff SIGNOFF_RECORD='--record --release'`` rebuilt both layouts, and then the sign-off command refused
to start at either level:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with ``runs/signoff.csv``, so it cannot write that record in the same run. The
project's checks then ran without the sign-off command's parasitics, and the make ended with exit 2 after 2,495 s.
Nothing of that attempt is used below.

The run
=======

``make signoff SIGNOFF_RECORD=--release`` ran as one command on a new clone of commit c5c32df with an empty build
folder, at 8 threads for the tile's layout, 4 for the top's and 14 jobs for each sign-off run. The release run
compares its figures with the record of the clean-checkout run of commit 405f1f9, and the record item passed at
both levels.

.. code-block:: text

   global route overflow 175, limit 200
   tile-route: router violations 0
   top-route: global route overflow 0 (.../5_1_grt.log, final congestion report), limit 0
   SIGNOFF PASS sb_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sicklebill: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS flat timing func slow
   PASS flat timing func fast
   PASS flat timing shift slow
   PASS flat timing shift fast
   FAIL clock insertion slow: clk insertion 689.1 ps over 590 ps
   clk slow: 126964 sinks, insertion max 689.1 ps, min 601.2 ps, skew 87.9 ps

The lock item is not applicable in a clone outside the project's own folder, where the locked limits are not
beside it. The size report, both scan shift tests of the routed levels, the latency test and the four-state reset
test passed. The clock insertion failed as before, so the make ended with exit 2 after 10,434 s (2 hours 54
minutes): layouts 34 minutes, the tile's sign-off 42 (its DRC 32), the top's 92 (its DRC of the merged GDS
92, run beside the other items) and the project's checks 6. Formal proofs of the drain ran beside the layouts and the tile's
sign-off on two threads. ``make handoff`` in the same clone then ended with exit 0 in 1,235 s, and
``runs/handoff_reports.txt`` is its excerpt.

Results
=======

Every figure below equals that of the run of commit 405f1f9, at the same pinned thread counts. Whether the
databases are equal byte for byte was not compared.

.. list-table::
   :header-rows: 1

   * - figure
     - sb_tile (T-F8)
     - sicklebill (S-F12)
   * - verdict with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, functional
     - +27.4 ps
     - +0.9 ps
   * - hold at FF
     - +10.0 ps
     - +6.0 ps
   * - port skew at SS
     - 18.4 ps
     - 16.1 ps
   * - static IR drop
     - 1.16%
     - 1.15%
   * - mutants caught
     - 27 of 30 (90%), 20 of 20 in control
     - 29 of 30 (97%), 20 of 20 in control
   * - DRC violations
     - 0
     - 0
   * - flat setup and hold, functional, on sign-off's extraction
     - +2.23 ps at SS, +9.76 ps at FF
     -
   * - ``clk`` insertion and skew at SS
     - 689.1 ps and 87.9 ps, against 590 ps and 100 ps
     -

Not run here: ``make tail-read-proof``. CI passed on a clean checkout of commit 44e416b, which adds the drain
order proofs and these documents, in 606 s. The misses of ``signoff/pending`` stand: the
clock insertion, the tile's global route overflow with its allowance of 200 tracks, and the agreement of the two
extractions.

The tile's overflow
===================

The figure of 175 tracks is the one that the tile's global route stage ends with. Its log shows the main route
ending at 74 tracks after its 30 congestion rounds, the incremental updates after repair_design and
repair_timing at 93 and 99, and the last update, which follows no change of any net, at 175. A trial on the same
database after the clock tree, outside the flow and not timing driven, gave 74 with 30 rounds and 82 with 100, so more rounds do not
clear the overflow; its cause stays the floorplan's, at the strip's lower edge in front of bank 0.
