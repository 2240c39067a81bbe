export DESIGN_NAME = kasai_msg
export PLATFORM = asap7

# design
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export ASAP7_USE_VT = RVT LVT SLVT
export MACRO_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# corners: slow for setup, fast for hold, each with the macros' views
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# floorplan: outline, bands and macro slots come from floorplan.py
-include $(FLOW_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_DATA = $(FLOW_BUILD)/floorplan/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/bands.tcl
export BAND_REGION_TYPE = INCLUSIVE
export BAND_CHANNEL = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/save_floorplan.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# routing layers: signals on M2 to M7, M8 and M9 carry the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SCAN_CORE_CHAINS = 7
export SCAN_CORE_CLOCK = core_clk
export SCAN_FABRIC_CLOCK = fabric_clk
export ASYNC_INPUTS = core_rst_n fabric_rst_n

# run
export SKIP_REPORT_METRICS = 1

# settings of a grade other than release 1.0
-include $(FLOW_DIR)/grade_$(GRADE).mk

# settings of a variant of the RTL other than releases 1.0 and 1.1
-include $(FLOW_DIR)/variant_$(VARIANT).mk

# clock tree, routing and final stages
include $(FLOW_DIR)/backend.mk
