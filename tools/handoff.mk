# Hand-off views of both levels and of the narrow top, written by laypnr from the signed-off layouts

HANDOFF_DIR = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_MANIFEST = runs/handoff-manifest.txt
HANDOFF_THREADS ?= $(JOBS)
HANDOFF_LAYOUT = laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_TIMER = sta -threads $(HANDOFF_THREADS) -no_splash -exit

# Name the commit of the layouts when they were built from another one
HANDOFF_LAYOUT_COMMIT ?= HEAD
HANDOFF_NARROW_LAYOUT_COMMIT ?= $(HANDOFF_LAYOUT_COMMIT)

# Inputs, as make signoff-layer and make signoff-top leave them
HANDOFF_TOP_PNR = build/pnr/bkr_top
HANDOFF_TOP_OUT = build/signoff/top_full
HANDOFF_LAYER_OUT = build/signoff/layer_full
HANDOFF_CORNERS = SS TT FF
handoff_view_slow = SS
handoff_view_typical = TT
handoff_view_fast = FF
HANDOFF_INPUTS = $(HANDOFF_TOP_PNR)/11_eco.odb $(HANDOFF_TOP_PNR)/final.gds $(HANDOFF_TOP_PNR)/final.def \
  build/pnr/bkr_layer/final.gds build/views/bkr_layer.lef \
  $(foreach view,slow typical fast,build/views/bkr_layer_$(view).lib) \
  $(foreach out,$(HANDOFF_TOP_OUT) $(HANDOFF_LAYER_OUT),$(out)/layout/final.v $(out)/layout/final.def \
    $(foreach corner,$(HANDOFF_CORNERS),$(out)/parasitics/$(corner).spef))

# Files copied as they are, destination and source
HANDOFF_COPIES = \
  bkr_top/bkr_top.gds:$(HANDOFF_TOP_PNR)/final.gds \
  bkr_top/bkr_top.def:$(HANDOFF_TOP_OUT)/layout/final.def \
  bkr_top/bkr_top.v:$(HANDOFF_TOP_OUT)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),bkr_top/bkr_top_$(corner).spef:$(HANDOFF_TOP_OUT)/parasitics/$(corner).spef) \
  bkr_layer/bkr_layer.gds:build/pnr/bkr_layer/final.gds \
  bkr_layer/bkr_layer.def:$(HANDOFF_LAYER_OUT)/layout/final.def \
  bkr_layer/bkr_layer.v:$(HANDOFF_LAYER_OUT)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),bkr_layer/bkr_layer_$(corner).spef:$(HANDOFF_LAYER_OUT)/parasitics/$(corner).spef) \
  bkr_layer/bkr_layer.lef:build/views/bkr_layer.lef \
  $(foreach view,slow typical fast,bkr_layer/bkr_layer_$(view).lib:build/views/bkr_layer_$(view).lib)

# Mode files of the top, standard grade (clk 841.75 ps) and fast grade (clk 800 ps)
HANDOFF_CONSTRAINTS = $(foreach grade,bkr_top bkr_top_1250,$(foreach mode,func shift mbist,bkr_top/$(grade).$(mode).sdc))

# Sessions of the top's views
# The layout tool reads the flow's database of the top, and each Liberty session has one corner
# and the partition's view of that corner loaded.
HANDOFF_VIEW_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(KIT_DIR) RESULTS_DIR=$(CURDIR)/$(HANDOFF_TOP_PNR) \
  VIEW_TIMER_SETTINGS=$(CURDIR)/tools/view_timing.tcl
handoff_session = $(HANDOFF_VIEW_ENV) $(1) VIEW_FILE=$(HANDOFF_DIR)/bkr_top/$(2) \
  $(HANDOFF_LAYOUT) flow/top_views.tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
  || { tail -5 $(HANDOFF_WORK)/$(2).log; exit 1; }; \
  tail -1 $(HANDOFF_WORK)/$(2).log

HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check \
  --timer "$(HANDOFF_TIMER)" --platform $(KIT_DIR) --layer-out $(HANDOFF_LAYER_OUT) \
  --top-out $(HANDOFF_TOP_OUT)

.PHONY: handoff handoff-views handoff-check handoff-selftest handoff-manifest

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views && \
	$(MAKE) --no-print-directory handoff-views-narrow && \
	$(MAKE) --no-print-directory handoff-check && \
	$(MAKE) --no-print-directory handoff-check-narrow && \
	$(MAKE) --no-print-directory handoff-selftest && \
	$(MAKE) --no-print-directory handoff-manifest && \
	echo "handoff: done in $$(( $$(date +%s) - start )) s"

