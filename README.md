# Sicklebill-PRT

Sicklebill-PRT is a 512-way streaming hash partitioner with linked-page output, built in ASAP7 for
1.125 GHz. It takes four 128-bit tuples (64-bit key, 64-bit row ID) a cycle on a 512-bit AXI4-Stream
ingest, hashes each key with CRC-32C to one of 512 partitions, and writes every partition out on a
512-bit egress as a chain of 16-tuple pages, each page carrying the host page number of the next. The
block is a spine and eight identical hardened tiles of 64 partitions each, with 88 SRAM macros. The
specification is in [doc/specification.rst](doc/specification.rst) and the ports and registers in
[doc/interface.rst](doc/interface.rst).

<img src="doc/images/sicklebill_place.png" width="200" alt="placed top level">

The placed top level (run S-F6, commit c7a858c): eight tiles (four R0 on the right, four MY on the left)
beside the spine, with ingest, egress and refill pins on the bottom edge and the AHB-Lite pins on the left.

## Status

Both levels are taken from RTL to GDS by `make`, and each has had a full sign-off run in both modes: the
tile in run T-F3 and the top in run S-F4, both on the RTL of commit 75de4e8. Neither passes, so the design
is **not signed off**; every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit
d9fce72 and the outline for the next pass is derived (see below). The later layouts, the latest T-F6 and S-F7
(commit f134654), are measured by the flow's reports and the project's own checks only.

| piece of work | state |
|---|---|
| specification, interface, integration notes, bus plan, review table | closed; the bus plan's tile port budgets are revised once from flat timing |
| reference model, RTL of both levels, self-checking testbench | closed, with one open miss of the RTL found by a probe (see below) |
| latency test and four-state reset test | closed, both pass |
| constraints by level and mode, synthesis and placement of both levels at 888 ps | closed |
| CI (`make ci`): bench, mutants and coverage of both levels, tile flow to its views, equivalence, early sign-off, project tests | closed |
| tile: scan, clock tree, routing, repair on the routed database, GDS, views, scan shift test | closed (`make tile-final tile-views tile-scan-shift`) |
| top: scan, clock trunk, routing, repair on the routed database, GDS, scan shift test of its 16 chains | closed (`make top-final top-scan-shift`) |
| full sign-off of both levels in both modes | run (T-F3: 26 passed, 1 failed; S-F4: 21 passed, 8 failed); misses listed in `signoff/pending` and in [runs/signoff_f1_full_runs.rst](runs/signoff_f1_full_runs.rst) |
| flat timing, clock insertion and skew, size and SLVT checks across both levels | closed as checks (`make flat-timing clock-insertion size-report`); flat timing and insertion fail |
| RTL freeze, outline | declared at commit d9fce72; outline derived, not yet laid out |
| static IR drop of the top with the tiles merged | open |

Open items, each with its figure:

- The clock insertion misses its 590 ps limit at the slow corner: 719 ps to the latest sink and 130 ps of
  skew across both levels (S-F7, `make clock-insertion`), from 1.435 ns and 328 ps before the trunk's rework
  (S-F2). The climb to row 3 takes about 330 ps, the trees under the spine's clock gates about 380 ps, and the
  tile's own tree 186 to 252 ps (T-F6); see the record of S-F3 to S-F6. Three trunk designs (S-F3 to S-F5)
  have missed it.
- Flat timing of the routed top with its routed tiles (S-F7): setup -49.3 ps on 617 endpoints, the worst from
  the ingest's `in_tkeep` inputs; hold met at SS and -7.5 ps at FF on 50 endpoints in functional mode, and
  -77.3 ps (SS, 2 endpoints) and -50.4 ps (FF, 52 endpoints) in shift mode.
- The top's sign-off (S-F4) misses hold by 30.7 ps at SS on 5 scan-input endpoints and by 23.9 ps at FF on 274
  endpoints behind the stream inputs, rst_n's removal at the synchroniser by 135 ps in shift mode, and its
  crossing check, which traces the raw rst_n through the test-mode bypass of the reset synchroniser into logic.
  Its equivalence and rtl checks differ only on the tiles' 64 scan_in pins, which layout stitches while the
  RTL ties them low and which the command's `[[inserted]]` cannot name (a `tool:` row; `make top-scan-shift`
  stands in), and leave 181 registers undecided. Its LVS failed because the GDS held the tiles as abstracts,
  and its structure check on AHB-Lite ports that the interface leaves unread or constant; the merge now takes
  the tile's GDS (S-F7) and the configuration lists those ports, which a partial run on S-F4 passes, but LVS
  of the merged GDS is not yet run. The tile's sign-off (T-F3) failed only on one input (rt_ready) without a
  port buffer, which T-F5 keeps.
- A probe of the `hot` run with a third long window, on partition 448 after the windows of 449 and 1, stops
  ingest for 12 of 8,204 cycles, and with the windows of 448 and 449 in that order it stops for 42 of 8,234 in
  449's. The bench's two windows pass. The case is not in the bench, because a failing run stops the mutant and
  coverage checks; it is the first RTL change that the freeze allows for (see *Tests*, Runs).
