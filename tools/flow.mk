GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
comma = ,

TILE_BUILD ?= build/sb_tile
# The tile's own sources alone, so that edits of the spine do not redo the tile.
TILE_RTL ?= $(addprefix rtl/,sb_pkg.sv sb_tile.sv sb_intake.sv sb_tail_pipe.sv sb_tail_ram.sv sb_pool.sv \
	sb_bank_port.sv sb_pool_bank.sv sb_drain.sv sb_drain_skid.sv sb_free_list.sv sb_free_ram.sv sb_tile_init.sv \
	sb_clock_gate.sv)
TILE_SDC ?= constraints/sb_tile.flow.sdc
TILE_CONFIG ?= flow/sb_tile/config.mk
TILE_SIGNOFF ?= signoff/sb_tile.toml
TILE_THREADS ?= 8

TILE_STAMPS = $(TILE_BUILD)/stamps
TILE_SYNTH = $(TILE_BUILD)/synth
TILE_WORK = $(abspath $(TILE_BUILD))/orfs
TILE_RESULTS = $(TILE_WORK)/results/asap7/sb_tile/base
TILE_REPORTS = $(TILE_WORK)/reports/asap7/sb_tile/base
TILE_LEFS = $(FLOW_HOME)/platforms/asap7/lef

TILE_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(TILE_WORK) SDC_FILE=$(abspath $(TILE_SDC)) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TILE_THREADS)

