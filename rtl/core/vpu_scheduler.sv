// -----------------------------------------------------------------------------
// vpu_scheduler.sv : slot state, fragments and slot decisions
// -----------------------------------------------------------------------------
module vpu_scheduler
  import vpu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [1:0]    slot_now,

  // outcome of the deciding slot's turn before last, captured
  input  logic [15:0]   outcome_valid,
  input  logic [15:0]   outcome_taken,
  input  logic [159:0]  outcome_target,

  // turn records
  input  logic [3:0]    now_consumed,
  input  logic [3:0]    now_control,
  input  logic [3:0]    now_quiet,
  input  logic [3:0]    now_fault,
  input  logic [3:0]    old_control,
  input  logic [39:0]   old_target,
  input  logic [3:0]    old_class_taken,
  input  logic [3:0]    old_class_not,
  input  logic [3:0]    soon_control,
  input  logic [15:0]   soon_kind,
  input  logic [39:0]   soon_target,

  // contexts
  input  logic [63:0]   ctx_state,
  input  logic [255:0]  ctx_packet_hot,
  input  logic [31:0]   ctx_pend_valid,
  input  logic [319:0]  ctx_pend_pc,
  input  logic [63:0]   ctx_pend_mask,
  input  logic [31:0]   ctx_pend_after,
  input  logic [31:0]   ctx_stores_zero,
  input  logic [319:0]  ctx_resume_pc,
  input  logic [63:0]   ctx_resume_mask,

  // status table
  input  logic [7:0]    fill_valid,
  input  logic [15:0]   fill_regset,
  input  logic [31:0]   bound_word,
  input  logic          table_full,
  input  logic          table_nonempty,

  // packet table
  input  logic          packet_ready,
  input  logic [9:0]    packet_entry,
  input  logic          dispatch_enable,

  // fetch request
  output logic [3:0]    fetch_enable,
  output logic [31:0]   fetch_word,
  output logic [3:0]    fetch_fall,
  output logic [3:0]    fetch_redirect,
  output logic [3:0]    apb_allow,

  // pairs of the slot at the issue stage and of the slot after it
  output logic [15:0]   view_run,
  output logic [15:0]   view_regset,
  output logic [15:0]   soon_run,
  output logic [15:0]   soon_buffer,
  output logic [15:0]   soon_regset,

  // dispatch and regroup commands, at the decision
  output logic [15:0]   event_regset,
  output logic [7:0]    cmd_regroup,
  output logic [7:0]    cmd_dispatch,
  output logic          regroup_fire,
  output logic          dispatch_fire,

  // context commands of a running turn, one cycle after the decision
  output logic [15:0]   cmd_regset,
  output logic [15:0]   cmd_stop,
  output logic [15:0]   cmd_fault,
  output logic [7:0]    cmd_pend_write,
  output logic [7:0]    cmd_pend_clear,
  output logic [7:0]    cmd_pend_queue,
  output logic [7:0]    cmd_pend_load,
  output logic [79:0]   cmd_pend_pc,
  output logic [15:0]   cmd_pend_mask,
  output logic [7:0]    cmd_pend_after,
  output logic [7:0]    cmd_suspend,
  output logic [7:0]    cmd_barrier,
  output logic [7:0]    cmd_class,
  output logic [79:0]   cmd_resume_pc,
  output logic [15:0]   cmd_resume_mask,
  output logic [5:0]    stamp,

  // binding request, one cycle after the decision
  output logic          bind_valid,
  output logic [9:0]    bind_target,
  output logic [9:0]    bind_next,

  // redirects expected at the issue register, one cycle after the decision
  output logic [7:0]    expect_valid,
  output logic [79:0]   expect_pc
);

  localparam logic [1:0] CTX_FREE = 2'd0;

  // ---------------------------------------------------------------- slot state
  // The four slots' states rotate through a ring, one stage a cycle. Stage 0
  // is the deciding slot, stage 3 holds it unchanged for the cycle in which
  // its new state is completed, and that state enters at stage 2. Stage 1 is
  // the slot at the issue stage, which is also decided next. A waiting pair
  // keeps its own word, because pairs of different packets can wait at
  // different words of one buffer, and such a slot is marked mixed. A pair
  // with a pending entry and no waiting lane keeps a queued jump's word and
  // one-past flag there instead.
  logic [7:0]  ring_here        [4];
  logic [15:0] ring_run         [4];
  logic [15:0] ring_buffer      [4];
  logic [15:0] ring_regset      [4];
  logic [15:0] ring_wait        [4];
  logic [15:0] ring_wait_buffer [4];
  logic [31:0] ring_pc          [3];
  logic        ring_wait_mixed  [4];
  logic [63:0] ring_wait_pc     [4];
  logic [7:0]  ring_wait_after  [4];

  logic [15:0] run;
  logic [15:0] regset;
  logic [31:0] pc;

  assign run    = ring_run[0];
  assign regset = ring_regset[0];
  assign pc     = ring_pc[0];

  // ---------------------------------------------------------------- decision held for its second cycle
  logic        late_regroup;
  logic        late_dispatch;
  logic        late_launch;
  logic        late_pass;
  logic        late_barrier;
  logic        late_running;
  logic        late_free;
  logic [3:0]  late_redirect;
  logic [3:0]  late_sync;
  logic [3:0]  late_stop;
  logic [3:0]  late_any_taken;
  logic [3:0]  late_divided;
  logic [3:0]  late_same;
  logic [3:0]  late_move;
  logic [3:0]  late_park;
  logic [3:0]  late_fault;
  logic [3:0]  late_class_taken;
  logic [3:0]  late_class_not;
  logic [39:0] late_target;
  logic [15:0] late_lane_taken;
  logic [15:0] late_jalr_lane;
  logic [159:0] late_lane_target;
  logic [7:0]  late_suspends;
  logic [7:0]  late_branches;
  logic [31:0] late_seq_word;
  logic [3:0]  late_consumed;
  logic [7:0]  late_wait_clash;
  logic [7:0]  late_wait_apart;
  logic [31:0] late_pc;
  logic [7:0]  late_fill_valid;
  logic [15:0] late_fill_regset;
  logic [15:0] late_free_regset;
  logic [1:0]  late_entry_buffer;
  logic [7:0]  late_launch_group;
  logic [1:0]  late_launch_buffer;

  // ---------------------------------------------------------------- facts of the next slot
  // Everything of a decision that does not depend on the captured outcome is
  // worked out one cycle early from ring stage 1 and record stage 3, so that
  // the outcome meets only a short cone before the buffer address registers.
  logic [3:0]  ahead_follow;
  logic [3:0]  ahead_redirect;
  logic [3:0]  ahead_branchy;
  logic [3:0]  ahead_jalr;
  logic [3:0]  ahead_sync;
  logic [3:0]  ahead_stop;
  logic [3:0]  ahead_same;
  logic [3:0]  ahead_hit;
  logic [7:0]  ahead_suspends;
  logic [7:0]  ahead_branches;
  logic [63:0] ahead_counted;
  logic [63:0] ahead_reference;
  logic [15:0] ahead_jalr_lane;
  logic [31:0] ahead_pc_next;

  always_ff @(posedge clk) begin
    logic [15:0] run_1;
    logic [15:0] buffer_1;
    logic [15:0] wait_1;
    logic [31:0] pc_1;
    logic [3:0]  follow_1;
    logic [3:0]  redirect_1;
    logic [3:0]  sus_1;
    logic [3:0]  jalr_1;
    logic [3:0]  branchy_1;
    logic [3:0]  same_1;
    logic [7:0]  suspends_1;
    logic [7:0]  branches_1;
    logic [3:0]  hit_1;
    logic [63:0] reference_1;
    logic [3:0]  found_1;

    run_1    = ring_run[1];
    buffer_1 = ring_buffer[1];
    wait_1   = ring_wait[1];
    pc_1     = ring_pc[1];

    follow_1 = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (run_1[2*p +: 2] != 2'b00) begin
        follow_1[buffer_1[2*p +: 2]] = 1'b1;
      end
    end

    for (int b = 0; b < BUFFERS; b++) begin
      logic [3:0] kind;
      kind          = soon_kind[4*b +: 4];
      redirect_1[b] = follow_1[b] && soon_control[b];
      sus_1[b]      = kind == KIND_SUS;
      jalr_1[b]     = kind == KIND_JALR;
      branchy_1[b]  = kind == KIND_BRANCH || kind == KIND_JAL || kind == KIND_JALR || kind == KIND_SUS;
      same_1[b]     = soon_target[10*b + 8 +: 2] == b[1:0];
      ahead_sync[b] <= kind == KIND_SYNC;
      ahead_stop[b] <= kind == KIND_STOP;
    end

    // A sus takes its target from the instruction, so its suspension does not
    // wait for the lanes' targets
    for (int p = 0; p < PAIRS; p++) begin
      logic [1:0] b;
      logic       involved;
      b             = buffer_1[2*p +: 2];
      involved      = run_1[2*p +: 2] != 2'b00 && redirect_1[b];
      suspends_1[p] = involved && sus_1[b] && !same_1[b] && wait_1[2*p +: 2] == 2'b00;
      branches_1[p] = involved && branchy_1[b] && !suspends_1[p];
    end

    // The lowest running lane of a fragment gives its jalr target
    reference_1 = '0;
    found_1     = '0;
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] b;
      b = buffer_1[2*(l/2) +: 2];
      if (run_1[l] && !found_1[b]) begin
        reference_1[16*b + l] = 1'b1;
        found_1[b]            = 1'b1;
      end
    end

    hit_1 = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int f = 0; f < BUFFERS; f++) begin
        if (soon_control[f] && (f == b || soon_target[10*f + 8 +: 2] == b[1:0] || soon_kind[4*f +: 4] == KIND_JALR)) begin
          hit_1[b] = 1'b1;
        end
      end
    end

    for (int l = 0; l < LANES; l++) begin
      logic [1:0] b;
      b = buffer_1[2*(l/2) +: 2];
      for (int f = 0; f < BUFFERS; f++) begin
        ahead_counted[16*f + l] <= run_1[l] && b == f[1:0] && branches_1[l/2];
      end
      ahead_jalr_lane[l] <= run_1[l] && redirect_1[b] && jalr_1[b];
    end

    for (int b = 0; b < BUFFERS; b++) begin
      ahead_pc_next[8*b +: 8] <= pc_1[8*b +: 8] + 8'd1;
    end

    ahead_follow    <= follow_1;
    ahead_redirect  <= redirect_1;
    ahead_branchy   <= branchy_1;
    ahead_jalr      <= jalr_1;
    ahead_same      <= same_1;
    ahead_hit       <= hit_1;
    ahead_suspends  <= suspends_1;
    ahead_branches  <= branches_1;
    ahead_reference <= reference_1;
  end

  // ---------------------------------------------------------------- free contexts
  logic [7:0]  pair_has_free;
  logic [15:0] free_regset;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_has_free[p]      = 1'b0;
      free_regset[2*p +: 2] = 2'd0;
      for (int r = REGSETS - 1; r >= 0; r--) begin
        if (ctx_state[2*(4*p + r) +: 2] == CTX_FREE) begin
          pair_has_free[p]      = 1'b1;
          free_regset[2*p +: 2] = r[1:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------- slot steps, a cycle ahead
  // Launch and pass depend only on the slot's own state and contexts, which
  // its last decision finished writing before this cycle. A store count that
  // falls in the cycle before the decision is seen at the next turn. Words
  // picked by a variable index are written through a compare per buffer,
  // because a variable offset turns into a negative shift that netlist
  // simulation misreads.
  logic        ahead_any_run;
  logic        ahead_free;
  logic        ahead_launch;
  logic        ahead_pass;
  logic        ahead_barrier;
  logic [7:0]  ahead_launch_group;
  logic [9:0]  ahead_launch_word;
  logic [3:0]  ahead_step_reads;
  logic [31:0] ahead_step_pc;
  logic [23:0] ahead_packet;

  always_ff @(posedge clk) begin
    logic [7:0]  here_1;
    logic [15:0] run_1;
    logic [15:0] wait_1;
    logic [15:0] wait_buffer_1;
    logic [15:0] regset_1;
    logic        wait_mixed_1;
    logic [63:0] wait_pc_1;
    logic [31:0] wait_word_1;
    logic [31:0] pc_1;
    logic [7:0]  pend_valid_1;
    logic [79:0] pend_pc_1;
    logic [15:0] pend_mask_1;
    logic [7:0]  stores_zero_1;
    logic        any_run_1;
    logic        any_pend_1;
    logic        any_wait_1;
    logic        launch_1;
    logic        pass_1;
    logic        barrier_1;
    logic        waits_1;
    logic [7:0]  packets_1;
    logic        outside_1;
    logic [9:0]  launch_pc_1;
    logic [7:0]  group_1;
    logic [3:0]  reads_1;
    logic [31:0] step_pc_1;

    here_1        = ring_here[1];
    run_1         = ring_run[1];
    wait_1        = ring_wait[1];
    wait_buffer_1 = ring_wait_buffer[1];
    regset_1      = ring_regset[1];
    wait_mixed_1  = ring_wait_mixed[1];
    wait_pc_1     = ring_wait_pc[1];
    pc_1          = ring_pc[1];

    for (int p = 0; p < PAIRS; p++) begin
      logic [4:0] k;
      k                     = {p[2:0], regset_1[2*p +: 2]};
      pend_valid_1[p]       = ctx_pend_valid[k];
      pend_pc_1[10*p +: 10] = ctx_pend_pc[10*k +: 10];
      pend_mask_1[2*p +: 2] = ctx_pend_mask[2*k +: 2];
      stores_zero_1[p]      = ctx_stores_zero[k];
    end

    // A barrier holds every thread of a packet. The slot passes it in place
    // only when no context of its packets is in use outside the slot and it
    // is not mixed, and otherwise parks its waiting pairs, which frees the
    // slot.
    packets_1 = '0;
    for (int p = 0; p < PAIRS; p++) begin
      logic [4:0] k;
      k = {p[2:0], regset_1[2*p +: 2]};
      if (here_1[p]) begin
        packets_1 = packets_1 | ctx_packet_hot[8*k +: 8];
      end
    end
    outside_1 = 1'b0;
    for (int k = 0; k < PAIRS * REGSETS; k++) begin
      logic mine;
      mine = here_1[k / REGSETS] && regset_1[2*(k / REGSETS) +: 2] == k[1:0];
      if (ctx_state[2*k +: 2] != CTX_FREE && !mine && (ctx_packet_hot[8*k +: 8] & packets_1) != '0) begin
        outside_1 = 1'b1;
      end
    end

    any_run_1  = run_1 != '0;
    any_pend_1 = (here_1 & pend_valid_1) != '0;
    any_wait_1 = wait_1 != '0;
    launch_1   = here_1 != '0 && !any_run_1 && any_pend_1;
    waits_1    = here_1 != '0 && !any_run_1 && !any_pend_1 && any_wait_1;
    pass_1     = waits_1 && !outside_1 && !wait_mixed_1 && (here_1 & ~stores_zero_1) == '0;
    barrier_1  = waits_1 && (outside_1 || wait_mixed_1);

    launch_pc_1 = '0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (here_1[p] && pend_valid_1[p]) begin
        launch_pc_1 = pend_pc_1[10*p +: 10];
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      group_1[p] = here_1[p] && pend_valid_1[p] && pend_pc_1[10*p +: 10] == launch_pc_1;
    end

    // A slot passes only when the waiting words of each buffer agree, so
    // ORing them gives the word
    wait_word_1 = '0;
    for (int p = 0; p < PAIRS; p++) begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (wait_1[2*p +: 2] != 2'b00 && wait_buffer_1[2*p +: 2] == b[1:0]) begin
          wait_word_1[8*b +: 8] = wait_word_1[8*b +: 8] | wait_pc_1[8*p +: 8];
        end
      end
    end

    reads_1   = '0;
    step_pc_1 = pc_1;
    if (launch_1) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (group_1[p] && pend_mask_1[2*p +: 2] != 2'b00) begin
          reads_1[launch_pc_1[9:8]] = 1'b1;
        end
      end
      for (int b = 0; b < BUFFERS; b++) begin
        if (launch_pc_1[9:8] == b[1:0]) begin
          step_pc_1[8*b +: 8] = launch_pc_1[7:0];
        end
      end
    end else if (waits_1) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (wait_1[2*p +: 2] != 2'b00) begin
          reads_1[wait_buffer_1[2*p +: 2]] = 1'b1;
        end
      end
      for (int b = 0; b < BUFFERS; b++) begin
        if (reads_1[b]) begin
          step_pc_1[8*b +: 8] = wait_word_1[8*b +: 8];
        end
      end
    end

    if (rst) begin
      ahead_any_run <= 1'b0;
      ahead_free    <= 1'b0;
      ahead_launch  <= 1'b0;
      ahead_pass    <= 1'b0;
      ahead_barrier <= 1'b0;
    end else begin
      ahead_any_run <= any_run_1;
      ahead_free    <= !any_run_1 && !any_pend_1 && !any_wait_1;
      ahead_launch  <= launch_1;
      ahead_pass    <= pass_1;
      ahead_barrier <= barrier_1;
    end

    // Packet of each pair, as an index, for the sync word check
    for (int p = 0; p < PAIRS; p++) begin
      logic [4:0] k;
      logic [2:0] index;
      k     = {p[2:0], regset_1[2*p +: 2]};
      index = '0;
      for (int i = 0; i < 8; i++) begin
        if (ctx_packet_hot[8*k + i]) begin
          index = index | i[2:0];
        end
      end
      ahead_packet[3*p +: 3] <= index;
    end

    ahead_launch_group <= group_1;
    ahead_launch_word  <= launch_pc_1;
    // The words of a pass are worked out for every waiting slot, and only its
    // reads wait for the barrier and store tests
    ahead_step_reads   <= (launch_1 || pass_1) ? reads_1 : '0;
    ahead_step_pc      <= step_pc_1;
  end

  // ---------------------------------------------------------------- outcome of the turn before last
  logic [15:0] lane_taken;
  logic [39:0] jalr_reference;
  logic [15:0] counted_taken;
  logic [39:0] target;
  logic [7:0]  target_buffer;
  logic [3:0]  same;
  logic [3:0]  any_taken;
  logic [3:0]  divided;
  logic [31:0] seq_word;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      jalr_reference[10*b +: 10] = '0;
      for (int l = 0; l < LANES; l++) begin
        jalr_reference[10*b +: 10] = jalr_reference[10*b +: 10] | (outcome_target[10*l +: 10] & {10{ahead_reference[16*b + l]}});
      end
    end

    for (int l = 0; l < LANES; l++) begin
      lane_taken[l]    = outcome_valid[l] && outcome_taken[l] && run[l];
      counted_taken[l] = outcome_valid[l] && outcome_taken[l];
    end

    // Every running lane reports the jalr it executed and the reference lane
    // always agrees with itself, so a jalr fragment is taken exactly when its
    // reference lane is. The lanes' comparison is left to the second cycle of
    // the decision.
    for (int b = 0; b < BUFFERS; b++) begin
      logic [15:0] counted;
      counted                 = ahead_jalr[b] ? ahead_reference[16*b +: 16] : ahead_counted[16*b +: 16];
      target[10*b +: 10]      = ahead_jalr[b] ? jalr_reference[10*b +: 10] : old_target[10*b +: 10];
      target_buffer[2*b +: 2] = target[10*b + 8 +: 2];
      same[b]                 = ahead_jalr[b] ? target_buffer[2*b +: 2] == b[1:0] : ahead_same[b];
      any_taken[b]            = (counted_taken & counted) != '0;
      divided[b]              = (~counted_taken & ahead_counted[16*b +: 16]) != '0;
      seq_word[8*b +: 8]      = now_consumed[b] ? ahead_pc_next[8*b +: 8] : pc[8*b +: 8];
    end
  end

  // ---------------------------------------------------------------- target buffer of taken lanes
  // A fragment takes a free buffer in buffer order, or joins the fragment
  // that follows it when that fragment's next word is exactly the target.
  logic [3:0]  wants;
  logic [3:0]  claim;
  logic [3:0]  merge;
  logic [3:0]  move;
  logic [3:0]  park;
  logic [3:0]  claimed;
  logic [3:0]  merged_into;
  logic [31:0] claim_word;
  logic [31:0] normal_pc;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      logic [1:0] q;
      q        = target_buffer[2*b +: 2];
      wants[b] = ahead_redirect[b] && ahead_branchy[b] && any_taken[b] && !same[b];
      merge[b] = wants[b] && ahead_follow[q] && !old_control[q] && !now_control[q] && seq_word[8*q +: 8] == target[10*b +: 8];
    end

    for (int b = 0; b < BUFFERS; b++) begin
      logic [1:0] q;
      logic       beaten;
      q      = target_buffer[2*b +: 2];
      beaten = 1'b0;
      for (int f = 0; f < b; f++) begin
        if (wants[f] && !ahead_follow[target_buffer[2*f +: 2]] && target_buffer[2*f +: 2] == q) begin
          beaten = 1'b1;
        end
      end
      claim[b] = wants[b] && !ahead_follow[q] && !beaten;
      move[b]  = claim[b] || merge[b];
      park[b]  = wants[b] && !move[b];
    end

    claimed     = '0;
    merged_into = '0;
    claim_word  = pc;
    for (int b = 0; b < BUFFERS; b++) begin
      if (claim[b]) begin
        claimed[target_buffer[2*b +: 2]] = 1'b1;
        for (int q = 0; q < BUFFERS; q++) begin
          if (target_buffer[2*b +: 2] == q[1:0]) begin
            claim_word[8*q +: 8] = target[10*b +: 8];
          end
        end
      end
      if (merge[b]) begin
        merged_into[target_buffer[2*b +: 2]] = 1'b1;
      end
    end

    normal_pc = seq_word;
    for (int b = 0; b < BUFFERS; b++) begin
      if (ahead_redirect[b] && ahead_branchy[b] && same[b] && any_taken[b]) begin
        normal_pc[8*b +: 8] = target[10*b +: 8];
      end
      if (claimed[b]) begin
        normal_pc[8*b +: 8] = claim_word[8*b +: 8];
      end
    end
  end

  // ---------------------------------------------------------------- slot events
  // Dispatch and regroup share the packets, contexts and rows with the other
  // slots, so they are decided in the cycle itself.
  logic       any_run;
  logic       others_free;
  logic       dispatch_ready;
  logic       regroup_go;
  logic       dispatch_go;
  logic       event_any;

  // A packet that can be dispatched is registered a cycle early, together with
  // its entry word. Only a dispatch takes packets and free contexts away, so
  // the register is cleared by one, and a packet or context that becomes
  // ready is seen a cycle later.
  logic       ready_held;
  logic [9:0] entry_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= packet_ready && dispatch_enable && pair_has_free == 8'hFF && !dispatch_go;
    end
    entry_held <= packet_entry;
  end

  // Stage 3 holds the previous slot before its decision took effect, so a
  // dispatch or regroup made there counts as occupied
  assign any_run        = ahead_any_run;
  assign others_free    = ring_here[1] == '0 && ring_here[2] == '0 && ring_here[3] == '0 && !late_regroup && !late_dispatch;
  assign dispatch_ready = ready_held;
  assign regroup_go     = ahead_free && (table_full || (table_nonempty && others_free && !dispatch_ready));
  assign dispatch_go    = ahead_free && !regroup_go && dispatch_ready;
  assign event_any      = regroup_go || dispatch_go || ahead_launch || ahead_pass;

  // ---------------------------------------------------------------- regrouped iteration
  logic [15:0] regroup_run;
  logic [15:0] regroup_buffer;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [4:0] k;
      k                        = {p[2:0], fill_regset[2*p +: 2]};
      regroup_run[2*p +: 2]    = fill_valid[p] ? ctx_resume_mask[2*k +: 2] : 2'b00;
      regroup_buffer[2*p +: 2] = ctx_resume_pc[10*k + 8 +: 2];
    end
  end

  // ---------------------------------------------------------------- buffers and words of an event
  logic [3:0]  event_reads;
  logic [31:0] event_pc;

  always_comb begin
    event_reads = ahead_step_reads;
    event_pc    = ahead_step_pc;
    if (regroup_go) begin
      event_reads = '0;
      for (int p = 0; p < PAIRS; p++) begin
        if (regroup_run[2*p +: 2] != 2'b00) begin
          event_reads[regroup_buffer[2*p +: 2]] = 1'b1;
        end
      end
      event_pc = bound_word;
    end else if (dispatch_go) begin
      event_reads                  = '0;
      event_reads[entry_held[9:8]] = 1'b1;
      event_pc                     = pc;
      for (int b = 0; b < BUFFERS; b++) begin
        if (entry_held[9:8] == b[1:0]) begin
          event_pc[8*b +: 8] = entry_held[7:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------- fetch request
  // Turns after a sus, sync or stop read nothing, so that those paths resume
  // exactly one word after the instruction. On a running turn a buffer is
  // read if it was followed or is newly taken. One left by all its pairs is
  // read once more and its word is never issued.
  logic [3:0] reads;
  logic [3:0] quiet;
  logic [3:0] normal_turn;

  always_comb begin
    normal_turn = {4{any_run && !event_any}};
    reads       = any_run ? ahead_follow | claimed : event_reads;
    quiet       = normal_turn & now_quiet;
  end

  assign fetch_enable   = reads & ~quiet;
  assign fetch_word     = any_run ? normal_pc : event_pc;
  assign fetch_fall     = normal_turn & now_control & ~now_quiet;
  assign fetch_redirect = reads & ~quiet & ({4{event_any}} | (normal_turn & (ahead_redirect | claimed | merged_into)));
  assign apb_allow      = ~ahead_hit & ~{4{event_any}};

  // ---------------------------------------------------------------- dispatch and regroup commands
  assign event_regset  = regroup_go ? fill_regset : free_regset;
  assign cmd_regroup   = fill_valid & {8{regroup_go}};
  assign cmd_dispatch  = {8{dispatch_go}};
  assign regroup_fire  = regroup_go;
  assign dispatch_fire = dispatch_go;

  // ---------------------------------------------------------------- sync words of a packet
  // A pair may wait in a buffer only at the word at which the waiting pairs of
  // its own packet wait there. Pairs of other packets waiting at another word
  // make the slot mixed.
  logic [7:0]  wait_differs;
  logic [7:0]  wait_clash;
  logic [3:0]  wait_other;
  logic [7:0]  wait_apart;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [1:0] b;
      b               = ring_wait_buffer[0][2*p +: 2];
      wait_differs[p] = ring_wait[0][2*p +: 2] != 2'b00 && ring_wait_pc[0][8*p +: 8] != seq_word[8*b +: 8];
    end
    for (int p = 0; p < PAIRS; p++) begin
      wait_clash[p] = 1'b0;
      for (int q = 0; q < PAIRS; q++) begin
        logic same_buffer;
        logic same_packet;
        same_buffer = ring_wait_buffer[0][2*q +: 2] == ring_buffer[0][2*p +: 2];
        same_packet = ahead_packet[3*p +: 3] == ahead_packet[3*q +: 3];
        if (wait_differs[q] && same_buffer && same_packet) begin
          wait_clash[p] = 1'b1;
        end
      end
    end
    wait_other = '0;
    for (int q = 0; q < PAIRS; q++) begin
      if (wait_differs[q]) begin
        wait_other[ring_wait_buffer[0][2*q +: 2]] = 1'b1;
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      wait_apart[p] = wait_other[ring_buffer[0][2*p +: 2]];
    end
  end

  // ---------------------------------------------------------------- second cycle inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      late_regroup  <= 1'b0;
      late_dispatch <= 1'b0;
      late_launch   <= 1'b0;
      late_pass     <= 1'b0;
      late_barrier  <= 1'b0;
      late_running  <= 1'b0;
      late_free     <= 1'b0;
    end else begin
      late_regroup  <= regroup_go;
      late_dispatch <= dispatch_go;
      late_launch   <= ahead_launch;
      late_pass     <= ahead_pass;
      late_barrier  <= ahead_barrier;
      late_running  <= any_run;
      late_free     <= ahead_free && !event_any;
    end
    late_redirect      <= ahead_redirect;
    late_sync          <= ahead_sync;
    late_stop          <= ahead_stop;
    late_any_taken     <= any_taken;
    late_divided       <= divided;
    late_same          <= same;
    late_move          <= move;
    late_park          <= park;
    late_fault         <= now_fault;
    late_class_taken   <= old_class_taken;
    late_class_not     <= old_class_not;
    late_target        <= target;
    late_lane_taken    <= lane_taken;
    late_jalr_lane     <= ahead_jalr_lane;
    late_lane_target   <= outcome_target;
    late_suspends      <= ahead_suspends;
    late_branches      <= ahead_branches;
    late_seq_word      <= seq_word;
    late_consumed      <= now_consumed;
    late_wait_clash    <= wait_clash;
    late_wait_apart    <= wait_apart;
    late_pc            <= fetch_word;
    late_fill_valid    <= fill_valid;
    late_fill_regset   <= fill_regset;
    late_free_regset   <= free_regset;
    late_entry_buffer  <= entry_held[9:8];
    late_launch_group  <= ahead_launch_group;
    late_launch_buffer <= ahead_launch_word[9:8];
  end

  // ---------------------------------------------------------------- second cycle: the slot in stage 3
  logic [7:0]  held_here;
  logic [15:0] held_run;
  logic [15:0] held_buffer;
  logic [15:0] held_regset;
  logic [15:0] held_wait;
  logic [15:0] held_wait_buffer;
  logic        held_wait_mixed;
  logic [63:0] held_wait_pc;
  logic [7:0]  held_wait_after;

  assign held_wait_after  = ring_wait_after[3];
  assign held_here        = ring_here[3];
  assign held_run         = ring_run[3];
  assign held_buffer      = ring_buffer[3];
  assign held_regset      = ring_regset[3];
  assign held_wait        = ring_wait[3];
  assign held_wait_buffer = ring_wait_buffer[3];
  assign held_wait_mixed  = ring_wait_mixed[3];
  assign held_wait_pc     = ring_wait_pc[3];

  // Pending entries of a slot change only through its own decisions, so the
  // lookup gives the same answer in both cycles of a decision
  logic [7:0]  held_pend_valid;
  logic [79:0] held_pend_pc;
  logic [15:0] held_pend_mask;
  logic [7:0]  held_pend_after;
  logic [15:0] held_regroup_run;
  logic [15:0] held_regroup_buffer;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [4:0] k;
      logic [4:0] f;
      k                             = {p[2:0], held_regset[2*p +: 2]};
      f                             = {p[2:0], late_fill_regset[2*p +: 2]};
      held_pend_valid[p]            = ctx_pend_valid[k];
      held_pend_pc[10*p +: 10]      = ctx_pend_pc[10*k +: 10];
      held_pend_mask[2*p +: 2]      = ctx_pend_mask[2*k +: 2];
      held_pend_after[p]            = ctx_pend_after[k];
      held_regroup_run[2*p +: 2]    = late_fill_valid[p] ? ctx_resume_mask[2*f +: 2] : 2'b00;
      held_regroup_buffer[2*p +: 2] = ctx_resume_pc[10*f + 8 +: 2];
    end
  end

  // ---------------------------------------------------------------- lanes whose jalr target differs
  logic [15:0] late_lost;
  logic [15:0] late_taken;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      late_lost[l]  = late_jalr_lane[l] && late_lane_target[10*l +: 10] != late_target[10*held_buffer[2*(l/2) +: 2] +: 10];
      late_taken[l] = late_lane_taken[l] && !late_lost[l];
    end
  end

  // ---------------------------------------------------------------- running slot: per pair
  logic [15:0] normal_run;
  logic [15:0] normal_buffer;
  logic [15:0] normal_wait;
  logic [15:0] normal_wait_buffer;
  logic [7:0]  normal_here;
  logic        normal_wait_mixed;
  logic [63:0] normal_wait_pc;
  logic [7:0]  normal_wait_after;
  logic [15:0] normal_stop;
  logic [15:0] normal_fault;
  logic [7:0]  normal_pend_write;
  logic [7:0]  normal_pend_queue;
  logic [79:0] normal_pend_pc;
  logic [15:0] normal_pend_mask;
  logic [7:0]  normal_pend_after;
  logic [15:0] normal_queue_mask;
  logic [7:0]  normal_class;
  logic [79:0] normal_resume_pc;
  logic [15:0] normal_resume_mask;
  logic [7:0]  normal_expect;

  always_comb begin
    normal_run         = held_run;
    normal_buffer      = held_buffer;
    normal_wait        = held_wait;
    normal_wait_buffer = held_wait_buffer;
    normal_wait_pc     = held_wait_pc;
    normal_wait_after  = held_wait_after;
    normal_wait_mixed  = held_wait_mixed;
    normal_stop        = '0;
    normal_fault       = '0;
    normal_pend_write  = '0;
    normal_pend_queue  = '0;
    normal_pend_pc     = '0;
    normal_pend_mask   = '0;
    normal_pend_after  = '0;
    normal_queue_mask  = '0;
    normal_class       = '0;
    normal_resume_pc   = '0;
    normal_resume_mask = '0;
    normal_expect      = '0;

    for (int p = 0; p < PAIRS; p++) begin
      logic [1:0] b;
      logic [1:0] m;
      logic [1:0] t;
      logic [1:0] n;
      logic [1:0] lost;
      logic [9:0] fall_pc;
      logic       split;
      logic       want_pend;
      logic       may_queue;
      logic [9:0] want_pc;
      logic       park_word;
      logic [9:0] queue_pc;
      logic       want_join;
      logic       want_after;
      logic       one_apart;
      logic [7:0] apart_diff;
      logic [6:0] apart_low;
      logic [1:0] want_mask;
      b         = held_buffer[2*p +: 2];
      m         = held_run[2*p +: 2];
      t         = late_taken[2*p +: 2];
      n         = m & ~late_taken[2*p +: 2] & ~late_lost[2*p +: 2];
      lost      = late_lost[2*p +: 2];
      fall_pc   = {b, late_seq_word[8*b +: 8]};
      split     = t != 2'b00 && n != 2'b00;
      want_pend = 1'b0;
      may_queue = 1'b0;
      want_pc   = fall_pc;
      want_mask = n;
      // Lanes that leave by the fall-through path wait at the branch's next
      // word, or at the word after it once the slot's fall-through turn has
      // issued that word to them. A lane of the pair may have left the same
      // branch at another iteration with that turn gone the other way, so its
      // entry holds the other of the two words; such lanes wait behind it.
      // Only a parked branch waits at its target, so the word is picked
      // without waiting for the lanes' outcome.
      park_word  = late_branches[p] && late_park[b];
      queue_pc   = park_word ? late_target[10*b +: 10] : fall_pc;
      want_after = !park_word && late_consumed[b];
      // With the entry's flag set and this turn's clear, the entry's word is
      // the fall word plus one, and with the flags the other way round minus
      // one. The higher word is the lower plus one exactly when the two differ
      // in a run of low bits (bit 0 up), and the lower word has a one at each
      // bit of the run below the next and a zero at the run's top bit; a run
      // of all eight bits is either 7F to 80 or the wrap from FF to 00. Where
      // the words differ, the entry's bit xor its flag is the lower word's.
      apart_diff = held_pend_pc[10*p +: 8] ^ late_seq_word[8*b +: 8];
      apart_low  = held_pend_pc[10*p +: 7] ^ {7{held_pend_after[p]}};
      one_apart  = held_pend_pc[10*p + 8 +: 2] == b && held_pend_after[p] != late_consumed[b] && apart_diff[0] &&
                   (apart_diff[7:1] & ~apart_diff[6:0]) == 7'd0 && ((apart_low ^ apart_diff[7:1]) & apart_diff[6:0]) == 7'd0;

      if (m != 2'b00) begin
        if (late_fault[b]) begin
          normal_stop[2*p +: 2]  = m;
          normal_fault[2*p +: 2] = m;
          normal_run[2*p +: 2]   = 2'b00;
        end else if (late_redirect[b] && late_stop[b]) begin
          normal_stop[2*p +: 2] = m;
          normal_run[2*p +: 2]  = 2'b00;
        end else if (late_redirect[b] && late_sync[b]) begin
          // Two syncs of one packet waited for in one buffer, or one pair waiting in two buffers
          if ((held_wait[2*p +: 2] != 2'b00 && held_wait_buffer[2*p +: 2] != b) || late_wait_clash[p]) begin
            normal_stop[2*p +: 2]  = m;
            normal_fault[2*p +: 2] = m;
          end else begin
            normal_wait[2*p +: 2]        = held_wait[2*p +: 2] | m;
            normal_wait_buffer[2*p +: 2] = b;
            normal_wait_pc[8*p +: 8]     = late_seq_word[8*b +: 8];
            normal_wait_mixed            = normal_wait_mixed | late_wait_apart[p];
          end
          normal_run[2*p +: 2] = 2'b00;
        end else if (late_suspends[p]) begin
          normal_run[2*p +: 2]         = 2'b00;
          normal_class[p]              = split || held_pend_valid[p] || (t != 2'b00 ? late_class_taken[b] : late_class_not[b]);
          normal_resume_pc[10*p +: 10] = t != 2'b00 ? late_target[10*b +: 10] : fall_pc;
          normal_resume_mask[2*p +: 2] = t != 2'b00 ? t : n;
          want_pend                    = split;
        end else if (late_branches[p]) begin
          normal_stop[2*p +: 2]  = lost;
          normal_fault[2*p +: 2] = lost;
          // A pair with a pending entry and a running lane has no lane
          // waiting, so its waiting word is free to hold a queued jump: the
          // target of a parked branch, or the fall-through word
          if (held_pend_valid[p]) begin
            normal_wait_buffer[2*p +: 2] = queue_pc[9:8];
            normal_wait_pc[8*p +: 8]     = queue_pc[7:0];
            normal_wait_after[p]         = want_after;
          end
          if (late_same[b] && late_any_taken[b]) begin
            normal_run[2*p +: 2] = t;
            want_pend            = n != 2'b00;
            may_queue            = one_apart;
            normal_expect[p]     = t != 2'b00;
          end else if (late_move[b] && t != 2'b00) begin
            normal_run[2*p +: 2]    = t;
            normal_buffer[2*p +: 2] = late_target[10*b + 8 +: 2];
            want_pend               = n != 2'b00;
            may_queue               = one_apart;
            normal_expect[p]        = 1'b1;
          end else if (late_park[b] && t != 2'b00) begin
            normal_run[2*p +: 2] = n;
            want_pend            = 1'b1;
            may_queue            = !late_divided[b];
            want_pc              = late_target[10*b +: 10];
            want_mask            = t;
          end else begin
            normal_run[2*p +: 2] = n;
          end
        end
      end

      // Lanes that wait at the word of the pair's pending entry join its
      // mask. A jump that divides no fragment, or lanes one word apart from
      // the entry as above, wait behind the entry. Any other need of a second
      // entry stops those lanes with a fault.
      want_join = held_pend_pc[10*p +: 10] == queue_pc;
      normal_pend_after[p] = want_after;
      if (want_pend && held_pend_valid[p] && !want_join && may_queue) begin
        normal_pend_queue[p]         = 1'b1;
        normal_queue_mask[2*p +: 2]  = want_mask;
      end else if (want_pend && held_pend_valid[p] && !want_join) begin
        normal_stop[2*p +: 2]  = normal_stop[2*p +: 2] | want_mask;
        normal_fault[2*p +: 2] = normal_fault[2*p +: 2] | want_mask;
      end else if (want_pend) begin
        normal_pend_write[p]       = 1'b1;
        normal_pend_pc[10*p +: 10] = want_pc;
        normal_pend_mask[2*p +: 2] = want_mask;
      end

      normal_here[p] = held_here[p] && !late_suspends[p] && (normal_run[2*p +: 2] != 2'b00 || normal_wait[2*p +: 2] != 2'b00 || held_pend_valid[p] || normal_pend_write[p]);
    end
  end

  // ---------------------------------------------------------------- next state of the decided slot
  logic [7:0]  next_here;
  logic [15:0] next_run;
  logic [15:0] next_buffer;
  logic [15:0] next_regset;
  logic [15:0] next_wait;
  logic [15:0] next_wait_buffer;
  logic        next_wait_mixed;
  logic [63:0] next_wait_pc;
  logic [7:0]  next_wait_after;

  always_comb begin
    next_here        = held_here;
    next_run         = held_run;
    next_buffer      = held_buffer;
    next_regset      = held_regset;
    next_wait        = held_wait;
    next_wait_buffer = held_wait_buffer;
    next_wait_mixed  = held_wait_mixed;
    next_wait_pc     = held_wait_pc;
    next_wait_after  = held_wait_after;

    if (late_regroup) begin
      next_here       = late_fill_valid;
      next_run        = held_regroup_run;
      next_buffer     = held_regroup_buffer;
      next_regset     = late_fill_regset;
      next_wait       = '0;
      next_wait_mixed = 1'b0;
    end else if (late_dispatch) begin
      next_here       = 8'hFF;
      next_run        = 16'hFFFF;
      next_buffer     = {8{late_entry_buffer}};
      next_regset     = late_free_regset;
      next_wait       = '0;
      next_wait_mixed = 1'b0;
    end else if (late_launch) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (late_launch_group[p]) begin
          next_run[2*p +: 2]    = held_pend_mask[2*p +: 2];
          next_buffer[2*p +: 2] = late_launch_buffer;
        end
      end
    end else if (late_pass) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (held_wait[2*p +: 2] != 2'b00) begin
          next_run[2*p +: 2]    = held_wait[2*p +: 2];
          next_buffer[2*p +: 2] = held_wait_buffer[2*p +: 2];
        end
      end
      next_wait       = '0;
      next_wait_mixed = 1'b0;
    end else if (late_barrier) begin
      next_here       = '0;
      next_wait       = '0;
      next_wait_mixed = 1'b0;
    end else if (late_running) begin
      next_here        = normal_here;
      next_run         = normal_run;
      next_buffer      = normal_buffer;
      next_wait        = normal_wait;
      next_wait_buffer = normal_wait_buffer;
      next_wait_mixed  = normal_wait_mixed;
      next_wait_pc     = normal_wait_pc;
      next_wait_after  = normal_wait_after;
    end else if (late_free) begin
      next_here       = '0;
      next_wait_mixed = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        ring_here[s]       <= '0;
        ring_run[s]        <= '0;
        ring_wait[s]       <= '0;
        ring_wait_mixed[s] <= 1'b0;
      end
    end else begin
      ring_here[0]       <= ring_here[1];
      ring_run[0]        <= ring_run[1];
      ring_wait[0]       <= ring_wait[1];
      ring_wait_mixed[0] <= ring_wait_mixed[1];
      ring_here[1]       <= ring_here[2];
      ring_run[1]        <= ring_run[2];
      ring_wait[1]       <= ring_wait[2];
      ring_wait_mixed[1] <= ring_wait_mixed[2];
      ring_here[2]       <= next_here;
      ring_run[2]        <= next_run;
      ring_wait[2]       <= next_wait;
      ring_wait_mixed[2] <= next_wait_mixed;
      ring_here[3]       <= ring_here[0];
      ring_run[3]        <= ring_run[0];
      ring_wait[3]       <= ring_wait[0];
      ring_wait_mixed[3] <= ring_wait_mixed[0];
    end
  end

  always_ff @(posedge clk) begin
    ring_buffer[0]      <= ring_buffer[1];
    ring_regset[0]      <= ring_regset[1];
    ring_wait_buffer[0] <= ring_wait_buffer[1];
    ring_pc[0]          <= ring_pc[1];
    ring_wait_pc[0]     <= ring_wait_pc[1];
    ring_wait_after[0]  <= ring_wait_after[1];
    ring_buffer[1]      <= ring_buffer[2];
    ring_regset[1]      <= ring_regset[2];
    ring_wait_buffer[1] <= ring_wait_buffer[2];
    ring_pc[1]          <= ring_pc[2];
    ring_wait_pc[1]     <= ring_wait_pc[2];
    ring_wait_after[1]  <= ring_wait_after[2];
    ring_buffer[2]      <= next_buffer;
    ring_regset[2]      <= next_regset;
    ring_wait_buffer[2] <= next_wait_buffer;
    ring_pc[2]          <= late_pc;
    ring_wait_pc[2]     <= next_wait_pc;
    ring_wait_after[2]  <= next_wait_after;
    ring_buffer[3]      <= ring_buffer[0];
    ring_regset[3]      <= ring_regset[0];
    ring_wait_buffer[3] <= ring_wait_buffer[0];
    ring_wait_pc[3]     <= ring_wait_pc[0];
    ring_wait_after[3]  <= ring_wait_after[0];
  end

  // ---------------------------------------------------------------- issue views
  assign view_run    = ring_run[1];
  assign view_regset = ring_regset[1];
  assign soon_run    = ring_run[2];
  assign soon_buffer = ring_buffer[2];
  assign soon_regset = ring_regset[2];

  // ---------------------------------------------------------------- context commands
  logic [7:0] running_pairs;

  assign running_pairs = {8{late_running}};

  assign cmd_regset      = held_regset;
  assign cmd_stop        = normal_stop & {16{late_running}};
  assign cmd_fault       = normal_fault & {16{late_running}};
  assign cmd_pend_write  = normal_pend_write & running_pairs;
  assign cmd_pend_clear  = late_launch_group & {8{late_launch}};
  assign cmd_pend_queue  = normal_pend_queue & running_pairs;
  assign cmd_pend_load   = (late_branches | late_suspends) & running_pairs;
  assign cmd_suspend     = late_suspends & running_pairs;
  assign cmd_class       = normal_class;

  // A pair parked at a barrier resumes at the word after the sync, with its
  // waiting lanes
  logic [79:0] barrier_resume_pc;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [1:0] b;
      b                             = held_wait_buffer[2*p +: 2];
      cmd_barrier[p]                = late_barrier && held_wait[2*p +: 2] != 2'b00;
      barrier_resume_pc[10*p +: 10] = {b, held_wait_pc[8*p +: 8]};
    end
  end

  // A launch hands a queued jump, kept in the pair's waiting word, to the
  // pending entry. It holds the lanes that the launched entry does not.
  assign cmd_pend_pc     = late_launch ? barrier_resume_pc : normal_pend_pc;
  assign cmd_pend_mask   = late_launch ? ~held_pend_mask : normal_pend_mask;
  assign cmd_pend_after  = late_launch ? held_wait_after : normal_pend_after;

  assign cmd_resume_pc   = late_barrier ? barrier_resume_pc : normal_resume_pc;
  assign cmd_resume_mask = late_barrier ? held_wait : normal_resume_mask;
  assign expect_valid    = normal_expect & running_pairs;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      expect_pc[10*p +: 10] = late_target[10*held_buffer[2*p +: 2] +: 10];
    end
  end

  // ---------------------------------------------------------------- binding request and timestamp
  always_comb begin
    bind_valid  = 1'b0;
    bind_target = '0;
    bind_next   = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      logic any;
      any = 1'b0;
      for (int p = 0; p < PAIRS; p++) begin
        if (late_suspends[p] && held_buffer[2*p +: 2] == b[1:0]) begin
          any = 1'b1;
        end
      end
      if (any && late_running) begin
        bind_valid  = 1'b1;
        bind_target = late_target[10*b +: 10];
        bind_next   = {b[1:0], late_seq_word[8*b +: 8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp <= '0;
    end else if (cmd_suspend != '0) begin
      stamp <= stamp + 6'd1;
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

  // Every regrouped pair resumes at the one word its buffer is read at
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && regroup_go) begin
      for (int p = 0; p < PAIRS; p++) begin
        logic [4:0] k;
        k = {p[2:0], fill_regset[2*p +: 2]};
        if (fill_valid[p]) begin
          assert (ctx_resume_pc[10*k +: 10] == {regroup_buffer[2*p +: 2], bound_word[8*regroup_buffer[2*p +: 2] +: 8]})
            else $error("slot %0d would read buffer %0d at two words", slot_now, regroup_buffer[2*p +: 2]);
        end
      end
    end
  end

  // A pair joins its pending entry only at the entry's word
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && late_running) begin
      for (int p = 0; p < PAIRS; p++) begin
        assert (!(normal_pend_write[p] && held_pend_valid[p]) || normal_pend_pc[10*p +: 10] == held_pend_pc[10*p +: 10])
          else $error("pair %0d joins its pending entry at another word", p);
      end
    end
  end

  // A queued jump takes the lanes that its entry does not, and none waits
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && late_running) begin
      for (int p = 0; p < PAIRS; p++) begin
        assert (!normal_pend_queue[p] || (held_wait[2*p +: 2] == 2'b00 && normal_queue_mask[2*p +: 2] == ~held_pend_mask[2*p +: 2]))
          else $error("pair %0d queues a jump beside a waiting lane or into its entry's lanes", p);
      end
    end
  end

  // Launched pending entries agree on their word
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && ahead_launch) begin
      for (int p = 0; p < PAIRS; p++) begin
        logic [4:0] k;
        k = {p[2:0], regset[2*p +: 2]};
        if (ahead_launch_group[p]) begin
          assert (ctx_pend_valid[k] && ctx_pend_pc[10*k +: 10] == ahead_launch_word)
            else $error("launched pending entries disagree on their word");
        end
      end
    end
  end
`endif

endmodule
