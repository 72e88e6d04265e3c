`timescale 1ps / 1ps

module csr_interrupt_tb;

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h0010;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h0014;
  localparam logic [31:0] ID_VALUE = 32'h4554_4503;
  localparam logic [1:0] OKAY = 2'b00;
  localparam int CORE_RESET_CYCLES = 8;                  // clk edges
  localparam int AXIL_RESET_CYCLES = 4;                  // axil_clk edges
  localparam int CLEAR_AFTER_ACCEPT = 3;                 // clear edge after the axil_clk edge that takes a W1C write
  localparam int EDGE_LIMIT = 4000;
  localparam int CASES [11] = '{69, 70, 71, 72, 73, 74, 75, 76, 77, 80, 81};

  // CLOCKS
  // clk at 800 ps and axil_clk at half its rate, with every axil_clk edge on a rising clk edge
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  int   edge_number = 0;                                 // rising clk edges so far

  always begin
    #400;
    clk = 1'b1;
    #400;
    clk = 1'b0;
  end

  always begin
    #400;
    axil_clk = 1'b1;
    #800;
    axil_clk = 1'b0;
    #400;
  end

  always @(posedge clk) edge_number++;

  // RESETS
  // The top registers each reset input in its own domain, so a reset input first sampled low at
  // edge E0 acts at the next edge of its clock.
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic rst;
  logic axil_rst;

  always @(posedge clk) rst <= ~rst_n;
  always @(posedge axil_clk) axil_rst <= ~axil_rst_n;

  // DUT
  logic [13:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic [13:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        frame_received = 1'b0;
  logic        result_event = 1'b0;
  logic        result_blink = 1'b0;
  logic        result_overflow = 1'b0;
  logic        irq;
  logic [7:0]  cfg_margin;
  logic [10:0] cfg_blink_threshold;
  logic [15:0] cfg_thr_frac;
  logic [15:0] cfg_seed;
  logic        hyp_win_req;
  logic [7:0]  hyp_win_addr;
  logic        pts_win_req;
  logic [9:0]  pts_win_index;

  ete_csr dut (
    .clk                 (clk),
    .rst                 (rst),
    .axil_clk            (axil_clk),
    .axil_rst            (axil_rst),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (1'b1),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (1'b1),
    .cfg_margin          (cfg_margin),
    .cfg_blink_threshold (cfg_blink_threshold),
    .cfg_thr_frac        (cfg_thr_frac),
    .cfg_seed            (cfg_seed),
    .frame_received      (frame_received),
    .result_event        (result_event),
    .result_blink        (result_blink),
    .result_found        (1'b1),
    .result_overflow     (result_overflow),
    .irq                 (irq),
    .hyp_win_req         (hyp_win_req),
    .hyp_win_addr        (hyp_win_addr),
    .hyp_win_grant       (1'b0),
    .hyp_win_rdata       (128'd0),
    .pts_win_req         (pts_win_req),
    .pts_win_index       (pts_win_index),
    .pts_win_grant       (1'b0),
    .pts_win_rdata       (32'd0)
  );

  // HISTORY
  // Entry n holds what rising edge n left. It is written before the falling edge at which the
  // stimulus reads it.
  logic [2:0] flags_after [EDGE_LIMIT];                  // overflow pending, blink pending, pending
  logic       clear_seen_after [EDGE_LIMIT];             // overflow_clear_seen
  logic       irq_after [EDGE_LIMIT];

  always @(posedge clk) begin
    #100;
    if (edge_number >= EDGE_LIMIT) begin
      $display("CSR INTERRUPT FAIL run longer than %0d clk edges", EDGE_LIMIT);
      $finish;
    end
    flags_after[edge_number] = {dut.overflow_pending, dut.blink_pending, dut.irq_pending};
    clear_seen_after[edge_number] = dut.overflow_clear_seen;
    irq_after[edge_number] = irq;
  end

  // VERDICT
  int assertions [int];                                  // by case number
  int total = 0;
  int failures = 0;

  function automatic void passed(input int number);
    assertions[number]++;
    total++;
  endfunction

  function automatic void failed(input int number, input string what);
    assertions[number]++;
    total++;
    failures++;
    $display("CSR INTERRUPT FAIL case %0d at clk edge %0d: %s", number, edge_number, what);
  endfunction

  function automatic void bench_error(input string what);
    failures++;
    $display("CSR INTERRUPT FAIL bench error at clk edge %0d: %s", edge_number, what);
  endfunction

  // TIMING
  // Stimulus changes at falling clk edges. An AXI4-Lite access starts only where axil_clk is low,
  // so that the next rising clk edge is an axil_clk edge.
  task automatic after_edge(input int number);
    if (edge_number > number) bench_error($sformatf("edge %0d already passed", number));
    while (edge_number < number) @(negedge clk);
  endtask

  task automatic drive_point();
    do @(negedge clk); while (axil_clk !== 1'b0);
  endtask

  // Edge after the next drive point, which is an axil_clk edge
  function automatic int next_access_edge();
    return (axil_clk === 1'b0) ? edge_number + 3 : edge_number + 2;
  endfunction

  // AXI4-LITE MASTER
  int write_accept_edge;                                 // axil_clk edge that took address and data
  int clear_edge;                                        // first clk edge after s_axil_bvalid rose
  int read_accept_edge;

  // A write presented at edge accept_edge - 1, or at the next drive point for 0
  task automatic write_register(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int accept_edge = 0);
    bit address_done;
    bit data_done;
    int start;

    if (accept_edge == 0) drive_point();
    else after_edge(accept_edge - 1);
    if (axil_clk !== 1'b0) bench_error($sformatf("write to %h placed at edge %0d, not an axil_clk edge", address, accept_edge));
    address_done = 1'b0;
    data_done = 1'b0;
    start = edge_number;
    write_accept_edge = 0;
    clear_edge = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    forever begin
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      if (!(address_done && data_done) && (address_done || s_axil_awready === 1'b1) && (data_done || s_axil_wready === 1'b1))
        write_accept_edge = edge_number + 1;
      address_done |= s_axil_awready === 1'b1;
      data_done |= s_axil_wready === 1'b1;
      drive_point();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;

      // bvalid changes only at axil_clk edges, the last of which was edge_number - 1
      if (s_axil_bvalid === 1'b1) begin
        clear_edge = edge_number;
        if (s_axil_bresp !== OKAY) bench_error($sformatf("write to %h answered %b", address, s_axil_bresp));
        break;
      end
      if (axil_rst === 1'b1 || edge_number > start + 40) begin
        bench_error($sformatf("write to %h got no response", address));
        break;
      end
    end
    if (accept_edge != 0 && write_accept_edge != accept_edge)
      bench_error($sformatf("write to %h taken at edge %0d, planned at %0d", address, write_accept_edge, accept_edge));
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] data, input int accept_edge = 0);
    int start;

    if (accept_edge == 0) drive_point();
    else after_edge(accept_edge - 1);
    if (axil_clk !== 1'b0) bench_error($sformatf("read of %h placed at edge %0d, not an axil_clk edge", address, accept_edge));
    start = edge_number;
    read_accept_edge = 0;
    data = 'x;
    s_axil_araddr = address;
    forever begin
      s_axil_arvalid = (read_accept_edge == 0);
      if (s_axil_arvalid && s_axil_arready === 1'b1) read_accept_edge = edge_number + 1;
      drive_point();
      s_axil_arvalid = 1'b0;
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        if (s_axil_rresp !== OKAY) bench_error($sformatf("read of %h answered %b", address, s_axil_rresp));
        break;
      end
      if (axil_rst === 1'b1 || edge_number > start + 40) begin
        bench_error($sformatf("read of %h got no response", address));
        break;
      end
    end
    if (accept_edge != 0 && read_accept_edge != accept_edge)
      bench_error($sformatf("read of %h taken at edge %0d, planned at %0d", address, read_accept_edge, accept_edge));
  endtask

  // CORE SIDE
  // A result raises result_event for one cycle, so the flags take it at set_edge.
  task automatic send_result(input int set_edge, input logic blink, input logic overflow);
    after_edge(set_edge - 1);
    result_event = 1'b1;
    result_blink = blink;
    result_overflow = overflow;
    @(negedge clk);
    result_event = 1'b0;
    result_blink = 1'b0;
    result_overflow = 1'b0;
  endtask

  task automatic start_frame();
    @(negedge clk);
    frame_received = 1'b1;
    @(negedge clk);
    frame_received = 1'b0;
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Resets of the specification's minimum length, first sampled low at edge first
  task automatic core_reset(input int first);
    after_edge(first - 1);
    rst_n = 1'b0;
    wait_edges(CORE_RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(input int first);
    after_edge(first - 1);
    if (axil_clk !== 1'b0) bench_error($sformatf("register-side reset placed at edge %0d, not an axil_clk edge", first));
    axil_rst_n = 1'b0;
    repeat (AXIL_RESET_CYCLES) drive_point();
    axil_rst_n = 1'b1;
  endtask

  // Flags and IRQ_ENABLE to a known state with no result near
  task automatic set_state(input logic [2:0] flags, input logic [2:0] enable);
    logic [31:0] data;

    write_register(ADDR_IRQ_STATUS, 32'h7, 4'hF);
    write_register(ADDR_IRQ_ENABLE, {29'd0, enable}, 4'hF);
    if (flags != 3'b000) begin
      send_result(edge_number + 2, flags[1], flags[2]);
      if (!flags[0]) write_register(ADDR_IRQ_STATUS, 32'h1, 4'hF);
    end
    read_register(ADDR_IRQ_STATUS, data);
    if (data !== {29'd0, flags}) bench_error($sformatf("IRQ_STATUS %h, wanted %h", data, flags));
  endtask

  // CASES
  task automatic case_ids();
    logic [31:0] data;

    read_register(ADDR_ID, data);
    case_80_id: assert (data === ID_VALUE) passed(80);
      else failed(80, $sformatf("ID reads %h", data));
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
    read_register(ADDR_IRQ_ENABLE, data);
    case_80_enable_mask: assert (data === 32'h7) passed(80);
      else failed(80, $sformatf("IRQ_ENABLE reads %h after a write of 0xFFFFFFFF", data));
    write_register(ADDR_IRQ_ENABLE, 32'h0, 4'b1110);
    read_register(ADDR_IRQ_ENABLE, data);
    case_80_enable_strobe: assert (data === 32'h7) passed(80);
      else failed(80, $sformatf("IRQ_ENABLE reads %h after a write of 0 with strobes 1110", data));
  endtask

  task automatic case_core_reset();
    logic [31:0] data;
    int first;
    int set_edge;

    set_state(3'b101, 3'b100);
    start_frame();
    first = edge_number + 2;
    core_reset(first);
    case_69_irq_falls: assert (irq_after[first] === 1'b1 && irq_after[first + 1] === 1'b0) passed(69);
      else failed(69, $sformatf("irq %b at E0 and %b at E0 + 1", irq_after[first], irq_after[first + 1]));
    case_69_cleared: assert (flags_after[first + 1] === 3'b000 && clear_seen_after[first + 1] === 1'b0) passed(69);
      else failed(69, $sformatf("flags %b and overflow_clear_seen %b at E0 + 1", flags_after[first + 1],
                                clear_seen_after[first + 1]));
    read_register(ADDR_IRQ_ENABLE, data);
    case_69_enable_kept: assert (data === 32'h4) passed(69);
      else failed(69, $sformatf("IRQ_ENABLE reads %h after a core reset", data));
    read_register(ADDR_IRQ_STATUS, data);
    case_69_status: assert (data === 32'h0) passed(69);
      else failed(69, $sformatf("IRQ_STATUS reads %h after a core reset", data));

    // Next two overflow results
    for (int result = 0; result < 2; result++) begin
      set_edge = edge_number + 2;
      send_result(set_edge, 1'b0, 1'b1);
      case_69_result: assert (flags_after[set_edge] === 3'b101 && irq_after[set_edge - 1] === 1'b0 && irq_after[set_edge] === 1'b1)
        passed(69);
        else failed(69, $sformatf("result %0d after the reset: flags %b, irq %b then %b", result, flags_after[set_edge],
                                  irq_after[set_edge - 1], irq_after[set_edge]));
      write_register(ADDR_IRQ_STATUS, 32'h5, 4'hF);
      wait_edges(2);
    end
  endtask

  task automatic case_register_reset();
    logic [31:0] data;
    int first;
    int set_edge;

    set_state(3'b101, 3'b100);
    start_frame();
    first = next_access_edge();
    register_reset(first);
    case_70_irq_falls: assert (irq_after[first + 2] === 1'b1 && irq_after[first + 3] === 1'b0) passed(70);
      else failed(70, $sformatf("irq %b at E0 + 2 and %b at E0 + 3", irq_after[first + 2], irq_after[first + 3]));
    read_register(ADDR_IRQ_STATUS, data);
    case_70_flags_kept: assert (data === 32'h5) passed(70);
      else failed(70, $sformatf("IRQ_STATUS reads %h after a register-side reset", data));
    read_register(ADDR_IRQ_ENABLE, data);
    case_70_enable: assert (data === 32'h0) passed(70);
      else failed(70, $sformatf("IRQ_ENABLE reads %h after a register-side reset", data));
    set_edge = edge_number + 2;
    send_result(set_edge, 1'b0, 1'b1);
    wait_edges(2);
    case_70_irq_low: assert (flags_after[set_edge] === 3'b101 && irq_after[set_edge] === 1'b0 && irq === 1'b0) passed(70);
      else failed(70, $sformatf("overflow result after the reset: flags %b, irq %b", flags_after[set_edge], irq_after[set_edge]));
  endtask

  task automatic case_both_resets();
    logic [31:0] data;
    int first;
    int set_edge;

    set_state(3'b111, 3'b111);
    start_frame();
    first = next_access_edge();
    fork
      core_reset(first);
      register_reset(first);
    join
    wait_edges(2);
    read_register(ADDR_IRQ_STATUS, data);
    case_71_status: assert (data === 32'h0) passed(71);
      else failed(71, $sformatf("IRQ_STATUS reads %h after both resets", data));
    read_register(ADDR_IRQ_ENABLE, data);
    case_71_enable: assert (data === 32'h0 && irq === 1'b0) passed(71);
      else failed(71, $sformatf("IRQ_ENABLE reads %h and irq is %b after both resets", data, irq));
    set_edge = edge_number + 2;
    send_result(set_edge, 1'b0, 1'b1);
    wait_edges(2);
    case_71_result: assert (flags_after[set_edge] === 3'b101 && irq_after[set_edge] === 1'b0 && irq === 1'b0) passed(71);
      else failed(71, $sformatf("first result after both resets: flags %b, irq %b", flags_after[set_edge], irq_after[set_edge]));
  endtask

  task automatic case_clear_across_reset();
    logic [31:0] data;
    int accept;
    int clear;

    // Core reset acting at the clear edge
    set_state(3'b101, 3'b100);
    accept = next_access_edge() + 12;
    clear = accept + CLEAR_AFTER_ACCEPT;
    fork
      write_register(ADDR_IRQ_STATUS, 32'h4, 4'hF, accept);
      core_reset(clear - 1);
    join
    wait_edges(2);
    case_72_reset_at_clear: assert (clear_edge == clear && flags_after[clear] === 3'b000 && clear_seen_after[clear] === 1'b0)
      passed(72);
      else failed(72, $sformatf("core reset acting at the clear edge %0d (measured %0d): flags %b, overflow_clear_seen %b",
                                clear, clear_edge, flags_after[clear], clear_seen_after[clear]));

    // Core reset ending between the two clk cycles of the request. The request clears again at the
    // first edge after the reset, where a result sets the flag.
    set_state(3'b000, 3'b100);
    clear = next_access_edge() + 12 + CLEAR_AFTER_ACCEPT;
    fork
      core_reset(clear - CORE_RESET_CYCLES);
      write_register(ADDR_IRQ_STATUS, 32'h4, 4'hF, clear - CLEAR_AFTER_ACCEPT);
      send_result(clear + 1, 1'b0, 1'b1);
    join
    read_register(ADDR_IRQ_STATUS, data);
    case_72_reset_ends: assert (clear_edge == clear && flags_after[clear + 1] === 3'b101 && data === 32'h5) passed(72);
      else failed(72, $sformatf("result at the first edge after a core reset with the request high: flags %b, IRQ_STATUS %h",
                                flags_after[clear + 1], data));

    // Register-side reset first sampled at the edge that raises the request. The flag is cleared
    // once, and a result in the second cycle of the request is kept.
    set_state(3'b101, 3'b100);
    accept = next_access_edge() + 12;
    clear = accept + CLEAR_AFTER_ACCEPT;
    fork
      write_register(ADDR_IRQ_STATUS, 32'h4, 4'hF, accept);
      register_reset(clear - 1);
      send_result(clear + 1, 1'b0, 1'b1);
    join
    wait_edges(4);
    read_register(ADDR_IRQ_STATUS, data);
    case_72_register_reset: assert (flags_after[clear] === 3'b001 && flags_after[clear + 1] === 3'b101 && data === 32'h5)
      passed(72);
      else failed(72, $sformatf("request into a register-side reset: flags %b at the clear edge and %b after, IRQ_STATUS %h",
                                flags_after[clear], flags_after[clear + 1], data));
  endtask

  // A W1C write of data against an overflow result placed offset edges from its clear edge
  task automatic clear_against_set(input logic [31:0] data, input int offset, input logic [2:0] flags_before,
                                   output logic [31:0] status, output int reached);
    int accept;

    set_state(flags_before, 3'b100);
    accept = next_access_edge() + 8;
    fork
      write_register(ADDR_IRQ_STATUS, data, 4'hF, accept);
      send_result(accept + CLEAR_AFTER_ACCEPT + offset, 1'b0, 1'b1);
    join
    wait_edges(4);
    read_register(ADDR_IRQ_STATUS, status);
    reached = accept + CLEAR_AFTER_ACCEPT + offset - clear_edge;
  endtask

  task automatic case_clear_against_set();
    logic [31:0] status;
    int reached;
    int at_clear_edge;

    at_clear_edge = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      clear_against_set(32'h4, offset, 3'b000, status, reached);
      if (reached == 0) at_clear_edge++;
      case_73_set_wins: assert (status === ((reached >= 0) ? 32'h5 : 32'h1)) passed(73);
        else failed(73, $sformatf("overflow set at C %s %0d, IRQ_STATUS %h after a W1C of 0x4", (reached < 0) ? "-" : "+",
                                  (reached < 0) ? -reached : reached, status));
    end
    case_73_reached: assert (at_clear_edge > 0) passed(73);
      else failed(73, "no overflow result was placed at the clear edge");

    at_clear_edge = 0;
    for (int offset = -1; offset <= 1; offset++) begin
      clear_against_set(32'h7, offset, 3'b010, status, reached);
      if (reached == 0) at_clear_edge++;
      case_74_set_wins: assert (status === ((reached >= 0) ? 32'h5 : 32'h0)) passed(74);
        else failed(74, $sformatf("overflow set at C %s %0d, IRQ_STATUS %h after a W1C of 0x7 with blink pending",
                                  (reached < 0) ? "-" : "+", (reached < 0) ? -reached : reached, status));
    end
    case_74_reached: assert (at_clear_edge > 0) passed(74);
      else failed(74, "no overflow result was placed at the clear edge");
  endtask

  task automatic case_independent_clears();
    logic [31:0] data;

    for (int mask = 1; mask < 8; mask++) begin
      set_state(3'b111, 3'b000);
      write_register(ADDR_IRQ_STATUS, 32'(mask), 4'hF);
      wait_edges(2);
      read_register(ADDR_IRQ_STATUS, data);
      case_75_independent: assert (data === (32'h7 & ~mask)) passed(75);
        else failed(75, $sformatf("IRQ_STATUS reads %h after a W1C of %h from 0x7", data, mask));
    end
  endtask

  task automatic case_late_enable();
    logic [31:0] data;
    int set_edge;
    int accept;

    set_state(3'b000, 3'b000);
    set_edge = edge_number + 2;
    send_result(set_edge, 1'b0, 1'b1);
    read_register(ADDR_IRQ_STATUS, data);
    case_76_flag_alone: assert (data === 32'h5 && irq_after[set_edge] === 1'b0 && irq === 1'b0) passed(76);
      else failed(76, $sformatf("overflow result with IRQ_ENABLE 0: IRQ_STATUS %h, irq %b", data, irq));
    accept = next_access_edge() + 4;
    write_register(ADDR_IRQ_ENABLE, 32'h4, 4'hF, accept);
    case_76_irq_rises: assert (irq_after[accept + 2] === 1'b0 && irq_after[accept + 3] === 1'b1) passed(76);
      else failed(76, $sformatf("IRQ_ENABLE[2] set with the flag at 1: irq %b at W + 2 and %b at W + 3",
                                irq_after[accept + 2], irq_after[accept + 3]));
  endtask

  task automatic case_overflow_and_blink();
    logic [31:0] data;
    int set_edge;
    int accept;

    set_state(3'b000, 3'b010);
    set_edge = edge_number + 2;
    send_result(set_edge, 1'b1, 1'b1);
    case_77_one_edge: assert (flags_after[set_edge - 1] === 3'b000 && flags_after[set_edge] === 3'b111) passed(77);
      else failed(77, $sformatf("overflow and blink result: flags %b then %b", flags_after[set_edge - 1], flags_after[set_edge]));
    write_register(ADDR_IRQ_STATUS, 32'h2, 4'hF);
    wait_edges(2);
    read_register(ADDR_IRQ_STATUS, data);
    case_77_blink_enable: assert (data === 32'h5 && irq === 1'b0) passed(77);
      else failed(77, $sformatf("IRQ_ENABLE 0x2 after blink pending is cleared: IRQ_STATUS %h, irq %b", data, irq));
    accept = next_access_edge() + 4;
    write_register(ADDR_IRQ_ENABLE, 32'h4, 4'hF, accept);
    wait_edges(2);
    case_77_overflow_enable: assert (irq_after[accept + 3] === 1'b1 && irq === 1'b1) passed(77);
      else failed(77, $sformatf("IRQ_ENABLE 0x4 with overflow pending: irq %b", irq));
  endtask

  task automatic case_read_against_set();
    logic [31:0] data;
    int accept;

    for (int offset = -2; offset <= 5; offset++) begin
      set_state(3'b000, 3'b000);
      accept = next_access_edge() + 8;
      fork
        read_register(ADDR_IRQ_STATUS, data, accept);
        send_result(accept + offset, 1'b0, 1'b1);
      join
      case_81_read: assert (data[2] === (offset <= 1) && data[0] === data[2]) passed(81);
        else failed(81, $sformatf("read taken at R, overflow set at R %s %0d: IRQ_STATUS %h", (offset < 0) ? "-" : "+",
                                  (offset < 0) ? -offset : offset, data));
    end
  endtask

  // SEQUENCE
  initial begin
    wait_edges(CORE_RESET_CYCLES + 2);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_edges(4);

    case_ids();
    case_core_reset();
    case_register_reset();
    case_both_resets();
    case_clear_across_reset();
    case_clear_against_set();
    case_independent_clears();
    case_late_enable();
    case_overflow_and_blink();
    case_read_against_set();

    foreach (CASES[index]) begin
      if (!assertions.exists(CASES[index])) begin
        failures++;
        $display("CSR INTERRUPT FAIL case %0d: no assertion was evaluated", CASES[index]);
      end
    end
    if (failures == 0) begin
      $display("CSR INTERRUPT PASS %0d cases, %0d assertions", $size(CASES), total);
    end
    else begin
      $display("CSR INTERRUPT FAIL %0d failures in %0d assertions", failures, total);
    end
    $finish;
  end

endmodule
