FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 4
BUILD := $(CURDIR)/build
PYTHON ?= python3
SYNC := flow/common/sync_inputs.sh

# DFFHQx4 has no scan twin. The platform overwrites this list, so it goes on
# the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# The top frees the HB delay cells for hold repair, which the platform's
# *xp* pattern bars with the weak gates: with BUFx2 alone the tree stage of
# try 11 put in 14,110 hold buffers. The other xp cells stay barred.
TOP_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
	N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	MAKE_TRACKS=$(BUILD)/$(1)/inputs/make_tracks.tcl

.PHONY: all help lane-synth lane-place lane-abstract top-synth top-place \
	ci ci-flow signoff rules lane-inputs top-inputs lane-report top-report \
	lane-picture top-picture \
	ci-gate ci-top-bench ci-lane-bench ci-top-coverage ci-lane-coverage ci-top-mutants \
	ci-lane-early ci-top-early \
	ci-lane-place ci-floorplan ci-rules ci-top-synth

all: lane-place

help:
	@echo "flow:    lane-synth lane-place lane-abstract top-synth top-place"
	@echo "records: lane-report top-report [REPORT_SOURCE=stage] lane-picture top-picture"
	@echo "routed:  results (both levels to GDS) checks (own checks) signoff (both levels)"
	@echo "         routed-pictures [TOP_PICTURE_VARIANT=base] [PICTURES=doc/figures]"
	@echo "checks:  ci-flow ci"

# product rules, from the installed kit
RULES := build/rules/rules.tcl build/rules/make_tracks.tcl \
	build/rules/vpu_lane.fastroute.tcl build/rules/vpu_lane.setrc.tcl \
	build/rules/vpu_top.fastroute.tcl build/rules/vpu_top.setrc.tcl

rules: $(RULES)

$(RULES) &: flow/scripts/rules_build.py
	$(PYTHON) flow/scripts/rules_build.py --out build/rules

# lane
LANE_RTL := $(filter-out rtl/vpu_clock_gate.sv,$(wildcard rtl/vpu_lane*.sv rtl/vpu_rf*.sv rtl/vpu_dpu*.sv))
LANE_FILES := $(LANE_RTL) flow/cells/vpu_clock_gate.v \
	flow/vpu_lane/config.mk flow/common/stages.mk \
	flow/sdc/vpu_lane.func.sdc \
	flow/vpu_lane/setup.tcl flow/vpu_lane/floorplan.tcl flow/vpu_lane/pdn.tcl \
	flow/vpu_lane/clock.tcl flow/vpu_lane/eco.tcl \
	flow/common/footprint.tcl flow/common/post_floorplan.tcl flow/common/post_global_place.tcl \
	flow/common/pre_stage.tcl flow/common/pre_cts.tcl flow/common/post_cts.tcl \
	flow/scripts/scan_replace.tcl flow/scripts/scan_stitch.tcl \
	build/rules/rules.tcl build/rules/make_tracks.tcl \
	build/rules/vpu_lane.fastroute.tcl build/rules/vpu_lane.setrc.tcl
LANE_RESULTS := $(BUILD)/vpu_lane/results/asap7/vpu_lane/base

lane-inputs: $(RULES)
	@$(SYNC) $(BUILD)/vpu_lane/inputs $(LANE_FILES)

lane-synth: lane-inputs
	$(call orfs,vpu_lane) synth

lane-place: lane-inputs
	$(call orfs,vpu_lane) place

# lane views for the top, one session for each corner
LANE_VIEWS := $(BUILD)/vpu_lane/views
LANE_SOURCE ?= 3_place
LANE_CORNERS := WC TC BC

lane-abstract: lane-place
	@$(MAKE) --no-print-directory lane-views

LANE_VIEW_FILES := $(LANE_VIEWS)/vpu_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/vpu_lane_$(corner).lib)

.PHONY: lane-views
lane-views: $(LANE_VIEW_FILES)

$(LANE_VIEW_FILES) &: $(LANE_RESULTS)/$(LANE_SOURCE).odb flow/common/abstract.tcl
	@mkdir -p $(LANE_VIEWS)
	for corner in $(LANE_CORNERS); do \
	  $(call orfs,vpu_lane) CORNER=$$corner VPU_VIEWS=$(LANE_VIEWS) VPU_VIEW_IDEAL=1 \
	    VPU_VIEW_SOURCE=$(LANE_SOURCE) RUN_LOG_NAME_STEM=abstract_$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl run || exit 1; \
	done

# top
# The flow reads one SDC: the mode's, then the slew limit on every pin,
# joined here and rewritten only when its content changes.
TOP_SDC := build/sdc/vpu_top.flow.sdc

.PHONY: FORCE
$(TOP_SDC): FORCE
	@mkdir -p $(@D)
	@cat flow/sdc/vpu_top.func.sdc flow/sdc/vpu_top.slew.sdc | cmp -s - $@ || \
	  cat flow/sdc/vpu_top.func.sdc flow/sdc/vpu_top.slew.sdc > $@

