# Synthesis with gatesyn and equivalence with eqcheck

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LAYER_FILES := $(call design_files,designs/bkr_layer.json)
TOP_FILES := $(call design_files,design.json)

# Content stamps
# A stamp holds the hashes of its inputs and is rewritten only when one of them changes, so a step
# is redone when the content of an input changes and never for a date alone. The stamps stand
# beside the step's folder, which the step clears.
stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: synth synth-layer synth-top equiv equiv-layer equiv-top equiv-placed-layer \
  placed-layer-netlist stamps-force

synth: synth-layer synth-top
equiv: equiv-layer equiv-top
stamps-force:

# Synthesis reads the fast grade's functional mode, at which the layouts are closed
GRADE_SDC_bkr_layer = constraints/bkr_layer_1250.func.sdc
GRADE_SDC_bkr_top = constraints/bkr_top_1250.func.sdc

# Partition
synth-layer: build/synth/bkr_layer/synth.v

build/synth/bkr_layer.stamp: stamps-force
	@$(call stamp,$(LAYER_FILES) $(GRADE_SDC_bkr_layer) constraints/bkr_layer.func.sdc constraints/bkr_layer.common.sdc \
	  tools/synth.sh tools/synth.tcl)

build/synth/bkr_layer/synth.v: build/synth/bkr_layer.stamp
	tools/synth.sh bkr_layer $(GRADE_SDC_bkr_layer) "" 0 $(LAYER_FILES)

equiv-layer: build/eq/bkr_layer/pass

build/eq/bkr_layer.stamp: build/synth/bkr_layer/synth.v stamps-force
	@$(call stamp,$< build/synth/$(notdir $(basename $@)).stamp tools/equiv.sh tools/drop_ports.py)

build/eq/bkr_layer/pass: build/eq/bkr_layer.stamp
	tools/equiv.sh bkr_layer "clk" "" "rst_n"

# Placed partition, scan flops swapped and chains stitched, proved with scan_en at 0
PLACED_LAYER = build/pnr/bkr_layer/6_detail_place.v
equiv-placed-layer: build/eq/bkr_layer_placed/pass

placed-layer-netlist: build/synth/bkr_layer/synth.v
	$(MAKE) -f tools/flow.mk LEVEL=bkr_layer place

$(PLACED_LAYER): placed-layer-netlist ;

build/eq/bkr_layer_placed.stamp: $(PLACED_LAYER) stamps-force
	@$(call stamp,$< build/synth/bkr_layer.stamp tools/equiv.sh tools/drop_ports.py)

build/eq/bkr_layer_placed/pass: build/eq/bkr_layer_placed.stamp
	EQ_NETLIST=$(PLACED_LAYER) EQ_WORK=build/eq/bkr_layer_placed tools/equiv.sh bkr_layer "clk" "" "rst_n"

# Top level, with the partition as a black box and flops with a set and clear for the TAP
synth-top: build/synth/bkr_top/synth.v

build/synth/bkr_top.stamp: stamps-force
	@$(call stamp,$(TOP_FILES) $(GRADE_SDC_bkr_top) constraints/bkr_top.func.sdc constraints/bkr_top.common.sdc \
	  tools/synth.sh tools/synth.tcl)

build/synth/bkr_top/synth.v: build/synth/bkr_top.stamp
	tools/synth.sh bkr_top $(GRADE_SDC_bkr_top) "bkr_layer" 1 $(TOP_FILES)

equiv-top: build/eq/bkr_top/pass

build/eq/bkr_top.stamp: build/synth/bkr_top/synth.v stamps-force
	@$(call stamp,$< build/synth/$(notdir $(basename $@)).stamp tools/equiv.sh tools/drop_ports.py)

build/eq/bkr_top/pass: build/eq/bkr_top.stamp
	tools/equiv.sh bkr_top "clk tck" "bkr_layer" "rst_n trst_n"
