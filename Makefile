FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Runs repeat exactly only at a fixed thread count.
override NUM_CORES := 8

# The platform sets its own list, so ours goes on the ORFS command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := lane-place

hash = $(shell cat $(sort $(1)) | sha256sum | cut -c1-16)
key = $(shell echo '$(1)' | sha256sum | cut -c1-16)

# A config.mk is arranged by stage. Synthesis reads what stands above its
# FLOORPLAN heading.
synth_settings = $(shell sed '/^\# FLOORPLAN/,$$d' $(1) | sha256sum | cut -c1-16)

# LANE
LANE_CONFIG := flow/deveron_lane/config.mk
LANE_WORK := $(CURDIR)/build/deveron_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/deveron_lane/base
LANE_STAMPS := $(LANE_WORK)/stamps

# The stages of one ORFS call run in order, even when make ci runs with -j.
LANE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

LANE_RUN = $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

LANE_SETTINGS := $(FLOW_HOME) $(NUM_CORES) $(DONT_USE_CELLS)

# A stage's stamp is named by a hash of what it reads and of the stage before
# it, so that it is redone when their content changes, never for a date.
LANE_SYNTH_INPUTS := rtl/deveron_pkg.sv rtl/deveron_lane.sv $(wildcard rtl/lane_*.sv) \
  flow/lib/synth.tcl constraints/deveron_lane.flow.sdc constraints/deveron_lane.func.sdc
LANE_SYNTH_KEY := $(call key,$(call hash,$(LANE_SYNTH_INPUTS)) \
  $(call synth_settings,$(LANE_CONFIG)) $(LANE_SETTINGS))

LANE_FLOORPLAN_INPUTS := $(LANE_CONFIG) flow/deveron_lane/floorplan.tcl flow/deveron_lane/io.tcl \
  flow/deveron_lane/scan_swap.tcl flow/lib/scan.tcl
LANE_FLOORPLAN_KEY := $(call key,$(LANE_SYNTH_KEY) $(call hash,$(LANE_FLOORPLAN_INPUTS)))

LANE_PLACE_INPUTS := flow/deveron_lane/scan_stitch.tcl flow/deveron_lane/placed.tcl \
  flow/lib/scan.tcl flow/lib/checks.tcl \
  constraints/deveron_lane.shift.sdc
LANE_PLACE_KEY := $(call key,$(LANE_FLOORPLAN_KEY) $(call hash,$(LANE_PLACE_INPUTS)))

# The stages after placement read their settings from route.mk, each from
# its own section of it.
LANE_ROUTE_CONFIG := flow/deveron_lane/route.mk
route_settings = $(shell sed -n '/^\# $(1)$$/,/^\# [A-Z ]*$$/p' $(LANE_ROUTE_CONFIG) | sha256sum | cut -c1-16)

LANE_CTS_INPUTS := flow/deveron_lane/tree.tcl flow/deveron_lane/clock.tcl \
  flow/deveron_lane/window_hold.tcl flow/lib/report.tcl
LANE_CTS_KEY := $(call key,$(LANE_PLACE_KEY) $(call hash,$(LANE_CTS_INPUTS)) \
  $(call route_settings,CLOCK TREE))

LANE_GRT_INPUTS := flow/deveron_lane/routed.tcl flow/deveron_lane/window_hold.tcl \
  flow/lib/report.tcl
LANE_GRT_KEY := $(call key,$(LANE_CTS_KEY) $(call hash,$(LANE_GRT_INPUTS)) \
  $(call route_settings,GLOBAL ROUTE))

LANE_ROUTE_KEY := $(call key,$(LANE_GRT_KEY) $(call route_settings,DETAILED ROUTE))

LANE_FINAL_INPUTS := flow/deveron_lane/eco.tcl flow/deveron_lane/window_hold.tcl \
  flow/deveron_lane/final.tcl flow/lib/report.tcl
LANE_FINAL_KEY := $(call key,$(LANE_ROUTE_KEY) $(call hash,$(LANE_FINAL_INPUTS)) \
  $(call route_settings,FINISH))

LANE_ABSTRACT_INPUTS := flow/deveron_lane/abstract.tcl
LANE_ABSTRACT_KEY := $(call key,$(LANE_FINAL_KEY) $(call hash,$(LANE_ABSTRACT_INPUTS)))

# A stamp whose result is gone no longer stands.
forget = $(if $(wildcard $(LANE_RESULTS)/$(2)),,$(shell rm -f $(LANE_STAMPS)/$(1).*))
$(call forget,synth,1_synth.odb)
$(call forget,floorplan,2_floorplan.odb)
$(call forget,place,3_3_place_gp.odb)
$(call forget,cts,4_cts.odb)
$(call forget,grt,5_1_grt.odb)
$(call forget,route,5_route.odb)
$(call forget,final,6_final.gds)
$(call forget,abstract,deveron_lane_fast.lib)

