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
export LANE_REPORTS = $(subst /results/,/reports/,$(LANE_VIEWS))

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
# The flow's merge leaves the lane's cell empty, and make top-gds puts the
# lane's own GDS in it. Merged by cell name, the lane's GDS drew every
# standard cell twice and widened the M4 of its VIA45_1_2_58_58 to that of
# the top's via of the same name. The macros have no GDS.
export ADDITIONAL_GDS =
export GDS_ALLOW_EMPTY = fakeram.*|deveron_lane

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
#
# The clock gate's falling arc has a condition on ENA and SE, and with either
# held at 1 OpenSTA drops the rising arc too. Nothing behind the clk branch's
# gate (enable tied to 1) would be timed, nor anything behind a gate in test
# mode. The timing sessions read copies of the RVT sequential library without
# that condition, the same mend that signoff makes to its own copy.
GATE_LIB_DIR = $(PROJECT_ROOT)/build/topflow/libs
mended = $(if $(wildcard $(GATE_LIB_DIR)/$(notdir $(1))),,$(shell mkdir -p $(GATE_LIB_DIR) && \
  perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $(1) \
  > $(GATE_LIB_DIR)/$(notdir $(1)).$$$$ && mv $(GATE_LIB_DIR)/$(notdir $(1)).$$$$ $(GATE_LIB_DIR)/$(notdir $(1))))$(GATE_LIB_DIR)/$(notdir $(1))
gate_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_RVT_,$(lib)),$(call mended,$(lib)),$(lib)))

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call gate_libs,$(WC_NLDM_LIB_FILES)) $(RAM_LIB) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(call gate_libs,$(BC_NLDM_LIB_FILES)) $(RAM_LIB) $(LANE_FAST_LIB)

# The first flavour gives the flops, clock gates and clock buffers. SLVT is
# what meets the position loop; about a fifth of the synthesized cells are
# SLVT, under the 35% allowed.
export ASAP7_USE_VT = RVT LVT SLVT

# SYNTHESIS
# The broadcast and coefficient banks keep their own level (keep_hierarchy in
# the RTL), so that their copies are not merged.
#
# ABC knows no clocks: it maps a module against the longest path in it. Flat,
# the detector's clk_div4 paths and the compactor's clk_div2 paths set that
# target, and the position loop came out as a ripple carry of 22 levels. The
# two keep levels of their own (synth.tcl), so that the clk logic is mapped
# against its own longest path. The area script is the one that maps for
# delay; the stock adder map and yosys's own ABC pass are left out.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export SYNTH_SCRIPT = $(TOP_FLOW_DIR)/synth.tcl
export SYNTH_OWN_LEVELS = timing_det* compactor*
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_TIE_LOW = SE
export CLOCK_GATE_MIN_FLOPS = 8

# FLOORPLAN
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

# SCAN
# Plain flops become their scan twins at the floorplan, and the chains are
# stitched after global placement. No chain may end on a synchronizer's
# first stage.
export SCAN_CELLS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_SYNC_FIRST = *.meta*

# PLACEMENT
# The hub, the compactor and the detector are placed again in regions after
# the first global placement (placed.tcl). The placer's timing-driven repair
# only weighs the nets and is undone (GPL_KEEP_OVERFLOW of 0), and the ports
# are buffered after placement, so that the held cells are the netlist's own.
# placed.tcl then buffers the placed netlist.
# The placement in regions runs until 5% of the cell area overflows its
# bins, not the stock 10% (TOP_REGION_OVERFLOW, placed.tcl): at 10% (run
# top-28) the hub, the pilot buffer and the north strip held 10 um bins at
# 94 to 101% after global placement, against the target of 60%, while the
# spine as a whole stood near 57%. The first placement of the whole die
# diverges after its second timing-driven pass and goes back to its step at
# about 25% overflow (GPL-0999, top-28 and trial top-31 alike, with either
# target), so a lower target there changes nothing.
export PLACE_DENSITY = 0.60
export TOP_REGION_OVERFLOW = 0.05
export GPL_KEEP_OVERFLOW = 0
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/placed.tcl
# Of column 0's 384 window bits, this many climb to the north strip and reach
# the bank from there; the rest turn into the upper channel (placed.tcl).
export COLUMN0_WINDOW_NORTH = 160