TOP_RTL := $(filter-out $(LANE_RTL) rtl/vpu_clock_gate.sv,$(wildcard rtl/*.sv))
TOP_FILES := $(TOP_RTL) flow/cells/vpu_clock_gate.v \
	flow/vpu_top/config.mk flow/common/stages.mk \
	$(TOP_SDC) \
	flow/vpu_top/setup.tcl flow/vpu_top/floorplan.tcl flow/vpu_top/pdn.tcl \
	flow/vpu_top/clock.tcl flow/vpu_top/eco.tcl flow/vpu_top/post_tapcell.tcl \
	flow/vpu_top/port_buffers.tcl flow/vpu_top/clock_gates.tcl flow/vpu_top/trunk_room.tcl \
	flow/vpu_top/trunk_lift.tcl flow/scripts/lift_guides.py flow/vpu_top/pre_final.tcl \
	flow/common/footprint.tcl flow/common/post_floorplan.tcl flow/common/post_global_place.tcl \
	flow/common/pre_stage.tcl flow/common/pre_cts.tcl flow/common/post_cts.tcl \
	flow/scripts/scan_replace.tcl flow/scripts/scan_stitch.tcl \
	build/rules/rules.tcl build/rules/make_tracks.tcl \
	build/rules/vpu_top.fastroute.tcl build/rules/vpu_top.setrc.tcl \
	$(LANE_VIEW_FILES)

top-inputs: $(RULES) lane-abstract $(TOP_SDC)
	@$(SYNC) $(BUILD)/vpu_top/inputs $(TOP_FILES)

top-synth: top-inputs
	$(call orfs,vpu_top) synth

top-place: top-inputs
	$(call orfs,vpu_top) place

# counts, timing and pictures for the run records
REPORT_SOURCE ?= 3_place

lane-report top-report: %-report:
	$(call orfs,vpu_$*) VPU_REPORT_SOURCE=$(REPORT_SOURCE) \
	  RUN_LOG_NAME_STEM=report_$(REPORT_SOURCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl run

lane-picture: lane-place
	flow/common/picture.sh $(BUILD)/vpu_lane vpu_lane doc/figures/vpu_lane_placed.png

top-picture: top-place
	flow/common/picture.sh $(BUILD)/vpu_top vpu_top doc/figures/vpu_top_placed.png

# routed pictures from each level's final GDS, the top's after the hold
# round of its ECO stage
TOP_PICTURE_VARIANT ?= $(TOP_STAGE)
PICTURES ?= doc/figures

.PHONY: routed-pictures
routed-pictures:
	flow/common/picture.sh $(LANE_HOME) vpu_lane $(PICTURES)/vpu_lane_routed.png 6_final base
	flow/common/picture.sh $(TOP_HOME) vpu_top $(PICTURES)/vpu_top_routed.png 6_final $(TOP_PICTURE_VARIANT)

# flow gate on the placed lane
GATE_DB ?= $(LANE_RESULTS)/3_place.odb
GATE_SDC ?= $(CURDIR)/flow/sdc/vpu_lane.func.sdc
GATE_LOG ?= gate

ci-gate:
	$(call orfs,vpu_lane) VPU_GATE_DB=$(abspath $(GATE_DB)) VPU_GATE_SDC=$(abspath $(GATE_SDC)) \
	  RUN_LOG_NAME_STEM=$(GATE_LOG) RUN_SCRIPT=$(CURDIR)/flow/common/gate.tcl run

# sign-off runs
# Exit 0 also covers a verdict that --only or --early leaves partial, so the
# last line is read as well.
CI_SIGNOFF := build/signoff
CI_BENCH := lock,design,bench
CI_TOP_RESULTS := $(BUILD)/vpu_top/results/asap7/vpu_top/base

signoff_step = @mkdir -p $(CI_SIGNOFF); \
	signoff run $(1) -j $(NUM_CORES) > $(CI_SIGNOFF)/$(2).log 2>&1; \
	status=$$?; \
	cat $(CI_SIGNOFF)/$(2).log; \
	[ $$status -eq 0 ] && tail -n 1 $(CI_SIGNOFF)/$(2).log | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'

ci-top-bench:
	$(call signoff_step,signoff/vpu_top.toml --only $(CI_BENCH) --out $(CI_SIGNOFF)/ci_top_bench,ci_top_bench)

# the top's bench at the other lane counts
.PHONY: ci-top-bench-lanes
ci-top-bench-lanes:
	scripts/bench_lanes.sh 6 7

ci-lane-bench:
	$(call signoff_step,signoff/vpu_lane.toml --only $(CI_BENCH) --out $(CI_SIGNOFF)/ci_lane_bench,ci_lane_bench)

ci-top-coverage:
	$(call signoff_step,signoff/vpu_top.toml --only coverage --out $(CI_SIGNOFF)/ci_top_coverage,ci_top_coverage)

ci-lane-coverage:
	$(call signoff_step,signoff/vpu_lane.toml --only coverage --out $(CI_SIGNOFF)/ci_lane_coverage,ci_lane_coverage)

ci-top-mutants:
	$(call signoff_step,signoff/vpu_top.toml --only mutants --out $(CI_SIGNOFF)/ci_top_mutants,ci_top_mutants)

ci-lane-early:
	$(call signoff_step,signoff/vpu_lane.toml --early $(LANE_RESULTS)/3_place.odb,ci_lane_early)

ci-top-early:
	$(call signoff_step,signoff/vpu_top.toml -D top_home=build/vpu_top -D lane_timed=build/vpu_lane/views --early $(CI_TOP_RESULTS)/1_2_yosys.v,ci_top_early)

# placed lane
ci-lane-place: lane-place

ci-floorplan:
	scripts/check_floorplan.sh vpu_lane

ci-rules:
	flow/scripts/rules_report.sh --placed --level vpu_lane $(LANE_RESULTS)/3_place.odb

ci-top-synth: top-synth

# the lane through placement, with its constraints held to the limits
ci-flow: ci-lane-place
	@$(MAKE) --no-print-directory ci-gate ci-floorplan ci-rules ci-lane-early

# fail-once tests of the project's own checks
CI_TESTS := $(sort $(notdir $(wildcard tests/cases/*)))

ci-test-%:
	tests/cases/$*/run.sh

# Every step runs in its own make, so the first failure ends the list and the
# summary still prints.
CI_STEPS := ci-top-bench ci-top-bench-lanes ci-lane-bench ci-top-coverage ci-lane-coverage \
	ci-top-mutants ci-lane-place ci-gate ci-floorplan ci-rules \
	ci-lane-early ci-top-synth ci-top-early \
	$(addprefix ci-test-,$(CI_TESTS))

ci:
	@passed=0; \
	failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	    echo "ci: $$step passed in $$(($$(date +%s) - start)) s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed in $$(($$(date +%s) - start)) s"; \
	    break; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# every result from the committed files
# Runs repeat exactly only at a fixed thread count, so the routed levels are
# always built on 8, and the second repair's rounds on their own 12.
RESULT_CORES := 8
CHECKS := build/checks

.PHONY: results checks

results:
	$(MAKE) --no-print-directory lane-gds NUM_CORES=$(RESULT_CORES)
	$(MAKE) --no-print-directory lane-route-views
	$(MAKE) --no-print-directory top-final NUM_CORES=$(RESULT_CORES)
	$(MAKE) --no-print-directory top-post-route
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory top-eco-hold
	$(MAKE) --no-print-directory views

# the project's own checks on the routed levels; each runs, and any failure
# fails the target
LANE_FINAL = $(LANE_ROUTE_RESULTS)/6_final
TOP_STAGE ?= eco_hold
TOP_FINAL = $(TOP_HOME)/results/asap7/vpu_top/$(TOP_STAGE)/6_final
OWN_CHECKS := rules_lane rules_top flat_lane flat_top vt_lane vt_top scan_lane scan_top xcheck read_schedule clk_slew
# the lane views that the top's slew at the lane clk pins is read with
CHECK_LANE_VIEWS ?= $(LANE_TIMED_VIEWS)

check_rules_lane = flow/scripts/rules_report.sh --level vpu_lane $(LANE_FINAL).odb
check_rules_top = flow/scripts/rules_report.sh --level vpu_top --lane $(LANE_FINAL).odb $(TOP_FINAL).odb
check_flat_lane = scripts/flat_timing.sh vpu_lane --out $(CHECKS)/flat_lane
check_flat_top = scripts/flat_timing.sh vpu_top --top-netlist $(TOP_FINAL).v --top-spef $(TOP_FINAL).spef --out $(CHECKS)/flat_top
check_vt_lane = scripts/vt_share.sh vpu_lane $(LANE_FINAL).odb
check_vt_top = scripts/vt_share.sh vpu_top $(TOP_FINAL).odb
check_scan_lane = scripts/scan_shift.sh vpu_lane $(LANE_FINAL).v
check_scan_top = scripts/scan_shift.sh vpu_top $(TOP_FINAL).v $(LANE_FINAL).v
check_xcheck = scripts/xcheck.sh
check_read_schedule = scripts/read_schedule.sh
check_clk_slew = scripts/clk_slew.sh --netlist $(TOP_FINAL).v --spef $(TOP_FINAL).spef --lane-views $(CHECK_LANE_VIEWS) \
	--out $(CHECKS)/clk_slew

# own_checks: runs every check of OWN_CHECKS, logs each into CHECKS and adds
# the name of each that fails to the shell variable failed
own_checks = mkdir -p $(CHECKS); \
	$(foreach check,$(OWN_CHECKS),echo "checks: $(check)"; \
	  if $(check_$(check)) > $(CHECKS)/$(check).log 2>&1; then \
	    echo "checks: $(check) PASS: $$(tail -n 1 $(CHECKS)/$(check).log)"; \
	  else \
	    echo "checks: $(check) FAIL: $$(tail -n 1 $(CHECKS)/$(check).log)"; failed="$$failed $(check)"; \
	  fi;)

checks:
	@failed=""; \
	$(own_checks) \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# the design's sign-off: every result is built first (make results, where
# a stage whose inputs have not changed is not run again), then the full
# sign-off runs of both levels, the lane first, since the top reads its
# run, then every own check; each runs, and any failure fails the target
SIGNOFF_LEVELS := vpu_lane vpu_top

signoff: results
	@failed=""; \
	$(foreach level,$(SIGNOFF_LEVELS),echo "signoff: signoff run signoff/$(level).toml -j $(RESULT_CORES)"; \
	  signoff run signoff/$(level).toml -j $(RESULT_CORES) || failed="$$failed $(level)";) \
	$(own_checks) \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: SIGNOFF PASS at every level and every own check passed"

# lane through the tree, routing and GDS
# From the tree on, every stage loads the WC and BC libraries, so that hold
# is repaired at the fast corner too.
LANE_HOME ?= $(BUILD)/vpu_lane_route
WORK_HOME ?= $(LANE_HOME)
LANE_CORNERS_FLOW := WC BC

lane_route_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/vpu_lane/config.mk \
	WORK_HOME=$(abspath $(WORK_HOME)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	MAKE_TRACKS=$(abspath $(WORK_HOME))/inputs/make_tracks.tcl \
	CORNERS='$(LANE_CORNERS_FLOW)' \
	WC_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	BC_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

.PHONY: lane-route-inputs lane-route lane-final lane-gds lane-route-views

lane-route-inputs: $(RULES)
	@$(SYNC) $(abspath $(WORK_HOME))/inputs $(LANE_FILES)

lane-route: lane-route-inputs
	$(lane_route_orfs) route

lane-final: lane-route-inputs
	$(lane_route_orfs) finish

lane-gds: lane-route-inputs
	$(lane_route_orfs) gds

# the lane's timed views for the top, one session for each corner
# They are written from the routed lane with its clock propagated, so that
# each arc counts the lane's own tree, and with the slew that the top's
# tree gives the lane's clk (flow/vpu_lane/clk_slew.tcl), so that the tree
# is timed from the edge it gets. The budget was taken once from a routed
# top and never from the top being built, so that the views do not loop
# through the top.
LANE_ROUTE_RESULTS := $(LANE_HOME)/results/asap7/vpu_lane/base
LANE_TIMED_VIEWS := $(LANE_HOME)/views_timed
LANE_TIMED_VIEW_FILES := $(LANE_TIMED_VIEWS)/vpu_lane.lef $(LANE_TIMED_VIEWS)/vpu_lane.gds \
	$(foreach corner,$(LANE_CORNERS),$(LANE_TIMED_VIEWS)/vpu_lane_$(corner).lib)

lane-route-views: $(LANE_TIMED_VIEW_FILES)

lane_view_session = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/vpu_lane/config.mk WORK_HOME=$(abspath $(LANE_HOME)) \
	NUM_CORES=$(NUM_CORES) VPU_VIEW_SOURCE=6_final RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl

$(LANE_TIMED_VIEW_FILES) &: $(LANE_ROUTE_RESULTS)/6_final.odb $(LANE_ROUTE_RESULTS)/6_final.spef \
		$(LANE_ROUTE_RESULTS)/6_final.gds flow/common/abstract.tcl flow/sdc/vpu_lane.model.sdc \
		flow/sdc/vpu_lane.func.sdc flow/vpu_lane/clk_slew.tcl
	@mkdir -p $(LANE_TIMED_VIEWS)
	cp $(LANE_ROUTE_RESULTS)/6_final.gds $(LANE_TIMED_VIEWS)/vpu_lane.gds
	for corner in $(LANE_CORNERS); do \
	  $(lane_view_session) CORNER=$$corner VPU_VIEWS=$(abspath $(LANE_TIMED_VIEWS)) \
	    VPU_SDC=$(CURDIR)/flow/sdc/vpu_lane.model.sdc RUN_LOG_NAME_STEM=abstract_timed_$$corner run || exit 1; \
	done

# top through the tree, routing and GDS, on the lane's timed views
TOP_HOME ?= $(BUILD)/vpu_top_route
TOP_ROUTE_FILES := $(filter-out $(LANE_VIEW_FILES),$(TOP_FILES)) $(LANE_TIMED_VIEW_FILES)

top_route_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/vpu_top/config.mk \
	WORK_HOME=$(abspath $(TOP_HOME)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	MAKE_TRACKS=$(abspath $(TOP_HOME))/inputs/make_tracks.tcl \
	CORNERS='$(LANE_CORNERS_FLOW)' \
	WC_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(VPU_INPUTS)/vpu_lane_WC.lib' \
	BC_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(VPU_INPUTS)/vpu_lane_BC.lib' \
	TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(VPU_INPUTS)/vpu_lane_TC.lib'

.PHONY: top-route-inputs top-route-place top-cts top-grt top-route top-final

top-route-inputs: $(RULES) $(LANE_TIMED_VIEW_FILES) $(TOP_SDC)
	@$(SYNC) $(abspath $(TOP_HOME))/inputs $(TOP_ROUTE_FILES)

top-route-place: top-route-inputs
	$(top_route_orfs) place

top-cts top-grt top-route: top-%: top-route-inputs
	$(top_route_orfs) $*

top-final: top-route-inputs
	$(top_route_orfs) finish

# post-route repair of the top
# Rounds of two sessions, each from the result of the round before:
# flow/vpu_top/post_route.tcl times and repairs the block at WC and BC
# together, and flow/vpu_top/post_route_bc.tcl times and repairs hold into
# cfg_clk at BC alone and routes the block again if either changed it. The
# rounds end when one finds the block met or POST_ROUTE_ROUNDS have
# repaired and routed it (one more round then only times the last route);
# then the final report, the GDS and the timing at each corner and mode.
# It runs at a thread count of its own, since the route repeats exactly
# only at a fixed count.
POST_ROUTE_ROUNDS := 3
POST_ROUTE_CORES := 12
TOP_BASE = $(TOP_HOME)/results/asap7/vpu_top/base
TOP_POST = $(TOP_HOME)/results/asap7/vpu_top/post_route
TOP_POST_REPORTS = $(TOP_HOME)/reports/asap7/vpu_top/post_route
TOP_INPUTS = $(abspath $(TOP_HOME))/inputs
TOP_CORNERS := WC TC BC
top_post_orfs = $(top_route_orfs) FLOW_VARIANT=post_route NUM_CORES=$(POST_ROUTE_CORES)

content_stamp = flow/common/content_stamp.sh
$(TOP_HOME)/stamps/post_route.stamp: FORCE
	@$(content_stamp) $@ flow/vpu_top/post_route.tcl flow/vpu_top/post_route_bc.tcl flow/common/corner_report.tcl flow/scripts/marker_classes.tcl \
	  flow/vpu_top/trunk_room.tcl flow/vpu_top/trunk_lift.tcl flow/scripts/lift_guides.py

.PHONY: top-post-route
top-post-route: $(TOP_POST)/6_final.gds

$(TOP_POST)/6_final.gds: $(TOP_BASE)/6_final.odb $(TOP_HOME)/stamps/post_route.stamp \
		$(addprefix $(TOP_INPUTS)/,vpu_top.flow.sdc setup.tcl vpu_lane_WC.lib vpu_lane_BC.lib vpu_lane_TC.lib)
	@mkdir -p $(TOP_POST)
	rm -f $(TOP_POST)/6_4_post_*
	cp $(TOP_BASE)/6_final.odb $(TOP_POST)/6_4_post_0.odb
	round=1; \
	while [ $$round -le $$(($(POST_ROUTE_ROUNDS) + 1)) ]; do \
	  last=$$([ $$round -gt $(POST_ROUTE_ROUNDS) ] && echo 1 || echo 0); \
	  $(top_post_orfs) CORNERS='$(LANE_CORNERS_FLOW)' VPU_POST_ROUND=$$round VPU_POST_IN=6_4_post_$$((round - 1)) \
	    VPU_POST_LAST=$$last VPU_POST_OUT=6_4_post_$$round RUN_LOG_NAME_STEM=6_4_post_$$round \
	    RUN_SCRIPT=$(CURDIR)/flow/vpu_top/post_route.tcl run || exit 1; \
	  $(top_post_orfs) CORNERS=BC VPU_POST_ROUND=$$round VPU_POST_IN=6_4_post_$$((round - 1)) \
	    VPU_POST_LAST=$$last VPU_POST_OUT=6_4_post_$$round RUN_LOG_NAME_STEM=6_4_post_$${round}_bc \
	    RUN_SCRIPT=$(CURDIR)/flow/vpu_top/post_route_bc.tcl run || exit 1; \
	  status=$$(cat $(TOP_POST)/6_4_post_$$round.status) || exit 1; \
	  echo "post-route round $$round: $$status"; \
	  case "$$status" in \
	    met*|unchanged*|missed*) break ;; \
	  esac; \
	  round=$$((round + 1)); \
	done; \
	last=$$(ls $(TOP_POST)/6_4_post_*.status | sort -V | tail -n 1); \
	case "$$(cat $$last)" in \
	  met*) ;; \
	  *) echo "post-route: $$(basename $$last .status) is not met after $(POST_ROUTE_ROUNDS) rounds, see its log" ;; \
	esac; \
	cp $(TOP_POST)/$$(basename $$last .status).odb $(TOP_POST)/6_1_fill.odb
	last=$$(ls $(TOP_POST)/6_4_post_*.status | sort -V | tail -n 1); \
	  MARKER_DB=$(TOP_POST)/6_1_fill.odb MARKER_REPORT=$(TOP_POST_REPORTS)/$$(basename $$last .status)_check.rpt \
	  openroad -no_splash -exit flow/scripts/marker_classes.tcl > $(TOP_POST)/6_4_post_markers.txt 2>&1 || \
	  { cat $(TOP_POST)/6_4_post_markers.txt; exit 1; }
	grep '^marker_classes:' $(TOP_POST)/6_4_post_markers.txt
	cp $(TOP_BASE)/6_final.sdc $(TOP_POST)/6_1_fill.sdc
	cp $(TOP_BASE)/6_final.sdc $(TOP_POST)/6_final.sdc
	$(top_post_orfs) do-6_report
	$(top_post_orfs) do-gds
	for corner in $(TOP_CORNERS); do for mode in func shift; do \
	  $(top_post_orfs) CORNERS=$$corner VPU_MODE=$$mode VPU_SDC_DIR=$(CURDIR)/flow/sdc \
	    RUN_LOG_NAME_STEM=6_corner_$${corner}_$$mode RUN_SCRIPT=$(CURDIR)/flow/common/corner_report.tcl run || exit 1; \
	done; done

# ECO stage of the top
# flow/vpu_top/post_eco.tcl mends, on the post-route stage's routed
# database, what its last round leaves: register clock pins over
# VPU_ECO_CLOCK_SLEW at TC (the clock slew limit of 60 ps less a margin
# for the routed leaf against its estimate), trunk wire below M6, and slew
# and capacitance at VPU_ECO_SLEW_MARGIN per cent, with hold repaired where
# its moves leave a miss. Only the nets on the cells that it edits are
# routed again. With VPU_ECO_ROUTE = held, every other net is held as
# fixed shapes (flow/scripts/held_def.py hold), the listed nets are routed
# among them (flow/vpu_top/eco_route.tcl), their wires are spliced into
# the edit's DEF (held_def.py splice); with VPU_ECO_REROUTE = 1 the whole
# block is then routed again within the gcells and layers of that wiring
# (held_def.py guides, flow/vpu_top/eco_reroute.tcl), so that the router
# weighs every rule between the routed nets and the held ones; and
# flow/vpu_top/eco_apply.tcl builds the stage's database from the result.
# With VPU_ECO_ROUTE = incremental, post_eco.tcl routes the listed nets in the same session with the global router's
# incremental mode and the detailed router, which on the first build of
# this stage stopped on pins without access points (DRT-1231) twice in its
# third iteration. Then the record of the nets whose wires changed
# (flow/vpu_top/eco_kept.tcl), the final report, the GDS and the timing at
# each corner and mode, as after the post-route stage. It runs at the
# post-route stage's thread count.
VPU_ECO_CLOCK_SLEW := 50
VPU_ECO_SLEW_MARGIN := 10
VPU_ECO_ROUTE := held
VPU_ECO_REROUTE := 1
TOP_ECO_VARIANT ?= eco
TOP_ECO = $(TOP_HOME)/results/asap7/vpu_top/$(TOP_ECO_VARIANT)
TOP_ECO_REPORTS = $(TOP_HOME)/reports/asap7/vpu_top/$(TOP_ECO_VARIANT)
top_eco_orfs = $(top_route_orfs) FLOW_VARIANT=$(TOP_ECO_VARIANT) NUM_CORES=$(POST_ROUTE_CORES) \
	VPU_ECO_CLOCK_SLEW=$(VPU_ECO_CLOCK_SLEW) VPU_ECO_SLEW_MARGIN=$(VPU_ECO_SLEW_MARGIN) VPU_ECO_ROUTE=$(VPU_ECO_ROUTE) \
	VPU_ECO_REROUTE=$(VPU_ECO_REROUTE)
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)
held_def = $(PYTHON) flow/scripts/held_def.py

