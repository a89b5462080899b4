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
include flow/handoff.mk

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

# The top is judged early with the placed lane's views in each lane instance.
early-top: $(SYNTH_NETLIST_mle_top) $(PLACED_LANE_LEF) $(PLACED_LANE_LIBS)
	$(SIGNOFF) run signoff/mle_top.toml -j $(SIGNOFF_JOBS) --early $< --out $(EARLY_DIR)/mle_top \
	  -D lane_views=$(PLACED_VIEW_DIR)

# ------------------------------------------------------------------------------
# Scan shift and four-state reset checks
# ------------------------------------------------------------------------------

# The chains of a placed netlist are traced and then shifted in the simulator
# from an unknown start. The top runs with the placed lane netlist in each of
# its four lane instances, so chains 0 to 31 are shifted through the lanes.
SCAN_DIR          := $(BUILD)/scan_shift
SCAN_LANE_NETLIST := $(BUILD)/mle_lane/4_spares.v
SCAN_TOP_NETLIST  := $(BUILD)/mle_top/4_spares.v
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
# Power ratios, threshold mix and flat timing
# ------------------------------------------------------------------------------

# Each level is taken at its final stage once that database exists, else at
# placement. Placed levels are built by their targets, final ones are taken
# as they stand, so that a check never starts a route. A placed level's
# parasitics are estimated from placement, and a routed one's are the flow's
# extraction of the final stage, made as sign-off makes it; PT_SPEF_<level>
# can name another SPEF.
PT_DIR     := $(BUILD)/power_timing
PT_THREADS := 4
PT_LANES   := u_lane0 u_lane1 u_lane2 u_lane3
PT_SDC_DIR := constraints
PT_BENCH   := $(filter %_pkg.sv,$(FILES_mle_top)) tb/mle_ahb_checker.sv tb/mle_stream_checker.sv tb/mle_top_tb.sv

$(foreach level,$(LEVELS),$(eval PT_STAGE_$(level) ?= $(if $(wildcard $(BUILD)/$(level)/$(FINAL_STAGE).odb),$(FINAL_STAGE),4_place)))
$(foreach level,$(LEVELS),$(eval PT_NETLIST_$(level) ?= $(BUILD)/$(level)/$(PT_STAGE_$(level)).v))
$(foreach level,$(LEVELS),$(eval PT_DB_$(level) ?= $(BUILD)/$(level)/$(PT_STAGE_$(level)).odb))
$(foreach level,$(LEVELS),$(eval PT_SPEF_$(level) ?= $(if $(filter 4_place,$(PT_STAGE_$(level))),$(PT_DIR)/$(level)/4_place.spef,$(BUILD)/$(level)/$(PT_STAGE_$(level)).spef)))

pt_inputs = $(if $(filter 4_place,$(PT_STAGE_$(1))),$(PT_NETLIST_$(1)) $(PT_DB_$(1)))
PT_INPUTS := $(call pt_inputs,mle_lane) $(call pt_inputs,mle_top) $(PT_SPEF_mle_lane) $(PT_SPEF_mle_top)
PT_PLACED := $(filter 4_place,$(PT_STAGE_mle_lane) $(PT_STAGE_mle_top))
PT_BASIS  := lane $(notdir $(PT_NETLIST_mle_lane)) and $(notdir $(PT_SPEF_mle_lane)), top \
  $(notdir $(PT_NETLIST_mle_top)) and $(notdir $(PT_SPEF_mle_top)), \
  $(if $(PT_PLACED),ideal clocks: an estimate from placement,propagated clocks)

# $(call pt_flat,corner,mode)
pt_flat = PLATFORM_DIR=$(PLATFORM_DIR) SEQ_LIB_DIR=$(SEQ_LIB_DIR) FLAT_CORNER=$(1) FLAT_SDC=$(PT_SDC_DIR)/mle_top_$(2).sdc \
  FLAT_LANES='$(PT_LANES)' FLAT_LANE_NETLIST=$(PT_NETLIST_mle_lane) FLAT_TOP_NETLIST=$(PT_NETLIST_mle_top) \
  FLAT_LANE_SPEF=$(PT_SPEF_mle_lane) FLAT_TOP_SPEF=$(PT_SPEF_mle_top) FLAT_CLOCK_TREE=$(if $(PT_PLACED),0,1)

