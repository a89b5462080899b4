# ==============================================================================
# flow.mk  Floorplan, power grid, scan and placement stages
# ==============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
FLOW_SCRIPTS := flow/load.tcl flow/settings/$$*.tcl $(PNR_OPTIONS)

# Release 1.2 is a new layout of both levels from the RTL, at release 1.0's
# outline, ports and pins. Its final stage is the routed layout after the
# timing ECO. The routed lane's views, its LEF and one Liberty file for each corner, stand
# for every lane instance at the top, and are the lane's hand-off.
FINAL_STAGE       := 8_leakage
ROUTED_VIEW_DIR   := $(BUILD)/mle_lane/views
ROUTED_LANE_LEF   := $(ROUTED_VIEW_DIR)/mle_lane.lef
ROUTED_LANE_LIBS  := $(foreach corner,ss tt ff,$(ROUTED_VIEW_DIR)/mle_lane_$(corner).lib)
VIEWS_mle_lane :=
VIEWS_mle_top  := $(ROUTED_LANE_LEF) $(ROUTED_LANE_LIBS)
CORNER_NAME_ss := SS
CORNER_NAME_tt := TT
CORNER_NAME_ff := FF

# Cells are drawn only where a row is at least a pixel high.
PICTURE_WIDTH_mle_lane := 800
PICTURE_WIDTH_mle_top  := 1600

stage_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST_$(1)) SDC_FILE=$(FLOW_SDC_$(1)) \
  LANE_LEF=$(ROUTED_LANE_LEF) LANE_VIEW_DIR=$(ROUTED_VIEW_DIR) SEQ_LIB_DIR=$(SEQ_LIB_DIR) \
  REPAIR_OPTIONS=$(PNR_OPTIONS) PINS_DEF=flow/pins/$(1).def

# ------------------------------------------------------------------------------
# Release 1.0 base
# ------------------------------------------------------------------------------

# The base is built from the release commit's own tree by its own make file,
# so that its GDS is release 1.0's bit for bit. Its final databases are copied
# in as stage 7_base, sign-off's frozen reference for outline, ports and pins.
BASE_COMMIT := d041c041dd89cc9999290bad5e0a9c9448db4eea
BASE_DIR    := $(BUILD)/base
BASE_BUILD  := $(BASE_DIR)/build
BASE_GDS_SHA256_mle_lane := 3f1c380cb1a571ef72d52e7515b8c33036f884a6fa7d84f964fa90da1558c8af
BASE_GDS_SHA256_mle_top  := 360df7887389fc574986dc4f100961556433e2f8b3ed89a34a576617f53bb5c4

$(BASE_DIR)/source.txt:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { echo "ERROR: the 1.0 base needs commit" \
	  "$(BASE_COMMIT) in this clone's history (a shallow clone or an export has none)"; exit 1; }
	rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)
	echo $(BASE_COMMIT) > $@

# The base's own make runs alone, without this one's flags and variables.
BASE_OUTPUTS := $(foreach level,$(LEVELS),$(foreach ext,odb def v,$(BASE_BUILD)/$(level)/7_eco.$(ext)) \
  $(BASE_BUILD)/$(level)/final.gds)
$(BASE_OUTPUTS) &: $(BASE_DIR)/source.txt
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) -C $(BASE_DIR) gds-lane gds-top \
	  > $(BASE_DIR)/base.log 2>&1 || (tail -30 $(BASE_DIR)/base.log; exit 1)

$(BUILD)/%/7_base.odb $(BUILD)/%/7_base.def $(BUILD)/%/7_base.v &: $(BASE_OUTPUTS)
	mkdir -p $(@D)
	for ext in odb def v; do cp $(BASE_BUILD)/$*/7_eco.$$ext $(BUILD)/$*/7_base.$$ext; done

# Both base GDS files must equal release 1.0's hand-off.
.PHONY: base base-check
base: $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_base.odb)

define base_check
	@sum=$$(sha256sum $(BASE_BUILD)/$(1)/final.gds | cut -d' ' -f1); \
	  if [ "$$sum" = "$(BASE_GDS_SHA256_$(1))" ]; then echo "PASS  base $(1) GDS equals release 1.0's ($$sum)"; \
	  else echo "FAIL  base $(1) GDS $$sum, release 1.0's is $(BASE_GDS_SHA256_$(1))"; exit 1; fi

endef

