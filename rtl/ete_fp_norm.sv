// Normalizes a signed integer and exponent to the solver float format.
module ete_fp_norm #(
  parameter int WIDTH = 48
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic signed [13:0]      exponent,
  output logic signed [23:0]      m,
  output logic signed [11:0]      e
);

  // Narrow inputs are widened so that the 24-bit window always exists.
  localparam int PAD_WIDTH = (WIDTH < 25) ? 25 : WIDTH;

  logic signed [PAD_WIDTH-1:0] wide;
  logic [PAD_WIDTH-1:0]        magnitude;
  logic [PAD_WIDTH-1:0]        shifted;
  logic [6:0]                  shift;          // redundant sign bits
  logic signed [13:0]          exponent_out;

  assign wide = PAD_WIDTH'(value);
  assign magnitude = wide[PAD_WIDTH-1] ? ~wide : wide;

  // LEADING SIGN COUNT
  always_comb begin
    shift = 7'(PAD_WIDTH - 1);
    for (int bit_index = 0; bit_index < PAD_WIDTH - 1; bit_index++) begin
      if (magnitude[bit_index]) begin
        shift = 7'(PAD_WIDTH - 2 - bit_index);
      end
    end
  end

  // SHIFT AND EXPONENT
  assign shifted = wide << shift;
  assign exponent_out = exponent + 14'(PAD_WIDTH - 24) - 14'(shift);

  always_comb begin
    if (wide == '0) begin
      m = '0;
      e = '0;
    end else begin
      m = shifted[PAD_WIDTH-1 -: 24];
      e = exponent_out[11:0];
    end
  end

endmodule
