// Point buffer on two 64-bit macros with two write ports and three prioritized read ports.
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

  // Point i lives in macro (i div 2) mod 2, word i div 4, low half when i is even. Port 1 only ever
  // writes the odd partner of port 0's point in the same cycle, so its index is not decoded.
  localparam logic [1:0] FROM_HELD = 2'd2;
  localparam logic [1:0] FROM_PAIR = 2'd3;

  logic        bank_ce [2];
  logic        bank_we [2];
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [2];

  // WRITES
  // An even point on port 0 alone goes to the held register, and its odd partner writes the word.
  logic        word_write;
  logic        held_load;
  logic [1:0]  write_hit;

  logic        held_valid_q;
  logic [9:1]  held_index_q;
  logic [31:0] held_data_q;

  assign word_write = wr0_en & (wr1_en | wr0_index[0]);
  assign held_load = wr0_en & ~wr0_index[0];
  assign write_hit = {2{word_write}} & (2'b01 << wr0_index[1]);
  assign bank_wdata = wr1_en ? {wr1_data, wr0_data} : {wr0_data, held_data_q};

  // HELD REGISTER
  logic held_clk;

  ete_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (rst | held_load),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_valid_q <= ~rst;
    held_index_q <= wr0_index[9:1];
    held_data_q <= wr0_data;
  end

  // REGISTER HITS
  // A point in the held register is read from there, except at the edge that replaces it. Port A also
  // finds the odd point of the word that it last read from a macro in the pair register.
  logic        pair_valid_q;
  logic [9:1]  pair_index_q;
  logic [31:0] pair_data_q;

  logic a_held;
  logic b_held;
  logic c_held;
  logic a_pair;

  assign a_held = rd_a_en & ~rd_a_index[0] & held_valid_q & (held_index_q == rd_a_index[9:1]);
  assign b_held = rd_b_en & ~rd_b_index[0] & held_valid_q & (held_index_q == rd_b_index[9:1]);
  assign c_held = rd_c_req & ~rd_c_index[0] & held_valid_q & (held_index_q == rd_c_index[9:1]);
  assign a_pair = rd_a_en & rd_a_index[0] & pair_valid_q & (pair_index_q == rd_a_index[9:1]);

  // PER-MACRO ARBITRATION
  // Writes always win, then port B, then port A, then port C. A read that loses gets no valid, and only
  // port C is told by a grant.
  logic [1:0] rd_a_hit;
  logic [1:0] rd_b_hit;
  logic [1:0] rd_c_hit;
  logic [1:0] rd_a_take;
  logic [1:0] rd_b_take;
  logic [1:0] rd_c_take;
  logic       a_access;
  logic       a_served;
  logic       b_served;

  assign rd_a_hit = {2{rd_a_en & ~a_held & ~a_pair}} & (2'b01 << rd_a_index[1]);
  assign rd_b_hit = {2{rd_b_en & ~b_held}} & (2'b01 << rd_b_index[1]);
  assign rd_c_hit = {2{rd_c_req & ~c_held}} & (2'b01 << rd_c_index[1]);
  assign rd_b_take = rd_b_hit & ~write_hit;
  assign rd_a_take = rd_a_hit & ~write_hit & ~rd_b_hit;
  assign rd_c_take = rd_c_hit & ~write_hit & ~rd_b_hit & ~rd_a_hit;

  assign a_access = |rd_a_take;
  assign a_served = a_access | (a_held & ~held_load) | (a_pair & ~write_hit[rd_a_index[1]]);
  assign b_served = (|rd_b_take) | (b_held & ~held_load);
  assign rd_c_grant = (|rd_c_take) | (c_held & ~held_load);

  // MACRO PINS
  for (genvar bank = 0; bank < 2; bank++) begin : g_pins
    always_comb begin
      if (write_hit[bank]) begin
        bank_addr[bank] = wr0_index[9:2];
      end else if (rd_b_hit[bank]) begin
        bank_addr[bank] = rd_b_index[9:2];
      end else if (rd_a_hit[bank]) begin
        bank_addr[bank] = rd_a_index[9:2];
      end else begin
        bank_addr[bank] = rd_c_index[9:2];
      end
    end

    assign bank_we[bank] = write_hit[bank];
    assign bank_ce[bank] = write_hit[bank] | rd_a_take[bank] | rd_b_take[bank] | rd_c_take[bank];
  end

  // BANKS
  ete_sram_256x64 u_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  ete_sram_256x64 u_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  // READ RETURN
  logic [1:0] rd_a_from_q;
  logic [1:0] rd_b_from_q;
  logic [1:0] rd_c_from_q;
  logic       rd_a_half_q;
  logic       rd_b_half_q;
  logic       rd_c_half_q;
  logic       a_access_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_a_valid <= 1'b0;
      rd_b_valid <= 1'b0;
      rd_c_valid <= 1'b0;
      a_access_q <= 1'b0;
      pair_valid_q <= 1'b0;
    end else begin
      rd_a_valid <= a_served;
      rd_b_valid <= b_served;
      rd_c_valid <= rd_c_grant;
      a_access_q <= a_access;
      if (a_access) begin
        pair_valid_q <= 1'b1;
      end else if (word_write) begin
        pair_valid_q <= 1'b0;
      end
    end
    if (a_access) begin
      pair_index_q <= rd_a_index[9:1];
    end
    rd_a_from_q <= a_held ? FROM_HELD : a_pair ? FROM_PAIR : {1'b0, rd_a_index[1]};
    rd_b_from_q <= b_held ? FROM_HELD : {1'b0, rd_b_index[1]};
    rd_c_from_q <= c_held ? FROM_HELD : {1'b0, rd_c_index[1]};
    rd_a_half_q <= rd_a_index[0];
    rd_b_half_q <= rd_b_index[0];
    rd_c_half_q <= rd_c_index[0];
  end

  // READ WORDS
  logic [63:0] rd_a_word;
  logic [63:0] rd_b_word;
  logic [63:0] rd_c_word;

  assign rd_a_word = bank_rdata[rd_a_from_q[0]];
  assign rd_b_word = bank_rdata[rd_b_from_q[0]];
  assign rd_c_word = bank_rdata[rd_c_from_q[0]];

  // PAIR REGISTER
  // The high half of port A's macro word is taken at the edge after the access, while the macro output
  // still holds it.
  logic pair_clk;

  ete_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (rst | a_access_q),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data_q <= rd_a_word[63:32];
  end

  // READ DATA
  always_comb begin
    case (rd_a_from_q)
      FROM_HELD: rd_a_data = held_data_q;
      FROM_PAIR: rd_a_data = pair_data_q;
      default: rd_a_data = rd_a_half_q ? rd_a_word[63:32] : rd_a_word[31:0];
    endcase
    case (rd_b_from_q)
      FROM_HELD: rd_b_data = held_data_q;
      default: rd_b_data = rd_b_half_q ? rd_b_word[63:32] : rd_b_word[31:0];
    endcase
    case (rd_c_from_q)
      FROM_HELD: rd_c_data = held_data_q;
      default: rd_c_data = rd_c_half_q ? rd_c_word[63:32] : rd_c_word[31:0];
    endcase
  end

endmodule
