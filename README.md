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

The top level as placed (S-F12, whose placement is S-F11's), on the outline set at RTL freeze, 414.72 x
1030.86 um: eight tiles (four R0 on the right, four MY on the left) beside the spine, with ingest, egress and
refill pins on the bottom edge and the AHB-Lite pins on the left. `make pictures` draws it from the placed
database.

## Status

The block is **not signed off**. Each level gives SIGNOFF PASS on its own (tile T-F8, top S-F12), the flat
timing across both levels passes on sign-off's extraction and the skew meets its limit, but the clock insertion
misses its limit by 99 ps and the tile's global route ends 175 tracks over its derated capacity, against 0.

Plain `make signoff`, with no overflow allowance at either level, ran as one command from a clean checkout of
commit c63edc3 and gave the figures below (tile T-F8, top S-F12; the record is
[runs/signoff_f12_no_allowance.rst](runs/signoff_f12_no_allowance.rst)). It gave SIGNOFF PASS at both levels,
with the figures of the clean-checkout runs of commits 405f1f9 and c5c32df (the latter with the release bars,
[runs/signoff_f12_release.rst](runs/signoff_f12_release.rst)). Of the project's checks the tile's overflow
check and the clock insertion failed and the others passed, so the make ended with exit 2 after 2 hours 51
minutes. The layouts are those of commit 0bd7baa, rebuilt to the same figures. Later commits change only the
README, the documents, the run records, the pending list, the hand-off excerpts and a comment in
`tools/flow.mk`.

| piece of work | state |
|---|---|
| specification, interface, integration notes, bus plan, review table | closed; review rows 6.1 to 6.6 cover the review of the first pass |
| reference model, RTL of both levels, self-checking testbench | closed; all runs pass at both levels |
| latency test, four-state reset test | closed, both pass in `make signoff` |
| CI (`make ci`) | closed; passes on a clean checkout in 13 minutes alone (commit 5aed9b5) |
| layout of both levels on the outline set at RTL freeze | done (T-F8, S-F12); the top's global route ends at 0, the tile's 175 tracks over, which `make tile-grt-overflow` fails against 0 |
| sign-off of the tile | SIGNOFF PASS (T-F8) |
| sign-off of the top | SIGNOFF PASS (S-F12) |
| flat timing across both levels | pass on sign-off's extraction (S-F12); fails on the flow's own (see Open items) |
| clock insertion and skew across both levels | skew 87.9 ps passes; insertion 689.1 ps fails against 590 ps |
| size report, scan shift of both routed levels | pass |
| hand-off views (`make handoff`) | built for both levels in the clean checkout of commit c63edc3 (S-F12, T-F8): GDS, LEF, Liberty of three corners, netlists, SPEF of each corner from sign-off's extraction, SDC, timing reports ([runs/handoff_reports.txt](runs/handoff_reports.txt)) |
| release | release 1.1 (tag `v1.1`, S-F12 with T-F8) supersedes release 1.0 (`v1.0`, S-F11); neither is signed off |

Release 1.1 is tag `v1.1` on commit b71d65a, whose layouts are S-F12 with T-F8; release 1.0 is tag `v1.0` on
commit 632b1f5, with the layouts of commit 043df7b (S-F11 with T-F8). S-F12 changes only the top's routed database, by the clock ECO
and the timing ECO's hold-buffer trim, and the extraction that the flat checks read. The release bars of the sign-off command
(`signoff run --release`) pass at both levels in the run of commit c5c32df above, but the misses below stand, so
neither release is signed off.

## Open items

The misses stand in `signoff/pending` with their figures and causes.

- Clock insertion 689.1 ps at SS against 590 ps, on sign-off's extraction (`make clock-insertion`, S-F12 with
  T-F8); 668.0 ps on the flow's. The latest sinks are the SRAM clock pins of tiles 6 and 7, some 258 ps after
  their tile's pin. Six attempts have missed it: three trunk designs, the tile's and spine's trees
  (runs/clock_c1_tile_spine_trees.rst), the base feed folded beside its roots (S-F10) and the clock ECO (S-F12),
  which pads the earlier parts up to the latest tile and cannot bring the latest sink earlier. The skew, 87.9 ps,
  meets its 100 ps.
