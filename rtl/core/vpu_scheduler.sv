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
  input  logic [15:0]   old_kind,
  input  logic [39:0]   old_target,
  input  logic [3:0]    old_class_taken,
  input  logic [3:0]    old_class_not,

  // contexts
  input  logic [63:0]   ctx_state,
  input  logic [95:0]   ctx_packet,
  input  logic [31:0]   ctx_pend_valid,
  input  logic [319:0]  ctx_pend_pc,
  input  logic [63:0]   ctx_pend_mask,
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

  // pairs of the issuing slot
  output logic [15:0]   view_run,
  output logic [15:0]   view_buffer,
  output logic [15:0]   view_regset,
  output logic [23:0]   view_packet,

  // context commands, one per pair
  output logic [15:0]   cmd_regset,
  output logic [15:0]   cmd_stop,
  output logic [15:0]   cmd_fault,
  output logic [7:0]    cmd_pend_write,
  output logic [7:0]    cmd_pend_clear,
  output logic [7:0]    cmd_pend_load,
  output logic [79:0]   cmd_pend_pc,
  output logic [15:0]   cmd_pend_mask,
  output logic [7:0]    cmd_suspend,
  output logic [7:0]    cmd_class,
  output logic [79:0]   cmd_resume_pc,
  output logic [15:0]   cmd_resume_mask,
  output logic [7:0]    cmd_regroup,
  output logic [7:0]    cmd_dispatch,
  output logic [5:0]    stamp,

  // status table and packet table commands
  output logic          regroup_fire,
  output logic          bind_valid,
  output logic [9:0]    bind_target,
  output logic [9:0]    bind_next,
  output logic          dispatch_fire,

  // redirects expected at the issue register three cycles later
  output logic [7:0]    expect_valid,
  output logic [79:0]   expect_pc
);

  localparam logic [1:0] CTX_FREE = 2'd0;

  // ---------------------------------------------------------------- slot state
  // The four slots' states rotate through a ring, one stage a cycle. Stage 0
  // is the deciding slot and stage 1 the issuing slot, so neither needs a
  // select by slot number.
  logic [7:0]  ring_here        [4];
  logic [15:0] ring_run         [4];
  logic [15:0] ring_buffer      [4];
  logic [15:0] ring_regset      [4];
  logic [15:0] ring_wait        [4];
  logic [15:0] ring_wait_buffer [4];
  logic [31:0] ring_pc          [4];
  logic [3:0]  ring_wait_ok     [4];
  logic [31:0] ring_wait_pc     [4];

  logic [7:0]  here;
  logic [15:0] run;
  logic [15:0] buffer;
  logic [15:0] regset;
  logic [15:0] waiting;
  logic [15:0] wait_buffer;
  logic [31:0] pc;
  logic [3:0]  wait_ok;
  logic [31:0] wait_pc;

  assign here        = ring_here[0];
  assign run         = ring_run[0];
  assign buffer      = ring_buffer[0];
  assign regset      = ring_regset[0];
  assign waiting     = ring_wait[0];
  assign wait_buffer = ring_wait_buffer[0];
  assign pc          = ring_pc[0];
  assign wait_ok     = ring_wait_ok[0];
  assign wait_pc     = ring_wait_pc[0];

  // ---------------------------------------------------------------- context lookups
  logic [7:0]  pend_valid;
  logic [79:0] pend_pc;
  logic [15:0] pend_mask;
  logic [7:0]  stores_zero;
  logic [7:0]  pair_has_free;
  logic [15:0] free_regset;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [4:0] k;
      k                   = {p[2:0], regset[2*p +: 2]};
      pend_valid[p]       = ctx_pend_valid[k];
      pend_pc[10*p +: 10] = ctx_pend_pc[10*k +: 10];
      pend_mask[2*p +: 2] = ctx_pend_mask[2*k +: 2];
      stores_zero[p]      = ctx_stores_zero[k];
      pair_has_free[p]    = 1'b0;
      free_regset[2*p +: 2] = 2'd0;
      for (int r = REGSETS - 1; r >= 0; r--) begin
        if (ctx_state[2*(4*p + r) +: 2] == CTX_FREE) begin
          pair_has_free[p]      = 1'b1;
          free_regset[2*p +: 2] = r[1:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------- fragments
  logic [3:0]  follow;
  logic [31:0] seq_word;

  always_comb begin
    follow = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (run[2*p +: 2] != 2'b00) begin
        follow[buffer[2*p +: 2]] = 1'b1;
      end
    end
    for (int b = 0; b < BUFFERS; b++) begin
      seq_word[8*b +: 8] = pc[8*b +: 8] + {7'd0, now_consumed[b]};
    end
  end

  // ---------------------------------------------------------------- outcome of the turn before last
  logic [3:0]  redirect;
  logic [3:0]  is_sync;
  logic [3:0]  is_stop;
  logic [3:0]  is_sus;
  logic [3:0]  is_jalr;
  logic [3:0]  is_branchy;
  logic [15:0] lane_run;
  logic [15:0] lane_taken;
  logic [39:0] jalr_reference;
  logic [15:0] jalr_bad;
  logic [39:0] target;
  logic [7:0]  target_buffer;
  logic [3:0]  same;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      logic [3:0] kind;
      kind          = old_kind[4*b +: 4];
      redirect[b]   = follow[b] && old_control[b];
      is_sync[b]    = kind == KIND_SYNC;
      is_stop[b]    = kind == KIND_STOP;
      is_sus[b]     = kind == KIND_SUS;
      is_jalr[b]    = kind == KIND_JALR;
      is_branchy[b] = kind == KIND_BRANCH || kind == KIND_JAL || kind == KIND_JALR || kind == KIND_SUS;
    end

    for (int l = 0; l < LANES; l++) begin
      lane_run[l]   = run[l];
      lane_taken[l] = outcome_valid[l] && outcome_taken[l] && run[l];
    end

    // The lowest running lane of a fragment gives its jalr target. Words
    // picked by a variable index are written through a compare per buffer,
    // because a variable offset turns into a negative shift that netlist
    // simulation misreads.
    jalr_reference = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      for (int q = 0; q < BUFFERS; q++) begin
        if (lane_run[l] && buffer[2*(l/2) +: 2] == q[1:0]) begin
          jalr_reference[10*q +: 10] = outcome_target[10*l +: 10];
        end
      end
    end

    for (int l = 0; l < LANES; l++) begin
      logic [1:0] b;
      b           = buffer[2*(l/2) +: 2];
      jalr_bad[l] = lane_run[l] && redirect[b] && is_jalr[b] && outcome_target[10*l +: 10] != jalr_reference[10*b +: 10];
    end

    for (int b = 0; b < BUFFERS; b++) begin
      target[10*b +: 10]    = is_jalr[b] ? jalr_reference[10*b +: 10] : old_target[10*b +: 10];
      target_buffer[2*b +: 2] = target[10*b + 8 +: 2];
      same[b]               = target_buffer[2*b +: 2] == b[1:0];
    end
  end

  // ---------------------------------------------------------------- lanes of each pair
  logic [7:0]  pair_suspends;
  logic [7:0]  pair_branches;
  logic [15:0] taken;
  logic [15:0] not_taken;
  logic [3:0]  any_taken;

  always_comb begin
    any_taken = '0;
    for (int p = 0; p < PAIRS; p++) begin
      logic [1:0] b;
      logic       involved;
      b                    = buffer[2*p +: 2];
      involved             = run[2*p +: 2] != 2'b00 && redirect[b];
      pair_suspends[p]     = involved && is_sus[b] && !same[b] && waiting[2*p +: 2] == 2'b00;
      pair_branches[p]     = involved && is_branchy[b] && !pair_suspends[p];
      taken[2*p +: 2]      = lane_taken[2*p +: 2] & ~jalr_bad[2*p +: 2];
      not_taken[2*p +: 2]  = run[2*p +: 2] & ~lane_taken[2*p +: 2] & ~jalr_bad[2*p +: 2];
      if (pair_branches[p] && taken[2*p +: 2] != 2'b00) begin
        any_taken[b] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- target buffer of taken lanes
  // A fragment takes a free buffer in buffer order, or joins the fragment
  // that follows it when that fragment's next word is exactly the target.
  logic [3:0] wants;
  logic [3:0] claim;
  logic [3:0] merge;
  logic [3:0] move;
  logic [3:0] park;
  logic [3:0] claimed;
  logic [3:0] merged_into;
  logic [31:0] claim_word;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      logic [1:0] q;
      q        = target_buffer[2*b +: 2];
      wants[b] = redirect[b] && is_branchy[b] && any_taken[b] && !same[b];
      merge[b] = wants[b] && follow[q] && !old_control[q] && !now_control[q] && seq_word[8*q +: 8] == target[10*b +: 8];
    end

    for (int b = 0; b < BUFFERS; b++) begin
      logic [1:0] q;
      logic       beaten;
      q      = target_buffer[2*b +: 2];
      beaten = 1'b0;
      for (int f = 0; f < b; f++) begin
        if (wants[f] && !follow[target_buffer[2*f +: 2]] && target_buffer[2*f +: 2] == q) begin
          beaten = 1'b1;
        end
      end
      claim[b] = wants[b] && !follow[q] && !beaten;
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
  end

  // ---------------------------------------------------------------- running slot: per pair
  logic [15:0] normal_run;
  logic [15:0] normal_buffer;
  logic [15:0] normal_wait;
  logic [15:0] normal_wait_buffer;
  logic [7:0]  normal_here;
  logic [31:0] normal_pc;
  logic [3:0]  normal_wait_ok;
  logic [31:0] normal_wait_pc;
  logic [15:0] normal_stop;
  logic [15:0] normal_fault;
  logic [7:0]  normal_pend_write;
  logic [79:0] normal_pend_pc;
  logic [15:0] normal_pend_mask;
  logic [7:0]  normal_class;
  logic [79:0] normal_resume_pc;
  logic [15:0] normal_resume_mask;
  logic [7:0]  normal_expect;

  always_comb begin
    normal_run         = run;
    normal_buffer      = buffer;
    normal_wait        = waiting;
    normal_wait_buffer = wait_buffer;
    normal_stop        = '0;
    normal_fault       = '0;
    normal_pend_write  = '0;
    normal_pend_pc     = '0;
    normal_pend_mask   = '0;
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
      logic [9:0] want_pc;
      logic [1:0] want_mask;
      b         = buffer[2*p +: 2];
      m         = run[2*p +: 2];
      t         = taken[2*p +: 2];
      n         = not_taken[2*p +: 2];
      lost      = jalr_bad[2*p +: 2];
      fall_pc   = {b, seq_word[8*b +: 8]};
      split     = t != 2'b00 && n != 2'b00;
      want_pend = 1'b0;
      want_pc   = fall_pc;
      want_mask = n;

      if (m != 2'b00) begin
        if (now_fault[b]) begin
          normal_stop[2*p +: 2]  = m;
          normal_fault[2*p +: 2] = m;
          normal_run[2*p +: 2]   = 2'b00;
        end else if (redirect[b] && is_stop[b]) begin
          normal_stop[2*p +: 2] = m;
          normal_run[2*p +: 2]  = 2'b00;
        end else if (redirect[b] && is_sync[b]) begin
          // Two syncs waited for in one buffer, or one pair waiting in two buffers
          if ((waiting[2*p +: 2] != 2'b00 && wait_buffer[2*p +: 2] != b) || (wait_ok[b] && wait_pc[8*b +: 8] != seq_word[8*b +: 8])) begin
            normal_stop[2*p +: 2]  = m;
            normal_fault[2*p +: 2] = m;
          end else begin
            normal_wait[2*p +: 2]        = waiting[2*p +: 2] | m;
            normal_wait_buffer[2*p +: 2] = b;
          end
          normal_run[2*p +: 2] = 2'b00;
        end else if (pair_suspends[p]) begin
          normal_run[2*p +: 2]         = 2'b00;
          normal_class[p]              = split || pend_valid[p] || (t != 2'b00 ? old_class_taken[b] : old_class_not[b]);
          normal_resume_pc[10*p +: 10] = t != 2'b00 ? target[10*b +: 10] : fall_pc;
          normal_resume_mask[2*p +: 2] = t != 2'b00 ? t : n;
          want_pend                    = split;
        end else if (pair_branches[p]) begin
          normal_stop[2*p +: 2]  = lost;
          normal_fault[2*p +: 2] = lost;
          if (same[b] && any_taken[b]) begin
            normal_run[2*p +: 2] = t;
            want_pend            = n != 2'b00;
            normal_expect[p]     = t != 2'b00;
          end else if (move[b] && t != 2'b00) begin
            normal_run[2*p +: 2]    = t;
            normal_buffer[2*p +: 2] = target_buffer[2*b +: 2];
            want_pend               = n != 2'b00;
            normal_expect[p]        = 1'b1;
          end else if (park[b] && t != 2'b00) begin
            normal_run[2*p +: 2] = n;
            want_pend            = 1'b1;
            want_pc              = target[10*b +: 10];
            want_mask            = t;
          end else begin
            normal_run[2*p +: 2] = n;
          end
        end
      end

      // A second pending entry is not kept: those lanes stop with a fault
      if (want_pend && pend_valid[p]) begin
        normal_stop[2*p +: 2]  = normal_stop[2*p +: 2] | want_mask;
        normal_fault[2*p +: 2] = normal_fault[2*p +: 2] | want_mask;
      end else if (want_pend) begin
        normal_pend_write[p]       = 1'b1;
        normal_pend_pc[10*p +: 10] = want_pc;
        normal_pend_mask[2*p +: 2] = want_mask;
      end

      normal_here[p] = here[p] && !pair_suspends[p] && (normal_run[2*p +: 2] != 2'b00 || normal_wait[2*p +: 2] != 2'b00 || pend_valid[p] || normal_pend_write[p]);
    end

    normal_wait_ok = wait_ok;
    normal_wait_pc = wait_pc;
    for (int b = 0; b < BUFFERS; b++) begin
      if (redirect[b] && is_sync[b] && !wait_ok[b]) begin
        normal_wait_ok[b]        = 1'b1;
        normal_wait_pc[8*b +: 8] = seq_word[8*b +: 8];
      end
    end

    normal_pc = seq_word;
    for (int b = 0; b < BUFFERS; b++) begin
      if (redirect[b] && is_branchy[b] && same[b] && any_taken[b]) begin
        normal_pc[8*b +: 8] = target[10*b +: 8];
      end
      if (claimed[b]) begin
        normal_pc[8*b +: 8] = claim_word[8*b +: 8];
      end
    end
  end

  // ---------------------------------------------------------------- slot events
  logic       any_run;
  logic       occupied;
  logic       any_pend;
  logic       any_wait;
  logic       all_stored;
  logic       launch;
  logic       pass;
  logic       free_now;
  logic       others_free;
  logic       dispatch_ready;
  logic       regroup_go;
  logic       dispatch_go;
  logic       event_any;

  always_comb begin
    any_run    = run != '0;
    occupied   = here != '0;
    any_pend   = (here & pend_valid) != '0;
    any_wait   = waiting != '0;
    all_stored = (here & ~stores_zero) == '0;
    others_free = ring_here[1] == '0 && ring_here[2] == '0 && ring_here[3] == '0;
  end

  assign launch         = occupied && !any_run && any_pend;
  assign pass           = occupied && !any_run && !any_pend && any_wait && all_stored;
  assign free_now       = !any_run && !any_pend && !any_wait;
  assign dispatch_ready = packet_ready && dispatch_enable && pair_has_free == 8'hFF;
  assign regroup_go     = free_now && (table_full || (table_nonempty && others_free && !dispatch_ready));
  assign dispatch_go    = free_now && !regroup_go && dispatch_ready;
  assign event_any      = regroup_go || dispatch_go || launch || pass;

  // ---------------------------------------------------------------- launch group
  logic [9:0] launch_pc;
  logic [7:0] launch_group;

  always_comb begin
    launch_pc = '0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (here[p] && pend_valid[p]) begin
        launch_pc = pend_pc[10*p +: 10];
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      launch_group[p] = here[p] && pend_valid[p] && pend_pc[10*p +: 10] == launch_pc;
    end
  end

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

  // ---------------------------------------------------------------- next state of the deciding slot
  logic [7:0]  next_here;
  logic [15:0] next_run;
  logic [15:0] next_buffer;
  logic [15:0] next_regset;
  logic [15:0] next_wait;
  logic [15:0] next_wait_buffer;
  logic [31:0] next_pc;
  logic [3:0]  next_wait_ok;
  logic [31:0] next_wait_pc;

  always_comb begin
    next_here        = here;
    next_run         = run;
    next_buffer      = buffer;
    next_regset      = regset;
    next_wait        = waiting;
    next_wait_buffer = wait_buffer;
    next_pc          = pc;
    next_wait_ok     = wait_ok;
    next_wait_pc     = wait_pc;

    if (regroup_go) begin
      next_here        = fill_valid;
      next_run         = regroup_run;
      next_buffer      = regroup_buffer;
      next_regset      = fill_regset;
      next_wait        = '0;
      next_pc          = bound_word;
      next_wait_ok     = '0;
    end else if (dispatch_go) begin
      next_here        = 8'hFF;
      next_run         = 16'hFFFF;
      next_buffer      = {8{packet_entry[9:8]}};
      next_regset      = free_regset;
      next_wait        = '0;
      for (int b = 0; b < BUFFERS; b++) begin
        if (packet_entry[9:8] == b[1:0]) begin
          next_pc[8*b +: 8] = packet_entry[7:0];
        end
      end
      next_wait_ok     = '0;
    end else if (launch) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (launch_group[p]) begin
          next_run[2*p +: 2]    = pend_mask[2*p +: 2];
          next_buffer[2*p +: 2] = launch_pc[9:8];
        end
      end
      for (int b = 0; b < BUFFERS; b++) begin
        if (launch_pc[9:8] == b[1:0]) begin
          next_pc[8*b +: 8] = launch_pc[7:0];
        end
      end
    end else if (pass) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (waiting[2*p +: 2] != 2'b00) begin
          next_run[2*p +: 2]    = waiting[2*p +: 2];
          next_buffer[2*p +: 2] = wait_buffer[2*p +: 2];
        end
      end
      for (int b = 0; b < BUFFERS; b++) begin
        if (wait_ok[b]) begin
          next_pc[8*b +: 8] = wait_pc[8*b +: 8];
        end
      end
      next_wait    = '0;
      next_wait_ok = '0;
    end else if (any_run) begin
      next_here        = normal_here;
      next_run         = normal_run;
      next_buffer      = normal_buffer;
      next_wait        = normal_wait;
      next_wait_buffer = normal_wait_buffer;
      next_pc          = normal_pc;
      next_wait_ok     = normal_wait_ok;
      next_wait_pc     = normal_wait_pc;
    end else if (free_now) begin
      next_here    = '0;
      next_wait_ok = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        ring_here[s]    <= '0;
        ring_run[s]     <= '0;
        ring_wait[s]    <= '0;
        ring_wait_ok[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS - 1; s++) begin
        ring_here[s]    <= ring_here[s+1];
        ring_run[s]     <= ring_run[s+1];
        ring_wait[s]    <= ring_wait[s+1];
        ring_wait_ok[s] <= ring_wait_ok[s+1];
      end
      ring_here[3]    <= next_here;
      ring_run[3]     <= next_run;
      ring_wait[3]    <= next_wait;
      ring_wait_ok[3] <= next_wait_ok;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS - 1; s++) begin
      ring_buffer[s]      <= ring_buffer[s+1];
      ring_regset[s]      <= ring_regset[s+1];
      ring_wait_buffer[s] <= ring_wait_buffer[s+1];
      ring_pc[s]          <= ring_pc[s+1];
      ring_wait_pc[s]     <= ring_wait_pc[s+1];
    end
    ring_buffer[3]      <= next_buffer;
    ring_regset[3]      <= next_regset;
    ring_wait_buffer[3] <= next_wait_buffer;
    ring_pc[3]          <= next_pc;
    ring_wait_pc[3]     <= next_wait_pc;
  end

  // ---------------------------------------------------------------- fetch request
  // Turns after a sus, sync or stop read nothing, so that those paths resume
  // exactly one word after the instruction.
  logic [3:0] reads;
  logic [3:0] quiet;
  logic [3:0] normal_turn;
  logic [3:0] hit;

  // On a running turn a buffer is read if it was followed or is newly taken.
  // One left by all its pairs is read once more and its word is never issued.
  logic [3:0] event_reads;

  always_comb begin
    event_reads = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (next_run[2*p +: 2] != 2'b00) begin
        event_reads[next_buffer[2*p +: 2]] = 1'b1;
      end
    end
    normal_turn = {4{any_run && !event_any}};
    reads       = any_run ? follow | claimed : event_reads;
    quiet       = normal_turn & now_quiet;

    hit = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int f = 0; f < BUFFERS; f++) begin
        if (old_control[f] && (f == b || old_target[10*f + 8 +: 2] == b[1:0] || old_kind[4*f +: 4] == KIND_JALR)) begin
          hit[b] = 1'b1;
        end
      end
    end
  end

  assign fetch_enable   = reads & ~quiet;
  assign fetch_word     = next_pc;
  assign fetch_fall     = normal_turn & now_control & ~now_quiet;
  assign fetch_redirect = reads & ~quiet & ({4{event_any}} | (normal_turn & (redirect | claimed | merged_into)));
  assign apb_allow      = ~hit & ~{4{event_any}};

  // ---------------------------------------------------------------- issue view
  always_comb begin
    view_run    = ring_run[1];
    view_buffer = ring_buffer[1];
    view_regset = ring_regset[1];
    for (int p = 0; p < PAIRS; p++) begin
      logic [4:0] k;
      k                     = {p[2:0], view_regset[2*p +: 2]};
      view_packet[3*p +: 3] = ctx_packet[3*k +: 3];
    end
  end

  // ---------------------------------------------------------------- context commands
  logic [7:0] running_pairs;

  assign running_pairs = {8{any_run && !event_any}};

  always_comb begin
    cmd_regset = regset;
    if (regroup_go) begin
      cmd_regset = fill_regset;
    end else if (dispatch_go) begin
      cmd_regset = free_regset;
    end
  end

  assign cmd_stop        = normal_stop & {16{any_run && !event_any}};
  assign cmd_fault       = normal_fault & {16{any_run && !event_any}};
  assign cmd_pend_write  = normal_pend_write & running_pairs;
  assign cmd_pend_clear  = launch_group & {8{launch}};
  assign cmd_pend_load   = (pair_branches | pair_suspends) & running_pairs;
  assign cmd_pend_pc     = normal_pend_pc;
  assign cmd_pend_mask   = normal_pend_mask;
  assign cmd_suspend     = pair_suspends & running_pairs;
  assign cmd_class       = normal_class;
  assign cmd_resume_pc   = normal_resume_pc;
  assign cmd_resume_mask = normal_resume_mask;
  assign cmd_regroup     = fill_valid & {8{regroup_go}};
  assign cmd_dispatch    = {8{dispatch_go}};
  assign regroup_fire    = regroup_go;
  assign dispatch_fire   = dispatch_go;
  assign expect_valid    = normal_expect & running_pairs;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      expect_pc[10*p +: 10] = target[10*buffer[2*p +: 2] +: 10];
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
        if (pair_suspends[p] && buffer[2*p +: 2] == b[1:0]) begin
          any = 1'b1;
        end
      end
      if (any && running_pairs[0]) begin
        bind_valid  = 1'b1;
        bind_target = target[10*b +: 10];
        bind_next   = {b[1:0], seq_word[8*b +: 8]};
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

  // ---------------------------------------------------------------- checks
  // Every regrouped pair resumes at the one word its buffer is read at
  always_ff @(posedge clk) begin
    if (!rst && regroup_go) begin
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

  always_ff @(posedge clk) begin
    if (!rst && launch && !regroup_go && !dispatch_go) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (launch_group[p]) begin
          assert (pend_pc[10*p +: 10] == launch_pc)
            else $error("launched pending entries disagree on their word");
        end
      end
    end
  end

endmodule
