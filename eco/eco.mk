# ==============================================================================
# eco.mk  Release 1.4 sources, patched copies of release 1.3's
# ==============================================================================

# The Makefile of commit 9bbd8d2 includes this file and eco/bench.mk, and its
# make release builds release 1.4 by them. The sources of later commits hold
# the patches already, so neither file is included there. Release 1.4's
# sources are copies of release 1.3's with the patches in eco/ applied.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb model tests macros design.json

$(ECO_SRC)/patched.txt: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sha256sum $(ECO_PATCHES) > $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/patched.txt

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The netlist that equivalence compares release 1.4's layout with
ECO_SYNTH_DIR     := $(ECO_DIR)/synth/mle_top
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/mle_top.v
ECO_SYNTH_FILES    = $(addprefix $(ECO_SRC)/,$(FILES_mle_top))

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/patched.txt $(SDC_FILES_mle_top) tools/synth.tcl tools/tools.mk
	$(call synthesize,mle_top,$(SYNTH_SDC_mle_top),$(RESETS_mle_top),$(BOXES_mle_top),$(ECO_SYNTH_FILES),$(ECO_SYNTH_DIR))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Metal ECO on release 1.3's routed top
# ------------------------------------------------------------------------------

# Stage 9_metal_eco starts from the top's final stage, with its extracted
# parasitics and plain constraints, and changes only spare cells' connections
# and the changed nets' wires.
ECO_STAGE   := 9_metal_eco
ECO_START   := $(BUILD)/mle_top/$(FINAL_STAGE)
ECO_LAYOUT  := $(BUILD)/mle_top/$(ECO_STAGE)
ECO_SCRIPTS := flow/metal_eco.tcl flow/load.tcl flow/settings/mle_top.tcl $(PNR_OPTIONS)

.NOTINTERMEDIATE: $(ECO_LAYOUT).odb $(ECO_LAYOUT).def $(ECO_LAYOUT).v

$(ECO_LAYOUT).odb $(ECO_LAYOUT).def $(ECO_LAYOUT).v &: $(ECO_START).odb $(ECO_START).spef \
    $(call resolved_sdcs,mle_top,$(FINAL_STAGE)) $(ECO_SCRIPTS) $(VIEWS_mle_top)
	$(call run_stage,mle_top,metal_eco,$(ECO_STAGE),ECO_START_DB=$(ECO_START).odb ECO_START_STAGE=$(FINAL_STAGE) \
	  ECO_SPEF=$(ECO_START).spef ECO_SDC_DIR=$(BUILD)/mle_top/sdc ECO_MODES='$(RESOLVE_MODES)')

# Parasitics and plain constraints of the ECO's layout, as of every timed stage
RESOLVE_CORNERS_$(ECO_STAGE) := SS TT FF
$(eval $(call extract_rule,mle_top,$(ECO_STAGE)))
$(foreach mode,$(RESOLVE_MODES),$(foreach corner,$(RESOLVE_CORNERS_$(ECO_STAGE)),\
  $(eval $(call resolve_rule,mle_top,$(ECO_STAGE),$(mode),$(corner)))))

# Timing of the ECO's layout on its own extraction, with the paths through
# each spare used
$(ECO_LAYOUT)_final_timing.rpt: $(ECO_LAYOUT).odb $(ECO_LAYOUT).spef $(call resolved_sdcs,mle_top,$(ECO_STAGE)) \
    flow/stage_timing.tcl flow/load.tcl flow/settings/mle_top.tcl
	$(call run_stage,mle_top,stage_timing,$(ECO_STAGE)_final_timing,TIMING_STAGE=$(ECO_STAGE) \
	  TIMING_THROUGH=$(ECO_LAYOUT)_spares.tsv ECO_MODES='$(RESOLVE_MODES)')
	grep -E '^$(ECO_STAGE)_final ' $@

# GDS, with release 1.3's lane
ECO_GDS := $(BUILD)/mle_top/metal_eco.gds
$(ECO_GDS): $(ECO_LAYOUT).def flow/stream.py $(STREAM_BLOCK_GDS_mle_top)
	$(call stream,mle_top,$<,$@)

