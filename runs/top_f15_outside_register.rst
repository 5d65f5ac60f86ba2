==============================================================
S-O8 to S-O10 and S-F15, port budgets against the tiles' clock
==============================================================

The clean-checkout ``make signoff`` of commit 5bd8466 (S-F14 with T-F8) passed the sign-off command at both
levels, but flat timing across both levels missed setup at SS by 61.25 ps on 21 output ports and hold at FF by
4.59 ps on 7 ``eg_tdata`` ports, and the clock insertion had grown from 689.1 ps (S-F12) to 694.5 ps. The tile
did not change in any of the runs below: every one uses T-F8, rebuilt to the same netlist and views.

Cause
=====

Both analyses count the port budgets from the register nearest the mean clock arrival, which the sign-off
helper picks. In the top alone the tiles are blocks, so that register is a spine register, and in S-F14 it was
one of the base strip (``u_bcast0.head_need[6]`` at SS). The base strip's output registers share most of their
clock path with it, and the timer credits an output path with that shared path's early and late spread. Flat,
the mean includes the tiles' registers and the reference is a tile register, which shares only the port and the
trunk's root. The same output path of S-F14 read:

.. code-block:: text

   top alone   scan_out[12]  clock reconvergence pessimism  72.32   slack   4.65 (MET)
   flat        scan_out[12]  clock reconvergence pessimism   9.99   slack -61.25 (VIOLATED)

The means themselves agreed to 1.6 ps at SS (638.5 ps for the spine's registers, 637.1 ps for the whole block),
so the miss was the shared path, not the registers' place in time. Inputs get no such credit in either analysis.
The layout's repairs and the ECO timed only the spine register's budget, so nothing asked the outputs for the
missing 62 ps. The route of S-F14 also left the latest tile some 5 ps later than S-F12's, and each row's tap
drove a buffer beside each tile pin, about 25 ps at SS that every SRAM clock pin behind it carried.

Fix
===

- The layout's constraints add a second budget to every output after the tree, with both corners loaded: the
  same 400 ps, counted from a tile clock pin plus the tile's own mean register latency, early at SS (188.4 ps)
  for setup and late at FF (149.1 ps) for hold. The tile's views now write that latency beside each Liberty
  view. On S-F14 this budget read -61.15 ps and -10.53 ps, against the flat -61.25 ps and -4.59 ps.
- The routed repair hands its extraction to the timer before it reads the constraints. Without it the
  constraints were read on a timing without wires, which had also picked the reference register there.
- The row taps drive the tile pins directly. The clock ECO may pad with SLVT ``BUFx6f`` and ``BUFx12f`` as
  well, and never pads a tile past the aim.
- The ECO's hold-buffer trim lists its paths by name before it takes a buffer out (it stopped on a destroyed pin
  in S-O5 and S-O9), the hold repair runs again while a round gains, and the last register pins short of the
  hold margin each get a small SLVT buffer of their own where setup allows.

Trials
======

S-O8 put the tiles' arrival into a virtual clock's output delays as fixed numbers and dropped the tile drivers.
The outputs then met flat timing, but the clock ECO padded four tiles 11 ps past the aim with plain buffers, the
whole block's mean moved later than the spine register's, and 249 stream inputs missed flat setup by up to
5.96 ps (``in_tdata`` into ``u_ingest``). The insertion fell to 682.0 ps.

S-O9 gave the stream inputs the same fixed budgets and the ECO the finer pads. A fixed number serves one corner
only: the inputs' hold at SS was counted from the fast corner's early arrival, 166 ps too soon, the routed
repair inserted hold buffers for it and ended at -464.7 ps of setup, and the ECO stopped in its hold trim.

S-O10 counts the outputs' second budget from a tile pin, so that the arrival follows each corner and each
stage's parasitics, and leaves the inputs with the spine register alone. Flat timing passed, with 667.1 ps of
insertion, but the top's own sign-off missed hold at FF by 6.8 ps on eight stream inputs, which one round of
the ECO's hold repair had left 7 ps short with 70 ps of setup to spare. The ECO's last-end repair took that to
+6.0 ps of hold and +5.0 ps of setup in its own reading, and S-F15 is that layout from a clean checkout.

Result
======

Plain ``make signoff`` on a new clone of commit 99808b2 with an empty build folder, at 8 threads for the
tile's layout, 4 for the top's and 14 jobs for each sign-off run:

