# Layout targets

LEVEL ?= bkr_layer
export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR := $(CURDIR)/build/pnr/$(LEVEL)
export VIEWS_DIR := $(CURDIR)/build/views
export PORT_MARGIN_TCL := $(CURDIR)/tools/port_margin.tcl
# Setup repair on a top's global routes changes the cells of failing paths alone
# Sized all together there, 1,632 of the top's cells turned SLVT (flow/bkr_top.mk). A top is a
# level whose settings give LEVEL_KIND = top.
export ROUTE_SETUP_OPTIONS ?= $(if $(filter top,$(LEVEL_KIND)),-few_cells)
# A top's register tree is built for skew alone, without spending skew on the data paths
# (flow/bkr_top.mk).
export CLOCK_TREE_OPTIONS ?= $(if $(filter top,$(LEVEL_KIND)),-no_timing)
include flow/$(LEVEL).mk

PNR_THREADS ?= 4
LAYOUT = laypnr -threads $(PNR_THREADS) -no_splash -exit
VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_splash -exit

# Content stamps
# A stamp holds the hashes of its inputs and is rewritten only when one of them changes, so a
# stage is redone when the content of an input changes and never for a date alone. A stage's
# stamp takes in the stamp of the stage before it in place of that stage's database.
stamp = sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

COMMON = flow/kit.tcl flow/$(LEVEL).mk tools/flow.mk
SDC_INPUTS = $(SDC_FILE) $(wildcard $(CURDIR)/constraints/$(DESIGN_NAME).*.sdc)
script_1_floorplan = $(FLOORPLAN_TCL)
script_2_scan = flow/scan_swap.tcl
script_3_taps = flow/taps.tcl
script_4_grid = $(GRID_TCL)
script_5_global_place = flow/global_place.tcl
script_6_detail_place = flow/detail_place.tcl
CLOCK_TREE_TCL ?= flow/clock_tree.tcl
script_7_clock_tree = $(CLOCK_TREE_TCL)
script_8_global_route = flow/global_route.tcl
script_9_detail_route = flow/detail_route.tcl
script_10_final = flow/final.tcl
script_11_eco = flow/eco.tcl

# Inputs of each stage
inputs_1_floorplan = $(FLOORPLAN_TCL) flow/scan_cells.tcl flow/fences.tcl $(SYNTH_NETLIST) $(SDC_INPUTS) \
  $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) $(COMMON)
inputs_2_scan = $(RESULTS_DIR)/1_floorplan.stamp flow/scan_swap.tcl flow/scan_cells.tcl $(COMMON)
inputs_3_taps = $(RESULTS_DIR)/2_scan.stamp flow/taps.tcl flow/tap_rows.tcl $(COMMON)
inputs_4_grid = $(RESULTS_DIR)/3_taps.stamp $(GRID_TCL) $(COMMON)
inputs_5_global_place = $(RESULTS_DIR)/4_grid.stamp flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/report.tcl \
  $(COMMON)
inputs_6_detail_place = $(RESULTS_DIR)/5_global_place.stamp flow/detail_place.tcl flow/report.tcl flow/repair.tcl \
  $(COMMON)
inputs_7_clock_tree = $(RESULTS_DIR)/6_detail_place.stamp $(CLOCK_TREE_TCL) $(CLOCK_TREE_INPUTS) flow/report.tcl \
  flow/spare_clock.tcl flow/repair.tcl tools/port_margin.tcl \
  flow/scan_stitch.tcl flow/scan_order.tcl \
  $(SDC_INPUTS) $(COMMON)
inputs_8_global_route = $(RESULTS_DIR)/7_clock_tree.stamp flow/global_route.tcl flow/macro_clock.tcl flow/report.tcl \
  flow/repair.tcl tools/port_margin.tcl $(COMMON)
