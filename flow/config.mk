export DESIGN_NAME = tof_hist
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# the level's own settings: bank, outline, spare clusters
LEVEL ?= tof_hist
include $(FLOW_DIR)/$(LEVEL).mk

BUILD_DIR ?= $(PROJECT_DIR)/build/$(LEVEL)
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# views
# The cells' Liberty is the platform's revision, which the sign-off reads too, so that repair
# and sign-off time the same cells. The technology LEF stays the platform's, because sign-off reads the layout with its via rules.
export ADDITIONAL_LEFS = $(KIT_DIR)/sg13g2_sram/lef/$(SRAM).lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(KIT_DIR)/sg13g2_sram/gds/$(SRAM).gds

export NUM_CORES = 8

# floorplan
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 20 20
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The floorplan's setup repair times the reset and clock nets, not yet buffered, on wire load
# models and strings them with buffer chains: 967 cells, one chain of 70 to a channel's
# read registers, whose recovery then missed by 1.2 ns at placement. The flow's buffer
# removal takes their place, and the buffering waits for placement.
export REMOVE_ABC_BUFFERS = 1

# placement
# Spares are made before the chains are stitched, so that their flops join the chains.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable.tcl
# At 0.60 the central band fills and the divider's trial and seed stages spread through the
# strip beside bank 0 into the south band, up to 880 um from the rest of the divider. At 0.66
# the divider stays in the central band and the strip next to it.
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/parent_gates.tcl
# Leaves get buf_2 and the tree may size down to it. With buf_8, buf_16, inv_8 and inv_16
# alone the leaf clusters had buffers four to eight times stronger than their loads need,
# and the tree took 14.6 mW at the slow corner with every clock running; with these, 11.6 mW
# for 0.2 ns more insertion delay. Cluster size stays at the cells' fanout limit of 8.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16} \
  -sink_clustering_buffer sg13g2_buf_2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/clock_routes.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
