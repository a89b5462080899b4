// =============================================================================
// mle_dispatcher.sv  Pixel dispatch and table broadcast to the lanes
// =============================================================================

module mle_dispatcher (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             test_scan_en,

  // Pixel queue
  input  logic             head_valid,
  input  logic [62:0]      head_word0,
  input  logic [39:0]      head_word1,
  output logic             pop,

  // Burst buffer read port
  output logic             read_request,
  output logic [9:0]       read_ptr,
  input  logic             read_grant,
  input  logic [63:0]      read_data,

  // A result left the reorder ring
  input  logic             drain,

  // Accepted table entry, captured from the fabric registers
  input  logic             table_start,
  input  logic [7:0]       table_addr,
  input  logic [62:0]      table_data,
  output logic             table_issue,

  // Lane ports
  input  logic [3:0]       stat_buf_release,
  output logic [3:0]       disp_wake,
  output logic [3:0]       disp_valid,
  output logic [3:0]       disp_sop,
  output logic [3:0]       disp_last,
  output logic [3:0][63:0] lane_data,
  output logic [3:0]       tbl_wake,
  output logic [3:0]       tbl_valid,
  output logic [3:0][7:0]  tbl_addr,

  output logic             dispatcher_idle,
  output logic             lanes_free
);

  // ---------------------------------------------------------------------------
  // Lane credits
  // ---------------------------------------------------------------------------

  localparam logic [8:0] MAX_IN_FLIGHT = 9'd256;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAKE,
    STATE_HEADER0,
    STATE_HEADER1,
    STATE_WORDS,
    STATE_FINISH
  } state_t;

  state_t          state_q;
  logic [3:0]      release_q;
  logic [3:0][1:0] credit_q;
  logic [3:0]      has_credit;
  logic [3:0]      choice;
  logic [1:0]      choice_index;
  logic [1:0]      lane_q;
  logic [8:0]      in_flight_q;
  logic            start;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      has_credit[l] = (credit_q[l] != 2'd0);
    end
  end

  // Lowest-numbered lane with a free photon buffer
  assign choice[0] = has_credit[0];
  assign choice[1] = has_credit[1] & ~has_credit[0];
  assign choice[2] = has_credit[2] & ~(|has_credit[1:0]);
  assign choice[3] = has_credit[3] & ~(|has_credit[2:0]);
  assign choice_index = {choice[3] | choice[2], choice[3] | choice[1]};

  assign start = (state_q == STATE_IDLE)
               & head_valid
               & (in_flight_q != MAX_IN_FLIGHT)
               & (|has_credit);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_q   <= 4'd0;
      credit_q    <= {4{2'd2}};
      in_flight_q <= 9'd0;
    end
    else begin
      release_q <= stat_buf_release;
      for (int l = 0; l < 4; l++) begin
        credit_q[l] <= credit_q[l] + {1'b0, release_q[l]} - {1'b0, start & choice[l]};
      end
      in_flight_q <= in_flight_q + {8'd0, start} - {8'd0, drain};
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel sequence
  // ---------------------------------------------------------------------------

  logic [7:0] words_q;
  logic [7:0] reads_left_q;
  logic       return_q;
  logic       return_last_q;
  logic [9:0] read_ptr_q;
  logic [9:0] photon_count;
  logic [7:0] word_count;
  logic       beat;
  logic       beat_last;

  assign photon_count = head_word0[45:36];
  assign word_count   = 8'((photon_count + 10'd3) >> 2);

  assign read_request = ((state_q == STATE_HEADER1) || (state_q == STATE_WORDS))
                      & (reads_left_q != 8'd0);
  assign read_ptr     = read_ptr_q;
  assign pop          = (state_q == STATE_HEADER1);

  assign beat      = (state_q == STATE_HEADER0) | (state_q == STATE_HEADER1) | return_q;
  assign beat_last = ((state_q == STATE_HEADER1) & (words_q == 8'd0)) | (return_q & return_last_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state_q       <= STATE_IDLE;
      lane_q        <= 2'd0;
      words_q       <= 8'd0;
      reads_left_q  <= 8'd0;
      return_q      <= 1'b0;
      return_last_q <= 1'b0;
      read_ptr_q    <= 10'd0;
      disp_wake     <= 4'd0;
      disp_valid    <= 4'd0;
    end
    else begin
      return_q      <= read_grant;
      return_last_q <= read_grant & (reads_left_q == 8'd1);
      if (read_grant) begin
        read_ptr_q   <= read_ptr_q + 10'd1;
        reads_left_q <= reads_left_q - 8'd1;
      end

      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            lane_q    <= choice_index;
            disp_wake <= choice;
            state_q   <= STATE_WAKE;
          end
        end
        STATE_WAKE: begin
          state_q <= STATE_HEADER0;
        end
        STATE_HEADER0: begin
          words_q      <= word_count;
          reads_left_q <= word_count;
          state_q      <= STATE_HEADER1;
        end
        STATE_HEADER1: begin
          state_q <= (words_q == 8'd0) ? STATE_FINISH : STATE_WORDS;
        end
        STATE_WORDS: begin
          if (return_q && return_last_q) begin
            state_q <= STATE_FINISH;
          end
        end
        default: begin
          disp_wake <= 4'd0;
          state_q   <= STATE_IDLE;
        end
      endcase

      for (int l = 0; l < 4; l++) begin
        disp_valid[l] <= beat & (lane_q == 2'(l));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table broadcast
  // ---------------------------------------------------------------------------

  logic [1:0] table_phase_q;

  // tbl_wake rises two cycles ahead of the single tbl_valid beat and falls
  // after it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      table_phase_q <= 2'd0;
      tbl_wake      <= 4'd0;
      tbl_valid     <= 4'd0;
    end
    else begin
      if (table_start) begin
        table_phase_q <= 2'd1;
      end
      else if (table_phase_q != 2'd0) begin
        table_phase_q <= table_phase_q + 2'd1;
      end
      tbl_wake  <= {4{table_start | (table_phase_q == 2'd1) | (table_phase_q == 2'd2)}};
      tbl_valid <= {4{table_issue}};
    end
  end

  assign table_issue = (table_phase_q == 2'd2);

  // ---------------------------------------------------------------------------
  // Lane data registers
  // ---------------------------------------------------------------------------

  logic [63:0] beat_data;

  always_comb begin
    if (state_q == STATE_HEADER0) begin
      beat_data = {1'b0, head_word0};
    end
    else if (state_q == STATE_HEADER1) begin
      beat_data = {24'd0, head_word1};
    end
    else begin
      beat_data = read_data;
    end
  end

  // Each lane's registers have their own gate, open only for a beat to that
  // lane or an accepted table entry. The entry shares the lane data
  // registers, because a table write is accepted only while no pixel is
  // being dispatched.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic lane_clk;

    mle_clock_gate u_lane_gate (
      .CLK  (core_clk),
      .ENA  (table_start | (beat & (lane_q == 2'(l)))),
      .SE   (test_scan_en),
      .GCLK (lane_clk)
    );

    logic [63:0] data_q;
    logic [7:0]  addr_q;
    logic        sop_q;
    logic        last_q;

    always_ff @(posedge lane_clk) begin
      if (table_start) begin
        data_q <= {1'b0, table_data};
        addr_q <= table_addr;
      end
      else begin
        data_q <= beat_data;
        sop_q  <= (state_q == STATE_HEADER0);
        last_q <= beat_last;
      end
    end

    assign lane_data[l] = data_q;
    assign tbl_addr[l]  = addr_q;
    assign disp_sop[l]  = sop_q;
    assign disp_last[l] = last_q;
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign dispatcher_idle = (state_q == STATE_IDLE) & (table_phase_q == 2'd0);

  assign lanes_free = (credit_q[0] == 2'd2) & (credit_q[1] == 2'd2)
                    & (credit_q[2] == 2'd2) & (credit_q[3] == 2'd2);

endmodule