# The outline and pins that every later layout keeps, written from the base
# by scripts/pins_def.py and committed as flow/pins/LEVEL.def, must equal the
# rebuilt base's.
define pins_check
	@python3 scripts/pins_def.py $(BUILD)/$(1)/7_base.def --release 1.0 --out $(BASE_DIR)/$(1)_pins.def > /dev/null
	@if cmp -s $(BASE_DIR)/$(1)_pins.def flow/pins/$(1).def; then \
	  echo "PASS  $(1) outline and pins equal release 1.0's ($$(sha256sum flow/pins/$(1).def | cut -c1-16)...)"; \
	  else echo "FAIL  flow/pins/$(1).def differs from release 1.0's outline and pins"; exit 1; fi

endef

base-check: $(BASE_OUTPUTS) $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_base.def) scripts/pins_def.py
	$(foreach level,$(LEVELS),$(call base_check,$(level)))
	$(foreach level,$(LEVELS),$(call pins_check,$(level)))

# ------------------------------------------------------------------------------
# Release 1.1
# ------------------------------------------------------------------------------

# Release 1.1 is built as the base is, from its commit's own tree by its own
# make file, which in turn builds release 1.0 from this clone's history. Its
# GDS files must equal those of release 1.1's hand-off manifests. The lane is
# finished first, views included, as that release's own sign-off run did,
# because the top's extraction there reads the lane's views without naming
# them as a prerequisite.
REL11_COMMIT := b0a82d8f96245ce9506c27978a48975b127823ff
REL11_DIR    := $(BUILD)/release_1.1
REL11_GDS_SHA256_mle_lane := df380a894fd32050f028b824cad977d348d9fb38ad648287c5a72e61f2df20fe
REL11_GDS_SHA256_mle_top  := 76300f3dacfe2234664f163041d75af7cc76dbcf7e9478698f4144a2ac01d2cb
REL11_OUTPUTS := $(foreach level,$(LEVELS),$(REL11_DIR)/build/$(level)/final.gds)

$(REL11_DIR)/source.txt:
	@git cat-file -e $(REL11_COMMIT)^{commit} 2>/dev/null || { echo "ERROR: release 1.1 needs commit" \
	  "$(REL11_COMMIT) in this clone's history (a shallow clone or an export has none)"; exit 1; }
	rm -rf $(REL11_DIR) && mkdir -p $(REL11_DIR)
	git archive $(REL11_COMMIT) | tar -x -C $(REL11_DIR)
	echo $(REL11_COMMIT) > $@

$(REL11_OUTPUTS) &: $(REL11_DIR)/source.txt
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL GIT_DIR=$(abspath $(shell git rev-parse --git-dir)) \
	  $(MAKE) -C $(REL11_DIR) final-lane final-top > $(REL11_DIR)/release.log 2>&1 || (tail -30 $(REL11_DIR)/release.log; exit 1)

define release_check
	@sum=$$(sha256sum $(REL11_DIR)/build/$(1)/final.gds | cut -d' ' -f1); \
	  if [ "$$sum" = "$(REL11_GDS_SHA256_$(1))" ]; then echo "PASS  release 1.1 $(1) GDS equals its manifest's ($$sum)"; \
	  else echo "FAIL  release 1.1 $(1) GDS $$sum, its manifest's is $(REL11_GDS_SHA256_$(1))"; exit 1; fi

endef

.PHONY: release-1.1 release-1.1-check
release-1.1: $(REL11_OUTPUTS)

release-1.1-check: $(REL11_OUTPUTS)
	$(foreach level,$(LEVELS),$(call release_check,$(level)))

# ------------------------------------------------------------------------------
# Release 1.2
# ------------------------------------------------------------------------------

# Release 1.2 is built as release 1.1 is, from its commit's own tree by its own
# make file, and its GDS files must equal those of its hand-off manifests. Its
# final layouts are release 1.3's frozen reference for outline, ports and pins.
REL12_COMMIT := 1e7810f54abf342bfd6a2d9c4194b0c0f1ed8c22
REL12_DIR    := $(BUILD)/release_1.2
REL12_GDS_SHA256_mle_lane := 6fdce96f3273f02961d6698103730aa5e688bcef00f07b0705e88e747736692b
REL12_GDS_SHA256_mle_top  := 46ac17dbb4d5b09b83ce02bbedca7dcce481400ef72ca18f100316a7bf30db5d
REL12_OUTPUTS := $(foreach level,$(LEVELS),$(REL12_DIR)/build/$(level)/final.gds \
  $(REL12_DIR)/build/$(level)/8_leakage.def)

