POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
# The simulator adds a thread of its own to each run, and one simulation thread was faster than two here.
GATE_THREADS ?= 1

GATE_DIR := build/gate
GATE_MAKE = $(MAKE) --no-print-directory -f tools/gate.mk
GATE_NETLIST ?= build/equiv/netlist/otx_top.layout.v
GATE_DEF ?= build/flow/otx_top.placed.def
GATE_SEED ?= 1

# one four-state run of a file list, without cell delays
.PHONY: gate-sim
gate-sim:
	@test -n "$(GATE_FILES)" -a -n "$(GATE_TOP)" -a -n "$(GATE_LOG)" || \
	  (echo "gate-sim: GATE_FILES, GATE_TOP and GATE_LOG must be given"; exit 2)
	$(POPPY) sim -f $(GATE_FILES) --top $(GATE_TOP) --seed $(GATE_SEED) --timescale 1ns/1ps \
	  --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) -nospecify $(GATE_ARGS) > $(GATE_LOG) 2>&1

# power-off run of the layout netlist: the switched region's nets unknown while VDD_SW is off
.PHONY: gate-power gate-power-bad gate-xcheck
gate-power: $(GATE_NETLIST) $(GATE_DEF)
	SIM_MAKE="$(GATE_MAKE)" SEED=$(GATE_SEED) FLOW_HOME=$(FLOW_HOME) \
	  tests/gate/power/run.sh $(GATE_NETLIST) $(GATE_DEF) $(GATE_DIR)/power power

# the same run on a copy of the netlist with one clamp bypassed must fail
gate-power-bad: $(GATE_NETLIST) $(GATE_DEF)
	SIM_MAKE="$(GATE_MAKE)" SEED=$(GATE_SEED) FLOW_HOME=$(FLOW_HOME) \
	  tests/cases/gate_power_bad/expect_fail.sh $(GATE_NETLIST) $(GATE_DEF) $(GATE_DIR)/power_bad

# the memory test of all SRAMs on the layout netlist, by the bench's bist run alone
.PHONY: gate-bist
gate-bist:
	SIM_MAKE="$(GATE_MAKE)" SEED=$(GATE_SEED) FLOW_HOME=$(FLOW_HOME) \
	  tests/gate/power/run.sh $(GATE_NETLIST) $(GATE_DEF) $(GATE_DIR)/bist bist +power_checks=0

# the same run with one bit of each SRAM stuck must fail
.PHONY: gate-bist-bad
gate-bist-bad:
	if SIM_MAKE="$(GATE_MAKE)" SEED=$(GATE_SEED) FLOW_HOME=$(FLOW_HOME) \
	  SRAM_MODELS="tests/unit/lane/fakeram7_64x256_stuck.v tests/unit/lane/fakeram_256x128_stuck.v" \
	  tests/gate/power/run.sh $(GATE_NETLIST) $(GATE_DEF) $(GATE_DIR)/bist_bad bist +power_checks=0; then \
	  echo "gate-bist-bad: the run passed with stuck SRAM bits"; exit 1; fi
	@# a run that stopped before the test (a missing cell model) must not count as the expected failure
	grep -q "BIST failed on lanes" $(GATE_DIR)/bist_bad/sim.log || \
	  { echo "gate-bist-bad: the run failed, but not in the memory test"; exit 1; }

# every output known from the 20th clk cycle after reset, on the layout netlist with power-off
gate-xcheck: $(GATE_NETLIST) $(GATE_DEF)
	SIM_MAKE="$(GATE_MAKE)" SEED=$(GATE_SEED) FLOW_HOME=$(FLOW_HOME) \
	  tests/gate/power/run.sh $(GATE_NETLIST) $(GATE_DEF) $(GATE_DIR)/xcheck xcheck +min_power_ups=1 +min_outputs_upper=0

# shift through every scan chain of the layout netlist, against the flow's chain report
SCAN_REPORT ?= build/flow/reports/asap7/otx_top/base/scan_chains.json

.PHONY: gate-scan gate-scan-bad
gate-scan:
	SIM_MAKE="$(GATE_MAKE)" FLOW_HOME=$(FLOW_HOME) \
	  tests/gate/scan/run.sh $(SCAN_REPORT) $(GATE_NETLIST) $(GATE_DIR)/scan

# the same run against a report that gives one chain a wrong length must fail
gate-scan-bad:
	SIM_MAKE="$(GATE_MAKE)" FLOW_HOME=$(FLOW_HOME) \
	  tests/gate/scan/expect_fail.sh $(SCAN_REPORT) $(GATE_NETLIST) $(GATE_DIR)/scan_bad
