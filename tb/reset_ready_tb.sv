`timescale 1ns/1ps

module reset_ready_tb;

  // LIMITS
  localparam int CORE_RESET_EDGES = 8;                    // shortest core reset, clk edges
  localparam int AXIL_RESET_EDGES = 4;                    // shortest register-side reset, axil_clk edges
  localparam int START_LIMIT = 2000;                      // clk edges to reach the state in which a reset starts
  localparam int RISE_LIMIT = 16;                         // clk edges after E1 for the readies to rise
  localparam int ACCESS_LIMIT = 400;                      // clk edges for one AXI4-Lite access
  localparam int RESULT_LIMIT = 150000;                   // clk edges to wait for result beats
  localparam int EDGE_LIMIT = 800000;

  // CASE SET
  localparam int MAX_BEATS = 4096;
  localparam int MAX_FRAMES = 64;
  localparam int FRAMES = 4;                              // frames sent after the core reset, from frame 0
  localparam int OPEN_FRAME = 5;                          // frame whose first beats are cut off by the core reset
  localparam int OPEN_BEATS = 24;

  // REGISTER MAP
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONFIG = 14'h0004;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h0010;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h0014;
  localparam logic [13:0] ADDR_STATUS = 14'h0018;

  localparam logic [23:0] ID_BLOCK = 24'h455445;
  localparam logic [31:0] CONFIG_RESET = 32'h0005_0004;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0400;
  localparam logic [31:0] SEED_RESET = 32'h0000_ACE1;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0200;
  localparam logic [31:0] ENABLE_KEPT = 32'h0000_0003;    // frame done and blink
  localparam logic [31:0] ENABLE_WRITTEN = 32'h0000_0001;
  localparam logic [1:0] OKAY = 2'b00;

  localparam int IDLE = 0;
  localparam int WRITE = 1;
  localparam int READ = 2;

  // PORTS
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [63:0] pt_tdata = '0;
  logic pt_tvalid = 1'b0;
  logic pt_tlast = 1'b0;
  logic pt_tready;
  logic [127:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic res_tready = 1'b1;
  logic [13:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [13:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic irq;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  getxo_ete dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .pt_tdata       (pt_tdata),
    .pt_tvalid      (pt_tvalid),
    .pt_tlast       (pt_tlast),
    .pt_tready      (pt_tready),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // axil_clk toggles at every rising clk edge, so its rising edges fall on every other one. Inputs
  // change at falling clk edges, and one at which axil_clk is low comes just before an axil_clk edge.
  real period_ns = 0.8;
  int clk_edge = 0;                                       // number of the last rising clk edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) clk_edge <= clk_edge + 1;

  // REPORTING
  int errors = 0;

  function automatic void error(input string check, input string message);
    errors++;
    $display("RESET READY ERROR %s clk edge %0d: %s", check, clk_edge, message);
  endfunction

  task automatic finish();
    if (errors == 0) begin
      $display("RESET READY PASS");
      $finish;
    end
    else begin
      $display("RESET READY FAIL %0d errors", errors);
      $fatal(1);
    end
  endtask

  always @(negedge clk) begin
    if (clk_edge > EDGE_LIMIT) begin
      error("time_out", $sformatf("run longer than %0d clk edges", EDGE_LIMIT));
      finish();
    end
  end

  // CASE SET
  string cases_dir = "tests/cases";
  logic [31:0] meta [0:6];
  logic [64:0] beats [0:MAX_BEATS-1];
  logic [127:0] results [0:2*MAX_FRAMES-1];
  int frame_start [0:MAX_FRAMES];
  int beat_total = 0;
  int frame_total = 0;

  // The set must use the reset configuration, because the register-side resets restore it while frames run.
  task automatic load_set(input string name);
    string base;
    int frame;

    base = {cases_dir, "/", name};
    for (int i = 0; i < 7; i++) meta[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".meta.hex"}, meta);
    beat_total = int'(meta[0]);
    frame_total = int'(meta[1]);
    if (meta[6] === 32'hFFFF_FFFF || beat_total < 1 || beat_total > MAX_BEATS || frame_total <= OPEN_FRAME ||
        frame_total < FRAMES || frame_total > MAX_FRAMES) begin
      error("case_set", $sformatf("%s.meta.hex unreadable or out of range", base));
      finish();
    end
    if (meta[2] !== CONFIG_RESET || meta[3] !== THRESHOLD_RESET || meta[4] !== SEED_RESET) begin
      error("case_set", $sformatf("set %s does not use the reset configuration", name));
      finish();
    end
    $readmemh({base, ".beats.hex"}, beats, 0, beat_total - 1);
    $readmemh({base, ".results.hex"}, results, 0, 2 * frame_total - 1);

    frame = 0;
    frame_start[0] = 0;
    for (int i = 0; i < beat_total; i++) begin
      if ($isunknown(beats[i])) error("case_set", $sformatf("set %s beat %0d unreadable", name, i));
      if (beats[i][64]) begin
        frame++;
        if (frame <= MAX_FRAMES) frame_start[frame] = i + 1;
      end
    end
    if (frame != frame_total || frame_start[OPEN_FRAME + 1] - frame_start[OPEN_FRAME] <= OPEN_BEATS) begin
      error("case_set", $sformatf("set %s: %0d last beats for %0d frames, or frame %0d too short", name, frame,
                                  frame_total, OPEN_FRAME));
      finish();
    end
    $display("set %s: %0d beats, %0d frames", name, beat_total, frame_total);
  endtask

  // POINT SOURCE
  // A beat stays offered, unchanged, until an edge takes it. The handshake is decided at the falling
  // edge from the values that the next rising edge samples.
  int stream_next = 0;
  int stream_end = 0;
  bit stream_fire = 1'b0;
  int stream_taken_edge = -1;
  int stream_taken_index = -1;
  bit stream_running = 1'b0;

  function automatic void stream_advance();
    if (stream_fire) begin
      stream_taken_edge = clk_edge;
      stream_taken_index = stream_next;
      stream_next++;
      stream_fire = 1'b0;
    end
  endfunction

  function automatic void stream_drive();
    if (stream_next < stream_end) begin
      pt_tvalid = 1'b1;
      {pt_tlast, pt_tdata} = beats[stream_next];
    end
    else begin
      pt_tvalid = 1'b0;
      pt_tlast = 1'b0;
      pt_tdata = {$urandom, $urandom};
    end
    stream_fire = pt_tvalid && pt_tready === 1'b1;
  endfunction

  // Beats taken, counted at the rising edge that takes them
  int point_beats = 0;
  int reset_beats = 0;                                    // taken from E0 to E1 of the register-side resets

  always @(posedge clk) begin
    if (pt_tvalid === 1'b1 && pt_tready === 1'b1) point_beats++;
  end

  task automatic wait_point_traffic();
    int start_edge;
    int start_beats;

    start_edge = clk_edge;
    start_beats = point_beats;
    do @(negedge clk); while (point_beats == start_beats && clk_edge - start_edge < RESULT_LIMIT);
  endtask

  task automatic stream_in_background();
    while (stream_running) begin
      @(negedge clk);
      stream_advance();
      stream_drive();
    end
  endtask

  // RESULT MONITOR
  // res_tready is always high, so every cycle with res_tvalid high ends in a transfer.
  int result_index = 0;
  int result_frames = 0;

  always @(negedge clk) begin
    if (res_tvalid === 1'b1) begin
      if (result_index >= 2 * result_frames) begin
        error("frame_result", $sformatf("result beat %0d beyond the %0d frames sent: %h", result_index,
                                        result_frames, res_tdata));
      end
      else if (res_tdata !== results[result_index] || res_tlast !== 1'(result_index % 2)) begin
        error("frame_result", $sformatf("frame %0d beat %0d: %h last %b, expected %h", result_index / 2,
                                        result_index % 2, res_tdata, res_tlast, results[result_index]));
      end
      result_index++;
    end
  end

  task automatic wait_results(input int count);
    int start;

    start = clk_edge;
    while (result_index < count && clk_edge - start < RESULT_LIMIT) @(negedge clk);
    if (result_index < count) begin
      error("frame_result", $sformatf("%0d of %0d result beats after %0d clk edges", result_index, count,
                                      RESULT_LIMIT));
    end
  endtask

  // AXI4-LITE MASTER
  // bready and rready stay high. Requests are driven at falling clk edges with axil_clk low.
  task automatic drive_point();
    do @(negedge clk); while (axil_clk !== 1'b0);
  endtask

  task automatic axil_write(input logic [13:0] address, input logic [31:0] data, output bit complete);
    bit address_fire;
    bit data_fire;
    bit response_fire;
    logic [1:0] response;
    int start;

    complete = 1'b0;
    drive_point();
    start = clk_edge;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    while (clk_edge - start < ACCESS_LIMIT) begin
      address_fire = s_axil_awvalid && s_axil_awready === 1'b1;
      data_fire = s_axil_wvalid && s_axil_wready === 1'b1;
      response_fire = s_axil_bvalid === 1'b1;
      response = s_axil_bresp;
      drive_point();
      if (address_fire) s_axil_awvalid = 1'b0;
      if (data_fire) s_axil_wvalid = 1'b0;
      if (response_fire) begin
        complete = (response === OKAY);
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic axil_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response,
                           output int taken_edge, output bit complete);
    bit address_fire;
    bit response_fire;
    int start;

    data = 'x;
    response = 'x;
    taken_edge = -1;
    response_fire = 1'b0;
    drive_point();
    start = clk_edge;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (clk_edge - start < ACCESS_LIMIT) begin
      address_fire = s_axil_arvalid && s_axil_arready === 1'b1;
      response_fire = s_axil_rvalid === 1'b1;
      data = s_axil_rdata;
      response = s_axil_rresp;
      drive_point();
      if (address_fire) begin
        s_axil_arvalid = 1'b0;
        taken_edge = clk_edge - 1;
      end
      if (response_fire) break;
    end
    complete = response_fire;
    s_axil_arvalid = 1'b0;
  endtask

  task automatic write_checked(input logic [13:0] address, input logic [31:0] data, input string check);
    bit complete;

    axil_write(address, data, complete);
    if (!complete) error(check, $sformatf("write of %h to %h not answered with OKAY", data, address));
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string check);
    logic [31:0] data;
    logic [1:0] response;
    int taken_edge;
    bit complete;

    axil_read(address, data, response, taken_edge, complete);
    if (!complete) begin
      error(check, $sformatf("read of %h not answered in %0d clk edges", address, ACCESS_LIMIT));
    end
    else if (response !== OKAY || (data & mask) !== (expected & mask)) begin
      error(check, $sformatf("read of %h: %h response %b, expected %h under mask %h", address, data, response,
                             expected, mask));
    end
  endtask

  // CORE RESET
  // rst_n is driven low at a falling edge, so E0 is the next rising edge, and high again after the eighth
  // edge that samples it low. beat_index below 0 leaves the point stream alone. Otherwise that beat is
  // offered from the cycle after E0 until an edge takes it, and beat_edge returns that edge.
  task automatic core_reset_watch(input int e0, input int e1, input int beat_index, output int beat_edge);
    bit risen;

    risen = 1'b0;
    beat_edge = -1;
    forever begin
      @(negedge clk);
      if (beat_index >= 0) begin
        stream_advance();
        if (stream_taken_edge == clk_edge && stream_taken_index == beat_index) beat_edge = clk_edge;
        if (clk_edge == e0) begin
          stream_next = beat_index;
          stream_end = beat_index + 1;
        end
        stream_drive();
      end

      if (clk_edge == e1 - 1) rst_n = 1'b1;

      if (clk_edge <= e1 && pt_tready !== 1'b0) begin
        error(clk_edge == e0 ? "core_ready_after_e0" : "core_ready_in_reset",
              $sformatf("pt_tready %b after E0 + %0d, E1 is E0 + %0d", pt_tready, clk_edge - e0, e1 - e0));
      end
      if (clk_edge > e1 && pt_tready === 1'b1) risen = 1'b1;

      if (risen && (beat_index < 0 || beat_edge >= 0)) break;
      if (clk_edge >= e1 + RISE_LIMIT) break;
    end
    if (!risen) error("core_ready_rise", $sformatf("pt_tready still low at E1 + %0d", clk_edge - e1));
  endtask

  // The register side must keep working: its readies stay high as the core enters reset, and a STATUS
  // read taken by E1 shows the core in reset.
  task automatic register_side_in_core_reset(input int e0, input int e1);
    logic [31:0] data;
    logic [1:0] response;
    int taken_edge;
    bit complete;

    do begin
      @(negedge clk);
      if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_arready !== 1'b1) begin
        error("register_side_kept", $sformatf("readies %b%b%b after E0 + %0d of a core reset", s_axil_awready,
                                              s_axil_wready, s_axil_arready, clk_edge - e0));
      end
    end while (clk_edge < e0 + 1);
    axil_read(ADDR_STATUS, data, response, taken_edge, complete);
    if (!complete || taken_edge < 0 || taken_edge > e1) begin
      error("register_side_kept", $sformatf("STATUS read not answered, or not taken by E1 (taken at %0d, E1 at %0d)",
                                            taken_edge, e1));
    end
    else if (response !== OKAY || data !== STATUS_IN_RESET) begin
      error("register_side_kept", $sformatf("STATUS read taken at E0 + %0d: %h response %b, expected %h",
                                            taken_edge - e0, data, response, STATUS_IN_RESET));
    end
  endtask

  // Run a: the stream is idle and pt_tready high at E0.
  task automatic core_reset_idle();
    int e0;
    int e1;
    int waited;
    int unused;

    waited = 0;
    @(negedge clk);
    while (pt_tready !== 1'b1 && waited < START_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (pt_tready !== 1'b1) begin
      error("core_start", "pt_tready never high with the stream idle, so the reset would test nothing");
      return;
    end
    rst_n = 1'b0;
    e0 = clk_edge + 1;
    e1 = e0 + CORE_RESET_EDGES;
    $display("run a: core reset with the stream idle, E0 at clk edge %0d", e0);
    fork
      core_reset_watch(e0, e1, -1, unused);
      register_side_in_core_reset(e0, e1);
    join
  endtask

  // Run b: the reset cuts off the first beats of a frame, the last of them taken at E0. Frame 0 of the set
  // is then offered from the cycle after E0, sent whole after the reset and followed by the next frames.
  task automatic core_reset_beat();
    int e0;
    int e1;
    int waited;
    int beat_edge;

    stream_next = frame_start[OPEN_FRAME];
    stream_end = stream_next + OPEN_BEATS;
    waited = 0;
    forever begin
      @(negedge clk);
      stream_advance();
      stream_drive();
      if (stream_next == stream_end - 1 && stream_fire) break;
      if (++waited > START_LIMIT) begin
        error("core_start", "the beats before the reset were not taken");
        return;
      end
    end
    rst_n = 1'b0;
    e0 = clk_edge + 1;
    e1 = e0 + CORE_RESET_EDGES;
    result_frames = FRAMES;
    $display("run b: core reset with frame 0 offered from the cycle after E0, E0 at clk edge %0d", e0);
    core_reset_watch(e0, e1, frame_start[0], beat_edge);
    if (beat_edge < 0) begin
      error("beat_not_taken", $sformatf("first beat of frame 0 not taken by E1 + %0d", clk_edge - e1));
    end
    else if (beat_edge <= e1) begin
      error("beat_taken_in_reset", $sformatf("first beat of frame 0 taken at E0 + %0d, E1 is E0 + %0d",
                                             beat_edge - e0, e1 - e0));
    end
    else begin
      $display("run b: first beat taken at E1 + %0d", beat_edge - e1);
    end

    stream_end = frame_start[FRAMES];
    stream_running = 1'b1;
    fork
      stream_in_background();
    join_none
  endtask

  // REGISTER-SIDE RESET
  // axil_rst_n is driven low just before an axil_clk edge, E0, and high again after the fourth axil_clk
  // edge that samples it low. A write of IRQ_ENABLE or a read of CONFIG is offered from the cycle after
  // E0 and held until taken. Every edge number below counts clk edges.
  task automatic register_reset(input int kind, input logic [31:0] write_value);
    int e0;
    int e1;
    int waited;
    int address_edge;
    int data_edge;
    int read_edge;
    int response_edge;
    bit address_fire;
    bit data_fire;
    bit read_fire;
    bit response_fire;
    bit risen;
    logic [31:0] data;
    logic [1:0] response;
    string name;
    string run;
    string offered;
    int first_beats;

    case (kind)
      WRITE: begin
        name = "write";
        run = "d";
        offered = "a write offered";
      end
      READ: begin
        name = "read";
        run = "e";
        offered = "a read offered";
      end
      default: begin
        name = "idle";
        run = "c";
        offered = "the bus idle";
      end
    endcase
    waited = 0;
    drive_point();
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_arready === 1'b1) && waited < START_LIMIT) begin
      drive_point();
      waited++;
    end
    if (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_arready === 1'b1)) begin
      error("register_start", "the three readies were never high together, so the reset would test nothing");
      return;
    end
    axil_rst_n = 1'b0;
    e0 = clk_edge + 1;
    e1 = e0 + 2 * AXIL_RESET_EDGES;
    first_beats = point_beats;
    $display("run %s: register-side reset with %s, E0 at clk edge %0d", run, offered, e0);

    address_edge = -1;
    data_edge = -1;
    read_edge = -1;
    response_edge = -1;
    address_fire = 1'b0;
    data_fire = 1'b0;
    read_fire = 1'b0;
    response_fire = 1'b0;
    risen = 1'b0;
    data = 'x;
    response = 'x;
    forever begin
      @(negedge clk);
      if (clk_edge == e1) begin
        $display("run %s: %0d point beats taken from E0 to E1", run, point_beats - first_beats);
        reset_beats += point_beats - first_beats;
      end

      // Transfers at the edge just passed
      if (address_fire) begin
        address_edge = clk_edge;
        s_axil_awvalid = 1'b0;
      end
      if (data_fire) begin
        data_edge = clk_edge;
        s_axil_wvalid = 1'b0;
      end
      if (read_fire) begin
        read_edge = clk_edge;
        s_axil_arvalid = 1'b0;
      end
      if (response_fire) response_edge = clk_edge;
      address_fire = 1'b0;
      data_fire = 1'b0;
      read_fire = 1'b0;
      response_fire = 1'b0;

      // Readies as the coming axil_clk edge samples them, after each edge from E0 to E1
      if (axil_clk === 1'b0 && clk_edge <= e1 + 1 && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
        error(clk_edge <= e0 + 1 ? "register_ready_after_e0" : "register_ready_in_reset",
              $sformatf("awready %b wready %b arready %b after E0 + %0d axil_clk edges, E1 is E0 + %0d",
                        s_axil_awready, s_axil_wready, s_axil_arready, (clk_edge - e0) / 2, AXIL_RESET_EDGES));
      end

      if (clk_edge == e0 && kind == WRITE) begin
        s_axil_awaddr = ADDR_IRQ_ENABLE;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = write_value;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
      end
      if (clk_edge == e0 && kind == READ) begin
        s_axil_araddr = ADDR_CONFIG;
        s_axil_arvalid = 1'b1;
      end

      if (clk_edge == e1 - 1) axil_rst_n = 1'b1;

      // Handshakes at the coming axil_clk edge
      if (axil_clk === 1'b0) begin
        address_fire = s_axil_awvalid && s_axil_awready === 1'b1;
        data_fire = s_axil_wvalid && s_axil_wready === 1'b1;
        read_fire = s_axil_arvalid && s_axil_arready === 1'b1;
        if (s_axil_bvalid === 1'b1) begin
          response_fire = 1'b1;
          response = s_axil_bresp;
        end
        if (s_axil_rvalid === 1'b1) begin
          response_fire = 1'b1;
          response = s_axil_rresp;
          data = s_axil_rdata;
        end
      end

      // The readies must be high together again after the reset, and the access must end
      if (clk_edge > e1 && s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_arready === 1'b1) risen = 1'b1;
      if (risen && (kind == IDLE || response_edge >= 0)) break;
      if (!risen && clk_edge >= e1 + RISE_LIMIT) break;
      if (clk_edge >= e1 + ACCESS_LIMIT) break;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;

    if (!risen) begin
      error("register_ready_rise", $sformatf("readies %b%b%b at E1 + %0d clk edges", s_axil_awready, s_axil_wready,
                                             s_axil_arready, clk_edge - e1));
    end
    if (kind == WRITE) begin
      if (address_edge < 0 || data_edge < 0) begin
        error("write_not_taken", $sformatf("address taken at %0d, data at %0d", address_edge, data_edge));
      end
      else if (address_edge <= e1 || data_edge <= e1) begin
        error("write_taken_in_reset", $sformatf("address taken at E0 + %0d, data at E0 + %0d, E1 is E0 + %0d",
                                                address_edge - e0, data_edge - e0, e1 - e0));
      end
    end
    if (kind == READ) begin
      if (read_edge < 0) begin
        error("read_not_taken", "read address never taken");
      end
      else if (read_edge <= e1) begin
        error("read_taken_in_reset", $sformatf("read address taken at E0 + %0d, E1 is E0 + %0d", read_edge - e0,
                                               e1 - e0));
      end
    end
    if (kind != IDLE && response_edge < 0) begin
      error({name, "_response"}, $sformatf("no response by E1 + %0d clk edges", clk_edge - e1));
    end
    else if (kind == WRITE && response !== OKAY) begin
      error("write_response", $sformatf("response %b", response));
    end
    else if (kind == READ && (response !== OKAY || data !== CONFIG_RESET)) begin
      error("read_data", $sformatf("CONFIG read held through the reset: %h response %b, expected %h", data, response,
                                   CONFIG_RESET));
    end
  endtask

  // SEQUENCE
  initial begin
    bit complete;

    void'($value$plusargs("cases=%s", cases_dir));
    load_set("ordinary");

    // Both resets from time zero for their shortest length
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    do @(negedge clk); while (clk_edge < CORE_RESET_EDGES);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (16) @(negedge clk);
    write_checked(ADDR_IRQ_ENABLE, ENABLE_KEPT, "register_setup");

    // Core resets
    core_reset_idle();
    read_expect(ADDR_IRQ_ENABLE, '1, ENABLE_KEPT, "register_kept");
    read_expect(ADDR_STATUS, '1, 32'h0, "register_kept");

    core_reset_beat();
    wait_results(2);

    // Register-side resets while the frames run, each started just after a point beat was taken
    wait_point_traffic();
    register_reset(IDLE, 32'h0);
    read_expect(ADDR_IRQ_ENABLE, '1, 32'h0, "register_reset_value");
    read_expect(ADDR_CONFIG, '1, CONFIG_RESET, "register_reset_value");
    read_expect(ADDR_IRQ_STATUS, '1, 32'h1, "pending_kept");
    if (irq !== 1'b0) error("register_reset_irq", "irq high after IRQ_ENABLE returned to 0");

    wait_point_traffic();
    register_reset(WRITE, ENABLE_WRITTEN);
    read_expect(ADDR_IRQ_ENABLE, '1, ENABLE_WRITTEN, "write_readback");

    write_checked(ADDR_IRQ_ENABLE, ENABLE_KEPT, "register_setup");
    wait_point_traffic();
    register_reset(READ, 32'h0);
    read_expect(ADDR_IRQ_ENABLE, '1, 32'h0, "register_reset_value");
    read_expect(ADDR_ID, 32'hFFFF_FF00, {ID_BLOCK, 8'h00}, "register_id");

    if (reset_beats == 0) error("core_traffic", "no point beat taken during the register-side resets");

    // The frames must finish with the expected results
    wait_results(2 * FRAMES);
    if (stream_next != stream_end) error("stream", $sformatf("%0d of %0d beats sent", stream_next, stream_end));
    stream_running = 1'b0;
    $display("results: %0d frames checked, last at clk edge %0d", result_index / 2, clk_edge);
    repeat (4) @(negedge clk);
    finish();
  end

endmodule
