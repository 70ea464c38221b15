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

  // ---------------------------------------------------------------- row reader
  logic        active;
  logic [5:0]  rows_left;
  logic [23:0] user;
  logic [5:0]  last_bytes;
  logic        read_ready;
  logic        read_now;
  logic        last_row;

  // A packet starts only in a cycle after the last row of the one before was
  // read, which keeps the grant of this cycle out of the start decision. The
  // row grant arrives last, so the registers below take read_now in their
  // final gate.
  assign read_ready   = egress_want & !rmw_any;
  assign read_now     = read_ready & ingress_idle;
  assign last_row     = (rows_left == 6'd1);
  assign packet_start = !active & start_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active       <= 1'b0;
      read_pointer <= 9'd0;
    end else begin
      active       <= (read_now ? active & !last_row : active) | packet_start;
      read_pointer <= read_now ? read_pointer + 9'd1 : read_pointer;
    end
  end

  // last_bytes is the index of the last valid byte of the final beat
  always_ff @(posedge clk) begin
    if (packet_start) begin
      rows_left  <= start_rows;
      user       <= start_user;
      last_bytes <= start_user[15:10] - 6'd1;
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
  // One stored beat behind the output register. A row is read only while the
  // beats held and in flight leave room for it, so no beat is lost under
  // back-pressure. This gives two reads in three cycles, above twice the
  // handled rate.
  logic [511:0] store_data;
  logic         store_last;
  logic [23:0]  store_user;
  logic [5:0]   store_bytes;
  logic         store_valid;
  logic         out_load;
  logic         drain;

  assign drain    = m_axis_tvalid & m_axis_tready;
  assign out_load = !m_axis_tvalid | drain;

  // A row in flight never meets a full store, so it is written on every arrival.
  always_ff @(posedge clk) begin
    if (flight_valid) begin
      store_data  <= row_data;
      store_last  <= flight_last;
      store_user  <= flight_user;
      store_bytes <= flight_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= (store_valid | flight_valid) & !out_load;
    end
  end

  // ---------------------------------------------------------------- output register
  logic        next_valid;
  logic [63:0] store_keep;
  logic [63:0] flight_keep;

  assign next_valid  = out_load ? (store_valid | flight_valid) : m_axis_tvalid;
  assign store_keep  = store_last ? ~(64'hffff_ffff_ffff_fffe << store_bytes) : '1;
  assign flight_keep = flight_last ? ~(64'hffff_ffff_ffff_fffe << flight_bytes) : '1;

  always_ff @(posedge clk) begin
    if (out_load) begin
      m_axis_tdata <= store_valid ? store_data : row_data;
      m_axis_tuser <= store_valid ? store_user : flight_user;
    end
  end

  // tlast and tkeep qualify the beat, so they are known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
      m_axis_tkeep <= '0;
    end else if (out_load & (store_valid | flight_valid)) begin
      m_axis_tlast <= store_valid ? store_last : flight_last;
      m_axis_tkeep <= store_valid ? store_keep : flight_keep;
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
  logic [1:0] held_kept;
  logic [1:0] held_read;
  logic       want_if_read;
  logic       want_if_wait;

  assign held_kept    = 2'(m_axis_tvalid) + 2'(store_valid) + 2'(flight_valid) - 2'(drain);
  assign held_read    = held_kept + 2'd1;
  assign want_if_read = ((active & !last_row) | packet_start) & (held_read <= 2'd1);
  assign want_if_wait = (active | packet_start) & (held_kept <= 2'd1);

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

endmodule
