# TOP (deveron_tr)
FLOW_HOME   ?= /opt/orfs/flow
TOP_CONFIG  := flow/deveron_tr/config.mk
TOP_WORK    ?= $(CURDIR)/build/deveron_tr
TOP_RESULTS  = $(TOP_WORK)/results/asap7/deveron_tr/base
TOP_OUT     ?= $(CURDIR)/build/topflow

# The top keeps to six threads up to the tree, and routes on twelve.
TOP_CORES := 6
TOP_ROUTE_CORES := 12
TOP_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-lane-views top-synth top-floorplan top-place top-replace top-check top-report top-image \
  top-cts top-repair top-grt top-grt-repair top-route top-eco top-eco-insert top-final top-gds top-views top-routed-image top-congestion-map top-channel-tracks

# LANE VIEWS
# Written from the lane flow's latest database until its own abstract exists.
TOP_LANE_ODB ?= $(lastword $(wildcard $(addprefix $(CURDIR)/build/deveron_lane/results/asap7/deveron_lane/base/, \
  2_floorplan.odb 3_3_place_gp.odb 3_place.odb 4_cts.odb 6_final.odb)))

top-lane-views:
	for corner in slow fast; do \
	  LANE_ODB=$(TOP_LANE_ODB) LANE_SDC=$(CURDIR)/constraints/deveron_lane.func.sdc \
	  VIEW_CORNER=$$corner VIEW_DIR=$(TOP_OUT)/lane_views \
	  $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/deveron_lane/config.mk WORK_HOME=$(TOP_OUT)/lane_views_run \
	    NUM_CORES=$(TOP_CORES) run RUN_SCRIPT=$(CURDIR)/flow/deveron_tr/lane_views.tcl \
	    RUN_LOG_NAME_STEM=lane_views_$$corner; \
	done
	echo "$(TOP_LANE_ODB)" > $(TOP_OUT)/lane_views/source.txt

# FLOW
# The synthesized netlist alone, which needs no lane views.
top-synth:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb

top-cts:
	$(TOP_ORFS) $(TOP_RESULTS)/4_cts.odb

top-grt:
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory top-grt-repair

top-route: top-grt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_RESULTS)/5_route.odb

# REPAIR AFTER THE GLOBAL ROUTE
# Sessions of one step and one corner each time the global route's
# parasitics, repair, and route the changed nets again (grt_repair.tcl):
# setup at SS, hold at FF, which costs setup at SS, then both once more. The
# global route's own database is kept as 5_1_grt_global.odb, and the last
# session writes 5_1_grt.odb, which the detailed route reads. They run again
# when the global route's database is newer than their mark, that is, when
# the flow has routed it again. On trial top-42g's
# global route: setup at SS -318.7 ps (TNS -31,675.9 ps) before, -17.4 ps
# after the first session; hold at FF -28.0 ps before the second and
# -3.9 ps after it, setup at SS then -54.7 ps; after the last two, setup at
# SS -8.8 ps, hold at FF +0.6 ps and at SS +12.5 ps.
# A last session repairs hold at FF in the shift mode, which run top-43's
# sign-off found short at 131 output ports (-11.5 ps at FF) and at the
# coefficient banks' scan inputs: on that database it took the shift mode's
# hold at FF from -24.7 to +0.2 ps with 10 buffers, and setup at SS stayed
# at -4.8 ps; hold in the shift mode at SS was +9.5 ps before it.
# The hold sessions at FF keep 5 ps over hold, and the shift session brings
# removal at the ring synchronizer to 80 ps at FF (grt_repair.tcl). A last
# session repairs hold at SS, which run top-49 missed by 44.0 ps at sign-off
# at smp_valid_i, -72.2 ps on the router's parasitics before these sessions,
# none of which read SS hold then; it repairs the crossings from clk into
# the divided clocks to 25 ps over their hold, for TT, which no session
# reads. The hold sessions leave the nets shared by several macros alone,
# and every net with less than TOP_GRT_GUARD ps of setup slack at SS in the
# last setup session (guard.tcl): on run top-52's global route, with the
# worst paths' nets within 30 ps left alone, the second hold session at FF
# put three delay cells (387 ps at SS) on u_phase.pos[20]'s paths and setup
# at SS fell from -23.0 to -171.6 ps; with every net under 250 ps left
# alone it stayed at -23.5 ps, and hold at FF ended at -23.4 ps on four
# endpoints whose nets the guard held (-9.6 ps before).
TOP_GRT_GUARD ?= 250
TOP_GRT_REPAIR_STEPS ?= setup:func:slow hold:func:fast setup:func:slow hold:func:fast hold:shift:fast \
  hold:func:slow

