// Galois LFSR that advances sixteen steps per draw.
module ete_lfsr (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] seed,
  input  logic        advance,
  output logic [15:0] next_state
);

  localparam logic [15:0] TAPS = 16'hB400;
  localparam logic [15:0] DEFAULT_SEED = 16'hACE1;

  logic [15:0] state_q;

  always_comb begin
    next_state = state_q;
    for (int step = 0; step < 16; step++) begin
      next_state = (next_state >> 1) ^ (next_state[0] ? TAPS : 16'h0000);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      state_q <= (seed == 16'h0000) ? DEFAULT_SEED : seed;
    end else if (advance) begin
      state_q <= next_state;
    end
  end

endmodule
