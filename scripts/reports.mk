# ==============================================================================
# reports.mk  Power and IR reports for chip integration
# ==============================================================================

# The reports read the power-ratio runs and both sign-off runs as they stand
# and start none of them, so make power-ratios and both sign-off runs come
# first. Each report is written again on every call, so that it always names
# the inputs and the commit of that call.
REPORT_DIR         := $(BUILD)/reports
REPORT_SIGNOFF_DIR := $(BUILD)/signoff
REPORT_POWER_DIR   := $(PT_DIR)/power
REPORT_LANE        := u_lane0
REPORT_IR_SCALE    := 1.25
REPORT_IR_LIMIT    := 3.0

REPORTS := $(foreach kind,power ir,$(foreach level,$(LEVELS),$(REPORT_DIR)/$(kind)_$(level).rpt))

.PHONY: reports reports-always reports-test
reports-always:

reports: $(REPORTS)

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

$(REPORT_DIR)/power_%.rpt: scripts/power_report.py reports-always
	mkdir -p $(@D)
	python3 scripts/power_report.py --level $* --lanes '$(PT_LANES)' --lane $(REPORT_LANE) \
	  $(foreach run,$(PT_POWER_RUNS),--$(run) $(REPORT_POWER_DIR)/$(run).json --$(run)-log $(PT_SIM_DIR)/$(run).log) \
	  --summary $(REPORT_POWER_DIR)/summary.json --idle-limit 0.15 --quarter-limit 0.40 --srams $(SRAM_COUNT) \
	  --input 'netlist, top=$(PT_NETLIST_mle_top)' --input 'netlist, lane=$(PT_NETLIST_mle_lane)' \
	  --input 'SPEF, top=$(PT_SPEF_mle_top)' --input 'SPEF, lane=$(PT_SPEF_mle_lane)' --out $@

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------

$(REPORT_DIR)/ir_mle_lane.rpt: scripts/ir_report.py signoff/mle_lane.limits.toml reports-always
	mkdir -p $(@D)
	python3 scripts/ir_report.py --level mle_lane --stage $(FINAL_STAGE) --run $(REPORT_SIGNOFF_DIR)/mle_lane \
	  --limits signoff/mle_lane.limits.toml --scale $(REPORT_IR_SCALE) --limit-pct $(REPORT_IR_LIMIT) --out $@

$(REPORT_DIR)/ir_mle_top.rpt: scripts/ir_report.py signoff/mle_top.limits.toml signoff/mle_lane.limits.toml \
    signoff/mle_top_power.toml reports-always
	mkdir -p $(@D)
	python3 scripts/ir_report.py --level mle_top --stage $(FINAL_STAGE) --lanes '$(PT_LANES)' --run $(REPORT_SIGNOFF_DIR)/mle_top \
	  --limits signoff/mle_top.limits.toml --lane-run $(REPORT_SIGNOFF_DIR)/mle_lane \
	  --lane-limits signoff/mle_lane.limits.toml --bumps signoff/mle_top_power.toml \
	  --scale $(REPORT_IR_SCALE) --limit-pct $(REPORT_IR_LIMIT) --out $@

# ------------------------------------------------------------------------------
# Damaged inputs
# ------------------------------------------------------------------------------

# Each report must fail on a damaged copy of one of its inputs.
reports-test: scripts/reports_test.sh
	MAKE="$(MAKE)" scripts/reports_test.sh $(REPORT_DIR)/test $(REPORT_SIGNOFF_DIR) $(REPORT_POWER_DIR)
