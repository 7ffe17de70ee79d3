EQCHECK ?= eqcheck
POPPY ?= poppy
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900

EQUIV_DIR := build/equiv
CHECKS_DIR := build/checks
EQUIV_MAKE = $(MAKE) --no-print-directory -f tools/otx.mk -f tools/equiv.mk

comma := ,
empty :=
space := $(empty) $(empty)

# the libraries that synth.tcl reads, in its order
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
  $(EQUIV_LIB_DIR)/fakeram7_64x256.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib

# references from the RTL, one with every port and one without the scan outputs
EQUIV_REF := $(EQUIV_DIR)/ref/otx_top.ref.v
EQUIV_REF_NOSCAN := $(EQUIV_DIR)/ref/otx_top.noscan.ref.v
EQUIV_SCAN_OUTPUTS = scan_out

$(EQUIV_REF): $(SYNTH_SOURCES) tools/equiv.mk
	mkdir -p $(@D)
	$(GATESYN) ref --top otx_top $(addprefix --lib ,$(EQUIV_LIBS)) -o $@ --findings $@.findings \
	  $(SYNTH_SOURCES) > $@.log 2>&1 || (cat $@.log; exit 1)

$(EQUIV_REF_NOSCAN): $(SYNTH_SOURCES) tools/equiv.mk
	mkdir -p $(@D)
	$(GATESYN) ref --top otx_top $(addprefix --lib ,$(EQUIV_LIBS)) -o $@ --findings $@.findings \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) $(SYNTH_SOURCES) > $@.log 2>&1 || (cat $@.log; exit 1)

# netlist of the flow's newest database, taps and fill left out
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/otx_top/base
FLOW_DBS = $(wildcard $(addprefix $(FLOW_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))
FLOW_LAST_DB = $(if $(FLOW_DBS),$(firstword $(shell ls -t $(FLOW_DBS))))
EQUIV_LAYOUT_NETLIST := $(EQUIV_DIR)/netlist/otx_top.layout.v

$(EQUIV_LAYOUT_NETLIST): $(FLOW_LAST_DB) scripts/write_layout_netlist.tcl
	@test -n "$(FLOW_LAST_DB)" || (echo "equiv: no layout database in $(FLOW_RESULTS)"; exit 1)
	mkdir -p $(@D)
	OTX_DB=$(FLOW_LAST_DB) OTX_NETLIST=$@ $(LAYPNR) -no_init -no_splash -exit -threads $(EQUIV_THREADS) \
	  scripts/write_layout_netlist.tcl > $(@D)/write.log 2>&1 || (tail -20 $(@D)/write.log; exit 1)
	tail -1 $(@D)/write.log

.PHONY: layout-netlist
layout-netlist: $(EQUIV_LAYOUT_NETLIST)

# one eqcheck run in build/equiv/$(1): reference $(2), a command $(3) that writes the netlist to the
# path after it, extra job lines $(4). eqcheck refuses a path through the build link and inputs in
# its own folder, so the run starts in the real folder with the inputs one level down.
# Where the reference holds an x (a read past the end of a store whose depth is no power of two),
# an x of the RTL may take any value; otherwise the netlist must match whatever the x holds.
define eqcheck_run
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	cp $(2) $(EQUIV_DIR)/$(1)/in/ref.v
	cp $(2).boxes $(EQUIV_DIR)/$(1)/in/ref.v.boxes
	$(3) $(EQUIV_DIR)/$(1)/in/net.v
	cp -al $$(readlink -f $(SYNTH_DIR)/hints) $(EQUIV_DIR)/$(1)/in/hints
	@golden_x=free; grep -q -E '^(x|undriven|full_case|parallel_case) ' $(2).findings && golden_x=dont_care; \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'otx_top'" \
	  "verilog_design2_top: 'otx_top'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQUIV_LIBS))))]" \
	  "mode: replace" \
	  "golden_x: $$golden_x" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'hclk']" \
	  "control_rule: off" \
	  "clock_gates: as_enables" \
	  $(4) \
	  "hints: ['in/hints']" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  > $(EQUIV_DIR)/$(1)/job.yaml
	sed -n 's/^# the job needs //p' $(EQUIV_DIR)/$(1)/in/hints/hints.lec | while read -r line; do \
	  grep -q -x -F "$$line" $(EQUIV_DIR)/$(1)/job.yaml || { echo "equiv: the hints ask for '$$line'"; exit 1; }; \
	done
	cd $$(readlink -f $(EQUIV_DIR)/$(1)) && start=$$(date +%s) && \
	  { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  grep "Verdict" run.log | tail -1; \
	  echo "equiv $(1): eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
endef

.PHONY: equiv equiv-synth equiv-layout
equiv: equiv-synth equiv-layout

# synthesized netlist against the RTL, every port compared
equiv-synth: $(SYNTH_NETLIST) $(EQUIV_REF)
	$(call eqcheck_run,rtl_synth,$(EQUIV_REF),cp $(SYNTH_NETLIST),)

# the layout's netlist, scan flops in, against the RTL. The stages of synthesis guide the search
# only if the layout was built from the same synthesized netlist, so an older layout fails here.
EQUIV_NOSCAN_COPY = python3 scripts/drop_ports.py $(EQUIV_LAYOUT_NETLIST) --top otx_top \
  $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS))

