`timescale 1ns/1ps

module interrupt_edges_tb;

  localparam int PENDING = 0;
  localparam int BLINK = 1;
  localparam int BLINK_BIT = 118;                  // blink flag in beat 1
  localparam int PRINTED_VIOLATIONS = 10;
  localparam int NONE = -1;

  // The main bench runs unchanged and keeps its own stimulus and result checks.
  getxo_ete_tb bench ();

  // SAMPLES
  // A sample is taken a quarter period after the falling clk edge. The registers then hold what
  // rising edge n left, and rst_n holds the level that edge n + 1 samples.
  int         edge_number = 0;
  logic [1:0] flags;                               // blink pending, pending
  logic [1:0] enable;                              // IRQ_ENABLE
  logic       irq;
  logic       beat0_shown;
  logic       beat1_shown;
  logic       beat1_blink;
  logic       held_blink;

  logic [1:0] flags_before;
  logic [1:0] enable_before;
  logic [1:0] enable_two_before;
  logic       irq_before;
  logic       beat0_before = 1'b0;
  logic [1:0] reset_input = 2'b11;                 // rst_n at the last two samples

  task automatic take_sample();
    edge_number = bench.cycle;
    flags = {bench.dut.u_csr.blink_pending, bench.dut.u_csr.irq_pending};
    enable = {bench.dut.u_csr.blink_irq_enable, bench.dut.u_csr.irq_enable};
    irq = bench.irq;
    beat0_shown = bench.res_tvalid === 1'b1 && bench.res_tlast === 1'b0;
    beat1_shown = bench.res_tvalid === 1'b1 && bench.res_tlast === 1'b1;
    beat1_blink = bench.res_tdata[BLINK_BIT];
    held_blink = bench.dut.u_select.beat1_q[BLINK_BIT];
  endtask

  // RESULT UNDER CHECK
  // V is the edge after which beat 0 of a result is first shown. Its flags are judged at V + 1, and
  // the blink part once beat 1 shows the blink flag.
  int         result_edge = NONE;
  int         last_result_edge = NONE;
  bit         set_seen = 1'b0;
  logic [1:0] flags_at_result;
  logic [1:0] flags_at_set;
  logic       result_held_blink;

  // CHECKS
  bit         armed = 1'b0;
  int         checked_edges = 0;
  int         violations = 0;
  string      first_violation = "";
  string      flag_name [2] = '{"pending", "blink pending"};

  int results = 0;
  int set_edges = 0;
  int reset_skipped = 0;
  int pending_rises = 0;
  int blink_sets = 0;
  int blink_rises = 0;
  int blink_held = 0;
  int irq_rises = 0;

  function automatic void violation(input string rule, input string detail);
    string line;
    line = $sformatf("clk edge %0d, rule %s: %s", edge_number, rule, detail);
    if (violations == 0) first_violation = line;
    if (violations < PRINTED_VIOLATIONS) $display("INTERRUPT EDGES VIOLATION %s", line);
    violations++;
  endfunction

  function automatic string edge_name(input bit result_starts);
    if (result_starts) return "at V, the edge that shows beat 0";
    if (last_result_edge == NONE) return "with no result shown since the run began";
    return $sformatf("at V + %0d of the result shown at edge %0d", edge_number - last_result_edge, last_result_edge);
  endfunction

  function automatic void judge_blink(input logic blink, input bit from_port);
    if ($isunknown(blink)) begin
      violation("unknown", $sformatf("blink flag of the result shown at edge %0d is unknown", result_edge));
    end
    else if (blink) begin
      blink_sets++;
      if (!from_port) blink_held++;
      if (!flags_at_set[BLINK]) begin
        violation("set", $sformatf("blink pending clear at V + 1 after a blink result shown at edge %0d", result_edge));
      end
      else if (!flags_at_result[BLINK]) begin
        blink_rises++;
      end
    end
    else if (!flags_at_result[BLINK] && flags_at_set[BLINK]) begin
      violation("rise", $sformatf("blink pending rose at V + 1 of the result shown at edge %0d, whose blink flag is 0", result_edge));
    end
    result_edge = NONE;
    set_seen = 1'b0;
  endfunction

  task automatic check_sample();
    bit reset_acted;
    bit result_starts;
    bit set_edge;
    bit enable_changed;

    // A reset input sampled low at edge n - 1 acts at edge n.
    reset_acted = reset_input[1] == 1'b0;
    result_starts = beat0_shown && !beat0_before;

    if (!armed) begin
      if (reset_acted && !$isunknown(enable)) armed = 1'b1;
      return;
    end
    checked_edges++;

    if ($isunknown({flags, enable, irq, bench.res_tvalid, bench.res_tlast})) begin
      violation("unknown", $sformatf("flags %b, IRQ_ENABLE %b, irq %b, res_tvalid %b, res_tlast %b", flags, enable, irq,
                                     bench.res_tvalid, bench.res_tlast));
      return;
    end

    // irq level
    if (irq !== |(flags & enable_before)) begin
      violation("irq", $sformatf("irq %b with flags %b after the edge and IRQ_ENABLE %b before it", irq, flags, enable_before));
    end

    // Set edge of the result
    set_edge = 1'b0;
    if (result_edge != NONE && !set_seen && edge_number == result_edge + 1) begin
      if (reset_acted) begin
        reset_skipped++;
        result_edge = NONE;
      end
      else begin
        set_edge = 1'b1;
        set_seen = 1'b1;
        set_edges++;
        flags_at_result = flags_before;
        flags_at_set = flags;
        if (!flags[PENDING]) violation("set", $sformatf("pending clear at V + 1 after the result shown at edge %0d", result_edge));
        else if (!flags_before[PENDING]) pending_rises++;
        if (!irq_before && irq) irq_rises++;
      end
    end

    // Rises away from V + 1
    for (int flag = 0; flag < 2; flag++) begin
      if (!flags_before[flag] && flags[flag] && !set_edge) begin
        violation("rise", $sformatf("%s rose %s", flag_name[flag], edge_name(result_starts)));
      end
    end
    enable_changed = enable_before != enable_two_before;
    if (!irq_before && irq && !set_edge && !enable_changed) begin
      violation("rise", $sformatf("irq rose %s, with no IRQ_ENABLE change one edge before", edge_name(result_starts)));
    end

    // Blink flag of the result
    // A result that a core reset abandons before beat 1 is judged by the blink flag in its holding register.
    if (set_seen && beat1_shown) begin
      judge_blink(beat1_blink, 1'b1);
    end
    else if (set_seen && (reset_acted || result_starts)) begin
      judge_blink(result_held_blink, 1'b0);
    end

    if (result_starts) begin
      if (result_edge != NONE) violation("result", $sformatf("beat 0 shown again before the set edge of the result at edge %0d", result_edge));
      result_edge = edge_number;
      last_result_edge = edge_number;
      set_seen = 1'b0;
      result_held_blink = held_blink;
      results++;
    end
  endtask

  always @(negedge bench.clk) begin
    #(bench.period_ns / 4.0);
    take_sample();
    check_sample();
    flags_before = flags;
    enable_two_before = enable_before;
    enable_before = enable;
    irq_before = irq;
    beat0_before = beat0_shown;
    reset_input = {reset_input[0], bench.rst_n};
  end

  // VERDICT
  final begin
    string failure;

    // A result still in the holding register at the end takes its blink flag from there.
    if (result_edge != NONE && set_seen) judge_blink(result_held_blink, 1'b0);

    failure = "";
    if (!armed || checked_edges == 0) begin
      failure = "no core reset was seen, so no edge was checked";
    end
    else if (result_edge != NONE) begin
      failure = $sformatf("the run ended before the set edge of the result shown at edge %0d", result_edge);
    end
    else if (violations > 0) begin
      failure = $sformatf("%0d violations, first at %s", violations, first_violation);
    end
    else if (bench.errors != 0) begin
      failure = $sformatf("the main bench reported %0d errors", bench.errors);
    end

    $display("INTERRUPT EDGES %0d clk edges checked, %0d results, %0d set edges at V + 1, %0d skipped by a core reset",
             checked_edges, results, set_edges, reset_skipped);
    $display("INTERRUPT EDGES pending set %0d times, rising at V + 1 %0d times", set_edges, pending_rises);
    $display("INTERRUPT EDGES blink pending set %0d times (%0d blink flags from the holding register), rising at V + 1 %0d times",
             blink_sets, blink_held, blink_rises);
    $display("INTERRUPT EDGES irq rising at V + 1 %0d times", irq_rises);
    $display("INTERRUPT EDGES TOTALS results=%0d set_edges=%0d reset_skipped=%0d pending_rises=%0d blink_sets=%0d blink_rises=%0d blink_held=%0d irq_rises=%0d",
             results, set_edges, reset_skipped, pending_rises, blink_sets, blink_rises, blink_held, irq_rises);

    if (failure == "") $display("INTERRUPT EDGES PASS");
    else $display("INTERRUPT EDGES FAIL %s", failure);
  end

endmodule
