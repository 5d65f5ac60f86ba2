TCLSH ?= tclsh

# SIZE REPORT
# Cells by threshold flavour, macros by master, the tile's utilisation and each level's growth from synthesis to
# routing by class, read from the layouts as they stand.
# Nothing is built or written into the layouts, so a missing database fails the report. Taps, fill, decap and tie
# cells sit on no timing path and their flavour is a flow setting, so the SLVT limit is applied to the other
# standard cells, as in the floorplan check. The share of all standard cells is reported beside it.
# SIZE_UTIL_TOLERANCE is the number of points by which the placed tile may exceed the 52% that the outline is fixed
# from, to allow for placement repair.
SIZE_REPORT ?= build/size_report
SIZE_TILE_PLACED_DB ?= $(TILE_RESULTS)/3_place.odb
SIZE_TILE_ROUTED_DB ?= $(TILE_ROUTE_RESULTS)/6_final.odb
SIZE_TOP_ROUTED_DB ?= $(TOP_RESULTS)/6_final.odb
SIZE_TILE_SYNTH_NETLIST ?= $(TILE_SYNTH)/sb_tile.v
SIZE_TOP_SYNTH_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
SIZE_UTIL_TOLERANCE ?= 2
SIZE_THREADS = 4

override SIZE_SLVT_LIMIT = 28
override SIZE_UTIL_TARGET = 52
override SIZE_TILES = 8
override SIZE_TILE_MACROS = fakeram_256x128 8 fakeram7_256x32 1 fakeregfile_32x46 2

size_env = SIZE_TILE_MASTER=sb_tile SIZE_TOP_BLOCK=sicklebill SIZE_TILES=$(SIZE_TILES) \
	SIZE_TILE_MACROS='$(SIZE_TILE_MACROS)' SIZE_UTIL_TARGET=$(SIZE_UTIL_TARGET) SIZE_WIDTH_STEP=1.728

# $(1): figures name, $(2): database, $(3): folder
size_count = if [ ! -f $(2) ]; then echo "FAIL $(1): no database $(2)"; exit 1; fi; \
	status=0; SIZE_DB=$(2) SIZE_FIGURES=$(3)/$(1).txt $(LAYPNR) -threads $(SIZE_THREADS) -exit flow/scripts/size_count.tcl \
		> $(3)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -5 $(3)/$(1).log; echo "FAIL $(1): reading $(2) ended with status $$status"; exit 1; fi

# Growth of a routed database against its synthesised netlist, whose cells are listed first as instance and master.
# $(1): figures name, $(2): database, $(3): synthesised netlist, $(4): folder
size_growth = if [ ! -f $(3) ]; then echo "FAIL $(1): no netlist $(3)"; exit 1; fi; \
	awk '$$1 ~ /_ASAP7_75t_(R|L|SL)$$/ && $$3 == "(" {name = $$2; sub(/^\\/, "", name); print name, $$1}' $(3) \
		> $(4)/$(1).cells; \
	status=0; SIZE_DB=$(2) SIZE_SYNTH_CELLS=$(4)/$(1).cells SIZE_FIGURES=$(4)/$(1).txt $(LAYPNR) -threads $(SIZE_THREADS) \
		-exit flow/scripts/size_growth.tcl > $(4)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -5 $(4)/$(1).log; echo "FAIL $(1): reading $(2) ended with status $$status"; exit 1; fi

# $(1): folder of figures, $(2): SLVT limit, $(3): utilisation tolerance
size_summary = $(size_env) SIZE_REPORT=$(1) SIZE_SUMMARY=$(1)/summary.txt SIZE_SLVT_LIMIT=$(2) SIZE_UTIL_TOLERANCE=$(3) \
	$(TCLSH) flow/scripts/size_summary.tcl || { grep -qs '^FAIL' $(1)/summary.txt || echo "FAIL summary: no verdict written"; exit 1; }

