// -----------------------------------------------------------------------------
// vpu_fetch.sv : instruction buffers, APB access and decode
// -----------------------------------------------------------------------------
module vpu_fetch
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // fetch request of the deciding slot
  input  logic [3:0]   fetch_enable,
  input  logic [31:0]  fetch_word,
  input  logic [3:0]   fetch_fall,
  input  logic [3:0]   fetch_redirect,
  input  logic [3:0]   apb_allow,

  // buffer access from the APB block
  input  logic         ibuf_req,
  input  logic         ibuf_write,
  input  logic [9:0]   ibuf_addr,
  input  logic [31:0]  ibuf_wdata,
  output logic         ibuf_ack,
  output logic [31:0]  ibuf_rdata,

  // decoded operation register, one per buffer
  output logic [3:0]   dec_valid,
  output logic [3:0]   dec_fall,
  output logic [39:0]  dec_pc,
  output logic [15:0]  dec_kind,
  output logic [19:0]  dec_alu,
  output logic [15:0]  dec_rs1,
  output logic [15:0]  dec_rs2,
  output logic [15:0]  dec_rd,
  output logic [3:0]   dec_rd_write,
  output logic [3:0]   dec_src2_imm,
  output logic [3:0]   dec_src1_pc,
  output logic [127:0] dec_imm,
  output logic [11:0]  dec_funct3,
  output logic [3:0]   dec_class_taken,
  output logic [3:0]   dec_class_not,
  output logic [7:0]   dec_info,
  output logic [3:0]   dec_illegal
);

  // ---------------------------------------------------------------- APB access state
  localparam logic [1:0] APB_IDLE = 2'd0;
  localparam logic [1:0] APB_BUSY = 2'd1;
  localparam logic [1:0] APB_DONE = 2'd2;

  logic [1:0] apb_state;
  logic       apb_pending;
  logic [3:0] apb_take;

  assign apb_pending = ibuf_req && apb_state == APB_IDLE;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      apb_take[b] = apb_pending && ibuf_addr[9:8] == b[1:0] && apb_allow[b];
    end
  end

  // ---------------------------------------------------------------- address registers
  logic [3:0]  sram_ce;
  logic [3:0]  sram_we;
  logic [31:0] sram_addr;
  logic [31:0] sram_wdata;
  logic [3:0]  addr_fetched;
  logic [3:0]  addr_fall;
  logic [3:0]  addr_apb;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce       <= '0;
      sram_we       <= '0;
      addr_fetched  <= '0;
      addr_fall     <= '0;
      addr_apb      <= '0;
    end else begin
      sram_ce       <= fetch_enable | apb_take;
      sram_we       <= apb_take & {4{ibuf_write}};
      addr_fetched  <= fetch_enable & ~apb_take;
      addr_fall     <= fetch_fall & ~apb_take;
      addr_apb      <= apb_take;
    end
  end

  always_ff @(posedge clk) begin
    sram_wdata <= ibuf_wdata;
    for (int b = 0; b < BUFFERS; b++) begin
      sram_addr[8*b +: 8] <= apb_take[b] ? ibuf_addr[7:0] : fetch_word[8*b +: 8];
    end
  end

  // ---------------------------------------------------------------- buffers
  logic [127:0] sram_rdata;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    vpu_sram_256x32 u_buffer (
      .clk   (clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr[8*b +: 8]),
      .wdata (sram_wdata),
      .rdata (sram_rdata[32*b +: 32])
    );
  end

  // ---------------------------------------------------------------- read stage
  logic [3:0]  read_fetched;
  logic [3:0]  read_fall;
  logic [3:0]  read_apb;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_fetched  <= '0;
      read_fall     <= '0;
      read_apb      <= '0;
    end else begin
      read_fetched  <= addr_fetched;
      read_fall     <= addr_fall;
      read_apb      <= addr_apb;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= sram_addr;
  end

  // ---------------------------------------------------------------- APB answer
  // The request line is held until the acknowledge and is seen low again two
  // cycles later, so a new request is taken only after it has fallen.
  logic [31:0] apb_word;

  always_comb begin
    apb_word = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (read_apb[b]) begin
        apb_word = sram_rdata[32*b +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_state <= APB_IDLE;
      ibuf_ack  <= 1'b0;
    end else begin
      ibuf_ack <= |read_apb;
      case (apb_state)
        APB_IDLE: begin
          if (|apb_take) begin
            apb_state <= APB_BUSY;
          end
        end
        APB_BUSY: begin
          if (|read_apb) begin
            apb_state <= APB_DONE;
          end
        end
        default: begin
          if (!ibuf_req) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (|read_apb) begin
      ibuf_rdata <= apb_word;
    end
  end

  // ---------------------------------------------------------------- decoders
  for (genvar b = 0; b < BUFFERS; b++) begin : g_decode
    logic [3:0]  kind;
    logic [4:0]  alu_op;
    logic [3:0]  rs1;
    logic [3:0]  rs2;
    logic [3:0]  rd;
    logic        rd_write;
    logic        src2_imm;
    logic        src1_pc;
    logic [31:0] imm;
    logic [2:0]  funct3;
    logic        class_taken;
    logic        class_not;
    logic [1:0]  info_sel;
    logic        illegal;
    logic [9:0]  pc;

    assign pc = {b[1:0], read_word[8*b +: 8]};

    vpu_decoder u_decoder (
      .instr       (sram_rdata[32*b +: 32]),
      .kind        (kind),
      .alu_op      (alu_op),
      .rs1         (rs1),
      .rs2         (rs2),
      .rd          (rd),
      .rd_write    (rd_write),
      .src2_imm    (src2_imm),
      .src1_pc     (src1_pc),
      .imm         (imm),
      .funct3      (funct3),
      .class_taken (class_taken),
      .class_not   (class_not),
      .info_sel    (info_sel),
      .illegal     (illegal)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        dec_valid[b]    <= 1'b0;
        dec_fall[b]     <= 1'b0;
      end else begin
        dec_valid[b]    <= read_fetched[b];
        dec_fall[b]     <= read_fall[b];
      end
    end

    always_ff @(posedge clk) begin
      dec_pc[10*b +: 10]       <= pc;
      dec_kind[4*b +: 4]       <= kind;
      dec_alu[5*b +: 5]        <= alu_op;
      dec_rs1[4*b +: 4]        <= rs1;
      dec_rs2[4*b +: 4]        <= rs2;
      dec_rd[4*b +: 4]         <= rd;
      dec_rd_write[b]          <= rd_write;
      dec_src2_imm[b]          <= src2_imm;
      dec_src1_pc[b]           <= src1_pc;
      dec_imm[32*b +: 32]      <= imm;
      dec_funct3[3*b +: 3]     <= funct3;
      dec_class_taken[b]       <= class_taken;
      dec_class_not[b]         <= class_not;
      dec_info[2*b +: 2]       <= info_sel;
      dec_illegal[b]           <= illegal;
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

  // A redirect read is never displaced by a buffer access
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert ((apb_take & fetch_redirect & fetch_enable) == 4'd0)
        else $error("redirect read displaced by a buffer access");
    end
  end
`endif

endmodule
