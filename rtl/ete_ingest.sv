// Point stream ingest: raw buffer writes, eyelid sums, column test and pupil box.
module ete_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [63:0] pt_tdata,
  input  logic        pt_tvalid,
  input  logic        pt_tlast,
  output logic        pt_tready,

  input  logic        raw_released,
  input  logic        last_allowed,

  output logic        raw_wr0_en,
  output logic [9:0]  raw_wr0_index,
  output logic [31:0] raw_wr0_data,
  output logic        raw_wr1_en,
  output logic [9:0]  raw_wr1_index,
  output logic [31:0] raw_wr1_data,

  output logic        sum_valid,
  input  logic        sum_take,
  output logic [10:0] sum_points,
  output logic        sum_overflow,

  output logic [10:0] up_s0,
  output logic [20:0] up_s1,
  output logic [28:0] up_s2,
  output logic [37:0] up_s3,
  output logic [46:0] up_s4,
  output logic [20:0] up_t0,
  output logic [29:0] up_t1,
  output logic [38:0] up_t2,
  output logic        up_cols3,

  output logic [10:0] lo_s0,
  output logic [20:0] lo_s1,
  output logic [28:0] lo_s2,
  output logic [37:0] lo_s3,
  output logic [46:0] lo_s4,
  output logic [20:0] lo_t0,
  output logic [29:0] lo_t1,
  output logic [38:0] lo_t2,
  output logic        lo_cols3,

  output logic        pupil_any,
  output logic [9:0]  xmin,
  output logic [9:0]  xmax,
  output logic [9:0]  ymin,
  output logic [9:0]  ymax
);

  // STREAM CONTROL
  logic        tready_q;
  logic        busy_q;
  logic        accept;
  logic        busy_next;
  logic        beat_waiting;
  logic        take;

  logic        beat_valid_q;
  logic        beat_last_q;
  logic        beat_store_q;
  logic [9:0]  beat_count_q;                 // stored beats, saturates at 512
  logic        overflow_q;
  logic [43:0] beat_data_q;                  // two 22-bit points, reserved bits dropped
  logic [8:0]  beat_index_q;

  logic        s1_valid_q;
  logic        s1_last_q;
  logic        s2_valid_q;
  logic        s2_last_q;
  logic        s3_valid_q;
  logic        s3_last_q;
  logic        sum_valid_q;

  logic        beat_clk;
  logic        sum_clk;

  assign accept = pt_tvalid & tready_q;
  assign take = sum_take & sum_valid_q;
  assign busy_next = (accept & pt_tlast) | (busy_q & ~raw_released);
  assign beat_waiting = pt_tvalid & ~accept;
  assign pt_tready = tready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
    end
  end

  // While last_allowed is low, ready is raised only for a beat already seen waiting without
  // pt_tlast. The source must hold a waiting beat, so the pt_tlast beat is never accepted then.
  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= ~busy_next & (last_allowed | (beat_waiting & ~pt_tlast));
    end
  end

  // BEAT REGISTER
  ete_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= {pt_tdata[53:32], pt_tdata[21:0]};
    beat_index_q <= beat_count_q[8:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_store_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
      beat_last_q <= accept & pt_tlast;
      beat_store_q <= ~beat_count_q[9];
    end
  end

  // FRAME COUNT AND OVERFLOW
  always_ff @(posedge clk) begin
    if (rst | take) begin
      beat_count_q <= 10'd0;
      overflow_q <= 1'b0;
    end else if (accept) begin
      beat_count_q <= beat_count_q + {9'd0, ~beat_count_q[9]};
      overflow_q <= overflow_q | beat_count_q[9];
    end
  end

  // RAW BUFFER WRITES
  assign raw_wr0_en = beat_valid_q & beat_store_q;
  assign raw_wr1_en = beat_valid_q & beat_store_q;
  assign raw_wr0_index = {beat_index_q, 1'b0};
  assign raw_wr1_index = {beat_index_q, 1'b1};
  assign raw_wr0_data = {10'd0, beat_data_q[21:0]};
  assign raw_wr1_data = {10'd0, beat_data_q[43:22]};

  // PIPELINE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
      s1_last_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s2_last_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s3_last_q <= 1'b0;
    end else begin
      s1_valid_q <= beat_valid_q;
      s1_last_q <= beat_last_q;
      s2_valid_q <= s1_valid_q;
      s2_last_q <= s1_last_q;
      s3_valid_q <= s2_valid_q;
      s3_last_q <= s2_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | take) begin
      sum_valid_q <= 1'b0;
    end else if (s3_last_q) begin
      sum_valid_q <= 1'b1;
    end
  end

  // SUM CLOCK GATE
  // Sums, box and column state stay behind one gate. The sum_take clear also needs it open.
  ete_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (rst | take | beat_valid_q | s1_valid_q | s2_valid_q | s3_valid_q),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  // POINT FIELDS
  logic [9:0]        point_x [2];
  logic [9:0]        point_y [2];
  logic [1:0]        point_class [2];
  logic              point_stored [2];
  logic signed [9:0] point_u [2];
  logic signed [9:0] point_v [2];
  logic              lid_hit [2][2];          // [lid][point], lid 0 upper, 1 lower
  logic              pupil_hit [2];

  for (genvar point = 0; point < 2; point++) begin : g_point
    assign point_x[point] = beat_data_q[22*point +: 10];
    assign point_y[point] = beat_data_q[22*point + 10 +: 10];
    assign point_class[point] = beat_data_q[22*point + 20 +: 2];
    assign point_stored[point] = beat_valid_q & beat_store_q;

    // In ten bits, x - 512 is x with its top bit inverted.
    assign point_u[point] = {~point_x[point][9], point_x[point][8:0]};
    assign point_v[point] = {~point_y[point][9], point_y[point][8:0]};

    assign lid_hit[0][point] = point_stored[point] & (point_class[point] == 2'd1);
    assign lid_hit[1][point] = point_stored[point] & (point_class[point] == 2'd2);
    assign pupil_hit[point] = point_stored[point] & (point_class[point] == 2'd0);
  end

  // PRODUCT STAGE 1
  logic signed [9:0]  s1_u [2];
  logic signed [9:0]  s1_v [2];
  logic [18:0]        s1_u2 [2];
  logic signed [19:0] s1_uv [2];
  // The hit flags keep the point index packed. Yosys stores a two-dimensional unpacked array
  // with each lid's points reversed, and the netlist comparison then pairs the wrong flops.
  logic [1:0]         s1_hit [2];              // [lid][point]

  logic signed [19:0] product_uu [2];
  logic signed [19:0] product_uv [2];

  for (genvar point = 0; point < 2; point++) begin : g_stage1
    assign product_uu[point] = point_u[point] * point_u[point];
    assign product_uv[point] = point_u[point] * point_v[point];
  end

  always_ff @(posedge sum_clk) begin
    for (int point = 0; point < 2; point++) begin
      s1_u[point] <= point_u[point];
      s1_v[point] <= point_v[point];
      s1_u2[point] <= product_uu[point][18:0];
      s1_uv[point] <= product_uv[point];
      s1_hit[0][point] <= lid_hit[0][point] & ~rst;
      s1_hit[1][point] <= lid_hit[1][point] & ~rst;
    end
  end

  // PRODUCT STAGE 2
  logic signed [27:0] s2_u3 [2];
  logic signed [27:0] s2_u2v [2];
  logic [36:0]        s2_u4 [2];
  logic [1:0]         s2_hit [2];              // [lid][point]

  logic signed [19:0] s1_u2_signed [2];
  logic signed [27:0] cube [2];
  logic signed [27:0] square_v [2];
  logic [37:0]        fourth [2];

  for (genvar point = 0; point < 2; point++) begin : g_stage2
    assign s1_u2_signed[point] = {1'b0, s1_u2[point]};
    assign cube[point] = s1_u2_signed[point] * s1_u[point];
    assign square_v[point] = s1_u2_signed[point] * s1_v[point];
    assign fourth[point] = s1_u2[point] * s1_u2[point];
  end

  always_ff @(posedge sum_clk) begin
    for (int point = 0; point < 2; point++) begin
      s2_u3[point] <= cube[point];
      s2_u2v[point] <= square_v[point];
      s2_u4[point] <= fourth[point][36:0];
      s2_hit[0][point] <= s1_hit[0][point] & ~rst;
      s2_hit[1][point] <= s1_hit[1][point] & ~rst;
    end
  end

  // PAIR SUMS
  // The three widest sums add their two points a stage ahead so that the accumulate
  // stays a two-input add.
  logic signed [28:0] pair_u3_q [2];
  logic [37:0]        pair_u4_q [2];
  logic signed [28:0] pair_u2v_q [2];

  logic signed [27:0] term_u3 [2][2];          // [lid][point]
  logic signed [27:0] term_u2v [2][2];
  logic [36:0]        term_u4 [2][2];

  for (genvar lid = 0; lid < 2; lid++) begin : g_pair
    for (genvar point = 0; point < 2; point++) begin : g_term
      assign term_u3[lid][point] = {28{s2_hit[lid][point]}} & s2_u3[point];
      assign term_u2v[lid][point] = {28{s2_hit[lid][point]}} & s2_u2v[point];
      assign term_u4[lid][point] = {37{s2_hit[lid][point]}} & s2_u4[point];
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int lid = 0; lid < 2; lid++) begin
      pair_u3_q[lid] <= term_u3[lid][0] + term_u3[lid][1];
      pair_u4_q[lid] <= term_u4[lid][0] + term_u4[lid][1];
      pair_u2v_q[lid] <= term_u2v[lid][0] + term_u2v[lid][1];
    end
  end

  // LID ACCUMULATORS
  logic [10:0]        acc_s0 [2];
  logic signed [20:0] acc_s1 [2];
  logic [28:0]        acc_s2 [2];
  logic signed [37:0] acc_s3 [2];
  logic [46:0]        acc_s4 [2];
  logic signed [20:0] acc_t0 [2];
  logic signed [29:0] acc_t1 [2];
  logic signed [38:0] acc_t2 [2];

  logic [1:0]         term_count [2];
  logic signed [9:0]  term_u [2][2];
  logic signed [9:0]  term_v [2][2];
  logic [18:0]        term_u2 [2][2];
  logic signed [19:0] term_uv [2][2];

  // Masked terms keep their sign because the targets are signed.
  for (genvar lid = 0; lid < 2; lid++) begin : g_lid
    assign term_count[lid] = {1'b0, s1_hit[lid][0]} + {1'b0, s1_hit[lid][1]};

    for (genvar point = 0; point < 2; point++) begin : g_term
      assign term_u[lid][point] = {10{s1_hit[lid][point]}} & s1_u[point];
      assign term_v[lid][point] = {10{s1_hit[lid][point]}} & s1_v[point];
      assign term_u2[lid][point] = {19{s1_hit[lid][point]}} & s1_u2[point];
      assign term_uv[lid][point] = {20{s1_hit[lid][point]}} & s1_uv[point];
    end
  end

  // The pair registers carry no reset. They hold zero one edge after the hit flags clear,
  // which happens within the first two edges of reset.
  always_ff @(posedge sum_clk) begin
    for (int lid = 0; lid < 2; lid++) begin
      if (rst | take) begin
        acc_s0[lid] <= 11'd0;
        acc_s1[lid] <= 21'sd0;
        acc_s2[lid] <= 29'd0;
        acc_s3[lid] <= 38'sd0;
        acc_s4[lid] <= 47'd0;
        acc_t0[lid] <= 21'sd0;
        acc_t1[lid] <= 30'sd0;
        acc_t2[lid] <= 39'sd0;
      end else begin
        acc_s0[lid] <= acc_s0[lid] + {9'd0, term_count[lid]};
        acc_s1[lid] <= acc_s1[lid] + term_u[lid][0] + term_u[lid][1];
        acc_s2[lid] <= acc_s2[lid] + term_u2[lid][0] + term_u2[lid][1];
        acc_s3[lid] <= acc_s3[lid] + pair_u3_q[lid];
        acc_s4[lid] <= acc_s4[lid] + pair_u4_q[lid];
        acc_t0[lid] <= acc_t0[lid] + term_v[lid][0] + term_v[lid][1];
        acc_t1[lid] <= acc_t1[lid] + term_uv[lid][0] + term_uv[lid][1];
        acc_t2[lid] <= acc_t2[lid] + pair_u2v_q[lid];
      end
    end
  end

  // COLUMN TEST
  // Each lid keeps its first two distinct x values, and a third value sets cols3.
  logic [9:0] column_first_q [2];
  logic [9:0] column_second_q [2];
  logic       column_have_first_q [2];
  logic       column_have_second_q [2];
  logic       cols3_q [2];
  logic [9:0] column_first [2];
  logic [9:0] column_second [2];
  logic       column_have_first [2];
  logic       column_have_second [2];
  logic       cols3 [2];

  always_comb begin
    for (int lid = 0; lid < 2; lid++) begin
      column_first[lid] = column_first_q[lid];
      column_second[lid] = column_second_q[lid];
      column_have_first[lid] = column_have_first_q[lid];
      column_have_second[lid] = column_have_second_q[lid];
      cols3[lid] = cols3_q[lid];
      for (int point = 0; point < 2; point++) begin
        if (lid_hit[lid][point]) begin
          if (!column_have_first[lid]) begin
            column_first[lid] = point_x[point];
            column_have_first[lid] = 1'b1;
          end else if (!column_have_second[lid]) begin
            if (point_x[point] != column_first[lid]) begin
              column_second[lid] = point_x[point];
              column_have_second[lid] = 1'b1;
            end
          end else if (point_x[point] != column_first[lid] && point_x[point] != column_second[lid]) begin
            cols3[lid] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int lid = 0; lid < 2; lid++) begin
      if (rst | take) begin
        column_first_q[lid] <= 10'd0;
        column_second_q[lid] <= 10'd0;
        column_have_first_q[lid] <= 1'b0;
        column_have_second_q[lid] <= 1'b0;
        cols3_q[lid] <= 1'b0;
      end else begin
        column_first_q[lid] <= column_first[lid];
        column_second_q[lid] <= column_second[lid];
        column_have_first_q[lid] <= column_have_first[lid];
        column_have_second_q[lid] <= column_have_second[lid];
        cols3_q[lid] <= cols3[lid];
      end
    end
  end

  // PUPIL BOX
  logic       box_any_q;
  logic [9:0] box_xmin_q;
  logic [9:0] box_xmax_q;
  logic [9:0] box_ymin_q;
  logic [9:0] box_ymax_q;
  logic       box_any;
  logic [9:0] box_xmin;
  logic [9:0] box_xmax;
  logic [9:0] box_ymin;
  logic [9:0] box_ymax;

  always_comb begin
    box_any = box_any_q;
    box_xmin = box_xmin_q;
    box_xmax = box_xmax_q;
    box_ymin = box_ymin_q;
    box_ymax = box_ymax_q;
    for (int point = 0; point < 2; point++) begin
      if (pupil_hit[point]) begin
        if (!box_any || point_x[point] < box_xmin) begin
          box_xmin = point_x[point];
        end
        if (!box_any || point_x[point] > box_xmax) begin
          box_xmax = point_x[point];
        end
        if (!box_any || point_y[point] < box_ymin) begin
          box_ymin = point_y[point];
        end
        if (!box_any || point_y[point] > box_ymax) begin
          box_ymax = point_y[point];
        end
        box_any = 1'b1;
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    if (rst | take) begin
      box_any_q <= 1'b0;
      box_xmin_q <= 10'd0;
      box_xmax_q <= 10'd0;
      box_ymin_q <= 10'd0;
      box_ymax_q <= 10'd0;
    end else begin
      box_any_q <= box_any;
      box_xmin_q <= box_xmin;
      box_xmax_q <= box_xmax;
      box_ymin_q <= box_ymin;
      box_ymax_q <= box_ymax;
    end
  end

  // FRAME SUMMARY
  assign sum_valid = sum_valid_q;
  assign sum_points = {beat_count_q, 1'b0};
  assign sum_overflow = overflow_q;

  assign up_s0 = acc_s0[0];
  assign up_s1 = acc_s1[0];
  assign up_s2 = acc_s2[0];
  assign up_s3 = acc_s3[0];
  assign up_s4 = acc_s4[0];
  assign up_t0 = acc_t0[0];
  assign up_t1 = acc_t1[0];
  assign up_t2 = acc_t2[0];
  assign up_cols3 = cols3_q[0];

  assign lo_s0 = acc_s0[1];
  assign lo_s1 = acc_s1[1];
  assign lo_s2 = acc_s2[1];
  assign lo_s3 = acc_s3[1];
  assign lo_s4 = acc_s4[1];
  assign lo_t0 = acc_t0[1];
  assign lo_t1 = acc_t1[1];
  assign lo_t2 = acc_t2[1];
  assign lo_cols3 = cols3_q[1];

  assign pupil_any = box_any_q;
  assign xmin = box_xmin_q;
  assign xmax = box_xmax_q;
  assign ymin = box_ymin_q;
  assign ymax = box_ymax_q;

endmodule