$(REL12_DIR)/source.txt:
	@git cat-file -e $(REL12_COMMIT)^{commit} 2>/dev/null || { echo "ERROR: release 1.2 needs commit" \
	  "$(REL12_COMMIT) in this clone's history (a shallow clone or an export has none)"; exit 1; }
	rm -rf $(REL12_DIR) && mkdir -p $(REL12_DIR)
	git archive $(REL12_COMMIT) | tar -x -C $(REL12_DIR)
	echo $(REL12_COMMIT) > $@

$(REL12_OUTPUTS) &: $(REL12_DIR)/source.txt
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL GIT_DIR=$(abspath $(shell git rev-parse --git-dir)) \
	  $(MAKE) -C $(REL12_DIR) final-lane final-top > $(REL12_DIR)/release.log 2>&1 || (tail -30 $(REL12_DIR)/release.log; exit 1)

define release12_check
	@sum=$$(sha256sum $(REL12_DIR)/build/$(1)/final.gds | cut -d' ' -f1); \
	  if [ "$$sum" = "$(REL12_GDS_SHA256_$(1))" ]; then echo "PASS  release 1.2 $(1) GDS equals its manifest's ($$sum)"; \
	  else echo "FAIL  release 1.2 $(1) GDS $$sum, its manifest's is $(REL12_GDS_SHA256_$(1))"; exit 1; fi

endef

.PHONY: release-1.2 release-1.2-check
release-1.2: $(REL12_OUTPUTS)

release-1.2-check: $(REL12_OUTPUTS)
	$(foreach level,$(LEVELS),$(call release12_check,$(level)))

# The lane's SS timing model written again from its final netlist and
# extracted parasitics, once by the open timer and once by the router, each
# compared with the flow's view: the flow's clock-to-output arcs came out
# about 100 ps shorter than the open timer's (runs/power_recovery_1.2.rst).
VIEW_ARCS_DIR := $(BUILD)/view_arcs
view_arcs_env = PLATFORM_DIR=$(PLATFORM_DIR) SEQ_LIB_DIR=$(SEQ_LIB_DIR) VIEW_ARCS_CORNER=SS \
  VIEW_ARCS_DESIGN=mle_lane VIEW_ARCS_NETLIST=$(BUILD)/mle_lane/$(FINAL_STAGE).v \
  VIEW_ARCS_SDC=constraints/mle_lane_flow.sdc VIEW_ARCS_SPEF=$(BUILD)/mle_lane/$(FINAL_STAGE).spef
.PHONY: view-arcs
view-arcs: $(BUILD)/mle_lane/$(FINAL_STAGE).v $(BUILD)/mle_lane/$(FINAL_STAGE).spef $(ROUTED_LANE_LIBS) \
    scripts/view_arcs.tcl scripts/compare_views.py
	mkdir -p $(VIEW_ARCS_DIR)
	$(view_arcs_env) VIEW_ARCS_OUT=$(VIEW_ARCS_DIR)/timer_ss.lib $(STA) -no_splash -exit scripts/view_arcs.tcl \
	  > $(VIEW_ARCS_DIR)/timer_ss.log 2>&1
	$(view_arcs_env) VIEW_ARCS_OUT=$(VIEW_ARCS_DIR)/router_ss.lib $(PNR) -threads 4 -exit scripts/view_arcs.tcl \
	  > $(VIEW_ARCS_DIR)/router_ss.log 2>&1
	python3 scripts/compare_views.py $(VIEW_ARCS_DIR)/timer_ss.lib $(ROUTED_VIEW_DIR)/mle_lane_ss.lib \
	  > $(VIEW_ARCS_DIR)/timer_vs_flow_view.txt
	python3 scripts/compare_views.py $(VIEW_ARCS_DIR)/timer_ss.lib $(VIEW_ARCS_DIR)/router_ss.lib \
	  > $(VIEW_ARCS_DIR)/timer_vs_router.txt
	grep -h -A9 '^arcs by' $(VIEW_ARCS_DIR)/timer_vs_flow_view.txt $(VIEW_ARCS_DIR)/timer_vs_router.txt

