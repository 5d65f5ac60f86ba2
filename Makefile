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

# TAIL TABLE READ PROOF
# The sign-off mutant check leaves alive a tail table whose read enable is held high. A miter of a tail pipe
# against a copy with that mutant proves by induction, from any state that both copies start in, that the pipe's
# strobes stay equal and each field equal while its strobe is high. tail-read-proof-fault holds the copy's read
# enable low instead, which the proof must refuse.
TAIL_READ_BUILD = build/tests/tail_read
TAIL_READ_SOURCES = rtl/sb_pkg.sv rtl/sb_clock_gate.sv rtl/sb_tail_ram.sv rtl/sb_tail_pipe.sv \
	models/fakeregfile_32x46.v tests/models/ICGx1_ASAP7_75t_R.v tests/tail_read_miter.sv tests/tail_read.sby
TAIL_READ_SECONDS ?= 1800

# $(1): folder, $(2): the read enable of the copy
define tail_read_copy
rm -rf $(1) && mkdir -p $(1) && cp $(TAIL_READ_SOURCES) $(1)/ && \
sed -e 's/^module sb_tail_pipe/module sb_tail_pipe_mutant/' -e 's/sb_tail_ram u_table/sb_tail_ram_mutant u_table/' \
	rtl/sb_tail_pipe.sv > $(1)/sb_tail_pipe_mutant.sv && \
sed -e 's/^module sb_tail_ram/module sb_tail_ram_mutant/' -e "s/(read_enable)/($(2))/" \
	rtl/sb_tail_ram.sv > $(1)/sb_tail_ram_mutant.sv && \
grep -q "($(2))" $(1)/sb_tail_ram_mutant.sv && grep -q 'sb_tail_ram_mutant u_table' $(1)/sb_tail_pipe_mutant.sv
endef

