// -----------------------------------------------------------------------------
// vpu_pkg.sv : shared widths and codes
// -----------------------------------------------------------------------------
package vpu_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES             = 16;
  localparam int PAIRS             = 8;
  localparam int CLUSTERS          = 4;
  localparam int LANES_PER_CLUSTER = 4;
  localparam int SLOTS             = 4;
  localparam int REGSETS           = 4;
  localparam int BUFFERS           = 4;
  localparam int BANKS             = 16;

  // ---------------------------------------------------------------- decoded op
  localparam int OPW = 77;

  localparam int OP_VALID       = 0;
  localparam int OP_MASK        = 1;   // 2 bits
  localparam int OP_REGSET      = 3;   // 2 bits
  localparam int OP_SLOT        = 5;   // 2 bits
  localparam int OP_KIND        = 7;   // 4 bits
  localparam int OP_ALU         = 11;  // 5 bits
  localparam int OP_RS1         = 16;  // 4 bits
  localparam int OP_RS2         = 20;  // 4 bits
  localparam int OP_RD          = 24;  // 4 bits
  localparam int OP_RD_WRITE    = 28;
  localparam int OP_SRC2_IMM    = 29;
  localparam int OP_SRC1_PC     = 30;
  localparam int OP_IMM         = 31;  // 32 bits
  localparam int OP_PC          = 63;  // 10 bits
  localparam int OP_FUNCT3      = 73;  // 3 bits
  localparam int OP_FALLTHROUGH = 76;

  // ---------------------------------------------------------------- op kinds
  localparam logic [3:0] KIND_ALU    = 4'd0;
  localparam logic [3:0] KIND_LOAD   = 4'd1;
  localparam logic [3:0] KIND_STORE  = 4'd2;
  localparam logic [3:0] KIND_BRANCH = 4'd3;
  localparam logic [3:0] KIND_JAL    = 4'd4;
  localparam logic [3:0] KIND_JALR   = 4'd5;
  localparam logic [3:0] KIND_SUS    = 4'd6;
  localparam logic [3:0] KIND_SYNC   = 4'd7;
  localparam logic [3:0] KIND_STOP   = 4'd8;
  localparam logic [3:0] KIND_NOP    = 4'd9;

  // ---------------------------------------------------------------- alu ops
  localparam logic [4:0] ALU_ADD    = 5'd0;
  localparam logic [4:0] ALU_SUB    = 5'd1;
  localparam logic [4:0] ALU_SLL    = 5'd2;
  localparam logic [4:0] ALU_SLT    = 5'd3;
  localparam logic [4:0] ALU_SLTU   = 5'd4;
  localparam logic [4:0] ALU_XOR    = 5'd5;
  localparam logic [4:0] ALU_SRL    = 5'd6;
  localparam logic [4:0] ALU_SRA    = 5'd7;
  localparam logic [4:0] ALU_OR     = 5'd8;
  localparam logic [4:0] ALU_AND    = 5'd9;
  localparam logic [4:0] ALU_ANDN   = 5'd10;
  localparam logic [4:0] ALU_ORN    = 5'd11;
  localparam logic [4:0] ALU_XNOR   = 5'd12;
  localparam logic [4:0] ALU_CLZ    = 5'd13;
  localparam logic [4:0] ALU_CTZ    = 5'd14;
  localparam logic [4:0] ALU_CPOP   = 5'd15;
  localparam logic [4:0] ALU_MAX    = 5'd16;
  localparam logic [4:0] ALU_MAXU   = 5'd17;
  localparam logic [4:0] ALU_MIN    = 5'd18;
  localparam logic [4:0] ALU_MINU   = 5'd19;
  localparam logic [4:0] ALU_SEXTB  = 5'd20;
  localparam logic [4:0] ALU_SEXTH  = 5'd21;
  localparam logic [4:0] ALU_ZEXTH  = 5'd22;
  localparam logic [4:0] ALU_ROL    = 5'd23;
  localparam logic [4:0] ALU_ROR    = 5'd24;
  localparam logic [4:0] ALU_ORCB   = 5'd25;
  localparam logic [4:0] ALU_REV8   = 5'd26;
  localparam logic [4:0] ALU_PASSB  = 5'd27;
  localparam logic [4:0] ALU_LANEID = 5'd28;

  // ---------------------------------------------------------------- memory requests
  localparam int TAGW = 11;
  localparam int REQW = 60;

  localparam int REQ_WDATA = 0;   // 32 bits
  localparam int REQ_ADDR  = 32;  // 14 bits
  localparam int REQ_SIZE  = 46;  // 2 bits
  localparam int REQ_WRITE = 48;
  localparam int REQ_TAG   = 49;  // TAGW bits

  localparam int TAG_ADDR_LO  = 0;  // 2 bits
  localparam int TAG_UNSIGNED = 2;
  localparam int TAG_RD       = 3;  // 4 bits
  localparam int TAG_REGSET   = 7;  // 2 bits
  localparam int TAG_SLOT     = 9;  // 2 bits

  localparam logic [1:0] SIZE_BYTE = 2'b00;
  localparam logic [1:0] SIZE_HALF = 2'b01;
  localparam logic [1:0] SIZE_WORD = 2'b10;

endpackage
