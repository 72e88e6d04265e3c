// Radix-4 restoring divider that forms the float reciprocal 2^46 / m.
module ete_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [23:0] divisor_m,
  input  logic signed [11:0] divisor_e,
  output logic               ready,
  output logic               done,
  output logic signed [23:0] result_m,
  output logic signed [11:0] result_e
);

  localparam int ITERATIONS = 12;

  logic        busy_q;
  logic [3:0]  count_q;
  logic [23:0] divisor_q;
  logic [25:0] triple_q;
  logic [23:0] remainder_q;
  logic [23:0] quotient_q;
  logic        negative_q;
  logic        special_q;     // divisor 2^22 gives exactly 2^24
  logic signed [13:0] exponent_q;

  assign done = busy_q & (count_q == 4'(ITERATIONS));
  assign ready = ~busy_q | done;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      count_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      count_q <= '0;
    end else if (done) begin
      busy_q <= 1'b0;
    end else if (busy_q) begin
      count_q <= count_q + 4'd1;
    end
  end

  // SETUP
  logic [23:0] magnitude;

  assign magnitude = divisor_m[23] ? 24'(-divisor_m) : 24'(divisor_m);

  // ITERATION
  // Three trial subtractions run in parallel and the largest one that stays non-negative wins.
  logic [26:0] four_r;
  logic [26:0] trial_1;
  logic [26:0] trial_2;
  logic [26:0] trial_3;
  logic [1:0]  digit;
  logic [23:0] next_remainder;

  assign four_r = {1'b0, remainder_q, 2'b00};
  assign trial_1 = four_r - {3'b000, divisor_q};
  assign trial_2 = four_r - {2'b00, divisor_q, 1'b0};
  assign trial_3 = four_r - {1'b0, triple_q};

  always_comb begin
    if (~trial_3[26]) begin
      digit = 2'd3;
      next_remainder = trial_3[23:0];
    end else if (~trial_2[26]) begin
      digit = 2'd2;
      next_remainder = trial_2[23:0];
    end else if (~trial_1[26]) begin
      digit = 2'd1;
      next_remainder = trial_1[23:0];
    end else begin
      digit = 2'd0;
      next_remainder = four_r[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= magnitude;
      triple_q <= 26'(magnitude) + {1'b0, magnitude, 1'b0};
      remainder_q <= 24'h40_0000;
      quotient_q <= '0;
      negative_q <= divisor_m[23];
      special_q <= magnitude == 24'h40_0000;
      exponent_q <= -14'sd46 - 14'(divisor_e);
    end else begin
      remainder_q <= next_remainder;
      quotient_q <= {quotient_q[21:0], digit};
    end
  end

  // SIGN AND NORMALIZE
  logic [25:0]        quotient_mag;
  logic signed [25:0] quotient_signed;
  logic signed [13:0] exponent_out;

  assign quotient_mag = special_q ? 26'h100_0000 : {2'b00, quotient_q};
  assign quotient_signed = negative_q ? -$signed(quotient_mag) : $signed(quotient_mag);

  always_comb begin
    if (quotient_signed[25] != quotient_signed[24]) begin
      result_m = quotient_signed[25:2];
      exponent_out = exponent_q + 14'sd2;
    end else if (quotient_signed[24] != quotient_signed[23]) begin
      result_m = quotient_signed[24:1];
      exponent_out = exponent_q + 14'sd1;
    end else begin
      result_m = quotient_signed[23:0];
      exponent_out = exponent_q;
    end
  end

  assign result_e = exponent_out[11:0];

endmodule
