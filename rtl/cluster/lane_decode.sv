// -----------------------------------------------------------------------------
// lane_decode.sv : issue stage decode into execute controls
// -----------------------------------------------------------------------------
module lane_decode
  import vpu_pkg::*;
  import cluster_pkg::*;
(
  input  logic [OPW-1:0] op,
  input  logic [1:0]     lane_active,
  output exec_op_t       exec
);

  // ---------------------------------------------------------------- fields
  logic [3:0] kind;
  logic [4:0] alu_op;
  logic [3:0] rs1;
  logic [3:0] rs2;
  logic [3:0] rd;
  logic [2:0] funct3;

  assign kind   = op[OP_KIND +: 4];
  assign alu_op = op[OP_ALU +: 5];
  assign rs1    = op[OP_RS1 +: 4];
  assign rs2    = op[OP_RS2 +: 4];
  assign rd     = op[OP_RD +: 4];
  assign funct3 = op[OP_FUNCT3 +: 3];

  // ---------------------------------------------------------------- kinds
  logic is_alu;
  logic is_load;
  logic is_store;
  logic is_branch;
  logic is_jal;
  logic is_jalr;
  logic is_sus;
  logic is_sync;
  logic is_stop;
  logic is_condition;
  logic is_jump;

  assign is_alu       = kind == KIND_ALU;
  assign is_load      = kind == KIND_LOAD;
  assign is_store     = kind == KIND_STORE;
  assign is_branch    = kind == KIND_BRANCH;
  assign is_jal       = kind == KIND_JAL;
  assign is_jalr      = kind == KIND_JALR;
  assign is_sus       = kind == KIND_SUS;
  assign is_sync      = kind == KIND_SYNC;
  assign is_stop      = kind == KIND_STOP;
  assign is_condition = is_branch | is_sus;
  assign is_jump      = is_jal | is_jalr;

  // ---------------------------------------------------------------- operation
  logic write_rd;

  assign write_rd = op[OP_RD_WRITE] & (rd != 4'd0);

  assign exec.slot         = op[OP_SLOT +: 2];
  assign exec.regset       = op[OP_REGSET +: 2];
  assign exec.rd           = rd;
  assign exec.write_rd     = write_rd;
  assign exec.result_write = write_rd & (is_alu | is_jump);
  assign exec.load         = is_load;
  assign exec.store        = is_store;
  assign exec.control      = is_condition | is_jump | is_sync | is_stop;
  assign exec.condition    = is_condition;
  assign exec.jump         = is_jump;
  assign exec.jalr         = is_jalr;
  assign exec.funct3       = funct3;
  assign exec.imm          = op[OP_IMM +: 32];
  assign exec.pc           = op[OP_PC +: 10];

  // ---------------------------------------------------------------- operands
  // Operand selects other than the registers apply to ALU ops only, so that
  // branches, stores and address generation always see rs1 and rs2.
  logic a_pc;
  logic b_imm;

  assign a_pc  = is_alu & op[OP_SRC1_PC];
  assign b_imm = is_alu & op[OP_SRC2_IMM];

  assign exec.alu.a_pc  = a_pc;
  assign exec.alu.a_reg = ~a_pc & (rs1 != 4'd0);
  assign exec.alu.b_imm = b_imm;
  assign exec.alu.b_reg = ~b_imm & (rs2 != 4'd0);

  // ---------------------------------------------------------------- alu op decode
  // Result selects stay clear unless some lane writes the result, so the
  // result is zero otherwise and the write port can merge it with an OR.
  logic        result_enable;
  logic [31:0] code;

  assign result_enable = exec.result_write & (|lane_active);

  always_comb begin
    code = '0;
    if (is_alu & result_enable) begin
      code[alu_op] = 1'b1;
    end
  end

  assign exec.alu.adder_sub = code[ALU_SUB];

  // Branch codes 1x0 and 1x1 are signed when bit 1 is clear (blt, bge).
  assign exec.alu.cmp_signed = code[ALU_SLT] | code[ALU_MIN] | code[ALU_MAX]
                             | (is_condition & ~funct3[1]);

  assign exec.alu.invert_b   = code[ALU_ANDN] | code[ALU_ORN] | code[ALU_XNOR];
  assign exec.alu.reverse_in = code[ALU_SLL] | code[ALU_ROL] | code[ALU_CTZ];
  assign exec.alu.rotate     = code[ALU_ROL] | code[ALU_ROR];
  assign exec.alu.arith      = code[ALU_SRA];

  assign exec.alu.sel_sum         = code[ALU_ADD] | code[ALU_SUB];
  assign exec.alu.sel_less        = code[ALU_SLT] | code[ALU_SLTU];
  assign exec.alu.sel_and         = code[ALU_AND] | code[ALU_ANDN];
  assign exec.alu.sel_or          = code[ALU_OR] | code[ALU_ORN];
  assign exec.alu.sel_xor         = code[ALU_XOR] | code[ALU_XNOR];
  assign exec.alu.sel_shift_right = code[ALU_SRL] | code[ALU_SRA] | code[ALU_ROR];
  assign exec.alu.sel_shift_left  = code[ALU_SLL] | code[ALU_ROL];
  assign exec.alu.sel_zeros       = code[ALU_CLZ] | code[ALU_CTZ];
  assign exec.alu.sel_pop         = code[ALU_CPOP];
  assign exec.alu.sel_min         = code[ALU_MIN] | code[ALU_MINU];
  assign exec.alu.sel_max         = code[ALU_MAX] | code[ALU_MAXU];
  assign exec.alu.sel_pass_b      = code[ALU_PASSB];
  assign exec.alu.sel_sext_b      = code[ALU_SEXTB];
  assign exec.alu.sel_sext_h      = code[ALU_SEXTH];
  assign exec.alu.sel_zext_h      = code[ALU_ZEXTH];
  assign exec.alu.sel_orc_b       = code[ALU_ORCB];
  assign exec.alu.sel_rev8        = code[ALU_REV8];
  assign exec.alu.sel_lane        = code[ALU_LANEID];
  assign exec.alu.sel_link        = is_jump & result_enable;

endmodule
