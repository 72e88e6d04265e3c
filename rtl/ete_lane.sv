// Scoring lane that counts the inliers of one conic hypothesis over the broadcast points.
module ete_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         active,
  input  logic         load,
  input  logic [124:0] load_word,
  input  logic [2:0]   load_shift,
  input  logic         point_valid,
  input  logic [10:0]  point_u,
  input  logic [10:0]  point_v,
  output logic         accepted,
  output logic [10:0]  count,
  output logic [103:0] word
);

  // CLOCK GATE
  logic gate_enable;
  logic lane_clk;

  // The lanes run only while a pass loads, reads or drains (active), and never in a stall cycle. Between
  // passes and between frames every lane register holds, so the gate stays closed.
  assign gate_enable = (~stall & active) | rst;

  ete_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // HYPOTHESIS
  logic signed [15:0] coef_a_q;
  logic signed [15:0] coef_b_q;
  logic signed [15:0] coef_c_q;
  logic signed [15:0] coef_d_q;
  logic signed [15:0] coef_e_q;
  logic signed [15:0] coef_f_q;
  logic [7:0]         exponent_q;
  logic signed [21:0] lower_q;      // -T - M_F
  logic signed [21:0] upper_q;      // T - M_F
  logic [2:0]         shift_q;
  logic               accepted_q;

  logic signed [15:0] load_f;
  logic signed [21:0] load_threshold;

  assign load_f = load_word[95:80];
  assign load_threshold = {2'b00, load_word[123:104]};

  // The window |d| <= T is kept as bounds on the scaled sum so that the decision stage needs no adder for M_F.
  always_ff @(posedge lane_clk) begin
    if (load) begin
      coef_a_q <= load_word[15:0];
      coef_b_q <= load_word[31:16];
      coef_c_q <= load_word[47:32];
      coef_d_q <= load_word[63:48];
      coef_e_q <= load_word[79:64];
      coef_f_q <= load_f;
      exponent_q <= load_word[103:96];
      lower_q <= -load_threshold - 22'(load_f);
      upper_q <= load_threshold - 22'(load_f);
      shift_q <= load_shift;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      accepted_q <= 1'b0;
    end else if (load) begin
      accepted_q <= load_word[124];
    end
  end

  // EDGE 2 BROADCAST COPY
  // Every lane keeps its own copy so that no single register drives all multiplier arrays. The keep
  // attribute stops synthesis from merging the copies of different lanes.
  logic signed [10:0] u_stage2_q;
  logic signed [10:0] v_stage2_q;

  (* keep *)
  always_ff @(posedge lane_clk) begin
    u_stage2_q <= point_u;
    v_stage2_q <= point_v;
  end

  // EDGE 3 PRODUCTS
  logic signed [26:0] au;
  logic signed [26:0] bv;
  logic signed [26:0] cv;
  logic signed [26:0] au_stage3_q;
  logic signed [26:0] bv_stage3_q;
  logic signed [26:0] cv_stage3_q;
  logic signed [10:0] u_stage3_q;
  logic signed [10:0] v_stage3_q;

  assign au = coef_a_q * u_stage2_q;
  assign bv = coef_b_q * v_stage2_q;
  assign cv = coef_c_q * v_stage2_q;

  always_ff @(posedge lane_clk) begin
    au_stage3_q <= au;
    bv_stage3_q <= bv;
    cv_stage3_q <= cv;
    u_stage3_q <= u_stage2_q;
    v_stage3_q <= v_stage2_q;
  end

  // EDGE 4 SUMS
  logic signed [27:0] ab_stage4_q;
  logic signed [26:0] cv_stage4_q;
  logic signed [10:0] u_stage4_q;
  logic signed [10:0] v_stage4_q;

  always_ff @(posedge lane_clk) begin
    ab_stage4_q <= au_stage3_q + bv_stage3_q;
    cv_stage4_q <= cv_stage3_q;
    u_stage4_q <= u_stage3_q;
    v_stage4_q <= v_stage3_q;
  end

  // EDGE 5 FIRST HORNER TERMS
  // t1 and t2 are cut to 22 bits. That is exact while |u| and |v| stay below 2^(s+4), as compaction ensures.
  logic signed [27:0] ab_scaled;
  logic signed [26:0] cv_scaled;
  logic signed [27:0] t1;
  logic signed [26:0] t2;
  logic signed [21:0] t1_stage5_q;
  logic signed [21:0] t2_stage5_q;
  logic signed [10:0] u_stage5_q;
  logic signed [10:0] v_stage5_q;

  assign ab_scaled = ab_stage4_q >>> shift_q;
  assign cv_scaled = cv_stage4_q >>> shift_q;
  assign t1 = ab_scaled + 28'(coef_d_q);
  assign t2 = cv_scaled + 27'(coef_e_q);

  always_ff @(posedge lane_clk) begin
    t1_stage5_q <= t1[21:0];
    t2_stage5_q <= t2[21:0];
    u_stage5_q <= u_stage4_q;
    v_stage5_q <= v_stage4_q;
  end

  // EDGE 6 PARTIAL PRODUCTS
  // u and v are split into a signed upper part (bits 10:6) and an unsigned lower part (bits 5:0)
  // so that each multiplier of this stage is only 22 x 6 bits.
  logic signed [4:0]  u_high;
  logic signed [6:0]  u_low;
  logic signed [4:0]  v_high;
  logic signed [6:0]  v_low;
  logic signed [26:0] t1u_high;
  logic signed [27:0] t1u_low;
  logic signed [26:0] t2v_high;
  logic signed [27:0] t2v_low;
  logic signed [26:0] t1u_high_stage6_q;
  logic signed [27:0] t1u_low_stage6_q;
  logic signed [26:0] t2v_high_stage6_q;
  logic signed [27:0] t2v_low_stage6_q;

  assign u_high = u_stage5_q[10:6];
  assign u_low = {1'b0, u_stage5_q[5:0]};
  assign v_high = v_stage5_q[10:6];
  assign v_low = {1'b0, v_stage5_q[5:0]};
  assign t1u_high = t1_stage5_q * u_high;
  assign t1u_low = t1_stage5_q * u_low;
  assign t2v_high = t2_stage5_q * v_high;
  assign t2v_low = t2_stage5_q * v_low;

  always_ff @(posedge lane_clk) begin
    t1u_high_stage6_q <= t1u_high;
    t1u_low_stage6_q <= t1u_low;
    t2v_high_stage6_q <= t2v_high;
    t2v_low_stage6_q <= t2v_low;
  end

  // EDGE 7 SECOND HORNER SUM
  logic signed [33:0] t1u_high_wide;
  logic signed [33:0] t2v_high_wide;
  logic signed [33:0] distance_sum;
  logic signed [33:0] distance_stage7_q;

  assign t1u_high_wide = 34'(t1u_high_stage6_q);
  assign t2v_high_wide = 34'(t2v_high_stage6_q);
  assign distance_sum = (t1u_high_wide <<< 6) + 34'(t1u_low_stage6_q) + (t2v_high_wide <<< 6) + 34'(t2v_low_stage6_q);

  always_ff @(posedge lane_clk) begin
    distance_stage7_q <= distance_sum;
  end

  // EDGE 8 DECISION
  logic signed [33:0] distance_scaled;
  logic               in_window;
  logic [5:0]         valid_q;      // edges 2 to 7
  logic               inlier_q;

  assign distance_scaled = distance_stage7_q >>> shift_q;
  assign in_window = (distance_scaled >= 34'(lower_q)) & (distance_scaled <= 34'(upper_q));

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      valid_q <= 6'd0;
      inlier_q <= 1'b0;
    end else begin
      valid_q <= {valid_q[4:0], point_valid};
      inlier_q <= valid_q[5] & accepted_q & in_window;
    end
  end

  // INLIER COUNT
  logic [10:0] count_q;

  always_ff @(posedge lane_clk) begin
    if (rst | load) begin
      count_q <= 11'd0;
    end else if (inlier_q) begin
      count_q <= count_q + 11'd1;
    end
  end

  // RESULT
  assign accepted = accepted_q;
  assign count = count_q;
  assign word = {exponent_q, coef_f_q, coef_e_q, coef_d_q, coef_c_q, coef_b_q, coef_a_q};

endmodule