# What changed in each level's Liberty views from release 1.1's, as release
# 1.1's own flow writes them, for the integration notes' change note
VIEWS_CHANGE_DIR := $(BUILD)/views_change
.PHONY: views-change
views-change: $(REL11_OUTPUTS) views-lane views-top scripts/compare_views.py
	mkdir -p $(VIEWS_CHANGE_DIR)
	$(foreach level,$(LEVELS),$(foreach corner,ss tt ff,\
	  python3 scripts/compare_views.py $(REL11_DIR)/build/$(level)/views/$(level)_$(corner).lib \
	    $(BUILD)/$(level)/views/$(level)_$(corner).lib > $(VIEWS_CHANGE_DIR)/$(level)_$(corner).txt &&)) true
	$(foreach level,$(LEVELS),cmp $(REL11_DIR)/build/$(level)/views/$(level).lef $(BUILD)/$(level)/views/$(level).lef \
	  && echo "PASS  $(level) LEF equals release 1.1's" &&) true

# ------------------------------------------------------------------------------
# Sequential libraries
# ------------------------------------------------------------------------------

# Run-time copies of the kit's sequential libraries without the clock gates'
# arc conditions, read by every layout stage and timing session (see
# flow/load.tcl). The kit's files stay as they are.
SEQ_LIB_DIR := $(BUILD)/lib
SEQ_LIBS    := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,\
  $(SEQ_LIB_DIR)/$(notdir $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_2*.lib))))

$(SEQ_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $< > $@.tmp
	[ $$(diff $< $@.tmp | grep -c '^<') -gt 0 ] || (echo "no clock gate condition in $<"; exit 1)
	mv $@.tmp $@

# $(call run_stage,level,script,log[,variables])
define run_stage
	mkdir -p $(BUILD)/$(1)
	$(call stage_env,$(1)) $(4) $(PNR) -exit flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/$(3).log; exit 1)
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Every checkpoint stays, so that a later stage can start from it.
.NOTINTERMEDIATE: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_pdn.odb $(BUILD)/%/3_scan.odb \
  $(BUILD)/%/4_place.odb $(BUILD)/%/4_place.def $(BUILD)/%/4_place.v \
  $(BUILD)/%/4_spares.odb $(BUILD)/%/4_spares.def $(BUILD)/%/4_spares.v $(BUILD)/%/5_cts.odb \
  $(BUILD)/%/6_route.odb $(BUILD)/%/6_route.def $(BUILD)/%/6_route.v \
  $(BUILD)/%/7_eco.odb $(BUILD)/%/7_eco.def $(BUILD)/%/7_eco.v \
  $(BUILD)/%/8_leakage.odb $(BUILD)/%/8_leakage.def $(BUILD)/%/8_leakage.v \
  $(BUILD)/%/7_base.odb $(BUILD)/%/7_base.def $(BUILD)/%/7_base.v

$(BUILD)/%/1_floorplan.odb: $$(SYNTH_NETLIST_$$*) $$(SDC_FILES_$$*) $$(VIEWS_$$*) flow/pins/%.def \
    flow/floorplan.tcl flow/floorplan_$$*.tcl $(FLOW_SCRIPTS) $(SEQ_LIBS)
	$(call run_stage,$*,floorplan,1_floorplan)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,pdn,2_pdn)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_pdn.odb flow/scan.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,scan,3_scan)

$(BUILD)/%/4_place.odb $(BUILD)/%/4_place.def $(BUILD)/%/4_place.v: $(BUILD)/%/3_scan.odb \
    flow/place.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,place,4_place)

$(BUILD)/%/4_spares.odb $(BUILD)/%/4_spares.def $(BUILD)/%/4_spares.v $(BUILD)/%/4_spares.rpt &: \
    $(BUILD)/%/4_place.odb \
    flow/spares.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,spares,4_spares)

$(BUILD)/%/5_cts.odb: $(BUILD)/%/4_spares.odb flow/cts.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,cts,5_cts)

$(BUILD)/%/6_route.odb $(BUILD)/%/6_route.def $(BUILD)/%/6_route.v &: $(BUILD)/%/5_cts.odb \
    flow/route.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,route,6_route)

# ------------------------------------------------------------------------------
# Parasitics and plain constraints of a routed stage
# ------------------------------------------------------------------------------

