// -----------------------------------------------------------------------------
// wacke_vpu.sv : handler vector unit top level
// -----------------------------------------------------------------------------
module wacke_vpu
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [23:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [23:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                      core_rst_n;
  logic                      apb_rst_n;

  logic [PAIRS*OPW-1:0]      issue_op;
  logic [LANES-1:0]          req_valid;
  logic [LANES*REQW-1:0]     req_bits;
  logic [LANES-1:0]          resp_valid;
  logic [LANES*32-1:0]       resp_data;
  logic [LANES*TAGW-1:0]     resp_tag;
  logic [LANES-1:0]          ctl_valid;
  logic [LANES-1:0]          ctl_taken;
  logic [LANES*10-1:0]       ctl_target;
  logic [LANES*2-1:0]        ctl_slot;
  logic [LANES-1:0]          st_issued;
  logic [CLUSTERS*SLOTS-1:0] hold_busy;

  logic [SLOTS-1:0]          late_slot;
  logic [LANES-1:0]          st_done;
  logic [LANES*2-1:0]        st_done_regset;
  logic                      pkt_new;
  logic [31:0]               pkt_info;
  logic                      pkt_release;
  logic                      pkt_drop;
  logic                      pkt_sent;

  logic                      dispatch_enable;
  logic                      short_first;
  logic [4:0]                thread_faults;
  logic                      idle;
  logic [3:0]                resident;
  logic                      ibuf_req;
  logic                      ibuf_write;
  logic [9:0]                ibuf_addr;
  logic [31:0]               ibuf_wdata;
  logic                      ibuf_ack;
  logic [31:0]               ibuf_rdata;

  // ---------------------------------------------------------------- resets
  vpu_reset_sync u_core_reset (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (rst_n),
    .sync_reset_n (core_rst_n)
  );

  vpu_reset_sync u_apb_reset (
    .clk          (pclk),
    .test_mode    (test_mode),
    .reset_n      (presetn),
    .sync_reset_n (apb_rst_n)
  );

  // ---------------------------------------------------------------- APB block
  vpu_apb u_apb (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .dispatch_enable (dispatch_enable),
    .short_first     (short_first),
    .pkt_new         (pkt_new),
    .pkt_sent        (pkt_sent),
    .pkt_drop        (pkt_drop),
    .thread_faults   (thread_faults),
    .idle            (idle),
    .resident        (resident),
    .ibuf_req        (ibuf_req),
    .ibuf_write      (ibuf_write),
    .ibuf_addr       (ibuf_addr),
    .ibuf_wdata      (ibuf_wdata),
    .ibuf_ack        (ibuf_ack),
    .ibuf_rdata      (ibuf_rdata)
  );

  // ---------------------------------------------------------------- scheduler and issue
  vpu_core u_core (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_op        (issue_op),
    .ctl_valid       (ctl_valid),
    .ctl_taken       (ctl_taken),
    .ctl_target      (ctl_target),
    .ctl_slot        (ctl_slot),
    .st_issued       (st_issued),
    .hold_busy       (hold_busy),
    .late_slot       (late_slot),
    .st_done         (st_done),
    .st_done_regset  (st_done_regset),
    .pkt_new         (pkt_new),
    .pkt_info        (pkt_info),
    .pkt_drop        (pkt_drop),
    .pkt_sent        (pkt_sent),
    .pkt_release     (pkt_release),
    .dispatch_enable (dispatch_enable),
    .short_first     (short_first),
    .ibuf_req        (ibuf_req),
    .ibuf_write      (ibuf_write),
    .ibuf_addr       (ibuf_addr),
    .ibuf_wdata      (ibuf_wdata),
    .ibuf_ack        (ibuf_ack),
    .ibuf_rdata      (ibuf_rdata),
    .thread_faults   (thread_faults),
    .resident        (resident),
    .idle            (idle)
  );

  // ---------------------------------------------------------------- lane clusters
  // Cluster c holds lanes 4c to 4c+3 and pairs 2c and 2c+1
  lane_cluster u_cluster0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0]),
    .scan_out   (scan_out[0]),
    .cluster_id (2'd0),
    .issue_op   (issue_op[0*OPW +: 2*OPW]),
    .req_valid  (req_valid[3:0]),
    .req_bits   (req_bits[0*REQW +: 4*REQW]),
    .resp_valid (resp_valid[3:0]),
    .resp_data  (resp_data[127:0]),
    .resp_tag   (resp_tag[0*TAGW +: 4*TAGW]),
    .ctl_valid  (ctl_valid[3:0]),
    .ctl_taken  (ctl_taken[3:0]),
    .ctl_target (ctl_target[39:0]),
    .ctl_slot   (ctl_slot[7:0]),
    .st_issued  (st_issued[3:0]),
    .hold_busy  (hold_busy[3:0])
  );

  lane_cluster u_cluster1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1]),
    .scan_out   (scan_out[1]),
    .cluster_id (2'd1),
    .issue_op   (issue_op[2*OPW +: 2*OPW]),
    .req_valid  (req_valid[7:4]),
    .req_bits   (req_bits[4*REQW +: 4*REQW]),
    .resp_valid (resp_valid[7:4]),
    .resp_data  (resp_data[255:128]),
    .resp_tag   (resp_tag[4*TAGW +: 4*TAGW]),
    .ctl_valid  (ctl_valid[7:4]),
    .ctl_taken  (ctl_taken[7:4]),
    .ctl_target (ctl_target[79:40]),
    .ctl_slot   (ctl_slot[15:8]),
    .st_issued  (st_issued[7:4]),
    .hold_busy  (hold_busy[7:4])
  );

  lane_cluster u_cluster2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2]),
    .scan_out   (scan_out[2]),
    .cluster_id (2'd2),
    .issue_op   (issue_op[4*OPW +: 2*OPW]),
    .req_valid  (req_valid[11:8]),
    .req_bits   (req_bits[8*REQW +: 4*REQW]),
    .resp_valid (resp_valid[11:8]),
    .resp_data  (resp_data[383:256]),
    .resp_tag   (resp_tag[8*TAGW +: 4*TAGW]),
    .ctl_valid  (ctl_valid[11:8]),
    .ctl_taken  (ctl_taken[11:8]),
    .ctl_target (ctl_target[119:80]),
    .ctl_slot   (ctl_slot[23:16]),
    .st_issued  (st_issued[11:8]),
    .hold_busy  (hold_busy[11:8])
  );

  lane_cluster u_cluster3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3]),
    .scan_out   (scan_out[3]),
    .cluster_id (2'd3),
    .issue_op   (issue_op[6*OPW +: 2*OPW]),
    .req_valid  (req_valid[15:12]),
    .req_bits   (req_bits[12*REQW +: 4*REQW]),
    .resp_valid (resp_valid[15:12]),
    .resp_data  (resp_data[511:384]),
    .resp_tag   (resp_tag[12*TAGW +: 4*TAGW]),
    .ctl_valid  (ctl_valid[15:12]),
    .ctl_taken  (ctl_taken[15:12]),
    .ctl_target (ctl_target[159:120]),
    .ctl_slot   (ctl_slot[31:24]),
    .st_issued  (st_issued[15:12]),
    .hold_busy  (hold_busy[15:12])
  );

  // ---------------------------------------------------------------- scratchpad
  scratchpad u_scratchpad (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .req_valid      (req_valid),
    .req_bits       (req_bits),
    .resp_valid     (resp_valid),
    .resp_data      (resp_data),
    .resp_tag       (resp_tag),
    .late_slot      (late_slot),
    .st_done        (st_done),
    .st_done_regset (st_done_regset),
    .pkt_new        (pkt_new),
    .pkt_info       (pkt_info),
    .pkt_release    (pkt_release),
    .pkt_drop       (pkt_drop),
    .pkt_sent       (pkt_sent)
  );

  // ---------------------------------------------------------------- scan
  // The top's own chains are stitched in the layout
  assign scan_out[7:6] = 2'b00;

endmodule
