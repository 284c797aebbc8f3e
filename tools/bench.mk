# Testbench runs in Verilator and in Poppy. File lists and runs come from design.json.

BENCH_DIR     ?= $(BUILD)/tb
BENCH_THREADS ?= 4
BENCH_PERIOD  ?= 0.714
VERILATOR     ?= verilator

bench_json    = python3 -c 'import json,sys; d=json.load(open("design.json")); print(*eval(sys.argv[1]), sep="\n")'
BENCH_RTL     = $(shell $(bench_json) 'd["files"]')
BENCH_TB      = $(shell $(bench_json) 'd["bench"]["files"]')
BENCH_MACROS  = rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v tests/models/ICGx1_ASAP7_75t_R.v
BENCH_RUNS    = $(shell $(bench_json) '[r.replace(" ", ",") for r in d["bench"]["plusargs"]]')
BENCH_BIN     = $(BENCH_DIR)/obj/Vtru_tb

.PHONY: bench bench-build bench-run bench-poppy xcheck scan-flush

# Verilator, two states; random start states come from each run's plusargs
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MACROS)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tru_tb -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TB) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BIN)

# every run of design.json; a run passes when its last line, the simulator's own report aside, is BENCH PASS
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/runs; fail=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+test=//; s/,+/_/g; s/[+=]//g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/runs/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -v '^- ' $(BENCH_DIR)/runs/$$name.log | tail -1 | grep -qx 'BENCH PASS' && \
	     ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/runs/$$name.log; then verdict=pass; else verdict=FAIL; fail=1; fi; \
	  printf '%-60s %s %6.1f s\n' "$$run" $$verdict $$seconds; \
	done; exit $$fail

# one run: make bench-run TEST=review_r2 [ARGS=+verilator+seed+3]
bench-run: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) $(ARGS) +period_ns=$(BENCH_PERIOD)

# Poppy, four states: make bench-poppy TEST=workload
bench-poppy:
	mkdir -p $(BENCH_DIR)/poppy
	printf '%s\n' $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TB) > $(BENCH_DIR)/poppy/files.f
	$(SIM) sim -f $(BENCH_DIR)/poppy/files.f --top tru_tb --timescale 1ns/1ps --threads $(BENCH_THREADS) \
	  --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache --seed 1 \
	  +test=$(or $(TEST),workload) +period_ns=$(BENCH_PERIOD)

# four-state check of the control outputs after reset
xcheck:
	BUILD_DIR=$(BENCH_DIR)/xcheck SIM=$(SIM) THREADS=$(BENCH_THREADS) tools/xcheck.sh

# scan shift of the routed lane netlist
scan-flush:
	BUILD_DIR=$(BENCH_DIR)/scan SIM=$(SIM) THREADS=$(BENCH_THREADS) tools/scan_flush.sh $(BUILD)/lane/6_final.v

# scan shift of the top netlist with the lane netlist in all eight lanes
SCAN_TOP_DIR      ?= $(BUILD)/scan_top
SCAN_TOP_NETLIST  ?= $(BUILD)/top/6_final.v
SCAN_LANE_NETLIST ?= $(BUILD)/lane/6_final.v

.PHONY: scan-flush-top scan-flush-top-bad-input

scan-flush-top:
	BUILD_DIR=$(SCAN_TOP_DIR)/flush SIM=$(SIM) THREADS=$(BENCH_THREADS) \
	  tools/scan_flush_top.sh $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)

scan-flush-top-bad-input:
	BUILD_DIR=$(SCAN_TOP_DIR)/bad_input SIM=$(SIM) THREADS=$(BENCH_THREADS) \
	  tools/scan_flush_top_bad_input.sh $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)

# Register-group and register-file port activity of the sustained workload, from monitors bound beside the
# design (tests/activity/). One simulator thread, because these runs share the machine with long builds.
ACTIVITY_DIR   ?= $(BENCH_DIR)/activity
ACTIVITY_FILES  = tests/activity/tru_activity_group.sv tests/activity/tru_activity_ram.sv \
                  tests/activity/tru_activity_binds.sv
ACTIVITY_CASE   = tests/cases/workload.cfg
ACTIVITY_SIM    = $(SIM) sim --top tru_tb --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 \
                  +test=workload +period_ns=$(BENCH_PERIOD)

.PHONY: activity activity-bad-input

activity:
	mkdir -p $(ACTIVITY_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TB) $(ACTIVITY_FILES) > $(ACTIVITY_DIR)/files.f
	$(ACTIVITY_SIM) -f $(ACTIVITY_DIR)/files.f --cache $(ACTIVITY_DIR)/cache > $(ACTIVITY_DIR)/workload.log 2>&1 || \
	  (tail -20 $(ACTIVITY_DIR)/workload.log; exit 1)
	python3 tests/activity/rates.py $(ACTIVITY_DIR)/workload.log --tsv $(ACTIVITY_DIR)/rates.tsv \
	  --check $(ACTIVITY_CASE) $(ACTIVITY_DIR)/workload.log > $(ACTIVITY_DIR)/rates.txt; \
	  status=$$?; cat $(ACTIVITY_DIR)/rates.txt; exit $$status

# the same run with lane 3's retire output enable forced high; the check of the counts must fail on it
activity-bad-input:
	mkdir -p $(ACTIVITY_DIR)/bad_input
	printf '%s\n' $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TB) $(ACTIVITY_FILES) tests/activity/tru_activity_forced.sv \
	  > $(ACTIVITY_DIR)/bad_input/files.f
	$(ACTIVITY_SIM) -f $(ACTIVITY_DIR)/bad_input/files.f --cache $(ACTIVITY_DIR)/bad_input/cache \
	  > $(ACTIVITY_DIR)/bad_input/workload.log 2>&1 || (tail -20 $(ACTIVITY_DIR)/bad_input/workload.log; exit 1)
	@if python3 tests/activity/rates.py $(ACTIVITY_DIR)/bad_input/workload.log \
	      --check $(ACTIVITY_CASE) $(ACTIVITY_DIR)/bad_input/workload.log > $(ACTIVITY_DIR)/bad_input/rates.txt; then \
	  echo "activity-bad-input: the forced enable went unnoticed"; exit 1; \
	else \
	  grep '^mismatch\|^ACTIVITY' $(ACTIVITY_DIR)/bad_input/rates.txt; \
	  echo "activity-bad-input: the forced enable was found, as it must be"; \
	fi

# Predicted savings from the sign-off power reports (POWER_LANE, POWER_TOP) and the rates of make activity;
# the gate's own cost comes from a probe of one ICGx1 and 32 flops in the open timer.
GATE_COST  ?= sta
POWER_LANE ?= $(BUILD)/signoff/tru_lane/power/instances.tsv
POWER_TOP  ?= $(BUILD)/signoff/tru/power/instances.tsv

.PHONY: activity-power

activity-power:
	mkdir -p $(ACTIVITY_DIR)
	GATE_COST_DIR=$(ACTIVITY_DIR) $(GATE_COST) -no_splash -exit tests/activity/gate_cost.tcl \
	  > $(ACTIVITY_DIR)/gate_cost.log 2>&1 || (tail -20 $(ACTIVITY_DIR)/gate_cost.log; exit 1)
	grep -A7 '^RATE' $(ACTIVITY_DIR)/gate_cost.log | grep 'RATE\|u_gate\|u_flop0'
	python3 tests/activity/savings.py $(ACTIVITY_DIR)/rates.tsv $(POWER_LANE) $(POWER_TOP) | tee $(ACTIVITY_DIR)/savings.txt