.PHONY: pt-always
pt-always:

# A placed level's SPEF follows its database. A final one is extracted again
# only when its database is newer.
pt_level = $(patsubst %/,%,$(dir $(1)))
$(PT_DIR)/%.spef: $$(if $$(filter %/4_place,$$*),$$(PT_DB_$$(call pt_level,$$*)),pt-always) \
    scripts/level_parasitics.tcl
	mkdir -p $(@D)
	[ -f $@ ] && [ $@ -nt $(PT_DB_$(call pt_level,$*)) ] && [ $@ -nt scripts/level_parasitics.tcl ] || \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_DB=$(PT_DB_$(call pt_level,$*)) LEVEL_SPEF=$@ \
	  $(PNR) -threads $(PT_THREADS) -exit scripts/level_parasitics.tcl > $(@:.spef=_spef.log) 2>&1 \
	  || (tail -20 $(@:.spef=_spef.log); exit 1)

# ------------------------------------------------------------------------------
# Power ratios
# ------------------------------------------------------------------------------

# Every run of the bench goes through on the netlists first, which prints its
# power window. A second run records the nets' activity over that window
# alone, and each cell pin then takes its net's activity.
PT_SIM_DIR := $(PT_DIR)/sim
pt_figure   = $$(awk '/^FIGURE $(2) / {print $$3}' $(PT_SIM_DIR)/$(1).log)

# The mbist run prints no power window. It is taken from the release of the
# reset at 50 ns to test_mbist_done, as the bench's note of the March C-
# counts gives it.
PT_START_mbist = 50
PT_END_mbist   = $$(awk '/from the release to test_mbist_done/ {print int($$2); exit}' $(PT_SIM_DIR)/mbist.log)
pt_start       = $(or $(PT_START_$(1)),$(call pt_figure,$(1),power_start_ns))
pt_end         = $(or $(PT_END_$(1)),$(call pt_figure,$(1),power_end_ns))

