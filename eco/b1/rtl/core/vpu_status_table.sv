// -----------------------------------------------------------------------------
// vpu_status_table.sv : long and short rows, binding and regroup fill
// -----------------------------------------------------------------------------
module vpu_status_table
  import vpu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // contexts
  input  logic [63:0]   ctx_state,
  input  logic [31:0]   ctx_class,
  input  logic [191:0]  ctx_stamp,
  input  logic [319:0]  ctx_resume_pc,
  input  logic [31:0]   ctx_late,

  // scheduler
  input  logic          regroup_fire,
  input  logic          bind_valid,
  input  logic [9:0]    bind_target,
  input  logic [9:0]    bind_next,
  input  logic          short_first,

  output logic [7:0]    fill_valid,
  output logic [15:0]   fill_regset,
  output logic [31:0]   bound_word,
  output logic          table_full,
  output logic          table_nonempty
);

  localparam logic [1:0] CTX_SUSPEND = 2'd2;

  logic [3:0] bound_valid;

  // ---------------------------------------------------------------- rows
  logic [7:0]  long_valid;
  logic [15:0] long_regset;
  logic [7:0]  short_valid;
  logic [15:0] short_regset;
  logic        last_select;

  // ---------------------------------------------------------------- row choice
  // The regroup row select is one kept register, so that a later revision can
  // add the short-first order for partly full regroups as a single gate in
  // front of it: regroup_select <= row_choice | (neither_full & short_first).
  // The select and a copy of the rows are taken at the same edge, and every
  // consumer of the select (fill, row clear, last selection) is one register
  // behind it, so that no path through it reaches the decision logic.
  logic flag_long;
  logic flag_short;
  logic neither_full;
  logic row_choice;
  logic rows_nonempty;

  (* keep *) logic regroup_select;

  assign flag_long     = &long_valid;
  assign flag_short    = &short_valid;
  assign neither_full  = !flag_long && !flag_short;
  assign row_choice    = flag_short && !(flag_long && last_select);
  assign rows_nonempty = long_valid != '0 || short_valid != '0;

  logic [7:0]  copy_long_valid;
  logic [15:0] copy_long_regset;
  logic [7:0]  copy_short_valid;
  logic [15:0] copy_short_regset;
  logic        copy_full;
  logic        copy_nonempty;

  // The select has no reset of its own, so that the reset tree stays out of
  // the reserve in front of it. The rows are empty in reset, which clears it.
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_long_valid  <= '0;
      copy_short_valid <= '0;
      copy_full        <= 1'b0;
      copy_nonempty    <= 1'b0;
    end else begin
      copy_long_valid  <= long_valid;
      copy_short_valid <= short_valid;
      copy_full        <= !neither_full;
      copy_nonempty    <= rows_nonempty;
    end
    regroup_select    <= row_choice | (neither_full & short_first);
    copy_long_regset  <= long_regset;
    copy_short_regset <= short_regset;
  end

  // ---------------------------------------------------------------- fill
  logic [7:0]  primary_valid;
  logic [15:0] primary_regset;
  logic [7:0]  other_valid;
  logic [15:0] other_regset;
  logic [7:0]  use_primary;
  logic [7:0]  use_other;

  assign primary_valid  = regroup_select ? copy_short_valid : copy_long_valid;
  assign primary_regset = regroup_select ? copy_short_regset : copy_long_regset;
  assign other_valid    = regroup_select ? copy_long_valid : copy_short_valid;
  assign other_regset   = regroup_select ? copy_long_regset : copy_short_regset;
  assign use_primary    = primary_valid;
  assign use_other      = ~primary_valid & other_valid;

  logic [7:0] take_short;
  logic [7:0] take_long;
  logic       taken_select;
  logic       view_full;
  logic       view_nonempty;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid    <= '0;
      take_short    <= '0;
      take_long     <= '0;
      taken_select  <= 1'b0;
      view_full     <= 1'b0;
      view_nonempty <= 1'b0;
    end else begin
      fill_valid    <= primary_valid | other_valid;
      take_short    <= regroup_select ? use_primary : use_other;
      take_long     <= regroup_select ? use_other : use_primary;
      taken_select  <= regroup_select;
      view_full     <= copy_full;
      view_nonempty <= copy_nonempty;
    end
    for (int p = 0; p < PAIRS; p++) begin
      fill_regset[2*p +: 2] <= primary_valid[p] ? primary_regset[2*p +: 2] : other_regset[2*p +: 2];
    end
  end

  // The view is two cycles old, so it is withheld for two cycles after a
  // regroup until it shows the cleared cells
  logic [1:0] fired;

  always_ff @(posedge clk) begin
    if (rst) begin
      fired <= '0;
    end else begin
      fired <= {fired[0], regroup_fire};
    end
  end

  assign table_full     = view_full && fired == 2'b00;
  assign table_nonempty = view_nonempty && fired == 2'b00;

  logic [7:0] clear_short;
  logic [7:0] clear_long;

  assign clear_short = {8{regroup_fire}} & take_short;
  assign clear_long  = {8{regroup_fire}} & take_long;

  // ---------------------------------------------------------------- waiting contexts
  logic [31:0] waiting;
  logic [31:0] matching;

  always_comb begin
    for (int k = 0; k < PAIRS * REGSETS; k++) begin
      logic [1:0] p_set;
      logic [2:0] p;
      logic       in_table;
      logic [1:0] b;
      p           = k[4:2];
      p_set       = k[1:0];
      in_table    = (long_valid[p] && long_regset[2*p +: 2] == p_set) || (short_valid[p] && short_regset[2*p +: 2] == p_set);
      waiting[k]  = ctx_state[2*k +: 2] == CTX_SUSPEND && !in_table && !ctx_late[k];
      b           = ctx_resume_pc[10*k + 8 +: 2];
      matching[k] = bound_valid[b] && bound_word[8*b +: 8] == ctx_resume_pc[10*k +: 8];
    end
  end

  // ---------------------------------------------------------------- binding state
  // Refill works from the fit of each context registered a cycle earlier. A
  // binding changes only through the unbound state, so a fit found while the
  // table was bound still holds while it stays bound.
  logic [31:0] long_fits;
  logic [31:0] short_fits;
  logic        bound_before;
  logic        unbound;
  logic        release_binding;
  logic        refill_open;

  assign unbound         = bound_valid == '0;
  assign release_binding = bound_before && !unbound && !rows_nonempty && long_fits == '0 && short_fits == '0;
  assign refill_open     = bound_before && !unbound && !release_binding;

  always_ff @(posedge clk) begin
    if (rst) begin
      long_fits    <= '0;
      short_fits   <= '0;
      bound_before <= 1'b0;
    end else begin
      long_fits    <= waiting & matching & ctx_class;
      short_fits   <= waiting & matching & ~ctx_class;
      bound_before <= !unbound;
    end
  end

  // ---------------------------------------------------------------- refill, oldest first
  logic [7:0]  long_pick;
  logic [15:0] long_pick_regset;
  logic [7:0]  short_pick;
  logic [15:0] short_pick_regset;
  logic [7:0]  any_pick;
  logic [31:0] any_pick_win;

  // Ages of the four register sets of a pair, each difference taken once:
  // bit 4a+b is set when set a was suspended ahead of set b.
  function automatic logic [15:0] ages(input logic [23:0] when);
    logic [15:0] earlier;
    earlier = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        logic [5:0] gap;
        gap              = when[6*b +: 6] - when[6*a +: 6];
        earlier[4*a + b]  = gap != 6'd0 && !gap[5];
        earlier[4*b + a]  = gap != 6'd0 && gap != 6'd32 && gap[5];
      end
    end
    return earlier;
  endfunction

  // The oldest valid set; a tie goes to the lower set, and stamps more than
  // half the counter apart, which do not order, to the lowest valid set
  function automatic logic [3:0] oldest(input logic [3:0] valid, input logic [15:0] earlier);
    logic [3:0] win;
    for (int r = 0; r < 4; r++) begin
      win[r] = valid[r];
      for (int o = 0; o < 4; o++) begin
        if (o < r && valid[o] && !earlier[4*r + o]) begin
          win[r] = 1'b0;
        end
        if (o > r && valid[o] && earlier[4*o + r]) begin
          win[r] = 1'b0;
        end
      end
    end
    if (win == 4'd0) begin
      win = valid & ~(valid - 4'd1);
    end
    return win;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    case (onehot)
      4'b0010: index = 2'd1;
      4'b0100: index = 2'd2;
      4'b1000: index = 2'd3;
      default: index = 2'd0;
    endcase
    return index;
  endfunction

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [3:0]  long_ok;
      logic [3:0]  short_ok;
      logic [3:0]  any_ok;
      logic [23:0] when;
      logic [15:0] earlier;
      logic [3:0]  long_win;
      logic [3:0]  short_win;
      logic [3:0]  any_win;
      for (int r = 0; r < REGSETS; r++) begin
        logic [4:0] k;
        k               = {p[2:0], r[1:0]};
        when[6*r +: 6]  = ctx_stamp[6*k +: 6];
        long_ok[r]      = long_fits[k];
        short_ok[r]     = short_fits[k];
        any_ok[r]       = ctx_state[2*k +: 2] == CTX_SUSPEND;
      end
      earlier                      = ages(when);
      long_win                    = oldest(long_ok, earlier);
      short_win                   = oldest(short_ok, earlier);
      any_win                     = oldest(any_ok, earlier);
      long_pick[p]                = long_ok != '0 && refill_open;
      short_pick[p]               = short_ok != '0 && refill_open;
      any_pick[p]                 = any_ok != '0;
      long_pick_regset[2*p +: 2]  = encode(long_win);
      short_pick_regset[2*p +: 2] = encode(short_win);
      any_pick_win[4*p +: 4]      = any_win;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      long_valid  <= '0;
      short_valid <= '0;
      last_select <= 1'b0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (clear_short[p]) begin
          short_valid[p] <= 1'b0;
        end
        if (clear_long[p]) begin
          long_valid[p] <= 1'b0;
        end
        if (!long_valid[p] && long_pick[p]) begin
          long_valid[p]           <= 1'b1;
          long_regset[2*p +: 2]   <= long_pick_regset[2*p +: 2];
        end
        if (!short_valid[p] && short_pick[p]) begin
          short_valid[p]          <= 1'b1;
          short_regset[2*p +: 2]  <= short_pick_regset[2*p +: 2];
        end
      end
      if (regroup_fire) begin
        last_select <= taken_select;
      end
    end
  end

  // ---------------------------------------------------------------- binding
  // Rebinding takes the oldest suspended context through four register
  // stages (pick and candidate per pair, comparison, best), which keeps the 32-way
  // search off the refill path. The table is empty whenever it is unbound, so
  // no candidate is in a row.
  logic [7:0]  candidate_valid;
  logic [47:0] candidate_when;
  logic [79:0] candidate_pc;

  logic [7:0]  pick_valid;
  logic [31:0] pick_win;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid      <= '0;
      candidate_valid <= '0;
    end else begin
      pick_valid      <= any_pick;
      candidate_valid <= pick_valid;
    end
    pick_win <= any_pick_win;
  end

  // A suspended context's tag does not change, so the one-hot pick of the
  // cycle before still selects the same stamp and word
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [5:0] when;
      logic [9:0] word;
      when = '0;
      word = '0;
      for (int r = 0; r < REGSETS; r++) begin
        if (pick_win[4*p + r]) begin
          when = when | ctx_stamp[6*(4*p + r) +: 6];
          word = word | ctx_resume_pc[10*(4*p + r) +: 10];
        end
      end
      candidate_when[6*p +: 6] <= when;
      candidate_pc[10*p +: 10] <= word;
    end
  end

  logic       best_next_valid;
  logic [9:0] best_next_pc;
  logic       best_valid;
  logic [9:0] best_pc;

  // All 28 pairwise comparisons at once, registered before the choice; a tie
  // goes to the lower pair
  logic [63:0] pair_earlier_next;
  logic [63:0] pair_earlier;
  logic [7:0]  compared_valid;
  logic [79:0] compared_pc;
  logic [7:0]  best_win;

  always_comb begin
    pair_earlier_next = '0;
    for (int a = 0; a < PAIRS; a++) begin
      for (int b = a + 1; b < PAIRS; b++) begin
        logic [5:0] gap;
        gap                        = candidate_when[6*b +: 6] - candidate_when[6*a +: 6];
        pair_earlier_next[8*a + b] = gap != 6'd0 && !gap[5];
        pair_earlier_next[8*b + a] = gap != 6'd0 && gap != 6'd32 && gap[5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compared_valid <= '0;
    end else begin
      compared_valid <= candidate_valid;
    end
    pair_earlier <= pair_earlier_next;
    compared_pc  <= candidate_pc;
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      best_win[p] = compared_valid[p];
      for (int o = 0; o < PAIRS; o++) begin
        if (o < p && compared_valid[o] && !pair_earlier[8*p + o]) begin
          best_win[p] = 1'b0;
        end
        if (o > p && compared_valid[o] && pair_earlier[8*o + p]) begin
          best_win[p] = 1'b0;
        end
      end
    end
    if (best_win == 8'd0) begin
      best_win = compared_valid & ~(compared_valid - 8'd1);
    end
    best_next_valid = compared_valid != '0;
    best_next_pc    = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (best_win[p]) begin
        best_next_pc = best_next_pc | compared_pc[10*p +: 10];
      end
    end
  end

  // The last stage: suspended contexts cannot leave while unbound
  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= best_next_valid && unbound;
    end
    best_pc <= best_next_pc;
  end

  // The binding request of a suspension decision is registered first
  logic       bind_held;
  logic [9:0] bind_held_target;
  logic [9:0] bind_held_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      bind_held <= 1'b0;
    end else begin
      bind_held <= bind_valid;
    end
    bind_held_target <= bind_target;
    bind_held_next   <= bind_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bound_valid <= '0;
    end else if (unbound && bind_held) begin
      bound_valid[bind_held_target[9:8]] <= 1'b1;
      bound_valid[bind_held_next[9:8]]   <= 1'b1;
    end else if (unbound && best_valid) begin
      bound_valid[best_pc[9:8]] <= 1'b1;
    end else if (release_binding) begin
      bound_valid <= '0;
    end
  end

  // The target lies in another buffer than the instruction, so both words
  // can be bound. A next word that wraps into the target's buffer is dropped.
  // Each buffer's word compares its own index, because a variable offset turns
  // into a negative shift that netlist simulation misreads.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (unbound && bind_held) begin
        if (bind_held_next[9:8] == b[1:0] && bind_held_next[9:8] != bind_held_target[9:8]) begin
          bound_word[8*b +: 8] <= bind_held_next[7:0];
        end
        if (bind_held_target[9:8] == b[1:0]) begin
          bound_word[8*b +: 8] <= bind_held_target[7:0];
        end
      end else if (unbound && best_valid && best_pc[9:8] == b[1:0]) begin
        bound_word[8*b +: 8] <= best_pc[7:0];
      end
    end
  end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  // A simulation that starts from random states is checked only from the
  // edge after the first reset, when the state is defined.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // A row cell always names a suspended context
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (int p = 0; p < PAIRS; p++) begin
        assert (!long_valid[p] || ctx_state[2*{p[2:0], long_regset[2*p +: 2]} +: 2] == CTX_SUSPEND)
          else $error("long row cell %0d names a context that is not suspended", p);
        assert (!short_valid[p] || ctx_state[2*{p[2:0], short_regset[2*p +: 2]} +: 2] == CTX_SUSPEND)
          else $error("short row cell %0d names a context that is not suspended", p);
      end
    end
  end
`endif

endmodule
