include tools/otx.mk
-include tools/equiv.mk
-include tools/gate.mk

SIGNOFF_CONFIG = signoff/otx.toml
FLOW_PLACED_DEF = $(FLOW_WORK)/otx_top.placed.def

.PHONY: all cases model test-model bench mutants xcheck-reply-bad place route checks ci signoff
.PHONY: check-clock-supply check-clock-supply-bad signoff-resources

all: route

# reference model and generated cases
cases:
	python3 model/gen_cases.py

test-model:
	python3 -m pytest model -q

# protocol model, outside CI (needs rumur)
model:
	python3 -m pytest model -q
	bash model/murphi/run.sh

# testbench on the RTL through sign-off's own runner
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench -j 4

mutants:
	signoff run $(SIGNOFF_CONFIG) --only bench,mutants --out build/signoff/mutants

# the xcheck run on a control slave that takes read data outside the acknowledge must fail
xcheck-reply-bad:
	SIM_MAKE="$(MAKE) --no-print-directory" tests/cases/reply_bad/expect_fail.sh build/checks/xcheck_reply_bad

# synthesis, floorplan and placement, then the placed reports and picture
place: synth
	$(MAKE) -f tools/otx.mk flow FROM=yosys TO=3_place.sdc
	$(MAKE) -f tools/otx.mk flow-report
	$(MAKE) -f tools/otx.mk flow-picture

# the whole layout to GDS, its placed and routed reports, pictures and own checks' inputs
route: synth
	$(MAKE) -f tools/otx.mk flow-to-gds
	$(MAKE) -f tools/otx.mk flow-report
	$(MAKE) -f tools/otx.mk flow-final
	$(MAKE) -f tools/otx.mk flow-picture-final

# views of the routed block for the chip in build/handoff, and their checks; HANDOFF_FLOW=DIR takes
# the results folder of another layout
HANDOFF_MAKE = $(MAKE) --no-print-directory -f tools/otx.mk -f tools/handoff.mk

.PHONY: handoff handoff-check handoff-check-bad
handoff:
	$(HANDOFF_MAKE) handoff-views

handoff-check:
	$(HANDOFF_MAKE) handoff-checks

handoff-check-bad:
	$(HANDOFF_MAKE) handoff-checks-bad

# no always-on register clocked through a cell on VDD_SW, on the routed DEF
CLOCK_SUPPLY_DEF ?= $(FLOW_WORK)/results/asap7/otx_top/base/6_final.def

check-clock-supply:
	python3 scripts/check_clock_supply.py $(CLOCK_SUPPLY_DEF)

check-clock-supply-bad:
	tests/cases/clock_supply_bad/expect_fail.sh $(CHECKS_DIR)/clock_supply_bad

FINAL_ITEMS = unconstrained sdc macros supplies unrouted drc setup hold
GATE_INPUTS = GATE_DEF=$(FLOW_WORK)/results/asap7/otx_top/base/6_final.def

# the project's own checks of a routed layout
OWN_CHECKS = \
	  $(foreach item,$(FINAL_ITEMS),final_$(item) "$(MAKE) -f tools/otx.mk check-final-$(item)") \
	  final_bad "$(MAKE) -f tools/otx.mk check-final-bad" \
	  floorplan "$(MAKE) -f tools/otx.mk check-floorplan" \
	  floorplan_bad "$(MAKE) -f tools/otx.mk check-floorplan-bad" \
	  chains "$(MAKE) -f tools/otx.mk check-chains" \
	  chains_bad "$(MAKE) -f tools/otx.mk check-chains-bad" \
	  clamps "$(MAKE) check-clamps" \
	  clamps_bad "$(MAKE) check-clamps-bad" \
	  clock_supply "$(MAKE) check-clock-supply" \
	  clock_supply_bad "$(MAKE) check-clock-supply-bad" \
	  slvt "$(MAKE) check-slvt" \
	  slvt_bad "$(MAKE) check-slvt-bad" \
	  xcheck "$(MAKE) xcheck" \
	  xcheck_bad "$(MAKE) xcheck-bad" \
	  xcheck_reply_bad "$(MAKE) xcheck-reply-bad" \
	  gate_scan "$(MAKE) gate-scan $(GATE_INPUTS)" \
	  gate_scan_bad "$(MAKE) gate-scan-bad $(GATE_INPUTS)" \
	  gate_power "$(MAKE) gate-power $(GATE_INPUTS)" \
	  gate_power_bad "$(MAKE) gate-power-bad $(GATE_INPUTS)" \
	  gate_xcheck "$(MAKE) gate-xcheck $(GATE_INPUTS)" \
	  gate_bist "$(MAKE) gate-bist $(GATE_INPUTS)" \
	  gate_bist_bad "$(MAKE) gate-bist-bad $(GATE_INPUTS)" \
	  sources "$(MAKE) -f tools/otx.mk check-sources" \
	  sources_bad "$(MAKE) -f tools/otx.mk check-sources-bad" \
	  delay_cells "$(MAKE) -f tools/otx.mk delay-cells" \
	  delay_cells_bad "tests/cases/delay_cells_bad/expect_fail.sh" \
	  clock_tree "$(MAKE) -f tools/otx.mk clock-tree" \
	  clock_tree_bad "tests/cases/clock_tree_bad/expect_fail.sh" \
	  resources_bad "tests/cases/resources_bad/expect_fail.sh" \
	  lanes_6 "tb/run_lanes.sh 6 lane_rate latency_worst egress_gap drop_order" \
	  lanes_8 "tb/run_lanes.sh 8 lane_rate latency_worst egress_gap drop_order"

checks:
	scripts/run_steps.sh $(OWN_CHECKS)

# the project's CI: every step runs, and a failure fails unless tb/pending lists its key
ci:
	scripts/run_steps.sh \
	  model_tests "python3 -m pytest model -q" \
	  bench "$(MAKE) bench" \
	  route "$(MAKE) route" \
	  early "$(MAKE) -f tools/otx.mk flow-early" \
	  equiv "$(MAKE) equiv" \
	  $(OWN_CHECKS)

# jobs of the sign-off run, and the free disk under build and free memory with swap, in GiB, that a
# whole make signoff needs (runs/signoff-memory.rst): at two jobs the memory in use peaked at 37.9 GiB,
# so 44 leaves a sixth more; at four it peaked above 48 GB, so more than two jobs need 60. Release
# 1.2's whole run filled about 30 GB of build folder, run 023's at two jobs 11 GB.
SIGNOFF_JOBS ?= 2
SIGNOFF_DISK_GB ?= 40
SIGNOFF_MEMORY_GB ?= $(if $(filter 1 2,$(SIGNOFF_JOBS)),44,60)

signoff-resources:
	mkdir -p build
	python3 scripts/check_resources.py build --disk-gb $(SIGNOFF_DISK_GB) --memory-gb $(SIGNOFF_MEMORY_GB)

# the level from a clean checkout to GDS, every check of sign-off, then the project's own checks;
# sign-off, the longest step, comes right after the layout; RECORD=1 writes the run's main
# figures to runs/signoff.csv; RELEASE=1 runs sign-off with the release bars (nothing may be open), which
# sign-off refuses together with RECORD=1, so the release is a run of its own
signoff: signoff-resources
	scripts/run_steps.sh \
	  model_tests "python3 -m pytest model -q" \
	  route "$(MAKE) route" \
	  signoff "signoff run $(SIGNOFF_CONFIG) --out build/signoff/otx -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release)" \
	  equiv "$(MAKE) equiv" \
	  $(OWN_CHECKS)
