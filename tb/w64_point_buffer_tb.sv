`timescale 1ps / 1ps

module w64_point_buffer_tb;

  localparam int BUFFERS = 2;
  localparam int RAW = 0;
  localparam int COMPACT = 1;
  localparam int MACROS = 2;
  localparam int POINTS = 1024;
  localparam int WORDS = 256;
  localparam int RESET_CYCLES = 8;
  localparam int PRINTED_ERRORS = 20;

  // Sources of a read
  localparam int NONE = 0;
  localparam int FROM_MACRO = 1;
  localparam int FROM_HELD = 2;
  localparam int FROM_PAIR = 3;
  localparam int LOST = 4;                       // no valid, no access

  // CLOCK
  logic clk = 1'b0;
  int   edge_number = 0;

  always begin
    #400;
    clk = 1'b1;
    edge_number++;
    #400;
    clk = 1'b0;
  end

  // PORTS
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;

  logic        wr0_en [BUFFERS];
  logic [9:0]  wr0_index [BUFFERS];
  logic [31:0] wr0_data [BUFFERS];
  logic        wr1_en [BUFFERS];
  logic [9:0]  wr1_index [BUFFERS];
  logic [31:0] wr1_data [BUFFERS];
  logic        rd_a_en [BUFFERS];
  logic [9:0]  rd_a_index [BUFFERS];
  logic [31:0] rd_a_data [BUFFERS];
  logic        rd_a_valid [BUFFERS];
  logic        rd_b_en [BUFFERS];
  logic [9:0]  rd_b_index [BUFFERS];
  logic [31:0] rd_b_data [BUFFERS];
  logic        rd_b_valid [BUFFERS];
  logic        rd_c_req [BUFFERS];
  logic [9:0]  rd_c_index [BUFFERS];
  logic        rd_c_grant [BUFFERS];
  logic [31:0] rd_c_data [BUFFERS];
  logic        rd_c_valid [BUFFERS];

  ete_point_buffer u_raw_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr0_en     (wr0_en[RAW]),
    .wr0_index  (wr0_index[RAW]),
    .wr0_data   (wr0_data[RAW]),
    .wr1_en     (wr1_en[RAW]),
    .wr1_index  (wr1_index[RAW]),
    .wr1_data   (wr1_data[RAW]),
    .rd_a_en    (rd_a_en[RAW]),
    .rd_a_index (rd_a_index[RAW]),
    .rd_a_data  (rd_a_data[RAW]),
    .rd_a_valid (rd_a_valid[RAW]),
    .rd_b_en    (rd_b_en[RAW]),
    .rd_b_index (rd_b_index[RAW]),
    .rd_b_data  (rd_b_data[RAW]),
    .rd_b_valid (rd_b_valid[RAW]),
    .rd_c_req   (rd_c_req[RAW]),
    .rd_c_index (rd_c_index[RAW]),
    .rd_c_grant (rd_c_grant[RAW]),
    .rd_c_data  (rd_c_data[RAW]),
    .rd_c_valid (rd_c_valid[RAW])
  );

  ete_point_buffer u_compact_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr0_en     (wr0_en[COMPACT]),
    .wr0_index  (wr0_index[COMPACT]),
    .wr0_data   (wr0_data[COMPACT]),
    .wr1_en     (wr1_en[COMPACT]),
    .wr1_index  (wr1_index[COMPACT]),
    .wr1_data   (wr1_data[COMPACT]),
    .rd_a_en    (rd_a_en[COMPACT]),
    .rd_a_index (rd_a_index[COMPACT]),
    .rd_a_data  (rd_a_data[COMPACT]),
    .rd_a_valid (rd_a_valid[COMPACT]),
    .rd_b_en    (rd_b_en[COMPACT]),
    .rd_b_index (rd_b_index[COMPACT]),
    .rd_b_data  (rd_b_data[COMPACT]),
    .rd_b_valid (rd_b_valid[COMPACT]),
    .rd_c_req   (rd_c_req[COMPACT]),
    .rd_c_index (rd_c_index[COMPACT]),
    .rd_c_grant (rd_c_grant[COMPACT]),
    .rd_c_data  (rd_c_data[COMPACT]),
    .rd_c_valid (rd_c_valid[COMPACT])
  );

  // PROBES
  // Bit 2b + m is macro m of buffer b.
  logic [3:0] macro_clock;
  logic [3:0] macro_enable;
  logic [1:0] held_clock;
  logic [1:0] pair_clock;
  logic [1:0] held_valid_bit;
  logic [1:0] pair_valid_bit;

  assign macro_clock[0] = u_raw_buffer.u_bank0.u_macro.clk;
  assign macro_clock[1] = u_raw_buffer.u_bank1.u_macro.clk;
  assign macro_clock[2] = u_compact_buffer.u_bank0.u_macro.clk;
  assign macro_clock[3] = u_compact_buffer.u_bank1.u_macro.clk;
  assign macro_enable[0] = u_raw_buffer.u_bank0.u_macro.ce_in;
  assign macro_enable[1] = u_raw_buffer.u_bank1.u_macro.ce_in;
  assign macro_enable[2] = u_compact_buffer.u_bank0.u_macro.ce_in;
  assign macro_enable[3] = u_compact_buffer.u_bank1.u_macro.ce_in;
  assign held_clock[RAW] = u_raw_buffer.u_held_gate.gclk;
  assign held_clock[COMPACT] = u_compact_buffer.u_held_gate.gclk;
  assign pair_clock[RAW] = u_raw_buffer.u_pair_gate.gclk;
  assign pair_clock[COMPACT] = u_compact_buffer.u_pair_gate.gclk;
  assign held_valid_bit[RAW] = u_raw_buffer.held_valid_q;
  assign held_valid_bit[COMPACT] = u_compact_buffer.held_valid_q;
  assign pair_valid_bit[RAW] = u_raw_buffer.pair_valid_q;
  assign pair_valid_bit[COMPACT] = u_compact_buffer.pair_valid_q;

  int macro_edges [4];
  int held_edges [2];
  int pair_edges [2];

  for (genvar gate = 0; gate < 4; gate++) begin : g_macro_edges
    initial macro_edges[gate] = 0;
    always @(posedge macro_clock[gate]) macro_edges[gate]++;
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_register_edges
    initial begin
      held_edges[buffer] = 0;
      pair_edges[buffer] = 0;
    end
    always @(posedge held_clock[buffer]) held_edges[buffer]++;
    always @(posedge pair_clock[buffer]) pair_edges[buffer]++;
  end

  // CHECKS
  int    check_passes [string];
  int    check_fails [string];
  int    errors = 0;

  function automatic void check(input string name, input bit condition, input string message);
    if (!check_passes.exists(name)) begin
      check_passes[name] = 0;
      check_fails[name] = 0;
    end
    if (condition) begin
      check_passes[name]++;
    end else begin
      check_fails[name]++;
      errors++;
      if (errors <= PRINTED_ERRORS) $display("W64 BUFFER ERROR %s edge %0d: %s", name, edge_number, message);
    end
  endfunction

  function automatic string buffer_name(input int buffer);
    return buffer == RAW ? "raw" : "compacted";
  endfunction

  // REFERENCE
  // Two views per buffer. The point view is what the interface promises: the last value written to
  // each point, or unknown. The store view follows the plan's storage: both macros, the held register
  // and the pair register, and predicts every source, valid, grant and macro access.
  logic [31:0] point_value [BUFFERS][POINTS];
  bit          point_known [BUFFERS][POINTS];

  logic [31:0] store [BUFFERS][MACROS][WORDS][2];
  bit          store_known [BUFFERS][MACROS][WORDS][2];

  bit          held_valid [BUFFERS];
  int          held_index [BUFFERS];
  logic [31:0] held_data [BUFFERS];
  bit          held_paired [BUFFERS];             // its odd partner was written after it

  bit          pair_valid [BUFFERS];
  int          pair_index [BUFFERS];              // the odd point
  logic [31:0] pair_data [BUFFERS];
  bit          pair_known [BUFFERS];
  bit          loading [BUFFERS];                 // port A accessed a macro at the last edge
  int          loading_index [BUFFERS];
  logic [31:0] loading_data [BUFFERS];
  bit          loading_known [BUFFERS];

  // The plan leaves the pair register's state open after a write that reaches no macro, and after a
  // write at the edge at which it loads. Port A is kept off its point until the next load.
  bit          pair_open [BUFFERS];

  bit          model_lost [BUFFERS];              // state unknown after shift mode, until a reset

  int          lost_points [BUFFERS];
  int          lost_index [BUFFERS];
  int          lost_at_survivor [BUFFERS];

  function automatic int macro_of(input int index);
    return (index / 2) % 2;
  endfunction

  function automatic int word_of(input int index);
    return index / 4;
  endfunction

  function automatic void clear_model();
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int index = 0; index < POINTS; index++) point_known[buffer][index] = 1'b0;
      for (int macro = 0; macro < MACROS; macro++)
        for (int word = 0; word < WORDS; word++) store_known[buffer][macro][word] = '{1'b0, 1'b0};
      held_valid[buffer] = 1'b0;
      pair_valid[buffer] = 1'b0;
      loading[buffer] = 1'b0;
      pair_open[buffer] = 1'b0;
      model_lost[buffer] = 1'b0;
    end
  endfunction

  // PREDICTION
  // Set before each edge from the inputs and the model, then compared and applied after it.
  typedef struct {
    int          source;
    int          index;
    logic [31:0] data;
    bit          known;
  } read_t;

  read_t       next_read [BUFFERS][3];          // ports A, B, C
  bit          next_access [BUFFERS][MACROS];
  bit          next_write [BUFFERS][MACROS];
  bit          next_held_load [BUFFERS];
  bit          next_pair_load [BUFFERS];
  read_t       returned [BUFFERS][3];
  bit          returned_valid [BUFFERS][3];
  int          edges_before [4];
  int          held_before [2];
  int          pair_before [2];

  function automatic read_t predict_read(input int buffer, input int port, input bit enable, input int index,
                                         input bit held_load, input bit pair_allowed);
    read_t read;
    bit in_held;
    read.source = NONE;
    read.index = index;
    read.data = 'x;
    read.known = 1'b0;
    if (!enable) return read;
    in_held = held_valid[buffer] && held_index[buffer] == index;
    if (in_held && held_load) begin
      read.source = LOST;
    end else if (in_held) begin
      read.source = FROM_HELD;
      read.data = held_data[buffer];
      read.known = 1'b1;
    end else if (pair_allowed && index % 2 == 1 && loading[buffer] && loading_index[buffer] == index) begin
      read.source = FROM_PAIR;
      read.data = loading_data[buffer];
      read.known = loading_known[buffer];
    end else if (pair_allowed && index % 2 == 1 && !loading[buffer] && pair_valid[buffer] &&
                 pair_index[buffer] == index) begin
      read.source = FROM_PAIR;
      read.data = pair_data[buffer];
      read.known = pair_known[buffer];
    end else begin
      read.source = FROM_MACRO;
      read.data = store[buffer][macro_of(index)][word_of(index)][index % 2];
      read.known = store_known[buffer][macro_of(index)][word_of(index)][index % 2];
    end
    return read;
  endfunction

  function automatic void predict(input int buffer);
    bit   held_load;
    bit   word_write;
    int   write_macro;
    bit   taken [MACROS];
    read_t read;
    bit   enables [3];
    int   indices [3];

    held_load = wr0_en[buffer] && !wr0_index[buffer][0];
    word_write = wr0_en[buffer] && (wr1_en[buffer] || wr0_index[buffer][0]);
    write_macro = macro_of(int'(wr0_index[buffer]));
    for (int macro = 0; macro < MACROS; macro++) begin
      next_write[buffer][macro] = word_write && write_macro == macro;
      next_access[buffer][macro] = next_write[buffer][macro];
      taken[macro] = next_write[buffer][macro];
    end
    next_held_load[buffer] = held_load;

    // Port order B, A, C is the priority order on each macro.
    enables = '{rd_a_en[buffer], rd_b_en[buffer], rd_c_req[buffer]};
    indices = '{int'(rd_a_index[buffer]), int'(rd_b_index[buffer]), int'(rd_c_index[buffer])};
    for (int rank = 0; rank < 3; rank++) begin
      int port;
      port = rank == 0 ? 1 : rank == 1 ? 0 : 2;
      read = predict_read(buffer, port, enables[port] === 1'b1, indices[port], held_load, port == 0);
      if (read.source == FROM_MACRO) begin
        if (taken[macro_of(read.index)]) begin
          read.source = LOST;
        end
        next_access[buffer][macro_of(read.index)] = 1'b1;
        taken[macro_of(read.index)] = 1'b1;
      end
      next_read[buffer][port] = read;
    end
    next_pair_load[buffer] = loading[buffer];
  endfunction

  // APPLY
  function automatic void apply(input int buffer);
    bit word_write;
    int write_macro;
    int write_word;
    logic [31:0] low;
    logic [31:0] high;
    bit any_write;
    bit write_at_load;

    word_write = next_write[buffer][0] || next_write[buffer][1];
    any_write = wr0_en[buffer] || wr1_en[buffer];
    write_at_load = loading[buffer] && any_write;

    // Pair register: a load in flight lands at this edge, and an access here loads at the next one.
    if (loading[buffer]) begin
      pair_valid[buffer] = 1'b1;
      pair_index[buffer] = loading_index[buffer];
      pair_data[buffer] = loading_data[buffer];
      pair_known[buffer] = loading_known[buffer];
    end
    if (any_write) begin
      if (word_write && !write_at_load) begin
        pair_valid[buffer] = 1'b0;
        pair_open[buffer] = 1'b0;
      end else if (pair_valid[buffer]) begin
        pair_open[buffer] = 1'b1;
      end
    end
    loading[buffer] = 1'b0;
    if (next_read[buffer][0].source == FROM_MACRO) begin
      int index;
      index = next_read[buffer][0].index | 1;
      loading[buffer] = 1'b1;
      loading_index[buffer] = index;
      loading_data[buffer] = store[buffer][macro_of(index)][word_of(index)][1];
      loading_known[buffer] = store_known[buffer][macro_of(index)][word_of(index)][1];
      pair_open[buffer] = 1'b0;
    end

    // Writes
    if (word_write) begin
      write_macro = macro_of(int'(wr0_index[buffer]));
      write_word = word_of(int'(wr0_index[buffer]));
      if (wr1_en[buffer]) begin
        low = wr0_data[buffer];
        high = wr1_data[buffer];
      end else begin
        low = held_data[buffer];
        high = wr0_data[buffer];
      end
      store[buffer][write_macro][write_word][0] = low;
      store[buffer][write_macro][write_word][1] = high;
      store_known[buffer][write_macro][write_word] = '{1'b1, 1'b1};
    end
    if (next_held_load[buffer]) begin
      // A held point whose partner never came is lost when the next even point replaces it.
      if (held_valid[buffer] && !held_paired[buffer] && held_index[buffer] != int'(wr0_index[buffer])) begin
        point_known[buffer][held_index[buffer]] = 1'b0;
        lost_points[buffer]++;
        lost_index[buffer] = held_index[buffer];
        lost_at_survivor[buffer] = int'(wr0_index[buffer]);
      end
      held_valid[buffer] = 1'b1;
      held_index[buffer] = int'(wr0_index[buffer]);
      held_data[buffer] = wr0_data[buffer];
      held_paired[buffer] = wr1_en[buffer];
    end else if (word_write && held_valid[buffer] && held_index[buffer] + 1 == int'(wr0_index[buffer])) begin
      held_paired[buffer] = 1'b1;
    end
    if (wr0_en[buffer]) begin
      point_value[buffer][wr0_index[buffer]] = wr0_data[buffer];
      point_known[buffer][wr0_index[buffer]] = 1'b1;
    end
    if (wr1_en[buffer]) begin
      point_value[buffer][wr1_index[buffer]] = wr1_data[buffer];
      point_known[buffer][wr1_index[buffer]] = 1'b1;
    end

    // The core reset clears both valid bits. The macros keep their words, and the interface leaves
    // every point undefined.
    if (rst) begin
      held_valid[buffer] = 1'b0;
      pair_valid[buffer] = 1'b0;
      loading[buffer] = 1'b0;
      pair_open[buffer] = 1'b0;
      for (int index = 0; index < POINTS; index++) point_known[buffer][index] = 1'b0;
    end
  endfunction

  // COUNTERS
  int served [BUFFERS][3][5];                     // buffer, port, source
  int accesses [BUFFERS][MACROS];

  // STEP
  // The stimulus sets its inputs 200 ps after a rising edge and looks at the outputs there. The
  // checker predicts the next edge from those inputs after the falling edge, checks the grant, the
  // chip enables and the returned data before the rising edge, and the valids, gate edges and macro
  // accesses 100 ps after it, while the inputs of that edge are still applied.
  task automatic step();
    @(posedge clk);
    #200;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      #100;
      prepare_edge();
      check_before_edge();
      #250;
      check_returned("late");
      @(posedge clk);
      #100;
      check_after_edge();
    end
  end

  function automatic void prepare_edge();
    for (int gate = 0; gate < 4; gate++) edges_before[gate] = macro_edges[gate];
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      held_before[buffer] = held_edges[buffer];
      pair_before[buffer] = pair_edges[buffer];
      predict(buffer);
    end
  endfunction

  function automatic void check_before_edge();
    if (scan_en) return;
    check_returned("early");
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (model_lost[buffer]) continue;
      for (int macro = 0; macro < MACROS; macro++) begin
        check("macro_enable", macro_enable[2 * buffer + macro] === next_access[buffer][macro],
              $sformatf("%s macro %0d ce_in %b, expected %b", buffer_name(buffer), macro,
                        macro_enable[2 * buffer + macro], next_access[buffer][macro]));
      end
      if (rd_c_req[buffer]) begin
        bit granted;
        granted = next_read[buffer][2].source inside {FROM_MACRO, FROM_HELD};
        check("window_grant", rd_c_grant[buffer] === granted,
              $sformatf("%s window read of point %0d: grant %b, expected %b (source %0d)", buffer_name(buffer),
                        rd_c_index[buffer], rd_c_grant[buffer], granted, next_read[buffer][2].source));
      end else begin
        check("window_grant", rd_c_grant[buffer] === 1'b0, $sformatf("%s grant without a request", buffer_name(buffer)));
      end
    end
  endfunction

  function automatic void check_returned(input string when);
    logic [31:0] data;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (model_lost[buffer]) continue;
      for (int port = 0; port < 3; port++) begin
        if (!returned_valid[buffer][port] || !returned[buffer][port].known) continue;
        data = port == 0 ? rd_a_data[buffer] : port == 1 ? rd_b_data[buffer] : rd_c_data[buffer];
        check("read_data", data === returned[buffer][port].data,
              $sformatf("%s port %s point %0d (%s): %h, expected %h from source %0d", buffer_name(buffer),
                        port == 0 ? "A" : port == 1 ? "B" : "C", returned[buffer][port].index, when, data,
                        returned[buffer][port].data, returned[buffer][port].source));
      end
    end
  endfunction

  function automatic void check_after_edge();
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      bit valid [3];
      bit held_open;
      bit pair_open_gate;

      if (scan_en) begin
        for (int macro = 0; macro < MACROS; macro++)
          check("case_108_shift_open", macro_edges[2 * buffer + macro] - edges_before[2 * buffer + macro] == 1,
                $sformatf("%s macro %0d not clocked in shift mode", buffer_name(buffer), macro));
        check("case_108_shift_open", held_edges[buffer] - held_before[buffer] == 1 &&
              pair_edges[buffer] - pair_before[buffer] == 1,
              $sformatf("%s held or pair gate closed in shift mode", buffer_name(buffer)));
        model_lost[buffer] = 1'b1;
        for (int port = 0; port < 3; port++) returned_valid[buffer][port] = 1'b0;
        continue;
      end
      if (model_lost[buffer]) begin
        if (rst) begin
          apply(buffer);
          model_lost[buffer] = 1'b0;
        end
        for (int port = 0; port < 3; port++) returned_valid[buffer][port] = 1'b0;
        continue;
      end

      // Macro accesses and register gates
      for (int macro = 0; macro < MACROS; macro++) begin
        int edges;
        edges = macro_edges[2 * buffer + macro] - edges_before[2 * buffer + macro];
        check("macro_access", edges == int'(next_access[buffer][macro]),
              $sformatf("%s macro %0d clocked %0d times, expected %0d", buffer_name(buffer), macro, edges,
                        next_access[buffer][macro]));
        if (next_access[buffer][macro]) accesses[buffer][macro]++;
      end
      held_open = rst || next_held_load[buffer];
      pair_open_gate = rst || next_pair_load[buffer];
      check("register_gates", held_edges[buffer] - held_before[buffer] == int'(held_open),
            $sformatf("%s held gate %0d edges, expected %0d", buffer_name(buffer),
                      held_edges[buffer] - held_before[buffer], held_open));
      check("register_gates", pair_edges[buffer] - pair_before[buffer] == int'(pair_open_gate),
            $sformatf("%s pair gate %0d edges, expected %0d", buffer_name(buffer),
                      pair_edges[buffer] - pair_before[buffer], pair_open_gate));

      // Valids. A reset edge clears them whatever was read.
      for (int port = 0; port < 3; port++) begin
        int source;
        source = next_read[buffer][port].source;
        valid[port] = !rst && source inside {FROM_MACRO, FROM_HELD, FROM_PAIR};
        if (source != NONE) served[buffer][port][source]++;
      end
      check("read_valid", rd_a_valid[buffer] === valid[0],
            $sformatf("%s port A point %0d: valid %b, expected %b (source %0d)", buffer_name(buffer),
                      next_read[buffer][0].index, rd_a_valid[buffer], valid[0], next_read[buffer][0].source));
      check("read_valid", rd_b_valid[buffer] === valid[1],
            $sformatf("%s port B point %0d: valid %b, expected %b (source %0d)", buffer_name(buffer),
                      next_read[buffer][1].index, rd_b_valid[buffer], valid[1], next_read[buffer][1].source));
      check("read_valid", rd_c_valid[buffer] === valid[2],
            $sformatf("%s port C point %0d: valid %b, expected %b (source %0d)", buffer_name(buffer),
                      next_read[buffer][2].index, rd_c_valid[buffer], valid[2], next_read[buffer][2].source));

      // The plan's answer must be one that the interface allows: the point's value before the edge, or
      // the one written at it.
      for (int port = 0; port < 3; port++) begin
        read_t read;
        read = next_read[buffer][port];
        if (valid[port] && read.known && point_known[buffer][read.index]) begin
          bit written_now;
          written_now = (wr0_en[buffer] && wr0_index[buffer] == read.index && wr0_data[buffer] == read.data) ||
                        (wr1_en[buffer] && wr1_index[buffer] == read.index && wr1_data[buffer] == read.data);
          check("interface_value", read.data == point_value[buffer][read.index] || written_now,
                $sformatf("%s point %0d: the plan returns %h where the interface holds %h", buffer_name(buffer),
                          read.index, read.data, point_value[buffer][read.index]));
        end
        returned[buffer][port] = read;
        returned_valid[buffer][port] = valid[port];
      end

      apply(buffer);
    end
    check_returned("after the edge");
  endfunction

  // STIMULUS HELPERS
  function automatic void idle(input int buffer);
    wr0_en[buffer] = 1'b0;
    wr1_en[buffer] = 1'b0;
    rd_a_en[buffer] = 1'b0;
    rd_b_en[buffer] = 1'b0;
    rd_c_req[buffer] = 1'b0;
  endfunction

  function automatic void idle_all();
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      idle(buffer);
      wr0_index[buffer] = '0;
      wr1_index[buffer] = '0;
      wr0_data[buffer] = '0;
      wr1_data[buffer] = '0;
      rd_a_index[buffer] = '0;
      rd_b_index[buffer] = '0;
      rd_c_index[buffer] = '0;
    end
  endfunction

  function automatic void write_beat(input int beat, input logic [31:0] even, input logic [31:0] odd);
    wr0_en[RAW] = 1'b1;
    wr0_index[RAW] = 10'(2 * beat);
    wr0_data[RAW] = even;
    wr1_en[RAW] = 1'b1;
    wr1_index[RAW] = 10'(2 * beat + 1);
    wr1_data[RAW] = odd;
  endfunction

  function automatic void write_survivor(input int index, input logic [31:0] data);
    wr0_en[COMPACT] = 1'b1;
    wr0_index[COMPACT] = 10'(index);
    wr0_data[COMPACT] = data;
  endfunction

  function automatic int compacted_accesses();
    return accesses[COMPACT][0] + accesses[COMPACT][1];
  endfunction

  // WINDOW AGENT
  // Port C follows the register block: a request stays up with its index until the grant, and the
  // next one starts at least three cycles later. Reads go to random points below the limit.
  bit window_on = 1'b0;
  int window_limit = 1;
  bit window_active = 1'b0;
  int window_index = 0;
  int window_pause = 0;
  int window_wait = 0;
  int window_reads = 0;
  int window_wait_max = 0;

  function automatic void window_stop();
    window_on = 1'b0;
    window_active = 1'b0;
    window_pause = 0;
  endfunction

  function automatic void window_drive();
    rd_c_req[COMPACT] = 1'b0;
    if (window_active && returned_valid[COMPACT][2]) begin
      window_active = 1'b0;
      window_pause = 3;
      window_reads++;
    end
    if (window_pause > 0) begin
      window_pause--;
      return;
    end
    if (!window_active && window_on && $urandom_range(3) == 0) begin
      window_active = 1'b1;
      window_wait = 0;
      window_index = $urandom_range(window_limit - 1);
    end
    if (window_active) begin
      rd_c_req[COMPACT] = 1'b1;
      rd_c_index[COMPACT] = 10'(window_index);
      window_wait++;
      if (window_wait > window_wait_max) window_wait_max = window_wait;
    end
  endfunction

  function automatic void idle_keep_window();
    idle(RAW);
    idle(COMPACT);
    window_drive();
  endfunction

  task automatic idle_steps(input int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      idle_keep_window();
      step();
    end
  endtask

  // RAW BUFFER
  // Ingest writes a beat per cycle or every other cycle, and compaction reads every point in order,
  // one per cycle. The first beat of the next frame is written four edges after the last read at the
  // earliest, as raw_released, pt_tready and the beat register place it.
  int previous_beats = 0;

  task automatic raw_frame(input int beats, input bit sparse, input int dropped_beats, output int frame_accesses);
    int counted;
    logic [31:0] points [POINTS];

    counted = accesses[RAW][0] + accesses[RAW][1];
    for (int beat = 0; beat < beats + dropped_beats; beat++) begin
      idle_keep_window();
      if (beat < beats) begin
        points[2 * beat] = $urandom;
        points[2 * beat + 1] = $urandom;
        write_beat(beat, points[2 * beat], points[2 * beat + 1]);
      end
      step();
      if (sparse && $urandom_range(1) == 0) idle_steps(1);
    end
    idle_steps(2 + $urandom_range(6));

    for (int index = 0; index < 2 * beats; index++) begin
      idle_keep_window();
      rd_a_en[RAW] = 1'b1;
      rd_a_index[RAW] = 10'(index);
      step();
      check("case_89_raw_first_try", rd_a_valid[RAW] === 1'b1 && rd_a_data[RAW] === points[index],
            $sformatf("raw read %0d of %0d: valid %b data %h, expected %h", index, 2 * beats, rd_a_valid[RAW],
                      rd_a_data[RAW], points[index]));
      if (index == 2 * beats - 1 && beats == previous_beats)
        check("case_91_raw_pair_cleared", rd_a_valid[RAW] === 1'b1 && rd_a_data[RAW] === points[index],
              $sformatf("last raw point %0d of a frame as long as the one before reads %h, expected %h", index,
                        rd_a_data[RAW], points[index]));
    end
    idle_steps(3);
    frame_accesses = accesses[RAW][0] + accesses[RAW][1] - counted;
    check("case_89_raw_accesses", frame_accesses == 2 * beats,
          $sformatf("raw frame of %0d beats: %0d macro accesses, expected %0d", beats, frame_accesses, 2 * beats));
    previous_beats = beats;
  endtask

  // COMPACTED BUFFER
  // Compaction writes survivor i at index i, at most one per cycle, with gaps where points fail.
  int          survivors = 0;
  logic [31:0] frame_points [POINTS];

  task automatic compact_frame(input int count, input int gap_chance);
    for (int index = 0; index < count; index++) begin
      while ($urandom_range(99) < gap_chance) idle_steps(1);
      idle_keep_window();
      frame_points[index] = $urandom;
      write_survivor(index, frame_points[index]);
      step();
    end
    survivors = count;
    idle_steps(4);
  endtask

  // Points 0 to N - 1 through the window once the frame's result is held.
  task automatic window_dump(input string name);
    int index;
    int waited;
    window_stop();
    index = 0;
    waited = 0;
    while (index < survivors) begin
      idle(RAW);
      idle(COMPACT);
      rd_c_req[COMPACT] = 1'b1;
      rd_c_index[COMPACT] = 10'(index);
      step();
      if (returned_valid[COMPACT][2]) begin
        check(name, rd_c_data[COMPACT] === frame_points[index],
              $sformatf("window point %0d of %0d: %h, expected %h", index, survivors, rd_c_data[COMPACT],
                        frame_points[index]));
        index++;
        waited = 0;
      end else begin
        waited++;
        check(name, waited < 64, $sformatf("window read of point %0d never granted", index));
        if (waited >= 64) break;
      end
    end
  endtask

  // Samples never, sometimes or mostly on the held point
  localparam int HELD_NEVER = 0;
  localparam int HELD_SOMETIMES = 1;
  localparam int HELD_MOSTLY = 2;

  function automatic int pick_sample(input int held_choice);
    int held;
    int index;
    held = held_valid[COMPACT] && held_index[COMPACT] < survivors ? held_index[COMPACT] : -1;
    if (held >= 0 && held_choice == HELD_MOSTLY && $urandom_range(3) != 0) return held;
    if (held >= 0 && held_choice == HELD_SOMETIMES && $urandom_range(7) == 0) return held;
    do index = $urandom_range(survivors - 1); while (index == held && survivors > 1);
    return index;
  endfunction

  // The solver's sample reads before scoring, each valid at its first try.
  task automatic sample_reads(input int count, input int held_choice);
    for (int sample = 0; sample < count; sample++) begin
      int index;
      idle_keep_window();
      index = pick_sample(held_choice);
      rd_b_en[COMPACT] = 1'b1;
      rd_b_index[COMPACT] = 10'(index);
      step();
      check("case_101_sample_first_try", rd_b_valid[COMPACT] === 1'b1 && rd_b_data[COMPACT] === frame_points[index],
            $sformatf("sample read of point %0d: valid %b data %h, expected %h", index, rd_b_valid[COMPACT],
                      rd_b_data[COMPACT], frame_points[index]));
      if (held_valid[COMPACT] && index == held_index[COMPACT] && survivors % 2 == 1)
        check("case_101_sample_held", returned[COMPACT][1].source == FROM_HELD && !next_access[COMPACT][0] && !next_access[COMPACT][1],
              $sformatf("sample of held point %0d from source %0d", index, returned[COMPACT][1].source));
      if ($urandom_range(3) == 0) idle_steps(1 + $urandom_range(3));
    end
  endtask

  // SCORING PASSES
  // The pass controller reads one point per cycle. A stall cycle reads nothing on port A and carries a
  // sample read on port B. The word read at the edge that starts a stall must stay on port A's data
  // through the stall cycle, because the skid register takes it at the end of that cycle, and the
  // data check of the step holds it to that up to the edge.
  int stall_cover [3][3];                         // port A source (macro, pair, held) by sample target
  int stall_words = 0;
  int burst_budget = -1;                          // -1: bursts at random

  // The first sample of a burst goes to the macro just read, to the other macro or to the held point.
  function automatic int pick_stall_sample(input int held_choice, input int broadcast_index);
    int choice;
    int index;
    if (broadcast_index < 0 || held_choice == HELD_NEVER) return pick_sample(held_choice);
    choice = $urandom_range(3);
    if (choice == 0 && held_valid[COMPACT] && held_index[COMPACT] < survivors) return held_index[COMPACT];
    for (int attempt = 0; attempt < 32; attempt++) begin
      index = $urandom_range(survivors - 1);
      if (held_valid[COMPACT] && index == held_index[COMPACT]) continue;
      if (choice == 1 && macro_of(index) == macro_of(broadcast_index)) return index;
      if (choice >= 2 && macro_of(index) != macro_of(broadcast_index)) return index;
    end
    return pick_sample(held_choice);
  endfunction

  function automatic string stall_case(input int source);
    return source == 1 ? "case_99_stall_pair" : source == 2 ? "case_100_stall_held" : "case_98_stall_macro";
  endfunction

  task automatic stall_burst(input int length, input int held_choice);
    int source;
    source = -1;
    for (int cycle = 0; cycle < length; cycle++) begin
      int index;
      int broadcast;
      idle_keep_window();
      broadcast = cycle == 0 && returned_valid[COMPACT][0] ? returned[COMPACT][0].index : -1;
      index = pick_stall_sample(held_choice, broadcast);
      rd_b_en[COMPACT] = 1'b1;
      rd_b_index[COMPACT] = 10'(index);
      if (broadcast >= 0) begin
        int target;
        target = held_valid[COMPACT] && held_index[COMPACT] == index ? 2 : macro_of(index);
        source = returned[COMPACT][0].source == FROM_PAIR ? 1 : returned[COMPACT][0].source == FROM_HELD ? 2 : 0;
        stall_cover[source][target]++;
        stall_words++;
      end
      step();
      check(stall_case(source), rd_b_valid[COMPACT] === 1'b1 && rd_b_data[COMPACT] === frame_points[index],
            $sformatf("stall sample of point %0d: valid %b data %h, expected %h", index, rd_b_valid[COMPACT],
                      rd_b_data[COMPACT], frame_points[index]));
    end
  endtask

  task automatic score_passes(input int passes, input int stall_chance, input int held_choice);
    for (int pass = 0; pass < passes; pass++) begin
      int next;
      next = 0;
      while (next < survivors) begin
        // The held point is broadcast at most once a pass, so a stall is placed after it more often.
        if (burst_budget > 0 ? next % 256 == 100 :
            burst_budget < 0 && stall_chance > 0 && ($urandom_range(99) < stall_chance ||
            (returned_valid[COMPACT][0] && returned[COMPACT][0].source == FROM_HELD && $urandom_range(1) == 0))) begin
          stall_burst(burst_budget > 0 ? 5 : $urandom_range(1) ? 1 : 5, held_choice);
          if (burst_budget > 0) burst_budget--;
        end
        idle_keep_window();
        rd_a_en[COMPACT] = 1'b1;
        rd_a_index[COMPACT] = 10'(next);
        step();
        check("broadcast_word", rd_a_valid[COMPACT] === 1'b1 && rd_a_data[COMPACT] === frame_points[next],
              $sformatf("broadcast point %0d: valid %b data %h, expected %h", next, rd_a_valid[COMPACT],
                        rd_a_data[COMPACT], frame_points[next]));
        next++;
      end
      // Drain and score writes, with the solver still sampling
      for (int cycle = 0; cycle < 12; cycle++) begin
        if (burst_budget < 0 && $urandom_range(99) < stall_chance) begin
          stall_burst(1, held_choice);
        end else begin
          idle_steps(1);
        end
      end
    end
  endtask

  // FRAMES OF THE COMPACTED BUFFER
  // A frame writes one word per pair, and leaves the held register on its last even survivor.
  task automatic compacted_case(input int count, input string name);
    int counted;
    int held_before_frame;
    window_stop();
    counted = compacted_accesses();
    held_before_frame = held_index[COMPACT];
    compact_frame(count, 30);
    check(name, compacted_accesses() - counted == count / 2,
          $sformatf("%0d survivors written with %0d macro accesses, expected %0d", count,
                    compacted_accesses() - counted, count / 2));
    if (count == 0)
      check(name, held_index[COMPACT] == held_before_frame, "the held register changed in a frame without survivors");
    else
      check(name, held_index[COMPACT] == (count % 2 ? count - 1 : count - 2),
            $sformatf("held register on point %0d after %0d survivors", held_index[COMPACT], count));
    window_dump(name);
  endtask

  // A pass over N points takes N div 2 macro accesses: one per pair in a macro, none for the held
  // point, and one for the last odd point of an even count.
  task automatic scored_case(input int count, input string name);
    int counted;
    compacted_case(count, name);
    sample_reads(20, HELD_MOSTLY);
    counted = compacted_accesses();
    score_passes(1, 0, HELD_NEVER);
    check(name, compacted_accesses() - counted == count / 2,
          $sformatf("a pass over %0d points took %0d macro accesses, expected %0d", count,
                    compacted_accesses() - counted, count / 2));
    window_on = 1'b1;
    window_limit = count;
    score_passes(2, 8, HELD_SOMETIMES);
    window_stop();
    idle_steps(6);
  endtask

  // BACK TO BACK WITH THE RESULT HELD
  // The window reads frame f while frame f + 1 compacts. Points 0 to N - 1 keep frame f's values until
  // survivor 0 of frame f + 1 is written. With N odd, point N - 1 lives only in the held register and
  // is lost at that edge.
  int lost_reads = 0;

  task automatic held_result_case(input int first, input int second);
    logic [31:0] old_points [POINTS];
    int old_count;
    bit written;
    int lost_before;

    window_stop();
    compact_frame(first, 0);
    old_count = survivors;
    for (int index = 0; index < old_count; index++) old_points[index] = frame_points[index];
    lost_before = lost_points[COMPACT];
    written = 1'b0;

    for (int index = 0; index < second || index < 3; index++) begin
      for (int cycle = 0; cycle < 6; cycle++) begin
        int target;
        idle(RAW);
        idle(COMPACT);
        target = cycle % 2 ? old_count - 1 : $urandom_range(old_count - 1);
        rd_c_req[COMPACT] = 1'b1;
        rd_c_index[COMPACT] = 10'(target);
        if (cycle == 3 && index < second) begin
          frame_points[index] = $urandom;
          write_survivor(index, frame_points[index]);
        end
        step();
        if (returned_valid[COMPACT][2] && !written)
          check("case_104_frame_kept", rd_c_data[COMPACT] === old_points[target],
                $sformatf("point %0d of frame f reads %h before frame f + 1 wrote, expected %h", target,
                          rd_c_data[COMPACT], old_points[target]));
        if (returned_valid[COMPACT][2] && written && old_count % 2 == 1 && target == old_count - 1 &&
            (second <= target || index < target))
          lost_reads++;
        if (cycle == 3 && index < second) written = 1'b1;
      end
    end
    survivors = second;
    if (old_count % 2 == 1 && second > 0)
      check("case_104_lost_point", lost_points[COMPACT] == lost_before + 1 && lost_index[COMPACT] == old_count - 1 &&
            lost_at_survivor[COMPACT] == 0,
            $sformatf("point %0d of an odd count lost %0d times, last at survivor %0d", old_count - 1,
                      lost_points[COMPACT] - lost_before, lost_at_survivor[COMPACT]));
    else
      check("case_104_lost_point", lost_points[COMPACT] == lost_before,
            $sformatf("%0d points lost after a frame of %0d", lost_points[COMPACT] - lost_before, old_count));
    idle_steps(4);
  endtask

  // WINDOW DURING COMPACTION
  // A read of the point that the held register gives up must wait at the edge that replaces it, a
  // read from a macro must wait while its macro is written, and a read of the point that the held
  // register takes at that edge returns the old point from its macro.
  int held_load_waits = 0;
  int macro_write_waits = 0;

  task automatic window_compaction_case(input int count);
    window_stop();
    for (int index = 0; index < count; index++) begin
      int target;
      idle(RAW);
      idle(COMPACT);
      frame_points[index] = $urandom;
      write_survivor(index, frame_points[index]);
      if (index % 2 == 0) target = held_valid[COMPACT] && $urandom_range(1) ? held_index[COMPACT] : index;
      else target = $urandom_range(1) ? index : index ^ 2;
      rd_c_req[COMPACT] = 1'b1;
      rd_c_index[COMPACT] = 10'(target);
      step();
      if (next_read[COMPACT][2].source == LOST && index % 2 == 0) begin
        held_load_waits++;
        check("case_103_held_load_wait", rd_c_valid[COMPACT] === 1'b0,
              $sformatf("window read of held point %0d served at the edge that replaced it", target));
      end
      if (index % 2 == 1 && macro_of(target) == macro_of(index)) begin
        macro_write_waits++;
        check("case_103_macro_write_wait", rd_c_valid[COMPACT] === 1'b0,
              $sformatf("window read of point %0d served while its macro was written", target));
      end

      // The new point, from the held register or from its word
      idle(COMPACT);
      rd_c_req[COMPACT] = 1'b1;
      rd_c_index[COMPACT] = 10'(index);
      step();
      check("case_103_window_compaction", rd_c_valid[COMPACT] === 1'b1 && rd_c_data[COMPACT] === frame_points[index],
            $sformatf("window read of new point %0d: valid %b data %h, expected %h", index, rd_c_valid[COMPACT],
                      rd_c_data[COMPACT], frame_points[index]));
    end
    survivors = count;
    idle_steps(3);
  endtask

  // RESETS
  // The core reset arrives as the registered rst, high for eight edges. Reads go on through it, as
  // the top's request registers may still be set in the first reset cycle.
  task automatic core_reset(input int cycles, input bit with_reads);
    window_stop();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      idle(RAW);
      idle(COMPACT);
      rst = 1'b1;
      if (with_reads) begin
        rd_a_en[COMPACT] = 1'b1;
        rd_a_index[COMPACT] = 10'($urandom_range(1023));
        rd_b_en[COMPACT] = 1'b1;
        rd_b_index[COMPACT] = 10'($urandom_range(1023));
        rd_a_en[RAW] = 1'b1;
        rd_a_index[RAW] = 10'($urandom_range(1023));
      end
      step();
      check("case_105_quiet_in_reset", rd_a_valid[COMPACT] === 1'b0 && rd_b_valid[COMPACT] === 1'b0 &&
            rd_c_valid[COMPACT] === 1'b0 && rd_a_valid[RAW] === 1'b0, "a read valid after a reset edge");
    end
    rst = 1'b0;
  endtask

  // Reset in the middle of a pair: survivor 10 goes to the held register while the window waits on
  // point 8, and survivor 11 is written at the first reset edge together with a raw beat.
  task automatic reset_in_pair_case(input bit core, input bit register, input string name);
    int counted;
    window_stop();
    compact_frame(10, 0);

    idle(RAW);
    idle(COMPACT);
    frame_points[10] = $urandom;
    write_survivor(10, frame_points[10]);
    rd_c_req[COMPACT] = 1'b1;
    rd_c_index[COMPACT] = 10'd8;
    step();
    check(name, rd_c_valid[COMPACT] === 1'b0, "window read of the replaced held point served");

    idle(RAW);
    idle(COMPACT);
    rd_c_req[COMPACT] = !register;
    rd_c_index[COMPACT] = 10'd8;
    frame_points[11] = $urandom;
    write_survivor(11, frame_points[11]);
    write_beat(3, $urandom, $urandom);
    counted = accesses[COMPACT][macro_of(11)];
    rst = core;
    step();
    check(name, accesses[COMPACT][macro_of(11)] - counted == 1, "odd survivor not written at the reset edge");
    if (core) begin
      core_reset(RESET_CYCLES - 1, 1'b1);
      check(name, held_valid_bit === 2'b00 && pair_valid_bit === 2'b00,
            $sformatf("held valid %b and pair valid %b after the reset", held_valid_bit, pair_valid_bit));

      // The macros keep their words, so the pair written in the reset reads back from its macro.
      counted = accesses[COMPACT][macro_of(10)];
      idle(RAW);
      idle(COMPACT);
      rd_c_req[COMPACT] = 1'b1;
      rd_c_index[COMPACT] = 10'd10;
      step();
      check(name, rd_c_valid[COMPACT] === 1'b1 && rd_c_data[COMPACT] === frame_points[10] &&
            accesses[COMPACT][macro_of(10)] - counted == 1, "point 10 after the reset not read from its macro");
    end else begin
      idle_steps(2);
      check(name, held_valid_bit[COMPACT] === 1'b1 && held_index[COMPACT] == 10,
            "the held register lost survivor 10 while the window request was dropped");
    end
    survivors = 12;
    idle_steps(2);
  endtask

  // SCAN
  // In shift mode every gate is held open. At a capture edge the gates follow their enables, so with
  // no access and no load they stay closed. A core reset follows, as after any test.
  task automatic scan_case();
    int counted [4];
    int held_at [2];
    int pair_at [2];
    window_stop();
    idle_all();
    for (int burst = 0; burst < 3; burst++) begin
      scan_en = 1'b1;
      for (int cycle = 0; cycle < 12; cycle++) step();
      scan_en = 1'b0;
      counted = macro_edges;
      held_at = held_edges;
      pair_at = pair_edges;
      step();
      check("case_108_capture", macro_edges == counted && held_edges == held_at && pair_edges == pair_at,
            "a gate opened at a capture edge without an access or a load");
    end
    core_reset(RESET_CYCLES, 1'b0);
    check("case_108_capture", held_valid_bit === 2'b00 && pair_valid_bit === 2'b00,
          "valid bits not cleared by the reset after scan");
  endtask

  // RANDOM TRAFFIC
  // All ports of both buffers at once. Writes keep the one rule that the buffer relies on, an odd
  // point after its even partner. Port A is kept off the pair register where the plan leaves its state
  // open, and where a write to the pair's macro meets it at the same edge.
  function automatic void random_read(input int buffer, input int port);
    int index;
    int choice;
    if ($urandom_range(1) == 0) return;
    choice = $urandom_range(5);
    if (choice == 0 && held_valid[buffer]) index = held_index[buffer];
    else if (choice == 1 && loading[buffer]) index = loading_index[buffer];
    else if (choice == 2 && pair_valid[buffer]) index = pair_index[buffer];
    else if (choice == 3 && held_valid[buffer]) index = held_index[buffer] ^ 1;
    else index = $urandom_range(POINTS - 1);
    case (port)
      0: begin
        rd_a_en[buffer] = 1'b1;
        rd_a_index[buffer] = 10'(index);
      end
      1: begin
        rd_b_en[buffer] = 1'b1;
        rd_b_index[buffer] = 10'(index);
      end
      default: begin
        rd_c_req[buffer] = 1'b1;
        rd_c_index[buffer] = 10'(index);
      end
    endcase
  endfunction

  function automatic void keep_pair_rules(input int buffer);
    int index;
    bit pair_hit;
    bit word_write;
    bit any_write;
    if (!rd_a_en[buffer]) return;
    index = int'(rd_a_index[buffer]);
    if (held_valid[buffer] && held_index[buffer] == index) return;
    pair_hit = index % 2 == 1 && (loading[buffer] ? loading_index[buffer] == index :
                                                   pair_valid[buffer] && pair_index[buffer] == index);
    word_write = wr0_en[buffer] && (wr1_en[buffer] || wr0_index[buffer][0]);
    any_write = wr0_en[buffer] || wr1_en[buffer];
    if (!loading[buffer] && pair_open[buffer] && pair_valid[buffer] && pair_index[buffer] == index) rd_a_en[buffer] = 1'b0;
    if (pair_hit && word_write && macro_of(int'(wr0_index[buffer])) == macro_of(index)) rd_a_en[buffer] = 1'b0;
    if (pair_hit && loading[buffer] && any_write) rd_a_en[buffer] = 1'b0;
  endfunction

  task automatic random_traffic(input int cycles);
    bit odd_due;
    int even;
    odd_due = 1'b0;
    even = 0;
    window_stop();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        idle(buffer);
        wr1_index[buffer] = 10'($urandom);
        wr1_data[buffer] = $urandom;
      end
      if ($urandom_range(2) == 0) write_beat($urandom_range(511), $urandom, $urandom);
      if ($urandom_range(2) == 0) begin
        if (!odd_due) even = 2 * $urandom_range(511);
        write_survivor(odd_due ? even + 1 : even, $urandom);
        odd_due = !odd_due && $urandom_range(7) != 0;
      end
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        for (int port = 0; port < 3; port++) random_read(buffer, port);
        keep_pair_rules(buffer);
      end
      if ($urandom_range(999) == 0) begin
        core_reset(RESET_CYCLES, 1'b1);
        odd_due = 1'b0;
      end else begin
        step();
      end
    end
    idle_steps(2);
  endtask

  // WORKLOAD
  // Three frames of 1,024 points that all survive, 64 hypotheses of five samples (20 before the first
  // pass, 60 bursts in the passes) and 16 passes. No sample falls on the held point, so the counts
  // are those of the plan's table.
  int workload_raw = 0;
  int workload_compacted = 0;

  task automatic workload_case();
    int raw_before;
    int compacted_before;
    int frame_accesses;
    window_stop();
    raw_before = accesses[RAW][0] + accesses[RAW][1];
    compacted_before = compacted_accesses();
    for (int frame = 0; frame < 3; frame++) begin
      raw_frame(512, 1'b0, 0, frame_accesses);
      compact_frame(1024, 0);
      sample_reads(20, HELD_NEVER);
      burst_budget = 60;
      score_passes(16, 0, HELD_NEVER);
      check("case_96_workload_compacted", burst_budget == 0, $sformatf("%0d sample bursts left over", burst_budget));
      burst_budget = -1;
    end
    workload_raw = accesses[RAW][0] + accesses[RAW][1] - raw_before;
    workload_compacted = compacted_accesses() - compacted_before;
    check("case_96_workload_raw", workload_raw == 3072,
          $sformatf("raw buffer: %0d macro accesses, expected 3,072", workload_raw));
    check("case_96_workload_compacted", workload_compacted == 27072,
          $sformatf("compacted buffer: %0d macro accesses, expected 27,072", workload_compacted));
  endtask

  // SEQUENCE
  initial begin
    int frame_accesses;
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    clear_model();
    idle_all();
    foreach (returned_valid[buffer, port]) returned_valid[buffer][port] = 1'b0;
    foreach (served[buffer, port, source]) served[buffer][port][source] = 0;
    foreach (accesses[buffer, macro]) accesses[buffer][macro] = 0;
    foreach (stall_cover[source, target]) stall_cover[source][target] = 0;
    lost_points = '{0, 0};
    @(negedge clk);
    core_reset(RESET_CYCLES, 1'b0);

    // Raw buffer: short frames twice each, full frames, an overflow frame, random lengths
    for (int beats = 1; beats <= 4; beats++) begin
      raw_frame(beats, 1'b0, 0, frame_accesses);
      raw_frame(beats, 1'b1, 0, frame_accesses);
    end
    raw_frame(512, 1'b1, 0, frame_accesses);
    raw_frame(512, 1'b0, 0, frame_accesses);
    raw_frame(512, 1'b0, 9, frame_accesses);
    check("case_90_overflow", frame_accesses == 1024 && held_index[RAW] == 1022 && held_valid_bit[RAW] === 1'b1,
          $sformatf("overflow frame: %0d accesses, held point %0d", frame_accesses, held_index[RAW]));
    for (int frame = 0; frame < 6; frame++) raw_frame(1 + $urandom_range(511), 1'($urandom_range(1)), 0, frame_accesses);

    // Compacted buffer: survivor counts, blink frames among them
    compacted_case(0, "case_92_no_survivor");
    compacted_case(1, "case_93_one_survivor");
    compacted_case(0, "case_92_no_survivor");
    compacted_case(3, "case_97_blink");
    compacted_case(2, "case_97_blink");
    scored_case(7, "case_94_odd_count");
    scored_case(8, "case_95_even_count");
    scored_case(5, "case_94_odd_count");
    scored_case(1023, "case_94_odd_count");
    scored_case(1024, "case_96_full");
    scored_case(6, "case_95_even_count");

    // Stalls with every source and target, samples of the held point, window reads in the passes
    for (int frame = 0; frame < 4; frame++) begin
      window_stop();
      compact_frame(frame % 2 ? 64 : 63, 10);
      sample_reads(30, HELD_MOSTLY);
      window_on = 1'b1;
      window_limit = survivors;
      score_passes(4, 15, HELD_MOSTLY);
      window_stop();
    end

    // Window reads during compaction and with the result held
    window_compaction_case(9);
    window_compaction_case(12);
    held_result_case(7, 4);
    held_result_case(9, 0);
    held_result_case(9, 1);
    held_result_case(8, 3);
    held_result_case(11, 12);

    // Resets in the middle of a pair
    reset_in_pair_case(1'b1, 1'b0, "case_105_core_reset");
    reset_in_pair_case(1'b0, 1'b1, "case_106_register_reset");
    reset_in_pair_case(1'b1, 1'b1, "case_107_both_resets");
    raw_frame(5, 1'b0, 0, frame_accesses);
    scored_case(9, "case_105_core_reset");

    scan_case();
    raw_frame(3, 1'b0, 0, frame_accesses);
    scored_case(11, "case_108_capture");

    random_traffic(20000);
    core_reset(RESET_CYCLES, 1'b0);

    workload_case();

    report();
    $finish;
  end

  // REPORT
  function automatic void report();
    string names [$];
    bit missing;
    $display("W64 BUFFER SOURCES raw A macro=%0d held=%0d pair=%0d", served[RAW][0][FROM_MACRO],
             served[RAW][0][FROM_HELD], served[RAW][0][FROM_PAIR]);
    $display("W64 BUFFER SOURCES compacted A macro=%0d held=%0d pair=%0d lost=%0d B macro=%0d held=%0d lost=%0d C macro=%0d held=%0d waited=%0d",
             served[COMPACT][0][FROM_MACRO], served[COMPACT][0][FROM_HELD], served[COMPACT][0][FROM_PAIR],
             served[COMPACT][0][LOST], served[COMPACT][1][FROM_MACRO], served[COMPACT][1][FROM_HELD],
             served[COMPACT][1][LOST], served[COMPACT][2][FROM_MACRO], served[COMPACT][2][FROM_HELD],
             served[COMPACT][2][LOST]);
    $display("W64 BUFFER STALLS words=%0d macro>macro0=%0d macro>macro1=%0d macro>held=%0d pair>macro0=%0d pair>macro1=%0d pair>held=%0d held>macro0=%0d held>macro1=%0d held>held=%0d",
             stall_words, stall_cover[0][0], stall_cover[0][1], stall_cover[0][2], stall_cover[1][0],
             stall_cover[1][1], stall_cover[1][2], stall_cover[2][0], stall_cover[2][1], stall_cover[2][2]);
    $display("W64 BUFFER WINDOW reads_in_passes=%0d longest_wait=%0d held_load_waits=%0d macro_write_waits=%0d lost_point_reads=%0d",
             window_reads, window_wait_max, held_load_waits, macro_write_waits, lost_reads);
    $display("W64 BUFFER WORKLOAD raw=%0d compacted=%0d", workload_raw, workload_compacted);

    foreach (stall_cover[source, target])
      check("case_98_stall_cover", stall_cover[source][target] > 0,
            $sformatf("no stall with port A source %0d and sample target %0d", source, target));
    check("case_102_window_scoring", window_reads > 0 && window_wait_max < 16,
          $sformatf("%0d window reads in passes, longest wait %0d cycles", window_reads, window_wait_max));
    check("case_103_held_load_wait", held_load_waits > 0, "no window read met a held load");
    check("case_104_lost_point", lost_reads > 0, "no window read of a lost point");

    names = '{"read_data", "read_valid", "window_grant", "macro_access", "macro_enable", "register_gates",
              "interface_value", "broadcast_word", "case_89_raw_first_try", "case_89_raw_accesses",
              "case_90_overflow", "case_91_raw_pair_cleared", "case_92_no_survivor", "case_93_one_survivor",
              "case_94_odd_count", "case_95_even_count", "case_96_full", "case_96_workload_raw",
              "case_96_workload_compacted", "case_97_blink", "case_98_stall_macro", "case_98_stall_cover",
              "case_99_stall_pair", "case_100_stall_held", "case_101_sample_first_try", "case_101_sample_held",
              "case_102_window_scoring", "case_103_held_load_wait", "case_103_macro_write_wait",
              "case_103_window_compaction", "case_104_frame_kept", "case_104_lost_point", "case_105_core_reset",
              "case_105_quiet_in_reset", "case_106_register_reset", "case_107_both_resets", "case_108_shift_open",
              "case_108_capture"};
    missing = 1'b0;
    foreach (names[position]) begin
      if (!check_passes.exists(names[position]) || check_passes[names[position]] == 0) begin
        $display("W64 BUFFER FAIL check %s never passed", names[position]);
        missing = 1'b1;
      end
    end
    foreach (check_passes[name])
      $display("W64 BUFFER CHECK %s %0d passed %0d failed", name, check_passes[name], check_fails[name]);
    if (errors == 0 && !missing) $display("W64 BUFFER PASS");
    else $display("W64 BUFFER FAIL %0d errors", errors);
  endfunction

endmodule
