# ==============================================================================
# handoff.mk  Hand-off views of both levels and their timing check
# ==============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_THREADS := 4
HANDOFF_MODES   := func mbist shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SPEFS   := ss ff
REPORT_DIR      ?= $(BUILD)/reports
SIGNOFF_OUT     := $(BUILD)/signoff
STA             ?= sta

# The routed views that each level hands over, by level
HANDOFF_VIEW_DIR_mle_lane := $(ROUTED_VIEW_DIR)
HANDOFF_VIEW_DIR_mle_top  := $(TOP_VIEW_DIR)
HANDOFF_VIEWS_TARGET_mle_lane := make views-lane
HANDOFF_VIEWS_TARGET_mle_top  := make views-top

# The kit's RC rules hold one process corner, so the typical SDC session
# reads the slow corner's SPEF, which is the same file as the fast one.
HANDOFF_SPEF_OF_ss := ss
HANDOFF_SPEF_OF_tt := ss
HANDOFF_SPEF_OF_ff := ff

handoff_env = $(call stage_env,$(1)) HANDOFF_STAGE=$(FINAL_STAGE) HANDOFF_THREADS=$(HANDOFF_THREADS)

.PHONY: handoff-always
handoff-always:

# ------------------------------------------------------------------------------
# Copies of the final views
# ------------------------------------------------------------------------------

# $(call handoff_copy,source,copy)
define handoff_copy
$(2): $(1)
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(LEVELS),\
  $(eval $(call handoff_copy,$(BUILD)/$(level)/final.gds,$(HANDOFF_DIR)/$(level)/$(level).gds))\
  $(eval $(call handoff_copy,$(HANDOFF_VIEW_DIR_$(level))/$(level).lef,$(HANDOFF_DIR)/$(level)/$(level).lef))\
  $(eval $(call handoff_copy,$(BUILD)/$(level)/$(FINAL_STAGE).v,$(HANDOFF_DIR)/$(level)/$(level).v))\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,$(HANDOFF_VIEW_DIR_$(level))/$(level)_$(corner).lib,$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib))))

# ------------------------------------------------------------------------------
# Parasitics and stand-alone SDC
# ------------------------------------------------------------------------------

# The final layout's extraction and plain constraints, made by the flow as
# sign-off makes them (flow/extract.tcl, flow/resolve_sdc.tcl). The date in
# the SPEF header is cleared, so that a rebuild gives the same file.
# $(call handoff_spef,level,corner)
define handoff_spef
$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(BUILD)/$(1)/$(FINAL_STAGE).spef
	mkdir -p $$(@D)
	sed '1,10s/^\*DATE .*/*DATE ""/' $$< > $$@
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_SPEFS),$(eval $(call handoff_spef,$(level),$(corner)))))

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(BUILD)/$(level)/sdc/$(FINAL_STAGE)_$(mode)_$(CORNER_NAME_$(corner)).sdc,\
    $(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc)))))

handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))

# ------------------------------------------------------------------------------
# Power and IR reports
# ------------------------------------------------------------------------------

# The reports are built by the rules of scripts/reports.mk. Until that file
# is among the make files read, a report present in REPORT_DIR is copied as
# it stands and a missing one stops the hand-off.
handoff_report_rules = $(filter %scripts/reports.mk,$(MAKEFILE_LIST))

# $(call handoff_report,level,kind)
define handoff_report
$(HANDOFF_DIR)/$(1)/$(1)_$(2).rpt: $$$$(if $$$$(handoff_report_rules),$(REPORT_DIR)/$(2)_$(1).rpt,handoff-always)
	@rm -f $$@
	@[ -f $(REPORT_DIR)/$(2)_$(1).rpt ] || { echo "MISS  $(REPORT_DIR)/$(2)_$(1).rpt does not exist, and no make \
	  file read provides its rule (scripts/reports.mk)"; exit 1; }
	mkdir -p $$(@D)
	cp $(REPORT_DIR)/$(2)_$(1).rpt $$@
endef

$(foreach level,$(LEVELS),$(foreach kind,power ir,$(eval $(call handoff_report,$(level),$(kind)))))

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

# $(call handoff_files,level): file, view, corner or mode, and the run that
# made it, for every view but the SDC, which its merge record lists
define handoff_files
  --file $(1).gds GDS - "make gds-$(2): flow/stream.py"
  --file $(1).lef LEF - "$(HANDOFF_VIEWS_TARGET_$(1)): flow/abstract.tcl"
  $(foreach corner,$(HANDOFF_CORNERS),--file $(1)_$(corner).lib Liberty $(CORNER_NAME_$(corner)) \
    "$(HANDOFF_VIEWS_TARGET_$(1)): flow/abstract.tcl")
  --file $(1).v Netlist - "make eco-$(2): flow/eco.tcl"
  $(foreach corner,$(HANDOFF_SPEFS),--file $(1)_$(corner).spef SPEF $(CORNER_NAME_$(corner)) \
    "make handoff: flow/extract.tcl")
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--file $(1)_$(mode)_$(corner).sdc SDC \
    "$(mode) $(CORNER_NAME_$(corner))" "make handoff: flow/resolve_sdc.tcl"))
  --file $(1)_power.rpt Power SS "power-report target of scripts/reports.mk"
  --file $(1)_ir.rpt IR SS "ir-report target of scripts/reports.mk"