$(PT_SIM_DIR)/files.f: $(PT_INPUTS) scripts/gate_files.py $(PT_BENCH) $(wildcard macros/*.sv) pt-always
	python3 scripts/gate_files.py $(PT_NETLIST_mle_top) $(PT_NETLIST_mle_lane) \
	  --kit $(PLATFORM_DIR)/verilog/stdcell --macros $(wildcard macros/*.sv) --bench $(PT_BENCH) \
	  --out $(PT_SIM_DIR)

$(PT_DIR)/power/%.json: $(PT_SIM_DIR)/files.f scripts/pin_activity.py scripts/flat_design.tcl \
    scripts/flat_power.tcl
	mkdir -p $(@D)
	$(call simulate_bench,$<,mle_top_tb,+test=$*,$(PT_SIM_DIR)/$*.log)
	$(call simulate_activity,$<,mle_top_tb,+test=$*,$(call pt_start,$*),$(call pt_end,$*),\
	  $(PT_SIM_DIR)/$*_nets.saif,$(PT_SIM_DIR)/$*_window.log)
	python3 scripts/pin_activity.py $(PT_SIM_DIR)/$*_nets.saif --scope mle_top_tb/dut --top mle_top \
	  --netlist $(PT_NETLIST_mle_top) --netlist $(PT_NETLIST_mle_lane) --out $(PT_SIM_DIR)/$*.saif \
	  --window-ns $$(( $(call pt_end,$*) - $(call pt_start,$*) ))
	$(call pt_flat,SS,func) POWER_SAIF=$(PT_SIM_DIR)/$*.saif POWER_SCOPE=mle_top_tb/dut POWER_REPORT=$@ \
	  $(PNR) -threads $(PT_THREADS) -exit scripts/flat_power.tcl > $(@:.json=.log) 2>&1 \
	  || (tail -20 $(@:.json=.log); exit 1)

PT_POWER_RUNS := workload idle quarter

.PHONY: power-ratios
power-ratios: $(foreach run,$(PT_POWER_RUNS),$(PT_DIR)/power/$(run).json) scripts/power_ratios.py
	python3 scripts/power_ratios.py --full $(PT_DIR)/power/workload.json --idle $(PT_DIR)/power/idle.json \
	  --quarter $(PT_DIR)/power/quarter.json --idle-limit 0.15 --quarter-limit 0.40 \
	  --basis '$(PT_BASIS)' --out $(PT_DIR)/power/summary.json

# ------------------------------------------------------------------------------
# Bench on the RTL
# ------------------------------------------------------------------------------

# The twelve runs of the bench plusargs in design.json, and mbist_fault and
# mbist_reset without a fault, which the sign-off command's limit of twelve
# runs leaves out, each on the RTL with the SRAM models, with its verdict and
# figures
BENCH_DIR  := $(BUILD)/bench
BENCH_RUNS := workload idle quarter edge tables mbist mbist_fault mbist_reset mbist_reset_fault \
  core_reset fabric_reset reset_random pileup config
BENCH_ARGS_mbist_fault       := +sram_fault_256x64
BENCH_ARGS_mbist_reset_fault := +sram_fault_256x64
BENCH_TEST_mbist_reset_fault := mbist_reset
BENCH_ARGS_reset_random      := +seed=7

$(BENCH_DIR)/rtl.f: $(FILES_mle_top) $(PT_BENCH) $(wildcard macros/*.sv)
	mkdir -p $(@D)
	printf '%s\n' $(SRAM_KIT_SEQ) $(wildcard macros/*.sv) $(FILES_mle_top) \
	  $(filter-out $(FILES_mle_top),$(PT_BENCH)) > $@

$(BENCH_DIR)/%.log: $(BENCH_DIR)/rtl.f pt-always
	@echo "RUN   $*"
	@$(call simulate_bench,$<,mle_top_tb,+test=$(or $(BENCH_TEST_$*),$*) $(BENCH_ARGS_$*),$@)

.PHONY: bench
bench: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/$(run).log)
	@echo "PASS  bench: $(words $(BENCH_RUNS)) runs on the RTL"

# ------------------------------------------------------------------------------
# SRAM enables and memory BIST on the final netlists
# ------------------------------------------------------------------------------

# Each bench run goes through the RTL and the netlists of the power ratios
# (the final ones where they exist) with +sram_trace, and every SRAM model
# prints its accesses with a signature of the edges it was enabled on. The
# check compares them SRAM by SRAM, and in the mbist run it also requires
# March C-'s accesses exactly. The memory BIST runs, with and without a
# decoder fault and with a reset in the run, pass on the same netlists.
SRAM_DIR     := $(BUILD)/sram_enables
SRAM_RUNS    := workload idle quarter mbist
SRAM_COUNT   := 19
SRAM_KIT_SEQ := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_FILES   ?= $(PT_SIM_DIR)/files.f
SRAM_ARGS_mbist_fault := +sram_fault_256x64
# Traced from 10 ns, where the bench arms its own checks during the first
# reset. The mbist run releases that reset at 50 ns and ends after its BIST
# checks, so its trace holds March C-'s accesses and any extra one.
SRAM_TRACE   := +sram_trace +sram_trace_from=10

# The RTL that the netlists' SRAM accesses are compared with
SRAM_RTL ?= $(FILES_mle_top)

$(SRAM_DIR)/rtl.f: $(SRAM_RTL) $(PT_BENCH) $(wildcard macros/*.sv)
	mkdir -p $(@D)
	printf '%s\n' $(SRAM_KIT_SEQ) $(wildcard macros/*.sv) $(SRAM_RTL) \
	  $(filter-out $(SRAM_RTL),$(PT_BENCH)) > $@

$(SRAM_DIR)/rtl/%.log: $(SRAM_DIR)/rtl.f
	mkdir -p $(@D)
	$(call simulate_bench,$<,mle_top_tb,+test=$* $(SRAM_TRACE) $(SRAM_ARGS_$*),$@)

$(SRAM_DIR)/netlist/%.log: $(SRAM_FILES) pt-always
	mkdir -p $(@D)
	$(call simulate_bench,$<,mle_top_tb,+test=$* $(SRAM_TRACE) $(SRAM_ARGS_$*),$@)

.PHONY: sram-enables mbist-netlist
sram-enables: $(foreach run,$(SRAM_RUNS),$(SRAM_DIR)/rtl/$(run).log $(SRAM_DIR)/netlist/$(run).log) \
    scripts/sram_enables.py
	python3 scripts/sram_enables.py --srams $(SRAM_COUNT) --out $(SRAM_DIR)/summary.json \
	  $(foreach run,$(SRAM_RUNS),--run $(run) $(SRAM_DIR)/rtl/$(run).log $(SRAM_DIR)/netlist/$(run).log) \
	  $(foreach run,$(filter mbist,$(SRAM_RUNS)),--march $(run))

mbist-netlist: $(SRAM_DIR)/netlist/mbist.log $(SRAM_DIR)/netlist/mbist_fault.log \
    $(SRAM_DIR)/netlist/mbist_reset.log
	@echo "PASS  memory BIST on the netlists of $(SRAM_FILES): runs mbist, mbist_fault and mbist_reset pass"

# Each check must fail on a damaged copy of its input.
.PHONY: sram-enables-test mbist-netlist-test
sram-enables-test mbist-netlist-test: %-test: $(SRAM_FILES) $(SRAM_DIR)/rtl/idle.log $(SRAM_DIR)/rtl/mbist.log
	MAKE="$(MAKE)" scripts/sram_enables_test.sh $* $(SRAM_FILES) $(SRAM_DIR)/test/$* $(SRAM_DIR)/rtl/mbist.log

# ------------------------------------------------------------------------------
# SRAM clocks on the final netlists
# ------------------------------------------------------------------------------

# A probe bound into both SRAM models counts the rising edges at each macro's
# clk pin and its accesses (core_clk edges with ce_in high) and pairs them
# cycle by cycle. It runs in the bench runs of the SRAM enable check, traced
# from the same 10 ns, and in a scan shift through every chain of the same
# netlists, at the top and in the lane's own scan bench, the power ratios'
# netlists unless SRAM_CLOCK_NETLIST_<level> names another. In the idle run
# the spine's SRAMs must see no edge at all.
SRAM_CLOCK_DIR   := $(BUILD)/sram_clocks
SRAM_CLOCK_RUNS  := workload idle quarter mbist
SRAM_CLOCK_PROBE := tests/sram_clocks/sram_clock_probe.sv
SRAM_CLOCK_IDLE  := u_burst_bank0 u_burst_bank1 u_result_queue
SRAM_CLOCK_FROM  := 10
$(foreach level,$(LEVELS),$(eval SRAM_CLOCK_NETLIST_$(level) ?= $(PT_NETLIST_$(level))))

# The netlists are taken as they stand, as in the power ratios.
$(SRAM_CLOCK_DIR)/sim/files.f: scripts/gate_files.py $(PT_BENCH) $(SRAM_CLOCK_PROBE) $(wildcard macros/*.sv) pt-always
	python3 scripts/gate_files.py $(SRAM_CLOCK_NETLIST_mle_top) $(SRAM_CLOCK_NETLIST_mle_lane) \
	  --kit $(PLATFORM_DIR)/verilog/stdcell --macros $(wildcard macros/*.sv) \
	  --bench $(PT_BENCH) $(SRAM_CLOCK_PROBE) --out $(@D)
	sed -i '1i +define+SRAM_CLOCK_REFERENCE=mle_top_tb.core_clk' $@

$(SRAM_CLOCK_DIR)/bench/%.log: $(SRAM_CLOCK_DIR)/sim/files.f
	mkdir -p $(@D)
	$(call simulate_bench,$<,mle_top_tb,+test=$* +sram_clock_from=$(SRAM_CLOCK_FROM),$@)

$(SRAM_CLOCK_DIR)/shift/shift.log: $(SCAN_SOURCES) tests/scan_shift/scan_shift_top_tb.sv $(SRAM_CLOCK_PROBE) pt-always
	python3 scripts/scan_chains.py $(SRAM_CLOCK_NETLIST_mle_top) --top mle_top \
	  --block mle_lane=$(SRAM_CLOCK_NETLIST_mle_lane) --kit $(PLATFORM_DIR)/verilog/stdcell --out $(@D) \
	  --bench tests/scan_shift/scan_shift_check.sv tests/scan_shift/scan_shift_top_tb.sv $(SRAM_CLOCK_PROBE)
	sed -i '1i +define+SRAM_CLOCK_REFERENCE=scan_shift_top_tb.core_clk' $(@D)/files.f
	$(call simulate,$(@D)/files.f,scan_shift_top_tb,$(@D),$@)

$(SRAM_CLOCK_DIR)/shift_lane/shift.log: $(SCAN_SOURCES) tests/scan_shift/scan_shift_lane_tb.sv $(SRAM_CLOCK_PROBE) pt-always
	python3 scripts/scan_chains.py $(SRAM_CLOCK_NETLIST_mle_lane) --top mle_lane \
	  --kit $(PLATFORM_DIR)/verilog/stdcell --out $(@D) \
	  --bench tests/scan_shift/scan_shift_check.sv tests/scan_shift/scan_shift_lane_tb.sv $(SRAM_CLOCK_PROBE)
	sed -i '1i +define+SRAM_CLOCK_REFERENCE=scan_shift_lane_tb.core_clk' $(@D)/files.f
	$(call simulate,$(@D)/files.f,scan_shift_lane_tb,$(@D),$@)

# Both levels are judged before the verdict, so that a miss in the lane's own
# shift is reported even when the top's runs fail.
.PHONY: sram-clocks
sram-clocks: $(foreach run,$(SRAM_CLOCK_RUNS),$(SRAM_CLOCK_DIR)/bench/$(run).log) $(SRAM_CLOCK_DIR)/shift/shift.log \
    $(SRAM_CLOCK_DIR)/shift_lane/shift.log scripts/sram_clocks.py
	python3 scripts/sram_clocks.py --srams $(SRAM_COUNT) --out $(SRAM_CLOCK_DIR)/summary.json \
	  $(foreach run,$(SRAM_CLOCK_RUNS),--run $(run) $(SRAM_CLOCK_DIR)/bench/$(run).log) \
	  --run shift $(SRAM_CLOCK_DIR)/shift/shift.log $(addprefix --never idle=,$(SRAM_CLOCK_IDLE)); \
	  top=$$?; \
	  python3 scripts/sram_clocks.py --srams 4 --out $(SRAM_CLOCK_DIR)/summary_lane.json \
	  --run shift_lane $(SRAM_CLOCK_DIR)/shift_lane/shift.log && exit $$top

# The check must fail on a copy of the top netlist with one SRAM's clock gate
# held open, and on copies of the lane netlist with one gate's clock inverted
# and with the same gate opened by scan enable.
SRAM_CLOCK_DAMAGE      := u_burst_bank0
SRAM_CLOCK_DAMAGE_LANE := u_photon_buf0

.PHONY: sram-clocks-test
sram-clocks-test:
	MAKE="$(MAKE)" scripts/sram_clocks_test.sh $(SRAM_CLOCK_NETLIST_mle_top) $(SRAM_CLOCK_DAMAGE) $(SRAM_CLOCK_DIR)/test \
	  $(SRAM_CLOCK_NETLIST_mle_lane) $(SRAM_CLOCK_DAMAGE_LANE)

# The bench on the RTL with a checker bound into both SRAM models, which fails
# a run at any rising edge of a macro's clk that is not a rising edge of
# core_clk with ce_in high. Sign-off's bench may not reach inside the design,
# so this check stands in for it where only a macro's clock pin differs. The
# runs are the bench's own from design.json. The lane's configuration runs
# the same bench on the same files, so a lane run is added only where its
# plusargs differ from every top run.
SRAM_CLOCK_BENCH_DIR     := $(BUILD)/sram_clock_bench
SRAM_CLOCK_CHECKER       := tests/sram_clocks/sram_clock_checker.sv
SRAM_CLOCK_BENCH_RTL     := $(FILES_mle_top)
SRAM_CLOCK_BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SRAM_CLOCK_BENCH_TABLE   := $(shell python3 -c 'import json, sys; \
  top, lane = ([" ".join(entry.split()) for entry in json.load(open(name))["bench"]["plusargs"]] for name in sys.argv[1:]); \
  runs = [(entry, "") for entry in top] + [(entry, "lane_") for entry in lane if entry not in top]; \
  print(" ".join(prefix + entry.split()[0].removeprefix("+test=") + "=" + entry.replace(" ", ",") for entry, prefix in runs))' \
  design.json designs/mle_lane.json)
SRAM_CLOCK_BENCH_RUNS    := $(foreach run,$(SRAM_CLOCK_BENCH_TABLE),$(firstword $(subst =, ,$(run))))
sram_clock_bench_args     = $(subst $(comma), ,$(patsubst $(1)=%,%,$(filter $(1)=%,$(SRAM_CLOCK_BENCH_TABLE))))

$(SRAM_CLOCK_BENCH_DIR)/rtl.f: $(SRAM_CLOCK_BENCH_RTL) $(SRAM_CLOCK_BENCH_FILES) $(SRAM_CLOCK_CHECKER) \
    $(wildcard macros/*.sv) pt-always
	mkdir -p $(@D)
	printf '%s\n' $(SRAM_KIT_SEQ) $(wildcard macros/*.sv) $(SRAM_CLOCK_BENCH_RTL) $(SRAM_CLOCK_BENCH_FILES) \
	  $(SRAM_CLOCK_CHECKER) > $@

# The log is kept when a run fails, for its first failing edge.
$(SRAM_CLOCK_BENCH_DIR)/%.pass: $(SRAM_CLOCK_BENCH_DIR)/rtl.f pt-always
	@rm -f $@
	@echo "RUN   $* $(call sram_clock_bench_args,$*)"
	@$(call simulate_bench,$<,mle_top_tb,$(call sram_clock_bench_args,$*),$(@:.pass=.log))
	@touch $@

.PHONY: sram-clock-bench
sram-clock-bench: $(foreach run,$(SRAM_CLOCK_BENCH_RUNS),$(SRAM_CLOCK_BENCH_DIR)/$(run).pass)
	@test -n "$(SRAM_CLOCK_BENCH_RUNS)" || { echo "FAIL  SRAM clock bench: no runs read from the bench"; exit 1; }
	@echo "PASS  SRAM clock bench: $(words $(SRAM_CLOCK_BENCH_RUNS)) runs on the RTL with every SRAM clock edge on an access"

# The checker must fail on a copy of the RTL with photon buffer 0's clock gate
# clocked through an inverter, and on release 1.1's RTL, whose wrappers clock
# every macro ungated.
# The bench's own SRAM checks must fail on copies of the RTL with photon
# buffer 0's gate clock inverted in lane 0, and with address bit 5 of photon
# buffer 1 in lane 0 and of table B in lane 3 inverted.
SRAM_TIME_BENCH_DIR := $(BUILD)/sram_time_bench

.PHONY: sram-time-bench-test
sram-time-bench-test: $(FILES_mle_top) $(PT_BENCH) scripts/sram_time_bench_test.sh
	MAKE="$(MAKE)" scripts/sram_time_bench_test.sh $(SRAM_TIME_BENCH_DIR)/test $(FILES_mle_top)

.PHONY: sram-clock-bench-test
sram-clock-bench-test: $(FILES_mle_top) $(SRAM_CLOCK_CHECKER)
	MAKE="$(MAKE)" scripts/sram_clock_bench_test.sh $(SRAM_CLOCK_BENCH_DIR)/test '$(REL11_COMMIT)' $(FILES_mle_top)

# ------------------------------------------------------------------------------
# SRAM clocks and power by run
# ------------------------------------------------------------------------------

# Each SRAM's clock edges and accesses within each run's power window, beside
# its Liberty power from the same window, the block's standard-cell and SRAM
# power, and the hold buffers in both levels' final netlists by the class of
# the ends that they feed. The hold repairs are logged by the level's own
# layout stages, or where the final stage is the functional ECO on the 1.0
# base (8_eco), by the base's.
RECOVERY_DIR  := $(BUILD)/power_recovery
RECOVERY_RUNS := workload idle quarter mbist
$(foreach level,$(LEVELS),$(eval RECOVERY_HOLD_$(level) ?= $(if $(filter 8_eco,$(FINAL_STAGE)),\
  $(BASE_BUILD)/$(level),$(BUILD)/$(level))))
recovery_logs = $(wildcard $(foreach stage,5_cts 6_route 7_eco,$(RECOVERY_HOLD_$(1))/$(stage).log))

$(RECOVERY_DIR)/%.log: $(SRAM_CLOCK_DIR)/sim/files.f $(PT_DIR)/power/%.json
	mkdir -p $(@D)
	$(call simulate_bench,$<,mle_top_tb,+test=$* +sram_clock_from=$(call pt_start,$*) \
	  +sram_clock_to=$(call pt_end,$*),$@)

.PHONY: power-recovery
power-recovery: $(foreach run,$(RECOVERY_RUNS),$(RECOVERY_DIR)/$(run).log $(PT_DIR)/power/$(run).json) \
    scripts/power_recovery.py
	python3 scripts/power_recovery.py --srams $(SRAM_COUNT) --basis '$(PT_BASIS)' --out $(RECOVERY_DIR)/summary.json \
	  $(foreach run,$(RECOVERY_RUNS),--run $(run) $(PT_DIR)/power/$(run).json $(RECOVERY_DIR)/$(run).log) \
	  $(foreach level,$(LEVELS),--hold $(level) $(PT_NETLIST_$(level)) $(call recovery_logs,$(level)))

# ------------------------------------------------------------------------------
# SLVT share and leakage
# ------------------------------------------------------------------------------

# The leakage of the top's own cells and of four lanes against the full-load
# standard-cell power of the power-ratio run
$(PT_DIR)/vt/%.json: $$(call pt_inputs,$$*) scripts/vt_leakage.tcl pt-always
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_DB=$(PT_DB_$*) LEVEL_REPORT=$@ \
	  $(PNR) -threads $(PT_THREADS) -exit scripts/vt_leakage.tcl > $(@:.json=.log) 2>&1 \
	  || (tail -20 $(@:.json=.log); exit 1)

.PHONY: vt-leakage
vt-leakage: $(PT_DIR)/vt/mle_lane.json $(PT_DIR)/vt/mle_top.json $(PT_DIR)/power/workload.json \
    scripts/vt_leakage.py
	python3 scripts/vt_leakage.py --level mle_lane=$(PT_DIR)/vt/mle_lane.json:$(words $(PT_LANES)) \
	  --level mle_top=$(PT_DIR)/vt/mle_top.json:1 --full $(PT_DIR)/power/workload.json \
	  --slvt-limit 0.35 --leakage-limit 0.06 --out $(PT_DIR)/vt/summary.json

# The layout stage that made each SLVT cell of the ECO layout, its slack there,
# and whether threshold recovery kept it
.PHONY: vt-origin
vt-origin: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(FINAL_STAGE).def) scripts/vt_origin.py
	python3 scripts/vt_origin.py --platform $(PLATFORM_DIR) --recovered $(FINAL_STAGE) \
	  $(foreach level,$(LEVELS),--level $(level)=$(BUILD)/$(level))

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# One session for each mode and corner: setup and hold at SS, hold at FF
PT_MODES    := func mbist shift
PT_SESSIONS := $(foreach mode,$(PT_MODES),$(mode)_SS $(mode)_FF)
pt_checks    = $(if $(filter SS,$(1)),setup hold,hold)

$(PT_DIR)/timing/%.log: $(PT_INPUTS) scripts/flat_design.tcl scripts/flat_timing.tcl pt-always
	mkdir -p $(@D)
	$(call pt_flat,$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*))) \
	  FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CHECKS='$(call pt_checks,$(lastword $(subst _, ,$*)))' \
	  FLAT_REPORT=$(@:.log=.rpt) $(PNR) -threads $(PT_THREADS) -exit scripts/flat_timing.tcl > $@ 2>&1 \
	  || (tail -20 $@; exit 1)

.PHONY: flat-timing
flat-timing: $(foreach session,$(PT_SESSIONS),$(PT_DIR)/timing/$(session).log) scripts/flat_timing.py
	python3 scripts/flat_timing.py $(filter %.log,$^) --modes $(PT_MODES) --basis '$(PT_BASIS)'

# Each check must fail on damaged copies of its input.
.PHONY: power-ratios-test vt-leakage-test flat-timing-test
power-ratios-test vt-leakage-test flat-timing-test: %-test: $(PT_INPUTS)
	MAKE="$(MAKE)" PLATFORM_DIR=$(PLATFORM_DIR) PNR="$(PNR)" scripts/power_timing_test.sh $* \
	  $(PT_DIR)/test/$* $(PT_NETLIST_mle_lane) $(PT_DB_mle_lane) $(PT_SPEF_mle_lane)

include scripts/reports.mk

# ------------------------------------------------------------------------------
# CI and housekeeping
# ------------------------------------------------------------------------------

# Every level from the sources to GDS, sign-off at the lane and the top, and
# the project's own checks on the final netlists. Outside CI.
.PHONY: signoff release
signoff:
	scripts/signoff.sh

# The same with the sign-off command's release bars, in place of --record: the
# figures are then compared with runs/signoff.csv as recorded by make signoff.
release:
	SIGNOFF_RECORD=--release scripts/signoff.sh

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
