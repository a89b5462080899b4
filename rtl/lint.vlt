// =============================================================================
// lint.vlt  Lint waivers of the RTL
// =============================================================================

`verilator_config

// -----------------------------------------------------------------------------
// Kit cell models
// -----------------------------------------------------------------------------

// The clock gate cell comes from the kit's cell models, which are not ours.
// Their specify blocks are reported by the parser before this file applies,
// so the lint runs with -Wno-SPECIFYIGN.
lint_off -file "*/asap7sc7p5t_*"

// -----------------------------------------------------------------------------
// Ports and fields that a unit does not use
// -----------------------------------------------------------------------------

// Scan inputs are connected when the chains are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*/mle_lane.sv" -match "*test_scan_in*"

// Each unit reads its own fields of the pixel header
lint_off -rule UNUSEDSIGNAL -file "*/mle_lane_control.sv" -match "*header0*"
lint_off -rule UNUSEDSIGNAL -file "*/mle_lane_control.sv" -match "*header1*"
lint_off -rule UNUSEDSIGNAL -file "*/mle_lane_setup.sv" -match "*header0*"
lint_off -rule UNUSEDSIGNAL -file "*/mle_lane_setup.sv" -match "*header1*"

// Bit 63 of a table entry and bits 15:12 of a photon record are unused
lint_off -rule UNUSEDSIGNAL -file "*/mle_photon_pipe.sv" -match "*table_?_data*"
lint_off -rule UNUSEDSIGNAL -file "*/mle_photon_pipe.sv" -match "*word_q*"

// -----------------------------------------------------------------------------
// Product and shifter bits below a floor or above a bound
// -----------------------------------------------------------------------------

// Low bits fall below the floor shift, and the top bits of M5 and M6 are
// sign copies because the operands are bounded
lint_off -rule UNUSEDSIGNAL -file "*/mle_photon_pipe.sv" -match "*m5_product*"
lint_off -rule UNUSEDSIGNAL -file "*/mle_photon_pipe.sv" -match "*m6_product*"
lint_off -rule UNUSEDSIGNAL -file "*/mle_photon_pipe.sv" -match "*rate_aligned*"
lint_off -rule UNUSEDSIGNAL -file "*/mle_newton.sv" -match "*_field*"
lint_off -rule UNUSEDSIGNAL -file "*/mle_normalizer.sv" -match "*aligned*"
lint_off -rule UNUSEDSIGNAL -file "*/mle_reciprocal.sv" -match "*step_sum*"

// The shift stays below 64, and a justified mantissa has its MSB set
lint_off -rule UNUSEDSIGNAL -file "*/mle_normalizer.sv" -match "*left_shift*"
lint_off -rule UNUSEDSIGNAL -file "*/mle_reciprocal.sv" -match "*mantissa*"

// The normalizer of -H has no mantissa register, its users load the next one
lint_off -rule PINCONNECTEMPTY -file "*/mle_newton.sv" -match "*mantissa*"

// -----------------------------------------------------------------------------
// Assertions
// -----------------------------------------------------------------------------

// The turnaround assertion looks back up to 40 cycles
lint_off -rule TICKCOUNT -file "*/mle_lane_control.sv"

// -----------------------------------------------------------------------------
// Resets
// -----------------------------------------------------------------------------

// The synchronized core reset is the spine's synchronous reset and also
// asserts the lane reset pipeline asynchronously
lint_off -rule SYNCASYNCNET -file "*/mle_reset_sync.sv" -match "*u_core_reset_sync.sync_q*"

// The reset pin also disables the result ring's slot assertion
lint_off -rule SYNCASYNCNET -file "*/mle_top.sv" -match "*core_rst_n*"

// -----------------------------------------------------------------------------
// Top ports and fields that a unit does not use
// -----------------------------------------------------------------------------

// The top's own chains 32 to 39 are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*/mle_top.sv" -match "*test_scan_in*"

// TKEEP is used in record pairs, so only its even bits are read
lint_off -rule UNUSEDSIGNAL -file "*/mle_ingest.sv" -match "*s_axis_tkeep*"

// Only word accesses are supported, and NONSEQ and SEQ are served alike
lint_off -rule UNUSEDSIGNAL -file "*/mle_reg_fabric.sv" -match "*ahb_haddr*"
lint_off -rule UNUSEDSIGNAL -file "*/mle_reg_fabric.sv" -match "*ahb_htrans*"

// The background level keeps the integer bits of its fixed-point product
lint_off -rule UNUSEDSIGNAL -file "*/mle_bg_level.sv" -match "*product*"
