TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = deveron_tr
export DESIGN_NICKNAME = deveron_tr

# LANE VIEWS
# The lane is a hardened block here. Its own flow's abstract is used once it
# exists; until then, views that make top-lane-views writes from the lane
# flow's latest database.
LANE_ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/deveron_lane/results/asap7/deveron_lane/base
ifneq ($(wildcard $(LANE_ABSTRACT_DIR)/deveron_lane.lef),)
  LANE_VIEWS ?= $(LANE_ABSTRACT_DIR)
else
  LANE_VIEWS ?= $(PROJECT_ROOT)/build/topflow/lane_views
endif
export LANE_VIEWS

RAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ifneq ($(wildcard $(LANE_VIEWS)/deveron_lane.lef),)
  LANE_LEF = $(LANE_VIEWS)/deveron_lane.lef
  LANE_SLOW_LIB = $(LANE_VIEWS)/deveron_lane_slow.lib
  LANE_FAST_LIB = $(LANE_VIEWS)/deveron_lane_fast.lib
else
  # Without views, as in a fresh clone, the lane's RTL stands in as the black
  # box. That is enough for synthesis; the floorplan needs the views.
  LANE_RTL = $(PROJECT_ROOT)/rtl/deveron_lane.sv $(wildcard $(PROJECT_ROOT)/rtl/lane_*.sv)
endif
export ADDITIONAL_LEFS = $(RAM_LEF) $(LANE_LEF)
export ADDITIONAL_LIBS = $(RAM_LIB) $(LANE_SLOW_LIB)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/deveron_pkg.sv \
                       $(filter-out %/deveron_pkg.sv %/deveron_lane.sv %/lane_%.sv, \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))) \
                       $(LANE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/deveron_tr.flow.sdc
export TOP_SDC = $(SDC_FILE)
export SYNTH_BLACKBOXES = deveron_lane

# CORNERS
# The macros' and the lane's views are in both corners' lists.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(LANE_FAST_LIB)
export ASAP7_USE_VT = RVT LVT

# SYNTHESIS
# The broadcast and coefficient banks keep their own level (keep_hierarchy in
# the RTL), so that their copies are not merged.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/lib/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_TIE_LOW = SE
export CLOCK_GATE_MIN_FLOPS = 8

# FLOORPLAN AND SCAN
# The outline comes from the lane's and the macros' sizes (geometry.tcl).
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# First stages of sync_cell and reset_sync, where no chain may end.
export SCAN_SYNC_FIRST = *.meta*

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/placed.tcl

# The routability mode's estimate counts horizontal demand over the lanes,
# where the top has only M7, which runs north and south. It read half the die
# as overflowed and spent eight minutes inflating cells, so it is off; the
# congestion is judged by a global route instead (report.tcl).
export GPL_ROUTABILITY_DRIVEN = 0
