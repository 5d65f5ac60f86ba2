FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(abspath build/sicklebill)
TOP_RESULTS := $(TOP_WORK)/results/asap7/sicklebill/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/sicklebill/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_THREADS ?= 4
TOP_REPAIR_SETUP_MARGIN = 5
TOP_REPAIR_HOLD_MARGIN = 10
TOP_ECO_SETUP_MARGIN = 5
TOP_ECO_HOLD_MARGIN = 10
# The parasitics item also times each mode and corner, one session each, so it takes six at once.
TOP_ECO_JOBS = 6
TOP_CONFIG ?= $(abspath flow/sicklebill/config.mk)
TOP_SDC = constraints/sicklebill.flow.sdc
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
# of the next stage's section, so that a later stage's setting redoes no earlier stage. The netlist's stamp also
# holds the constraints, since the flow copies them at the floorplan and a change of them alone may leave the
# netlist as it was.
define top_stamp
$(TOP_STAMPS)/$(1).md5: $(2) top-always
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
top_settings = $(shell awk '/^# $(1)$$/ {exit} {print}' $(TOP_CONFIG) | md5sum | cut -d' ' -f1)

$(eval $(call top_stamp,synth,$(TOP_RTL) $(wildcard rtl/*.sv) tools/top_synth.tcl constraints/sicklebill.func.sdc constraints/sicklebill.flow.sdc $(TOP_TILE_VIEWS)/sb_tile_slow.lib,$(call top_settings,FLOORPLAN)))
$(eval $(call top_stamp,netlist,$(TOP_RESULTS)/1_2_yosys.v constraints/sicklebill.func.sdc constraints/sicklebill.flow.sdc,))
$(eval $(call top_stamp,floorplan,flow/top/layer_rc.tcl flow/top/pins.tcl flow/top/scan_swap.tcl flow/top/macros.tcl flow/top/guides.tcl flow/top/pdn.tcl $(TOP_TILE_VIEWS)/sb_tile.lef $(TOP_TILE_VIEWS)/sb_tile_slow.lib $(TOP_TILE_VIEWS)/sb_tile_fast.lib,$(call top_settings,PLACEMENT)))
$(eval $(call top_stamp,place,constraints/sicklebill.func.sdc constraints/sicklebill.flow.sdc flow/top/port_buffers.tcl flow/top/post_global_place.tcl flow/top/scan_stitch.tcl flow/top/place_repair.tcl,$(call top_settings,CLOCK TREE)))
$(eval $(call top_stamp,groute,flow/top/groute.tcl,))
$(eval $(call top_stamp,cts,flow/top/clock_trunk.tcl flow/top/clock_balance.tcl flow/top/clock_procs.tcl flow/top/post_cts.tcl /opt/signoff/sdc.tcl,$(call top_settings,ROUTING)))
$(eval $(call top_stamp,route,flow/top/route_ndr.tcl tools/top_route.tcl tools/routed_repair.tcl flow/top/clock_eco.tcl flow/top/clock_procs.tcl flow/top/eco.tcl $(TOP_SDC) constraints/sicklebill.func.sdc signoff/sicklebill.toml,$(call top_settings,FINISHING) $(TOP_REPAIR_SETUP_MARGIN) $(TOP_REPAIR_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN)))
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
# its last update after repair left it, is within the derated capacity (TOP_OVERFLOW_LIMIT, 0). The router writes
# a report only when something overflows, so the old ones go first, and the newest one counts; an update that
# clears the overflow writes none, which leaves the earlier report to count. With no report the log's own figures
# count (top_grt_overflow).
# The routed database is then repaired on its extracted parasitics (routed_repair.tcl), which keeps the one before
# as 5_route_unrepaired.odb. The constraints are read again there, on the routed wires. Last, the ECO (eco.tcl)
# times the repaired database on sign-off's own extraction of it, repairs what misses there and routes the touched
# nets again; the database before it stays as 5_route_pre_eco.odb. Ahead of it, the clock ECO (clock_eco.tcl) pads
# the clock on the same extraction and routes the pads, which it writes as 5_route_clocked.odb, and sign-off
# extracts that again for the ECO. The sign-off command's exit status is not
# used, since its parasitics item alone passes or fails on what the ECO is about to mend; the SPEF must exist.
TOP_CONGESTION = $(addprefix $(TOP_REPORTS)/congestion,.rpt _post_repair_design.rpt _post_repair_timing.rpt _post_recover_power.rpt)
top-route: $(TOP_RESULTS)/5_route.def

$(TOP_RESULTS)/5_route.def: $(TOP_RESULTS)/4_cts.def $(TOP_STAMPS)/route.md5
	rm -f $(TOP_CONGESTION)
	$(TOP_ORFS) do-5_1_grt
	@$(call top_grt_overflow,$(TOP_WORK)/logs/asap7/sicklebill/base/5_1_grt.log,$(TOP_CONGESTION))
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_unrepaired.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath tools/routed_repair.tcl) RUN_LOG_NAME_STEM=5_4_repair \
	  REPAIR_INPUT=5_route_unrepaired.odb REPAIR_SETUP_MARGIN=$(TOP_REPAIR_SETUP_MARGIN) \
	  REPAIR_HOLD_MARGIN=$(TOP_REPAIR_HOLD_MARGIN) REPAIR_SDC=$(abspath $(TOP_SDC))
	@grep '^routed repair:' $(TOP_WORK)/logs/asap7/sicklebill/base/5_4_repair.log
	@test -f $(TOP_RESULTS)/5_route.odb || { echo "top-route: the routed repair wrote no database"; exit 1; }
	mv $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb
	$(call top_def,5_route_pre_eco)
	rm -rf $(TOP_ECO_PARASITICS)
	$(SIGNOFF) run signoff/sicklebill.toml --only parasitics -D top_layout=5_route_pre_eco -j $(TOP_ECO_JOBS) \
	  --out $(TOP_ECO_PARASITICS) > $(TOP_WORK)/eco_parasitics.log 2>&1 || true
	@test -s $(TOP_ECO_PARASITICS)/parasitics/SS.spef || { tail -20 $(TOP_WORK)/eco_parasitics.log; \
	  echo "top-route: sign-off wrote no parasitics for the ECO"; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/clock_eco.tcl) RUN_LOG_NAME_STEM=5_5_clock_eco \
	  CLOCK_ECO_INPUT=5_route_pre_eco.odb CLOCK_ECO_OUTPUT=5_route_clocked.odb \
	  CLOCK_ECO_SPEF=$(TOP_ECO_PARASITICS)/parasitics/SS.spef CLOCK_ECO_SDC=$(abspath $(TOP_SDC))
	@grep '^clock eco:' $(TOP_WORK)/logs/asap7/sicklebill/base/5_5_clock_eco.log
	@test -f $(TOP_RESULTS)/5_route_clocked.odb || { echo "top-route: the clock ECO wrote no database"; exit 1; }
	$(call top_def,5_route_clocked)
	rm -rf $(TOP_CLOCK_ECO_PARASITICS)
	$(SIGNOFF) run signoff/sicklebill.toml --only parasitics -D top_layout=5_route_clocked -j $(TOP_ECO_JOBS) \
	  --out $(TOP_CLOCK_ECO_PARASITICS) > $(TOP_WORK)/clock_eco_parasitics.log 2>&1 || true
	@test -s $(TOP_CLOCK_ECO_PARASITICS)/parasitics/SS.spef || { tail -20 $(TOP_WORK)/clock_eco_parasitics.log; \
	  echo "top-route: sign-off wrote no parasitics after the clock ECO"; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/eco.tcl) RUN_LOG_NAME_STEM=5_5_eco ECO_INPUT=5_route_clocked.odb \
	  ECO_OUTPUT=5_route.odb ECO_SPEF=$(TOP_CLOCK_ECO_PARASITICS)/parasitics/SS.spef ECO_SDC=$(abspath $(TOP_SDC)) \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)
	@grep '^eco:' $(TOP_WORK)/logs/asap7/sicklebill/base/5_5_eco.log
	@test -f $(TOP_RESULTS)/5_route.odb || { echo "top-route: the ECO wrote no database"; exit 1; }
	$(call top_def,5_route)

# FINISHING
# Final database, netlist and DEF, extraction and report, and the GDS.
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.def $(TOP_STAMPS)/final.md5
	rm -f $@
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS) do-gds

# The overflow that the global route ended with: the newest congestion report's sum, or without a report the log's
# last GRT-9010 figure, or else its final congestion table. A log with none of them fails. $(1): log, $(2): reports
top_grt_overflow = report=$$(ls -t $(2) 2>/dev/null | head -1); log=$(1); \
  if [ -n "$$report" ]; then \
    overflow=$$(sed -n 's/.*congestion:\([0-9]*\).*/\1/p' $$report | awk '{total += $$1} END {print total + 0}'); source=$$report; \
  else \
    overflow=$$(sed -n 's/.*GRT-9010.* by \([0-9]*\) tracks.*/\1/p' $$log 2>/dev/null | tail -1); source="$$log, GRT-9010"; \
    [ -n "$$overflow" ] || { overflow=$$(sed -n '/Final congestion report/,/^Total/p' $$log 2>/dev/null \
      | awk '$$1 == "Total" {print $$NF}' | tail -1); source="$$log, final congestion report"; }; \
  fi; \
  if [ -z "$$overflow" ]; then echo "top-route: no overflow figure in $$log and no congestion report"; exit 1; fi; \
  echo "top-route: global route overflow $$overflow ($$source), limit $(TOP_OVERFLOW_LIMIT)"; \
  [ "$$overflow" -le $(TOP_OVERFLOW_LIMIT) ]

# GLOBAL ROUTE TRIAL
# The placed top is routed globally on its layers with the platform's derating. The database, DEF, guides, the
# router's congestion report and its overflow summed by floorplan zone stay in build/sicklebill/groute. The
# target fails on any overflow, as the route target does; TOP_OVERFLOW_LIMIT serves both.
TOP_GROUTE = $(TOP_WORK)/groute
TOP_ECO_PARASITICS = $(TOP_WORK)/eco_parasitics
TOP_CLOCK_ECO_PARASITICS = $(TOP_WORK)/clock_eco_parasitics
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

# HAND-OFF VIEWS
# The block's abstract, and its timing model and parasitics at each corner, from the final database. Each corner
# runs in a laypnr session of its own, since with several corners loaded the fast model takes the slow delays. The
# views are checked against the ports of the final DEF, and the LEF is removed when any check fails.
TOP_VIEWS = $(TOP_WORK)/views
TOP_VIEW_CORNERS = slow typical fast
TOP_TYPICAL_LIBS = $(call top_orfs_value,TC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/sb_tile_typical.lib

.PHONY: top-views top-views-bad

$(eval $(call top_stamp,views,flow/top/views.tcl constraints/sicklebill.flow.sdc constraints/sicklebill.func.sdc /opt/signoff/sdc.tcl $(addprefix $(TOP_TILE_VIEWS)/sb_tile_,slow.lib typical.lib fast.lib),$(TOP_VIEW_CORNERS)))

# One session of a views or report script, also for the hand-off's own reports. $(1): log without its extension,
# $(2): script, $(3): settings
top_session = $(3) laypnr -threads $(TOP_THREADS) -exit $(2) > $(1).log 2>&1 \
  || { tail -20 $(1).log; echo "$(notdir $(1)): the session failed"; exit 1; }

# $(1): corner, $(2): its Liberty files, $(3): further settings
top_view_session = VIEWS_CORNER=$(1) VIEWS_LIBS='$(2)' VIEWS_DB=$(TOP_RESULTS)/6_final.odb \
  VIEWS_RULES=$(call top_orfs_value,RCX_RULES) VIEWS_SPEF=$(TOP_VIEWS)/sicklebill_$(1).spef \
  VIEWS_SDC=constraints/sicklebill.flow.sdc VIEWS_LIB=$(TOP_VIEWS)/sicklebill_$(1).lib $(3) \
  laypnr -threads $(TOP_THREADS) -exit flow/top/views.tcl > $(TOP_VIEWS)/$(1).log 2>&1 \
  || { tail -20 $(TOP_VIEWS)/$(1).log; rm -f $(TOP_VIEWS)/sicklebill.lef; exit 1; }

# The checks: the LEF has every port of the DEF and no other, the outline of the die, each signal pin on the bottom
# edge (M5, M7) or the left edge (M4, M6), obstructions on M1 to M7 alone and both supplies on M8 and M9. Each
# corner's Liberty has every signal port and both supplies at that corner's voltage, the clock to output of
# eg_tvalid falls from slow to typical to fast, and each corner's parasitics hold the same capacitance on every net
# as the flow's own extraction. $(1): views folder, $(2): final DEF, $(3): the flow's parasitics. One shell command,
# so that a caller can test it on a broken view.
top_views_check = dir=$(1); fail=0; export LC_ALL=C; \
  awk '/^PINS/ {on = 1; next} /^END PINS/ {on = 0} on && $$1 == "-" {print $$2}' $(2) | sort > $$dir/ports.txt; \
  awk '/^PINS/ {on = 1; next} /^END PINS/ {on = 0} on && $$1 == "-" && /USE (POWER|GROUND)/ {print $$2}' $(2) \
    | sort > $$dir/supply_ports.txt; \
  comm -23 $$dir/ports.txt $$dir/supply_ports.txt > $$dir/signal_ports.txt; \
  ports=$$(wc -l < $$dir/ports.txt); supply=$$(wc -l < $$dir/supply_ports.txt); signal=$$(wc -l < $$dir/signal_ports.txt); \
  if [ "$$signal" -eq 0 ] || [ "$$supply" -ne 2 ]; then echo "top-views: $$signal signal and $$supply supply ports in $(2)"; fail=1; fi; \
  sed -n 's/^  PIN \([^ ]*\) *$$/\1/p' $$dir/sicklebill.lef | sort > $$dir/lef_pins.txt; \
  if ! cmp -s $$dir/ports.txt $$dir/lef_pins.txt; then echo "top-views: LEF pins differ from the ports"; \
    diff $$dir/ports.txt $$dir/lef_pins.txt | head -5; fail=1; fi; \
  size=$$(awk '/^DIEAREA/ {printf "SIZE %g BY %g ;", $$7 / 1000, $$8 / 1000; exit}' $(2)); \
  grep -q "^  $$size" $$dir/sicklebill.lef || { echo "top-views: the LEF has no $$size"; fail=1; }; \
  awk '/^  PIN / {pin = $$2; next} /^  OBS/ {pin = ""; obs = 1; next} /^  END/ {pin = ""; obs = 0} \
    /^ *LAYER / {layer = $$2} \
    /^ *RECT / && pin != "" {print "pin", pin, layer, $$2, $$3} /^ *RECT / && obs {print "obs", layer}' \
    $$dir/sicklebill.lef > $$dir/lef_shapes.txt; \
  bottom=$$(awk '$$1 == "pin" && $$2 !~ /^VDD$$|^VSS$$/ && $$4 + 0 > 0 && $$5 + 0 == 0 && $$3 ~ /^M[57]$$/ {print $$2}' \
    $$dir/lef_shapes.txt | sort -u | wc -l); \
  left=$$(awk '$$1 == "pin" && $$2 !~ /^VDD$$|^VSS$$/ && $$4 + 0 == 0 && $$5 + 0 > 0 && $$3 ~ /^M[46]$$/ {print $$2}' \
    $$dir/lef_shapes.txt | sort -u | wc -l); \
  stray=$$(awk '$$1 == "pin" && $$2 !~ /^VDD$$|^VSS$$/ && !(($$5 + 0 == 0 && $$3 ~ /^M[57]$$/) || ($$4 + 0 == 0 && $$3 ~ /^M[46]$$/))' \
    $$dir/lef_shapes.txt | wc -l); \
  if [ $$((bottom + left)) -ne "$$signal" ] || [ "$$stray" -ne 0 ]; then \
    echo "top-views: $$bottom pins on the bottom edge and $$left on the left of $$signal, $$stray shapes elsewhere"; fail=1; fi; \
  obstructed=$$(awk '$$1 == "obs" && $$2 ~ /^M[0-9]$$/ {print $$2}' $$dir/lef_shapes.txt | sort -u | tr '\n' ' '); \
  if [ "$$obstructed" != "M1 M2 M3 M4 M5 M6 M7 " ]; then echo "top-views: obstructions on $$obstructed, not M1 to M7"; fail=1; fi; \
  for net in VDD VSS; do for layer in M8 M9; do \
    printf '%s %s %s\n' $$net $$layer \
      $$(awk -v net=$$net -v layer=$$layer '$$1 == "pin" && $$2 == net && $$3 == layer' $$dir/lef_shapes.txt | wc -l); \
  done; done > $$dir/supply_straps.txt; \
  if awk '$$3 == 0 {found = 1} END {exit !found}' $$dir/supply_straps.txt; then \
    echo "top-views: a supply has no pin shape on M8 or M9: $$(tr '\n' ' ' < $$dir/supply_straps.txt)"; fail=1; fi; \
  grep '^\*D_NET' $(3) > $$dir/flow_nets.txt; nets=$$(wc -l < $$dir/flow_nets.txt); \
  [ "$$nets" -gt 0 ] || { echo "top-views: no nets in $(3)"; fail=1; }; \
  for corner in $(TOP_VIEW_CORNERS); do \
    case $$corner in slow) volts=0.63;; typical) volts=0.70;; fast) volts=0.77;; esac; \
    lib=$$dir/sicklebill_$$corner.lib; \
    sed -n 's/^ *pin("\([^"]*\)").*/\1/p' $$lib | sort > $$dir/lib_pins_$$corner.txt; \
    if ! cmp -s $$dir/signal_ports.txt $$dir/lib_pins_$$corner.txt; then \
      echo "top-views: $$corner Liberty pins differ from the signal ports"; fail=1; fi; \
    [ "$$(grep -c 'pg_pin("V[DS][DS]")' $$lib)" -eq 2 ] || { echo "top-views: $$corner Liberty lacks VDD or VSS"; fail=1; }; \
    grep -q "nom_voltage : $$volts;" $$lib || { echo "top-views: $$corner Liberty is not at $$volts V"; fail=1; }; \
    grep '^\*D_NET' $$dir/sicklebill_$$corner.spef | cmp -s - $$dir/flow_nets.txt \
      || { echo "top-views: $$corner parasitics differ from $(3)"; fail=1; }; \
    awk '/^    pin\("eg_tvalid"\)/ {on = 1} on && /cell_rise/ {rise = 1} on && rise && /values\("/ \
      {sub(/.*values\("/, ""); split($$0, value, ","); print value[1]; exit}' $$lib > $$dir/egress_delay_$$corner.txt; \
  done; \
  delays=$$(for corner in $(TOP_VIEW_CORNERS); do cat $$dir/egress_delay_$$corner.txt; done | tr '\n' ' '); \
  echo $$delays | awk 'NF != 3 || !($$1 > $$2 && $$2 > $$3) {exit 1}' \
    || { echo "top-views: eg_tvalid clock to output $$delays ps does not fall from slow to typical to fast"; fail=1; }; \
  echo "top-views: $$ports ports, $$supply of them supply; LEF $$(wc -l < $$dir/lef_pins.txt) pins, $$bottom on the bottom edge \
    (M5, M7) and $$left on the left (M4, M6), outline $$(echo $$size | awk '{print $$2 " x " $$4}') um, obstructions on $${obstructed% }; supply pin shapes \
    $$(awk '{printf "%s%s %s %d", (NR > 1 ? ", " : ""), $$1, $$2, $$3}' $$dir/supply_straps.txt); Liberty pins \
    $$(for corner in $(TOP_VIEW_CORNERS); do printf '%s %s\n' $$corner $$(wc -l < $$dir/lib_pins_$$corner.txt); done | paste -sd, | sed 's/,/, /g'); \
    eg_tvalid clock to output $$(echo $$delays | sed 's/ *$$//; s/ /, /g') ps; parasitics of each corner compared on $$nets nets"; \
  [ $$fail -eq 0 ]

$(TOP_VIEWS)/sicklebill.lef: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/views.md5
	@mkdir -p $(TOP_VIEWS)
	rm -f $(TOP_VIEWS)/sicklebill.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/sicklebill_$(corner).lib \
	  $(TOP_VIEWS)/sicklebill_$(corner).spef)
	$(call top_view_session,slow,$(call top_orfs_value,SLOW_LIB_FILES),VIEWS_LEF=$(TOP_VIEWS)/sicklebill.lef)
	$(call top_view_session,typical,$(TOP_TYPICAL_LIBS))
	$(call top_view_session,fast,$(call top_orfs_value,FAST_LIB_FILES))
	@grep -h '^views: .* worst' $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(corner).log)
	@($(call top_views_check,$(TOP_VIEWS),$(TOP_RESULTS)/6_final.def,$(TOP_RESULTS)/6_final.spef)) > $(TOP_VIEWS)/check.txt; \
	  status=$$?; cat $(TOP_VIEWS)/check.txt; [ $$status -eq 0 ] || { rm -f $(TOP_VIEWS)/sicklebill.lef; exit 1; }

