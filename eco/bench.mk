# ==============================================================================
# bench.mk  Release 1.4 cases and bench runs on RTL and netlists
# ==============================================================================

# The patched model writes release 1.4's cases into the copy, where the
# patched bench reads them by default (the sign-off command runs the bench
# from the project's root). The runs here name the folder, so that any BUILD
# serves.
ECO_CASES       := $(ECO_SRC)/tests/cases
ECO_CASES_STAMP := $(ECO_DIR)/cases.txt
ECO_BENCH_DIR   := $(ECO_DIR)/bench
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/tb/,mle_ahb_checker.sv mle_stream_checker.sv mle_top_tb.sv)
ECO_RTL         := $(addprefix $(ECO_SRC)/,$(FILES_mle_top))
ECO_PACKAGE     := $(filter %_pkg.sv,$(ECO_RTL))

eco_bench_args = +test=$(or $(BENCH_TEST_$(1)),$(1)) $(BENCH_ARGS_$(1)) +cases=$(ECO_CASES)

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

$(ECO_CASES_STAMP): $(ECO_SRC)/patched.txt
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES) > $(ECO_DIR)/cases.log
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES) --check | tail -1
	sha256sum $(ECO_CASES)/w*/*.results.hex > $@

.PHONY: eco-cases eco-model-test
eco-cases: $(ECO_CASES_STAMP)

eco-model-test: $(ECO_CASES_STAMP)
	cd $(ECO_SRC) && python3 -m unittest discover -s model

# ------------------------------------------------------------------------------
# Patched bench on the patched RTL
# ------------------------------------------------------------------------------

$(ECO_BENCH_DIR)/rtl.f: $(ECO_SRC)/patched.txt
	mkdir -p $(@D)
	printf '%s\n' $(SRAM_KIT_SEQ) $(wildcard macros/*.sv) $(ECO_RTL) $(ECO_BENCH_FILES) > $@

$(ECO_BENCH_DIR)/%.log: $(ECO_BENCH_DIR)/rtl.f $(ECO_CASES_STAMP) pt-always
	@echo "RUN   $*"
	@$(call simulate_bench,$<,mle_top_tb,$(call eco_bench_args,$*),$@)

.PHONY: eco-bench
eco-bench: $(foreach run,$(BENCH_RUNS),$(ECO_BENCH_DIR)/$(run).log)
	@echo "PASS  eco-bench: $(words $(BENCH_RUNS)) runs of the patched bench on the patched RTL"

# ------------------------------------------------------------------------------
# Expected failure
# ------------------------------------------------------------------------------

# On a design without the change the patched bench must fail, and only on the
# ID read and on SUSPECT clear beside a flag. The run must reach its own count
# of errors, so a crash, the watchdog or the error limit fails the check, as
# does any other error line. A run with flagged pixels names its first one as
# ECO_FIRST_SUSPECT_<run>, and one without may name none.
ECO_BEFORE_DIR           := $(ECO_DIR)/bench_before
ECO_BEFORE_RUNS          := idle edge
ECO_ID_MISS              := ID: read 000 gave 4d4c4501, expected 4d4c4502
ECO_SUSPECT_MISS         := : SUSPECT 0 with flags
ECO_FIRST_SUSPECT_edge   := edge pixel 2: SUSPECT 0 with flags 00010
ECO_FIRST_SUSPECT_pileup := sky pixel 0: SUSPECT 0 with flags 10000

# $(call eco_bench_fails,file list,run,log)
define eco_bench_fails
	if ( $(call simulate_bench,$(1),mle_top_tb,$(call eco_bench_args,$(2)),$(3)) ) > /dev/null; then \
	  echo "FAIL  $(2): the bench passed"; exit 1; fi; \
	grep -E '^(BENCH|ERROR) ' $(3) | head -8; \
	grep -E '^BENCH ' $(3) | tail -1 | grep -qE '^BENCH FAIL $(or $(BENCH_TEST_$(2)),$(2)): [0-9]+ errors \(' \
	  || { echo "FAIL  $(2): the run did not end on its own count of errors"; exit 1; }; \
	grep -q '^ERROR .*$(ECO_ID_MISS)' $(3) || { echo "FAIL  $(2): the ID read was not named"; exit 1; }; \
	first=$$(grep -m1 '$(ECO_SUSPECT_MISS)' $(3)); \
	if [ -n '$(ECO_FIRST_SUSPECT_$(2))' ]; then \
	  echo "$$first" | grep -q '$(ECO_FIRST_SUSPECT_$(2))' \
	    || { echo "FAIL  $(2): the first SUSPECT miss is not $(ECO_FIRST_SUSPECT_$(2))"; exit 1; }; \
	elif [ -n "$$first" ]; then echo "FAIL  $(2): a SUSPECT miss in a run without flagged pixels"; exit 1; fi; \
	if grep -iE 'error|fail|fatal|miss|assert' $(3) | grep -v -e '$(ECO_ID_MISS)' -e '$(ECO_SUSPECT_MISS)' \
	  | grep -vE '^BENCH FAIL [a-z_]+: [0-9]+ errors \(' | grep -q .; then \
	  echo "FAIL  $(2): an error other than the ID read and SUSPECT"; exit 1; fi; \
	echo "PASS  $(2): failed as expected on the ID read$(if $(ECO_FIRST_SUSPECT_$(2)), and $(ECO_FIRST_SUSPECT_$(2)))"
endef

$(ECO_BEFORE_DIR)/rtl.f: $(ECO_SRC)/patched.txt $(FILES_mle_top)
	mkdir -p $(@D)
	printf '%s\n' $(SRAM_KIT_SEQ) $(wildcard macros/*.sv) $(FILES_mle_top) $(ECO_BENCH_FILES) > $@

$(ECO_BEFORE_DIR)/%.pass: $(ECO_BEFORE_DIR)/rtl.f $(ECO_CASES_STAMP) pt-always
	@echo "RUN   $* (patched bench, release 1.3 RTL)"
	@$(call eco_bench_fails,$<,$*,$(@:.pass=.log))
	@touch $@

.PHONY: eco-bench-before
eco-bench-before: $(foreach run,$(ECO_BEFORE_RUNS),$(ECO_BEFORE_DIR)/$(run).pass)
	@echo "PASS  eco-bench-before: the patched bench fails release 1.3's RTL on the ID read and SUSPECT"

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# ECO_BENCH_NETLISTS names the top's netlist, then the lane's. With
# ECO_BENCH_EXPECT=pass every bench run must pass (release 1.4's ECO
# netlist), and with fail the runs of eco-bench-before must fail as they do
# on release 1.3's RTL (an earlier release's final netlists).
ECO_BENCH_NETLISTS     ?=
ECO_BENCH_EXPECT       ?= pass
ECO_BENCH_NETLIST_RUNS ?= $(if $(filter fail,$(ECO_BENCH_EXPECT)),$(ECO_BEFORE_RUNS),$(BENCH_RUNS))
ECO_NETLIST_DIR        ?= $(ECO_DIR)/bench_netlist_$(ECO_BENCH_EXPECT)

# $(call eco_netlist_run,file list,run,log)
eco_netlist_run = $(if $(filter fail,$(ECO_BENCH_EXPECT)),$(call eco_bench_fails,$(1),$(2),$(3)),$(call simulate_bench,$(1),mle_top_tb,$(call eco_bench_args,$(2)),$(3)))

$(ECO_NETLIST_DIR)/files.f: $(ECO_BENCH_NETLISTS) $(ECO_SRC)/patched.txt scripts/gate_files.py pt-always
	@test $(words $(ECO_BENCH_NETLISTS)) -eq 2 \
	  || { echo "FAIL  ECO_BENCH_NETLISTS must name the top's netlist and the lane's"; exit 1; }
	@test "$(filter pass fail,$(ECO_BENCH_EXPECT))" = "$(ECO_BENCH_EXPECT)" \
	  || { echo "FAIL  ECO_BENCH_EXPECT must be pass or fail"; exit 1; }
	python3 scripts/gate_files.py $(ECO_BENCH_NETLISTS) --kit $(PLATFORM_DIR)/verilog/stdcell \
	  --macros $(wildcard macros/*.sv) --bench $(ECO_PACKAGE) $(ECO_BENCH_FILES) --out $(@D)

$(ECO_NETLIST_DIR)/%.pass: $(ECO_NETLIST_DIR)/files.f $(ECO_CASES_STAMP)
	@echo "RUN   $* (patched bench, $(ECO_BENCH_EXPECT) expected on $(ECO_BENCH_NETLISTS))"
	@$(call eco_netlist_run,$<,$*,$(@:.pass=.log))
	@touch $@

.PHONY: eco-bench-netlist
eco-bench-netlist: $(foreach run,$(ECO_BENCH_NETLIST_RUNS),$(ECO_NETLIST_DIR)/$(run).pass)
	@echo "PASS  eco-bench-netlist: $(words $(ECO_BENCH_NETLIST_RUNS)) runs with the expected $(ECO_BENCH_EXPECT) on $(ECO_BENCH_NETLISTS)"
