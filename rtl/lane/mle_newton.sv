// =============================================================================
// mle_newton.sv  Newton step, range update and signal photons
// =============================================================================

module mle_newton
  import mle_pkg::*;
#(
  parameter int W      = MUL_WIDTH,
  parameter int DIGITS = (W + 1) / 2
) (
  input  logic                 clk,

  // Sequencing: turn_count is k in cycle X + k after the last photon of a
  // pass left S2
  input  logic [4:0]           turn_count,
  input  logic                 pixel_start,
  input  logic                 pass_load,

  // Pixel values
  input  logic [19:0]          tau0,
  input  logic [35:0]          signal_level,
  input  logic [W-1:0]         rho_in,
  input  logic [7:0]           dead_time,
  input  logic [11:0]          step_limit,
  input  logic [9:0]           photon_count,

  // Sums of the pass
  input  logic [47:0]          sum_r,
  input  logic [47:0]          sum_sg,
  input  logic [47:0]          sum_sc,
  input  logic [47:0]          sum_bh,
  input  logic [47:0]          sum_bd,
  input  logic [47:0]          sum_bc,

  // Shared multipliers and reciprocal
  output logic [1:0][3*DIGITS-1:0] m1_digits,
  output logic [1:0][3*DIGITS-1:0] m2_digits,
  output logic                 m1_newton,
  output logic                 m2_newton,
  output logic                 m1_select,
  output logic                 m2_select,
  output logic                 m4_select,
  output logic                 recip_select,
  output logic [W-1:0]         norm_a_next,
  output logic [W-1:0]         norm_b_next,
  input  logic [2*W-1:0]       m1_product,
  input  logic [2*W-1:0]       m2_product,
  input  logic [2*W-1:0]       m4_product,

  // Pass constants
  output logic signed [13:0]   base_a,
  output logic signed [13:0]   base_b,
  output logic [W-1:0]         rho_w,

  // Pixel results
  output logic [19:0]          tau,
  output logic [15:0]          signal_photons,
  output logic                 clamp_flag,
  output logic                 curvature_flag
);

  localparam int PW         = 2 * W;
  localparam int POST_BASE  = 17 + W;
  localparam int POST_RANGE = 80 - W;
  localparam int POST_FIELD = PW + POST_RANGE;
  localparam int STEP_FIELD = 2 * PW + 12;

  // Schedule, in cycles after the last photon left S2
  localparam logic [4:0] K_NORM_B    = 5'd5;
  localparam logic [4:0] K_OWN_F     = 5'd6;
  localparam logic [4:0] K_PROD_F    = 5'd8;
  localparam logic [4:0] K_POST_F    = 5'd9;
  localparam logic [4:0] K_T         = 5'd10;
  localparam logic [4:0] K_NORM_T    = 5'd11;
  localparam logic [4:0] K_NORM_R    = 5'd12;
  localparam logic [4:0] K_AMOUNT_S  = 5'd13;
  localparam logic [4:0] K_PROD_S    = 5'd14;
  localparam logic [4:0] K_POST_S    = 5'd15;
  localparam logic [4:0] K_PROD_R    = 5'd16;
  localparam logic [4:0] K_GH        = 5'd17;
  localparam logic [4:0] K_NORM_GH   = 5'd18;
  localparam logic [4:0] K_OWN_RECIP = 5'd19;
  localparam logic [4:0] K_AMOUNT_D  = 5'd20;
  localparam logic [4:0] K_OWN_M4    = 5'd22;
  localparam logic [4:0] K_PROD_D    = 5'd24;
  localparam logic [4:0] K_SHIFT_D   = 5'd25;
  localparam logic [4:0] K_CLAMP     = 5'd26;
  localparam logic [4:0] K_TAU       = 5'd27;

  logic [W-1:0] sm;
  logic [6:0]   ks;
  logic [1:0]   level_pending;
  logic [9:0]   pixel_photons;

  // ---------------------------------------------------------------------------
  // Normalizers
  // ---------------------------------------------------------------------------

  logic        norm_a_load;
  logic        norm_b_load;
  logic        norm_b_justify;
  logic [63:0] norm_a_value;
  logic [63:0] norm_b_value;
  logic [W-1:0] norm_a_mantissa;
  logic [6:0]  norm_a_scale;
  logic [6:0]  norm_b_scale;
  logic [49:0] t1;
  logic [49:0] t2;
  logic [63:0] g_sum;
  logic [63:0] h_neg;

  // Input selects, registered a cycle ahead, one set for each normalizer
  // because each select drives 64 bits. The signal level is normalized a
  // cycle after the pixel starts.
  logic norm_a_boundary;
  logic norm_a_terms;
  logic norm_a_rate;
  logic norm_a_step;
  logic norm_a_level;
  logic norm_b_boundary;
  logic norm_b_terms;
  logic norm_b_step;

  always_ff @(posedge clk) begin
    norm_a_boundary <= (turn_count == K_NORM_B - 5'd1);
    norm_a_terms    <= (turn_count == K_NORM_T - 5'd1);
    norm_a_rate     <= (turn_count == K_NORM_R - 5'd1);
    norm_a_step     <= (turn_count == K_NORM_GH - 5'd1);
    norm_a_level    <= pixel_start;
    norm_b_boundary <= (turn_count == K_NORM_B - 5'd1);
    norm_b_terms    <= (turn_count == K_NORM_T - 5'd1);
    norm_b_step     <= (turn_count == K_NORM_GH - 5'd1);
  end

  assign norm_a_load    = norm_a_boundary | norm_a_terms | norm_a_rate | norm_a_step | norm_a_level;
  assign norm_b_load    = norm_b_boundary | norm_b_terms | norm_b_step;
  assign norm_b_justify = norm_b_step;

  assign norm_a_value = ({64{norm_a_boundary}} & 64'(signed'(sum_bd)))
                      | ({64{norm_a_terms}}    & 64'(signed'(t1)))
                      | ({64{norm_a_rate}}     & 64'(signed'(sum_r)))
                      | ({64{norm_a_step}}     & g_sum)
                      | ({64{norm_a_level}}    & 64'(signal_level));
  assign norm_b_value = ({64{norm_b_boundary}} & 64'(signed'(sum_bc)))
                      | ({64{norm_b_terms}}    & 64'(signed'(t2)))
                      | ({64{norm_b_step}}     & h_neg);

  mle_normalizer #(
    .WIDTH (W)
  ) u_norm_a (
    .clk           (clk),
    .load          (norm_a_load),
    .justify       (1'b0),
    .value         (norm_a_value),
    .mantissa      (norm_a_mantissa),
    .mantissa_next (norm_a_next),
    .scale         (norm_a_scale)
  );

  mle_normalizer #(
    .WIDTH (W),
    .HOLD  (1'b0)
  ) u_norm_b (
    .clk           (clk),
    .load          (norm_b_load),
    .justify       (norm_b_justify),
    .value         (norm_b_value),
    .mantissa      (),
    .mantissa_next (norm_b_next),
    .scale         (norm_b_scale)
  );

  // Signal level norm, ready three cycles after the pixel starts
  always_ff @(posedge clk) begin
    level_pending <= {level_pending[0], norm_a_level};
    if (level_pending[1]) begin
      sm <= norm_a_mantissa;
      ks <= norm_a_scale;
    end
    if (pixel_start) begin
      pixel_photons <= photon_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier ownership and operands
  // ---------------------------------------------------------------------------

  logic [W-1:0]        fraction;
  logic [W-1:0]        m1_operand;
  logic [W-1:0]        m2_operand;
  logic [3*DIGITS-1:0] m1_next_digits;
  logic [3*DIGITS-1:0] m2_next_digits;

  always_comb begin
    case (turn_count)
      K_NORM_R: begin
        m1_operand = sm;
        m2_operand = sm;
      end
      K_PROD_S: begin
        m1_operand = rho_w;
        m2_operand = fraction;
      end
      default: begin
        m1_operand = fraction;
        m2_operand = fraction;
      end
    endcase
  end

  mle_booth_recoder #(
    .WIDTH (W)
  ) u_m1_recoder (
    .multiplier (m1_operand),
    .digits     (m1_next_digits)
  );

  mle_booth_recoder #(
    .WIDTH (W)
  ) u_m2_recoder (
    .multiplier (m2_operand),
    .digits     (m2_next_digits)
  );

  // The operand selects lead the multiplier flags by one cycle, because the
  // operand registers in the photon pipeline load the next mantissa.
  always_ff @(posedge clk) begin
    m1_select    <= (turn_count == K_OWN_F - 5'd1) | (turn_count == K_NORM_R - 5'd1) | (turn_count == K_PROD_S - 5'd1);
    m2_select    <= (turn_count == K_OWN_F - 5'd1) | (turn_count == K_NORM_R - 5'd1);
    recip_select <= (turn_count == K_OWN_RECIP - 5'd1);
    m4_select    <= (turn_count == K_OWN_M4 - 5'd1);
    m1_newton    <= m1_select;
    m2_newton    <= m2_select;
    m1_digits    <= {2{m1_next_digits}};
    m2_digits    <= {2{m2_next_digits}};
  end

  // ---------------------------------------------------------------------------
  // Products and alignment to acc scale
  // ---------------------------------------------------------------------------

  logic [PW-1:0]         product_a;
  logic [PW-1:0]         product_b;
  logic [6:0]            amount_a;
  logic [6:0]            amount_b;
  logic [6:0]            post_amount_a;
  logic [6:0]            post_amount_b;
  logic [6:0]            post_amount_low_a;
  logic [6:0]            post_amount_low_b;
  logic [POST_FIELD-1:0] post_field_a;
  logic [POST_FIELD-1:0] post_field_b;
  logic [POST_FIELD-1:0] post_field_low_a;
  logic [POST_FIELD-1:0] post_field_low_b;
  logic [62:0]           post_a;
  logic [62:0]           post_b;

  always_ff @(posedge clk) begin
    if ((turn_count == K_PROD_F) || (turn_count == K_PROD_S) || (turn_count == K_PROD_R)) begin
      product_a <= m1_product;
      product_b <= m2_product;
    end
  end

  // floor(P * 2^(n)) is the field P << (n + POST_BASE) above POST_BASE:
  // n = kd - (W - 1), ks + k1 - 24 and kR - 17 - W.
  always_ff @(posedge clk) begin
    if (turn_count == K_AMOUNT_S) begin
      amount_a <= ks + norm_a_scale + 7'(W - 7);
      amount_b <= ks + norm_b_scale + 7'(W - 7);
    end
  end

  // Shift amounts, registered a cycle ahead of the shift
  always_ff @(posedge clk) begin
    case (turn_count)
      K_POST_F - 5'd1: begin
        post_amount_a     <= norm_a_scale + 7'd18;
        post_amount_b     <= norm_b_scale + 7'd18;
        post_amount_low_a <= norm_a_scale + 7'd18;
        post_amount_low_b <= norm_b_scale + 7'd18;
      end
      K_POST_S - 5'd1: begin
        post_amount_a     <= amount_a;
        post_amount_b     <= amount_b;
        post_amount_low_a <= amount_a;
        post_amount_low_b <= amount_b;
      end
      default: begin
        post_amount_a     <= norm_a_scale;
        post_amount_b     <= amount_b;
        post_amount_low_a <= norm_a_scale;
        post_amount_low_b <= amount_b;
      end
    endcase
  end

  // Each shift amount has a second register for the low 32 result bits,
  // because one register would drive every select of its shifter.
  assign post_field_a     = POST_FIELD'(signed'(product_a)) << post_amount_a;
  assign post_field_b     = POST_FIELD'(signed'(product_b)) << post_amount_b;
  assign post_field_low_a = POST_FIELD'(signed'(product_a)) << post_amount_low_a;
  assign post_field_low_b = POST_FIELD'(signed'(product_b)) << post_amount_low_b;

  always_ff @(posedge clk) begin
    if ((turn_count == K_POST_F) || (turn_count == K_POST_S) || (turn_count == K_GH)) begin
      post_a <= {post_field_a[POST_FIELD-1:POST_BASE+32], post_field_low_a[POST_BASE+31:POST_BASE]};
    end
    if ((turn_count == K_POST_F) || (turn_count == K_POST_S)) begin
      post_b <= {post_field_b[POST_FIELD-1:POST_BASE+32], post_field_low_b[POST_BASE+31:POST_BASE]};
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary terms T1 = Bh + f Bd, T2 = Bd + f Bc
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (turn_count == K_T) begin
      t1 <= 50'(signed'(sum_bh)) + 50'(signed'(post_a));
      t2 <= 50'(signed'(sum_bd)) + 50'(signed'(post_b));
    end
  end

  // ---------------------------------------------------------------------------
  // G = Sg + s T1 and -H = -(Sc + s T2)
  // ---------------------------------------------------------------------------

  logic [63:0] h_neg_sum;
  logic [63:0] h_neg_carry;
  logic [63:0] sc_inverted;
  logic [63:0] post_b_inverted;

  assign sc_inverted     = ~64'(signed'(sum_sc));
  assign post_b_inverted = ~64'(signed'(post_b));
  assign h_neg_sum       = sc_inverted ^ post_b_inverted ^ 64'd2;
  assign h_neg_carry     = ((sc_inverted & post_b_inverted)
                          | (sc_inverted & 64'd2)
                          | (post_b_inverted & 64'd2)) << 1;

  always_ff @(posedge clk) begin
    if (turn_count == K_GH) begin
      g_sum <= 64'(signed'(sum_sg)) + 64'(signed'(post_a));
      h_neg <= h_neg_sum + h_neg_carry;
    end
  end

  // ---------------------------------------------------------------------------
  // Signal photons from the last pass: count * 64 - rho R
  // ---------------------------------------------------------------------------

  logic signed [63:0] signal_wide;

  assign signal_wide = $signed(64'(pixel_photons) << 6) - 64'(signed'(post_a));

  always_ff @(posedge clk) begin
    if (turn_count == K_NORM_GH) begin
      if (signal_wide < 0) begin
        signal_photons <= '0;
      end
      else if (signal_wide > 64'sd65535) begin
        signal_photons <= 16'hFFFF;
      end
      else begin
        signal_photons <= signal_wide[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step = -G / H, or the limit toward G when H is not negative
  // ---------------------------------------------------------------------------

  logic        curvature_held;
  logic        g_positive;
  logic        g_negative;
  logic signed [7:0]     step_exponent;
  logic        step_large;
  logic [5:0]  step_shift;
  logic [PW-1:0]         product_d;
  logic [STEP_FIELD-1:0] step_field;
  logic signed [PW+12:0] step_wide;
  logic        step_saturated;
  logic signed [12:0]    step;
  logic signed [12:0]    limit;

  always_ff @(posedge clk) begin
    if (turn_count == K_NORM_GH) begin
      curvature_held <= h_neg[63] | (h_neg == '0);
      g_positive     <= ~g_sum[63] & (g_sum != '0);
      g_negative     <= g_sum[63];
    end
  end

  // step = floor(P * 2^e), e = kg + 10 - W - LH, as a left shift by
  // e + 2W - 1 above bit 2W - 1; e above 12 is beyond any limit.
  assign step_exponent = $signed({1'b0, norm_a_scale}) - $signed({1'b0, norm_b_scale}) + 8'sd10 - 8'(W);

  always_ff @(posedge clk) begin
    if (turn_count == K_AMOUNT_D) begin
      step_large <= step_exponent > 8'sd12;
      if (step_exponent < -8'(PW - 1)) begin
        step_shift <= '0;
      end
      else begin
        step_shift <= 6'(step_exponent + 8'(PW - 1));
      end
    end
    if (turn_count == K_PROD_D) begin
      product_d <= m4_product;
    end
  end

  assign step_field = STEP_FIELD'(signed'(product_d)) << step_shift;

  always_ff @(posedge clk) begin
    if (turn_count == K_SHIFT_D) begin
      step_wide      <= step_field[STEP_FIELD-1:PW-1];
      step_saturated <= step_large & (product_d != '0);
    end
  end

  assign limit = $signed({1'b0, step_limit});

  always_ff @(posedge clk) begin
    if (pixel_start) begin
      clamp_flag     <= 1'b0;
      curvature_flag <= 1'b0;
    end
    else if (turn_count == K_CLAMP) begin
      if (curvature_held) begin
        curvature_flag <= 1'b1;
        step           <= g_positive ? limit : (g_negative ? -limit : '0);
      end
      else if (step_saturated) begin
        clamp_flag <= 1'b1;
        step       <= product_d[PW-1] ? -limit : limit;
      end
      else if (step_wide > (PW+13)'(limit)) begin
        clamp_flag <= 1'b1;
        step       <= limit;
      end
      else if (step_wide < -(PW+13)'(limit)) begin
        clamp_flag <= 1'b1;
        step       <= -limit;
      end
      else begin
        step <= step_wide[12:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Range update and pass constants
  // ---------------------------------------------------------------------------

  logic signed [21:0] tau_next;

  assign tau_next = $signed({2'b00, tau}) + 22'(step);

  always_ff @(posedge clk) begin
    if (pixel_start) begin
      tau   <= tau0;
      rho_w <= rho_in;
    end
    else if (turn_count == K_TAU) begin
      if (tau_next < 0) begin
        tau <= '0;
      end
      else if (tau_next > 22'sd1048575) begin
        tau <= 20'hFFFFF;
      end
      else begin
        tau <= tau_next[19:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_load) begin
      fraction <= W'(tau[7:0]) << (W - 9);
      base_a   <= 14'sd128 - $signed({2'b00, tau[19:8]});
      base_b   <= 14'sd128 - $signed({2'b00, tau[19:8]}) + $signed({6'd0, dead_time});
    end
  end

endmodule
