// Shared widths and defaults of the Getxo-ETE core, derivative L5: five scoring lanes.
package ete_pkg;

  localparam int NUM_LANES = 5;
  localparam int HYPOTHESES = 64;

  // SOLVER FLOAT
  localparam int MANTISSA_WIDTH = 24;
  localparam int EXPONENT_WIDTH = 12;

  typedef struct packed {
    logic signed [MANTISSA_WIDTH-1:0] m;
    logic signed [EXPONENT_WIDTH-1:0] e;
  } sfloat_t;

  localparam sfloat_t SFLOAT_ONE = '{m: 24'sd4194304, e: -12'sd22};
  localparam sfloat_t SFLOAT_MINUS_ONE = '{m: -24'sd8388608, e: -12'sd23};

endpackage
