==========================================================
T-F8 and S-F14, make signoff of the register-block repairs
==========================================================

Plain ``make signoff`` on a new clone of commit 5bd8466 with an empty build folder, at 8 threads for the tile's
layout, 4 for the top's and 14 jobs for each sign-off run. The commit holds the register-block repairs (request
synchronisers of three stages, the snapshot that waits for the core after a fabric reset, the shift window
between ``hclk`` and ``clk``), the scan stitch that moves the ``scan_out`` buffers beside their pins, the new
bench run and unit test, and the recorded exception figures. The tile's RTL did not change, and the tile was
rebuilt to the figures of T-F8.

.. code-block:: text

   global route overflow 175, limit 0
   tile-route: router violations 0
   top-route: global route overflow 0 (.../5_1_grt.log, final congestion report), limit 0
   SIGNOFF PASS sb_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sicklebill: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   func_slow        -61.25      -538.65     21      30.62         0.00      0    30s  FAIL
   func_fast             -            -      -      -4.59       -21.09      7    28s  FAIL
   shift_slow       120.90         0.00      0      30.62         0.00      0    28s  PASS
   shift_fast            -            -      -      -4.59       -21.09      7    36s  FAIL
   clk slow: 126967 sinks, insertion max 694.5 ps, min 608.0 ps, skew 86.5 ps
   hclk slow: 359 sinks, insertion max 184.8 ps, min 175.8 ps, skew 9.0 ps
   PASS scan_shift_top (16 chains of 7915 to 7987 flops)
   make signoff exit 2 after 6683 s

The lock item is not applicable in a clone outside the project's own folder. The tile's scan shift test, the size
report, the top's scan shift test at both edges of the shift window (``hclk`` 2.5 and 7.5 ns behind ``clk``), the
latency test and the four-state reset test passed. The tile's overflow check, the flat timing and the clock
insertion failed. ``make handoff`` in the same clone then passed.

A first clean run, of commit 03f332e, built the same layouts to the same figures and failed only the top's
record check: the new constraints have 19 exceptions over 1,437 endpoints with a largest max delay of 2.432 ns,
against 18, 1,498 and 2.876 ns recorded. Commit ec93fe6 records them (``signoff run --only exceptions --record``
on that run's top), and this run passes the check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - S-F12 (commit c63edc3)
     - S-F14 (commit 5bd8466)
   * - top sign-off setup, hold
     - +0.9 ps, +6.0 ps
     - +4.4 ps (``in_tdata[16]``), +10.6 ps (``in_tdata[53]``, FF)
   * - flat setup at SS, hold at FF
     - +2.23 ps, +9.76 ps
     - -61.25 ps (21 outputs), -4.59 ps (7 ``eg_tdata``)
   * - flat shift setup at SS
     - +198.38 ps
     - +120.90 ps
   * - ``clk`` insertion, skew at SS
     - 689.1 ps, 87.9 ps
     - 694.5 ps, 86.5 ps
   * - top mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - logic cells as routed, SLVT share
     - 537,251, 17.29%
     - 536,573, 17.18%

The lockup latches' hops between ``clk`` and ``hclk`` are now timed in shift, against the 2.53 ns of
uncertainty that the window adds: the worst is +1.22 ns of setup at SS (``scan_lockup_13_in`` into
``u_regs.copy_stall_cycles[54]``) and +1.66 ns at FF. No hop is among the ten worst hold paths of either corner,
which are all the report lists. The flat miss on
the output ports is diagnosed in runs/top_f13_scan_port_buffers.rst and listed in ``signoff/pending``.

The new top mutant survivor is the snapshot toggle's third synchroniser stage inverted
(``rtl/sb_sync.sv``, in ``u_counters.u_sync_snapshot``). By reasoning it differs only before the first core
reset, which absorbs it; no proof was run.

Not run here: ``make tail-read-proof``, ``make drain-order-proof`` and ``make request-race``, which runs in CI
(passed on commit 5bd8466). The flat timing was not read on the flow's extraction.
