`timescale 1ns/1ps

module idle_gates_tb;

  localparam int LANES = ete_pkg::NUM_LANES;
  localparam int FRAME = LANES;
  localparam int ENGINE = LANES + 1;
  localparam int GATES = LANES + 2;
  localparam int PRINTED_VIOLATIONS = 10;

  // The main bench runs unchanged and keeps its own stimulus and result checks.
  getxo_ete_tb bench ();

  // GATE OUTPUTS
  logic [GATES-1:0] gated_clock;
  string            gate_name [GATES];

  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_inlier;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign gated_clock[lane] = bench.dut.u_pass_ctrl.g_lane[lane].u_lane.u_clock_gate.gclk;
    assign lane_valid[lane] = |bench.dut.u_pass_ctrl.g_lane[lane].u_lane.valid_q;
    assign lane_inlier[lane] = bench.dut.u_pass_ctrl.g_lane[lane].u_lane.inlier_q;
  end

  assign gated_clock[FRAME] = bench.dut.u_solver.u_frame_gate.gclk;
  assign gated_clock[ENGINE] = bench.dut.u_solver.u_seq.u_engine_gate.gclk;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      gate_name[lane] = $sformatf("u_pass_ctrl.g_lane[%0d].u_lane.u_clock_gate", lane);
    end
    gate_name[FRAME] = "u_solver.u_frame_gate";
    gate_name[ENGINE] = "u_solver.u_seq.u_engine_gate";
  end

  // RISING EDGES
  // A gated clock and clk rise in the same time step, so a rise is only recorded here and judged
  // a quarter period after the next falling edge.
  int pending_rises [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_watch
    always @(posedge gated_clock[gate]) pending_rises[gate]++;
  end

  // SAMPLES BEFORE THE EDGE
  // The bench changes inputs only on falling clk edges, so these are the values that the next
  // rising edge samples.
  logic             reset_sample = 1'b0;
  logic             register_reset_sample = 1'b0;
  logic             scan_sample = 1'b0;
  logic             stall_sample = 1'b0;
  logic [LANES-1:0] lane_busy_sample = '0;
  string            frame_busy_sample = "";
  string            engine_busy_sample = "";
  logic             beat_sample = 1'b0;
  logic             ready_sample = 1'b0;
  logic             register_edge_sample = 1'b0;
  logic             register_access_sample = 1'b0;
  logic             window_sample = 1'b0;
  string            pass_state_sample = "";
  logic             lane_load_sample = 1'b0;
  logic             prefetch_ready_sample = 1'b0;
  logic [3:0]       drain_sample = '0;
  string            frame_state_sample = "";
  logic             blink_sample = 1'b0;
  logic             accept_sample = 1'b0;

  task automatic take_sample();
    string pass_state;
    string frame_state;
    string engine_state;

    reset_sample = bench.dut.rst;
    register_reset_sample = bench.dut.axil_rst;
    scan_sample = bench.dut.scan_en;
    stall_sample = bench.dut.u_pass_ctrl.stall_q;
    pass_state = bench.dut.u_pass_ctrl.state_q.name();
    frame_state = bench.dut.u_solver.state_q.name();
    engine_state = bench.dut.u_solver.u_seq.state_q.name();
    pass_state_sample = pass_state;
    frame_state_sample = frame_state;
    lane_load_sample = bench.dut.u_pass_ctrl.lane_load;
    prefetch_ready_sample = bench.dut.u_pass_ctrl.prefetch_ready;
    drain_sample = bench.dut.u_pass_ctrl.drain_q;
    blink_sample = bench.dut.u_solver.blink;
    accept_sample = bench.dut.u_solver.accept;
    beat_sample = bench.dut.pt_tvalid & bench.dut.pt_tready;
    ready_sample = bench.dut.pt_tready;
    window_sample = bench.dut.hyp_win_req | bench.dut.pts_win_req;

    // The register clock rises with the next clk edge when it is low now.
    register_edge_sample = ~bench.dut.axil_clk;
    register_access_sample = (bench.dut.s_axil_arvalid & bench.dut.s_axil_arready)
                           | (bench.dut.s_axil_awvalid & bench.dut.s_axil_awready)
                           | (bench.dut.s_axil_wvalid & bench.dut.s_axil_wready);

    // Lanes
    // Outside a stall a lane may hold only with no point in its pipeline, no count to land and no load.
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy_sample[lane] = ~bench.dut.u_pass_ctrl.stall_q
                             & (lane_valid[lane] | lane_inlier[lane]
                                | bench.dut.u_pass_ctrl.data_valid_q
                                | bench.dut.u_pass_ctrl.lane_load);
    end

    // Frame registers
    // The frame registers may hold only in FRAME_IDLE with every pulse low and no sums waiting.
    frame_busy_sample = "";
    if (frame_state != "FRAME_IDLE") frame_busy_sample = {"state ", frame_state};
    else if (bench.dut.u_solver.sum_valid) frame_busy_sample = "sum_valid high";
    else if (bench.dut.u_solver.compact_start | bench.dut.u_solver.sum_take
             | bench.dut.u_solver.frame_info_valid | bench.dut.u_solver.score_start)
      frame_busy_sample = "a frame pulse still high";

    // Engine
    // The engine may hold only when idle with its pipelines drained and nothing to start, draw or read.
    engine_busy_sample = "";
    if (engine_state != "ENGINE_IDLE") engine_busy_sample = {"state ", engine_state};
    else if (bench.dut.u_solver.u_seq.done) engine_busy_sample = "done high";
    else if (bench.dut.u_solver.u_seq.mul_stage1_q.valid | bench.dut.u_solver.u_seq.mul_stage2_q.valid
             | bench.dut.u_solver.u_seq.mul_out_tag_q.valid)
      engine_busy_sample = "a multiplier tag valid";
    else if (bench.dut.u_solver.u_seq.sub_stage1_q.valid | bench.dut.u_solver.u_seq.sub_stage2_q.valid)
      engine_busy_sample = "a subtractor tag valid";
    else if (bench.dut.u_solver.u_seq.pending_q | bench.dut.u_solver.u_seq.u_divider.busy_q)
      engine_busy_sample = "the divider busy";
    else if (bench.dut.u_solver.u_seq.candidate_valid_q) engine_busy_sample = "a pivot candidate valid";
    else if (bench.dut.u_solver.u_seq.sample_req | bench.dut.u_solver.u_seq.sample_valid_q
             | bench.dut.u_solver.u_seq.sample_valid)
      engine_busy_sample = "a sample in flight";
    else if (bench.dut.u_solver.u_seq.check_step_q != '0) engine_busy_sample = "a check step running";
    else if (bench.dut.u_solver.u_seq.start_lid | bench.dut.u_solver.u_seq.start_hyp)
      engine_busy_sample = "a system start";
    else if (bench.dut.u_solver.u_seq.seed_load) engine_busy_sample = "a seed load";
  endtask

  // CASE COUNTS
  int stall_first_run = 0;          // stall in the first cycle of a pass
  int stall_held_load = 0;          // stall while the next hypotheses are ready to load
  int stall_last_drain = 0;         // stall in the last cycle of a drain
  int lane_reopen = 0;              // lane gate opens for a load after being closed
  int blink_frames = 0;
  int accept_from_idle = 0;         // sums accepted with the frame gate closed at the edge before
  int beats_idle = 0;               // beats accepted with all idle gates closed
  int register_idle = 0;            // register handshakes with all idle gates closed
  int register_busy = 0;            // register handshakes during a frame
  int window_idle = 0;              // window requests with all idle gates closed
  int core_reset_idle = 0;          // core reset starting with all idle gates closed
  int register_reset_idle = 0;      // register-side reset starting with all idle gates closed
  int beat_after_reset = 0;         // beat accepted in the first ready cycle after a core reset
  int stall_cycles = 0;

  // CHECKS
  bit    armed = 1'b0;
  bit    previous_frame_open = 1'b1;
  bit    previous_idle = 1'b0;
  bit    previous_reset = 1'b0;
  bit    previous_register_reset = 1'b0;
  bit    previous_lane_load = 1'b0;
  bit    after_reset = 1'b0;
  int    lane_closed [LANES];
  int    checked_edges = 0;
  int    violations = 0;
  string first_violation = "";

  function automatic void violation(input int gate, input string detail);
    string line;
    line = $sformatf("time %0.3f ns, gate %s: %s", $realtime, gate_name[gate], detail);
    if (violations == 0) first_violation = line;
    if (violations < PRINTED_VIOLATIONS) $display("IDLE GATES VIOLATION %s", line);
    violations++;
  endfunction

  task automatic check_edge();
    bit rose [GATES];
    bit all_closed;
    bit free;

    for (int gate = 0; gate < GATES; gate++) begin
      rose[gate] = pending_rises[gate] > 0;
      pending_rises[gate] = 0;
    end
    free = armed & ~reset_sample & ~scan_sample;

    // Holding must lose nothing
    if (free) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!rose[lane] && lane_busy_sample[lane]) violation(lane, "closed with a point, count or load in flight");
      end
      if (!rose[FRAME] && frame_busy_sample != "") violation(FRAME, {"closed with ", frame_busy_sample});
      if (!rose[ENGINE] && engine_busy_sample != "") violation(ENGINE, {"closed with ", engine_busy_sample});
    end

    // Cases
    all_closed = ~rose[FRAME] & ~rose[ENGINE];
    for (int lane = 0; lane < LANES; lane++) all_closed &= ~rose[lane];

    if (free) begin
      if (stall_sample) stall_cycles++;
      if (stall_sample && previous_lane_load && pass_state_sample == "RUN") stall_first_run++;
      if (stall_sample && prefetch_ready_sample && (pass_state_sample == "LOAD" || pass_state_sample == "WRITE")) stall_held_load++;
      if (stall_sample && pass_state_sample == "DRAIN" && drain_sample == 4'd7) stall_last_drain++;
      if (lane_load_sample && rose[0] && lane_closed[0] > 0) lane_reopen++;
      if (frame_state_sample == "FRAME_DECIDE" && blink_sample) blink_frames++;
      if (accept_sample && !previous_frame_open) accept_from_idle++;
      if (beat_sample && all_closed) beats_idle++;
      if (register_edge_sample && register_access_sample && all_closed) register_idle++;
      if (register_edge_sample && register_access_sample && frame_state_sample != "FRAME_IDLE") register_busy++;
      if (window_sample && all_closed) window_idle++;
      if (beat_sample && after_reset && ready_sample) beat_after_reset++;
    end
    if (armed && reset_sample && !previous_reset && previous_idle) core_reset_idle++;
    if (armed && register_reset_sample && !previous_register_reset && previous_idle) register_reset_idle++;

    // A core reset leaves pt_tready low, so the first beat can come in the first cycle with it high.
    if (reset_sample) after_reset = 1'b1;
    else if (ready_sample) after_reset = 1'b0;

    for (int lane = 0; lane < LANES; lane++) lane_closed[lane] = rose[lane] ? 0 : lane_closed[lane] + 1;
    previous_frame_open = rose[FRAME];
    previous_idle = all_closed & ~reset_sample;
    previous_reset = reset_sample;
    previous_register_reset = register_reset_sample;
    previous_lane_load = lane_load_sample;
    checked_edges++;
  endtask

  always @(negedge bench.clk) begin
    #(bench.period_ns / 4.0);
    check_edge();
    take_sample();
    if (reset_sample) armed = 1'b1;
  end

  // VERDICT
  final begin
    string failure;

    failure = "";
    if (!armed || checked_edges == 0) failure = "no core reset was seen, so no gate was checked";
    else if (violations > 0) failure = $sformatf("%0d violations, first at %s", violations, first_violation);
    else if (bench.errors != 0) failure = $sformatf("the main bench reported %0d errors", bench.errors);

    $display("IDLE GATES TOTALS stall_first_run=%0d stall_held_load=%0d stall_last_drain=%0d lane_reopen=%0d blink_frames=%0d accept_from_idle=%0d beats_idle=%0d register_idle=%0d register_busy=%0d window_idle=%0d core_reset_idle=%0d register_reset_idle=%0d beat_after_reset=%0d stall_cycles=%0d",
             stall_first_run, stall_held_load, stall_last_drain, lane_reopen, blink_frames, accept_from_idle,
             beats_idle, register_idle, register_busy, window_idle, core_reset_idle, register_reset_idle,
             beat_after_reset, stall_cycles);
    $display("IDLE GATES %0d clk edges checked, %0d violations", checked_edges, violations);
    if (failure == "") $display("IDLE GATES PASS");
    else $display("IDLE GATES FAIL %s", failure);
  end

endmodule
