# ==============================================================================
# mle_top.tcl  Top clocks, port budgets and exceptions
# ==============================================================================

# Times in ps and loads in fF. The mode file sets the two periods, the stream
# and AHB-Lite budgets and the values of the two test-mode pins (0, 1, or free
# in the flow). Test pins, and every port in scan shift, take 40% of the period.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  10 [get_clocks {core_clk fabric_clk}]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# ------------------------------------------------------------------------------
# Ingest, core_clk
# ------------------------------------------------------------------------------

set ingest_in  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set ingest_out [get_ports s_axis_tready]
set_input_delay  {*}$core -max $ingest_delay $ingest_in
set_input_delay  {*}$core -min 0             $ingest_in
set_output_delay {*}$core -max $ingest_delay $ingest_out
set_output_delay {*}$core -min 0             $ingest_out

# ------------------------------------------------------------------------------
# Results, core_clk
# ------------------------------------------------------------------------------

set result_in  [get_ports m_axis_tready]
set result_out [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_input_delay  {*}$core -max $result_delay $result_in
set_input_delay  {*}$core -min 0             $result_in
set_output_delay {*}$core -max $result_delay $result_out
set_output_delay {*}$core -min 0             $result_out

# ------------------------------------------------------------------------------
# AHB-Lite, fabric_clk
# ------------------------------------------------------------------------------

set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$fabric -max $ahb_input_delay  $ahb_in
set_input_delay  {*}$fabric -min 0                 $ahb_in
set_output_delay {*}$fabric -max $ahb_output_delay $ahb_out
set_output_delay {*}$fabric -min 0                 $ahb_out

# ------------------------------------------------------------------------------
# Test, core_clk and fabric_clk
# ------------------------------------------------------------------------------

# Chains 0 to 37 hold core_clk registers, chains 38 and 39 fabric_clk ones.
set test_core_in    [get_ports {test_scan_en test_mbist_en test_scan_in[*]}]
set test_core_out   [get_ports {test_scan_out[*] test_mbist_done test_mbist_fail}]
set test_fabric_in  {}
set test_fabric_out {}
foreach chain {38 39} {
  lappend test_fabric_in  [get_ports test_scan_in[$chain]]
  lappend test_fabric_out [get_ports test_scan_out[$chain]]
}
set test_core_in  [delete_from_list $test_core_in  $test_fabric_in]
set test_core_out [delete_from_list $test_core_out $test_fabric_out]

set core_test_delay   [expr {0.4 * $core_period}]
set fabric_test_delay [expr {0.4 * $fabric_period}]
set_input_delay  {*}$core   -max $core_test_delay   $test_core_in
set_input_delay  {*}$core   -min 0                  $test_core_in
set_output_delay {*}$core   -max $core_test_delay   $test_core_out
set_output_delay {*}$core   -min 0                  $test_core_out
set_input_delay  {*}$fabric -max $fabric_test_delay $test_fabric_in
set_input_delay  {*}$fabric -min 0                  $test_fabric_in
set_output_delay {*}$fabric -max $fabric_test_delay $test_fabric_out
set_output_delay {*}$fabric -min 0                  $test_fabric_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set resets [get_ports {core_rst_n fabric_rst_n}]

# Both resets are asserted asynchronously and reach only the two-stage
# synchronizer of their own domain, apart from the AHB outputs below. Each is
# bounded by one core period, and has no hold check because no clock of the
# block launches it.
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# fabric_rst_n also forces ahb_hreadyout high and ahb_hresp low through gates
# alone, because an AHB-Lite slave must be ready while its reset is low and
# no fabric_clk edge may be awaited. The path is bounded by one fabric period,
# which in func and mbist leaves 1300 ps after the 1200 ps output delay, and
# has no hold check because no clock of the block launches the pin.
set reset_outputs [get_ports {ahb_hreadyout ahb_hresp}]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n] -to $reset_outputs
set_false_path -hold -from [get_ports fabric_rst_n] -to $reset_outputs

# ------------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ------------------------------------------------------------------------------

set core_registers   [all_registers -clock core_clk]
set fabric_registers [all_registers -clock fabric_clk]

# Fabric-to-core requests are held under a toggle handshake and captured under
# the synchronized toggle. Each path is bounded by one period of the faster
# clock, and has no hold check because the clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from $fabric_registers -to $core_registers
set_false_path -hold -from $fabric_registers -to $core_registers

# Core-to-fabric status snapshots use the same handshake, with the same bound.
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $fabric_registers
set_false_path -hold -from $core_registers -to $fabric_registers

# In the flow both test-mode pins are free and reach fabric_clk registers from
# a core_clk input delay. They are static while the clocks run, so those paths
# take the shift period as their bound, as the pins' core_clk paths do below.
if {$scan_enable eq "free"} {
  set test_modes [get_ports {test_scan_en test_mbist_en}]
  set_max_delay 10000 -ignore_clock_latency -from $test_modes -to $fabric_registers
  set_false_path -hold -from $test_modes -to $fabric_registers
}

# In the flow the memory BIST enable is free too, and its path to the stream
# outputs crosses the die between two port budgets. Every mode holds the pin
# constant, so that port-to-port path is left to the modes' own timing.
if {$mbist_enable eq "free"} {
  set_false_path -from [get_ports test_mbist_en] -to [all_outputs]
}

# The flow leaves both test-mode pins free so that repair sees the shift and
# BIST paths. Every sign-off mode holds each of them constant by case
# analysis, so no mode has a hold check from them, and the flow repairs none.
# Their setup paths get ten core cycles, the shift period: timed at 1 GHz,
# the scan enable tree and the BIST multiplexers drew thousands of SLVT
# cells in repair that no sign-off mode needs.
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