.PHONY: lane-synth lane-floorplan lane-place lane-check lane-check-fails lane-timing ci \
  lane-cts lane-grt lane-route lane-final lane-abstract lane-image

lane-synth: $(LANE_STAMPS)/synth.$(LANE_SYNTH_KEY)
lane-floorplan: $(LANE_STAMPS)/floorplan.$(LANE_FLOORPLAN_KEY)
lane-place: $(LANE_STAMPS)/place.$(LANE_PLACE_KEY)

$(LANE_STAMPS)/synth.$(LANE_SYNTH_KEY):
	rm -f $(LANE_STAMPS)/synth.*
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(LANE_STAMPS)
	touch $@

$(LANE_STAMPS)/floorplan.$(LANE_FLOORPLAN_KEY): | $(LANE_STAMPS)/synth.$(LANE_SYNTH_KEY)
	rm -f $(LANE_STAMPS)/floorplan.*
	$(LANE_ORFS) do-floorplan
	touch $@

$(LANE_STAMPS)/place.$(LANE_PLACE_KEY): | $(LANE_STAMPS)/floorplan.$(LANE_FLOORPLAN_KEY)
	rm -f $(LANE_STAMPS)/place.*
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in flow func shift; do \
	  CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/deveron_lane.$$mode.sdc \
	  CHECK_FREE=$$([ $$mode = shift ] && echo test_mode) \
	  $(call LANE_RUN,flow/lib/checks.tcl,3_9_checks_$$mode); \
	done
	touch $@

lane-cts: $(LANE_STAMPS)/cts.$(LANE_CTS_KEY)
lane-grt: $(LANE_STAMPS)/grt.$(LANE_GRT_KEY)
lane-route: $(LANE_STAMPS)/route.$(LANE_ROUTE_KEY)
lane-final: $(LANE_STAMPS)/final.$(LANE_FINAL_KEY)
lane-abstract: $(LANE_STAMPS)/abstract.$(LANE_ABSTRACT_KEY)

$(LANE_STAMPS)/cts.$(LANE_CTS_KEY): | $(LANE_STAMPS)/place.$(LANE_PLACE_KEY)
	rm -f $(LANE_STAMPS)/cts.*
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	touch $@

$(LANE_STAMPS)/grt.$(LANE_GRT_KEY): | $(LANE_STAMPS)/cts.$(LANE_CTS_KEY)
	rm -f $(LANE_STAMPS)/grt.*
	$(LANE_ORFS) do-5_1_grt
	touch $@