.PHONY: size-report
size-report:
	@mkdir -p $(SIZE_REPORT)
	@rm -rf $(SIZE_REPORT)/*.txt $(SIZE_REPORT)/*.log $(SIZE_REPORT)/*.cells $(SIZE_REPORT)/bad
	@$(call size_count,tile_placed,$(SIZE_TILE_PLACED_DB),$(SIZE_REPORT))
	@$(call size_count,tile_routed,$(SIZE_TILE_ROUTED_DB),$(SIZE_REPORT))
	@$(call size_count,top_routed,$(SIZE_TOP_ROUTED_DB),$(SIZE_REPORT))
	@$(call size_growth,tile_growth,$(SIZE_TILE_ROUTED_DB),$(SIZE_TILE_SYNTH_NETLIST),$(SIZE_REPORT))
	@$(call size_growth,top_growth,$(SIZE_TOP_ROUTED_DB),$(SIZE_TOP_SYNTH_NETLIST),$(SIZE_REPORT))
	@$(call size_summary,$(SIZE_REPORT),$(SIZE_SLVT_LIMIT),$(SIZE_UTIL_TOLERANCE))

# BAD INPUTS
# Each case must fail on its own item: a missing database, an SLVT limit below the measured share, a routed tile
# with a bank missing, a placed tile on half its core width, figures with a line cut, and growth classes that do
# not add to the routed count.
SIZE_FAULT_SLVT_LIMIT ?= 5
SIZE_BAD = $(SIZE_REPORT)/bad

# $(1): case, $(2): figures name, $(3): filter that spoils them, or none for a plain copy
size_bad_copy = rm -rf $(SIZE_BAD)/$(1) && mkdir -p $(SIZE_BAD)/$(1) && \
	cp $(addprefix $(SIZE_REPORT)/,tile_placed.txt tile_routed.txt top_routed.txt tile_growth.txt top_growth.txt) $(SIZE_BAD)/$(1)/ \
	$(if $(3),&& $(3) < $(SIZE_REPORT)/$(2).txt > $(SIZE_BAD)/$(1)/$(2).txt \
	&& ! cmp -s $(SIZE_REPORT)/$(2).txt $(SIZE_BAD)/$(1)/$(2).txt || { echo "size-report-bad: $(1) could not be spoilt"; exit 1; })

# $(1): case, $(2): expected failure, $(3): command
size_bad_expect = if ( $(3) ) > $(SIZE_BAD)/$(1).log 2>&1; then echo "size-report-bad: $(1) passed"; exit 1; fi; \
	grep -q '^FAIL $(2)' $(SIZE_BAD)/$(1).log || { echo "size-report-bad: $(1) did not fail on $(2)"; exit 1; }; \
	grep '^FAIL' $(SIZE_BAD)/$(1).log | sed 's/^/$(1): /'

.PHONY: size-report-bad
size-report-bad: size-report
	@mkdir -p $(SIZE_BAD)/missing
	@$(call size_bad_expect,missing,tile_placed: no database,$(call size_count,tile_placed,$(SIZE_BAD)/missing/3_place.odb,$(SIZE_BAD)/missing))
	@$(call size_bad_copy,slvt,,)
	@$(call size_bad_expect,slvt,slvt,$(call size_summary,$(SIZE_BAD)/slvt,$(SIZE_FAULT_SLVT_LIMIT),$(SIZE_UTIL_TOLERANCE)))
	@$(call size_bad_copy,macros,tile_routed,sed -E 's/^macro fakeram_256x128 8$$/macro fakeram_256x128 7/')
	@$(call size_bad_expect,macros,macros sb_tile routed,$(call size_summary,$(SIZE_BAD)/macros,$(SIZE_SLVT_LIMIT),$(SIZE_UTIL_TOLERANCE)))
	@$(call size_bad_copy,utilisation,tile_placed,awk '$$1 == "core_um" {$$2 = $$2 / 2} {print}')
	@$(call size_bad_expect,utilisation,utilisation,$(call size_summary,$(SIZE_BAD)/utilisation,$(SIZE_SLVT_LIMIT),$(SIZE_UTIL_TOLERANCE)))
	@$(call size_bad_copy,unparsed,top_routed,sed '/^cells_logic /d')
	@$(call size_bad_expect,unparsed,figures,$(call size_summary,$(SIZE_BAD)/unparsed,$(SIZE_SLVT_LIMIT),$(SIZE_UTIL_TOLERANCE)))
	@$(call size_bad_copy,growth,top_growth,awk '$$1 == "hold" {$$2 = $$2 + 1} {print}')
	@$(call size_bad_expect,growth,growth sicklebill routed,$(call size_summary,$(SIZE_BAD)/growth,$(SIZE_SLVT_LIMIT),$(SIZE_UTIL_TOLERANCE)))
	@echo "size-report-bad: every case failed as expected"
