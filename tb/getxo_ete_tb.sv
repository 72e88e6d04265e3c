`timescale 1ns/1ps

module getxo_ete_tb;

  // LIMITS
  localparam int LANES = 4;
  localparam int LATENCY_LIMIT = 3424 + 66304 / LANES;
  localparam int IDLE_LIMIT = 2 * LATENCY_LIMIT;          // clk cycles without a stream transfer
  localparam int CYCLE_LIMIT = 3000000;
  localparam int CORE_RESET_CYCLES = 8;                    // four axil_clk cycles
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int AXIL_TIMEOUT = 2000;                      // axil_clk cycles for one access
  localparam int MAX_ERRORS = 10;
  localparam int NEVER = -1;

  // CASE STORAGE
  localparam int MAX_BEATS = 65536;
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_WINDOW = 65536;
  localparam int WINDOW_WORDS = 1346;
  localparam int WINDOW_POINTS = 2;
  localparam int WINDOW_HYPOTHESES = 1026;
  localparam int WINDOW_SCORES = 1282;

  // REGISTER MAP
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONFIG = 14'h0004;
  localparam logic [13:0] ADDR_THRESHOLD = 14'h0008;
  localparam logic [13:0] ADDR_SEED = 14'h000C;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h0010;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h0014;
  localparam logic [13:0] ADDR_STATUS = 14'h0018;
  localparam logic [13:0] HYP_WINDOW = 14'h2000;
  localparam logic [13:0] PTS_WINDOW = 14'h3000;

  localparam logic [31:0] ID_VALUE = 32'h4554_4502;
  localparam logic [31:0] CONFIG_RESET = 32'h0005_0004;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0400;
  localparam logic [31:0] SEED_RESET = 32'h0000_ACE1;
  localparam logic [31:0] CONFIG_MASK = 32'h07FF_00FF;
  localparam logic [31:0] THRESHOLD_MASK = 32'h0000_FFFF;
  localparam logic [31:0] SEED_MASK = 32'h0000_FFFF;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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
  logic res_tready = 1'b0;
  logic [13:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [13:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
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
  // The register clock toggles on every rising clk edge, so its rising edges
  // fall on every other one and its falling edges on the rest.
  real period_ns = 0.889;
  int cycle = 0;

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

  always @(posedge clk) cycle = cycle + 1;

  // REPORTING
  int errors = 0;
  bit checks_on = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // CASE SETS
  string cases_dir = "tests/cases";
  string set_name = "";
  logic [31:0] meta [0:6];
  logic [64:0] beats [0:MAX_BEATS-1];
  logic [127:0] results [0:2*MAX_FRAMES-1];
  logic [31:0] window [0:MAX_WINDOW-1];
  int beat_total = 0;
  int frame_total = 0;
  logic [31:0] set_config = CONFIG_RESET;
  logic [31:0] set_threshold = THRESHOLD_RESET;
  logic [31:0] set_seed = SEED_RESET;
  bit set_has_window = 1'b0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_set(input string name);
    string base;
    int last_beats;

    base = {cases_dir, "/", name};
    set_name = name;
    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".beats.hex"}) || !file_exists({base, ".results.hex"})) begin
      fail($sformatf("case set %s is missing in %s", name, cases_dir));
      $finish;
    end
    for (int i = 0; i < 7; i++) meta[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".meta.hex"}, meta);
    beat_total = int'(meta[0]);
    frame_total = int'(meta[1]);
    if (meta[6] === 32'hFFFF_FFFF || beat_total < 1 || beat_total > MAX_BEATS || frame_total < 1 || frame_total > MAX_FRAMES) begin
      fail($sformatf("case set %s: meta file unreadable or out of range", name));
      $finish;
    end
    set_config = meta[2];
    set_threshold = meta[3];
    set_seed = meta[4];
    set_has_window = meta[5][0];
    $readmemh({base, ".beats.hex"}, beats, 0, beat_total - 1);
    $readmemh({base, ".results.hex"}, results, 0, 2 * frame_total - 1);
    if (set_has_window) begin
      if (frame_total * WINDOW_WORDS > MAX_WINDOW || !file_exists({base, ".window.hex"})) begin
        fail($sformatf("case set %s: window file missing or too large", name));
        $finish;
      end
      $readmemh({base, ".window.hex"}, window, 0, frame_total * WINDOW_WORDS - 1);
    end

    // Every frame must end in a last beat
    last_beats = 0;
    for (int i = 0; i < beat_total; i++) begin
      if ($isunknown(beats[i])) fail($sformatf("case set %s: beat %0d unreadable", name, i));
      if (beats[i][64]) last_beats++;
    end
    if (last_beats != frame_total || !beats[beat_total-1][64])
      fail($sformatf("case set %s: %0d last beats for %0d frames", name, last_beats, frame_total));
    $display("set %s: %0d beats, %0d frames, config %h threshold %h seed %h", name, beat_total, frame_total, set_config, set_threshold, set_seed);
  endtask

  // A synthetic frame of one beat with two empty points. No pupil and no lid
  // point gives a blink with the image centre and invalid lids.
  task automatic load_empty_frames(input int count);
    set_name = "empty";
    beat_total = count;
    frame_total = count;
    set_config = CONFIG_RESET;
    set_threshold = THRESHOLD_RESET;
    set_seed = SEED_RESET;
    set_has_window = 1'b0;
    for (int i = 0; i < count; i++) begin
      beats[i] = {1'b1, 32'h0030_0000, 32'h0030_0000};
      results[2*i] = '0;
      results[2*i+1] = {8'(i), 1'b0, 1'b1, 1'b0, 1'b0, 96'h0, 10'd512, 10'd512};
    end
  endtask

  task automatic append_empty_frame();
    beats[beat_total] = {1'b0, 32'h0030_0000, 32'h0030_0000};
    beats[beat_total+1] = {1'b1, 32'h0030_0000, 32'h0030_0000};
    results[2*frame_total] = '0;
    results[2*frame_total+1] = {8'(frame_total), 1'b0, 1'b1, 1'b0, 1'b0, 96'h0, 10'd512, 10'd512};
    beat_total += 2;
    frame_total += 1;
  endtask

  // Raises the blink threshold of a loaded window set to a frame's own survivor
  // count. Frames below it turn into blinks, which keep s, both lids and the
  // centre and lose the conic.
  task automatic raise_blink_threshold(input int frame);
    int threshold;
    int survivors;

    threshold = int'(window[frame * WINDOW_WORDS]);
    set_config = (set_config & ~32'h07FF_0000) | (32'(threshold) << 16);
    for (int i = 0; i < frame_total; i++) begin
      survivors = int'(window[i * WINDOW_WORDS]);
      if (survivors < threshold && survivors >= 5) begin
        results[2*i] = results[2*i] & {5'b0, 3'b111, 120'b0};
        results[2*i+1][118] = 1'b1;
      end
    end
    set_name = $sformatf("%s with blink threshold %0d", set_name, threshold);
  endtask

  // CORE SIDE STATE
  bit stream_on = 1'b0;
  int stream_next = 0;
  int stream_frame = 0;
  int stream_frames_allowed = MAX_FRAMES;                 // later frames send all but their last beat
  int stream_gap_percent = 0;
  bit stream_fire = 1'b0;
  int tlast_cycle [0:MAX_FRAMES-1];
  int tlast_refused = 0;

  int result_mode = 0;                                    // 0 ready, 1 random, 2 held low
  int result_ready_percent = 50;
  int result_index = 0;
  int result_seen_index = -1;
  int result_valid_cycle = 0;
  int result_valid_edge [0:MAX_FRAMES-1];                 // clk edge after which beat 0 is first valid
  int latency_max = 0;
  int latency_frames = 0;
  int last_progress = 0;

  int core_reset_at = 0;
  int core_reset_length = CORE_RESET_CYCLES;
  int core_reset_left = 0;
  int core_resets = 0;
  int core_release_edge = 0;                              // first clk edge that samples rst_n high
  int core_assert_edge = 0;                               // first clk edge that samples rst_n low

  function automatic void take_result();
    int frame;
    int latency;

    frame = result_index / 2;
    if (result_index >= 2 * frame_total) begin
      fail($sformatf("set %s: unexpected result beat %0d, data %h", set_name, result_index, res_tdata));
    end
    else begin
      if (res_tdata !== results[result_index] || res_tlast !== result_index[0])
        fail($sformatf("set %s frame %0d beat %0d: got %h last %b, expected %h",
                       set_name, frame, result_index % 2, res_tdata, res_tlast, results[result_index]));
      if (result_index % 2 == 1) begin
        if (frame >= stream_frame) begin
          fail($sformatf("set %s frame %0d: result before its last beat was accepted", set_name, frame));
        end
        else begin
          latency = cycle + 1 - tlast_cycle[frame];
          latency_frames++;
          if (latency > latency_max) latency_max = latency;
        end
      end
    end
    result_index++;
  endfunction

  // CORE SIDE DRIVER
  // Inputs change on the falling clk edge. Every handshake is decided here from
  // the values that the next rising edge will sample.
  always @(negedge clk) begin
    bit core_in_reset;
    bit accepted;

    core_in_reset = (rst_n === 1'b0);
    accepted = stream_fire;

    if (core_in_reset) begin
      stream_next = 0;
      stream_frame = 0;
      result_index = 0;
      result_seen_index = -1;
      accepted = 1'b0;
    end

    if (accepted) begin
      last_progress = cycle;
      if (pt_tlast) begin
        tlast_cycle[stream_frame] = cycle;
        stream_frame++;
      end
      stream_next++;
    end

    // Result stream
    case (result_mode)
      0: res_tready = 1'b1;
      1: res_tready = ($urandom_range(99) < result_ready_percent);
      default: res_tready = 1'b0;
    endcase
    if (!core_in_reset && res_tvalid === 1'b1) begin
      if (result_seen_index != result_index) begin
        result_seen_index = result_index;
        result_valid_cycle = cycle;
        if (result_index % 2 == 0 && result_index / 2 < MAX_FRAMES) result_valid_edge[result_index / 2] = cycle;
      end
      if (res_tready) begin
        take_result();
        last_progress = cycle;
      end
      else if (result_mode == 2) begin
        last_progress = cycle;
      end
    end

    // Core reset
    if (cycle == core_reset_at) begin
      core_reset_left = core_reset_length;
      core_reset_at = NEVER;
      core_resets++;
      last_progress = cycle;
    end
    if (core_reset_left > 0) begin
      if (rst_n === 1'b1) core_assert_edge = cycle + 1;
      rst_n = 1'b0;
      core_reset_left--;
    end
    else begin
      if (rst_n === 1'b0) core_release_edge = cycle + 1;
      rst_n = 1'b1;
    end

    // Point stream
    if (rst_n == 1'b0 || !stream_on) begin
      pt_tvalid = 1'b0;
      pt_tlast = 1'b0;
      pt_tdata = {$urandom, $urandom};
    end
    else if (!(pt_tvalid && !accepted)) begin
      if (stream_next < beat_total && (stream_frame < stream_frames_allowed || !beats[stream_next][64]) &&
          $urandom_range(99) >= stream_gap_percent) begin
        pt_tvalid = 1'b1;
        {pt_tlast, pt_tdata} = beats[stream_next];
      end
      else begin
        pt_tvalid = 1'b0;
        pt_tlast = 1'($urandom_range(1));
        pt_tdata = {$urandom, $urandom};
      end
    end
    stream_fire = !core_in_reset && pt_tvalid && pt_tready === 1'b1;
    if (!core_in_reset && pt_tvalid && pt_tlast && pt_tready === 1'b0) tlast_refused++;
  end

  // REGISTER SIDE RESET
  // The register reset starts and ends only at falling clk edges where
  // axil_clk is low, so that every axil_clk edge samples a settled level.
  int axil_reset_at = 0;
  int axil_reset_left = 0;
  int axil_release_edge = 0;                              // first axil_clk edge that samples axil_rst_n high
  int axil_assert_edge = 0;                               // first axil_clk edge that samples axil_rst_n low

  always @(negedge clk) begin
    if (axil_clk === 1'b0) begin
      if (axil_reset_at != NEVER && cycle >= axil_reset_at) begin
        axil_reset_left = AXIL_RESET_CYCLES;
        axil_reset_at = NEVER;
      end
      if (axil_reset_left > 0) begin
        if (axil_rst_n === 1'b1) axil_assert_edge = cycle + 1;
        axil_rst_n = 1'b0;
        axil_reset_left--;
      end
      else begin
        if (axil_rst_n === 1'b0) axil_release_edge = cycle + 1;
        axil_rst_n = 1'b1;
      end
    end
  end

  // WATCHDOG
  always @(negedge clk) begin
    if (cycle - last_progress > IDLE_LIMIT) begin
      fail($sformatf("no stream transfer for %0d cycles", IDLE_LIMIT));
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("run longer than %0d cycles", CYCLE_LIMIT));
      $finish;
    end
  end

  // STREAM PROTOCOL CHECKS
  // Sampled on the rising edge, where inputs and outputs are both settled.
  logic [1:0] core_reset_history = 2'b00;
  bit result_stalled = 1'b0;
  logic [127:0] result_held_data;
  logic result_held_last;
  bit result_beat_odd = 1'b0;

  always @(posedge clk) begin
    if (checks_on) begin
      if (core_reset_history[1] == 1'b0) begin
        if (pt_tready !== 1'b0) fail("pt_tready high while the core is in reset");
        if (res_tvalid !== 1'b0) fail("res_tvalid high while the core is in reset");
        result_beat_odd = 1'b0;
        result_stalled = 1'b0;
      end
      else begin
        if ($isunknown(pt_tready) || $isunknown(res_tvalid) || $isunknown(irq))
          fail("unknown stream handshake or irq output");
        if (result_stalled && (res_tvalid !== 1'b1 || res_tdata !== result_held_data || res_tlast !== result_held_last))
          fail("result beat changed or withdrawn before res_tready");
        if (res_tvalid === 1'b1 && res_tlast !== result_beat_odd)
          fail($sformatf("res_tlast is %b on a beat that should have it %b", res_tlast, result_beat_odd));
        result_stalled = (res_tvalid === 1'b1 && res_tready !== 1'b1);
        result_held_data = res_tdata;
        result_held_last = res_tlast;
        if (res_tvalid === 1'b1 && res_tready === 1'b1) result_beat_odd = !result_beat_odd;
      end
    end
    core_reset_history = {core_reset_history[0], rst_n};
  end

  // AXI4-LITE PROTOCOL CHECKS
  logic [1:0] axil_reset_history = 2'b00;
  int axil_write_addresses = 0;
  int axil_write_data = 0;
  int axil_reads = 0;
  bit write_stalled = 1'b0;
  bit read_stalled = 1'b0;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  always @(posedge axil_clk) begin
    if (checks_on) begin
      if (axil_reset_history[1] == 1'b0) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
          fail("AXI4-Lite ready or valid high while the register side is in reset");
        axil_write_addresses = 0;
        axil_write_data = 0;
        axil_reads = 0;
        write_stalled = 1'b0;
        read_stalled = 1'b0;
      end
      else begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
          fail("unknown AXI4-Lite handshake output");
        if (write_stalled && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp))
          fail("write response changed or withdrawn before bready");
        if (read_stalled && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== held_rdata || s_axil_rresp !== held_rresp))
          fail("read response changed or withdrawn before rready");
        if (s_axil_bvalid === 1'b1 && (axil_write_addresses == 0 || axil_write_data == 0))
          fail("write response without a complete write");
        if (s_axil_rvalid === 1'b1 && axil_reads == 0)
          fail("read response without a read");
        if ((axil_reads > 0 || (axil_write_addresses > 0 && axil_write_data > 0)) &&
            (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1))
          fail("AXI4-Lite request accepted while a response is pending");

        write_stalled = (s_axil_bvalid === 1'b1 && s_axil_bready !== 1'b1);
        read_stalled = (s_axil_rvalid === 1'b1 && s_axil_rready !== 1'b1);
        held_bresp = s_axil_bresp;
        held_rdata = s_axil_rdata;
        held_rresp = s_axil_rresp;
        if (s_axil_awvalid && s_axil_awready === 1'b1) axil_write_addresses++;
        if (s_axil_wvalid && s_axil_wready === 1'b1) axil_write_data++;
        if (s_axil_arvalid && s_axil_arready === 1'b1) axil_reads++;
        if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
          axil_write_addresses--;
          axil_write_data--;
        end
        if (s_axil_rvalid === 1'b1 && s_axil_rready) axil_reads--;
        if (axil_write_addresses > 1 || axil_write_data > 1 || axil_reads > 1)
          fail("more than one AXI4-Lite access accepted at a time");
      end
    end
    axil_reset_history = {axil_reset_history[0], axil_rst_n};
  end

  // INTERRUPT MONITOR
  int irq_rises = 0;
  logic irq_last = 1'b0;

  always @(posedge clk) begin
    if (checks_on && irq === 1'b1 && irq_last !== 1'b1) irq_rises++;
    irq_last = irq;
  end

  // AXI4-LITE MASTER
  bit axil_random = 1'b0;
  bit axil_busy = 1'b0;
  bit axil_abort_allowed = 1'b0;                          // a reset may cut the access
  int read_accept_edge = 0;                               // clk edge that took the last read address
  int write_accept_edge = 0;                              // clk edge by which a write's address and data were both taken
  int write_response_edge = 0;                            // clk edge after which its s_axil_bvalid was first high

  task automatic axil_drive_point();
    do @(negedge clk); while (axil_clk !== 1'b0);
  endtask

  task automatic axil_start(input int start_cycle);
    if (axil_busy) fail("bench error: overlapping AXI4-Lite accesses");
    axil_busy = 1'b1;
    if (start_cycle == NEVER) begin
      axil_drive_point();
    end
    else begin
      do @(negedge clk); while (cycle < start_cycle || axil_clk !== 1'b0);
    end
  endtask

  task automatic axil_write_full(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int order, input int start_cycle,
                                 output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit response_seen;
    int delay;
    int step;

    address_done = 1'b0;
    data_done = 1'b0;
    response_seen = 1'b0;
    delay = (order == 0) ? 0 : 1 + $urandom_range(3);
    step = 0;
    aborted = 1'b0;
    response = 2'bxx;
    axil_start(start_cycle);
    forever begin
      if (step > 0 && axil_rst_n === 1'b0) begin
        aborted = 1'b1;
        break;
      end
      s_axil_awvalid = !address_done && !(order == 2 && step < delay);
      s_axil_awaddr = s_axil_awvalid ? address : 14'($urandom);
      s_axil_wvalid = !data_done && !(order == 1 && step < delay);
      s_axil_wdata = s_axil_wvalid ? data : $urandom;
      s_axil_wstrb = s_axil_wvalid ? strobe : 4'($urandom);
      s_axil_bready = axil_random ? 1'($urandom_range(1)) : 1'b1;
      address_fire = s_axil_awvalid && s_axil_awready === 1'b1;
      data_fire = s_axil_wvalid && s_axil_wready === 1'b1;
      response_fire = s_axil_bvalid === 1'b1 && s_axil_bready;
      if (response_fire) response = s_axil_bresp;
      if (!(address_done && data_done) && (address_done || address_fire) && (data_done || data_fire))
        write_accept_edge = cycle + 1;
      if (s_axil_bvalid === 1'b1 && !response_seen) begin
        response_seen = 1'b1;
        write_response_edge = cycle - 1;
      end
      axil_drive_point();
      address_done |= address_fire;
      data_done |= data_fire;
      if (response_fire) break;
      step++;
      if (step > AXIL_TIMEOUT) begin
        fail($sformatf("write to %h got no response", address));
        aborted = 1'b1;
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    axil_busy = 1'b0;
  endtask

  task automatic axil_read_full(input logic [13:0] address, input int start_cycle,
                                output logic [31:0] data, output logic [1:0] response, output bit aborted);
    bit address_done;
    bit address_fire;
    bit response_fire;
    int step;

    address_done = 1'b0;
    step = 0;
    aborted = 1'b0;
    data = 'x;
    response = 2'bxx;
    axil_start(start_cycle);
    forever begin
      if (step > 0 && axil_rst_n === 1'b0) begin
        aborted = 1'b1;
        break;
      end
      s_axil_arvalid = !address_done;
      s_axil_araddr = s_axil_arvalid ? address : 14'($urandom);
      s_axil_rready = axil_random ? 1'($urandom_range(1)) : 1'b1;
      address_fire = s_axil_arvalid && s_axil_arready === 1'b1;
      response_fire = s_axil_rvalid === 1'b1 && s_axil_rready;
      if (response_fire) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      if (address_fire) read_accept_edge = cycle + 1;
      axil_drive_point();
      address_done |= address_fire;
      if (response_fire) break;
      step++;
      if (step > AXIL_TIMEOUT) begin
        fail($sformatf("read of %h got no response", address));
        aborted = 1'b1;
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    axil_busy = 1'b0;
  endtask

  function automatic int write_order();
    return axil_random ? int'($urandom_range(2)) : 0;
  endfunction

  task automatic reg_write_strobe(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order);
    logic [1:0] response;
    bit aborted;
    axil_write_full(address, data, strobe, order, NEVER, response, aborted);
    if (aborted) begin
      if (!axil_abort_allowed) fail($sformatf("write to %h aborted", address));
    end
    else if (response !== OKAY) begin
      fail($sformatf("write to %h: response %b", address, response));
    end
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
    reg_write_strobe(address, data, 4'hF, write_order());
  endtask

  task automatic reg_read_checked(input logic [13:0] address, output logic [31:0] data, output bit complete);
    logic [1:0] response;
    bit aborted;
    axil_read_full(address, NEVER, data, response, aborted);
    complete = !aborted;
    if (aborted) begin
      if (!axil_abort_allowed) fail($sformatf("read of %h aborted", address));
    end
    else if (response !== OKAY) begin
      fail($sformatf("read of %h: response %b", address, response));
    end
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    bit complete;
    reg_read_checked(address, data, complete);
  endtask

  task automatic reg_expect(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit complete;
    reg_read_checked(address, data, complete);
    if (complete && data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // FLOW STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_core(input int length);
    @(negedge clk);
    core_reset_length = length;
    core_reset_at = cycle + 1;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    @(negedge clk);
  endtask

  task automatic configure_set();
    reg_write(ADDR_CONFIG, set_config);
    reg_write(ADDR_THRESHOLD, set_threshold);
    reg_write(ADDR_SEED, set_seed);
    reg_expect(ADDR_CONFIG, set_config & CONFIG_MASK, "configuration");
    reg_expect(ADDR_THRESHOLD, set_threshold & THRESHOLD_MASK, "configuration");
    reg_expect(ADDR_SEED, set_seed & SEED_MASK, "configuration");
  endtask

  task automatic wait_frames(input int frames);
    wait (result_index >= 2 * frames);
    @(negedge clk);
  endtask

  // Runs one loaded set from a fresh core reset to its last result.
  task automatic run_loaded_set();
    reset_core(CORE_RESET_CYCLES);
    configure_set();
    stream_frames_allowed = MAX_FRAMES;
    stream_on = 1'b1;
    wait_frames(frame_total);
    wait_cycles(64);
    stream_on = 1'b0;
  endtask

  // REGISTER TRAFFIC
  bit traffic_on = 1'b0;
  bit traffic_idle = 1'b1;
  int traffic_accesses = 0;

  task automatic traffic_access();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int choice;

    choice = $urandom_range(7);
    case (choice)
      0: reg_write(ADDR_CONFIG, set_config);
      1: reg_write(ADDR_THRESHOLD, set_threshold);
      2: reg_write(ADDR_SEED, set_seed);
      3: reg_expect(ADDR_ID, ID_VALUE, "traffic");
      4: reg_expect(ADDR_CONFIG, set_config & CONFIG_MASK, "traffic");
      5: reg_read(ADDR_STATUS, data);
      default: begin
        if (choice == 6) axil_read_full(PTS_WINDOW + 14'(4 * $urandom_range(1023)), NEVER, data, response, aborted);
        else axil_read_full(HYP_WINDOW + 14'(4 * $urandom_range(1023)), NEVER, data, response, aborted);
        if (!aborted && response !== OKAY && !axil_abort_allowed) fail($sformatf("window read during traffic: response %b", response));
      end
    endcase
    traffic_accesses++;
  endtask

  initial begin
    forever begin
      wait (traffic_on);
      traffic_idle = 1'b0;
      while (traffic_on) begin
        wait_cycles($urandom_range(120));
        if (traffic_on) traffic_access();
      end
      traffic_idle = 1'b1;
    end
  end

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (traffic_idle);
  endtask

  // WINDOW CHECKS
  task automatic check_hypothesis_window(input int frame, input int position);
    logic [13:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    int base;

    base = frame * WINDOW_WORDS;
    if (position < 256) begin
      address = {2'b10, frame[0], 1'b0, 6'(position / 4), 2'(position % 4), 2'b00};
      expected = window[base + WINDOW_HYPOTHESES + position];
    end
    else begin
      address = {2'b10, frame[0], 1'b1, 6'(position - 256), 2'b00, 2'b00};
      expected = window[base + WINDOW_SCORES + position - 256];
    end
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("set %s frame %0d: hypothesis window %h reads %h, expected %h", set_name, frame, address, data, expected));
  endtask

  task automatic check_point_window(input int frame, input int index);
    logic [31:0] data;
    logic [31:0] expected;

    expected = window[frame * WINDOW_WORDS + WINDOW_POINTS + index];
    reg_read(PTS_WINDOW + 14'(4 * index), data);
    if (data !== expected)
      fail($sformatf("set %s frame %0d: point %0d reads %h, expected %h", set_name, frame, index, data, expected));
  endtask

  // A STATUS read that returns before the frame's result must show the core busy
  int busy_checks = 0;

  task automatic check_busy(input int frame);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (result_seen_index < 2 * frame) begin
      busy_checks++;
      if (data[8] !== 1'b1) fail($sformatf("frame %0d: STATUS %h not busy while the frame runs", frame, data));
    end
  endtask

  function automatic bit frame_has_hypotheses(input int frame);
    return window[frame * WINDOW_WORDS + 1][0];
  endfunction

  // TESTS
  task automatic test_workload();
    load_set("worst");
    run_loaded_set();
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_frames != frame_total) fail("latency not measured on every frame");
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles over the limit of %0d", latency_max, LATENCY_LIMIT));
  endtask

  task automatic test_sets(input bit stalls);
    string names [0:5];

    names[0] = "ordinary";
    names[1] = "corners";
    names[2] = "degenerate";
    names[3] = "survivors";
    names[4] = "lowblink";
    names[5] = "extremes";
    if (stalls) begin
      stream_gap_percent = 30;
      result_mode = 1;
      result_ready_percent = 40;
      axil_random = 1'b1;
    end
    for (int i = 0; i <= 6; i++) begin
      if (i < 6) begin
        load_set(names[i]);
      end
      else begin
        load_set("window");
        raise_blink_threshold(0);
      end
      reset_core(CORE_RESET_CYCLES);
      configure_set();
      traffic_on = stalls;
      stream_frames_allowed = MAX_FRAMES;
      stream_on = 1'b1;
      wait_frames(frame_total);
      stop_traffic();
      wait_cycles(64);
      stream_on = 1'b0;
    end
    if (stalls) $display("register traffic: %0d accesses", traffic_accesses);
  endtask

  task automatic test_backpressure();
    int first_latency;
    int hold_until;

    load_set("ordinary");
    if (frame_total < 3) fail("backpressure needs a set of three frames or more");
    reset_core(CORE_RESET_CYCLES);
    configure_set();
    result_mode = 2;
    tlast_refused = 0;
    stream_on = 1'b1;

    // Hold the result stream for three frame times
    wait (result_seen_index == 0 && stream_frame >= 1);
    first_latency = result_valid_cycle - tlast_cycle[0];
    hold_until = tlast_cycle[0] + 3 * first_latency;
    while (cycle < hold_until || tlast_refused < 100) begin
      wait_cycles(16);
      if (cycle > hold_until + 3 * LATENCY_LIMIT) begin
        fail("pt_tready never fell for a last beat while the result stream was held");
        break;
      end
    end
    $display("result stream held for %0d cycles, a last beat waited %0d cycles", cycle - tlast_cycle[0], tlast_refused);
    if (result_index != 0) fail("a result beat passed while res_tready was low");

    result_mode = 0;
    wait_frames(frame_total);
    stream_on = 1'b0;
  endtask

  task automatic check_window_set(input string name);
    int frames;
    int points;
    int position;
    int next_frame_start;
    int compaction_reads;
    int scoring_dumps;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;

    load_set(name);
    if (!set_has_window) begin
      fail($sformatf("set %s has no window file", name));
      return;
    end

    // The first accepted beat of the next frame shows that compaction has
    // read the raw buffer, so a short frame follows the last one.
    frames = frame_total;
    append_empty_frame();
    reset_core(CORE_RESET_CYCLES);
    configure_set();
    compaction_reads = 0;
    scoring_dumps = 0;
    stream_frames_allowed = 1;
    stream_on = 1'b1;

    for (int frame = 0; frame < frames; frame++) begin
      wait (stream_frame > frame);
      next_frame_start = stream_next;
      position = 0;

      // Compaction: previous hypotheses and random points
      while (stream_next == next_frame_start) begin
        if (frame > 0 && frame_has_hypotheses(frame - 1) && position < 320) begin
          check_hypothesis_window(frame - 1, position);
          position++;
        end
        axil_read_full(PTS_WINDOW + 14'(4 * $urandom_range(1023)), NEVER, data, response, aborted);
        if (response !== OKAY) fail($sformatf("window read during compaction: response %b", response));
        compaction_reads++;
      end
      wait_cycles(64);

      // Scoring: rest of the previous hypotheses, then this frame's points
      while (frame > 0 && frame_has_hypotheses(frame - 1) && position < 320) begin
        check_hypothesis_window(frame - 1, position);
        position++;
      end
      points = int'(window[frame * WINDOW_WORDS]);
      for (int i = 0; i < points; i++) check_point_window(frame, i);
      if (result_index < 2 * frame + 2) scoring_dumps++;
      stream_frames_allowed = frame + 2;
    end
    wait_frames(frame_total);
    if (frame_has_hypotheses(frames - 1))
      for (int i = 0; i < 320; i++) check_hypothesis_window(frames - 1, i);
    stream_on = 1'b0;

    $display("window set %s: %0d reads during compaction, %0d of %0d point dumps finished during scoring, latency %0d",
             name, compaction_reads, scoring_dumps, frames, latency_max);
    if (compaction_reads == 0) fail($sformatf("set %s: no window read fell in a compaction", name));
    if (scoring_dumps == 0) fail($sformatf("set %s: no window dump fell in a scoring phase", name));
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles over the limit of %0d with window reads", latency_max, LATENCY_LIMIT));
  endtask

  // The second set has a small inlier threshold, so that its score words also check the
  // edges of every lane's distance window.
  task automatic test_window();
    string name;

    if ($value$plusargs("window_set=%s", name)) begin
      check_window_set(name);
    end
    else begin
      check_window_set("window");
      check_window_set("scores");
    end
  endtask

  // FIRST READS AFTER A RESET
  // The register side samples its registered view of the core reset once more when it takes
  // a read, so a window read taken up to two clk edges after the release still ends with SLVERR.
  task automatic check_reads_after_core_reset();
    logic [13:0] addresses [0:3];
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    bit aborted;
    int reset_start;
    int accept;
    int offset;

    addresses[0] = PTS_WINDOW;
    addresses[1] = HYP_WINDOW + 14'h14;
    addresses[2] = ADDR_STATUS;
    addresses[3] = ADDR_CONFIG;

    // Phase 1 puts E1 between two axil_clk edges
    for (int phase = 0; phase < 2; phase++) begin
      for (int slot = 0; slot < 4; slot++) begin
        foreach (addresses[kind]) begin
          wait_cycles(4);
          reset_start = cycle + 2;
          reset_start = reset_start + (reset_start % 2) + phase;
          core_reset_length = CORE_RESET_CYCLES;
          core_reset_at = reset_start;
          accept = reset_start + CORE_RESET_CYCLES + 1 + phase + 2 * slot;
          axil_read_full(addresses[kind], accept - 1, data, response, aborted);
          offset = read_accept_edge - core_release_edge;
          if (aborted || read_accept_edge != accept) begin
            fail($sformatf("read of %h after core reset taken at edge %0d, expected %0d", addresses[kind], read_accept_edge, accept));
          end
          else if (kind < 2) begin
            if (offset <= 2 ? (response !== SLVERR || data !== 32'h0) : response !== OKAY)
              fail($sformatf("window read %h taken at E1 + %0d: %h response %b",
                             addresses[kind], offset, data, response));
          end
          else begin
            if (kind == 2) expected = (offset <= 0) ? 32'h0000_0200 : 32'h0;
            else expected = set_config & CONFIG_MASK;
            if (response !== OKAY || data !== expected)
              fail($sformatf("read of %h taken at E1 + %0d: %h response %b, expected %h",
                             addresses[kind], offset, data, response, expected));
          end
        end
      end
    end
  endtask

  // The first read after a register side reset waits for s_axil_arready, which is
  // low at the first edge that samples axil_rst_n high and at the next one.
  task automatic check_reads_after_register_reset();
    logic [13:0] addresses [0:2];
    logic [31:0] expected [0:2];
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int reset_start;
    int offer;
    int accept;

    addresses[0] = PTS_WINDOW;
    addresses[1] = HYP_WINDOW + 14'h14;
    addresses[2] = ADDR_CONFIG;
    reg_read(addresses[0], expected[0]);
    reg_read(addresses[1], expected[1]);
    expected[2] = CONFIG_RESET;

    for (int slot = 0; slot < 4; slot++) begin
      foreach (addresses[kind]) begin
        reg_write(ADDR_CONFIG, ~CONFIG_RESET & CONFIG_MASK);
        wait_cycles(4);
        reset_start = cycle + 2;
        reset_start = reset_start + (reset_start % 2);
        axil_reset_at = reset_start;
        offer = reset_start + 2 * AXIL_RESET_CYCLES + 2 * slot;
        axil_read_full(addresses[kind], offer, data, response, aborted);
        accept = axil_release_edge + 4;
        if (offer + 1 > accept) accept = offer + 1;
        if (aborted || read_accept_edge != accept)
          fail($sformatf("read of %h after register reset taken at edge %0d, expected %0d", addresses[kind], read_accept_edge, accept));
        else if (response !== OKAY || data !== expected[kind])
          fail($sformatf("read of %h offered at B1 + %0d: %h response %b, expected %h",
                         addresses[kind], slot, data, response, expected[kind]));
      end
    end
    configure_set();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
  endtask

  task automatic test_resets();
    string name;
    logic [31:0] quiet_data;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int start;
    int errors_seen;

    name = "ordinary";
    void'($value$plusargs("reset_set=%s", name));
    load_set(name);
    if (frame_total < 3) fail("the reset test needs a set of three frames or more");
    reset_core(CORE_RESET_CYCLES);
    configure_set();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // Core reset alone in mid-frame, then a beat and a register read in the first cycle
    stream_frames_allowed = 2;
    stream_on = 1'b1;
    wait (stream_frame >= 1);
    wait_cycles(50 + $urandom_range(400));
    start = cycle + 2 + $urandom_range(1);
    core_reset_length = CORE_RESET_CYCLES;
    core_reset_at = start;
    start = start + CORE_RESET_CYCLES;
    start = start + (start % 2);
    axil_read_full(ADDR_CONFIG, start, data, response, aborted);
    if (response !== OKAY || data !== (set_config & CONFIG_MASK))
      fail($sformatf("first read after core reset: %h response %b", data, response));
    reg_expect(ADDR_THRESHOLD, set_threshold & THRESHOLD_MASK, "after core reset");
    reg_expect(ADDR_SEED, set_seed & SEED_MASK, "after core reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h1, "after core reset");
    wait_frames(2);
    wait_cycles(32);
    stream_on = 1'b0;
    reg_write(ADDR_IRQ_STATUS, 32'h1);

    // Core reset with a window read open
    reg_read(PTS_WINDOW, quiet_data);
    errors_seen = 0;
    for (int offset = 0; offset < 8; offset++) begin
      start = cycle + 4;
      start = start + (start % 2);
      core_reset_length = CORE_RESET_CYCLES;
      core_reset_at = start + offset;
      axil_read_full(PTS_WINDOW, start, data, response, aborted);
      if (response === SLVERR && data === 32'h0) errors_seen++;
      else if (response !== OKAY || data !== quiet_data)
        fail($sformatf("window read with core reset %0d cycles after it: %h response %b", offset, data, response));
      wait (core_reset_left == 0 && core_reset_at == NEVER);
      wait_cycles(16);
    end
    $display("core reset during a window read: %0d of 8 reads ended with SLVERR", errors_seen);
    if (errors_seen == 0) fail("no window read open at a core reset ended with SLVERR");

    // Window reads while the core is in reset
    @(negedge clk);
    core_reset_length = 100;
    core_reset_at = cycle + 1;
    wait_cycles(8);
    axil_read_full(PTS_WINDOW, NEVER, data, response, aborted);
    if (response !== SLVERR || data !== 32'h0) fail($sformatf("window read in core reset: %h response %b", data, response));
    axil_read_full(HYP_WINDOW, NEVER, data, response, aborted);
    if (response !== SLVERR || data !== 32'h0) fail($sformatf("hypothesis window read in core reset: %h response %b", data, response));
    reg_read(ADDR_STATUS, data);
    if (data[9] !== 1'b1) fail($sformatf("STATUS %h does not show the core in reset", data));
    reg_expect(ADDR_CONFIG, set_config & CONFIG_MASK, "during core reset");
    wait (core_reset_left == 0);
    wait_cycles(16);

    // Reads in each of the first four axil_clk cycles after each reset
    check_reads_after_core_reset();
    check_reads_after_register_reset();
    reg_read(PTS_WINDOW, data);
    if (data !== quiet_data) fail($sformatf("window read after core reset: %h, before it %h", data, quiet_data));
    reg_expect(ADDR_STATUS, 32'h0, "after core reset");

    // Register side reset alone, with a frame in flight and a window read open
    stream_frames_allowed = 2;
    stream_on = 1'b1;
    wait_frames(1);
    if (irq !== 1'b1) fail("irq low after a result with the interrupt enabled");
    wait (stream_frame >= 2);
    wait_cycles(20 + $urandom_range(200));
    start = cycle + 2;
    start = start + (start % 2);
    axil_reset_at = start + 2;
    axil_read_full(PTS_WINDOW + 14'h10, start, data, response, aborted);
    if (!aborted) fail("window read completed through a register side reset");
    start = start + 2 + 2 * AXIL_RESET_CYCLES;
    axil_read_full(ADDR_IRQ_ENABLE, start, data, response, aborted);
    if (response !== OKAY || data !== 32'h0) fail($sformatf("first read after register reset: IRQ_ENABLE %h response %b", data, response));
    wait_cycles(4);
    if (irq !== 1'b0) fail("irq high after the register side reset cleared the enable");
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "pending after register reset");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "after register reset");
    reg_expect(ADDR_THRESHOLD, THRESHOLD_RESET, "after register reset");
    reg_expect(ADDR_SEED, SEED_RESET, "after register reset");
    wait_frames(2);
    if (irq !== 1'b0) fail("irq high with the interrupt disabled");
    configure_set();
    stream_frames_allowed = 3;
    wait_frames(3);
    wait_cycles(32);

    // Both resets together from a random state
    stream_on = 1'b0;
    wait_cycles(1);
    reset_core(CORE_RESET_CYCLES);
    configure_set();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    stream_frames_allowed = MAX_FRAMES;
    stream_on = 1'b1;
    traffic_on = 1'b1;
    wait (stream_frame >= 1);
    wait_cycles($urandom_range(3000));
    start = cycle + 2;
    start = start + (start % 2);
    stream_frames_allowed = 0;
    core_reset_length = CORE_RESET_CYCLES;
    core_reset_at = start + $urandom_range(1);
    axil_reset_at = start;
    axil_abort_allowed = 1'b1;
    traffic_on = 1'b0;
    wait (axil_rst_n === 1'b0);
    wait (traffic_idle);
    axil_abort_allowed = 1'b0;
    axil_read_full(ADDR_CONFIG, start + 2 * AXIL_RESET_CYCLES, data, response, aborted);
    if (response !== OKAY || data !== CONFIG_RESET) fail($sformatf("first read after both resets: CONFIG %h response %b", data, response));
    wait (rst_n === 1'b1);
    reg_expect(ADDR_THRESHOLD, THRESHOLD_RESET, "after both resets");
    reg_expect(ADDR_SEED, SEED_RESET, "after both resets");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "after both resets");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "after both resets");
    reg_expect(ADDR_STATUS, 32'h0, "after both resets");
    if (irq !== 1'b0) fail("irq high after both resets");
    configure_set();
    stream_frames_allowed = 2;
    wait_frames(2);
    wait_cycles(32);
    stream_on = 1'b0;
  endtask

  task automatic test_overflow();
    logic [127:0] last_beat;
    logic [31:0] expected_status;

    load_set("overflow");
    reset_core(CORE_RESET_CYCLES);
    configure_set();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    stream_on = 1'b1;
    for (int frame = 0; frame < frame_total; frame++) begin
      stream_frames_allowed = frame + 1;
      wait (stream_frame > frame);
      check_busy(frame);
      wait_frames(frame + 1);
      wait_cycles(16);
      last_beat = results[2 * frame + 1];
      expected_status = {19'h0, last_beat[119], results[2 * frame][124], last_beat[118], 2'b00, 8'(frame + 1)};
      if (irq !== 1'b1) fail($sformatf("frame %0d: irq low after the result", frame));
      reg_expect(ADDR_IRQ_STATUS, {30'h0, last_beat[118], 1'b1}, "after a result");
      reg_expect(ADDR_STATUS, expected_status, $sformatf("STATUS after frame %0d", frame));
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      reg_expect(ADDR_IRQ_STATUS, {30'h0, last_beat[118], 1'b0}, "after clearing");
      if (irq !== 1'b0) fail($sformatf("frame %0d: irq high after clearing", frame));
    end
    stream_on = 1'b0;
    if (busy_checks == 0) fail("no STATUS read fell inside a frame");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0] response;
    bit aborted;
    int rises;
    int delay;
    int outcome_set;
    int outcome_clear;
    logic [13:0] unmapped [0:5];

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "reset value");
    reg_expect(ADDR_THRESHOLD, THRESHOLD_RESET, "reset value");
    reg_expect(ADDR_SEED, SEED_RESET, "reset value");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "reset value");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "reset value");
    reg_expect(ADDR_STATUS, 32'h0, "reset value");

    // Write masks
    reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    reg_write(ADDR_SEED, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONFIG, CONFIG_MASK, "write mask");
    reg_expect(ADDR_THRESHOLD, THRESHOLD_MASK, "write mask");
    reg_expect(ADDR_SEED, SEED_MASK, "write mask");
    reg_expect(ADDR_IRQ_ENABLE, 32'h2, "write mask");
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0001);
    reg_expect(ADDR_IRQ_ENABLE, 32'h1, "write mask");
    reg_write(ADDR_CONFIG, 32'h0);
    reg_write(ADDR_THRESHOLD, 32'h0);
    reg_write(ADDR_SEED, 32'h0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_CONFIG, 32'h0, "write mask");
    reg_expect(ADDR_THRESHOLD, 32'h0, "write mask");
    reg_expect(ADDR_SEED, 32'h0, "write mask");

    // Byte strobes
    reg_write_strobe(ADDR_CONFIG, 32'hA5C3_5A3C, 4'b0001, 0);
    reg_expect(ADDR_CONFIG, 32'h0000_003C, "strobe 0001");
    reg_write_strobe(ADDR_CONFIG, 32'hFFFF_FFFF, 4'b0100, 1);
    reg_expect(ADDR_CONFIG, 32'h00FF_003C, "strobe 0100");
    reg_write_strobe(ADDR_CONFIG, 32'hFFFF_FFFF, 4'b1010, 2);
    reg_expect(ADDR_CONFIG, 32'h07FF_003C, "strobe 1010");
    reg_write_strobe(ADDR_CONFIG, 32'h0000_0000, 4'b0000, 0);
    reg_expect(ADDR_CONFIG, 32'h07FF_003C, "strobe 0000");
    reg_write_strobe(ADDR_THRESHOLD, 32'h1234_5678, 4'b0010, 1);
    reg_expect(ADDR_THRESHOLD, 32'h0000_5600, "strobe 0010");
    reg_write_strobe(ADDR_THRESHOLD, 32'h9ABC_DEF0, 4'b0001, 2);
    reg_expect(ADDR_THRESHOLD, 32'h0000_56F0, "strobe 0001");
    reg_write_strobe(ADDR_SEED, 32'h1234_5678, 4'b1101, 2);
    reg_expect(ADDR_SEED, 32'h0000_0078, "strobe 1101");
    reg_write_strobe(ADDR_SEED, 32'h9ABC_DEF0, 4'b0010, 0);
    reg_expect(ADDR_SEED, 32'h0000_DE78, "strobe 0010");
    reg_write_strobe(ADDR_IRQ_ENABLE, 32'h0000_0001, 4'b1110, 0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "strobe 1110");

    // Address and data in both orders
    for (int order = 0; order < 3; order++) begin
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        previous = $urandom;
        reg_write_strobe(ADDR_SEED, previous, 4'hF, order);
        reg_expect(ADDR_SEED, previous & SEED_MASK, $sformatf("write order %0d", order));
      end
    end

    // Read-only and unmapped addresses
    reg_write(ADDR_CONFIG, CONFIG_RESET);
    reg_write(ADDR_THRESHOLD, THRESHOLD_RESET);
    reg_write(ADDR_SEED, SEED_RESET);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "write to ID");
    reg_expect(ADDR_STATUS, 32'h0, "write to STATUS");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "write of 0 to IRQ_STATUS");
    unmapped[0] = 14'h001C;
    unmapped[1] = 14'h0020;
    unmapped[2] = 14'h0104;
    unmapped[3] = 14'h1004;
    unmapped[4] = 14'h1FFC;
    unmapped[5] = 14'h0FF8;
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_read(PTS_WINDOW + 14'h24, previous);
    reg_write(PTS_WINDOW + 14'h24, ~previous);
    reg_expect(PTS_WINDOW + 14'h24, previous, "write to the point window");
    reg_read(HYP_WINDOW + 14'h34, previous);
    reg_write(HYP_WINDOW + 14'h34, ~previous);
    reg_expect(HYP_WINDOW + 14'h34, previous, "write to the hypothesis window");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "after writes elsewhere");
    reg_expect(ADDR_THRESHOLD, THRESHOLD_RESET, "after writes elsewhere");
    reg_expect(ADDR_SEED, SEED_RESET, "after writes elsewhere");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "after writes elsewhere");

    // Core in reset
    @(negedge clk);
    core_reset_length = 40;
    core_reset_at = cycle + 1;
    wait_cycles(8);
    reg_expect(ADDR_STATUS, 32'h0000_0200, "STATUS in core reset");
    wait (core_reset_left == 0);
    wait_cycles(8);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after core reset");

    // Pending without enable, then enable and clear
    load_empty_frames(40);
    rises = irq_rises;
    stream_frames_allowed = 1;
    stream_on = 1'b1;
    wait (stream_frame >= 1);
    check_busy(0);
    wait_frames(1);
    wait_cycles(16);
    if (irq_rises != rises) fail("irq rose with the interrupt disabled");
    reg_expect(ADDR_IRQ_STATUS, 32'h3, "pending after a result");
    reg_expect(ADDR_STATUS, 32'h0000_0401, "STATUS after a blink frame");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq low with pending and enable set");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq cleared by a write of 0");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq high with the enable cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq low after the enable was set again");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq high after clearing");
    reg_expect(ADDR_IRQ_STATUS, 32'h2, "after clearing");

    // Interrupt on a result with enable set, measuring the result time
    stream_frames_allowed = 2;
    wait (stream_frame >= 2);
    wait_frames(2);
    delay = result_valid_cycle - tlast_cycle[1];
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq low after a result with the interrupt enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq high after clearing");

    // Clear against set, swept across the result time. A set must never be lost,
    // so irq rises for every frame, and the sweep must see both final states.
    // The largest blink threshold changes nothing for an empty frame.
    reg_write(ADDR_CONFIG, CONFIG_MASK);
    outcome_set = 0;
    outcome_clear = 0;
    for (int frame = 2; frame < 40; frame++) begin
      rises = irq_rises;
      stream_frames_allowed = frame + 1;
      wait (stream_frame > frame);
      while (cycle < tlast_cycle[frame] + delay + (frame - 2) / 2 - 16) @(negedge clk);
      axil_write_full(ADDR_IRQ_STATUS, 32'h1, 4'hF, frame % 3, NEVER, response, aborted);
      if (response !== OKAY) fail("IRQ_STATUS clear: bad response");
      wait_frames(frame + 1);
      wait_cycles(16);
      reg_read(ADDR_IRQ_STATUS, data);
      if (irq_rises == rises) fail($sformatf("frame %0d: result set no interrupt, IRQ_STATUS %h", frame, data));
      if (data === 32'h3) outcome_set++;
      else if (data === 32'h2) outcome_clear++;
      else fail($sformatf("IRQ_STATUS reads %h", data));
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      wait_cycles(8);
    end
    $display("clear against set: %0d left pending, %0d cleared", outcome_set, outcome_clear);
    if (outcome_set == 0 || outcome_clear == 0) fail("the clear sweep did not straddle the result");
    stream_on = 1'b0;
    reg_expect(ADDR_STATUS, 32'h0000_0428, "STATUS after 40 frames");

    // Configuration written after the frame start. Every field changes, and each change on
    // its own would alter the result (a blink threshold of 2047 turns the frame into a blink).
    load_set("window");
    reset_core(CORE_RESET_CYCLES);
    configure_set();
    stream_on = 1'b1;
    for (int frame = 0; frame < frame_total; frame++) begin
      stream_frames_allowed = frame + 1;
      wait (stream_frame > frame);
      while (cycle < tlast_cycle[frame] + 10) @(negedge clk);
      reg_write(ADDR_CONFIG, 32'h07FF_00FF);
      reg_write(ADDR_THRESHOLD, ~set_threshold & THRESHOLD_MASK);
      reg_write(ADDR_SEED, set_seed ^ 32'h0000_5A5A);
      if (result_seen_index >= 2 * frame)
        fail($sformatf("frame %0d: configuration writes ended after the result", frame));
      wait_frames(frame + 1);
      configure_set();
    end
    stream_on = 1'b0;
  endtask

  // INTERRUPT CHECKS
  // irq is sampled at every falling clk edge, so entry n holds the value that
  // rising edge n left. An IRQ_ENABLE write taken at axil_clk edge W changes the
  // register at W + 2, the end of the next axil_clk cycle, and irq follows one
  // clk cycle later. A register-side reset first sampled at E0 acts at E0 + 2,
  // so irq falls at E0 + 3.
  localparam int HISTORY = 65536;
  localparam int ENABLE_TO_IRQ = 3;
  localparam int REGISTER_RESET_TO_IRQ = 3;
  localparam int CORE_RESET_TO_IRQ = 1;

  logic irq_after [0:HISTORY-1];
  logic [1:0] flags_model = 2'b00;                        // blink pending, pending
  logic [1:0] enable_model = 2'b00;
  int clear_offset [0:1];                                 // clear edge after the write's acceptance, per flag
  int set_delay [0:1][0:1];                               // set edge after the tlast edge, per flag and tlast parity
  int frame_end [0:MAX_FRAMES-1];                         // index of each frame's last beat

  always @(negedge clk) irq_after[cycle % HISTORY] = irq;

  task automatic find_frame_ends();
    int frame;

    frame = 0;
    for (int i = 0; i < beat_total; i++) begin
      if (beats[i][64]) begin
        frame_end[frame] = i;
        frame++;
      end
    end
  endtask

  // Repeats one frame of a case set. Every copy gives the same result apart
  // from the frame number.
  task automatic load_repeated_frame(input string name, input int frame, input int count);
    logic [64:0] frame_beats [$];
    logic [127:0] first_beat;
    logic [127:0] second_beat;

    load_set(name);
    find_frame_ends();
    for (int i = (frame == 0) ? 0 : frame_end[frame - 1] + 1; i <= frame_end[frame]; i++) frame_beats.push_back(beats[i]);
    if (count * frame_beats.size() > MAX_BEATS || count > MAX_FRAMES) begin
      fail($sformatf("bench error: %0d copies of frame %0d of %s do not fit", count, frame, name));
      $finish;
    end
    first_beat = results[2 * frame];
    second_beat = results[2 * frame + 1];
    beat_total = 0;
    for (int copy = 0; copy < count; copy++) begin
      foreach (frame_beats[i]) begin
        beats[beat_total] = frame_beats[i];
        beat_total++;
      end
      results[2 * copy] = first_beat;
      results[2 * copy + 1] = {8'(copy), second_beat[119:0]};
    end
    frame_total = count;
    find_frame_ends();
    set_name = $sformatf("%s frame %0d repeated", name, frame);
  endtask

  function automatic int irq_change_after(input int first, input int last);
    for (int position = first + 1; position <= last; position++)
      if (irq_after[position % HISTORY] !== irq_after[(position - 1) % HISTORY]) return position;
    return NEVER;
  endfunction

  function automatic string edge_list(input int edges [$], input int origin);
    string text;

    text = "";
    foreach (edges[i]) text = {text, $sformatf(" %0d", edges[i] - origin)};
    if (edges.size() == 0) text = " none";
    return text;
  endfunction

  // Holds irq from edge first to edge last to its level at first and to the
  // changes given (NEVER for none). Edges are reported relative to origin.
  task automatic expect_irq(input int first, input int last, input logic level, input int change_one,
                            input int change_two, input int origin, input string what);
    int seen [$];
    int expected [$];
    bit same;

    if (last >= cycle || cycle - first >= HISTORY || last < first) begin
      fail($sformatf("bench error: irq edges %0d to %0d are not in the history", first, last));
      return;
    end
    if (change_one != NEVER) expected.push_back(change_one);
    if (change_two != NEVER) expected.push_back(change_two);
    for (int position = first + 1; position <= last; position++)
      if (irq_after[position % HISTORY] !== irq_after[(position - 1) % HISTORY]) seen.push_back(position);
    same = (irq_after[first % HISTORY] === level) && (seen.size() == expected.size());
    foreach (seen[i]) if (same && seen[i] != expected[i]) same = 1'b0;
    if (!same)
      fail($sformatf("%s: irq %b, changing at edges%s, expected %b, changing at%s (edges after %0d)",
                     what, irq_after[first % HISTORY], edge_list(seen, origin), level, edge_list(expected, origin), origin));
  endtask

  task automatic timed_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, input int start_cycle);
    logic [1:0] response;
    bit aborted;

    axil_write_full(address, data, strobe, order, start_cycle, response, aborted);
    if (aborted || response !== OKAY) fail($sformatf("write of %h to %h: response %b", data, address, response));
  endtask

  task automatic write_enable(input logic [31:0] value, input logic [3:0] strobe);
    logic [1:0] enable_after;
    logic level_before;
    logic level_after;
    int first;

    enable_after = strobe[0] ? value[1:0] : enable_model;
    level_before = |(flags_model & enable_model);
    level_after = |(flags_model & enable_after);
    first = cycle;
    timed_write(ADDR_IRQ_ENABLE, value, strobe, 0, NEVER);
    wait_cycles(8);
    expect_irq(first, cycle - 1, level_before, (level_after != level_before) ? write_accept_edge + ENABLE_TO_IRQ : NEVER,
               NEVER, write_accept_edge, $sformatf("IRQ_ENABLE %h (strobe %b) written with IRQ_STATUS %h", value, strobe, flags_model));
    enable_model = enable_after;
    reg_expect(ADDR_IRQ_ENABLE, {30'h0, enable_model}, "IRQ_ENABLE read back");
  endtask

  task automatic note_clear_offset(input int flag, input int offset);
    if (clear_offset[flag] == NEVER) begin
      clear_offset[flag] = offset;
    end
    else if (clear_offset[flag] != offset) begin
      fail($sformatf("flag %0d cleared at W + %0d after W + %0d before, so no clear can be placed on a set edge",
                     flag, offset, clear_offset[flag]));
    end
  endtask

  // One W1C write with no result near it. Where irq shows a single flag, the
  // clear edge is measured and must stay inside the window of the write.
  task automatic clear_flags(input logic [31:0] data, input logic [3:0] strobe, input int order, input string what);
    logic [1:0] cleared;
    logic [1:0] flags_after;
    logic [1:0] visible;
    logic level_before;
    logic level_after;
    int first;
    int clear_edge;

    cleared = strobe[0] ? data[1:0] : 2'b00;
    flags_after = flags_model & ~cleared;
    level_before = |(flags_model & enable_model);
    level_after = |(flags_after & enable_model);
    visible = flags_model & enable_model & cleared;
    first = cycle;
    timed_write(ADDR_IRQ_STATUS, data, strobe, order, NEVER);
    wait_cycles(8);
    clear_edge = NEVER;
    if (level_before != level_after) begin
      clear_edge = irq_change_after(first, cycle - 1);
      if (clear_edge == NEVER) begin
        fail($sformatf("%s: irq did not change after the write", what));
      end
      else begin
        if (clear_edge <= write_accept_edge || clear_edge > write_response_edge + 1)
          fail($sformatf("%s: clear edge W + %0d outside W + 1 to W + %0d (bvalid rose at W + %0d)", what,
                         clear_edge - write_accept_edge, write_response_edge + 1 - write_accept_edge,
                         write_response_edge - write_accept_edge));
        if (visible == 2'b01) note_clear_offset(0, clear_edge - write_accept_edge);
        if (visible == 2'b10) note_clear_offset(1, clear_edge - write_accept_edge);
      end
    end
    expect_irq(first, cycle - 1, level_before, clear_edge, NEVER, write_accept_edge,
               $sformatf("%s (IRQ_STATUS %h, IRQ_ENABLE %h, write %h strobe %b)", what, flags_model, enable_model, data, strobe));
    flags_model = flags_after;
    reg_expect(ADDR_IRQ_STATUS, {30'h0, flags_model}, what);
  endtask

  // Lets the next frame finish and checks the edge at which its result sets the flags
  task automatic send_frame(input int frame, output int set_edge);
    logic blink;
    logic [1:0] flags_after;
    logic level_before;
    logic level_after;
    int first;
    int valid_edge;
    string what;

    blink = results[2 * frame + 1][118];
    flags_after = flags_model | {blink, 1'b1};
    level_before = |(flags_model & enable_model);
    level_after = |(flags_after & enable_model);
    what = $sformatf("set %s frame %0d, blink %b, IRQ_ENABLE %h", set_name, frame, blink, enable_model);
    first = cycle;
    stream_frames_allowed = frame + 1;
    wait_frames(frame + 1);
    wait_cycles(8);
    valid_edge = result_valid_edge[frame];
    set_edge = NEVER;
    if (level_before != level_after) begin
      set_edge = irq_change_after(first, cycle - 1);
      if (set_edge == NEVER)
        fail($sformatf("%s: irq did not rise on the result", what));
      else if (set_edge != valid_edge && set_edge != valid_edge + 1)
        fail($sformatf("%s: irq rose at V + %0d, V being the edge that showed beat 0", what, set_edge - valid_edge));
    end
    expect_irq(first, cycle - 1, level_before, set_edge, NEVER, valid_edge, what);
    flags_model = flags_after;
    reg_expect(ADDR_IRQ_STATUS, {30'h0, flags_model}, what);
  endtask

  // Holds the last beat of a frame until the core takes it at tlast_edge
  task automatic send_frame_at(input int frame, input int tlast_edge);
    wait (stream_frame == frame && stream_next == frame_end[frame]);
    if (cycle > tlast_edge - 2) fail($sformatf("bench error: frame %0d cannot end at edge %0d", frame, tlast_edge));
    while (cycle < tlast_edge - 2) @(negedge clk);
    @(posedge clk);
    stream_frames_allowed = frame + 1;
  endtask

  // Sends one frame with its last beat at a chosen parity and measures the set
  // edge, which must keep its distance from the tlast edge.
  task automatic measure_set_edge(input int frame, input int flag, input int parity);
    int tlast_edge;
    int set_edge;
    int valid_edge;
    int first;
    string what;

    write_enable(32'(1 << flag), 4'hF);
    wait (stream_frame == frame && stream_next == frame_end[frame]);
    tlast_edge = cycle + 4;
    if (tlast_edge % 2 != parity) tlast_edge++;
    first = cycle;
    send_frame_at(frame, tlast_edge);
    wait_frames(frame + 1);
    wait_cycles(8);
    valid_edge = result_valid_edge[frame];
    set_edge = irq_change_after(first, cycle - 1);
    what = $sformatf("frame %0d, IRQ_ENABLE %h, tlast at edge T = %0d", frame, enable_model, tlast_edge);
    if (tlast_cycle[frame] != tlast_edge)
      fail($sformatf("%s: last beat taken at T + %0d", what, tlast_cycle[frame] - tlast_edge));
    if (set_edge == NEVER)
      fail($sformatf("%s: irq did not rise on the result", what));
    else if (set_edge != valid_edge && set_edge != valid_edge + 1)
      fail($sformatf("%s: irq rose at V + %0d, V being the edge that showed beat 0", what, set_edge - valid_edge));
    expect_irq(first, cycle - 1, 1'b0, set_edge, NEVER, tlast_edge, what);
    if (set_edge != NEVER && set_delay[flag][parity] == NEVER)
      set_delay[flag][parity] = set_edge - tlast_edge;
    else if (set_edge != NEVER && set_delay[flag][parity] != set_edge - tlast_edge)
      fail($sformatf("%s: flag %0d set at T + %0d after T + %0d for the same frame", what, flag, set_edge - tlast_edge,
                     set_delay[flag][parity]));
    flags_model = 2'b11;
    reg_expect(ADDR_IRQ_STATUS, 32'h3, what);
    clear_flags(32'h3, 4'hF, 0, "clear after a measured frame");
  endtask

  // A blink result against a W1C write whose clear edge is placed target edges
  // after the set edge. Both flags start at 0 and irq shows the flags written.
  task automatic race_clear(input int frame, input logic [1:0] cleared, input int target, output int reached);
    logic [1:0] flags_after;
    logic [31:0] data;
    int flag;
    int offset;
    int tlast_edge;
    int write_edge;
    int set_edge;
    int clear_edge;
    int valid_edge;
    int first;
    string what;

    flag = cleared[0] ? 0 : 1;
    offset = clear_offset[flag];
    reached = HISTORY;
    if (flags_model != 2'b00 || enable_model != cleared) fail("bench error: race started with flags set");
    if (offset == NEVER || set_delay[flag][0] == NEVER || set_delay[flag][1] == NEVER) begin
      fail($sformatf("no measured set and clear edges of flag %0d to place a clear against a set", flag));
      return;
    end
    wait (stream_frame == frame && stream_next == frame_end[frame]);
    tlast_edge = cycle + 4;
    write_edge = tlast_edge + set_delay[flag][tlast_edge % 2] - offset + target;
    if (write_edge % 2 == 0) begin
      tlast_edge++;
      write_edge = tlast_edge + set_delay[flag][tlast_edge % 2] - offset + target;
    end
    if (write_edge % 2 == 0) begin
      fail($sformatf("no write edge puts the clear of flag %0d at S + %0d", flag, target));
      return;
    end
    first = cycle;
    send_frame_at(frame, tlast_edge);
    timed_write(ADDR_IRQ_STATUS, {30'h0, cleared}, 4'hF, 0, write_edge - 1);
    wait_frames(frame + 1);
    wait_cycles(8);
    valid_edge = result_valid_edge[frame];
    set_edge = irq_change_after(first, cycle - 1);
    clear_edge = write_accept_edge + offset;
    if (set_edge == NEVER) begin
      fail($sformatf("frame %0d, IRQ_STATUS write %h: irq did not rise on the result", frame, cleared));
      reg_read(ADDR_IRQ_STATUS, data);
      flags_model = data[1:0];
      clear_flags(32'h3, 4'hF, 0, "clear after a race");
      return;
    end
    reached = clear_edge - set_edge;
    what = $sformatf("frame %0d, IRQ_STATUS write %h, clear edge at S + %0d", frame, cleared, reached);
    if (write_accept_edge != write_edge) fail($sformatf("%s: write taken at edge %0d, planned %0d", what, write_accept_edge, write_edge));
    if (set_edge != valid_edge && set_edge != valid_edge + 1)
      fail($sformatf("%s: irq rose at V + %0d, V being the edge that showed beat 0", what, set_edge - valid_edge));

    // A set at the clear edge or later is kept, an earlier one is cleared
    flags_after = (reached <= 0) ? 2'b11 : ~cleared;
    expect_irq(first, cycle - 1, 1'b0, set_edge, (reached >= 1) ? clear_edge : NEVER, set_edge, what);
    flags_model = flags_after;
    reg_expect(ADDR_IRQ_STATUS, {30'h0, flags_model}, what);
    $display("set against clear: write %h, set at V + %0d, clear at S + %0d, IRQ_STATUS %h", cleared,
             set_edge - valid_edge, reached, flags_model);
    clear_flags(32'h3, 4'hF, 0, "clear after a race");
  endtask

  task automatic test_interrupts();
    logic [31:0] enables [0:4];
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int set_edge;
    int frame;
    int reached;
    int start;
    int first;
    int release_edge;
    int accept;
    int blink_frames;
    int plain_frames;
    int hits [1:3][0:2];                                  // by value written and clear edge minus set edge plus 1
    int beat_limit;
    logic [1:0] cleared;

    foreach (clear_offset[i]) clear_offset[i] = NEVER;
    foreach (set_delay[i, j]) set_delay[i][j] = NEVER;
    foreach (hits[i, j]) hits[i][j] = 0;

    // Set edges on blink and ordinary frames
    load_set("survivors");
    find_frame_ends();
    reset_core(CORE_RESET_CYCLES);
    flags_model = 2'b00;
    enable_model = 2'b00;
    configure_set();
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "reset value");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "after a core reset");
    enables[0] = 32'h1;
    enables[1] = 32'h2;
    enables[2] = 32'h0;
    enables[3] = 32'h2;
    enables[4] = 32'h3;
    blink_frames = 0;
    plain_frames = 0;
    stream_frames_allowed = 0;
    stream_on = 1'b1;
    for (int i = 0; i < frame_total && i < 5; i++) begin
      write_enable(enables[i], 4'hF);
      send_frame(i, set_edge);
      if (results[2 * i + 1][118]) blink_frames++;
      else plain_frames++;

      // Enable raised and dropped while both flags are set
      if (i == 2) begin
        write_enable(32'h2, 4'hF);
        write_enable(32'h3, 4'hF);
        write_enable(32'h1, 4'hF);
        write_enable(32'h0, 4'hF);
        write_enable(32'h1, 4'hF);
        write_enable(32'hFFFF_FFFC, 4'hF);
        write_enable(32'hFFFF_FFFF, 4'hF);
        write_enable(32'h0, 4'b1110);
        write_enable(32'h0, 4'b0001);
      end
      clear_flags(32'h3, 4'hF, 0, "clear after a frame");
    end
    if (blink_frames == 0 || plain_frames == 0)
      fail($sformatf("set %s gave %0d blink and %0d other frames, both are needed", set_name, blink_frames, plain_frames));
    stream_on = 1'b0;

    // Set edge of each flag
    // Copies of one blink frame end at both parities of the tlast edge. Each flag
    // must be set at the same distance from it, so both at the same edge.
    load_repeated_frame("lowblink", 0, 64);
    reset_core(CORE_RESET_CYCLES);
    flags_model = 2'b00;
    configure_set();
    write_enable(32'h0, 4'hF);
    stream_frames_allowed = 0;
    stream_on = 1'b1;
    frame = 0;
    for (int round = 0; round < 2; round++) begin
      for (int flag = 0; flag < 2; flag++) begin
        for (int parity = 0; parity < 2; parity++) begin
          measure_set_edge(frame, flag, parity);
          frame++;
        end
      end
    end
    for (int parity = 0; parity < 2; parity++) begin
      $display("set edge after a tlast edge of parity %0d: pending T + %0d, blink pending T + %0d",
               parity, set_delay[0][parity], set_delay[1][parity]);
      if (set_delay[0][parity] != set_delay[1][parity])
        fail($sformatf("blink pending set at T + %0d and pending at T + %0d", set_delay[1][parity], set_delay[0][parity]));
    end

    // One flag at a time
    write_enable(32'h0, 4'hF);
    send_frame(frame, set_edge);
    frame++;
    write_enable(32'h3, 4'hF);
    clear_flags(32'h1, 4'hF, 0, "pending alone, blink pending keeps irq");
    write_enable(32'h1, 4'hF);
    write_enable(32'h2, 4'hF);
    clear_flags(32'h2, 4'hF, 0, "blink pending alone");

    send_frame(frame, set_edge);
    frame++;
    write_enable(32'h1, 4'hF);
    clear_flags(32'h2, 4'hF, 0, "blink pending alone, pending keeps irq");
    clear_flags(32'h1, 4'hF, 0, "pending alone");

    send_frame(frame, set_edge);
    frame++;
    write_enable(32'h2, 4'hF);
    clear_flags(32'h1, 4'hF, 2, "pending alone, data after address");
    clear_flags(32'h2, 4'hF, 1, "blink pending alone, address after data");

    // Both flags, each shown on irq, and writes that must clear nothing
    send_frame(frame, set_edge);
    frame++;
    write_enable(32'h1, 4'hF);
    clear_flags(32'h3, 4'b1110, 0, "byte 0 not strobed");
    clear_flags(32'hFFFF_FFFC, 4'hF, 0, "only reserved bits set");
    clear_flags(32'h0, 4'hF, 0, "zero");
    clear_flags(32'h3, 4'hF, 0, "both flags, pending shown");
    send_frame(frame, set_edge);
    frame++;
    write_enable(32'h2, 4'hF);
    clear_flags(32'h3, 4'hF, 0, "both flags, blink pending shown");
    send_frame(frame, set_edge);
    frame++;
    write_enable(32'h3, 4'hF);
    clear_flags(32'h3, 4'b0001, 0, "both flags, byte 0 strobed alone");
    $display("clear edge after the write is taken: pending W + %0d, blink pending W + %0d", clear_offset[0], clear_offset[1]);
    if (clear_offset[0] == NEVER || clear_offset[1] == NEVER) fail("a clear edge was never seen on irq");
    else if (clear_offset[0] != clear_offset[1]) fail("a write of 0x3 clears the two flags at different edges");

    // Set against clear
    // The clear edge is placed one edge before, on and one edge after the set
    // edge of each flag and of both. A placement that misses is tried again.
    for (int value = 1; value <= 3; value++) begin
      cleared = 2'(value);
      write_enable({30'h0, cleared}, 4'hF);
      for (int target = -1; target <= 1; target++) begin
        for (int attempt = 0; attempt < 3 && hits[value][target + 1] == 0 && frame < frame_total; attempt++) begin
          race_clear(frame, cleared, target, reached);
          frame++;
          if (reached >= -1 && reached <= 1) hits[value][reached + 1]++;
        end
        if (hits[value][target + 1] == 0) fail($sformatf("no clear of %h placed at S + %0d", cleared, target));
      end
    end
    $display("set against clear: %0d frames of %0d used", frame, frame_total);
    stream_on = 1'b0;

    // Core reset alone in mid-frame, then a read at A1
    load_set("survivors");
    find_frame_ends();
    reset_core(CORE_RESET_CYCLES);
    flags_model = 2'b00;
    configure_set();
    write_enable(32'h3, 4'hF);
    stream_frames_allowed = 0;
    stream_on = 1'b1;
    send_frame(0, set_edge);
    if (flags_model != 2'b11) fail("the reset tests need a blink frame first");
    beat_limit = frame_end[0] + 1 + $urandom_range(frame_end[1] - frame_end[0] - 1);
    wait (stream_next >= beat_limit);
    stream_frames_allowed = 0;
    first = cycle;
    start = cycle + 2;
    core_reset_length = CORE_RESET_CYCLES;
    core_reset_at = start;
    release_edge = start + CORE_RESET_CYCLES + 1;
    accept = release_edge + 1 - release_edge % 2;
    axil_read_full(ADDR_IRQ_STATUS, accept - 1, data, response, aborted);
    if (aborted || read_accept_edge != accept || response !== OKAY || data !== 32'h0)
      fail($sformatf("IRQ_STATUS read taken at E1 + %0d after a core reset: %h response %b, expected 0 at E1 + %0d",
                     read_accept_edge - core_release_edge, data, response, accept - core_release_edge));
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE kept through a core reset");
    expect_irq(first, cycle - 1, 1'b1, core_assert_edge + CORE_RESET_TO_IRQ, NEVER, core_assert_edge, "core reset alone");
    flags_model = 2'b00;
    send_frame(0, set_edge);

    // Register-side reset alone in mid-frame, then a read offered at B1
    stream_frames_allowed = 1;
    beat_limit = frame_end[0] + 1 + $urandom_range(frame_end[1] - frame_end[0] - 1);
    wait (stream_next >= beat_limit);
    first = cycle;
    start = cycle + 2;
    start = start + (start % 2);
    axil_reset_at = start;
    axil_read_full(ADDR_IRQ_STATUS, start + 2 * AXIL_RESET_CYCLES, data, response, aborted);
    if (aborted || read_accept_edge != axil_release_edge + 4 || response !== OKAY || data !== 32'h3)
      fail($sformatf("IRQ_STATUS offered at B1 after a register-side reset: taken at B1 + %0d clk edges, %h response %b",
                     read_accept_edge - axil_release_edge, data, response));
    if (result_seen_index >= 2) fail("bench error: frame 1 ended before the flags were read");
    expect_irq(first, cycle - 1, 1'b1, axil_assert_edge + REGISTER_RESET_TO_IRQ, NEVER, axil_assert_edge,
               "register-side reset alone");
    enable_model = 2'b00;
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a register-side reset");
    configure_set();
    send_frame(1, set_edge);
    write_enable(32'h2, 4'hF);
    write_enable(32'h3, 4'hF);

    // Both resets together in mid-frame
    send_frame(2, set_edge);
    send_frame(3, set_edge);
    beat_limit = frame_end[3] + 1 + $urandom_range(frame_end[4] - frame_end[3] - 1);
    wait (stream_next >= beat_limit);
    stream_frames_allowed = 0;
    first = cycle;
    start = cycle + 2;
    start = start + (start % 2);
    axil_reset_at = start;
    core_reset_length = CORE_RESET_CYCLES;
    core_reset_at = start + $urandom_range(1);
    axil_read_full(ADDR_IRQ_STATUS, start + 2 * AXIL_RESET_CYCLES, data, response, aborted);
    if (aborted || read_accept_edge != axil_release_edge + 4 || response !== OKAY || data !== 32'h0)
      fail($sformatf("IRQ_STATUS offered at B1 after both resets: taken at B1 + %0d clk edges, %h response %b",
                     read_accept_edge - axil_release_edge, data, response));
    expect_irq(first, cycle - 1, 1'b1, core_assert_edge + CORE_RESET_TO_IRQ, NEVER, core_assert_edge, "both resets");
    flags_model = 2'b00;
    enable_model = 2'b00;
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
    configure_set();
    send_frame(0, set_edge);
    write_enable(32'h2, 4'hF);
    clear_flags(32'h3, 4'hF, 0, "clear after both resets");
    stream_on = 1'b0;
  endtask

  // MAIN
  initial begin
    string test_name;
    int seed;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int i = 0; i < MAX_FRAMES; i++) tlast_cycle[i] = 0;

    // Both resets from time zero for their minimum length
    core_reset_left = CORE_RESET_CYCLES + 1;
    core_reset_at = NEVER;
    axil_reset_left = AXIL_RESET_CYCLES + 1;
    axil_reset_at = NEVER;
    wait (rst_n === 1'b1 && axil_rst_n === 1'b1);
    @(posedge clk);
    @(posedge clk);
    checks_on = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload": test_workload();
      "ordinary": test_sets(1'b0);
      "stalls": test_sets(1'b1);
      "backpressure": test_backpressure();
      "window": test_window();
      "resets": test_resets();
      "overflow": test_overflow();
      "registers": test_registers();
      "interrupts": test_interrupts();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(8);
    $display("test %s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
