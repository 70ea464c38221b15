// -----------------------------------------------------------------------------
// lane_hold_buffer.sv : late load words waiting for the write port
// -----------------------------------------------------------------------------
module lane_hold_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        store,
  input  logic [1:0]  store_slot,
  input  logic [5:0]  store_row,
  input  logic [31:0] store_data,
  input  logic        release_word,
  input  logic [1:0]  release_slot,
  input  logic [1:0]  read_slot,
  output logic [5:0]  read_row,
  output logic [31:0] read_data,
  output logic [3:0]  valid,
  output logic [3:0]  valid_next
);

  // One entry per slot. A slot with a held word is suspended until the word is
  // written, so it never has two words held in one lane.
  logic [3:0]  valid_q;
  logic [5:0]  row_q  [0:3];
  logic [31:0] data_q [0:3];

  // ---------------------------------------------------------------- valid bits
  always_comb begin
    valid_next = valid_q;
    if (release_word) begin
      valid_next[release_slot] = 1'b0;
    end
    if (store) begin
      valid_next[store_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  // ---------------------------------------------------------------- words
  always_ff @(posedge clk) begin
    if (store) begin
      row_q[store_slot]  <= store_row;
      data_q[store_slot] <= store_data;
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
    if (reset_seen && !rst && store) begin
      assert (!valid_q[store_slot] || (release_word && release_slot == store_slot))
        else $error("second held word of slot %0d in one lane", store_slot);
    end
  end
`endif

  assign valid     = valid_q;
  assign read_row  = row_q[read_slot];
  assign read_data = data_q[read_slot];

endmodule
