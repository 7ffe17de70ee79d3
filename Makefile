include tools/otx.mk
-include tools/equiv.mk

SIGNOFF_CONFIG = signoff/otx.toml
FLOW_PLACED_DEF = $(FLOW_WORK)/otx_top.placed.def

.PHONY: all cases model test-model bench mutants place checks ci signoff

all: place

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/bench -j 4

mutants:
	signoff run $(SIGNOFF_CONFIG) --only bench,mutants --out build/signoff/mutants

# synthesis, floorplan and placement, then the placed reports and picture
place: synth
	$(MAKE) -f tools/otx.mk flow FROM=yosys TO=3_place.sdc
	$(MAKE) -f tools/otx.mk flow-report
	$(MAKE) -f tools/otx.mk flow-picture

checks:
	scripts/run_steps.sh \
	  floorplan "$(MAKE) -f tools/otx.mk check-floorplan" \
	  floorplan_bad "$(MAKE) -f tools/otx.mk check-floorplan-bad" \
	  clamps "$(MAKE) check-clamps" \
	  clamps_bad "$(MAKE) check-clamps-bad" \
	  slvt "$(MAKE) check-slvt" \
	  slvt_bad "$(MAKE) check-slvt-bad" \
	  xcheck "$(MAKE) xcheck" \
	  xcheck_bad "$(MAKE) xcheck-bad"

# the project's CI: every step runs, and a failure fails unless signoff/pending lists its key
ci:
	scripts/run_steps.sh \
	  model_tests "python3 -m pytest model -q" \
	  bench "$(MAKE) bench" \
	  place "$(MAKE) place" \
	  early "$(MAKE) -f tools/otx.mk flow-early" \
	  equiv "$(MAKE) equiv" \
	  floorplan "$(MAKE) -f tools/otx.mk check-floorplan" \
	  floorplan_bad "$(MAKE) -f tools/otx.mk check-floorplan-bad" \
	  clamps "$(MAKE) check-clamps" \
	  clamps_bad "$(MAKE) check-clamps-bad" \
	  slvt "$(MAKE) check-slvt" \
	  slvt_bad "$(MAKE) check-slvt-bad" \
	  xcheck "$(MAKE) xcheck" \
	  xcheck_bad "$(MAKE) xcheck-bad"
