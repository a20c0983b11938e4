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
