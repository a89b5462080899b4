// =============================================================================
// mle_reg_fabric.sv  AHB-Lite register slave on the fabric clock
// =============================================================================

module mle_reg_fabric (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        rst_n,

  // Core reset, asynchronous to this domain
  input  logic        core_rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Configuration request
  output logic        cfg_req,
  output logic [20:0] cfg_data,
  input  logic        cfg_ack,

  // Table-write request
  output logic        tbl_req,
  output logic [7:0]  tbl_addr,
  output logic [62:0] tbl_data,
  input  logic        tbl_ack,
  input  logic        tbl_accept,

  // Status snapshot
  input  logic        stat_req,
  input  logic [57:0] stat_data,
  output logic        stat_ack
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [3:0] INDEX_ID            = 4'd0;
  localparam logic [3:0] INDEX_CTRL          = 4'd1;
  localparam logic [3:0] INDEX_DEAD_TIME     = 4'd2;
  localparam logic [3:0] INDEX_STEP_LIMIT    = 4'd3;
  localparam logic [3:0] INDEX_STATUS        = 4'd4;
  localparam logic [3:0] INDEX_RESULT_COUNT  = 4'd5;
  localparam logic [3:0] INDEX_TABLE_ADDR    = 4'd6;
  localparam logic [3:0] INDEX_TABLE_DATA_LO = 4'd7;
  localparam logic [3:0] INDEX_TABLE_DATA_HI = 4'd8;
  localparam logic [3:0] INDEX_MBIST_FAIL    = 4'd9;
  localparam logic [3:0] INDEX_NONE          = 4'd15;

  localparam logic [31:0] ID_VALUE         = 32'h4D4C_4502;
  localparam logic [7:0]  RESET_DEAD_TIME  = 8'd40;
  localparam logic [11:0] RESET_STEP_LIMIT = 12'd2048;
  localparam logic [2:0]  SIZE_WORD        = 3'b010;

  // An acknowledge sent before a core reset arrives within three cycles of
  // the reset being seen here.
  localparam logic [2:0]  GRACE_CYCLES     = 3'd4;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic core_live;
  logic core_in_reset;
  logic cfg_ack_sync;
  logic tbl_ack_sync;
  logic stat_req_sync;

  mle_sync #(.STAGES(2)) u_core_reset_sync (
    .clk (fabric_clk),
    .d   (core_rst_n),
    .q   (core_live)
  );

  mle_sync #(.STAGES(4)) u_cfg_ack_sync (
    .clk (fabric_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  mle_sync #(.STAGES(4)) u_tbl_ack_sync (
    .clk (fabric_clk),
    .d   (tbl_ack),
    .q   (tbl_ack_sync)
  );

  mle_sync #(.STAGES(4)) u_stat_req_sync (
    .clk (fabric_clk),
    .d   (stat_req),
    .q   (stat_req_sync)
  );

  assign core_in_reset = ~core_live;

  // ---------------------------------------------------------------------------
  // AHB address phase
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PHASE_ACCESS,
    PHASE_ERROR,
    PHASE_TABLE_SEND,
    PHASE_TABLE_WAIT,
    PHASE_TABLE_ANSWER
  } phase_t;

  logic       address_phase;
  logic [3:0] address_index;
  logic       data_valid_q;
  logic       data_write_q;
  logic       data_size_ok_q;
  logic [3:0] data_index_q;
  phase_t     phase_q;

  // The address phase flops have no reset and follow the bus on every edge
  // with ahb_hready high, which holds in reset because ahb_hreadyout is then
  // forced high and masters drive IDLE. A transfer whose address phase falls
  // in the synchronizer's release is therefore captured, and its data phase
  // waits below until the register block leaves reset. The fabric_rst_n pin
  // reaches no flop here, because it is asynchronous to fabric_clk.
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_comb begin
    if (ahb_haddr[11:6] == 6'd0 && ahb_haddr[5:2] <= INDEX_MBIST_FAIL) begin
      address_index = ahb_haddr[5:2];
    end
    else begin
      address_index = INDEX_NONE;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (ahb_hready) begin
      data_valid_q <= address_phase;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (address_phase) begin
      data_write_q   <= ahb_hwrite;
      data_size_ok_q <= (ahb_hsize == SIZE_WORD);
      data_index_q   <= address_index;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB data phase
  // ---------------------------------------------------------------------------

  logic table_write;
  logic fail_now;
  logic access_now;
  logic answered;
  logic answer_accept_q;
  logic ready;
  logic response;
  logic cfg_pending;
  logic table_abandon;

  assign table_write = data_write_q & (data_index_q == INDEX_TABLE_DATA_HI);
  assign access_now  = data_valid_q & (phase_q == PHASE_ACCESS) & rst_n;
  assign fail_now    = ~data_size_ok_q | (table_write & core_in_reset);
  assign answered    = (tbl_ack_sync == tbl_req);

  // A core reset abandons a table write with ERROR. Once the request is
  // sent, an answer that the core gave before its reset can still arrive,
  // so the request is withdrawn only after the grace time.
  logic [2:0] grace_q;
  logic       grace_over;
  logic       table_withdraw;

  assign grace_over     = (grace_q == GRACE_CYCLES);
  assign table_withdraw = data_valid_q & (phase_q == PHASE_TABLE_WAIT) & core_in_reset
                        & ~answered & grace_over;
  assign table_abandon  = (data_valid_q & (phase_q == PHASE_TABLE_SEND) & core_in_reset)
                        | table_withdraw;

  always_ff @(posedge fabric_clk) begin
    if (!rst_n || !core_in_reset || phase_q != PHASE_TABLE_WAIT) begin
      grace_q <= 3'd0;
    end
    else if (!grace_over) begin
      grace_q <= grace_q + 3'd1;
    end
  end

  always_comb begin
    ready    = 1'b1;
    response = 1'b0;
    if (data_valid_q) begin
      case (phase_q)
        PHASE_ACCESS: begin
          // Held until the register block leaves reset
          if (!rst_n) begin
            ready = 1'b0;
          end
          else if (fail_now) begin
            ready    = 1'b0;
            response = 1'b1;
          end
          else if (table_write) begin
            ready = 1'b0;
          end
        end
        PHASE_ERROR: begin
          response = 1'b1;
        end
        PHASE_TABLE_ANSWER: begin
          ready    = answer_accept_q;
          response = ~answer_accept_q;
        end
        default: begin
          ready    = 1'b0;
          response = table_abandon;
        end
      endcase
    end
  end

  // The pin forces the bus outputs while it is low, without a register, so
  // the slave is ready from the assertion of fabric_rst_n on. Its path to the
  // ports has an exception of its own in the constraints.
  assign ahb_hreadyout = ready | ~fabric_rst_n;
  assign ahb_hresp     = response & fabric_rst_n;

  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_ACCESS;
    end
    else if (data_valid_q) begin
      case (phase_q)
        PHASE_ACCESS: begin
          if (fail_now) begin
            phase_q <= PHASE_ERROR;
          end
          else if (table_write) begin
            phase_q <= PHASE_TABLE_SEND;
          end
        end
        PHASE_TABLE_SEND: begin
          if (table_abandon) begin
            phase_q <= PHASE_ERROR;
          end
          else if (!cfg_pending) begin
            phase_q <= PHASE_TABLE_WAIT;
          end
        end
        PHASE_TABLE_WAIT: begin
          if (answered) begin
            phase_q <= PHASE_TABLE_ANSWER;
          end
          else if (table_abandon) begin
            phase_q <= PHASE_ERROR;
          end
        end
        PHASE_TABLE_ANSWER: begin
          phase_q <= answer_accept_q ? PHASE_ACCESS : PHASE_ERROR;
        end
        default: begin
          phase_q <= PHASE_ACCESS;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        run_q;
  logic [7:0]  dead_time_q;
  logic [11:0] step_limit_q;
  logic [7:0]  table_addr_q;
  logic [31:0] table_lo_q;
  logic [30:0] table_hi_q;
  logic        register_write;
  logic        cfg_write;

  assign register_write = access_now & data_write_q & ~fail_now;
  assign cfg_write      = register_write
                        & ((data_index_q == INDEX_CTRL)
                         | (data_index_q == INDEX_DEAD_TIME)
                         | (data_index_q == INDEX_STEP_LIMIT));

  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      run_q        <= 1'b0;
      dead_time_q  <= RESET_DEAD_TIME;
      step_limit_q <= RESET_STEP_LIMIT;
      table_addr_q <= 8'd0;
      table_lo_q   <= 32'd0;
      table_hi_q   <= 31'd0;
    end
    else begin
      if (register_write) begin
        case (data_index_q)
          INDEX_CTRL:          run_q        <= ahb_hwdata[0];
          INDEX_DEAD_TIME:     dead_time_q  <= ahb_hwdata[7:0];
          INDEX_STEP_LIMIT:    step_limit_q <= ahb_hwdata[11:0];
          INDEX_TABLE_ADDR:    table_addr_q <= ahb_hwdata[7:0];
          INDEX_TABLE_DATA_LO: table_lo_q   <= ahb_hwdata;
          INDEX_TABLE_DATA_HI: table_hi_q   <= ahb_hwdata[30:0];
          default: ;
        endcase
      end
      if (data_valid_q && phase_q == PHASE_TABLE_ANSWER && answer_accept_q) begin
        table_addr_q <= table_addr_q + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration request
  // ---------------------------------------------------------------------------

  // The configuration is sent again after a reset of either domain, so the
  // core always ends on the values that the registers read back.
  logic cfg_dirty_q;
  logic cfg_req_q;
  logic cfg_outstanding;
  logic cfg_send;

  assign cfg_outstanding = (cfg_req_q != cfg_ack_sync);
  assign cfg_send        = cfg_dirty_q & ~cfg_outstanding & ~core_in_reset & rst_n;
  assign cfg_pending     = cfg_dirty_q | cfg_outstanding;

  always_ff @(posedge fabric_clk) begin
    if (!rst_n || core_in_reset) begin
      cfg_dirty_q <= 1'b1;
      cfg_req_q   <= 1'b0;
    end
    else begin
      cfg_dirty_q <= cfg_write | (cfg_dirty_q & ~cfg_send);
      if (cfg_send) begin
        cfg_req_q <= ~cfg_req_q;
      end
    end
  end

  // The word is loaded only with its toggle and never in reset, so an update
  // that is still crossing when the fabric reset asserts keeps its data.
  always_ff @(posedge fabric_clk) begin
    if (cfg_send) begin
      cfg_data <= {run_q, dead_time_q, step_limit_q};
    end
  end

  assign cfg_req = cfg_req_q;

  // ---------------------------------------------------------------------------
  // Table-write request
  // ---------------------------------------------------------------------------

  logic tbl_req_q;
  logic tbl_send;

  assign tbl_send = data_valid_q & (phase_q == PHASE_TABLE_SEND) & ~core_in_reset & ~cfg_pending & rst_n;

  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      tbl_req_q <= 1'b0;
    end
    else if (tbl_send || table_withdraw) begin
      tbl_req_q <= ~tbl_req_q;
    end
  end

  // The entry is sent from a copy of its own, because the fabric reset
  // clears the table registers while a request may still be crossing. The
  // copy has no reset and changes only with the next request.
  always_ff @(posedge fabric_clk) begin
    if (tbl_send) begin
      tbl_addr <= table_addr_q;
      tbl_data <= {table_hi_q, table_lo_q};
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (data_valid_q && phase_q == PHASE_TABLE_WAIT && answered) begin
      answer_accept_q <= tbl_accept;
    end
  end

  assign tbl_req = tbl_req_q;

  // ---------------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------------

  logic        stat_seen_q;
  logic        status_idle_q;
  logic        status_mbist_done_q;
  logic        status_mbist_fail_q;
  logic [3:0]  status_busy_q;
  logic [31:0] result_count_q;
  logic [18:0] mbist_fail_q;
  logic        stat_arrival;

  assign stat_arrival = (stat_req_sync != stat_seen_q) & ~core_in_reset;
  assign stat_ack     = stat_seen_q;

  always_ff @(posedge fabric_clk) begin
    if (!rst_n || core_in_reset) begin
      stat_seen_q <= 1'b0;
    end
    else begin
      stat_seen_q <= stat_req_sync;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      status_idle_q       <= 1'b0;
      status_mbist_done_q <= 1'b0;
      status_mbist_fail_q <= 1'b0;
      status_busy_q       <= 4'd0;
      result_count_q      <= 32'd0;
      mbist_fail_q        <= 19'd0;
    end
    else if (stat_arrival) begin
      {mbist_fail_q,
       result_count_q,
       status_busy_q,
       status_mbist_fail_q,
       status_mbist_done_q,
       status_idle_q} <= stat_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (data_index_q)
      INDEX_ID:            ahb_hrdata = ID_VALUE;
      INDEX_CTRL:          ahb_hrdata = {31'd0, run_q};
      INDEX_DEAD_TIME:     ahb_hrdata = {24'd0, dead_time_q};
      INDEX_STEP_LIMIT:    ahb_hrdata = {20'd0, step_limit_q};
      INDEX_STATUS:        ahb_hrdata = {23'd0, status_busy_q, status_mbist_fail_q,
                                         status_mbist_done_q, status_idle_q,
                                         cfg_pending, core_in_reset};
      INDEX_RESULT_COUNT:  ahb_hrdata = result_count_q;
      INDEX_TABLE_ADDR:    ahb_hrdata = {24'd0, table_addr_q};
      INDEX_TABLE_DATA_LO: ahb_hrdata = table_lo_q;
      INDEX_TABLE_DATA_HI: ahb_hrdata = {1'b0, table_hi_q};
      INDEX_MBIST_FAIL:    ahb_hrdata = {13'd0, mbist_fail_q};
      default:             ahb_hrdata = 32'd0;
    endcase
  end

endmodule
