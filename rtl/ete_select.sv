// Result selector that keeps the best hypothesis of a frame and sends the two result beats.
module ete_select #(
  parameter int NUM_LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // FRAME
  input  logic                        frame_start,
  input  logic                        frame_info_valid,
  input  logic [9:0]                  frame_cx,
  input  logic [9:0]                  frame_cy,
  input  logic [2:0]                  frame_shift,
  input  logic                        frame_blink,
  input  logic                        frame_overflow,
  input  logic                        frame_up_valid,
  input  logic [15:0]                 frame_up_a,
  input  logic [15:0]                 frame_up_b,
  input  logic [15:0]                 frame_up_c,
  input  logic                        frame_lo_valid,
  input  logic [15:0]                 frame_lo_a,
  input  logic [15:0]                 frame_lo_b,
  input  logic [15:0]                 frame_lo_c,
  output logic                        last_allowed,

  // PASS RESULTS
  input  logic                        result_valid,
  input  logic [2:0]                  result_lane,
  input  logic [5:0]                  result_index,
  input  logic [NUM_LANES-1:0]        lane_accepted,
  input  logic [NUM_LANES-1:0][10:0]  lane_count,
  input  logic [NUM_LANES-1:0][103:0] lane_word,
  input  logic                        scoring_done,

  // RESULT STREAM
  output logic [127:0]                res_tdata,
  output logic                        res_tvalid,
  output logic                        res_tlast,
  input  logic                        res_tready,

  // STATUS
  output logic                        result_event,
  output logic                        result_blink,
  output logic                        result_found,
  output logic                        result_overflow
);

  logic load;

  // FRAME INFORMATION
  logic        info_valid_q;
  logic        done_q;
  logic [9:0]  info_cx_q;
  logic [9:0]  info_cy_q;
  logic [2:0]  info_shift_q;
  logic        info_blink_q;
  logic        info_overflow_q;
  logic        info_up_valid_q;
  logic [15:0] info_up_a_q;
  logic [15:0] info_up_b_q;
  logic [15:0] info_up_c_q;
  logic        info_lo_valid_q;
  logic [15:0] info_lo_a_q;
  logic [15:0] info_lo_b_q;
  logic [15:0] info_lo_c_q;

  always_ff @(posedge clk) begin
    if (frame_info_valid) begin
      info_cx_q <= frame_cx;
      info_cy_q <= frame_cy;
      info_shift_q <= frame_shift;
      info_blink_q <= frame_blink;
      info_overflow_q <= frame_overflow;
      info_up_valid_q <= frame_up_valid;
      info_up_a_q <= frame_up_a;
      info_up_b_q <= frame_up_b;
      info_up_c_q <= frame_up_c;
      info_lo_valid_q <= frame_lo_valid;
      info_lo_a_q <= frame_lo_a;
      info_lo_b_q <= frame_lo_b;
      info_lo_c_q <= frame_lo_c;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      info_valid_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (frame_info_valid) begin
        info_valid_q <= 1'b1;
      end else if (load) begin
        info_valid_q <= 1'b0;
      end
      if (scoring_done) begin
        done_q <= 1'b1;
      end else if (load) begin
        done_q <= 1'b0;
      end
    end
  end

  // BEST HYPOTHESIS
  // Results arrive in increasing index order, so a strictly larger count is needed to replace the best
  // and a tie keeps the lower index.
  logic         candidate_accepted;
  logic [10:0]  candidate_count;
  logic [103:0] candidate_word;
  logic         take;
  logic         best_found_q;
  logic [10:0]  best_count_q;
  logic [5:0]   best_index_q;
  logic [103:0] best_word_q;

  always_comb begin
    candidate_accepted = 1'b0;
    candidate_count = 11'd0;
    candidate_word = 104'd0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (result_lane == 3'(lane)) begin
        candidate_accepted = lane_accepted[lane];
        candidate_count = lane_count[lane];
        candidate_word = lane_word[lane];
      end
    end
  end

  assign take = result_valid & candidate_accepted & (~best_found_q | (candidate_count > best_count_q));

  always_ff @(posedge clk) begin
    if (rst | load) begin
      best_found_q <= 1'b0;
    end else if (take) begin
      best_found_q <= 1'b1;
    end
  end

  logic best_clk;

  ete_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gclk        (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (take) begin
      best_count_q <= candidate_count;
      best_index_q <= result_index;
      best_word_q <= candidate_word;
    end
  end

  // RESULT BEATS
  logic         found;
  logic [127:0] beat0;
  logic [127:0] beat1;
  logic [7:0]   frame_number_q;

  assign found = best_found_q & ~info_blink_q;
  assign beat0 = {3'd0, found, info_shift_q,
                  found ? best_index_q : 6'd0,
                  found ? best_count_q : 11'd0,
                  found ? best_word_q : 104'd0};
  assign beat1 = {frame_number_q, info_overflow_q, info_blink_q, info_lo_valid_q, info_up_valid_q,
                  info_lo_c_q, info_lo_b_q, info_lo_a_q, info_up_c_q, info_up_b_q, info_up_a_q,
                  info_cy_q, info_cx_q};

  // HOLDING REGISTER AND STREAM
  // A result enters only when both beats of the previous one have left.
  logic         res_tvalid_q;
  logic         res_tlast_q;
  logic [127:0] res_tdata_q;
  logic [127:0] beat1_q;

  logic         result_clk;

  assign load = info_valid_q & (done_q | info_blink_q) & ~res_tvalid_q;

  // The holding register changes only on a load or a beat transfer.
  ete_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load | (res_tvalid_q & res_tready) | rst),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      res_tvalid_q <= 1'b0;
      res_tlast_q <= 1'b0;
      res_tdata_q <= 128'd0;
    end else if (load) begin
      res_tvalid_q <= 1'b1;
      res_tlast_q <= 1'b0;
      res_tdata_q <= beat0;
    end else if (res_tvalid_q & res_tready) begin
      if (res_tlast_q) begin
        res_tvalid_q <= 1'b0;
        res_tlast_q <= 1'b0;
      end else begin
        res_tlast_q <= 1'b1;
        res_tdata_q <= beat1_q;
      end
    end
  end

  always_ff @(posedge result_clk) begin
    if (load) begin
      beat1_q <= beat1;
    end
  end

  assign res_tvalid = res_tvalid_q;
  assign res_tlast = res_tlast_q;
  assign res_tdata = res_tdata_q;

  // FRAME ORDER
  // The pt_tlast beat of the next frame waits until this frame's result is in the holding register.
  logic pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else if (frame_start) begin
      pending_q <= 1'b1;
    end else if (load) begin
      pending_q <= 1'b0;
    end
  end

  assign last_allowed = ~pending_q;

  // STATUS
  logic result_event_q;
  logic result_blink_q;
  logic result_found_q;
  logic result_overflow_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_number_q <= 8'd0;
      result_event_q <= 1'b0;
      result_blink_q <= 1'b0;
      result_found_q <= 1'b0;
      result_overflow_q <= 1'b0;
    end else begin
      result_event_q <= load;
      if (load) begin
        frame_number_q <= frame_number_q + 8'd1;
        result_blink_q <= info_blink_q;
        result_found_q <= found;
        result_overflow_q <= info_overflow_q;
      end
    end
  end

  assign result_event = result_event_q;
  assign result_blink = result_blink_q;
  assign result_found = result_found_q;
  assign result_overflow = result_overflow_q;

endmodule
