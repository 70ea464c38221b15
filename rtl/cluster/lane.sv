// -----------------------------------------------------------------------------
// lane.sv : one lane, execute, memory request and load return
// -----------------------------------------------------------------------------
module lane
  import vpu_pkg::*;
  import cluster_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0]      lane_index,

  input  logic            issue_enable,
  input  logic            issue_fall_through,
  input  logic [1:0]      issue_slot,
  output logic            issue_active,
  input  exec_op_t        exec,
  input  logic [31:0]     rs1_data,
  input  logic [31:0]     rs2_data,

  output logic            alu_write,
  output logic [31:0]     alu_result,

  input  logic            resp_valid,
  input  logic [31:0]     resp_data,
  input  logic [TAGW-1:0] resp_tag,
  output logic            resp_write,
  output logic            resp_on_time,
  output logic [5:0]      resp_row,
  output logic [31:0]     resp_value,
  input  logic            resp_taken,

  input  logic [1:0]      held_slot,
  input  logic            held_taken,
  output logic [3:0]      held_valid,
  output logic [3:0]      held_next,
  output logic [5:0]      held_row,
  output logic [31:0]     held_value,

  output logic            req_valid,
  output logic [REQW-1:0] req_bits,
  output logic            ctl_valid,
  output logic            ctl_taken,
  output logic [9:0]      ctl_target,
  output logic [1:0]      ctl_slot,
  output logic            st_issued
);

  // ---------------------------------------------------------------- squash
  // A fall-through op is dropped in a lane whose last control op of the same
  // slot was taken. The bit is written at t+2, before the slot's next turn.
  logic [3:0] taken_q;
  logic       active_q;

  assign issue_active = issue_enable & ~(issue_fall_through & taken_q[issue_slot]);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else begin
      active_q <= issue_active;
    end
  end

  // ---------------------------------------------------------------- execute
  // Address generation takes only the low 14 bits of operand a.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] operand_a;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] operand_b;
  logic        less;
  logic        equal;

  lane_alu u_alu (
    .ctrl       (exec.alu),
    .rs1_data   (rs1_data),
    .rs2_data   (rs2_data),
    .imm        (exec.imm),
    .pc         (exec.pc),
    .lane_index (lane_index),
    .operand_a  (operand_a),
    .operand_b  (operand_b),
    .less       (less),
    .equal      (equal),
    .result     (alu_result)
  );

  assign alu_write = active_q & exec.result_write;

  // ---------------------------------------------------------------- control outcome
  logic condition_met;
  logic taken;

  assign condition_met = (exec.funct3[2] ? less : equal) ^ exec.funct3[0];
  assign taken         = exec.condition ? condition_met : exec.jump;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q <= '0;
    end else if (active_q & exec.control) begin
      taken_q[exec.slot] <= taken;
    end
  end

  // ---------------------------------------------------------------- address and store data
  logic [13:0] address;
  logic [31:0] store_data;

  assign address = operand_a[13:0] + exec.imm[13:0];

  always_comb begin
    case (exec.funct3[1:0])
      SIZE_BYTE: store_data = {4{operand_b[7:0]}};
      SIZE_HALF: store_data = {2{operand_b[15:0]}};
      default:   store_data = operand_b;
    endcase
  end

  // ---------------------------------------------------------------- request tag
  logic [TAGW-1:0] tag;

  assign tag[TAG_SLOT +: 2]    = exec.slot;
  assign tag[TAG_REGSET +: 2]  = exec.regset;
  assign tag[TAG_RD +: 4]      = exec.write_rd ? exec.rd : 4'd0;
  assign tag[TAG_UNSIGNED]     = exec.funct3[2];
  assign tag[TAG_ADDR_LO +: 2] = address[1:0];

  // ---------------------------------------------------------------- output registers
  // The request fields must fill the port width exactly.
  if (REQ_TAG + TAGW != REQW) begin : g_request_layout
    $error("lane: request fields end at bit %0d, REQW is %0d", REQ_TAG + TAGW, REQW);
  end

  logic            send_load;
  logic            send_store;
  logic            req_valid_q;
  logic [REQW-1:0] req_bits_q;
  logic            ctl_valid_q;
  logic            ctl_taken_q;
  logic [9:0]      ctl_target_q;
  logic [1:0]      ctl_slot_q;
  logic            st_issued_q;

  assign send_load  = active_q & exec.load;
  assign send_store = active_q & exec.store;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
      ctl_valid_q <= 1'b0;
      st_issued_q <= 1'b0;
    end else begin
      req_valid_q <= send_load | send_store;
      ctl_valid_q <= active_q & exec.control;
      st_issued_q <= send_store;
    end
  end

  always_ff @(posedge clk) begin
    req_bits_q[REQ_WDATA +: 32] <= store_data;
    req_bits_q[REQ_ADDR +: 14]  <= address;
    req_bits_q[REQ_SIZE +: 2]   <= exec.funct3[1:0];
    req_bits_q[REQ_WRITE]       <= exec.store;
    req_bits_q[REQ_TAG +: TAGW] <= tag;
    ctl_taken_q                 <= taken;
    ctl_target_q                <= exec.jalr ? address[11:2] : 10'd0;
    ctl_slot_q                  <= exec.slot;
  end

  assign req_valid  = req_valid_q;
  assign req_bits   = req_bits_q;
  assign ctl_valid  = ctl_valid_q;
  assign ctl_taken  = ctl_taken_q;
  assign ctl_target = ctl_target_q;
  assign ctl_slot   = ctl_slot_q;
  assign st_issued  = st_issued_q;

  // ---------------------------------------------------------------- on-time window
  // A load sent at t+2 answers on time in the cycle after t+5. Responses of
  // one lane come back in order, so the slot alone tells the on-time word.
  logic       sent_load;
  logic [1:0] sent_slot;
  logic [2:0] sent_q [1:3];

  assign sent_load = req_valid_q & ~req_bits_q[REQ_WRITE];
  assign sent_slot = req_bits_q[REQ_TAG + TAG_SLOT +: 2];

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q[1] <= '0;
      sent_q[2] <= '0;
      sent_q[3] <= '0;
    end else begin
      sent_q[1] <= {sent_load, sent_slot};
      sent_q[2] <= sent_q[1];
      sent_q[3] <= sent_q[2];
    end
  end

  // ---------------------------------------------------------------- load return
  logic       returned;
  logic [1:0] returned_slot;
  logic [3:0] returned_rd;
  logic [1:0] returned_size;

  assign returned      = resp_valid & ~rst;
  assign returned_slot = resp_tag[TAG_SLOT +: 2];
  assign returned_rd   = resp_tag[TAG_RD +: 4];

  lane_size_queue u_size_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (send_load),
    .push_size (exec.funct3[1:0]),
    .pop       (returned),
    .head_size (returned_size)
  );

  lane_load_format u_load_format (
    .word        (resp_data),
    .size        (returned_size),
    .addr_lo     (resp_tag[TAG_ADDR_LO +: 2]),
    .zero_extend (resp_tag[TAG_UNSIGNED]),
    .value       (resp_value)
  );

  assign resp_write   = returned & (returned_rd != 4'd0);
  assign resp_on_time = sent_q[3][2] & (sent_q[3][1:0] == returned_slot);
  assign resp_row     = {resp_tag[TAG_REGSET +: 2], returned_rd};

  // ---------------------------------------------------------------- held words
  lane_hold_buffer u_hold_buffer (
    .clk          (clk),
    .rst          (rst),
    .store        (resp_write & ~resp_taken),
    .store_slot   (returned_slot),
    .store_row    (resp_row),
    .store_data   (resp_value),
    .release_word (held_taken),
    .release_slot (held_slot),
    .read_slot    (held_slot),
    .read_row     (held_row),
    .read_data    (held_value),
    .valid        (held_valid),
    .valid_next   (held_next)
  );

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  // A load granted in its first cycle returns at t+5 and must reach the
  // register file at t+6, inside the nine cycles allowed without a conflict.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && resp_write && resp_on_time) begin
      assert (resp_taken)
        else $error("on-time load of slot %0d held past t+6", returned_slot);
    end
  end
`endif

endmodule