inputs_9_detail_route = $(RESULTS_DIR)/8_global_route.stamp flow/detail_route.tcl flow/macro_clock.tcl $(COMMON)
inputs_10_final = $(RESULTS_DIR)/9_detail_route.stamp flow/final.tcl flow/report.tcl $(COMMON)
inputs_11_eco = $(RESULTS_DIR)/10_final.stamp flow/eco.tcl flow/report.tcl tools/port_margin.tcl $(SDC_INPUTS) \
  $(COMMON)

.PHONY: floorplan scan taps grid global_place place clock_tree global_route detail_route final eco gds \
  check picture views clean FORCE
floorplan: $(RESULTS_DIR)/1_floorplan.odb
scan: $(RESULTS_DIR)/2_scan.odb
taps: $(RESULTS_DIR)/3_taps.odb
grid: $(RESULTS_DIR)/4_grid.odb
global_place: $(RESULTS_DIR)/5_global_place.odb
place: $(RESULTS_DIR)/6_detail_place.odb
clock_tree: $(RESULTS_DIR)/7_clock_tree.odb
global_route: $(RESULTS_DIR)/8_global_route.odb
detail_route: $(RESULTS_DIR)/9_detail_route.odb
final: $(RESULTS_DIR)/11_eco.odb
eco: $(RESULTS_DIR)/11_eco.odb
gds: $(RESULTS_DIR)/final.gds
FORCE:

# Stamps, each after the one of the stage before
$(RESULTS_DIR)/2_scan.stamp: $(RESULTS_DIR)/1_floorplan.stamp
$(RESULTS_DIR)/3_taps.stamp: $(RESULTS_DIR)/2_scan.stamp
$(RESULTS_DIR)/4_grid.stamp: $(RESULTS_DIR)/3_taps.stamp
$(RESULTS_DIR)/5_global_place.stamp: $(RESULTS_DIR)/4_grid.stamp
$(RESULTS_DIR)/6_detail_place.stamp: $(RESULTS_DIR)/5_global_place.stamp
$(RESULTS_DIR)/7_clock_tree.stamp: $(RESULTS_DIR)/6_detail_place.stamp
$(RESULTS_DIR)/8_global_route.stamp: $(RESULTS_DIR)/7_clock_tree.stamp
$(RESULTS_DIR)/9_detail_route.stamp: $(RESULTS_DIR)/8_global_route.stamp
$(RESULTS_DIR)/10_final.stamp: $(RESULTS_DIR)/9_detail_route.stamp
$(RESULTS_DIR)/11_eco.stamp: $(RESULTS_DIR)/10_final.stamp

$(RESULTS_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(inputs_$*))

# Stages, each from the database of the one before
$(RESULTS_DIR)/2_scan.odb: | $(RESULTS_DIR)/1_floorplan.odb
$(RESULTS_DIR)/3_taps.odb: | $(RESULTS_DIR)/2_scan.odb
$(RESULTS_DIR)/4_grid.odb: | $(RESULTS_DIR)/3_taps.odb
$(RESULTS_DIR)/5_global_place.odb: | $(RESULTS_DIR)/4_grid.odb
$(RESULTS_DIR)/6_detail_place.odb: | $(RESULTS_DIR)/5_global_place.odb
$(RESULTS_DIR)/7_clock_tree.odb: | $(RESULTS_DIR)/6_detail_place.odb
$(RESULTS_DIR)/8_global_route.odb: | $(RESULTS_DIR)/7_clock_tree.odb
$(RESULTS_DIR)/9_detail_route.odb: | $(RESULTS_DIR)/8_global_route.odb
$(RESULTS_DIR)/10_final.odb: | $(RESULTS_DIR)/9_detail_route.odb
$(RESULTS_DIR)/11_eco.odb: | $(RESULTS_DIR)/10_final.odb

$(RESULTS_DIR)/%.odb: $(RESULTS_DIR)/%.stamp
	$(LAYOUT) -log $(RESULTS_DIR)/$*.log $(script_$*)

# GDS of the final database with the kit's cells, merged by KLayout
# The ring macros have no layout in the kit and stay empty cells.
GDS_CELLS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(GDS_BLOCKS)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(ADDITIONAL_LEFS)

