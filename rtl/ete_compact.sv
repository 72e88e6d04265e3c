// Compaction of pupil points between the eyelid curves into the compacted buffer.
module ete_compact (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        compact_start,
  input  logic [10:0] points,
  input  logic [9:0]  cx,
  input  logic [9:0]  cy,
  input  logic [7:0]  margin,
  input  logic        up_valid,
  input  logic [15:0] up_a,
  input  logic [15:0] up_b,
  input  logic [15:0] up_c,
  input  logic        lo_valid,
  input  logic [15:0] lo_a,
  input  logic [15:0] lo_b,
  input  logic [15:0] lo_c,

  output logic        raw_rd_en,
  output logic [9:0]  raw_rd_index,
  input  logic [31:0] raw_rd_data,
  input  logic        raw_rd_valid,

  output logic        cmp_wr_en,
  output logic [9:0]  cmp_wr_index,
  output logic [31:0] cmp_wr_data,

  output logic        raw_released,
  output logic        compact_done,
  output logic [10:0] survivors
);

  // FRAME PARAMETERS
  logic               param_clk;
  logic [9:0]         last_index_q;
  logic               points_any_q;
  logic [9:0]         cx_q;
  logic [9:0]         cy_q;
  logic [7:0]         margin_q;
  logic               up_valid_q;
  logic               lo_valid_q;
  logic signed [15:0] up_a_q;
  logic signed [15:0] up_b_q;
  logic signed [15:0] up_c_q;
  logic signed [15:0] lo_a_q;
  logic signed [15:0] lo_b_q;
  logic signed [15:0] lo_c_q;

  ete_clock_gate u_param_gate (
    .clk         (clk),
    .enable      (compact_start | rst),
    .test_enable (scan_en),
    .gclk        (param_clk)
  );

  // A count of zero cannot come from ingest. It is read as one point that is then discarded,
  // so the done pulses still appear.
  always_ff @(posedge param_clk) begin
    last_index_q <= points[9:0] - {9'd0, points != 11'd0};
    points_any_q <= points != 11'd0;
    cx_q <= cx;
    cy_q <= cy;
    margin_q <= margin;
    up_valid_q <= up_valid;
    lo_valid_q <= lo_valid;
    up_a_q <= up_a;
    up_b_q <= up_b;
    up_c_q <= up_c;
    lo_a_q <= lo_a;
    lo_b_q <= lo_b;
    lo_c_q <= lo_c;
  end

  // RAW READS
  logic       read_q;
  logic [9:0] read_index_q;
  logic       read_last;
  logic       read_last_q;

  assign read_last = read_q & (read_index_q == last_index_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      read_index_q <= 10'd0;
      read_last_q <= 1'b0;
      raw_released <= 1'b0;
    end else begin
      if (compact_start) begin
        read_q <= 1'b1;
        read_index_q <= 10'd0;
      end else if (read_last) begin
        read_q <= 1'b0;
      end else if (read_q) begin
        read_index_q <= read_index_q + 10'd1;
      end
      read_last_q <= read_last;
      raw_released <= read_last_q;
    end
  end

  assign raw_rd_en = read_q;
  assign raw_rd_index = read_index_q;

  // PIPELINE CONTROL
  logic pipe_clk;
  logic p0_valid_q;
  logic p0_last_q;
  logic p1_valid_q;
  logic p1_last_q;
  logic p2_valid_q;
  logic p2_last_q;
  logic p3_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid_q <= 1'b0;
      p0_last_q <= 1'b0;
      p1_valid_q <= 1'b0;
      p1_last_q <= 1'b0;
      p2_valid_q <= 1'b0;
      p2_last_q <= 1'b0;
      p3_last_q <= 1'b0;
      compact_done <= 1'b0;
    end else begin
      p0_valid_q <= raw_rd_valid;
      p0_last_q <= read_last_q;
      p1_valid_q <= p0_valid_q;
      p1_last_q <= p0_last_q;
      p2_valid_q <= p1_valid_q;
      p2_last_q <= p1_last_q;
      p3_last_q <= p2_last_q;
      compact_done <= p3_last_q;
    end
  end

  ete_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (rst | raw_rd_valid | p0_valid_q | p1_valid_q | p2_valid_q),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // STAGE 0: READ CAPTURE
  logic [21:0] p0_point_q;

  always_ff @(posedge pipe_clk) begin
    p0_point_q <= raw_rd_data[21:0];
  end

  // STAGE 1: INNER HORNER STEP
  // The margin tests are moved onto the curve value before the shift:
  // v - margin >= lid  when  P - (v - margin + 1) * 2^20 < 0,
  // lid - v >= margin  when  P - (v + margin) * 2^20 >= 0,
  // with P = (a*u + b*2^8) * u + c*2^15 and lid = P >> 20.
  logic [9:0]         p0_x;
  logic [9:0]         p0_y;
  logic signed [9:0]  p0_u;
  logic signed [11:0] p0_v;
  logic signed [11:0] margin_wide;
  logic signed [23:0] up_b_shifted;
  logic signed [23:0] lo_b_shifted;
  logic signed [26:0] up_inner;
  logic signed [26:0] lo_inner;

  logic               p1_pupil_q;
  logic signed [9:0]  p1_u_q;
  logic signed [11:0] p1_up_level_q;           // v - margin + 1
  logic signed [11:0] p1_lo_level_q;           // v + margin
  logic [10:0]        p1_du_q;
  logic [10:0]        p1_dv_q;
  logic signed [26:0] p1_up_inner_q;
  logic signed [26:0] p1_lo_inner_q;

  assign p0_x = p0_point_q[9:0];
  assign p0_y = p0_point_q[19:10];
  assign p0_u = {~p0_x[9], p0_x[8:0]};
  assign p0_v = {{3{~p0_y[9]}}, p0_y[8:0]};
  assign margin_wide = {4'd0, margin_q};
  assign up_b_shifted = {up_b_q, 8'd0};
  assign lo_b_shifted = {lo_b_q, 8'd0};
  assign up_inner = up_a_q * p0_u + up_b_shifted;
  assign lo_inner = lo_a_q * p0_u + lo_b_shifted;

  always_ff @(posedge pipe_clk) begin
    p1_pupil_q <= p0_valid_q & points_any_q & (p0_point_q[21:20] == 2'd0);
    p1_u_q <= p0_u;
    p1_up_level_q <= p0_v - margin_wide + 12'sd1;
    p1_lo_level_q <= p0_v + margin_wide;
    p1_du_q <= {1'b0, p0_x} - {1'b0, cx_q};
    p1_dv_q <= {1'b0, p0_y} - {1'b0, cy_q};
    p1_up_inner_q <= up_inner;
    p1_lo_inner_q <= lo_inner;
  end

  // STAGE 2: OUTER PRODUCT IN TWO HALVES
  // The 27x10 product is split at bit 5 of u and summed in the next stage, to keep it out
  // of one cycle at the slow corner.
  logic signed [5:0]  p1_u_low;
  logic signed [4:0]  p1_u_high;
  logic signed [16:0] up_offset;
  logic signed [16:0] lo_offset;

  logic               p2_pupil_q;
  logic [10:0]        p2_du_q;
  logic [10:0]        p2_dv_q;
  logic signed [31:0] p2_up_low_q;
  logic signed [31:0] p2_up_high_q;
  logic signed [31:0] p2_lo_low_q;
  logic signed [31:0] p2_lo_high_q;
  logic signed [16:0] p2_up_offset_q;          // c - level * 2^5, in units of 2^15
  logic signed [16:0] p2_lo_offset_q;

  assign p1_u_low = {1'b0, p1_u_q[4:0]};
  assign p1_u_high = p1_u_q[9:5];
  assign up_offset = up_c_q - (p1_up_level_q <<< 5);
  assign lo_offset = lo_c_q - (p1_lo_level_q <<< 5);

  always_ff @(posedge pipe_clk) begin
    p2_pupil_q <= p1_pupil_q;
    p2_du_q <= p1_du_q;
    p2_dv_q <= p1_dv_q;
    p2_up_low_q <= p1_up_inner_q * p1_u_low;
    p2_up_high_q <= p1_up_inner_q * p1_u_high;
    p2_lo_low_q <= p1_lo_inner_q * p1_u_low;
    p2_lo_high_q <= p1_lo_inner_q * p1_u_high;
    p2_up_offset_q <= up_offset;
    p2_lo_offset_q <= lo_offset;
  end

  // STAGE 3: MARGIN TEST AND WRITE
  logic signed [37:0] up_high_shifted;
  logic signed [37:0] lo_high_shifted;
  logic signed [37:0] up_offset_shifted;
  logic signed [37:0] lo_offset_shifted;
  logic signed [37:0] up_gap;
  logic signed [37:0] lo_gap;
  logic               keep;
  logic [10:0]        count_q;

  assign up_high_shifted = p2_up_high_q <<< 5;
  assign lo_high_shifted = p2_lo_high_q <<< 5;
  assign up_offset_shifted = p2_up_offset_q <<< 15;
  assign lo_offset_shifted = p2_lo_offset_q <<< 15;
  assign up_gap = p2_up_low_q + up_high_shifted + up_offset_shifted;
  assign lo_gap = p2_lo_low_q + lo_high_shifted + lo_offset_shifted;
  assign keep = p2_valid_q & p2_pupil_q & (~up_valid_q | up_gap[37]) & (~lo_valid_q | ~lo_gap[37]);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_wr_en <= 1'b0;
      count_q <= 11'd0;
    end else begin
      cmp_wr_en <= keep;
      if (compact_start) begin
        count_q <= 11'd0;
      end else if (keep) begin
        count_q <= count_q + 11'd1;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    cmp_wr_index <= count_q[9:0];
    cmp_wr_data <= {5'd0, p2_dv_q, 5'd0, p2_du_q};
  end

  assign survivors = count_q;

endmodule