# The top's views of release 1.4, one session for each corner
ECO_VIEW_DIR  := $(BUILD)/mle_top/views_1.4
ECO_VIEW_LEF  := $(ECO_VIEW_DIR)/mle_top.lef
ECO_VIEW_LIBS := $(foreach corner,ss tt ff,$(ECO_VIEW_DIR)/mle_top_$(corner).lib)

$(ECO_VIEW_DIR)/mle_top_%.lib: $(ECO_LAYOUT).odb $(ECO_LAYOUT).spef flow/abstract.tcl $(SDC_FILES_mle_top) \
    $(ROUTED_LANE_LEF) $(ROUTED_LANE_LIBS)
	$(call run_stage,mle_top,abstract,views_1.4_$*,VIEW_STAGE=$(ECO_STAGE) VIEW_SPEF=$(ECO_LAYOUT).spef \
	  VIEW_CORNER=$(CORNER_NAME_$*) VIEW_DIR=$(ECO_VIEW_DIR) VIEW_LEF=$(if $(filter ss,$*),1,0))

$(ECO_VIEW_LEF): $(ECO_VIEW_DIR)/mle_top_ss.lib

.PHONY: metal-eco eco-gds eco-views final-eco
metal-eco:  $(ECO_LAYOUT).odb
eco-gds:    $(ECO_GDS)
eco-views:  $(ECO_VIEW_LEF) $(ECO_VIEW_LIBS)
final-eco:  metal-eco eco-gds eco-views eco-synth eco-cases $(ECO_LAYOUT)_final_timing.rpt

# ------------------------------------------------------------------------------
# Netlist checks of release 1.4
# ------------------------------------------------------------------------------

# The power ratios, the SRAM enable and clock checks and memory BIST run on
# release 1.4's top netlist and release 1.3's lane, with the patched RTL and
# bench, in folders of their own. The released RTL stays the RTL of every
# other rule, so that nothing is synthesized or laid out again.
ECO_NETLIST_CHECKS := power-ratios sram-enables sram-clocks mbist-netlist
eco_netlist_make = $(MAKE) --no-print-directory $(1) PT_DIR=$(ECO_DIR)/power_timing \
  SRAM_DIR=$(ECO_DIR)/sram_enables SRAM_CLOCK_DIR=$(ECO_DIR)/sram_clocks \
  PT_STAGE_mle_top=$(ECO_STAGE) PT_NETLIST_mle_top=$(ECO_LAYOUT).v PT_DB_mle_top=$(ECO_LAYOUT).odb \
  PT_SPEF_mle_top=$(ECO_LAYOUT).spef SRAM_RTL='$(ECO_RTL)' PT_BENCH='$(ECO_PACKAGE) $(ECO_BENCH_FILES)'

.PHONY: eco-netlist-checks
eco-netlist-checks: $(ECO_LAYOUT).v $(ECO_LAYOUT).spef $(ECO_CASES_STAMP)
	$(foreach check,$(ECO_NETLIST_CHECKS),$(call eco_netlist_make,$(check)) &&) true

# ------------------------------------------------------------------------------
# Hand-off of release 1.4
# ------------------------------------------------------------------------------

# The top's changed views. Its LEF must equal release 1.3's byte for byte,
# and the GDS differs from release 1.3's in metal and via layers alone, as
# the layer-by-layer comparison lists them for the mask change.
ECO_HANDOFF_DIR    := $(BUILD)/handoff_1.4/mle_top
ECO_GDS_BASE_LAYER := 18
KLAYOUT_PYTHON     ?= $(or $(PYTHON_EXE),python3)

