# Jyvaskyla-BKR build

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include tools/handoff.mk
include tools/analysis.mk

.PHONY: help model-test cases bench mutants function early-layer early-top equiv-placed-layer \
	place-layer place-top global-place-layer check-layer check-top picture-layer picture-top \
	route-layer clock-layer signoff-layer figures \
	macro-timing xprop bumps bumps-selftest bump-sources route-top clock-report-top signoff-top signoff ci clean \
	signoff-layer-1250 signoff-top-1250 grade-limits grade-limits-selftest

help:
	@echo "make ci            the checks of continuous integration (the test command)"
	@echo "make model-test    reference model and curve tables"
	@echo "make bench         lock, design and testbench checks of the sign-off command"
	@echo "make mutants       the same with mutants and coverage, the bypass bench included"
	@echo "make bypass-bench  the bypass bench on the RTL"
	@echo "make synth equiv   synthesis of both levels and equivalence with the RTL"
	@echo "make place-layer   floorplan and placement of the partition"
	@echo "make place-top     floorplan and placement of the top, against the partition's views"
	@echo "make route-layer   clock tree, routing, GDS and views of the partition"
	@echo "make clock-layer   skew, insertion delay and macro clock lead of the routed partition"
	@echo "make signoff-layer the partition from synthesis to GDS, its clock check and its sign-off"
	@echo "make signoff-layer-1250  the partition's sign-off at the 1.25 GHz grade, on the same layout"
	@echo "make equiv-placed-layer  equivalence of the placed partition with the RTL"
	@echo "make early-layer early-top  constraints and taps of the placed levels"
	@echo "make picture-layer picture-top  layout pictures in doc/images"
	@echo "make scan-layer scan-top  scan shift through every chain of the placed levels"
	@echo "make scan-narrow   scan shift through every chain of the narrow top's final layout"
	@echo "make gate-assert-selftest  the clock gate's assertion on an unreset enable, in the four-state simulator"
	@echo "make bumps         bump list and supply feed points of the top, from its placed layout"
	@echo "make bumps-selftest  the bump map check on bad maps in tests/cases"
	@echo "make bump-sources  the committed supply feed points of the top, from its final layout"
	@echo "make route-top     clock tree, routing and GDS of the top, against the routed partition"
	@echo "make clock-report-top  clock latency and skew of the routed top, partitions included"
	@echo "make signoff-top   the whole sign-off of the routed top"
	@echo "make signoff-top-1250  the top's sign-off at the 1.25 GHz grade, on the same layout"
	@echo "make place-narrow  floorplan and placement of the narrow top, against the partition's views"
	@echo "make check-narrow  floorplan check of the placed narrow top"
	@echo "make early-narrow  constraints and taps of the placed narrow top"
	@echo "make picture-narrow  layout picture of the narrow top in doc/images"
	@echo "make bumps-narrow  bump list and supply feed points of the narrow top, from its placed layout"
	@echo "make bump-sources-narrow  the committed supply feed points of the narrow top, from its final layout"
	@echo "make route-narrow  clock tree, routing and GDS of the narrow top, against the routed partition"
	@echo "make clock-report-narrow  clock latency and skew of the routed narrow top, partitions included"
	@echo "make signoff-narrow  the whole sign-off of the routed narrow top"
	@echo "make signoff-narrow-1250  the narrow top's sign-off at the 1.25 GHz grade, on the same layout"
	@echo "make grade-limits  the 1.25 GHz grade's limits of both levels against the locked limits, and"
	@echo "                   the narrow top's limits of each grade against the top's"
	@echo "make grade-limits-selftest  the limits comparison on the cases in tests/cases/limits"
	@echo "make drc-macro-pins  the flow's DRC deck around each ring macro of the routed top, pins drawn"
	@echo "make drc-macro-pins-narrow  the same on the routed narrow top"
	@echo "make flat-timing flat-timing-1250  flat timing of the top with its partitions, at each grade"
	@echo "make flat-timing-narrow flat-timing-narrow-1250  the same for the narrow top"
	@echo "make macro-timing  worst setup and hold at the macro pins of both routed levels"
	@echo "make macro-timing-1250  the same at the 1.25 GHz grade"
	@echo "make macro-timing-narrow macro-timing-narrow-1250  the same at the narrow top, at each grade"
	@echo "make ir-sum ir-sum-1250  supply drop of both levels added, at each grade's power"
	@echo "make ir-sum-narrow ir-sum-narrow-1250  the same with the narrow top"
	@echo "make bypass-gates-top  the bypass bench on the top's final netlist, then its BIST case with"
	@echo "                   bit 42 of a delay macro's write data forced to 1 and to 0, which must fail"
	@echo "make bypass-gates-narrow  the same on the narrow top's final netlist"
	@echo "make signoff       the partition, the top and the narrow top to GDS, their sign-off runs at both"
	@echo "                   grades, flat timing, drop sum, scan shift, floorplan checks and the bypass"
	@echo "                   bench on both tops' final netlists"
	@echo "make size-table    doc/size.rst, cells and area by unit from the final netlists"
	@echo "make census        cells by class, repair buffers, clock, power and slack of a build's layouts"
	@echo "make pin-table     doc/pins.rst, the top's pins from its final layout"
	@echo "make pin-table-narrow size-table-narrow  doc/pins_narrow.rst and doc/size_narrow.rst, from the"
	@echo "                   narrow top's final layout"
	@echo "make check-narrow-selftest  the narrow top's floorplan check on bad layouts made from its own"
	@echo "make scan-report   registers on and off the scan chains of the final netlists"
	@echo "make gating-report flops behind a clock gate and ungated register groups of both final netlists"
	@echo "make spare-selftest  spare cells in the size table and the gating report, on a small netlist"
	@echo "make mask-list BASE=GDS ECO=GDS  layers that differ between two layouts, failing on a base layer"
	@echo "make frozen BASE_DEF=DEF CHANGED=DEF  the sign-off command's frozen check of a metal-only change"
	@echo "make mask-list-selftest  the mask list on small layouts, one with a moved cell"
	@echo "make hold-causes   launch, capture and need of the repair buffers of both final layouts"
	@echo "make handoff       hand-off views of both levels and of the narrow top from the signed-off"
	@echo "                   layouts, their check and runs/handoff-manifest.txt"
	@echo "make grade-sdc     each mode's constraints as the timer holds them, fast grade against standard"
	@echo "                   and standard against release 1.3, and runs/constraints-1.4.rst"
	@echo "make grade-sdc-selftest  the constraints comparison on the cases in tests/cases/sdc"
	@echo "make figures       runs/figures.rst, the targets table's figures from the final layouts and"
	@echo "                   the four whole sign-off runs, both levels at both grades"
	@echo "make test-port-slew  worst slew on the test ports' trees of the final layouts of both levels"
	@echo "                   and of the narrow top"
	@echo "make test-port-slew-selftest  the test port slew check on its failing cases"

# Reference model
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_cases.py

# Testbench through the sign-off command
bench:
	$(SIGNOFF) run signoff/bkr_top.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/bkr_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# Layout stages
place-layer: synth-layer
	$(MAKE) -f tools/flow.mk LEVEL=bkr_layer place

global-place-layer:
	$(MAKE) -f tools/flow.mk LEVEL=bkr_layer global_place

