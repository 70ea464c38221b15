// =============================================================================
// vpu_tb_b1.svh             Revision B1 runs of the top-level testbench
// =============================================================================

  // ===========================================================================
  // Regroup order bit
  // ===========================================================================
  localparam logic [31:0] SHORT_FIRST = 32'h0000_0002;
  localparam int          B1_ORDERS   = 2;

  // An APB reset alone, with an access offered in the first pclk cycle after presetn rises
  task automatic apb_reset_then(input logic write, input logic [31:0] value, output logic [31:0] data);
    logic error;
    pclk_step();
    presetn = 1'b0;
    repeat (6) pclk_step();
    @(negedge pclk);
    presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = CTRL;
    apb_pwdata = value;
    pclk_step();
    apb_penable = 1'b1;
    apb_wait_ready(CTRL, data, error);
    if (error) fail("b1_ctrl: CTRL access in the first cycle after presetn ended with pslverr");
  endtask

  // The bit reads back beside dispatch_enable, survives an APB reset alone and is written by the first access
  // after one. A core reset clears it, and an access in the first cycle after that reset either ends with
  // pslverr and no effect or takes effect.
  task automatic run_b1_ctrl();
    logic [31:0] data;
    logic        error;
    ready_mode = READY_ALWAYS;
    reg_write(CTRL, SHORT_FIRST);
    reg_expect(CTRL, SHORT_FIRST, "CTRL with only the regroup order set");
    reg_write(CTRL, 32'h1);
    reg_expect(CTRL, 32'h1, "CTRL with only dispatch_enable set");
    reg_write(CTRL, SHORT_FIRST | 32'h1);
    reg_expect(CTRL, SHORT_FIRST | 32'h1, "CTRL with both bits set");

    // APB resets alone, in mid-traffic: the first access after one reads and then writes the bit
    start_stream(0, packet_total, 1'b0);
    wait (failed || egress_next > 0);
    apb_reset_then(1'b0, '0, data);
    if (data !== (SHORT_FIRST | 32'h1))
      fail($sformatf("b1_ctrl: CTRL reads %h in the first cycle after an APB reset, expected %h", data,
                     SHORT_FIRST | 32'h1));
    apb_reset_then(1'b1, 32'h1, data);
    reg_expect(CTRL, 32'h1, "CTRL written in the first cycle after an APB reset");
    reg_write(CTRL, SHORT_FIRST | 32'h1);
    reg_expect(CTRL, SHORT_FIRST | 32'h1, "CTRL set again after an APB reset");
    wait_drained();
    check_full_counts();
    reg_expect(CTRL, SHORT_FIRST | 32'h1, "CTRL after the traffic");
    if (failed) return;

    // core reset alone, in mid-traffic
    clear_stream_counts();
    start_stream(0, packet_total, 1'b0);
    wait (failed || egress_next > 0);
    @(negedge clk);
    progress_watch = 1'b0;
    ingress_abort = 1'b1;
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    repeat (8) clk_step();
    wait (!ingress_busy);
    clear_stream_counts();
    egress_limit = egress_total;
    @(negedge clk);
    rst_n = 1'b1;
    ingress_abort = 1'b0;
    apb_access(1'b1, CTRL, SHORT_FIRST, data, error);
    reg_read_settled(CTRL, data);
    if (error && data !== 32'h0)
      fail($sformatf("b1_ctrl: refused CTRL write after a core reset left CTRL at %h", data));
    if (!error && data !== SHORT_FIRST)
      fail($sformatf("b1_ctrl: CTRL write after a core reset left CTRL at %h", data));

    reg_write(CTRL, SHORT_FIRST | 32'h1);
    start_stream(0, packet_total, 1'b0);
    wait_drained();
    check_full_counts();
    if (!failed && error) $display("CASE b1_ctrl: write after the core reset refused");
    else if (!failed) $display("CASE b1_ctrl: write after the core reset taken");
    report_case("b1_ctrl", packet_total);
  endtask

  // The same packets are run with the bit clear and then set, each from a full reset. Both must give the model's
  // egress, and the order must change the time that the packets take, because some partial regroup meets pairs of
  // one index in both rows.
  longint b1_window [B1_ORDERS];

  task automatic run_b1_regroup();
    for (int order = 0; order < B1_ORDERS && !failed; order++) begin
      if (order > 0) start_case(step_case);
      case_name = "b1_regroup";
      ready_mode = READY_ALWAYS;
      reg_write(CTRL, (order == 1 ? SHORT_FIRST : 32'h0) | 32'h1);
      start_stream(0, packet_total, 1'b0);
      wait_drained();
      check_full_counts();
      b1_window[order] = last_egress_cycle - first_accept_cycle + 1;
      if (order == 1) $display("FIGURE b1_regroup_short_first_cycles %0d", b1_window[order]);
      else $display("FIGURE b1_regroup_long_first_cycles %0d", b1_window[order]);
    end
    if (!failed && b1_window[0] == b1_window[1])
      fail($sformatf("b1_regroup: %0d cycles with either regroup order", b1_window[0]));
    report_case("b1_regroup", packet_total);
  endtask

  localparam int STEP_B1_CTRL    = 20;
  localparam int STEP_B1_REGROUP = 21;

  initial forever begin
    wait (step == STEP_B1_CTRL);
    run_b1_ctrl();
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_B1_REGROUP);
    run_b1_regroup();
    step = STEP_NONE;
  end
