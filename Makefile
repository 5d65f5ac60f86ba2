PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci model model-check bench bench-top bench-tile early top-early pictures clean

all: tile-place top-place

include tools/flow.mk
include tools/top.mk
include tools/tests.mk
-include tools/checks.mk
-include tools/size.mk

# MODEL AND CASES
model:
	$(PYTHON) model/sb_model.py --out tests/cases

# The committed cases must be what the model writes now.
model-check:
	rm -rf build/model_check
	mkdir -p build/model_check
	$(PYTHON) model/sb_model.py --out build/model_check
	diff -r -x 'check_floorplan_bad.*' tests/cases build/model_check

# BENCH
bench: bench-top bench-tile

bench-top:
	$(SIGNOFF) run signoff/sicklebill.toml --only lock,design,bench,mutants,coverage --out build/signoff_bench_top

bench-tile:
	$(SIGNOFF) run signoff/sb_tile.toml --only lock,design,bench,mutants,coverage --out build/signoff_bench_tile

# EARLY SIGN-OFF
# The top is judged on its synthesised netlist, since CI places only the tile. CI synthesises the top against the
# placed tile's views (TOP_VIEWS=views_placed), so that no routing is needed; make signoff uses the routed ones.
TOP_VIEWS ?= views

early: tile-early top-early

top-early: $(TOP_RESULTS)/1_2_yosys.v
	$(SIGNOFF) run signoff/sicklebill.toml --early $(TOP_RESULTS)/1_2_yosys.v -D tile_views=$(TOP_VIEWS) \
		--out build/signoff_early_top

# CONTINUOUS INTEGRATION
# The flow through the tile's global placement, with its floorplan and scan checks, its equivalence proofs on the
# synthesised and placed netlists and the shift test of its stitched chains; early sign-off of both levels; the
# bench with mutants and coverage at both levels; and the project's RTL tests. The two benches run beside the flow
# (make -j), each in a sign-off folder of its own.
CI_JOBS ?= 3
CI_TARGETS = model-check bench-top bench-tile tile-place tile-check tile-check-bad tile-eq tile-eq-fault early latency \
	latency-fault reset-x reset-x-fault tile-scan-shift tile-scan-shift-fault

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target TOP_VIEWS=views_placed \
		TOP_TILE_VIEWS=$(abspath build/sb_tile/views_placed) $(CI_TARGETS)

# SIGN-OFF
# Both levels from their sources to GDS, then the command at each level, the tile first, and the project's own
# checks across the levels. Every step runs, so that all misses are seen, and the target fails at the end if any
# failed. SIGNOFF_RECORD=--record writes the command's figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_CHECKS = flat-timing clock-insertion size-report top-scan-shift latency reset-x

.PHONY: signoff
signoff: tile-final tile-views top-final
	@status=0; \
	$(MAKE) --no-print-directory tile-scan-shift TILE_SCAN_NETLIST=$(TILE_ROUTE_RESULTS)/6_final.v || status=1; \
	$(SIGNOFF) run signoff/sb_tile.toml $(SIGNOFF_RECORD) --out build/signoff_tile || status=1; \
	$(SIGNOFF) run signoff/sicklebill.toml $(SIGNOFF_RECORD) --out build/signoff_top || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# HAND-OFF VIEWS
# The tile's routed views and the top's routed results, gathered in build/handoff. The top has no block LEF or
# Liberty of its own yet.
HANDOFF = build/handoff
TILE_FINAL = build/sb_tile/orfs/results/asap7/sb_tile/route
TOP_FINAL = build/sicklebill/results/asap7/sicklebill/base

.PHONY: handoff
handoff: tile-final tile-views top-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sb_tile $(HANDOFF)/sicklebill
	cp build/sb_tile/views/sb_tile.lef build/sb_tile/views/sb_tile.gds build/sb_tile/views/sb_tile_*.lib $(HANDOFF)/sb_tile/
	cp $(TILE_FINAL)/6_final.v $(HANDOFF)/sb_tile/sb_tile.v
	cp $(TILE_FINAL)/6_final.spef $(HANDOFF)/sb_tile/sb_tile.spef
	cp constraints/sb_tile.func.sdc constraints/sb_tile.shift.sdc $(HANDOFF)/sb_tile/
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/sicklebill/sicklebill.gds
	cp $(TOP_FINAL)/6_final.def $(HANDOFF)/sicklebill/sicklebill.def
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/sicklebill/sicklebill.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/sicklebill/sicklebill.spef
	cp constraints/sicklebill.func.sdc constraints/sicklebill.shift.sdc $(HANDOFF)/sicklebill/
	ls -l $(HANDOFF)/*

# PICTURES
# The committed pictures in doc/images are these, scaled down.
pictures: tile-image top-image
	convert build/sicklebill/sicklebill_place.png -resize 400x doc/images/sicklebill_place.png
	convert build/sb_tile/sb_tile_place.png -resize 420x -colors 64 doc/images/sb_tile_place.png

clean:
	rm -rf build/*