- The flat checks read the sign-off command's extraction of each level, on which both levels are signed off and
  the top's ECOs repair. On the flow's own extraction the same layouts miss flat setup by 45.4 ps at SS (838
  endpoints) and hold by 18.9 ps at FF (283 endpoints), with 114.0 ps of skew. The two extractions differ by layer
  (the flow's gives M7 less capacitance and M6 more), and which is nearer the silicon was not examined. The
  hand-off now carries sign-off's extraction and the top's Liberty written from it, on which the top meets
  setup at SS by 4.3 ps; on the flow's the top missed it by 32.9 ps (713 endpoints, `rf_data[6]` into
  `u_refill.word_q[6]`). The tile's Liberty, with which the top was built and signed off, rests on the flow's.
- The tile's global route after the clock tree ends 175 tracks over the derated capacity (T-F8), all at the
  strip's lower edge in front of bank 0, where the pairs' read data turns down out of the strip to the output
  skid. Seventeen trials missed: ten floorplan trials brought the frozen RTL to 73 (T-O7), a full route of the
  repaired netlist gives 136 (T-O11), and return pins centred on the strip give 30 to 48 (T-O13 to T-O17), but the
  top with such a tile ended 1 to 25 tracks over and missed setup by more than 100 ps (S-O3 to S-O6,
  [runs/tile_o13_return_pins.rst](runs/tile_o13_return_pins.rst)). No target takes an allowance: the build goes on
  from the route, the detailed router leaves no violation, and `make tile-grt-overflow` fails `make signoff`.
  The top's global route ends at 0.
- The top's ECO stopped with an error in its trim of hold buffers on one trial layout (S-O5): a path listed
  before a buffer was taken out still held that buffer's pin. The layout of S-F12 does not meet this, and
  `flow/top/eco.tcl` is not yet mended.
- The top's crossing entry for `scan_in` is taken on its reason; the crossing check does not verify it.
- Three mutants survive at the tile, all in the drain (the level 1 constant for two slots, and the hold term of
  the closed run in pipe 0). No bench run catches them. `make drain-order-proof` proves each equivalent at the
  drain in the functional mode only (`test_mode` low), with the properties of the drain's neighbours that it
  uses proved on those modules first, and its miters restate the mutant's rules by hand beside one copy of the
  drain ([tests/README.rst](tests/README.rst)). With `test_mode` high the mutants change the drain's order.
- Keys sent in partition order (16 beats in a row to one tile) give 2.4153 tuples a cycle at `INTAKE_DEPTH` 8;
  the requirement bounds only this burst tolerance by the intake depth.
- The block has 537,251 logic cells as routed (8 x 56,531 + 85,003 in S-F12 with T-F8, besides taps and fill)
  and 352,196 after synthesis (8 x 39,012 + 40,100), against the requirements' about 194,000 as placed. Repair
  buffers are the largest class of the growth at both levels (*Sicklebill-PRT specification*, Size).

## Targets against measured results

