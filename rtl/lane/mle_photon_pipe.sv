// =============================================================================
// mle_photon_pipe.sv  Per-photon terms from buffer word to sums
// =============================================================================

module mle_photon_pipe
  import mle_pkg::*;
#(
  parameter int W      = MUL_WIDTH,
  parameter int DIGITS = (W + 1) / 2
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 rst_n,

  // Buffer word and photon slots
  input  logic                 word_load,
  input  logic [63:0]          word_data,
  input  logic                 photon_valid,
  input  logic [1:0]           photon_slot,

  // Pass constants
  input  logic signed [13:0]   base_a,
  input  logic signed [13:0]   base_b,
  input  logic [W-1:0]         rho_w,

  // Pulse table read ports
  output logic                 table_a_ce,
  output logic [7:0]           table_a_addr,
  input  logic [63:0]          table_a_data,
  output logic                 table_b_ce,
  output logic [7:0]           table_b_addr,
  input  logic [63:0]          table_b_data,

  // Multiplier operands of the Newton step
  input  logic [1:0][3*DIGITS-1:0] m1_digits,
  input  logic [1:0][3*DIGITS-1:0] m2_digits,
  input  logic                 m1_newton,
  input  logic                 m2_newton,
  input  logic                 m1_select,
  input  logic                 m2_select,
  input  logic                 m4_select,
  input  logic                 recip_select,
  input  logic [W-1:0]         norm_a_next,
  input  logic [W-1:0]         norm_b_next,
  output logic [2*W-1:0]       m1_product,
  output logic [2*W-1:0]       m2_product,
  output logic [2*W-1:0]       m4_product,

  // Terms at acc scale, zero when no photon
  output logic [47:0]          term_r,
  output logic [47:0]          term_sg,
  output logic [47:0]          term_sc,
  output logic [47:0]          term_bh,
  output logic [47:0]          term_bd,
  output logic [47:0]          term_bc
);

  localparam int PW = 2 * W;

  // Half an LSB of a product shifted down by W - 1
  localparam logic [PW-1:0] PRODUCT_HALF = PW'(1) << (W - 2);

  // A table field rounded half up to W bits: the kept bits plus the
  // highest dropped bit
  function automatic logic [W-1:0] rounded(logic [20:0] field);
    return field[20:21-W] + W'(field[20-W]);
  endfunction

  // ---------------------------------------------------------------------------
  // S1: buffer word
  // ---------------------------------------------------------------------------

  logic [63:0] word_q;

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_q <= word_data;
    end
  end

  // ---------------------------------------------------------------------------
  // S2: unpack and table addresses
  // ---------------------------------------------------------------------------

  logic [11:0]        time_bin;
  logic signed [13:0] addr_a;
  logic signed [13:0] addr_b;

  always_comb begin
    case (photon_slot)
      2'd0:    time_bin = word_q[11:0];
      2'd1:    time_bin = word_q[27:16];
      2'd2:    time_bin = word_q[43:32];
      default: time_bin = word_q[59:48];
    endcase
  end

  assign addr_a = $signed({2'b00, time_bin}) + base_a;
  assign addr_b = $signed({2'b00, time_bin}) + base_b;

  logic valid3;

  // An address outside 0 to 255 is a zero term and no read
  always_ff @(posedge clk) begin
    table_a_ce   <= photon_valid & (addr_a[13:8] == 6'd0);
    table_b_ce   <= photon_valid & (addr_b[13:8] == 6'd0);
    table_a_addr <= addr_a[7:0];
    table_b_addr <= addr_b[7:0];
    valid3       <= photon_valid;
  end

  // ---------------------------------------------------------------------------
  // S3: table access, S4: entry registers
  // ---------------------------------------------------------------------------

  logic        read_a4;
  logic        read_b4;
  logic        valid4;
  logic [62:0] entry_a;
  logic [62:0] entry_b;
  logic        valid5;

  always_ff @(posedge clk) begin
    read_a4 <= table_a_ce;
    read_b4 <= table_b_ce;
    valid4  <= valid3;
  end

  always_ff @(posedge clk) begin
    entry_a <= read_a4 ? table_a_data[62:0] : 63'd0;
    entry_b <= read_b4 ? table_b_data[62:0] : 63'd0;
    valid5  <= valid4;
  end

  // M1 and M2 take their multiplicands from registers of their own, loaded
  // with a Newton operand in place of h' or h'', so that no select lies
  // between a register and the partial products.
  logic [W-1:0] m1_multiplicand;
  logic [W-1:0] m2_multiplicand;

  always_ff @(posedge clk) begin
    if (m1_select) begin
      m1_multiplicand <= norm_a_next;
    end
    else begin
      m1_multiplicand <= read_a4 ? rounded(table_a_data[41:21]) : '0;
    end
    if (m2_select) begin
      m2_multiplicand <= norm_b_next;
    end
    else begin
      m2_multiplicand <= read_a4 ? rounded(table_a_data[62:42]) : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // S5: first-order correction (M1, M2 first stage), boundary differences
  // ---------------------------------------------------------------------------

  logic signed [W-1:0]  a0;
  logic signed [W-1:0]  a1;
  logic signed [W-1:0]  a2;
  logic [PW-1:0]        m1_addend;
  logic [PW-1:0]        m2_addend;

  assign a0 = rounded(entry_a[20:0]);
  assign a1 = rounded(entry_a[41:21]);
  assign a2 = rounded(entry_a[62:42]);

  // hc = a0 + sra(f a1 + 2^(W-2), W - 1), and hpc likewise
  assign m1_addend = m1_newton ? '0 : (PW'(signed'(a0)) << (W - 1)) | PRODUCT_HALF;
  assign m2_addend = m2_newton ? '0 : (PW'(signed'(a1)) << (W - 1)) | PRODUCT_HALF;

  mle_multiplier #(
    .WIDTH (W)
  ) u_m1 (
    .clk          (clk),
    .digits       (m1_digits),
    .multiplicand (m1_multiplicand),
    .addend       (m1_addend),
    .product      (m1_product)
  );

  mle_multiplier #(
    .WIDTH (W)
  ) u_m2 (
    .clk          (clk),
    .digits       (m2_digits),
    .multiplicand (m2_multiplicand),
    .addend       (m2_addend),
    .product      (m2_product)
  );

  logic signed [21:0] diff_h;
  logic signed [21:0] diff_hp;
  logic signed [21:0] diff_hpp;
  logic [W-1:0]       a2_d [6:12];
  logic               valid_d [6:17];

  always_ff @(posedge clk) begin
    if (valid5) begin
      diff_h   <= $signed(entry_a[20:0])  - $signed(entry_b[20:0]);
      diff_hp  <= $signed(entry_a[41:21]) - $signed(entry_b[41:21]);
      diff_hpp <= $signed(entry_a[62:42]) - $signed(entry_b[62:42]);
    end
    else begin
      diff_h   <= '0;
      diff_hp  <= '0;
      diff_hpp <= '0;
    end
  end

  assign term_bh = {{22{diff_h[21]}},   diff_h,   4'd0};
  assign term_bd = {{22{diff_hp[21]}},  diff_hp,  4'd0};
  assign term_bc = {{22{diff_hpp[21]}}, diff_hpp, 4'd0};

  // Delay lines
  always_ff @(posedge clk) begin
    a2_d[6]    <= a2;
    valid_d[6] <= valid5;
    for (int s = 7; s <= 12; s++) begin
      a2_d[s] <= a2_d[s-1];
    end
    for (int s = 7; s <= 17; s++) begin
      valid_d[s] <= valid_d[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // S6: corrected shape and derivative (M1, M2 second stage)
  // ---------------------------------------------------------------------------

  logic signed [W:0] hc;
  logic signed [W:0] hpc;

  always_ff @(posedge clk) begin
    hc  <= m1_product[PW-1:W-1];
    hpc <= m2_product[PW-1:W-1];
  end

  // ---------------------------------------------------------------------------
  // S7: rate q = max(hc + rho, 2^(W-11)), saturated derivative
  // ---------------------------------------------------------------------------

  logic signed [W+1:0] rate_sum;
  logic                rate_low;
  logic [W:0]          rate;
  logic [W-1:0]        hpc_sat_d [8:12];
  logic                gradient_round;

  assign rate_sum = hc + $signed({2'b00, rho_w});
  assign rate_low = rate_sum[W+1] | (rate_sum[W:W-11] == '0);

  always_ff @(posedge clk) begin
    rate <= rate_low ? (W+1)'(1) << (W - 11) : rate_sum[W:0];
  end

  always_ff @(posedge clk) begin
    if (hpc[W] != hpc[W-1]) begin
      hpc_sat_d[8] <= {hpc[W], {(W-1){~hpc[W]}}};
    end
    else begin
      hpc_sat_d[8] <= hpc[W-1:0];
    end
    for (int s = 9; s <= 11; s++) begin
      hpc_sat_d[s] <= hpc_sat_d[s-1];
    end
    hpc_sat_d[12] <= m4_select ? norm_a_next : hpc_sat_d[11];
    gradient_round <= ~m4_select;
  end

  // ---------------------------------------------------------------------------
  // S8: justify q; the left shift W + 1 - L (0 to 11) stands for L
  // ---------------------------------------------------------------------------

  logic [$clog2(W+1):0] rate_length;
  logic [3:0]           justify_shift;
  logic [W:0]           rate_aligned;
  logic [W-1:0]         rate_mantissa;
  logic [3:0]           shift_d [9:16];

  mle_bitlen #(
    .WIDTH (W + 1)
  ) u_rate_length (
    .value  (rate),
    .length (rate_length)
  );

  assign justify_shift = 4'(W + 1 - int'(rate_length));
  assign rate_aligned  = rate << justify_shift;

  // The reciprocal input register takes -H in the turnaround
  always_ff @(posedge clk) begin
    rate_mantissa <= recip_select ? norm_b_next : rate_aligned[W:1];
  end

  always_ff @(posedge clk) begin
    shift_d[9] <= justify_shift;
    for (int s = 10; s <= 16; s++) begin
      shift_d[s] <= shift_d[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // S9 to S11: reciprocal rm (M3)
  // ---------------------------------------------------------------------------

  logic [W-1:0]             rm;
  logic [3:0][3*DIGITS-1:0] rm_digits;

  mle_reciprocal #(
    .WIDTH (W)
  ) u_reciprocal (
    .clk        (clk),
    .mantissa   (rate_mantissa),
    .reciprocal        (rm),
    .reciprocal_digits (rm_digits)
  );

  // ---------------------------------------------------------------------------
  // S12: gradient and curvature products (M4, M5 first stage), R term
  // ---------------------------------------------------------------------------

  // gw and cw round half up, and the Newton quotient on M4 does not
  logic [PW-1:0] m4_addend;
  logic [PW-1:0] m5_product;

  assign m4_addend = gradient_round ? PRODUCT_HALF : '0;

  mle_multiplier #(
    .WIDTH (W)
  ) u_m4 (
    .clk          (clk),
    .digits       (rm_digits[1:0]),
    .multiplicand (hpc_sat_d[12]),
    .addend       (m4_addend),
    .product      (m4_product)
  );

  mle_multiplier #(
    .WIDTH (W)
  ) u_m5 (
    .clk          (clk),
    .digits       (rm_digits[3:2]),
    .multiplicand (a2_d[12]),
    .addend       (PRODUCT_HALF),
    .product      (m5_product)
  );

  // Acc-scale alignment: x * 2^(25 - L) = (x << (24 - W)) << shift
  logic [47:0] r_aligned;

  assign r_aligned = (48'(rm) << (24 - W)) << shift_d[12];

  always_ff @(posedge clk) begin
    term_r <= valid_d[12] ? r_aligned : '0;
  end

  // ---------------------------------------------------------------------------
  // S13: gw and cw (M4, M5 second stage)
  // ---------------------------------------------------------------------------

  logic signed [W-1:0]      gw;
  logic signed [W-1:0]      cw;
  logic [1:0][3*DIGITS-1:0] gw_digits;
  logic [3*DIGITS-1:0]      gw_next_digits;

  mle_booth_recoder #(
    .WIDTH (W)
  ) u_gw_recoder (
    .multiplier (m4_product[PW-2:W-1]),
    .digits     (gw_next_digits)
  );

  always_ff @(posedge clk) begin
    gw        <= m4_product[PW-2:W-1];
    gw_digits <= {2{gw_next_digits}};
    cw        <= m5_product[PW-2:W-1];
  end

  // ---------------------------------------------------------------------------
  // S14: g squared (M6 first stage), gradient alignment
  // ---------------------------------------------------------------------------

  logic [PW-1:0]       m6_product;
  logic [47:0]         gw_aligned;
  logic signed [W-1:0] cw_d;
  logic signed [W-1:0] cw_dd;

  mle_multiplier #(
    .WIDTH (W)
  ) u_m6 (
    .clk          (clk),
    .digits       (gw_digits),
    .multiplicand (gw),
    .addend       ('0),
    .product      (m6_product)
  );

  assign gw_aligned = (48'(gw) << (24 - W)) << shift_d[14];

  always_ff @(posedge clk) begin
    term_sg <= valid_d[14] ? gw_aligned : '0;
    cw_d    <= cw;
    cw_dd   <= cw_d;
  end

  // ---------------------------------------------------------------------------
  // S15: gg (M6 second stage)
  // ---------------------------------------------------------------------------

  logic [PW-3:0] gg;

  always_ff @(posedge clk) begin
    gg <= m6_product[PW-3:0];
  end

  // ---------------------------------------------------------------------------
  // S16: gg * 2^(26 - 2L) = (gg << 2 shift) >> (2W - 24), curvature alignment
  // ---------------------------------------------------------------------------

  logic [PW+19:0] gg_wide;
  logic [47:0]    gg_term;
  logic [47:0]    cw_aligned;
  logic [47:0]    cw_term;

  assign gg_wide    = (PW+20)'(gg) << {shift_d[16], 1'b0};
  assign cw_aligned = (48'(cw_dd) << (24 - W)) << shift_d[16];

  always_ff @(posedge clk) begin
    gg_term <= 48'(gg_wide >> (PW - 24));
    cw_term <= cw_aligned;
  end

  // ---------------------------------------------------------------------------
  // S17: curvature term
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    term_sc <= valid_d[17] ? cw_term - gg_term : '0;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A table is read only for a photon whose address lies in the table. The
  // resets serve these assertions alone.
  a_table_a_range: assert property (
    @(posedge clk) disable iff (!core_rst_n || !rst_n)
    !(photon_valid && (addr_a >= 14'sd0) && (addr_a <= 14'sd255)) |=> !table_a_ce
  );

  a_table_b_range: assert property (
    @(posedge clk) disable iff (!core_rst_n || !rst_n)
    !(photon_valid && (addr_b >= 14'sd0) && (addr_b <= 14'sd255)) |=> !table_b_ce
  );

endmodule