top-views: $(TOP_VIEWS)/sicklebill.lef

$(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/sicklebill_$(corner).lib $(TOP_VIEWS)/sicklebill_$(corner).spef): \
    $(TOP_VIEWS)/sicklebill.lef
	@test -f $@ || { echo "top-views: $@ was not written"; exit 1; }

# The same check on a copy of the views whose LEF has lost one signal pin must fail, and on that pin.
TOP_VIEWS_BAD = $(TOP_WORK)/views_bad

top-views-bad: $(TOP_VIEWS)/sicklebill.lef
	rm -rf $(TOP_VIEWS_BAD)
	@mkdir -p $(TOP_VIEWS_BAD)
	awk '/^  PIN eg_tvalid *$$/ {skip = 1} !skip {print} skip && /^  END eg_tvalid *$$/ {skip = 0}' \
	  $(TOP_VIEWS)/sicklebill.lef > $(TOP_VIEWS_BAD)/sicklebill.lef
	@for corner in $(TOP_VIEW_CORNERS); do \
	  ln -s $(TOP_VIEWS)/sicklebill_$$corner.lib $(TOP_VIEWS)/sicklebill_$$corner.spef $(TOP_VIEWS_BAD)/; done
	@if ($(call top_views_check,$(TOP_VIEWS_BAD),$(TOP_RESULTS)/6_final.def,$(TOP_RESULTS)/6_final.spef)) \
	  > $(TOP_VIEWS_BAD)/check.log 2>&1; then cat $(TOP_VIEWS_BAD)/check.log; \
	  echo "top-views-bad: the check passed a LEF without eg_tvalid"; exit 1; fi
	@cat $(TOP_VIEWS_BAD)/check.log
	@grep -q '^< eg_tvalid$$' $(TOP_VIEWS_BAD)/check.log \
	  || { echo "top-views-bad: the check did not name the missing pin"; exit 1; }
	@echo "top-views-bad: failed as expected"
