==================================================================
S-F13, S-F14 and S-O7, top layouts of the register-block repairs
==================================================================

Commit 12874c3 gave the core's request synchronisers three stages, made the register block wait for the core
after a fabric reset before it sends a snapshot request, and related ``clk`` and ``hclk`` in the shift
constraints. The tile's RTL did not change. The tile was rebuilt on a new machine from an empty build folder and
the top was laid out again from synthesis (S-F13), at 8 threads for the tile and 4 for the top.

The top's routed repair ended at -163.0 ps of setup on the flow's extraction, and the ECO on sign-off's
extraction could not repair anything: its worst endpoint was a port whose buffer is held from repair.

.. code-block:: text

   routed repair: setup slack -163.0 ps, hold slack 10.1 ps
   eco: before, setup -229.0 ps, hold -15.5 ps
   eco: after, setup -229.0 ps, hold 3.8 ps
   fail setup/func/SS: -0.11919 ns (at least 0), u_return2.out_valid_q$_DFF_P_/QN to u_return1.next_q$_DFF_P_/D; 45 of 31821 endpoints miss, by 1.18 ns in all
   fail output_setup/func/SS: -0.12485 ns (at least 0), u_counters.u_stall_cycles.low[7]$_DFF_P_/QN to scan_out[8]; 3 of 676 endpoints miss, by 0.2433 ns in all

(the last two lines from ``signoff run --only slack`` on the routed S-F13.)

Cause. Before stitching, the RTL drives ``scan_out[j]`` from the last tile of chain ``j``, so the port buffer
and the buffers ahead of it were placed beside that tile, up to row 3, and the port buffer is then held from
repair to the end. The stitch redrove those buffers from the chain's new last flop in the base strip and left them
where they were. ``scan_out[8]`` left a counter flop at (100, 29) um, climbed to a buffer at (177, 379) um and came
back down through the port buffer at (177, 318) um to its pin at (0, 31) um. The port buffer drove 74 fF of wire
with a 0.67 ns edge. S-F12 had the same stitch, and which chains ended far from their buffers depended on
placement. Because repair could not touch the held buffer, the ECO's setup repair stopped at that endpoint and
left 45 station paths of 5 to 119 ps behind it.

Fix (commit b257a52). The stitch follows the buffers from each chain's exit to its ``scan_out`` port and moves
them beside the pin, inside the core, so that the long wire lies on a net that repair can drive. All 16 ports
moved 4 to 9 buffers. The next layout (S-F14) met setup by 2.8 ps after the routed repair and by 5.1 ps after
the ECO, both on the flow's extraction, and sign-off's slack check passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - S-F13
     - S-F14
   * - routed repair, setup and hold (flow's extraction)
     - -163.0 ps, +10.1 ps
     - +2.8 ps, +10.0 ps
   * - ECO, setup before and after (sign-off's extraction)
     - -229.0 ps, -229.0 ps
     - -60.1 ps, +5.1 ps
   * - sign-off setup at SS
     - -124.9 ps (``scan_out[8]``)
     - +4.4 ps
   * - sign-off hold
     - +4.3 ps
     - +10.6 ps

S-F14 is the layout that ``make signoff`` rebuilt on a clean checkout of commit 03f332e
(runs/signoff_f14_register_repairs.rst). There the top's own sign-off passed, but flat timing missed setup on
21 output ports by up to 61.25 ps (``scan_out[12]``, ``scan_out[10]``, ``rf_ready``) and hold at FF on 7
``eg_tdata`` ports by up to 4.59 ps:

.. code-block:: text

   func_slow        -61.25      -538.65     21      30.62         0.00      0    29s  FAIL
   func_fast             -            -      -      -4.59       -21.09      7    30s  FAIL

The flat analysis counts port budgets from the mean register arrival of the whole block, 637.1 ps at SS, where
the tiles' registers weigh most, and the base strip's output registers, which the clock ECO pads up to the latest
tile driver, launch about 700 ps late. Each chain's base share was a quarter of a band of the base strip, so
chains 9 to 11 and 13 to 15 ended 100 to 300 um from their pins, and ``scan_out[12]`` ran from
``u_bcast0.credit_q[12]`` through two repeaters and two hold buffers. ``rf_ready`` carries six hold buffers
that the top's own hold budget at FF asks for.

S-O7 (trial, not kept). Each chain's base share became one stripe across the strip, taken out to the right and
back, ending at its flop nearest its ``scan_out`` pin. Every chain then ended at a counter flop beside the scan
pins, and the flat setup miss fell from 61.25 to 19.7 ps, now on ``rf_ready``, ``in_tready`` and ``eg_tvalid``
with the scan ports within 5.6 ps. Flat hold passed (+8.07 ps at FF). But the top's ECO ended 1.8 ps short of
hold, and the top's own sign-off missed hold at FF by 2.1 ps on four stream inputs (``in_tdata[43]`` into
``u_ingest.head_tuple[43]``), so this stitch was not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - S-F14
     - S-O7
   * - top sign-off setup, hold
     - +4.4 ps, +10.6 ps
     - +4.6 ps, -2.1 ps
   * - flat setup at SS
     - -61.25 ps, 21 ends
     - -19.72 ps, 10 ends
   * - flat hold at FF
     - -4.59 ps, 7 ends
     - +8.07 ps

Not checked: whether S-F12's layout would have met the same faults on another placement. The station paths of
S-F13 were not examined one by one, since the ECO had not worked on them. The output ports' budgets against both
references (the top's registers and the whole block's) were not given to the ECO, which repairs on the top's
alone.
