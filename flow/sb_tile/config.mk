TILE_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_PROJECT := $(abspath $(TILE_CONFIG_DIR)/../..)
TILE_SCRIPTS := $(TILE_PROJECT)/flow/scripts

export DESIGN_NAME = sb_tile
export DESIGN_NICKNAME = sb_tile
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis step; the flow starts from it.
export VERILOG_FILES = $(TILE_PROJECT)/rtl/sb_tile.sv
export SDC_FILE = $(TILE_PROJECT)/constraints/sb_tile.flow.sdc

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
TILE_MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_32x46
TILE_MACRO_LIBS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(TILE_MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_MACRO_LIBS)

# Flip-flops without a scan twin stay barred after synthesis too. The platform sets this list after the design's
# settings are read, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

# FLOORPLAN
# Width is a whole number of 1.728 um (the site and every vertical pitch), so the mirrored copy stays on track, and
# height a whole number of 2.16 um (rows and M4 tracks). The core keeps 1.728 um at the sides and 2.16 um at the
# top and bottom, which puts the macros' placement grid on both the rows and the M4 tracks.
# No horizontal layer below M5 crosses a bank, so every wire between the logic column and the far pin channels runs
# in the strip between the bank rows. The outline is the one set at RTL freeze, and the tile's aspect sets the
# die's: 110 rows give a die of about 1:2.5. The bank rows take 171.48 um of the 233.28 um core, with the flipped
# bottom row lifted 1.08 um onto the M4 tracks and 2.4 um above the top row, which leaves
# the strip 61.8 um (about 2,170 tracks after the router's derating, for some 660 wires at the first bank column).
# The width holds the 20,526 um2 of cells, taps and macros placed at RTL freeze at 52% of the core: 98 steps of
# 1.728 um.
TILE_WIDTH = 172.8
TILE_HEIGHT = 237.6
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = 1.728 2.16 $(shell echo "$(TILE_WIDTH) - 1.728" | bc) $(shell echo "$(TILE_HEIGHT) - 2.16" | bc)
export FOOTPRINT_TCL = $(TILE_SCRIPTS)/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_SCRIPTS)/tile_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TILE_SCRIPTS)/tile_macros.tcl
# Rows stop 2.16 um (eight rows) from every macro, which leaves the router room to reach the macros' M4 pins.
export MACRO_PLACE_HALO = 2.16 2.16
export TAPCELL_TCL = $(TILE_SCRIPTS)/tile_taps.tcl
export PDN_TCL = $(TILE_SCRIPTS)/tile_pdn.tcl
export POST_PDN_TCL = $(TILE_SCRIPTS)/tile_floorplan_def.tcl

# ROUTING LAYERS
# The tile routes to M5; M6 carries only the grid and its pins.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# PLACEMENT
# The cells take a third of the free rows, but the intake, drain table, output skid and pipes belong in the logic
# column, where they fill 58% of the free rows. At half-full bins a seventh of them spilled into the pin channels and
# the strip, and their wires then crowded the die's edges. Bins of 60% keep them in the column and still leave room
# for the hold buffers before the SRAM inputs and for the clock tree.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/tile_release_regions.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_SCRIPTS)/tile_place_repair.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# Timing repair after the tree waits for the hook, which first hangs the SRAM clock pins on the register tree and
# reads the constraints again, so that port budgets count from the registers' mean clock arrival. The flow no longer
# knows its constraint file by then, so the hook has it under a name of its own. Hold is repaired with a margin at
# both corners, since a tile's hold reads 4 to 6 ps worse inside the top than alone.
export PRE_CTS_TCL = $(TILE_SCRIPTS)/tile_cts_pre.tcl
export POST_CTS_TCL = $(TILE_SCRIPTS)/tile_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_TIMING_SDC = $(TILE_PROJECT)/constraints/sb_tile.flow.sdc
export HOLD_SLACK_MARGIN = 15
# Setup lost 12 ps between the repair after the tree and the extracted layout, on the write data that crosses the
# strip to the far banks, so repair keeps 20 ps in hand.
export SETUP_SLACK_MARGIN = 20

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/tile_grt_report.tcl

# FINISHING
# The fake SRAMs have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(TILE_SCRIPTS)/tile_final_report.tcl
