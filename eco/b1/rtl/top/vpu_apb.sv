// -----------------------------------------------------------------------------
// vpu_apb.sv : APB block across pclk and clk
// -----------------------------------------------------------------------------
module vpu_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        dispatch_enable,
  output logic        short_first,
  input  logic        pkt_new,
  input  logic        pkt_sent,
  input  logic        pkt_drop,
  input  logic [4:0]  thread_faults,
  input  logic        idle,
  input  logic [3:0]  resident,

  output logic        ibuf_req,
  output logic        ibuf_write,
  output logic [9:0]  ibuf_addr,
  output logic [31:0] ibuf_wdata,
  input  logic        ibuf_ack,
  input  logic [31:0] ibuf_rdata
);

  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        notice;
  logic        notice_ack;

  logic        reg_access;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // ---------------------------------------------------------------- pclk side
  vpu_apb_slave u_slave (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .resp_rdata  (resp_rdata),
    .resp_error  (resp_error),
    .notice      (notice),
    .notice_ack  (notice_ack)
  );

  // ---------------------------------------------------------------- clk side
  vpu_apb_bridge u_bridge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .resp_rdata (resp_rdata),
    .resp_error (resp_error),
    .notice     (notice),
    .notice_ack (notice_ack),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .ibuf_req   (ibuf_req),
    .ibuf_write (ibuf_write),
    .ibuf_addr  (ibuf_addr),
    .ibuf_wdata (ibuf_wdata),
    .ibuf_ack   (ibuf_ack),
    .ibuf_rdata (ibuf_rdata)
  );

  vpu_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access          (reg_access),
    .write           (reg_write),
    .addr            (reg_addr),
    .wdata           (reg_wdata),
    .rdata           (reg_rdata),
    .error           (reg_error),
    .pkt_new         (pkt_new),
    .pkt_sent        (pkt_sent),
    .pkt_drop        (pkt_drop),
    .thread_faults   (thread_faults),
    .idle            (idle),
    .resident        (resident),
    .dispatch_enable (dispatch_enable),
    .short_first     (short_first)
  );

endmodule
