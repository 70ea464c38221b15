// -----------------------------------------------------------------------------
// spad_ingress.sv : ingress skid buffer and row writer
// -----------------------------------------------------------------------------
module spad_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [23:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         ingress_idle,
  output logic         ingress_ready_next,
  output logic [7:0]   row_index,
  output logic [511:0] row_data,

  input  logic [8:0]   read_pointer,
  input  logic [3:0]   resident,
  output logic [2:0]   skid_count,
  output logic         packet_accept,
  output logic [23:0]  packet_user,

  output logic         pkt_new,
  output logic [31:0]  pkt_info,
  output logic         pkt_drop
);

  // ---------------------------------------------------------------- beat classification
  // Each beat is captured with two facts about it: whether its packet is
  // still good (valid length and not past its last row) and whether it sits
  // on the last row. Only short tests on tuser lie between the port and the
  // skid buffer; the length arithmetic works on the held copy.
  logic        in_packet;
  logic [4:0]  beat_index;
  logic        held_past;
  logic [10:0] held_length;
  logic        held_length_ok;
  logic [23:0] held_user;
  logic [4:0]  held_last_index;

  logic        first;
  logic [13:0] length;
  logic        first_length_ok;
  logic        first_at_last;
  logic        class_good;
  logic        class_at_last;
  logic [23:0] class_user;
  logic        push;

  assign first           = !in_packet;
  assign length          = s_axis_tuser[23:10];
  assign first_length_ok = (length != 14'd0) & (length <= 14'd2048);
  assign first_at_last   = (length <= 14'd64);
  assign held_last_index = held_length[10:6] - 5'(held_length[5:0] == 6'd0);

  assign class_good    = first ? first_length_ok : (held_length_ok & !held_past);
  assign class_at_last = first ? first_at_last : (beat_index == held_last_index);
  assign class_user    = first ? s_axis_tuser : held_user;

  assign push = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet  <= 1'b0;
      beat_index <= 5'd0;
      held_past  <= 1'b0;
    end else if (push) begin
      in_packet  <= !s_axis_tlast;
      beat_index <= s_axis_tlast ? 5'd0 : beat_index + 5'd1;
      held_past  <= !s_axis_tlast & (held_past | class_at_last);
    end
  end

  // Loaded on every ready cycle before a packet starts, so that tvalid, which
  // arrives late, does not reach these enables.
  always_ff @(posedge clk) begin
    if (s_axis_tready & first) begin
      held_user      <= s_axis_tuser;
      held_length    <= length[10:0];
      held_length_ok <= first_length_ok;
    end
  end

  // ---------------------------------------------------------------- skid buffer
  logic [3:0][511:0] beat_data;
  logic [3:0][23:0]  beat_user;
  logic [3:0]        beat_last;
  logic [3:0]        beat_good;
  logic [3:0]        beat_at_last;
  logic [1:0]        write_slot;
  logic [1:0]        read_slot;
  logic [1:0]        next_slot;
  logic [2:0]        count;
  logic              discard;
  logic              pop;

  assign pop       = !ingress_idle | discard;
  assign next_slot = read_slot + 2'd1;

  // The slot at the write pointer is free whenever tready is high, so it is
  // loaded without looking at tvalid.
  for (genvar i = 0; i < 4; i++) begin : g_beat
    always_ff @(posedge clk) begin
      if (s_axis_tready & (write_slot == 2'(i))) begin
        beat_data[i]    <= s_axis_tdata;
        beat_user[i]    <= class_user;
        beat_last[i]    <= s_axis_tlast;
        beat_good[i]    <= class_good;
        beat_at_last[i] <= class_at_last;
      end
    end
  end

  // The pop comes from the row grant, so both counts are ready before it.
  logic [2:0] count_pushed;
  logic [2:0] count_popped;

  assign skid_count   = count;
  assign count_pushed = count + 3'(push);
  assign count_popped = count_pushed - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
      read_slot  <= 2'd0;
      count      <= 3'd0;
    end else begin
      write_slot <= write_slot + 2'(push);
      read_slot  <= pop ? next_slot : read_slot;
      count      <= pop ? count_popped : count_pushed;
    end
  end

  // The row word is settled from registers before the banks see it. Without
  // the kept net, synthesis folds the row grant into this select and the
  // grant then drives four selects of 512 bits each.
  (* keep *) logic [511:0] head_beat_data;

  assign head_beat_data = beat_data[read_slot];
  assign row_data       = head_beat_data;

  // ---------------------------------------------------------------- beat kinds
  // A good beat is written to a row, unless tlast comes before the last row.
  // A packet ends good only with tlast on its last row.
  logic [3:0] beat_write;
  logic [3:0] beat_accept;
  logic [3:0] beat_drop;

  assign beat_write  = beat_good & ~(beat_last & ~beat_at_last);
  assign beat_accept = beat_good & beat_last & beat_at_last;
  assign beat_drop   = beat_last & ~beat_accept;

  // ---------------------------------------------------------------- ring pointers
  logic [8:0] write_pointer;
  logic [8:0] commit_pointer;
  logic [8:0] used_rows;
  logic       committed_full;
  logic       accept_now;
  logic       drop_now;
  logic       head_accept;
  logic       head_drop;

  assign accept_now = !ingress_idle & head_accept;
  assign drop_now   = discard & head_drop;

  assign used_rows      = write_pointer - read_pointer;
  assign committed_full = ((commit_pointer - read_pointer) == 9'd256);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer  <= 9'd0;
      commit_pointer <= 9'd0;
    end else begin
      if (!ingress_idle) begin
        write_pointer <= write_pointer + 9'd1;
      end else if (drop_now) begin
        write_pointer <= commit_pointer;
      end
      if (accept_now) begin
        commit_pointer <= write_pointer + 9'd1;
      end
    end
  end

  assign row_index     = write_pointer[7:0];
  assign packet_accept = accept_now;
  assign packet_user   = beat_user[read_slot];

  // ---------------------------------------------------------------- next row write
  // The decision for the next cycle looks only at beats already held, so no
  // input port reaches ingress_ready. Each outcome of this cycle is worked
  // out from registers alone and the grant picks one at the end, so that
  // an arbitration cone on ingress_win adds to the shortest path. The rows
  // freed by this cycle's egress read count one cycle later.
  logic ring_full;
  logic room_if_win;
  logic room_if_discard;
  logic room_if_held;
  logic after_pop_exists;
  logic after_pop_write;
  logic held_exists;
  logic held_write;
  logic ready_if_win;
  logic ready_if_discard;
  logic ready_if_held;
  logic discard_if_pop;
  logic discard_if_held;

  assign ring_full   = used_rows[8];
  assign head_accept = beat_accept[read_slot];
  assign head_drop   = beat_drop[read_slot];

  assign after_pop_exists = (count >= 3'd2);
  assign after_pop_write  = beat_write[next_slot];
  assign held_exists      = (count != 3'd0);
  assign held_write       = beat_write[read_slot];

  // room for one more row and, at a packet's first row, a free packet entry
  assign room_if_win     = !ring_full & (used_rows[7:0] != 8'hff) & (head_accept ? (resident < 4'd7) : (resident < 4'd8));
  assign room_if_discard = (head_drop ? !committed_full : !ring_full) & (resident < 4'd8);
  assign room_if_held    = !ring_full & (resident < 4'd8);

  assign ready_if_win     = after_pop_exists & after_pop_write & room_if_win;
  assign ready_if_discard = after_pop_exists & after_pop_write & room_if_discard;
  assign ready_if_held    = held_exists & held_write & room_if_held;
  assign discard_if_pop   = after_pop_exists & !after_pop_write;
  assign discard_if_held  = held_exists & !held_write;

  assign ingress_ready_next = ingress_idle ? (discard ? ready_if_discard : ready_if_held) : ready_if_win;

  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b0;
    end else begin
      discard <= pop ? discard_if_pop : discard_if_held;
    end
  end

  // ---------------------------------------------------------------- ready
  // The raw reset pin clears tready at the first edge of a reset, one cycle
  // before the registered reset does.
  logic room_pushed;
  logic room_popped;

  assign room_pushed = (count_pushed <= 3'd3);
  assign room_popped = (count_pushed <= 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= rst_n & (pop ? room_popped : room_pushed) & !ring_full & (resident < 4'd8);
    end
  end

  // ---------------------------------------------------------------- packet reports
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_new  <= 1'b0;
      pkt_drop <= 1'b0;
    end else begin
      pkt_new  <= accept_now;
      pkt_drop <= drop_now;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_now) begin
      pkt_info <= {commit_pointer[7:0], beat_user[read_slot]};
    end
  end

endmodule
