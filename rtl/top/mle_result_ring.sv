// =============================================================================
// mle_result_ring.sv  Result reorder ring and result stream
// =============================================================================

module mle_result_ring (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             rst_n,
  input  logic             test_scan_en,
  input  logic             test_mbist_en,

  // Lane result ports
  input  logic [3:0]       res_valid,
  input  logic [3:0][63:0] res_data,
  input  logic [3:0]       stat_busy,
  output logic [3:0]       lane_busy,

  // Result queue SRAM
  output logic             ram_ce,
  output logic             ram_we,
  output logic [7:0]       ram_addr,
  output logic [63:0]      ram_wdata,
  input  logic [63:0]      ram_rdata,

  // Result stream
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,

  output logic             drain,
  output logic [31:0]      result_count,
  output logic             ring_empty
);

  // ---------------------------------------------------------------------------
  // Lane slots
  // ---------------------------------------------------------------------------

  logic [3:0]       slot_valid_q;
  logic [3:0][63:0] slot_data_q;
  logic [3:0]       slot_clk;
  logic [3:0]       grant;
  logic             write;
  logic [63:0]      write_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_busy <= 4'd0;
    end
    else begin
      lane_busy <= stat_busy;
    end
  end

  // A lane reports busy in the cycle before its result, so each slot gate
  // opens on the registered busy flag.
  for (genvar l = 0; l < 4; l++) begin : g_slot
    mle_clock_gate u_slot_gate (
      .CLK  (core_clk),
      .ENA  (lane_busy[l]),
      .SE   (test_scan_en),
      .GCLK (slot_clk[l])
    );

    logic [63:0] data_q;

    always_ff @(posedge slot_clk[l]) begin
      if (res_valid[l]) begin
        data_q <= res_data[l];
      end
    end

    assign slot_data_q[l] = data_q;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid_q <= 4'd0;
    end
    else begin
      slot_valid_q <= res_valid | (slot_valid_q & ~grant);
    end
  end

  // ---------------------------------------------------------------------------
  // Write arbiter, lowest lane first
  // ---------------------------------------------------------------------------

  assign grant[0] = slot_valid_q[0];
  assign grant[1] = slot_valid_q[1] & ~slot_valid_q[0];
  assign grant[2] = slot_valid_q[2] & ~(|slot_valid_q[1:0]);
  assign grant[3] = slot_valid_q[3] & ~(|slot_valid_q[2:0]);
  assign write    = |slot_valid_q;

  always_comb begin
    write_data = 64'd0;
    for (int l = 0; l < 4; l++) begin
      write_data = write_data | (slot_data_q[l] & {64{grant[l]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Ring clock gate
  // ---------------------------------------------------------------------------

  logic [1:0] fifo_count_q;
  logic       read_pending_q;
  logic       take_q;
  logic [8:0] entries_q;
  logic       ring_enable;
  logic       ring_clk;

  assign ring_empty  = ~write & (entries_q == 9'd0) & (fifo_count_q == 2'd0) & ~read_pending_q;
  assign ring_enable = ~ring_empty | take_q | ~rst_n;

  mle_clock_gate u_ring_gate (
    .CLK  (core_clk),
    .ENA  (ring_enable),
    .SE   (test_scan_en),
    .GCLK (ring_clk)
  );

  // ---------------------------------------------------------------------------
  // Ring slots by sequence number
  // ---------------------------------------------------------------------------

  logic [255:0] present_q;
  logic [7:0]   head_q;
  logic [7:0]   write_seq;
  logic [1:0]   occupancy;
  logic         read;
  logic         suspect;

  assign write_seq = write_data[27:20];
  assign occupancy = fifo_count_q + {1'b0, read_pending_q};

  // SUSPECT is set with any of EMPTY, OVERFLOW, CLAMP, CURVATURE and
  // LOW_SIGNAL as the word is queued, so the lanes' own bit 49 stays clear.
  assign suspect = |write_data[48:44];

  // A write wins over the drain read, which then waits for a free cycle
  assign read  = ~write & present_q[head_q] & (occupancy < 2'd2);
  assign drain = read;

  assign ram_ce    = write | read;
  assign ram_we    = write;
  assign ram_addr  = write ? write_seq : head_q;
  assign ram_wdata = {write_data[63:50], write_data[49] | suspect, write_data[48:0]};

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      present_q <= '0;
      head_q    <= 8'd0;
      entries_q <= 9'd0;
    end
    else begin
      if (write) begin
        present_q[write_seq] <= 1'b1;
      end
      if (read) begin
        present_q[head_q] <= 1'b0;
        head_q            <= head_q + 8'd1;
      end
      entries_q <= entries_q + {8'd0, write} - {8'd0, read};
    end
  end

  // ---------------------------------------------------------------------------
  // Two-entry output buffer
  // ---------------------------------------------------------------------------

  // m_axis_tready arrives late, so it steers only the read pointer, the
  // count and a registered take, never the 64-bit data enables.
  logic [1:0][63:0] fifo_data_q;
  logic             fifo_write_q;
  logic             fifo_read_q;
  logic             take;

  assign m_axis_tvalid = (fifo_count_q != 2'd0) & rst_n & ~test_mbist_en;
  assign m_axis_tdata  = fifo_data_q[fifo_read_q];
  assign m_axis_tlast  = 1'b1;
  assign take          = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      fifo_count_q   <= 2'd0;
      fifo_write_q   <= 1'b0;
      fifo_read_q    <= 1'b0;
      take_q         <= 1'b0;
      result_count   <= 32'd0;
    end
    else begin
      read_pending_q <= read;
      fifo_count_q   <= fifo_count_q + {1'b0, read_pending_q} - {1'b0, take};
      fifo_write_q   <= fifo_write_q ^ read_pending_q;
      fifo_read_q    <= fifo_read_q ^ take;
      take_q         <= take;
      result_count   <= result_count + {31'd0, take_q};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (read_pending_q) begin
      fifo_data_q[fifo_write_q] <= ram_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The result queue is enabled only for a ring write of a held result or
  // for a drain read whose word is loaded into the output buffer in the next
  // cycle, never for both.
  a_queue_access: assert property (
    @(posedge core_clk) disable iff (!rst_n)
    ram_ce && !test_mbist_en && !test_scan_en
    |-> (ram_we ? (write && (grant != 4'd0)) : read) && !(write && read)
  );

  a_queue_read: assert property (
    @(posedge core_clk) disable iff (!rst_n)
    ram_ce && !ram_we && !test_mbist_en && !test_scan_en |-> present_q[head_q] && (occupancy < 2'd2)
  );

  a_queue_read_used: assert property (
    @(posedge core_clk) disable iff (!rst_n)
    ram_ce && !ram_we && !test_mbist_en && !test_scan_en |=> read_pending_q
  );

  // A slot is written to the ring before its lane gives the next result,
  // which the lanes' spacing of 4 cycles between results ensures. The reset
  // pin disables it as well, because the lanes' result registers and the
  // slots are random until the synchronized reset has reached them.
  a_slot_free: assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !rst_n)
    (res_valid & slot_valid_q & ~grant) == 4'd0
  );

endmodule
