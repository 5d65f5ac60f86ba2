POPPY ?= poppy
TESTS_BUILD ?= build/tests
TESTS_THREADS ?= 4
TESTS_SEED ?= 1

# Faults of the latency test, each as patch name and the check that it must break.
TESTS_LATENCY_FAULTS = latency_intake_stages:ingest_to_pool latency_return_delay:drain_to_egress
TESTS_RESET_X_FAULT = reset_x_no_sweep
TESTS_REQUEST_RACE_FAULT = request_race_two_stages

# Runs one test in Poppy, four-state, from the sources under a folder.
# $(1): test top (tests/$(1).sv), $(2): folder with rtl/ and models/, $(3): log file
# The error cap keeps a log short when the design's own assertions fire on every cycle.
define tests_poppy
$(POPPY) sim --threads $(TESTS_THREADS) --build-threads $(TESTS_THREADS) --stop-after-errors 5000 \
	--timescale 1ns/1ps --top $(1) --seed $(TESTS_SEED) \
	$(2)/rtl/sb_pkg.sv $$(ls $(2)/rtl/*.sv | grep -v '/sb_pkg\.sv$$') $(2)/models/*.v \
	tests/models/ICGx1_ASAP7_75t_R.v tests/$(1).sv > $(3) 2>&1
endef

# Copies the RTL and models into a fault folder and applies a patch of tests/faults/ there.
# $(1): folder, $(2): patch name
define tests_fault_copy
rm -rf $(1) && mkdir -p $(1) && cp -r rtl models $(1)/ && patch -s -p1 -d $(1) < tests/faults/$(2).patch
endef

# Succeeds when the LATENCY line of a check holds a figure above its limit.
TESTS_ABOVE_LIMIT = awk -v check="$$check" '$$1 == "LATENCY" && $$2 == check { limit = -1; worst = -1; \
	for (i = 3; i <= NF; i++) { n = split($$i, part, "="); value = part[n]; \
	if (part[1] == "limit") limit = value + 0; else if (value ~ /^[0-9]+$$/ && value + 0 > worst) worst = value + 0 } \
	if (limit >= 0 && worst > limit) above = 1 } END { exit !above }'

.PHONY: latency reset-x latency-fault reset-x-fault request-race request-race-fault

# LATENCY
latency:
	@mkdir -p $(TESTS_BUILD)
	@status=0; $(call tests_poppy,latency_tb,.,$(TESTS_BUILD)/latency.log) || status=$$?; \
	grep -E '^(INFO|LATENCY|PASS|FAIL)' $(TESTS_BUILD)/latency.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS latency' $(TESTS_BUILD)/latency.log; then \
		echo "latency: failed (exit $$status), see $(TESTS_BUILD)/latency.log"; exit 1; fi

latency-fault:
	@for fault in $(TESTS_LATENCY_FAULTS); do \
		name=$${fault%%:*}; check=$${fault##*:}; folder=$(TESTS_BUILD)/fault/$$name; \
		$(call tests_fault_copy,$$folder,$$name) || { echo "latency-fault: $$name does not apply"; exit 1; }; \
		if $(call tests_poppy,latency_tb,$$folder,$$folder/latency.log); then \
			echo "latency-fault: the test passed with $$name"; exit 1; fi; \
		grep '^LATENCY' $$folder/latency.log; \
		$(TESTS_ABOVE_LIMIT) $$folder/latency.log || \
			{ echo "latency-fault: $$name did not take $$check above its limit, see $$folder/latency.log"; exit 1; }; \
		echo "latency-fault: $$name fails $$check as expected"; \
	done

# RESET X
reset-x:
	@mkdir -p $(TESTS_BUILD)
	@status=0; $(call tests_poppy,reset_x_tb,.,$(TESTS_BUILD)/reset_x.log) || status=$$?; \
	grep -E '^(INFO|PASS|FAIL)|UNKNOWN' $(TESTS_BUILD)/reset_x.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS reset_x' $(TESTS_BUILD)/reset_x.log; then \
		echo "reset-x: failed (exit $$status), see $(TESTS_BUILD)/reset_x.log"; exit 1; fi

reset-x-fault:
	@folder=$(TESTS_BUILD)/fault/$(TESTS_RESET_X_FAULT); \
	$(call tests_fault_copy,$$folder,$(TESTS_RESET_X_FAULT)) || { echo "reset-x-fault: the patch does not apply"; exit 1; }; \
	if $(call tests_poppy,reset_x_tb,$$folder,$$folder/reset_x.log); then \
		echo "reset-x-fault: the test passed with $(TESTS_RESET_X_FAULT)"; exit 1; fi; \
	grep -m 5 'UNKNOWN' $$folder/reset_x.log; \
	grep -E '^FAIL reset_x \([1-9][0-9]* unknown' $$folder/reset_x.log || \
		{ echo "reset-x-fault: no unknown control value reported, see $$folder/reset_x.log"; exit 1; }; \
	echo "reset-x-fault: $(TESTS_RESET_X_FAULT) fails the unknown value check as expected"

# REQUEST RACE
request-race:
	@mkdir -p $(TESTS_BUILD)
	@status=0; $(call tests_poppy,request_race_tb,.,$(TESTS_BUILD)/request_race.log) || status=$$?; \
	grep -E '(^| )INFO |^(PASS|FAIL)' $(TESTS_BUILD)/request_race.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS request_race' $(TESTS_BUILD)/request_race.log; then \
		echo "request-race: failed (exit $$status), see $(TESTS_BUILD)/request_race.log"; exit 1; fi

request-race-fault:
	@folder=$(TESTS_BUILD)/fault/$(TESTS_REQUEST_RACE_FAULT); \
	$(call tests_fault_copy,$$folder,$(TESTS_REQUEST_RACE_FAULT)) || { echo "request-race-fault: the patch does not apply"; exit 1; }; \
	if $(call tests_poppy,request_race_tb,$$folder,$$folder/request_race.log); then \
		echo "request-race-fault: the test passed with $(TESTS_REQUEST_RACE_FAULT)"; exit 1; fi; \
	grep -m 3 'INFO fabric reset clearing' $$folder/request_race.log; \
	grep -E '^FAIL request_race \([1-9][0-9]* of [0-9]+ fabric resets made a request' $$folder/request_race.log && \
	grep -E 'INFO [0-9]+ requests, [0-9]+ fabric resets, ([1-9][0-9]* raised flush_request|[0-9]+ raised flush_request, [1-9][0-9]* an acknowledge)' \
		$$folder/request_race.log || \
		{ echo "request-race-fault: no fabric reset raised flush_request or an acknowledge, see $$folder/request_race.log"; exit 1; }; \
	echo "request-race-fault: $(TESTS_REQUEST_RACE_FAULT) fails with requests made by fabric resets as expected"

# TOP SCAN SHIFT
# The top's routed netlist runs with the tile's routed netlist in its eight places. Chain j is expected to hold
# chain j mod 8 of each of its four tiles, which the RTL strings from scan_in[j], and the spine share that the top's
# stitching report gives between the last tile and scan_out[j]. The report must show four tiles in every chain, and
# the flop and latch counts of both netlists must match their reports first. In shift hclk's edge lies within
# 2.5 ns of clk's (Sicklebill-PRT integration notes, Scan and test mode), and the test runs at both edges of that
# window, as hclk lags behind clk in ns of the 10 ns shift period: 2.5 needs the lockup latches into the hclk
# flops and 7.5 (2.5 ahead) those out of them.
TOP_SCAN_SHIFT ?= build/top_scan_shift
TOP_SCAN_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SCAN_RECORD ?= $(TOP_REPORTS)/scan_chains.txt
TOP_SCAN_TILE_NETLIST ?= $(TILE_ROUTE_RESULTS)/6_final.v
TOP_SCAN_TILE_RECORD ?= $(TILE_ROUTE_RESULTS)/scan_chains.txt
TOP_SCAN_HCLK_LAGS ?= 2.5 7.5
TOP_SCAN_FLOPS = grep -cE '^ *SDF[HL]x[0-9]_ASAP7_75t_R '
TOP_SCAN_VT = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g'

# $(1): top netlist, $(2): folder. One shell command, so that a caller can test it.
top_scan_shift = missing=$$(for file in $(1) $(TOP_SCAN_RECORD) $(TOP_SCAN_TILE_NETLIST) $(TOP_SCAN_TILE_RECORD); do \
		[ -s $$file ] || echo $$file; done) && \
	{ [ -z "$$missing" ] || { echo "top scan shift: missing $$missing"; false; }; } && \
	mkdir -p $(2) && $(TOP_SCAN_VT) $(1) > $(2)/sicklebill.v && $(TOP_SCAN_VT) $(TOP_SCAN_TILE_NETLIST) > $(2)/sb_tile.v && \
	awk 'NR == FNR { if ($$1 == "chain") { tile[$$2] = $$4; tile_chains++ }; next } \
		$$1 ~ /^[0-9]+$$/ { spine = $$4 + $$5 + $$6; if (!tile_chains || !(($$1 % tile_chains) in tile) || $$2 != 4) exit 1; \
		printf "%d %d %d %d %d %d\n", $$1, spine + $$2 * tile[$$1 % tile_chains], spine, $$5 ? 2 : 0, $$2, tile[$$1 % tile_chains] }' \
		$(TOP_SCAN_TILE_RECORD) $(TOP_SCAN_RECORD) > $(2)/lengths.txt && \
	spine=$$($(TOP_SCAN_FLOPS) $(2)/sicklebill.v) && tile=$$($(TOP_SCAN_FLOPS) $(2)/sb_tile.v) && \
	latches=$$(grep -cE '^ *DLLx[0-9]_ASAP7_75t_R ' $(2)/sicklebill.v) && tiles=$$(grep -cE '^ *sb_tile ' $(2)/sicklebill.v) && \
	chains=$$(wc -l < $(2)/lengths.txt) && \
	spine_chained=$$(awk '{total += $$3} END {print total + 0}' $(2)/lengths.txt) && \
	latches_chained=$$(awk '{total += $$4} END {print total + 0}' $(2)/lengths.txt) && \
	tile_chained=$$(awk '$$1 == "chain" {total += $$4} END {print total + 0}' $(TOP_SCAN_TILE_RECORD)) && \
	tile_latches=$$(grep -cE '^ *DLLx[0-9]_ASAP7_75t_R ' $(2)/sb_tile.v) && \
	tile_latches_chained=$$(awk '$$1 == "chain" {total += $$6} END {print total + 0}' $(TOP_SCAN_TILE_RECORD)) && \
	echo "top scan shift: $$chains chains, spine $$spine scan flops ($$spine_chained chained) and $$latches lockup latches ($$latches_chained chained), $$tiles tiles of $$tile scan flops ($$tile_chained chained) and $$tile_latches lockup latches ($$tile_latches_chained chained)" && \
	[ "$$chains" -eq 16 ] && [ "$$spine" -eq "$$spine_chained" ] && [ "$$latches" -eq "$$latches_chained" ] && \
	[ "$$tiles" -eq 8 ] && [ "$$tile" -eq "$$tile_chained" ] && [ "$$tile_latches" -eq "$$tile_latches_chained" ] && \
	{ failed=0; for lag in $(TOP_SCAN_HCLK_LAGS); do \
		log=$(2)/scan_shift_lag$$lag.log; status=0; \
		$(POPPY) sim --threads $(TESTS_THREADS) --build-threads $(TESTS_THREADS) --timescale 1ns/1ps \
			--top scan_shift_top_tb +nospecify rtl/sb_pkg.sv $(TILE_CELL_MODELS) tests/models/asap7_scan_cells.v \
			tests/models/ICGx1_ASAP7_75t_R.v tests/models/DFFASRHQNx1_ASAP7_75t_R.v models/*.v \
			$(2)/sb_tile.v $(2)/sicklebill.v tests/scan_shift_top_tb.sv +hclk_lag_ns=$$lag \
			$$(awk '{printf "+length%d=%d ", $$1, $$2}' $(2)/lengths.txt) > $$log 2>&1 || status=$$?; \
		grep -E '^(INFO|PASS|FAIL)' $$log; \
		[ $$status -eq 0 ] && grep -q '^PASS scan_shift_top' $$log || failed=1; \
	done; [ $$failed -eq 0 ]; }

.PHONY: top-scan-shift top-scan-shift-fault
top-scan-shift:
	@$(call top_scan_shift,$(TOP_SCAN_NETLIST),$(TOP_SCAN_SHIFT)) \
		|| { echo "top-scan-shift: failed, see $(TOP_SCAN_SHIFT)/scan_shift_lag*.log"; exit 1; }

# The thousandth scan flop of the top's netlist lies in one chain, so exactly one chain of 16 must fail at every lag.
top-scan-shift-fault:
	@mkdir -p $(TOP_SCAN_SHIFT)/fault
	awk -f tests/faults/scan_shift_break.awk $(TOP_SCAN_NETLIST) > $(TOP_SCAN_SHIFT)/fault/broken.v
	@if $(call top_scan_shift,$(TOP_SCAN_SHIFT)/fault/broken.v,$(TOP_SCAN_SHIFT)/fault); then \
		echo "top-scan-shift-fault: the test passed a broken chain"; exit 1; fi
	@for lag in $(TOP_SCAN_HCLK_LAGS); do \
		grep -q '^FAIL scan_shift_top (1 of 16 chains broken)' $(TOP_SCAN_SHIFT)/fault/scan_shift_lag$$lag.log \
			|| { echo "top-scan-shift-fault: not exactly one chain found broken with hclk $$lag ns behind"; exit 1; }; \
	done
	@echo "top-scan-shift-fault: failed as expected"