# Extraction and the port budgets' reference run in the open timer, as in
# sign-off: the router's own extraction gave 10% more wire capacitance, and its
# copy of the budget helper picked other reference registers (runs/eco.rst).
TIMED_STAGES := 6_route 7_eco 8_leakage
RESOLVE_MODES   := func mbist shift
RESOLVE_CORNERS_6_route   := SS FF
RESOLVE_CORNERS_7_eco     := SS FF
RESOLVE_CORNERS_8_leakage := SS TT FF

# $(call extract_rule,level,stage)
define extract_rule
$(BUILD)/$(1)/$(2).spef: $(BUILD)/$(1)/$(2).def flow/extract.tcl flow/load.tcl flow/settings/$(1).tcl $(SEQ_LIBS)
	$$(call stage_env,$(1)) EXTRACT_DEF=$$< EXTRACT_SPEF=$$@ \
	  $(OPENROAD) -exit flow/extract.tcl > $$(@:.spef=_spef.log) 2>&1 || (tail -20 $$(@:.spef=_spef.log); exit 1)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(TIMED_STAGES),$(eval $(call extract_rule,$(level),$(stage)))))

# $(call resolve_rule,level,stage,mode,corner)
define resolve_rule
$(BUILD)/$(1)/sdc/$(2)_$(3)_$(4).sdc: $(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/$(2).spef $(SDC_FILES_$(1)) \
    $(VIEWS_$(1)) flow/resolve_sdc.tcl flow/load.tcl flow/settings/$(1).tcl $(SEQ_LIBS)
	mkdir -p $$(@D)
	$$(call stage_env,$(1)) RESOLVE_CORNER=$(4) RESOLVE_DEF=$(BUILD)/$(1)/$(2).def \
	  RESOLVE_SPEF=$(BUILD)/$(1)/$(2).spef RESOLVE_SDC=constraints/$(1)_$(3).sdc RESOLVE_OUT=$$@ \
	  $(OPENROAD) -exit flow/resolve_sdc.tcl > $$(@:.sdc=.log) 2>&1 || (tail -20 $$(@:.sdc=.log); exit 1)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(TIMED_STAGES),$(foreach mode,$(RESOLVE_MODES),\
  $(foreach corner,$(RESOLVE_CORNERS_$(stage)),$(eval $(call resolve_rule,$(level),$(stage),$(mode),$(corner)))))))

resolved_sdcs = $(foreach mode,$(RESOLVE_MODES),$(foreach corner,$(RESOLVE_CORNERS_$(2)),\
  $(BUILD)/$(1)/sdc/$(2)_$(mode)_$(corner).sdc))

# The ECO times and repairs every mode at SS and FF on the routed stage's
# extracted parasitics and plain constraints, as sign-off reads them.
$(BUILD)/%/7_eco.odb $(BUILD)/%/7_eco.def $(BUILD)/%/7_eco.v &: $(BUILD)/%/6_route.odb \
    $(BUILD)/%/6_route.spef $$(call resolved_sdcs,$$*,6_route) flow/eco.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,eco,7_eco,ECO_SPEF=$(BUILD)/$*/6_route.spef ECO_SDC_DIR=$(BUILD)/$*/sdc \
	  ECO_MODES='$(RESOLVE_MODES)')

# Threshold recovery swaps cells in place on the ECO's wires, timed as the ECO
# times them.
$(BUILD)/%/8_leakage.odb $(BUILD)/%/8_leakage.def $(BUILD)/%/8_leakage.v &: $(BUILD)/%/7_eco.odb \
    $(BUILD)/%/7_eco.spef $$(call resolved_sdcs,$$*,7_eco) flow/leakage.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,leakage,8_leakage,ECO_SPEF=$(BUILD)/$*/7_eco.spef ECO_SDC_DIR=$(BUILD)/$*/sdc \
	  ECO_MODES='$(RESOLVE_MODES)')

# The recovery's check that no cell moved must fail on a moved cell.
LEAKAGE_TEST_DIR := $(BUILD)/mle_lane/leakage_test
.PHONY: leakage-check-test
leakage-check-test: $(BUILD)/mle_lane/7_eco.odb $(BUILD)/mle_lane/7_eco.spef $(call resolved_sdcs,mle_lane,7_eco) \
    flow/leakage.tcl scripts/leakage_check_test.sh
	LEAKAGE_TEST_DIR=$(LEAKAGE_TEST_DIR) LEAKAGE_STAGE_RUN="$(call stage_env,mle_lane) \
	  RESULTS_DIR=$(LEAKAGE_TEST_DIR) ECO_SPEF=$(BUILD)/mle_lane/7_eco.spef ECO_SDC_DIR=$(BUILD)/mle_lane/sdc \
	  ECO_MODES='$(RESOLVE_MODES)' $(PNR) -exit flow/leakage.tcl" scripts/leakage_check_test.sh $<


