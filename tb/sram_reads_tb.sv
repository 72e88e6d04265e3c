`timescale 1ns/1ps

module sram_reads_tb;

  localparam int LANES = ete_pkg::NUM_LANES;
  localparam int BANKS = 4;
  localparam int PRINTED_VIOLATIONS = 10;

  // SRAMs
  localparam int RAW_BANK0 = 0;
  localparam int COMPACT_BANK0 = RAW_BANK0 + BANKS;
  localparam int HYP_SRAM = COMPACT_BANK0 + BANKS;
  localparam int SRAMS = HYP_SRAM + 1;

  // Read ports
  localparam int RAW_A = 0;                        // compaction
  localparam int COMPACT_A = 1;                    // broadcast
  localparam int COMPACT_B = 2;                    // solver samples
  localparam int COMPACT_C = 3;                    // point window
  localparam int HYP_FETCH = 4;                    // prefetch
  localparam int HYP_WINDOW = 5;                   // hypothesis window
  localparam int PORTS = 6;

  // Consumer registers
  localparam int COMPACTION = 0;                   // u_compact p0_point_q
  localparam int SKID = 1;                         // u_pass_ctrl skid_u_q, skid_v_q
  localparam int SAMPLE = 2;                       // u_solver.u_seq sample_data_q
  localparam int POINT_WINDOW = 3;                 // u_csr win_data from the compacted buffer
  localparam int WINDOW = 4;                       // u_csr win_data from the hypothesis SRAM
  localparam int BROADCAST0 = 5;                   // u_stage2_q, v_stage2_q of each lane
  localparam int PREFETCH0 = BROADCAST0 + LANES;   // word_q of each prefetch slot
  localparam int CONSUMERS = PREFETCH0 + LANES;

  // The main bench runs unchanged and keeps its own stimulus and result checks.
  getxo_ete_tb bench ();

  // MACRO PINS
  logic [SRAMS-1:0] macro_ce;
  logic [SRAMS-1:0] macro_we;
  string            sram_name [SRAMS];

  assign macro_ce[RAW_BANK0 + 0] = bench.dut.u_raw_buffer.u_bank0.u_macro.ce_in;
  assign macro_we[RAW_BANK0 + 0] = bench.dut.u_raw_buffer.u_bank0.u_macro.we_in;
  assign macro_ce[RAW_BANK0 + 1] = bench.dut.u_raw_buffer.u_bank1.u_macro.ce_in;
  assign macro_we[RAW_BANK0 + 1] = bench.dut.u_raw_buffer.u_bank1.u_macro.we_in;
  assign macro_ce[RAW_BANK0 + 2] = bench.dut.u_raw_buffer.u_bank2.u_macro.ce_in;
  assign macro_we[RAW_BANK0 + 2] = bench.dut.u_raw_buffer.u_bank2.u_macro.we_in;
  assign macro_ce[RAW_BANK0 + 3] = bench.dut.u_raw_buffer.u_bank3.u_macro.ce_in;
  assign macro_we[RAW_BANK0 + 3] = bench.dut.u_raw_buffer.u_bank3.u_macro.we_in;
  assign macro_ce[COMPACT_BANK0 + 0] = bench.dut.u_compact_buffer.u_bank0.u_macro.ce_in;
  assign macro_we[COMPACT_BANK0 + 0] = bench.dut.u_compact_buffer.u_bank0.u_macro.we_in;
  assign macro_ce[COMPACT_BANK0 + 1] = bench.dut.u_compact_buffer.u_bank1.u_macro.ce_in;
  assign macro_we[COMPACT_BANK0 + 1] = bench.dut.u_compact_buffer.u_bank1.u_macro.we_in;
  assign macro_ce[COMPACT_BANK0 + 2] = bench.dut.u_compact_buffer.u_bank2.u_macro.ce_in;
  assign macro_we[COMPACT_BANK0 + 2] = bench.dut.u_compact_buffer.u_bank2.u_macro.we_in;
  assign macro_ce[COMPACT_BANK0 + 3] = bench.dut.u_compact_buffer.u_bank3.u_macro.ce_in;
  assign macro_we[COMPACT_BANK0 + 3] = bench.dut.u_compact_buffer.u_bank3.u_macro.we_in;
  assign macro_ce[HYP_SRAM] = bench.dut.u_pass_ctrl.u_hyp_sram.u_macro.ce_in;
  assign macro_we[HYP_SRAM] = bench.dut.u_pass_ctrl.u_hyp_sram.u_macro.we_in;

  // NAMES
  string port_name [PORTS];
  string consumer_name [CONSUMERS];

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      sram_name[RAW_BANK0 + bank] = $sformatf("u_raw_buffer.u_bank%0d", bank);
      sram_name[COMPACT_BANK0 + bank] = $sformatf("u_compact_buffer.u_bank%0d", bank);
    end
    sram_name[HYP_SRAM] = "u_pass_ctrl.u_hyp_sram";

    port_name[RAW_A] = "raw read port A";
    port_name[COMPACT_A] = "compacted read port A";
    port_name[COMPACT_B] = "compacted read port B";
    port_name[COMPACT_C] = "compacted read port C";
    port_name[HYP_FETCH] = "prefetch read";
    port_name[HYP_WINDOW] = "window read";

    consumer_name[COMPACTION] = "u_compact.p0_point_q";
    consumer_name[SKID] = "u_pass_ctrl.skid_u_q";
    consumer_name[SAMPLE] = "u_solver.u_seq.sample_data_q";
    consumer_name[POINT_WINDOW] = "u_csr.win_data (points)";
    consumer_name[WINDOW] = "u_csr.win_data (hypotheses)";
    for (int lane = 0; lane < LANES; lane++) begin
      consumer_name[BROADCAST0 + lane] = $sformatf("u_pass_ctrl.g_lane[%0d].u_lane.u_stage2_q", lane);
      consumer_name[PREFETCH0 + lane] = $sformatf("u_pass_ctrl.g_prefetch[%0d].word_q", lane);
    end
  end

  // CONSUMER PORTS
  int consumer_port [CONSUMERS];

  initial begin
    consumer_port[COMPACTION] = RAW_A;
    consumer_port[SKID] = COMPACT_A;
    consumer_port[SAMPLE] = COMPACT_B;
    consumer_port[POINT_WINDOW] = COMPACT_C;
    consumer_port[WINDOW] = HYP_WINDOW;
    for (int lane = 0; lane < LANES; lane++) begin
      consumer_port[BROADCAST0 + lane] = COMPACT_A;
      consumer_port[PREFETCH0 + lane] = HYP_FETCH;
    end
  end

  // GATE ENABLES
  logic [LANES-1:0] lane_gate_enable;
  logic [LANES-1:0] prefetch_gate_enable;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_gate_enable[lane] = bench.dut.u_pass_ctrl.g_lane[lane].u_lane.u_clock_gate.enable;
    assign prefetch_gate_enable[lane] = bench.dut.u_pass_ctrl.g_prefetch[lane].u_clock_gate.enable;
  end

  // SAMPLES BEFORE THE EDGE
  // The bench changes inputs only on falling clk edges, so the values a quarter period after the
  // falling edge are those that the next rising edge samples.
  logic                  reset_sample = 1'b0;
  logic                  scan_sample = 1'b0;
  logic [SRAMS-1:0]      read_sample = '0;
  logic [PORTS-1:0][SRAMS-1:0] port_sample = '0;
  logic [CONSUMERS-1:0]  capture_sample = '0;
  int                    source_sample [CONSUMERS];

  function automatic logic [SRAMS-1:0] point_banks(input logic [BANKS-1:0] take, input int first);
    logic [SRAMS-1:0] banks;
    banks = '0;
    for (int bank = 0; bank < BANKS; bank++) banks[first + bank] = take[bank];
    return banks;
  endfunction

  task automatic take_sample();
    logic window_capture;

    reset_sample = bench.dut.rst;
    scan_sample = bench.dut.scan_en;

    // Reads as the wrapper drives each macro
    read_sample = macro_ce & ~macro_we;

    // Reads by port, after the buffer and hypothesis SRAM arbitration
    port_sample[RAW_A] = point_banks(bench.dut.u_raw_buffer.rd_a_take, RAW_BANK0);
    port_sample[COMPACT_A] = point_banks(bench.dut.u_compact_buffer.rd_a_take, COMPACT_BANK0);
    port_sample[COMPACT_B] = point_banks(bench.dut.u_compact_buffer.rd_b_take, COMPACT_BANK0);
    port_sample[COMPACT_C] = point_banks(bench.dut.u_compact_buffer.rd_c_take, COMPACT_BANK0);
    port_sample[HYP_FETCH] = SRAMS'(bench.dut.u_pass_ctrl.fetch_read) << HYP_SRAM;
    port_sample[HYP_WINDOW] = SRAMS'(bench.dut.u_pass_ctrl.hyp_win_grant) << HYP_SRAM;

    // Compaction stage 0
    // p0_point_q loads at every pipe edge, but only a word that arrives with raw_rd_valid is used.
    capture_sample[COMPACTION] = bench.dut.u_compact.u_pipe_gate.enable & bench.dut.u_compact.raw_rd_valid;
    source_sample[COMPACTION] = RAW_BANK0 + int'(bench.dut.u_raw_buffer.rd_a_bank_q);

    // Broadcast into the lanes and the skid register
    // A lane takes point_rd_data only while the skid register is empty. The skid register takes it at
    // the end of the first stall cycle, and a word without data_valid_q is never used.
    for (int lane = 0; lane < LANES; lane++) begin
      capture_sample[BROADCAST0 + lane] = lane_gate_enable[lane] & bench.dut.u_pass_ctrl.data_valid_q
                                        & ~bench.dut.u_pass_ctrl.skid_full_q;
      source_sample[BROADCAST0 + lane] = COMPACT_BANK0 + int'(bench.dut.u_compact_buffer.rd_a_bank_q);
    end
    capture_sample[SKID] = bench.dut.u_pass_ctrl.stall_q & ~bench.dut.u_pass_ctrl.skid_full_q
                         & bench.dut.u_pass_ctrl.data_valid_q;
    source_sample[SKID] = COMPACT_BANK0 + int'(bench.dut.u_compact_buffer.rd_a_bank_q);

    // Solver samples
    capture_sample[SAMPLE] = bench.dut.u_solver.u_seq.u_engine_gate.enable & bench.dut.u_solver.sample_valid;
    source_sample[SAMPLE] = COMPACT_BANK0 + int'(bench.dut.u_compact_buffer.rd_b_bank_q);

    // Register window
    window_capture = bench.dut.u_csr.win_state.name() == "WIN_CAPTURE";
    capture_sample[POINT_WINDOW] = window_capture & bench.dut.u_csr.core_sel;
    source_sample[POINT_WINDOW] = COMPACT_BANK0 + int'(bench.dut.u_compact_buffer.rd_c_bank_q);
    capture_sample[WINDOW] = window_capture & ~bench.dut.u_csr.core_sel;
    source_sample[WINDOW] = HYP_SRAM;

    // Prefetch slots
    for (int slot = 0; slot < LANES; slot++) begin
      capture_sample[PREFETCH0 + slot] = prefetch_gate_enable[slot] & bench.dut.u_pass_ctrl.fetch_pending_q
                                       & (int'(bench.dut.u_pass_ctrl.fetch_pending_slot_q) == slot);
      source_sample[PREFETCH0 + slot] = HYP_SRAM;
    end
  endtask

  // COUNTS
  int captures [CONSUMERS];
  int sram_captures [SRAMS];
  int sram_reads [SRAMS];
  int last_read_edge [SRAMS];

  initial begin
    for (int sram = 0; sram < SRAMS; sram++) last_read_edge[sram] = -1;
  end

  // CHECKS
  bit                          armed = 1'b0;
  bit                          previous_scan = 1'b0;
  logic [SRAMS-1:0]            previous_read = '0;
  logic [PORTS-1:0][SRAMS-1:0] previous_port = '0;
  int                          checked_edges = 0;
  int                          violations = 0;
  string                       first_violation = "";

  function automatic void violation(input int consumer, input string detail);
    string line;
    line = $sformatf("time %0.3f ns, edge %0d, %s: %s", $realtime, checked_edges, consumer_name[consumer], detail);
    if (violations == 0) first_violation = line;
    if (violations < PRINTED_VIOLATIONS) $display("SRAM READS VIOLATION %s", line);
    violations++;
  endfunction

  task automatic check_edge();
    int sram;
    int port;
    string age;

    // A capture must follow a read of its SRAM by its own port at the edge before
    if (armed && !scan_sample && !previous_scan) begin
      for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
        if (!capture_sample[consumer]) continue;
        sram = source_sample[consumer];
        port = consumer_port[consumer];
        captures[consumer]++;
        sram_captures[sram]++;
        if (!previous_read[sram]) begin
          if (last_read_edge[sram] < 0) age = "never read before";
          else age = $sformatf("last read %0d edges earlier", checked_edges - last_read_edge[sram]);
          violation(consumer, $sformatf("took %s with no read at the edge before, %s", sram_name[sram], age));
        end else if (!previous_port[port][sram]) begin
          violation(consumer, $sformatf("took %s at the edge after a read that was not the %s", sram_name[sram],
                                        port_name[port]));
        end
      end
    end

    for (int index = 0; index < SRAMS; index++) begin
      if (read_sample[index]) begin
        sram_reads[index]++;
        last_read_edge[index] = checked_edges;
      end
    end
    previous_read = read_sample;
    previous_port = port_sample;
    previous_scan = scan_sample;
    checked_edges++;
  endtask

  always @(negedge bench.clk) begin
    #(bench.period_ns / 4.0);
    check_edge();
    take_sample();
    if (reset_sample) armed = 1'b1;
  end

  // VERDICT
  function automatic int lane_total(input int first);
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += captures[first + lane];
    return total;
  endfunction

  final begin
    string failure;
    string totals;

    failure = "";
    if (!armed || checked_edges == 0) failure = "no core reset was seen, so no capture was checked";
    else if (violations > 0) failure = $sformatf("%0d violations, first at %s", violations, first_violation);
    else if (bench.errors != 0) failure = $sformatf("the main bench reported %0d errors", bench.errors);

    totals = "";
    for (int bank = 0; bank < BANKS; bank++) begin
      totals = {totals, $sformatf(" raw_bank%0d=%0d", bank, sram_captures[RAW_BANK0 + bank])};
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      totals = {totals, $sformatf(" compact_bank%0d=%0d", bank, sram_captures[COMPACT_BANK0 + bank])};
    end
    totals = {totals, $sformatf(" hyp_sram=%0d compaction=%0d skid=%0d sample=%0d point_window=%0d window=%0d",
                                sram_captures[HYP_SRAM], captures[COMPACTION], captures[SKID], captures[SAMPLE],
                                captures[POINT_WINDOW], captures[WINDOW])};
    totals = {totals, $sformatf(" broadcast=%0d prefetch=%0d", lane_total(BROADCAST0), lane_total(PREFETCH0))};
    $display("SRAM READS TOTALS%s", totals);

    for (int sram = 0; sram < SRAMS; sram++) begin
      $display("SRAM READS %s: %0d reads, %0d captures", sram_name[sram], sram_reads[sram], sram_captures[sram]);
    end
    $display("SRAM READS %0d clk edges checked, %0d violations", checked_edges, violations);
    if (failure == "") $display("SRAM READS PASS");
    else $display("SRAM READS FAIL %s", failure);
  end

endmodule