# The routability mode's estimate counts horizontal demand over the lanes,
# where the top has only M7, which runs north and south. It read half the die
# as overflowed and spent eight minutes inflating cells, so it is off; the
# congestion is judged by a global route instead (report.tcl).
export GPL_ROUTABILITY_DRIVEN = 0

# CLOCK TREE
# LVT buffers, sized on M5's resistance. With RVT buffers the top's clk
# registers stood at 710 ps mean at the slow corner, with LVT at 566 ps
# (run top-20). The macros' clock pins are off the tree while it is built
# (tree.tcl); the hook after it hangs them on the register tree, reads the
# constraints again and repairs timing (clock.tcl).
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/tree.tcl
# The builder's balancing by insertion delay put the top's registers near
# 1.2 ns with the lanes on the tree (run top-13), and near 1 ns with them off
# (run top-19), with chains of up to 17 delay buffers. It is left out, and
# clock.tcl pads the divided clocks at their gates to clk's mean.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl

# GLOBAL ROUTE
# The router counts M7 over a lane as mostly blocked, because the lane's
# abstract blocks M6 there; it routes on a copy of the abstract without the
# M6 obstruction, with M6 over each lane blocked by a region adjustment
# (groute.tcl, run top-18), and the true abstract is put back before the
# database is written (groute_post.tcl). The route goes on with any overflow
# that is left, so that the layout and its sign-off show where it stands,
# and the router's passes are bounded.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/groute.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/groute_post.tcl
# The platform takes a quarter of every layer's tracks off the router's
# count. Here M2 loses more, since the cells' pins are reached from it, and
# M4 to M7, which the cells do not use, lose less (groute.tcl). On trial
# top-36's tree the overflow fell from 4,543 to 3,156. M7 keeps all its
# tracks: over a lane it is the top's only layer, and it carries long
# straight runs with vias only at their ends, in the channels. With 0.15 on
# it, columns 1 and 2's window and the macros' write data filled M7 along
# the lanes' edges, and the router stepped sideways over the lanes, where
# no horizontal layer is free: on run top-44's tree (trial top-45b) the
# overflow fell from 1,528 (M6 844) to 543 (M6 380); 742 of the 1,499 in
# the first route's congestion report were such steps over lanes.
export TOP_GRT_LAYER_ADJUSTMENTS = M2 0.35 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0
# The route's own repair passes are left out: they read both corners in
# one session. Sessions of one corner each repair after the global route
# instead (make top-grt-repair, grt_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
# The kit has no antenna rules and no diode cell; the flow's antenna pass
# after the global route dropped the congested routes (EST-0005, run top-19).
export SKIP_ANTENNA_REPAIR = 1
# On top-19 the overflow was lowest after 10 passes (22,763 in the report's
# sum; 26,994 after 15), and later passes took up to 5 minutes each. With
# the overflow in hundreds the passes converge: on trial top-45b's tree and
# settings, 30 passes took the overflow from 543 to 301 (the notch's corner
# and column 1's west macros cleared), in 41 minutes at five threads
# against 22.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The detailed router stops after its thirteenth pass, to bound the top's
# route time. Run top-52's ten passes took 86 minutes at twelve threads, and
# its last five each took 5 to 9 minutes and took 7 to 19% off the
# violations (3,813, 3,380, 2,970, 2,754, 2,548). Seven passes up to run
# top-34 took 73 minutes and ended at 7,612 violations, still falling. On
# top-19 the first pass took 20 minutes and left 73,954 violations; top-22's two
# passes left 279,189 on a global route with 50,830 overflow.
# On the trial top-27 (7,044 overflow, twelve threads) the first three passes
# took 25, 26 and 14 minutes and left 52,221, 25,025 and 20,962. Later passes
# repair only the areas that still fail. What is left stands in the
# sign-off's routing check.
export DETAILED_ROUTE_END_ITERATION = 12
