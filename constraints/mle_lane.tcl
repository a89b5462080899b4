# ==============================================================================
# mle_lane.tcl  Lane clock, port budgets and exceptions
# ==============================================================================

# Times in ps and loads in fF. The mode file sets core_period, port_delay and
# the values of the two test-mode pins (0, 1, or free in the flow).

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM models have only a typical view, so they carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

if {$scan_enable ne "free"} {
  # Scan shift enable, static within a mode
  set_case_analysis $scan_enable [get_ports test_scan_en]
}
if {$mbist_enable ne "free"} {
  # Memory BIST enable, static within a mode
  set_case_analysis $mbist_enable [get_ports test_mbist_en]
}

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs

# The lane's timing views are written without this line, because the model
# would count the driver into every arc of the clock pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every port is registered next to its pin. The budgets count from the mean
# arrival of core_clk at the lane's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max $port_delay $inputs
set_input_delay  {*}$core -min 0           $inputs
set_output_delay {*}$core -max $port_delay $outputs
set_output_delay {*}$core -min 0           $outputs

# ------------------------------------------------------------------------------
# Test-mode pins in the flow
# ------------------------------------------------------------------------------

# The flow leaves both test-mode pins free so that repair sees the shift and
# BIST paths. Every sign-off mode holds each of them constant by case
# analysis, so no mode has a hold check from them, and the flow repairs none.
# Their setup paths get ten core cycles, the shift period: timed at 1 GHz,
# the scan enable tree drew hundreds of SLVT cells in repair that no sign-off
# mode needs.
#
# Why ten cycles and no hold check are safe. Each sign-off mode (func,
# mbist, shift) sets both pins by case analysis, so no signed-off path starts
# at them, and these two lines exist only in the flow, where both are free.
# The interface specification (Top ports) lets either pin change only with
# both clocks stopped, stable 10 ns before the next edge and after the last,
# or with both resets held low from before the change until 40 ns after it.
# With the clocks stopped, no edge falls within 10 ns of a change, so a path
# from the pin that meets ten core cycles settles before the first edge that
# captures it, and no edge can see the new value early. Under reset, the pin
# has settled by the tenth core edge and the reset holds on for at least 30
# more: a register with reset is cleared after that, and one without reset
# may already hold any value after reset, which the four-state reset check
# allows for.
if {$scan_enable eq "free" && $mbist_enable eq "free"} {
  set_false_path -hold -from [get_ports {test_scan_en test_mbist_en}]
  set_multicycle_path -setup 10 -from [get_ports {test_scan_en test_mbist_en}]
}