# The flow's own library lists of one corner, slow or fast, macros included.
tile_libs = $(shell $(TILE_ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# Each stage has a key, the hash of its inputs' contents and of the tool's version. The key file is rewritten only
# when the hash changes, so a stage is redone when an input's content changes and never for a date alone.
# $(1): the key file, $(2): input files, $(3): further words that the stage depends on
define tile_key
	@mkdir -p $(dir $(1))
	@{ echo "$(3)"; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: tile-force
tile-force:

# SYNTHESIS
$(TILE_STAMPS)/synth.key: tile-force
	$(call tile_key,$@,$(TILE_RTL) $(TILE_SDC) constraints/sb_tile.func.sdc tools/synth.tcl /opt/signoff/sdc.tcl,$$($(GATESYN) --version))

$(TILE_SYNTH)/sb_tile.v: $(TILE_STAMPS)/synth.key
	@mkdir -p $(TILE_SYNTH)
	TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth.tcl $(TILE_SYNTH) $(TILE_SDC) $(TILE_RTL) > $(TILE_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(TILE_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(TILE_SYNTH)/synth.log
	@grep -oE "_ASAP7_75t_(R|L|SL)\b" $(TILE_SYNTH)/sb_tile.v | sed 's/.*_//' | sort | uniq -c | \
		awk '{count[$$2] = $$1; total += $$1} END {for (vt in count) printf "%s %d (%.1f%%)\n", vt, count[vt], 100 * count[vt] / total}' \
		| tee $(TILE_SYNTH)/threshold_mix.txt

.PHONY: tile-synth
tile-synth: $(TILE_SYNTH)/sb_tile.v

# FLOORPLAN
TILE_FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,tile_pins.tcl tile_scan_swap.tcl tile_macros.tcl tile_regions.tcl \
	tile_taps.tcl tile_pdn.tcl tile_floorplan_def.tcl)

$(TILE_STAMPS)/floorplan.key: $(TILE_SYNTH)/sb_tile.v tile-force
	$(call tile_key,$@,$< $(TILE_SDC) constraints/sb_tile.func.sdc $(TILE_CONFIG) $(TILE_FLOORPLAN_SCRIPTS),$$($(LAYPNR) -version) $(TILE_THREADS))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.key
	@mkdir -p $(TILE_RESULTS)
	cp $(TILE_SYNTH)/sb_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-floorplan

.PHONY: tile-floorplan
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

# PLACEMENT
$(TILE_STAMPS)/place.key: $(TILE_RESULTS)/2_floorplan.odb tile-force
	$(call tile_key,$@,$(TILE_STAMPS)/floorplan.key $(TILE_CONFIG) flow/scripts/tile_release_regions.tcl \
		flow/scripts/tile_place_repair.tcl)

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place.key
	$(TILE_ORFS) do-place
	@cat $(TILE_REPORTS)/3_tile_slack.rpt

.PHONY: tile-place
tile-place: $(TILE_RESULTS)/3_place.odb

# GLOBAL ROUTE TRIAL
# The placed tile is routed globally with the flow's layers and derating, and fails on more overflow than the limit.
# The router's congestion report, its guides and the routed database and DEF stay in build/sb_tile/groute.
TILE_GROUTE = $(TILE_BUILD)/groute
TILE_OVERFLOW_LIMIT ?= 0

$(TILE_STAMPS)/groute.key: $(TILE_RESULTS)/3_place.odb tile-force
	$(call tile_key,$@,$(TILE_STAMPS)/place.key flow/scripts/tile_groute.tcl,$$($(LAYPNR) -version))

$(TILE_GROUTE)/groute.odb: $(TILE_STAMPS)/groute.key
	@mkdir -p $(TILE_GROUTE)
	rm -f $@
	TILE_PLACE_DB=$(TILE_RESULTS)/3_place.odb TILE_GROUTE_DIR=$(abspath $(TILE_GROUTE)) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYPNR) -threads $(TILE_THREADS) -exit flow/scripts/tile_groute.tcl \
		> $(TILE_GROUTE)/groute.log 2>&1 || { tail -20 $(TILE_GROUTE)/groute.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(TILE_GROUTE)/groute.log
	@grep -E "GRT-1285|GRT-9011" $(TILE_GROUTE)/groute.log || true

.PHONY: tile-groute
tile-groute: $(TILE_GROUTE)/groute.odb
	@overflow=$$(sed -n '/Final congestion report/,/^Total/p' $(TILE_GROUTE)/groute.log | awk '$$1 == "Total" {print $$NF}'); \
		if [ -z "$$overflow" ]; then echo "tile-groute: no congestion total in $(TILE_GROUTE)/groute.log"; exit 1; fi; \
		echo "tile-groute: overflow $$overflow, limit $(TILE_OVERFLOW_LIMIT)"; [ "$$overflow" -le $(TILE_OVERFLOW_LIMIT) ]

# LAYOUT AFTER PLACEMENT
# The stitched tile goes through the clock tree, routing and finishing in a flow variant of its own, so the placed
# tile of the base variant stays as it is for the checks and views that read it.
TILE_ROUTE_RESULTS = $(TILE_WORK)/results/asap7/sb_tile/route
TILE_ROUTE_REPORTS = $(TILE_WORK)/reports/asap7/sb_tile/route
TILE_ROUTE_LOGS = $(TILE_WORK)/logs/asap7/sb_tile/route
TILE_ORFS_ROUTE = $(TILE_ORFS) FLOW_VARIANT=route
TILE_ROUTE_SCRIPTS = $(addprefix flow/scripts/,tile_cts_pre.tcl tile_cts_post.tcl tile_slack_report.tcl \
	tile_grt_report.tcl tile_final_report.tcl)
tile_var = $(shell $(TILE_ORFS) print-$(1) | sed -n 's/^$(1): //p')

# SCAN CHAINS
# The placed flops are stitched into eight chains by location, with lockup latches where a chain changes clock
# branch. scan_chains.txt gives each chain's length for the shift test.
$(TILE_STAMPS)/scan.key: $(TILE_RESULTS)/3_place.odb tile-force
	$(call tile_key,$@,$(TILE_STAMPS)/place.key $(TILE_SDC) constraints/sb_tile.func.sdc flow/scripts/tile_scan_stitch.tcl,$$($(LAYPNR) -version))

$(TILE_ROUTE_RESULTS)/3_scan.odb: $(TILE_STAMPS)/scan.key
	@mkdir -p $(TILE_ROUTE_RESULTS) $(TILE_ROUTE_LOGS)
	rm -f $@
	TILE_PLACE_DB=$(TILE_RESULTS)/3_place.odb TILE_SDC=$(TILE_SDC) TILE_LIBS='$(call tile_libs,SLOW)' \
		DONT_USE_CELLS='$(call tile_var,DONT_USE_CELLS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		TILE_SCAN_DB=$@ TILE_SCAN_RECORD=$(TILE_ROUTE_RESULTS)/scan_chains.txt \
		$(LAYPNR) -threads $(TILE_THREADS) -exit flow/scripts/tile_scan_stitch.tcl > $(TILE_ROUTE_LOGS)/3_6_scan.log 2>&1 \
		|| { tail -20 $(TILE_ROUTE_LOGS)/3_6_scan.log; rm -f $@; exit 1; }
	@grep '^Scan' $(TILE_ROUTE_LOGS)/3_6_scan.log

.PHONY: tile-scan
tile-scan: $(TILE_ROUTE_RESULTS)/3_scan.odb

# CLOCK TREE
# The flow's tree step reads the stitched tile as its placed one.
$(TILE_STAMPS)/cts.key: $(TILE_ROUTE_RESULTS)/3_scan.odb tile-force
	$(call tile_key,$@,$(TILE_STAMPS)/scan.key $(TILE_SDC) constraints/sb_tile.func.sdc $(TILE_CONFIG) $(TILE_ROUTE_SCRIPTS),$$($(LAYPNR) -version) $(TILE_THREADS))

$(TILE_ROUTE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.key
	rm -f $@
	cp $(TILE_ROUTE_RESULTS)/3_scan.odb $(TILE_ROUTE_RESULTS)/3_place.odb
	cp $(TILE_RESULTS)/3_place.sdc $(TILE_ROUTE_RESULTS)/3_place.sdc
	$(TILE_ORFS_ROUTE) do-cts
	@cat $(TILE_ROUTE_REPORTS)/4_tile_slack.rpt

.PHONY: tile-cts
tile-cts: $(TILE_ROUTE_RESULTS)/4_cts.odb

# GLOBAL ROUTE
# The router keeps going where the adjusted capacity is exceeded but free tracks remain. The overflow that the global
# route ended with (its last GRT-9010, or the final report's total) must be 0 (TILE_GRT_OVERFLOW_LIMIT). On the
# outline set at RTL freeze the tile still ends 175 tracks over the derated capacity (T-F8), at the strip's lower
# edge in front of bank 0, with free tracks on every edge, after seventeen floorplan and route trials (T-O1 to
# T-O17). That miss does not stop the build: detailed routing starts from this route, and tile-grt-overflow, one of
# the checks of make signoff, fails on it. make tile-grt fails on it too.
TILE_GRT_OVERFLOW_LIMIT ?= 0
tile_grt_overflow = log=$(TILE_ROUTE_LOGS)/5_1_grt.log; \
	overflow=$$(sed -n 's/.*GRT-9010.* by \([0-9]*\) tracks.*/\1/p' $$log | tail -1); \
	[ -n "$$overflow" ] || overflow=$$(sed -n '/Final congestion report/,/^Total/p' $$log | awk '$$1 == "Total" {print $$NF}'); \
	if [ -z "$$overflow" ]; then echo "no overflow figure in $$log"; exit 1; fi; \
	echo "global route overflow $$overflow, limit $(TILE_GRT_OVERFLOW_LIMIT)"; [ "$$overflow" -le $(TILE_GRT_OVERFLOW_LIMIT) ]
$(TILE_STAMPS)/grt.key: $(TILE_ROUTE_RESULTS)/4_cts.odb tile-force
	$(call tile_key,$@,$(TILE_STAMPS)/cts.key,$$($(LAYPNR) -version))

$(TILE_ROUTE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/grt.key
	rm -f $@
	$(TILE_ORFS_ROUTE) do-5_1_grt
	@sed -n '/Final congestion report/,/^Total/p' $(TILE_ROUTE_LOGS)/5_1_grt.log | tail -9
	@cat $(TILE_ROUTE_REPORTS)/5_tile_slack.rpt

.PHONY: tile-grt
tile-grt: $(TILE_ROUTE_RESULTS)/5_1_grt.odb
	@$(tile_grt_overflow)

# The same figure of the global route that the present layout came from, as a check after the build.
.PHONY: tile-grt-overflow
tile-grt-overflow:
	@$(tile_grt_overflow)

# DETAILED ROUTE
# Detailed routing with antenna repair, then filler cells.
# The routed database is then repaired on its extracted parasitics (routed_repair.tcl), with hold held 10 ps clear
# because hold inside the tile reads some 5 ps worse when the top is timed flat. The database before the repair is
# kept as 5_route_unrepaired.odb.
TILE_REPAIR_SETUP_MARGIN = 5
TILE_REPAIR_HOLD_MARGIN = 10

$(TILE_STAMPS)/route.key: $(TILE_ROUTE_RESULTS)/5_1_grt.odb tile-force
	$(call tile_key,$@,$(TILE_STAMPS)/grt.key tools/routed_repair.tcl,$$($(LAYPNR) -version) \
		$(TILE_REPAIR_SETUP_MARGIN) $(TILE_REPAIR_HOLD_MARGIN))

$(TILE_ROUTE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route.key
	rm -f $@ $(TILE_ROUTE_RESULTS)/5_route_unrepaired.odb
	@$(tile_grt_overflow) || echo "tile-route: detailed routing goes on; make tile-grt-overflow reports the miss"
	$(TILE_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -c '^violation type' $(TILE_ROUTE_REPORTS)/5_route_drc.rpt | sed 's/^/tile-route: router violations /' || true
	mv $@ $(TILE_ROUTE_RESULTS)/5_route_unrepaired.odb
	$(TILE_ORFS_ROUTE) run RUN_SCRIPT=$(abspath tools/routed_repair.tcl) RUN_LOG_NAME_STEM=5_4_repair \
		REPAIR_INPUT=5_route_unrepaired.odb REPAIR_SETUP_MARGIN=$(TILE_REPAIR_SETUP_MARGIN) \
		REPAIR_HOLD_MARGIN=$(TILE_REPAIR_HOLD_MARGIN)
	@grep '^routed repair:' $(TILE_ROUTE_LOGS)/5_4_repair.log
	@test -f $@ || { echo "tile-route: the routed repair wrote no database"; exit 1; }

.PHONY: tile-route
tile-route: $(TILE_ROUTE_RESULTS)/5_route.odb

# FINISHING
# Density fill, the final database, DEF, netlist and parasitics with the report of each corner, and the GDS.
$(TILE_STAMPS)/final.key: $(TILE_ROUTE_RESULTS)/5_route.odb tile-force
	$(call tile_key,$@,$(TILE_STAMPS)/route.key,$$($(LAYPNR) -version))

$(TILE_ROUTE_RESULTS)/6_final.gds: $(TILE_STAMPS)/final.key
	rm -f $@
	$(TILE_ORFS_ROUTE) do-finish do-gds
	@cat $(TILE_ROUTE_REPORTS)/6_tile_slack.rpt

.PHONY: tile-final
tile-final: $(TILE_ROUTE_RESULTS)/6_final.gds

# ABSTRACT VIEWS
# LEF and a timing model per corner (slow, fast and typical) for the top, each corner in a session of its own, read
# with set_driving_cell turned off, and beside each model the registers' mean clock latency. The routed tile's views, with its clock tree and extracted wires, are the ones
# that the top uses; the placed tile's, with ideal clocks, let the top start early. Views whose pins do not match the
# tile's ports fail the target, and the LEF is removed.
TILE_VIEWS = $(TILE_BUILD)/views
TILE_PLACED_VIEWS = $(TILE_BUILD)/views_placed
TILE_TYPICAL_LIBS = $(call tile_libs,TC_NLDM) \
	$(filter %/fakeram_256x128.lib %/fakeram7_256x32.lib %/fakeregfile_32x46.lib,$(call tile_libs,SLOW))

tile_view_env = TILE_PLACE_DB=$(2) TILE_SDC=$(TILE_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	TILE_VIEWS=$(abspath $(1)) $(if $(3),TILE_SPEF=$(3))

# $(1): views folder, $(2): database, $(3): DEF with the tile's ports, $(4): parasitics, or none for estimates
define tile_views_recipe
	@mkdir -p $(1)
	rm -f $(1)/sb_tile.lef $(1)/sb_tile_slow.lib $(1)/sb_tile_fast.lib $(1)/sb_tile_typical.lib $(1)/sb_tile_*_clock.txt
	$(call tile_view_env,$(1),$(2),$(4)) TILE_CORNER=slow TILE_LIBS='$(call tile_libs,SLOW)' $(LAYPNR) -threads $(TILE_THREADS) -exit \
		flow/scripts/tile_views.tcl > $(1)/slow.log 2>&1 || { tail -20 $(1)/slow.log; exit 1; }
	$(call tile_view_env,$(1),$(2),$(4)) TILE_CORNER=fast TILE_LIBS='$(call tile_libs,FAST)' TILE_LEF=$(abspath $(1))/sb_tile.lef $(LAYPNR) \
		-threads $(TILE_THREADS) -exit flow/scripts/tile_views.tcl > $(1)/fast.log 2>&1 \
		|| { tail -20 $(1)/fast.log; exit 1; }
	$(call tile_view_env,$(1),$(2),$(4)) TILE_CORNER=typical TILE_LIBS='$(TILE_TYPICAL_LIBS)' \
		$(LAYPNR) -threads $(TILE_THREADS) -exit flow/scripts/tile_views.tcl > $(1)/typical.log 2>&1 \
		|| { tail -20 $(1)/typical.log; exit 1; }
	@ports=$$(awk '/^PINS/ {print $$2; exit}' $(3)); \
		lef=$$(grep -c '^  PIN ' $(1)/sb_tile.lef); slow=$$(grep -c '^ *pin("' $(1)/sb_tile_slow.lib); \
		fast=$$(grep -c '^ *pin("' $(1)/sb_tile_fast.lib); \
		typical=$$(grep -c '^ *pin("' $(1)/sb_tile_typical.lib); \
		supply=$$(grep -cE 'USE (POWER|GROUND) ;' $(1)/sb_tile.lef); \
		echo "$(notdir $(1)): $$ports ports, $$supply of them supply; pins in LEF $$lef, in slow Liberty $$slow, in fast Liberty $$fast, in typical Liberty $$typical"; \
		size=$$(awk '/^DIEAREA/ {printf "SIZE %g BY %g ;", $$7 / 1000, $$8 / 1000; exit}' $(3)); \
		grep -q "$$size" $(1)/sb_tile.lef || { echo "$(notdir $(1)): the LEF has no $$size"; rm -f $(1)/sb_tile.lef; exit 1; }; \
		[ -n "$$ports" ] && [ "$$lef" -eq "$$ports" ] && [ "$$slow" -eq $$((ports - supply)) ] \
			&& [ "$$fast" -eq $$((ports - supply)) ] && [ "$$typical" -eq $$((ports - supply)) ] || { rm -f $(1)/sb_tile.lef; exit 1; }
	@for corner in slow fast typical; do grep -qE '^late [0-9.]+$$' $(1)/sb_tile_$${corner}_clock.txt \
		|| { echo "$(notdir $(1)): no register latency for the $$corner corner"; rm -f $(1)/sb_tile.lef; exit 1; }; done
endef

$(TILE_STAMPS)/views.key: $(TILE_ROUTE_RESULTS)/6_final.gds tile-force
	$(call tile_key,$@,$(TILE_STAMPS)/final.key $(TILE_SDC) constraints/sb_tile.func.sdc flow/scripts/tile_views.tcl,$$($(LAYPNR) -version) slow fast typical)

$(TILE_VIEWS)/sb_tile.lef: $(TILE_STAMPS)/views.key
	$(call tile_views_recipe,$(TILE_VIEWS),$(TILE_ROUTE_RESULTS)/6_final.odb,$(TILE_ROUTE_RESULTS)/6_final.def,$(TILE_ROUTE_RESULTS)/6_final.spef)
	cp $(TILE_ROUTE_RESULTS)/6_final.gds $(TILE_VIEWS)/sb_tile.gds

.PHONY: tile-views
tile-views: $(TILE_VIEWS)/sb_tile.lef

# The other views come from the same recipe as the LEF, and the top names them by their absolute paths.
TILE_VIEW_FILES = sb_tile_slow.lib sb_tile_fast.lib sb_tile_typical.lib sb_tile.gds
$(addprefix $(TILE_VIEWS)/,$(TILE_VIEW_FILES)) $(addprefix $(abspath $(TILE_VIEWS))/,$(TILE_VIEW_FILES) sb_tile.lef): \
		$(TILE_VIEWS)/sb_tile.lef
	@test -f $@ || { echo "tile-views: $@ was not written"; exit 1; }

$(TILE_STAMPS)/views_placed.key: $(TILE_RESULTS)/3_place.odb tile-force
	$(call tile_key,$@,$(TILE_STAMPS)/place.key $(TILE_SDC) constraints/sb_tile.func.sdc flow/scripts/tile_views.tcl,$$($(LAYPNR) -version) slow fast typical)

$(TILE_PLACED_VIEWS)/sb_tile.lef: $(TILE_STAMPS)/views_placed.key
	$(call tile_views_recipe,$(TILE_PLACED_VIEWS),$(TILE_RESULTS)/3_place.odb,$(TILE_RESULTS)/3_place.def,)

.PHONY: tile-views-placed
tile-views-placed: $(TILE_PLACED_VIEWS)/sb_tile.lef

$(addprefix $(TILE_PLACED_VIEWS)/,sb_tile_slow.lib sb_tile_fast.lib sb_tile_typical.lib) \
		$(addprefix $(abspath $(TILE_PLACED_VIEWS))/,sb_tile_slow.lib sb_tile_fast.lib sb_tile_typical.lib sb_tile.lef): \
		$(TILE_PLACED_VIEWS)/sb_tile.lef
	@test -f $@ || { echo "tile-views-placed: $@ was not written"; exit 1; }

# SCAN SHIFT TEST
# A random pattern is shifted through every chain of a netlist and must leave each chain intact after as many cycles
# as the chain has flops. The stitched netlist is the default, so that CI needs no routing; make signoff runs it on
# the routed one. The kit's models of the combinational cells are used, with our own of the scan flops and lockup
# latches, whose outputs switch after the clock. Every threshold takes the regular cell's model, which has the same
# function.
TILE_SCAN_NETLIST ?= $(TILE_ROUTE_RESULTS)/3_scan.v

$(TILE_ROUTE_RESULTS)/3_scan.v: $(TILE_ROUTE_RESULTS)/3_scan.odb
	rm -f $@
	TILE_SCAN_DB=$< TILE_NETLIST=$(abspath $@) $(LAYPNR) -exit flow/scripts/tile_scan_netlist.tcl \
		> $(TILE_ROUTE_LOGS)/3_6_scan_netlist.log 2>&1 || { tail -20 $(TILE_ROUTE_LOGS)/3_6_scan_netlist.log; exit 1; }
TILE_SCAN_SHIFT = $(TILE_BUILD)/scan_shift
TILE_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v \
	INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)

# $(1): netlist, $(2): folder. The chain lengths must add up to the netlist's scan flops. One shell command, so that
# a caller can test it.
tile_scan_shift = mkdir -p $(2) && sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)/netlist.v && \
	flops=$$(grep -cE '^ *SDF[HL]x[0-9]_ASAP7_75t_R ' $(2)/netlist.v) && \
	chained=$$(awk '$$1 == "chain" {total += $$4} END {print total + 0}' $(TILE_ROUTE_RESULTS)/scan_chains.txt) && \
	echo "scan shift: $$flops scan flops in the netlist, $$chained in the chains" && [ "$$flops" -eq "$$chained" ] && \
	{ status=0; $(POPPY) sim --threads 4 --build-threads 4 --timescale 1ns/1ps --top scan_shift_tb +nospecify \
		rtl/sb_pkg.sv $(TILE_CELL_MODELS) tests/models/asap7_scan_cells.v tests/models/ICGx1_ASAP7_75t_R.v models/*.v \
		$(2)/netlist.v tests/scan_shift_tb.sv \
		$$(awk '$$1 == "chain" {printf "+length%d=%d ", $$2, $$4}' $(TILE_ROUTE_RESULTS)/scan_chains.txt) \
		> $(2)/scan_shift.log 2>&1 || status=$$?; \
	grep -E '^(INFO|PASS|FAIL)' $(2)/scan_shift.log; \
	[ $$status -eq 0 ] && grep -q '^PASS scan_shift' $(2)/scan_shift.log; }

.PHONY: tile-scan-shift
tile-scan-shift: $(TILE_ROUTE_RESULTS)/3_scan.odb $(TILE_SCAN_NETLIST)
	@$(call tile_scan_shift,$(TILE_SCAN_NETLIST),$(TILE_SCAN_SHIFT)) \
		|| { echo "tile-scan-shift: failed, see $(TILE_SCAN_SHIFT)/scan_shift.log"; exit 1; }

# The same test with one scan input of the netlist tied low must find exactly one chain broken.
.PHONY: tile-scan-shift-fault
tile-scan-shift-fault: $(TILE_ROUTE_RESULTS)/3_scan.odb $(TILE_SCAN_NETLIST)
	@mkdir -p $(TILE_SCAN_SHIFT)/fault
	awk -f tests/faults/scan_shift_break.awk $(TILE_SCAN_NETLIST) > $(TILE_SCAN_SHIFT)/fault/broken.v
	@if $(call tile_scan_shift,$(TILE_SCAN_SHIFT)/fault/broken.v,$(TILE_SCAN_SHIFT)/fault); then \
		echo "tile-scan-shift-fault: the test passed a broken chain"; exit 1; fi
	@grep -q '^FAIL scan_shift (1 of 8 chains broken)' $(TILE_SCAN_SHIFT)/fault/scan_shift.log \
		|| { echo "tile-scan-shift-fault: not exactly one chain found broken"; exit 1; }
	@echo "tile-scan-shift-fault: failed as expected"

# EQUIVALENCE
# The synthesised netlist, and the placed one with its scan flops under scan_en and test_mode held low and the scan
# outputs taken off, are proved equal to the RTL. eqcheck refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real folder of build/sb_tile/eq with its inputs in eq/in.
TILE_EQ = $(TILE_BUILD)/eq
TILE_EQ_LIBS = $(call tile_libs,SLOW)

# The jobs let an x of the reference take any value (golden_x: dont_care), and the only x that this allows for is the
# skid's read of its spare entries past the end (SV-276). Any other x, undriven net, full or parallel case, or read
# past an end in the findings stops the reference. $(1): findings file
tile_eq_open = awk '($$1 ~ /^(x|z|undriven|full_case|parallel_case)$$/ && $$0 != "x Index in sb_tile") || \
	(/can pass the end/ && !/^warning rtl\/sb_drain_skid\.sv:[0-9]+: this read of spare_(data|side)_q can pass the end/)' $(1)

# $(1): job name, $(2): reference, $(3): netlist, $(4): inputs held constant
tile_eq_job = sed -e "s|@GOLDEN@|$(2)|g; s|@NETLIST@|$(3)|; s|@NAME@|$(1)|g; s|@CONSTANTS@|$(4)|; s|@THREADS@|$(TILE_THREADS)|" \
	-e "s|@LIBS@|$$(for lib in $(TILE_EQ_LIBS); do printf "'%s', " $$lib; done | sed 's/, $$//')|" \
	tools/tile_eq.yaml > $(TILE_EQ)/$(1).yaml
tile_eq_run = (cd $$(realpath $(TILE_EQ)) && eqcheck --config $(1).yaml > $(1).out 2>&1); status=$$?; \
	grep "Verdict:" $(TILE_EQ)/$(1).out || tail -5 $(TILE_EQ)/$(1).out

$(TILE_STAMPS)/eq_ref.key: tile-force
	$(call tile_key,$@,$(TILE_RTL) tools/flow.mk,$$($(GATESYN) --version))

$(TILE_EQ)/in/ref.v: $(TILE_STAMPS)/eq_ref.key
	@mkdir -p $(TILE_EQ)/in
	rm -f $(TILE_EQ)/ref.findings
	TMPDIR=/tmp $(GATESYN) ref --top sb_tile $(addprefix --lib ,$(TILE_EQ_LIBS)) --ignore-assertions \
		--findings $(TILE_EQ)/ref.findings -o $(TILE_EQ)/in/ref.v $(TILE_RTL) > $(TILE_EQ)/ref.log 2>&1 \
		|| { tail -20 $(TILE_EQ)/ref.log; exit 1; }
	@test -s $(TILE_EQ)/ref.findings || { echo "tile-eq: the reference wrote no findings"; rm -f $(TILE_EQ)/in/ref.v; exit 1; }
	@$(call tile_eq_open,$(TILE_EQ)/ref.findings) > $(TILE_EQ)/ref.open; if [ -s $(TILE_EQ)/ref.open ]; then \
		cat $(TILE_EQ)/ref.open; echo "tile-eq: the reference leaves values open beyond the skid's spare read"; \
		rm -f $(TILE_EQ)/in/ref.v; exit 1; fi
	TMPDIR=/tmp $(GATESYN) ref --top sb_tile $(addprefix --lib ,$(TILE_EQ_LIBS)) --ignore-assertions --remove-port scan_out \
		-o $(TILE_EQ)/in/ref_func.v $(TILE_RTL) >> $(TILE_EQ)/ref.log 2>&1 || { tail -20 $(TILE_EQ)/ref.log; exit 1; }

$(TILE_STAMPS)/eq_synth.key: $(TILE_SYNTH)/sb_tile.v $(TILE_EQ)/in/ref.v tile-force
	$(call tile_key,$@,$(TILE_SYNTH)/sb_tile.v $(TILE_STAMPS)/eq_ref.key tools/tile_eq.yaml,$$(eqcheck --version))

$(TILE_EQ)/synth.pass: $(TILE_STAMPS)/eq_synth.key
	rm -f $@
	rm -rf $(TILE_EQ)/in/stages
	cp -r $(TILE_SYNTH)/stages $(TILE_EQ)/in/stages
	cp $(TILE_SYNTH)/sb_tile.v $(TILE_EQ)/in/synth.v
	@$(call tile_eq_job,synth,ref.v,synth.v,)
	@$(call tile_eq_run,synth); exit $$status
	touch $@

$(TILE_STAMPS)/eq_place.key: $(TILE_RESULTS)/3_place.odb $(TILE_EQ)/synth.pass tile-force
	$(call tile_key,$@,$(TILE_STAMPS)/place.key $(TILE_STAMPS)/eq_synth.key flow/scripts/tile_write_netlist.tcl \
		tools/tile_eq.yaml,$$(eqcheck --version) $$($(LAYPNR) -version))

$(TILE_EQ)/place.pass: $(TILE_STAMPS)/eq_place.key
	rm -f $@
	TILE_PLACE_DB=$(TILE_RESULTS)/3_place.odb TILE_NETLIST=$(abspath $(TILE_EQ))/in/place.v $(LAYPNR) -exit \
		flow/scripts/tile_write_netlist.tcl > $(TILE_EQ)/place_netlist.log 2>&1 || { tail -20 $(TILE_EQ)/place_netlist.log; exit 1; }
	@$(call tile_eq_job,place,ref_func.v,place.v,scan_en: 0$(comma) test_mode: 0)
	@$(call tile_eq_run,place); exit $$status
	touch $@

.PHONY: tile-eq
tile-eq: $(TILE_EQ)/synth.pass $(TILE_EQ)/place.pass

# The synthesised netlist with one gate changed must be found unequal (exit 1), not merely fail to run.
.PHONY: tile-eq-fault
tile-eq-fault: $(TILE_EQ)/synth.pass
	awk -f tests/faults/sb_tile_eq_gate.awk $(TILE_EQ)/in/synth.v $(TILE_EQ)/in/synth.v > $(TILE_EQ)/in/fault.v
	@changed=$$(diff $(TILE_EQ)/in/synth.v $(TILE_EQ)/in/fault.v | grep -c '^>'); [ "$$changed" -eq 1 ] || \
		{ echo "tile-eq-fault: the edit changed $$changed lines, not one gate"; exit 1; }
	@$(call tile_eq_job,fault,ref.v,fault.v,)
	@$(call tile_eq_run,fault); if [ $$status -eq 1 ]; then echo "tile-eq-fault: failed as expected"; \
		else echo "tile-eq-fault: eqcheck ended with $$status, not 1 (not equivalent)"; exit 1; fi

# CHECKS AND PICTURE
TILE_CHECK = env TILE_DEF=$(TILE_RESULTS)/3_place.def TILE_LEF_DIR=$(TILE_LEFS) $(OPENROAD) -no_init -exit

.PHONY: tile-check
tile-check: $(TILE_RESULTS)/3_place.odb
	TILE_CONFIG=$(TILE_CONFIG) $(TILE_CHECK) flow/check_floorplan.tcl > $(TILE_BUILD)/check_floorplan.log 2>&1; \
		status=$$?; cat $(TILE_BUILD)/check_floorplan.log; exit $$status

# The bad case must fail, and on each item that it breaks.
TILE_BAD_ITEMS = utilisation halo pins macros routing scan threshold

.PHONY: tile-check-bad
tile-check-bad: $(TILE_RESULTS)/3_place.odb
	@if TILE_CONFIG=tests/cases/check_floorplan_bad.mk TILE_EDIT=tests/cases/check_floorplan_bad.tcl \
		$(TILE_CHECK) flow/check_floorplan.tcl > $(TILE_BUILD)/check_floorplan_bad.log 2>&1; then \
		echo "tile-check-bad: the check passed a bad tile"; exit 1; fi
	@for item in $(TILE_BAD_ITEMS); do \
		grep -q "^FAIL $$item" $(TILE_BUILD)/check_floorplan_bad.log || \
			{ echo "tile-check-bad: no failure on $$item"; exit 1; }; done
	@grep "^FAIL" $(TILE_BUILD)/check_floorplan_bad.log
	@echo "tile-check-bad: failed as expected"

.PHONY: tile-image
tile-image: $(TILE_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen TILE_IMAGE=$(TILE_BUILD)/sb_tile_place.png TILE_DEF=$(TILE_RESULTS)/3_place.def \
		TILE_LEF_DIR=$(TILE_LEFS) $(OPENROAD) -no_init -gui flow/scripts/tile_image.tcl

.PHONY: tile-congestion-image
tile-congestion-image: $(TILE_GROUTE)/groute.odb
	QT_QPA_PLATFORM=offscreen TILE_IMAGE=$(TILE_BUILD)/sb_tile_congestion.png TILE_DEF=$(TILE_GROUTE)/groute.def \
		TILE_CONGESTION=$(TILE_GROUTE)/congestion.rpt TILE_LEF_DIR=$(TILE_LEFS) $(OPENROAD) -no_init -gui \
		flow/scripts/tile_congestion_image.tcl

.PHONY: tile-early
tile-early: $(TILE_RESULTS)/3_place.odb
	$(SIGNOFF) run $(TILE_SIGNOFF) --early $(TILE_RESULTS)/3_place.def --out build/signoff_early_tile -j $(TILE_THREADS)

# CELLS BY UNIT
# A second synthesis that keeps each unit's border; only its counts are used.
.PHONY: tile-units
tile-units:
	@mkdir -p $(TILE_BUILD)/units
	TMPDIR=/tmp $(GATESYN) tools/synth_units.tcl $(TILE_BUILD)/units $(TILE_SDC) $(TILE_RTL) > $(TILE_BUILD)/units/synth.log 2>&1 \
		|| { tail -20 $(TILE_BUILD)/units/synth.log; exit 1; }
	@awk '/^=== /{unit = $$2} / cells$$/{print unit, $$1}' $(TILE_BUILD)/units/cell_usage.txt | tee $(TILE_BUILD)/units/cells_by_unit.txt
	@grep -q "^design " $(TILE_BUILD)/units/cells_by_unit.txt || { echo "tile-units: no total in the cell report"; exit 1; }
