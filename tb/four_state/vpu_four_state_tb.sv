// =============================================================================
// vpu_four_state_tb.sv      Unknown control outputs after reset
// =============================================================================

module vpu_four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real         CLK_PERIOD    = 1.176;
  localparam real         PCLK_PERIOD   = 10.0;
  localparam int          RESET_CYCLES  = 16;
  localparam int          IDLE_CYCLES   = 64;
  localparam int          APB_LIMIT     = 64;
  localparam int          CYCLE_LIMIT   = 4000;
  localparam logic [15:0] CTRL          = 16'h0000;
  localparam logic [15:0] STATUS        = 16'h0004;
  localparam logic [15:0] PKT_IN        = 16'h0010;
  localparam logic [15:0] IBUF          = 16'h1000;

  // ===========================================================================
  // Ports of the unit
  // ===========================================================================
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [23:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;

  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire  [23:0]  m_axis_tuser;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  wire  [7:0]   scan_out;

  wacke_vpu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ===========================================================================
  // Watched outputs
  // ===========================================================================
  // Every one-bit output of the unit. The scan outputs are left out, because in
  // the netlist each follows the last flop of its chain, a register with no reset.
  localparam int WATCHED = 5;

  function automatic logic [WATCHED-1:0] watched();
    return {s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr};
  endfunction

  function automatic string watched_name(int index);
    string names [WATCHED] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "apb_pready", "apb_pslverr"};
    return names[index];
  endfunction

  bit  checking = 1'b0;
  int  unknowns = 0;
  int  samples = 0;
  int  cycle = 0;
  bit  reported [WATCHED];

  // Sampled half a period after each edge of either clock, away from both
  always @(negedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("FOUR-STATE FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
    if (checking) check_outputs();
  end

  always @(negedge pclk) begin
    if (checking) check_outputs();
  end

  task automatic check_outputs();
    logic [WATCHED-1:0] value;
    value = watched();
    samples++;
    for (int i = 0; i < WATCHED; i++) begin
      if (value[WATCHED-1-i] !== 1'b0 && value[WATCHED-1-i] !== 1'b1) begin
        unknowns++;
        if (!reported[i]) begin
          reported[i] = 1'b1;
          $display("FOUR-STATE UNKNOWN %s is %b at clk cycle %0d", watched_name(i), value[WATCHED-1-i],
                   cycle);
        end
      end
    end
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================
  logic [31:0] last_rdata;
  logic        last_error;

  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    for (int wait_cycle = 0; wait_cycle < APB_LIMIT; wait_cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    last_rdata = apb_prdata;
    last_error = apb_pslverr;
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    // Both resets from time zero, checked once each domain has seen several edges of it
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (4) @(posedge pclk);
    checking = 1'b1;
    repeat (2) @(posedge pclk);
    #0.3;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // Register accesses with dispatch left off
    apb_access(1'b0, STATUS, '0);
    apb_access(1'b1, CTRL, 32'h0);
    apb_access(1'b1, IBUF, 32'h0000_0013);
    apb_access(1'b0, IBUF, '0);
    apb_access(1'b0, PKT_IN, '0);
    apb_access(1'b0, 16'h0100, '0);

    // One 64-byte packet, which stays resident
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
    s_axis_tdata  = {16{32'h0123_4567}};
    s_axis_tkeep  = '1;
    s_axis_tuser  = {14'd64, 10'd0};
    s_axis_tlast  = 1'b1;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (s_axis_tready !== 1'b1);
    #(CLK_PERIOD / 4.0);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);
    apb_access(1'b0, PKT_IN, '0);
    $display("FOUR-STATE NOTE PKT_IN reads %h after one packet, pslverr %b", last_rdata, last_error);
    repeat (IDLE_CYCLES) @(posedge clk);

    checking = 1'b0;
    $display("FOUR-STATE WATCHED %0d outputs, %0d samples, %0d unknown", WATCHED, samples, unknowns);
    if (unknowns == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