# One session for each corner, the LEF with the slow one
$(ROUTED_VIEW_DIR)/mle_lane_%.lib: $(BUILD)/mle_lane/$(FINAL_STAGE).odb $(BUILD)/mle_lane/$(FINAL_STAGE).spef \
    flow/abstract.tcl $(SDC_FILES_mle_lane)
	$(call run_stage,mle_lane,abstract,views_$*,VIEW_STAGE=$(FINAL_STAGE) VIEW_SPEF=$(BUILD)/mle_lane/$(FINAL_STAGE).spef \
	  VIEW_CORNER=$(CORNER_NAME_$*) VIEW_DIR=$(ROUTED_VIEW_DIR) VIEW_LEF=$(if $(filter ss,$*),1,0))

$(ROUTED_LANE_LEF): $(ROUTED_VIEW_DIR)/mle_lane_ss.lib

# The placed lane's views, for the top's early sign-off in CI, which places
# the lane but does not route it
PLACED_VIEW_DIR  := $(BUILD)/mle_lane/views_placed
PLACED_LANE_LEF  := $(PLACED_VIEW_DIR)/mle_lane.lef
PLACED_LANE_LIBS := $(foreach corner,ss tt ff,$(PLACED_VIEW_DIR)/mle_lane_$(corner).lib)

$(PLACED_VIEW_DIR)/mle_lane_%.lib: $(BUILD)/mle_lane/4_place.odb flow/abstract.tcl \
    $(SDC_FILES_mle_lane)
	$(call run_stage,mle_lane,abstract,views_placed_$*,VIEW_STAGE=4_place \
	  VIEW_CORNER=$(CORNER_NAME_$*) VIEW_DIR=$(PLACED_VIEW_DIR) VIEW_LEF=$(if $(filter ss,$*),1,0))

$(PLACED_LANE_LEF): $(PLACED_VIEW_DIR)/mle_lane_ss.lib

# The top's own views for chip integration, one session for each corner, the
# lanes timed inside them by their routed views
TOP_VIEW_DIR  := $(BUILD)/mle_top/views
TOP_VIEW_LEF  := $(TOP_VIEW_DIR)/mle_top.lef
TOP_VIEW_LIBS := $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/mle_top_$(corner).lib)

$(TOP_VIEW_DIR)/mle_top_%.lib: $(BUILD)/mle_top/$(FINAL_STAGE).odb $(BUILD)/mle_top/$(FINAL_STAGE).spef \
    flow/abstract.tcl $(SDC_FILES_mle_top) $(ROUTED_LANE_LEF) $(ROUTED_LANE_LIBS)
	$(call run_stage,mle_top,abstract,views_$*,VIEW_STAGE=$(FINAL_STAGE) VIEW_SPEF=$(BUILD)/mle_top/$(FINAL_STAGE).spef \
	  VIEW_CORNER=$(CORNER_NAME_$*) VIEW_DIR=$(TOP_VIEW_DIR) VIEW_LEF=$(if $(filter ss,$*),1,0))

$(TOP_VIEW_LEF): $(TOP_VIEW_DIR)/mle_top_ss.lib

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

KLAYOUT := klayout
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The top takes each lane's final layout in place of its abstract.
STREAM_BLOCK_LEFS_mle_top := $(abspath $(ROUTED_LANE_LEF))
STREAM_BLOCK_GDS_mle_top  := $(BUILD)/mle_lane/final.gds

# The SRAMs have no layout in the platform and stay black boxes.
# $(call stream,level,def,gds)
define stream
	$(KLAYOUT) -zz -r flow/stream.py -rd design=$(1) -rd def_file=$(2) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS) $(STREAM_BLOCK_LEFS_$(1))" \
	  -rd gds_files="$(STREAM_GDS)" -rd block_files="$(STREAM_BLOCK_GDS_$(1))" \
	  -rd allow_empty='fakeram.*' -rd out_file=$(3) \
	  > $(3:.gds=_stream.log) 2>&1 || (tail -20 $(3:.gds=_stream.log); exit 1)