equiv-layout: $(SYNTH_NETLIST) $(EQUIV_REF_NOSCAN) $(EQUIV_LAYOUT_NETLIST)
	@cmp -s $(FLOW_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST) || \
	  (echo "equiv: the layout was built from another netlist than $(SYNTH_NETLIST); rerun the flow"; exit 1)
	$(call eqcheck_run,rtl_layout,$(EQUIV_REF_NOSCAN),$(EQUIV_NOSCAN_COPY),"constants: {scan_en: 0$(comma) scan_mode: 0}")

# clamp structure of both netlists. Cells that layout added carry no hierarchy in their names and
# are placed in the domain of their driver, so the placed netlist is checked with --follow-added.
UPF_FILE ?= flow/otx.upf

.PHONY: check-clamps check-clamps-synth check-clamps-placed check-clamps-bad
check-clamps: check-clamps-synth check-clamps-placed

check-clamps-synth: $(SYNTH_NETLIST)
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_clamps.py $(SYNTH_NETLIST) --upf $(UPF_FILE) > $(CHECKS_DIR)/clamps_synth.log; \
	  status=$$?; cat $(CHECKS_DIR)/clamps_synth.log; test $$status -eq 0

check-clamps-placed: $(EQUIV_LAYOUT_NETLIST)
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_clamps.py $(EQUIV_LAYOUT_NETLIST) --upf $(UPF_FILE) --follow-added \
	  > $(CHECKS_DIR)/clamps_placed.log; status=$$?; cat $(CHECKS_DIR)/clamps_placed.log; test $$status -eq 0

check-clamps-bad: $(SYNTH_NETLIST)
	mkdir -p $(CHECKS_DIR)
	tests/cases/clamps_bad/expect_fail.sh $(SYNTH_NETLIST) $(UPF_FILE) $(CHECKS_DIR)/clamp_removed.v

# SLVT share of the routed design, after the clock tree, the ECO stages and hold repair
SLVT_DEF ?= $(FLOW_WORK)/results/asap7/otx_top/base/6_final.def

.PHONY: check-slvt check-slvt-bad
check-slvt:
	python3 scripts/check_slvt.py $(SLVT_DEF)

check-slvt-bad:
	tests/cases/slvt_bad/expect_fail.sh

# the top-level testbench's xcheck run in the four-state simulator; the run passes only if its last
# line is BENCH PASS, because the bench reports a failure without a failing exit
XCHECK_TOP ?= otx_tb
XCHECK_NAME ?= xcheck
XCHECK_SEED ?= 1
XCHECK_LIST ?=

.PHONY: xcheck xcheck-bad
xcheck:
	mkdir -p $(CHECKS_DIR)/$(XCHECK_NAME)
	$(if $(XCHECK_LIST),cp $(XCHECK_LIST),python3 scripts/filelist.py --bench >) $(CHECKS_DIR)/$(XCHECK_NAME)/files.f
	start=$$(date +%s); \
	  $(POPPY) sim -f $(CHECKS_DIR)/$(XCHECK_NAME)/files.f --top $(XCHECK_TOP) --seed $(XCHECK_SEED) --timescale 1ns/1ps --threads 2 \
	    +test=xcheck > $(CHECKS_DIR)/$(XCHECK_NAME)/sim.log 2>&1; status=$$?; \
	  last=$$(tail -n 1 $(CHECKS_DIR)/$(XCHECK_NAME)/sim.log); \
	  echo "$(XCHECK_NAME): exit $$status after $$(( $$(date +%s) - start )) s, last line '$$last'"; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS"

xcheck-bad:
	@if $(EQUIV_MAKE) xcheck XCHECK_TOP=xcheck_bad_tb XCHECK_NAME=xcheck_bad \
	    XCHECK_LIST=tests/cases/xcheck_bad/files.f; then \
	  echo "xcheck-bad: the four-state run passed a bench whose outputs stay unknown"; exit 1; \
	fi
	tail -n 2 $(CHECKS_DIR)/xcheck_bad/sim.log
	@echo "xcheck-bad: the four-state run failed as expected"
