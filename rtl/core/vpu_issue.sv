// -----------------------------------------------------------------------------
// vpu_issue.sv : issue crossbar, bubbles and turn records
// -----------------------------------------------------------------------------
module vpu_issue
  import vpu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [1:0]        issue_slot,

  // decoded operation registers
  input  logic [3:0]        dec_valid,
  input  logic [3:0]        dec_fall,
  input  logic [39:0]       dec_pc,
  input  logic [15:0]       dec_kind,
  input  logic [19:0]       dec_alu,
  input  logic [15:0]       dec_rs1,
  input  logic [15:0]       dec_rs2,
  input  logic [15:0]       dec_rd,
  input  logic [3:0]        dec_rd_write,
  input  logic [3:0]        dec_src2_imm,
  input  logic [3:0]        dec_src1_pc,
  input  logic [127:0]      dec_imm,
  input  logic [11:0]       dec_funct3,
  input  logic [3:0]        dec_class_taken,
  input  logic [3:0]        dec_class_not,
  input  logic [7:0]        dec_info,
  input  logic [3:0]        dec_illegal,

  // pairs of the issuing slot and of the slot after it
  input  logic [15:0]       view_run,
  input  logic [15:0]       view_regset,
  input  logic [15:0]       soon_run,
  input  logic [15:0]       soon_buffer,
  input  logic [15:0]       soon_regset,
  input  logic [95:0]       ctx_packet,
  input  logic [255:0]      packet_info,

  // late operations, captured
  input  logic [3:0]        late_slot,
  input  logic [15:0]       hold_busy,

  // issue register
  output logic [8*OPW-1:0]  issue_op,
  output logic              issue_late,

  // late hold of each slot, and the slot issuing again after one
  output logic [3:0]        slot_held,
  output logic [3:0]        slot_clear,

  // record of the turn just issued
  output logic [3:0]        now_consumed,
  output logic [3:0]        now_control,
  output logic [3:0]        now_quiet,
  output logic [3:0]        now_fault,

  // record of the slot's turn before it
  output logic [3:0]        old_control,
  output logic [39:0]       old_target,
  output logic [3:0]        old_class_taken,
  output logic [3:0]        old_class_not,
  output logic [15:0]       old_regset,

  // record of the next slot's turn before it, a cycle ahead
  output logic [3:0]        soon_control,
  output logic [15:0]       soon_kind,
  output logic [39:0]       soon_target
);

  // ---------------------------------------------------------------- late hold
  // A slot stays held until two successive decisions of it see no late
  // operation and no held load word.
  logic [3:0] late_before;
  logic       late_now;
  logic       late_bubble;

  logic [3:0] busy_by_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      busy_by_slot[s] = hold_busy[s] | hold_busy[4 + s] | hold_busy[8 + s] | hold_busy[12 + s];
    end
  end

  assign late_now    = late_slot[issue_slot] | busy_by_slot[issue_slot];
  assign late_bubble = late_now | late_before[issue_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      late_before <= '0;
    end else begin
      late_before[issue_slot] <= late_now;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_held[s]  = late_slot[s] | busy_by_slot[s] | late_before[s];
      slot_clear[s] = issue_slot == s[1:0] && !late_bubble;
    end
  end

  // ---------------------------------------------------------------- turn records
  // Stage k holds the turn issued k cycles before the newest one. Stage 3 is
  // the same slot's previous turn at issue, stage 4 at the slot's decision.
  logic [7:0]  record_load    [5];
  logic [31:0] record_rd      [5];
  logic [15:0] record_regset  [5];
  logic [3:0]  record_control [5];
  logic [15:0] record_kind    [5];
  logic [39:0] record_target  [5];
  logic [3:0]  record_taken   [5];
  logic [3:0]  record_not     [5];

  // ---------------------------------------------------------------- per buffer classes
  logic [3:0] is_control;
  logic [3:0] is_quiet;
  logic [3:0] is_memory;
  logic [3:0] fall_bad;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      logic [3:0] kind;
      kind          = dec_kind[4*b +: 4];
      is_quiet[b]   = kind == KIND_SUS || kind == KIND_SYNC || kind == KIND_STOP;
      is_control[b] = is_quiet[b] || kind == KIND_BRANCH || kind == KIND_JAL || kind == KIND_JALR;
      is_memory[b]  = kind == KIND_LOAD || kind == KIND_STORE;
      fall_bad[b]   = dec_fall[b] && (is_control[b] || is_memory[b] || dec_illegal[b]);
    end
  end

  // ---------------------------------------------------------------- pairs of the issuing slot, a cycle ahead
  // The buffer each pair follows, its packet's fields and the registers that
  // its load of the slot's previous turn writes are registered from ring
  // stage 2 and record stage 2, so that the issue stage only selects.
  logic [31:0]  pick;
  logic [7:0]   pair_runs;
  logic [3:0]   followed;
  logic [255:0] pair_info;
  logic [3:0]   load_any;
  logic [63:0]  load_regs;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_any  <= '0;
      load_regs <= '0;
    end else begin
      load_any  <= '0;
      load_regs <= '0;
      for (int p = 0; p < PAIRS; p++) begin
        for (int b = 0; b < BUFFERS; b++) begin
          if (record_load[2][p] && soon_run[2*p +: 2] != 2'b00 && soon_buffer[2*p +: 2] == b[1:0]) begin
            load_any[b] <= 1'b1;
            for (int r = 0; r < 16; r++) begin
              if (record_rd[2][4*p +: 4] == r[3:0]) begin
                load_regs[16*b + r] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [4:0] k;
      k = {p[2:0], soon_regset[2*p +: 2]};
      for (int b = 0; b < BUFFERS; b++) begin
        pick[4*p + b] <= soon_buffer[2*p +: 2] == b[1:0];
      end
      pair_runs[p]          <= soon_run[2*p +: 2] != 2'b00;
      pair_info[32*p +: 32] <= packet_info[32*ctx_packet[3*k +: 3] +: 32];
    end
  end

  // A buffer that every pair of the slot has left is read once more, and that
  // word must not be recorded as issued
  always_ff @(posedge clk) begin
    followed <= '0;
    for (int p = 0; p < PAIRS; p++) begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (soon_run[2*p +: 2] != 2'b00 && soon_buffer[2*p +: 2] == b[1:0]) begin
          followed[b] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- load-use bubble
  logic [3:0] use_bubble;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      use_bubble[b] = (load_any[b] && dec_rd_write[b]) || load_regs[{b[1:0], dec_rs1[4*b +: 4]}] || load_regs[{b[1:0], dec_rs2[4*b +: 4]}];
    end
  end

  // ---------------------------------------------------------------- issue decision
  logic [3:0] go;
  logic [3:0] fault;

  assign go    = dec_valid & followed & ~{4{late_bubble}} & ~fall_bad & ~use_bubble & ~dec_illegal;
  assign fault = dec_valid & followed & ~{4{late_bubble}} & dec_illegal & ~dec_fall;

  // ---------------------------------------------------------------- crossbar
  logic [3:0]       load_go;
  logic [8*OPW-1:0] op_next;
  logic [7:0]       load_next;
  logic [31:0]      rd_next;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      load_go[b] = go[b] && dec_rd_write[b] && dec_kind[4*b +: 4] == KIND_LOAD;
    end
  end

  always_comb begin
    op_next   = '0;
    load_next = '0;
    rd_next   = '0;
    for (int p = 0; p < PAIRS; p++) begin
      logic [3:0]     sel;
      logic [OPW-1:0] chosen;
      logic [31:0]    info;
      logic [31:0]    imm;
      logic [OPW-1:0] op;
      sel    = pick[4*p +: 4];
      info   = pair_info[32*p +: 32];
      chosen = '0;
      imm    = '0;
      for (int b = 0; b < BUFFERS; b++) begin
        logic [OPW-1:0] word;
        logic [31:0]    value;
        word                 = '0;
        word[OP_KIND +: 4]   = dec_kind[4*b +: 4];
        word[OP_ALU +: 5]    = dec_alu[5*b +: 5];
        word[OP_RS1 +: 4]    = dec_rs1[4*b +: 4];
        word[OP_RS2 +: 4]    = dec_rs2[4*b +: 4];
        word[OP_RD +: 4]     = dec_rd[4*b +: 4];
        word[OP_RD_WRITE]    = dec_rd_write[b];
        word[OP_SRC2_IMM]    = dec_src2_imm[b];
        word[OP_SRC1_PC]     = dec_src1_pc[b];
        word[OP_PC +: 10]    = dec_pc[10*b +: 10];
        word[OP_FUNCT3 +: 3] = dec_funct3[3*b +: 3];
        word[OP_FALLTHROUGH] = dec_fall[b];
        case (dec_info[2*b +: 2])
          2'd1:    value = {18'd0, info[31:24], 6'd0};
          2'd2:    value = {18'd0, info[23:10]};
          2'd3:    value = {22'd0, info[9:0]};
          default: value = dec_imm[32*b +: 32];
        endcase
        chosen = chosen | (word & {OPW{sel[b]}});
        imm    = imm | (value & {32{sel[b]}});
      end
      op                    = chosen;
      op[OP_VALID]          = (go & sel) != 4'd0 && pair_runs[p];
      op[OP_MASK +: 2]      = view_run[2*p +: 2];
      op[OP_REGSET +: 2]    = view_regset[2*p +: 2];
      op[OP_SLOT +: 2]      = issue_slot;
      op[OP_IMM +: 32]      = imm;
      op_next[OPW*p +: OPW] = op;
      load_next[p]          = (load_go & sel) != 4'd0 && pair_runs[p];
      rd_next[4*p +: 4]     = chosen[OP_RD +: 4];
    end
  end

  // ---------------------------------------------------------------- control targets
  // Branch and jal targets wrap modulo 4 KB, that is modulo 1,024 words. A sus
  // carries its absolute target in the immediate.
  logic [39:0] target;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (dec_kind[4*b +: 4] == KIND_SUS) begin
        target[10*b +: 10] = dec_imm[32*b +: 10];
      end else begin
        target[10*b +: 10] = dec_pc[10*b +: 10] + dec_imm[32*b + 2 +: 10];
      end
    end
  end

  // ---------------------------------------------------------------- issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_op   <= '0;
      issue_late <= 1'b0;
    end else begin
      issue_op   <= op_next;
      issue_late <= late_bubble;
    end
  end

  // ---------------------------------------------------------------- record of this turn
  always_ff @(posedge clk) begin
    if (rst) begin
      now_consumed <= '0;
      now_quiet    <= '0;
      now_fault    <= '0;
    end else begin
      now_consumed <= go;
      now_quiet    <= go & is_quiet;
      now_fault    <= fault;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 5; k++) begin
        record_load[k]    <= '0;
        record_control[k] <= '0;
      end
    end else begin
      record_load[0]    <= load_next;
      record_control[0] <= go & is_control;
      for (int k = 1; k < 5; k++) begin
        record_load[k]    <= record_load[k-1];
        record_control[k] <= record_control[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    record_rd[0]     <= rd_next;
    record_regset[0] <= view_regset;
    record_kind[0]   <= dec_kind;
    record_target[0] <= target;
    record_taken[0]  <= dec_class_taken;
    record_not[0]    <= dec_class_not;
    for (int k = 1; k < 5; k++) begin
      record_rd[k]     <= record_rd[k-1];
      record_regset[k] <= record_regset[k-1];
      record_kind[k]   <= record_kind[k-1];
      record_target[k] <= record_target[k-1];
      record_taken[k]  <= record_taken[k-1];
      record_not[k]    <= record_not[k-1];
    end
  end

  assign now_control     = record_control[0];
  assign old_control     = record_control[4];
  assign old_target      = record_target[4];
  assign old_class_taken = record_taken[4];
  assign old_class_not   = record_not[4];
  assign old_regset      = record_regset[4];
  assign soon_control    = record_control[3];
  assign soon_kind       = record_kind[3];
  assign soon_target     = record_target[3];

endmodule
