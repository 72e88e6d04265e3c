// Frame sequencer of the solver: lid fits, frame geometry, compaction, blink and hypotheses.
module ete_solver
  import ete_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [7:0]          cfg_margin,
  input  logic [10:0]         cfg_blink_threshold,
  input  logic [15:0]         cfg_thr_frac,
  input  logic [15:0]         cfg_seed,

  input  logic                sum_valid,
  output logic                sum_take,
  input  logic [10:0]         sum_points,
  input  logic                sum_overflow,
  input  logic [10:0]         up_s0,
  input  logic signed [20:0]  up_s1,
  input  logic [28:0]         up_s2,
  input  logic signed [37:0]  up_s3,
  input  logic [46:0]         up_s4,
  input  logic signed [20:0]  up_t0,
  input  logic signed [29:0]  up_t1,
  input  logic signed [38:0]  up_t2,
  input  logic                up_cols3,
  input  logic [10:0]         lo_s0,
  input  logic signed [20:0]  lo_s1,
  input  logic [28:0]         lo_s2,
  input  logic signed [37:0]  lo_s3,
  input  logic [46:0]         lo_s4,
  input  logic signed [20:0]  lo_t0,
  input  logic signed [29:0]  lo_t1,
  input  logic signed [38:0]  lo_t2,
  input  logic                lo_cols3,
  input  logic                pupil_any,
  input  logic [9:0]          xmin,
  input  logic [9:0]          xmax,
  input  logic [9:0]          ymin,
  input  logic [9:0]          ymax,

  output logic                compact_start,
  output logic [10:0]         points,
  output logic [9:0]          cx,
  output logic [9:0]          cy,
  output logic [7:0]          margin,
  output logic                up_valid,
  output logic signed [15:0]  up_a,
  output logic signed [15:0]  up_b,
  output logic signed [15:0]  up_c,
  output logic                lo_valid,
  output logic signed [15:0]  lo_a,
  output logic signed [15:0]  lo_b,
  output logic signed [15:0]  lo_c,
  input  logic                compact_done,
  input  logic [10:0]         survivors,

  output logic                sample_req,
  output logic [9:0]          sample_index,
  output logic                sample_next,
  input  logic [31:0]         sample_data,
  input  logic                sample_valid,

  output logic                hyp_wr_en,
  output logic [5:0]          hyp_wr_index,
  output logic                hyp_wr_parity,
  output logic [127:0]        hyp_wr_data,
  output logic [6:0]          hyp_written,

  output logic                score_start,
  output logic [10:0]         score_points,
  output logic [2:0]          score_shift,
  output logic                score_parity,
  output logic                frame_info_valid,
  output logic [2:0]          frame_shift,
  output logic                frame_blink,
  output logic                frame_overflow
);

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_LID,
    FRAME_COMPACT,
    FRAME_DECIDE,
    FRAME_HYPOTHESES,
    FRAME_END
  } frame_state_t;

  frame_state_t state_q;
  logic         lower_q;
  logic [5:0]   index_q;
  logic [7:0]   frame_number_q;
  logic [10:0]  blink_threshold_q;
  logic [15:0]  thr_frac_q;
  logic [15:0]  seed_q;
  logic         up_cols3_q;
  logic         lo_cols3_q;
  logic [10:0]  survivors_q;
  logic [2:0]   scale_q;

  logic         engine_done;
  logic         engine_singular;
  logic         start_lid;
  logic         start_hyp;
  logic         seed_load;
  logic [15:0]  lid_a;
  logic [15:0]  lid_b;
  logic [15:0]  lid_c;
  logic         lid_saturated;
  logic [127:0] hyp_word;
  logic [2:0]   load_index;
  logic signed [47:0] load_value;

  // FRAME CONTROL
  logic lid_valid;
  logic accept;
  logic lid_done;
  logic hyp_done;
  logic blink;
  logic [10:0] blink_limit;

  assign accept = (state_q == FRAME_IDLE) & sum_valid;
  assign lid_done = (state_q == FRAME_LID) & engine_done;
  assign hyp_done = (state_q == FRAME_HYPOTHESES) & engine_done;
  assign blink_limit = (blink_threshold_q > 11'd5) ? blink_threshold_q : 11'd5;
  assign blink = survivors_q < blink_limit;

  // FRAME AND ENGINE CLOCK GATES
  // The frame registers change only when a frame is accepted or while one is in progress, so their gate
  // is closed between frames. The engine runs only while the lids are solved, the hypotheses are decided
  // on and the hypotheses are solved; it is idle through compaction and between frames.
  logic frame_clk;
  logic engine_active;

  ete_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (sum_valid | (state_q != FRAME_IDLE) | rst),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  assign engine_active = accept | (state_q == FRAME_LID) | (state_q == FRAME_DECIDE) | (state_q == FRAME_HYPOTHESES);

  assign start_lid = accept | (lid_done & ~lower_q);
  assign start_hyp = ((state_q == FRAME_DECIDE) & ~blink) | (hyp_done & (index_q != 6'(HYPOTHESES - 1)));
  assign seed_load = (state_q == FRAME_DECIDE);

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      state_q <= FRAME_IDLE;
      frame_number_q <= '0;
      compact_start <= 1'b0;
      sum_take <= 1'b0;
      frame_info_valid <= 1'b0;
      score_start <= 1'b0;
      hyp_written <= '0;
    end else begin
      compact_start <= 1'b0;
      sum_take <= 1'b0;
      frame_info_valid <= 1'b0;
      score_start <= 1'b0;
      case (state_q)
        FRAME_IDLE: begin
          if (sum_valid) begin
            state_q <= FRAME_LID;
            hyp_written <= '0;
          end
        end
        FRAME_LID: begin
          if (lid_done & lower_q) begin
            state_q <= FRAME_COMPACT;
            compact_start <= 1'b1;
            sum_take <= 1'b1;
          end
        end
        FRAME_COMPACT: begin
          if (compact_done) begin
            state_q <= FRAME_DECIDE;
          end
        end
        FRAME_DECIDE: begin
          frame_info_valid <= 1'b1;
          score_start <= ~blink;
          state_q <= blink ? FRAME_END : FRAME_HYPOTHESES;
        end
        FRAME_HYPOTHESES: begin
          if (hyp_done) begin
            hyp_written <= hyp_written + 7'd1;
            if (index_q == 6'(HYPOTHESES - 1)) begin
              state_q <= FRAME_END;
            end
          end
        end
        default: begin
          state_q <= FRAME_IDLE;
          frame_number_q <= frame_number_q + 8'd1;
        end
      endcase
    end
  end

  always_ff @(posedge frame_clk) begin
    if (accept) begin
      lower_q <= 1'b0;
    end else if (lid_done) begin
      lower_q <= 1'b1;
    end
    if (state_q == FRAME_DECIDE) begin
      index_q <= '0;
    end else if (hyp_done) begin
      index_q <= index_q + 6'd1;
    end
  end

  // FRAME CAPTURE
  // Configuration is held from the moment the sums are accepted until the next frame.
  always_ff @(posedge frame_clk) begin
    if (accept) begin
      margin <= cfg_margin;
      thr_frac_q <= cfg_thr_frac;
      seed_q <= cfg_seed;
      points <= sum_points;
      up_cols3_q <= up_cols3;
      lo_cols3_q <= lo_cols3;
    end
  end

  // FRAME GEOMETRY
  // The box is registered first and the centre and extent settle during the upper lid solve.
  logic        pupil_any_q;
  logic [9:0]  xmin_q;
  logic [9:0]  xmax_q;
  logic [9:0]  ymin_q;
  logic [9:0]  ymax_q;
  logic        geometry_update;
  logic [10:0] x_sum;
  logic [10:0] y_sum;
  logic [9:0]  extent_q;
  logic [9:0]  extent;
  logic [9:0]  spans [4];

  always_ff @(posedge frame_clk) begin
    if (accept) begin
      pupil_any_q <= pupil_any;
      xmin_q <= xmin;
      xmax_q <= xmax;
      ymin_q <= ymin;
      ymax_q <= ymax;
    end
  end

  assign geometry_update = (state_q == FRAME_LID) & ~lower_q;
  assign x_sum = 11'(xmin_q) + 11'(xmax_q);
  assign y_sum = 11'(ymin_q) + 11'(ymax_q);
  assign spans[0] = xmax_q - cx;
  assign spans[1] = cx - xmin_q;
  assign spans[2] = ymax_q - cy;
  assign spans[3] = cy - ymin_q;

  always_comb begin
    extent = '0;
    if (pupil_any_q) begin
      for (int index = 0; index < 4; index++) begin
        if (spans[index] > extent) begin
          extent = spans[index];
        end
      end
    end
  end

  always_ff @(posedge frame_clk) begin
    if (geometry_update) begin
      cx <= pupil_any_q ? x_sum[10:1] : 10'd512;
      cy <= pupil_any_q ? y_sum[10:1] : 10'd512;
    end
  end

  always_comb begin
    if (extent_q[9]) begin
      scale_q = 3'd6;
    end else if (extent_q[8]) begin
      scale_q = 3'd5;
    end else if (extent_q[7]) begin
      scale_q = 3'd4;
    end else if (extent_q[6]) begin
      scale_q = 3'd3;
    end else if (extent_q[5]) begin
      scale_q = 3'd2;
    end else if (extent_q[4]) begin
      scale_q = 3'd1;
    end else begin
      scale_q = 3'd0;
    end
  end

  assign score_shift = scale_q;
  assign frame_shift = scale_q;
  assign score_points = survivors_q;
  assign score_parity = frame_number_q[0];
  assign frame_blink = blink;

  // FRAME STATUS
  // Values seen by other units outside a frame are reset so that they are never unknown.
  always_ff @(posedge frame_clk) begin
    if (rst) begin
      survivors_q <= '0;
      blink_threshold_q <= '0;
      frame_overflow <= 1'b0;
      extent_q <= '0;
      up_valid <= 1'b0;
      lo_valid <= 1'b0;
    end else begin
      if (compact_done & (state_q == FRAME_COMPACT)) begin
        survivors_q <= survivors;
      end
      if (accept) begin
        blink_threshold_q <= cfg_blink_threshold;
        frame_overflow <= sum_overflow;
      end
      if (geometry_update) begin
        extent_q <= extent;
      end
      if (lid_done & ~lower_q) begin
        up_valid <= lid_valid;
      end
      if (lid_done & lower_q) begin
        lo_valid <= lid_valid;
      end
    end
  end

  // LID SUMS
  always_comb begin
    case (load_index)
      3'd0: load_value = 48'(lower_q ? lo_s0 : up_s0);
      3'd1: load_value = 48'(lower_q ? lo_s1 : up_s1);
      3'd2: load_value = 48'(lower_q ? lo_s2 : up_s2);
      3'd3: load_value = 48'(lower_q ? lo_s3 : up_s3);
      3'd4: load_value = 48'(lower_q ? lo_s4 : up_s4);
      3'd5: load_value = 48'(lower_q ? lo_t0 : up_t0);
      3'd6: load_value = 48'(lower_q ? lo_t1 : up_t1);
      default: load_value = 48'(lower_q ? lo_t2 : up_t2);
    endcase
  end

  // LID RESULTS
  assign lid_valid = (lower_q ? lo_cols3_q : up_cols3_q) & ~engine_singular & ~lid_saturated;

  always_ff @(posedge frame_clk) begin
    if (lid_done & ~lower_q) begin
      up_a <= lid_valid ? lid_a : 16'h0000;
      up_b <= lid_valid ? lid_b : 16'h0000;
      up_c <= lid_valid ? lid_c : 16'h0000;
    end
    if (lid_done & lower_q) begin
      lo_a <= lid_valid ? lid_a : 16'h0000;
      lo_b <= lid_valid ? lid_b : 16'h0000;
      lo_c <= lid_valid ? lid_c : 16'h0000;
    end
  end

  // HYPOTHESIS WRITE
  assign hyp_wr_en = hyp_done;
  assign hyp_wr_index = index_q;
  assign hyp_wr_parity = frame_number_q[0];
  assign hyp_wr_data = hyp_word;

  // ENGINE
  ete_solver_seq u_seq (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .active       (engine_active),
    .start_lid    (start_lid),
    .start_hyp    (start_hyp),
    .done         (engine_done),
    .singular     (engine_singular),
    .seed_load    (seed_load),
    .seed         (seed_q),
    .survivors    (survivors_q),
    .scale        (scale_q),
    .thr_frac     (thr_frac_q),
    .load_index   (load_index),
    .load_value   (load_value),
    .sample_req   (sample_req),
    .sample_index (sample_index),
    .sample_next  (sample_next),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .lid_a         (lid_a),
    .lid_b         (lid_b),
    .lid_c         (lid_c),
    .lid_saturated (lid_saturated),
    .hyp_word     (hyp_word)
  );

endmodule
