// Pass controller that runs the scoring passes over the compacted points and owns the hypothesis SRAM.
module ete_pass_ctrl #(
  parameter int NUM_LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // SOLVER
  input  logic                        score_start,
  input  logic [10:0]                 score_points,
  input  logic [2:0]                  score_shift,
  input  logic                        score_parity,
  input  logic [6:0]                  hyp_written,
  input  logic                        hyp_wr_en,
  input  logic [5:0]                  hyp_wr_index,
  input  logic                        hyp_wr_parity,
  input  logic [127:0]                hyp_wr_data,
  input  logic                        sample_next,

  // COMPACTED BUFFER PORT A
  output logic                        point_rd_en,
  output logic [9:0]                  point_rd_index,
  input  logic [31:0]                 point_rd_data,

  // HYPOTHESIS WINDOW
  input  logic                        hyp_win_req,
  input  logic [7:0]                  hyp_win_addr,
  output logic                        hyp_win_grant,
  output logic [127:0]                hyp_win_rdata,

  // SELECTOR
  output logic                        result_valid,
  output logic [2:0]                  result_lane,
  output logic [5:0]                  result_index,
  output logic [NUM_LANES-1:0]        lane_accepted,
  output logic [NUM_LANES-1:0][10:0]  lane_count,
  output logic [NUM_LANES-1:0][103:0] lane_word,
  output logic                        scoring_done
);

  localparam int         HYPOTHESES = 64;
  localparam int         PASSES = (HYPOTHESES + NUM_LANES - 1) / NUM_LANES;
  localparam logic [6:0] FETCH_END = 7'(PASSES * NUM_LANES);
  localparam logic [2:0] SLOTS = 3'(NUM_LANES);
  localparam logic [2:0] LAST_SLOT = 3'(NUM_LANES - 1);
  localparam logic [3:0] LAST_DRAIN = 4'd7;     // edge 1 of the last point to its count at edge 9

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    DRAIN,
    WRITE
  } state_t;

  state_t      state_q;
  logic        stall_q;
  logic        advance;
  logic [10:0] points_q;
  logic [2:0]  shift_q;
  logic        parity_q;

  // STALL
  // The solver's sample read takes the bank in the cycle after sample_next, so everything that moves
  // with the broadcast holds for exactly that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= sample_next & (state_q != IDLE);
    end
  end

  assign advance = ~stall_q;

  // FRAME SETTINGS
  always_ff @(posedge clk) begin
    if (score_start & (state_q == IDLE)) begin
      points_q <= score_points;
      shift_q <= score_shift;
      parity_q <= score_parity;
    end
  end

  // PASS CONTROL
  logic [3:0]  drain_q;
  logic [2:0]  slot_q;
  logic [6:0]  pass_base_q;
  logic [6:0]  slot_index;
  logic        slot_exists;
  logic        slot_last;
  logic        last_pass;
  logic        write_request;
  logic        write_grant;
  logic        slot_done;
  logic        pass_finish;
  logic        prefetch_ready;
  logic        lane_load;
  logic [10:0] next_index_q;
  logic        run_end;
  logic        scoring_done_q;

  assign slot_index = pass_base_q + 7'(slot_q);
  assign slot_exists = ~slot_index[6];
  assign slot_last = slot_q == LAST_SLOT;
  assign last_pass = (8'(pass_base_q) + 8'(NUM_LANES)) >= 8'(HYPOTHESES);
  assign write_request = (state_q == WRITE) & advance & slot_exists;
  assign write_grant = write_request & ~hyp_wr_en;
  assign slot_done = (state_q == WRITE) & advance & (~slot_exists | ~hyp_wr_en);
  assign pass_finish = slot_done & slot_last;
  assign lane_load = advance & prefetch_ready & ((state_q == LOAD) | (pass_finish & ~last_pass));
  assign run_end = (state_q == RUN) & advance & (next_index_q == points_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (score_start) begin
            state_q <= LOAD;
          end
        end
        LOAD: begin
          if (lane_load) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (run_end) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (advance & (drain_q == LAST_DRAIN)) begin
            state_q <= WRITE;
          end
        end
        WRITE: begin
          if (pass_finish) begin
            if (last_pass) begin
              state_q <= IDLE;
            end else if (lane_load) begin
              state_q <= RUN;
            end else begin
              state_q <= LOAD;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (run_end) begin
      drain_q <= 4'd0;
    end else if ((state_q == DRAIN) & advance) begin
      drain_q <= drain_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state_q == DRAIN) & advance) begin
      slot_q <= 3'd0;
    end else if (slot_done) begin
      slot_q <= slot_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scoring_done_q <= 1'b0;
    end else begin
      scoring_done_q <= pass_finish & last_pass;
    end
  end

  assign scoring_done = scoring_done_q;

  // HYPOTHESIS PREFETCH
  logic         fetch_active_q;
  logic [6:0]   fetch_index_q;
  logic [2:0]   fetch_slot_q;
  logic         fetch_pending_q;
  logic [2:0]   fetch_pending_slot_q;
  logic         fetch_want;
  logic         fetch_read;
  logic         fetch_skip;
  logic [124:0] prefetch_q [NUM_LANES];          // slot registers, in g_prefetch
  logic [127:0] sram_rdata;

  assign fetch_want = fetch_active_q & (fetch_slot_q != SLOTS);
  assign fetch_skip = (FETCH_END > 7'(HYPOTHESES)) & fetch_want & fetch_index_q[6];
  assign fetch_read = fetch_want & ~fetch_index_q[6] & (hyp_written > fetch_index_q) & ~hyp_wr_en & ~write_request;
  assign prefetch_ready = fetch_active_q & (fetch_slot_q == SLOTS) & ~fetch_pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active_q <= 1'b0;
      fetch_pending_q <= 1'b0;
    end else begin
      if (score_start & (state_q == IDLE)) begin
        fetch_active_q <= 1'b1;
      end else if (lane_load & (fetch_index_q == FETCH_END)) begin
        fetch_active_q <= 1'b0;
      end
      fetch_pending_q <= fetch_read;
    end
  end

  always_ff @(posedge clk) begin
    if (score_start & (state_q == IDLE)) begin
      fetch_index_q <= 7'd0;
      fetch_slot_q <= 3'd0;
    end else begin
      if (fetch_read | fetch_skip) begin
        fetch_index_q <= fetch_index_q + 7'd1;
        fetch_slot_q <= fetch_slot_q + 3'd1;
      end else if (lane_load) begin
        fetch_slot_q <= 3'd0;
      end
    end
    fetch_pending_slot_q <= fetch_slot_q;
  end

  // When NUM_LANES does not divide 64, the slots of the last pass past hypothesis 63 are loaded with
  // zeros. Their lanes are then rejected, count nothing and get no score write.
  for (genvar slot = 0; slot < NUM_LANES; slot++) begin : g_prefetch
    logic         slot_clk;
    logic [124:0] word_q;

    // Each slot holds its word for a whole pass, so its clock runs only when the slot is written.
    ete_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (((fetch_pending_q & (fetch_pending_slot_q == 3'(slot))) |
                     (fetch_skip & (fetch_slot_q == 3'(slot)))) | rst),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (fetch_pending_q & (fetch_pending_slot_q == 3'(slot))) begin
        word_q <= sram_rdata[124:0];
      end else if (fetch_skip & (fetch_slot_q == 3'(slot))) begin
        word_q <= '0;
      end
    end

    assign prefetch_q[slot] = word_q;
  end

  always_ff @(posedge clk) begin
    if (lane_load) begin
      pass_base_q <= fetch_index_q - 7'(NUM_LANES);
    end
  end

  // HYPOTHESIS SRAM ARBITER
  // Solver writes first and are never refused, then score writes, prefetch reads and window reads.
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] score_word;
  logic         slot_accepted;
  logic [10:0]  slot_count;

  always_comb begin
    slot_accepted = 1'b0;
    slot_count = 11'd0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (slot_q == 3'(lane)) begin
        slot_accepted = lane_accepted[lane];
        slot_count = lane_count[lane];
      end
    end
  end

  assign score_word = {116'd0, slot_accepted, slot_count};
  assign hyp_win_grant = hyp_win_req & ~hyp_wr_en & ~write_request & ~fetch_read;
  assign sram_ce = hyp_wr_en | write_request | fetch_read | hyp_win_req;
  assign sram_we = hyp_wr_en | write_request;
  assign sram_wdata = hyp_wr_en ? hyp_wr_data : score_word;

  always_comb begin
    if (hyp_wr_en) begin
      sram_addr = {hyp_wr_parity, 1'b0, hyp_wr_index};
    end else if (write_request) begin
      sram_addr = {parity_q, 1'b1, slot_index[5:0]};
    end else if (fetch_read) begin
      sram_addr = {parity_q, 1'b0, fetch_index_q[5:0]};
    end else begin
      sram_addr = hyp_win_addr;
    end
  end

  ete_sram_256x128 u_hyp_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Window data is valid only in the cycle after the grant, and the register block captures it there.
  assign hyp_win_rdata = sram_rdata;

  // BROADCAST READ (EDGE 0)
  logic       read_valid_q;
  logic [9:0] read_index_q;
  logic       issue_read;

  assign issue_read = (state_q == RUN) & advance & (next_index_q != points_q);

  always_ff @(posedge clk) begin
    if (lane_load) begin
      next_index_q <= 11'd0;
    end else if (issue_read) begin
      next_index_q <= next_index_q + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_index_q <= next_index_q[9:0];
    end
  end

  assign point_rd_en = read_valid_q & advance;
  assign point_rd_index = read_index_q;

  // SKID AND BROADCAST DATA (EDGE 1)
  // The word read at the edge that starts a stall is caught here at the end of the stall cycle,
  // because the macro output is lost at the next edge.
  logic        data_valid_q;
  logic        skid_full_q;
  logic [10:0] skid_u_q;
  logic [10:0] skid_v_q;
  logic [10:0] broadcast_u;
  logic [10:0] broadcast_v;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      skid_full_q <= 1'b0;
    end else begin
      if (advance) begin
        read_valid_q <= issue_read;
        data_valid_q <= read_valid_q;
      end
      skid_full_q <= stall_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stall_q & ~skid_full_q) begin
      skid_u_q <= point_rd_data[10:0];
      skid_v_q <= point_rd_data[26:16];
    end
  end

  always_comb begin
    if (~data_valid_q) begin
      broadcast_u = 11'd0;
      broadcast_v = 11'd0;
    end else if (skid_full_q) begin
      broadcast_u = skid_u_q;
      broadcast_v = skid_v_q;
    end else begin
      broadcast_u = point_rd_data[10:0];
      broadcast_v = point_rd_data[26:16];
    end
  end

  // LANES
  // The lanes' clocks run while a pass loads its hypotheses, reads its points or drains the pipeline.
  // At the end of the drain the last point's count has landed and every stage valid is low, so the
  // lanes hold through the score writes, the wait for the next hypotheses and the time between frames.
  logic lanes_active;

  assign lanes_active = (state_q == RUN) | (state_q == DRAIN) | lane_load;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    ete_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .stall       (stall_q),
      .active      (lanes_active),
      .load        (lane_load),
      .load_word   (prefetch_q[lane]),
      .load_shift  (shift_q),
      .point_valid (data_valid_q),
      .point_u     (broadcast_u),
      .point_v     (broadcast_v),
      .accepted    (lane_accepted[lane]),
      .count       (lane_count[lane]),
      .word        (lane_word[lane])
    );
  end

  // PASS RESULTS
  assign result_valid = write_grant;
  assign result_lane = slot_q;
  assign result_index = slot_index[5:0];

endmodule
