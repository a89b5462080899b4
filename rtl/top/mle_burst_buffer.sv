// =============================================================================
// mle_burst_buffer.sv  Burst buffer bank ports and conflict arbitration
// =============================================================================

module mle_burst_buffer (
  input  logic        core_clk,

  // Ingest write, even words to bank 0 and odd words to bank 1
  input  logic        write_valid,
  input  logic [8:0]  write_addr,
  input  logic [63:0] write_data,

  // Dispatcher read
  input  logic        read_request,
  input  logic [8:0]  read_addr,
  output logic        read_grant,
  output logic [63:0] read_data,

  // Bank ports
  output logic [1:0]  bank_ce,
  output logic [1:0]  bank_we,
  output logic [1:0][7:0] bank_addr,
  output logic [63:0] bank_wdata,
  input  logic [1:0][63:0] bank_rdata
);

  logic [1:0] write_bank;
  logic [1:0] read_bank;
  logic       read_bank_q;

  assign write_bank = {write_valid & write_addr[0], write_valid & ~write_addr[0]};

  // Ingest wins a bank conflict and the read waits one cycle
  assign read_grant = read_request & ~(write_valid & (write_addr[0] == read_addr[0]));
  assign read_bank  = {read_grant & read_addr[0], read_grant & ~read_addr[0]};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]   = write_bank[b] | read_bank[b];
      bank_we[b]   = write_bank[b];
      bank_addr[b] = write_bank[b] ? write_addr[8:1] : read_addr[8:1];
    end
  end

  assign bank_wdata = write_data;

  always_ff @(posedge core_clk) begin
    if (read_grant) begin
      read_bank_q <= read_addr[0];
    end
  end

  assign read_data = bank_rdata[read_bank_q];

endmodule
