module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  initial begin
    for (int i = 0; i < 256; i++) memory[i] = {$urandom, $urandom, $urandom, $urandom};
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

  // Same read behaviour as the 256x32 model
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 256; i++) memory[i] <= 'x;
        rd_out <= 'x;
      end
      else begin
        rd_out <= memory[addr_in];
        if (we_in) memory[addr_in] <= wd_in;
      end
    end
    else if (ce_in === 1'b0) begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
