// Pipelined 24x24 signed multiplier with float normalization of the product.
module ete_fp_mul (
  input  logic               clk,
  input  logic signed [23:0] a_m,
  input  logic signed [11:0] a_e,
  input  logic signed [23:0] b_m,
  input  logic signed [11:0] b_e,
  output logic signed [47:0] product,
  output logic signed [23:0] m,
  output logic signed [11:0] e
);

  // OPERAND REGISTERS
  logic signed [23:0] a_q;
  logic signed [23:0] b_q;
  logic signed [12:0] sum_e_q;

  always_ff @(posedge clk) begin
    a_q <= a_m;
    b_q <= b_m;
    sum_e_q <= 13'(a_e) + 13'(b_e);
  end

  // PARTIAL PRODUCTS
  // b is cut into three bytes to keep each slice short. Only the top byte carries the sign.
  logic signed [32:0] low_q;
  logic signed [32:0] middle_q;
  logic signed [31:0] high_q;
  logic signed [12:0] sum_e_p;

  always_ff @(posedge clk) begin
    low_q <= a_q * $signed({1'b0, b_q[7:0]});
    middle_q <= a_q * $signed({1'b0, b_q[15:8]});
    high_q <= a_q * $signed(b_q[23:16]);
    sum_e_p <= sum_e_q;
  end

  // SUM AND NORMALIZE
  // Products of normalized mantissas span 46 to 48 signed bits, so three shifts cover every case.
  logic signed [12:0] e_wide;

  assign product = (48'(high_q) <<< 16) + (48'(middle_q) <<< 8) + 48'(low_q);

  always_comb begin
    if (product == '0) begin
      m = '0;
      e_wide = '0;
    end else if (product[47] != product[46]) begin
      m = product[47:24];
      e_wide = sum_e_p + 13'sd24;
    end else if (product[46] != product[45]) begin
      m = product[46:23];
      e_wide = sum_e_p + 13'sd23;
    end else begin
      m = product[45:22];
      e_wide = sum_e_p + 13'sd22;
    end
  end

  assign e = e_wide[11:0];

endmodule
