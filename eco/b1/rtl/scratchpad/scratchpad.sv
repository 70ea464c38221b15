// -----------------------------------------------------------------------------
// scratchpad.sv : scratchpad partition of Wacke-VPU
// -----------------------------------------------------------------------------
module scratchpad
  import vpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  input  logic [511:0]           s_axis_tdata,
  input  logic [63:0]            s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic [23:0]            s_axis_tuser,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  output logic [511:0]           m_axis_tdata,
  output logic [63:0]            m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic [23:0]            m_axis_tuser,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  input  logic [LANES-1:0]       req_valid,
  input  logic [LANES*REQW-1:0]  req_bits,
  output logic [LANES-1:0]       resp_valid,
  output logic [LANES*32-1:0]    resp_data,
  output logic [LANES*TAGW-1:0]  resp_tag,

  output logic [SLOTS-1:0]       late_slot,
  output logic [LANES-1:0]       st_done,
  output logic [LANES*2-1:0]     st_done_regset,

  output logic                   pkt_new,
  output logic [31:0]            pkt_info,
  input  logic                   pkt_release,
  output logic                   pkt_drop,
  output logic                   pkt_sent
);

  // ---------------------------------------------------------------- unused inputs
  // Scan chains are stitched in the layout, and ingress ignores tkeep.
  logic unused_inputs;

  assign unused_inputs = ^{test_mode, scan_in, s_axis_tkeep};
  assign scan_out      = 2'b00;

  // ---------------------------------------------------------------- reset and release
  logic rst;
  logic release_pulse;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_pulse <= 1'b0;
    end else begin
      release_pulse <= pkt_release;
    end
  end

  // ---------------------------------------------------------------- ingress grant
  // ingress_win is the one grant net of the ingress row. A later revision
  // puts its arbitration cone between the register and the net, so neither
  // may be cloned or merged.
  //
  // The net has one reader, the inverter to ingress_idle, which layout may
  // buffer to every consumer. A cone that drives ingress_win then carries a
  // single gate input instead of the whole band, and every consumer still
  // follows the one net.
  logic                  ingress_ready;
  (* dont_touch *) logic ingress_win;
  (* keep *)       logic ingress_idle;
  logic                  ingress_ready_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_ready <= 1'b0;
    end else begin
      ingress_ready <= ingress_ready_next;
    end
  end

  assign ingress_idle = !ingress_win;

  // ---------------------------------------------------------------- ingress
  logic [7:0]   row_index;
  logic [511:0] row_write_data;
  logic [8:0]   read_pointer;
  logic [3:0]   resident;
  logic [2:0]   skid_count;
  logic         packet_accept;
  logic [23:0]  packet_user;

  spad_ingress u_ingress (
    .clk                (clk),
    .rst                (rst),
    .rst_n              (rst_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .ingress_idle       (ingress_idle),
    .ingress_ready_next (ingress_ready_next),
    .row_index          (row_index),
    .row_data           (row_write_data),
    .read_pointer       (read_pointer),
    .resident           (resident),
    .skid_count         (skid_count),
    .packet_accept      (packet_accept),
    .packet_user        (packet_user),
    .pkt_new            (pkt_new),
    .pkt_info           (pkt_info),
    .pkt_drop           (pkt_drop)
  );

  // ---------------------------------------------------------------- packet table
  logic        start_ready;
  logic [23:0] start_user;
  logic [5:0]  start_rows;
  logic        packet_start;
  logic        packet_sent;

  spad_packet_table u_packets (
    .clk           (clk),
    .rst           (rst),
    .accept        (packet_accept),
    .accept_user   (packet_user),
    .release_pulse (release_pulse),
    .start         (packet_start),
    .sent          (packet_sent),
    .start_ready   (start_ready),
    .start_user    (start_user),
    .start_rows    (start_rows),
    .resident      (resident)
  );

  // ---------------------------------------------------------------- request queues
  logic [LANES-1:0]            head_valid;
  logic [LANES-1:0][BANKS-1:0] head_request;
  logic [LANES-1:0][3:0]       head_bank;
  logic [LANES-1:0][7:0]       head_row;
  logic [LANES-1:0][31:0]      head_data;
  logic [LANES-1:0][3:0]       head_mask;
  logic [LANES-1:0]            head_write;
  logic [LANES-1:0]            head_word_store;
  logic [LANES-1:0]            head_rmw;
  logic [LANES-1:0][1:0]       head_slot;
  logic [LANES-1:0][1:0]       head_regset;
  logic [LANES-1:0][TAGW-1:0]  head_tag;
  logic [LANES-1:0]            lane_grant;
  logic [LANES-1:0]            rmw_open_next;
  logic [LANES-1:0][SLOTS-1:0] late_slots;

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    spad_request_queue u_queue (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .req_valid       (req_valid[l]),
      .req_bits        (req_bits[l*REQW +: REQW]),
      .store_hold_next (rmw_open_next[l]),
      .pop             (lane_grant[l]),
      .head_valid      (head_valid[l]),
      .head_request    (head_request[l]),
      .head_bank       (head_bank[l]),
      .head_row        (head_row[l]),
      .head_data       (head_data[l]),
      .head_mask       (head_mask[l]),
      .head_write      (head_write[l]),
      .head_word_store (head_word_store[l]),
      .head_rmw        (head_rmw[l]),
      .head_slot       (head_slot[l]),
      .head_regset     (head_regset[l]),
      .head_tag        (head_tag[l]),
      .late_slots      (late_slots[l])
    );
  end

  // ---------------------------------------------------------------- ingress grant, revision B1
  // A ready row yields every bank to the lanes while the skid buffer holds
  // fewer than two beats and any queue head is valid.
  logic skid_low;
  logic lane_waiting;

  assign skid_low     = (skid_count < 3'd2);
  assign lane_waiting = (head_valid != '0);
  assign ingress_win  = ingress_ready & !(skid_low & lane_waiting);

  // ---------------------------------------------------------------- banks
  // The egress read takes all banks only when none has a read-modify-write
  // open, so egress_select needs no term of the bank it drives.
  logic                        egress_want;
  logic                        egress_select;
  logic [BANKS-1:0]            rmw_pending;
  logic                        rmw_any;
  logic [BANKS-1:0][31:0]      bank_rdata;
  logic [BANKS-1:0][LANES-1:0] bank_pick;
  logic [LANES-1:0]            lane_pick;

  assign rmw_any       = (rmw_pending != '0);
  assign egress_select = egress_want & !rmw_any;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0] lane_request;

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign lane_request[l] = head_request[l][b];
    end

    spad_bank u_bank (
      .clk             (clk),
      .rst             (rst),
      .ingress_idle    (ingress_idle),
      .ingress_row     (row_index),
      .ingress_word    (row_write_data[32*b +: 32]),
      .egress_select   (egress_select),
      .egress_row      (read_pointer[7:0]),
      .lane_request    (lane_request),
      .lane_row        (head_row),
      .lane_data       (head_data),
      .lane_mask       (head_mask),
      .lane_word_store (head_word_store),
      .lane_rmw        (head_rmw),
      .lane_pick       (bank_pick[b]),
      .rmw_pending     (rmw_pending[b]),
      .rdata           (bank_rdata[b])
    );
  end

  always_comb begin
    lane_pick = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_pick = lane_pick | bank_pick[b];
    end
  end

  assign lane_grant = lane_pick & {LANES{ingress_idle}};

  // ---------------------------------------------------------------- responses
  spad_response u_response (
    .clk        (clk),
    .rst        (rst),
    .lane_grant (lane_grant),
    .head_write (head_write),
    .head_bank  (head_bank),
    .head_tag   (head_tag),
    .bank_rdata (bank_rdata),
    .resp_valid (resp_valid),
    .resp_data  (resp_data),
    .resp_tag   (resp_tag)
  );

  // ---------------------------------------------------------------- completion and late flags
  spad_completion u_completion (
    .clk             (clk),
    .rst             (rst),
    .ingress_idle    (ingress_idle),
    .lane_grant      (lane_grant),
    .late_slots      (late_slots),
    .head_word_store (head_word_store),
    .head_rmw        (head_rmw),
    .head_regset     (head_regset),
    .rmw_open_next   (rmw_open_next),
    .st_done         (st_done),
    .st_done_regset  (st_done_regset),
    .late_slot       (late_slot)
  );

  // ---------------------------------------------------------------- egress
  spad_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .rst_n         (rst_n),
    .ingress_idle  (ingress_idle),
    .rmw_any       (rmw_any),
    .egress_want   (egress_want),
    .read_pointer  (read_pointer),
    .row_data      (bank_rdata),
    .start_ready   (start_ready),
    .start_user    (start_user),
    .start_rows    (start_rows),
    .packet_start  (packet_start),
    .packet_sent   (packet_sent),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pkt_sent      (pkt_sent)
  );

endmodule
