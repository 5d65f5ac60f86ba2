FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(abspath build/sicklebill)
TOP_RESULTS := $(TOP_WORK)/results/asap7/sicklebill/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/sicklebill/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_THREADS ?= 4
TOP_REPAIR_SETUP_MARGIN = 5
TOP_REPAIR_HOLD_MARGIN = 10
TOP_CONFIG ?= $(abspath flow/sicklebill/config.mk)
TOP_TILE_VIEWS ?= $(abspath build/sb_tile/views)
# The spine's sources: the package and the top, with every other module found by its file name in rtl/. The
# tiles are the library cell of the tile's Liberty view, as the layout sees them.
TOP_RTL ?= rtl/sb_pkg.sv rtl/sicklebill.sv

# ORFS stages run in laypnr. Libraries and barred cells for synthesis come from the same settings.
TOP_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_WORK) TILE_VIEWS=$(TOP_TILE_VIEWS) NUM_CORES=$(TOP_THREADS) \
  OPENROAD_EXE=$(shell command -v laypnr) SKIP_REPORT_METRICS=1 PRE_GLOBAL_ROUTE_TCL=$(abspath tools/top_route.tcl)
top_orfs_value = $(shell $(TOP_ORFS) print-$(1) | sed -n 's/^$(1): //p')
top_def = ODB_FILE=$(TOP_RESULTS)/$(1).odb DEF_FILE=$(TOP_RESULTS)/$(1).def laypnr -exit $(FLOW_HOME)/scripts/write_def.tcl \
  > $(TOP_WORK)/logs/asap7/sicklebill/base/$(1)_def.log 2>&1

.PHONY: top-synth top-floorplan top-place top-groute top-cts top-route top-final top-report top-image top-clean top-always

# CONTENT STAMPS
# A stamp is rewritten only when the checksums of its files or its settings change, so the stages that depend
# on it follow content rather than time. A stage's settings are the lines of the configuration above the heading
# of the next stage's section, so that a later stage's setting redoes no earlier stage.
define top_stamp
$(TOP_STAMPS)/$(1).md5: $(2) top-always
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
top_settings = $(shell awk '/^# $(1)$$/ {exit} {print}' $(TOP_CONFIG) | md5sum | cut -d' ' -f1)

