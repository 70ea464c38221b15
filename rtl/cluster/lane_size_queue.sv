// -----------------------------------------------------------------------------
// lane_size_queue.sv : access sizes of outstanding loads
// -----------------------------------------------------------------------------
module lane_size_queue #(
  parameter int DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  logic [1:0] push_size,
  input  logic       pop,
  output logic [1:0] head_size
);

  localparam int PW = $clog2(DEPTH);

  // The response tag carries no access size. A lane's requests are served in
  // order, so the sizes of its loads are kept here and matched by position.
  logic [1:0]    size_q [0:DEPTH-1];
  logic [PW-1:0] write_q;
  logic [PW-1:0] read_q;

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= '0;
      read_q  <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- storage
  always_ff @(posedge clk) begin
    if (push) begin
      size_q[write_q] <= push_size;
    end
  end

  assign head_size = size_q[read_q];

endmodule
