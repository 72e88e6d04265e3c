`timescale 1ps / 1ps

module zero_slot_tb;

  localparam int NUM_LANES = ete_pkg::NUM_LANES;
  localparam int HYPOTHESES = 64;
  localparam int PASSES = (HYPOTHESES + NUM_LANES - 1) / NUM_LANES;
  localparam int POINTS = 16;
  localparam int HYP_SPACING = 6;       // cycles between solver writes
  localparam int LAST_OFFSET = 24;      // from the end of the reads past the next load
  localparam int SCAN_CYCLES = 40;
  localparam int WATCHDOG = 40000;
  localparam int PRINTED_ERRORS = 12;

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic                        scan_en = 1'b0;
  logic                        score_start = 1'b0;
  logic                        score_parity = 1'b0;
  logic [6:0]                  hyp_written = '0;
  logic                        hyp_wr_en = 1'b0;
  logic [5:0]                  hyp_wr_index = '0;
  logic [127:0]                hyp_wr_data = '0;
  logic                        sample_next = 1'b0;
  logic                        point_rd_en;
  logic [9:0]                  point_rd_index;
  logic [31:0]                 point_rd_data;
  logic                        hyp_win_req = 1'b0;
  logic [7:0]                  hyp_win_addr = '0;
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
    .scan_en        (scan_en),
    .score_start    (score_start),
    .score_points   (11'(POINTS)),
    .score_shift    (3'd0),
    .score_parity   (score_parity),
    .hyp_written    (hyp_written),
    .hyp_wr_en      (hyp_wr_en),
    .hyp_wr_index   (hyp_wr_index),
    .hyp_wr_parity  (score_parity),
    .hyp_wr_data    (hyp_wr_data),
    .sample_next    (sample_next),
    .point_rd_en    (point_rd_en),
    .point_rd_index (point_rd_index),
    .point_rd_data  (point_rd_data),
    .hyp_win_req    (hyp_win_req),
    .hyp_win_addr   (hyp_win_addr),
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

  // ERRORS
  int errors = 0;
  string current = "setup";

  function automatic void error(input string check, input string text);
    if (errors < PRINTED_ERRORS) $display("ZERO SLOT ERROR %s %s: %s", check, current, text);
    errors++;
  endfunction

  // HYPOTHESES
  // Hypothesis h scores u^2 + v^2 - r^2 with T = 0 and r = 2 + h mod 6. Hypotheses 6k + 5 are
  // rejected, so that a rejected score word is written in most passes. Hypothesis 0 (r = 2) is
  // accepted with one inlier, so its score word is never zero.
  function automatic int radius(input int hypothesis);
    return 2 + hypothesis % 6;
  endfunction

  function automatic bit accepted(input int hypothesis);
    return hypothesis % 6 != 5;
  endfunction

  function automatic logic [127:0] circle(input int hypothesis);
    logic [127:0] word;
    word = '0;
    word[15:0] = 16'sd1;
    word[47:32] = 16'sd1;
    word[95:80] = 16'(-radius(hypothesis) * radius(hypothesis));
    word[124] = accepted(hypothesis);
    return word;
  endfunction

  // COMPACTED BUFFER
  int          point_u [POINTS] = '{5, 0, 3, -4, 1, 6, 0, 2, -3, 7, 0, 1, 4, -6, 2, -5};
  int          point_v [POINTS] = '{0, 3, 4, 0, 1, 0, -7, 2, -4, 0, 2, 5, 3, 0, 9, 0};
  logic [31:0] points [POINTS];
  logic [11:0] expected [HYPOTHESES];     // {accepted, count} as in the score word

  initial begin
    for (int index = 0; index < POINTS; index++) begin
      points[index] = {5'd0, 11'(point_v[index]), 5'd0, 11'(point_u[index])};
    end
    for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
      int count;
      count = 0;
      for (int index = 0; index < POINTS; index++) begin
        if (point_u[index] * point_u[index] + point_v[index] * point_v[index] == radius(hypothesis) * radius(hypothesis)) begin
          count++;
        end
      end
      expected[hypothesis] = accepted(hypothesis) ? {1'b1, 11'(count)} : 12'd0;
    end
  end

  always @(posedge clk) begin
    if (point_rd_en) begin
      point_rd_data <= (int'(point_rd_index) < POINTS) ? points[point_rd_index] : 32'hdead_beef;
    end else begin
      point_rd_data <= $urandom;
    end
  end

  // STALL PATTERNS
  // 0: none. 1: a burst of stall_length cycles placed offset edges after the end of every pass's
  // reads, so the sweep covers each cycle of the drain, the score writes and the next load.
  // 2: a stall in every cycle from the end of the reads until the pass after it has loaded, released
  // once every hold_cycles cycles so that the pass can move on. 3: random stalls at a given percent.
  int pattern = 0;
  int offset = 0;
  int stall_length = 1;
  int hold_cycles = 4;
  int stall_percent = 0;
  int since_run_end = -1;
  int burst_left = 0;
  bit holding = 1'b0;
  int held = 0;

  always @(negedge clk) begin
    if (rst) begin
      since_run_end = -1;
      burst_left = 0;
      holding = 1'b0;
      held = 0;
    end else begin
      if (dut.run_end) begin
        since_run_end = 0;
        holding = pattern == 2;
      end else if (since_run_end >= 0) begin
        since_run_end++;
      end
      if (dut.lane_load || scoring_done) holding = 1'b0;
      if (pattern == 1 && since_run_end == offset) burst_left = stall_length;
    end
    case (pattern)
      1: sample_next = burst_left > 0;
      2: begin
        held = holding ? held + 1 : 0;
        sample_next = holding && (held % hold_cycles != 0);
      end
      3: sample_next = !rst && ($urandom_range(99) < stall_percent);
      default: sample_next = 1'b0;
    endcase
    if (burst_left > 0) burst_left--;
  end

  // MONITORS
  int results = 0;
  int score_writes [HYPOTHESES];
  int stall_cycles = 0;
  int stalled_drain = 0;
  int stalled_writes = 0;
  int stalled_zero_slot = 0;
  int zero_slot_loads = 0;

  // Results to the selector, in index order and once each
  always @(negedge clk) begin
    if (!rst && result_valid) begin
      if (int'(result_index) != results) error("result_order", $sformatf("result %0d has index %0d", results, result_index));
      if ({lane_accepted[result_lane], lane_count[result_lane]} !== expected[result_index])
        error("result_count", $sformatf("hypothesis %0d gives %b/%0d, expected %b/%0d", result_index,
              lane_accepted[result_lane], lane_count[result_lane], expected[result_index][11], expected[result_index][10:0]));
      results++;
    end
  end

  // Score writes at the macro: one a hypothesis, with its own score
  always @(negedge clk) begin
    if (!rst && dut.sram_ce && dut.sram_we && !hyp_wr_en) begin
      int index;
      index = int'(dut.sram_addr[5:0]);
      if (dut.sram_addr[7] !== score_parity || dut.sram_addr[6] !== 1'b1)
        error("score_address", $sformatf("score write to address %h", dut.sram_addr));
      score_writes[index]++;
      if (dut.sram_wdata[11:0] !== expected[index])
        error("score_word", $sformatf("score word %0d written as %h, expected %h", index, dut.sram_wdata[11:0], expected[index]));
    end
  end

  // The slot past hypothesis 63
  logic [NUM_LANES-1:0] gate_enables;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_enables
    assign gate_enables[lane] = dut.g_lane[lane].u_lane.gate_enable;
  end

  always @(negedge clk) begin
    if (!rst && !scan_en) begin
      if (dut.stall_q) begin
        stall_cycles++;
        if (dut.state_q.name() == "DRAIN") stalled_drain++;
        if (dut.state_q.name() == "WRITE") stalled_writes++;
        if (dut.state_q.name() == "WRITE" && dut.slot_index[6]) stalled_zero_slot++;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (gate_enables[lane]) error("lane_gate_stall", $sformatf("lane %0d gate enabled in a stall cycle", lane));
        end
      end
      if (dut.lane_load && dut.fetch_index_q == 7'(PASSES * NUM_LANES) && NUM_LANES == 5) begin
        zero_slot_loads++;
        if (dut.prefetch_q[NUM_LANES - 1] !== '0) error("zero_slot_word", "slot 4 of the last pass is not zero");
      end
      if (dut.state_q.name() == "WRITE" && dut.slot_index[6]) begin
        if (dut.write_request) error("zero_slot_write", "score write requested for index 64");
        if (lane_accepted[NUM_LANES - 1] || lane_count[NUM_LANES - 1] != 0)
          error("zero_slot_lane", $sformatf("lane 4 holds %b/%0d in the zero slot", lane_accepted[NUM_LANES - 1],
                lane_count[NUM_LANES - 1]));
      end
    end
  end

  // STIMULUS
  task automatic write_hypotheses();
    for (int index = 0; index < HYPOTHESES; index++) begin
      repeat (HYP_SPACING - 1) @(negedge clk);
      hyp_wr_en = 1'b1;
      hyp_wr_index = 6'(index);
      hyp_wr_data = circle(index);
      @(negedge clk);
      hyp_wr_en = 1'b0;
      hyp_written = 7'(index + 1);
    end
  endtask

  // Score words are read back through the window port, which waits for a free macro cycle
  task automatic read_scores();
    for (int index = 0; index < HYPOTHESES; index++) begin
      int waited = 0;
      hyp_win_req = 1'b1;
      hyp_win_addr = {score_parity, 1'b1, 6'(index)};
      #1;
      while (!hyp_win_grant && waited < 100) begin
        @(negedge clk);
        #1;
        waited++;
      end
      @(negedge clk);
      hyp_win_req = 1'b0;
      if (hyp_win_rdata[11:0] !== expected[index])
        error("score_window", $sformatf("score word %0d reads %h, expected %h", index, hyp_win_rdata[11:0], expected[index]));
    end
  endtask

  task automatic run_frame(input string name);
    int cycles;
    current = name;
    results = 0;
    foreach (score_writes[index]) score_writes[index] = 0;
    hyp_written = '0;
    score_parity = ~score_parity;
    score_start = 1'b1;
    @(negedge clk);
    score_start = 1'b0;
    fork
      write_hypotheses();
      begin
        cycles = 0;
        while (!scoring_done && cycles < WATCHDOG) begin
          @(negedge clk);
          cycles++;
        end
      end
    join
    if (!scoring_done && cycles >= WATCHDOG) begin
      error("time_out", $sformatf("scoring did not finish within %0d cycles", WATCHDOG));
      $display("ZERO SLOT FAIL %0d errors", errors);
      $finish;
    end
    pattern = 0;
    repeat (3) @(negedge clk);
    if (results != HYPOTHESES) error("result_total", $sformatf("%0d results, expected %0d", results, HYPOTHESES));
    foreach (score_writes[index]) begin
      if (score_writes[index] != 1) error("score_writes", $sformatf("score word %0d written %0d times", index, score_writes[index]));
    end
    read_scores();
  endtask

  // A core reset of the minimum length (eight clk cycles of rst) in mid-pass
  localparam int RESET_CYCLES = 8;

  function automatic bit reset_point(input int where);
    case (where)
      0: return dut.state_q.name() == "RUN" && dut.pass_base_q == 7'd30 && dut.next_index_q == 11'd8;
      1: return dut.state_q.name() == "DRAIN" && dut.pass_base_q == 7'd30 && dut.drain_q == 4'd3;
      2: return dut.state_q.name() == "WRITE" && dut.pass_base_q == 7'd30 && dut.slot_q == 3'd2;
      3: return dut.state_q.name() == "LOAD" && dut.fetch_index_q > 7'd5;
      default: return dut.state_q.name() == "WRITE" && dut.slot_index[6];
    endcase
  endfunction

  task automatic reset_in_pass(input int where, input string name);
    int cycles;
    bit reached;
    current = name;
    results = 0;
    hyp_written = '0;
    score_parity = ~score_parity;
    score_start = 1'b1;
    @(negedge clk);
    score_start = 1'b0;
    fork
      write_hypotheses();
    join_none
    cycles = 0;
    while (!reset_point(where) && !scoring_done && cycles < WATCHDOG) begin
      @(negedge clk);
      cycles++;
    end
    reached = reset_point(where);
    disable fork;
    hyp_wr_en = 1'b0;
    if (!reached) begin
      error("reset_point", $sformatf("the reset point was not reached in %0d cycles", cycles));
      return;
    end
    rst = 1'b1;
    for (int reset_cycle = 0; reset_cycle < RESET_CYCLES; reset_cycle++) begin
      #1;
      if (gate_enables !== '1) error("reset_gates", $sformatf("lane gate enables %b in reset", gate_enables));
      if (reset_cycle > 0 && (result_valid || dut.write_request)) error("reset_write", "score write after the reset edge");
      @(negedge clk);
    end
    rst = 1'b0;
    if (dut.state_q.name() != "IDLE" || dut.stall_q || dut.fetch_active_q || scoring_done)
      error("reset_state", $sformatf("state %s, stall %b, fetch %b, done %b after reset", dut.state_q.name(), dut.stall_q,
            dut.fetch_active_q, scoring_done));
    repeat (2) @(negedge clk);
    run_frame({"after a reset ", name});
  endtask

  // Every lane and slot gate must pass clk in shift mode, although no pass runs
  logic [NUM_LANES-1:0] lane_clocks;
  logic [NUM_LANES-1:0] slot_clocks;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_clocks
    assign lane_clocks[lane] = dut.g_lane[lane].u_lane.lane_clk;
    assign slot_clocks[lane] = dut.g_prefetch[lane].slot_clk;
  end

  int lane_rises [NUM_LANES];
  int slot_rises [NUM_LANES];
  bit counting = 1'b0;

  always @(posedge clk) begin
    #1;
    if (counting) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_clocks[lane]) lane_rises[lane]++;
        if (slot_clocks[lane]) slot_rises[lane]++;
      end
    end
  end

  task automatic count_edges(input bit shift);
    foreach (lane_rises[lane]) begin
      lane_rises[lane] = 0;
      slot_rises[lane] = 0;
    end
    scan_en = shift;
    @(negedge clk);
    counting = 1'b1;
    repeat (SCAN_CYCLES) @(negedge clk);
    counting = 1'b0;
    scan_en = 1'b0;
  endtask

  task automatic check_shift();
    int idle_rises;
    current = "shift";
    sample_next = 1'b1;
    count_edges(1'b0);
    idle_rises = 0;
    foreach (lane_rises[lane]) idle_rises += lane_rises[lane] + slot_rises[lane];
    if (idle_rises != 0) error("shift_idle", $sformatf("lane and slot gates rose %0d times with scan_en low", idle_rises));
    count_edges(1'b1);
    sample_next = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_rises[lane] != SCAN_CYCLES)
        error("shift_lane", $sformatf("lane %0d gate passed %0d of %0d edges in shift mode", lane, lane_rises[lane], SCAN_CYCLES));
      if (slot_rises[lane] != SCAN_CYCLES)
        error("shift_slot", $sformatf("slot %0d gate passed %0d of %0d edges in shift mode", lane, slot_rises[lane], SCAN_CYCLES));
    end
    $display("ZERO SLOT SHIFT lane gates %0d %0d %0d %0d %0d and slot gates %0d %0d %0d %0d %0d of %0d edges, %0d edges idle",
             lane_rises[0], lane_rises[1], lane_rises[2], lane_rises[3], lane_rises[4],
             slot_rises[0], slot_rises[1], slot_rises[2], slot_rises[3], slot_rises[4], SCAN_CYCLES, idle_rises);
  endtask

  initial begin
    if (NUM_LANES != 5) begin
      $display("ZERO SLOT FAIL built with %0d lanes, not 5", NUM_LANES);
      $finish;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    pattern = 0;
    run_frame("no stalls");

    foreach (score_writes[index]) score_writes[index] = 0;
    for (int length = 1; length <= 5; length += 4) begin
      for (offset = 0; offset <= LAST_OFFSET; offset++) begin
        pattern = 1;
        stall_length = length;
        run_frame($sformatf("burst %0d at offset %0d", length, offset));
      end
    end

    for (hold_cycles = 2; hold_cycles <= 16; hold_cycles *= 2) begin
      pattern = 2;
      run_frame($sformatf("held, released every %0d cycles", hold_cycles));
    end

    for (stall_percent = 20; stall_percent <= 80; stall_percent += 30) begin
      pattern = 3;
      run_frame($sformatf("random %0d%%", stall_percent));
    end

    pattern = 3;
    stall_percent = 30;
    reset_in_pass(0, "in the reads of pass 6");
    reset_in_pass(1, "in the drain of pass 6");
    reset_in_pass(2, "in the score writes of pass 6");
    pattern = 0;
    reset_in_pass(3, "while a pass waits for its hypotheses");
    pattern = 3;
    reset_in_pass(4, "in the zero slot");
    pattern = 0;

    check_shift();

    $display("ZERO SLOT TOTALS stall_cycles=%0d stalled_drain=%0d stalled_writes=%0d stalled_zero_slot=%0d zero_slot_loads=%0d",
             stall_cycles, stalled_drain, stalled_writes, stalled_zero_slot, zero_slot_loads);
    if (stalled_drain == 0 || stalled_writes == 0 || stalled_zero_slot == 0 || zero_slot_loads == 0)
      error("coverage", "a stall case or the zero slot was not reached");
    if (errors == 0) $display("ZERO SLOT PASS");
    else $display("ZERO SLOT FAIL %0d errors", errors);
    $finish;
  end

endmodule
