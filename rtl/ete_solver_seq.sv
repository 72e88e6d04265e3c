// Linear-solve engine of the solver: matrix, scoreboard, op sequence and hypothesis checks.
module ete_solver_seq
  import ete_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               active,
  input  logic               start_lid,
  input  logic               start_hyp,
  output logic               done,
  output logic               singular,

  input  logic               seed_load,
  input  logic [15:0]        seed,
  input  logic [10:0]        survivors,
  input  logic [2:0]         scale,
  input  logic [15:0]        thr_frac,

  output logic [2:0]         load_index,
  input  logic signed [47:0] load_value,

  output logic               sample_req,
  output logic [9:0]         sample_index,
  output logic               sample_next,
  input  logic [31:0]        sample_data,
  input  logic               sample_valid,

  output logic [15:0]        lid_a,
  output logic [15:0]        lid_b,
  output logic [15:0]        lid_c,
  output logic               lid_saturated,
  output logic [127:0]       hyp_word
);

  // OP CODES
  typedef enum logic [3:0] {
    OP_LOAD,
    OP_DRAW,
    OP_ROW,
    OP_BEGIN,
    OP_UPDATE,
    OP_PRODUCT,
    OP_ACCUMULATE,
    OP_SOLVE,
    OP_END
  } op_t;

  typedef enum logic [3:0] {
    GEN_LOAD,
    GEN_DRAW,
    GEN_ROW,
    GEN_BEGIN,
    GEN_UPDATE_FIRST,
    GEN_UPDATE_REST,
    GEN_SOLVE,
    GEN_PRODUCT,
    GEN_ACCUMULATE,
    GEN_END
  } gen_t;

  typedef enum logic [2:0] {
    MUL_WRITE,
    MUL_SOLVE,
    MUL_UPDATE_FIRST,
    MUL_UPDATE_SECOND,
    MUL_DRAW,
    MUL_CHECK_BB,
    MUL_CHECK_AC,
    MUL_CHECK_FT
  } mul_kind_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_RUN,
    ENGINE_CHECK
  } engine_t;

  typedef struct packed {
    logic [2:0] row;
    logic [2:0] col;
  } address_t;

  typedef struct packed {
    logic      valid;
    mul_kind_t kind;
    address_t  dest;
    logic      candidate;
    logic [2:0] logical;
  } mul_tag_t;

  typedef struct packed {
    logic       valid;
    address_t   dest;
    logic       candidate;
    logic [2:0] logical;
  } sub_tag_t;

  typedef struct packed {
    logic       valid;
    op_t        kind;
    address_t   read_x;
    address_t   read_y;
    address_t   second_x;
    address_t   second_y;
    address_t   dest;
    logic       candidate;
    logic [2:0] logical;
    logic [2:0] k;
    logic [2:0] sum;
    logic [29:0] mask;
  } op_reg_t;

  function automatic logic [29:0] entry_bit(input address_t address);
    return 30'(1) << (address.row * 6 + address.col);
  endfunction

  function automatic logic magnitude_greater(input sfloat_t a, input sfloat_t b);
    logic [23:0] a_abs;
    logic [23:0] b_abs;
    a_abs = a.m[23] ? 24'(-a.m) : 24'(a.m);
    b_abs = b.m[23] ? 24'(-b.m) : 24'(b.m);
    if (a.m == '0) begin
      return 1'b0;
    end else if (b.m == '0) begin
      return 1'b1;
    end else if (a.e != b.e) begin
      return a.e > b.e;
    end else begin
      return a_abs > b_abs;
    end
  endfunction

  // ENGINE CLOCK GATE
  // Every register of the engine outside the matrix runs on engine_clk, which the solver enables while a
  // frame's lid solves, its hypothesis decision or its hypotheses run (active). Outside those phases the
  // engine is idle with its pipelines drained: no start, draw, sample or result comes, and no register
  // that an output or a later solve reads would change. The matrix entries keep their own gates on clk.
  logic engine_clk;

  ete_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  // STATE
  engine_t          state_q;
  logic             hypothesis_q;
  logic [2:0]       size_q;
  logic             singular_q;
  logic [4:0][2:0]  perm_q;
  logic [29:0]      ready_q;
  sfloat_t          matrix_q [8][8];   // read view of the gated entries, padded to 2^n
  logic [7:0][2:0]  perm_view;        // permutation padded to 2^n entries

  gen_t             gen_q;
  logic [2:0]       gen_k_q;
  logic [2:0]       gen_i_q;
  logic [2:0]       gen_j_q;

  op_reg_t          op_q;
  logic             second_q;       // second issue cycle of an update

  sfloat_t          pivot_q;
  logic             candidate_valid_q;
  sfloat_t          candidate_q;
  logic [2:0]       candidate_row_q;
  logic [2:0]       found_q;
  logic [2:0]       expected_q;
  sfloat_t          best_q;
  logic [2:0]       best_row_q;

  logic             pending_q;
  sfloat_t          pending_value_q;
  address_t         pending_dest_q;
  address_t         divide_dest_q;

  mul_tag_t         mul_stage1_q;
  mul_tag_t         mul_stage2_q;
  mul_tag_t         mul_out_tag_q;
  sfloat_t          mul_out_q;
  sfloat_t          mul_hold_q;
  sub_tag_t         sub_stage1_q;
  sub_tag_t         sub_stage2_q;

  sfloat_t [4:0]    coef_q;
  logic [2:0]       sample_row_q;
  logic             sample_valid_q;
  logic [31:0]      sample_data_q;

  logic [2:0]       last;
  assign last = size_q - 3'd1;

  // READ PORTS
  address_t read_x;
  address_t read_y;
  sfloat_t  port_x;
  sfloat_t  port_y;

  assign read_x = second_q ? op_q.second_x : op_q.read_x;
  assign read_y = second_q ? op_q.second_y : op_q.read_y;
  assign port_x = matrix_q[read_x.row][read_x.col];
  assign port_y = matrix_q[read_y.row][read_y.col];

  // ARITHMETIC UNITS
  mul_tag_t           mul_in_tag;
  logic signed [23:0] mul_a_m;
  logic signed [11:0] mul_a_e;
  logic signed [23:0] mul_b_m;
  logic signed [11:0] mul_b_e;
  logic signed [47:0] mul_product;
  sfloat_t            mul_result;

  ete_fp_mul u_mul (
    .clk     (engine_clk),
    .a_m     (mul_a_m),
    .a_e     (mul_a_e),
    .b_m     (mul_b_m),
    .b_e     (mul_b_e),
    .product (mul_product),
    .m       (mul_result.m),
    .e       (mul_result.e)
  );

  sub_tag_t           sub_in_tag;
  sfloat_t            sub_a;
  sfloat_t            sub_b;
  logic               sub_load_int;
  sfloat_t            sub_result;

  ete_fp_sub u_sub (
    .clk       (engine_clk),
    .a_m       (sub_a.m),
    .a_e       (sub_a.e),
    .b_m       (sub_b.m),
    .b_e       (sub_b.e),
    .load_int  (sub_load_int),
    .int_value (load_value),
    .m         (sub_result.m),
    .e         (sub_result.e)
  );

  logic    divide_start;
  sfloat_t divide_operand;
  logic    divide_ready;
  logic    divide_done;
  sfloat_t divide_result;

  ete_divider u_divider (
    .clk       (engine_clk),
    .rst       (rst),
    .start     (divide_start),
    .divisor_m (divide_operand.m),
    .divisor_e (divide_operand.e),
    .ready     (divide_ready),
    .done      (divide_done),
    .result_m  (divide_result.m),
    .result_e  (divide_result.e)
  );

  logic        draw;
  logic [15:0] draw_state;

  ete_lfsr u_lfsr (
    .clk        (engine_clk),
    .load       (seed_load),
    .seed       (seed),
    .advance    (draw),
    .next_state (draw_state)
  );

  sfloat_t sample_u;
  sfloat_t sample_v;

  ete_fp_norm #(
    .WIDTH (11)
  ) u_norm_u (
    .value    (sample_data_q[10:0]),
    .exponent (-14'(scale)),
    .m        (sample_u.m),
    .e        (sample_u.e)
  );

  ete_fp_norm #(
    .WIDTH (11)
  ) u_norm_v (
    .value    (sample_data_q[26:16]),
    .exponent (-14'(scale)),
    .m        (sample_v.m),
    .e        (sample_v.e)
  );

  // ISSUE CONDITIONS
  logic sub_busy_by_update;
  logic mask_ok;
  logic pivot_known;
  logic can_issue;
  logic consume;
  logic begin_now;
  logic abort_now;
  logic drained;

  assign sub_busy_by_update = mul_out_tag_q.valid & (mul_out_tag_q.kind == MUL_UPDATE_SECOND);
  assign mask_ok = (op_q.mask & ~ready_q) == '0;
  assign pivot_known = found_q == expected_q;

  always_comb begin
    can_issue = 1'b0;
    if (op_q.valid & (state_q == ENGINE_RUN)) begin
      case (op_q.kind)
        OP_LOAD:       can_issue = ~sub_busy_by_update;
        OP_DRAW:       can_issue = 1'b1;
        OP_ROW:        can_issue = mask_ok;
        OP_BEGIN:      can_issue = pivot_known & ~pending_q;
        OP_UPDATE:     can_issue = second_q | mask_ok;
        OP_PRODUCT:    can_issue = mask_ok;
        OP_ACCUMULATE: can_issue = mask_ok & ~sub_busy_by_update;
        OP_SOLVE:      can_issue = mask_ok;
        default:       can_issue = 1'b0;
      endcase
    end
  end

  assign consume = can_issue & ~((op_q.kind == OP_UPDATE) & ~second_q);
  assign begin_now = can_issue & (op_q.kind == OP_BEGIN) & (best_q.m != '0);
  assign abort_now = can_issue & (op_q.kind == OP_BEGIN) & (best_q.m == '0);
  assign draw = can_issue & (op_q.kind == OP_DRAW);

  // PERMUTATION
  // The op after a pivot step is decoded in the same cycle, so it sees the swapped order.
  logic [4:0][2:0] perm_next;
  logic [7:0][2:0] perm_next_view;

  // Reads by a 3-bit index go through views padded to eight entries, so that no read passes an array end.
  assign perm_view = {3'd7, 3'd6, 3'd5, perm_q};
  assign perm_next_view = {3'd7, 3'd6, 3'd5, perm_next};

  always_comb begin
    perm_next = perm_q;
    if (begin_now) begin
      perm_next[op_q.k] = perm_view[best_row_q];
      perm_next[best_row_q] = perm_view[op_q.k];
    end
  end

  // OP GENERATOR
  op_reg_t gen_op;
  gen_t    gen_next;
  logic [2:0] gen_k_next;
  logic [2:0] gen_i_next;
  logic [2:0] gen_j_next;

  always_comb begin
    gen_op = '0;
    gen_op.valid = 1'b1;
    gen_next = gen_q;
    gen_k_next = gen_k_q;
    gen_i_next = gen_i_q;
    gen_j_next = gen_j_q;

    case (gen_q)
      GEN_LOAD: begin
        gen_op.kind = OP_LOAD;
        gen_op.dest = '{row: gen_i_q, col: gen_j_q};
        gen_op.candidate = gen_j_q == 3'd0;
        gen_op.logical = gen_i_q;
        gen_op.sum = (gen_j_q == 3'd3) ? 3'd7 - gen_i_q : 3'd4 - gen_i_q - gen_j_q;
        if (gen_j_q != 3'd3) begin
          gen_j_next = gen_j_q + 3'd1;
        end else if (gen_i_q != 3'd2) begin
          gen_i_next = gen_i_q + 3'd1;
          gen_j_next = 3'd0;
        end else begin
          gen_next = GEN_BEGIN;
          gen_k_next = 3'd0;
        end
      end

      GEN_DRAW: begin
        gen_op.kind = OP_DRAW;
        if (gen_i_q != 3'd4) begin
          gen_i_next = gen_i_q + 3'd1;
        end else begin
          gen_next = GEN_ROW;
          gen_i_next = 3'd0;
          gen_j_next = 3'd0;
        end
      end

      GEN_ROW: begin
        gen_op.kind = OP_ROW;
        gen_op.read_x = '{row: gen_i_q, col: (gen_j_q == 3'd2) ? 3'd4 : 3'd3};
        gen_op.read_y = '{row: gen_i_q, col: (gen_j_q == 3'd0) ? 3'd3 : 3'd4};
        gen_op.dest = '{row: gen_i_q, col: gen_j_q};
        gen_op.candidate = gen_j_q == 3'd0;
        gen_op.logical = gen_i_q;
        gen_op.mask = entry_bit(gen_op.read_x) | entry_bit(gen_op.read_y);
        if (gen_j_q != 3'd2) begin
          gen_j_next = gen_j_q + 3'd1;
        end else if (gen_i_q != 3'd4) begin
          gen_i_next = gen_i_q + 3'd1;
          gen_j_next = 3'd0;
        end else begin
          gen_next = GEN_BEGIN;
          gen_k_next = 3'd0;
        end
      end

      GEN_BEGIN: begin
        gen_op.kind = OP_BEGIN;
        gen_op.k = gen_k_q;
        if (gen_k_q == last) begin
          gen_next = GEN_SOLVE;
        end else begin
          gen_next = GEN_UPDATE_FIRST;
          gen_i_next = gen_k_q + 3'd1;
          gen_j_next = gen_k_q + 3'd1;
        end
      end

      // Column k+1 goes first so that the next pivot is known early.
      GEN_UPDATE_FIRST, GEN_UPDATE_REST: begin
        gen_op.kind = OP_UPDATE;
        gen_op.k = gen_k_q;
        gen_op.read_x = '{row: perm_next_view[gen_i_q], col: gen_j_q};
        gen_op.second_x = '{row: perm_next_view[gen_k_q], col: gen_j_q};
        gen_op.second_y = '{row: perm_next_view[gen_i_q], col: gen_k_q};
        gen_op.dest = gen_op.read_x;
        gen_op.candidate = gen_q == GEN_UPDATE_FIRST;
        gen_op.logical = gen_i_q;
        gen_op.mask = entry_bit(gen_op.read_x) | entry_bit(gen_op.second_x) | entry_bit(gen_op.second_y);
        if (gen_q == GEN_UPDATE_FIRST) begin
          if (gen_i_q != last) begin
            gen_i_next = gen_i_q + 3'd1;
          end else begin
            gen_next = GEN_UPDATE_REST;
            gen_i_next = gen_k_q + 3'd1;
            gen_j_next = gen_k_q + 3'd2;
          end
        end else begin
          if (gen_j_q != size_q) begin
            gen_j_next = gen_j_q + 3'd1;
          end else if (gen_i_q != last) begin
            gen_i_next = gen_i_q + 3'd1;
            gen_j_next = gen_k_q + 3'd2;
          end else begin
            gen_next = GEN_BEGIN;
            gen_k_next = gen_k_q + 3'd1;
          end
        end
      end

      GEN_SOLVE: begin
        gen_op.kind = OP_SOLVE;
        gen_op.k = gen_k_q;
        gen_op.read_x = '{row: perm_next_view[gen_k_q], col: size_q};
        gen_op.read_y = '{row: perm_next_view[gen_k_q], col: gen_k_q};
        gen_op.dest = gen_op.read_x;
        gen_op.mask = entry_bit(gen_op.read_x) | entry_bit(gen_op.read_y);
        if (gen_k_q == 3'd0) begin
          gen_next = GEN_END;
        end else begin
          gen_next = GEN_PRODUCT;
          gen_k_next = gen_k_q - 3'd1;
          gen_i_next = gen_k_q - 3'd1;
        end
      end

      // Products with the newest x run down from row k so the one on the critical chain goes first.
      GEN_PRODUCT: begin
        gen_op.kind = OP_PRODUCT;
        gen_op.read_x = '{row: perm_next_view[gen_i_q], col: gen_k_q + 3'd1};
        gen_op.read_y = '{row: perm_next_view[gen_k_q + 3'd1], col: size_q};
        gen_op.dest = gen_op.read_x;
        gen_op.mask = entry_bit(gen_op.read_x) | entry_bit(gen_op.read_y);
        if (gen_i_q != 3'd0) begin
          gen_i_next = gen_i_q - 3'd1;
        end else begin
          gen_next = GEN_ACCUMULATE;
          gen_j_next = gen_k_q + 3'd1;
        end
      end

      GEN_ACCUMULATE: begin
        gen_op.kind = OP_ACCUMULATE;
        gen_op.read_x = '{row: perm_next_view[gen_k_q], col: size_q};
        gen_op.read_y = '{row: perm_next_view[gen_k_q], col: gen_j_q};
        gen_op.dest = gen_op.read_x;
        gen_op.mask = entry_bit(gen_op.read_x) | entry_bit(gen_op.read_y);
        if (gen_j_q != last) begin
          gen_j_next = gen_j_q + 3'd1;
        end else begin
          gen_next = GEN_SOLVE;
        end
      end

      default: begin
        gen_op.kind = OP_END;
      end
    endcase
  end

  // OP REGISTER AND GENERATOR
  logic load_op;

  assign load_op = (state_q == ENGINE_RUN) & (~op_q.valid | consume);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      op_q.valid <= 1'b0;
      second_q <= 1'b0;
      gen_q <= GEN_END;
    end else if (start_lid | start_hyp) begin
      op_q.valid <= 1'b0;
      second_q <= 1'b0;
      gen_q <= start_lid ? GEN_LOAD : GEN_DRAW;
      gen_k_q <= '0;
      gen_i_q <= '0;
      gen_j_q <= '0;
    end else if (abort_now) begin
      op_q <= '0;
      op_q.valid <= 1'b1;
      op_q.kind <= OP_END;
      gen_q <= GEN_END;
    end else begin
      if (can_issue & (op_q.kind == OP_UPDATE)) begin
        second_q <= ~second_q;
      end
      if (load_op) begin
        op_q <= gen_op;
        gen_q <= gen_next;
        gen_k_q <= gen_k_next;
        gen_i_q <= gen_i_next;
        gen_j_q <= gen_j_next;
      end
    end
  end

  assign load_index = op_q.sum;

  // MULTIPLIER FEED
  logic [2:0]         check_step_q;
  logic signed [15:0] check_a;
  logic signed [15:0] check_b;
  logic signed [15:0] check_c;
  logic signed [15:0] check_f;

  always_comb begin
    mul_in_tag = '0;
    mul_a_m = port_x.m;
    mul_a_e = port_x.e;
    mul_b_m = port_y.m;
    mul_b_e = port_y.e;

    if (state_q == ENGINE_CHECK) begin
      mul_a_e = '0;
      mul_b_e = '0;
      case (check_step_q)
        3'd2: begin
          mul_in_tag.valid = 1'b1;
          mul_in_tag.kind = MUL_CHECK_BB;
          mul_a_m = 24'(check_b);
          mul_b_m = 24'(check_b);
        end
        3'd3: begin
          mul_in_tag.valid = 1'b1;
          mul_in_tag.kind = MUL_CHECK_AC;
          mul_a_m = 24'(check_a);
          mul_b_m = 24'(check_c);
        end
        3'd4: begin
          mul_in_tag.valid = 1'b1;
          mul_in_tag.kind = MUL_CHECK_FT;
          mul_a_m = -24'(check_f);                  // M_F is always negative
          mul_b_m = {8'h00, thr_frac};
        end
        default: begin
        end
      endcase
    end else if (can_issue) begin
      case (op_q.kind)
        OP_DRAW: begin
          mul_in_tag.valid = 1'b1;
          mul_in_tag.kind = MUL_DRAW;
          mul_a_m = {8'h00, draw_state};
          mul_a_e = '0;
          mul_b_m = {13'h0000, survivors};
          mul_b_e = '0;
        end
        OP_UPDATE: begin
          mul_in_tag.valid = 1'b1;
          mul_in_tag.dest = op_q.dest;
          mul_in_tag.candidate = op_q.candidate;
          mul_in_tag.logical = op_q.logical;
          if (second_q) begin
            mul_in_tag.kind = MUL_UPDATE_SECOND;
          end else begin
            mul_in_tag.kind = MUL_UPDATE_FIRST;
            mul_a_m = pivot_q.m;
            mul_a_e = pivot_q.e;
            mul_b_m = port_x.m;
            mul_b_e = port_x.e;
          end
        end
        OP_ROW, OP_PRODUCT: begin
          mul_in_tag.valid = 1'b1;
          mul_in_tag.kind = MUL_WRITE;
          mul_in_tag.dest = op_q.dest;
          mul_in_tag.candidate = op_q.candidate;
          mul_in_tag.logical = op_q.logical;
        end
        OP_SOLVE: begin
          mul_in_tag.valid = 1'b1;
          mul_in_tag.kind = MUL_SOLVE;
          mul_in_tag.dest = op_q.dest;
          mul_in_tag.logical = op_q.k;
        end
        default: begin
        end
      endcase
    end
  end

  // SUBTRACTOR FEED
  always_comb begin
    sub_in_tag = '0;
    sub_a = port_x;
    sub_b = port_y;
    sub_load_int = 1'b0;
    if (sub_busy_by_update) begin
      sub_in_tag.valid = 1'b1;
      sub_in_tag.dest = mul_out_tag_q.dest;
      sub_in_tag.candidate = mul_out_tag_q.candidate;
      sub_in_tag.logical = mul_out_tag_q.logical;
      sub_a = mul_hold_q;
      sub_b = mul_out_q;
    end else if (can_issue & (op_q.kind == OP_LOAD)) begin
      sub_in_tag.valid = 1'b1;
      sub_in_tag.dest = op_q.dest;
      sub_in_tag.candidate = op_q.candidate;
      sub_in_tag.logical = op_q.logical;
      sub_load_int = 1'b1;
    end else if (can_issue & (op_q.kind == OP_ACCUMULATE)) begin
      sub_in_tag.valid = 1'b1;
      sub_in_tag.dest = op_q.dest;
    end
  end

  // PIPELINE TAGS
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      mul_stage1_q <= '0;
      mul_stage2_q <= '0;
      mul_out_tag_q <= '0;
      sub_stage1_q <= '0;
      sub_stage2_q <= '0;
    end else begin
      mul_stage1_q <= mul_in_tag;
      mul_stage2_q <= mul_stage1_q;
      mul_out_tag_q <= mul_stage2_q;
      sub_stage1_q <= sub_in_tag;
      sub_stage2_q <= sub_stage1_q;
    end
  end

  always_ff @(posedge engine_clk) begin
    mul_out_q <= mul_result;
    mul_hold_q <= mul_out_q;
  end

  // DIVIDER FEED
  // A pivot found while the previous reciprocal is still running waits in one pending slot.
  address_t begin_dest;

  assign begin_dest = '{row: perm_view[best_row_q], col: op_q.k};
  assign divide_start = (pending_q | begin_now) & divide_ready;
  assign divide_operand = pending_q ? pending_value_q : best_q;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else if (begin_now & ~divide_ready) begin
      pending_q <= 1'b1;
    end else if (divide_ready) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (begin_now) begin
      pending_value_q <= best_q;
      pending_dest_q <= begin_dest;
    end
    if (divide_start) begin
      divide_dest_q <= pending_q ? pending_dest_q : begin_dest;
    end
  end

  // MATRIX AND SCOREBOARD
  // The multiplier and subtractor share one result port. Their latencies from issue are equal and
  // only one op issues per cycle, so they never write in the same cycle.
  logic     mul_writes;
  logic     sub_writes;
  logic     result_write;
  address_t result_dest;
  sfloat_t  result_value;

  assign mul_writes = mul_stage2_q.valid & ((mul_stage2_q.kind == MUL_WRITE) | (mul_stage2_q.kind == MUL_SOLVE));
  assign sub_writes = sub_stage2_q.valid;
  assign result_write = mul_writes | sub_writes;
  assign result_dest = sub_writes ? sub_stage2_q.dest : mul_stage2_q.dest;
  assign result_value = sub_writes ? sub_result : mul_result;

  for (genvar row = 0; row < 5; row++) begin : g_row
    for (genvar col = 0; col < 6; col++) begin : g_col
      logic    result_hit;
      logic    aux_hit;
      logic    initial_hit;
      logic    entry_clk;
      sfloat_t aux_value;
      sfloat_t entry_q;

      assign result_hit = result_write & (result_dest.row == 3'(row)) & (result_dest.col == 3'(col));
      assign initial_hit = (col == 5) & (start_lid | start_hyp);

      if (col == 3 || col == 4) begin : g_sample
        assign aux_hit = (sample_valid_q & (sample_row_q == 3'(row))) |
                         (divide_done & (divide_dest_q.row == 3'(row)) & (divide_dest_q.col == 3'(col)));
        assign aux_value = ~sample_valid_q ? divide_result : (col == 3) ? sample_u : sample_v;
      end else if (col < 5) begin : g_divide
        assign aux_hit = divide_done & (divide_dest_q.row == 3'(row)) & (divide_dest_q.col == 3'(col));
        assign aux_value = divide_result;
      end else begin : g_none
        assign aux_hit = 1'b0;
        assign aux_value = divide_result;
      end

      ete_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | initial_hit | result_hit | aux_hit),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (initial_hit) begin
          entry_q <= SFLOAT_ONE;
        end else if (result_hit) begin
          entry_q <= result_value;
        end else begin
          entry_q <= aux_value;
        end
      end

      assign matrix_q[row][col] = entry_q;
    end
  end

  // READ VIEW PADDING
  for (genvar row = 0; row < 8; row++) begin : g_pad_row
    for (genvar col = 0; col < 8; col++) begin : g_pad_col
      if (row >= 5 || col >= 6) begin : g_zero
        assign matrix_q[row][col] = '0;
      end
    end
  end

  logic [29:0] ready_set;
  logic [29:0] ready_clear;

  always_comb begin
    ready_set = '0;
    ready_clear = '0;
    if (result_write) begin
      ready_set |= entry_bit(result_dest);
    end
    if (divide_done) begin
      ready_set |= entry_bit(divide_dest_q);
    end
    if (sample_valid_q) begin
      ready_set |= entry_bit(address_t'{row: sample_row_q, col: 3'd3}) | entry_bit(address_t'{row: sample_row_q, col: 3'd4});
    end
    if (can_issue & ~second_q & ((op_q.kind == OP_UPDATE) | (op_q.kind == OP_PRODUCT) |
                                 (op_q.kind == OP_ACCUMULATE) | (op_q.kind == OP_SOLVE))) begin
      ready_clear |= entry_bit(op_q.dest);
    end
    if (begin_now) begin
      ready_clear |= entry_bit(begin_dest);
    end
  end

  // Only column 5 starts ready for a hypothesis, because it holds the constant one.
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      ready_q <= '0;
    end else if (start_lid) begin
      ready_q <= '0;
    end else if (start_hyp) begin
      ready_q <= 30'b100000_100000_100000_100000_100000;
    end else begin
      ready_q <= (ready_q & ~ready_clear) | ready_set;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (start_lid | start_hyp) begin
      for (int row = 0; row < 5; row++) begin
        perm_q[row] <= 3'(row);
      end
    end else begin
      perm_q <= perm_next;
    end
  end

  // PIVOT TRACKING
  // Candidates for the next pivot arrive in increasing logical row order, so a tie keeps the first.
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= (mul_writes & mul_stage2_q.candidate) | (sub_writes & sub_stage2_q.candidate);
    end
    if (sub_writes & sub_stage2_q.candidate) begin
      candidate_q <= sub_result;
      candidate_row_q <= sub_stage2_q.logical;
    end else begin
      candidate_q <= mul_result;
      candidate_row_q <= mul_stage2_q.logical;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (start_lid | start_hyp) begin
      found_q <= '0;
      expected_q <= start_lid ? 3'd3 : 3'd5;
    end else if (begin_now) begin
      found_q <= '0;
      expected_q <= last - op_q.k;
    end else if (candidate_valid_q) begin
      found_q <= found_q + 3'd1;
    end
    if (candidate_valid_q & ((found_q == '0) | magnitude_greater(candidate_q, best_q))) begin
      best_q <= candidate_q;
      best_row_q <= candidate_row_q;
    end
    if (begin_now) begin
      pivot_q <= best_q;
    end
  end

  // SAMPLES
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      sample_req <= 1'b0;
      sample_valid_q <= 1'b0;
    end else begin
      sample_req <= sample_next;
      sample_valid_q <= sample_valid;
    end
    if (sample_next) begin
      sample_index <= mul_product[25:16];
    end
    sample_data_q <= sample_data;
    if (start_hyp) begin
      sample_row_q <= '0;
    end else if (sample_valid_q) begin
      sample_row_q <= sample_row_q + 3'd1;
    end
  end

  assign sample_next = mul_stage2_q.valid & (mul_stage2_q.kind == MUL_DRAW);

  // SOLUTION CAPTURE
  always_ff @(posedge engine_clk) begin
    if (mul_stage2_q.valid & (mul_stage2_q.kind == MUL_SOLVE)) begin
      coef_q[mul_stage2_q.logical] <= mul_result;
    end
  end


  // ENGINE CONTROL
  assign drained = ~mul_stage1_q.valid & ~mul_stage2_q.valid & ~mul_out_tag_q.valid &
                   ~sub_stage1_q.valid & ~sub_stage2_q.valid & ~pending_q & divide_ready & ~divide_done;

  logic finish_run;
  logic check_done;

  assign finish_run = (state_q == ENGINE_RUN) & op_q.valid & (op_q.kind == OP_END) & drained;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      state_q <= ENGINE_IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        ENGINE_IDLE: begin
          if (start_lid | start_hyp) begin
            state_q <= ENGINE_RUN;
          end
        end
        ENGINE_RUN: begin
          if (finish_run) begin
            if (~singular_q) begin
              state_q <= ENGINE_CHECK;
            end else begin
              state_q <= ENGINE_IDLE;
              done <= 1'b1;
            end
          end
        end
        default: begin
          if (check_done) begin
            state_q <= ENGINE_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge engine_clk) begin
    if (start_lid | start_hyp) begin
      hypothesis_q <= start_hyp;
      size_q <= start_lid ? 3'd3 : 3'd5;
      singular_q <= 1'b0;
    end else if (abort_now) begin
      singular_q <= 1'b1;
    end
  end

  assign singular = singular_q;

  // COEFFICIENT SHIFTS
  // Three shift lanes serve both the lid fixed-point values and the hypothesis mantissas, which take
  // two cycles (A, B, C first, then D, E, F).
  logic signed [13:0] exponent_q;
  sfloat_t [2:0]      lane_value;
  logic [2:0][13:0]   lane_reference;
  logic [2:0][15:0]   lane_result;
  logic [2:0]         lane_saturated;
  logic [5:0][15:0]   mantissa_q;

  always_comb begin
    if (~hypothesis_q) begin
      lane_value = {coef_q[2], coef_q[1], coef_q[0]};
      lane_reference = {-14'sd5, -14'sd12, -14'sd20};
    end else if (check_step_q == 3'd1) begin
      lane_value = {coef_q[2], coef_q[1], coef_q[0]};
      lane_reference = {3{exponent_q}};
    end else begin
      lane_value = {SFLOAT_MINUS_ONE, coef_q[4], coef_q[3]};
      lane_reference = {3{exponent_q}};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      logic signed [13:0] distance;
      logic [4:0]         amount;
      logic signed [23:0] shifted;
      distance = $signed(lane_reference[lane]) - 14'(lane_value[lane].e);
      amount = (distance > 14'sd31) ? 5'd31 : distance[4:0];
      shifted = lane_value[lane].m >>> amount;
      if (lane_value[lane].m == '0) begin
        lane_result[lane] = 16'h0000;
        lane_saturated[lane] = 1'b0;
      end else begin
        lane_result[lane] = shifted[15:0];
        lane_saturated[lane] = (distance <= 14'sd0) | (shifted[23:15] != {9{shifted[15]}});
      end
    end
  end

  // Lid values are taken from the mantissa registers, which a lid fills in its single check step.
  logic lid_saturated_q;

  always_ff @(posedge engine_clk) begin
    if (check_step_q == 3'd0) begin
      lid_saturated_q <= |lane_saturated;
    end
  end

  assign lid_a = mantissa_q[0];
  assign lid_b = mantissa_q[1];
  assign lid_c = mantissa_q[2];
  assign lid_saturated = lid_saturated_q;

  // HYPOTHESIS CHECKS
  // X comes from the largest exponent among the nonzero coefficients, and F = -1 is always nonzero.
  logic signed [13:0] largest;
  logic               in_range_q;
  logic signed [31:0] square_b_q;
  logic signed [31:0] product_ac_q;
  logic signed [34:0] discriminant;
  logic               accepted_q;
  logic [19:0]        threshold_q;

  always_comb begin
    largest = 14'(SFLOAT_MINUS_ONE.e);
    for (int index = 0; index < 5; index++) begin
      if ((coef_q[index].m != '0) & (14'(coef_q[index].e) > largest)) begin
        largest = 14'(coef_q[index].e);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      check_step_q <= '0;
    end else if (state_q != ENGINE_CHECK) begin
      check_step_q <= '0;
    end else if (~check_done) begin
      check_step_q <= check_step_q + 3'd1;
    end
  end

  assign check_done = hypothesis_q ? (check_step_q == 3'd7) : (check_step_q == 3'd0);

  always_ff @(posedge engine_clk) begin
    if (check_step_q == 3'd0) begin
      exponent_q <= largest + 14'sd8;
    end
    if ((check_step_q == 3'd1) | ~hypothesis_q) begin
      mantissa_q[2:0] <= lane_result;
      in_range_q <= (exponent_q >= -14'sd128) & (exponent_q <= 14'sd127);
    end
    if (check_step_q == 3'd2) begin
      mantissa_q[5:3] <= lane_result;
    end
    if (mul_stage2_q.valid & (mul_stage2_q.kind == MUL_CHECK_BB)) begin
      square_b_q <= mul_product[31:0];
    end
    if (mul_stage2_q.valid & (mul_stage2_q.kind == MUL_CHECK_AC)) begin
      product_ac_q <= mul_product[31:0];
    end
  end

  assign check_a = mantissa_q[0];
  assign check_b = mantissa_q[1];
  assign check_c = mantissa_q[2];
  assign check_f = mantissa_q[5];

  // The threshold product is read straight from the multiplier in the cycle the flag is formed.
  assign discriminant = 35'(square_b_q) - (35'(product_ac_q) <<< 2);

  always_ff @(posedge engine_clk) begin
    if (rst | start_hyp) begin
      accepted_q <= 1'b0;
    end else if (mul_stage2_q.valid & (mul_stage2_q.kind == MUL_CHECK_FT)) begin
      accepted_q <= in_range_q & discriminant[34];
      threshold_q <= mul_product[31:12];
    end
  end

  assign hyp_word = accepted_q ? {3'b000, 1'b1, threshold_q, exponent_q[7:0], mantissa_q} : '0;

endmodule