endef

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_route.def flow/stream.py $$(STREAM_BLOCK_GDS_$$*)
	$(call stream,$*,$<,$@)

# The hand-off layout, after the ECO
$(BUILD)/%/final.gds: $(BUILD)/%/$(FINAL_STAGE).def flow/stream.py $$(STREAM_BLOCK_GDS_$$*)
	$(call stream,$*,$<,$@)

# The bump feed points go to the top's sign-off as a committed file.
signoff/mle_top_power.toml: $(BUILD)/mle_top/2_pdn.odb
	cp $(BUILD)/mle_top/power_sources.toml $@

# ------------------------------------------------------------------------------
# Pictures and floorplan checks
# ------------------------------------------------------------------------------

# $(call picture,level,stage,file)
define picture
	$(call stage_env,$(1)) PICTURE_STAGE=$(2) PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) PICTURE_FILE=$(3) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/picture.log; exit 1)
endef

$(BUILD)/%/4_place.png: $(BUILD)/%/4_place.def flow/picture.tcl
	$(call picture,$*,4_place,$@)

$(BUILD)/%/$(FINAL_STAGE).png: $(BUILD)/%/$(FINAL_STAGE).def flow/picture.tcl
	$(call picture,$*,$(FINAL_STAGE),$@)

# The placed die with a ring at each spare cluster
$(BUILD)/%/4_spares.png: $(BUILD)/%/4_spares.def flow/spares_picture.tcl
	$(call stage_env,$*) PICTURE_WIDTH=$(PICTURE_WIDTH_$*) PICTURE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/spares_picture.tcl > $(BUILD)/$*/spares_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/spares_picture.log; exit 1)

# The pictures kept in runs/, cut to a small palette. A layout run writes
# them under the build folder and changes no committed file, so that the
# hand-off's manifests name a clean commit; make pictures copies them into
# runs/ for the records.
PICTURE_DIR := $(BUILD)/pictures
$(PICTURE_DIR)/%_place.png: $(BUILD)/%/4_place.png
	mkdir -p $(@D)
	convert $< -resize 800x -colors 64 -define png:exclude-chunks=date,time $@

$(PICTURE_DIR)/%_route.png: $(BUILD)/%/$(FINAL_STAGE).png
	mkdir -p $(@D)
	convert $< -resize 800x -colors 64 -define png:exclude-chunks=date,time $@

$(PICTURE_DIR)/%_spares.png: $(BUILD)/%/4_spares.png $(BUILD)/%/4_spares.rpt scripts/mark_spares.py
	mkdir -p $(@D)
	python3 scripts/mark_spares.py $< $(BUILD)/$*/4_spares.rpt $(BUILD)/$*/4_spares.def --out $@

runs/%.png: $(PICTURE_DIR)/%.png
	cp $< $@

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/$(level)_route.png runs/$(level)_spares.png)

# Hold ends by class on the final layout, within a window of hold slack
HOLD_WINDOW := 20
$(BUILD)/%/$(FINAL_STAGE)_final_hold_ends.tsv: $(BUILD)/%/$(FINAL_STAGE).odb $(BUILD)/%/$(FINAL_STAGE).spef \
    $$(call resolved_sdcs,$$*,$(FINAL_STAGE)) flow/hold_report.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,hold_report,hold_report,HOLD_STAGE=$(FINAL_STAGE) HOLD_WINDOW=$(HOLD_WINDOW) \
	  ECO_MODES='$(RESOLVE_MODES)')
	grep 'FLW-0110' $(BUILD)/$*/hold_report.log

.PHONY: hold-report
hold-report: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(FINAL_STAGE)_final_hold_ends.tsv)

# The top's congestion map: demand on each gcell edge after a global route of
# the clock-tree database with the routing stage's layer adjustments
$(BUILD)/%/6_congestion.txt: $(BUILD)/%/5_cts.odb flow/congestion.tcl $(FLOW_SCRIPTS)
	$(call run_stage,$*,congestion,6_congestion,CONGESTION_FILE=$@)

runs/%_congestion.png: $(BUILD)/%/6_congestion.txt scripts/congestion_map.py
	python3 scripts/congestion_map.py $< --out $@ > $(BUILD)/$*/6_congestion_map.log
	cat $(BUILD)/$*/6_congestion_map.log