handoff-views:
	@missing=""; for input in $(HANDOFF_INPUTS); do [ -s $$input ] || missing="$$missing $$input"; done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: missing$$missing; run make signoff-layer and make signoff-top first"; exit 1; fi
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/bkr_top $(HANDOFF_DIR)/bkr_layer $(HANDOFF_WORK)
	@for copy in $(HANDOFF_COPIES); do cp $${copy#*:} $(HANDOFF_DIR)/$${copy%%:*}; done
	@echo "handoff: copied $(words $(HANDOFF_COPIES)) files of the layouts"

# Bump table, the same map as the one that fed the sign-off's drop analysis
# The feed points are compared without the header, which names the layout they were read from.
	$(PYTHON) scripts/bump_map.py --def $(HANDOFF_TOP_PNR)/final.def \
	  --table $(HANDOFF_DIR)/bkr_top/bkr_top.bumps.csv --sources $(HANDOFF_WORK)/power_sources.toml
	@grep -v '^#' $(HANDOFF_WORK)/power_sources.toml > $(HANDOFF_WORK)/power_sources.points
	@grep -v '^#' $(TOP_SOURCES) > $(HANDOFF_WORK)/committed_sources.points
	@cmp -s $(HANDOFF_WORK)/power_sources.points $(HANDOFF_WORK)/committed_sources.points || \
	  { echo "handoff: the bump map differs from $(TOP_SOURCES), which the sign-off read"; exit 1; }

# LEF with the bump pads as supply pins
	@$(call handoff_session,SDC_FILE=$(CURDIR)/constraints/bkr_top.func.sdc CORNER=SS \
	  ADDITIONAL_LIBS=$(CURDIR)/build/views/bkr_layer_slow.lib VIEW_BUMPS=$(HANDOFF_DIR)/bkr_top/bkr_top.bumps.csv,bkr_top.lef)

# Liberty of each corner, written from constraints without port drivers
	@$(foreach view,slow typical fast,$(call handoff_session,SDC_FILE=$(CURDIR)/constraints/bkr_top.func.sdc \
	  SDC_VIEWS=1 CORNER=$(handoff_view_$(view)) ADDITIONAL_LIBS=$(CURDIR)/build/views/bkr_layer_$(view).lib \
	  VIEW_SPEF=$(CURDIR)/$(HANDOFF_TOP_OUT)/parasitics/$(handoff_view_$(view)).spef,bkr_top_$(view).lib);)

# Constraints of each mode at both grades, standalone
# The fast grade's files keep the grade in their names, bkr_top_1250.MODE.sdc, like their sources.
	@$(foreach sdc,$(HANDOFF_CONSTRAINTS),$(call handoff_session,SDC_FILE=$(CURDIR)/constraints/$(notdir $(sdc)) \
	  CORNER_LIBS_SLOW=$(CURDIR)/build/views/bkr_layer_slow.lib \
	  CORNER_LIBS_FAST=$(CURDIR)/build/views/bkr_layer_fast.lib,$(notdir $(sdc)));)

handoff-check:
	$(HANDOFF_CHECK) --report $(HANDOFF_DIR)/check.txt

handoff-selftest:
	$(HANDOFF_CHECK) --selftest

handoff-manifest:
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --out $(HANDOFF_MANIFEST) \
	  --layout-commit $(HANDOFF_LAYOUT_COMMIT) --copied $(foreach copy,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(copy)))) \
	  --constraints $(HANDOFF_CONSTRAINTS) \
	  --narrow-layout-commit $(HANDOFF_NARROW_LAYOUT_COMMIT) \
	  --narrow-copied $(foreach copy,$(HANDOFF_NARROW_COPIES),$(firstword $(subst :, ,$(copy)))) \
	  --narrow-constraints $(HANDOFF_NARROW_CONSTRAINTS)

# Narrow top
# Its views keep the cell's name, bkr_top, in a folder of their own, and are written and checked as
# the top's are, from its own layout, sign-off runs and feed points.
.PHONY: handoff-views-narrow handoff-check-narrow
HANDOFF_NARROW = bkr_top_narrow
HANDOFF_NARROW_PNR = build/pnr/bkr_top_narrow
HANDOFF_NARROW_OUT = build/signoff/narrow_full
HANDOFF_NARROW_WORK = $(HANDOFF_WORK)/narrow
HANDOFF_NARROW_INPUTS = $(HANDOFF_NARROW_PNR)/11_eco.odb $(HANDOFF_NARROW_PNR)/final.gds \
  $(HANDOFF_NARROW_PNR)/final.def build/views/bkr_layer.lef \
  $(foreach view,slow typical fast,build/views/bkr_layer_$(view).lib) \
  $(HANDOFF_NARROW_OUT)/layout/final.v $(HANDOFF_NARROW_OUT)/layout/final.def \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NARROW_OUT)/parasitics/$(corner).spef)

HANDOFF_NARROW_COPIES = \
  $(HANDOFF_NARROW)/bkr_top.gds:$(HANDOFF_NARROW_PNR)/final.gds \
  $(HANDOFF_NARROW)/bkr_top.def:$(HANDOFF_NARROW_OUT)/layout/final.def \
  $(HANDOFF_NARROW)/bkr_top.v:$(HANDOFF_NARROW_OUT)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NARROW)/bkr_top_$(corner).spef:$(HANDOFF_NARROW_OUT)/parasitics/$(corner).spef)

