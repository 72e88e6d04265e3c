`timescale 1ps / 1ps

module latency_tb;

  localparam int NUM_LANES = ete_pkg::NUM_LANES;
  localparam int POINTS = 16;
  localparam int PROBE = 5;             // the only point on the probed lane's circle
  localparam int LIMIT = 9;
  localparam int WATCHDOG = 2000;

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic                        score_start = 1'b0;
  logic [6:0]                  hyp_written = '0;
  logic                        hyp_wr_en = 1'b0;
  logic [5:0]                  hyp_wr_index = '0;
  logic [127:0]                hyp_wr_data = '0;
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
    .sample_next    (1'b0),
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
    #444;
    clk = 1'b1;
    #445;
    clk = 1'b0;
  end

  // HYPOTHESES
  // Lane n scores u^2 + v^2 - r^2 with T = 0, so a point is an inlier only on the circle of radius r.
  // The probed lane has r = 3 and every other lane a radius that no point lies on.
  function automatic logic [127:0] circle(input int radius);
    logic [127:0] word;
    word = '0;
    word[15:0] = 16'sd1;
    word[47:32] = 16'sd1;
    word[95:80] = 16'(-radius * radius);
    word[124] = 1'b1;
    return word;
  endfunction

  // COMPACTED BUFFER
  // Like the macro, read data is valid only after the edge of its access.
  logic [31:0] points [POINTS];

  initial begin
    for (int index = 0; index < POINTS; index++) begin
      points[index] = '0;
    end
    points[PROBE] = {5'd0, 11'd0, 5'd0, 11'd3};
  end

  always @(posedge clk) begin
    if (point_rd_en) begin
      point_rd_data <= (int'(point_rd_index) < POINTS) ? points[point_rd_index] : 32'hdead_beef;
    end else begin
      point_rd_data <= $urandom;
    end
  end

  // MEASUREMENT
  // Signals are sampled at the falling edge, so they show what the last rising edge set.
  int                   rising_edges = 0;
  int                   read_edge = -1;
  int                   count_edge = -1;
  int                   changes = 0;
  int                   results = 0;
  int                   probe_lane = 0;
  logic [NUM_LANES-1:0][10:0] previous_count;

  always @(posedge clk) begin
    rising_edges <= rising_edges + 1;
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (point_rd_en && point_rd_index == 10'(PROBE) && read_edge < 0) begin
        read_edge = rising_edges;
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_count[lane] != previous_count[lane] && results == 0 && read_edge >= 0) begin
          if (lane != probe_lane) begin
            $display("LATENCY lane %0d counted a point off its circle while lane %0d was probed", lane, probe_lane);
            $fatal(1, "wrong lane counted");
          end
          count_edge = rising_edges;
          changes++;
        end
      end
      if (result_valid) begin
        results++;
      end
    end
    previous_count = lane_count;
  end

  // STIMULUS
  // Each lane is probed in a frame of its own, after a reset, and the slowest lane gives the figure.
  int worst = -1;
  int worst_lane = -1;

  task automatic probe_frame();
    rst = 1'b1;
    hyp_written = '0;
    read_edge = -1;
    count_edge = -1;
    changes = 0;
    results = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int index = 0; index < NUM_LANES; index++) begin
      hyp_wr_en = 1'b1;
      hyp_wr_index = 6'(index);
      hyp_wr_data = circle(index == probe_lane ? 3 : 5 + index);
      @(negedge clk);
    end
    hyp_wr_en = 1'b0;
    hyp_written = 7'(NUM_LANES);

    score_start = 1'b1;
    @(negedge clk);
    score_start = 1'b0;

    for (int cycle = 0; cycle < WATCHDOG && results < NUM_LANES; cycle++) begin
      @(negedge clk);
    end

    if (results < NUM_LANES) begin
      $fatal(1, "the pass of lane %0d did not finish within %0d cycles", probe_lane, WATCHDOG);
    end
    if (read_edge < 0 || changes != 1) begin
      $fatal(1, "lane %0d: expected one count change after the read of point %0d, saw %0d", probe_lane, PROBE, changes);
    end
    $display("LATENCY lane %0d: point %0d read at edge %0d, count changed at edge %0d, %0d cycles", probe_lane, PROBE,
             read_edge, count_edge, count_edge - read_edge);
    if (count_edge - read_edge > worst) begin
      worst = count_edge - read_edge;
      worst_lane = probe_lane;
    end
  endtask

  initial begin
    for (probe_lane = 0; probe_lane < NUM_LANES; probe_lane++) begin
      probe_frame();
    end

    $display("LATENCY %0d lanes, slowest lane %0d", NUM_LANES, worst_lane);
    $display("FIGURE inlier_latency_cycles %0d", worst);
    if (worst > LIMIT) begin
      $fatal(1, "point read to inlier count takes %0d cycles in lane %0d, above %0d", worst, worst_lane, LIMIT);
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