$(eval $(call top_stamp,synth,$(TOP_RTL) $(wildcard rtl/*.sv) tools/top_synth.tcl constraints/sicklebill.func.sdc constraints/sicklebill.flow.sdc $(TOP_TILE_VIEWS)/sb_tile_slow.lib,$(call top_settings,FLOORPLAN)))
$(eval $(call top_stamp,netlist,$(TOP_RESULTS)/1_2_yosys.v,))
$(eval $(call top_stamp,floorplan,flow/top/layer_rc.tcl flow/top/pins.tcl flow/top/scan_swap.tcl flow/top/macros.tcl flow/top/guides.tcl flow/top/pdn.tcl $(TOP_TILE_VIEWS)/sb_tile.lef $(TOP_TILE_VIEWS)/sb_tile_slow.lib $(TOP_TILE_VIEWS)/sb_tile_fast.lib,$(call top_settings,PLACEMENT)))
$(eval $(call top_stamp,place,constraints/sicklebill.func.sdc constraints/sicklebill.flow.sdc flow/top/port_buffers.tcl flow/top/post_global_place.tcl flow/top/scan_stitch.tcl flow/top/place_repair.tcl,$(call top_settings,CLOCK TREE)))
$(eval $(call top_stamp,groute,flow/top/groute.tcl,))
$(eval $(call top_stamp,cts,flow/top/clock_trunk.tcl flow/top/clock_balance.tcl flow/top/post_cts.tcl /opt/signoff/sdc.tcl,$(call top_settings,ROUTING)))
$(eval $(call top_stamp,route,flow/top/route_ndr.tcl tools/top_route.tcl tools/routed_repair.tcl,$(call top_settings,FINISHING) $(TOP_REPAIR_SETUP_MARGIN) $(TOP_REPAIR_HOLD_MARGIN)))
$(eval $(call top_stamp,final,flow/sicklebill/config.mk,))
$(eval $(call top_stamp,report,flow/top/report.tcl flow/top/image.tcl,))

# SYNTHESIS
top-synth: $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.md5
	@mkdir -p $(@D) $(TOP_REPORTS)
	TMPDIR=/tmp TOP_THREADS=$(TOP_THREADS) TOP_LIBS='$(call top_orfs_value,LIB_FILES)' \
	  TOP_DONT_USE='$(call top_orfs_value,DONT_USE_CELLS)' TOP_RTL='$(TOP_RTL)' TOP_SDC=constraints/sicklebill.func.sdc \
	  TOP_NETLIST=$(TOP_RESULTS)/synth.v TOP_REPORTS=$(TOP_REPORTS) \
	  gatesyn tools/top_synth.tcl > $(TOP_REPORTS)/synth.log 2>&1 || { tail -20 $(TOP_REPORTS)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(TOP_REPORTS)/synth.log
	cp constraints/sicklebill.flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	mv $(TOP_RESULTS)/synth.v $@

# FLOORPLAN
# Tiles, pins, placement regions, taps and the power grid. Each stage ends by writing its DEF, which is also
# its target, so a stage that failed part way runs again.
top-floorplan: $(TOP_RESULTS)/2_floorplan.def

$(TOP_RESULTS)/2_floorplan.def: $(TOP_STAMPS)/netlist.md5 $(TOP_STAMPS)/floorplan.md5
	$(TOP_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call top_def,2_floorplan)

# PLACEMENT
# Global and detailed placement with design-rule repair, then timing repair at the slow corner.
top-place: $(TOP_RESULTS)/3_6_place_repair_timing.def

$(TOP_RESULTS)/3_6_place_repair_timing.def: $(TOP_RESULTS)/2_floorplan.def $(TOP_STAMPS)/place.md5
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	$(call top_def,3_6_place_repair_timing)

# CLOCK TREE
# Trunk and taps, trees under the taps, padding to one latency, then setup and hold repair. The tree starts from
# the placement after its timing repair, which the flow keeps apart from 3_place.odb.
top-cts: $(TOP_RESULTS)/4_cts.def

$(TOP_RESULTS)/4_cts.def: $(TOP_RESULTS)/3_6_place_repair_timing.def $(TOP_STAMPS)/cts.md5
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-4_1_cts do-4_cts
	$(call top_def,4_cts)
	@grep -h 'FLW-09[78]' $(TOP_WORK)/logs/asap7/sicklebill/base/4_1_cts.log

# ROUTING
# Global route with repair, detailed route and filler cells. Detailed routing starts only if the global route, as
# its last update after repair left it, overflows by no more than TOP_OVERFLOW_LIMIT. The router writes a report
# only when something overflows, so the old ones go first, and the newest one counts; an update that
# clears the overflow writes none, which leaves the earlier report to count.
# The routed database is then repaired on its extracted parasitics (routed_repair.tcl), which keeps the one before
# as 5_route_unrepaired.odb.
TOP_CONGESTION = $(addprefix $(TOP_REPORTS)/congestion,.rpt _post_repair_design.rpt _post_repair_timing.rpt _post_recover_power.rpt)
top-route: $(TOP_RESULTS)/5_route.def

$(TOP_RESULTS)/5_route.def: $(TOP_RESULTS)/4_cts.def $(TOP_STAMPS)/route.md5
	rm -f $(TOP_CONGESTION)
	$(TOP_ORFS) do-5_1_grt
	@report=$$(ls -t $(TOP_CONGESTION) 2>/dev/null | head -1); \
	  overflow=$$( [ -z "$$report" ] || sed -n 's/.*congestion:\([0-9]*\).*/\1/p' $$report | awk '{total += $$1} END {print total + 0}'); \
	  echo "top-route: global route overflow $${overflow:-0} ($${report:-no report}), limit $(TOP_OVERFLOW_LIMIT)"; \
	  [ "$${overflow:-0}" -le $(TOP_OVERFLOW_LIMIT) ]
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_unrepaired.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath tools/routed_repair.tcl) RUN_LOG_NAME_STEM=5_4_repair \
	  REPAIR_INPUT=5_route_unrepaired.odb REPAIR_SETUP_MARGIN=$(TOP_REPAIR_SETUP_MARGIN) \
	  REPAIR_HOLD_MARGIN=$(TOP_REPAIR_HOLD_MARGIN)
	@grep '^routed repair:' $(TOP_WORK)/logs/asap7/sicklebill/base/5_4_repair.log
	@test -f $(TOP_RESULTS)/5_route.odb || { echo "top-route: the routed repair wrote no database"; exit 1; }
	$(call top_def,5_route)

# FINISHING
# Final database, netlist and DEF, extraction and report, and the GDS.
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.def $(TOP_STAMPS)/final.md5
	rm -f $@
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS) do-gds

# GLOBAL ROUTE TRIAL
# The placed top is routed globally on its layers with the platform's derating. The database, DEF, guides, the
# router's congestion report and its overflow summed by floorplan zone stay in build/sicklebill/groute. The
# target fails on more overflow than TOP_OVERFLOW_LIMIT, 0 unless given.
TOP_GROUTE = $(TOP_WORK)/groute
TOP_OVERFLOW_LIMIT ?= 0
TOP_LAYERS = $(call top_orfs_value,MIN_ROUTING_LAYER)-$(call top_orfs_value,MAX_ROUTING_LAYER)

$(TOP_GROUTE)/groute.odb: $(TOP_RESULTS)/3_6_place_repair_timing.def $(TOP_STAMPS)/groute.md5
	@mkdir -p $(@D)
	rm -f $@
	TOP_PLACE_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TOP_GROUTE_DIR=$(TOP_GROUTE) \
	  TOP_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl TOP_LAYERS=$(TOP_LAYERS) \
	  laypnr -threads $(TOP_THREADS) -exit flow/top/groute.tcl > $(TOP_GROUTE)/groute.log 2>&1 \
	  || { tail -20 $(TOP_GROUTE)/groute.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_GROUTE)/groute.log
	@head -12 $(TOP_GROUTE)/hot_spots.txt

top-groute: $(TOP_GROUTE)/groute.odb
	@overflow=$$(sed -n '/Final congestion report/,/^Total/p' $(TOP_GROUTE)/groute.log | awk '$$1 == "Total" {print $$NF}'); \
	  if [ -z "$$overflow" ]; then echo "top-groute: no congestion total in $(TOP_GROUTE)/groute.log"; exit 1; fi; \
	  echo "top-groute: overflow $$overflow, limit $(TOP_OVERFLOW_LIMIT)"; [ "$$overflow" -le $(TOP_OVERFLOW_LIMIT) ]

# REPORT AND PICTURE
top-report: $(TOP_REPORTS)/place_report.txt
top-image: $(TOP_WORK)/sicklebill_place.png

$(TOP_REPORTS)/place_report.txt: $(TOP_RESULTS)/3_6_place_repair_timing.def $(TOP_STAMPS)/report.md5
	TOP_LIBS='$(call top_orfs_value,LIB_FILES)' TOP_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  TOP_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TOP_SDC=$(TOP_RESULTS)/3_place.sdc TOP_REPORT=$@.new \
	  laypnr -threads $(TOP_THREADS) -exit flow/top/report.tcl > $(TOP_REPORTS)/place_report.log 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/place_report.log; exit 1; }
	{ echo; grep -h 'Final overflow' $(TOP_WORK)/logs/asap7/sicklebill/base/3_3_place_gp.log; } >> $@.new
	mv $@.new $@

$(TOP_WORK)/sicklebill_place.png: $(TOP_RESULTS)/3_6_place_repair_timing.def $(TOP_STAMPS)/report.md5
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/3_6_place_repair_timing.def TOP_IMAGE=$@ \
	  TOP_LEFS='$(call top_orfs_value,TECH_LEF) $(call top_orfs_value,SC_LEF) $(call top_orfs_value,ADDITIONAL_LEFS)' \
	  openroad -no_init -exit flow/top/image.tcl > $(TOP_REPORTS)/image.log 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/image.log; exit 1; }

top-clean:
	rm -rf $(TOP_WORK)
