// -----------------------------------------------------------------------------
// spad_packet_table.sv : resident packets in acceptance order
// -----------------------------------------------------------------------------
module spad_packet_table (
  input  logic        clk,
  input  logic        rst,

  input  logic        accept,
  input  logic [23:0] accept_user,
  input  logic        release_pulse,
  input  logic        start,
  input  logic        sent,

  output logic        start_ready,
  output logic [23:0] start_user,
  output logic [5:0]  start_rows,
  output logic [3:0]  resident
);

  // ---------------------------------------------------------------- user fields
  // The entry at the write index is free while fewer than eight packets are
  // resident, so it takes the user field on every such cycle and accept only
  // moves the index. The row count of each packet is kept beside it.
  logic [7:0][23:0] users;
  logic [7:0][5:0]  rows;
  logic [2:0]       write_index;
  logic [2:0]       start_index;
  logic [5:0]       accept_rows;

  assign accept_rows = accept_user[21:16] + 6'(accept_user[15:10] != 6'd0);

  for (genvar i = 0; i < 8; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if ((resident != 4'd8) & (write_index == 3'(i))) begin
        users[i] <= accept_user;
        rows[i]  <= accept_rows;
      end
    end
  end

  assign start_user = users[start_index];
  assign start_rows = rows[start_index];

  // ---------------------------------------------------------------- counts
  // released counts packets that may leave but whose rows are not yet read.
  // accept follows the row grant, so it picks between counts made ahead.
  logic [3:0] released;
  logic [3:0] resident_kept;
  logic [3:0] resident_added;

  assign resident_kept  = resident - 4'(sent);
  assign resident_added = resident_kept + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 3'd0;
      start_index <= 3'd0;
      released    <= 4'd0;
      resident    <= 4'd0;
    end else begin
      write_index <= accept ? write_index + 3'd1 : write_index;
      start_index <= start_index + 3'(start);
      released    <= released + 4'(release_pulse) - 4'(start);
      resident    <= accept ? resident_added : resident_kept;
    end
  end

  assign start_ready = (released != 4'd0);

endmodule
