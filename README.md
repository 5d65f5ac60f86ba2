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

The top level as placed (S-F15), on the outline set at RTL freeze, 414.72 x
1030.86 um: eight tiles (four R0 on the right, four MY on the left) beside the spine, with ingest, egress and
refill pins on the bottom edge and the AHB-Lite pins on the left. `make pictures` draws it from the placed
database.

## Status

The block is **not signed off**. Both levels give SIGNOFF PASS (T-F8, S-F15), flat timing across both levels
passes in both modes at both corners, and the skew across both levels meets its limit. Two of the project's
checks fail: the clock insertion misses its limit by 77.1 ps, and the tile's global route ends 175 tracks over
its derated capacity, against 0.

The layout times every output port against a tile's clock pin as well as against the spine register that the
top's own budgets count from, so the ports meet the budgets that the DMA engine sees flat. Each row's clock tap
drives its tile pins directly, and the top's ECO repairs the last hold ends itself
([runs/top_f15_outside_register.rst](runs/top_f15_outside_register.rst)). No ECO script or patch is set aside:
the flow's timing and clock ECOs are stages of every `make signoff`.

The figures below come from plain `make signoff`, run as one command from a clean checkout of commit 99808b2,
and from the top's whole sign-off on that run's database against the figures recorded in `runs/signoff.csv`
(commit e51d509), which gave SIGNOFF PASS. The make ended with exit 2 after 1 hour 43 minutes, because the
tile's overflow check and the clock insertion failed. The project's other checks passed, flat timing among
them, and `make handoff` then passed in the same clone.

| piece of work | state |
|---|---|
| specification, interface, integration notes, bus plan, review table | closed; review rows 7.1 to 7.6 cover the register-block repairs and their review |
| reference model, RTL of both levels, self-checking testbench | closed; every run passes at both levels, twelve at the top with `fabric_snapshot` among them |
| latency test, four-state reset test, request race test | closed; the first two pass in `make signoff`, and `make request-race` with its fault run in CI |
| CI (`make ci`) | closed; passes on a clean checkout with an empty home folder in 472 seconds (commit 3581282) |
| layout of both levels on the outline set at RTL freeze | done (T-F8, S-F15); the top's global route ends at 0, the tile's 175 tracks over, which `make tile-grt-overflow` fails against 0 |
| sign-off of the tile | SIGNOFF PASS (T-F8) |
| sign-off of the top | SIGNOFF PASS (S-F15) |
| flat timing across both levels | passes in both modes at both corners (S-F15) |
| clock insertion and skew across both levels | skew 89.3 ps passes; insertion 667.1 ps fails against 590 ps |
| size report, scan shift of both routed levels | pass; the top's shift test at both edges of the shift window |
| hand-off views (`make handoff`) | built for both levels in the clean checkout of commit 99808b2 (S-F15, T-F8): GDS, LEF, Liberty of three corners, netlists, SPEF of each corner from sign-off's extraction, SDC, timing reports ([runs/handoff_reports.txt](runs/handoff_reports.txt)) |
| release | release 1.1 (tag `v1.1`, S-F12 with T-F8) supersedes release 1.0 (`v1.0`, S-F11); neither is signed off, and S-F15 has no release |

Release 1.1 is tag `v1.1` on commit b71d65a, whose layouts are S-F12 with T-F8; release 1.0 is tag `v1.0` on
commit 632b1f5, with the layouts of commit 043df7b (S-F11 with T-F8). Neither holds the register-block repairs.

## Open items

The misses stand in `signoff/pending` with their figures and causes.

- Clock insertion 667.1 ps at SS against 590 ps, on sign-off's extraction (`make clock-insertion`, S-F15 with
  T-F8). The latest sinks are the first pipe's table SRAMs in the tiles, some 265 ps after their tile's pin.
  Seven attempts have missed it: three trunk designs, the tile's and spine's trees
  (runs/clock_c1_tile_spine_trees.rst), the base feed folded beside its roots (S-F10), the clock ECO (S-F12),
  which pads the earlier parts up to the latest tile and cannot bring the latest sink earlier, and the taps
  driving the tile pins directly (S-F15). The skew, 89.3 ps, meets its 100 ps.
- The flat checks read the sign-off command's extraction of each level, on which both levels are signed off and
  the top's ECOs repair. On the flow's own extraction the layouts of S-F12 missed flat setup by 45.4 ps at SS
  and hold by 18.9 ps at FF; S-F15 was not timed on it. The two extractions differ by layer (the flow's gives M7
  less capacitance and M6 more), and which is nearer the silicon was not examined. The tile's Liberty, with which
  the top was built and signed off, rests on the flow's.