.. code-block:: text

   make signoff exit 2 after 6178 s
   SIGNOFF PASS sb_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail cell_area_um2: 10356, recorded as 10831 (within 217)
   SIGNOFF FAIL sicklebill (not signed off): 28 passed; failed: record; ...
   func_slow          4.17         0.00      0      29.97         0.00      0    28s  PASS
   func_fast             -            -      -      10.01         0.00      0    25s  PASS
   shift_slow       112.20         0.00      0      29.97         0.00      0    26s  PASS
   shift_fast            -            -      -      10.01         0.00      0    28s  PASS
   clk slow: 126967 sinks, insertion max 667.1 ps, min 577.8 ps, skew 89.3 ps
   global route overflow 175, limit 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - S-F14 (commit 5bd8466)
     - S-F15 (commit 99808b2)
   * - flat setup at SS, functional mode
     - -61.25 ps on 21 output ports
     - +4.17 ps
   * - flat hold at FF, functional and shift modes
     - -4.59 ps on 7 ``eg_tdata`` ports
     - +10.01 ps
   * - flat shift setup at SS
     - +120.90 ps
     - +112.20 ps
   * - ``clk`` insertion, skew at SS
     - 694.5 ps, 86.5 ps
     - 667.1 ps, 89.3 ps
   * - mean register arrival at SS, FF
     - 637.1 ps, 498.7 ps
     - 608.0 ps, 479.1 ps
   * - top sign-off setup, hold
     - +4.4 ps, +10.6 ps
     - +4.4 ps, +6.2 ps (record check fails)
   * - logic cells as routed, SLVT share
     - 536,573, 17.18%
     - 530,322, 17.02%

The top passed every sign-off item but its record check: the top's cell area fell from 10,831 to 10,356 um2,
4.4% below the recorded figure against a 2% band, because the ECO now takes out more hold buffers and the
layout needs fewer. The top's sign-off therefore does not give SIGNOFF PASS in this run, and ``signoff/pending`` lists it.
Afterwards ``signoff run --only placement --record`` on the same layout wrote 10,355.9 um2 to
runs/signoff.csv; no whole sign-off run has been made against the new record. The tile's overflow check and the clock insertion failed as before; flat
timing passed in all four sessions. The top's own sign-off met setup by 4.4 ps at SS and hold by 6.2 ps at FF
(``u_ingest.head_tuple[2]``).

``make handoff`` then passed in the same clone (676 s), and runs/handoff_reports.txt holds its excerpts.
Not run on S-F15: the proofs of the surviving mutants, and the flat timing on
the flow's own extraction. CI passed on commit 99808b2 in 531 s.

Whole sign-off of the top against the new record
================================================

``signoff run signoff/sicklebill.toml -j 14`` ran once more, in full, on the same clone and build folder, so on
the S-F15 database of that ``make signoff``, with the configuration of commit e51d509. That commit differs from
99808b2 only in documents, run records and the pending list, and its runs/signoff.csv holds the cell area
recorded from this layout. Nothing was rebuilt. The run took 3,681 s, 3,673 of them in the DRC of the merged
GDS:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 262 s
   PASS  drc          3 of 3 items passed, 3673 s
   PASS  record       28 of 28 items passed, 0 s
   figures: ... cell_area_um2=10356 ... setup_slack_ns=0.004403 hold_slack_ns=0.006241 ...
   SIGNOFF PASS sicklebill: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff exit 0 after 3681 s

Every item gave the figures of the first run (setup +4.4 ps at SS, hold +6.2 ps at FF), and the record check
now passes, so the top of S-F15 gives SIGNOFF PASS and ``top_record`` leaves ``signoff/pending``. The lock
check does not apply in that clone, which has no locked limits beside it; the project's limit files were
compared with the locked ones in the working checkout and are the same. The sign-off of S-F15 in the table of
targets (port skew, coverage, mutants, IR drop, DRC and LVS) is this layout's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - T-F8
     - S-F15
   * - port skew, worst corner
     - 18.4 ps (SS)
     - 15.7 ps (FF), 10.2 ps at SS
   * - static IR drop, VDD and VSS
     - 1.16%, 0.92%
     - 1.15%, 1.04%
   * - lines and branches covered
     - 100%, 100%
     - 99.7%, 99.2%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - DRC violations judged, LVS
     - 0, pass
     - 0, pass
   * - worst hop between ``clk`` and ``hclk`` in shift, setup
     - 
     - +1.26 ns (SS), +1.66 ns (FF)

The project's checks were not run again, since the database did not change, and the design stays unsigned on
the clock insertion and the tile's overflow.