- The tile's global route target accepts up to 150 tracks of overflow against the derated capacity; the
  detailed router clears it (T-F6: 70 before detailed routing, 0 violations after). The top's route target
  accepts one track (S-F7 ended its global route one track over, near the ingest; S-F4 to S-F6 ended at 0).
- Keys sent in partition order (16 beats in a row to one tile) give 2.4153 tuples a cycle at `INTAKE_DEPTH` 8.
  The requirement bounds only this burst tolerance by the intake depth; about 20 entries, outside the accepted
  4 to 16, would give 4.0.
- The block has 522,291 logic cells as routed (8 x 54,435 + 86,811, besides taps and fill; S-F7) and 353,424
  after synthesis, against the requirements' about 194,000 as placed.
- Static IR drop is measured in each level's sign-off with the other level as an abstract; the top with the
  tiles' grids merged is not yet analysed.

## Targets against measured results

Slack is at the slow corner with 5% OCV and 30 ps setup uncertainty and rests on typical-only SRAM views, so
it is an estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 888 ps | tile +21.7 ps at sign-off (T-F3); top +14.4 ps at sign-off on the tile's views (S-F4); flat -49.3 ps (S-F7); tile alone +16.4 ps after the routed repair (T-F6) | T-F3, S-F4 (75de4e8), S-F7, T-F6 (f134654) |
| hold at SS and FF | 8 ps uncertainty | tile +37.9 ps (SS), +6.8 ps (FF) at sign-off (T-F3); top -30.7 ps (SS), -23.9 ps (FF) at sign-off (S-F4); flat +40.0 ps (SS), -7.5 ps (FF) in functional mode (S-F7) | T-F3, S-F4, S-F7 |
| clock insertion, skew | 590 ps, 100 ps | 719 ps and 130 ps across both levels at SS; tile alone 241 ps and 63 ps at sign-off (T-F3); hclk skew 16.6 ps | S-F7 (`make clock-insertion`), T-F3 |
| SLVT share of cells | at most 28% | tile 18.7%, top 0%, block 15.6% of logic cells as routed | T-F6, S-F7 (`make size-report`) |
| ingest to pool write, farthest tile | at most 11 cycles | 10 (fourth tuple of one beat), 7 (first) | `make latency`, d9fce72 |
| first drain read to egress | at most 8 cycles | 8 (tile 7), 7 (tile 6) | `make latency`, d9fce72 |
| sustained rate, random keys | at least 3.96 tuples a cycle | 4.0000 | bench `workload`, efc90fa |
| sustained rate, even spread | at least 3.96 tuples a cycle | 4.0000 | bench `spread`, efc90fa |
| a tile at two tuples a cycle | 2 | 2.0171 (partitions in turn), 1.865 (random beats, floor 1.80) | bench `tile`, efc90fa |
| one partition every cycle | 1 tuple a cycle | 1.0000 alone and in both long mixed windows; a third window in a probe stalls (open) | bench `hot`, efc90fa |
| coverage | 90% of lines and branches | top 99.65% lines, 98.96% branches; tile 100%, 100% | `make bench` in CI, ff157f8 |
| mutants | 26 of 30, 14 of 20 in control | tile 27 of 30, 20 of 20; top 29 of 30, 20 of 20 | `make bench` in CI, ff157f8 |
| static IR drop per rail | 3% (1.5% tile, 1.5% top) | tile 1.19% (8.3 mV), top 0.71% (4.95 mV) with the tiles as abstracts, at sign-off | T-F3, S-F4 |
| tile utilisation | 52% at the outline | 53.93% of the present core after placement at RTL freeze (T-F4), 53.84% (T-F6) | `make size-report` |
| cells | about 194,000 as placed | 522,291 logic cells routed, 353,424 synthesised | S-F7, T-F6, d9fce72 |
| SRAM macros | 88 | 88 (11 a tile) | `make size-report` |
| outline | about 1:2.5 | present die 432.0 x 953.37 um; derived at RTL freeze: tile 184.896 x 222.480 um, die 438.912 x 970.380 um (0.4259 mm2, 1:2.21) | S-F6; specification, Floorplan |
| channels between tiles | at most 12 um | 10.128 um (10.032 um at the derived outline) | S-F6 |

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

It regenerates the cases and compares them with the committed ones, runs the bench, the mutants and the
coverage of both levels under `signoff run --only lock,design,bench,mutants,coverage`, synthesises and places
the tile, holds it to the floorplan and scan targets, proves its synthesised and placed netlists equal to the
RTL (with a one-gate fault that must be found unequal), takes the tile through routing to its views (which the
top's synthesis reads), runs `signoff run --early` on the placed tile and on the top's synthesised netlist,
proves the routed tile equal to the RTL with sign-off's `equiv` and `rtl` checks, and runs the latency,
four-state reset and scan shift tests with their faults. `.ci/run` installs what it needs and calls it.

`.ci/run` passed on a clean checkout of commit 353aa76 with an empty home folder, in 39 minutes on 15 cores; the
later commits change only this README.

The whole flow of both levels to GDS, with both sign-off runs and the project's checks across the levels, is
`make signoff TOP_OVERFLOW_LIMIT=1` (`SIGNOFF_RECORD=--record` records the figures in `runs/signoff.csv`). The full runs take
over an hour for the tile and several hours for the top.
