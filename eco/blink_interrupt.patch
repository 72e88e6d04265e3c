diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=window",
       "+test=resets",
       "+test=overflow",
-      "+test=registers"
+      "+test=registers",
+      "+test=interrupts"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/rtl/ete_csr.sv b/rtl/ete_csr.sv
--- a/rtl/ete_csr.sv
+++ b/rtl/ete_csr.sv
@@ -1,4 +1,4 @@
-// AXI4-Lite register block, read windows and frame-done interrupt.
+// AXI4-Lite register block, read windows and the frame-done and blink interrupts.
 module ete_csr (
   // CORE CLOCK
   input  logic         clk,
@@ -54,7 +54,7 @@
   input  logic [31:0]  pts_win_rdata
 );
 
-  localparam logic [31:0] ID_VALUE    = 32'h4554_4501;
+  localparam logic [31:0] ID_VALUE    = 32'h4554_4502;
   localparam logic [1:0]  RESP_OKAY   = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
@@ -90,6 +90,8 @@
   logic [9:0]  win_index;
   logic        irq_enable;
   logic        irq_clear;         // one axil_clk cycle per W1C write
+  logic        blink_irq_enable;
+  logic        blink_irq_clear;
   logic [31:0] reg_rdata;
 
   logic        aw_take;
@@ -117,6 +119,10 @@
   logic         clear_edge;
   logic         irq_pending;
   logic         pending_next;
+  logic         blink_clear_seen;
+  logic         blink_clear_edge;
+  logic         blink_pending;
+  logic         blink_pending_next;
   logic [7:0]   frames_done;
   logic         core_busy;
   logic         last_blink;
@@ -197,8 +203,11 @@
       cfg_seed <= 16'hACE1;
       irq_enable <= 1'b0;
       irq_clear <= 1'b0;
+      blink_irq_enable <= 1'b0;
+      blink_irq_clear <= 1'b0;
     end else begin
       irq_clear <= 1'b0;
+      blink_irq_clear <= 1'b0;
       if (write_commit) begin
         case (aw_word)
           ADDR_CONFIG: begin
@@ -231,10 +240,12 @@
           ADDR_IRQ_ENABLE: begin
             if (w_strb[0]) begin
               irq_enable <= w_data[0];
+              blink_irq_enable <= w_data[1];
             end
           end
           ADDR_IRQ_STATUS: begin
             irq_clear <= w_strb[0] & w_data[0];
+            blink_irq_clear <= w_strb[0] & w_data[1];
           end
           default: begin
           end
