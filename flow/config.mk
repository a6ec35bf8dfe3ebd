# Census flow matcher, layout settings by stage

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = cfm
export DESIGN_NICKNAME = cfm
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/cfm.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/cfm_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Floorplan
# The die is 3:2. DIE_WIDTH moves once the placed cell area is known. The
# core margins (21 sites and 3 rows) start the core on the site, row and
# track grid, which the floorplan would otherwise snap to.
export DIE_WIDTH ?= 2596.86
export DIE_HEIGHT ?= $(shell echo "$(DIE_WIDTH)" | awk '{printf "%.2f", $$1 * 2 / 3}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 10.08 11.34 \
  $(shell echo "$(DIE_WIDTH) $(DIE_HEIGHT)" | awk '{printf "%.2f %.2f", $$1 - 10.08, $$2 - 11.34}')
export PLANNED_UTILIZATION = 52

export WEST_COLUMN_WIDTH = 440
export MACRO_HALO = 10
# The memories' own wells and buried n-layer need 3.2 um (NBL.c) to any
# other well, so back-to-back rows stand 4 um apart and the rows stop 4 um
# short of every memory, in the column gap too
export MACRO_SEAM = 4
export MACRO_ROW_CUT = 4
export MACRO_COLUMN_GAP = 60
export MIN_CHANNEL_HEIGHT = 100

export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/layers.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
# The macro block draws its own halos side by side; the stock all-round
# halo would close the column gap
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/supplies.tcl

# Placement
export PLACE_DENSITY = 0.60
# Chains are stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place.tcl

# Clock tree
# The library's fanout limit of 8 binds the clock tree too
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
# Hold repair keeps 0.1 ns above the flow's own estimate, which covers the
# difference from sign-off seen away from the memories. The memory inputs
# get 0.1 ns more through their clock pins' hold uncertainty in the flow's
# constraints.
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/antennas.tcl

# Finishing
# No decap cells: they break the Metal1 spacing rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
