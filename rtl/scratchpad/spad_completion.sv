// -----------------------------------------------------------------------------
// spad_completion.sv : store completion and late flags
// -----------------------------------------------------------------------------
module spad_completion
  import vpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  ingress_idle,
  input  logic [LANES-1:0]      lane_grant,
  input  logic [LANES-1:0][3:0] late_slots,
  input  logic [LANES-1:0]      head_word_store,
  input  logic [LANES-1:0]      head_rmw,
  input  logic [LANES-1:0][1:0] head_regset,

  output logic [LANES-1:0]      rmw_open_next,
  output logic [LANES-1:0]      st_done,
  output logic [LANES-1:0][1:0] st_done_regset,
  output logic [SLOTS-1:0]      late_slot
);

  // ---------------------------------------------------------------- read-modify-write per lane
  // A lane has at most one read-modify-write open. Its bank writes at the
  // first edge that ingress does not take, which is when rmw_open falls.
  logic [LANES-1:0]      rmw_open;
  logic [LANES-1:0]      rmw_start;
  logic [LANES-1:0]      rmw_done;
  logic [LANES-1:0][1:0] rmw_regset;

  assign rmw_start     = lane_grant & head_rmw;
  assign rmw_done      = rmw_open & {LANES{ingress_idle}};
  assign rmw_open_next = rmw_start | (rmw_open & ~{LANES{ingress_idle}});

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_open <= '0;
    end else begin
      rmw_open <= rmw_open_next;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rmw_open[l]) begin
        rmw_regset[l] <= head_regset[l];
      end
    end

    always_ff @(posedge clk) begin
      st_done_regset[l] <= rmw_open[l] ? rmw_regset[l] : head_regset[l];
    end
  end

  // ---------------------------------------------------------------- store done
  always_ff @(posedge clk) begin
    if (rst) begin
      st_done <= '0;
    end else begin
      st_done <= (lane_grant & head_word_store) | rmw_done;
    end
  end

  // ---------------------------------------------------------------- late flags
  logic [SLOTS-1:0] late_any;

  always_comb begin
    late_any = '0;
    for (int l = 0; l < LANES; l++) begin
      late_any = late_any | late_slots[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_slot <= '0;
    end else begin
      late_slot <= late_any;
    end
  end

endmodule
