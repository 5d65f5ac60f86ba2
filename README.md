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

The placed top level (run S-F8, commit e6474e3) on the outline set at RTL freeze, 414.72 x 1030.86 um: eight
tiles (four R0 on the right, four MY on the left) beside the spine, with ingest, egress and refill pins on the
bottom edge and the AHB-Lite pins on the left. `make pictures` draws it.

## Status

The design is **not signed off**. Both levels are laid out on the outline set at RTL freeze (tile T-F7, top S-F8,
commit e6474e3) and taken through the sign-off command, whose misses stand in `signoff/pending` with their
figures and causes. The tile's run passed 25 checks and failed on its mutants, its port skew and the record of
its new figures; a new round of the bench since then catches the mutants (27 of 30). The top's run, made in two parts (every check but DRC, then DRC alone), passed equivalence,
the rtl check, LVS of the GDS with the tiles' own layout merged, IR drop, crossings and the bench, and failed on
setup and hold on the tiles' views, port skew, port buffers and the scan input budget. The last commit gives
`scan_in` a budget of 100 ps, which the SDC check wants, and its top layout S-F9 (commit 5464971) was measured
by the flow and the project's checks only: flat setup -15.5 ps, hold met, clock skew 99.2 ps (met) and insertion
664.7 ps. `make signoff` has not yet been run as one command from a clean checkout, so no release has been
tagged.

The RTL was frozen at commit d9fce72. Four changes followed, each for a failing test or check: the drain's
rules for hot partitions (the `hot` and `hot_order` runs), the tiles' scan links in the top RTL (equivalence of
the tile pins), the ingest's registered lane count (flat setup) and the reset synchroniser's bypass (the
crossing check).

| piece of work | state |
|---|---|
| specification, interface, integration notes, bus plan, review table | closed; review rows 6.1 to 6.6 cover the review of the first pass |
| reference model, RTL of both levels, self-checking testbench | closed; all eleven runs pass at both levels |
| latency test, four-state reset test | closed, both pass |
| CI (`make ci`): flow through the tile's placement, early sign-off, benches with mutants and coverage, equivalence of the placed tile, project tests | closed |
| layout of both levels on the outline set at RTL freeze | done (T-F7, S-F8); the top's global route ends at 0, the tile's 157 tracks over with an allowance |
| hand-off views (`make handoff`) | closed for both levels: GDS, LEF, Liberty of three corners, netlists, SPEF of each corner, SDC, timing reports ([runs/handoff_reports.txt](runs/handoff_reports.txt)) |
| sign-off of both levels | run on T-F7 and S-F8, not passed; see Open items |
| flat timing, clock insertion and skew across both levels | run (`make flat-timing clock-insertion`), both fail |
| release 1.0 | not tagged: it needs `make signoff` from a clean checkout, which has not been run |

## Open items

- Clock insertion 664.7 ps at SS across both levels against 590 ps, with skew 99.2 ps against 100 ps (S-F9, `make
  clock-insertion`); S-F8 gave 657.0 and 109.7 ps, and S-F7 718.9 and 130.2 ps. Four attempts have missed it: three trunk designs and the
  rework of the tile's and spine's trees (runs/clock_c1_tile_spine_trees.rst). The tile pins see 361.5 to 394.6
  ps against a top budget of 350 ps, and the tile's far pool registers come some 260 ps after its pin against 230.
- Flat timing of S-F9 with T-F7: setup -15.5 ps at SS on 29 endpoints, the ten worst of them egress outputs
  and `in_tready`, whose registers are clocked late against the analysis's reference register in a tile; hold is met in both modes
  (+3.9 ps at FF). S-F8 missed setup by 31.5 ps on 258, S-F7 by 49.3 ps with hold missed by up to 77.3 ps.
- The top's sign-off (S-F8) on the tiles' views misses setup by 32.8 ps (34 endpoints between broadcast stations 0 and
  1) and hold by 34.2 ps at FF and 11.5 ps at TT behind the stream inputs (1,284 and 30 endpoints), while flat
  timing of the same layout meets hold; the flow counts the port budgets from a reference register that reads
  hold later than sign-off. Port skew at the egress registers is 51.6 ps against 44.4 ps. 125 `in_tdata`
  inputs lost their port buffers in repair, which the top's flow does not yet hold as the tile's does. The
  `scan_in` ports had a functional budget of 0 ps, which the SDC check takes for none; the last commit gives
  them 100 ps (S-F9, not yet through the sign-off command).
- The tile's sign-off (T-F7) missed its mutant bar (24 of 30, 80% against 85%) after the drain's change; the
  bench's fifth drain-order round (commit 91eeb13) catches 27 of 30 at the tile and 28 of 30 at the top, where
  the survivor in the reset synchroniser's test bypass needs a run with `test_mode` high, which no run has. The
  tile also misses port skew (46.6 ps against 44.4 ps). Its setup (+7.0 ps) and hold (+15.2 ps) pass.
- The tile's global route after the clock tree ends 157 tracks over the derated capacity (T-F7), all at the
  strip's lower edge in front of bank 0; ten floorplan trials brought the frozen RTL to 73 (T-O7). The route
  target allows 200, and the detailed router leaves no violation. The top's global route ends at 0 and has no
  allowance.
