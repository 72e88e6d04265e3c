`timescale 1ns/1ps

module solver_lead_tb;

  localparam int LANES = ete_pkg::NUM_LANES;
  localparam int HYPOTHESES = 64;
  localparam int PASSES = (HYPOTHESES + LANES - 1) / LANES;
  localparam int PRINTED_ERRORS = 10;

  // The main bench runs unchanged and keeps its own stimulus and result checks.
  getxo_ete_tb bench ();

  // Frames whose passes are at least this long must never wait for the solver after the first pass
  int long_points = 1000;

  int min_long_frames = 1;

  initial begin
    void'($value$plusargs("long_points=%d", long_points));
    void'($value$plusargs("min_long_frames=%d", min_long_frames));
  end

  // FRAME RECORD
  int cycle = 0;
  int errors = 0;
  int frames_scored = 0;
  int long_frames = 0;
  int blink_frames = 0;
  int smallest_points = 1 << 20;
  int largest_points = 0;
  int points = 0;
  int pass = -1;
  int results = 0;
  int written_at [HYPOTHESES];
  int last_write = -1;
  int spacing_max = 0;
  int lead_min = 1 << 20;
  int lead_pass1_min = 1 << 20;
  int lead_last_min = 1 << 20;
  int waits = 0;
  int pass_wait = 0;

  function automatic void error(input string text);
    if (errors < PRINTED_ERRORS) $display("SOLVER LEAD ERROR cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  always @(posedge bench.clk) cycle++;

  always @(negedge bench.clk) begin
    if (!bench.dut.rst) begin

      // Frame start and blink frames
      if (bench.dut.u_solver.frame_info_valid && bench.dut.u_solver.frame_blink) blink_frames++;
      if (bench.dut.u_pass_ctrl.score_start && bench.dut.u_pass_ctrl.state_q.name() == "IDLE") begin
        points = int'(bench.dut.u_pass_ctrl.score_points);
        pass = -1;
        results = 0;
        last_write = -1;
        frames_scored++;
        if (points < smallest_points) smallest_points = points;
        if (points > largest_points) largest_points = points;
        if (points >= long_points) long_frames++;
      end

      // Solver writes and their spacing
      if (bench.dut.u_pass_ctrl.hyp_wr_en) begin
        written_at[bench.dut.u_pass_ctrl.hyp_wr_index] = cycle;
        if (last_write >= 0 && cycle - last_write > spacing_max) spacing_max = cycle - last_write;
        last_write = cycle;
      end

      // A pass that has finished and cannot load waits for the solver
      if (pass >= 0 && bench.dut.u_pass_ctrl.state_q.name() == "LOAD") pass_wait++;
      if (pass >= 0 && bench.dut.u_pass_ctrl.pass_finish && !bench.dut.u_pass_ctrl.last_pass &&
          !bench.dut.u_pass_ctrl.lane_load && !bench.dut.u_pass_ctrl.stall_q) pass_wait++;

      // Pass loads and the solver's lead on them
      if (bench.dut.u_pass_ctrl.lane_load) begin
        int last_hypothesis;
        int lead;
        pass++;
        last_hypothesis = int'(bench.dut.u_pass_ctrl.fetch_index_q) - 1;
        if (last_hypothesis > HYPOTHESES - 1) last_hypothesis = HYPOTHESES - 1;
        lead = cycle - written_at[last_hypothesis];
        if (pass > 0 && points >= long_points) begin
          if (pass_wait > 0) error($sformatf("pass %0d of a %0d-point frame waited %0d cycles for its hypotheses", pass, points, pass_wait));
          waits += pass_wait;
          if (lead < lead_min) lead_min = lead;
          if (pass == 1 && lead < lead_pass1_min) lead_pass1_min = lead;
          if (pass == PASSES - 2 && lead < lead_last_min) lead_last_min = lead;
        end
        pass_wait = 0;
      end

      if (bench.dut.u_pass_ctrl.result_valid) results++;
      if (bench.dut.u_pass_ctrl.scoring_done) begin
        if (pass != PASSES - 1) error($sformatf("frame of %0d points scored in %0d passes, not %0d", points, pass + 1, PASSES));
        if (results != HYPOTHESES) error($sformatf("frame of %0d points passed %0d results, not %0d", points, results, HYPOTHESES));
      end
    end
  end

  final begin
    $display("SOLVER LEAD TOTALS frames=%0d long_frames=%0d blink_frames=%0d smallest=%0d largest=%0d spacing_max=%0d",
             frames_scored, long_frames, blink_frames, smallest_points, largest_points, spacing_max);
    if (long_frames > 0)
      $display("SOLVER LEAD lead of the solver at a pass load: pass 1 %0d, pass %0d %0d, least %0d cycles, %0d cycles waited",
               lead_pass1_min, PASSES - 2, lead_last_min, lead_min, waits);
    if (LANES != 5) error($sformatf("built with %0d lanes, not 5", LANES));
    if (frames_scored == 0 || long_frames < min_long_frames)
      error($sformatf("%0d frames scored, %0d of them long, at least %0d long wanted", frames_scored, long_frames, min_long_frames));
    if (spacing_max > 200) error($sformatf("solver writes %0d cycles apart, over 200", spacing_max));
    if (errors == 0) $display("SOLVER LEAD PASS");
    else $display("SOLVER LEAD FAIL %0d errors", errors);
  end

endmodule
