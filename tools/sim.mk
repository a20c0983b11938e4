# Four-state run with poppy: no control output unknown after reset
XPROP_DESIGN ?= design.json
XPROP_WORK ?= build/xprop
XPROP_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XPROP_DESIGN)) \
	models/bkr_sram_fault_pkg.sv models/fakeram_256x64.sv models/ICGx1_ASAP7_75t_L.sv \
	models/AND2x2_ASAP7_75t_L.sv tb/bkr_xprop_tb.sv

.PHONY: xprop

xprop:
	@mkdir -p $(XPROP_WORK)
	poppy sim --timescale 1ns/1ps --top bkr_xprop_tb $(XPROP_FILES) > $(XPROP_WORK)/xprop.log 2>&1; \
	status=$$?; tail -n 20 $(XPROP_WORK)/xprop.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 5 $(XPROP_WORK)/xprop.log | grep -c '^BENCH PASS')" = 0 ]; then \
	  echo "xprop: failed"; exit 1; fi

# Scan shift on the placed netlists, at the shift period with test_mode and scan_en high
SCAN_SIMULATOR = poppy sim --timescale 1ns/1ps -nospecify --top bkr_scan_tb -f

.PHONY: scan-layer scan-top scan-narrow

scan-layer:
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" SCAN_CUT="$(SCAN_CUT)" scripts/scan_shift.sh bkr_layer

scan-top:
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" SCAN_CUT="$(SCAN_CUT)" scripts/scan_shift.sh bkr_top

# The narrow top is the bkr_top module in a layout folder of its own
scan-narrow:
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" SCAN_CUT="$(SCAN_CUT)" SCAN_TOP_DIR=bkr_top_narrow scripts/scan_shift.sh bkr_top

# Clock gate assertion with poppy: an unreset enable must stop the run, a reset one must pass
GATE_FILES = rtl/bkr_clock_gate.sv models/ICGx1_ASAP7_75t_L.sv tests/cases/gate_unreset_tb.sv
GATE_SIMULATOR = poppy sim --timescale 1ns/1ps --top gate_unreset_tb
GATE_MESSAGE = u_gate.known_inputs: enable or reset unknown at a clock edge after reset

.PHONY: gate-assert-selftest

gate-assert-selftest:
	@mkdir -p build/gate_assert
	@echo "gate-assert-selftest: enable without reset must stop on the assertion"
	@$(GATE_SIMULATOR) $(GATE_FILES) > build/gate_assert/unreset.log 2>&1; status=$$?; \
	cat build/gate_assert/unreset.log; \
	if [ $$status -eq 0 ] || ! grep -q "$(GATE_MESSAGE)" build/gate_assert/unreset.log; then \
	  echo "gate-assert-selftest: FAIL, exit status $$status without the assertion's message"; exit 1; fi
	@echo "gate-assert-selftest: enable with reset must pass"
	@$(GATE_SIMULATOR) +define+RESET_ENABLE $(GATE_FILES) > build/gate_assert/reset.log 2>&1; status=$$?; \
	cat build/gate_assert/reset.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 build/gate_assert/reset.log)" != "BENCH PASS" ]; then \
	  echo "gate-assert-selftest: FAIL, the reset enable did not pass (exit status $$status)"; exit 1; fi
	@echo "gate-assert-selftest: PASS"

# Bypass testbench with poppy, on the RTL and on a gate netlist of the top
# Every run must exit 0 and end in BENCH PASS. BYPASS_CASES points the bench at another case folder.
BYPASS_RUNS = test=stripes test=write test=cut test=stalls,seed=1 test=stalls,seed=2 test=reset,seed=1 \
	test=reset,seed=2 test=bist42
BYPASS_CASES ?= tests/cases
BYPASS_WORK ?= build/bypass
BYPASS_MODELS = models/bkr_sram_fault_pkg.sv models/fakeram_256x64.sv models/ICGx1_ASAP7_75t_L.sv
BYPASS_SIMULATOR = poppy sim --timescale 1ns/1ps --threads 4 --top bkr_bypass_tb -Itb
PARTITION_NETLIST ?= build/pnr/bkr_layer/final.v

