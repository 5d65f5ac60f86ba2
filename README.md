# Sicklebill-PRT

Sicklebill-PRT is a 512-way streaming hash partitioner with linked-page output, built in ASAP7 for
1.125 GHz. It takes four 128-bit tuples (64-bit key, 64-bit row ID) a cycle on a 512-bit AXI4-Stream
ingest, hashes each key with CRC-32C to one of 512 partitions, and writes every partition out on a
512-bit egress as a chain of 16-tuple pages, each page carrying the host page number of the next. The
block is a spine and eight identical hardened tiles of 64 partitions each, with 88 SRAM macros. The
specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst) and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

<img src="doc/images/sicklebill_place.png" width="200" alt="placed top level">

The top level S-F11 as placed, on the outline set at RTL freeze, 414.72 x 1030.86 um: eight tiles (four R0 on
the right, four MY on the left) beside the spine, with ingest, egress and refill pins on the bottom edge and the
AHB-Lite pins on the left. `make pictures` draws it from the placed database.

## Status

The block is **not signed off**. Each level gives SIGNOFF PASS on its own (tile T-F8, top S-F11), but the
timing and the clock across both levels miss their limits, so release 1.0 is not signed off.

`make signoff SIGNOFF_RECORD=--record` ran as one command from a clean checkout of commit 043df7b and gave
the figures below (tile T-F8, top S-F11; the record is
[runs/signoff_f11_clean_checkout.rst](runs/signoff_f11_clean_checkout.rst)). The same command on commit c9fbcc6,
whose layouts are the same, gave SIGNOFF PASS at the tile and failed the top on one item, the crossing of
`scan_in` in the functional mode, which commit 043df7b lists with its reason. Later commits change only the
README, the documents, the run records, the pending list and `runs/signoff.csv`.

| piece of work | state |
|---|---|
| specification, interface, integration notes, bus plan, review table | closed; review rows 6.1 to 6.6 cover the review of the first pass |
| reference model, RTL of both levels, self-checking testbench | closed; all runs pass at both levels |
| latency test, four-state reset test | closed, both pass in `make signoff` |
| CI (`make ci`) | closed; passes on a clean checkout in 9 minutes |
| layout of both levels on the outline set at RTL freeze | done (T-F8, S-F11); the top's global route ends at 0, the tile's 175 tracks over with an allowance of 200 |
| sign-off of the tile | SIGNOFF PASS (T-F8) |
| sign-off of the top | SIGNOFF PASS (S-F11) |
| flat timing, clock insertion and skew across both levels | run in `make signoff`, both fail (see Open items) |
| size report, scan shift of both routed levels | pass |
| hand-off views (`make handoff`) | closed for both levels, built in the clean checkout of commit 043df7b: GDS, LEF, Liberty of three corners, netlists, SPEF of each corner, SDC, timing reports ([runs/handoff_reports.txt](runs/handoff_reports.txt), S-F11 and T-F8) |
| release 1.0 | tagged `v1.0` (see below), not signed off |

Release 1.0 is tag `v1.0`. Its design, constraints and scripts are those of commit 043df7b, on which the
clean-checkout `make signoff` gave the figures here; the tagged commit adds only these documents and records.
`signoff run --release` was not run, because the misses below stand.

## Open items

The misses stand in `signoff/pending` with their figures and causes.

- Flat timing across the levels (S-F11 with T-F8): functional setup -39.2 ps at SS on 902 endpoints, the worst
  `rf_data[27]` into `u_refill.word_q[27]`, and hold -11.7 ps at FF on 170 endpoints, the worst `eg_tdata[408]`;
  shift hold misses by the same 11.7 ps. The flat analysis counts the port budgets from the block's mean register
  arrival (591.7 ps at SS), and the base strip's port registers are clocked some 50 ps before it. The top alone,
  on the tiles' views, meets setup by 2.5 ps and hold by 2.7 ps at sign-off.
- Clock insertion 664.5 ps at SS against 590 ps, and skew 123.2 ps against 100 ps (S-F11, `make
  clock-insertion`). Top flops see 541.3 to 624.5 ps, tile flops 558.5 to 643.6 ps and the SRAM clock pins 580.1
  to 664.5 ps. Five attempts have missed the insertion: three trunk designs, the rework of the tile's and spine's
  trees (runs/clock_c1_tile_spine_trees.rst), and S-F10's base feed, which met the top's hold at sign-off and
  widened the skew from S-F9's 99.2 ps by bringing the base strip early at SS.
- The tile's global route after the clock tree ends 175 tracks over the derated capacity (T-F8), all at the
  strip's lower edge in front of bank 0; ten floorplan trials brought the frozen RTL to 73 (T-O7). The route
  target allows 200, and the detailed router leaves no violation. The top's global route ends at 0 and has no
  allowance.
- The hand-off SPEF and Liberty come from the flow's own extraction, on which the top misses setup at SS by
  34.9 ps (705 endpoints, return station 0 to the egress register), while sign-off's extraction gives +2.5 ps.
  The two extractions differ on the clock feeds by about a fifth (run record of T-F8 and S-F10).
- The top's crossing entry for `scan_in` is taken on its reason; the crossing check does not verify it.
- Keys sent in partition order (16 beats in a row to one tile) give 2.4153 tuples a cycle at `INTAKE_DEPTH` 8;
  the requirement bounds only this burst tolerance by the intake depth.
- The block has 536,896 logic cells as routed (8 x 56,531 + 84,648 in S-F11 with T-F8, besides taps and fill)
  and 352,196 after synthesis (8 x 39,012 + 40,100), against the requirements' about 194,000 as placed. Repair
  buffers are the largest class of the growth at both levels (*Sicklebill-PRT specification*, Size).

## Targets against measured results

