export DESIGN_NAME = sicklebill
export DESIGN_NICKNAME = sicklebill
export PLATFORM = asap7

PROJECT_HOME := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
# The top arrives as a netlist with the tiles as instances of the hardened sb_tile.
export SDC_FILE = $(PROJECT_HOME)/constraints/sicklebill.flow.sdc
export TILE_VIEWS ?= $(PROJECT_HOME)/build/sb_tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/sb_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/sb_tile_slow.lib

# LIBRARIES
# Setup is repaired at the slow corner and hold at both. RVT gives the flops and the flow's own buffers, LVT and
# SLVT the faster logic. The clock trunk, its trees and the clock gates are built from SLVT cells, as in the tile.
# The size report holds the block's SLVT share to the specification's 28% of cells.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/sb_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/sb_tile_fast.lib
export ASAP7_USE_VT = RVT LVT SLVT
export LAYER_PARASITICS_FILE = $(PROJECT_HOME)/flow/top/layer_rc.tcl

# Flops without a scan twin are barred, so every register can be swapped for a scan flop in layout; the reset
# synchroniser keeps its flops with an asynchronous clear. The platform sets this list after the design's
# settings are read, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*

# FLOORPLAN
# The die follows the tile: left and right tiles stand at the core's sides around the spine, four rows on the
# base strip. Tile corners lie on the 1.728 um site grid in x and on the 0.192 um grid of M4 and M6 in y, so the
# signal pins (M4) and supply pins (M6) of both orientations stay on the top's tracks. The core keeps 1.728 um
# at the sides and four rows at the top and bottom, so the rails stay inside the die.
export SPINE_WIDTH = 64
export BASE_HEIGHT = 40
export ROW_GAP = 10
export TOP_MARGIN = 10
CORE_SIDE = 1.728
CORE_END = 1.08
TILE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TILE_VIEWS)/sb_tile.lef)
export DIE_AREA := $(shell echo $(TILE_SIZE) | awk -v spine=$(SPINE_WIDTH) -v base=$(BASE_HEIGHT) -v gap=$(ROW_GAP) \
  -v margin=$(TOP_MARGIN) -v side=$(CORE_SIDE) 'function up(v, g) { return g * int(v / g + 0.999999) } \
  { width = 2 * side + up($$1 + spine, 1.728) + $$1; height = up(up(base, 0.192) + 3 * up($$2 + gap, 0.192) + $$2 + margin, 0.27); \
    printf "0 0 %.3f %.3f", width, height }')
export CORE_AREA := $(shell echo $(DIE_AREA) | awk -v side=$(CORE_SIDE) -v end=$(CORE_END) \
  '{ printf "%.3f %.3f %.3f %.3f", side, end, $$3 - side, $$4 - end }')
export FOOTPRINT_TCL = $(PROJECT_HOME)/flow/top/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_HOME)/flow/top/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_HOME)/flow/top/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_HOME)/flow/top/guides.tcl
export PDN_TCL = $(PROJECT_HOME)/flow/top/pdn.tcl

# Rows closer than this to a tile are cut: the 10 um channels between tile rows lose theirs, and the spine
# keeps 60 um of rows.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 5
export MACRO_PLACE_HALO = 2 5

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The ports are buffered by the design's own hook, which puts each buffer in the placement area of its logic.
# Scan chains are stitched after global placement.
export PLACE_DENSITY = 0.45
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_HOME)/flow/top/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_HOME)/flow/top/post_global_place.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_HOME)/flow/top/place_repair.tcl

# CLOCK TREE
# The trunk, its taps and the tile drivers are built by the design's own hook, which hands the tree builder the
# nets under the taps. After the tree the taps are padded to one latency, the constraints are read again for the
# port budgets and timing is repaired (setup at the slow corner, hold at both).
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/top/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_HOME)/flow/top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(PROJECT_HOME)/constraints/sicklebill.flow.sdc
export HOLD_SLACK_MARGIN = 5

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/top/route_ndr.tcl

# FINISHING
# The merge takes the tile's own GDS from its views, so that the top's GDS holds the tiles as drawn; a GDS with the
# LEF abstract alone failed the layout-versus-schematic check (S-F4). The fake SRAMs inside the tile have no
# layout, so their cells stay empty.
export ADDITIONAL_GDS = $(TILE_VIEWS)/sb_tile.gds
export GDS_ALLOW_EMPTY = fake.*