$(RESULTS_DIR)/final.stamp: $(RESULTS_DIR)/11_eco.stamp FORCE
	@$(call stamp,$(RESULTS_DIR)/11_eco.stamp flow/stream_gds.py $(GDS_BLOCKS) $(COMMON))

# $(1) is the layout's folder, $(2) the GDS
define merge_gds
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd design=$(1)/final.def -rd cells="$(GDS_CELLS)" -rd empty=fakeram_256x64 \
	  -rd top=$(DESIGN_NAME) -rd out=$(2) -r flow/stream_gds.py > $(1)/final_gds.log 2>&1 \
	  || { tail -20 $(1)/final_gds.log; rm -f $(2); exit 1; }
	@tail -1 $(1)/final_gds.log
endef

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.stamp | $(RESULTS_DIR)/11_eco.odb
	$(call merge_gds,$(RESULTS_DIR),$@)

# Clock latency and skew of the final layout, with the partitions' insertion delay from their views
CLOCK_REPORT_TCL ?= $(CURDIR)/scripts/clock_report.tcl
.PHONY: clock_report
clock_report: $(RESULTS_DIR)/final_clock.txt

$(RESULTS_DIR)/final_clock.txt: $(RESULTS_DIR)/11_eco.stamp $(CLOCK_REPORT_TCL) | $(RESULTS_DIR)/11_eco.odb
	CLOCK_REPORT_FILE=$@ CLOCK_REPORT_DB=$(RESULTS_DIR)/11_eco.odb \
	CLOCK_REPORT_SPEF="slow $(RESULTS_DIR)/final.spef fast $(RESULTS_DIR)/final.spef" \
	$(LAYOUT) -log $(RESULTS_DIR)/final_clock.log $(CLOCK_REPORT_TCL)

# Views of the routed partition for the top, one session a corner
# The views are written without the drivers of the ports, which would be counted into every arc.
corner_slow = SS
corner_typical = TT
corner_fast = FF
VIEWS = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(foreach corner,slow typical fast,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
views: $(VIEWS)

$(VIEWS_DIR)/views.stamp: $(RESULTS_DIR)/11_eco.stamp FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(RESULTS_DIR)/11_eco.stamp flow/abstract.tcl $(COMMON))

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/views.stamp | $(RESULTS_DIR)/11_eco.odb
	SDC_VIEWS=1 VIEW_FILE=$@ $(LAYOUT) -log $(basename $@).log flow/abstract.tcl

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/views.stamp | $(RESULTS_DIR)/11_eco.odb
	SDC_VIEWS=1 VIEW_FILE=$@ CORNER=$(corner_$*) $(LAYOUT) -log $(basename $@).log flow/abstract.tcl

ifeq ($(LEVEL_KIND),top)
# The clean environment drops make's flags, so a dry run is passed on by hand
DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)
.PHONY: partition_views
partition_views:
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" FLOW_HOME="$(FLOW_HOME)" \
	  PDK_ROOT="$$PDK_ROOT" $(MAKE) $(DRY_RUN) -f tools/flow.mk LEVEL=bkr_layer PNR_THREADS=$(PNR_THREADS) views
$(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS): partition_views ;
$(RESULTS_DIR)/1_floorplan.stamp: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
endif

# Checks and pictures
CHECK_DEF ?= $(RESULTS_DIR)/6_detail_place.def
CHECK_FLOORPLAN = CHECK_DEF=$(CHECK_DEF) CHECK_SETTINGS=flow/$(LEVEL).mk \
	CHECK_LIMITS=signoff/$(LEVEL).limits.toml $(VIEWER) scripts/check_floorplan.tcl

check: $(RESULTS_DIR)/6_detail_place.odb
	$(CHECK_FLOORPLAN)

# Check a layout as it stands, such as the final one with CHECK_DEF, and run no stage before
.PHONY: check_only
check_only:
	$(CHECK_FLOORPLAN)