# $(1) is the log folder, $(2) the simulator's options and sources
define bypass_runs
	@mkdir -p $(1)
	@failed=0; \
	for run in $(BYPASS_RUNS); do \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s); \
	  timeout 600 $(BYPASS_SIMULATOR) $(2) $$plusargs +cases=$(BYPASS_CASES) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    verdict=PASS; \
	  else \
	    verdict="FAIL (exit status $$status)"; \
	    failed=$$((failed + 1)); \
	    grep -m 3 -E "ERROR|BENCH FAIL|[Ee]rror" $$log; \
	  fi; \
	  echo "bypass: $$plusargs $$verdict in $$(($$(date +%s) - start)) s, log $$log"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bypass: $$failed runs failed"; exit 1; fi; \
	echo "bypass: every run passed"
endef

# The bench runs on rtl/, or with BYPASS_RTL_DIR on a copy of it, as the hand mutants do
BYPASS_RTL_DIR ?= rtl
BYPASS_RTL = $(patsubst rtl/%,$(BYPASS_RTL_DIR)/%,$(shell python3 -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
	$(BYPASS_MODELS) models/AND2x2_ASAP7_75t_L.sv tests/bkr_bypass_tb.sv

.PHONY: bypass-bench bypass-gates bypass-stuck bypass-gates-top

bypass-bench:
	$(call bypass_runs,$(BYPASS_WORK)/rtl,$(BYPASS_RTL))

# The kit's cell models are copied under the LVT and SLVT names, as for the scan shift run
define bypass_cells
	@[ -n "$(NETLIST)" ] && [ -f "$(NETLIST)" ] || { echo "bypass: give NETLIST=the top's gate netlist"; exit 1; }
	@[ -f "$(PARTITION_NETLIST)" ] || { echo "bypass: no partition netlist $(PARTITION_NETLIST)"; exit 1; }
	@[ -n "$(FLOW_HOME)" ] || { echo "bypass: FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(1)
	@python3 -c 'import sys; sys.path.insert(0, "scripts"); import scan_chains; \
	  files, _ = scan_chains.write_cell_models(sys.argv[1], ["ICGx1_ASAP7_75t_L"]); \
	  print(f"bypass: {len(files)} cell model files in {sys.argv[1]}/cells")' $(1)
	@echo "bypass: netlist $(NETLIST) with partition $(PARTITION_NETLIST)"
endef

BYPASS_GATES = -nospecify rtl/bkr_pkg.sv $(BYPASS_MODELS) $$(ls $(BYPASS_WORK)/gates/cells/*.v) \
	$(PARTITION_NETLIST) $(NETLIST) tests/bkr_bypass_tb.sv

bypass-gates:
	$(call bypass_cells,$(BYPASS_WORK)/gates)
	$(call bypass_runs,$(BYPASS_WORK)/gates,$(BYPASS_GATES))

# BIST case with one pin of a delay macro forced to 1 and then to 0 in the gate netlist
# Each run must start and then end in the bench's own BIST failure. A run that does not build, times
# out or passes fails the target. The instance is named as the netlist names it, escape included.
BYPASS_STUCK_MACRO ?= \u_delay.g_row[3].u_sram.u_macro
BYPASS_STUCK_PIN ?= wd_in[42]
BYPASS_STUCK_TEST = bist42

bypass-stuck:
	$(call bypass_cells,$(BYPASS_WORK)/gates)
	@grep -q -F ' $(BYPASS_STUCK_MACRO) ' $(NETLIST) || \
	  { echo "bypass: no instance $(BYPASS_STUCK_MACRO) in $(NETLIST)"; exit 1; }
	@mkdir -p $(BYPASS_WORK)/stuck
	@failed=0; \
	for value in 1 0; do \
	  source=$(BYPASS_WORK)/stuck/stuck_at_$$value.sv; \
	  log=$(BYPASS_WORK)/stuck/stuck_at_$$value.log; \
	  printf 'module bypass_stuck;\n  initial force bkr_bypass_tb.dut.%s .%s = %s;\nendmodule\n' \
	    '$(BYPASS_STUCK_MACRO)' '$(BYPASS_STUCK_PIN)' $$value > $$source; \
	  start=$$(date +%s); \
	  timeout 600 $(BYPASS_SIMULATOR) --top bypass_stuck $(BYPASS_GATES) $$source \
	    +test=$(BYPASS_STUCK_TEST) +cases=$(BYPASS_CASES) > $$log 2>&1; \
	  status=$$?; \
	  message=$$(grep -m 1 '^BENCH FAIL test=$(BYPASS_STUCK_TEST): BIST' $$log); \
	  if [ $$status -ne 124 ] && grep -q '^\[0\.0 ns\] test $(BYPASS_STUCK_TEST),' $$log && [ -n "$$message" ] && \
	     ! grep -q '^BENCH PASS' $$log; then \
	    verdict="stopped on the bench's BIST check as it must"; \
	  else \
	    verdict="FAIL, not stopped on the bench's BIST check (exit status $$status)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  echo "bypass: '$(BYPASS_STUCK_MACRO)' $(BYPASS_STUCK_PIN) at $$value, +test=$(BYPASS_STUCK_TEST) $$verdict" \
	    "in $$(($$(date +%s) - start)) s, log $$log"; \
	  tail -n 2 $$log | cut -c 1-200; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bypass: $$failed stuck runs were not seen to fail"; exit 1; fi; \
	echo "bypass: both stuck runs failed the bench"

# The bypass bench and its stuck runs on the top's final netlist
# Both parts run, and the target fails if either does.
TOP_NETLIST ?= build/pnr/bkr_top/final.v

bypass-gates-top:
	@status=0; \
	$(MAKE) --no-print-directory bypass-gates NETLIST=$(TOP_NETLIST) || status=1; \
	$(MAKE) --no-print-directory bypass-stuck NETLIST=$(TOP_NETLIST) || status=1; \
	exit $$status

# The same on the narrow top's final netlist, with logs of its own
.PHONY: bypass-gates-narrow
NARROW_NETLIST ?= build/pnr/bkr_top_narrow/final.v
NARROW_BYPASS_WORK = build/bypass_narrow

bypass-gates-narrow:
	@status=0; \
	$(MAKE) --no-print-directory bypass-gates NETLIST=$(NARROW_NETLIST) BYPASS_WORK=$(NARROW_BYPASS_WORK) || status=1; \
	$(MAKE) --no-print-directory bypass-stuck NETLIST=$(NARROW_NETLIST) BYPASS_WORK=$(NARROW_BYPASS_WORK) || status=1; \
	exit $$status

# Reset and BIST crossings
CROSSING_RUNS = test=reset_word test=reset_word_test_mode test=bist_select test=status_reset
CROSSING_RTL_DIR ?= rtl
CROSSING_WORK ?= build/crossing
CROSSING_SIMULATOR = poppy sim --timescale 1ns/1ps --threads 4 --top bkr_crossing_tb -Itb
CROSSING_FILES = $(patsubst rtl/%,$(CROSSING_RTL_DIR)/%,$(shell python3 -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
	$(BYPASS_MODELS) models/AND2x2_ASAP7_75t_L.sv tests/bkr_crossing_tb.sv

.PHONY: crossing-bench

crossing-bench:
	@mkdir -p $(CROSSING_WORK)
	@failed=0; \
	for run in $(CROSSING_RUNS); do \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(CROSSING_WORK)/$$run.log; \
	  start=$$(date +%s); \
	  timeout 600 $(CROSSING_SIMULATOR) $(CROSSING_FILES) $$plusargs +cases=$(BYPASS_CASES) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    verdict=PASS; \
	  else \
	    verdict="FAIL (exit status $$status)"; \
	    failed=$$((failed + 1)); \
	    grep -m 3 -E "ERROR|BENCH FAIL|[Ee]rror" $$log; \
	  fi; \
	  echo "crossing: $$plusargs $$verdict in $$(($$(date +%s) - start)) s, log $$log"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "crossing: $$failed runs failed"; exit 1; fi; \
	echo "crossing: every run passed"
