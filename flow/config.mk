# OpenROAD-flow-scripts settings for the block, by stage

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DESIGN_NAME = vpu
export DESIGN_NICKNAME = vpu
export PLATFORM = asap7
export FLOW_VARIANT = base

# Synthesis runs outside the flow, which takes its netlist and the constraints
export SYNTH_NETLIST_FILES = $(VPU_NETLIST)
export VERILOG_FILES = $(VPU_NETLIST)
export SDC_FILE = $(VPU_SDC)
export CONSTRAINTS_DIR = $(dir $(VPU_SDC))

# Libraries by corner
# LVT comes first and SLVT serves repair. RVT is read for the clock gate and
# reset synchronizer cells that the wrappers name.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram7_64x256 fakeregfile_64x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/stage_setup.tcl

# Floorplan
# The outline is computed from the synthesized area until it is frozen. The
# layout's plan (VPU_PLAN) gives its zones, macro rows and pin edges.
-include $(VPU_OUTLINE)
export VPU_PLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_def.tcl
# Spare cells for metal-only changes join the global placement ahead of its DEF
export SPARE_CELLS_TCL = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_reports.tcl

# Signal layers, with M8 and M9 left to the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The trunk and the regional trees are built by hand around the tree
# builder, and repair waits until the constraints are read again.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair keeps its hands off the clock tree, whose leaves the scan
# chains follow and whose zones are padded to one arrival
export SKIP_LAST_GASP = 1
export FLOW_SDC_FILE = $(VPU_SDC)
# Hold repair keeps 8 ps in hand, for 5 ps at sign-off's fast corner
export HOLD_SLACK_MARGIN = 8
# Repair keeps 10 ps of setup in hand for the routed wires. With 20 ps it
# added so many buffers that global routing overflowed and detailed routing
# left the block 134 ps short.
export SETUP_SLACK_MARGIN = 10

# Global and detailed route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl
# The repair on global routes is the hook's own
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Final report and GDS
# The flow's own drop analysis feeds every top strap, so we leave IR to sign-off.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