# Clock skew and macro lead of the final layout at SS and FF, against the specification's window at SS
CLOCK_DEF ?= $(RESULTS_DIR)/final.def
CLOCK_SPEF ?= $(RESULTS_DIR)/final.spef
.PHONY: clock_check
clock_check:
	@status=0; for corner in SS FF; do \
	  CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CORNER=$$corner LEAD_SLOW_MIN=40 LEAD_SLOW_MAX=80 \
	  $(VIEWER) scripts/clock_skew.tcl 2>&1 | grep -v '^read ' | tee $(RESULTS_DIR)/clock_$$corner.txt; \
	  grep -q '^clock check at .*: PASS' $(RESULTS_DIR)/clock_$$corner.txt || status=1; \
	done; exit $$status

# Picture of the final layout with its spare clusters outlined
# Give PICTURE_DEF and PICTURE_DIR to draw another build's layout elsewhere, with VIEWS_DIR for the
# partition's LEF that the top reads and PICTURE_COMMIT for the commit that the layout was built from.
PICTURE_DEF ?= $(RESULTS_DIR)/final.def
PICTURE_DIR ?= doc/images
PICTURE_WORK ?= $(RESULTS_DIR)
PICTURE_COMMIT ?= $(shell git rev-parse --short HEAD)
PICTURE_MARK_COLOUR = magenta
PICTURE_NAME ?= $(DESIGN_NAME)
PICTURE_TARGET ?= picture-$(subst bkr_,,$(DESIGN_NAME))
PICTURE = $(PICTURE_DIR)/$(PICTURE_NAME).png
PICTURE_MARKS = $(PICTURE_WORK)/picture_marks.mvg
PYTHON ?= python3

# Draw finely enough that the cells show, outline the clusters, then scale down to a small palette
# image. The date chunks are left out, so that the same layout gives the same file.
picture:
	@[ -s $(PICTURE_DEF) ] || { echo "picture: FAIL, no layout $(PICTURE_DEF)"; exit 1; }
	@mkdir -p $(PICTURE_DIR) $(PICTURE_WORK)
	@$(PYTHON) scripts/record_paths.py $(PICTURE_DEF) > $(PICTURE_WORK)/picture_layout.txt
	@echo "picture: $(DESIGN_NAME) from $(PICTURE_DEF), log in $(PICTURE_WORK)/picture.log"
	@PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_WORK)/picture.png PICTURE_MARKS=$(PICTURE_MARKS) \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_HIDE="$(PICTURE_HIDE)" \
	  PICTURE_MARK_COLOUR=$(PICTURE_MARK_COLOUR) $(VIEWER) flow/picture.tcl > $(PICTURE_WORK)/picture.log 2>&1 \
	  || { tail -5 $(PICTURE_WORK)/picture.log; exit 1; }
	@grep '^picture:' $(PICTURE_WORK)/picture.log
	@layout=$$(sed -n 1p $(PICTURE_WORK)/picture_layout.txt); \
	  note=$$(sed -n '2s/^/ /p' $(PICTURE_WORK)/picture_layout.txt); \
	  digest=$$(sha256sum $(PICTURE_DEF) | cut -c1-12); \
	  legend=$$(sed -n 's/^# //p' $(PICTURE_MARKS)); \
	  marks=$$(grep -v '^#' $(PICTURE_MARKS)); \
	  magick $(PICTURE_WORK)/picture.png $${marks:+-draw "$$marks"} -resize $(PICTURE_WIDTH)x -colors 64 \
	    -define png:exclude-chunks=date,time -set comment "Generated by make $(PICTURE_TARGET) \
	from $$layout (sha256 $$digest) of commit $(PICTURE_COMMIT).$$note \
	Spare cells outlined in $(PICTURE_MARK_COLOUR): $$legend." $(PICTURE) || exit 1; \
	  echo "picture: wrote $(PICTURE), $$(stat -c %s $(PICTURE)) bytes"

clean:
	rm -rf $(RESULTS_DIR)
