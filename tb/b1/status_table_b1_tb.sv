// =============================================================================
// status_table_b1_tb.sv     Regroup order of the status table
// =============================================================================

module status_table_b1_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vpu_pkg::*;

  // ===========================================================================
  // Unit
  // ===========================================================================
  localparam real        PERIOD_NS   = 1.176;
  localparam logic [1:0] CTX_RUN     = 2'd1;
  localparam logic [1:0] CTX_SUSPEND = 2'd2;
  localparam logic [9:0] TARGET      = {2'd1, 8'd16};
  localparam logic [9:0] NEXT        = {2'd0, 8'd5};
  localparam int         FILL_LIMIT  = 40;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [63:0]  ctx_state = '0;
  logic [31:0]  ctx_class = '0;
  logic [191:0] ctx_stamp = '0;
  logic [319:0] ctx_resume_pc = '0;
  logic [31:0]  ctx_late = '0;
  logic         regroup_fire = 1'b0;
  logic         bind_valid = 1'b0;
  logic         short_first = 1'b0;
  logic [7:0]   fill_valid;
  logic [15:0]  fill_regset;
  logic [31:0]  bound_word;
  logic         table_full;
  logic         table_nonempty;

  vpu_status_table dut (
    .clk            (clk),
    .rst            (rst),
    .ctx_state      (ctx_state),
    .ctx_class      (ctx_class),
    .ctx_stamp      (ctx_stamp),
    .ctx_resume_pc  (ctx_resume_pc),
    .ctx_late       (ctx_late),
    .regroup_fire   (regroup_fire),
    .bind_valid     (bind_valid),
    .bind_target    (TARGET),
    .bind_next      (NEXT),
`ifdef REVISION_B1
    .short_first    (short_first),
`endif
    .fill_valid     (fill_valid),
    .fill_regset    (fill_regset),
    .bound_word     (bound_word),
    .table_full     (table_full),
    .table_nonempty (table_nonempty)
  );

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  // ===========================================================================
  // Steps
  // ===========================================================================
  bit    failed = 1'b0;
  string scenario = "reset";

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", scenario, reason);
      $finish;
    end
  endtask

  task automatic clk_step();
    @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  // a context k is pair k/4, register set k%4; long contexts resume at the target, short ones after the vpu.sus
  task automatic suspend(input int pair, input int regset, input bit long_path);
    int k;
    k = pair * 4 + regset;
    ctx_state[2*k +: 2]      = CTX_SUSPEND;
    ctx_class[k]             = long_path;
    ctx_resume_pc[10*k +: 10] = long_path ? TARGET : NEXT;
  endtask

  task automatic start(input string name);
    scenario = name;
    rst = 1'b1;
    regroup_fire = 1'b0;
    ctx_state = '0;
    ctx_class = '0;
    ctx_resume_pc = '0;
    repeat (4) clk_step();
    rst = 1'b0;
    clk_step();
  endtask

  // the suspension that binds the target and the word after the vpu.sus
  task automatic bind_target();
    bind_valid = 1'b1;
    clk_step();
    bind_valid = 1'b0;
  endtask

  task automatic wait_rows(input bit full);
    for (int i = 0; i < FILL_LIMIT && !(table_nonempty && table_full == full); i++) clk_step();
    if (!(table_nonempty && table_full == full))
      fail($sformatf("the rows did not fill (nonempty %0b, full %0b)", table_nonempty, table_full));
  endtask

  // The regroup is taken in the cycle after the bit was last driven, lead cycles after the bit took its value.
  // The cells it takes leave the suspended state with it, as the scheduler's do.
  task automatic regroup(input int lead, input bit order, output logic [7:0] valid, output logic [15:0] regset);
    short_first = order;
    repeat (lead) clk_step();
    valid = fill_valid;
    regset = fill_regset;
    regroup_fire = 1'b1;
    clk_step();
    regroup_fire = 1'b0;
    for (int p = 0; p < PAIRS; p++)
      if (valid[p]) ctx_state[2*(p * 4 + int'(regset[2*p +: 2])) +: 2] = CTX_RUN;
    repeat (8) clk_step();
  endtask

  // ===========================================================================
  // Scenarios
  // ===========================================================================
`ifdef REVISION_B1
  localparam bit HAS_BIT = 1'b1;
`else
  localparam bit HAS_BIT = 1'b0;
`endif

  // Pair 0 has a cell in both rows, pair 1 in the long row and pair 2 in the short row.
  task automatic partial(input bit order, input int lead);
    logic [7:0]  valid;
    logic [15:0] regset;
    int          first;
    int          expected;
    start($sformatf("partial regroup, bit %0b held %0d cycles", order, lead));
    suspend(0, 0, 1'b1);
    suspend(0, 1, 1'b0);
    suspend(1, 0, 1'b1);
    suspend(2, 2, 1'b0);
    bind_target();
    wait_rows(1'b0);
    short_first = !order;
    repeat (4) clk_step();

    regroup(lead, order, valid, regset);
    first = int'(regset[1:0]);
    expected = (HAS_BIT && (lead >= 2 ? order : !order)) ? 1 : 0;
    if (valid !== 8'b0000_0111)
      fail($sformatf("first regroup takes cells %b, expected 00000111", valid));
    else if (regset[3:2] !== 2'd0 || regset[5:4] !== 2'd2)
      fail($sformatf("first regroup takes register sets %h for pairs 1 and 2", regset));
    else if (first != expected)
      fail($sformatf("first regroup takes pair 0 with register set %0d, expected %0d", first, expected));

    // the other cell of pair 0 stays in its row for the next regroup
    wait_rows(1'b0);
    regroup(3, order, valid, regset);
    if (valid !== 8'b0000_0001 || int'(regset[1:0]) != 1 - first)
      fail($sformatf("second regroup takes cells %b, pair 0 set %0d, after set %0d", valid, regset[1:0], first));
    repeat (8) clk_step();
    if (table_nonempty) fail("the rows are not empty after both regroups");
  endtask

  // The long row is full, so the bit must not change the choice.
  task automatic full_row(input bit order);
    logic [7:0]  valid;
    logic [15:0] regset;
    start($sformatf("full long row, bit %0b", order));
    for (int p = 0; p < PAIRS; p++) suspend(p, 0, 1'b1);
    suspend(0, 1, 1'b0);
    bind_target();
    wait_rows(1'b1);
    regroup(3, order, valid, regset);
    if (valid !== 8'hFF || regset !== 16'h0000)
      fail($sformatf("full row regroup takes cells %b with sets %h", valid, regset));
  endtask

  initial begin
    for (int order = 0; order < 2; order++) begin
      for (int lead = 1; lead <= 3; lead++) partial(order, lead);
      full_row(order);
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(100000.0);
    fail("watchdog");
  end

endmodule