$(eval $(call handoff_copy,$(ECO_GDS),$(ECO_HANDOFF_DIR)/mle_top.gds))
$(eval $(call handoff_copy,$(ECO_LAYOUT).v,$(ECO_HANDOFF_DIR)/mle_top.v))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(ECO_VIEW_DIR)/mle_top_$(corner).lib,$(ECO_HANDOFF_DIR)/mle_top_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(BUILD)/mle_top/sdc/$(ECO_STAGE)_$(mode)_$(CORNER_NAME_$(corner)).sdc,\
    $(ECO_HANDOFF_DIR)/mle_top_$(mode)_$(corner).sdc))))

$(ECO_HANDOFF_DIR)/mle_top.lef: $(ECO_VIEW_LEF) $(TOP_VIEW_LEF)
	cmp $(ECO_VIEW_LEF) $(TOP_VIEW_LEF) || { echo "FAIL  release 1.4's LEF differs from release 1.3's"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_DIR)/mle_top_%.spef: $(ECO_LAYOUT).spef
	mkdir -p $(@D)
	sed '1,10s/^\*DATE .*/*DATE ""/' $< > $@

$(ECO_HANDOFF_DIR)/MASK_CHANGES.txt: $(ECO_GDS) $(BUILD)/mle_top/final.gds scripts/gds_layers.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(BUILD)/mle_top/final.gds $(ECO_GDS) \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --base-max-layer $(ECO_GDS_BASE_LAYER) --out $@.tmp
	sed -e 's|^base .*|base release 1.3 mle_top.gds|' -e 's|^eco .*|eco  release 1.4 mle_top.gds|' $@.tmp > $@
	rm $@.tmp

ECO_HANDOFF_VIEWS := $(addprefix $(ECO_HANDOFF_DIR)/,mle_top.gds mle_top.lef mle_top.v MASK_CHANGES.txt \
  $(foreach corner,$(HANDOFF_CORNERS),mle_top_$(corner).lib) $(foreach corner,$(HANDOFF_SPEFS),mle_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),mle_top_$(mode)_$(corner).sdc)))

$(ECO_HANDOFF_DIR)/MANIFEST.txt: $(ECO_HANDOFF_VIEWS) scripts/handoff_manifest.py
	cd $(ECO_HANDOFF_DIR) && python3 $(CURDIR)/scripts/handoff_manifest.py --level mle_top --out MANIFEST.txt \
	  --repository $(CURDIR) \
	  --file mle_top.gds GDS - "make eco-gds: flow/stream.py" \
	  --file mle_top.lef LEF - "make eco-views: flow/abstract.tcl, equal to release 1.3's" \
	  $(foreach corner,$(HANDOFF_CORNERS),--file mle_top_$(corner).lib Liberty $(CORNER_NAME_$(corner)) \
	    "make eco-views: flow/abstract.tcl") \
	  --file mle_top.v Netlist - "make metal-eco: flow/metal_eco.tcl" \
	  $(foreach corner,$(HANDOFF_SPEFS),--file mle_top_$(corner).spef SPEF $(CORNER_NAME_$(corner)) \
	    "make handoff-1.4: flow/extract.tcl") \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--file mle_top_$(mode)_$(corner).sdc SDC \
	    "$(mode) $(CORNER_NAME_$(corner))" "make handoff-1.4: flow/resolve_sdc.tcl")) \
	  --file MASK_CHANGES.txt "Mask change list" - "make handoff-1.4: scripts/gds_layers.py"

.PHONY: handoff-1.4
handoff-1.4: $(ECO_HANDOFF_DIR)/MANIFEST.txt
	@grep -E '^layers changed' $(ECO_HANDOFF_DIR)/MASK_CHANGES.txt
	@echo "PASS  handoff-1.4: $(ECO_HANDOFF_DIR)"

# The comparison must fail on a copy with a front-end shape added and on one
# with a cell moved.
.PHONY: gds-layers-test
gds-layers-test: $(ECO_GDS) $(BUILD)/mle_top/final.gds scripts/gds_layers.py scripts/gds_layers_test.sh
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) scripts/gds_layers_test.sh $(BUILD)/mle_top/final.gds $(ECO_GDS) \
	  $(PLATFORM_DIR)/KLayout/asap7.lyp $(ECO_DIR)/gds_layers_test
