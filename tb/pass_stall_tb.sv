`timescale 1ps / 1ps

module pass_stall_tb;

  localparam int NUM_LANES = ete_pkg::NUM_LANES;
  localparam int HYPOTHESES = 64;
  localparam int POINTS = 16;
  localparam int LAST_OFFSET = 40;      // past the score writes of a 16-point pass
  localparam int WATCHDOG = 20000;
  localparam int PRINTED_ERRORS = 10;

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic                        score_start = 1'b0;
  logic [6:0]                  hyp_written = '0;
  logic                        hyp_wr_en = 1'b0;
  logic [5:0]                  hyp_wr_index = '0;
  logic [127:0]                hyp_wr_data = '0;
  logic                        sample_next = 1'b0;
  logic                        point_rd_en;
  logic [9:0]                  point_rd_index;
  logic [31:0]                 point_rd_data;
  logic                        hyp_win_grant;
  logic [127:0]                hyp_win_rdata;
  logic                        result_valid;
  logic [2:0]                  result_lane;
  logic [5:0]                  result_index;
  logic [NUM_LANES-1:0]        lane_accepted;
  logic [NUM_LANES-1:0][10:0]  lane_count;
  logic [NUM_LANES-1:0][103:0] lane_word;
  logic                        scoring_done;

  ete_pass_ctrl #(.NUM_LANES(NUM_LANES)) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .score_start    (score_start),
    .score_points   (11'(POINTS)),
    .score_shift    (3'd0),
    .score_parity   (1'b0),
    .hyp_written    (hyp_written),
    .hyp_wr_en      (hyp_wr_en),
    .hyp_wr_index   (hyp_wr_index),
    .hyp_wr_parity  (1'b0),
    .hyp_wr_data    (hyp_wr_data),
    .sample_next    (sample_next),
    .point_rd_en    (point_rd_en),
    .point_rd_index (point_rd_index),
    .point_rd_data  (point_rd_data),
    .hyp_win_req    (1'b0),
    .hyp_win_addr   (8'd0),
    .hyp_win_grant  (hyp_win_grant),
    .hyp_win_rdata  (hyp_win_rdata),
    .result_valid   (result_valid),
    .result_lane    (result_lane),
    .result_index   (result_index),
    .lane_accepted  (lane_accepted),
    .lane_count     (lane_count),
    .lane_word      (lane_word),
    .scoring_done   (scoring_done)
  );

  always begin
    #400;
    clk = 1'b1;
    #400;
    clk = 1'b0;
  end

  // HYPOTHESES
  // Hypothesis h scores u^2 + v^2 - r^2 with T = 0 and r = 2 + h mod 6, so a point is an inlier
  // only on its circle.
  function automatic int radius(input int hypothesis);
    return 2 + hypothesis % 6;
  endfunction

  function automatic logic [127:0] circle(input int hypothesis);
    logic [127:0] word;
    word = '0;
    word[15:0] = 16'sd1;
    word[47:32] = 16'sd1;
    word[95:80] = 16'(-radius(hypothesis) * radius(hypothesis));
    word[124] = 1'b1;
    return word;
  endfunction

  // COMPACTED BUFFER
  // The first and the last point lie on a circle, so the first read and the last count of a pass
  // both matter. Like the macro, read data is valid only after the edge of its access, and an edge
  // without a broadcast read stands for a solver read of other data.
  int          point_u [POINTS] = '{5, 0, 3, -4, 1, 6, 0, 2, -3, 7, 0, 1, 4, -6, 2, -5};
  int          point_v [POINTS] = '{0, 3, 4, 0, 1, 0, -7, 2, -4, 0, 2, 5, 3, 0, 9, 0};
  logic [31:0] points [POINTS];
  int          expected [HYPOTHESES];

  initial begin
    for (int index = 0; index < POINTS; index++) begin
      points[index] = {5'd0, 11'(point_v[index]), 5'd0, 11'(point_u[index])};
    end
    for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
      expected[hypothesis] = 0;
      for (int index = 0; index < POINTS; index++) begin
        if (point_u[index] * point_u[index] + point_v[index] * point_v[index] == radius(hypothesis) * radius(hypothesis)) begin
          expected[hypothesis]++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (point_rd_en) begin
      point_rd_data <= (int'(point_rd_index) < POINTS) ? points[point_rd_index] : 32'hdead_beef;
    end else begin
      point_rd_data <= $urandom;
    end
  end

  // STALLS
  // A burst of stall_length solver reads is placed so that stall_q rises in the cycle offset edges
  // after each lane load, so offset 0 stalls the first cycle of every pass.
  int offset = 0;
  int stall_length = 1;
  int stall_length_choices [2] = '{1, 5};     // one read, and the five samples of a hypothesis
  int since_load = -1;
  int burst_left = 0;

  always @(negedge clk) begin
    if (rst) begin
      since_load = -1;
      burst_left = 0;
    end else if (dut.lane_load) begin
      since_load = 0;
    end else if (since_load >= 0) begin
      since_load++;
    end
    if (offset >= 0 && since_load == offset) burst_left = stall_length;
    sample_next = burst_left > 0;
    if (burst_left > 0) burst_left--;
  end

  // CASE COUNTS
  int stall_first_run = 0;
  int stall_last_drain = 0;
  int stall_held_load = 0;

  always @(negedge clk) begin
    if (!rst && dut.stall_q) begin
      if (dut.state_q.name() == "RUN" && dut.next_index_q == 11'd0 && !dut.read_valid_q) stall_first_run++;
      if (dut.state_q.name() == "DRAIN" && dut.drain_q == 4'd7) stall_last_drain++;
      if (dut.prefetch_ready && (dut.state_q.name() == "LOAD" || dut.state_q.name() == "WRITE")) stall_held_load++;
    end
  end

  // RESULTS
  int errors = 0;
  int results = 0;

  always @(negedge clk) begin
    if (!rst && result_valid) begin
      results++;
      if (!lane_accepted[result_lane] || int'(lane_count[result_lane]) != expected[result_index]) begin
        if (errors < PRINTED_ERRORS) begin
          $display("PASS STALLS ERROR offset %0d, burst %0d: hypothesis %0d counted %0d, expected %0d (accepted %0b)",
                   offset, stall_length, result_index, lane_count[result_lane], expected[result_index],
                   lane_accepted[result_lane]);
        end
        errors++;
      end
    end
  end

  // STIMULUS
  task automatic run_frame();
    int cycles;
    results = 0;
    score_start = 1'b1;
    @(negedge clk);
    score_start = 1'b0;
    cycles = 0;
    while (!scoring_done && cycles < WATCHDOG) begin
      @(negedge clk);
      cycles++;
    end
    if (!scoring_done) begin
      $display("PASS STALLS FAIL offset %0d, burst %0d: scoring did not finish within %0d cycles", offset, stall_length, WATCHDOG);
      $finish;
    end
    if (results != HYPOTHESES) begin
      $display("PASS STALLS ERROR offset %0d, burst %0d: %0d score writes, expected %0d", offset, stall_length, results, HYPOTHESES);
      errors++;
    end
    repeat (3) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int index = 0; index < HYPOTHESES; index++) begin
      hyp_wr_en = 1'b1;
      hyp_wr_index = 6'(index);
      hyp_wr_data = circle(index);
      @(negedge clk);
    end
    hyp_wr_en = 1'b0;
    hyp_written = 7'(HYPOTHESES);

    // Without stalls first, then one burst at each offset
    offset = -1;
    run_frame();
    foreach (stall_length_choices[choice]) begin
      stall_length = stall_length_choices[choice];
      for (offset = 0; offset <= LAST_OFFSET; offset++) begin
        run_frame();
      end
    end

    $display("PASS STALLS TOTALS stall_first_run=%0d stall_last_drain=%0d stall_held_load=%0d", stall_first_run,
             stall_last_drain, stall_held_load);
    if (errors == 0 && stall_first_run > 0 && stall_last_drain > 0 && stall_held_load > 0) begin
      $display("PASS STALLS PASS");
    end else if (errors == 0) begin
      $display("PASS STALLS FAIL a stall case was not reached");
    end else begin
      $display("PASS STALLS FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
