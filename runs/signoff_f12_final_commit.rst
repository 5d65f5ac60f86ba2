===========================================================
T-F8 and S-F12, make signoff of the bench's test-mode reset
===========================================================

Two things had stood open beside the layouts after the clean-checkout ``make signoff`` of commit 0bd7baa. The
top's mutant check left a survivor that a run with ``test_mode`` high would catch, and the hand-off's SPEF and
top Liberty came from the flow's own extraction, on which the top misses setup by 32.9 ps, while both levels are
signed off on the sign-off command's. Commits 50d87a6 and 405f1f9 change the hand-off and the bench. The layouts
are not changed, and this run rebuilds them from a clean checkout of commit 405f1f9.

Bench
=====

The ``core_reset`` run takes a third core reset in mid-traffic with ``test_mode`` high (``scan_en`` low) from the
fall of ``rst_n`` until 12 edges after its release. The synchroniser is bypassed there, so every bound after
release is two edges shorter. Refill is stopped for that reset, because ``test_mode`` holds every clock gate
open. A hand-made copy of the surviving mutant (the raw reset's term of the bypass stuck at 1) fails the run:

.. code-block:: text

   ERROR in_tready 1 3 edges into a core reset
   ERROR rf_ready 1 3 edges into a core reset
   BENCH FAIL

The top's sign-off mutant check now catches it, and the one survivor left at the top, the tail table's read
enable held high, is proved equal to the design at the tail pipe's strobes by ``make tail-read-proof``
(commit 19d161b, outside ``make signoff``).

Hand-off
========

``make handoff`` runs the sign-off command's parasitics item on each level's final database and hands off its
SPEF for every corner, and the top's Liberty is written again from it. The tile's Liberty stays the one with
which the top was built and signed off. On the working copy's build of the same layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - hand-off on the flow's extraction (0bd7baa)
     - hand-off on sign-off's extraction (50d87a6)
   * - top, functional setup at SS
     - -32.86 ps on 713 endpoints (``rf_data[6]``)
     - +4.34 ps (``in_tdata[357]``)
   * - top, functional hold at FF
     - +8.81 ps
     - +5.87 ps (``in_tkeep[28]``)
   * - tile, functional setup at SS, hold at FF
     - +17.25 ps, +10.65 ps
     - +22.92 ps, +10.01 ps
   * - flat setup at SS, flat hold at FF
     - -45.44 ps, -18.94 ps
     - +2.23 ps, +9.76 ps
   * - ``clk`` insertion and skew at SS
     - 668.0 ps, 114.0 ps
     - 689.1 ps, 87.9 ps

make signoff from a clean checkout
==================================

``make signoff SIGNOFF_RECORD=--record`` ran as one command on a fresh clone of commit 405f1f9 with an empty
build folder and ended after 3 hours 33 minutes (12,757 s) with exit 2, on the clock insertion alone. A release
run of the tile's sign-off ran beside the layouts and CI beside the tile's sign-off. The layouts, the ECO lines,
every sign-off figure and every figure of the project's checks came out as in the run of commit 0bd7baa, and
``runs/signoff.csv`` did not change.

.. code-block:: text

   SIGNOFF PASS sb_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1483 s
           note: survivor 17 (all): rtl/sb_tail_ram.sv:12: u_tile5.g_pipe[0].u_pipe.u_table.read_enable stuck at 1 ...
   PASS  drc          3 of 3 items passed, 6886 s
   SIGNOFF PASS sicklebill: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   func_slow          2.23         0.00      0      28.20         0.00      0    51s  PASS
   func_fast             -            -      -       9.76         0.00      0    59s  PASS
   FAIL clock insertion slow: clk insertion 689.1 ps over 590 ps
   PASS scan_shift_top (16 chains of 7915 to 7987 flops)

.. list-table::
   :header-rows: 1

   * - figure
     - 0bd7baa
     - 405f1f9
   * - top mutants caught, control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - tile mutants caught, control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - setup at SS, hold at FF at sign-off (tile, top)
     - +27.4, +10.0 ps; +0.9, +6.0 ps
     - the same
   * - flat setup at SS, hold at FF; clock insertion and skew
     - +2.23, +9.76 ps; 689.1, 87.9 ps
     - the same

``make handoff`` then ran in the same clone in 25 minutes and rebuilt every view, with the SPEF of sign-off's extraction
(``runs/handoff_reports.txt``). CI (``.ci/run`` with an empty home folder, on a clone of commit 405f1f9) passed
in 1,085 s beside the tile's sign-off.

What failed or was not checked
==============================

- The clock insertion misses its 590 ps, as in the record of T-F8 and S-F12 on the clock ECO.
- ``signoff run --release`` gave SIGNOFF PASS at the tile on the working copy's build of commit 50d87a6, whose
  bench lacks the third core reset. It was not run at the top.
- Which of the two extractions is nearer the silicon was not examined, and the tile's Liberty rests on the
  flow's.
- The two tile survivors in the drain have no test and no proof (see the tests' notes on the mutant check).
