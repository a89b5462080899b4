// =============================================================================
// mle_pkg.sv  Estimator package: multiplier operand width
// =============================================================================

package mle_pkg;

  // Multiplier operand width, set within 14 to 18 after trial synthesis
  parameter int MUL_WIDTH = 18;

endpackage
