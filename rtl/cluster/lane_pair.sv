// -----------------------------------------------------------------------------
// lane_pair.sv : two lanes sharing one register-file row
// -----------------------------------------------------------------------------
module lane_pair
  import vpu_pkg::*;
  import cluster_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [3:0]        lane_base,
  input  logic [OPW-1:0]    issue_op,

  input  logic [1:0]        resp_valid,
  input  logic [2*32-1:0]   resp_data,
  input  logic [2*TAGW-1:0] resp_tag,

  output logic [1:0]        req_valid,
  output logic [2*REQW-1:0] req_bits,
  output logic [1:0]        ctl_valid,
  output logic [1:0]        ctl_taken,
  output logic [2*10-1:0]   ctl_target,
  output logic [2*2-1:0]    ctl_slot,
  output logic [1:0]        st_issued,
  output logic [3:0]        held_next
);

  // ---------------------------------------------------------------- issue register (t)
  logic [OPW-1:0] issue_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q[OP_VALID] <= 1'b0;
    end else begin
      issue_q[OP_VALID] <= issue_op[OP_VALID];
    end
  end

  always_ff @(posedge clk) begin
    issue_q[OPW-1:1] <= issue_op[OPW-1:1];
  end

  // ---------------------------------------------------------------- register read address
  logic       read_enable;
  logic [5:0] read_row_a;
  logic [5:0] read_row_b;

  assign read_enable = issue_q[OP_VALID];
  assign read_row_a  = {issue_q[OP_REGSET +: 2], issue_q[OP_RS1 +: 4]};
  assign read_row_b  = {issue_q[OP_REGSET +: 2], issue_q[OP_RS2 +: 4]};

  // ---------------------------------------------------------------- execute register (t+1)
  exec_op_t   exec_d;
  exec_op_t   exec_q;
  logic [1:0] lane_active;

  lane_decode u_decode (
    .op          (issue_q),
    .lane_active (lane_active),
    .exec        (exec_d)
  );

  always_ff @(posedge clk) begin
    exec_q <= exec_d;
  end

  // ---------------------------------------------------------------- register macros
  // Macro A serves rs1 and macro B rs2. Both take every write.
  logic        write_enable;
  logic [5:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] rs1_row;
  logic [63:0] rs2_row;

  vpu_regfile_64x64 u_regfile_a (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row_a),
    .rdata (rs1_row),
    .wen   (write_enable),
    .waddr (write_row),
    .wdata (write_data),
    .wmask (write_mask)
  );

  vpu_regfile_64x64 u_regfile_b (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row_b),
    .rdata (rs2_row),
    .wen   (write_enable),
    .waddr (write_row),
    .wdata (write_data),
    .wmask (write_mask)
  );

  // ---------------------------------------------------------------- lanes
  logic [1:0]  alu_write;
  logic [31:0] alu_result     [0:1];
  logic [1:0]  resp_write;
  logic [1:0]  resp_on_time;
  logic [5:0]  resp_row       [0:1];
  logic [31:0] resp_value     [0:1];
  logic [1:0]  resp_taken;
  logic [1:0]  held_slot;
  logic [1:0]  held_taken;
  logic [3:0]  held_valid     [0:1];
  logic [3:0]  lane_held_next [0:1];
  logic [5:0]  held_row       [0:1];
  logic [31:0] held_value     [0:1];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    lane u_lane (
      .clk                (clk),
      .rst                (rst),
      .lane_index         (lane_base | 4'(l)),
      .issue_enable       (issue_q[OP_VALID] & issue_q[OP_MASK + l]),
      .issue_fall_through (issue_q[OP_FALLTHROUGH]),
      .issue_slot         (issue_q[OP_SLOT +: 2]),
      .issue_active       (lane_active[l]),
      .exec               (exec_q),
      .rs1_data           (rs1_row[32*l +: 32]),
      .rs2_data           (rs2_row[32*l +: 32]),
      .alu_write          (alu_write[l]),
      .alu_result         (alu_result[l]),
      .resp_valid         (resp_valid[l]),
      .resp_data          (resp_data[32*l +: 32]),
      .resp_tag           (resp_tag[TAGW*l +: TAGW]),
      .resp_write         (resp_write[l]),
      .resp_on_time       (resp_on_time[l]),
      .resp_row           (resp_row[l]),
      .resp_value         (resp_value[l]),
      .resp_taken         (resp_taken[l]),
      .held_slot          (held_slot),
      .held_taken         (held_taken[l]),
      .held_valid         (held_valid[l]),
      .held_next          (lane_held_next[l]),
      .held_row           (held_row[l]),
      .held_value         (held_value[l]),
      .req_valid          (req_valid[l]),
      .req_bits           (req_bits[REQW*l +: REQW]),
      .ctl_valid          (ctl_valid[l]),
      .ctl_taken          (ctl_taken[l]),
      .ctl_target         (ctl_target[10*l +: 10]),
      .ctl_slot           (ctl_slot[2*l +: 2]),
      .st_issued          (st_issued[l])
    );
  end

  assign held_next = lane_held_next[0] | lane_held_next[1];

  // ---------------------------------------------------------------- write port
  // One row per cycle. The ALU result of t+2 goes first, then load responses
  // (the on-time one leads), then held words. A response or held word of the
  // other lane joins the write when it targets the same row.
  logic       alu_any;
  logic [5:0] alu_row;
  logic       resp_any;
  logic       resp_odd_leads;
  logic [5:0] resp_lead_row;
  logic [3:0] held_any;
  logic       held_odd_leads;
  logic [5:0] held_lead_row;

  assign alu_any = alu_write[0] | alu_write[1];
  assign alu_row = {exec_q.regset, exec_q.rd};

  // ---------------------------------------------------------------- responses
  assign resp_any       = resp_write[0] | resp_write[1];
  assign resp_odd_leads = ~(resp_write[0] & resp_on_time[0])
                        & ((resp_write[1] & resp_on_time[1]) | ~resp_write[0]);
  assign resp_lead_row  = resp_odd_leads ? resp_row[1] : resp_row[0];

  for (genvar l = 0; l < 2; l++) begin : g_resp_take
    assign resp_taken[l] = ~alu_any & resp_write[l] & (resp_row[l] == resp_lead_row);
  end

  // ---------------------------------------------------------------- held words
  assign held_any = held_valid[0] | held_valid[1];

  always_comb begin
    casez (held_any)
      4'b???1: held_slot = 2'd0;
      4'b??10: held_slot = 2'd1;
      4'b?100: held_slot = 2'd2;
      default: held_slot = 2'd3;
    endcase
  end

  assign held_odd_leads = ~held_valid[0][held_slot];
  assign held_lead_row  = held_odd_leads ? held_row[1] : held_row[0];

  for (genvar l = 0; l < 2; l++) begin : g_held_take
    assign held_taken[l] = ~alu_any & ~resp_any & held_valid[l][held_slot]
                         & (held_row[l] == held_lead_row);
  end

  // ---------------------------------------------------------------- write pins (t+2, t+6)
  assign write_enable = ~rst & (alu_any | resp_any | (|held_any));

  always_comb begin
    if (alu_any) begin
      write_row = alu_row;
    end else if (resp_any) begin
      write_row = resp_lead_row;
    end else begin
      write_row = held_lead_row;
    end
  end

  // The ALU result is zero when no ALU write is due, so it joins the load
  // data through a single OR gate on its way to the data pins.
  for (genvar l = 0; l < 2; l++) begin : g_write_lane
    logic [31:0] late_value;

    assign late_value = (resp_any ? resp_value[l] : held_value[l]) & {32{~alu_any}};

    assign write_data[32*l +: 32] = alu_result[l] | late_value;
    assign write_mask[32*l +: 32] = {32{alu_write[l] | resp_taken[l] | held_taken[l]}};
  end

endmodule
