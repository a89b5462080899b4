# ==============================================================================
# tools.mk  Tool names, libraries and command lines
# ==============================================================================

SYNTH := gatesyn
PNR   := laypnr

# Options of the router's own repair commands, read by every layout stage
PNR_OPTIONS := tools/repair_options.tcl
SIM   := poppy
EQUIV := eqcheck

# ------------------------------------------------------------------------------
# Libraries, SS corner
# ------------------------------------------------------------------------------

# RVT first, so that it is the default threshold, and the SRAM views last,
# because the first library read sets the time unit.
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS  := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
SS_LIBS    := $(CELL_LIBS) $(MACRO_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_THREADS := 4

# $(call synthesize,top,sdc,resets,black boxes,files,folder)
define synthesize
	rm -rf $(6) && mkdir -p $(6)
	$(SYNTH) tools/synth.tcl top $(1) sdc $(2) resets '$(3)' blackbox '$(4)' \
	  libs '$(SS_LIBS)' files '$(5)' out $(6) threads $(SYNTH_THREADS) \
	  > $(6)/synth.log 2>&1 || (tail -20 $(6)/synth.log; exit 1)
	grep -E '^Note: \[FLOW-04[0-2]\]|^(cells|registers|area|worst slack) ' $(6)/synth.log
	cat $(6)/units.txt
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_THREADS := 2

# Four-state from an unknown start, cell timing off. The bench's INFO, MISS,
# PASS and FAIL lines are shown, and a run passes only on exit 0 with PASS.
# $(call simulate,file list,bench top,include folder,log)
define simulate
	$(SIM) sim -f $(1) $(addprefix -I ,$(3)) --top $(2) -nospecify --threads $(SIM_THREADS) \
	  > $(4) 2>&1; status=$$?; grep -E '^(INFO|MISS|PASS|FAIL) ' $(4); \
	  [ $$status -eq 0 ] && grep -q '^PASS ' $(4) || { tail -3 $(4); exit 1; }
endef

# The bench on gate netlists with cell timing off. A run passes only on exit 0
# with its BENCH PASS line, and its FIGURE lines are shown.
# $(call simulate_bench,file list,bench top,plusargs,log)
define simulate_bench
	$(SIM) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) $(3) > $(4) 2>&1; status=$$?; \
	  grep -E '^(FIGURE|BENCH) ' $(4); \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(4) && ! grep -q '^BENCH FAIL' $(4) || { tail -3 $(4); exit 1; }
endef

# Net activity of one window as SAIF, the window in ns. The run is cut at the
# window's end, so its exit status is not the bench's, and it passes if the
# file was written and the bench reported no error before the cut.
# $(call simulate_activity,file list,bench top,plusargs,start,end,saif,log)
define simulate_activity
	$(SIM) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) $(3) --activity $(6) \
	  --activity-from $$(( $(4) * 1000 )) -timeout $$(( $(5) * 1000 )) > $(7) 2>&1; \
	  grep -q '^(DURATION' $(6) && ! grep -qE '^(ERROR|BENCH FAIL)' $(7) || { tail -3 $(7); exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_THREADS := 4
EQUIV_BUDGET  := 3600

# The checker refuses inputs in its working folder and paths through a link,
# so it runs in the real folder with its inputs one level below.
# $(call equivalence,top,netlist,files,hints,clocks,held inputs,scan outputs,folder)
define equivalence
	rm -rf $(8) && mkdir -p $(8)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) $(addprefix --remove-port ,$(7)) \
	  --findings $(8)/in/findings.txt -o $(8)/in/ref.v $(3) > $(8)/ref.log 2>&1 \
	  || (cat $(8)/ref.log; exit 1)
	python3 tools/equiv_netlist.py $(2) $(8)/in/net.v --top $(1) $(addprefix --remove-port ,$(7))
	cp -r $(4) $(8)/in/hints
	sed -e "s|@TOP@|$(1)|g" \
	    -e "s|@LIBS@|$(patsubst %,'%'$(comma),$(SS_LIBS))|" \
	    -e "s|@CLOCKS@|$(patsubst %,'%'$(comma),$(5))|" \
	    -e "s|@CONSTANTS@|$(patsubst %,%: 0$(comma),$(6))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    -e "s|, *\]|]|g; s|, *}|}|g" \
	    tools/equiv.yaml > $(8)/job.yaml
	cd $$(realpath $(8)) && { $(EQUIV) --config job.yaml > equiv.out 2>&1; \
	  status=$$?; grep -E 'Verdict|error' equiv.out | tail -3; exit $$status; }
endef

comma := ,
