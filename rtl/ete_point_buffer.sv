// Four-bank point buffer with two write ports and three prioritized read ports.
module ete_point_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        wr0_en,
  input  logic [9:0]  wr0_index,
  input  logic [31:0] wr0_data,
  input  logic        wr1_en,
  input  logic [9:0]  wr1_index,
  input  logic [31:0] wr1_data,

  input  logic        rd_a_en,
  input  logic [9:0]  rd_a_index,
  output logic [31:0] rd_a_data,
  output logic        rd_a_valid,

  input  logic        rd_b_en,
  input  logic [9:0]  rd_b_index,
  output logic [31:0] rd_b_data,
  output logic        rd_b_valid,

  input  logic        rd_c_req,
  input  logic [9:0]  rd_c_index,
  output logic        rd_c_grant,
  output logic [31:0] rd_c_data,
  output logic        rd_c_valid
);

  logic [3:0]  wr0_hit;
  logic [3:0]  wr1_hit;
  logic [3:0]  write_hit;
  logic [3:0]  rd_a_hit;
  logic [3:0]  rd_b_hit;
  logic [3:0]  rd_c_hit;
  logic [3:0]  rd_a_take;
  logic [3:0]  rd_b_take;
  logic [3:0]  rd_c_take;

  logic        bank_ce [4];
  logic        bank_we [4];
  logic [7:0]  bank_addr [4];
  logic [31:0] bank_wdata [4];
  logic [31:0] bank_rdata [4];

  logic [1:0]  rd_a_bank_q;
  logic [1:0]  rd_b_bank_q;
  logic [1:0]  rd_c_bank_q;

  // BANK DECODE
  assign wr0_hit = {4{wr0_en}} & (4'b0001 << wr0_index[1:0]);
  assign wr1_hit = {4{wr1_en}} & (4'b0001 << wr1_index[1:0]);
  assign rd_a_hit = {4{rd_a_en}} & (4'b0001 << rd_a_index[1:0]);
  assign rd_b_hit = {4{rd_b_en}} & (4'b0001 << rd_b_index[1:0]);
  assign rd_c_hit = {4{rd_c_req}} & (4'b0001 << rd_c_index[1:0]);

  // PER-BANK ARBITRATION
  // Writes always win. A read that loses its bank gets no valid, and only port C is told by a grant.
  assign write_hit = wr0_hit | wr1_hit;
  assign rd_b_take = rd_b_hit & ~write_hit;
  assign rd_a_take = rd_a_hit & ~write_hit & ~rd_b_hit;
  assign rd_c_take = rd_c_hit & ~write_hit & ~rd_b_hit & ~rd_a_hit;
  assign rd_c_grant = |rd_c_take;

  // MACRO PINS
  for (genvar bank = 0; bank < 4; bank++) begin : g_pins
    always_comb begin
      if (wr0_hit[bank]) begin
        bank_addr[bank] = wr0_index[9:2];
      end else if (wr1_hit[bank]) begin
        bank_addr[bank] = wr1_index[9:2];
      end else if (rd_b_hit[bank]) begin
        bank_addr[bank] = rd_b_index[9:2];
      end else if (rd_a_hit[bank]) begin
        bank_addr[bank] = rd_a_index[9:2];
      end else begin
        bank_addr[bank] = rd_c_index[9:2];
      end
    end

    assign bank_wdata[bank] = wr0_hit[bank] ? wr0_data : wr1_data;
    assign bank_we[bank] = write_hit[bank];
    assign bank_ce[bank] = write_hit[bank] | rd_a_take[bank] | rd_b_take[bank] | rd_c_take[bank];
  end

  // BANKS
  ete_sram_256x32 u_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  ete_sram_256x32 u_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  ete_sram_256x32 u_bank2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  ete_sram_256x32 u_bank3 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // READ RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_a_valid <= 1'b0;
      rd_b_valid <= 1'b0;
      rd_c_valid <= 1'b0;
      rd_a_bank_q <= 2'd0;
      rd_b_bank_q <= 2'd0;
      rd_c_bank_q <= 2'd0;
    end else begin
      rd_a_valid <= |rd_a_take;
      rd_b_valid <= |rd_b_take;
      rd_c_valid <= rd_c_grant;
      rd_a_bank_q <= rd_a_index[1:0];
      rd_b_bank_q <= rd_b_index[1:0];
      rd_c_bank_q <= rd_c_index[1:0];
    end
  end

  assign rd_a_data = bank_rdata[rd_a_bank_q];
  assign rd_b_data = bank_rdata[rd_b_bank_q];
  assign rd_c_data = bank_rdata[rd_c_bank_q];

endmodule
