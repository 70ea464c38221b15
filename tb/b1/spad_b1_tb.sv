// =============================================================================
// spad_b1_tb.sv             Row write against a lane load at one bank
// =============================================================================

module spad_b1_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vpu_pkg::*;

  // ===========================================================================
  // Trials
  // ===========================================================================
  // After the three levels and a reset in traffic, three unit cases follow that the top's bench does not reach on
  // every bank: byte and halfword stores at each position of each bank's word, a byte store whose merged write an
  // ingress row write delays (the held word of the read-modify-write, section 4.3 of the scratchpad's unit
  // description), and the round-robin order after idle cycles (the pointer moves only on a lane grant).
  // A lane load of word 0 of a row meets the ingress write of that row. The load is offered at an offset from the
  // first beat, and the word it returns shows which of the two reached the bank first. Three skid levels are set up:
  // a one-beat packet (one beat held at its row write), the first row of a two-beat packet (two held) and its
  // second row (one held).
  localparam real PERIOD_NS    = 1.176;
  localparam int  FIRST_OFFSET = -2;
  localparam int  LAST_OFFSET  = 4;
  localparam int  OFFSETS      = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int  LEVEL_FIRST  = 0;
  localparam int  LEVEL_ONE    = 1;
  localparam int  LEVEL_SECOND = 2;
  localparam int  WAIT_LIMIT   = 200;

  // the reference model's table of the revision: first offset that sees the row at each level, then the cycles
  // by which row writes held the loads back at each level, summed over the offsets
`ifdef REVISION_B1
  localparam string TABLE      = "tests/cases/b1_arbitration/expected_b1.hex";
`else
  localparam string TABLE      = "tests/cases/b1_arbitration/expected_a0.hex";