# the stamp follows the scripts and the settings
$(TOP_HOME)/stamps/eco.stamp: FORCE
	@mkdir -p $(@D)
	@echo "VPU_ECO_CLOCK_SLEW=$(VPU_ECO_CLOCK_SLEW) VPU_ECO_SLEW_MARGIN=$(VPU_ECO_SLEW_MARGIN) VPU_ECO_ROUTE=$(VPU_ECO_ROUTE) VPU_ECO_REROUTE=$(VPU_ECO_REROUTE)" > $@.settings
	@$(content_stamp) $@ $@.settings flow/vpu_top/post_eco.tcl flow/vpu_top/eco_route.tcl flow/vpu_top/eco_reroute.tcl \
	  flow/vpu_top/eco_apply.tcl \
	  flow/scripts/held_def.py flow/common/corner_report.tcl flow/scripts/marker_classes.tcl \
	  flow/vpu_top/trunk_room.tcl flow/vpu_top/trunk_lift.tcl flow/scripts/lift_guides.py

.PHONY: top-eco
top-eco: $(TOP_ECO)/6_final.gds

$(TOP_ECO)/6_final.gds: $(TOP_POST)/6_final.gds $(TOP_HOME)/stamps/eco.stamp \
		$(addprefix $(TOP_INPUTS)/,vpu_top.flow.sdc setup.tcl vpu_lane_WC.lib vpu_lane_BC.lib vpu_lane_TC.lib)
	@mkdir -p $(TOP_ECO)
	rm -f $(TOP_ECO)/6_5_eco_* $(TOP_ECO)/6_1_fill.odb
	cp $(TOP_POST)/6_1_fill.odb $(TOP_ECO)/6_5_eco_in.odb
	cp $(TOP_POST)/6_final.spef $(TOP_ECO)/6_5_eco_in.spef
	$(top_eco_orfs) CORNERS='WC BC TC' RUN_LOG_NAME_STEM=6_5_eco RUN_SCRIPT=$(CURDIR)/flow/vpu_top/post_eco.tcl run
	if [ "$(VPU_ECO_ROUTE)" = held ]; then \
	  $(held_def) hold $(foreach lef,$(ECO_LEFS),--lef $(lef)) $(TOP_ECO)/6_5_eco_edit.def $(TOP_ECO)/6_5_eco_nets.txt \
	    $(TOP_ECO)/6_5_eco_cells.txt $(TOP_ECO)/6_5_eco_held.def $(TOP_ECO)/6_5_eco_route.txt && \
	  $(top_eco_orfs) RUN_LOG_NAME_STEM=6_5_eco_route RUN_SCRIPT=$(CURDIR)/flow/vpu_top/eco_route.tcl run && \
	  $(held_def) splice $(TOP_ECO)/6_5_eco_edit.def $(TOP_ECO)/6_5_eco_routed.def $(TOP_ECO)/6_5_eco_route.txt \
	    $(TOP_ECO)/6_5_eco_spliced.def && \
	  if [ "$(VPU_ECO_REROUTE)" = 1 ]; then \
	    $(held_def) guides $(foreach lef,$(ECO_LEFS),--lef $(lef)) $(TOP_ECO)/6_5_eco_spliced.def \
	      $(TOP_ECO)/6_5_eco_unrouted.def $(TOP_ECO)/6_5_eco_guides.txt && \
	    $(top_eco_orfs) RUN_LOG_NAME_STEM=6_5_eco_reroute RUN_SCRIPT=$(CURDIR)/flow/vpu_top/eco_reroute.tcl run || exit 1; \
	  fi && \
	  $(top_eco_orfs) RUN_LOG_NAME_STEM=6_5_eco_apply RUN_SCRIPT=$(CURDIR)/flow/vpu_top/eco_apply.tcl run; \
	fi
	$(call top_eco_finish,$(TOP_ECO),$(TOP_ECO_REPORTS),$(top_eco_orfs),$(TOP_POST))