@@ -278,8 +289,8 @@
       ADDR_CONFIG: reg_rdata = {5'd0, cfg_blink_threshold, 8'd0, cfg_margin};
       ADDR_THRESHOLD: reg_rdata = {16'd0, cfg_thr_frac};
       ADDR_SEED: reg_rdata = {16'd0, cfg_seed};
-      ADDR_IRQ_ENABLE: reg_rdata = {31'd0, irq_enable};
-      ADDR_IRQ_STATUS: reg_rdata = {31'd0, irq_pending};
+      ADDR_IRQ_ENABLE: reg_rdata = {30'd0, blink_irq_enable, irq_enable};
+      ADDR_IRQ_STATUS: reg_rdata = {30'd0, blink_pending, irq_pending};
       ADDR_STATUS: reg_rdata = {19'd0, last_overflow, last_found, last_blink, core_in_reset, core_busy, frames_done};
       default: reg_rdata = 32'd0;
     endcase
@@ -396,16 +407,22 @@
   // that lands in the second cycle would otherwise be lost.
   assign clear_edge = irq_clear & ~clear_seen;
   assign pending_next = result_event | (irq_pending & ~clear_edge);
+  assign blink_clear_edge = blink_irq_clear & ~blink_clear_seen;
+  assign blink_pending_next = (result_event & result_blink) | (blink_pending & ~blink_clear_edge);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       clear_seen <= 1'b0;
       irq_pending <= 1'b0;
+      blink_clear_seen <= 1'b0;
+      blink_pending <= 1'b0;
       irq <= 1'b0;
     end else begin
       clear_seen <= irq_clear;
       irq_pending <= pending_next;
-      irq <= pending_next & irq_enable;
+      blink_clear_seen <= blink_irq_clear;
+      blink_pending <= blink_pending_next;
+      irq <= (pending_next & irq_enable) | (blink_pending_next & blink_irq_enable);
     end
   end
 
diff -ruN a/tb/getxo_ete_tb.sv b/tb/getxo_ete_tb.sv
--- a/tb/getxo_ete_tb.sv
+++ b/tb/getxo_ete_tb.sv
@@ -33,7 +33,7 @@
   localparam logic [13:0] HYP_WINDOW = 14'h2000;
   localparam logic [13:0] PTS_WINDOW = 14'h3000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4554_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4554_4502;
   localparam logic [31:0] CONFIG_RESET = 32'h0005_0004;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0400;
   localparam logic [31:0] SEED_RESET = 32'h0000_ACE1;
@@ -272,6 +272,7 @@
   int result_index = 0;
   int result_seen_index = -1;
   int result_valid_cycle = 0;
+  int result_valid_edge [0:MAX_FRAMES-1];                 // clk edge after which beat 0 is first valid
   int latency_max = 0;
   int latency_frames = 0;
   int last_progress = 0;
@@ -281,6 +282,7 @@
   int core_reset_left = 0;
   int core_resets = 0;
   int core_release_edge = 0;                              // first clk edge that samples rst_n high
+  int core_assert_edge = 0;                               // first clk edge that samples rst_n low
 
   function automatic void take_result();
     int frame;
@@ -345,6 +347,7 @@
       if (result_seen_index != result_index) begin
         result_seen_index = result_index;
         result_valid_cycle = cycle;
+        if (result_index % 2 == 0 && result_index / 2 < MAX_FRAMES) result_valid_edge[result_index / 2] = cycle;
       end
       if (res_tready) begin
         take_result();
@@ -363,6 +366,7 @@
       last_progress = cycle;
     end
     if (core_reset_left > 0) begin
+      if (rst_n === 1'b1) core_assert_edge = cycle + 1;
       rst_n = 1'b0;
       core_reset_left--;
     end
@@ -399,6 +403,7 @@
   int axil_reset_at = 0;
   int axil_reset_left = 0;
   int axil_release_edge = 0;                              // first axil_clk edge that samples axil_rst_n high
+  int axil_assert_edge = 0;                               // first axil_clk edge that samples axil_rst_n low
 
   always @(negedge clk) begin
     if (axil_clk === 1'b0) begin
@@ -407,6 +412,7 @@
         axil_reset_at = NEVER;
       end
       if (axil_reset_left > 0) begin
+        if (axil_rst_n === 1'b1) axil_assert_edge = cycle + 1;
         axil_rst_n = 1'b0;
         axil_reset_left--;
       end
@@ -532,6 +538,8 @@
   bit axil_busy = 1'b0;
   bit axil_abort_allowed = 1'b0;                          // a reset may cut the access
   int read_accept_edge = 0;                               // clk edge that took the last read address
+  int write_accept_edge = 0;                              // clk edge by which a write's address and data were both taken
+  int write_response_edge = 0;                            // clk edge after which its s_axil_bvalid was first high
 
   task automatic axil_drive_point();
     do @(negedge clk); while (axil_clk !== 1'b0);
@@ -556,11 +564,13 @@
     bit address_fire;
     bit data_fire;
     bit response_fire;
+    bit response_seen;
     int delay;
     int step;
 
     address_done = 1'b0;
     data_done = 1'b0;
+    response_seen = 1'b0;
     delay = (order == 0) ? 0 : 1 + $urandom_range(3);
     step = 0;
     aborted = 1'b0;
@@ -581,6 +591,12 @@
       data_fire = s_axil_wvalid && s_axil_wready === 1'b1;
       response_fire = s_axil_bvalid === 1'b1 && s_axil_bready;
       if (response_fire) response = s_axil_bresp;
+      if (!(address_done && data_done) && (address_done || address_fire) && (data_done || data_fire))
+        write_accept_edge = cycle + 1;
+      if (s_axil_bvalid === 1'b1 && !response_seen) begin
+        response_seen = 1'b1;
+        write_response_edge = cycle - 1;
+      end
       axil_drive_point();
       address_done |= address_fire;
       data_done |= data_fire;
@@ -1227,10 +1243,10 @@
       last_beat = results[2 * frame + 1];
       expected_status = {19'h0, last_beat[119], results[2 * frame][124], last_beat[118], 2'b00, 8'(frame + 1)};
       if (irq !== 1'b1) fail($sformatf("frame %0d: irq low after the result", frame));
-      reg_expect(ADDR_IRQ_STATUS, 32'h1, "after a result");
+      reg_expect(ADDR_IRQ_STATUS, {30'h0, last_beat[118], 1'b1}, "after a result");
       reg_expect(ADDR_STATUS, expected_status, $sformatf("STATUS after frame %0d", frame));
       reg_write(ADDR_IRQ_STATUS, 32'h1);
-      reg_expect(ADDR_IRQ_STATUS, 32'h0, "after clearing");
+      reg_expect(ADDR_IRQ_STATUS, {30'h0, last_beat[118], 1'b0}, "after clearing");
       if (irq !== 1'b0) fail($sformatf("frame %0d: irq high after clearing", frame));
     end
     stream_on = 1'b0;
@@ -1265,7 +1281,7 @@
     reg_expect(ADDR_CONFIG, CONFIG_MASK, "write mask");
     reg_expect(ADDR_THRESHOLD, THRESHOLD_MASK, "write mask");
     reg_expect(ADDR_SEED, SEED_MASK, "write mask");
-    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "write mask");
+    reg_expect(ADDR_IRQ_ENABLE, 32'h2, "write mask");
     reg_write(ADDR_IRQ_ENABLE, 32'h0000_0001);
     reg_expect(ADDR_IRQ_ENABLE, 32'h1, "write mask");
     reg_write(ADDR_CONFIG, 32'h0);
@@ -1356,7 +1372,7 @@
     wait_frames(1);
     wait_cycles(16);
     if (irq_rises != rises) fail("irq rose with the interrupt disabled");
-    reg_expect(ADDR_IRQ_STATUS, 32'h1, "pending after a result");
+    reg_expect(ADDR_IRQ_STATUS, 32'h3, "pending after a result");
     reg_expect(ADDR_STATUS, 32'h0000_0401, "STATUS after a blink frame");
     reg_write(ADDR_IRQ_ENABLE, 32'h1);
     wait_cycles(8);
@@ -1373,7 +1389,7 @@
     reg_write(ADDR_IRQ_STATUS, 32'h1);
     wait_cycles(8);
     if (irq !== 1'b0) fail("irq high after clearing");
-    reg_expect(ADDR_IRQ_STATUS, 32'h0, "after clearing");
+    reg_expect(ADDR_IRQ_STATUS, 32'h2, "after clearing");
 
     // Interrupt on a result with enable set, measuring the result time
     stream_frames_allowed = 2;
@@ -1403,8 +1419,8 @@
       wait_cycles(16);
       reg_read(ADDR_IRQ_STATUS, data);
       if (irq_rises == rises) fail($sformatf("frame %0d: result set no interrupt, IRQ_STATUS %h", frame, data));
-      if (data === 32'h1) outcome_set++;
-      else if (data === 32'h0) outcome_clear++;
+      if (data === 32'h3) outcome_set++;
+      else if (data === 32'h2) outcome_clear++;
       else fail($sformatf("IRQ_STATUS reads %h", data));
       reg_write(ADDR_IRQ_STATUS, 32'h1);
       wait_cycles(8);
@@ -1435,6 +1451,555 @@
     stream_on = 1'b0;
   endtask
 
+  // INTERRUPT CHECKS
+  // irq is sampled at every falling clk edge, so entry n holds the value that
+  // rising edge n left. An IRQ_ENABLE write taken at axil_clk edge W changes the
+  // register at W + 2, the end of the next axil_clk cycle, and irq follows one
+  // clk cycle later. A register-side reset first sampled at E0 acts at E0 + 2,
+  // so irq falls at E0 + 3.
+  localparam int HISTORY = 65536;
+  localparam int ENABLE_TO_IRQ = 3;
+  localparam int REGISTER_RESET_TO_IRQ = 3;
+  localparam int CORE_RESET_TO_IRQ = 1;
+
+  logic irq_after [0:HISTORY-1];
+  logic [1:0] flags_model = 2'b00;                        // blink pending, pending
+  logic [1:0] enable_model = 2'b00;
+  int clear_offset [0:1];                                 // clear edge after the write's acceptance, per flag
+  int set_delay [0:1][0:1];                               // set edge after the tlast edge, per flag and tlast parity
+  int frame_end [0:MAX_FRAMES-1];                         // index of each frame's last beat
+
+  always @(negedge clk) irq_after[cycle % HISTORY] = irq;
+
+  task automatic find_frame_ends();
+    int frame;
+
+    frame = 0;
+    for (int i = 0; i < beat_total; i++) begin
+      if (beats[i][64]) begin
+        frame_end[frame] = i;
+        frame++;
+      end
+    end
+  endtask
+
+  // Repeats one frame of a case set. Every copy gives the same result apart
+  // from the frame number.
+  task automatic load_repeated_frame(input string name, input int frame, input int count);
+    logic [64:0] frame_beats [$];
+    logic [127:0] first_beat;
+    logic [127:0] second_beat;
+
+    load_set(name);
+    find_frame_ends();
+    for (int i = (frame == 0) ? 0 : frame_end[frame - 1] + 1; i <= frame_end[frame]; i++) frame_beats.push_back(beats[i]);
+    if (count * frame_beats.size() > MAX_BEATS || count > MAX_FRAMES) begin
+      fail($sformatf("bench error: %0d copies of frame %0d of %s do not fit", count, frame, name));
+      $finish;
+    end
+    first_beat = results[2 * frame];
+    second_beat = results[2 * frame + 1];
+    beat_total = 0;
+    for (int copy = 0; copy < count; copy++) begin
+      foreach (frame_beats[i]) begin
+        beats[beat_total] = frame_beats[i];
+        beat_total++;
+      end
+      results[2 * copy] = first_beat;
+      results[2 * copy + 1] = {8'(copy), second_beat[119:0]};
+    end
+    frame_total = count;
+    find_frame_ends();
+    set_name = $sformatf("%s frame %0d repeated", name, frame);
+  endtask
+
+  function automatic int irq_change_after(input int first, input int last);
+    for (int position = first + 1; position <= last; position++)
+      if (irq_after[position % HISTORY] !== irq_after[(position - 1) % HISTORY]) return position;
+    return NEVER;
+  endfunction
+
+  function automatic string edge_list(input int edges [$], input int origin);
+    string text;
+
+    text = "";
+    foreach (edges[i]) text = {text, $sformatf(" %0d", edges[i] - origin)};
+    if (edges.size() == 0) text = " none";
+    return text;
+  endfunction
+
+  // Holds irq from edge first to edge last to its level at first and to the
+  // changes given (NEVER for none). Edges are reported relative to origin.
+  task automatic expect_irq(input int first, input int last, input logic level, input int change_one,
+                            input int change_two, input int origin, input string what);
+    int seen [$];
+    int expected [$];
+    bit same;
+
+    if (last >= cycle || cycle - first >= HISTORY || last < first) begin
+      fail($sformatf("bench error: irq edges %0d to %0d are not in the history", first, last));
+      return;
+    end
+    if (change_one != NEVER) expected.push_back(change_one);
+    if (change_two != NEVER) expected.push_back(change_two);
+    for (int position = first + 1; position <= last; position++)
+      if (irq_after[position % HISTORY] !== irq_after[(position - 1) % HISTORY]) seen.push_back(position);
+    same = (irq_after[first % HISTORY] === level) && (seen.size() == expected.size());
+    foreach (seen[i]) if (same && seen[i] != expected[i]) same = 1'b0;
+    if (!same)
+      fail($sformatf("%s: irq %b, changing at edges%s, expected %b, changing at%s (edges after %0d)",
+                     what, irq_after[first % HISTORY], edge_list(seen, origin), level, edge_list(expected, origin), origin));
+  endtask
+
+  task automatic timed_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                             input int order, input int start_cycle);
+    logic [1:0] response;
+    bit aborted;
+
+    axil_write_full(address, data, strobe, order, start_cycle, response, aborted);
+    if (aborted || response !== OKAY) fail($sformatf("write of %h to %h: response %b", data, address, response));
+  endtask
+
+  task automatic write_enable(input logic [31:0] value, input logic [3:0] strobe);
+    logic [1:0] enable_after;
+    logic level_before;
+    logic level_after;
+    int first;
+
+    enable_after = strobe[0] ? value[1:0] : enable_model;
+    level_before = |(flags_model & enable_model);
+    level_after = |(flags_model & enable_after);
+    first = cycle;
+    timed_write(ADDR_IRQ_ENABLE, value, strobe, 0, NEVER);
+    wait_cycles(8);
+    expect_irq(first, cycle - 1, level_before, (level_after != level_before) ? write_accept_edge + ENABLE_TO_IRQ : NEVER,
+               NEVER, write_accept_edge, $sformatf("IRQ_ENABLE %h (strobe %b) written with IRQ_STATUS %h", value, strobe, flags_model));
+    enable_model = enable_after;
+    reg_expect(ADDR_IRQ_ENABLE, {30'h0, enable_model}, "IRQ_ENABLE read back");
+  endtask
+
+  task automatic note_clear_offset(input int flag, input int offset);
+    if (clear_offset[flag] == NEVER) begin
+      clear_offset[flag] = offset;
+    end
+    else if (clear_offset[flag] != offset) begin
+      fail($sformatf("flag %0d cleared at W + %0d after W + %0d before, so no clear can be placed on a set edge",
+                     flag, offset, clear_offset[flag]));
+    end
+  endtask
+
+  // One W1C write with no result near it. Where irq shows a single flag, the
+  // clear edge is measured and must stay inside the window of the write.
+  task automatic clear_flags(input logic [31:0] data, input logic [3:0] strobe, input int order, input string what);
+    logic [1:0] cleared;
+    logic [1:0] flags_after;
+    logic [1:0] visible;
+    logic level_before;
+    logic level_after;
+    int first;
+    int clear_edge;
+
+    cleared = strobe[0] ? data[1:0] : 2'b00;
+    flags_after = flags_model & ~cleared;
+    level_before = |(flags_model & enable_model);
+    level_after = |(flags_after & enable_model);
+    visible = flags_model & enable_model & cleared;
+    first = cycle;
+    timed_write(ADDR_IRQ_STATUS, data, strobe, order, NEVER);
+    wait_cycles(8);
+    clear_edge = NEVER;
+    if (level_before != level_after) begin
+      clear_edge = irq_change_after(first, cycle - 1);
+      if (clear_edge == NEVER) begin
+        fail($sformatf("%s: irq did not change after the write", what));
+      end
+      else begin
+        if (clear_edge <= write_accept_edge || clear_edge > write_response_edge + 1)
+          fail($sformatf("%s: clear edge W + %0d outside W + 1 to W + %0d (bvalid rose at W + %0d)", what,
+                         clear_edge - write_accept_edge, write_response_edge + 1 - write_accept_edge,
+                         write_response_edge - write_accept_edge));
+        if (visible == 2'b01) note_clear_offset(0, clear_edge - write_accept_edge);
+        if (visible == 2'b10) note_clear_offset(1, clear_edge - write_accept_edge);
+      end
+    end
+    expect_irq(first, cycle - 1, level_before, clear_edge, NEVER, write_accept_edge,
+               $sformatf("%s (IRQ_STATUS %h, IRQ_ENABLE %h, write %h strobe %b)", what, flags_model, enable_model, data, strobe));
+    flags_model = flags_after;
+    reg_expect(ADDR_IRQ_STATUS, {30'h0, flags_model}, what);
+  endtask
+
+  // Lets the next frame finish and checks the edge at which its result sets the flags
+  task automatic send_frame(input int frame, output int set_edge);
+    logic blink;
+    logic [1:0] flags_after;
+    logic level_before;
+    logic level_after;
+    int first;
+    int valid_edge;
+    string what;
+
+    blink = results[2 * frame + 1][118];
+    flags_after = flags_model | {blink, 1'b1};
+    level_before = |(flags_model & enable_model);
+    level_after = |(flags_after & enable_model);
+    what = $sformatf("set %s frame %0d, blink %b, IRQ_ENABLE %h", set_name, frame, blink, enable_model);
+    first = cycle;
+    stream_frames_allowed = frame + 1;
+    wait_frames(frame + 1);
+    wait_cycles(8);
+    valid_edge = result_valid_edge[frame];
+    set_edge = NEVER;
+    if (level_before != level_after) begin
+      set_edge = irq_change_after(first, cycle - 1);
+      if (set_edge == NEVER)
+        fail($sformatf("%s: irq did not rise on the result", what));
+      else if (set_edge != valid_edge && set_edge != valid_edge + 1)
+        fail($sformatf("%s: irq rose at V + %0d, V being the edge that showed beat 0", what, set_edge - valid_edge));
+    end
+    expect_irq(first, cycle - 1, level_before, set_edge, NEVER, valid_edge, what);
+    flags_model = flags_after;
+    reg_expect(ADDR_IRQ_STATUS, {30'h0, flags_model}, what);
+  endtask
+
+  // Holds the last beat of a frame until the core takes it at tlast_edge
+  task automatic send_frame_at(input int frame, input int tlast_edge);
+    wait (stream_frame == frame && stream_next == frame_end[frame]);
+    if (cycle > tlast_edge - 2) fail($sformatf("bench error: frame %0d cannot end at edge %0d", frame, tlast_edge));
+    while (cycle < tlast_edge - 2) @(negedge clk);
+    @(posedge clk);
+    stream_frames_allowed = frame + 1;
+  endtask
+
+  // Sends one frame with its last beat at a chosen parity and measures the set
+  // edge, which must keep its distance from the tlast edge.
+  task automatic measure_set_edge(input int frame, input int flag, input int parity);
+    int tlast_edge;
+    int set_edge;
+    int valid_edge;
+    int first;
+    string what;
+
+    write_enable(32'(1 << flag), 4'hF);
+    wait (stream_frame == frame && stream_next == frame_end[frame]);
+    tlast_edge = cycle + 4;
+    if (tlast_edge % 2 != parity) tlast_edge++;
+    first = cycle;
+    send_frame_at(frame, tlast_edge);
+    wait_frames(frame + 1);
+    wait_cycles(8);
+    valid_edge = result_valid_edge[frame];
+    set_edge = irq_change_after(first, cycle - 1);
+    what = $sformatf("frame %0d, IRQ_ENABLE %h, tlast at edge T = %0d", frame, enable_model, tlast_edge);
+    if (tlast_cycle[frame] != tlast_edge)
+      fail($sformatf("%s: last beat taken at T + %0d", what, tlast_cycle[frame] - tlast_edge));
+    if (set_edge == NEVER)
+      fail($sformatf("%s: irq did not rise on the result", what));
+    else if (set_edge != valid_edge && set_edge != valid_edge + 1)
+      fail($sformatf("%s: irq rose at V + %0d, V being the edge that showed beat 0", what, set_edge - valid_edge));
+    expect_irq(first, cycle - 1, 1'b0, set_edge, NEVER, tlast_edge, what);
+    if (set_edge != NEVER && set_delay[flag][parity] == NEVER)
+      set_delay[flag][parity] = set_edge - tlast_edge;
+    else if (set_edge != NEVER && set_delay[flag][parity] != set_edge - tlast_edge)
+      fail($sformatf("%s: flag %0d set at T + %0d after T + %0d for the same frame", what, flag, set_edge - tlast_edge,
+                     set_delay[flag][parity]));
+    flags_model = 2'b11;
+    reg_expect(ADDR_IRQ_STATUS, 32'h3, what);
+    clear_flags(32'h3, 4'hF, 0, "clear after a measured frame");
+  endtask
+
+  // A blink result against a W1C write whose clear edge is placed target edges
+  // after the set edge. Both flags start at 0 and irq shows the flags written.
+  task automatic race_clear(input int frame, input logic [1:0] cleared, input int target, output int reached);
+    logic [1:0] flags_after;
+    logic [31:0] data;
+    int flag;
+    int offset;
+    int tlast_edge;
+    int write_edge;
+    int set_edge;
+    int clear_edge;
+    int valid_edge;
+    int first;
+    string what;
+
+    flag = cleared[0] ? 0 : 1;
+    offset = clear_offset[flag];
+    reached = HISTORY;
+    if (flags_model != 2'b00 || enable_model != cleared) fail("bench error: race started with flags set");
+    if (offset == NEVER || set_delay[flag][0] == NEVER || set_delay[flag][1] == NEVER) begin
+      fail($sformatf("no measured set and clear edges of flag %0d to place a clear against a set", flag));
+      return;
+    end
+    wait (stream_frame == frame && stream_next == frame_end[frame]);
+    tlast_edge = cycle + 4;
+    write_edge = tlast_edge + set_delay[flag][tlast_edge % 2] - offset + target;
+    if (write_edge % 2 == 0) begin
+      tlast_edge++;
+      write_edge = tlast_edge + set_delay[flag][tlast_edge % 2] - offset + target;
+    end
+    if (write_edge % 2 == 0) begin
+      fail($sformatf("no write edge puts the clear of flag %0d at S + %0d", flag, target));
+      return;
+    end
+    first = cycle;
+    send_frame_at(frame, tlast_edge);
+    timed_write(ADDR_IRQ_STATUS, {30'h0, cleared}, 4'hF, 0, write_edge - 1);
+    wait_frames(frame + 1);
+    wait_cycles(8);
+    valid_edge = result_valid_edge[frame];
+    set_edge = irq_change_after(first, cycle - 1);
+    clear_edge = write_accept_edge + offset;
+    if (set_edge == NEVER) begin
+      fail($sformatf("frame %0d, IRQ_STATUS write %h: irq did not rise on the result", frame, cleared));
+      reg_read(ADDR_IRQ_STATUS, data);
+      flags_model = data[1:0];
+      clear_flags(32'h3, 4'hF, 0, "clear after a race");
+      return;
+    end
+    reached = clear_edge - set_edge;
+    what = $sformatf("frame %0d, IRQ_STATUS write %h, clear edge at S + %0d", frame, cleared, reached);
+    if (write_accept_edge != write_edge) fail($sformatf("%s: write taken at edge %0d, planned %0d", what, write_accept_edge, write_edge));
+    if (set_edge != valid_edge && set_edge != valid_edge + 1)
+      fail($sformatf("%s: irq rose at V + %0d, V being the edge that showed beat 0", what, set_edge - valid_edge));
+
+    // A set at the clear edge or later is kept, an earlier one is cleared
+    flags_after = (reached <= 0) ? 2'b11 : ~cleared;
+    expect_irq(first, cycle - 1, 1'b0, set_edge, (reached >= 1) ? clear_edge : NEVER, set_edge, what);
+    flags_model = flags_after;
+    reg_expect(ADDR_IRQ_STATUS, {30'h0, flags_model}, what);
+    $display("set against clear: write %h, set at V + %0d, clear at S + %0d, IRQ_STATUS %h", cleared,
+             set_edge - valid_edge, reached, flags_model);
+    clear_flags(32'h3, 4'hF, 0, "clear after a race");
+  endtask
+
+  task automatic test_interrupts();
+    logic [31:0] enables [0:4];
+    logic [31:0] data;
+    logic [1:0] response;
+    bit aborted;
+    int set_edge;
+    int frame;
+    int reached;
+    int start;
+    int first;
+    int release_edge;
+    int accept;
+    int blink_frames;
+    int plain_frames;
+    int hits [1:3][0:2];                                  // by value written and clear edge minus set edge plus 1
+    int beat_limit;
+    logic [1:0] cleared;
+
+    foreach (clear_offset[i]) clear_offset[i] = NEVER;
+    foreach (set_delay[i, j]) set_delay[i][j] = NEVER;
+    foreach (hits[i, j]) hits[i][j] = 0;
+
+    // Set edges on blink and ordinary frames
+    load_set("survivors");
+    find_frame_ends();
+    reset_core(CORE_RESET_CYCLES);
+    flags_model = 2'b00;
+    enable_model = 2'b00;
+    configure_set();
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "reset value");
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, "after a core reset");
+    enables[0] = 32'h1;
+    enables[1] = 32'h2;
+    enables[2] = 32'h0;
+    enables[3] = 32'h2;
+    enables[4] = 32'h3;
+    blink_frames = 0;
+    plain_frames = 0;
+    stream_frames_allowed = 0;
+    stream_on = 1'b1;
+    for (int i = 0; i < frame_total && i < 5; i++) begin
+      write_enable(enables[i], 4'hF);
+      send_frame(i, set_edge);
+      if (results[2 * i + 1][118]) blink_frames++;
+      else plain_frames++;
+
+      // Enable raised and dropped while both flags are set
+      if (i == 2) begin
+        write_enable(32'h2, 4'hF);
+        write_enable(32'h3, 4'hF);
+        write_enable(32'h1, 4'hF);
+        write_enable(32'h0, 4'hF);
+        write_enable(32'h1, 4'hF);
+        write_enable(32'hFFFF_FFFC, 4'hF);
+        write_enable(32'hFFFF_FFFF, 4'hF);
+        write_enable(32'h0, 4'b1110);
+        write_enable(32'h0, 4'b0001);
+      end
+      clear_flags(32'h3, 4'hF, 0, "clear after a frame");
+    end
+    if (blink_frames == 0 || plain_frames == 0)
+      fail($sformatf("set %s gave %0d blink and %0d other frames, both are needed", set_name, blink_frames, plain_frames));
+    stream_on = 1'b0;
+
+    // Set edge of each flag
+    // Copies of one blink frame end at both parities of the tlast edge. Each flag
+    // must be set at the same distance from it, so both at the same edge.
+    load_repeated_frame("lowblink", 0, 64);
+    reset_core(CORE_RESET_CYCLES);
+    flags_model = 2'b00;
+    configure_set();
+    write_enable(32'h0, 4'hF);
+    stream_frames_allowed = 0;
+    stream_on = 1'b1;
+    frame = 0;
+    for (int round = 0; round < 2; round++) begin
+      for (int flag = 0; flag < 2; flag++) begin
+        for (int parity = 0; parity < 2; parity++) begin
+          measure_set_edge(frame, flag, parity);
+          frame++;
+        end
+      end
+    end
+    for (int parity = 0; parity < 2; parity++) begin
+      $display("set edge after a tlast edge of parity %0d: pending T + %0d, blink pending T + %0d",
+               parity, set_delay[0][parity], set_delay[1][parity]);
+      if (set_delay[0][parity] != set_delay[1][parity])
+        fail($sformatf("blink pending set at T + %0d and pending at T + %0d", set_delay[1][parity], set_delay[0][parity]));
+    end
+
+    // One flag at a time
+    write_enable(32'h0, 4'hF);
+    send_frame(frame, set_edge);
+    frame++;
+    write_enable(32'h3, 4'hF);
+    clear_flags(32'h1, 4'hF, 0, "pending alone, blink pending keeps irq");
+    write_enable(32'h1, 4'hF);
+    write_enable(32'h2, 4'hF);
+    clear_flags(32'h2, 4'hF, 0, "blink pending alone");
+
+    send_frame(frame, set_edge);
+    frame++;
+    write_enable(32'h1, 4'hF);
+    clear_flags(32'h2, 4'hF, 0, "blink pending alone, pending keeps irq");
+    clear_flags(32'h1, 4'hF, 0, "pending alone");
+
+    send_frame(frame, set_edge);
+    frame++;
+    write_enable(32'h2, 4'hF);
+    clear_flags(32'h1, 4'hF, 2, "pending alone, data after address");
+    clear_flags(32'h2, 4'hF, 1, "blink pending alone, address after data");
+
+    // Both flags, each shown on irq, and writes that must clear nothing
+    send_frame(frame, set_edge);
+    frame++;
+    write_enable(32'h1, 4'hF);
+    clear_flags(32'h3, 4'b1110, 0, "byte 0 not strobed");
+    clear_flags(32'hFFFF_FFFC, 4'hF, 0, "only reserved bits set");
+    clear_flags(32'h0, 4'hF, 0, "zero");
+    clear_flags(32'h3, 4'hF, 0, "both flags, pending shown");
+    send_frame(frame, set_edge);
+    frame++;
+    write_enable(32'h2, 4'hF);
+    clear_flags(32'h3, 4'hF, 0, "both flags, blink pending shown");
+    send_frame(frame, set_edge);
+    frame++;
+    write_enable(32'h3, 4'hF);
+    clear_flags(32'h3, 4'b0001, 0, "both flags, byte 0 strobed alone");
+    $display("clear edge after the write is taken: pending W + %0d, blink pending W + %0d", clear_offset[0], clear_offset[1]);
+    if (clear_offset[0] == NEVER || clear_offset[1] == NEVER) fail("a clear edge was never seen on irq");
+    else if (clear_offset[0] != clear_offset[1]) fail("a write of 0x3 clears the two flags at different edges");
+
+    // Set against clear
+    // The clear edge is placed one edge before, on and one edge after the set
+    // edge of each flag and of both. A placement that misses is tried again.
+    for (int value = 1; value <= 3; value++) begin
+      cleared = 2'(value);
+      write_enable({30'h0, cleared}, 4'hF);
+      for (int target = -1; target <= 1; target++) begin
+        for (int attempt = 0; attempt < 3 && hits[value][target + 1] == 0 && frame < frame_total; attempt++) begin
+          race_clear(frame, cleared, target, reached);
+          frame++;
+          if (reached >= -1 && reached <= 1) hits[value][reached + 1]++;
+        end
+        if (hits[value][target + 1] == 0) fail($sformatf("no clear of %h placed at S + %0d", cleared, target));
+      end
+    end
+    $display("set against clear: %0d frames of %0d used", frame, frame_total);
+    stream_on = 1'b0;
+
+    // Core reset alone in mid-frame, then a read at A1
+    load_set("survivors");
+    find_frame_ends();
+    reset_core(CORE_RESET_CYCLES);
+    flags_model = 2'b00;
+    configure_set();
+    write_enable(32'h3, 4'hF);
+    stream_frames_allowed = 0;
+    stream_on = 1'b1;
+    send_frame(0, set_edge);
+    if (flags_model != 2'b11) fail("the reset tests need a blink frame first");
+    beat_limit = frame_end[0] + 1 + $urandom_range(frame_end[1] - frame_end[0] - 1);
+    wait (stream_next >= beat_limit);
+    stream_frames_allowed = 0;
+    first = cycle;
+    start = cycle + 2;
+    core_reset_length = CORE_RESET_CYCLES;
+    core_reset_at = start;
+    release_edge = start + CORE_RESET_CYCLES + 1;
+    accept = release_edge + 1 - release_edge % 2;
+    axil_read_full(ADDR_IRQ_STATUS, accept - 1, data, response, aborted);
+    if (aborted || read_accept_edge != accept || response !== OKAY || data !== 32'h0)
+      fail($sformatf("IRQ_STATUS read taken at E1 + %0d after a core reset: %h response %b, expected 0 at E1 + %0d",
+                     read_accept_edge - core_release_edge, data, response, accept - core_release_edge));
+    reg_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE kept through a core reset");
+    expect_irq(first, cycle - 1, 1'b1, core_assert_edge + CORE_RESET_TO_IRQ, NEVER, core_assert_edge, "core reset alone");
+    flags_model = 2'b00;
+    send_frame(0, set_edge);
+
+    // Register-side reset alone in mid-frame, then a read offered at B1
+    stream_frames_allowed = 1;
+    beat_limit = frame_end[0] + 1 + $urandom_range(frame_end[1] - frame_end[0] - 1);
+    wait (stream_next >= beat_limit);
+    first = cycle;
+    start = cycle + 2;
+    start = start + (start % 2);
+    axil_reset_at = start;
+    axil_read_full(ADDR_IRQ_STATUS, start + 2 * AXIL_RESET_CYCLES, data, response, aborted);
+    if (aborted || read_accept_edge != axil_release_edge + 4 || response !== OKAY || data !== 32'h3)
+      fail($sformatf("IRQ_STATUS offered at B1 after a register-side reset: taken at B1 + %0d clk edges, %h response %b",
+                     read_accept_edge - axil_release_edge, data, response));
+    if (result_seen_index >= 2) fail("bench error: frame 1 ended before the flags were read");
+    expect_irq(first, cycle - 1, 1'b1, axil_assert_edge + REGISTER_RESET_TO_IRQ, NEVER, axil_assert_edge,
+               "register-side reset alone");
+    enable_model = 2'b00;
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a register-side reset");
+    configure_set();
+    send_frame(1, set_edge);
+    write_enable(32'h2, 4'hF);
+    write_enable(32'h3, 4'hF);
+
+    // Both resets together in mid-frame
+    send_frame(2, set_edge);
+    send_frame(3, set_edge);
+    beat_limit = frame_end[3] + 1 + $urandom_range(frame_end[4] - frame_end[3] - 1);
+    wait (stream_next >= beat_limit);
+    stream_frames_allowed = 0;
+    first = cycle;
+    start = cycle + 2;
+    start = start + (start % 2);
+    axil_reset_at = start;
+    core_reset_length = CORE_RESET_CYCLES;
+    core_reset_at = start + $urandom_range(1);
+    axil_read_full(ADDR_IRQ_STATUS, start + 2 * AXIL_RESET_CYCLES, data, response, aborted);
+    if (aborted || read_accept_edge != axil_release_edge + 4 || response !== OKAY || data !== 32'h0)
+      fail($sformatf("IRQ_STATUS offered at B1 after both resets: taken at B1 + %0d clk edges, %h response %b",
+                     read_accept_edge - axil_release_edge, data, response));
+    expect_irq(first, cycle - 1, 1'b1, core_assert_edge + CORE_RESET_TO_IRQ, NEVER, core_assert_edge, "both resets");
+    flags_model = 2'b00;
+    enable_model = 2'b00;
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
+    configure_set();
+    send_frame(0, set_edge);
+    write_enable(32'h2, 4'hF);
+    clear_flags(32'h3, 4'hF, 0, "clear after both resets");
+    stream_on = 1'b0;
+  endtask
+
   // MAIN
   initial begin
     string test_name;
@@ -1466,6 +2031,7 @@
       "resets": test_resets();
       "overflow": test_overflow();
       "registers": test_registers();
+      "interrupts": test_interrupts();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
