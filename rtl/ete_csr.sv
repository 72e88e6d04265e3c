// AXI4-Lite register block, read windows and the frame-done and blink interrupts.
module ete_csr (
  // CORE CLOCK
  input  logic         clk,
  input  logic         rst,

  // REGISTER CLOCK
  input  logic         axil_clk,
  input  logic         axil_rst,

  // AXI4-LITE SLAVE
  input  logic [13:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [13:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // CONFIGURATION LEVELS
  output logic [7:0]   cfg_margin,
  output logic [10:0]  cfg_blink_threshold,
  output logic [15:0]  cfg_thr_frac,
  output logic [15:0]  cfg_seed,

  // FRAME EVENTS
  input  logic         frame_received,
  input  logic         result_event,
  input  logic         result_blink,
  input  logic         result_found,
  input  logic         result_overflow,
  output logic         irq,

  // HYPOTHESIS SRAM WINDOW
  output logic         hyp_win_req,
  output logic [7:0]   hyp_win_addr,
  input  logic         hyp_win_grant,
  input  logic [127:0] hyp_win_rdata,

  // COMPACTED BUFFER WINDOW
  output logic         pts_win_req,
  output logic [9:0]   pts_win_index,
  input  logic         pts_win_grant,
  input  logic [31:0]  pts_win_rdata
);

  localparam logic [31:0] ID_VALUE    = 32'h4554_4502;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h001;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h002;
  localparam logic [11:0] ADDR_SEED       = 12'h003;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h005;
  localparam logic [11:0] ADDR_STATUS     = 12'h006;

  typedef enum logic [1:0] {
    WIN_IDLE,
    WIN_REQUEST,
    WIN_CAPTURE,
    WIN_DONE
  } win_state_t;

  // REGISTER SIDE

  logic        core_in_reset;     // registered view of rst
  logic        aw_held;
  logic [11:0] aw_word;
  logic        w_held;
  logic [26:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [11:0] ar_word;
  logic        ar_core_reset;     // core was in reset when the read was taken
  logic        window_refused;
  logic        win_req;
  logic        win_sel;           // 1 selects the compacted buffer
  logic [9:0]  win_index;
  logic        irq_enable;
  logic        irq_clear;         // one axil_clk cycle per W1C write
  logic        blink_irq_enable;
  logic        blink_irq_clear;
  logic [31:0] reg_rdata;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_commit;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        ar_held_next;
  logic        win_req_next;
  logic        rvalid_next;
  logic        write_busy_next;
  logic        read_busy_next;

  // CORE SIDE

  logic         register_in_reset; // registered view of axil_rst
  win_state_t   win_state;
  logic         core_sel;
  logic [9:0]   core_index;
  logic [31:0]  win_data;
  logic         win_ack;
  logic         clear_seen;
  logic         clear_edge;
  logic         irq_pending;
  logic         pending_next;
  logic         blink_clear_seen;
  logic         blink_clear_edge;
  logic         blink_pending;
  logic         blink_pending_next;
  logic [7:0]   frames_done;
  logic         core_busy;
  logic         last_blink;
  logic         last_found;
  logic         last_overflow;

  // RESET VIEWS

  always_ff @(posedge axil_clk) begin
    core_in_reset <= rst;
  end

  always_ff @(posedge clk) begin
    register_in_reset <= axil_rst;
  end

  // WRITE CHANNEL

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign write_commit = aw_held & w_held;

  always_comb begin
    aw_held_next = aw_held;
    w_held_next = w_held;
    bvalid_next = s_axil_bvalid;
    if (aw_take) begin
      aw_held_next = 1'b1;
    end
    if (w_take) begin
      w_held_next = 1'b1;
    end
    if (write_commit) begin
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
      bvalid_next = 1'b1;
    end
    if (s_axil_bvalid & s_axil_bready) begin
      bvalid_next = 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_bvalid <= bvalid_next;
      s_axil_awready <= ~aw_held_next & ~bvalid_next & ~read_busy_next;
      s_axil_wready <= ~w_held_next & ~bvalid_next & ~read_busy_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_take) begin
      aw_word <= s_axil_awaddr[13:2];
    end
    if (w_take) begin
      w_data <= s_axil_wdata[26:0];
      w_strb <= s_axil_wstrb;
    end
  end

  assign s_axil_bresp = RESP_OKAY;

  // CONFIGURATION REGISTERS

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      cfg_margin <= 8'd4;
      cfg_blink_threshold <= 11'd5;
      cfg_thr_frac <= 16'h0400;
      cfg_seed <= 16'hACE1;
      irq_enable <= 1'b0;
      irq_clear <= 1'b0;
      blink_irq_enable <= 1'b0;
      blink_irq_clear <= 1'b0;
    end else begin
      irq_clear <= 1'b0;
      blink_irq_clear <= 1'b0;
      if (write_commit) begin
        case (aw_word)
          ADDR_CONFIG: begin
            if (w_strb[0]) begin
              cfg_margin <= w_data[7:0];
            end
            if (w_strb[2]) begin
              cfg_blink_threshold[7:0] <= w_data[23:16];
            end
            if (w_strb[3]) begin
              cfg_blink_threshold[10:8] <= w_data[26:24];
            end
          end
          ADDR_THRESHOLD: begin
            if (w_strb[0]) begin
              cfg_thr_frac[7:0] <= w_data[7:0];
            end
            if (w_strb[1]) begin
              cfg_thr_frac[15:8] <= w_data[15:8];
            end
          end
          ADDR_SEED: begin
            if (w_strb[0]) begin
              cfg_seed[7:0] <= w_data[7:0];
            end
            if (w_strb[1]) begin
              cfg_seed[15:8] <= w_data[15:8];
            end
          end
          ADDR_IRQ_ENABLE: begin
            if (w_strb[0]) begin
              irq_enable <= w_data[0];
              blink_irq_enable <= w_data[1];
            end
          end
          ADDR_IRQ_STATUS: begin
            irq_clear <= w_strb[0] & w_data[0];
            blink_irq_clear <= w_strb[0] & w_data[1];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // READ CHANNEL

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign window_refused = ar_core_reset | core_in_reset;

  always_comb begin
    ar_held_next = ar_held;
    win_req_next = win_req;
    rvalid_next = s_axil_rvalid;
    if (ar_take) begin
      ar_held_next = 1'b1;
    end
    if (ar_held) begin
      ar_held_next = 1'b0;
      if (ar_word[11] & ~window_refused) begin
        win_req_next = 1'b1;
      end else begin
        rvalid_next = 1'b1;
      end
    end
    if (win_req & (core_in_reset | win_ack)) begin
      win_req_next = 1'b0;
      rvalid_next = 1'b1;
    end
    if (s_axil_rvalid & s_axil_rready) begin
      rvalid_next = 1'b0;
    end
  end

  always_comb begin
    case (ar_word)
      ADDR_ID: reg_rdata = ID_VALUE;
      ADDR_CONFIG: reg_rdata = {5'd0, cfg_blink_threshold, 8'd0, cfg_margin};
      ADDR_THRESHOLD: reg_rdata = {16'd0, cfg_thr_frac};
      ADDR_SEED: reg_rdata = {16'd0, cfg_seed};
      ADDR_IRQ_ENABLE: reg_rdata = {30'd0, blink_irq_enable, irq_enable};
      ADDR_IRQ_STATUS: reg_rdata = {30'd0, blink_pending, irq_pending};
      ADDR_STATUS: reg_rdata = {19'd0, last_overflow, last_found, last_blink, core_in_reset, core_busy, frames_done};
      default: reg_rdata = 32'd0;
    endcase
  end

  // ONE TRANSACTION AT A TIME

  // A read stays busy until the core has dropped its acknowledge, so that a
  // new window request is never taken for the tail of the previous one.
  assign write_busy_next = aw_held_next | w_held_next | bvalid_next;
  assign read_busy_next = ar_held_next | win_req_next | rvalid_next | win_ack;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      ar_held <= 1'b0;
      win_req <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      win_req <= win_req_next;
      s_axil_rvalid <= rvalid_next;
      s_axil_arready <= ~read_busy_next & ~write_busy_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= RESP_OKAY;
    end else if (ar_held) begin
      if (ar_word[11]) begin
        s_axil_rdata <= 32'd0;
        s_axil_rresp <= window_refused ? RESP_SLVERR : RESP_OKAY;
      end else begin
        s_axil_rdata <= reg_rdata;
        s_axil_rresp <= RESP_OKAY;
      end
    end else if (win_req & core_in_reset) begin
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= RESP_SLVERR;
    end else if (win_req & win_ack) begin
      s_axil_rdata <= win_data;
      s_axil_rresp <= RESP_OKAY;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (ar_take) begin
      ar_word <= s_axil_araddr[13:2];
      ar_core_reset <= core_in_reset;
    end
    if (ar_held) begin
      win_sel <= ar_word[10];
      win_index <= ar_word[9:0];
    end
  end

  // CORE SIDE OF THE WINDOW

  always_ff @(posedge clk) begin
    if (rst | register_in_reset) begin
      win_state <= WIN_IDLE;
    end else begin
      case (win_state)
        WIN_IDLE: begin
          if (win_req) begin
            win_state <= WIN_REQUEST;
          end
        end
        WIN_REQUEST: begin
          if (core_sel ? pts_win_grant : hyp_win_grant) begin
            win_state <= WIN_CAPTURE;
          end
        end
        WIN_CAPTURE: begin
          win_state <= WIN_DONE;
        end
        WIN_DONE: begin
          if (~win_req) begin
            win_state <= WIN_IDLE;
          end
        end
        default: begin
          win_state <= WIN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (win_state == WIN_IDLE) begin
      core_sel <= win_sel;
      core_index <= win_index;
    end
  end

  // The macro output is valid only in the cycle after the granted access.
  always_ff @(posedge clk) begin
    if (win_state == WIN_CAPTURE) begin
      win_data <= core_sel ? pts_win_rdata : hyp_win_rdata[core_index[1:0] * 32 +: 32];
    end
  end

  assign win_ack = win_state == WIN_DONE;
  assign hyp_win_req = (win_state == WIN_REQUEST) & ~core_sel;
  assign hyp_win_addr = core_index[9:2];
  assign pts_win_req = (win_state == WIN_REQUEST) & core_sel;
  assign pts_win_index = core_index;

  // INTERRUPT

  // Clear only in the first clk cycle of the two-cycle W1C pulse. A result
  // that lands in the second cycle would otherwise be lost.
  assign clear_edge = irq_clear & ~clear_seen;
  assign pending_next = result_event | (irq_pending & ~clear_edge);
  assign blink_clear_edge = blink_irq_clear & ~blink_clear_seen;
  assign blink_pending_next = (result_event & result_blink) | (blink_pending & ~blink_clear_edge);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= 1'b0;
      irq_pending <= 1'b0;
      blink_clear_seen <= 1'b0;
      blink_pending <= 1'b0;
      irq <= 1'b0;
    end else begin
      clear_seen <= irq_clear;
      irq_pending <= pending_next;
      blink_clear_seen <= blink_irq_clear;
      blink_pending <= blink_pending_next;
      irq <= (pending_next & irq_enable) | (blink_pending_next & blink_irq_enable);
    end
  end

  // FRAME STATUS

  // Busy rises with the accepted pt_tlast beat rather than with the frame start
  // after the ingest drain, so a STATUS read right after the last beat sees it.

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_done <= 8'd0;
      core_busy <= 1'b0;
      last_blink <= 1'b0;
      last_found <= 1'b0;
      last_overflow <= 1'b0;
    end else begin
      if (result_event) begin
        frames_done <= frames_done + 8'd1;
        last_blink <= result_blink;
        last_found <= result_found;
        last_overflow <= result_overflow;
      end
      core_busy <= frame_received | (core_busy & ~result_event);
    end
  end

endmodule