check-layer:
	$(MAKE) -f tools/flow.mk LEVEL=bkr_layer check

picture-layer:
	$(MAKE) -f tools/flow.mk LEVEL=bkr_layer picture

route-layer: synth-layer
	$(MAKE) -f tools/flow.mk LEVEL=bkr_layer gds views

clock-layer: route-layer
	$(MAKE) -f tools/flow.mk LEVEL=bkr_layer clock_check

# Run the sign-off even when the clock check fails, and fail if either does
# The clock check is called through a variable because make -n runs every recipe line that names
# $(MAKE) itself, and this line would then start the whole sign-off run.
LAYER_CLOCK_CHECK = $(MAKE) -f tools/flow.mk LEVEL=bkr_layer clock_check

signoff-layer: route-layer
	status=0; \
	$(LAYER_CLOCK_CHECK) || status=1; \
	$(SIGNOFF) run signoff/bkr_layer.toml -j $(JOBS) --out build/signoff/layer_full || status=1; \
	exit $$status

# The same layout at the 1.25 GHz grade
# The clock check of signoff-layer does not depend on the period, so it is not repeated here.
signoff-layer-1250: route-layer
	$(SIGNOFF) run signoff/bkr_layer_1250.toml -j $(JOBS) --out build/signoff/layer_full_1250

place-top: synth-layer synth-top
	$(MAKE) -f tools/flow.mk LEVEL=bkr_top place

check-top:
	$(MAKE) -f tools/flow.mk LEVEL=bkr_top check

picture-top:
	$(MAKE) -f tools/flow.mk LEVEL=bkr_top picture

# Constraints and taps before routing, on the last placed layout of each level
early-layer: place-layer
	$(SIGNOFF) run signoff/bkr_layer.toml -j $(JOBS) --early build/pnr/bkr_layer/6_detail_place.def --out build/signoff/early_layer

early-top: place-top
	$(SIGNOFF) run signoff/bkr_top.toml -j $(JOBS) --early build/pnr/bkr_top/6_detail_place.def --out build/signoff/early_top

# Bump map of the top
TOP_DEF ?= build/pnr/bkr_top/6_detail_place.def

bumps:
	$(PYTHON) scripts/bump_map.py --def $(TOP_DEF) --list build/bumps/bumps.csv \
	  --sources build/bumps/power_sources.toml

# Refresh the committed feed points of the top's sign-off from its final layout
TOP_SOURCES = signoff/bkr_top.sources.toml

bump-sources:
	$(MAKE) bumps TOP_DEF=build/pnr/bkr_top/final.def
	cp build/bumps/power_sources.toml $(TOP_SOURCES)

# Route the top and sign it off against the routed partition
# The feed points that sign-off reads are committed, so they are first checked against the grid
# of the final layout.
route-top: place-top
	$(MAKE) -f tools/flow.mk LEVEL=bkr_top final gds

clock-report-top:
	$(MAKE) -f tools/flow.mk LEVEL=bkr_top clock_report

# Give TOP_RECORD=--record to write the top's runs' rows of runs/signoff.csv
TOP_RECORD ?=

signoff-top: route-top
	$(MAKE) bumps TOP_DEF=build/pnr/bkr_top/final.def
	@cmp -s build/bumps/power_sources.toml $(TOP_SOURCES) || \
	  { echo "signoff-top: $(TOP_SOURCES) differs from the final grid, run make bump-sources"; exit 1; }
	$(SIGNOFF) run signoff/bkr_top.toml -j $(JOBS) $(TOP_RECORD) --out build/signoff/top_full

# The same layout at the 1.25 GHz grade
# Its bump map goes to a folder of its own, because make signoff runs both grades' tops side by side.
TOP_BUMPS_1250 = build/bumps_1250

signoff-top-1250: route-top
	@mkdir -p $(TOP_BUMPS_1250)
	$(PYTHON) scripts/bump_map.py --def build/pnr/bkr_top/final.def --list $(TOP_BUMPS_1250)/bumps.csv \
	  --sources $(TOP_BUMPS_1250)/power_sources.toml
	@cmp -s $(TOP_BUMPS_1250)/power_sources.toml $(TOP_SOURCES) || \
	  { echo "signoff-top-1250: $(TOP_SOURCES) differs from the final grid, run make bump-sources"; exit 1; }
	$(SIGNOFF) run signoff/bkr_top_1250.toml -j $(JOBS) $(TOP_RECORD) --out build/signoff/top_full_1250

# Narrow top
# The flow level bkr_top_narrow lays out the same bkr_top module in a narrow outline, against the
# released partition's views, in build/pnr/bkr_top_narrow.
.PHONY: place-narrow check-narrow picture-narrow early-narrow bumps-narrow bump-sources-narrow route-narrow \
  clock-report-narrow signoff-narrow signoff-narrow-1250

place-narrow: synth-layer synth-top
	$(MAKE) -f tools/flow.mk LEVEL=bkr_top_narrow place

check-narrow:
	$(MAKE) -f tools/flow.mk LEVEL=bkr_top_narrow check

picture-narrow:
	$(MAKE) -f tools/flow.mk LEVEL=bkr_top_narrow picture

early-narrow: place-narrow
	$(SIGNOFF) run signoff/bkr_top_narrow.toml -j $(JOBS) --early build/pnr/bkr_top_narrow/6_detail_place.def \
	  --out build/signoff/early_narrow

# Bump map of the narrow top
NARROW_DEF ?= build/pnr/bkr_top_narrow/6_detail_place.def
NARROW_FINAL_DEF = build/pnr/bkr_top_narrow/final.def
NARROW_BUMPS = build/bumps_narrow
NARROW_SOURCES = signoff/bkr_top_narrow.sources.toml
# Give NARROW_RECORD=--record to write the narrow runs' rows of runs/signoff.csv
NARROW_RECORD ?=

bumps-narrow:
	$(PYTHON) scripts/bump_map.py --def $(NARROW_DEF) --rails-by rows --list $(NARROW_BUMPS)/bumps.csv \
	  --sources $(NARROW_BUMPS)/power_sources.toml

bump-sources-narrow:
	$(MAKE) bumps-narrow NARROW_DEF=$(NARROW_FINAL_DEF)
	cp $(NARROW_BUMPS)/power_sources.toml $(NARROW_SOURCES)

# Route the narrow top and sign it off at both grades, as the top
route-narrow: place-narrow
	$(MAKE) -f tools/flow.mk LEVEL=bkr_top_narrow final gds

clock-report-narrow:
	$(MAKE) -f tools/flow.mk LEVEL=bkr_top_narrow clock_report

signoff-narrow: route-narrow
	$(MAKE) bumps-narrow NARROW_DEF=$(NARROW_FINAL_DEF)
	@cmp -s $(NARROW_BUMPS)/power_sources.toml $(NARROW_SOURCES) || \
	  { echo "signoff-narrow: $(NARROW_SOURCES) differs from the final grid, run make bump-sources-narrow"; exit 1; }
	$(SIGNOFF) run signoff/bkr_top_narrow.toml -j $(JOBS) $(NARROW_RECORD) --out build/signoff/narrow_full

NARROW_BUMPS_1250 = build/bumps_narrow_1250