- The tile's global route after the clock tree ends 175 tracks over the derated capacity (T-F8), all at the
  strip's lower edge in front of bank 0, where the pairs' read data turns down out of the strip to the output
  skid. Seventeen trials missed: ten floorplan trials brought the frozen RTL to 73 (T-O7), a full route of the
  repaired netlist gives 136 (T-O11), and return pins centred on the strip give 30 to 48 (T-O13 to T-O17), but the
  top with such a tile ended 1 to 25 tracks over and missed setup by more than 100 ps (S-O3 to S-O6,
  [runs/tile_o13_return_pins.rst](runs/tile_o13_return_pins.rst)). No target takes an allowance: the build goes on
  from the route, the detailed router leaves no violation, and `make tile-grt-overflow` fails `make signoff`.
  The top's global route ends at 0.
- The register-block repairs leave two weaknesses that no test covers: a fabric reset shorter than the stated two
  `hclk` cycles can leave a snapshot request pending until the next fabric reset (review row 7.6), and the
  register marker's sixth-edge deadline (row 7.5) rests on reasoning. The bench's `fabric_snapshot` run finds the
  dropped snapshot of 7.1 in 3 of its 48 resets on the old RTL, and only in its two-cycle pass.
- The repair of the shift hops changes constraints and documents, not the design, so no test fails before it and
  passes after it: the top's shift test passed at 2.5 and 7.5 ns before the repair too, and sign-off's shift
  slack now times the hops (worst +1.26 ns at SS in S-F15).
- The top's crossing entry for `scan_in` is taken on its reason; the crossing check does not verify it.
- A top mutant survives in the new synchroniser: the snapshot toggle's third stage inverted. It changes the
  core's view of the toggle only before the first core reset, which absorbs it, so no bench run can see it; no
  proof of that was run.
- Three mutants survive at the tile, all in the drain (the level 1 constant for two slots, and the hold term of
  the closed run in pipe 0). No bench run catches them. `make drain-order-proof` proves each equivalent at the
  drain in the functional mode only (`test_mode` low), with the properties of the drain's neighbours that it
  uses proved on those modules first, and its miters restate the mutant's rules by hand beside one copy of the
  drain ([tests/README.rst](tests/README.rst)). With `test_mode` high the mutants change the drain's order.
- Keys sent in partition order (16 beats in a row to one tile) give 2.4153 tuples a cycle at `INTAKE_DEPTH` 8;
  the requirement bounds only this burst tolerance by the intake depth.
- The block has 530,322 logic cells as routed (8 x 56,531 + 78,074 in S-F15 with T-F8, besides taps and fill)
  and 352,211 after synthesis (8 x 39,012 + 40,115), against the requirements' about 194,000 as placed. Repair
  buffers are the largest class of the growth at both levels (*Sicklebill-PRT specification*, Size).

## Targets against measured results

