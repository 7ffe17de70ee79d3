GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

SYNTH_DIR := build/synth
FLOW_WORK := $(CURDIR)/build/flow

# every tool that the make includes call
.PHONY: check-tools
check-tools:
	@for command in $(GATESYN) $(LAYPNR) poppy eqcheck; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

# synthesis
SYNTH_SOURCES ?= rtl/otx_pkg.sv $(filter-out rtl/otx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_KEPT ?= otx_lane otx_chain_stage
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/otx_top.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_SOURCES) tools/synth.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(NUM_CORES) $(GATESYN) --run-record $(SYNTH_DIR)/run.json \
	  tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) "$(SYNTH_KEPT)" $(SYNTH_SOURCES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true

# layout: the ORFS flow on the synthesized netlist, one stage a call, each stage's database kept;
# the ECO stage repairs by the router's own routed-timing repair (ECO_HOOK= leaves the flow's rounds)
ECO_HOOK ?= tools/routed_repair.tcl
ECO_SETUP_HOOK ?= tools/routed_setup_repair.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
  NUM_CORES=$(NUM_CORES) \
  $(if $(ECO_HOOK),OTX_ECO_HOOK=$(CURDIR)/$(ECO_HOOK)) \
  $(if $(ECO_SETUP_HOOK),OTX_ECO_SETUP_HOOK=$(CURDIR)/$(ECO_SETUP_HOOK))

FLOW_STAGES := yosys 1_synth \
  2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 3_place.sdc \
  4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 5_route.sdc 5_4_eco 5_5_eco_func 5_6_eco_upper_off 5_7_eco_hold \
  5_8_eco_hold_func 5_9_eco_hold_upper_off \
  6_1_fill 6_1_fill.sdc 6_final.sdc 6_report gds

# stages that run the project's own script in place of the stock one
FLOW_OWN_SCRIPTS := 4_1_cts:flow/cts.tcl 5_1_grt:flow/global_route.tcl 5_4_eco:flow/eco.tcl \
  5_5_eco_func:flow/eco_func.tcl 5_6_eco_upper_off:flow/eco_upper_off.tcl 5_7_eco_hold:flow/eco_hold.tcl \
  5_8_eco_hold_func:flow/eco_hold_func.tcl 5_9_eco_hold_upper_off:flow/eco_hold_upper_off.tcl

# make flow FROM=2_4_floorplan_pdn restarts from that stage
FROM ?= yosys
TO ?= 3_place.sdc
flow_steps = $(wordlist $(call stage_index,$(FROM)),$(call stage_index,$(TO)),$(FLOW_STAGES))
stage_index = $(firstword $(foreach n,$(shell seq $(words $(FLOW_STAGES))),$(if $(filter $(1),$(word $(n),$(FLOW_STAGES))),$(n))))
own_script = $(patsubst $(1):%,%,$(filter $(1):%,$(FLOW_OWN_SCRIPTS)))

.PHONY: flow flow-floorplan flow-place flow-route
flow: $(SYNTH_NETLIST)
	@test -n "$(flow_steps)" || (echo "unknown stage $(FROM) or $(TO)"; exit 1)
	@set -e; $(foreach step,$(flow_steps),\
	  $(if $(call own_script,$(step)),\
	    echo "== $(step): $(call own_script,$(step))"; \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(call own_script,$(step)) RUN_LOG_NAME_STEM=$(step) > /dev/null;,\
	    echo "== $(step)"; $(ORFS) do-$(step);))

# the whole layout reruns only when the content of its inputs changes, not their dates:
# the synthesized netlist, the flow's scripts and constraints, the stage list, the
# router's version and the thread count (results repeat exactly at a fixed count)
FLOW_KEY_FILE := $(FLOW_WORK)/inputs.sha256
FLOW_KEY_INPUTS = $(SYNTH_NETLIST) $(sort $(wildcard flow/* constraints/*.sdc))

.PHONY: flow-key flow-to-gds
flow-key:
	@( sha256sum $(FLOW_KEY_INPUTS) | sed 's|  $(CURDIR)/|  |'; \
	  echo "stages $(FLOW_STAGES)"; echo "own $(FLOW_OWN_SCRIPTS)"; echo "flow $(FLOW_HOME)"; \
	  echo "threads $(NUM_CORES)"; $(if $(ECO_HOOK),sha256sum $(ECO_HOOK);) $(if $(ECO_SETUP_HOOK),sha256sum $(ECO_SETUP_HOOK);) $(LAYPNR) -version 2>&1 | head -1 ) | sha256sum | cut -c1-64

flow-to-gds: $(SYNTH_NETLIST)
	@key=$$($(MAKE) --no-print-directory -s -f tools/otx.mk flow-key) && test -n "$$key"; \
	if [ -f $(FLOW_WORK)/results/asap7/otx_top/base/6_final.gds ] && \
	   [ "$$(cat $(FLOW_KEY_FILE) 2>/dev/null)" = "$$key" ]; then \
	  echo "layout up to date: its inputs' content is unchanged (key $$key)"; \
	else \
	  rm -f $(FLOW_KEY_FILE); \
	  $(MAKE) -f tools/otx.mk flow FROM=yosys TO=gds && echo $$key > $(FLOW_KEY_FILE); \
	fi

flow-floorplan: $(SYNTH_NETLIST)
	$(MAKE) -f tools/otx.mk flow FROM=$(FROM) TO=2_floorplan.sdc

flow-place:
	$(MAKE) -f tools/otx.mk flow FROM=3_1_place_gp_skip_io TO=3_place.sdc

flow-route:
	$(MAKE) -f tools/otx.mk flow FROM=4_1_cts TO=gds

# placed DEF and timing at both corners
.PHONY: flow-report
flow-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed \
	  OTX_REPORT_DIR=$(FLOW_WORK)/reports OTX_PLACED_DEF=$(FLOW_WORK)/otx_top.placed.def
	cat $(FLOW_WORK)/reports/placed_wns.rpt $(FLOW_WORK)/reports/placed_cells.rpt

# the project's own check of the placed design against the floorplan
.PHONY: check-floorplan check-floorplan-bad
check-floorplan:
	python3 scripts/check_floorplan.py $(FLOW_WORK)/otx_top.placed.def --config flow/config.mk

check-floorplan-bad:
	tests/cases/floorplan_bad/expect_fail.sh

# scan chains against the plan, on the routed layout: the clock tree stage orders them again
SCAN_REPORT := $(FLOW_WORK)/reports/asap7/otx_top/base/scan_chains.json

.PHONY: check-chains check-chains-bad
check-chains:
	python3 scripts/check_chains.py $(SCAN_REPORT) $(FLOW_WORK)/results/asap7/otx_top/base/6_final.def

check-chains-bad:
	tests/cases/chains_bad/expect_fail.sh

# picture of the placed design
.PHONY: flow-picture
flow-picture:
	OTX_DEF=$(FLOW_WORK)/otx_top.placed.def OTX_PICTURE=$(FLOW_WORK)/otx_top.placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui scripts/layout_picture.tcl > $(FLOW_WORK)/reports/picture.log 2>&1

# constraints and taps of the placed design at sign-off's rules
.PHONY: flow-early
flow-early:
	signoff run signoff/otx.toml --early $(FLOW_WORK)/otx_top.placed.def --out $(FLOW_WORK)/early

# the flow's own static drop on each supply, fed at the bump points
.PHONY: flow-ir flow-picture-final
# each supply's worst drop against the limit of 2.4% of 0.7 V
IR_STAGE ?= 6_final
IR_LIMIT_PCT ?= 2.4
flow-ir:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ir_drop.tcl RUN_LOG_NAME_STEM=ir_$(IR_STAGE) \
	  OTX_REPORT_DIR=$(FLOW_WORK)/reports OTX_IR_STAGE=$(IR_STAGE) > $(FLOW_WORK)/reports/ir_$(IR_STAGE).log 2>&1
	awk -v limit=$(IR_LIMIT_PCT) '/Percentage drop/ { n++; print; if ($$4 + 0 > limit) bad++ } \
	  END { if (n != 3) { print "ir: expected three supplies, found " n; exit 1 } exit bad > 0 }' \
	  $(FLOW_WORK)/reports/ir_$(IR_STAGE).log

# the bump feed points that sign-off reads are a committed copy of the grid step's output
.PHONY: check-sources check-sources-bad
SOURCES_FILE ?= signoff/power_sources.toml
check-sources:
	grep -v '^#' $(SOURCES_FILE) | cmp - $(FLOW_WORK)/results/asap7/otx_top/base/power_sources.toml \
	  || (echo "signoff/power_sources.toml differs from the grid step's feed points; copy them again"; exit 1)

# one feed point moved must fail the comparison
check-sources-bad:
	mkdir -p build/checks
	sed '0,/"M9", [0-9]/s/"M9", \([0-9]\)/"M9", 1\1/' signoff/power_sources.toml > build/checks/power_sources_bad.toml
	! $(MAKE) --no-print-directory -f tools/otx.mk check-sources SOURCES_FILE=build/checks/power_sources_bad.toml

# the routed design's own checks: constraints, macros, supplies, wiring, router violations, slack
FINAL_CHECKS := $(FLOW_WORK)/reports/final_checks.json
FINAL_LOG := $(FLOW_WORK)/reports/final_checks.log

.PHONY: flow-final check-final-bad
# timing in sign-off's modes one corner a session, and the view with scan_en free for hold
FINAL_TIMING_VIEWS := func:slow func:fast upper_off:slow upper_off:fast free:slow_fast

flow-final:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/final_checks.tcl RUN_LOG_NAME_STEM=final_checks \
	  OTX_REPORT_DIR=$(FLOW_WORK)/reports > $(FINAL_LOG) 2>&1 || (tail -20 $(FINAL_LOG); exit 1)
	@set -e; $(foreach item,$(FINAL_TIMING_VIEWS),\
	  view=$(word 1,$(subst :, ,$(item))); corners="$(subst _, ,$(word 2,$(subst :, ,$(item))))"; \
	  rm -f $(FLOW_WORK)/reports/final_timing_$(subst :,_,$(item)).json; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/final_timing.tcl RUN_LOG_NAME_STEM=final_timing_$(subst :,_,$(item)) \
	    OTX_REPORT_DIR=$(FLOW_WORK)/reports OTX_TIMING_VIEW=$$view CORNERS="$$corners" \
	    > $(FLOW_WORK)/reports/final_timing_$(subst :,_,$(item)).log 2>&1 || \
	    (tail -20 $(FLOW_WORK)/reports/final_timing_$(subst :,_,$(item)).log; exit 1);)
	python3 scripts/merge_final_timing.py $(FINAL_CHECKS) \
	  $(foreach item,$(FINAL_TIMING_VIEWS),$(FLOW_WORK)/reports/final_timing_$(subst :,_,$(item)).json)
	cat $(FINAL_CHECKS)

check-final-%:
	python3 scripts/check_final.py $* $(FINAL_CHECKS) --log $(FINAL_LOG)

check-final-bad:
	tests/cases/final_bad/expect_fail.sh

# picture of the routed design
flow-picture-final:
	OTX_DEF=$(FLOW_WORK)/results/asap7/otx_top/base/6_final.def OTX_PICTURE=$(FLOW_WORK)/otx_top.final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui scripts/layout_picture.tcl > $(FLOW_WORK)/reports/picture_final.log 2>&1

# hold-repair delay cells by class, and the clock trees, on one stage's database (4_1_cts, 5_1_grt,
# 5_route or 6_final) in the view with scan_en free; the session's log goes with its report
DELAY_STAGE ?= 6_final
DELAY_REPORTS := $(FLOW_WORK)/reports/delay_cells

.PHONY: delay-cells
delay-cells:
	mkdir -p $(DELAY_REPORTS)
	rm -f $(DELAY_REPORTS)/delay_cells_$(DELAY_STAGE).json $(DELAY_REPORTS)/delay_cells_$(DELAY_STAGE).rst
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/delay_cells.tcl RUN_LOG_NAME_STEM=delay_cells_$(DELAY_STAGE) \
	  LOG_DIR=$(DELAY_REPORTS) OTX_REPORT_DIR=$(DELAY_REPORTS) OTX_DELAY_STAGE=$(DELAY_STAGE) > /dev/null 2>&1 || \
	  (tail -20 $(DELAY_REPORTS)/delay_cells_$(DELAY_STAGE).log; exit 1)
	python3 scripts/delay_cells.py $(DELAY_REPORTS)/delay_cells_$(DELAY_STAGE).json > $(DELAY_REPORTS)/delay_cells_$(DELAY_STAGE).rst
	cat $(DELAY_REPORTS)/delay_cells_$(DELAY_STAGE).rst

# the clk tree by area of the die, where the launch and capture clocks of the worst hold paths
# part, and the clock gates, on one stage's database (4_1_cts, 5_1_grt, 5_route or 6_final)
CLOCK_STAGE ?= 6_final
CLOCK_REPORTS := $(FLOW_WORK)/reports/clock_tree

.PHONY: clock-tree
clock-tree:
	mkdir -p $(CLOCK_REPORTS)
	rm -f $(CLOCK_REPORTS)/clock_tree_$(CLOCK_STAGE).json $(CLOCK_REPORTS)/clock_tree_$(CLOCK_STAGE).rst
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$(CLOCK_STAGE) \
	  LOG_DIR=$(CLOCK_REPORTS) OTX_REPORT_DIR=$(CLOCK_REPORTS) OTX_CLOCK_STAGE=$(CLOCK_STAGE) > /dev/null 2>&1 || \
	  (tail -20 $(CLOCK_REPORTS)/clock_tree_$(CLOCK_STAGE).log; exit 1)
	python3 scripts/clock_tree.py $(CLOCK_REPORTS)/clock_tree_$(CLOCK_STAGE).json > $(CLOCK_REPORTS)/clock_tree_$(CLOCK_STAGE).rst
	cat $(CLOCK_REPORTS)/clock_tree_$(CLOCK_STAGE).rst