# The placed layout with its spares by default; a release is checked at its final stage
# (FLOORPLAN_STAGE=8_leakage), so that no level is built again from the RTL.
FLOORPLAN_STAGE ?= 4_spares
SRAM_MACROS_mle_lane := 4
SRAM_MACROS_mle_top  := 3
check-floorplan-%: $(BUILD)/%/$(FLOORPLAN_STAGE).def
	$(call stage_env,$*) SRAM_MACROS=$(SRAM_MACROS_$*) CHECK_DEF=$< $(OPENROAD) -exit scripts/check_floorplan.tcl \
	  2>&1 | grep -E '^(PASS|MISS|INFO  |[0-9]+ misses)'

# The check must fail on damaged copies of the placed lane.
check-floorplan-test: $(BUILD)/mle_lane/$(FLOORPLAN_STAGE).def
	BUILD=$(BUILD) CHECK_STAGE=$(FLOORPLAN_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD=$(OPENROAD) \
	  scripts/check_floorplan_test.sh

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: floorplan-lane pdn-lane scan-lane place-lane spares-lane picture-lane
.PHONY: cts-lane route-lane eco-lane leakage-lane gds-lane views-lane views-placed-lane final-lane
.PHONY: floorplan-top pdn-top scan-top place-top spares-top picture-top power-sources-top
.PHONY: cts-top route-top eco-top leakage-top gds-top views-top final-top
.PHONY: check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-test
floorplan-lane: $(BUILD)/mle_lane/1_floorplan.odb
pdn-lane:       $(BUILD)/mle_lane/2_pdn.odb
scan-lane:      $(BUILD)/mle_lane/3_scan.odb
place-lane:     $(BUILD)/mle_lane/4_place.odb
spares-lane:    $(BUILD)/mle_lane/4_spares.odb
picture-lane:   $(BUILD)/mle_lane/4_place.png
cts-lane:       $(BUILD)/mle_lane/5_cts.odb
route-lane:     $(BUILD)/mle_lane/6_route.odb $(BUILD)/mle_lane/6_final.gds
eco-lane:       $(BUILD)/mle_lane/7_eco.odb
leakage-lane:   $(BUILD)/mle_lane/8_leakage.odb
gds-lane:       $(BUILD)/mle_lane/final.gds
views-lane:     $(ROUTED_LANE_LEF) $(ROUTED_LANE_LIBS)
views-placed-lane: $(PLACED_LANE_LEF) $(PLACED_LANE_LIBS)
final-lane:     leakage-lane gds-lane views-lane $(PICTURE_DIR)/mle_lane_route.png $(PICTURE_DIR)/mle_lane_spares.png
floorplan-top:  $(BUILD)/mle_top/1_floorplan.odb
pdn-top:        $(BUILD)/mle_top/2_pdn.odb
scan-top:       $(BUILD)/mle_top/3_scan.odb
place-top:      $(BUILD)/mle_top/4_place.odb
spares-top:     $(BUILD)/mle_top/4_spares.odb
picture-top:    $(BUILD)/mle_top/4_place.png
power-sources-top: signoff/mle_top_power.toml
cts-top:        $(BUILD)/mle_top/5_cts.odb
route-top:      $(BUILD)/mle_top/6_route.odb $(BUILD)/mle_top/6_final.gds
eco-top:        $(BUILD)/mle_top/7_eco.odb
leakage-top:    $(BUILD)/mle_top/8_leakage.odb
gds-top:        $(BUILD)/mle_top/final.gds
views-top:      $(TOP_VIEW_LEF) $(TOP_VIEW_LIBS)
final-top:      leakage-top gds-top views-top $(PICTURE_DIR)/mle_top_route.png $(PICTURE_DIR)/mle_top_spares.png
check-floorplan-lane: check-floorplan-mle_lane
check-floorplan-top:  check-floorplan-mle_top
check-floorplan: check-floorplan-mle_lane check-floorplan-mle_top

PLACED_DEF_mle_lane     := $(BUILD)/mle_lane/4_spares.def
PLACED_NETLIST_mle_lane := $(BUILD)/mle_lane/4_spares.v
PLACED_DEF_mle_top      := $(BUILD)/mle_top/4_spares.def
PLACED_NETLIST_mle_top  := $(BUILD)/mle_top/4_spares.v

clean::
	rm -rf $(BUILD)/mle_lane $(BUILD)/mle_top
