// -----------------------------------------------------------------------------
// vpu_decoder.sv : RV32E, Zbb and custom-0 decoder
// -----------------------------------------------------------------------------
module vpu_decoder
  import vpu_pkg::*;
(
  input  logic [31:0] instr,
  output logic [3:0]  kind,
  output logic [4:0]  alu_op,
  output logic [3:0]  rs1,
  output logic [3:0]  rs2,
  output logic [3:0]  rd,
  output logic        rd_write,
  output logic        src2_imm,
  output logic        src1_pc,
  output logic [31:0] imm,
  output logic [2:0]  funct3,
  output logic        class_taken,
  output logic        class_not,
  output logic [1:0]  info_sel,
  output logic        illegal
);

  // ---------------------------------------------------------------- opcodes
  localparam logic [6:0] OPC_LUI     = 7'b0110111;
  localparam logic [6:0] OPC_AUIPC   = 7'b0010111;
  localparam logic [6:0] OPC_JAL     = 7'b1101111;
  localparam logic [6:0] OPC_JALR    = 7'b1100111;
  localparam logic [6:0] OPC_BRANCH  = 7'b1100011;
  localparam logic [6:0] OPC_LOAD    = 7'b0000011;
  localparam logic [6:0] OPC_STORE   = 7'b0100011;
  localparam logic [6:0] OPC_OP_IMM  = 7'b0010011;
  localparam logic [6:0] OPC_OP      = 7'b0110011;
  localparam logic [6:0] OPC_FENCE   = 7'b0001111;
  localparam logic [6:0] OPC_CUSTOM0 = 7'b0001011;

  // ---------------------------------------------------------------- fields
  logic [6:0]  opcode;
  logic [2:0]  f3;
  logic [6:0]  f7;
  logic [4:0]  rd_field;
  logic [4:0]  rs1_field;
  logic [4:0]  rs2_field;
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;
  logic [9:0]  sus_target;

  assign opcode    = instr[6:0];
  assign f3        = instr[14:12];
  assign f7        = instr[31:25];
  assign rd_field  = instr[11:7];
  assign rs1_field = instr[19:15];
  assign rs2_field = instr[24:20];

  assign imm_i      = {{20{instr[31]}}, instr[31:20]};
  assign imm_s      = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  assign imm_b      = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  assign imm_u      = {instr[31:12], 12'b0};
  assign imm_j      = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};
  assign sus_target = {instr[31:25], instr[11:9]};

  // ---------------------------------------------------------------- decode
  logic       bad;
  logic       use_rd;
  logic       use_rs1;
  logic       use_rs2;
  logic       writes;
  logic [3:0] kind_raw;
  logic [4:0] alu_raw;
  logic       imm2_raw;
  logic       pc1_raw;
  logic [31:0] imm_raw;
  logic [2:0] funct3_raw;
  logic [1:0] info_raw;

  always_comb begin
    bad        = 1'b0;
    use_rd     = 1'b0;
    use_rs1    = 1'b0;
    use_rs2    = 1'b0;
    writes     = 1'b0;
    kind_raw   = KIND_NOP;
    alu_raw    = ALU_ADD;
    imm2_raw   = 1'b0;
    pc1_raw    = 1'b0;
    imm_raw    = '0;
    funct3_raw = f3;
    info_raw   = 2'd0;

    case (opcode)
      OPC_LUI: begin
        kind_raw = KIND_ALU;
        alu_raw  = ALU_PASSB;
        imm2_raw = 1'b1;
        imm_raw  = imm_u;
        use_rd   = 1'b1;
        writes   = 1'b1;
      end

      OPC_AUIPC: begin
        kind_raw = KIND_ALU;
        alu_raw  = ALU_ADD;
        pc1_raw  = 1'b1;
        imm2_raw = 1'b1;
        imm_raw  = imm_u;
        use_rd   = 1'b1;
        writes   = 1'b1;
      end

      OPC_JAL: begin
        kind_raw = KIND_JAL;
        imm_raw  = imm_j;
        use_rd   = 1'b1;
        writes   = 1'b1;
      end

      OPC_JALR: begin
        kind_raw = KIND_JALR;
        imm_raw  = imm_i;
        use_rd   = 1'b1;
        use_rs1  = 1'b1;
        writes   = 1'b1;
        bad      = f3 != 3'b000;
      end

      OPC_BRANCH: begin
        kind_raw = KIND_BRANCH;
        imm_raw  = imm_b;
        use_rs1  = 1'b1;
        use_rs2  = 1'b1;
        bad      = f3 == 3'b010 || f3 == 3'b011;
      end

      OPC_LOAD: begin
        kind_raw = KIND_LOAD;
        imm_raw  = imm_i;
        use_rd   = 1'b1;
        use_rs1  = 1'b1;
        writes   = 1'b1;
        bad      = f3 == 3'b011 || f3 == 3'b110 || f3 == 3'b111;
      end

      OPC_STORE: begin
        kind_raw = KIND_STORE;
        imm_raw  = imm_s;
        use_rs1  = 1'b1;
        use_rs2  = 1'b1;
        bad      = f3[2] || f3 == 3'b011;
      end

      OPC_OP_IMM: begin
        kind_raw = KIND_ALU;
        imm2_raw = 1'b1;
        imm_raw  = imm_i;
        use_rd   = 1'b1;
        use_rs1  = 1'b1;
        writes   = 1'b1;
        case (f3)
          3'b000: alu_raw = ALU_ADD;
          3'b010: alu_raw = ALU_SLT;
          3'b011: alu_raw = ALU_SLTU;
          3'b100: alu_raw = ALU_XOR;
          3'b110: alu_raw = ALU_OR;
          3'b111: alu_raw = ALU_AND;
          3'b001: begin
            imm_raw = {27'b0, rs2_field};
            if (f7 == 7'b0000000) begin
              alu_raw = ALU_SLL;
            end else if (f7 == 7'b0110000 && rs2_field == 5'd0) begin
              alu_raw = ALU_CLZ;
            end else if (f7 == 7'b0110000 && rs2_field == 5'd1) begin
              alu_raw = ALU_CTZ;
            end else if (f7 == 7'b0110000 && rs2_field == 5'd2) begin
              alu_raw = ALU_CPOP;
            end else if (f7 == 7'b0110000 && rs2_field == 5'd4) begin
              alu_raw = ALU_SEXTB;
            end else if (f7 == 7'b0110000 && rs2_field == 5'd5) begin
              alu_raw = ALU_SEXTH;
            end else begin
              bad = 1'b1;
            end
          end
          default: begin
            imm_raw = {27'b0, rs2_field};
            if (f7 == 7'b0000000) begin
              alu_raw = ALU_SRL;
            end else if (f7 == 7'b0100000) begin
              alu_raw = ALU_SRA;
            end else if (f7 == 7'b0110000) begin
              alu_raw = ALU_ROR;
            end else if (instr[31:20] == 12'h287) begin
              alu_raw = ALU_ORCB;
            end else if (instr[31:20] == 12'h698) begin
              alu_raw = ALU_REV8;
            end else begin
              bad = 1'b1;
            end
          end
        endcase
      end

      OPC_OP: begin
        kind_raw = KIND_ALU;
        use_rd   = 1'b1;
        use_rs1  = 1'b1;
        use_rs2  = 1'b1;
        writes   = 1'b1;
        case ({f7, f3})
          10'b0000000_000: alu_raw = ALU_ADD;
          10'b0100000_000: alu_raw = ALU_SUB;
          10'b0000000_001: alu_raw = ALU_SLL;
          10'b0000000_010: alu_raw = ALU_SLT;
          10'b0000000_011: alu_raw = ALU_SLTU;
          10'b0000000_100: alu_raw = ALU_XOR;
          10'b0000000_101: alu_raw = ALU_SRL;
          10'b0100000_101: alu_raw = ALU_SRA;
          10'b0000000_110: alu_raw = ALU_OR;
          10'b0000000_111: alu_raw = ALU_AND;
          10'b0100000_111: alu_raw = ALU_ANDN;
          10'b0100000_110: alu_raw = ALU_ORN;
          10'b0100000_100: alu_raw = ALU_XNOR;
          10'b0000101_110: alu_raw = ALU_MAX;
          10'b0000101_111: alu_raw = ALU_MAXU;
          10'b0000101_100: alu_raw = ALU_MIN;
          10'b0000101_101: alu_raw = ALU_MINU;
          10'b0110000_001: alu_raw = ALU_ROL;
          10'b0110000_101: alu_raw = ALU_ROR;
          10'b0000100_100: begin
            alu_raw = ALU_ZEXTH;
            use_rs2 = 1'b0;
            bad     = rs2_field != 5'd0;
          end
          default: bad = 1'b1;
        endcase
      end

      OPC_FENCE: begin
        bad = f3[2:1] != 2'b00;
      end

      OPC_CUSTOM0: begin
        if (f3 == 3'b000) begin
          kind_raw = KIND_ALU;
          use_rd   = 1'b1;
          writes   = 1'b1;
          if (instr[31:20] == 12'd0) begin
            alu_raw = ALU_LANEID;
          end else begin
            alu_raw  = ALU_PASSB;
            imm2_raw = 1'b1;
          end
          if (instr[31:22] == 10'd0) begin
            info_raw = instr[21:20];
          end
        end else if (f3 == 3'b001) begin
          kind_raw = KIND_SYNC;
        end else if (f3 == 3'b010) begin
          kind_raw = KIND_STOP;
        end else if (f3[2]) begin
          kind_raw   = KIND_SUS;
          use_rs1    = 1'b1;
          use_rs2    = 1'b1;
          imm_raw    = {22'b0, sus_target};
          funct3_raw = {f3[1], 1'b0, f3[0]};
        end else begin
          bad = 1'b1;
        end
      end

      default: bad = 1'b1;
    endcase

    if (use_rd && rd_field[4]) begin
      bad = 1'b1;
    end
    if (use_rs1 && rs1_field[4]) begin
      bad = 1'b1;
    end
    if (use_rs2 && rs2_field[4]) begin
      bad = 1'b1;
    end
  end

  // ---------------------------------------------------------------- outputs
  // Unused register fields are forced to x0, so that a compare against a load
  // destination (never x0) needs no separate read flags. The other fields of
  // an illegal word are left as decoded, because such a word is never issued.
  assign illegal     = bad;
  assign kind        = kind_raw;
  assign alu_op      = alu_raw;
  assign rs1         = use_rs1 ? rs1_field[3:0] : 4'd0;
  assign rs2         = use_rs2 ? rs2_field[3:0] : 4'd0;
  assign rd          = use_rd ? rd_field[3:0] : 4'd0;
  assign rd_write    = writes && rd_field != 5'd0;
  assign src2_imm    = imm2_raw;
  assign src1_pc     = pc1_raw;
  assign imm         = imm_raw;
  assign funct3      = funct3_raw;
  assign info_sel    = info_raw;
  assign class_taken = instr[8];
  assign class_not   = instr[7];

endmodule