# top_eco_finish RESULTS REPORTS ORFS INPUT: the end of an ECO round, once
# its filled database is written: the router's markers by class, the
# record of the nets whose wires changed, the input's SDC, the final
# report, the GDS and the timing at each corner and mode
define top_eco_finish
	test -f $(1)/6_1_fill.odb
	MARKER_DB=$(1)/6_1_fill.odb MARKER_REPORT=$(2)/6_5_eco_check.rpt \
	  openroad -no_splash -exit flow/scripts/marker_classes.tcl > $(1)/6_5_eco_markers.txt 2>&1 || \
	  { cat $(1)/6_5_eco_markers.txt; exit 1; }
	grep '^marker_classes:' $(1)/6_5_eco_markers.txt
	$(3) RUN_LOG_NAME_STEM=6_5_eco_kept RUN_SCRIPT=$(CURDIR)/flow/vpu_top/eco_kept.tcl run > /dev/null
	head -n 1 $(1)/6_5_eco_kept.txt
	cp $(4)/6_final.sdc $(1)/6_1_fill.sdc
	cp $(4)/6_final.sdc $(1)/6_final.sdc
	$(3) do-6_report
	$(3) do-gds
	for corner in $(TOP_CORNERS); do for mode in func shift; do \
	  $(3) CORNERS=$$corner VPU_MODE=$$mode VPU_SDC_DIR=$(CURDIR)/flow/sdc \
	    RUN_LOG_NAME_STEM=6_corner_$${corner}_$$mode RUN_SCRIPT=$(CURDIR)/flow/common/corner_report.tcl run || exit 1; \
	done; done
