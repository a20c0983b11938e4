# Analysis of the final layouts with the router

# Causes of the repair buffers of both final layouts, one corner a session
# The steps that take buffers off work on a copy in the output folder and route it again there.
# The setup trial takes off buffers with ample slack on small nets, and puts back those that break
# a limit or a path, round by round, until a round breaks nothing.
.PHONY: hold-causes
HOLD_CAUSES_PNR ?= build/pnr
HOLD_CAUSES_OUT ?= build/hold_causes
HOLD_CAUSES_VIEWS ?= build/views
HOLD_CAUSES_LEVELS = bkr_layer bkr_top
HOLD_CAUSES_ROUNDS ?= 20
HOLD_CAUSES_TRIAL ?= --slack-min 100 --fanout-max 8
HOLD_CAUSES_RUN = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(KIT_DIR) HOLD_CAUSES_PNR=$(abspath $(HOLD_CAUSES_PNR)) \
  HOLD_CAUSES_OUT=$(abspath $(HOLD_CAUSES_OUT)) HOLD_CAUSES_VIEWS=$(abspath $(HOLD_CAUSES_VIEWS))
define hold_causes_step
	log=$(HOLD_CAUSES_OUT)/$(1)/$(2).log; \
	$(HOLD_CAUSES_RUN) HOLD_CAUSES_LEVEL=$(1) HOLD_CAUSES_STEP=$(2) \
	  laypnr -threads $(JOBS) -no_splash -exit scripts/hold_causes.tcl > $$log 2>&1 \
	  || { tail -5 $$log; exit 1; }; \
	grep '^hold_causes:' $$log
endef

hold-causes:
	@for level in $(HOLD_CAUSES_LEVELS); do \
	  mkdir -p $(HOLD_CAUSES_OUT)/$$level; rm -f $(HOLD_CAUSES_OUT)/$$level/setup_settled.txt; \
	  for step in hold hold_stripped setup; do $(call hold_causes_step,$$level,$$step); done; \
	done
	$(PYTHON) scripts/hold_causes.py --out $(HOLD_CAUSES_OUT) --candidates $(HOLD_CAUSES_TRIAL)
	@for round in $$(seq $(HOLD_CAUSES_ROUNDS)); do \
	  for level in $(HOLD_CAUSES_LEVELS); do \
	    [ -f $(HOLD_CAUSES_OUT)/$$level/setup_settled.txt ] && continue; \
	    echo "hold-causes: setup trial, round $$round"; \
	    $(call hold_causes_step,$$level,setup_stripped); \
	  done; \
	  $(PYTHON) scripts/hold_causes.py --out $(HOLD_CAUSES_OUT) --refine || exit 1; \
	done
	$(PYTHON) scripts/hold_causes.py --out $(HOLD_CAUSES_OUT)
