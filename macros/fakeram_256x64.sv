// =============================================================================
// fakeram_256x64.sv  Behavioural model of the 256x64 SRAM macro
// =============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // Fault injection for the memory BIST test
  // With +sram_fault_256x64 every instance of this macro has a decoder
  // fault: a write to word 200 also writes its bit 17 into bit 17 of word
  // 5. March C- reads a wrong value only in its descending elements, so the
  // fault also checks that they run down to word 0. The plusarg is tested at
  // each write, not held in a variable, so that a random start state of the
  // model's variables cannot turn the fault on.
  localparam int VICTIM_ADDR    = 5;
  localparam int AGGRESSOR_ADDR = 200;
  localparam int FAULT_BIT      = 17;

  // Write replaces the word, read is registered with the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if ((addr_in == 8'(AGGRESSOR_ADDR)) && $test$plusargs("sram_fault_256x64")) begin
          mem[VICTIM_ADDR][FAULT_BIT] <= wd_in[FAULT_BIT];
        end
      end
    end
  end

endmodule