$(LANE_STAMPS)/route.$(LANE_ROUTE_KEY): | $(LANE_STAMPS)/grt.$(LANE_GRT_KEY)
	rm -f $(LANE_STAMPS)/route.*
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The ECO steps start from a fresh copy of the routed database, extract it,
# and swap cell flavours only where an input's slack is under 3 ps: first in
# function, with the flow's constraints, then in shift.
$(LANE_STAMPS)/final.$(LANE_FINAL_KEY): | $(LANE_STAMPS)/route.$(LANE_ROUTE_KEY)
	rm -f $(LANE_STAMPS)/final.*
	$(LANE_ORFS) do-5_route do-5_route.sdc
	for mode in extract func shift; do \
	  ECO_MODE=$$mode ECO_SDC=$(CURDIR)/constraints/deveron_lane.$$([ $$mode = shift ] && echo shift || echo flow).sdc \
	  ECO_FLOOR=3 $(call LANE_RUN,flow/deveron_lane/eco.tcl,5_4_eco_$$mode); \
	done
	$(LANE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

lane-image: lane-final
	klayout -zz -r scripts/layout_image.py -rd gds=$(LANE_RESULTS)/6_final.gds -rd out=runs/lane_routed.png

# Each corner's view is written in a session with that corner alone. The
# typical view serves the top's power at TT.
$(LANE_STAMPS)/abstract.$(LANE_ABSTRACT_KEY): | $(LANE_STAMPS)/final.$(LANE_FINAL_KEY)
	rm -f $(LANE_STAMPS)/abstract.*
	for corner in slow fast typical; do \
	  $(LANE_ORFS) CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
	    run RUN_SCRIPT=$(CURDIR)/flow/deveron_lane/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner; \
	done
	touch $@

lane-check: lane-place
	CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb $(call LANE_RUN,scripts/check_lane.tcl,check_lane)

# The check must fail on a lane with a pin on the wrong edge and a broken chain.
lane-check-fails: lane-place
	CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb DAMAGED_ODB=$(LANE_WORK)/damaged.odb \
	  $(call LANE_RUN,scripts/damage_lane.tcl,damage_lane)
	if CHECK_ODB=$(LANE_WORK)/damaged.odb $(call LANE_RUN,scripts/check_lane.tcl,check_damaged); then \
	  echo "check_lane passed a damaged lane"; exit 1; fi
	@echo "check_lane failed the damaged lane, as it must"

lane-timing: lane-place
	CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb $(call LANE_RUN,scripts/report_lane_timing.tcl,timing_lane)

# TOP
include flow/deveron_tr/top.mk

# CI
# The README's test command. The function checks and the lane flow run side
# by side under make -j3; each signoff run has its own folder.
CI_OUT := build/ci

.PHONY: ci-function-lane ci-function-top ci-early-lane ci-early-top

ci: ci-function-lane ci-function-top lane-place lane-check lane-check-fails ci-early-lane ci-early-top reset-x \
  window-copies window-copies-fails metal-check-fails

ci-function-lane:
	signoff run signoff/deveron_lane.toml --only lock,design,bench,coverage,mutants -j 2 --out $(CI_OUT)/lane_function

ci-function-top:
	signoff run signoff/deveron_tr.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/top_function

ci-early-lane: lane-place
	signoff run signoff/deveron_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/lane_early

# The top is synthesized against views of the placed lane, so that the lane
# stands as a Liberty cell rather than as a black box made from its RTL.
ci-early-top: lane-place
	$(MAKE) --no-print-directory top-lane-views
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/deveron_tr.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/top_early

# WINDOW COPIES
# Stands in for the sign-off rtl check's random comparison, which starts the
# three window copies apart (signoff/pending). The copies must merge into one
# register in the RTL, and must not when one copy's load is inverted.
.PHONY: window-copies window-copies-fails
window-copies:
	scripts/window_copies.sh

window-copies-fails:
	mkdir -p build/window_copies
	python3 -c "import sys; s = open('rtl/deveron_tr.sv').read(); i = s.index('bcast_pipe u_bcast2 ('); \
	  j = s.index('.load      (v)', i); open(sys.argv[1], 'w').write(s[:j] + '.load      (~v)' + s[j + 14:])" \
	  build/window_copies/damaged_top.sv
	if scripts/window_copies.sh build/window_copies/damaged_top.sv; then \
	  echo "window copies: passed with column 2's load inverted"; exit 1; fi
	@echo "window copies: failed with column 2's load inverted, as it must"

# METAL WIDTH AND SPACING
# Stands in for what sign-off's drc leaves out (signoff/pending): it reads
# some windows of a large die, and its deck's M1.S.1 to M3.S.1 drop every
# gap that touches a wire's end. metal_check.py measures the minimum width
# and spacing of M1 to M7 over the whole of each level's GDS. Both levels
# run; the target fails if either has a marker.
METAL_CHECK_OUT := build/metal_check
.PHONY: metal-check metal-check-fails
metal-check:
	mkdir -p $(METAL_CHECK_OUT)
	status=0; \
	klayout -zz -r scripts/metal_check.py -rd gds=$(LANE_RESULTS)/6_final.gds \
	  -rd out=$(METAL_CHECK_OUT)/deveron_lane.txt -rd threads=8 || status=1; \
	klayout -zz -r scripts/metal_check.py -rd gds=$(TOP_RESULTS)/6_final.gds \
	  -rd out=$(METAL_CHECK_OUT)/deveron_tr.txt -rd threads=8 || status=1; \
	exit $$status

# The check must pass on wires at the minima and fail on one fault per rule
# of metal_check_cases.py, among them an M2 wire's end 12 nm from a jog,
# which the kit's deck leaves out, with exactly those counts.
metal-check-fails:
	mkdir -p $(METAL_CHECK_OUT)/cases
	klayout -zz -r scripts/metal_check_cases.py -rd good=$(METAL_CHECK_OUT)/cases/good.gds \
	  -rd bad=$(METAL_CHECK_OUT)/cases/bad.gds
	klayout -zz -r scripts/metal_check.py -rd gds=$(METAL_CHECK_OUT)/cases/good.gds \
	  -rd out=$(METAL_CHECK_OUT)/cases/good.txt -rd threads=2
	if klayout -zz -r scripts/metal_check.py -rd gds=$(METAL_CHECK_OUT)/cases/bad.gds \
	    -rd out=$(METAL_CHECK_OUT)/cases/bad.txt -rd threads=2; then \
	  echo "metal_check passed the faulty layout"; exit 1; fi
	awk '/^M[1-7]\.[WS]\.1  [0-9]+ under/{print $$1, $$2}' $(METAL_CHECK_OUT)/cases/bad.txt > $(METAL_CHECK_OUT)/cases/bad.counts
	printf '%s\n' "M1.W.1 0" "M1.S.1 1" "M2.W.1 1" "M2.S.1 1" "M3.W.1 0" "M3.S.1 1" "M4.W.1 0" \
	  "M4.S.1 1" "M5.W.1 0" "M5.S.1 1" "M6.W.1 1" "M6.S.1 0" "M7.W.1 0" "M7.S.1 1" \
	  | diff - $(METAL_CHECK_OUT)/cases/bad.counts
	@echo "metal_check failed the faulty layout on each fault, as it must"

# OWN SIMULATIONS
.PHONY: reset-x scan-shift

# Four-state run of the top RTL through power-up reset. It must also fail
# when div_sync_i is never pulsed, because the divider then stays unknown.
reset-x:
	scripts/reset_x_sim.sh
	if scripts/reset_x_sim.sh --no-div-sync; then \
	  echo "reset_x_sim passed without a divider pulse"; exit 1; fi
	@echo "reset_x_sim failed without a divider pulse, as it must"

# Shift through every chain of the placed lane. A scan enable tied low on one
# flop leaves the chain trace intact, so only the simulation can fail it.
scan-shift: lane-place
	scripts/scan_shift_sim.sh --balanced 0:3 $(LANE_RESULTS)/3_3_place_gp.odb
	if scripts/scan_shift_sim.sh --damage enable --balanced 0:3 $(LANE_RESULTS)/3_3_place_gp.odb; then \
	  echo "scan_shift_sim passed a lane with a scan enable tied low"; exit 1; fi
	@echo "scan_shift_sim failed the damaged lane, as it must"

# FLAT TIMING
# The top and its eight lanes timed flat from sign-off's final netlists and
# parasitics of both levels. FLAT_LEVEL=lane times the lane alone, and
# FLAT_OPTIONS takes other inputs (scripts/flat_timing.sh --help).
FLAT_LEVEL ?= tr
FLAT_OPTIONS ?=
FLAT_DAMAGED := $(if $(filter tr,$(FLAT_LEVEL)),u_lane0/)sym_o

.PHONY: flat-timing flat-timing-fails clock-pairs

flat-timing:
	scripts/flat_timing.sh --level $(FLAT_LEVEL) $(FLAT_OPTIONS) --watch '$(FLAT_DAMAGED)*'

# The check must fail when the clock of one lane's output registers comes
# 400 ps late, which takes their crossing from clk past the skew limit from
# anywhere within twice the limit: on run top-24's top, whose lane clk_div2
# pins led by about 200 ps, a delay of 150 ps brought the pairs within the
# limit. The miss must be on those registers' own pairs, which the flat
# timing also reports on their own (the watch), because a top that already
# misses the limit elsewhere names other registers as its worst pair (run
# top-22).
flat-timing-fails:
	if scripts/flat_timing.sh --level $(FLAT_LEVEL) $(FLAT_OPTIONS) --modes func --corners SS \
	    --out build/flat/damaged_$(FLAT_LEVEL) --delay '$(FLAT_DAMAGED)*/CLK=400' \
	    --watch '$(FLAT_DAMAGED)*'; then \
	  echo "flat timing passed a lane with a delayed clock"; exit 1; fi
	grep '^MISS watched skew clk -> clk_div2: ' build/flat/damaged_$(FLAT_LEVEL)/func_SS.rpt \
	  | grep -qF ' to $(FLAT_DAMAGED)'
	@echo "flat timing failed the lane with a delayed clock, as it must"

# The table is made from the reports of make flat-timing, which fails while a
# limit is missed.
clock-pairs:
	python3 scripts/clock_pairs.py build/flat/tr --out doc/clock_pairs.rst

# SIGNOFF
# Every level from a clean checkout to GDS, then the sign-off command at each
# level and the project's own scripts. It takes hours and runs outside CI.
# Every step runs; the target fails at the end if any did.
SIGNOFF_OUT := build/signoff

.PHONY: signoff

# The lane's sign-off runs beside the top's flow, which reads only its views.
signoff:
	$(MAKE) lane-abstract
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/deveron_lane.toml -j 3 --out $(SIGNOFF_OUT)/deveron_lane --record \
	  > $(SIGNOFF_OUT)/deveron_lane.log 2>&1 & lane=$$!; \
	$(MAKE) top-final && $(MAKE) top-views || status=1; \
	wait $$lane || status=1; \
	cat $(SIGNOFF_OUT)/deveron_lane.log; \
	signoff run signoff/deveron_tr.toml -j 8 --out $(SIGNOFF_OUT)/deveron_tr --record || status=1; \
	for target in lane-check lane-check-fails scan-shift reset-x \
	    top-floorplan-check top-floorplan-check-fails top-scan-shift \
	    flat-timing flat-timing-fails clock-pairs metal-check metal-check-fails; do \
	  $(MAKE) $$target TOP_CHECK_ODB=$(TOP_RESULTS)/6_final.odb || status=1; \
	done; \
	exit $$status
