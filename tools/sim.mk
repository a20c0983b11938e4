# Four-state run with poppy: no control output unknown after reset
# XPROP_DESIGN=eco/bypass/design.json runs it on the RTL with the bypass patch.
XPROP_DESIGN ?= design.json
XPROP_WORK = build/xprop$(if $(filter design.json,$(XPROP_DESIGN)),,_eco)
XPROP_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XPROP_DESIGN)) \
	models/bkr_sram_fault_pkg.sv models/fakeram_256x64.sv models/ICGx1_ASAP7_75t_L.sv \
	models/AND2x2_ASAP7_75t_L.sv tb/bkr_xprop_tb.sv

.PHONY: xprop xprop-eco

xprop:
	@mkdir -p $(XPROP_WORK)
	poppy sim --timescale 1ns/1ps --top bkr_xprop_tb $(XPROP_FILES) > $(XPROP_WORK)/xprop.log 2>&1; \
	status=$$?; tail -n 20 $(XPROP_WORK)/xprop.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 5 $(XPROP_WORK)/xprop.log | grep -c '^BENCH PASS')" = 0 ]; then \
	  echo "xprop: failed"; exit 1; fi

xprop-eco: eco-rtl
	$(MAKE) xprop XPROP_DESIGN=eco/bypass/design.json

# Scan shift on the placed netlists, at the shift period with test_mode and scan_en high
SCAN_SIMULATOR = poppy sim --timescale 1ns/1ps -nospecify --top bkr_scan_tb -f

.PHONY: scan-layer scan-top scan-eco

scan-layer:
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" SCAN_CUT="$(SCAN_CUT)" scripts/scan_shift.sh bkr_layer

scan-top:
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" SCAN_CUT="$(SCAN_CUT)" scripts/scan_shift.sh bkr_top

scan-eco:
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" SCAN_CUT="$(SCAN_CUT)" SCAN_TOP_DIR=bkr_top_eco scripts/scan_shift.sh bkr_top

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

# The bench runs on the RTL with the bypass patch, or with BYPASS_RTL_DIR on a copy of it, as the
# mutation run does
BYPASS_RTL_DIR ?= build/eco/rtl
BYPASS_RTL = $(patsubst build/eco/rtl/%,$(BYPASS_RTL_DIR)/%,$(shell python3 -c \
	'import json; print(" ".join(json.load(open("eco/bypass/design.json"))["files"]))')) \
	$(BYPASS_MODELS) models/AND2x2_ASAP7_75t_L.sv tests/bkr_bypass_tb.sv

.PHONY: bypass-bench bypass-gates

bypass-bench: $(if $(filter build/eco/rtl,$(BYPASS_RTL_DIR)),eco-rtl)
	$(call bypass_runs,$(BYPASS_WORK)/rtl,$(BYPASS_RTL))

# The kit's cell models are copied under the LVT and SLVT names, as for the scan shift run
bypass-gates:
	@[ -n "$(NETLIST)" ] && [ -f "$(NETLIST)" ] || { echo "bypass-gates: give NETLIST=the top's gate netlist"; exit 1; }
	@[ -f "$(PARTITION_NETLIST)" ] || { echo "bypass-gates: no partition netlist $(PARTITION_NETLIST)"; exit 1; }
	@[ -n "$(FLOW_HOME)" ] || { echo "bypass-gates: FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(BYPASS_WORK)/gates
	@python3 -c 'import sys; sys.path.insert(0, "scripts"); import scan_chains; \
	  files, _ = scan_chains.write_cell_models(sys.argv[1], ["ICGx1_ASAP7_75t_L"]); \
	  print(f"bypass: {len(files)} cell model files in {sys.argv[1]}/cells")' $(BYPASS_WORK)/gates
	@echo "bypass: netlist $(NETLIST) with partition $(PARTITION_NETLIST)"
	$(call bypass_runs,$(BYPASS_WORK)/gates,-nospecify rtl/bkr_pkg.sv $(BYPASS_MODELS) \
	  $$(ls $(BYPASS_WORK)/gates/cells/*.v) $(PARTITION_NETLIST) $(NETLIST) tests/bkr_bypass_tb.sv)
