// -----------------------------------------------------------------------------
// spad_egress.sv : egress row reader and output buffer
// -----------------------------------------------------------------------------
module spad_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,

  input  logic         ingress_idle,
  input  logic         rmw_any,
  output logic         egress_want,
  output logic [8:0]   read_pointer,
  input  logic [511:0] row_data,

  input  logic         start_ready,
  input  logic [23:0]  start_user,
  input  logic [5:0]   start_rows,
  output logic         packet_start,
  output logic         packet_sent,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [23:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         pkt_sent
);

  // ---------------------------------------------------------------- packets
  // The next released packet waits in registers of its own, so that the
  // reader moves on to it in the cycle after the last row of the one before.
  // The packet behind it is queued in that same cycle, because the one taken
  // over may have a single row.
  logic        active;
  logic [5:0]  rows_left;
  logic [23:0] user;
  logic [5:0]  last_bytes;
  logic        queued;
  logic [23:0] queued_user;
  logic [5:0]  queued_rows;
  logic        read_now;
  logic        last_row;
  logic        start_if_read;
  logic        start_if_wait;

  assign start_if_wait = (!queued | !active) & start_ready;
  assign start_if_read = (!queued | !active | last_row) & start_ready;
  assign packet_start  = read_now ? start_if_read : start_if_wait;

  always_ff @(posedge clk) begin
    if (packet_start) begin
      queued_user <= start_user;
      queued_rows <= start_rows;
    end
  end

  // ---------------------------------------------------------------- row reader
  logic        read_ready;
  logic        take_if_read;
  logic        take_if_wait;
  logic        take;

  // Only the active packet is read. The row grant arrives last, so the
  // registers below take read_now in their final gate.
  assign read_ready   = egress_want & !rmw_any;
  assign read_now     = read_ready & ingress_idle;
  assign last_row     = (rows_left == 6'd1);
  assign take_if_read = queued & last_row;
  assign take_if_wait = queued & !active;
  assign take         = read_now ? take_if_read : take_if_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      active       <= 1'b0;
      queued       <= 1'b0;
      read_pointer <= 9'd0;
    end else begin
      active       <= (read_now ? active & !last_row : active) | queued;
      queued       <= (read_now ? queued & !take_if_read : queued & !take_if_wait) | packet_start;
      read_pointer <= read_now ? read_pointer + 9'd1 : read_pointer;
    end
  end

  // last_bytes is the index of the last valid byte of the final beat
  always_ff @(posedge clk) begin
    if (take) begin
      rows_left  <= queued_rows;
      user       <= queued_user;
      last_bytes <= queued_user[15:10] - 6'd1;
    end else if (read_now) begin
      rows_left  <= rows_left - 6'd1;
    end
  end

  // ---------------------------------------------------------------- row in flight
  logic        flight_valid;
  logic        flight_last;
  logic [23:0] flight_user;
  logic [5:0]  flight_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    flight_last  <= (rows_left == 6'd1);
    flight_user  <= user;
    flight_bytes <= last_bytes;
  end

  // ---------------------------------------------------------------- output buffer
  // Two stored beats behind the output register, the older in entry 0. A row
  // is read only while the beats held and in flight leave room for it, so no
  // beat is lost under back-pressure. Three places cover the two cycles from
  // the read decision to the row's arrival, so a row can be read every cycle.
  logic [511:0] store_data  [2];
  logic         store_last  [2];
  logic [23:0]  store_user  [2];
  logic [5:0]   store_bytes [2];
  logic [1:0]   store_valid;
  logic         out_load;
  logic         drain;
  logic         shift;
  logic         fill_first;
  logic         fill_second;

  assign drain       = m_axis_tvalid & m_axis_tready;
  assign out_load    = !m_axis_tvalid | drain;
  assign shift       = out_load & store_valid[0];
  assign fill_first  = flight_valid & (shift ? !store_valid[1] : !store_valid[0] & !out_load);
  assign fill_second = flight_valid & (shift ? store_valid[1] : store_valid[0]);

  always_ff @(posedge clk) begin
    if (fill_first | shift) begin
      store_data[0]  <= fill_first ? row_data : store_data[1];
      store_last[0]  <= fill_first ? flight_last : store_last[1];
      store_user[0]  <= fill_first ? flight_user : store_user[1];
      store_bytes[0] <= fill_first ? flight_bytes : store_bytes[1];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_second) begin
      store_data[1]  <= row_data;
      store_last[1]  <= flight_last;
      store_user[1]  <= flight_user;
      store_bytes[1] <= flight_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 2'b00;
    end else if (shift) begin
      store_valid <= {fill_second, store_valid[1] | fill_first};
    end else begin
      store_valid <= {store_valid[1] | fill_second, store_valid[0] | fill_first};
    end
  end

  // ---------------------------------------------------------------- output register
  logic        next_valid;
  logic [63:0] store_keep;
  logic [63:0] flight_keep;

  assign next_valid  = out_load ? (store_valid[0] | flight_valid) : m_axis_tvalid;
  assign store_keep  = store_last[0] ? ~(64'hffff_ffff_ffff_fffe << store_bytes[0]) : '1;
  assign flight_keep = flight_last ? ~(64'hffff_ffff_ffff_fffe << flight_bytes) : '1;

  always_ff @(posedge clk) begin
    if (out_load) begin
      m_axis_tdata <= store_valid[0] ? store_data[0] : row_data;
      m_axis_tuser <= store_valid[0] ? store_user[0] : flight_user;
    end
  end

  // tlast and tkeep qualify the beat, so they are known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
      m_axis_tkeep <= '0;
    end else if (out_load & (store_valid[0] | flight_valid)) begin
      m_axis_tlast <= store_valid[0] ? store_last[0] : flight_last;
      m_axis_tkeep <= store_valid[0] ? store_keep : flight_keep;
    end
  end

  // The raw reset pin clears tvalid at the first edge of a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= rst_n & next_valid;
    end
  end

  // ---------------------------------------------------------------- read request
  logic [2:0] held_kept;
  logic [2:0] held_read;
  logic       want_if_read;
  logic       want_if_wait;

  assign held_kept    = 3'(m_axis_tvalid) + 3'(store_valid[0]) + 3'(store_valid[1]) + 3'(flight_valid) - 3'(drain);
  assign held_read    = held_kept + 3'd1;
  assign want_if_read = ((active & !last_row) | queued) & (held_read <= 3'd2);
  assign want_if_wait = (active | queued) & (held_kept <= 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_want <= 1'b0;
    end else begin
      egress_want <= read_now ? want_if_read : want_if_wait;
    end
  end

  // ---------------------------------------------------------------- packet sent
  assign packet_sent = drain & m_axis_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_sent <= 1'b0;
    end else begin
      pkt_sent <= packet_sent;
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
      assert (!(flight_valid && !out_load && store_valid == 2'b11))
        else $error("egress row arrived with the output buffer full");
    end
  end
`endif

endmodule