endef

HANDOFF_SHORT_mle_lane := lane
HANDOFF_SHORT_mle_top  := top
handoff_views = $(foreach file,$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v \
  $(foreach corner,$(HANDOFF_SPEFS),$(1)_$(corner).spef) $(1)_power.rpt $(1)_ir.rpt,$(HANDOFF_DIR)/$(1)/$(file))

$(HANDOFF_DIR)/%/MANIFEST.txt: $$(call handoff_views,$$*) $$(call handoff_sdcs,$$*) scripts/handoff_manifest.py
	cd $(HANDOFF_DIR)/$* && python3 $(CURDIR)/scripts/handoff_manifest.py --level $* --out MANIFEST.txt \
	  --repository $(CURDIR) \
	  $(strip $(call handoff_files,$*,$(HANDOFF_SHORT_$*)))

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/MANIFEST.txt)
	@echo "PASS  handoff: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level))"

# ------------------------------------------------------------------------------
# Timing from the hand-off views
# ------------------------------------------------------------------------------

# A fresh timer session for each level, mode and corner reads the handed-over
# netlist, SPEF, SDC and Liberty alone (the kit's cells and SRAM views, and
# the lane's view at the top). Its worst setup and hold slack must be within
# 2 ps of sign-off's figures of the same layout. A session that fails leaves
# its log without a result, which the comparison counts as a miss.
HANDOFF_TIMING_DIR  := $(HANDOFF_WORK)/timing
HANDOFF_TIMING_RUNS ?= $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach \
  corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_SDC_DIR_mle_lane ?= $(HANDOFF_DIR)/mle_lane
HANDOFF_SDC_DIR_mle_top  ?= $(HANDOFF_DIR)/mle_top
HANDOFF_BLOCK_LIBS_mle_lane :=
HANDOFF_BLOCK_LIBS_mle_top   = $(HANDOFF_DIR)/mle_lane/mle_lane_$(1).lib
HANDOFF_TOLERANCE_PS := 2.0

handoff_level  = $(word 1,$(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))
handoff_mode   = $(word 3,$(subst _, ,$(1)))
handoff_corner = $(word 4,$(subst _, ,$(1)))

handoff_timing_sdc = $(HANDOFF_SDC_DIR_$(1))/$(1)_$(2)_$(3).sdc

$(HANDOFF_TIMING_DIR)/%.log: $$(call handoff_sdcs,$$(call handoff_level,$$*)) $(SEQ_LIBS) \
    $$(HANDOFF_DIR)/$$(call handoff_level,$$*)/$$(call handoff_level,$$*).v \
    $$(HANDOFF_DIR)/$$(call handoff_level,$$*)/$$(call handoff_level,$$*)_$$(HANDOFF_SPEF_OF_$$(call handoff_corner,$$*)).spef \
    $$(call HANDOFF_BLOCK_LIBS_$$(call handoff_level,$$*),$$(call handoff_corner,$$*)) \
    scripts/handoff_timing.tcl handoff-always
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SEQ_LIB_DIR=$(SEQ_LIB_DIR) HANDOFF_LEVEL=$(call handoff_level,$*) HANDOFF_MODE=$(call handoff_mode,$*) \
	  HANDOFF_CORNER=$(CORNER_NAME_$(call handoff_corner,$*)) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(call handoff_level,$*)/$(call handoff_level,$*).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(call handoff_level,$*)/$(call handoff_level,$*)_$(HANDOFF_SPEF_OF_$(call \
	    handoff_corner,$*)).spef \
	  HANDOFF_SDC=$(call handoff_timing_sdc,$(call handoff_level,$*),$(call handoff_mode,$*),$(call handoff_corner,$*)) \
	  HANDOFF_BLOCK_LIBS='$(call HANDOFF_BLOCK_LIBS_$(call handoff_level,$*),$(call handoff_corner,$*))' \
	  $(STA) -no_splash -exit scripts/handoff_timing.tcl > $@ 2>&1 || echo "ERROR session exit status $$?" >> $@

.PHONY: handoff-timing handoff-timing-test
handoff-timing: $(foreach run,$(HANDOFF_TIMING_RUNS),$(HANDOFF_TIMING_DIR)/$(run).log) scripts/handoff_timing.py
	python3 scripts/handoff_timing.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  $(foreach level,$(LEVELS),--signoff $(level) $(SIGNOFF_OUT)/$(level)/report.json $(BUILD)/$(level)/$(FINAL_STAGE).def) \
	  $(foreach run,$(HANDOFF_TIMING_RUNS),--session $(HANDOFF_TIMING_DIR)/$(run).log)

# The check must fail on damaged copies of the handed-over SDC.
handoff-timing-test: $(foreach level,$(LEVELS),$(call handoff_sdcs,$(level)))
	MAKE="$(MAKE)" scripts/handoff_timing_test.sh $(HANDOFF_WORK)/test $(HANDOFF_DIR)/mle_lane

clean::
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