HANDOFF_NARROW_CONSTRAINTS = $(foreach grade,bkr_top bkr_top_1250,$(foreach mode,func shift mbist,$(HANDOFF_NARROW)/$(grade).$(mode).sdc))

HANDOFF_NARROW_VIEW_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(KIT_DIR) RESULTS_DIR=$(CURDIR)/$(HANDOFF_NARROW_PNR) \
  VIEW_TIMER_SETTINGS=$(CURDIR)/tools/view_timing.tcl
handoff_narrow_session = $(HANDOFF_NARROW_VIEW_ENV) $(1) VIEW_FILE=$(HANDOFF_DIR)/$(HANDOFF_NARROW)/$(2) \
  $(HANDOFF_LAYOUT) flow/top_views.tcl > $(HANDOFF_NARROW_WORK)/$(2).log 2>&1 \
  || { tail -5 $(HANDOFF_NARROW_WORK)/$(2).log; exit 1; }; \
  tail -1 $(HANDOFF_NARROW_WORK)/$(2).log

handoff-views-narrow:
	@missing=""; for input in $(HANDOFF_NARROW_INPUTS); do [ -s $$input ] || missing="$$missing $$input"; done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: missing$$missing; run make signoff-layer and make signoff-narrow first"; exit 1; fi
	rm -rf $(HANDOFF_DIR)/$(HANDOFF_NARROW) $(HANDOFF_NARROW_WORK)
	mkdir -p $(HANDOFF_DIR)/$(HANDOFF_NARROW) $(HANDOFF_NARROW_WORK)
	@for copy in $(HANDOFF_NARROW_COPIES); do cp $${copy#*:} $(HANDOFF_DIR)/$${copy%%:*}; done
	@echo "handoff: copied $(words $(HANDOFF_NARROW_COPIES)) files of the narrow top's layout"

# Bump table of the narrow top, checked against the feed points that its sign-off read
	$(PYTHON) scripts/bump_map.py --def $(HANDOFF_NARROW_PNR)/final.def --rails-by rows \
	  --table $(HANDOFF_DIR)/$(HANDOFF_NARROW)/bkr_top.bumps.csv --sources $(HANDOFF_NARROW_WORK)/power_sources.toml
	@grep -v '^#' $(HANDOFF_NARROW_WORK)/power_sources.toml > $(HANDOFF_NARROW_WORK)/power_sources.points
	@grep -v '^#' $(NARROW_SOURCES) > $(HANDOFF_NARROW_WORK)/committed_sources.points
	@cmp -s $(HANDOFF_NARROW_WORK)/power_sources.points $(HANDOFF_NARROW_WORK)/committed_sources.points || \
	  { echo "handoff: the narrow top's bump map differs from $(NARROW_SOURCES), which the sign-off read"; exit 1; }

# LEF with the bump pads as supply pins
	@$(call handoff_narrow_session,SDC_FILE=$(CURDIR)/constraints/bkr_top.func.sdc CORNER=SS \
	  ADDITIONAL_LIBS=$(CURDIR)/build/views/bkr_layer_slow.lib \
	  VIEW_BUMPS=$(HANDOFF_DIR)/$(HANDOFF_NARROW)/bkr_top.bumps.csv,bkr_top.lef)

# Liberty of each corner
	@$(foreach view,slow typical fast,$(call handoff_narrow_session,SDC_FILE=$(CURDIR)/constraints/bkr_top.func.sdc \
	  SDC_VIEWS=1 CORNER=$(handoff_view_$(view)) ADDITIONAL_LIBS=$(CURDIR)/build/views/bkr_layer_$(view).lib \
	  VIEW_SPEF=$(CURDIR)/$(HANDOFF_NARROW_OUT)/parasitics/$(handoff_view_$(view)).spef,bkr_top_$(view).lib);)

# Constraints of each mode at both grades
	@$(foreach sdc,$(HANDOFF_NARROW_CONSTRAINTS),$(call handoff_narrow_session,SDC_FILE=$(CURDIR)/constraints/$(notdir $(sdc)) \
	  CORNER_LIBS_SLOW=$(CURDIR)/build/views/bkr_layer_slow.lib \
	  CORNER_LIBS_FAST=$(CURDIR)/build/views/bkr_layer_fast.lib,$(notdir $(sdc)));)

handoff-check-narrow:
	$(PYTHON) scripts/handoff_check.py --dir $(HANDOFF_DIR) --top-folder $(HANDOFF_NARROW) \
	  --work $(HANDOFF_NARROW_WORK)/check --timer "$(HANDOFF_TIMER)" --platform $(KIT_DIR) \
	  --layer-out $(HANDOFF_LAYER_OUT) --top-out $(HANDOFF_NARROW_OUT) --report $(HANDOFF_DIR)/$(HANDOFF_NARROW)/check.txt
