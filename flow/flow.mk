# ==============================================================================
# flow.mk  Floorplan, power grid, scan and placement stages
# ==============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
FLOW_SCRIPTS := flow/load.tcl flow/settings/$$*.tcl

# The lane's placed abstract stands for every lane instance at the top.
LANE_VIEWS := $(BUILD)/mle_lane/mle_lane.lef $(BUILD)/mle_lane/mle_lane_ss.lib
VIEWS_mle_lane :=
VIEWS_mle_top  := $(LANE_VIEWS)

# Cells are drawn only where a row is at least a pixel high.
PICTURE_WIDTH_mle_lane := 800
PICTURE_WIDTH_mle_top  := 1600

stage_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST_$(1)) SDC_FILE=$(FLOW_SDC_$(1)) \
  LANE_LEF=$(BUILD)/mle_lane/mle_lane.lef LANE_LIB=$(BUILD)/mle_lane/mle_lane_ss.lib

# $(call run_stage,level,script,log)
define run_stage
	mkdir -p $(BUILD)/$(1)
	$(call stage_env,$(1)) $(PNR) -exit flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/$(3).log; exit 1)
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Every checkpoint stays, so that a later stage can start from it.
.NOTINTERMEDIATE: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_pdn.odb $(BUILD)/%/3_scan.odb \
  $(BUILD)/%/4_place.odb $(BUILD)/%/4_place.def $(BUILD)/%/4_place.v

$(BUILD)/%/1_floorplan.odb: $$(SYNTH_NETLIST_$$*) $$(SDC_FILES_$$*) $$(VIEWS_$$*) \
    flow/floorplan.tcl flow/floorplan_$$*.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,floorplan,1_floorplan)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,pdn,2_pdn)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_pdn.odb flow/scan.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,scan,3_scan)

$(BUILD)/%/4_place.odb $(BUILD)/%/4_place.def $(BUILD)/%/4_place.v: $(BUILD)/%/3_scan.odb \
    flow/place.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,place,4_place)

$(LANE_VIEWS) &: $(BUILD)/mle_lane/4_place.odb flow/abstract.tcl $(SDC_FILES_mle_lane)
	$(call run_stage,mle_lane,abstract,5_abstract)

# The bump feed points go to the top's sign-off as a committed file.
signoff/mle_top_power.toml: $(BUILD)/mle_top/2_pdn.odb
	cp $(BUILD)/mle_top/power_sources.toml $@

# ------------------------------------------------------------------------------
# Pictures and floorplan checks
# ------------------------------------------------------------------------------

$(BUILD)/%/4_place.png: $(BUILD)/%/4_place.def flow/picture.tcl
	$(call stage_env,$*) PICTURE_STAGE=4_place PICTURE_WIDTH=$(PICTURE_WIDTH_$*) PICTURE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/picture.log; exit 1)

# The pictures kept in runs/, cut to a small palette
runs/%_place.png: $(BUILD)/%/4_place.png
	convert $< -resize 800x -colors 64 $@

check-floorplan-%: $(BUILD)/%/4_place.def
	$(call stage_env,$*) CHECK_DEF=$< $(OPENROAD) -exit scripts/check_floorplan.tcl \
	  2>&1 | grep -E '^(PASS|MISS|INFO  |[0-9]+ misses)'

# The check must fail on damaged copies of the placed lane.
check-floorplan-test: $(BUILD)/mle_lane/4_place.def
	BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD=$(OPENROAD) scripts/check_floorplan_test.sh

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: floorplan-lane pdn-lane scan-lane place-lane abstract-lane picture-lane
.PHONY: floorplan-top pdn-top scan-top place-top picture-top power-sources-top
.PHONY: check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-test
floorplan-lane: $(BUILD)/mle_lane/1_floorplan.odb
pdn-lane:       $(BUILD)/mle_lane/2_pdn.odb
scan-lane:      $(BUILD)/mle_lane/3_scan.odb
place-lane:     $(BUILD)/mle_lane/4_place.odb
abstract-lane:  $(LANE_VIEWS)
picture-lane:   $(BUILD)/mle_lane/4_place.png
floorplan-top:  $(BUILD)/mle_top/1_floorplan.odb
pdn-top:        $(BUILD)/mle_top/2_pdn.odb
scan-top:       $(BUILD)/mle_top/3_scan.odb
place-top:      $(BUILD)/mle_top/4_place.odb
picture-top:    $(BUILD)/mle_top/4_place.png
power-sources-top: signoff/mle_top_power.toml
check-floorplan-lane: check-floorplan-mle_lane
check-floorplan-top:  check-floorplan-mle_top
check-floorplan: check-floorplan-mle_lane check-floorplan-mle_top

PLACED_DEF_mle_lane     := $(BUILD)/mle_lane/4_place.def
PLACED_NETLIST_mle_lane := $(BUILD)/mle_lane/4_place.v
PLACED_DEF_mle_top      := $(BUILD)/mle_top/4_place.def
PLACED_NETLIST_mle_top  := $(BUILD)/mle_top/4_place.v

clean::
	rm -rf $(BUILD)/mle_lane $(BUILD)/mle_top
