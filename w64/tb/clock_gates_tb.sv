`timescale 1ns/1ps

module clock_gates_tb;

  localparam int LANES = ete_pkg::NUM_LANES;
  localparam int ROWS = 5;
  localparam int COLUMNS = 6;
  localparam int BEAT = 0;
  localparam int SUM = 1;
  localparam int PARAM = 2;
  localparam int PIPE = 3;
  localparam int LANE0 = 4;
  localparam int ENTRY0 = LANE0 + LANES;
  localparam int PREFETCH0 = ENTRY0 + ROWS * COLUMNS;
  localparam int BEST = PREFETCH0 + LANES;
  localparam int RESULT = BEST + 1;
  localparam int FRAME = RESULT + 1;
  localparam int ENGINE = FRAME + 1;
  localparam int HELD0 = ENGINE + 1;               // raw, then compacted buffer
  localparam int PAIR0 = HELD0 + 2;
  localparam int SRAM0 = PAIR0 + 2;
  localparam int BANKS = 2;
  localparam int RAW_BANK0 = SRAM0;
  localparam int COMPACT_BANK0 = RAW_BANK0 + BANKS;
  localparam int HYP_SRAM = COMPACT_BANK0 + BANKS;
  localparam int GATES = HYP_SRAM + 1;
  localparam int BUFFERS = 2;
  localparam int RAW = 0;
  localparam int COMPACT = 1;
  localparam int PRINTED_VIOLATIONS = 10;

  // The main bench runs unchanged and keeps its own stimulus and result checks.
  getxo_ete_tb bench ();

  // GATE PINS
  logic [GATES-1:0] gated_clock;
  logic [GATES-1:0] gate_enable;
  string            gate_name [GATES];

  assign gated_clock[BEAT] = bench.dut.u_ingest.u_beat_gate.gclk;
  assign gate_enable[BEAT] = bench.dut.u_ingest.u_beat_gate.enable;
  assign gated_clock[SUM] = bench.dut.u_ingest.u_sum_gate.gclk;
  assign gate_enable[SUM] = bench.dut.u_ingest.u_sum_gate.enable;
  assign gated_clock[PARAM] = bench.dut.u_compact.u_param_gate.gclk;
  assign gate_enable[PARAM] = bench.dut.u_compact.u_param_gate.enable;
  assign gated_clock[PIPE] = bench.dut.u_compact.u_pipe_gate.gclk;
  assign gate_enable[PIPE] = bench.dut.u_compact.u_pipe_gate.enable;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign gated_clock[LANE0 + lane] = bench.dut.u_pass_ctrl.g_lane[lane].u_lane.u_clock_gate.gclk;
    assign gate_enable[LANE0 + lane] = bench.dut.u_pass_ctrl.g_lane[lane].u_lane.u_clock_gate.enable;
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar col = 0; col < COLUMNS; col++) begin : g_col
      assign gated_clock[ENTRY0 + row * COLUMNS + col] = bench.dut.u_solver.u_seq.g_row[row].g_col[col].u_gate.gclk;
      assign gate_enable[ENTRY0 + row * COLUMNS + col] = bench.dut.u_solver.u_seq.g_row[row].g_col[col].u_gate.enable;
    end
  end

  for (genvar slot = 0; slot < LANES; slot++) begin : g_prefetch
    assign gated_clock[PREFETCH0 + slot] = bench.dut.u_pass_ctrl.g_prefetch[slot].u_clock_gate.gclk;
    assign gate_enable[PREFETCH0 + slot] = bench.dut.u_pass_ctrl.g_prefetch[slot].u_clock_gate.enable;
  end

  assign gated_clock[BEST] = bench.dut.u_select.u_best_gate.gclk;
  assign gate_enable[BEST] = bench.dut.u_select.u_best_gate.enable;
  assign gated_clock[RESULT] = bench.dut.u_select.u_result_gate.gclk;
  assign gate_enable[RESULT] = bench.dut.u_select.u_result_gate.enable;

  // Solver frame and engine
  assign gated_clock[FRAME] = bench.dut.u_solver.u_frame_gate.gclk;
  assign gate_enable[FRAME] = bench.dut.u_solver.u_frame_gate.enable;
  assign gated_clock[ENGINE] = bench.dut.u_solver.u_seq.u_engine_gate.gclk;
  assign gate_enable[ENGINE] = bench.dut.u_solver.u_seq.u_engine_gate.enable;

  // Held and pair registers
  assign gated_clock[HELD0 + RAW] = bench.dut.u_raw_buffer.u_held_gate.gclk;
  assign gate_enable[HELD0 + RAW] = bench.dut.u_raw_buffer.u_held_gate.enable;
  assign gated_clock[HELD0 + COMPACT] = bench.dut.u_compact_buffer.u_held_gate.gclk;
  assign gate_enable[HELD0 + COMPACT] = bench.dut.u_compact_buffer.u_held_gate.enable;
  assign gated_clock[PAIR0 + RAW] = bench.dut.u_raw_buffer.u_pair_gate.gclk;
  assign gate_enable[PAIR0 + RAW] = bench.dut.u_raw_buffer.u_pair_gate.enable;
  assign gated_clock[PAIR0 + COMPACT] = bench.dut.u_compact_buffer.u_pair_gate.gclk;
  assign gate_enable[PAIR0 + COMPACT] = bench.dut.u_compact_buffer.u_pair_gate.enable;

  // SRAM gates
  assign gated_clock[RAW_BANK0 + 0] = bench.dut.u_raw_buffer.u_bank0.u_clock_gate.gclk;
  assign gate_enable[RAW_BANK0 + 0] = bench.dut.u_raw_buffer.u_bank0.u_clock_gate.enable;
  assign gated_clock[RAW_BANK0 + 1] = bench.dut.u_raw_buffer.u_bank1.u_clock_gate.gclk;
  assign gate_enable[RAW_BANK0 + 1] = bench.dut.u_raw_buffer.u_bank1.u_clock_gate.enable;
  assign gated_clock[COMPACT_BANK0 + 0] = bench.dut.u_compact_buffer.u_bank0.u_clock_gate.gclk;
  assign gate_enable[COMPACT_BANK0 + 0] = bench.dut.u_compact_buffer.u_bank0.u_clock_gate.enable;
  assign gated_clock[COMPACT_BANK0 + 1] = bench.dut.u_compact_buffer.u_bank1.u_clock_gate.gclk;
  assign gate_enable[COMPACT_BANK0 + 1] = bench.dut.u_compact_buffer.u_bank1.u_clock_gate.enable;
  assign gated_clock[HYP_SRAM] = bench.dut.u_pass_ctrl.u_hyp_sram.u_clock_gate.gclk;
  assign gate_enable[HYP_SRAM] = bench.dut.u_pass_ctrl.u_hyp_sram.u_clock_gate.enable;

  initial begin
    gate_name[BEAT] = "u_ingest.u_beat_gate";
    gate_name[SUM] = "u_ingest.u_sum_gate";
    gate_name[PARAM] = "u_compact.u_param_gate";
    gate_name[PIPE] = "u_compact.u_pipe_gate";
    for (int lane = 0; lane < LANES; lane++) begin
      gate_name[LANE0 + lane] = $sformatf("u_pass_ctrl.g_lane[%0d].u_lane.u_clock_gate", lane);
    end
    for (int row = 0; row < ROWS; row++) begin
      for (int col = 0; col < COLUMNS; col++) begin
        gate_name[ENTRY0 + row * COLUMNS + col] = $sformatf("u_solver.u_seq.g_row[%0d].g_col[%0d].u_gate", row, col);
      end
    end
    for (int slot = 0; slot < LANES; slot++) begin
      gate_name[PREFETCH0 + slot] = $sformatf("u_pass_ctrl.g_prefetch[%0d].u_clock_gate", slot);
    end
    gate_name[BEST] = "u_select.u_best_gate";
    gate_name[RESULT] = "u_select.u_result_gate";
    gate_name[FRAME] = "u_solver.u_frame_gate";
    gate_name[ENGINE] = "u_solver.u_seq.u_engine_gate";
    gate_name[HELD0 + RAW] = "u_raw_buffer.u_held_gate";
    gate_name[HELD0 + COMPACT] = "u_compact_buffer.u_held_gate";
    gate_name[PAIR0 + RAW] = "u_raw_buffer.u_pair_gate";
    gate_name[PAIR0 + COMPACT] = "u_compact_buffer.u_pair_gate";
    for (int bank = 0; bank < BANKS; bank++) begin
      gate_name[RAW_BANK0 + bank] = $sformatf("u_raw_buffer.u_bank%0d.u_clock_gate", bank);
      gate_name[COMPACT_BANK0 + bank] = $sformatf("u_compact_buffer.u_bank%0d.u_clock_gate", bank);
    end
    gate_name[HYP_SRAM] = "u_pass_ctrl.u_hyp_sram.u_clock_gate";
  end

  // BUFFER PORTS
  typedef struct packed {
    logic       wr0_en;
    logic [9:0] wr0_index;
    logic       wr1_en;
    logic [9:0] wr1_index;
    logic       rd_a_en;
    logic [9:0] rd_a_index;
    logic       rd_b_en;
    logic [9:0] rd_b_index;
    logic       rd_c_req;
    logic [9:0] rd_c_index;
  } buffer_ports_t;

  buffer_ports_t buffer_ports [BUFFERS];

  assign buffer_ports[RAW] = {bench.dut.u_raw_buffer.wr0_en, bench.dut.u_raw_buffer.wr0_index,
                              bench.dut.u_raw_buffer.wr1_en, bench.dut.u_raw_buffer.wr1_index,
                              bench.dut.u_raw_buffer.rd_a_en, bench.dut.u_raw_buffer.rd_a_index,
                              bench.dut.u_raw_buffer.rd_b_en, bench.dut.u_raw_buffer.rd_b_index,
                              bench.dut.u_raw_buffer.rd_c_req, bench.dut.u_raw_buffer.rd_c_index};
  assign buffer_ports[COMPACT] = {bench.dut.u_compact_buffer.wr0_en, bench.dut.u_compact_buffer.wr0_index,
                                  bench.dut.u_compact_buffer.wr1_en, bench.dut.u_compact_buffer.wr1_index,
                                  bench.dut.u_compact_buffer.rd_a_en, bench.dut.u_compact_buffer.rd_a_index,
                                  bench.dut.u_compact_buffer.rd_b_en, bench.dut.u_compact_buffer.rd_b_index,
                                  bench.dut.u_compact_buffer.rd_c_req, bench.dut.u_compact_buffer.rd_c_index};

  // HELD AND PAIR REGISTERS
  // Kept here from the ports alone, so that the buffer's own tags are not trusted. The pair register
  // names the odd point of the word that port A last read from a macro.
  logic       held_valid [BUFFERS] = '{default: 1'b0};
  logic [9:0] held_index [BUFFERS] = '{default: '0};
  logic       pair_valid [BUFFERS] = '{default: 1'b0};
  logic [9:0] pair_index [BUFFERS] = '{default: '0};
  logic       pair_load [BUFFERS] = '{default: 1'b0};   // port A read a macro at the edge before

  function automatic int macro_of(input logic [9:0] index);
    return (int'(index) / 2) % BANKS;
  endfunction

  function automatic logic [BANKS-1:0] macro_request(input int buffer, input logic enable, input logic [9:0] index,
                                                    input logic port_a);
    logic [BANKS-1:0] macros;
    logic             held_hit;
    logic             pair_hit;

    macros = '0;
    held_hit = held_valid[buffer] & (held_index[buffer] == index);
    pair_hit = port_a & pair_valid[buffer] & (pair_index[buffer] == index);
    if (enable & ~held_hit & ~pair_hit) macros[macro_of(index)] = 1'b1;
    return macros;
  endfunction

  // A read that the held or pair register holds never goes to a macro, even while the held register
  // takes a new point and the read waits. Whichever port wins a macro, the macro is accessed.
  task automatic access_buffer(input int buffer, input buffer_ports_t ports, input logic reset,
                               output logic [BANKS-1:0] accessed, output logic held_load);
    logic             word_write;
    logic [BANKS-1:0] written;
    logic [BANKS-1:0] port_a;
    logic [BANKS-1:0] port_b;
    logic [BANKS-1:0] port_c;
    logic             port_a_access;

    held_load = ports.wr0_en & ~ports.wr0_index[0];
    word_write = (ports.wr0_en & ports.wr0_index[0]) | (ports.wr0_en & ports.wr1_en);
    written = '0;
    if (word_write) written[macro_of(ports.wr0_index)] = 1'b1;
    port_a = macro_request(buffer, ports.rd_a_en, ports.rd_a_index, 1'b1);
    port_b = macro_request(buffer, ports.rd_b_en, ports.rd_b_index, 1'b0);
    port_c = macro_request(buffer, ports.rd_c_req, ports.rd_c_index, 1'b0);
    accessed = written | port_a | port_b | port_c;
    port_a_access = |(port_a & ~written & ~port_b);

    // Reset clears both tags and wins over a load at the same edge
    pair_load[buffer] = port_a_access & ~reset;
    if (reset) begin
      held_valid[buffer] = 1'b0;
      pair_valid[buffer] = 1'b0;
    end else begin
      if (held_load) begin
        held_valid[buffer] = 1'b1;
        held_index[buffer] = ports.wr0_index;
      end
      if (port_a_access) begin
        pair_valid[buffer] = 1'b1;
        pair_index[buffer] = ports.rd_a_index | 10'd1;
      end else if (word_write) begin
        pair_valid[buffer] = 1'b0;
      end
    end
  endtask

  // RISING EDGES
  // A rise is only recorded here. It is judged half a cycle later, because a gated clock and clk
  // rise in the same time step and their order there is not defined.
  realtime clk_rise_time = -1.0;
  int      clk_rises = 0;
  int      pending_rises [GATES];
  realtime first_rise_time [GATES];
  realtime last_rise_time [GATES];

  always @(posedge bench.clk) begin
    clk_rise_time = $realtime;
    clk_rises++;
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_watch
    always @(posedge gated_clock[gate]) begin
      if (pending_rises[gate] == 0) first_rise_time[gate] = $realtime;
      last_rise_time[gate] = $realtime;
      pending_rises[gate]++;
    end
  end

  // SAMPLES BEFORE THE EDGE
  // The bench changes inputs only on falling clk edges, so the values a quarter period after the
  // falling edge are those that the next rising edge samples.
  logic             reset_sample = 1'b0;
  logic             scan_sample = 1'b0;
  logic             accept_sample = 1'b0;
  logic             read_sample = 1'b0;
  logic [GATES-1:0] enable_sample = '0;
  logic [GATES-1:0] open_expected = '0;

  // Events at the last four edges, cleared by reset like the valids that they stand for
  logic [3:0] beats_in_flight = '0;
  logic [3:0] reads_in_flight = '0;

  task automatic take_sample();
    logic        forced;
    logic [29:0] entry_written;
    logic        system_start;
    logic [BANKS-1:0] accessed [BUFFERS];
    logic        held_load;
    logic        hyp_request;
    logic        slot_returned;
    logic        slot_zeroed;
    string       pass_state;
    logic        lanes_busy;
    string       frame_state;
    logic        frame_accept;

    reset_sample = bench.dut.rst;
    scan_sample = bench.dut.scan_en;
    accept_sample = bench.dut.pt_tvalid & bench.dut.pt_tready;
    read_sample = bench.dut.u_compact.raw_rd_en;
    enable_sample = gate_enable;
    forced = reset_sample | scan_sample;
    entry_written = bench.dut.u_solver.u_seq.ready_set;
    system_start = bench.dut.u_solver.u_seq.start_lid | bench.dut.u_solver.u_seq.start_hyp;

    open_expected[BEAT] = forced | accept_sample;
    open_expected[SUM] = forced | bench.dut.frame_start | (|beats_in_flight);
    open_expected[PARAM] = forced | bench.dut.u_compact.compact_start;
    open_expected[PIPE] = forced | (|reads_in_flight);

    // Lanes
    // States are compared by name so that the monitor does not depend on the state encoding.
    pass_state = bench.dut.u_pass_ctrl.state_q.name();
    lanes_busy = (pass_state == "RUN") | (pass_state == "DRAIN") | bench.dut.u_pass_ctrl.lane_load;
    for (int lane = 0; lane < LANES; lane++) begin
      open_expected[LANE0 + lane] = forced | (~bench.dut.u_pass_ctrl.stall_q & lanes_busy);
    end
    // The specification gives no rule for single matrix entries, so an entry must open exactly when
    // the scoreboard marks it written. Column 5 also loads its constant one at every system start.
    for (int entry = 0; entry < ROWS * COLUMNS; entry++) begin
      open_expected[ENTRY0 + entry] = forced | entry_written[entry] | ((entry % COLUMNS == COLUMNS - 1) & system_start);
    end

    // Prefetch slots
    for (int slot = 0; slot < LANES; slot++) begin
      slot_returned = bench.dut.u_pass_ctrl.fetch_pending_q & (bench.dut.u_pass_ctrl.fetch_pending_slot_q == slot);
      slot_zeroed = bench.dut.u_pass_ctrl.fetch_skip & (bench.dut.u_pass_ctrl.fetch_slot_q == slot);
      open_expected[PREFETCH0 + slot] = forced | slot_returned | slot_zeroed;
    end

    // Selector
    open_expected[BEST] = forced | bench.dut.u_select.take;
    open_expected[RESULT] = forced | bench.dut.u_select.load | (bench.dut.res_tvalid & bench.dut.res_tready);

    // Solver frame and engine
    frame_state = bench.dut.u_solver.state_q.name();
    frame_accept = (frame_state == "FRAME_IDLE") & bench.dut.u_solver.sum_valid;
    open_expected[FRAME] = forced | (frame_state != "FRAME_IDLE") | bench.dut.u_solver.sum_valid;
    open_expected[ENGINE] = forced | frame_accept | (frame_state == "FRAME_LID") | (frame_state == "FRAME_DECIDE")
                          | (frame_state == "FRAME_HYPOTHESES");

    // Held and pair registers
    // The pair register loads at the edge after its macro access, so its expectation is taken before
    // this edge's accesses update the model.
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      open_expected[PAIR0 + buffer] = forced | pair_load[buffer];
      access_buffer(buffer, buffer_ports[buffer], reset_sample, accessed[buffer], held_load);
      open_expected[HELD0 + buffer] = forced | held_load;
    end

    // SRAM gates open only with an access, never for reset
    hyp_request = bench.dut.u_pass_ctrl.hyp_wr_en | bench.dut.u_pass_ctrl.write_request
                | bench.dut.u_pass_ctrl.fetch_read | bench.dut.u_pass_ctrl.hyp_win_req;
    for (int bank = 0; bank < BANKS; bank++) begin
      open_expected[RAW_BANK0 + bank] = scan_sample | accessed[RAW][bank];
      open_expected[COMPACT_BANK0 + bank] = scan_sample | accessed[COMPACT][bank];
    end
    open_expected[HYP_SRAM] = scan_sample | hyp_request;
  endtask

  task automatic advance_model();
    if (reset_sample) begin
      beats_in_flight = '0;
      reads_in_flight = '0;
    end
    else begin
      beats_in_flight = {beats_in_flight[2:0], accept_sample};
      reads_in_flight = {reads_in_flight[2:0], read_sample};
    end
  endtask

  // CHECKS
  int      min_rises = 1;
  bit      armed = 1'b0;
  int      checked_edges = 0;
  int      violations = 0;
  string   first_violation = "";
  int      total_rises [GATES];
  int      free_rises [GATES];                     // outside reset and scan
  int      open_edges [GATES];

  initial void'($value$plusargs("gate_min_rises=%d", min_rises));

  function automatic void violation(input int gate, input string rule, input string detail);
    string line;
    line = $sformatf("time %0.3f ns, clk edge %0d, gate %s, rule %s: %s", clk_rise_time, clk_rises, gate_name[gate], rule, detail);
    if (violations == 0) first_violation = line;
    if (violations < PRINTED_VIOLATIONS) $display("CLOCK GATES VIOLATION %s", line);
    violations++;
  endfunction

  task automatic check_edge();
    bit      forced;
    bit      rose;
    realtime off_time;

    for (int gate = 0; gate < GATES; gate++) begin
      // Reset forces only the register gates open. A macro has no reset, so its gate must stay shut.
      forced = scan_sample | (reset_sample & (gate < SRAM0));
      rose = pending_rises[gate] > 0;
      off_time = first_rise_time[gate] != clk_rise_time ? first_rise_time[gate] : last_rise_time[gate];

      if (rose && off_time != clk_rise_time) begin
        violation(gate, "edge", $sformatf("rose at %0.3f ns, not at the rising clk edge", off_time));
      end
      else if (pending_rises[gate] > 1) begin
        violation(gate, "edge", $sformatf("rose %0d times in one clk cycle", pending_rises[gate]));
      end
      else if (armed) begin
        if (rose && !(enable_sample[gate] | forced)) begin
          violation(gate, "enable", "rose although its enable was clear before the edge");
        end
        else if (rose && !open_expected[gate]) begin
          violation(gate, "hold", gate < SRAM0 ? "opened in a cycle in which its registers must hold"
                                               : "opened at an edge without an access to its macro");
        end
        else if (!rose && open_expected[gate]) begin
          violation(gate, "load", gate < SRAM0 ? "stayed closed in a cycle in which its registers must load"
                                               : "stayed closed at an edge with an access to its macro");
        end
      end

      if (rose) begin
        open_edges[gate]++;
        total_rises[gate] += pending_rises[gate];
        if (!(reset_sample | scan_sample)) free_rises[gate] += pending_rises[gate];
      end
      pending_rises[gate] = 0;
    end
    checked_edges++;
  endtask

  always @(negedge bench.clk) begin
    #(bench.period_ns / 4.0);
    check_edge();
    advance_model();
    take_sample();
    if (reset_sample) armed = 1'b1;
  end

  // VERDICT
  final begin
    string failure;

    failure = "";
    if (min_rises < 1) begin
      failure = $sformatf("gate_min_rises is %0d, it must be at least 1", min_rises);
    end
    else if (!armed || checked_edges == 0) begin
      failure = "no core reset was seen, so no gate was checked";
    end
    else if (violations > 0) begin
      failure = $sformatf("%0d violations, first at %s", violations, first_violation);
    end
    else if (bench.errors != 0) begin
      failure = $sformatf("the main bench reported %0d errors", bench.errors);
    end

    for (int gate = 0; gate < GATES; gate++) begin
      $display("CLOCK GATES COUNT %-42s %8d rises, %8d outside reset", gate_name[gate], total_rises[gate], free_rises[gate]);
      if (failure == "" && free_rises[gate] < min_rises) begin
        failure = $sformatf("gate %s rose %0d times outside reset, fewer than %0d", gate_name[gate], free_rises[gate], min_rises);
      end
    end
    for (int gate = HELD0; gate < SRAM0; gate++) begin
      $display("BUFFER GATE %s open %0d of %0d edges", gate_name[gate], open_edges[gate], checked_edges);
    end
    for (int gate = SRAM0; gate < GATES; gate++) begin
      $display("SRAM GATE %s open %0d of %0d edges", gate_name[gate], open_edges[gate], checked_edges);
    end
    $display("CLOCK GATES %0d clk edges checked, %0d gates, %0d violations", checked_edges, GATES, violations);

    if (failure == "") $display("CLOCK GATES PASS");
    else $display("CLOCK GATES FAIL %s", failure);
  end

endmodule
