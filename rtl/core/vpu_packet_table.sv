// -----------------------------------------------------------------------------
// vpu_packet_table.sv : accepted packets, dispatch and in-order release
// -----------------------------------------------------------------------------
module vpu_packet_table
  import vpu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // scratchpad, captured
  input  logic          pkt_new,
  input  logic [31:0]   pkt_info,
  input  logic          pkt_sent,
  output logic          pkt_release,

  // dispatch
  input  logic          dispatch_fire,
  output logic          packet_ready,
  output logic [2:0]    packet_index,
  output logic [9:0]    packet_entry,
  output logic [255:0]  packet_info,

  // threads and contexts
  input  logic [15:0]   stop_lanes,
  input  logic [23:0]   stop_packet,
  input  logic [63:0]   ctx_state,
  input  logic [95:0]   ctx_packet,

  output logic [3:0]    resident
);

  localparam int         ENTRIES  = 8;
  localparam logic [1:0] CTX_FREE = 2'd0;

  // ---------------------------------------------------------------- entries
  logic [7:0]  entry_valid;
  logic [7:0]  entry_dispatched;
  logic [15:0] entry_stopped [ENTRIES];
  logic [2:0]  head;
  logic [2:0]  next_dispatch;
  logic [2:0]  tail;

  assign packet_ready = entry_valid[next_dispatch] && !entry_dispatched[next_dispatch];
  assign packet_index = next_dispatch;
  assign packet_entry = packet_info[32*next_dispatch +: 10];

  // ---------------------------------------------------------------- release test
  // The release test is registered per entry. Contexts of the oldest packet
  // only ever go free, and the cycle after a release is skipped while the
  // test catches up with the new head.
  logic [7:0] entry_ready;
  logic [7:0] entry_busy;
  logic       head_done;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_ready[e] <= entry_valid[e] && entry_dispatched[e] && entry_stopped[e] == 16'hFFFF;
      entry_busy[e]  <= 1'b0;
      for (int k = 0; k < PAIRS * REGSETS; k++) begin
        if (ctx_state[2*k +: 2] != CTX_FREE && ctx_packet[3*k +: 3] == e[2:0]) begin
          entry_busy[e] <= 1'b1;
        end
      end
    end
  end

  assign head_done = entry_ready[head] && !entry_busy[head] && !pkt_release;

  // ---------------------------------------------------------------- update
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid      <= '0;
      entry_dispatched <= '0;
      head             <= '0;
      next_dispatch    <= '0;
      tail             <= '0;
      pkt_release      <= 1'b0;
    end else begin
      pkt_release <= head_done;
      if (head_done) begin
        entry_valid[head] <= 1'b0;
        head              <= head + 3'd1;
      end
      if (dispatch_fire) begin
        entry_dispatched[next_dispatch] <= 1'b1;
        next_dispatch                   <= next_dispatch + 3'd1;
      end
      if (pkt_new) begin
        entry_valid[tail]      <= 1'b1;
        entry_dispatched[tail] <= 1'b0;
        tail                   <= tail + 3'd1;
      end
    end
  end

  // Every entry compares its own index. A part-select at a variable offset
  // turns into a shift by a negative amount, which netlist simulation misreads.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (pkt_new && tail == e[2:0]) begin
        packet_info[32*e +: 32] <= pkt_info;
      end
    end
  end

  // Lanes of one pair always belong to one packet, so each stop sets its own bit
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (pkt_new && tail == e[2:0]) begin
        entry_stopped[e] <= '0;
      end else begin
        for (int p = 0; p < PAIRS; p++) begin
          if (stop_packet[3*p +: 3] == e[2:0]) begin
            entry_stopped[e][2*p +: 2] <= entry_stopped[e][2*p +: 2] | stop_lanes[2*p +: 2];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- resident packets
  always_ff @(posedge clk) begin
    if (rst) begin
      resident <= '0;
    end else if (pkt_new && !pkt_sent) begin
      resident <= resident + 4'd1;
    end else if (pkt_sent && !pkt_new) begin
      resident <= resident - 4'd1;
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

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(pkt_new && entry_valid[tail]))
        else $error("packet table overflow");
      assert (!(pkt_sent && resident == 4'd0 && !pkt_new))
        else $error("packet sent with none resident");
    end
  end

  // The oldest packet is released within three cycles once its lanes have
  // stopped and none of its contexts is in use
  logic       head_complete;
  logic [2:0] head_wait;

  always_comb begin
    head_complete = entry_valid[head] && entry_dispatched[head] && entry_stopped[head] == 16'hFFFF;
    for (int k = 0; k < PAIRS * REGSETS; k++) begin
      if (ctx_state[2*k +: 2] != CTX_FREE && ctx_packet[3*k +: 3] == head) begin
        head_complete = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pkt_release || !head_complete) begin
      head_wait <= '0;
    end else begin
      head_wait <= head_wait + 3'd1;
    end
    if (reset_seen && !rst) begin
      assert (head_wait < 3'd4)
        else $error("packet %0d complete but not released", head);
    end
  end
`endif

endmodule