Slack is at the slow corner with 5% OCV and 30 ps setup uncertainty and rests on typical-only SRAM views, so
it is an estimate. Every figure is from the clean-checkout `make signoff` of commit c63edc3 (T-F8, S-F12)
unless the row names another run. The flat figures and the clock are on the sign-off command's extraction of
each level.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 888 ps | tile +27.4 ps, top +0.9 ps (`in_tdata[357]`) on the tiles' views at sign-off; flat +2.2 ps (-45.4 ps on the flow's extraction) | T-F8, S-F12 |
| hold at SS and FF | 8 ps uncertainty | tile +10.0 ps, top +6.0 ps (`in_tkeep[28]`) (FF) at sign-off; flat +28.2 ps (SS), +9.8 ps (FF) (-18.9 ps at FF on the flow's extraction) | T-F8, S-F12 |
| clock insertion, skew | 590 ps, 100 ps | 689.1 ps and 87.9 ps across both levels at SS; hclk skew 6.5 ps | S-F12 (`make clock-insertion`) |
| port skew | 44.4 ps | tile 18.4 ps, top 16.1 ps at SS | T-F8, S-F12 sign-off |
| SLVT share of cells | at most 28% | tile 17.78%, top 14.72%, block 17.29% of logic cells as routed | T-F8, S-F12 (`make size-report`) |
| ingest to pool write, farthest tile | at most 11 cycles | 10 (fourth tuple of one beat), 7 (first) | `make latency` |
| first drain read to egress | at most 8 cycles | 8 | `make latency` |
| sustained rate, random keys | at least 3.96 tuples a cycle | 4.0000 | bench `workload` |
| sustained rate, even spread | at least 3.96 tuples a cycle | 4.0000 | bench `spread` |
| a tile at two tuples a cycle | 2 | 2.0171 (partitions in turn), 1.865 (random beats, floor 1.80) | bench `tile` |
| one partition every cycle | 1 tuple a cycle | 1.0000 alone and in every long mixed window, 0 stall cycles | bench `hot`, `hot_order` |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.7% and 99.2% | T-F8, S-F12 sign-off |
| mutants | 85% of 30, 70% of 20 in control | tile 27 of 30, 20 of 20; top 29 of 30, 20 of 20; the tile's survivors proved equivalent in the functional mode (`make drain-order-proof`), the top's equal at the pipe's strobes (`make tail-read-proof`) | T-F8, S-F12 sign-off |
| static IR drop per rail | 3% (1.5% tile, 1.5% top) | tile 1.16% / 0.92%, top with the tiles' grids 1.15% / 1.04% (VDD / VSS) | T-F8, S-F12 sign-off |
| global route overflow before detailed routing | 0 tracks | tile 175 (fails), top 0 | T-F8 (`make tile-grt-overflow`), S-F12 |
| DRC, LVS | clean | tile and top pass, the top's GDS with the tiles' layout merged (0 violations) | T-F8, S-F12 sign-off |
| tile utilisation | 52% at the outline | 52.06% after placement | T-F8 (`make size-report`) |
| cells | about 194,000 as placed | 537,251 logic cells routed, 352,196 synthesised | T-F8, S-F12 (`make size-report`) |
| SRAM macros | 88 | 88 (11 a tile) | `make size-report` |
| outline | about 1:2.5 | die 414.72 x 1030.86 um, 427,518 um2, 1:2.49; tile 172.8 x 237.6 um, 41,057 um2 | S-F12, T-F8 |
| channels between tiles | at most 12 um | 10.08 um | S-F12 |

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
`make tail-read-proof` and `make drain-order-proof` also need SymbiYosys (`sby`) with Yosys, its `read_slang`
front end and Yices.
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
faults. `.ci/run` installs what it needs and calls it. `make tail-read-proof` and its fault run, outside CI
(about 9 minutes), prove the top's surviving mutant equal to the design at the tail pipe's strobes, and `make
drain-order-proof` and `make drain-order-proof-fault` (about 11 and 5 minutes) prove the tile's three.

`.ci/run` passed on a clean checkout of commit 405f1f9 with an empty home folder in 1,085 seconds (18 minutes)
on 15 cores, while the tile's sign-off and the clean-checkout `make signoff` ran beside it, and alone in 779 seconds
(13 minutes) on commit 7d216bf, against 39 minutes when CI still routed the tile (commit 353aa76). The later
commits add the drain order proofs, which CI does not run, and change the documents and run records. On commit
44e416b, which holds them, `.ci/run` passed on a clean checkout with an empty home folder in 606 seconds (10
minutes), alone, and on commit 5aed9b5, which adds the overflow check of `make signoff` and this session's run
records, in 761 seconds (13 minutes), alone.

`make signoff` takes both levels from their sources to GDS, runs the sign-off command on each (the tile first,
14 cores each) and then the project's checks: the tile's global route overflow, and across the levels flat timing, clock insertion, size, the scan
shift tests of the routed levels, latency and four-state reset. The flat checks read the parasitics that the
sign-off runs extract, so they run after them. `SIGNOFF_RECORD=--record` records the figures in
`runs/signoff.csv`, and `SIGNOFF_RECORD=--release` applies the release bars instead (a release compares its
figures with that record, so it cannot write it). From a clean checkout of commit c5c32df the layouts of both
levels took 34 minutes on 15 cores, the tile's sign-off 42 minutes, the top's 92, which is the time of the DRC
of the merged GDS, and the project's checks 6; on commit c63edc3 the whole command took 2 hours 51 minutes. On commit c9fbcc6, alone, the whole command took 1 hour 52
minutes.

`make handoff` gathers every view that chip integration takes in `build/handoff`: the GDS of both levels (the
top's with the tiles' own layout merged), the LEF of both levels, their Liberty at the slow, typical and fast
corners, the final netlists with their scan chains, the SPEF of each corner, the SDC of both modes, and the
worst paths of each level, mode and corner with the flat timing and clock reports. `make handoff-excerpts`
writes the short excerpts in `runs/handoff_reports.txt`.
