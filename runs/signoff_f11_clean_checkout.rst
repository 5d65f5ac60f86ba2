==================================================
T-F8 and S-F11, make signoff from a clean checkout
==================================================

``make signoff SIGNOFF_RECORD=--record`` ran as one command on a fresh clone of commit c9fbcc6 with an empty
build folder, eight threads for the tile and four for the top. It took both levels from their sources to GDS in
about 40 minutes, then ran the sign-off command on each and the project's checks across the levels, and ended
after 1 hour 52 minutes with exit 2. The tile's layout is T-F8 again and the top's is S-F11, the first top
layout with the ECO's hold buffers that keep the setup margin (commit e6c1020). A second build of the same
commit in another folder, by ``make handoff``, gave the same top and tile netlists and DEF, byte for byte.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS sb_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  crossings    6 of 7 items passed, 86 s
           fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_tile4.scan_in[7] (clk)
   SIGNOFF FAIL sicklebill (not signed off): 27 passed; failed: crossings; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL flat timing func slow: setup
   FAIL flat timing func fast: hold
   FAIL flat timing shift fast: hold
   FAIL clock insertion slow: clk insertion 664.5 ps over 590 ps, clk skew 123.2 ps over 100 ps

The top met every timing item at sign-off, DRC of the GDS with the tiles merged (258 rules, 53 minutes), LVS
and static IR drop with the tiles' grids merged. Its one failure came from S-F10's constraint change: setup
from ``scan_in`` is false in the functional mode, so the crossing check takes the port as asynchronous there,
and the 16 ports reach the tiles' chain inputs with no listed scheme. Commit 043df7b lists them as a crossing of
the functional mode, with the reason of the false path (``scan_en`` low deselects ``scan_in`` at the first flop
of every tile chain, and the tile's netlist is proved equal to RTL that never reads it). The crossing check
alone on the same build then passed, 8 of 8 items, with ``other/scan_in`` listed as taken on its reason and
not verified.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - T-F8 / S-F11
   * - tile setup and hold at sign-off (SS, FF)
     - +27.4 ps, +10.0 ps
   * - tile port skew at SS, IR drop VDD / VSS
     - 18.4 ps against 44.4 ps, 1.16% / 0.92%
   * - tile mutants, coverage
     - 27 of 30 and 20 of 20; 100% of lines and branches
   * - top setup and hold at sign-off (SS, FF), on the tiles' views
     - +2.5 ps (``in_tdata[264]``), +2.7 ps (``in_tkeep[28]``)
   * - top port skew at SS, clk and hclk
     - 25.8 ps against 44.4 ps, 5.2 ps against 100 ps
   * - top IR drop VDD / VSS, with the tiles' grids
     - 1.15% / 1.04%
   * - top mutants, coverage
     - 28 of 30 and 20 of 20; 99.7% of lines, 99.2% of branches
   * - flat timing, functional, SS setup / FF hold
     - -39.2 ps on 902 endpoints / -11.7 ps on 170 endpoints
   * - clock insertion and skew at SS
     - 664.5 ps, 123.2 ps
   * - global route overflow, tile / top
     - 175 (limit 200) / 0
   * - logic cells as routed, block
     - 536,896 (8 x 56,531 + 84,648); SLVT 17.30%
   * - top scan shift, latency, four-state reset
     - pass (16 chains of 7,915 to 7,987 flops), pass (10 and 8 cycles), pass

Flat timing
===========

.. code-block:: text

   clocks: clk port budgets count from a mean register arrival of 591.7 ps
   setup func slow: worst -39.17 ps, total -18436.53 ps, 902 violating endpoints
                        647.36  647.36   clock network delay (propagated)
                        400.00 1047.36 v input external delay
   ...                  494.41 1382.41   clock network delay (propagated)   u_refill.word_q[27]
   hold func fast: worst -11.67 ps, total -762.30 ps, 170 violating endpoints   eg_tdata[408]

The flat analysis counts the port budgets from the mean register arrival of the whole block, and the
base strip's registers, which take and drive the streams at the pins, are clocked some 50 ps before that mean.
An early capture takes setup from the inputs, and an early launch takes hold from the outputs. The top alone counts from its own registers and meets both. The
cause is the clock's spread across the levels (top flops 541.3 to 624.5 ps, tile flops 558.5 to 643.6 ps,
SRAM clock pins 580.1 to 664.5 ps at SS). S-F10's base feed, folded beside its roots, met the top's hold at FF
at sign-off and brought the base strip early at SS, which took the skew from 99.2 ps (S-F9) to 123.2 ps.

Hand-off timing
===============

The hand-off reports time each level on the flow's own extraction, which ``make handoff`` writes as the SPEF of
each corner. On it the top misses setup at SS by 34.9 ps on 705 endpoints (``u_return0.out_data[50]`` to
``u_egress.out_data[50]``), while sign-off's own extraction, on which the ECO repaired the top, gives +2.5 ps.
S-F10's record found the two extractions apart on the clock feeds by about a fifth. The hand-off SPEF and
Liberty are therefore the flow's, and their setup figures at the top are pessimistic against sign-off's.

Not run
=======

``signoff run --release`` was not run, since the flat timing and clock insertion misses stand.

Commit 043df7b
==============

The same command on a fresh clone of commit 043df7b with an empty build folder rebuilt both layouts byte for
byte (the same DEF of both levels) and ended with exit 2, on the project's own checks:

.. code-block:: text

   SIGNOFF PASS sb_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sicklebill: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   func_slow        -39.17    -18436.53    902      33.60         0.00      0    27s  FAIL
   func_fast             -            -      -     -11.67      -762.30    170    30s  FAIL
   clk slow: 126964 sinks, insertion max 664.5 ps, min 541.3 ps, skew 123.2 ps

Size report, both scan shift tests, latency and four-state reset pass, with the figures above. ``runs/signoff.csv``
holds this run's record. ``make handoff`` then ran in the same clone and built every view; its excerpts are in
``runs/handoff_reports.txt``.