signoff-narrow-1250: route-narrow
	$(PYTHON) scripts/bump_map.py --def $(NARROW_FINAL_DEF) --rails-by rows --list $(NARROW_BUMPS_1250)/bumps.csv \
	  --sources $(NARROW_BUMPS_1250)/power_sources.toml
	@cmp -s $(NARROW_BUMPS_1250)/power_sources.toml $(NARROW_SOURCES) || \
	  { echo "signoff-narrow-1250: $(NARROW_SOURCES) differs from the final grid, run make bump-sources-narrow"; exit 1; }
	$(SIGNOFF) run signoff/bkr_top_narrow_1250.toml -j $(JOBS) $(NARROW_RECORD) --out build/signoff/narrow_full_1250

# Reject each bad map by its own check, exit status 1 and message
define bump_reject
	@echo "bumps-selftest: $(1) $(3) must be rejected"
	@$(PYTHON) scripts/bump_map.py --die 200 100 --bumps tests/cases/bumps_$(1).csv $(3) \
	  > build/bumps/selftest_$(1).log 2>&1; status=$$?; cat build/bumps/selftest_$(1).log; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL: .*$(2)" build/bumps/selftest_$(1).log; then \
	    echo "bumps-selftest: FAIL, $(1) was not rejected for: $(2)"; exit 1; fi
endef

bumps-selftest:
	@mkdir -p build/bumps
	$(call bump_reject,checkerboard,would carry pads of both rails)
	$(call bump_reject,columns,stand next to each other on,--rails-by rows)
	$(call bump_reject,outside,lies outside the die)
	$(call bump_reject,unbalanced,rails are unbalanced)
	@echo "bumps-selftest: columns must be accepted"
	$(PYTHON) scripts/bump_map.py --die 200 100 --bumps tests/cases/bumps_columns.csv
	@echo "bumps-selftest: the checkerboard must be accepted with rails along the rows"
	$(PYTHON) scripts/bump_map.py --die 200 100 --bumps tests/cases/bumps_checkerboard.csv --rails-by rows
	@echo "bumps-selftest: PASS"

# Limits of the 1.25 GHz grade against the locked limits of each level
# The narrow top's limits of each grade must equal the top's, comments aside.
grade-limits:
	$(PYTHON) scripts/grade_limits.py --locked signoff/bkr_layer.limits.toml --fast signoff/bkr_layer_1250.limits.toml
	$(PYTHON) scripts/grade_limits.py --locked signoff/bkr_top.limits.toml --fast signoff/bkr_top_1250.limits.toml
	$(PYTHON) scripts/grade_limits.py --source signoff/bkr_top.limits.toml --copy signoff/bkr_top_narrow.limits.toml
	$(PYTHON) scripts/grade_limits.py --source signoff/bkr_top_1250.limits.toml --copy signoff/bkr_top_narrow_1250.limits.toml

# Reject each bad limits file, naming the key that differs
define grade_reject
	@echo "grade-limits-selftest: $(1) must be rejected"
	@$(PYTHON) scripts/grade_limits.py --locked signoff/bkr_top.limits.toml --fast tests/cases/limits/$(1).toml \
	  > $(GRADE_LIMITS_OUT)/$(1).log 2>&1; status=$$?; cat $(GRADE_LIMITS_OUT)/$(1).log; \
	  if [ $$status -ne 1 ] || ! grep -qF "FAIL $(2):" $(GRADE_LIMITS_OUT)/$(1).log; then \
	    echo "grade-limits-selftest: FAIL, $(1) was not rejected for $(2)"; exit 1; fi
endef

GRADE_LIMITS_OUT ?= build/grade_limits

# Reject a copy of the top's limits with one key changed
define copy_reject
	@echo "grade-limits-selftest: $(1) must be rejected"
	@$(PYTHON) scripts/grade_limits.py --source signoff/bkr_top.limits.toml --copy tests/cases/limits/$(1).toml \
	  > $(GRADE_LIMITS_OUT)/$(1).log 2>&1; status=$$?; cat $(GRADE_LIMITS_OUT)/$(1).log; \
	  if [ $$status -ne 1 ] || ! grep -qF "FAIL $(2):" $(GRADE_LIMITS_OUT)/$(1).log; then \
	    echo "grade-limits-selftest: FAIL, $(1) was not rejected for $(2)"; exit 1; fi
endef

grade-limits-selftest:
	@mkdir -p $(GRADE_LIMITS_OUT)
	$(call grade_reject,top_uncertainty,timing.clock[0].uncertainty_ns)
	$(call grade_reject,top_period,timing.clock[0].period_ns)
	$(call grade_reject,top_power_missing,power.macro_mw)
	$(call copy_reject,narrow_die_area,goal[1].max)
	@echo "grade-limits-selftest: top_good must be accepted"
	$(PYTHON) scripts/grade_limits.py --locked signoff/bkr_top.limits.toml --fast tests/cases/limits/top_good.toml
	@echo "grade-limits-selftest: PASS"

# Flat timing across the hierarchy, one session for each mode and corner
.PHONY: flat-timing flat-timing-placed ir-sum flat-timing-1250 macro-timing-1250 ir-sum-1250

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
TIMER ?= sta -threads $(JOBS) -no_splash -exit
FLAT_MODES = func shift mbist
FLAT_CORNERS = SS FF
FLAT_DIR ?= build/flat
FLAT_LAYER_OUT ?= build/signoff/layer_full
FLAT_TOP_OUT ?= build/signoff/top_full
# FLAT_GRADE picks the mode files, constraints/bkr_top$(FLAT_GRADE).MODE.sdc: empty or _1250
FLAT_GRADE ?=
FLAT_ENV = PLATFORM_DIR=$(KIT_DIR) FLAT_DIR=$(FLAT_DIR) FLAT_LAYER_OUT=$(FLAT_LAYER_OUT) \
  FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_GRADE=$(FLAT_GRADE)

flat-timing:
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  session=$(FLAT_DIR)/$$mode/$$corner; mkdir -p $$session; rm -f $$session/result.txt; \
	  echo "flat-timing: $$mode at $$corner, log in $$session/session.log"; \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(TIMER) scripts/flat_timing.tcl \
	    > $$session/session.log 2>&1; \
	  grep '^flat_timing:' $$session/session.log; \
	done; done
	@$(FLAT_ENV) FLAT_SUMMARY=1 tclsh scripts/flat_timing.tcl

# Flat timing at the 1.25 GHz grade, on the fast grade's sign-off runs
FLAT_1250 = FLAT_GRADE=_1250 FLAT_LAYER_OUT=build/signoff/layer_full_1250 FLAT_TOP_OUT=build/signoff/top_full_1250

flat-timing-1250:
	$(MAKE) flat-timing $(FLAT_1250) FLAT_DIR=build/flat_1250

# Flat timing of the narrow top with the partition, on the narrow top's sign-off runs of each grade
.PHONY: flat-timing-narrow flat-timing-narrow-1250 macro-timing-narrow macro-timing-narrow-1250 \
  ir-sum-narrow ir-sum-narrow-1250
FLAT_NARROW = FLAT_TOP_OUT=build/signoff/narrow_full
FLAT_NARROW_1250 = FLAT_GRADE=_1250 FLAT_LAYER_OUT=build/signoff/layer_full_1250 FLAT_TOP_OUT=build/signoff/narrow_full_1250

flat-timing-narrow:
	$(MAKE) flat-timing $(FLAT_NARROW) FLAT_DIR=build/flat_narrow

