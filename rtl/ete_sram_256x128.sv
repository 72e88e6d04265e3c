// Single-port 256x128 SRAM wrapper around the hypothesis macro, clocked only when accessed.
module ete_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // CLOCK GATE
  // The macro's clock rises only at the edges at which it is accessed: the gate's enable is the
  // macro's own chip enable, so no access can be gated off without the access itself going missing.
  // In shift mode the test enable holds the gate open, as it does every other gate.
  logic gclk;

  ete_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  fakeram_256x128 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
