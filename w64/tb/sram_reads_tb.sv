`timescale 1ns/1ps

module sram_reads_tb;

  localparam int LANES = ete_pkg::NUM_LANES;
  localparam int BANKS = 2;
  localparam int BUFFERS = 2;
  localparam int RAW = 0;
  localparam int COMPACT = 1;
  localparam int POINTS = 1024;
  localparam int PRINTED_VIOLATIONS = 10;
  localparam int NONE = -1;

  // Sources of read data: the five macros, then the held and pair register of each buffer
  localparam int RAW_BANK0 = 0;
  localparam int COMPACT_BANK0 = RAW_BANK0 + BANKS;
  localparam int HYP_SRAM = COMPACT_BANK0 + BANKS;
  localparam int MACROS = HYP_SRAM + 1;
  localparam int HELD0 = MACROS;                   // raw, then compacted buffer
  localparam int PAIR0 = HELD0 + BUFFERS;
  localparam int SOURCES = PAIR0 + BUFFERS;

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
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;

  assign macro_ce[RAW_BANK0 + 0] = bench.dut.u_raw_buffer.u_bank0.u_macro.ce_in;
  assign macro_we[RAW_BANK0 + 0] = bench.dut.u_raw_buffer.u_bank0.u_macro.we_in;
  assign macro_ce[RAW_BANK0 + 1] = bench.dut.u_raw_buffer.u_bank1.u_macro.ce_in;
  assign macro_we[RAW_BANK0 + 1] = bench.dut.u_raw_buffer.u_bank1.u_macro.we_in;
  assign macro_ce[COMPACT_BANK0 + 0] = bench.dut.u_compact_buffer.u_bank0.u_macro.ce_in;
  assign macro_we[COMPACT_BANK0 + 0] = bench.dut.u_compact_buffer.u_bank0.u_macro.we_in;
  assign macro_ce[COMPACT_BANK0 + 1] = bench.dut.u_compact_buffer.u_bank1.u_macro.ce_in;
  assign macro_we[COMPACT_BANK0 + 1] = bench.dut.u_compact_buffer.u_bank1.u_macro.we_in;
  assign macro_ce[HYP_SRAM] = bench.dut.u_pass_ctrl.u_hyp_sram.u_macro.ce_in;
  assign macro_we[HYP_SRAM] = bench.dut.u_pass_ctrl.u_hyp_sram.u_macro.we_in;

  // BUFFER PORTS
  typedef struct packed {
    logic        wr0_en;
    logic [9:0]  wr0_index;
    logic [31:0] wr0_data;
    logic        wr1_en;
    logic [9:0]  wr1_index;
    logic [31:0] wr1_data;
    logic        rd_a_en;
    logic [9:0]  rd_a_index;
    logic        rd_b_en;
    logic [9:0]  rd_b_index;
    logic        rd_c_req;
    logic [9:0]  rd_c_index;
  } buffer_ports_t;

  buffer_ports_t buffer_ports [BUFFERS];
  logic [31:0]   port_data [PORTS];

  assign buffer_ports[RAW] = {bench.dut.u_raw_buffer.wr0_en, bench.dut.u_raw_buffer.wr0_index,
                              bench.dut.u_raw_buffer.wr0_data, bench.dut.u_raw_buffer.wr1_en,
                              bench.dut.u_raw_buffer.wr1_index, bench.dut.u_raw_buffer.wr1_data,
                              bench.dut.u_raw_buffer.rd_a_en, bench.dut.u_raw_buffer.rd_a_index,
                              bench.dut.u_raw_buffer.rd_b_en, bench.dut.u_raw_buffer.rd_b_index,
                              bench.dut.u_raw_buffer.rd_c_req, bench.dut.u_raw_buffer.rd_c_index};
  assign buffer_ports[COMPACT] = {bench.dut.u_compact_buffer.wr0_en, bench.dut.u_compact_buffer.wr0_index,
                                  bench.dut.u_compact_buffer.wr0_data, bench.dut.u_compact_buffer.wr1_en,
                                  bench.dut.u_compact_buffer.wr1_index, bench.dut.u_compact_buffer.wr1_data,
                                  bench.dut.u_compact_buffer.rd_a_en, bench.dut.u_compact_buffer.rd_a_index,
                                  bench.dut.u_compact_buffer.rd_b_en, bench.dut.u_compact_buffer.rd_b_index,
                                  bench.dut.u_compact_buffer.rd_c_req, bench.dut.u_compact_buffer.rd_c_index};

  assign port_data[RAW_A] = bench.dut.u_raw_buffer.rd_a_data;
  assign port_data[COMPACT_A] = bench.dut.u_compact_buffer.rd_a_data;
  assign port_data[COMPACT_B] = bench.dut.u_compact_buffer.rd_b_data;
  assign port_data[COMPACT_C] = bench.dut.u_compact_buffer.rd_c_data;
  assign port_data[HYP_FETCH] = '0;
  assign port_data[HYP_WINDOW] = '0;

  // NAMES
  string source_name [SOURCES];
  string source_key [SOURCES];
  string port_name [PORTS];
  string consumer_name [CONSUMERS];

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      source_name[RAW_BANK0 + bank] = $sformatf("u_raw_buffer.u_bank%0d", bank);
      source_name[COMPACT_BANK0 + bank] = $sformatf("u_compact_buffer.u_bank%0d", bank);
      source_key[RAW_BANK0 + bank] = $sformatf("raw_bank%0d", bank);
      source_key[COMPACT_BANK0 + bank] = $sformatf("compact_bank%0d", bank);
    end
    source_name[HYP_SRAM] = "u_pass_ctrl.u_hyp_sram";
    source_name[HELD0 + RAW] = "u_raw_buffer held register";
    source_name[HELD0 + COMPACT] = "u_compact_buffer held register";
    source_name[PAIR0 + RAW] = "u_raw_buffer pair register";
    source_name[PAIR0 + COMPACT] = "u_compact_buffer pair register";
    source_key[HYP_SRAM] = "hyp_sram";
    source_key[HELD0 + RAW] = "raw_held";
    source_key[HELD0 + COMPACT] = "compact_held";
    source_key[PAIR0 + RAW] = "raw_pair";
    source_key[PAIR0 + COMPACT] = "compact_pair";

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

  // BUFFER MODEL
  // Contents, held and pair registers of each buffer, kept from the ports alone. A point is known from
  // its write until the next core reset, after which the interface leaves both buffers undefined.
  logic        held_valid [BUFFERS] = '{default: 1'b0};
  logic [9:0]  held_index [BUFFERS] = '{default: '0};
  logic [31:0] held_data [BUFFERS] = '{default: '0};
  logic        held_known [BUFFERS] = '{default: 1'b0};
  logic        pair_valid [BUFFERS] = '{default: 1'b0};
  logic [9:0]  pair_index [BUFFERS] = '{default: '0};
  logic [31:0] pair_data [BUFFERS] = '{default: '0};
  logic        pair_known [BUFFERS] = '{default: 1'b0};
  logic [31:0] point_data [BUFFERS][POINTS];
  logic        point_known [BUFFERS][POINTS];

  initial begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int index = 0; index < POINTS; index++) point_known[buffer][index] = 1'b0;
    end
  end

  // What each port's read at this edge returns at the next: source, data and whether the data is known
  int          read_source [PORTS];
  logic [31:0] read_data [PORTS];
  logic        read_known [PORTS];

  function automatic int macro_of(input int buffer, input logic [9:0] index);
    return (buffer == RAW ? RAW_BANK0 : COMPACT_BANK0) + (int'(index) / 2) % BANKS;
  endfunction

  function automatic void serve(input int port, input int source, input logic [31:0] data, input logic known);
    read_source[port] = source;
    read_data[port] = data;
    read_known[port] = known;
  endfunction

  // Writes win a macro, then port B, then port A, then port C. The held register serves a read of its
  // point on any port, except at an edge at which it takes a new one, and the pair register serves
  // port A, except at an edge at which the macro of its word is written. Neither needs the macro.
  // A read that either register holds but does not serve waits, as against a write.
  task automatic access_buffer(input int buffer, input buffer_ports_t ports, input logic reset);
    logic       word_write;
    logic       held_load;
    int         written;
    logic [2:0] enable;
    logic [9:0] index [3];
    int         port [3];
    int         request [3];
    logic [2:0] held_hit;
    logic [2:0] pair_hit;
    logic       wins;
    logic       port_a_access;

    held_load = ports.wr0_en & ~ports.wr0_index[0];
    word_write = (ports.wr0_en & ports.wr0_index[0]) | (ports.wr0_en & ports.wr1_en);
    written = word_write ? macro_of(buffer, ports.wr0_index) : NONE;
    enable = {ports.rd_c_req, ports.rd_b_en, ports.rd_a_en};
    index = '{ports.rd_a_index, ports.rd_b_index, ports.rd_c_index};
    if (buffer == RAW) port = '{RAW_A, NONE, NONE};
    else port = '{COMPACT_A, COMPACT_B, COMPACT_C};

    // Reads from the state before the edge
    for (int read = 0; read < 3; read++) begin
      held_hit[read] = enable[read] & held_valid[buffer] & (held_index[buffer] == index[read]);
      pair_hit[read] = (read == 0) & enable[read] & pair_valid[buffer] & (pair_index[buffer] == index[read]);
      request[read] = enable[read] & ~held_hit[read] & ~pair_hit[read] ? macro_of(buffer, index[read]) : NONE;
    end
    for (int read = 0; read < 3; read++) begin
      if (port[read] == NONE) continue;
      if (held_hit[read]) begin
        serve(port[read], held_load ? NONE : HELD0 + buffer, held_data[buffer], held_known[buffer]);
      end else if (pair_hit[read]) begin
        serve(port[read], macro_of(buffer, index[read]) == written ? NONE : PAIR0 + buffer, pair_data[buffer],
              pair_known[buffer]);
      end else if (request[read] != NONE) begin
        case (read)
          0: wins = request[0] != written && request[0] != request[1];
          1: wins = request[1] != written;
          default: wins = request[2] != written && request[2] != request[1] && request[2] != request[0];
        endcase
        serve(port[read], wins ? request[read] : NONE, point_data[buffer][index[read]],
              point_known[buffer][index[read]]);
      end else begin
        serve(port[read], NONE, '0, 1'b0);
      end
    end
    port_a_access = request[0] != NONE && request[0] != written && request[0] != request[1];

    // Pair register from the word that port A reads, before this edge's write
    if (port_a_access) begin
      pair_valid[buffer] = 1'b1;
      pair_index[buffer] = ports.rd_a_index | 10'd1;
      pair_data[buffer] = point_data[buffer][ports.rd_a_index | 10'd1];
      pair_known[buffer] = point_known[buffer][ports.rd_a_index | 10'd1];
    end else if (word_write) begin
      pair_valid[buffer] = 1'b0;
    end

    // A word takes both ports' points, or the odd point with the held point below it
    if (ports.wr0_en & ports.wr1_en) begin
      point_data[buffer][ports.wr0_index] = ports.wr0_data;
      point_known[buffer][ports.wr0_index] = 1'b1;
      point_data[buffer][ports.wr1_index] = ports.wr1_data;
      point_known[buffer][ports.wr1_index] = 1'b1;
    end else if (word_write) begin
      point_data[buffer][ports.wr0_index] = ports.wr0_data;
      point_known[buffer][ports.wr0_index] = 1'b1;
      point_data[buffer][ports.wr0_index & ~10'd1] = held_data[buffer];
      point_known[buffer][ports.wr0_index & ~10'd1] = held_known[buffer];
    end
    if (held_load) begin
      held_valid[buffer] = 1'b1;
      held_index[buffer] = ports.wr0_index;
      held_data[buffer] = ports.wr0_data;
      held_known[buffer] = 1'b1;
    end

    if (reset) begin
      held_valid[buffer] = 1'b0;
      held_known[buffer] = 1'b0;
      pair_valid[buffer] = 1'b0;
      pair_known[buffer] = 1'b0;
      for (int point = 0; point < POINTS; point++) point_known[buffer][point] = 1'b0;
    end
  endtask

  // SAMPLES BEFORE THE EDGE
  // The bench changes inputs only on falling clk edges, so the values a quarter period after the
  // falling edge are those that the next rising edge samples.
  logic                 reset_sample = 1'b0;
  logic                 scan_sample = 1'b0;
  logic [MACROS-1:0]    macro_read_sample = '0;
  logic [CONSUMERS-1:0] capture_sample = '0;
  logic [31:0]          data_sample [PORTS];

  task automatic take_sample();
    logic window_capture;

    reset_sample = bench.dut.rst;
    scan_sample = bench.dut.scan_en;

    // Reads as the wrappers drive each macro
    macro_read_sample = macro_ce & ~macro_we;

    // Reads by port, from the buffer model and the hypothesis SRAM arbitration
    access_buffer(RAW, buffer_ports[RAW], reset_sample);
    access_buffer(COMPACT, buffer_ports[COMPACT], reset_sample);
    serve(HYP_FETCH, bench.dut.u_pass_ctrl.fetch_read ? HYP_SRAM : NONE, '0, 1'b0);
    serve(HYP_WINDOW, bench.dut.u_pass_ctrl.hyp_win_grant ? HYP_SRAM : NONE, '0, 1'b0);
    for (int port = 0; port < PORTS; port++) data_sample[port] = port_data[port];

    // Compaction stage 0
    // p0_point_q loads at every pipe edge, but only a word that arrives with raw_rd_valid is used.
    capture_sample[COMPACTION] = bench.dut.u_compact.u_pipe_gate.enable & bench.dut.u_compact.raw_rd_valid;

    // Broadcast into the lanes and the skid register
    // A lane takes point_rd_data only while the skid register is empty. The skid register takes it at
    // the end of the first stall cycle, and a word without data_valid_q is never used.
    for (int lane = 0; lane < LANES; lane++) begin
      capture_sample[BROADCAST0 + lane] = lane_gate_enable[lane] & bench.dut.u_pass_ctrl.data_valid_q
                                        & ~bench.dut.u_pass_ctrl.skid_full_q;
    end
    capture_sample[SKID] = bench.dut.u_pass_ctrl.stall_q & ~bench.dut.u_pass_ctrl.skid_full_q
                         & bench.dut.u_pass_ctrl.data_valid_q;

    // Solver samples
    capture_sample[SAMPLE] = bench.dut.u_solver.u_seq.u_engine_gate.enable & bench.dut.u_solver.sample_valid;

    // Register window
    window_capture = bench.dut.u_csr.win_state.name() == "WIN_CAPTURE";
    capture_sample[POINT_WINDOW] = window_capture & bench.dut.u_csr.core_sel;
    capture_sample[WINDOW] = window_capture & ~bench.dut.u_csr.core_sel;

    // Prefetch slots
    for (int slot = 0; slot < LANES; slot++) begin
      capture_sample[PREFETCH0 + slot] = prefetch_gate_enable[slot] & bench.dut.u_pass_ctrl.fetch_pending_q
                                       & (int'(bench.dut.u_pass_ctrl.fetch_pending_slot_q) == slot);
    end
  endtask

  // COUNTS
  int captures [CONSUMERS];
  int source_captures [SOURCES];
  int source_reads [SOURCES];
  int last_read_edge [PORTS];
  int compared = 0;
  int unknown = 0;

  initial begin
    for (int port = 0; port < PORTS; port++) last_read_edge[port] = -1;
  end

  // CHECKS
  bit                armed = 1'b0;
  bit                previous_scan = 1'b0;
  logic [MACROS-1:0] previous_macro_read = '0;
  int                previous_source [PORTS];
  logic [31:0]       previous_data [PORTS];
  logic              previous_known [PORTS];
  int                checked_edges = 0;
  int                violations = 0;
  string             first_violation = "";

  initial begin
    for (int port = 0; port < PORTS; port++) previous_source[port] = NONE;
  end

  function automatic void violation(input int consumer, input string detail);
    string line;
    line = $sformatf("time %0.3f ns, edge %0d, %s: %s", $realtime, checked_edges, consumer_name[consumer], detail);
    if (violations == 0) first_violation = line;
    if (violations < PRINTED_VIOLATIONS) $display("SRAM READS VIOLATION %s", line);
    violations++;
  endfunction

  task automatic check_edge();
    int    source;
    int    port;
    string age;

    // A capture must follow a read that its own port was served at the edge before, by a macro that
    // was read there or by the held or pair register, and must take that read's data.
    if (armed && !scan_sample && !previous_scan) begin
      for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
        if (!capture_sample[consumer]) continue;
        port = consumer_port[consumer];
        source = previous_source[port];
        captures[consumer]++;
        if (source == NONE) begin
          if (last_read_edge[port] < 0) age = "never served before";
          else age = $sformatf("last served %0d edges earlier", checked_edges - last_read_edge[port]);
          violation(consumer, $sformatf("took data with no read of the %s served at the edge before, %s",
                                        port_name[port], age));
          continue;
        end
        source_captures[source]++;
        if (source < MACROS && !previous_macro_read[source]) begin
          violation(consumer, $sformatf("took %s at the edge after a read by the %s that the macro did not see",
                                        source_name[source], port_name[port]));
        end else if (source != HYP_SRAM && !previous_known[port]) begin
          unknown++;
        end else if (source != HYP_SRAM) begin
          compared++;
          if (data_sample[port] !== previous_data[port]) begin
            violation(consumer, $sformatf("took %08h from the %s, but %s held %08h", data_sample[port],
                                          port_name[port], source_name[source], previous_data[port]));
          end
        end
      end
    end

    for (int index = 0; index < PORTS; index++) begin
      if (read_source[index] != NONE) last_read_edge[index] = checked_edges;
      if (read_source[index] >= MACROS) source_reads[read_source[index]]++;
    end
    for (int index = 0; index < MACROS; index++) begin
      if (macro_read_sample[index]) source_reads[index]++;
    end
    previous_macro_read = macro_read_sample;
    previous_source = read_source;
    previous_data = read_data;
    previous_known = read_known;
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
    for (int source = 0; source < SOURCES; source++) begin
      totals = {totals, $sformatf(" %s=%0d", source_key[source], source_captures[source])};
    end
    totals = {totals, $sformatf(" compaction=%0d skid=%0d sample=%0d point_window=%0d window=%0d",
                                captures[COMPACTION], captures[SKID], captures[SAMPLE], captures[POINT_WINDOW],
                                captures[WINDOW])};
    totals = {totals, $sformatf(" broadcast=%0d prefetch=%0d", lane_total(BROADCAST0), lane_total(PREFETCH0))};
    $display("SRAM READS TOTALS%s", totals);

    for (int source = 0; source < SOURCES; source++) begin
      $display("SRAM READS %s: %0d reads, %0d captures", source_name[source], source_reads[source],
               source_captures[source]);
    end
    $display("SRAM READS data of %0d captures compared, %0d captures of data written before a reset or never",
             compared, unknown);
    $display("SRAM READS %0d clk edges checked, %0d violations", checked_edges, violations);
    if (failure == "") $display("SRAM READS PASS");
    else $display("SRAM READS FAIL %s", failure);
  end

endmodule
