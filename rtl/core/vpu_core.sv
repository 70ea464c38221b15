// -----------------------------------------------------------------------------
// vpu_core.sv : fetch, decode, issue and scheduling of the lanes
// -----------------------------------------------------------------------------
module vpu_core
  import vpu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // issue register
  output logic [8*OPW-1:0]   issue_op,

  // clusters
  input  logic [15:0]        ctl_valid,
  input  logic [15:0]        ctl_taken,
  input  logic [16*10-1:0]   ctl_target,
  input  logic [16*2-1:0]    ctl_slot,
  input  logic [15:0]        st_issued,
  input  logic [15:0]        hold_busy,

  // scratchpad
  input  logic [3:0]         late_slot,
  input  logic [15:0]        st_done,
  input  logic [31:0]        st_done_regset,
  input  logic               pkt_new,
  input  logic [31:0]        pkt_info,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               pkt_drop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               pkt_sent,
  output logic               pkt_release,

  // control and buffer access
  input  logic               dispatch_enable,
  input  logic               ibuf_req,
  input  logic               ibuf_write,
  input  logic [9:0]         ibuf_addr,
  input  logic [31:0]        ibuf_wdata,
  output logic               ibuf_ack,
  output logic [31:0]        ibuf_rdata,

  // status
  output logic [4:0]         thread_faults,
  output logic [3:0]         resident,
  output logic               idle
);

  // ---------------------------------------------------------------- reset
  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // ---------------------------------------------------------------- capture registers
  logic [15:0]  outcome_valid;
  logic [15:0]  outcome_taken;
  logic [159:0] outcome_target;
  logic [31:0]  outcome_slot;
  logic [15:0]  store_issued;
  logic [15:0]  held_busy;
  logic [3:0]   late;
  logic [15:0]  store_done;
  logic [31:0]  store_done_regset;
  logic         packet_new;
  logic [31:0]  packet_new_info;
  logic         packet_sent;
  logic         enable;
  logic         buffer_req;
  logic         buffer_write;
  logic [9:0]   buffer_addr;
  logic [31:0]  buffer_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      outcome_valid <= '0;
      store_issued  <= '0;
      held_busy     <= '0;
      late          <= '0;
      store_done    <= '0;
      packet_new    <= 1'b0;
      packet_sent   <= 1'b0;
      enable        <= 1'b0;
      buffer_req    <= 1'b0;
    end else begin
      outcome_valid <= ctl_valid;
      store_issued  <= st_issued;
      held_busy     <= hold_busy;
      late          <= late_slot;
      store_done    <= st_done;
      packet_new    <= pkt_new;
      packet_sent   <= pkt_sent;
      enable        <= dispatch_enable;
      buffer_req    <= ibuf_req;
    end
  end

  always_ff @(posedge clk) begin
    outcome_taken     <= ctl_taken;
    outcome_target    <= ctl_target;
    outcome_slot      <= ctl_slot;
    store_done_regset <= st_done_regset;
    packet_new_info   <= pkt_info;
    buffer_write      <= ibuf_write;
    buffer_addr       <= ibuf_addr;
    buffer_wdata      <= ibuf_wdata;
  end

  // ---------------------------------------------------------------- barrel
  // In cycle E the scheduler decides the slot that issues at E+4, the issue
  // stage loads the register for the slot that issues at E+1.
  logic [1:0] slot_now;
  logic [1:0] view_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_now <= '0;
    end else begin
      slot_now <= slot_now + 2'd1;
    end
  end

  assign view_slot = slot_now + 2'd1;

  // The scheduler's context commands come in the second cycle of the
  // decision, one slot behind the counter
  assign command_slot = slot_now - 2'd1;

  // ---------------------------------------------------------------- nets between units
  logic [3:0]   fetch_enable;
  logic [31:0]  fetch_word;
  logic [3:0]   fetch_fall;
  logic [3:0]   fetch_redirect;
  logic [3:0]   apb_allow;

  logic [3:0]   dec_valid;
  logic [3:0]   dec_fall;
  logic [39:0]  dec_pc;
  logic [15:0]  dec_kind;
  logic [19:0]  dec_alu;
  logic [15:0]  dec_rs1;
  logic [15:0]  dec_rs2;
  logic [15:0]  dec_rd;
  logic [3:0]   dec_rd_write;
  logic [3:0]   dec_src2_imm;
  logic [3:0]   dec_src1_pc;
  logic [127:0] dec_imm;
  logic [11:0]  dec_funct3;
  logic [3:0]   dec_class_taken;
  logic [3:0]   dec_class_not;
  logic [7:0]   dec_info;
  logic [3:0]   dec_illegal;

  logic [15:0]  view_run;
  logic [15:0]  view_regset;
  logic [15:0]  soon_run;
  logic [15:0]  soon_buffer;
  logic [15:0]  soon_regset;
  logic [255:0] packet_info;
  logic         issue_late;

  logic [3:0]   now_consumed;
  logic [3:0]   now_control;
  logic [3:0]   now_quiet;
  logic [3:0]   now_fault;
  logic [3:0]   old_control;
  logic [39:0]  old_target;
  logic [3:0]   soon_control;
  logic [15:0]  soon_kind;
  logic [39:0]  soon_target;
  logic [3:0]   old_class_taken;
  logic [3:0]   old_class_not;
  logic [15:0]  old_regset;

  logic [63:0]  ctx_state;
  logic [95:0]  ctx_packet;
  logic [255:0] ctx_packet_hot;
  logic [31:0]  ctx_pend_valid;
  logic [319:0] ctx_pend_pc;
  logic [63:0]  ctx_pend_mask;
  logic [31:0]  ctx_pend_after;
  logic [31:0]  ctx_stores_zero;
  logic [31:0]  ctx_class;
  logic [191:0] ctx_stamp;
  logic [319:0] ctx_resume_pc;
  logic [63:0]  ctx_resume_mask;
  logic [31:0]  ctx_late;
  logic [3:0]   slot_held;
  logic [3:0]   slot_clear;
  logic [1:0]   command_slot;

  logic [7:0]   fill_valid;
  logic [15:0]  fill_regset;
  logic [31:0]  bound_word;
  logic         table_full;
  logic         table_nonempty;

  logic         packet_ready;
  logic [2:0]   packet_index;
  logic [9:0]   packet_entry;

  logic [15:0]  event_regset;
  logic [15:0]  cmd_regset;
  logic [15:0]  cmd_stop;
  logic [15:0]  cmd_fault;
  logic [7:0]   cmd_pend_write;
  logic [7:0]   cmd_pend_clear;
  logic [7:0]   cmd_pend_queue;
  logic [7:0]   cmd_pend_load;
  logic [79:0]  cmd_pend_pc;
  logic [15:0]  cmd_pend_mask;
  logic [7:0]   cmd_pend_after;
  logic [7:0]   cmd_suspend;
  logic [7:0]   cmd_barrier;
  logic [7:0]   cmd_class;
  logic [79:0]  cmd_resume_pc;
  logic [15:0]  cmd_resume_mask;
  logic [7:0]   cmd_regroup;
  logic [7:0]   cmd_dispatch;
  logic [5:0]   stamp;
  logic         regroup_fire;
  logic         bind_valid;
  logic [9:0]   bind_target;
  logic [9:0]   bind_next;
  logic         dispatch_fire;
  logic [7:0]   expect_valid;
  logic [79:0]  expect_pc;

  logic [15:0]  stop_lanes;
  logic [23:0]  stop_packet;

  // ---------------------------------------------------------------- units
  vpu_fetch u_fetch (
    .clk             (clk),
    .rst             (rst),
    .fetch_enable    (fetch_enable),
    .fetch_word      (fetch_word),
    .fetch_fall      (fetch_fall),
    .fetch_redirect  (fetch_redirect),
    .apb_allow       (apb_allow),
    .ibuf_req        (buffer_req),
    .ibuf_write      (buffer_write),
    .ibuf_addr       (buffer_addr),
    .ibuf_wdata      (buffer_wdata),
    .ibuf_ack        (ibuf_ack),
    .ibuf_rdata      (ibuf_rdata),
    .dec_valid       (dec_valid),
    .dec_fall        (dec_fall),
    .dec_pc          (dec_pc),
    .dec_kind        (dec_kind),
    .dec_alu         (dec_alu),
    .dec_rs1         (dec_rs1),
    .dec_rs2         (dec_rs2),
    .dec_rd          (dec_rd),
    .dec_rd_write    (dec_rd_write),
    .dec_src2_imm    (dec_src2_imm),
    .dec_src1_pc     (dec_src1_pc),
    .dec_imm         (dec_imm),
    .dec_funct3      (dec_funct3),
    .dec_class_taken (dec_class_taken),
    .dec_class_not   (dec_class_not),
    .dec_info        (dec_info),
    .dec_illegal     (dec_illegal)
  );

  vpu_issue u_issue (
    .clk             (clk),
    .rst             (rst),
    .issue_slot      (view_slot),
    .dec_valid       (dec_valid),
    .dec_fall        (dec_fall),
    .dec_pc          (dec_pc),
    .dec_kind        (dec_kind),
    .dec_alu         (dec_alu),
    .dec_rs1         (dec_rs1),
    .dec_rs2         (dec_rs2),
    .dec_rd          (dec_rd),
    .dec_rd_write    (dec_rd_write),
    .dec_src2_imm    (dec_src2_imm),
    .dec_src1_pc     (dec_src1_pc),
    .dec_imm         (dec_imm),
    .dec_funct3      (dec_funct3),
    .dec_class_taken (dec_class_taken),
    .dec_class_not   (dec_class_not),
    .dec_info        (dec_info),
    .dec_illegal     (dec_illegal),
    .view_run        (view_run),
    .view_regset     (view_regset),
    .soon_run        (soon_run),
    .soon_buffer     (soon_buffer),
    .soon_regset     (soon_regset),
    .ctx_packet      (ctx_packet),
    .packet_info     (packet_info),
    .late_slot       (late),
    .hold_busy       (held_busy),
    .issue_op        (issue_op),
    .issue_late      (issue_late),
    .slot_held       (slot_held),
    .slot_clear      (slot_clear),
    .now_consumed    (now_consumed),
    .now_control     (now_control),
    .now_quiet       (now_quiet),
    .now_fault       (now_fault),
    .old_control     (old_control),
    .old_target      (old_target),
    .old_class_taken (old_class_taken),
    .old_class_not   (old_class_not),
    .old_regset      (old_regset),
    .soon_control    (soon_control),
    .soon_kind       (soon_kind),
    .soon_target     (soon_target)
  );

  vpu_scheduler u_scheduler (
    .clk             (clk),
    .rst             (rst),
    .slot_now        (slot_now),
    .outcome_valid   (outcome_valid),
    .outcome_taken   (outcome_taken),
    .outcome_target  (outcome_target),
    .now_consumed    (now_consumed),
    .now_control     (now_control),
    .now_quiet       (now_quiet),
    .now_fault       (now_fault),
    .old_control     (old_control),
    .old_target      (old_target),
    .old_class_taken (old_class_taken),
    .old_class_not   (old_class_not),
    .soon_control    (soon_control),
    .soon_kind       (soon_kind),
    .soon_target     (soon_target),
    .ctx_state       (ctx_state),
    .ctx_packet_hot  (ctx_packet_hot),
    .ctx_pend_valid  (ctx_pend_valid),
    .ctx_pend_pc     (ctx_pend_pc),
    .ctx_pend_mask   (ctx_pend_mask),
    .ctx_pend_after  (ctx_pend_after),
    .ctx_stores_zero (ctx_stores_zero),
    .ctx_resume_pc   (ctx_resume_pc),
    .ctx_resume_mask (ctx_resume_mask),
    .fill_valid      (fill_valid),
    .fill_regset     (fill_regset),
    .bound_word      (bound_word),
    .table_full      (table_full),
    .table_nonempty  (table_nonempty),
    .packet_ready    (packet_ready),
    .packet_entry    (packet_entry),
    .dispatch_enable (enable),
    .fetch_enable    (fetch_enable),
    .fetch_word      (fetch_word),
    .fetch_fall      (fetch_fall),
    .fetch_redirect  (fetch_redirect),
    .apb_allow       (apb_allow),
    .view_run        (view_run),
    .view_regset     (view_regset),
    .soon_run        (soon_run),
    .soon_buffer     (soon_buffer),
    .soon_regset     (soon_regset),
    .event_regset    (event_regset),
    .cmd_regroup     (cmd_regroup),
    .cmd_dispatch    (cmd_dispatch),
    .regroup_fire    (regroup_fire),
    .dispatch_fire   (dispatch_fire),
    .cmd_regset      (cmd_regset),
    .cmd_stop        (cmd_stop),
    .cmd_fault       (cmd_fault),
    .cmd_pend_write  (cmd_pend_write),
    .cmd_pend_clear  (cmd_pend_clear),
    .cmd_pend_queue  (cmd_pend_queue),
    .cmd_pend_load   (cmd_pend_load),
    .cmd_pend_pc     (cmd_pend_pc),
    .cmd_pend_mask   (cmd_pend_mask),
    .cmd_pend_after  (cmd_pend_after),
    .cmd_suspend     (cmd_suspend),
    .cmd_barrier     (cmd_barrier),
    .cmd_class       (cmd_class),
    .cmd_resume_pc   (cmd_resume_pc),
    .cmd_resume_mask (cmd_resume_mask),
    .stamp           (stamp),
    .bind_valid      (bind_valid),
    .bind_target     (bind_target),
    .bind_next       (bind_next),
    .expect_valid    (expect_valid),
    .expect_pc       (expect_pc)
  );

  vpu_contexts u_contexts (
    .clk              (clk),
    .rst              (rst),
    .event_regset     (event_regset),
    .cmd_regroup      (cmd_regroup),
    .cmd_dispatch     (cmd_dispatch),
    .dispatch_packet  (packet_index),
    .cmd_regset       (cmd_regset),
    .cmd_stop         (cmd_stop),
    .cmd_pend_write   (cmd_pend_write),
    .cmd_pend_clear   (cmd_pend_clear),
    .cmd_pend_queue   (cmd_pend_queue),
    .cmd_pend_load    (cmd_pend_load),
    .cmd_pend_pc      (cmd_pend_pc),
    .cmd_pend_mask    (cmd_pend_mask),
    .cmd_pend_after   (cmd_pend_after),
    .cmd_suspend      (cmd_suspend),
    .cmd_barrier      (cmd_barrier),
    .cmd_class        (cmd_class),
    .cmd_resume_pc    (cmd_resume_pc),
    .cmd_resume_mask  (cmd_resume_mask),
    .stamp            (stamp),
    .cmd_slot         (command_slot),
    .slot_held        (slot_held),
    .slot_clear       (slot_clear),
    .st_issued        (store_issued),
    .st_issued_regset (old_regset),
    .st_done          (store_done),
    .st_done_regset   (store_done_regset),
    .ctx_state        (ctx_state),
    .ctx_packet       (ctx_packet),
    .ctx_packet_hot   (ctx_packet_hot),
    .ctx_pend_valid   (ctx_pend_valid),
    .ctx_pend_pc      (ctx_pend_pc),
    .ctx_pend_mask    (ctx_pend_mask),
    .ctx_pend_after   (ctx_pend_after),
    .ctx_stores_zero  (ctx_stores_zero),
    .ctx_class        (ctx_class),
    .ctx_stamp        (ctx_stamp),
    .ctx_resume_pc    (ctx_resume_pc),
    .ctx_resume_mask  (ctx_resume_mask),
    .ctx_late         (ctx_late),
    .stop_lanes       (stop_lanes),
    .stop_packet      (stop_packet)
  );

  vpu_status_table u_status_table (
    .clk            (clk),
    .rst            (rst),
    .ctx_state      (ctx_state),
    .ctx_class      (ctx_class),
    .ctx_stamp      (ctx_stamp),
    .ctx_resume_pc  (ctx_resume_pc),
    .ctx_late       (ctx_late),
    .regroup_fire   (regroup_fire),
    .bind_valid     (bind_valid),
    .bind_target    (bind_target),
    .bind_next      (bind_next),
    .fill_valid     (fill_valid),
    .fill_regset    (fill_regset),
    .bound_word     (bound_word),
    .table_full     (table_full),
    .table_nonempty (table_nonempty)
  );

  vpu_packet_table u_packet_table (
    .clk           (clk),
    .rst           (rst),
    .pkt_new       (packet_new),
    .pkt_info      (packet_new_info),
    .pkt_sent      (packet_sent),
    .pkt_release   (pkt_release),
    .dispatch_fire (dispatch_fire),
    .packet_ready  (packet_ready),
    .packet_index  (packet_index),
    .packet_entry  (packet_entry),
    .packet_info   (packet_info),
    .stop_lanes    (stop_lanes),
    .stop_packet   (stop_packet),
    .ctx_state     (ctx_state),
    .ctx_packet    (ctx_packet),
    .resident      (resident)
  );

  // ---------------------------------------------------------------- thread faults
  // Every fault of one decision is counted in the same cycle, because a
  // decision can fault sixteen lanes and one comes every cycle.
  logic [15:0] fault_lanes;
  logic [4:0]  faults_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_lanes <= '0;
    end else begin
      fault_lanes <= cmd_fault;
    end
  end

  always_comb begin
    faults_new = '0;
    for (int l = 0; l < LANES; l++) begin
      faults_new = faults_new + {4'd0, fault_lanes[l]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      thread_faults <= '0;
    end else begin
      thread_faults <= faults_new;
    end
  end

  // ---------------------------------------------------------------- status
  assign idle = (resident == 4'd0);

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

  // Outcomes arrive for the slot being decided
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (int l = 0; l < LANES; l++) begin
        if (outcome_valid[l]) begin
          assert (outcome_slot[2*l +: 2] == slot_now)
            else $error("lane %0d outcome for slot %0d in the decision of slot %0d", l, outcome_slot[2*l +: 2], slot_now);
        end
      end
    end
  end

  // A taken redirect reaches the issue register four edges after the top
  // outcome register, eight cycles after the branch issued and six after the
  // lane outcome, unless the slot is held for a late operation, the new path
  // starts with an illegal word or the pair joins a fragment in its load-use
  // bubble (below). The expectation comes from the second cycle of the
  // decision.
  logic [7:0]  expect_1;
  logic [7:0]  expect_2;
  logic [7:0]  expect_3;
  logic [79:0] expect_pc_1;
  logic [79:0] expect_pc_2;
  logic [79:0] expect_pc_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_1 <= '0;
      expect_2 <= '0;
      expect_3 <= '0;
    end else begin
      expect_1 <= expect_valid;
      expect_2 <= expect_1;
      expect_3 <= expect_2;
    end
    expect_pc_1 <= expect_pc;
    expect_pc_2 <= expect_pc_1;
    expect_pc_3 <= expect_pc_2;
  end

  // The turn after a load neither writes a register nor reads the load's destination
  logic [7:0]  load_1;
  logic [7:0]  load_2;
  logic [7:0]  load_3;
  logic [7:0]  load_4;
  logic [31:0] load_rd_1;
  logic [31:0] load_rd_2;
  logic [31:0] load_rd_3;
  logic [31:0] load_rd_4;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      load_1[p]           <= !rst && issue_op[OPW*p + OP_VALID] && issue_op[OPW*p + OP_KIND +: 4] == KIND_LOAD && issue_op[OPW*p + OP_RD_WRITE];
      load_rd_1[4*p +: 4] <= issue_op[OPW*p + OP_RD +: 4];
    end
    load_2    <= load_1;
    load_3    <= load_2;
    load_4    <= load_3;
    load_rd_2 <= load_rd_1;
    load_rd_3 <= load_rd_2;
    load_rd_4 <= load_rd_3;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (load_4[p] && issue_op[OPW*p + OP_VALID]) begin
          assert (!issue_op[OPW*p + OP_RD_WRITE] && issue_op[OPW*p + OP_RS1 +: 4] != load_rd_4[4*p +: 4] && issue_op[OPW*p + OP_RS2 +: 4] != load_rd_4[4*p +: 4])
            else $error("pair %0d uses the load result of its slot's previous turn", p);
        end
      end
    end
  end

  // A pair that joins a fragment of its slot at that fragment's next word
  // issues with the fragment. When another pair of the fragment loaded in the
  // slot's previous turn and the word writes a register or reads the load's
  // destination, the fragment's turn is a load-use bubble, and the joined
  // pair must issue at the slot's next turn instead. That turn reads the word
  // again as a sequential read, which an APB access to the buffer may take;
  // the pair then issues at the slot's turn after that.
  logic [3:0]  read_1;
  logic [7:0]  join_bubble;
  logic [7:0]  defer_1;
  logic [7:0]  defer_2;
  logic [7:0]  defer_3;
  logic [7:0]  defer_4;
  logic [7:0]  carried_1;
  logic [7:0]  carried_2;
  logic [7:0]  carried_3;
  logic [7:0]  carried_4;
  logic [79:0] defer_pc_1;
  logic [79:0] defer_pc_2;
  logic [79:0] defer_pc_3;
  logic [79:0] defer_pc_4;
  logic [7:0]  carry;

  always_ff @(posedge clk) begin
    read_1 <= dec_valid;
  end

  // A buffer read of the slot's turn is displaced when the turn asked for it,
  // no word came, and the buffer's cycle went to an APB access. The APB
  // answer is acknowledged three edges after the decision that gave it the
  // cycle, while the address is still held.
  logic [3:0] asked_1;
  logic [3:0] asked_2;
  logic [3:0] asked_3;
  logic [3:0] asked_4;
  logic       ack_1;
  logic [1:0] ack_buffer_1;
  logic [3:0] displaced;

  always_ff @(posedge clk) begin
    if (rst) begin
      asked_1 <= '0;
      asked_2 <= '0;
      asked_3 <= '0;
      asked_4 <= '0;
      ack_1   <= 1'b0;
    end else begin
      asked_1 <= fetch_enable;
      asked_2 <= asked_1;
      asked_3 <= asked_2;
      asked_4 <= asked_3;
      ack_1   <= ibuf_ack;
    end
    ack_buffer_1 <= buffer_addr[9:8];
  end

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      displaced[b] = asked_4[b] && !read_1[b] && ack_1 && ack_buffer_1 == b[1:0];
    end
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [9:0] pc;
      logic       held;
      pc   = expect_pc_3[10*p +: 10];
      held = 1'b0;
      for (int q = 0; q < PAIRS; q++) begin
        logic [OPW-1:0] op;
        logic           uses;
        op   = issue_op[OPW*q +: OPW];
        uses = op[OP_RD_WRITE] || op[OP_RS1 +: 4] == load_rd_4[4*q +: 4] || op[OP_RS2 +: 4] == load_rd_4[4*q +: 4];
        if (q != p && load_4[q] && !op[OP_VALID] && op[OP_PC +: 10] == pc && uses) begin
          held = 1'b1;
        end
      end
      join_bubble[p] = held && read_1[pc[9:8]] && !issue_op[OPW*p + OP_VALID] && issue_op[OPW*p + OP_PC +: 10] == pc;
      // a deferred pair whose turn lost its read is carried to the slot's next turn, once
      carry[p]       = defer_4[p] && !carried_4[p] && !issue_late && !now_fault[defer_pc_4[10*p + 8 +: 2]] &&
                       displaced[defer_pc_4[10*p + 8 +: 2]] && !issue_op[OPW*p + OP_VALID];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      defer_1   <= '0;
      defer_2   <= '0;
      defer_3   <= '0;
      defer_4   <= '0;
      carried_1 <= '0;
      carried_2 <= '0;
      carried_3 <= '0;
      carried_4 <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        defer_1[p] <= carry[p] ||
                      (expect_3[p] && join_bubble[p] && !issue_late && !now_fault[expect_pc_3[10*p + 8 +: 2]]);
      end
      defer_2   <= defer_1;
      defer_3   <= defer_2;
      defer_4   <= defer_3;
      carried_1 <= carry;
      carried_2 <= carried_1;
      carried_3 <= carried_2;
      carried_4 <= carried_3;
    end
    for (int p = 0; p < PAIRS; p++) begin
      defer_pc_1[10*p +: 10] <= carry[p] ? defer_pc_4[10*p +: 10] : expect_pc_3[10*p +: 10];
    end
    defer_pc_2 <= defer_pc_1;
    defer_pc_3 <= defer_pc_2;
    defer_pc_4 <= defer_pc_3;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (expect_3[p] && !join_bubble[p] && !issue_late && !now_fault[expect_pc_3[10*p + 8 +: 2]]) begin
          assert (issue_op[OPW*p + OP_VALID] && issue_op[OPW*p + OP_PC +: 10] == expect_pc_3[10*p +: 10])
            else $error("pair %0d redirect to %h not issued within eight cycles", p, expect_pc_3[10*p +: 10]);
        end
        if (defer_4[p] && !carry[p] && !issue_late && !now_fault[defer_pc_4[10*p + 8 +: 2]]) begin
          assert (issue_op[OPW*p + OP_VALID] && issue_op[OPW*p + OP_PC +: 10] == defer_pc_4[10*p +: 10])
            else $error("pair %0d redirect to %h not issued in the slot's turn that reads the word after its fragment's load-use bubble", p, defer_pc_4[10*p +: 10]);
        end
      end
    end
  end
`endif

endmodule
