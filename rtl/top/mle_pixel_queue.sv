// =============================================================================
// mle_pixel_queue.sv  Pixel header queue between finalize and dispatch
// =============================================================================

module mle_pixel_queue (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_scan_en,

  input  logic        push,
  input  logic [62:0] push_word0,
  input  logic [39:0] push_word1,

  input  logic        pop,
  output logic        head_valid,
  output logic [62:0] head_word0,
  output logic [39:0] head_word1
);

  // Ingest reserves an entry for each pixel before its first beat, so the
  // queue never overflows.
  localparam int DEPTH = 4;

  logic [1:0] write_index_q;
  logic [1:0] read_index_q;
  logic [2:0] count_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_index_q <= 2'd0;
      read_index_q  <= 2'd0;
      count_q       <= 3'd0;
    end
    else begin
      write_index_q <= write_index_q + {1'b0, push};
      read_index_q  <= read_index_q + {1'b0, pop};
      count_q       <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  logic [DEPTH-1:0][62:0] word0_q;
  logic [DEPTH-1:0][39:0] word1_q;

  // One gate for each entry, so an entry needs no load enable
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    mle_clock_gate u_entry_gate (
      .CLK  (core_clk),
      .ENA  (push & (write_index_q == 2'(k))),
      .SE   (test_scan_en),
      .GCLK (entry_clk)
    );

    logic [62:0] entry_word0_q;
    logic [39:0] entry_word1_q;

    always_ff @(posedge entry_clk) begin
      entry_word0_q <= push_word0;
      entry_word1_q <= push_word1;
    end

    assign word0_q[k] = entry_word0_q;
    assign word1_q[k] = entry_word1_q;
  end

  assign head_valid = (count_q != 3'd0);
  assign head_word0 = word0_q[read_index_q];
  assign head_word1 = word1_q[read_index_q];

endmodule
