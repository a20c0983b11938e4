# Four-state run with poppy: no control output unknown after reset

XPROP_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	models/bkr_sram_fault_pkg.sv models/fakeram_256x64.sv models/ICGx1_ASAP7_75t_L.sv \
	models/AND2x2_ASAP7_75t_L.sv tb/bkr_xprop_tb.sv

.PHONY: xprop

xprop:
	@mkdir -p build/xprop
	poppy sim --timescale 1ns/1ps --top bkr_xprop_tb $(XPROP_FILES) > build/xprop/xprop.log 2>&1; \
	status=$$?; tail -n 20 build/xprop/xprop.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 5 build/xprop/xprop.log | grep -c '^BENCH PASS')" = 0 ]; then \
	  echo "xprop: failed"; exit 1; fi

# Scan shift on the placed netlists, at the shift period with test_mode and scan_en high
SCAN_SIMULATOR = poppy sim --timescale 1ns/1ps -nospecify --top bkr_scan_tb -f

.PHONY: scan-layer scan-top

scan-layer:
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" SCAN_CUT="$(SCAN_CUT)" scripts/scan_shift.sh bkr_layer

scan-top:
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" SCAN_CUT="$(SCAN_CUT)" scripts/scan_shift.sh bkr_top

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
