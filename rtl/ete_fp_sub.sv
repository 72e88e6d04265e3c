// Pipelined float subtractor with three guard bits and an integer load path.
module ete_fp_sub (
  input  logic               clk,
  input  logic signed [23:0] a_m,
  input  logic signed [11:0] a_e,
  input  logic signed [23:0] b_m,
  input  logic signed [11:0] b_e,
  input  logic               load_int,
  input  logic signed [47:0] int_value,
  output logic signed [23:0] m,
  output logic signed [11:0] e
);

  // EXPONENT COMPARE
  logic               a_zero;
  logic               b_zero;
  logic               a_leads;
  logic signed [12:0] difference;
  logic [4:0]         distance;

  assign a_zero = a_m == '0;
  assign b_zero = b_m == '0;
  assign a_leads = b_zero | (~a_zero & (a_e >= b_e));
  assign difference = a_leads ? 13'(a_e) - 13'(b_e) : 13'(b_e) - 13'(a_e);
  assign distance = (difference > 13'sd31) ? 5'd31 : difference[4:0];

  logic signed [47:0] operands_q;   // {trail, lead} mantissas, or the integer
  logic [4:0]         distance_q;
  logic               a_leads_q;
  logic               load_int_q;
  logic signed [13:0] exponent_q;

  always_ff @(posedge clk) begin
    if (load_int) begin
      operands_q <= int_value;
      exponent_q <= '0;
    end else begin
      operands_q <= a_leads ? {b_m, a_m} : {a_m, b_m};
      exponent_q <= (a_leads ? 14'(a_e) : 14'(b_e)) - 14'sd3;
    end
    distance_q <= distance;
    a_leads_q <= a_leads;
    load_int_q <= load_int;
  end

  // ALIGN AND SUBTRACT
  logic signed [26:0] lead_wide;
  logic signed [26:0] trail_shifted;
  logic signed [27:0] difference_m;
  logic signed [47:0] value_q;
  logic signed [13:0] value_e_q;

  assign lead_wide = {operands_q[23:0], 3'b000};
  assign trail_shifted = $signed({operands_q[47:24], 3'b000}) >>> distance_q;
  assign difference_m = a_leads_q ? 28'(lead_wide) - 28'(trail_shifted)
                                  : 28'(trail_shifted) - 28'(lead_wide);

  always_ff @(posedge clk) begin
    value_q <= load_int_q ? operands_q : 48'(difference_m);
    value_e_q <= exponent_q;
  end

  // NORMALIZE
  ete_fp_norm #(
    .WIDTH (48)
  ) u_norm (
    .value    (value_q),
    .exponent (value_e_q),
    .m        (m),
    .e        (e)
  );

endmodule
