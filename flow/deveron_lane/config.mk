LANE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT := $(abspath $(LANE_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = deveron_lane
export DESIGN_NICKNAME = deveron_lane

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/deveron_pkg.sv \
                       $(PROJECT_ROOT)/rtl/deveron_lane.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane_*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/deveron_lane.flow.sdc
export LANE_SDC = $(SDC_FILE)

# CORNERS
# Synthesis maps at the slow corner. Repair sees both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The first flavour gives the flops, clock gates and clock buffers. SLVT is
# left out: with it, synthesis and repair made 36% of the cells SLVT, over
# the 35% allowed, while the lane met timing with 235 ps to spare.
export ASAP7_USE_VT = RVT LVT

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) is left out and yosys's own ABC pass
# skipped, so that the ORFS ABC pass maps every gate for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/lib/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_TIE_LOW = SE
export CLOCK_GATE_MIN_FLOPS = 8

# FLOORPLAN
# The die is derived from the synthesized area in floorplan.tcl. The flow's
# own metric reports are skipped, at half a minute a stage: make lane-timing
# reports the placed lane.
export SKIP_REPORT_METRICS = 1
export PRE_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LANE_FLOW_DIR)/io.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/scan_swap.tcl
export LANE_UTILIZATION = 58
export LANE_GROWTH = 12
export LANE_HEIGHT_ROWS = 312
export MACRO_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_PIN_OFFSET = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
export SCAN_CHAINS = 4
export SCAN_CELLS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_SYNC_FIRST =
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW_DIR)/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/placed.tcl

# CLOCK TREE TO GDS
# The later stages' settings stand in a file of their own, so that changing
# them leaves the floorplan and placement standing.
include $(LANE_FLOW_DIR)/route.mk
