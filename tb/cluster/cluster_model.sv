// =============================================================================
// cluster_model.sv          Reference model of the lanes of one cluster
// =============================================================================

package cluster_model;
  import vpu_pkg::*;

  // ===========================================================================
  // Operation and lane results
  // ===========================================================================
  typedef struct packed {
    logic        valid;
    logic [1:0]  mask;
    logic [1:0]  regset;
    logic [1:0]  slot;
    logic [3:0]  kind;
    logic [4:0]  alu;
    logic [3:0]  rs1;
    logic [3:0]  rs2;
    logic [3:0]  rd;
    logic        rd_write;
    logic        src2_imm;
    logic        src1_pc;
    logic [31:0] imm;
    logic [9:0]  pc;
    logic [2:0]  funct3;
    logic        fall_through;
  } op_t;

  typedef struct packed {
    logic            request;
    logic            store;
    logic [REQW-1:0] bits;
    logic            control;
    logic            taken;
    logic [9:0]      target;
    logic [1:0]      slot;
    logic            write;
    logic [5:0]      row;
    logic [31:0]     value;
    logic [1:0]      size;
    logic            zero_extend;
  } lane_result_t;

  function automatic logic [OPW-1:0] pack_op(op_t op);
    logic [OPW-1:0] bits;
    bits                      = '0;
    bits[OP_VALID]            = op.valid;
    bits[OP_MASK +: 2]        = op.mask;
    bits[OP_REGSET +: 2]      = op.regset;
    bits[OP_SLOT +: 2]        = op.slot;
    bits[OP_KIND +: 4]        = op.kind;
    bits[OP_ALU +: 5]         = op.alu;
    bits[OP_RS1 +: 4]         = op.rs1;
    bits[OP_RS2 +: 4]         = op.rs2;
    bits[OP_RD +: 4]          = op.rd;
    bits[OP_RD_WRITE]         = op.rd_write;
    bits[OP_SRC2_IMM]         = op.src2_imm;
    bits[OP_SRC1_PC]          = op.src1_pc;
    bits[OP_IMM +: 32]        = op.imm;
    bits[OP_PC +: 10]         = op.pc;
    bits[OP_FUNCT3 +: 3]      = op.funct3;
    bits[OP_FALLTHROUGH]      = op.fall_through;
    return bits;
  endfunction

  // ===========================================================================
  // Arithmetic
  // ===========================================================================
  function automatic logic [31:0] count_leading(logic [31:0] value);
    for (int i = 31; i >= 0; i--) begin
      if (value[i]) return 32'(31 - i);
    end
    return 32;
  endfunction

  function automatic logic [31:0] count_trailing(logic [31:0] value);
    for (int i = 0; i < 32; i++) begin
      if (value[i]) return 32'(i);
    end
    return 32;
  endfunction

  function automatic logic [31:0] rotate_left(logic [31:0] value, logic [4:0] amount);
    logic [63:0] doubled;
    doubled = {value, value} << amount;
    return doubled[63:32];
  endfunction

  function automatic logic [31:0] alu_result(logic [4:0] code, logic [31:0] a, logic [31:0] b,
                                             logic [3:0] lane_index);
    logic [31:0] bytes;
    case (code)
      ALU_ADD:    return a + b;
      ALU_SUB:    return a - b;
      ALU_SLL:    return a << b[4:0];
      ALU_SLT:    return {31'd0, $signed(a) < $signed(b)};
      ALU_SLTU:   return {31'd0, a < b};
      ALU_XOR:    return a ^ b;
      ALU_SRL:    return a >> b[4:0];
      ALU_SRA:    return $signed(a) >>> b[4:0];
      ALU_OR:     return a | b;
      ALU_AND:    return a & b;
      ALU_ANDN:   return a & ~b;
      ALU_ORN:    return a | ~b;
      ALU_XNOR:   return ~(a ^ b);
      ALU_CLZ:    return count_leading(a);
      ALU_CTZ:    return count_trailing(a);
      ALU_CPOP:   return 32'($countones(a));
      ALU_MAX:    return ($signed(a) < $signed(b)) ? b : a;
      ALU_MAXU:   return (a < b) ? b : a;
      ALU_MIN:    return ($signed(a) < $signed(b)) ? a : b;
      ALU_MINU:   return (a < b) ? a : b;
      ALU_SEXTB:  return {{24{a[7]}}, a[7:0]};
      ALU_SEXTH:  return {{16{a[15]}}, a[15:0]};
      ALU_ZEXTH:  return {16'd0, a[15:0]};
      ALU_ROL:    return rotate_left(a, b[4:0]);
      ALU_ROR:    return rotate_left(a, 5'(32 - b[4:0]));
      ALU_ORCB: begin
        for (int i = 0; i < 4; i++) begin
          bytes[8*i +: 8] = (a[8*i +: 8] != 8'd0) ? 8'hff : 8'h00;
        end
        return bytes;
      end
      ALU_REV8:   return {a[7:0], a[15:8], a[23:16], a[31:24]};
      ALU_PASSB:  return b;
      ALU_LANEID: return {28'd0, lane_index};
      default:    return 32'd0;
    endcase
  endfunction

  function automatic logic condition_holds(logic [2:0] funct3, logic [31:0] a, logic [31:0] b);
    case (funct3)
      3'b000:  return a == b;
      3'b001:  return a != b;
      3'b100:  return $signed(a) < $signed(b);
      3'b101:  return $signed(a) >= $signed(b);
      3'b110:  return a < b;
      default: return a >= b;
    endcase
  endfunction

  // ===========================================================================
  // Load formatting
  // ===========================================================================
  function automatic logic [31:0] load_value(logic [31:0] word, logic [1:0] size, logic [1:0] addr_lo,
                                             logic zero_extend);
    logic [7:0]  byte_value;
    logic [15:0] half_value;
    byte_value = word[8*addr_lo +: 8];
    half_value = addr_lo[1] ? word[31:16] : word[15:0];
    case (size)
      SIZE_BYTE: return zero_extend ? {24'd0, byte_value} : {{24{byte_value[7]}}, byte_value};
      SIZE_HALF: return zero_extend ? {16'd0, half_value} : {{16{half_value[15]}}, half_value};
      default:   return word;
    endcase
  endfunction

  // ===========================================================================
  // One lane executing one operation
  // ===========================================================================
  // rs1_value and rs2_value are the lane's registers, already 0 for x0.
  function automatic lane_result_t execute(op_t op, logic [3:0] lane_index, logic [31:0] rs1_value,
                                           logic [31:0] rs2_value);
    lane_result_t    result;
    logic [31:0]     a;
    logic [31:0]     b;
    logic [31:0]     sum;
    logic [13:0]     address;
    logic [31:0]     data;
    logic [TAGW-1:0] tag;
    logic            writes;

    result = '0;
    result.slot = op.slot;
    writes = op.rd_write && op.rd != 4'd0;

    // operands
    a = (op.kind == KIND_ALU && op.src1_pc) ? {20'd0, op.pc, 2'b00} : rs1_value;
    b = (op.kind == KIND_ALU && op.src2_imm) ? op.imm : rs2_value;
    sum = rs1_value + op.imm;
    address = sum[13:0];

    case (op.funct3[1:0])
      SIZE_BYTE: data = {4{rs2_value[7:0]}};
      SIZE_HALF: data = {2{rs2_value[15:0]}};
      default:   data = rs2_value;
    endcase

    tag                    = '0;
    tag[TAG_SLOT +: 2]     = op.slot;
    tag[TAG_REGSET +: 2]   = op.regset;
    tag[TAG_RD +: 4]       = writes ? op.rd : 4'd0;
    tag[TAG_UNSIGNED]      = op.funct3[2];
    tag[TAG_ADDR_LO +: 2]  = address[1:0];

    result.row         = {op.regset, writes ? op.rd : 4'd0};
    result.size        = op.funct3[1:0];
    result.zero_extend = op.funct3[2];

    case (op.kind)
      KIND_ALU: begin
        result.write = writes;
        result.value = alu_result(op.alu, a, b, lane_index);
      end
      KIND_LOAD, KIND_STORE: begin
        result.request                = 1'b1;
        result.store                  = op.kind == KIND_STORE;
        result.bits[REQ_WDATA +: 32]  = data;
        result.bits[REQ_ADDR +: 14]   = address;
        result.bits[REQ_SIZE +: 2]    = op.funct3[1:0];
        result.bits[REQ_WRITE]        = result.store;
        result.bits[REQ_TAG +: TAGW]  = tag;
      end
      KIND_BRANCH, KIND_SUS: begin
        result.control = 1'b1;
        result.taken   = condition_holds(op.funct3, rs1_value, rs2_value);
      end
      KIND_JAL, KIND_JALR: begin
        result.control = 1'b1;
        result.taken   = 1'b1;
        result.target  = (op.kind == KIND_JALR) ? sum[11:2] : 10'd0;
        result.write   = writes;
        result.value   = {20'd0, op.pc + 10'd1, 2'b00};
      end
      KIND_SYNC, KIND_STOP: begin
        result.control = 1'b1;
      end
      default: ;
    endcase
    return result;
  endfunction

endpackage
