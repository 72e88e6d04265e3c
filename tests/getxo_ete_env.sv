// Top level behind a point source that holds a waiting beat, as the point stream rules require.
module getxo_ete_env #(
  parameter int NUM_LANES = ete_pkg::NUM_LANES
) (
  input  logic clk,
  input  logic axil_clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic [63:0] pt_tdata,
  input  logic pt_tvalid,
  input  logic pt_tlast,
  output logic pt_tready,
  output logic [127:0] res_tdata,
  output logic res_tvalid,
  output logic res_tlast,
  input  logic res_tready,
  input  logic [13:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [13:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic irq,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // HELD BEAT
  // A beat that was offered and not taken is offered again unchanged in the next cycle.
  logic        waiting_q;
  logic [63:0] held_data_q;
  logic        held_last_q;
  logic [63:0] source_data;
  logic        source_valid;
  logic        source_last;

  assign source_valid = waiting_q | pt_tvalid;
  assign source_data = waiting_q ? held_data_q : pt_tdata;
  assign source_last = waiting_q ? held_last_q : pt_tlast;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      waiting_q <= 1'b0;
    end else begin
      waiting_q <= source_valid & ~pt_tready;
    end
    held_data_q <= source_data;
    held_last_q <= source_last;
  end

  // CORE
  getxo_ete #(
    .NUM_LANES (NUM_LANES)
  ) u_core (
    .clk (clk),
    .axil_clk (axil_clk),
    .rst_n (rst_n),
    .axil_rst_n (axil_rst_n),
    .pt_tdata (source_data),
    .pt_tvalid (source_valid),
    .pt_tlast (source_last),
    .pt_tready (pt_tready),
    .res_tdata (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast (res_tlast),
    .res_tready (res_tready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata (s_axil_wdata),
    .s_axil_wstrb (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata (s_axil_rdata),
    .s_axil_rresp (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .irq (irq),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

endmodule
