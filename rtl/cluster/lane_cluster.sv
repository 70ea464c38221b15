// -----------------------------------------------------------------------------
// lane_cluster.sv : four lanes in two pairs
// -----------------------------------------------------------------------------
module lane_cluster
  import vpu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                               scan_en,
  input  logic                               test_mode,
  input  logic                               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               scan_out,
  input  logic [1:0]                         cluster_id,
  input  logic [LANES_PER_CLUSTER/2*OPW-1:0] issue_op,
  output logic [LANES_PER_CLUSTER-1:0]       req_valid,
  output logic [LANES_PER_CLUSTER*REQW-1:0]  req_bits,
  input  logic [LANES_PER_CLUSTER-1:0]       resp_valid,
  input  logic [LANES_PER_CLUSTER*32-1:0]    resp_data,
  input  logic [LANES_PER_CLUSTER*TAGW-1:0]  resp_tag,
  output logic [LANES_PER_CLUSTER-1:0]       ctl_valid,
  output logic [LANES_PER_CLUSTER-1:0]       ctl_taken,
  output logic [LANES_PER_CLUSTER*10-1:0]    ctl_target,
  output logic [LANES_PER_CLUSTER*2-1:0]     ctl_slot,
  output logic [LANES_PER_CLUSTER-1:0]       st_issued,
  output logic [SLOTS-1:0]                   hold_busy
);

  localparam int CLUSTER_PAIRS = LANES_PER_CLUSTER / 2;

  // ---------------------------------------------------------------- reset and strap
  // The reset is already synchronized by the top and is re-registered here so
  // that no reset net spans the die.
  logic       rst_n_q;
  logic       rst;
  logic [1:0] cluster_id_q;

  always_ff @(posedge clk) begin
    rst_n_q      <= rst_n;
    cluster_id_q <= cluster_id;
  end

  assign rst = ~rst_n_q;

  // ---------------------------------------------------------------- scan
  // Chains are stitched in the layout.
  assign scan_out = 1'b0;

  // ---------------------------------------------------------------- pairs
  logic [SLOTS-1:0] pair_held_next [0:CLUSTER_PAIRS-1];

  for (genvar p = 0; p < CLUSTER_PAIRS; p++) begin : g_pair
    logic [3:0] lane_base;

    assign lane_base = 4'(cluster_id_q * LANES_PER_CLUSTER + 2 * p);

    lane_pair u_pair (
      .clk        (clk),
      .rst        (rst),
      .lane_base  (lane_base),
      .issue_op   (issue_op[OPW*p +: OPW]),
      .resp_valid (resp_valid[2*p +: 2]),
      .resp_data  (resp_data[64*p +: 64]),
      .resp_tag   (resp_tag[2*TAGW*p +: 2*TAGW]),
      .req_valid  (req_valid[2*p +: 2]),
      .req_bits   (req_bits[2*REQW*p +: 2*REQW]),
      .ctl_valid  (ctl_valid[2*p +: 2]),
      .ctl_taken  (ctl_taken[2*p +: 2]),
      .ctl_target (ctl_target[20*p +: 20]),
      .ctl_slot   (ctl_slot[4*p +: 4]),
      .st_issued  (st_issued[2*p +: 2]),
      .held_next  (pair_held_next[p])
    );
  end

  // ---------------------------------------------------------------- held load words
  logic [SLOTS-1:0] held_any;
  logic [SLOTS-1:0] hold_busy_q;

  always_comb begin
    held_any = '0;
    for (int p = 0; p < CLUSTER_PAIRS; p++) begin
      held_any = held_any | pair_held_next[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_busy_q <= '0;
    end else begin
      hold_busy_q <= held_any;
    end
  end

  assign hold_busy = hold_busy_q;

endmodule