- The top's DRC of the GDS with the tiles merged was started on S-F8 (`signoff run --only drc -j 4`) and stopped
  unfinished after 184 windows and 75 minutes, with no verdict; LVS of the same GDS passes. S-F9 has had
  neither.
- Keys sent in partition order (16 beats in a row to one tile) give 2.4153 tuples a cycle at `INTAKE_DEPTH` 8;
  the requirement bounds only this burst tolerance by the intake depth.
- The block has 548,218 logic cells as routed (8 x 58,727 + 78,402 in S-F9, besides taps and fill) and 352,183 after
  synthesis, against the requirements' about 194,000 as placed. Repair buffers are the largest class of the
  growth at both levels (*Sicklebill-PRT specification*, Size).

## Targets against measured results

Slack is at the slow corner with 5% OCV and 30 ps setup uncertainty and rests on typical-only SRAM views, so
it is an estimate. T-F7 and S-F8 are at commit e6474e3.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 888 ps | tile +7.0 ps at sign-off; top -32.8 ps on the tiles' views at sign-off (S-F8); flat -15.5 ps (S-F9) | T-F7, S-F8, S-F9 |
| hold at SS and FF | 8 ps uncertainty | tile +15.2 ps at sign-off; top -34.2 ps at FF on the tiles' views at sign-off (S-F8); flat +36.7 ps (SS), +3.9 ps (FF) (S-F9) | T-F7, S-F8, S-F9 |
| clock insertion, skew | 590 ps, 100 ps | 664.7 ps and 99.2 ps across both levels at SS; hclk skew 10.8 ps | S-F9 (`make clock-insertion`) |
| SLVT share of cells | at most 28% | tile 14.95%, top 12.56%, block 14.61% of logic cells as routed | T-F7, S-F9 (`make size-report`) |
| ingest to pool write, farthest tile | at most 11 cycles | 10 (fourth tuple of one beat), 7 (first) | `make latency`, e6474e3 |
| first drain read to egress | at most 8 cycles | 8 (tile 7) | `make latency`, e6474e3 |
| sustained rate, random keys | at least 3.96 tuples a cycle | 4.0000 | bench `workload`, T-F7 sign-off |
| sustained rate, even spread | at least 3.96 tuples a cycle | 4.0000 | bench `spread`, T-F7 sign-off |
| a tile at two tuples a cycle | 2 | 2.0171 (partitions in turn), 1.865 (random beats, floor 1.80) | bench `tile`, T-F7 sign-off |
| one partition every cycle | 1 tuple a cycle | 1.0000 alone and in every long mixed window, 0 stall cycles | bench `hot`, `hot_order`, T-F7 sign-off |
| coverage | 90% of lines and branches | met at both levels in the sign-off runs | T-F7, S-F8 |
| mutants | 85% of 30, 14 of 20 in control | tile 27 of 30, 20 of 20; top 28 of 30, 20 of 20 (24 of 30 at the tile with the bench before its fifth drain-order round, T-F7) | bench runs on commit 91eeb13's content, T-F7 |
| static IR drop per rail | 3% (1.5% tile, 1.5% top) | tile and top pass at sign-off, the top with each tile's own power | T-F7, S-F8 |
| tile utilisation | 52% at the outline | 52.06% after placement | T-F7 (`make size-report`) |
| cells | about 194,000 as placed | 548,218 logic cells routed (550,052 in S-F8), 352,183 synthesised | T-F7, S-F9 |
| SRAM macros | 88 | 88 (11 a tile) | `make size-report` |
| outline | about 1:2.5 | die 414.72 x 1030.86 um, 427,518 um2, 1:2.49; tile 172.8 x 237.6 um, 41,057 um2 | S-F8, T-F7 |
| channels between tiles | at most 12 um | 10.08 um | S-F8 |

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

`.ci/run` passed on a clean checkout of commit 5464971 with an empty home folder in 849 seconds (14 minutes) on
15 cores, against 39 minutes when CI still routed the tile (commit 353aa76). The later commits change only
documents and the pending list's rows of the project's own checks.

`make signoff` takes both levels from their sources to GDS, runs the sign-off command on each (the tile first,
14 cores each) and then the project's checks across the levels: flat timing, clock insertion, size, the scan
shift tests of the routed levels, latency and four-state reset. `SIGNOFF_RECORD=--record` records the
figures in `runs/signoff.csv`. The tile's flow takes about 20 minutes and the top's about 8 on 8 threads; the
tile's sign-off takes about 55 minutes and the top's, without DRC, about 50.

`make handoff` gathers every view that chip integration takes in `build/handoff`: the GDS of both levels (the
top's with the tiles' own layout merged), the LEF of both levels, their Liberty at the slow, typical and fast
corners, the final netlists with their scan chains, the SPEF of each corner, the SDC of both modes, and the
worst paths of each level, mode and corner with the flat timing and clock reports. `make handoff-excerpts`
writes the short excerpts in `runs/handoff_reports.txt`.