Slack is at the slow corner with 5% OCV and 30 ps setup uncertainty and rests on typical-only SRAM views, so
it is an estimate. Every figure is from the clean-checkout `make signoff` of commit 043df7b (T-F8, S-F11)
unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 888 ps | tile +27.4 ps, top +2.5 ps on the tiles' views at sign-off; flat -39.2 ps | T-F8, S-F11 |
| hold at SS and FF | 8 ps uncertainty | tile +10.0 ps, top +2.7 ps (FF) at sign-off; flat +33.6 ps (SS), -11.7 ps (FF) | T-F8, S-F11 |
| clock insertion, skew | 590 ps, 100 ps | 664.5 ps and 123.2 ps across both levels at SS; hclk skew 6.9 ps | S-F11 (`make clock-insertion`) |
| port skew | 44.4 ps | tile 18.4 ps, top 25.8 ps at SS | T-F8, S-F11 sign-off |
| SLVT share of cells | at most 28% | tile 17.78%, top 14.76%, block 17.30% of logic cells as routed | T-F8, S-F11 (`make size-report`) |
| ingest to pool write, farthest tile | at most 11 cycles | 10 (fourth tuple of one beat), 7 (first) | `make latency` |
| first drain read to egress | at most 8 cycles | 8 | `make latency` |
| sustained rate, random keys | at least 3.96 tuples a cycle | 4.0000 | bench `workload` |
| sustained rate, even spread | at least 3.96 tuples a cycle | 4.0000 | bench `spread` |
| a tile at two tuples a cycle | 2 | 2.0171 (partitions in turn), 1.865 (random beats, floor 1.80) | bench `tile` |
| one partition every cycle | 1 tuple a cycle | 1.0000 alone and in every long mixed window, 0 stall cycles | bench `hot`, `hot_order` |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.7% and 99.2% | T-F8, S-F11 sign-off |
| mutants | 85% of 30, 70% of 20 in control | tile 27 of 30, 20 of 20; top 28 of 30, 20 of 20 | T-F8, S-F11 sign-off |
| static IR drop per rail | 3% (1.5% tile, 1.5% top) | tile 1.16% / 0.92%, top with the tiles' grids 1.15% / 1.04% (VDD / VSS) | T-F8, S-F11 sign-off |
| DRC, LVS | clean | tile and top pass, the top's GDS with the tiles' layout merged | T-F8, S-F11 sign-off |
| tile utilisation | 52% at the outline | 52.06% after placement | T-F8 (`make size-report`) |
| cells | about 194,000 as placed | 536,896 logic cells routed, 352,196 synthesised | T-F8, S-F11 (`make size-report`) |
| SRAM macros | 88 | 88 (11 a tile) | `make size-report` |
| outline | about 1:2.5 | die 414.72 x 1030.86 um, 427,518 um2, 1:2.49; tile 172.8 x 237.6 um, 41,057 um2 | S-F11, T-F8 |
| channels between tiles | at most 12 um | 10.08 um | S-F11 |

The run table and the record of each run are in [runs/index.rst](runs/index.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, package `sb_pkg` |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, which writes the cases in `tests/cases/` |
| `tests/` | the latency test, the four-state reset test, fault patches and cases |
| `constraints/` | SDC by level and mode (`func`, `shift`), in ps and fF |
| `flow/` | floorplan, pins, macros, power grid, scan swap and placement scripts of both levels |
| `tools/` | synthesis scripts, make includes and notes for the tools that run each step |
| `signoff/` | sign-off configuration of both levels, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, bus plan, review table |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is its sign-off, and the synthesis, layout, simulation
and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions, together
with OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Verilator and Python 3 with docutils.
`make pictures` also needs ImageMagick's `convert`; it redraws the pictures in `doc/images` from the
placed layouts.

## Test command

    make ci

It regenerates the cases and compares them with the committed ones, and runs three groups side by side
(`make -j3`): the bench, the mutants and the coverage of both levels under `signoff run --only
lock,design,bench,mutants,coverage`; the tile's flow through placement, held to the floorplan and scan targets,
with its synthesised and placed netlists proved equal to the RTL (and a one-gate fault that must be found
unequal) and the shift test of its stitched chains; and `signoff run --early` on the placed tile and on the top's
netlist, synthesised against the placed tile's views. Then the latency and four-state reset tests run with their
faults. `.ci/run` installs what it needs and calls it.

`.ci/run` passed on a clean checkout of commit 632b1f5 (release 1.0) with an empty home folder in 586 seconds
(10 minutes) on 15 cores, and on commit c9fbcc6 in 555 seconds, against 39 minutes when CI still routed the tile (commit 353aa76).The later commits change the sign-off configuration's
crossing list, the documents and the run records.

`make signoff` takes both levels from their sources to GDS, runs the sign-off command on each (the tile first,
14 cores each) and then the project's checks across the levels: flat timing, clock insertion, size, the scan
shift tests of the routed levels, latency and four-state reset. `SIGNOFF_RECORD=--record` records the
figures in `runs/signoff.csv`. From a clean checkout it took 1 hour 52 minutes on 15 cores (commit c9fbcc6):
about 40 minutes for the layouts of both levels, 15 for the tile's sign-off and 54 for the top's, whose DRC of
the merged GDS runs for 53 minutes beside its other items.

`make handoff` gathers every view that chip integration takes in `build/handoff`: the GDS of both levels (the
top's with the tiles' own layout merged), the LEF of both levels, their Liberty at the slow, typical and fast
corners, the final netlists with their scan chains, the SPEF of each corner, the SDC of both modes, and the
worst paths of each level, mode and corner with the flat timing and clock reports. `make handoff-excerpts`
writes the short excerpts in `runs/handoff_reports.txt`.
