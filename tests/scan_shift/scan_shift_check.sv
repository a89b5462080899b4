// =============================================================================
// scan_shift_check.sv  Pattern shift through every scan chain
// =============================================================================

module scan_shift_check #(
  parameter int CHAINS            = 8,
  parameter int SRAMS             = 4,
  parameter int LENGTHS [CHAINS]  = '{default: 1},
  parameter bit INVERTS [CHAINS]  = '{default: 0},
  parameter int EXTRA             = 64,
  parameter int SEED              = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  logic [SRAMS-1:0]  sram_enable
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORTED = 10;

  int    longest;
  int    misses;
  int    chain_misses [CHAINS];
  int    sram_misses;
  string summary;
  logic  pattern [CHAINS][];
  logic  expected;

  // miss(TEXT): count it, print the first few
  task automatic miss(input string text);
    misses++;
    if (misses <= REPORTED) begin
      $display("MISS  %s", text);
    end
  endtask

  initial begin
    misses      = 0;
    sram_misses = 0;
    longest     = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTHS[chain] > longest) ? LENGTHS[chain] : longest;
      chain_misses[chain] = 0;
    end

    // Patterns
    void'($urandom(SEED));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + EXTRA + 1];
      for (int bit_index = 0; bit_index <= longest + EXTRA; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
      scan_in[chain] = pattern[chain][0];
    end

    // Shift
    // After N edges the last flop of a chain of length L holds bit N - L of
    // its pattern, and every flop holds X before its first bit arrives,
    // because the netlist starts from X. A known output before edge L
    // therefore means a shorter chain, and a late or wrong one a longer or
    // broken chain.
    for (int edges = 1; edges <= longest + EXTRA; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < LENGTHS[chain]) begin
          if (scan_out[chain] !== 1'bx) begin
            miss($sformatf("chain %0d: output %b after %0d edges, before its %0d flops are loaded",
                           chain, scan_out[chain], edges, LENGTHS[chain]));
            chain_misses[chain]++;
          end
        end
        else begin
          expected = pattern[chain][edges - LENGTHS[chain]] ^ INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            miss($sformatf("chain %0d: output %b after %0d edges, expected %b (bit %0d of the pattern)",
                           chain, scan_out[chain], edges, expected, edges - LENGTHS[chain]));
            chain_misses[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
      if (sram_enable !== '0) begin
        miss($sformatf("SRAM enables %b after %0d edges", sram_enable, edges));
        sram_misses++;
      end
    end

    // Verdict
    if (misses == 0) begin
      $display("PASS  %0d chains shifted %0d edges, every output exactly at its length, %0d SRAM enables low",
               CHAINS, longest + EXTRA, SRAMS);
    end
    else begin
      summary = "";
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_misses[chain] > 0) begin
          summary = {summary, $sformatf(", chain %0d at %0d edges", chain, chain_misses[chain])};
        end
      end
      if (sram_misses > 0) begin
        summary = {summary, $sformatf(", SRAM enables at %0d edges", sram_misses)};
      end
      $display("FAIL  %0d misses%s", misses, summary);
      $error("scan shift: %0d misses", misses);
    end
    $finish;
  end

endmodule
