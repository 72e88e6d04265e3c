`timescale 1ps / 1ps

module solver_tb;

  localparam int HYPOTHESES = 64;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_FRAMES = 16;
  localparam int WATCHDOG = 200_000;        // clk cycles without a beat or result taken

  logic         clk = 1'b0;
  logic         axil_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic [63:0]  pt_tdata = '0;
  logic         pt_tvalid = 1'b0;
  logic         pt_tlast = 1'b0;
  logic         pt_tready;
  logic [127:0] res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready = 1'b1;
  logic [13:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [13:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  getxo_ete dut (.*);

  // CLOCKS
  // Both clocks change in one process, so the axil_clk edge never lags the clk edge by a delta.
  always begin
    #444;
    clk = 1'b1;
    axil_clk = ~axil_clk;
    #445;
    clk = 1'b0;
  end

  // SETTINGS
  int    limit = -1;
  int    solved_cycles = -1;                // fixed schedule of a solved hypothesis, 0 to skip
  string singular_list = "";                // legal lengths of a singular one, by pivot
  int    off_schedule = 0;
  string cases = "tests/cases";
  string set_list = "";

  // SOLVER PROBES
  // A hypothesis is counted from the edge at which the engine takes start_hyp to the edge that
  // takes its hyp_wr_en. The next start is raised in the cycle of the write, so the counts of one
  // frame add up to its whole hypothesis phase. Every signal is sampled at the falling edge, where
  // it holds the value that the next rising edge takes.
  logic         probe_start;
  logic         probe_write;
  logic [5:0]   probe_index;
  logic         probe_accepted;
  logic         probe_read;
  logic         probe_singular;

  assign probe_start = dut.u_solver.u_seq.start_hyp;
  assign probe_write = dut.u_solver.hyp_wr_en;
  assign probe_index = dut.u_solver.hyp_wr_index;
  assign probe_accepted = dut.u_solver.hyp_wr_data[124];
  assign probe_read = dut.u_solver.sample_req;
  assign probe_singular = dut.u_solver.u_seq.singular;

  // MEASUREMENT
  longint edge_count = 0;
  longint start_edge = -1;
  longint phase_start = -1;
  longint phase_end = -1;
  bit     read_seen = 1'b0;
  int     first_read_min = 1 << 30;
  int     first_read_max = -1;
  int     frame_writes = 0;
  int     frame_rejected = 0;
  int     frame_min = 0;
  int     frame_max = 0;
  longint frame_sum = 0;
  int     frame_errors = 0;
  int     over_limit = 0;
  int     worst_cycles = -1;
  string  worst_where = "";
  int     run_min = 1 << 30;
  longint run_sum = 0;
  int     run_count = 0;
  int     solved_counts [int];
  int     singular_counts [int];
  string  set_name = "";
  int     frame_number = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    if (rst_n && probe_write) begin
      automatic int cycles = int'(edge_count - start_edge);
      if (start_edge < 0) begin
        $display("SOLVER FAIL %s frame %0d: hypothesis %0d written without a start", set_name,
                 frame_number, probe_index);
        frame_errors++;
      end else if (int'(probe_index) != frame_writes) begin
        $display("SOLVER FAIL %s frame %0d: hypothesis %0d written in place of %0d", set_name,
                 frame_number, probe_index, frame_writes);
        frame_errors++;
      end
      if (frame_writes == 0 || cycles < frame_min) begin
        frame_min = cycles;
      end
      if (frame_writes == 0 || cycles > frame_max) begin
        frame_max = cycles;
      end
      frame_sum += cycles;
      frame_writes++;
      if (probe_singular) begin
        singular_counts[cycles] = singular_counts.exists(cycles) ? singular_counts[cycles] + 1 : 1;
      end else begin
        solved_counts[cycles] = solved_counts.exists(cycles) ? solved_counts[cycles] + 1 : 1;
      end
      frame_rejected += probe_accepted ? 0 : 1;
      phase_end = edge_count;
      if (cycles > worst_cycles) begin
        worst_cycles = cycles;
        worst_where = $sformatf("set %s, frame %0d, hypothesis %0d", set_name, frame_number,
                                probe_index);
      end
      if (probe_singular ? !singular_allowed(cycles) : (solved_cycles > 0 && cycles != solved_cycles)) begin
        off_schedule++;
        if (off_schedule <= 10) begin
          $display("SOLVER FAIL %s frame %0d: %s hypothesis %0d took %0d cycles, off the schedule",
                   set_name, frame_number, probe_singular ? "singular" : "solved", probe_index, cycles);
        end
      end
      if (cycles > limit) begin
        over_limit++;
        if (over_limit <= 10) begin
          $display("SOLVER FAIL %s frame %0d: hypothesis %0d took %0d cycles, above %0d", set_name,
                   frame_number, probe_index, cycles, limit);
        end
      end
      start_edge = -1;
    end

    if (rst_n && probe_read && !read_seen && start_edge >= 0) begin
      automatic int offset = int'(edge_count - start_edge);
      read_seen = 1'b1;
      first_read_min = (offset < first_read_min) ? offset : first_read_min;
      first_read_max = (offset > first_read_max) ? offset : first_read_max;
    end

    if (rst_n && probe_start) begin
      start_edge = edge_count;
      read_seen = 1'b0;
      if (phase_start < 0) begin
        phase_start = edge_count;
      end
    end
  end

  // FRAME SUMMARY
  function automatic void close_frame(input bit blink);
    real mean;
    if (blink) begin
      if (frame_writes != 0) begin
        $display("SOLVER FAIL %s frame %0d: blink frame wrote %0d hypotheses", set_name,
                 frame_number, frame_writes);
        frame_errors++;
      end else begin
        $display("SOLVER %-10s frame %0d  blink, no hypotheses", set_name, frame_number);
      end
    end else if (frame_writes != HYPOTHESES) begin
      $display("SOLVER FAIL %s frame %0d: %0d hypotheses written, expected %0d", set_name,
               frame_number, frame_writes, HYPOTHESES);
      frame_errors++;
    end else begin
      mean = real'(frame_sum) / real'(frame_writes);
      if (frame_sum != phase_end - phase_start) begin
        $display("SOLVER FAIL %s frame %0d: counts add up to %0d, phase took %0d", set_name,
                 frame_number, frame_sum, phase_end - phase_start);
        frame_errors++;
      end
      $display("SOLVER %-10s frame %0d  min %0d  mean %0.1f  max %0d  phase %0d  rejected %0d",
               set_name, frame_number, frame_min, mean, frame_max, frame_sum, frame_rejected);
      run_min = (frame_min < run_min) ? frame_min : run_min;
      run_sum += frame_sum;
      run_count += frame_writes;
    end
    frame_writes = 0;
    frame_rejected = 0;
    frame_sum = 0;
    phase_start = -1;
    phase_end = -1;
  endfunction

  // REGISTER WRITE
  // The falling clk edge with axil_clk low comes just before a rising axil_clk edge.
  task automatic axil_setup();
    do begin
      @(negedge clk);
    end while (axil_clk);
  endtask

  task automatic axil_write(input logic [13:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;

    axil_setup();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      axil_setup();
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
      end
    end

    do begin
      response_taken = s_axil_bvalid;
      axil_setup();
    end while (!response_taken);
  endtask

  // SET RUN
  logic [31:0]  meta [8];
  logic [64:0]  beats [MAX_BEATS];
  logic [127:0] expected [2 * MAX_FRAMES];
  int           beat_total;
  int           frame_total;
  int           results_seen;
  int           mismatches;

  task automatic run_set(input string name);
    int beat = 0;
    bit beat_taken = 1'b0;
    int idle_cycles = 0;

    set_name = name;
    for (int index = 0; index < 8; index++) begin
      meta[index] = 'x;
    end
    $readmemh({cases, "/", name, ".meta.hex"}, meta, 0, 6);
    beat_total = int'(meta[0]);
    frame_total = int'(meta[1]);
    if ($isunknown(meta[0]) || beat_total < 1 || beat_total > MAX_BEATS || frame_total < 1 ||
        frame_total > MAX_FRAMES) begin
      $display("SOLVER FAIL set %s: cannot read %s/%s.meta.hex", name, cases, name);
      $fatal(1, "unreadable case set");
    end
    $readmemh({cases, "/", name, ".beats.hex"}, beats, 0, beat_total - 1);
    $readmemh({cases, "/", name, ".results.hex"}, expected, 0, 2 * frame_total - 1);

    // core reset before every set
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    axil_write(14'h0004, meta[2]);
    axil_write(14'h0008, meta[3]);
    axil_write(14'h000C, meta[4]);

    frame_number = 0;
    results_seen = 0;
    mismatches = 0;
    frame_errors = 0;
    frame_writes = 0;
    frame_sum = 0;
    frame_rejected = 0;
    phase_start = -1;
    start_edge = -1;

    while (results_seen < 2 * frame_total) begin
      @(negedge clk);
      if (beat_taken) begin
        beat++;
      end
      pt_tvalid = beat < beat_total;
      pt_tdata = pt_tvalid ? beats[beat][63:0] : '0;
      pt_tlast = pt_tvalid ? beats[beat][64] : 1'b0;
      beat_taken = pt_tvalid && pt_tready;
      idle_cycles = beat_taken ? 0 : idle_cycles + 1;

      if (res_tvalid) begin
        if (res_tdata !== expected[results_seen]) begin
          $display("SOLVER FAIL %s frame %0d: result beat %0d is %h, expected %h", name,
                   frame_number, results_seen % 2, res_tdata, expected[results_seen]);
          mismatches++;
        end
        if (res_tlast) begin
          close_frame(res_tdata[118]);
          frame_number++;
        end
        results_seen++;
        idle_cycles = 0;
      end

      if (idle_cycles > WATCHDOG) begin
        $display("SOLVER FAIL %s frame %0d: no beat or result taken for %0d cycles", name,
                 frame_number, WATCHDOG);
        $fatal(1, "watchdog");
      end
    end

    if (mismatches != 0 || frame_errors != 0) begin
      $display("SOLVER FAIL set %s: %0d result mismatches, %0d frame errors", name, mismatches,
               frame_errors);
      $fatal(1, "set failed");
    end
  endtask

  // SCHEDULE
  function automatic bit singular_allowed(int cycles);
    string item = "";
    if (singular_list.len() == 0) begin
      return 1'b1;
    end
    for (int position = 0; position <= singular_list.len(); position++) begin
      if (position == singular_list.len() || singular_list[position] == ",") begin
        if (item.len() > 0 && item.atoi() == cycles) begin
          return 1'b1;
        end
        item = "";
      end else begin
        item = {item, singular_list.substr(position, position)};
      end
    end
    return 1'b0;
  endfunction

  // MAIN
  initial begin
    string name;
    int    sets = 0;

    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("solved=%d", solved_cycles));
    void'($value$plusargs("singular=%s", singular_list));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("sets=%s", set_list));
    if (limit < 0 || solved_cycles < 0) begin
      $display("SOLVER FAIL no cycle limit or solved schedule given (+limit=N +solved=N)");
      $fatal(1, "no limit");
    end

    repeat (16) @(negedge clk);
    axil_rst_n = 1'b1;

    $display("SOLVER cycles a hypothesis, from the clk edge at which the engine takes start_hyp");
    $display("SOLVER to the edge that takes its hyp_wr_en, limit %0d", limit);
    name = "";
    for (int position = 0; position <= set_list.len(); position++) begin
      automatic bit boundary = position == set_list.len() || set_list[position] == " " ||
                               set_list[position] == ",";
      if (boundary) begin
        if (name.len() > 0) begin
          run_set(name);
          sets++;
        end
        name = "";
      end else begin
        name = {name, set_list.substr(position, position)};
      end
    end

    if (sets == 0 || run_count == 0) begin
      $display("SOLVER FAIL no hypotheses were measured (sets \"%s\")", set_list);
      $fatal(1, "nothing measured");
    end
    foreach (singular_counts[cycles]) begin
      $display("SOLVER singular  %0d cycles  %0d hypotheses", cycles, singular_counts[cycles]);
    end
    foreach (solved_counts[cycles]) begin
      $display("SOLVER solved    %0d cycles  %0d hypotheses", cycles, solved_counts[cycles]);
    end
    $display("SOLVER first sample read %0d to %0d cycles after the start", first_read_min,
             first_read_max);
    $display("SOLVER all %0d hypotheses  min %0d  mean %0.1f  max %0d, first in %s", run_count,
             run_min, real'(run_sum) / real'(run_count), worst_cycles, worst_where);
    $display("FIGURE solver_cycles_max %0d", worst_cycles);
    if (over_limit != 0) begin
      $display("SOLVER FAIL %0d hypotheses took more than %0d cycles", over_limit, limit);
      $fatal(1, "solver cycle limit exceeded");
    end
    if (off_schedule != 0) begin
      $display("SOLVER FAIL %0d hypotheses off the schedule (solved %0d, singular %s)", off_schedule,
               solved_cycles, singular_list);
      $fatal(1, "solver schedule changed");
    end
    $display("SOLVER PASS worst %0d cycles, limit %0d", worst_cycles, limit);
    $finish;
  end

endmodule
