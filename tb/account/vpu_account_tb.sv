// =============================================================================
// vpu_account_tb.sv         Pair-turn account around the top-level testbench
// =============================================================================

module vpu_account_tb;
  timeunit 1ns;
  timeprecision 1ps;

  vpu_tb u_bench ();

  // ===========================================================================
  // Classes of a pair-turn
  // ===========================================================================
  localparam int ISSUED        = 0;
  localparam int LOAD_USE      = 1;
  localparam int REDIRECT      = 2;
  localparam int LATE_INGRESS  = 3;
  localparam int LATE_EGRESS   = 4;
  localparam int LATE_RMW      = 5;
  localparam int LATE_CONFLICT = 6;
  localparam int SYNC_WAIT     = 7;
  localparam int PENDING_WAIT  = 8;
  localparam int PAIR_DONE     = 9;
  localparam int NO_CONTEXT    = 10;
  localparam int DISPATCH_WAIT = 11;
  localparam int IDLE_SLOT     = 12;
  localparam int ILLEGAL       = 13;
  localparam int CLASSES       = 14;

  localparam int PAIRS = 8;
  localparam int LANES = 16;

  string class_name [CLASSES] = '{
    "operation issued", "load-use bubble", "branch redirect", "late hold, ingress row",
    "late hold, egress row", "late hold, read-modify-write", "late hold, lane bank conflict",
    "synchronization wait", "divergence wait", "pair done, slot busy", "no ready context",
    "dispatch or release wait", "idle slot", "illegal word"};

  // ===========================================================================
  // Late cause of each slot
  // ===========================================================================
  // The taker of the bank of every refused queue head is recorded for the head's slot and for
  // each slot with a late request behind it. A late hold is classed by the latest cause of its
  // slot. Rows take every bank, and egress reads only with no read-modify-write open. The
  // classing below updates them after each decision.
  int late_cause [4] = '{default: LATE_CONFLICT};

  // ===========================================================================
  // Pair-turns of each issue decision
  // ===========================================================================
  // Each cycle one slot is at the issue stage, and each of its eight pairs is classed once. A
  // fall-through operation counts as issued only where a lane of the pair keeps it, that is
  // where the lane's last control operation of the slot was not taken.
  longint counts      [CLASSES] = '{default: 0};
  longint counts_prev [CLASSES] = '{default: 0};
  longint lane_ops      = 0;
  longint lane_ops_prev = 0;
  logic   taken [4][LANES];

  initial begin
    for (int s = 0; s < 4; s++)
      for (int l = 0; l < LANES; l++) taken[s][l] = 1'b0;
  end

  // copy peak: the run's first stretch after idle with every slot busy and nothing released
  bit     window_armed  = 1'b1;
  bit     window_open   = 1'b0;
  bit     window_done   = 1'b0;
  longint window_cycles = 0;
  longint window_ops    = 0;
  longint window_memory = 0;
  longint window_rows   = 0;
  longint window_turns [CLASSES] = '{default: 0};

  // longest stretch of the window in which every lane issues
  longint stretch_cycles = 0;
  longint stretch_memory = 0;
  longint longest_cycles = 0;
  longint longest_memory = 0;

  always @(posedge u_bench.clk) begin
    int         turn [PAIRS];
    int         ops;
    int         memory;
    logic [1:0] slot;
    logic [7:0] here;
    bit         all_busy;
    bit         row;

    counts_prev   = counts;
    lane_ops_prev = lane_ops;

    if (!u_bench.dut.u_core.rst) begin
      slot     = u_bench.dut.u_core.view_slot;
      here     = u_bench.dut.u_core.u_scheduler.ring_here[1];
      all_busy = u_bench.dut.u_core.u_scheduler.ring_here[0] != '0 &&
                 u_bench.dut.u_core.u_scheduler.ring_here[1] != '0 &&
                 u_bench.dut.u_core.u_scheduler.ring_here[2] != '0 &&
                 u_bench.dut.u_core.u_scheduler.ring_here[3] != '0;
      row      = !u_bench.dut.u_scratchpad.ingress_idle || u_bench.dut.u_scratchpad.u_egress.read_now;
      ops      = 0;
      memory   = 0;

      for (int p = 0; p < PAIRS; p++) begin
        int         buffer;
        logic [1:0] lanes;
        logic [4:0] context_index;
        buffer = 0;
        for (int b = 0; b < 4; b++)
          if (u_bench.dut.u_core.u_issue.pick[4 * p + b]) buffer = b;
        lanes         = u_bench.dut.u_core.view_run[2 * p +: 2];
        context_index = {p[2:0], u_bench.dut.u_core.view_regset[2 * p +: 2]};

        if (u_bench.dut.u_core.u_issue.pair_runs[p]) begin
          if (u_bench.dut.u_core.u_issue.late_bubble) begin
            turn[p] = late_cause[slot];
          end else if (!u_bench.dut.u_core.dec_valid[buffer] ||
                       u_bench.dut.u_core.u_issue.fall_bad[buffer]) begin
            turn[p] = REDIRECT;
          end else if (u_bench.dut.u_core.dec_illegal[buffer]) begin
            turn[p] = ILLEGAL;
          end else if (u_bench.dut.u_core.u_issue.use_bubble[buffer]) begin
            turn[p] = LOAD_USE;
          end else begin
            logic [1:0] kept;
            logic [3:0] kind;
            kept = lanes;
            if (u_bench.dut.u_core.dec_fall[buffer])
              kept = lanes & ~{taken[slot][2 * p + 1], taken[slot][2 * p]};
            kind = u_bench.dut.u_core.dec_kind[4 * buffer +: 4];
            if (kept == 2'b00) begin
              turn[p] = REDIRECT;
            end else begin
              turn[p] = ISSUED;
              ops += int'(kept[0]) + int'(kept[1]);
              if (kind == vpu_pkg::KIND_LOAD || kind == vpu_pkg::KIND_STORE)
                memory += int'(kept[0]) + int'(kept[1]);
            end
          end
        end else if (here[p] && u_bench.dut.u_core.u_scheduler.ring_wait[1][2 * p +: 2] != 2'b00) begin
          turn[p] = SYNC_WAIT;
        end else if (here[p] && u_bench.dut.u_core.ctx_pend_valid[context_index]) begin
          turn[p] = PENDING_WAIT;
        end else if (here != '0) begin
          turn[p] = PAIR_DONE;
        end else if (u_bench.dut.u_core.table_nonempty) begin
          turn[p] = NO_CONTEXT;
        end else if (u_bench.dut.u_core.packet_ready) begin
          turn[p] = DISPATCH_WAIT;
        end else begin
          turn[p] = IDLE_SLOT;
        end
      end

      for (int p = 0; p < PAIRS; p++) counts[turn[p]]++;
      lane_ops += ops;

      // copy peak window
      if (u_bench.dut.u_core.idle && !window_done) window_armed = 1'b1;
      if (window_open && (!all_busy || u_bench.dut.u_core.pkt_release)) begin
        window_open = 1'b0;
        window_done = 1'b1;
      end else if (!window_open && window_armed && !u_bench.dut.u_core.idle && all_busy &&
                   !u_bench.dut.u_core.pkt_release) begin
        window_armed  = 1'b0;
        window_open   = 1'b1;
        window_done   = 1'b0;
        window_cycles = 0;
        window_ops    = 0;
        window_memory = 0;
        window_rows   = 0;
        window_turns  = '{default: 0};
        stretch_cycles = 0;
        stretch_memory = 0;
        longest_cycles = 0;
        longest_memory = 0;
      end
      if (window_open) begin
        window_cycles++;
        window_ops += ops;
        window_memory += memory;
        if (row) window_rows++;
        for (int p = 0; p < PAIRS; p++) window_turns[turn[p]]++;
        if (ops == LANES) begin
          stretch_cycles++;
          stretch_memory += memory;
        end else begin
          stretch_cycles = 0;
          stretch_memory = 0;
        end
        if (stretch_cycles > longest_cycles) begin
          longest_cycles = stretch_cycles;
          longest_memory = stretch_memory;
        end
      end

      // causes seen in this cycle class the holds of later decisions
      if (!u_bench.dut.u_scratchpad.rst) begin
        for (int l = 0; l < LANES; l++) begin
          if (u_bench.dut.u_scratchpad.head_valid[l] && !u_bench.dut.u_scratchpad.lane_grant[l]) begin
            int cause;
            if (!u_bench.dut.u_scratchpad.ingress_idle)
              cause = LATE_INGRESS;
            else if (u_bench.dut.u_scratchpad.u_egress.read_now)
              cause = LATE_EGRESS;
            else if (u_bench.dut.u_scratchpad.rmw_pending[u_bench.dut.u_scratchpad.head_bank[l]] ||
                     u_bench.dut.u_scratchpad.head_request[l] == '0)
              cause = LATE_RMW;
            else
              cause = LATE_CONFLICT;
            for (int s = 0; s < 4; s++)
              if (u_bench.dut.u_scratchpad.head_slot[l] == s[1:0] ||
                  u_bench.dut.u_scratchpad.late_slots[l][s])
                late_cause[s] = cause;
          end
        end
      end

      // outcomes captured this cycle decide the squash of the slot's next fall-through
      for (int l = 0; l < LANES; l++)
        if (u_bench.dut.u_core.outcome_valid[l])
          taken[u_bench.dut.u_core.outcome_slot[2 * l +: 2]][l] = u_bench.dut.u_core.outcome_taken[l];
    end
  end

  // ===========================================================================
  // Window of the rate figures
  // ===========================================================================
  // The bench counts its cycles at each edge. Half a period later both its counts and these are
  // settled, so the counts before the first accepted beat and after the last egress beat are taken
  // there.
  longint start_counts [CLASSES] = '{default: 0};
  longint end_counts   [CLASSES] = '{default: 0};
  longint start_ops = 0;
  longint end_ops   = 0;

  always @(negedge u_bench.clk) begin
    if (u_bench.first_accept_cycle == u_bench.cycle) begin
      start_counts = counts_prev;
      start_ops    = lane_ops_prev;
    end
    if (u_bench.last_egress_cycle == u_bench.cycle) begin
      end_counts = counts;
      end_ops    = lane_ops;
    end
  end

  // ===========================================================================
  // Report
  // ===========================================================================
  // The copy's floor is the peak measured with the pipelined copy handler less about 5%.
  localparam real FLOOR_COPY_PEAK     = 14.0;

  // The unrolled copy's floor lies above the bound of the copy loop (16 x 14 / 15 = 14.93), so
  // that a handler with a taken branch in every fifteen turns fails it. Every lane must also
  // issue for 100 cycles in a row (116 measured), which holds the unit to its peak rate.
  localparam real FLOOR_UNROLLED_PEAK = 15.0;
  localparam int  FLOOR_FULL_STRETCH  = 100;

  task automatic report_account(input longint cycles);
    longint sum;
    sum = 0;
    $display("ACCOUNT %s: pair-turns of %0d cycles, cycles %0d to %0d", u_bench.case_name, cycles,
             u_bench.first_accept_cycle, u_bench.last_egress_cycle);
    $display("ACCOUNT   %-32s %8s %7s", "Class", "Turns", "Share");
    for (int c = 0; c < CLASSES; c++) begin
      sum += end_counts[c] - start_counts[c];
      $display("ACCOUNT   %-32s %8d %6.2f%%", class_name[c], end_counts[c] - start_counts[c],
               100.0 * real'(end_counts[c] - start_counts[c]) / real'(8 * cycles));
    end
    $display("ACCOUNT   %-32s %8d", "total", sum);
    $display("ACCOUNT   lane operations %0d, %0.2f a cycle", end_ops - start_ops,
             real'(end_ops - start_ops) / real'(cycles));
    assert (sum == 8 * cycles)
      else $error("ACCOUNT the classes hold %0d pair-turns of %0d", sum, 8 * cycles);
  endtask

  task automatic report_peak();
    bit  copy_case;
    real floor;
    copy_case = u_bench.case_name == "copy" || u_bench.case_name == "copy_unrolled";
    floor     = u_bench.case_name == "copy" ? FLOOR_COPY_PEAK : FLOOR_UNROLLED_PEAK;
    if (window_done && copy_case) begin
      $display("ACCOUNT peak window: %0d cycles, all four slots busy, %0d row accesses",
               window_cycles, window_rows);
      for (int c = 0; c < CLASSES; c++)
        if (window_turns[c] != 0)
          $display("ACCOUNT   %-32s %8d", class_name[c], window_turns[c]);
      $display("FIGURE peak_lane_ops %0.2f", real'(window_ops) / real'(window_cycles));
      $display("FIGURE peak_memory_ops %0.2f", real'(window_memory) / real'(window_cycles));
      $display("ACCOUNT longest stretch with every lane issuing: %0d cycles, %0.2f memory operations a cycle",
               longest_cycles,
               longest_cycles == 0 ? 0.0 : real'(longest_memory) / real'(longest_cycles));
      $display("FIGURE peak_full_issue_cycles %0d", longest_cycles);
    end
    if (copy_case) begin
      assert (window_done && window_rows == 0)
        else $error("ACCOUNT %s: no peak window without row accesses", u_bench.case_name);
      for (int c = 0; c < CLASSES; c++)
        assert (window_turns[c] == 0 || c == ISSUED || c == LOAD_USE || c == REDIRECT)
          else $error("ACCOUNT %s: %0d pair-turns of the peak window lost to %s", u_bench.case_name,
                      window_turns[c], class_name[c]);
      assert (real'(window_ops) / real'(window_cycles) >= floor)
        else $error("ACCOUNT %s: %0.2f lane operations a cycle at peak, under the floor of %0.1f",
                    u_bench.case_name, real'(window_ops) / real'(window_cycles), floor);
    end
    if (u_bench.case_name == "copy_unrolled")
      assert (longest_cycles >= FLOOR_FULL_STRETCH)
        else $error("ACCOUNT copy_unrolled: every lane issued for %0d cycles in a row at most, under %0d",
                    longest_cycles, FLOOR_FULL_STRETCH);
  endtask

  // A bench that failed has no whole window, and only the peak checks are reported
  final begin
    longint cycles;
    cycles = u_bench.last_egress_cycle - u_bench.first_accept_cycle + 1;
    if (u_bench.failed || cycles <= 0)
      $display("ACCOUNT %s: not taken, the bench ended without a whole window", u_bench.case_name);
    else
      report_account(cycles);
    report_peak();
  end

endmodule