`endif

  // ===========================================================================
  // Unit
  // ===========================================================================
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [511:0]          s_axis_tdata = '0;
  logic                  s_axis_tlast = 1'b0;
  logic [23:0]           s_axis_tuser = '0;
  logic                  s_axis_tvalid = 1'b0;
  logic                  s_axis_tready;
  logic [511:0]          m_axis_tdata;
  logic [63:0]           m_axis_tkeep;
  logic                  m_axis_tlast;
  logic [23:0]           m_axis_tuser;
  logic                  m_axis_tvalid;
  logic [LANES-1:0]      req_valid = '0;
  logic [LANES*REQW-1:0] req_bits = '0;
  logic [LANES-1:0]      resp_valid;
  logic [LANES*32-1:0]   resp_data;
  logic [LANES*TAGW-1:0] resp_tag;
  logic [SLOTS-1:0]      late_slot;
  logic [LANES-1:0]      st_done;
  logic [LANES*2-1:0]    st_done_regset;
  logic                  pkt_new;
  logic [31:0]           pkt_info;
  logic                  pkt_release = 1'b0;
  logic                  pkt_drop;
  logic                  pkt_sent;
  logic [1:0]            scan_out;

  scratchpad dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   ('1),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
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

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  // ===========================================================================
  // Steps
  // ===========================================================================
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  task automatic clk_step();
    @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  function automatic logic [REQW-1:0] request(input bit write, input int row, input logic [31:0] data);
    logic [REQW-1:0] bits;
    bits = '0;
    bits[REQ_WDATA +: 32] = data;
    bits[REQ_ADDR +: 14]  = 14'(row * 64);
    bits[REQ_SIZE +: 2]   = SIZE_WORD;
    bits[REQ_WRITE]       = write;
    return bits;
  endfunction

  // lane 0 only; every response and store report is counted
  logic [31:0] last_response;
  int          cycle = 0;
  int          response_cycle;
  int          responses = 0;
  int          stores = 0;
  int          packets_new = 0;
  int          beats_out = 0;

  int          lane_responses [LANES];
  int          lane_response_cycle [LANES];
  logic [31:0] lane_response [LANES];

  initial for (int l = 0; l < LANES; l++) lane_responses[l] = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (resp_valid[l]) begin
          lane_responses[l]++;
          lane_response_cycle[l] = cycle;
          lane_response[l] = resp_data[l * 32 +: 32];
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n && resp_valid[0]) begin
      last_response = resp_data[31:0];
      response_cycle = cycle;
      responses++;
    end
    if (rst_n && st_done[0]) stores++;
    if (rst_n && pkt_new) packets_new++;
    if (rst_n && m_axis_tvalid) beats_out++;
  end

  task automatic wait_for(ref int counter, input int target, input string what);
    for (int i = 0; i < WAIT_LIMIT && counter < target; i++) clk_step();
    if (counter < target) fail($sformatf("%s not seen after %0d cycles", what, WAIT_LIMIT));
  endtask

  // ===========================================================================
  // One trial
  // ===========================================================================
  int next_row = 0;
  int trial = 0;

  function automatic logic [31:0] old_word(input int number);
    return 32'h0DD0_0000 | 32'(number);
  endfunction

  function automatic logic [31:0] new_word(input int number, input int beat);
    return 32'hBEA7_0000 | 32'(number << 4) | 32'(beat);
  endfunction

  // Gives whether the load saw the row's word, and the load's cycles from request to response.
  task automatic run_trial(input int level, input int offset, output bit row_first, output int latency);
    int   beats;
    int   target;
    int   start;
    int   stop;
    int   seen;
    int   accepted;
    int   request_cycle;
    logic [31:0] word;
    beats = level == LEVEL_ONE ? 1 : 2;
    target = (next_row + (level == LEVEL_SECOND ? 1 : 0)) % 256;
    trial++;

    // the lane writes its own word into the row first
    seen = stores;
    req_valid[0] = 1'b1;
    req_bits[0 +: REQW] = request(1'b1, target, old_word(trial));
    clk_step();
    req_valid[0] = 1'b0;
    wait_for(stores, seen + 1, "store report");
    repeat (4) clk_step();
    if (s_axis_tready !== 1'b1) fail("s_axis_tready low with the unit empty");

    // beats from step 0, the load at its offset
    seen = responses;
    accepted = packets_new;
    start = offset < 0 ? offset : 0;
    stop = offset > beats - 1 ? offset : beats - 1;
    for (int t = start; t <= stop; t++) begin
      s_axis_tvalid = t >= 0 && t < beats;
      s_axis_tlast  = t == beats - 1;
      s_axis_tuser  = {14'(beats * 64), 10'd0};
      s_axis_tdata  = '0;
      s_axis_tdata[31:0] = new_word(trial, t);
      req_valid[0] = t == offset;
      req_bits[0 +: REQW] = request(1'b0, target, '0);
      if (t == offset) request_cycle = cycle;
      clk_step();
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    req_valid[0]  = 1'b0;
    wait_for(responses, seen + 1, "load response");
    word = last_response;
    latency = response_cycle - request_cycle;
    if (word === new_word(trial, level == LEVEL_SECOND ? 1 : 0)) row_first = 1'b1;
    else if (word === old_word(trial)) row_first = 1'b0;
    else fail($sformatf("trial %0d: load returned %h, neither the lane's word nor the row's", trial, word));

    // the packet leaves, so the next trial starts with the unit empty
    wait_for(packets_new, accepted + 1, "packet acceptance");
    seen = beats_out;
    pkt_release = 1'b1;
    clk_step();
    pkt_release = 1'b0;
    wait_for(beats_out, seen + beats, "egress beats");
    repeat (4) clk_step();
    next_row = (next_row + beats) % 256;
  endtask

  // The first offset from which the load sees the row, with the outcome changing exactly once, and the cycles
  // by which row writes held the load back at each offset.
  int base_latency = 0;

  task automatic boundary(input int level, output int first_new, output int delay [OFFSETS]);
    bit outcome [OFFSETS];
    int latency [OFFSETS];
    for (int i = 0; i < OFFSETS && !failed; i++) run_trial(level, FIRST_OFFSET + i, outcome[i], latency[i]);

    // the first offset lies before any row write
    if (base_latency == 0) base_latency = latency[0];
    for (int i = 0; i < OFFSETS; i++) begin
      delay[i] = latency[i] - base_latency;
      if (delay[i] < 0) fail($sformatf("level %0d: load at offset %0d faster than the first", level,
                                       FIRST_OFFSET + i));
    end

    first_new = LAST_OFFSET + 1;
    for (int i = OFFSETS - 1; i >= 0; i--) if (outcome[i]) first_new = FIRST_OFFSET + i;
    for (int i = 0; i < OFFSETS; i++)
      if (outcome[i] != (FIRST_OFFSET + i >= first_new))
        fail($sformatf("level %0d: the load's outcome changes more than once over the offsets", level));
    if (first_new <= FIRST_OFFSET || first_new > LAST_OFFSET)
      fail($sformatf("level %0d: no boundary between offsets %0d and %0d", level, FIRST_OFFSET,
                     LAST_OFFSET));
  endtask

  function automatic int total(input int delay [OFFSETS]);
    int sum;
    sum = 0;
    for (int i = 0; i < OFFSETS; i++) sum += delay[i];
    return sum;
  endfunction

  // ===========================================================================
  // Reset in mid-traffic
  // ===========================================================================
  // rst_n falls with a packet half in and loads queued, and a beat is offered in the first cycle after it ends.
  task automatic reset_in_traffic();
    for (int t = 0; t < 3; t++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast  = 1'b0;
      s_axis_tuser  = {14'd256, 10'd0};
      req_valid     = '1;
      for (int l = 0; l < LANES; l++) req_bits[l * REQW +: REQW] = request(1'b0, l, '0);
      clk_step();
    end
    @(negedge clk);
    rst_n = 1'b0;
    req_valid = '0;
    for (int t = 0; t < 8; t++) begin
      clk_step();
      if (t >= 1 && s_axis_tready !== 1'b0) fail("s_axis_tready high in a reset");
      if (t >= 2 && (m_axis_tvalid !== 1'b0 || resp_valid !== '0 || pkt_new !== 1'b0))
        fail("an output is active in a reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    packets_new = 0;
    s_axis_tlast = 1'b1;
    s_axis_tuser = {14'd64, 10'd0};
    for (int t = 0; t < WAIT_LIMIT && !(s_axis_tready === 1'b1); t++) clk_step();
    clk_step();
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    wait_for(packets_new, 1, "acceptance of the beat offered after the reset");
    pkt_release = 1'b1;
    clk_step();
    pkt_release = 1'b0;
    repeat (16) clk_step();
    next_row = 1;
  endtask

  // ===========================================================================
  // Partial stores, held merges and the lane order
  // ===========================================================================
  function automatic logic [REQW-1:0] access(input bit write, input logic [1:0] size, input int row, input int word,
                                             input int offset, input logic [31:0] data);
    logic [REQW-1:0] bits;
    bits = '0;
    bits[REQ_WDATA +: 32] = data;
    bits[REQ_ADDR +: 14]  = 14'(row * 64 + word * 4 + offset);
    bits[REQ_SIZE +: 2]   = size;
    bits[REQ_WRITE]       = write;
    return bits;
  endfunction

  // the word after a store of the given size at a byte offset, as the specification's stores define it
  function automatic logic [31:0] merged(input logic [31:0] word, input logic [1:0] size, input int offset,
                                         input logic [31:0] data);
    logic [31:0] result;
    result = word;
    if (size == SIZE_BYTE) result[8 * offset +: 8] = data[7:0];
    else if (size == SIZE_HALF) result[16 * (offset / 2) +: 16] = data[15:0];
    else result = data;
    return result;
  endfunction

  task automatic lane_store(input logic [1:0] size, input int row, input int word, input int offset,
                            input logic [31:0] data);
    int seen;
    seen = stores;
    req_valid[0] = 1'b1;
    req_bits[0 +: REQW] = access(1'b1, size, row, word, offset, data);
    clk_step();
    req_valid[0] = 1'b0;
    wait_for(stores, seen + 1, "store report");
  endtask

  task automatic lane_load(input int row, input int word, output logic [31:0] data);
    int seen;
    seen = responses;
    req_valid[0] = 1'b1;
    req_bits[0 +: REQW] = access(1'b0, SIZE_WORD, row, word, 0, '0);
    clk_step();
    req_valid[0] = 1'b0;
    wait_for(responses, seen + 1, "load response");
    data = last_response;
  endtask

  // a word of its bank and case, with no zero byte and bit 5 set in every byte
  function automatic logic [31:0] pattern(input int bank, input int number);
    return {8'hE7, 8'(8'hA1 ^ (number << 1)), 8'h3C, 8'(8'h20 | bank)} ^ 32'({number[3:0], 4'h0, 8'h0});
  endfunction

  // Each bank's word takes a byte store at each of its four bytes and a halfword store at each half, each read
  // back whole.
  task automatic partial_stores();
    logic [31:0] model;
    logic [31:0] word;
    int          row;
    for (int bank = 0; bank < BANKS && !failed; bank++) begin
      row = 240 + bank;
      model = pattern(bank, 0);
      lane_store(SIZE_WORD, row, bank, 0, model);
      for (int step = 0; step < 6 && !failed; step++) begin
        logic [1:0]  size;
        int          offset;
        logic [31:0] data;
        size   = step < 4 ? SIZE_BYTE : SIZE_HALF;
        offset = step < 4 ? step : 2 * (step - 4);
        data   = 32'h9B5A_6C00 | 32'(8'h11 * (step + 1));
        lane_store(size, row, bank, offset, data);
        model = merged(model, size, offset, data);
        lane_load(row, bank, word);
        if (word !== model)
          fail($sformatf("bank %0d: after a %0s store at byte %0d the word reads %h, expected %h", bank,
                         size == SIZE_BYTE ? "byte" : "halfword", offset, word, model));
      end
    end
  endtask

  // A byte store to a word of each bank is offered at offsets around a one-beat packet, so that at some offset the
  // packet's row write takes the bank in the cycle after the store's read and the merged word is held. The row
  // that the store changes is not the packet's, so a merge from the bank's output of that cycle reads another word.
  task automatic held_merges();
    logic [31:0] model;
    logic [31:0] word;
    int          row;
    int          seen;
    int          accepted;
    for (int bank = 0; bank < BANKS && !failed; bank++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET && !failed; offset++) begin
        row = (next_row + 128) % 256;
        model = pattern(bank, offset - FIRST_OFFSET + 1);
        lane_store(SIZE_WORD, row, bank, 0, model);
        repeat (4) clk_step();

        seen = stores;
        accepted = packets_new;
        for (int t = offset < 0 ? offset : 0; t <= (offset > 0 ? offset : 0); t++) begin
          s_axis_tvalid = t == 0;
          s_axis_tlast  = t == 0;
          s_axis_tuser  = {14'd64, 10'd0};
          s_axis_tdata  = {16{32'h5EED_0000 | 32'(bank << 4) | 32'(t + 8)}};
          req_valid[0]  = t == offset;
          req_bits[0 +: REQW] = access(1'b1, SIZE_BYTE, row, bank, 2, 32'h0000_005B);
          clk_step();
        end
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
        req_valid[0]  = 1'b0;
        wait_for(stores, seen + 1, "store report");
        model = merged(model, SIZE_BYTE, 2, 32'h0000_005B);

        wait_for(packets_new, accepted + 1, "packet acceptance");
        seen = beats_out;
        pkt_release = 1'b1;
        clk_step();
        pkt_release = 1'b0;
        wait_for(beats_out, seen + 1, "egress beat");
        repeat (4) clk_step();
        next_row = (next_row + 1) % 256;

        lane_load(row, bank, word);
        if (word !== model)
          fail($sformatf("bank %0d: a byte store offered %0d cycles after a row write's first beat left %h, expected %h",
                         bank, offset, word, model));
      end
    end
  endtask

  // At each bank, lane 5 is granted alone, the bank then idles, and lanes 3 and 7 load from it in one cycle: the
  // pointer stands after lane 5, so lane 7 is answered first.
  task automatic lane_order();
    int row;
    int seen [LANES];
    for (int bank = 0; bank < BANKS && !failed; bank++) begin
      row = 224 + bank;
      for (int l = 0; l < LANES; l++) seen[l] = lane_responses[l];
      req_valid = '0;
      req_valid[5] = 1'b1;
      req_bits[5 * REQW +: REQW] = access(1'b0, SIZE_WORD, row, bank, 0, '0);
      clk_step();
      req_valid = '0;
      for (int i = 0; i < WAIT_LIMIT && lane_responses[5] == seen[5]; i++) clk_step();
      if (lane_responses[5] == seen[5]) fail("lane 5's load not answered");
      repeat (6) clk_step();
      req_valid[3] = 1'b1;
      req_valid[7] = 1'b1;
      req_bits[3 * REQW +: REQW] = access(1'b0, SIZE_WORD, row, bank, 0, '0);
      req_bits[7 * REQW +: REQW] = access(1'b0, SIZE_WORD, row, bank, 0, '0);
      clk_step();
      req_valid = '0;
      for (int i = 0; i < WAIT_LIMIT && (lane_responses[3] == seen[3] || lane_responses[7] == seen[7]); i++)
        clk_step();
      if (lane_responses[3] == seen[3] || lane_responses[7] == seen[7]) fail("lanes 3 and 7 not both answered");
      else if (lane_response_cycle[7] >= lane_response_cycle[3])
        fail($sformatf("bank %0d: after lane 5's grant and idle cycles lane 3 was answered at cycle %0d, lane 7 at %0d",
                       bank, lane_response_cycle[3], lane_response_cycle[7]));
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    logic [31:0] expected [6];
    int          first [3];
    int          delay [3][OFFSETS];
    int          after_reset;
    int          reset_delay [OFFSETS];
    string       level_name [3];
    level_name = '{"two beats held", "one beat held", "second row"};
    for (int i = 0; i < 6; i++) expected[i] = '1;
    $readmemh(TABLE, expected);
    for (int i = 0; i < 6; i++) if (expected[i] === '1) fail($sformatf("%s has fewer than 6 lines", TABLE));
    repeat (8) clk_step();
    rst_n = 1'b1;
    repeat (8) clk_step();

    for (int level = 0; level < 3 && !failed; level++) begin
      boundary(level, first[level], delay[level]);
      $display("spad_b1: %s: the load sees the row from offset %0d, row writes held it back by %0d cycles",
               level_name[level], first[level], total(delay[level]));
      if (first[level] != int'(expected[level]) || total(delay[level]) != int'(expected[3 + level]))
        fail($sformatf("%s: from offset %0d and %0d cycles held back, the model gives %0d and %0d",
                       level_name[level], first[level], total(delay[level]), expected[level],
                       expected[3 + level]));
    end

    reset_in_traffic();
    boundary(LEVEL_ONE, after_reset, reset_delay);
    if (after_reset != first[LEVEL_ONE] || total(reset_delay) != total(delay[LEVEL_ONE]))
      fail($sformatf("after a reset in traffic the load sees the row from offset %0d, expected %0d", after_reset,
                     first[LEVEL_ONE]));
    if (!failed) partial_stores();
    if (!failed) held_merges();
    if (!failed) lane_order();
    if (!failed) $display("spad_b1: partial stores, held merges and the lane order as specified on all %0d banks",
                          BANKS);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(200000.0);
    fail("watchdog");
  end

endmodule