endef

# hold round of the ECO stage
# flow/vpu_top/eco_hold.tcl repairs hold at WC and BC to
# VPU_ECO_HOLD_MARGIN on the ECO stage's result, and the nets on the new
# cells are routed among every other net's wires held fixed, with no route
# of the whole block after it (that route moved the worst hold at BC by
# 8 ps on the ECO stage's first build). The router's markers then show
# whether the held route kept every rule against the held wires.
VPU_ECO_HOLD_MARGIN := 15
TOP_ECO_HOLD = $(TOP_HOME)/results/asap7/vpu_top/eco_hold
TOP_ECO_HOLD_REPORTS = $(TOP_HOME)/reports/asap7/vpu_top/eco_hold
top_eco_hold_orfs = $(top_route_orfs) FLOW_VARIANT=eco_hold NUM_CORES=$(POST_ROUTE_CORES) \
	VPU_ECO_HOLD_MARGIN=$(VPU_ECO_HOLD_MARGIN) VPU_ECO_REROUTE=0

$(TOP_HOME)/stamps/eco_hold.stamp: FORCE
	@mkdir -p $(@D)
	@echo "VPU_ECO_HOLD_MARGIN=$(VPU_ECO_HOLD_MARGIN)" > $@.settings
	@$(content_stamp) $@ $@.settings flow/vpu_top/eco_hold.tcl flow/vpu_top/eco_route.tcl flow/vpu_top/eco_apply.tcl \
	  flow/scripts/held_def.py flow/common/corner_report.tcl flow/scripts/marker_classes.tcl \
	  flow/vpu_top/trunk_lift.tcl flow/scripts/lift_guides.py