flat-timing-narrow-1250:
	$(MAKE) flat-timing $(FLAT_NARROW_1250) FLAT_DIR=build/flat_narrow_1250

# Flat timing of the placed levels, with wires estimated from the placement
# The placed levels have no clock tree yet, so their clocks stay ideal.
PLACED_DIR = build/flat/placed

flat-timing-placed:
	@mkdir -p $(PLACED_DIR)
	PLATFORM_DIR=$(KIT_DIR) PLACED_DEF=build/pnr/bkr_layer/6_detail_place.def PLACED_OUT=$(PLACED_DIR)/bkr_layer \
	  openroad -threads $(JOBS) -no_splash -exit scripts/placed_views.tcl > $(PLACED_DIR)/bkr_layer.log 2>&1 \
	  || { tail -5 $(PLACED_DIR)/bkr_layer.log; exit 1; }
	PLATFORM_DIR=$(KIT_DIR) PLACED_DEF=build/pnr/bkr_top/6_detail_place.def PLACED_OUT=$(PLACED_DIR)/bkr_top \
	  PLACED_LEFS=build/views/bkr_layer.lef PLACED_LIBS=build/views/bkr_layer_slow.lib \
	  openroad -threads $(JOBS) -no_splash -exit scripts/placed_views.tcl > $(PLACED_DIR)/bkr_top.log 2>&1 \
	  || { tail -5 $(PLACED_DIR)/bkr_top.log; exit 1; }
	$(MAKE) flat-timing FLAT_DIR=$(PLACED_DIR) FLAT_LAYER_OUT=$(PLACED_DIR)/bkr_layer \
	  FLAT_TOP_OUT=$(PLACED_DIR)/bkr_top TIMER="FLAT_IDEAL_CLOCKS=1 $(TIMER)"

# Worst setup and hold at the macro pins of each level, one session for each mode and corner
.PHONY: macro-timing
MACRO_DIR ?= build/macro_timing
MACRO_LEVELS = bkr_layer bkr_top
MACRO_CORNERS = SS TT FF
MACRO_ENV = PLATFORM_DIR=$(KIT_DIR) MACRO_DIR=$(MACRO_DIR) MACRO_VIEWS=build/views \
  MACRO_LEVELS="$(MACRO_LEVELS)" MACRO_MODES="$(FLAT_MODES)" MACRO_CORNERS="$(MACRO_CORNERS)" MACRO_GRADE=$(FLAT_GRADE)

macro-timing:
	@mkdir -p $(MACRO_DIR)
	@for level in $(MACRO_LEVELS); do for mode in $(FLAT_MODES); do for corner in $(MACRO_CORNERS); do \
	  echo "$$level $$mode $$corner"; done; done; done | \
	  xargs -P $(JOBS) -L 1 sh -c 'mkdir -p $(MACRO_DIR)/$$0/$$1/$$2; \
	    out=$$0; [ $$0 = bkr_layer ] && out=$(FLAT_LAYER_OUT) || out=$(FLAT_TOP_OUT); \
	    $(MACRO_ENV) MACRO_LEVEL=$$0 MACRO_MODE=$$1 MACRO_CORNER=$$2 MACRO_OUT=$$out \
	    sta -threads 1 -no_splash -exit scripts/macro_timing.tcl > $(MACRO_DIR)/$$0/$$1/$$2/session.log 2>&1; \
	    grep "^macro_" $(MACRO_DIR)/$$0/$$1/$$2/session.log' || true
	@$(MACRO_ENV) MACRO_SUMMARY=1 tclsh scripts/macro_timing.tcl

macro-timing-1250:
	$(MAKE) macro-timing $(FLAT_1250) MACRO_DIR=build/macro_timing_1250

# The narrow top's macro pins at each grade
# The partition's layout is the released one, which make macro-timing already times.
macro-timing-narrow:
	$(MAKE) macro-timing MACRO_LEVELS=bkr_top $(FLAT_NARROW) MACRO_DIR=build/macro_timing_narrow

macro-timing-narrow-1250:
	$(MAKE) macro-timing MACRO_LEVELS=bkr_top $(FLAT_NARROW_1250) MACRO_DIR=build/macro_timing_narrow_1250

# Supply drop of both levels added, against the specification's limit
IR_LAYER_REPORT ?= build/signoff/layer_full/report.json
IR_TOP_REPORT ?= build/signoff/top_full/report.json

ir-sum:
	$(PYTHON) scripts/ir_sum.py --layer $(IR_LAYER_REPORT) --top $(IR_TOP_REPORT)

IR_LAYER_REPORT_1250 ?= build/signoff/layer_full_1250/report.json
IR_TOP_REPORT_1250 ?= build/signoff/top_full_1250/report.json

ir-sum-1250:
	$(PYTHON) scripts/ir_sum.py --layer $(IR_LAYER_REPORT_1250) --top $(IR_TOP_REPORT_1250) \
	  --layer-limits signoff/bkr_layer_1250.limits.toml --top-limits signoff/bkr_top_1250.limits.toml

# The same with the narrow top
IR_NARROW_REPORT ?= build/signoff/narrow_full/report.json
IR_NARROW_REPORT_1250 ?= build/signoff/narrow_full_1250/report.json

ir-sum-narrow:
	$(PYTHON) scripts/ir_sum.py --layer $(IR_LAYER_REPORT) --top $(IR_NARROW_REPORT) \
	  --top-limits signoff/bkr_top_narrow.limits.toml

ir-sum-narrow-1250:
	$(PYTHON) scripts/ir_sum.py --layer $(IR_LAYER_REPORT_1250) --top $(IR_NARROW_REPORT_1250) \
	  --layer-limits signoff/bkr_layer_1250.limits.toml --top-limits signoff/bkr_top_narrow_1250.limits.toml

# Every level from synthesis to GDS, its sign-off and the project's own checks
# Each step runs even when one before it fails, and the target fails if any of them does.
# The checks after the runs go in three lanes side by side, each lane one step after another:
# flat timing, the macro pin DRC stand-in, and the rest.
SIGNOFF_LANES = "flat-timing flat-timing-1250 flat-timing-narrow flat-timing-narrow-1250" \
  "drc-macro-pins drc-macro-pins-narrow" \
  "xprop crossing-bench grade-limits macro-timing macro-timing-1250 ir-sum ir-sum-1250 scan-layer scan-top check-layer check-top \
  bypass-gates-top macro-timing-narrow macro-timing-narrow-1250 ir-sum-narrow ir-sum-narrow-1250 scan-narrow \
  check-narrow check-narrow-selftest bypass-gates-narrow test-port-slew"
SIGNOFF_CORES ?= 12
SIGNOFF_LOGS = build/signoff/make

