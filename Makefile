# ==============================================================================
# Makefile  Synthesis, layout, equivalence and sign-off runs
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

include tools/tools.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The RTL lists of the sign-off design files, else every file under rtl/ with
# packages first. Behavioural SRAM models are for simulation only.
rtl_files = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
json_files = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' $(1))

RTL_COMMON := $(wildcard rtl/common/*.sv)
RTL_LANE   := $(wildcard rtl/lane/*.sv)
RTL_TOP    := $(wildcard rtl/top/*.sv)

FILES_mle_lane := $(if $(wildcard designs/mle_lane.json),$(call json_files,designs/mle_lane.json),$(call rtl_files,$(RTL_COMMON) $(RTL_LANE)))
FILES_mle_top  := $(if $(wildcard design.json),$(call json_files,design.json),$(call rtl_files,$(RTL_COMMON) $(RTL_LANE) $(RTL_TOP)))

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

BUILD     := build
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv
EARLY_DIR := $(BUILD)/signoff-early

LEVELS := mle_lane mle_top

RESETS_mle_lane := core_rst_n
RESETS_mle_top  := core_rst_n fabric_rst_n
CLOCKS_mle_lane := core_clk
CLOCKS_mle_top  := core_clk fabric_clk
BOXES_mle_lane  :=
BOXES_mle_top   := mle_lane

# Constraints by mode; synthesis takes the functional mode, layout the flow's
$(foreach level,$(LEVELS),$(foreach mode,func mbist shift flow,$(eval SDC_$(level)_$(mode) := constraints/$(level)_$(mode).sdc)))
$(foreach level,$(LEVELS),$(eval SDC_FILES_$(level) := $(wildcard constraints/$(level)*.sdc constraints/$(level).tcl)))
$(foreach level,$(LEVELS),$(eval SYNTH_SDC_$(level) := $(SDC_$(level)_func)))
$(foreach level,$(LEVELS),$(eval FLOW_SDC_$(level) := $(SDC_$(level)_flow)))

# Synthesized netlists, the input of layout
$(foreach level,$(LEVELS),$(eval SYNTH_NETLIST_$(level) := $(SYNTH_DIR)/$(level)/$(level).v))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

-include flow/flow.mk

# Placed views that layout leaves, unless its own make file names them
PLACED_DEF_mle_lane     ?= $(BUILD)/mle_lane/4_place.def
PLACED_NETLIST_mle_lane ?= $(BUILD)/mle_lane/4_place.v

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth synth-lane synth-top
synth: synth-lane synth-top
synth-lane: $(SYNTH_NETLIST_mle_lane)
synth-top: $(SYNTH_NETLIST_mle_top)

$(SYNTH_DIR)/%.v: $$(FILES_$$(notdir $$*)) $$(SDC_FILES_$$(notdir $$*)) tools/synth.tcl tools/tools.mk
	$(call synthesize,$(notdir $*),$(SYNTH_SDC_$(notdir $*)),$(RESETS_$(notdir $*)),$(BOXES_$(notdir $*)),$(FILES_$(notdir $*)),$(SYNTH_DIR)/$(notdir $*))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The last netlist of the flow: the placed one once layout has a make file,
# else the synthesized one. EQUIV_STAGE=synth checks synthesis alone.
EQUIV_STAGE ?= $(if $(wildcard flow/flow.mk),place,synth)
EQUIV_NETLIST_mle_lane := $(if $(filter place,$(EQUIV_STAGE)),$(PLACED_NETLIST_mle_lane),$(SYNTH_NETLIST_mle_lane))

.PHONY: equiv-lane
equiv-lane: $(EQUIV_NETLIST_mle_lane) $(SYNTH_NETLIST_mle_lane)
	$(call equivalence,mle_lane,$(EQUIV_NETLIST_mle_lane),$(FILES_mle_lane),$(SYNTH_DIR)/mle_lane/hints,$(CLOCKS_mle_lane),test_scan_en,test_scan_out,$(EQUIV_DIR)/mle_lane)

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

SIGNOFF      := signoff
SIGNOFF_JOBS := 4

.PHONY: early-lane early-top
early-lane: $(PLACED_DEF_mle_lane)
	$(SIGNOFF) run signoff/mle_lane.toml -j $(SIGNOFF_JOBS) --early $< --out $(EARLY_DIR)/mle_lane

early-top: $(SYNTH_NETLIST_mle_top)
	$(SIGNOFF) run signoff/mle_top.toml -j $(SIGNOFF_JOBS) --early $< --out $(EARLY_DIR)/mle_top

# ------------------------------------------------------------------------------
# Scan shift and four-state reset checks
# ------------------------------------------------------------------------------

# The chains of a placed netlist are traced and then shifted in the simulator
# from an unknown start. The top runs with the placed lane netlist in each of
# its four lane instances, so chains 0 to 31 are shifted through the lanes.
SCAN_DIR          := $(BUILD)/scan_shift
SCAN_LANE_NETLIST := $(BUILD)/mle_lane/4_place.v
SCAN_TOP_NETLIST  := $(BUILD)/mle_top/4_place.v
SCAN_SOURCES      := scripts/scan_chains.py tests/scan_shift/scan_shift_check.sv

# $(call scan_shift,level,bench top,netlist,lane netlist)
define scan_shift
	python3 scripts/scan_chains.py $(3) --top $(1) $(addprefix --block mle_lane=,$(4)) \
	  --kit $(PLATFORM_DIR)/verilog/stdcell --out $(SCAN_DIR)/$(1) \
	  --bench tests/scan_shift/scan_shift_check.sv tests/scan_shift/$(2).sv
	$(call simulate,$(SCAN_DIR)/$(1)/files.f,$(2),$(SCAN_DIR)/$(1),$(SCAN_DIR)/$(1)/shift.log)
endef

# The RTL of the top with the macro models, both resets held for their
# minimum length from an unknown start
RESET_X_DIR := $(BUILD)/reset_x
RESET_X_RTL := $(FILES_mle_top)

.PHONY: scan-shift-lane scan-shift-top reset-x
scan-shift-lane: $(SCAN_LANE_NETLIST) $(SCAN_SOURCES) tests/scan_shift/scan_shift_lane_tb.sv
	$(call scan_shift,mle_lane,scan_shift_lane_tb,$(SCAN_LANE_NETLIST),)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(SCAN_SOURCES) tests/scan_shift/scan_shift_top_tb.sv
	$(call scan_shift,mle_top,scan_shift_top_tb,$(SCAN_TOP_NETLIST),$(SCAN_LANE_NETLIST))

reset-x: $(RESET_X_RTL) tests/reset_x/reset_x_tb.sv
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RESET_X_RTL) \
	  $(wildcard macros/*.sv) tests/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/files.f
	$(call simulate,$(RESET_X_DIR)/files.f,reset_x_tb,,$(RESET_X_DIR)/reset.log)

# Each check must fail on damaged copies of its input.
.PHONY: scan-shift-lane-test scan-shift-top-test reset-x-test
scan-shift-lane-test: $(SCAN_LANE_NETLIST) $(SCAN_SOURCES) tests/scan_shift/scan_shift_lane_tb.sv
	MAKE="$(MAKE)" scripts/scan_shift_test.sh lane $(SCAN_LANE_NETLIST) $(SCAN_DIR)/test/lane

scan-shift-top-test: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(SCAN_SOURCES) tests/scan_shift/scan_shift_top_tb.sv
	MAKE="$(MAKE)" scripts/scan_shift_test.sh top $(SCAN_TOP_NETLIST) $(SCAN_DIR)/test/top \
	  $(SCAN_LANE_NETLIST)

reset-x-test: $(RESET_X_RTL) tests/reset_x/reset_x_tb.sv
	MAKE="$(MAKE)" scripts/reset_x_test.sh $(RESET_X_DIR)/test

# ------------------------------------------------------------------------------
# CI and housekeeping
# ------------------------------------------------------------------------------

# The lane is placed and held to its floorplan, its placed netlist is proved
# against the RTL, and both levels get the early sign-off run.
.PHONY: check clean ci
check: synth-top check-floorplan-mle_lane equiv-lane early-lane early-top

# The test command of the README: model, bench, lane flow and early sign-off,
# each reported on its own line
ci:
	scripts/ci.sh

clean::
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(EARLY_DIR)
