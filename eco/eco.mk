# ==============================================================================
# eco.mk  Release 1.4 sources, patched copies of release 1.3's
# ==============================================================================

# The released RTL, bench, model and cases stay as they are, so that make
# still rebuilds release 1.3. Release 1.4's are copies with the patches in
# eco/ applied.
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
final-eco:  metal-eco eco-gds eco-views eco-synth eco-cases