# The three layouts, then both grades' partition runs side by side, then both tops' runs at both
# grades side by side, then the checks that read their layouts and sign-off runs
# The runs side by side are told that their layouts are made (make -o), so that they do not start a
# layout's own make twice at once, and share the cores. Each top waits for both partition runs,
# since it reads the report of its own grade's partition run.
signoff:
	@failed=""; \
	echo "signoff: route-layer"; \
	$(MAKE) route-layer || failed="$$failed route-layer"; \
	echo "signoff: route-top"; \
	$(MAKE) route-top || failed="$$failed route-top"; \
	echo "signoff: route-narrow"; \
	$(MAKE) route-narrow || failed="$$failed route-narrow"; \
	mkdir -p $(SIGNOFF_LOGS); \
	for group in "route-layer:signoff-layer signoff-layer-1250" \
	  "route-top route-narrow:signoff-top signoff-top-1250 signoff-narrow signoff-narrow-1250"; do \
	  layouts=$${group%%:*}; runs=$${group#*:}; skip=""; \
	  for layout in $$layouts; do skip="$$skip -o $$layout"; done; \
	  jobs=$$(( $(SIGNOFF_CORES) / $$(echo $$runs | wc -w) )); \
	  echo "signoff: $$runs side by side, $$jobs jobs each, logs in $(SIGNOFF_LOGS)"; \
	  pids=""; \
	  for run in $$runs; do \
	    $(MAKE) $$skip $$run JOBS=$$jobs > $(SIGNOFF_LOGS)/$$run.log 2>&1 & pids="$$pids $$!:$$run"; \
	  done; \
	  for entry in $$pids; do wait $${entry%%:*} || failed="$$failed $${entry#*:}"; done; \
	  for run in $$runs; do cat $(SIGNOFF_LOGS)/$$run.log; done; \
	done; \
	lane=0; pids=""; \
	for steps in $(SIGNOFF_LANES); do \
	  lane=$$((lane + 1)); rm -f $(SIGNOFF_LOGS)/lane$$lane.failed; \
	  echo "signoff: lane $$lane side by side: $$steps, log in $(SIGNOFF_LOGS)/lane$$lane.log"; \
	  ( lane_failed=""; \
	    for step in $$steps; do \
	      echo "signoff: $$step"; \
	      $(MAKE) $$step || lane_failed="$$lane_failed $$step"; \
	    done; \
	    echo "$$lane_failed" > $(SIGNOFF_LOGS)/lane$$lane.failed ) > $(SIGNOFF_LOGS)/lane$$lane.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	for n in $$(seq 1 $$lane); do \
	  cat $(SIGNOFF_LOGS)/lane$$n.log; \
	  if [ -f $(SIGNOFF_LOGS)/lane$$n.failed ]; then \
	    lane_failed=$$(cat $(SIGNOFF_LOGS)/lane$$n.failed); \
	    [ -z "$$lane_failed" ] || failed="$$failed$$lane_failed"; \
	  else failed="$$failed lane$$n"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Paths in generated records
# A record names a path under the repository or its build link as it stands there. Give a build
# folder outside the repository in RECORD_BUILD_ROOT, and the checkout it was built from in
# RECORD_BUILD_NOTE, and its paths are written as <build>/... with that note. The generators fail on
# any other absolute path.
RECORD_BUILD_ROOT ?=
RECORD_BUILD_NOTE ?=
RECORD_BUILD = $(if $(RECORD_BUILD_ROOT),--build-root $(RECORD_BUILD_ROOT) --build-note "$(RECORD_BUILD_NOTE)")

# Figures of the targets table from the final layouts and their whole sign-off runs at both grades
# The floorplan check's own verdict is not the target's, so its exit status is ignored here, and
# the figures script fails instead when the log lacks a verdict or a figure. The top's check reads
# the partition's abstract, so give FIGURES_VIEWS with another build's layouts. Each run must come
# from its grade's configuration and period.
FIGURES_PNR ?= build/pnr
FIGURES_VIEWS ?= build/views
FIGURES_LAYER_REPORT ?= build/signoff/layer_full/report.json
FIGURES_TOP_REPORT ?= build/signoff/top_full/report.json
FIGURES_LAYER_REPORT_1250 ?= build/signoff/layer_full_1250/report.json
FIGURES_TOP_REPORT_1250 ?= build/signoff/top_full_1250/report.json
FIGURES_LAYER_CONFIG ?= signoff/bkr_layer.toml
FIGURES_TOP_CONFIG ?= signoff/bkr_top.toml
FIGURES_LAYER_CONFIG_1250 ?= signoff/bkr_layer_1250.toml
FIGURES_TOP_CONFIG_1250 ?= signoff/bkr_top_1250.toml
FIGURES_WORK ?= build/figures
FIGURES_OUT ?= runs/figures.rst

figures:
	@mkdir -p $(FIGURES_WORK)
	@for level in bkr_layer bkr_top; do \
	  echo "figures: floorplan check of $(FIGURES_PNR)/$$level/final.def, log in $(FIGURES_WORK)/check_$$level.log"; \
	  $(MAKE) -s -f tools/flow.mk LEVEL=$$level check_only CHECK_DEF=$(FIGURES_PNR)/$$level/final.def \
	    VIEWS_DIR=$(abspath $(FIGURES_VIEWS)) > $(FIGURES_WORK)/check_$$level.log 2>&1; \
	  grep '^check_floorplan:' $(FIGURES_WORK)/check_$$level.log; \
	done; true
	$(PYTHON) scripts/figures.py --command "make figures" --pnr $(FIGURES_PNR) \
	  --partition-report $(FIGURES_LAYER_REPORT) --top-report $(FIGURES_TOP_REPORT) \
	  --partition-report-1250 $(FIGURES_LAYER_REPORT_1250) --top-report-1250 $(FIGURES_TOP_REPORT_1250) \
	  --partition-config $(FIGURES_LAYER_CONFIG) --top-config $(FIGURES_TOP_CONFIG) \
	  --partition-config-1250 $(FIGURES_LAYER_CONFIG_1250) --top-config-1250 $(FIGURES_TOP_CONFIG_1250) \
	  --partition-check $(FIGURES_WORK)/check_bkr_layer.log --top-check $(FIGURES_WORK)/check_bkr_top.log \
	  --out $(FIGURES_OUT) $(RECORD_BUILD)

# DRC around the ring macros of the routed top
# The top's GDS holds the partitions' layout with the ring macros empty, so their pins are drawn
# into a copy before the deck runs. The partition's own sign-off run gives the stock rules it met.
MACRO_PIN_GDS ?= build/pnr/bkr_top/final.gds
MACRO_PIN_TOP_DEF ?= build/pnr/bkr_top/final.def
MACRO_PIN_LAYER_DEF ?= build/pnr/bkr_layer/final.def
MACRO_PIN_STOCK ?= build/signoff/layer_full/drc/violations.txt
MACRO_PIN_OUT ?= build/macro_pin_drc
MACRO_PIN_ARGS ?=
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

drc-macro-pins:
	$(KLAYOUT_PYTHON) scripts/macro_pin_drc.py --gds $(MACRO_PIN_GDS) --top-def $(MACRO_PIN_TOP_DEF) \
	  --layer-def $(MACRO_PIN_LAYER_DEF) --lef $(KIT_DIR)/lef/fakeram_256x64.lef \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt --deck $(KIT_DIR)/drc/asap7.lydrc \
	  --kit-gds $(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*.gds) --stock-report $(MACRO_PIN_STOCK) \
	  --out $(MACRO_PIN_OUT) --jobs $(JOBS) $(MACRO_PIN_ARGS)

# The same around the ring macros of the routed narrow top
.PHONY: drc-macro-pins-narrow

drc-macro-pins-narrow:
	$(MAKE) drc-macro-pins MACRO_PIN_GDS=build/pnr/bkr_top_narrow/final.gds \
	  MACRO_PIN_TOP_DEF=build/pnr/bkr_top_narrow/final.def MACRO_PIN_OUT=build/macro_pin_drc_narrow

# The narrow top's floorplan check on bad layouts made from its placed layout
.PHONY: check-narrow-selftest
NARROW_SELFTEST_DEF ?= build/pnr/bkr_top_narrow/6_detail_place.def
NARROW_SELFTEST_OUT ?= build/floorplan_narrow

check-narrow-selftest:
	$(PYTHON) tests/cases/floorplan_narrow/selftest.py --def $(NARROW_SELFTEST_DEF) --out $(NARROW_SELFTEST_OUT) \
	  --check "$(MAKE) -s -f tools/flow.mk LEVEL=bkr_top_narrow check_only PNR_THREADS=2"

# Continuous integration
ci:
	scripts/ci.sh

clean:
	rm -rf build/*

# Size table of both levels by unit, from the final netlists and the kit's LEF
# Point the SIZE_* paths at another build's layouts to tabulate them, and name it in SIZE_SOURCE.
.PHONY: size-table size-table-selftest census scan-report

SIZE_PNR ?= build/pnr
SIZE_VIEWS ?= build/views
SIZE_SOURCE ?= commit $(shell git rev-parse --short HEAD)
SIZE_OUT ?= doc/size.rst
SIZE_LEFS = --lef "$(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" --lef $(KIT_DIR)/lef/fakeram_256x64.lef \
  --lef $(SIZE_VIEWS)/bkr_layer.lef

size-table:
	$(PYTHON) scripts/size_table.py \
	  --level bkr_layer:$(SIZE_PNR)/bkr_layer/final.v:$(SIZE_PNR)/bkr_layer/final.def \
	  --level bkr_top:$(SIZE_PNR)/bkr_top/final.v:$(SIZE_PNR)/bkr_top/final.def \
	  $(SIZE_LEFS) --source "$(SIZE_SOURCE)" --notes doc/size_notes.rst --out $(SIZE_OUT) $(RECORD_BUILD)

# Reject a netlist with a cell that no LEF holds, and an empty netlist
define size_reject
	@echo "size-table-selftest: $(1) must be rejected"
	@$(PYTHON) scripts/size_table.py --level bkr_layer:$(1):/dev/null $(SIZE_LEFS) --source selftest \
	  --out build/size/selftest.rst > build/size/selftest.log 2>&1; status=$$?; cat build/size/selftest.log; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL .*$(2)" build/size/selftest.log; then \
	    echo "size-table-selftest: FAIL, $(1) was not rejected for: $(2)"; exit 1; fi
endef

size-table-selftest:
	@mkdir -p build/size
	@: > build/size/empty.v
	$(call size_reject,tests/cases/netlists/size_unknown_cell.v,cell NOSUCHCELL_ASAP7_75t_L of u_prefix.odd is in no LEF)
	$(call size_reject,build/size/empty.v,expected one module, found 0)
	@echo "size-table-selftest: PASS"

# Census of a build's layouts against its whole sign-off runs at both grades
# Give CENSUS_BEFORE an earlier census, such as runs/baseline-1.0.csv, for a table of the changes.
# Leave both CENSUS_*_REPORT_1250 empty for a build from before the 1.25 GHz grade, and give
# CENSUS_VIEWS with another build's layouts, since the partition's insertion delay is read there.
CENSUS_PNR ?= build/pnr
CENSUS_VIEWS ?= build/views
CENSUS_LAYER_REPORT ?= build/signoff/layer_full/report.json
CENSUS_TOP_REPORT ?= build/signoff/top_full/report.json
CENSUS_LAYER_REPORT_1250 ?= build/signoff/layer_full_1250/report.json
CENSUS_TOP_REPORT_1250 ?= build/signoff/top_full_1250/report.json
CENSUS_LABEL ?= $(shell git rev-parse --short HEAD)
CENSUS_OUT ?= build/census
CENSUS_BEFORE ?=

census:
	@mkdir -p $(CENSUS_OUT)
	$(PYTHON) scripts/census.py --pnr $(CENSUS_PNR) --views $(CENSUS_VIEWS) --layer-report $(CENSUS_LAYER_REPORT) \
	  --top-report $(CENSUS_TOP_REPORT) $(if $(CENSUS_LAYER_REPORT_1250),--layer-report-1250 $(CENSUS_LAYER_REPORT_1250)) \
	  $(if $(CENSUS_TOP_REPORT_1250),--top-report-1250 $(CENSUS_TOP_REPORT_1250)) --label "$(CENSUS_LABEL)" --kit $(KIT_DIR) \
	  --csv $(CENSUS_OUT)/census.csv --rst $(CENSUS_OUT)/census.rst $(if $(CENSUS_BEFORE),--before $(CENSUS_BEFORE)) \
	  $(RECORD_BUILD)

# Registers on and off the scan chains of the final netlists
scan-report:
	$(PYTHON) scripts/scan_report.py --netlist $(SIZE_PNR)/bkr_top/final.v \
	  --partition-netlist $(SIZE_PNR)/bkr_layer/final.v

# Pin list of the top, from its final layout
.PHONY: pin-table pin-table-narrow size-table-narrow

pin-table:
	$(PYTHON) scripts/pin_table.py --def $(SIZE_PNR)/bkr_top/final.def --source "$(SIZE_SOURCE)" --out doc/pins.rst

# Pin list and size table of the narrow top, from its final layout
pin-table-narrow:
	$(PYTHON) scripts/pin_table.py --def $(SIZE_PNR)/bkr_top_narrow/final.def --source "$(SIZE_SOURCE)" \
	  --title "Jyvaskyla-BKR narrow derivative pin list" --design "the narrow derivative's \`\`bkr_top\`\`" \
	  --target pin-table-narrow --out doc/pins_narrow.rst

size-table-narrow:
	$(PYTHON) scripts/size_table.py \
	  --level bkr_top:$(SIZE_PNR)/bkr_top_narrow/final.v:$(SIZE_PNR)/bkr_top_narrow/final.def \
	  $(SIZE_LEFS) --source "$(SIZE_SOURCE)" --title "Jyvaskyla-BKR narrow derivative sizes" \
	  --out doc/size_narrow.rst $(RECORD_BUILD)

# Clock gating coverage of both final netlists, with each flop's power from the whole sign-off runs
# Leave GATING_POWER empty to report from the netlists alone.
.PHONY: gating-report
GATING_PNR ?= build/pnr
GATING_POWER ?= build/signoff/layer_full/power/instances.tsv build/signoff/top_full/power/instances.tsv

gating-report:
	$(PYTHON) scripts/gating_report.py --netlist $(GATING_PNR)/bkr_layer/final.v --netlist $(GATING_PNR)/bkr_top/final.v \
	  $(foreach table,$(GATING_POWER),--power $(table))

# Spare cells in the size table and the gating report, against the expected outputs beside the case
# The case holds one cluster of spares, with one flop and one gate in use.
.PHONY: spare-selftest
SPARE_CASE = tests/cases/netlists/spare_cells
SPARE_OUT ?= build/spare_selftest

spare-selftest:
	@mkdir -p $(SPARE_OUT)
	@echo "spare-selftest: size table of $(SPARE_CASE).v"
	$(PYTHON) scripts/size_table.py --level bkr_layer:$(SPARE_CASE).v:$(SPARE_CASE).def $(SIZE_LEFS) --source selftest \
	  --out $(SPARE_OUT)/size.rst
	@sed -n '/list-table/,$$p' $(SPARE_OUT)/size.rst | diff $(SPARE_CASE).size.expected - || \
	  { echo "spare-selftest: FAIL, the size table differs from $(SPARE_CASE).size.expected"; exit 1; }
	@echo "spare-selftest: gating report of $(SPARE_CASE).v"
	@$(PYTHON) scripts/gating_report.py --netlist $(SPARE_CASE).v --min-flops 0 > $(SPARE_OUT)/gating.log || \
	  { cat $(SPARE_OUT)/gating.log; exit 1; }
	@diff $(SPARE_CASE).gating.expected $(SPARE_OUT)/gating.log || \
	  { echo "spare-selftest: FAIL, the gating report differs from $(SPARE_CASE).gating.expected"; exit 1; }
	@echo "spare-selftest: PASS"

# Mask list of a metal-only change, from the base GDS and the changed one
# It fails when a front-end or middle-of-line layer differs (scripts/mask_list.py gives the split).
.PHONY: mask-list mask-list-selftest
MASK_TOP ?= bkr_top
MASK_OUT ?= build/mask_list
MASK_ARGS = --lyp $(KIT_DIR)/KLayout/asap7.lyp --threads $(JOBS)

mask-list:
	@[ -n "$(BASE)" ] && [ -n "$(ECO)" ] || { echo "mask-list: give BASE=GDS and ECO=GDS"; exit 1; }
	@mkdir -p $(MASK_OUT)
	$(KLAYOUT_PYTHON) scripts/mask_list.py --base $(BASE) --changed $(ECO) --top $(MASK_TOP) $(MASK_ARGS) \
	  --csv $(MASK_OUT)/mask_list.csv

# Build small layouts from kit cells and check that a moved cell fails and a new wire passes
mask-list-selftest:
	$(KLAYOUT_PYTHON) scripts/mask_list.py --selftest $(MASK_OUT)/selftest $(MASK_ARGS) \
	  --kit-gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# Frozen check of a metal-only change, the changed top's DEF against the base top's final DEF
# The configuration is the top's own with its layout and frozen tables replaced.
.PHONY: frozen
FROZEN_OUT ?= build/signoff/frozen
FROZEN_KEEP ?= base_layers pins pin_order outline

frozen:
	@[ -n "$(BASE_DEF)" ] && [ -n "$(CHANGED)" ] || { echo "frozen: give BASE_DEF=DEF and CHANGED=DEF"; exit 1; }
	$(PYTHON) scripts/frozen_config.py --config signoff/bkr_top.toml --start $(BASE_DEF) --changed $(CHANGED) \
	  --keep $(FROZEN_KEEP) --out $(FROZEN_OUT)_config/bkr_top_frozen.toml
	$(SIGNOFF) run $(FROZEN_OUT)_config/bkr_top_frozen.toml -j $(JOBS) --only frozen --out $(FROZEN_OUT)

# Constraints of both grades as the timer holds them
# Each mode file is read on the synthesized netlists and written back by the timer. A fast mode may
# differ from its standard mode only in the clk period and the bounds of one period, and a standard
# mode from release 1.3's not at all. Release 1.3's files are taken from its commit.
.PHONY: grade-sdc grade-sdc-selftest
GRADE_SDC_DIR ?= build/grade_sdc
GRADE_SDC_BASE = 33f30a7
GRADE_SDC_RECORD ?= runs/constraints-1.4.rst
GRADE_SDC_MODES = func shift mbist
GRADE_SDC_PERIOD = --period 841.75:800
GRADE_SDC_LAYER_NETLISTS = build/synth/bkr_layer/synth.v
GRADE_SDC_TOP_NETLISTS = build/synth/bkr_top/synth.v build/synth/bkr_layer/synth.v
GRADE_SDC_VIEW = PLATFORM_DIR=$(KIT_DIR) sta -threads 1 -no_splash -exit scripts/sdc_view.tcl

# Write the view of one mode file: level, file, view
# Any warning but the kit's own Liberty warnings fails, since a constraint that matches nothing is
# only a warning and would be missing from both views alike.
grade_sdc_view = netlists="$(GRADE_SDC_LAYER_NETLISTS)"; [ $(1) = bkr_top ] && netlists="$(GRADE_SDC_TOP_NETLISTS)"; \
  SDC_VIEW_LEVEL=$(1) SDC_VIEW_NETLISTS="$$netlists" SDC_VIEW_SDC=$(2) SDC_VIEW_OUT=$(3).sdc \
  $(GRADE_SDC_VIEW) > $(3).log 2>&1 || { tail -3 $(3).log; exit 1; }; \
  grep -v 'timing group from output port' $(3).log | grep -E '^(Warning|Error)' && \
  { echo "grade-sdc: FAIL, $(2) gives warnings, see $(3).log"; exit 1; }; \
  grep -E '^sdc_view: (wrote|at_mean_arrival)' $(3).log

grade-sdc:
	@for netlist in $(GRADE_SDC_TOP_NETLISTS); do [ -s $$netlist ] || \
	  { echo "grade-sdc: missing $$netlist, run make synth"; exit 1; }; done
	@rm -rf $(GRADE_SDC_DIR)/base $(GRADE_SDC_DIR)/views $(GRADE_SDC_DIR)/results
	@mkdir -p $(GRADE_SDC_DIR)/base $(GRADE_SDC_DIR)/views $(GRADE_SDC_DIR)/results
	@for file in $(foreach level,bkr_layer bkr_top,$(level).common.sdc $(foreach mode,$(GRADE_SDC_MODES),$(level).$(mode).sdc)); do \
	  git show $(GRADE_SDC_BASE):constraints/$$file > $(GRADE_SDC_DIR)/base/$$file || exit 1; done
	@echo "grade-sdc: release 1.3's constraints from $(GRADE_SDC_BASE) in $(GRADE_SDC_DIR)/base"
	@for level in bkr_layer bkr_top; do for mode in $(GRADE_SDC_MODES); do \
	  echo "grade-sdc: views of $$level $$mode"; \
	  $(call grade_sdc_view,$$level,$(GRADE_SDC_DIR)/base/$$level.$$mode.sdc,$(GRADE_SDC_DIR)/views/$$level.$$mode.base); \
	  $(call grade_sdc_view,$$level,constraints/$$level.$$mode.sdc,$(GRADE_SDC_DIR)/views/$$level.$$mode.standard); \
	  $(call grade_sdc_view,$$level,constraints/$${level}_1250.$$mode.sdc,$(GRADE_SDC_DIR)/views/$$level.$$mode.fast); \
	done; done
	@status=0; results=""; \
	for level in bkr_layer bkr_top; do for mode in $(GRADE_SDC_MODES); do \
	  views=$(GRADE_SDC_DIR)/views/$$level.$$mode; period="$(GRADE_SDC_PERIOD)"; [ $$mode = shift ] && period=""; \
	  $(PYTHON) scripts/sdc_compare.py compare $$views.standard.sdc $$views.fast.sdc $$period \
	    --label "$$level $$mode, fast against standard" --result $(GRADE_SDC_DIR)/results/$$level.$$mode.grade.json || status=1; \
	  $(PYTHON) scripts/sdc_compare.py compare $$views.base.sdc $$views.standard.sdc \
	    --label "$$level $$mode, standard against release 1.3" --result $(GRADE_SDC_DIR)/results/$$level.$$mode.release.json || status=1; \
	  results="$$results $(GRADE_SDC_DIR)/results/$$level.$$mode.grade.json $(GRADE_SDC_DIR)/results/$$level.$$mode.release.json"; \
	done; done; \
	$(PYTHON) scripts/sdc_compare.py record --out $(GRADE_SDC_RECORD) --views $(GRADE_SDC_DIR)/views \
	  --netlist $(GRADE_SDC_TOP_NETLISTS) --results $$results $(RECORD_BUILD) || status=1; \
	exit $$status

# Reject a fast mode file with a changed budget, and one whose reset bound stays at the standard period
define grade_sdc_reject
	@echo "grade-sdc-selftest: $(2) must be rejected"
	@$(call grade_sdc_view,$(1),tests/cases/sdc/$(2).func.sdc,$(GRADE_SDC_DIR)/selftest/$(2))
	@$(PYTHON) scripts/sdc_compare.py compare $(GRADE_SDC_DIR)/selftest/$(1).func.standard.sdc \
	  $(GRADE_SDC_DIR)/selftest/$(2).sdc $(GRADE_SDC_PERIOD) --label $(2) > $(GRADE_SDC_DIR)/selftest/$(2).compare 2>&1; \
	  status=$$?; grep '^  FAIL' $(GRADE_SDC_DIR)/selftest/$(2).compare | head -3; tail -1 $(GRADE_SDC_DIR)/selftest/$(2).compare; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL: $(3)" $(GRADE_SDC_DIR)/selftest/$(2).compare; then \
	    echo "grade-sdc-selftest: FAIL, $(2) was not rejected for: $(3)"; exit 1; fi
endef

grade-sdc-selftest:
	@rm -rf $(GRADE_SDC_DIR)/selftest
	@mkdir -p $(GRADE_SDC_DIR)/selftest
	@$(call grade_sdc_view,bkr_layer,constraints/bkr_layer.func.sdc,$(GRADE_SDC_DIR)/selftest/bkr_layer.func.standard)
	@$(call grade_sdc_view,bkr_top,constraints/bkr_top.func.sdc,$(GRADE_SDC_DIR)/selftest/bkr_top.func.standard)
	$(call grade_sdc_reject,bkr_layer,bkr_layer_1250_budget,set_input_delay 421 -clock clock:clk -max -add_delay port:slot_start: value 421 -> 400)
	$(call grade_sdc_reject,bkr_top,bkr_top_1250_reset,set_max_delay -ignore_clock_latency -from port:rst_n 841.75: 841.75 kept)
	@echo "grade-sdc-selftest: PASS"

# Slew on the test ports' trees of the final layouts at SS and FF
# The kit's cells limit every input to 320 ps, and the limits files set no slew bar of their own.
# The sign-off run's extracted wires are read where that run has them, else the flow's own. The
# narrow top is the bkr_top module, so it reads the top's constraints.
.PHONY: test-port-slew test-port-slew-selftest
PORT_SLEW_LIMIT = 0.32
port_slew_out_bkr_layer = layer_full
port_slew_out_bkr_top = top_full
port_slew_out_bkr_top_narrow = narrow_full
port_slew_run = build/signoff/$(port_slew_out_$(1))/parasitics
port_slew_spef = $(firstword $(wildcard $(call port_slew_run,$(1))/$(2).spef) build/pnr/$(1)/final.spef)
port_slew_env = PLATFORM_DIR=$(KIT_DIR) PORT_SLEW_DEF=build/pnr/$(1)/final.def \
  PORT_SLEW_SDC=constraints/$(if $(filter bkr_top%,$(1)),bkr_top,$(1)).func.sdc \
  PORT_SLEW_SPEF_FF=$(call port_slew_spef,$(1),FF) \
  $(if $(filter bkr_top%,$(1)),PORT_SLEW_LEFS=build/views/bkr_layer.lef \
  PORT_SLEW_LIBS_SS=build/views/bkr_layer_slow.lib PORT_SLEW_LIBS_FF=build/views/bkr_layer_fast.lib)
port_slew_ports = $(shell sed -n 's/^export TEST_PORT_TREES = //p' flow/$(1).mk)
PORT_SLEW_FILTER = grep -v '^\[INFO \|STA-1212\|ORD-2056\|^  '

test-port-slew:
	@status=0; for level in bkr_layer bkr_top bkr_top_narrow; do \
	  if [ $$level = bkr_layer ]; then env="$(call port_slew_env,bkr_layer)"; \
	    ports="$(call port_slew_ports,bkr_layer)"; ss=$(call port_slew_spef,bkr_layer,SS); \
	  elif [ $$level = bkr_top ]; then env="$(call port_slew_env,bkr_top)"; \
	    ports="$(call port_slew_ports,bkr_top)"; ss=$(call port_slew_spef,bkr_top,SS); \
	  else env="$(call port_slew_env,bkr_top_narrow)"; \
	    ports="$(call port_slew_ports,bkr_top_narrow)"; ss=$(call port_slew_spef,bkr_top_narrow,SS); fi; \
	  env $$env PORT_SLEW_PORTS="$$ports" PORT_SLEW_LIMIT=$(PORT_SLEW_LIMIT) PORT_SLEW_SPEF_SS=$$ss \
	    openroad -no_splash -exit scripts/test_port_slew.tcl 2>&1 | $(PORT_SLEW_FILTER) \
	    | tee build/pnr/$$level/port_slew.txt; \
	  grep -q '^test port slew: PASS' build/pnr/$$level/port_slew.txt || status=1; \
	done; exit $$status

# The check must fail on each of the partition's cases
PORT_SLEW_CASES = tests/cases/port_slew/bkr_layer.txt

test-port-slew-selftest:
	@test -f $(PORT_SLEW_CASES) || { echo "test port slew selftest: FAIL, no cases in $(PORT_SLEW_CASES)"; exit 1; }
	@grep -v '^#' $(PORT_SLEW_CASES) | sed 's/ *| */|/g' | while IFS='|' read -r name limit ports wires failure; do \
	  [ -n "$$name" ] || continue; \
	  [ "$$wires" = run ] && wires=$(call port_slew_spef,bkr_layer,SS); \
	  echo "test port slew selftest: $$name must fail with '$$failure'"; \
	  log=build/pnr/bkr_layer/port_slew_$$name.txt; \
	  env $(call port_slew_env,bkr_layer) PORT_SLEW_PORTS="$$ports" PORT_SLEW_LIMIT=$$limit \
	    PORT_SLEW_SPEF_SS=$$wires openroad -no_splash -exit scripts/test_port_slew.tcl > $$log 2>&1 < /dev/null; \
	  status=$$?; grep '^FAIL\|^test port slew\|over the limit' $$log; \
	  if [ $$status -eq 0 ] || ! grep -q '^test port slew: FAIL' $$log || ! grep -q -- "$$failure" $$log; then \
	    echo "test port slew selftest: FAIL, $$name was not rejected"; exit 1; fi; \
	done
	@echo "test port slew selftest: PASS"
