# FLAT TIMING AND CLOCK INSERTION
# Both levels are timed flat in laypnr: the top's and the tile's routed netlists, the top's parasitics and the
# tile's read once for each instance, one mode and one corner a session. Several corners in one session would
# mix their delays. The parasitics are sign-off's own extraction of each level, on which each level is signed off
# and the top's ECO repairs, so make signoff runs the sign-off command first. The flow's extraction gives M7 less
# capacitance and M6 more, and put the clock taps in another order (S-F11), so a flat reading on it judged a clock
# that neither level's sign-off sees. The flow's SPEF can still be read by setting FLAT_TOP_SPEF and FLAT_TILE_SPEF.
FLAT_THREADS ?= 4
FLAT_BUILD ?= build/flat_timing
CLOCK_INSERTION_BUILD ?= build/clock_insertion
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_PARASITICS ?= build/signoff_top/parasitics
FLAT_TOP_SPEF ?= $(FLAT_TOP_PARASITICS)/$$spef.spef
FLAT_TILE_NETLIST ?= $(TILE_ROUTE_RESULTS)/6_final.v
FLAT_TILE_PARASITICS ?= build/signoff_tile/parasitics
FLAT_TILE_SPEF ?= $(FLAT_TILE_PARASITICS)/$$spef.spef
FLAT_SESSIONS ?= func_slow func_fast shift_slow shift_fast
# Loaded drivers without parasitics, and partly annotated ones, that a session accepts.
FLAT_UNANNOTATED_LIMIT ?= 0

# The specification's limits, held at the slow corner for the clocks listed.
CLOCK_INSERTION_LIMIT ?= 590
CLOCK_SKEW_LIMIT ?= 100
CLOCK_LIMITED ?= clk

# Each corner's kit and SRAM Liberty as the tile's flow lists them, with any that the top's flow adds. The tile's
# own views are left out, since its netlist is read.
flat_libs = $(call tile_libs,$(1)) \
	$(filter-out $(call tile_libs,$(1)) $(TOP_TILE_VIEWS)/%,$(call top_orfs_value,$(1)_LIB_FILES))
FLAT_SLOW_LIBS ?= $(call flat_libs,SLOW)
FLAT_FAST_LIBS ?= $(call flat_libs,FAST)

clock_env = CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_LIMITED='$(CLOCK_LIMITED)'
flat_env = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT)

# $(1): folder, $(2): session name, $(3): script, $(4): further settings. Runs one session with mode, corner and
# libs set by the caller, and keeps its exit status and run time beside its log.
define flat_run
	start=$$(date +%s); \
	$(flat_env) $(4) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=constraints/sicklebill.$$mode.sdc \
		$(LAYPNR) -threads $(FLAT_THREADS) -exit $(3) > $(1)/$(2).log 2>&1; \
	echo "$$? $$(($$(date +%s) - start))" > $(1)/$(2).status; \
	grep -E '^(FAIL|PASS)' $(1)/$(2).log || echo "FAIL $(2): no verdict, see $(1)/$(2).log"
endef

# Setup is judged at the slow corner only, so a fast session shows none. A session passes only with exit status 0
# and its PASS line.
flat_figures = sed -n 's/^$(1) [a-z]* [a-z]*: worst \(.*\) ps, total \(.*\) ps, \([0-9]*\) violating endpoints$$/\1 \2 \3/p' $(2)

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@slow='$(FLAT_SLOW_LIBS)'; fast='$(FLAT_FAST_LIBS)'; \
	for session in $(FLAT_SESSIONS); do \
		mode=$${session%_*}; corner=$${session#*_}; \
		if [ "$$corner" = slow ]; then libs=$$slow; spef=SS; else libs=$$fast; spef=FF; fi; \
		rm -f $(FLAT_BUILD)/$$session.log $(FLAT_BUILD)/$$session.status; \
		$(call flat_run,$(FLAT_BUILD),$$session,flow/scripts/flat_timing.tcl); \
	done
	@{ printf '%-12s %10s %12s %6s %10s %12s %6s %6s  %s\n' session 'setup wns' 'setup tns' ends 'hold wns' 'hold tns' ends \
		time result; \
	for session in $(FLAT_SESSIONS); do \
		log=$(FLAT_BUILD)/$$session.log; read status seconds < $(FLAT_BUILD)/$$session.status; \
		setup=$$($(call flat_figures,setup,$$log)); hold=$$($(call flat_figures,hold,$$log)); \
		result=FAIL; [ "$$status" = 0 ] && grep -q '^PASS flat timing' $$log && result=PASS; \
		printf '%-12s %10s %12s %6s %10s %12s %6s %5ss  %s\n' $$session $${setup:-- - -} $${hold:-- - -} $$seconds $$result; \
	done; } | tee $(FLAT_BUILD)/summary.txt
	@! grep -q ' FAIL$$' $(FLAT_BUILD)/summary.txt

.PHONY: clock-insertion
clock-insertion:
	@mkdir -p $(CLOCK_INSERTION_BUILD)
	@mode=func; slow='$(FLAT_SLOW_LIBS)'; fast='$(FLAT_FAST_LIBS)'; \
	for corner in slow fast; do \
		if [ "$$corner" = slow ]; then libs=$$slow; spef=SS; else libs=$$fast; spef=FF; fi; \
		rm -f $(CLOCK_INSERTION_BUILD)/$$corner.log $(CLOCK_INSERTION_BUILD)/$$corner.status; \
		$(call flat_run,$(CLOCK_INSERTION_BUILD),$$corner,flow/scripts/clock_insertion.tcl,$(clock_env)); \
	done
	@{ for corner in slow fast; do \
		log=$(CLOCK_INSERTION_BUILD)/$$corner.log; read status seconds < $(CLOCK_INSERTION_BUILD)/$$corner.status; \
		grep -E "^(limits|[a-z]+ $$corner): |^  (top|tile) flops |^  SRAM pins " $$log; \
		result=FAIL; [ "$$status" = 0 ] && grep -q "^PASS clock insertion $$corner" $$log && result=PASS; \
		echo "$$corner corner: $$result, $${seconds}s"; \
	done; } | tee $(CLOCK_INSERTION_BUILD)/summary.txt
	@! grep -q ': FAIL,' $(CLOCK_INSERTION_BUILD)/summary.txt
