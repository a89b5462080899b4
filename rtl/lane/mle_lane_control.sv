// =============================================================================
// mle_lane_control.sv  Pixel and pass sequencing, photon issue, result
// =============================================================================

module mle_lane_control (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic [1:0]  lane_index,

  // Buffer state and headers
  input  logic [1:0]  filled,
  input  logic [63:0] header0_buf0,
  input  logic [63:0] header1_buf0,
  input  logic [63:0] header0_buf1,
  input  logic [63:0] header1_buf1,

  // Setup
  input  logic        setup_ready,
  input  logic        setup_low_signal,
  output logic        setup_take,

  // Newton step
  output logic        pixel_start,
  output logic        pass_load,
  output logic [4:0]  turn_count,
  output logic        accumulator_clear,
  output logic [7:0]  dead_time,
  output logic [11:0] step_limit,
  output logic [9:0]  photon_count,
  input  logic [19:0] tau,
  input  logic [15:0] signal_photons,
  input  logic        clamp_flag,
  input  logic        curvature_flag,

  // Photon buffer read and photon slots
  output logic [1:0]  read_ce,
  output logic [6:0]  read_addr,
  output logic        read_buffer,
  output logic        word_load,
  output logic        photon_valid,
  output logic [1:0]  photon_slot,

  // Result and buffer release
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        release_valid,
  output logic        release_buffer
);

  localparam logic [4:0] K_NEXT_PASS = 5'd25;
  localparam logic [4:0] K_CLEAR     = 5'd27;
  localparam logic [4:0] K_DONE      = 5'd28;

  typedef enum logic [1:0] {
    CTRL_IDLE,
    CTRL_START,
    CTRL_LOAD,
    CTRL_RUN
  } ctrl_state_t;

  ctrl_state_t state;
  logic        buffer;
  logic [63:0] header0;
  logic [63:0] header1;
  logic        overflow;
  logic [7:0]  sequence_number;

  assign header0 = buffer ? header0_buf1 : header0_buf0;
  assign header1 = buffer ? header1_buf1 : header1_buf0;

  assign photon_count    = header0[45:36];
  assign overflow        = header0[62];
  assign sequence_number = header1[7:0];
  assign dead_time       = header1[27:20];
  assign step_limit      = header1[39:28];
  assign read_buffer     = buffer;

  // ---------------------------------------------------------------------------
  // Pixel and pass sequence
  // ---------------------------------------------------------------------------

  logic       issuing;
  logic [9:0] photon_index;
  logic       photon_last;
  logic [1:0] pass_number;
  logic       finishing;
  logic       low_signal;
  logic       result_now;
  logic       empty_now;
  logic       empty_wait;
  logic       res_valid_q;

  assign photon_last = (photon_index == photon_count - 10'd1);
  assign empty_now   = (state == CTRL_START) & (photon_count == '0);
  assign result_now  = empty_now | (finishing & (turn_count == K_DONE));

  // An EMPTY pixel gives its result in its start cycle, so it starts no
  // earlier than 4 cycles after the previous result. The spine holds one
  // result slot per lane and relies on that spacing.
  assign empty_wait  = (photon_count == '0) & (res_valid | res_valid_q);

  assign pixel_start       = (state == CTRL_START);
  assign setup_take        = (state == CTRL_START);
  assign pass_load         = (state == CTRL_LOAD) | (turn_count == K_DONE);
  assign accumulator_clear = (state == CTRL_START) | (turn_count == K_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= CTRL_IDLE;
      buffer       <= 1'b0;
      issuing      <= 1'b0;
      photon_index <= '0;
      pass_number  <= '0;
      finishing    <= 1'b0;
      low_signal   <= 1'b0;
    end
    else begin
      case (state)
        CTRL_IDLE: begin
          if (filled[buffer] && setup_ready && !empty_wait) begin
            state <= CTRL_START;
          end
        end
        CTRL_START: begin
          low_signal   <= setup_low_signal;
          pass_number  <= '0;
          finishing    <= 1'b0;
          photon_index <= '0;
          if (empty_now) begin
            state  <= CTRL_IDLE;
            buffer <= ~buffer;
          end
          else begin
            state   <= CTRL_LOAD;
            issuing <= 1'b1;
          end
        end
        CTRL_LOAD: begin
          state <= CTRL_RUN;
        end
        default: begin
          if (turn_count == K_NEXT_PASS) begin
            if (pass_number == 2'd2) begin
              finishing <= 1'b1;
            end
            else begin
              issuing      <= 1'b1;
              photon_index <= '0;
              pass_number  <= pass_number + 1'b1;
            end
          end
          if (result_now) begin
            state  <= CTRL_IDLE;
            buffer <= ~buffer;
          end
        end
      endcase

      // One photon a cycle while issuing
      if (issuing) begin
        photon_index <= photon_index + 1'b1;
        if (photon_last) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S0 to S2: buffer read and photon slots
  // ---------------------------------------------------------------------------

  logic       valid0;
  logic       valid1;
  logic [1:0] slot0;
  logic [1:0] slot1;
  logic       last0;
  logic       last1;
  logic       last2;
  logic       read0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0       <= 1'b0;
      valid1       <= 1'b0;
      photon_valid <= 1'b0;
      read0        <= 1'b0;
    end
    else begin
      valid0       <= issuing;
      valid1       <= valid0;
      photon_valid <= valid1;
      read0        <= issuing & (photon_index[1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    slot0       <= photon_index[1:0];
    last0       <= photon_last;
    read_addr   <= photon_index[8:2];
    slot1       <= slot0;
    last1       <= last0;
    photon_slot <= slot1;
    last2       <= last1;
  end

  assign read_ce   = {read0 & buffer, read0 & ~buffer};
  assign word_load = valid1 & (slot1 == 2'd0);

  // Turnaround count: k in cycle X + k after the last photon left S2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_count <= '0;
    end
    else if (photon_valid && last2) begin
      turn_count <= 5'd1;
    end
    else if (turn_count == K_DONE) begin
      turn_count <= '0;
    end
    else if (turn_count != '0) begin
      turn_count <= turn_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Result word and buffer release
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid      <= 1'b0;
      res_valid_q    <= 1'b0;
      release_valid  <= 1'b0;
      release_buffer <= 1'b0;
      res_data       <= '0;
    end
    else begin
      res_valid     <= result_now;
      res_valid_q   <= res_valid;
      release_valid <= result_now;
      if (result_now) begin
        release_buffer <= buffer;
        res_data       <= '0;
        res_data[53:52] <= lane_index;
        res_data[45]    <= overflow;
        res_data[27:20] <= sequence_number;
        if (empty_now) begin
          res_data[44] <= 1'b1;
        end
        else begin
          res_data[19:0]  <= tau;
          res_data[43:28] <= signal_photons;
          res_data[46]    <= clamp_flag;
          res_data[47]    <= curvature_flag;
          res_data[48]    <= low_signal;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Every buffer read of a pass that another pass follows is followed by a
  // read within 40 cycles, which bounds each turnaround from the last read of
  // a pass to the first read of the next. It counts only when the lane was
  // out of reset over the whole window, so that neither a reset inside the
  // window nor the history before a reset can fire it. The window is spelled
  // out as past values because the simulators in use take no ranged delay.
  // The reset pin disables it as well, because the reset register is random
  // until the first edge after power-up.
  a_turnaround: assert property (
    @(posedge clk) disable iff (!core_rst_n || !rst_n)
    $past(read0 && (pass_number != 2'd2), 40)
    && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
    && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8) && $past(rst_n, 9) && $past(rst_n, 10)
    && $past(rst_n, 11) && $past(rst_n, 12) && $past(rst_n, 13) && $past(rst_n, 14) && $past(rst_n, 15)
    && $past(rst_n, 16) && $past(rst_n, 17) && $past(rst_n, 18) && $past(rst_n, 19) && $past(rst_n, 20)
    && $past(rst_n, 21) && $past(rst_n, 22) && $past(rst_n, 23) && $past(rst_n, 24) && $past(rst_n, 25)
    && $past(rst_n, 26) && $past(rst_n, 27) && $past(rst_n, 28) && $past(rst_n, 29) && $past(rst_n, 30)
    && $past(rst_n, 31) && $past(rst_n, 32) && $past(rst_n, 33) && $past(rst_n, 34) && $past(rst_n, 35)
    && $past(rst_n, 36) && $past(rst_n, 37) && $past(rst_n, 38) && $past(rst_n, 39) && $past(rst_n, 40)
    |-> (
          read0 || $past(read0, 1) || $past(read0, 2) || $past(read0, 3) || $past(read0, 4)
       || $past(read0, 5) || $past(read0, 6) || $past(read0, 7) || $past(read0, 8) || $past(read0, 9)
       || $past(read0, 10) || $past(read0, 11) || $past(read0, 12) || $past(read0, 13) || $past(read0, 14)
       || $past(read0, 15) || $past(read0, 16) || $past(read0, 17) || $past(read0, 18) || $past(read0, 19)
       || $past(read0, 20) || $past(read0, 21) || $past(read0, 22) || $past(read0, 23) || $past(read0, 24)
       || $past(read0, 25) || $past(read0, 26) || $past(read0, 27) || $past(read0, 28) || $past(read0, 29)
       || $past(read0, 30) || $past(read0, 31) || $past(read0, 32) || $past(read0, 33) || $past(read0, 34)
       || $past(read0, 35) || $past(read0, 36) || $past(read0, 37) || $past(read0, 38) || $past(read0, 39))
  );

  // Two results of the lane are at least 4 cycles apart
  a_result_spacing: assert property (
    @(posedge clk) disable iff (!core_rst_n || !rst_n)
    res_valid && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
    |-> !$past(res_valid, 1) && !$past(res_valid, 2) && !$past(res_valid, 3)
  );

endmodule
