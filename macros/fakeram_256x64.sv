// =============================================================================
// fakeram_256x64.sv  Behavioural model of the 256x64 SRAM macro
// =============================================================================

// Accesses of every SRAM model instance, by instance path, for the bench's
// checks of how the design uses its SRAMs: reads, writes, edges on which the
// enable, write enable or address was unknown while the macro could be
// enabled, the address of the latest access and the size in words. Both
// SRAM models carry this package, and the first one read defines it.
`ifndef MLE_SRAM_ACCESS_PKG
`define MLE_SRAM_ACCESS_PKG
package mle_sram_access_pkg;
  longint unsigned reads[string];
  longint unsigned writes[string];
  longint unsigned unknown[string];
  int unsigned     address[string];
  int unsigned     words[string];
endpackage
`endif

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

  // Access trace for the SRAM enable check
  // With +sram_trace each instance prints, at the end of the run, how many
  // reads and writes it served, on how many clock edges its enable, write
  // enable or address was unknown while it could be enabled, and a signature
  // of every enabled edge: its time in quarter nanoseconds, the write enable
  // and the address. Two runs whose enables agree edge by edge print the same
  // line. Edges before +sram_trace_from=NS (0 by default) are left out, as the
  // power-up state before the reset has reached every register. With
  // +sram_trace_edges every traced edge is printed too. The trace changes
  // nothing that the macro does.
  int unsigned     trace_from_ns;
  longint unsigned trace_reads     = 0;
  longint unsigned trace_writes    = 0;
  longint unsigned trace_unknown   = 0;
  longint unsigned trace_signature = 64'hcbf29ce484222325;

  initial begin
    if (!$value$plusargs("sram_trace_from=%d", trace_from_ns)) begin
      trace_from_ns = 0;
    end
  end

  // Accesses counted for the bench, by this instance's path
  string access_name;

  initial begin
    access_name = $sformatf("%m");
    mle_sram_access_pkg::reads[access_name]   = 0;
    mle_sram_access_pkg::writes[access_name]  = 0;
    mle_sram_access_pkg::unknown[access_name] = 0;
    mle_sram_access_pkg::address[access_name] = 0;
    mle_sram_access_pkg::words[access_name]   = 256;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      mle_sram_access_pkg::writes[access_name]++;
      mle_sram_access_pkg::address[access_name] = int'(addr_in);
    end
    else if (ce_in === 1'b1 && we_in === 1'b0) begin
      mle_sram_access_pkg::reads[access_name]++;
      mle_sram_access_pkg::address[access_name] = int'(addr_in);
    end
    if ((ce_in !== 1'b0) && $isunknown({ce_in, we_in, addr_in})) begin
      mle_sram_access_pkg::unknown[access_name]++;
    end
  end

  always @(posedge clk) begin
    if ($realtime < real'(trace_from_ns) * 1.0ns) begin
      // power-up, not traced
    end
    else if ((ce_in !== 1'b0) && ((ce_in !== 1'b1) || $isunknown({we_in, addr_in}))) begin
      trace_unknown++;
    end
    else if (ce_in === 1'b1) begin
      if (we_in) begin
        trace_writes++;
      end
      else begin
        trace_reads++;
      end
      trace_signature = (trace_signature ^ {longint'($realtime / 0.25ns), we_in, addr_in})
                      * 64'h00000100000001b3;
      if ($test$plusargs("sram_trace_edges")) begin
        $display("SRAM_EDGE %m %0t we %b addr %0d", $realtime, we_in, addr_in);
      end
    end
  end

  final begin
    if ($test$plusargs("sram_trace")) begin
      $display("SRAM %m reads %0d writes %0d unknown %0d signature %016h",
               trace_reads, trace_writes, trace_unknown, trace_signature);
    end
  end

endmodule
