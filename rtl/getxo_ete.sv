// Getxo-ETE pupil ellipse fitter top level.
module getxo_ete #(
  parameter int NUM_LANES = ete_pkg::NUM_LANES
) (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  // POINT STREAM
  input  logic [63:0]  pt_tdata,
  input  logic         pt_tvalid,
  input  logic         pt_tlast,
  output logic         pt_tready,

  // RESULT STREAM
  output logic [127:0] res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,

  // AXI4-LITE SLAVE
  input  logic [13:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [13:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         irq,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS

  logic rst;
  logic axil_rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  always_ff @(posedge axil_clk) begin
    axil_rst <= ~axil_rst_n;
  end

  // CONFIGURATION

  logic [7:0]  cfg_margin;
  logic [10:0] cfg_blink_threshold;
  logic [15:0] cfg_thr_frac;
  logic [15:0] cfg_seed;

  // REGISTER BLOCK

  logic         frame_received;
  logic         result_event;
  logic         result_blink;
  logic         result_found;
  logic         result_overflow;
  logic         hyp_win_req;
  logic [7:0]   hyp_win_addr;
  logic         hyp_win_grant;
  logic [127:0] hyp_win_rdata;
  logic         pts_win_req;
  logic [9:0]   pts_win_index;
  logic         pts_win_grant;
  logic [31:0]  pts_win_rdata;

  ete_csr u_csr (
    .clk                 (clk),
    .rst                 (rst),
    .axil_clk            (axil_clk),
    .axil_rst            (axil_rst),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .cfg_margin          (cfg_margin),
    .cfg_blink_threshold (cfg_blink_threshold),
    .cfg_thr_frac        (cfg_thr_frac),
    .cfg_seed            (cfg_seed),
    .frame_received      (frame_received),
    .result_event        (result_event),
    .result_blink        (result_blink),
    .result_found        (result_found),
    .result_overflow     (result_overflow),
    .irq                 (irq),
    .hyp_win_req         (hyp_win_req),
    .hyp_win_addr        (hyp_win_addr),
    .hyp_win_grant       (hyp_win_grant),
    .hyp_win_rdata       (hyp_win_rdata),
    .pts_win_req         (pts_win_req),
    .pts_win_index       (pts_win_index),
    .pts_win_grant       (pts_win_grant),
    .pts_win_rdata       (pts_win_rdata)
  );

  // INGEST

  logic        raw_wr0_en;
  logic [9:0]  raw_wr0_index;
  logic [31:0] raw_wr0_data;
  logic        raw_wr1_en;
  logic [9:0]  raw_wr1_index;
  logic [31:0] raw_wr1_data;
  logic        raw_released;
  logic        last_allowed;

  logic        sum_valid;
  logic        sum_take;
  logic [10:0] sum_points;
  logic        sum_overflow;
  logic [10:0] up_s0;
  logic [20:0] up_s1;
  logic [28:0] up_s2;
  logic [37:0] up_s3;
  logic [46:0] up_s4;
  logic [20:0] up_t0;
  logic [29:0] up_t1;
  logic [38:0] up_t2;
  logic        up_cols3;
  logic [10:0] lo_s0;
  logic [20:0] lo_s1;
  logic [28:0] lo_s2;
  logic [37:0] lo_s3;
  logic [46:0] lo_s4;
  logic [20:0] lo_t0;
  logic [29:0] lo_t1;
  logic [38:0] lo_t2;
  logic        lo_cols3;
  logic        pupil_any;
  logic [9:0]  xmin;
  logic [9:0]  xmax;
  logic [9:0]  ymin;
  logic [9:0]  ymax;

  assign frame_received = pt_tvalid & pt_tready & pt_tlast;

  ete_ingest u_ingest (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pt_tdata      (pt_tdata),
    .pt_tvalid     (pt_tvalid),
    .pt_tlast      (pt_tlast),
    .pt_tready     (pt_tready),
    .raw_released  (raw_released),
    .last_allowed  (last_allowed),
    .raw_wr0_en    (raw_wr0_en),
    .raw_wr0_index (raw_wr0_index),
    .raw_wr0_data  (raw_wr0_data),
    .raw_wr1_en    (raw_wr1_en),
    .raw_wr1_index (raw_wr1_index),
    .raw_wr1_data  (raw_wr1_data),
    .sum_valid     (sum_valid),
    .sum_take      (sum_take),
    .sum_points    (sum_points),
    .sum_overflow  (sum_overflow),
    .up_s0         (up_s0),
    .up_s1         (up_s1),
    .up_s2         (up_s2),
    .up_s3         (up_s3),
    .up_s4         (up_s4),
    .up_t0         (up_t0),
    .up_t1         (up_t1),
    .up_t2         (up_t2),
    .up_cols3      (up_cols3),
    .lo_s0         (lo_s0),
    .lo_s1         (lo_s1),
    .lo_s2         (lo_s2),
    .lo_s3         (lo_s3),
    .lo_s4         (lo_s4),
    .lo_t0         (lo_t0),
    .lo_t1         (lo_t1),
    .lo_t2         (lo_t2),
    .lo_cols3      (lo_cols3),
    .pupil_any     (pupil_any),
    .xmin          (xmin),
    .xmax          (xmax),
    .ymin          (ymin),
    .ymax          (ymax)
  );

  // RAW BUFFER

  logic        raw_rd_en;
  logic [9:0]  raw_rd_index;
  logic [31:0] raw_rd_data;
  logic        raw_rd_valid;

  ete_point_buffer u_raw_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr0_en     (raw_wr0_en),
    .wr0_index  (raw_wr0_index),
    .wr0_data   (raw_wr0_data),
    .wr1_en     (raw_wr1_en),
    .wr1_index  (raw_wr1_index),
    .wr1_data   (raw_wr1_data),
    .rd_a_en    (raw_rd_en),
    .rd_a_index (raw_rd_index),
    .rd_a_data  (raw_rd_data),
    .rd_a_valid (raw_rd_valid),
    .rd_b_en    (1'b0),
    .rd_b_index (10'd0),
    .rd_b_data  (),
    .rd_b_valid (),
    .rd_c_req   (1'b0),
    .rd_c_index (10'd0),
    .rd_c_grant (),
    .rd_c_data  (),
    .rd_c_valid ()
  );

  // COMPACTION

  logic        compact_start;
  logic [10:0] compact_points;
  logic [9:0]  frame_cx;
  logic [9:0]  frame_cy;
  logic [7:0]  compact_margin;
  logic        up_valid;
  logic [15:0] up_a;
  logic [15:0] up_b;
  logic [15:0] up_c;
  logic        lo_valid;
  logic [15:0] lo_a;
  logic [15:0] lo_b;
  logic [15:0] lo_c;
  logic        compact_done;
  logic [10:0] survivors;
  logic        cmp_wr_en;
  logic [9:0]  cmp_wr_index;
  logic [31:0] cmp_wr_data;

  ete_compact u_compact (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .compact_start (compact_start),
    .points        (compact_points),
    .cx            (frame_cx),
    .cy            (frame_cy),
    .margin        (compact_margin),
    .up_valid      (up_valid),
    .up_a          (up_a),
    .up_b          (up_b),
    .up_c          (up_c),
    .lo_valid      (lo_valid),
    .lo_a          (lo_a),
    .lo_b          (lo_b),
    .lo_c          (lo_c),
    .raw_rd_en     (raw_rd_en),
    .raw_rd_index  (raw_rd_index),
    .raw_rd_data   (raw_rd_data),
    .raw_rd_valid  (raw_rd_valid),
    .cmp_wr_en     (cmp_wr_en),
    .cmp_wr_index  (cmp_wr_index),
    .cmp_wr_data   (cmp_wr_data),
    .raw_released  (raw_released),
    .compact_done  (compact_done),
    .survivors     (survivors)
  );

  // COMPACTED BUFFER

  logic        point_rd_en;
  logic [9:0]  point_rd_index;
  logic [31:0] point_rd_data;
  logic        sample_req;
  logic [9:0]  sample_index;
  logic        sample_next;
  logic [31:0] sample_data;
  logic        sample_valid;

  ete_point_buffer u_compact_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr0_en     (cmp_wr_en),
    .wr0_index  (cmp_wr_index),
    .wr0_data   (cmp_wr_data),
    .wr1_en     (1'b0),
    .wr1_index  (10'd0),
    .wr1_data   (32'd0),
    .rd_a_en    (point_rd_en),
    .rd_a_index (point_rd_index),
    .rd_a_data  (point_rd_data),
    .rd_a_valid (),
    .rd_b_en    (sample_req),
    .rd_b_index (sample_index),
    .rd_b_data  (sample_data),
    .rd_b_valid (sample_valid),
    .rd_c_req   (pts_win_req),
    .rd_c_index (pts_win_index),
    .rd_c_grant (pts_win_grant),
    .rd_c_data  (pts_win_rdata),
    .rd_c_valid ()
  );

  // SOLVER

  logic         hyp_wr_en;
  logic [5:0]   hyp_wr_index;
  logic         hyp_wr_parity;
  logic [127:0] hyp_wr_data;
  logic [6:0]   hyp_written;
  logic         score_start;
  logic [10:0]  score_points;
  logic [2:0]   score_shift;
  logic         score_parity;
  logic         frame_info_valid;
  logic [2:0]   frame_shift;
  logic         frame_blink;
  logic         frame_overflow;
  logic         frame_start;

  assign frame_start = sum_valid & sum_take;

  ete_solver u_solver (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cfg_margin          (cfg_margin),
    .cfg_blink_threshold (cfg_blink_threshold),
    .cfg_thr_frac        (cfg_thr_frac),
    .cfg_seed            (cfg_seed),
    .sum_valid           (sum_valid),
    .sum_take            (sum_take),
    .sum_points          (sum_points),
    .sum_overflow        (sum_overflow),
    .up_s0               (up_s0),
    .up_s1               (up_s1),
    .up_s2               (up_s2),
    .up_s3               (up_s3),
    .up_s4               (up_s4),
    .up_t0               (up_t0),
    .up_t1               (up_t1),
    .up_t2               (up_t2),
    .up_cols3            (up_cols3),
    .lo_s0               (lo_s0),
    .lo_s1               (lo_s1),
    .lo_s2               (lo_s2),
    .lo_s3               (lo_s3),
    .lo_s4               (lo_s4),
    .lo_t0               (lo_t0),
    .lo_t1               (lo_t1),
    .lo_t2               (lo_t2),
    .lo_cols3            (lo_cols3),
    .pupil_any           (pupil_any),
    .xmin                (xmin),
    .xmax                (xmax),
    .ymin                (ymin),
    .ymax                (ymax),
    .compact_start       (compact_start),
    .points              (compact_points),
    .cx                  (frame_cx),
    .cy                  (frame_cy),
    .margin              (compact_margin),
    .up_valid            (up_valid),
    .up_a                (up_a),
    .up_b                (up_b),
    .up_c                (up_c),
    .lo_valid            (lo_valid),
    .lo_a                (lo_a),
    .lo_b                (lo_b),
    .lo_c                (lo_c),
    .compact_done        (compact_done),
    .survivors           (survivors),
    .sample_req          (sample_req),
    .sample_index        (sample_index),
    .sample_next         (sample_next),
    .sample_data         (sample_data),
    .sample_valid        (sample_valid),
    .hyp_wr_en           (hyp_wr_en),
    .hyp_wr_index        (hyp_wr_index),
    .hyp_wr_parity       (hyp_wr_parity),
    .hyp_wr_data         (hyp_wr_data),
    .hyp_written         (hyp_written),
    .score_start         (score_start),
    .score_points        (score_points),
    .score_shift         (score_shift),
    .score_parity        (score_parity),
    .frame_info_valid    (frame_info_valid),
    .frame_shift         (frame_shift),
    .frame_blink         (frame_blink),
    .frame_overflow      (frame_overflow)
  );

  // PASS CONTROLLER AND LANES

  logic                        result_valid;
  logic [2:0]                  result_lane;
  logic [5:0]                  result_index;
  logic [NUM_LANES-1:0]        lane_accepted;
  logic [NUM_LANES-1:0][10:0]  lane_count;
  logic [NUM_LANES-1:0][103:0] lane_word;
  logic                        scoring_done;

  ete_pass_ctrl #(
    .NUM_LANES (NUM_LANES)
  ) u_pass_ctrl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .score_start    (score_start),
    .score_points   (score_points),
    .score_shift    (score_shift),
    .score_parity   (score_parity),
    .hyp_written    (hyp_written),
    .hyp_wr_en      (hyp_wr_en),
    .hyp_wr_index   (hyp_wr_index),
    .hyp_wr_parity  (hyp_wr_parity),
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

  // SELECTOR

  ete_select #(
    .NUM_LANES (NUM_LANES)
  ) u_select (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_info_valid (frame_info_valid),
    .frame_cx         (frame_cx),
    .frame_cy         (frame_cy),
    .frame_shift      (frame_shift),
    .frame_blink      (frame_blink),
    .frame_overflow   (frame_overflow),
    .frame_up_valid   (up_valid),
    .frame_up_a       (up_a),
    .frame_up_b       (up_b),
    .frame_up_c       (up_c),
    .frame_lo_valid   (lo_valid),
    .frame_lo_a       (lo_a),
    .frame_lo_b       (lo_b),
    .frame_lo_c       (lo_c),
    .last_allowed     (last_allowed),
    .result_valid     (result_valid),
    .result_lane      (result_lane),
    .result_index     (result_index),
    .lane_accepted    (lane_accepted),
    .lane_count       (lane_count),
    .lane_word        (lane_word),
    .scoring_done     (scoring_done),
    .res_tdata        (res_tdata),
    .res_tvalid       (res_tvalid),
    .res_tlast        (res_tlast),
    .res_tready       (res_tready),
    .result_event     (result_event),
    .result_blink     (result_blink),
    .result_found     (result_found),
    .result_overflow  (result_overflow)
  );

  // SCAN

  // The chains are stitched into the netlist after synthesis, which drives these pins.
  assign scan_out = 8'd0;

endmodule