.PHONY: top-eco-hold
top-eco-hold: $(TOP_ECO_HOLD)/6_final.gds

$(TOP_ECO_HOLD)/6_final.gds: $(TOP_ECO)/6_final.gds $(TOP_HOME)/stamps/eco_hold.stamp
	@mkdir -p $(TOP_ECO_HOLD)
	rm -f $(TOP_ECO_HOLD)/6_5_eco_* $(TOP_ECO_HOLD)/6_1_fill.odb
	cp $(TOP_ECO)/6_1_fill.odb $(TOP_ECO_HOLD)/6_5_eco_in.odb
	cp $(TOP_ECO)/6_final.spef $(TOP_ECO_HOLD)/6_5_eco_in.spef
	$(top_eco_hold_orfs) RUN_LOG_NAME_STEM=6_5_eco RUN_SCRIPT=$(CURDIR)/flow/vpu_top/eco_hold.tcl run
	$(held_def) hold $(foreach lef,$(ECO_LEFS),--lef $(lef)) $(TOP_ECO_HOLD)/6_5_eco_edit.def $(TOP_ECO_HOLD)/6_5_eco_nets.txt \
	  $(TOP_ECO_HOLD)/6_5_eco_cells.txt $(TOP_ECO_HOLD)/6_5_eco_held.def $(TOP_ECO_HOLD)/6_5_eco_route.txt
	$(top_eco_hold_orfs) RUN_LOG_NAME_STEM=6_5_eco_route RUN_SCRIPT=$(CURDIR)/flow/vpu_top/eco_route.tcl run
	$(held_def) splice $(TOP_ECO_HOLD)/6_5_eco_edit.def $(TOP_ECO_HOLD)/6_5_eco_routed.def $(TOP_ECO_HOLD)/6_5_eco_route.txt \
	  $(TOP_ECO_HOLD)/6_5_eco_spliced.def
	$(top_eco_hold_orfs) RUN_LOG_NAME_STEM=6_5_eco_apply RUN_SCRIPT=$(CURDIR)/flow/vpu_top/eco_apply.tcl run
	$(call top_eco_finish,$(TOP_ECO_HOLD),$(TOP_ECO_HOLD_REPORTS),$(top_eco_hold_orfs),$(TOP_ECO))

# views for chip integration, from each level's final database
# LANE_HOME and TOP_HOME may name read-only folders: the sessions log
# into build/views.
VIEWS := $(BUILD)/views

.PHONY: views views-lane views-top

views: views-lane views-top

views-lane: $(RULES)
	flow/common/views.sh vpu_lane $(LANE_HOME) $(VIEWS)/vpu_lane

views-top: $(RULES)
	LANE_FINAL_ODB=$(abspath $(LANE_HOME))/results/asap7/vpu_lane/base/6_final.odb VPU_TOP_STAGE=$(TOP_STAGE) \
	  LANE_TIMED_VIEWS=$(abspath $(LANE_TIMED_VIEWS)) \
	  flow/common/views.sh vpu_top $(TOP_HOME) $(VIEWS)/vpu_top