top-grt-repair:
	set -e; \
	if [ ! -f $(TOP_RESULTS)/5_1_grt_repair_done ] || [ $(TOP_RESULTS)/5_1_grt_repair_done -ot $(TOP_RESULTS)/5_1_grt.odb ]; then \
	  cp -p $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_global.odb; \
	  in=$(TOP_RESULTS)/5_1_grt_global.odb; n=0; \
	  for item in $(TOP_GRT_REPAIR_STEPS); do \
	    step=$${item%%:*}; rest=$${item#*:}; mode=$${rest%:*}; corner=$${rest#*:}; n=$$((n + 1)); \
	    name=5_1_$${n}_grt_$${step}_$${mode}_$${corner}; \
	    GRT_REPAIR_STEP=$$step GRT_REPAIR_MODE=$$mode GRT_REPAIR_IN=$$in GRT_REPAIR_OUT=$(TOP_RESULTS)/$$name.odb \
	      GRT_REPAIR_GUARD=$(TOP_GRT_GUARD) GRT_REPAIR_GUARD_FILE=$(TOP_RESULTS)/5_1_grt_setup_critical.txt \
	      GRT_REPAIR_HOLD_MARGIN=5 GRT_REPAIR_RESET_MARGIN=80 GRT_REPAIR_RST_MARGIN=8 GRT_REPAIR_CROSSING_MARGIN=25 \
	      $(TOP_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/deveron_tr/grt_repair.tcl \
	      RUN_LOG_NAME_STEM=$$name; \
	    in=$(TOP_RESULTS)/$$name.odb; \
	  done; \
	  cp $$in $(TOP_RESULTS)/5_1_grt.odb; \
	  touch $(TOP_RESULTS)/5_1_grt_repair_done; \
	fi

top-final:
	$(TOP_ORFS) $(TOP_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory top-repair
	$(MAKE) --no-print-directory top-grt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory top-eco
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(MAKE) --no-print-directory top-gds

# REPAIR AFTER THE TREE
# After the tree's session, setup and hold are repaired in a session for
# each step, corner and mode (repair.tcl): with both corners loaded, the
# divided clocks read the other corner's latency up to their gates. The
# sessions follow each other from the tree's database, and the last one's
# result becomes the stage's database. They run again when the tree is newer
# than their result. The hold buffers at FF cost setup at SS, which the
# second setup session takes back, and the last session mends the few hold
# misses that it leaves. On top-28's tree (trial top-29): setup at SS -94.6 ps
# (TNS -936 ps) after the first session, -184.6 ps (TNS -30,096 ps) after the
# hold sessions, -98.3 ps (TNS -945 ps) after the second; hold at FF -9.0 ps
# before the last session and +10.0 ps after it.
# The first session, at the slow corner alone, takes back the delay buffers
# that the tree's session, with both corners loaded, put at the divided
# clocks' gates (repair.tcl): on trial top-41b's tree clk_div2 moved from
# 718.8 to 591.7 ps on the mean and clk_div4 from 678.6 to 614.7 ps, against
# clk's 610.7 ps, and setup at SS before the repair from -235.7 to -168.2 ps.
# The design step then repairs slew with the lane pins under the design's
# bound (repair.tcl).
TOP_REPAIR_STEPS ?= balance:func:slow design:func:slow setup:func:slow hold:func:slow hold:func:fast hold:shift:slow hold:shift:fast \
  setup:func:slow hold:func:fast

top-repair:
	set -e; \
	if [ ! -f $(TOP_RESULTS)/4_2_repair.odb ] || [ $(TOP_RESULTS)/4_2_repair.odb -ot $(TOP_RESULTS)/4_1_cts.odb ]; then \
	  in=$(TOP_RESULTS)/4_1_cts.odb; n=0; \
	  for item in $(TOP_REPAIR_STEPS); do \
	    step=$${item%%:*}; rest=$${item#*:}; mode=$${rest%:*}; corner=$${rest#*:}; n=$$((n + 1)); \
	    name=4_2_$${n}_$${step}_$${mode}_$${corner}; \
	    REPAIR_IN=$$in REPAIR_OUT=$(TOP_RESULTS)/$$name.odb REPAIR_STEP=$$step REPAIR_MODE=$$mode \
	      $(TOP_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/deveron_tr/repair.tcl \
	      RUN_LOG_NAME_STEM=$$name; \
	    in=$(TOP_RESULTS)/$$name.odb; \
	  done; \
	  cp $$in $(TOP_RESULTS)/4_2_repair.odb; \
	fi; \
	cp -p $(TOP_RESULTS)/4_2_repair.odb $(TOP_RESULTS)/4_cts.odb

# ECO ON THE ROUTED TOP
# Flavour swaps only, so that no wire changes (eco.tcl). The routed database
# is kept as 5_route_routed.odb, and the steps run from it whenever the
# route is newer: the extraction, the hold guard at FF in each mode, setup
# at SS, then hold at FF and at SS in each mode. The last result becomes
# 5_route.odb, which the finish reads.
TOP_ECO_STEPS ?= extract:func:slow guard:func:fast guard:shift:fast setup:func:slow \
  hold:func:fast hold:shift:fast hold:func:slow hold:shift:slow
TOP_ECO_GUARD ?= 20

top-eco:
	set -e; \
	if [ ! -f $(TOP_RESULTS)/5_route_routed.odb ] || [ $(TOP_RESULTS)/5_route_routed.odb -ot $(TOP_RESULTS)/5_3_fillcell.odb ]; then \
	  cp -p $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route_routed.odb; \
	  rm -f $(TOP_RESULTS)/5_4_eco_done; \
	fi; \
	if [ ! -f $(TOP_RESULTS)/5_4_eco_done ]; then \
	  in=$(TOP_RESULTS)/5_route_routed.odb; n=0; \
	  rm -f $(TOP_RESULTS)/5_4_eco_hold_guard.txt $(TOP_RESULTS)/5_4_eco_setup_guard.txt; \
	  for item in $(TOP_ECO_STEPS); do \
	    step=$${item%%:*}; rest=$${item#*:}; mode=$${rest%:*}; corner=$${rest#*:}; n=$$((n + 1)); \
	    name=5_4_$${n}_eco_$${step}_$${mode}_$${corner}; \
	    ECO_IN=$$in ECO_OUT=$(TOP_RESULTS)/$$name.odb ECO_STEP=$$step ECO_GUARD=$(TOP_ECO_GUARD) \
	      ECO_SPEF=$(TOP_RESULTS)/5_4_eco.spef ECO_SDC=$(CURDIR)/constraints/deveron_tr.$$mode.sdc \
	      ECO_HOLD_GUARD_FILE=$(TOP_RESULTS)/5_4_eco_hold_guard.txt \
	      ECO_SETUP_GUARD_FILE=$(TOP_RESULTS)/5_4_eco_setup_guard.txt \
	      $(TOP_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/deveron_tr/eco.tcl \
	      RUN_LOG_NAME_STEM=$$name; \
	    if [ $$step = setup ] || [ $$step = hold ]; then in=$(TOP_RESULTS)/$$name.odb; fi; \
	  done; \
	  cp $$in $(TOP_RESULTS)/5_route.odb; \
	  touch $(TOP_RESULTS)/5_4_eco_done; \
	fi

# DELAY CELLS AT HOLD ENDPOINTS ON THE ROUTED TOP
# After the swaps, the endpoints that still miss hold get delay cells on
# their own pins (eco_insert.tcl): a session for each corner and mode counts
# them, and the last, at SS, puts the largest count on each pin unless
# setup there would fall under the guard, and routes the changed nets. It
# runs again whenever the swaps' result is newer than its own. It is not in
# top-final: on run top-52's routed database its route stopped twice on pins
# without access and grew worse with each new route (trial top-52e,
# runs/top-52.rst).
TOP_ECO_INSERT_STEPS ?= plan:func:fast plan:shift:fast plan:func:typical plan:shift:typical \
  plan:func:slow plan:shift:slow apply:func:slow
TOP_ECO_INSERT_CELL ?= HB1xp67_ASAP7_75t_R
TOP_ECO_INSERT_MARGIN ?= 5
TOP_ECO_INSERT_MAX ?= 6
TOP_ECO_INSERT_SETUP_GUARD ?= 5
TOP_TYPICAL_LIBS = $$(call gate_libs,$$(TC_NLDM_LIB_FILES)) $$(RAM_LIB) $$(LANE_VIEWS)/deveron_lane_typical.lib

top-eco-insert:
	set -e; \
	if [ ! -f $(TOP_RESULTS)/5_5_insert_done ] || [ $(TOP_RESULTS)/5_5_insert_done -ot $(TOP_RESULTS)/5_4_eco_done ]; then \
	  if [ ! -f $(TOP_RESULTS)/5_5_insert_in.odb ] || [ $(TOP_RESULTS)/5_5_insert_in.odb -ot $(TOP_RESULTS)/5_4_eco_done ]; then \
	    cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_5_insert_in.odb; \
	  fi; \
	  in=$(TOP_RESULTS)/5_5_insert_in.odb; n=0; \
	  rm -f $(TOP_RESULTS)/5_5_insert_plan.txt; touch $(TOP_RESULTS)/5_5_insert_plan.txt; \
	  for item in $(TOP_ECO_INSERT_STEPS); do \
	    step=$${item%%:*}; rest=$${item#*:}; mode=$${rest%:*}; corner=$${rest#*:}; n=$$((n + 1)); \
	    name=5_5_$${n}_insert_$${step}_$${mode}_$${corner}; \
	    ECO_IN=$$in ECO_OUT=$(TOP_RESULTS)/$$name.odb ECO_INSERT_STEP=$$step ECO_INSERT_MODE=$$mode \
	      ECO_SPEF=$(TOP_RESULTS)/5_4_eco.spef ECO_INSERT_PLAN=$(TOP_RESULTS)/5_5_insert_plan.txt \
	      ECO_INSERT_CELL=$(TOP_ECO_INSERT_CELL) ECO_INSERT_MARGIN=$(TOP_ECO_INSERT_MARGIN) \
	      ECO_INSERT_MAX=$(TOP_ECO_INSERT_MAX) ECO_INSERT_SETUP_GUARD=$(TOP_ECO_INSERT_SETUP_GUARD) \
	      $(TOP_ORFS) NUM_CORES=$$([ $$step = apply ] && echo $(TOP_ROUTE_CORES) || echo $(TOP_CORES)) \
	      CORNERS=$$corner TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' \
	      run RUN_SCRIPT=$(CURDIR)/flow/deveron_tr/eco_insert.tcl RUN_LOG_NAME_STEM=$$name; \
	    if [ $$step = apply ]; then in=$(TOP_RESULTS)/$$name.odb; fi; \
	  done; \
	  cp $$in $(TOP_RESULTS)/5_route.odb; \
	  touch $(TOP_RESULTS)/5_5_insert_done; \
	fi

# GDS
# The flow's merge draws the top with the lane's cell empty (config.mk), and
# the lane's own GDS goes in after it, cell for cell.
TOP_LANE_GDS ?= $(CURDIR)/build/deveron_lane/results/asap7/deveron_lane/base/6_final.gds

top-gds:
	$(TOP_ORFS) do-gds
	klayout -zz -r scripts/merge_blocks.py -rd in_gds=$(TOP_RESULTS)/6_1_merged.gds \
	  -rd blocks=$(TOP_LANE_GDS) -rd out_gds=$(TOP_RESULTS)/6_final.gds

# HAND-OFF VIEWS
# After top-final. The GDS is top-gds's, and netlist, SPEF and SDC are the
# flow's own results. Each corner's Liberty is written in a session with that
# corner alone, from the functional constraints.
top-views:
	for corner in slow fast; do \
	  VIEW_SDC=$(CURDIR)/constraints/deveron_tr.func.sdc \
	  $(TOP_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/deveron_tr/abstract.tcl \
	    RUN_LOG_NAME_STEM=7_abstract_$$corner; \
	done

# ORFS follows the netlist's and the views' dates, not the hooks': after a
# change to a script here, the floorplan and placement are made again.
top-replace:
	$(TOP_ORFS) clean_floorplan clean_place
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb

# CHECKS
# The library's checks on the placed top, one mode a session.
top-check:
	status=0; \
	for mode in flow func shift; do \
	  CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/deveron_tr.$$mode.sdc \
	  CHECK_FREE=$$([ $$mode = shift ] && echo test_mode) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/checks.tcl RUN_LOG_NAME_STEM=3_9_checks_$$mode \
	  || status=1; \
	done; \
	exit $$status

# REPORTS
top-report:
	mkdir -p $(TOP_OUT)
	REPORT_ODB=$(TOP_RESULTS)/3_3_place_gp.odb REPORT_DIR=$(TOP_OUT) \
	  REPORT_SDC=$(CURDIR)/constraints/deveron_tr.func.sdc \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/deveron_tr/report.tcl RUN_LOG_NAME_STEM=report

# The global route's overflow in 2 um bins, lanes and macros in grey.
top-congestion-map:
	mkdir -p $(TOP_OUT)
	OUTLINE_ODB=$(TOP_RESULTS)/4_cts.odb OUTLINE_FILE=$(TOP_OUT)/outlines.txt \
	  openroad -no_init -no_splash -exit scripts/block_outlines.tcl
	python3 scripts/congestion_map.py $(TOP_WORK)/reports/asap7/deveron_tr/base/congestion.rpt \
	  --die $$(cat $(TOP_OUT)/outlines.txt.die) \
	  --outlines $(TOP_OUT)/outlines.txt --out runs/top_congestion.png

# Nets against tracks where the global route crosses the spine, the channels
# and the north strip, at each column's middle and each macro column.
top-channel-tracks: top-congestion-map
	python3 scripts/channel_tracks.py $(TOP_RESULTS)/route.guide --outlines $(TOP_OUT)/outlines.txt \
	  --die $$(cat $(TOP_OUT)/outlines.txt.die) --notch $$(cat $(TOP_OUT)/outlines.txt.notch) \
	  --cuts 52.2 104.4 156.6 208.8 260.9

top-routed-image:
	klayout -zz -r scripts/layout_image.py -rd gds=$(TOP_RESULTS)/6_final.gds -rd out=runs/top_routed.png

top-image:
	mkdir -p $(TOP_OUT)
	TOP_IMAGE_ODB=$(TOP_RESULTS)/3_3_place_gp.odb TOP_IMAGE_TSV=$(TOP_OUT)/deveron_tr_gp.tsv \
	  openroad -no_init -no_splash -exit flow/deveron_tr/image_data.tcl
	klayout -zz -r flow/deveron_tr/image.py -rd data=$(TOP_OUT)/deveron_tr_gp.tsv \
	  -rd out=$(TOP_OUT)/deveron_tr_gp.png

# TARGET CHECKS
# The plan's floorplan and scan targets on the placed top, in a work folder
# of their own, so that a check never writes into a running flow's logs.
TOP_CHECK_WORK ?= $(CURDIR)/build/topcheck
TOP_CHECK_ODB ?= $(TOP_RESULTS)/3_3_place_gp.odb
TOP_CHECK_LOGS = $(TOP_CHECK_WORK)/logs/asap7/deveron_tr/base
TOP_CHECK_RUN = $(TOP_ORFS) WORK_HOME=$(TOP_CHECK_WORK) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/$(1) \
  RUN_LOG_NAME_STEM=$(2)

.PHONY: top-floorplan-check top-floorplan-check-fails top-scan-shift

top-floorplan-check:
	CHECK_ODB=$(TOP_CHECK_ODB) $(call TOP_CHECK_RUN,scripts/check_top.tcl,check_top)

# The check must fail on a top with a bank A macro turned R0 and chain 32
# cut, and name both.
top-floorplan-check-fails:
	CHECK_ODB=$(TOP_CHECK_ODB) DAMAGED_ODB=$(TOP_CHECK_WORK)/damaged.odb \
	  $(call TOP_CHECK_RUN,scripts/damage_top.tcl,damage_top)
	if CHECK_ODB=$(TOP_CHECK_WORK)/damaged.odb $(call TOP_CHECK_RUN,scripts/check_top.tcl,check_damaged); then \
	  echo "check_top passed a damaged top"; exit 1; fi
	grep -q '^MISS  orientations .*u_coef0/u_ram_a.u_macro R0, expected MY' $(TOP_CHECK_LOGS)/check_damaged.log
	grep -q '^MISS  chain 32: 1 flops, ' $(TOP_CHECK_LOGS)/check_damaged.log
	@echo "check_top failed the damaged top, as it must"

# Shift through every chain of the placed top, the lanes' chains through the
# netlist of the lane database that the top's lane views were made from.
TOP_LANE_BASE = $(CURDIR)/build/deveron_lane/results/asap7/deveron_lane/base
TOP_SCAN_LANE_ODB ?= $(if $(wildcard $(TOP_LANE_BASE)/deveron_lane.lef),$(TOP_LANE_BASE)/6_final.odb,$(shell \
  cat $(TOP_OUT)/lane_views/source.txt 2>/dev/null))

top-scan-shift:
	scripts/scan_shift_sim.sh --balanced 32:39 $(TOP_CHECK_ODB) $(TOP_SCAN_LANE_ODB)
	if scripts/scan_shift_sim.sh --damage enable --balanced 32:39 $(TOP_CHECK_ODB) $(TOP_SCAN_LANE_ODB); then \
	  echo "scan_shift_sim passed a top with a scan enable tied low"; exit 1; fi
	@echo "scan_shift_sim failed the damaged top, as it must"
