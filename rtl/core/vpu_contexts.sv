// -----------------------------------------------------------------------------
// vpu_contexts.sv : thread contexts, pending entries and store counts
// -----------------------------------------------------------------------------
module vpu_contexts
  import vpu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // dispatch and regroup, at the decision
  input  logic [15:0]   event_regset,
  input  logic [7:0]    cmd_regroup,
  input  logic [7:0]    cmd_dispatch,
  input  logic [2:0]    dispatch_packet,

  // commands of a running turn, one per pair
  input  logic [15:0]   cmd_regset,
  input  logic [15:0]   cmd_stop,
  input  logic [7:0]    cmd_pend_write,
  input  logic [7:0]    cmd_pend_clear,
  input  logic [7:0]    cmd_pend_queue,
  input  logic [7:0]    cmd_pend_load,
  input  logic [79:0]   cmd_pend_pc,
  input  logic [15:0]   cmd_pend_mask,
  input  logic [7:0]    cmd_pend_after,
  input  logic [7:0]    cmd_suspend,
  input  logic [7:0]    cmd_barrier,
  input  logic [7:0]    cmd_class,
  input  logic [79:0]   cmd_resume_pc,
  input  logic [15:0]   cmd_resume_mask,
  input  logic [5:0]    stamp,
  input  logic [1:0]    cmd_slot,

  // late hold of each slot at the issue stage
  input  logic [3:0]    slot_held,
  input  logic [3:0]    slot_clear,

  // stores, captured
  input  logic [15:0]   st_issued,
  input  logic [15:0]   st_issued_regset,
  input  logic [15:0]   st_done,
  input  logic [31:0]   st_done_regset,

  // context view
  output logic [63:0]   ctx_state,
  output logic [95:0]   ctx_packet,
  output logic [255:0]  ctx_packet_hot,
  output logic [31:0]   ctx_pend_valid,
  output logic [319:0]  ctx_pend_pc,
  output logic [63:0]   ctx_pend_mask,
  output logic [31:0]   ctx_pend_after,
  output logic [31:0]   ctx_stores_zero,
  output logic [31:0]   ctx_class,
  output logic [191:0]  ctx_stamp,
  output logic [319:0]  ctx_resume_pc,
  output logic [63:0]   ctx_resume_mask,
  output logic [31:0]   ctx_late,

  // lanes that stopped, with their packet
  output logic [15:0]   stop_lanes,
  output logic [23:0]   stop_packet
);

  localparam int         CONTEXTS    = PAIRS * REGSETS;
  localparam logic [1:0] CTX_FREE    = 2'd0;
  localparam logic [1:0] CTX_ACTIVE  = 2'd1;
  localparam logic [1:0] CTX_SUSPEND = 2'd2;
  localparam logic [1:0] CTX_BARRIER = 2'd3;

  // ---------------------------------------------------------------- registers
  logic [1:0] state       [CONTEXTS];
  logic [2:0] packet      [CONTEXTS];
  logic [1:0] stopped     [CONTEXTS];
  logic [4:0] stores      [CONTEXTS];
  logic       pend_valid  [CONTEXTS];
  logic       pend_queued [CONTEXTS];
  logic [9:0] pend_pc     [CONTEXTS];
  logic [1:0] pend_mask   [CONTEXTS];
  logic       pend_after  [CONTEXTS];
  logic       class_long  [CONTEXTS];
  logic [5:0] when        [CONTEXTS];
  logic [9:0] resume_pc   [CONTEXTS];
  logic [1:0] resume_mask [CONTEXTS];
  logic       late_wait   [CONTEXTS];
  logic [1:0] late_slot   [CONTEXTS];

  // ---------------------------------------------------------------- late commands
  // Stops and pending-entry commands take effect one cycle after they are
  // given, two after the decision. They are read again only by the same
  // slot's next decision, four cycles after the last, and by the freeing
  // test, which they can only delay.
  logic [15:0] late_regset;
  logic [15:0] late_stop;
  logic [7:0]  late_pend_write;
  logic [7:0]  late_pend_clear;
  logic [7:0]  late_pend_queue;
  logic [7:0]  late_pend_load;
  logic [79:0] late_pend_pc;
  logic [15:0] late_pend_mask;
  logic [7:0]  late_pend_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_stop       <= '0;
      late_pend_write <= '0;
      late_pend_clear <= '0;
      late_pend_queue <= '0;
      late_pend_load  <= '0;
    end else begin
      late_stop       <= cmd_stop;
      late_pend_write <= cmd_pend_write;
      late_pend_clear <= cmd_pend_clear;
      late_pend_queue <= cmd_pend_queue;
      late_pend_load  <= cmd_pend_load;
    end
    late_regset    <= cmd_regset;
    late_pend_pc   <= cmd_pend_pc;
    late_pend_mask <= cmd_pend_mask;
    late_pend_after <= cmd_pend_after;
  end

  // ---------------------------------------------------------------- packet barrier
  // A packet passes its barrier when every context it still uses is parked
  // there with no outstanding store. Its parked contexts then become
  // suspended contexts of the long class and are regrouped like any other.
  // The test is registered. Nothing can join a packet whose contexts are all
  // parked, so a release found one cycle early still holds.
  logic [7:0] packet_hot [CONTEXTS];
  logic [7:0] barrier_seen;
  logic [7:0] barrier_open;
  logic [7:0] release_packet;

  always_comb begin
    barrier_seen = '0;
    barrier_open = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      packet_hot[c] = 8'd1 << packet[c];
      if (state[c] == CTX_BARRIER) begin
        barrier_seen = barrier_seen | packet_hot[c];
      end
      if (state[c] != CTX_FREE && !(state[c] == CTX_BARRIER && stores[c] == '0)) begin
        barrier_open = barrier_open | packet_hot[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_packet <= '0;
    end else begin
      release_packet <= barrier_seen & ~barrier_open;
    end
  end

  // ---------------------------------------------------------------- per context
  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    localparam int P = k / REGSETS;
    localparam logic [1:0] R = 2'(k % REGSETS);

    logic       hit;
    logic       event_hit;
    logic       late_hit;
    logic       released;
    logic       leaves;
    logic [1:0] count_up;
    logic [1:0] count_down;

    assign hit       = cmd_regset[2*P +: 2] == R;
    assign event_hit = event_regset[2*P +: 2] == R;
    assign late_hit  = late_regset[2*P +: 2] == R;
    assign released  = state[k] == CTX_BARRIER && release_packet[packet[k]];
    assign leaves    = hit && (cmd_suspend[P] || cmd_barrier[P] || cmd_stop[2*P +: 2] != 2'b00);

    // store counts
    always_comb begin
      count_up   = '0;
      count_down = '0;
      for (int m = 0; m < 2; m++) begin
        if (st_issued[2*P + m] && st_issued_regset[2*P +: 2] == R) begin
          count_up = count_up + 2'd1;
        end
        if (st_done[2*P + m] && st_done_regset[2*(2*P + m) +: 2] == R) begin
          count_down = count_down + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stores[k] <= '0;
      end else begin
        stores[k] <= stores[k] + {3'd0, count_up} - {3'd0, count_down};
      end
    end

    // state, stopped lanes and pending entry
    always_ff @(posedge clk) begin
      if (rst) begin
        state[k]      <= CTX_FREE;
        pend_valid[k] <= 1'b0;
        stopped[k]    <= '0;
      end else if (event_hit && cmd_dispatch[P]) begin
        state[k]      <= CTX_ACTIVE;
        stopped[k]    <= '0;
        pend_valid[k] <= 1'b0;
      end else if (event_hit && cmd_regroup[P]) begin
        state[k] <= CTX_ACTIVE;
      end else begin
        if (hit && cmd_suspend[P]) begin
          state[k] <= CTX_SUSPEND;
        end else if (hit && cmd_barrier[P]) begin
          state[k] <= CTX_BARRIER;
        end else if (released) begin
          state[k] <= CTX_SUSPEND;
        end else if (state[k] == CTX_ACTIVE && stopped[k] == 2'b11 && stores[k] == '0 && !pend_valid[k] && !late_wait[k]) begin
          state[k] <= CTX_FREE;
        end
        if (late_hit) begin
          stopped[k] <= stopped[k] | late_stop[2*P +: 2];
        end
        if (late_hit && late_pend_write[P]) begin
          pend_valid[k] <= 1'b1;
        end else if (late_hit && late_pend_clear[P]) begin
          pend_valid[k] <= pend_queued[k];
        end
      end
    end

    // A jump queued behind the pending entry becomes the entry when the
    // entry is launched
    always_ff @(posedge clk) begin
      if (rst) begin
        pend_queued[k] <= 1'b0;
      end else if (late_hit && late_pend_queue[P]) begin
        pend_queued[k] <= 1'b1;
      end else if (late_hit && late_pend_clear[P]) begin
        pend_queued[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (event_hit && cmd_dispatch[P]) begin
        packet[k] <= dispatch_packet;
      end
      // Loaded on every redirect of the pair while no entry is held, so that
      // the enable does not wait for the pending decision. At a launch the
      // scheduler sends a queued jump. The one-past flag tells that the word
      // is the one after its branch's next word, its lanes having executed
      // that word in the slot's fall-through turn.
      if (late_hit && ((late_pend_load[P] && !pend_valid[k]) || (late_pend_clear[P] && pend_queued[k]))) begin
        pend_pc[k]    <= late_pend_pc[10*P +: 10];
        pend_mask[k]  <= late_pend_mask[2*P +: 2];
        pend_after[k] <= late_pend_after[P];
      end else if (late_hit && late_pend_write[P]) begin
        pend_mask[k] <= pend_mask[k] | late_pend_mask[2*P +: 2];
      end
      if (hit && (cmd_suspend[P] || cmd_barrier[P])) begin
        resume_pc[k]   <= cmd_resume_pc[10*P +: 10];
        resume_mask[k] <= cmd_resume_mask[2*P +: 2];
      end
      if (hit && cmd_suspend[P]) begin
        class_long[k] <= cmd_class[P];
        when[k]       <= stamp;
      end else if (released) begin
        class_long[k] <= 1'b1;
        when[k]       <= stamp;
      end
    end

    // A pair that leaves its slot while the slot is held for a late
    // operation may still have a load word on its way, which the new slot's
    // hold would not cover. The context keeps the old slot's number, stays
    // out of the status table and is not freed until that slot issues again.
    always_ff @(posedge clk) begin
      if (rst) begin
        late_wait[k] <= 1'b0;
      end else if (leaves && slot_held[cmd_slot]) begin
        late_wait[k] <= 1'b1;
      end else if (slot_clear[late_slot[k]]) begin
        late_wait[k] <= 1'b0;
      end
      if (leaves && slot_held[cmd_slot]) begin
        late_slot[k] <= cmd_slot;
      end
    end

`ifndef SYNTHESIS
    // checks
    // A simulation that starts from random states is checked only from the
    // edge after the first reset, when the state is defined.
    logic reset_seen;

    initial reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (rst) begin
        reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && !rst) begin
        assert (!(stores[k] == 5'd31 && count_up != 2'd0))
          else $error("store count of context %0d overflows", k);
        assert (!(stores[k] == 5'd0 && count_down > count_up))
          else $error("store completion without an issued store in context %0d", k);
        assert (!(event_hit && cmd_regroup[P] && late_wait[k]))
          else $error("context %0d regrouped with a late load word outstanding", k);
        assert (!(hit && cmd_barrier[P] && (state[k] != CTX_ACTIVE || pend_valid[k])))
          else $error("context %0d parked at a barrier while not running or with a pending entry", k);
        assert (!(late_hit && late_pend_queue[P] && (!pend_valid[k] || pend_queued[k])))
          else $error("context %0d queues a jump without a pending entry or behind another", k);
      end
    end
`endif
  end

  // ---------------------------------------------------------------- view
  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      ctx_state[2*k +: 2]        = state[k];
      ctx_packet[3*k +: 3]       = packet[k];
      ctx_packet_hot[8*k +: 8]   = packet_hot[k];
      ctx_pend_valid[k]          = pend_valid[k];
      ctx_pend_pc[10*k +: 10]    = pend_pc[k];
      ctx_pend_mask[2*k +: 2]    = pend_mask[k];
      ctx_pend_after[k]          = pend_after[k];
      ctx_stores_zero[k]         = stores[k] == '0;
      ctx_class[k]               = class_long[k];
      ctx_stamp[6*k +: 6]        = when[k];
      ctx_resume_pc[10*k +: 10]  = resume_pc[k];
      ctx_resume_mask[2*k +: 2]  = resume_mask[k];
      ctx_late[k]                = late_wait[k];
    end
  end

  // Stopped lanes reach the packet table together with the stopped mask
  always_comb begin
    stop_lanes = late_stop;
    for (int p = 0; p < PAIRS; p++) begin
      logic [4:0] k;
      k                     = {p[2:0], late_regset[2*p +: 2]};
      stop_packet[3*p +: 3] = packet[k];
    end
  end

endmodule