.PHONY: tail-read-proof tail-read-proof-fault
tail-read-proof:
	@$(call tail_read_copy,$(TAIL_READ_BUILD),1'b1) || { echo "tail-read-proof: the mutant copy could not be made"; exit 1; }
	@cd $(TAIL_READ_BUILD) && status=0; timeout $(TAIL_READ_SECONDS) sby -f tail_read.sby > sby.log 2>&1 || status=$$?; \
	grep 'summary:' sby.log | tail -4; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' sby.log; then \
		echo "tail-read-proof: no proof (exit $$status), see $(TAIL_READ_BUILD)/sby.log"; exit 1; fi
	@echo "tail-read-proof: the mutant is equal to the design at every strobe"

tail-read-proof-fault:
	@$(call tail_read_copy,$(TAIL_READ_BUILD)_fault,1'b0) || { echo "tail-read-proof-fault: the fault copy could not be made"; exit 1; }
	@cd $(TAIL_READ_BUILD)_fault && status=0; timeout $(TAIL_READ_SECONDS) sby -f tail_read.sby > sby.log 2>&1 || status=$$?; \
	grep 'summary:' sby.log | tail -4; \
	if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL, rc=2)' sby.log; then \
		echo "tail-read-proof-fault: the proof did not refuse a read enable held low (exit $$status)"; exit 1; fi
	@echo "tail-read-proof-fault: a read enable held low is refused as expected"

# DRAIN ORDER PROOFS
# The sign-off mutant check leaves alive two drain mutants at the tile level: level 1 of the drain order taking
# pressure 0 for one slot, and a closed run in pipe 0 that does not hold its mark. Each miter follows one mutant's
# differing register on the drain's own state and proves by induction, from the first reset on, that the mutant
# loads the same pages and keeps the same state and outputs. The miters take as assumptions the properties of the
# tail pipes, the pool and the drain's reads that drain_inputs.sby proves. drain-order-proof-fault runs every
# proof on a copy with a real fault, which it must refuse.
DRAIN_ORDER_BUILD = build/tests/drain_order
DRAIN_ORDER_SOURCES = rtl/sb_pkg.sv rtl/sb_clock_gate.sv rtl/sb_tail_ram.sv rtl/sb_tail_pipe.sv rtl/sb_bank_port.sv \
	rtl/sb_pool_bank.sv rtl/sb_pool.sv rtl/sb_drain.sv models/fakeregfile_32x46.v models/fakeram_256x128.v \
	tests/models/ICGx1_ASAP7_75t_R.v tests/drain_step.v tests/drain_inputs.sv tests/drain_inputs.sby \
	tests/drain_run_miter.sv tests/drain_run.sby tests/drain_level_miter.sv tests/drain_level.sby
DRAIN_ORDER_RUNS = drain_inputs.sby:pipe0 drain_inputs.sby:pipe1 drain_inputs.sby:pool drain_inputs.sby:read \
	drain_run.sby:proof drain_level.sby:slot4 drain_level.sby:slot61
DRAIN_ORDER_FAULT_RUNS = drain_inputs.sby:pipe_fault drain_inputs.sby:pool_fault drain_inputs.sby:read_fault \
	drain_run.sby:fault drain_level.sby:fault
DRAIN_ORDER_SECONDS ?= 1800

# The miters restate the drain's rules for the run mark, run_hit, the hot flag, the selection and the load, and
# the run mark must feed nothing else.
define drain_order_rules
grep -qF 'run_closed_q[pipe] <= run_closed_q[pipe] | (seen_close_q[pipe] & (&run_length_q[pipe]));' rtl/sb_drain.sv && \
grep -qF 'run_hit[slot] = run_long[slot / 32] & run_closed_q[slot / 32] & (run_index_q[slot / 32] == 5'"'"'(slot)) & valid_q[slot];' rtl/sb_drain.sv && \
grep -qF 'hot_q <= (free_hit & (fast_q | run_hit)) | (~free_hit & (hot_q | fast_hit | run_hit));' rtl/sb_drain.sv && \
[ $$(grep -c 'run_closed_q' rtl/sb_drain.sv) -eq 4 ] && [ $$(grep -c 'run_hit' rtl/sb_drain.sv) -eq 3 ] && \
grep -qF 'middle_ready[slot] = ready[slot] & (pressure_q[slot] == 2'"'"'d2);' rtl/sb_drain.sv && \
grep -qF 'low_ready[slot] = ready[slot] & (pressure_q[slot] == 2'"'"'d1);' rtl/sb_drain.sv && \
[ "$$(sed -n '/if (|high_ready) begin/,/^    end$$/p' rtl/sb_drain.sv | md5sum | cut -c1-32)" = cd7f0241e74d33c6839977ab1aa96d95 ] && \
grep -qF 'assign candidates = class_ready & ~load_hit;' rtl/sb_drain.sv && \
grep -qF 'assign upper = candidates & after_last_q;' rtl/sb_drain.sv && \
grep -qF 'assign grant = (|upper) ? lowest_one(upper) : lowest_one(candidates);' rtl/sb_drain.sv && \
grep -qF 'pick_q <= grant;' rtl/sb_drain.sv && grep -qF 'pick_valid_q <= |candidates;' rtl/sb_drain.sv && \
grep -qF 'assign swap = active_q & (beat_q == 2'"'"'d0) & ~beat_issue & pick_valid_q & pick_risk_q & ~page_risk_q;' rtl/sb_drain.sv && \
grep -qF 'assign load = pick_valid_q & (~active_q | last_issue | swap);' rtl/sb_drain.sv
endef

# $(1): folder. The faults: a pipe that closes into a waiting slot, a pool whose epoch steps by two and a drain
# whose beats of one page all read the same four banks.
define drain_order_copy
rm -rf $(1) && mkdir -p $(1) && cp $(DRAIN_ORDER_SOURCES) $(1)/ && \
sed 's/ | (page_close & slot_waiting\[update_index_q\])//' rtl/sb_tail_pipe.sv > $(1)/sb_tail_pipe_fault.sv && \
sed 's/epoch_q + {1'"'"'b0, epoch_step}/epoch_q + {epoch_step, 1'"'"'b0}/' rtl/sb_pool.sv > $(1)/sb_pool_fault.sv && \
sed 's/beat_banks_q <= {beat_banks_q\[3:0\], beat_banks_q\[7:4\]};/beat_banks_q <= beat_banks_q;/' rtl/sb_drain.sv \
	> $(1)/sb_drain_fault.sv && \
! cmp -s rtl/sb_tail_pipe.sv $(1)/sb_tail_pipe_fault.sv && ! cmp -s rtl/sb_pool.sv $(1)/sb_pool_fault.sv && \
! cmp -s rtl/sb_drain.sv $(1)/sb_drain_fault.sv
endef

# $(1): folder, $(2): runs, $(3): expected end of each, $(4): target
define drain_order_run
cd $(1) && for run in $(2); do \
	file=$${run%%:*}; task=$${run##*:}; log=sby_$${file%.sby}_$$task.log; \
	status=0; timeout $(DRAIN_ORDER_SECONDS) sby -f $$file $$task > $$log 2>&1 || status=$$?; \
	grep 'summary:' $$log | tail -3; \
	if ! grep -q '$(3)' $$log; then echo "$(4): $$file $$task did not end in $(3) (exit $$status), see $(1)/$$log"; exit 1; fi; \
done
endef

.PHONY: drain-order-proof drain-order-proof-fault
drain-order-proof:
	@$(drain_order_rules) || { echo "drain-order-proof: the drain's rules are not those that the miters restate"; exit 1; }
	@$(call drain_order_copy,$(DRAIN_ORDER_BUILD)/proof) || { echo "drain-order-proof: the copy could not be made"; exit 1; }
	@$(call drain_order_run,$(DRAIN_ORDER_BUILD)/proof,$(DRAIN_ORDER_RUNS),DONE (PASS$(comma) rc=0),drain-order-proof)
	@echo "drain-order-proof: both mutants load the drain's pages and keep its state and outputs"

drain-order-proof-fault:
	@$(call drain_order_copy,$(DRAIN_ORDER_BUILD)/fault) || { echo "drain-order-proof-fault: the fault copy could not be made"; exit 1; }
	@$(call drain_order_run,$(DRAIN_ORDER_BUILD)/fault,$(DRAIN_ORDER_FAULT_RUNS),DONE (FAIL$(comma) rc=2),drain-order-proof-fault)
	@echo "drain-order-proof-fault: every fault is refused as expected"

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
	latency-fault reset-x reset-x-fault tile-scan-shift tile-scan-shift-fault request-race request-race-fault

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target TOP_VIEWS=views_placed \
		TOP_TILE_VIEWS=$(abspath build/sb_tile/views_placed) $(CI_TARGETS)

# SIGN-OFF
# Both levels from their sources to GDS, then the command at each level, the tile first, and the project's own
# checks: the tile's global route overflow, and the checks across the levels. Every step runs, so that all misses
# are seen, and the target fails at the end if any failed. SIGNOFF_RECORD=--record writes the command's figures to
# runs/signoff.csv, and SIGNOFF_RECORD=--release applies the release bars, which compare the figures with that file.
SIGNOFF_RECORD ?=
# Cores for each sign-off run; the two runs follow each other.
SIGNOFF_JOBS ?= 14
SIGNOFF_CHECKS = tile-grt-overflow flat-timing clock-insertion size-report top-scan-shift latency reset-x

.PHONY: signoff
signoff: tile-final tile-views top-final
	@status=0; \
	$(MAKE) --no-print-directory tile-scan-shift TILE_SCAN_NETLIST=$(TILE_ROUTE_RESULTS)/6_final.v || status=1; \
	$(SIGNOFF) run signoff/sb_tile.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out build/signoff_tile || status=1; \
	$(SIGNOFF) run signoff/sicklebill.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out build/signoff_top || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# HAND-OFF VIEWS
# Every view that chip integration takes, of both levels, gathered in build/handoff: GDS, LEF, the Liberty and
# parasitics of each corner, the final netlists with their scan chains, the top's DEF and the SDC of both modes.
# Then the worst paths of each level, mode and corner, and the flat timing and clock insertion across the levels.
# Both levels are signed off, and the top is repaired, on the sign-off command's extraction, which differs from the
# flow's by layer, so the parasitics handed off are sign-off's extraction of each final database, and the top's
# Liberty is written again from them. The tile's Liberty is the one that the top was built and signed off with.
# The target fails on a view that is missing or does not match the ports, on a top GDS without the tile as drawn,
# and on a timing session that ends without its figures. Timing misses are listed in the summaries and do not
# stop it.
HANDOFF = build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
TILE_FINAL = $(TILE_ROUTE_RESULTS)
TOP_FINAL = $(TOP_RESULTS)
HANDOFF_PARASITICS = build/handoff_parasitics
# The flat timing of the hand-off reads the parasitics handed off.
HANDOFF_FLAT_SPEF = FLAT_TOP_PARASITICS=$(HANDOFF_PARASITICS)/sicklebill/parasitics \
	FLAT_TILE_PARASITICS=$(HANDOFF_PARASITICS)/sb_tile/parasitics

.PHONY: handoff handoff-excerpts
handoff: tile-final tile-views top-final top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sb_tile $(HANDOFF)/sicklebill $(HANDOFF)/timing $(HANDOFF)/flat_timing $(HANDOFF)/clock_insertion
	cp $(TILE_VIEWS)/sb_tile.lef $(TILE_VIEWS)/sb_tile.gds $(TILE_VIEWS)/sb_tile_*.lib $(HANDOFF)/sb_tile/
	cp $(TILE_FINAL)/6_final.v $(HANDOFF)/sb_tile/sb_tile.v
	cp $(TILE_FINAL)/scan_chains.txt $(HANDOFF)/sb_tile/sb_tile_scan_chains.txt
	cp constraints/sb_tile.func.sdc constraints/sb_tile.shift.sdc $(HANDOFF)/sb_tile/
	cp $(TOP_VIEWS)/sicklebill.lef $(HANDOFF)/sicklebill/
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/sicklebill/sicklebill.gds
	cp $(TOP_FINAL)/6_final.def $(HANDOFF)/sicklebill/sicklebill.def
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/sicklebill/sicklebill.v
	cp $(TOP_REPORTS)/scan_chains.txt $(HANDOFF)/sicklebill/sicklebill_scan_chains.txt
	cp constraints/sicklebill.func.sdc constraints/sicklebill.shift.sdc $(HANDOFF)/sicklebill/
	@# The kit's and macros' Liberty of each level and corner
	@tile_slow='$(call tile_libs,SLOW)'; tile_typical='$(TILE_TYPICAL_LIBS)'; tile_fast='$(call tile_libs,FAST)'; \
	top_slow='$(call top_orfs_value,SLOW_LIB_FILES)'; top_typical='$(TOP_TYPICAL_LIBS)'; \
	top_fast='$(call top_orfs_value,FAST_LIB_FILES)'; export LC_ALL=C; \
	for level in sb_tile sicklebill; do \
		rm -rf $(HANDOFF_PARASITICS)/$$level; mkdir -p $(HANDOFF_PARASITICS); \
		$(SIGNOFF) run signoff/$$level.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(HANDOFF_PARASITICS)/$$level \
			> $(HANDOFF_PARASITICS)/$$level.log 2>&1 \
			|| { tail -20 $(HANDOFF_PARASITICS)/$$level.log; echo "handoff: sign-off's extraction of $$level failed"; exit 1; }; \
		for corner in $(HANDOFF_CORNERS); do \
			case $$corner in slow) spef=SS;; typical) spef=TT;; fast) spef=FF;; esac; \
			test -s $(HANDOFF_PARASITICS)/$$level/parasitics/$$spef.spef \
				|| { echo "handoff: sign-off wrote no $$spef parasitics for $$level"; exit 1; }; \
			cp $(HANDOFF_PARASITICS)/$$level/parasitics/$$spef.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
		done; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
		eval "libs=\$$top_$$corner"; \
		$(call top_session,$(HANDOFF_PARASITICS)/sicklebill_lib_$$corner,flow/top/views.tcl,VIEWS_CORNER=$$corner \
			VIEWS_LIBS="$$libs" VIEWS_DB=$(TOP_FINAL)/6_final.odb VIEWS_SDC=constraints/sicklebill.flow.sdc \
			VIEWS_SPEF_IN=$(HANDOFF)/sicklebill/sicklebill_$$corner.spef \
			VIEWS_LIB=$(HANDOFF)/sicklebill/sicklebill_$$corner.lib); \
		grep -q "^views: $$corner timing model written" $(HANDOFF_PARASITICS)/sicklebill_lib_$$corner.log \
			|| { echo "handoff: no $$corner timing model of the top"; exit 1; }; \
	done; \
	rm -rf $(HANDOFF)/views_check; mkdir -p $(HANDOFF)/views_check; \
	ln -s $(abspath $(HANDOFF))/sicklebill/sicklebill.lef $(abspath $(HANDOFF))/sicklebill/sicklebill_*.lib \
		$(abspath $(HANDOFF))/sicklebill/sicklebill_*.spef $(HANDOFF)/views_check/; \
	{ $(call top_views_check,$(HANDOFF)/views_check,$(TOP_FINAL)/6_final.def,$(HANDOFF_PARASITICS)/sicklebill/parasitics/SS.spef); } \
		> $(HANDOFF)/sicklebill/views_check.txt || { cat $(HANDOFF)/sicklebill/views_check.txt; exit 1; }; \
	cat $(HANDOFF)/sicklebill/views_check.txt; rm -rf $(HANDOFF)/views_check; \
	for level in sb_tile sicklebill; do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		if [ $$level = sb_tile ]; then eval "libs=\$$tile_$$corner"; db=$(TILE_FINAL)/6_final.odb; \
		else eval "libs=\$$top_$$corner"; db=$(TOP_FINAL)/6_final.odb; fi; \
		session=$(HANDOFF)/timing/$${level}_$${mode}_$$corner; \
		$(call top_session,$$session,flow/scripts/handoff_timing.tcl,TIMING_LEVEL=$$level TIMING_MODE=$$mode \
			TIMING_CORNER=$$corner TIMING_LIBS="$$libs" TIMING_DB=$$db TIMING_SPEF=$(HANDOFF)/$$level/$${level}_$$corner.spef \
			TIMING_SDC=constraints/$$level.$$mode.sdc); \
		grep -q "^DONE timing $$level $$mode $$corner" $$session.log \
			|| { echo "handoff: $$session.log has no end"; exit 1; }; \
		mv $$session.log $$session.rpt; \
	done; done; done
	@{ printf '%-11s %-6s %-8s %10s %12s %6s %10s %12s %6s\n' level mode corner 'setup wns' 'setup tns' ends 'hold wns' \
		'hold tns' ends; \
	for level in sb_tile sicklebill; do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		report=$(HANDOFF)/timing/$${level}_$${mode}_$$corner.rpt; \
		setup=$$(sed -n "s/^setup $$level $$mode $$corner: worst \(.*\) ps, total \(.*\) ps, \([0-9]*\) violating endpoints$$/\1 \2 \3/p" $$report); \
		hold=$$(sed -n "s/^hold $$level $$mode $$corner: worst \(.*\) ps, total \(.*\) ps, \([0-9]*\) violating endpoints$$/\1 \2 \3/p" $$report); \
		[ -n "$$setup" ] && [ -n "$$hold" ] || { echo "handoff: no slack figures in $$report" >&2; exit 1; }; \
		printf '%-11s %-6s %-8s %10s %12s %6s %10s %12s %6s\n' $$level $$mode $$corner $$setup $$hold; \
	done; done; done; } > $(HANDOFF)/timing/summary.txt
	@cat $(HANDOFF)/timing/summary.txt
	$(PYTHON) flow/scripts/handoff_gds.py $(HANDOFF)/sicklebill/sicklebill.gds sicklebill $(HANDOFF)/sb_tile/sb_tile.gds sb_tile \
		| tee $(HANDOFF)/sicklebill/gds_check.txt; [ "$$(tail -1 $(HANDOFF)/sicklebill/gds_check.txt)" = "PASS gds" ]
	rm -f $(FLAT_BUILD)/summary.txt $(CLOCK_INSERTION_BUILD)/summary.txt
	@$(MAKE) --no-print-directory flat-timing $(HANDOFF_FLAT_SPEF) || echo "handoff: flat timing has misses; see $(HANDOFF)/flat_timing/summary.txt"
	cp $(FLAT_BUILD)/summary.txt $(addprefix $(FLAT_BUILD)/,$(addsuffix .log,$(FLAT_SESSIONS))) $(HANDOFF)/flat_timing/
	@for session in $(FLAT_SESSIONS); do \
		awk -v session=$$session '$$1 == session && $$5 ~ /^-?[0-9.]+$$/ {found = 1} END {exit !found}' \
			$(HANDOFF)/flat_timing/summary.txt || { echo "handoff: flat timing $$session has no hold figures"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory clock-insertion $(HANDOFF_FLAT_SPEF) \
		|| echo "handoff: clock insertion misses its limits; see $(HANDOFF)/clock_insertion/summary.txt"
	cp $(CLOCK_INSERTION_BUILD)/summary.txt $(CLOCK_INSERTION_BUILD)/slow.log $(CLOCK_INSERTION_BUILD)/fast.log $(HANDOFF)/clock_insertion/
	@for corner in slow fast; do \
		grep -q "^clk $$corner: [0-9]* sinks, insertion max [0-9.]* ps" $(HANDOFF)/clock_insertion/summary.txt \
			|| { echo "handoff: no clk insertion at the $$corner corner"; exit 1; }; \
	done
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs md5sum > MANIFEST
	@echo "handoff: views and reports in $(HANDOFF)"; du -sh $(HANDOFF)/*

# Short excerpts of the hand-off reports, committed in runs/. HANDOFF_RUN names the runs that the views come from.
HANDOFF_EXCERPTS = runs/handoff_reports.txt

handoff-excerpts:
	@[ -n "$(HANDOFF_RUN)" ] || { echo "handoff-excerpts: give HANDOFF_RUN, the runs of the views (e.g. 'S-F7, T-F6')"; exit 1; }
	$(PYTHON) flow/scripts/handoff_excerpts.py $(HANDOFF) "$(HANDOFF_RUN)" $(HANDOFF_EXCERPTS)

# PICTURES
# The committed pictures in doc/images are these, scaled down.
pictures: tile-image top-image
	convert build/sicklebill/sicklebill_place.png -resize 400x doc/images/sicklebill_place.png
	convert build/sb_tile/sb_tile_place.png -resize 420x -colors 64 doc/images/sb_tile_place.png

clean:
	rm -rf build/*