Slack is at the slow corner with 5% OCV and 30 ps setup uncertainty and rests on typical-only SRAM views, so
it is an estimate. Every figure is from the clean-checkout `make signoff` of commit 99808b2 (T-F8, S-F15)
unless the row names another run. The flat figures and the clock are on the sign-off command's extraction of
each level.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 888 ps | tile +27.4 ps, top +4.4 ps on the tiles' views at sign-off; flat +4.17 ps | T-F8, S-F15 |
| hold at SS and FF | 8 ps uncertainty | tile +10.0 ps, top +6.2 ps (`u_ingest.head_tuple[2]`, FF) at sign-off; flat +29.97 ps (SS), +10.01 ps (FF) | T-F8, S-F15 |
| scan shift at 100 MHz | setup and hold in every mode | top +112.20 ps flat at SS, hold +10.01 ps flat at FF; lockup hops timed against the 2.5 ns window (worst +1.26 ns); shift test passes at both edges of the window | S-F15 |
| clock insertion, skew | 590 ps, 100 ps | 667.1 ps (fails) and 89.3 ps across both levels at SS; hclk skew 9.2 ps | S-F15 (`make clock-insertion`) |
| port skew | 44.4 ps | tile 18.4 ps (SS), top 15.7 ps (FF) | T-F8, S-F15 sign-off |
| SLVT share of cells | at most 28% | tile 17.78%, top 12.64%, block 17.02% of logic cells as routed | T-F8, S-F15 (`make size-report`) |
| ingest to pool write, farthest tile | at most 11 cycles | 10 (fourth tuple of one beat), 7 (first) | `make latency` |
| first drain read to egress | at most 8 cycles | 8 | `make latency` |
| sustained rate, random keys | at least 3.96 tuples a cycle | 4.0000 | bench `workload` |
| sustained rate, even spread | at least 3.96 tuples a cycle | 4.0000 | bench `spread` |
| a tile at two tuples a cycle | 2 | 2.0171 (partitions in turn), 1.865 (random beats, floor 1.80) | bench `tile` |
| one partition every cycle | 1 tuple a cycle | 1.0000 alone and in every long mixed window, 0 stall cycles | bench `hot`, `hot_order` |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.7% and 99.2% | T-F8, S-F15 sign-off |
| mutants | 85% of 30, 70% of 20 in control | tile 27 of 30, 20 of 20; top 28 of 30, 20 of 20; the tile's survivors proved equivalent in the functional mode (`make drain-order-proof`), one of the top's equal at the pipe's strobes (`make tail-read-proof`), the other (the snapshot synchroniser's third stage inverted) unanswered | T-F8, S-F15 sign-off |
| static IR drop per rail | 3% (1.5% tile, 1.5% top) | tile 1.16% / 0.92%, top with the tiles' grids 1.15% / 1.04% (VDD / VSS) | T-F8, S-F15 sign-off |
| global route overflow before detailed routing | 0 tracks | tile 175 (fails), top 0 | T-F8 (`make tile-grt-overflow`), S-F15 |
| DRC, LVS | clean | tile and top pass, the top's GDS with the tiles' layout merged (0 violations) | T-F8, S-F15 sign-off |
| tile utilisation | 52% at the outline | 52.06% after placement | T-F8 (`make size-report`) |
| cells | about 194,000 as placed | 530,322 logic cells routed (8 x 56,531 + 78,074), 352,211 synthesised | T-F8, S-F15 (`make size-report`) |
| SRAM macros | 88 | 88 (11 a tile) | `make size-report` |
| outline | about 1:2.5 | die 414.72 x 1030.86 um, 427,518 um2, 1:2.49; tile 172.8 x 237.6 um, 41,057 um2 | S-F15, T-F8 |
| channels between tiles | at most 12 um | 10.08 um | S-F15 |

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
netlist, synthesised against the placed tile's views. Then the latency, four-state reset and request race tests
run with their faults. `.ci/run` installs what it needs and calls it. `make tail-read-proof` and its fault run, outside CI
(about 9 minutes), prove the top's surviving mutant equal to the design at the tail pipe's strobes, and `make
drain-order-proof` and `make drain-order-proof-fault` (about 11 and 5 minutes) prove the tile's three.

`.ci/run` passed on a clean checkout of commit 3581282 with an empty home folder in 472 seconds (8 minutes) on
15 cores. Commit 99808b2 holds every change of the flow for S-F15, and the later commits change only the
documents, the run records, the pending list, the picture and the README.

`make signoff` takes both levels from their sources to GDS, runs the sign-off command on each (the tile first,
14 cores each) and then the project's checks: the tile's global route overflow, and across the levels flat timing, clock insertion, size, the scan
shift tests of the routed levels, latency and four-state reset. The flat checks read the parasitics that the
sign-off runs extract, so they run after them. `SIGNOFF_RECORD=--record` records the figures in
`runs/signoff.csv`, and `SIGNOFF_RECORD=--release` applies the release bars instead (a release compares its
figures with that record, so it cannot write it). From a clean checkout of commit c5c32df the layouts of both
levels took 34 minutes on 15 cores, the tile's sign-off 42 minutes, the top's 92, which is the time of the DRC
of the merged GDS, and the project's checks 6. On commit 99808b2 the whole command took 1 hour 43 minutes, with
CI running beside it for its first 9 minutes, and `make handoff` after it 11 minutes.

`make handoff` gathers every view that chip integration takes in `build/handoff`: the GDS of both levels (the
top's with the tiles' own layout merged), the LEF of both levels, their Liberty at the slow, typical and fast
corners, the final netlists with their scan chains, the SPEF of each corner, the SDC of both modes, and the
worst paths of each level, mode and corner with the flat timing and clock reports. `make handoff-excerpts`
writes the short excerpts in `runs/handoff_reports.txt`.
