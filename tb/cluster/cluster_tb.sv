// =============================================================================
// cluster_tb.sv             Testbench of the lane cluster partition
// =============================================================================

module cluster_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import vpu_pkg::*;
  import cluster_model::*;

  // ===========================================================================
  // Limits
  // ===========================================================================
  localparam int HISTORY     = 16;
  localparam int QUEUE_DEPTH = 16;
  localparam int CYCLE_LIMIT = 60000;

  localparam int CLASS_FREE         = 0;
  localparam int CLASS_AFTER_LOAD   = 1;
  localparam int CLASS_AFTER_BRANCH = 2;

  // ===========================================================================
  // Ports of the cluster
  // ===========================================================================
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic [1:0]           cluster_id = 2'd0;
  logic [2*OPW-1:0]     issue_op = '0;
  logic [3:0]           req_valid;
  logic [4*REQW-1:0]    req_bits;
  logic [3:0]           resp_valid = '0;
  logic [4*32-1:0]      resp_data = '0;
  logic [4*TAGW-1:0]    resp_tag = '0;
  logic [3:0]           ctl_valid;
  logic [3:0]           ctl_taken;
  logic [4*10-1:0]      ctl_target;
  logic [4*2-1:0]       ctl_slot;
  logic [3:0]           st_issued;
  logic [SLOTS-1:0]     hold_busy;
  logic                 scan_out;

  lane_cluster dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out),
    .cluster_id (cluster_id),
    .issue_op   (issue_op),
    .req_valid  (req_valid),
    .req_bits   (req_bits),
    .resp_valid (resp_valid),
    .resp_data  (resp_data),
    .resp_tag   (resp_tag),
    .ctl_valid  (ctl_valid),
    .ctl_taken  (ctl_taken),
    .ctl_target (ctl_target),
    .ctl_slot   (ctl_slot),
    .st_issued  (st_issued),
    .hold_busy  (hold_busy)
  );

  // ===========================================================================
  // Clock
  // ===========================================================================
  real period_ns = 1.176;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.01) period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ===========================================================================
  // Failure report
  // ===========================================================================
  bit    failed = 1'b0;
  string test_name = "";

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endtask

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  // Stimulus comes from a generator of its own, seeded by +seed. Simulators
  // order the calls within one expression differently, so a seed gives each
  // simulator its own stream.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // ===========================================================================
  // Model state
  // ===========================================================================
  // Edge E is the E-th rising edge of clk. Everything below is worked out
  // after edge E and before edge E+1.
  int           edge_number = HISTORY;
  int           phase = 0;
  logic [1:0]   regset_of [0:3];
  bit           checking = 1'b0;

  logic         rst_n_at  [0:HISTORY-1];
  logic         reset_at  [0:HISTORY-1];
  op_t          issued    [0:1][0:HISTORY-1];
  lane_result_t results   [0:3][0:HISTORY-1];
  logic         executes  [0:3][0:HISTORY-1];

  logic [31:0]  registers  [0:3][0:3][0:15];
  logic         taken_bit  [0:3][0:3];
  logic         held_valid [0:3][0:3];
  logic [5:0]   held_row   [0:3][0:3];
  logic [31:0]  held_value [0:3][0:3];
  logic [3:0]   busy_expected = '0;

  int           slot_loads [0:3];
  int           last_class [0:1][0:3];
  logic [3:0]   last_load_rd [0:1][0:3];

  // counters printed at the end
  int           count_on_time = 0;
  int           count_late = 0;
  int           count_held = 0;
  int           count_held_writes = 0;
  int           count_mixed_pair = 0;
  int           count_stores = 0;
  int           count_controls = 0;

  // ===========================================================================
  // Scratchpad model
  // ===========================================================================
  typedef struct packed {
    logic [31:0]     end_edge;
    logic [1:0]      slot;
    logic [5:0]      row;
    logic [TAGW-1:0] tag;
    logic [31:0]     word;
    logic [1:0]      size;
    logic            zero_extend;
    logic            on_time;
  } response_t;

  logic [31:0] memory [0:4095];
  response_t   pending [0:3][0:QUEUE_DEPTH-1];
  int          pending_head [0:3];
  int          pending_count [0:3];
  int          last_end [0:3];
  int          forced_delay [0:3];
  int          late_percent = 10;
  response_t   present [0:3];
  logic        present_valid [0:3];
  logic        inject_in_reset = 1'b0;
  logic        idle_tag_policy = 1'b0;

  // ===========================================================================
  // Helpers
  // ===========================================================================
  function automatic int slot_of_edge(int number);
    return (number + phase) % 4;
  endfunction

  function automatic logic [3:0] lane_index(int lane);
    return 4'(cluster_id * 4 + lane);
  endfunction

  function automatic logic [31:0] read_register(int lane, logic [1:0] regset, logic [3:0] index);
    return (index == 4'd0) ? 32'd0 : registers[lane][regset][index];
  endfunction

  function automatic logic slot_holds(int slot);
    for (int lane = 0; lane < 4; lane++) begin
      if (held_valid[lane][slot]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic op_t bubble();
    op_t         op;
    logic [95:0] bits;
    bits = {random_word(), random_word(), random_word()};
    op = bits[$bits(op_t)-1:0];
    op.valid = 1'b0;
    return op;
  endfunction

  // ===========================================================================
  // Edge: expected outputs and register writes
  // ===========================================================================
  task automatic write_port(int pair, logic reset_now);
    int          lanes [0:1];
    logic        alu_any;
    logic        resp_write [0:1];
    logic        resp_any;
    int          lead;
    int          held_slot;
    logic        any_held;

    lanes[0] = 2 * pair;
    lanes[1] = 2 * pair + 1;

    // reset drops responses and held words
    if (reset_now) begin
      for (int k = 0; k < 2; k++) begin
        present_valid[lanes[k]] = 1'b0;
        for (int s = 0; s < 4; s++) held_valid[lanes[k]][s] = 1'b0;
      end
      return;
    end

    // rank 1: ALU and link results of the operation two edges back
    alu_any = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (executes[lanes[k]][(edge_number - 2) % HISTORY] && results[lanes[k]][(edge_number - 2) % HISTORY].write) begin
        alu_any = 1'b1;
      end
    end

    // rank 2: responses of this cycle, the on-time one first
    resp_any = 1'b0;
    for (int k = 0; k < 2; k++) begin
      resp_write[k] = present_valid[lanes[k]] && present[lanes[k]].row[3:0] != 4'd0;
      resp_any |= resp_write[k];
    end
    if (resp_write[0] && present[lanes[0]].on_time) lead = 0;
    else if (resp_write[1] && present[lanes[1]].on_time) lead = 1;
    else if (resp_write[0]) lead = 0;
    else lead = 1;

    if (resp_write[0] && resp_write[1] && present[lanes[0]].on_time != present[lanes[1]].on_time) begin
      count_mixed_pair++;
    end

    for (int k = 0; k < 2; k++) begin
      int       lane;
      response_t word;
      lane = lanes[k];
      word = present[lane];
      if (present_valid[lane]) slot_loads[word.slot]--;
      if (resp_write[k]) begin
        logic [31:0] value;
        value = load_value(word.word, word.size, word.tag[TAG_ADDR_LO +: 2], word.zero_extend);
        if (!alu_any && word.row == present[lanes[lead]].row) begin
          registers[lane][word.row[5:4]][word.row[3:0]] = value;
        end else begin
          if (held_valid[lane][word.slot]) fail($sformatf("bench: lane %0d holds two words of slot %0d", lane, word.slot));
          held_valid[lane][word.slot] = 1'b1;
          held_row[lane][word.slot]   = word.row;
          held_value[lane][word.slot] = value;
          count_held++;
        end
      end
      present_valid[lane] = 1'b0;
    end

    // rank 3: held words of the lowest slot
    any_held = 1'b0;
    held_slot = 0;
    for (int s = 3; s >= 0; s--) begin
      if (held_valid[lanes[0]][s] || held_valid[lanes[1]][s]) begin
        any_held = 1'b1;
        held_slot = s;
      end
    end
    if (!alu_any && !resp_any && any_held) begin
      int   held_lead;
      logic [5:0] lead_row;
      held_lead = held_valid[lanes[0]][held_slot] ? 0 : 1;
      lead_row = held_row[lanes[held_lead]][held_slot];
      for (int k = 0; k < 2; k++) begin
        int lane;
        lane = lanes[k];
        if (held_valid[lane][held_slot] && held_row[lane][held_slot] == lead_row) begin
          registers[lane][lead_row[5:4]][lead_row[3:0]] = held_value[lane][held_slot];
          held_valid[lane][held_slot] = 1'b0;
          count_held_writes++;
        end
      end
    end
  endtask

  task automatic check_outputs();
    int slot_index;
    slot_index = (edge_number - 2) % HISTORY;
    for (int lane = 0; lane < 4; lane++) begin
      lane_result_t expected;
      logic         live;
      expected = results[lane][slot_index];
      live = executes[lane][slot_index];

      if (req_valid[lane] !== (live && expected.request)) begin
        fail($sformatf("edge %0d lane %0d: req_valid %b, expected %b", edge_number, lane, req_valid[lane],
                       live && expected.request));
      end
      if (live && expected.request) begin
        logic [REQW-1:0] seen;
        logic [REQW-1:0] care;
        seen = req_bits[REQW*lane +: REQW];
        care = '1;
        if (!expected.store) care[REQ_WDATA +: 32] = '0;
        if ((seen & care) !== (expected.bits & care)) begin
          fail($sformatf("edge %0d lane %0d: req_bits %h, expected %h", edge_number, lane, seen & care,
                         expected.bits & care));
        end
      end
      if (st_issued[lane] !== (live && expected.store)) begin
        fail($sformatf("edge %0d lane %0d: st_issued %b, expected %b", edge_number, lane, st_issued[lane],
                       live && expected.store));
      end
      if (ctl_valid[lane] !== (live && expected.control)) begin
        fail($sformatf("edge %0d lane %0d: ctl_valid %b, expected %b", edge_number, lane, ctl_valid[lane],
                       live && expected.control));
      end
      if (live && expected.control) begin
        if (ctl_taken[lane] !== expected.taken || ctl_target[10*lane +: 10] !== expected.target
            || ctl_slot[2*lane +: 2] !== expected.slot) begin
          fail($sformatf("edge %0d lane %0d: outcome taken %b target %h slot %0d, expected %b %h %0d", edge_number,
                         lane, ctl_taken[lane], ctl_target[10*lane +: 10], ctl_slot[2*lane +: 2], expected.taken,
                         expected.target, expected.slot));
        end
      end
    end
    if (hold_busy !== busy_expected) begin
      fail($sformatf("edge %0d: hold_busy %b, expected %b", edge_number, hold_busy, busy_expected));
    end
  endtask

  task automatic take_edge();
    logic reset_now;
    int   back;

    reset_now = !rst_n_at[(edge_number - 1) % HISTORY];
    reset_at[edge_number % HISTORY] = reset_now;
    if (reset_now) checking = 1'b1;

    // operations issued two edges back
    back = (edge_number - 2) % HISTORY;
    for (int lane = 0; lane < 4; lane++) begin
      if (reset_now || reset_at[(edge_number - 1) % HISTORY] || reset_at[back]) begin
        executes[lane][back] = 1'b0;
      end
    end

    for (int pair = 0; pair < 2; pair++) begin
      write_port(pair, reset_now);
    end

    for (int lane = 0; lane < 4; lane++) begin
      lane_result_t result;
      result = results[lane][back];
      if (executes[lane][back]) begin
        if (result.write) registers[lane][result.row[5:4]][result.row[3:0]] = result.value;
        if (result.control) begin
          taken_bit[lane][result.slot] = result.taken;
          count_controls++;
        end
      end
      if (reset_now) begin
        for (int s = 0; s < 4; s++) taken_bit[lane][s] = 1'b0;
      end
    end

    busy_expected = '0;
    for (int s = 0; s < 4; s++) busy_expected[s] = slot_holds(s);

    if (checking) check_outputs();
  endtask

  // ===========================================================================
  // Scratchpad: requests and responses
  // ===========================================================================
  task automatic take_requests();
    int back;
    back = (edge_number - 2) % HISTORY;

    // the scratchpad is reset with the cluster, so it drops what it holds
    if (!rst_n_at[edge_number % HISTORY]) begin
      for (int lane = 0; lane < 4; lane++) begin
        pending_count[lane] = 0;
        last_end[lane] = 0;
      end
      for (int s = 0; s < 4; s++) slot_loads[s] = 0;
      return;
    end

    for (int lane = 0; lane < 4; lane++) begin
      lane_result_t result;
      logic [13:0]  address;
      result = results[lane][back];
      address = result.bits[REQ_ADDR +: 14];
      if (executes[lane][back] && result.request) begin
        if (result.store) begin
          logic [31:0] word;
          logic [31:0] data;
          word = memory[address[13:2]];
          data = result.bits[REQ_WDATA +: 32];
          case (result.size)
            SIZE_BYTE: word[8*address[1:0] +: 8] = data[7:0];
            SIZE_HALF: word[16*address[1] +: 16] = data[15:0];
            default:   word = data;
          endcase
          memory[address[13:2]] = word;
          count_stores++;
        end else begin
          response_t response;
          int        delay;
          int        finish;
          delay = forced_delay[lane];
          forced_delay[lane] = -1;
          if (delay < 0) delay = (random_below(100) < late_percent) ? 1 + random_below(6) : 0;
          finish = edge_number + 4;
          if (last_end[lane] + 1 > finish) finish = last_end[lane] + 1;
          finish += delay;
          last_end[lane] = finish;

          response.end_edge    = 32'(finish);
          response.slot        = result.slot;
          response.row         = result.row;
          response.tag         = result.bits[REQ_TAG +: TAGW];
          response.word        = memory[address[13:2]];
          response.size        = result.size;
          response.zero_extend = result.zero_extend;
          response.on_time     = finish == edge_number + 4;
          if (response.on_time) count_on_time++;
          else count_late++;
          if (pending_count[lane] == QUEUE_DEPTH) fail("bench: response queue overflow");
          pending[lane][(pending_head[lane] + pending_count[lane]) % QUEUE_DEPTH] = response;
          pending_count[lane]++;
          slot_loads[result.slot]++;
        end
      end
    end
  endtask

  task automatic drive_responses();
    for (int lane = 0; lane < 4; lane++) begin
      response_t head;
      head = pending[lane][pending_head[lane]];
      // Idle pins carry noise. In split_word the noise keeps the slot of the
      // lane's waiting word, which matches its on-time window.
      resp_valid[lane] = 1'b0;
      resp_data[32*lane +: 32] = random_word();
      resp_tag[TAGW*lane +: TAGW] = TAGW'(random_word());
      if (pending_count[lane] != 0 && idle_tag_policy) begin
        resp_tag[TAGW*lane + TAG_SLOT +: 2] = head.slot;
        resp_tag[TAGW*lane + TAG_RD +: 4] = head.row[3:0] ^ 4'(1 + random_below(15));
      end
      present_valid[lane] = 1'b0;
      if (pending_count[lane] != 0 && int'(head.end_edge) == edge_number + 1) begin
        resp_valid[lane] = 1'b1;
        resp_data[32*lane +: 32] = head.word;
        resp_tag[TAGW*lane +: TAGW] = head.tag;
        present[lane] = head;
        present_valid[lane] = 1'b1;
        pending_head[lane] = (pending_head[lane] + 1) % QUEUE_DEPTH;
        pending_count[lane]--;
      end else if (inject_in_reset && !rst_n_at[edge_number % HISTORY] && random_below(2) == 0) begin
        logic [TAGW-1:0] tag;
        tag = TAGW'(random_word());
        tag[TAG_RD +: 4] = 4'(1 + random_below(15));
        resp_valid[lane] = 1'b1;
        resp_tag[TAGW*lane +: TAGW] = tag;
      end
    end
  endtask

  // ===========================================================================
  // Issue
  // ===========================================================================
  // The conditions that the cluster relies on are checked on every operation,
  // directed ones too, so that no test breaks them.
  task automatic check_rules(int pair, op_t op);
    int s;
    s = op.slot;
    if (!op.valid) return;
    if (last_class[pair][s] == CLASS_AFTER_LOAD) begin
      if ((op.rd_write && op.rd != 4'd0) || op.kind == KIND_LOAD
          || (last_load_rd[pair][s] != 4'd0 && (op.rs1 == last_load_rd[pair][s] || op.rs2 == last_load_rd[pair][s]))) begin
        fail($sformatf("bench: pair %0d slot %0d turn after a load writes or reads its destination", pair, s));
      end
    end else if (slot_loads[s] != 0 || slot_holds(s)) begin
      fail($sformatf("bench: pair %0d slot %0d issues with a load word outstanding", pair, s));
    end else if (last_class[pair][s] == CLASS_AFTER_BRANCH) begin
      if (!(op.kind == KIND_ALU || op.kind == KIND_NOP)) begin
        fail($sformatf("bench: pair %0d slot %0d turn after a control operation is not a fall-through", pair, s));
      end
    end else if (op.fall_through) begin
      fail($sformatf("bench: pair %0d slot %0d fall-through without a control operation", pair, s));
    end
  endtask

  task automatic issue(op_t op0, op_t op1);
    op_t ops [0:1];
    int  next;
    int  s;
    next = (edge_number + 1) % HISTORY;
    s = slot_of_edge(edge_number + 1);
    ops[0] = op0;
    ops[1] = op1;
    for (int pair = 0; pair < 2; pair++) begin
      op_t op;
      op = ops[pair];
      op.slot = 2'(s);
      op.regset = regset_of[s];
      check_rules(pair, op);
      issued[pair][next] = op;
      issue_op[OPW*pair +: OPW] = pack_op(op);

      for (int k = 0; k < 2; k++) begin
        int lane;
        lane = 2 * pair + k;
        executes[lane][next] = op.valid && op.mask[k] && !(op.fall_through && taken_bit[lane][s]);
        results[lane][next] = execute(op, lane_index(lane), read_register(lane, op.regset, op.rs1),
                                      read_register(lane, op.regset, op.rs2));
      end

      if (!op.valid) last_class[pair][s] = CLASS_FREE;
      else if (op.kind == KIND_LOAD) begin
        last_class[pair][s] = CLASS_AFTER_LOAD;
        last_load_rd[pair][s] = op.rd_write ? op.rd : 4'd0;
      end else if (op.kind inside {KIND_BRANCH, KIND_SUS, KIND_JAL, KIND_JALR, KIND_SYNC, KIND_STOP}) begin
        last_class[pair][s] = CLASS_AFTER_BRANCH;
      end else last_class[pair][s] = CLASS_FREE;
    end
  endtask

  // One cycle: the edge's checks, then the responses of the next cycle.
  task automatic advance();
    @(negedge clk);
    edge_number++;
    if (edge_number > CYCLE_LIMIT) fail($sformatf("watchdog: run exceeded %0d cycles", CYCLE_LIMIT));
    rst_n_at[edge_number % HISTORY] = rst_n;
    take_edge();
    take_requests();
    drive_responses();
  endtask

  // Directed operations are built before the edge, so they must not depend on
  // the state that it changes. Random ones are drawn after it.
  task automatic step(op_t op0, op_t op1);
    advance();
    issue(op0, op1);
  endtask

  task automatic random_step();
    advance();
    issue(random_op(0), random_op(1));
  endtask

  // ===========================================================================
  // Operations
  // ===========================================================================
  function automatic op_t make_op(logic [3:0] kind);
    op_t op;
    op = '0;
    op.valid = 1'b1;
    op.mask = 2'b11;
    op.kind = kind;
    op.pc = 10'(random_word());
    return op;
  endfunction

  function automatic op_t alu_op(logic [4:0] code, logic [3:0] rd, logic [3:0] rs1, logic [3:0] rs2);
    op_t op;
    op = make_op(KIND_ALU);
    op.alu = code;
    op.rd = rd;
    op.rd_write = 1'b1;
    op.rs1 = rs1;
    op.rs2 = rs2;
    return op;
  endfunction

  function automatic op_t set_op(logic [3:0] rd, logic [31:0] value);
    op_t op;
    op = alu_op(ALU_PASSB, rd, 4'd0, 4'd0);
    op.src2_imm = 1'b1;
    op.imm = value;
    return op;
  endfunction

  function automatic op_t load_op(logic [2:0] funct3, logic [3:0] rd, logic [3:0] rs1, logic [31:0] imm);
    op_t op;
    op = make_op(KIND_LOAD);
    op.funct3 = funct3;
    op.rd = rd;
    op.rd_write = rd != 4'd0;
    op.rs1 = rs1;
    op.imm = imm;
    return op;
  endfunction

  function automatic op_t store_op(logic [2:0] funct3, logic [3:0] rs2, logic [3:0] rs1, logic [31:0] imm);
    op_t op;
    op = make_op(KIND_STORE);
    op.funct3 = funct3;
    op.rs1 = rs1;
    op.rs2 = rs2;
    op.imm = imm;
    return op;
  endfunction

  function automatic logic [31:0] random_imm12();
    logic [31:0] value;
    value = random_word();
    return {{20{value[11]}}, value[11:0]};
  endfunction

  function automatic logic [3:0] random_register();
    return 4'(random_word());
  endfunction

  function automatic logic [1:0] random_mask();
    int pick;
    pick = random_below(100);
    if (pick < 70) return 2'b11;
    if (pick < 82) return 2'b01;
    if (pick < 94) return 2'b10;
    return 2'b00;
  endfunction

  function automatic op_t random_alu();
    op_t op;
    op = alu_op(5'(random_below(29)), random_register(), random_register(), random_register());
    op.src2_imm = random_below(2) == 0;
    op.src1_pc = random_below(10) == 0;
    op.imm = random_below(2) == 0 ? random_imm12() : random_word();
    op.rd_write = random_below(10) != 0;
    return op;
  endfunction

  // Operand selects are set at random on kinds other than ALU, which must
  // ignore them.
  function automatic op_t random_free();
    op_t op;
    int  pick;
    pick = random_below(100);
    if (pick < 38) op = random_alu();
    else if (pick < 58) begin
      logic [2:0] sizes [0:4];
      sizes = '{3'b000, 3'b001, 3'b010, 3'b100, 3'b101};
      op = load_op(sizes[random_below(5)], random_register(), random_register(), random_imm12());
      op.rd_write = op.rd_write && random_below(12) != 0;
    end else if (pick < 70) begin
      op = store_op(3'(random_below(3)), random_register(), random_register(), random_imm12());
    end else if (pick < 78) begin
      logic [2:0] conditions [0:5];
      conditions = '{3'b000, 3'b001, 3'b100, 3'b101, 3'b110, 3'b111};
      op = make_op(KIND_BRANCH);
      op.funct3 = conditions[random_below(6)];
      op.rs1 = random_register();
      op.rs2 = random_below(4) == 0 ? op.rs1 : random_register();
      op.imm = random_imm12();
    end else if (pick < 81) begin
      op = make_op(KIND_SUS);
      op.funct3 = {random_below(2) == 0, 1'b0, random_below(2) == 0};
      op.rs1 = random_register();
      op.rs2 = random_register();
      op.imm = {22'd0, 10'(random_word())};
    end else if (pick < 84) begin
      op = make_op(KIND_JAL);
      op.rd = random_register();
      op.rd_write = 1'b1;
      op.imm = random_word();
    end else if (pick < 88) begin
      op = make_op(KIND_JALR);
      op.rd = random_register();
      op.rd_write = 1'b1;
      op.rs1 = random_register();
      op.imm = random_imm12();
    end else if (pick < 91) begin
      op = make_op(random_below(2) == 0 ? KIND_SYNC : KIND_STOP);
    end else if (pick < 95) begin
      op = make_op(KIND_NOP);
    end else begin
      return bubble();
    end
    if (op.kind != KIND_ALU && random_below(8) == 0) begin
      op.src1_pc = 1'b1;
      op.src2_imm = 1'b1;
    end
    op.mask = random_mask();
    return op;
  endfunction

  function automatic op_t random_after_load(int pair, int s);
    op_t        op;
    logic [3:0] avoid;
    avoid = last_load_rd[pair][s];
    op = random_free();
    if (!op.valid || op.kind == KIND_LOAD || op.kind == KIND_JAL || op.kind == KIND_JALR) op = make_op(KIND_NOP);
    op.rd_write = op.kind == KIND_STORE ? 1'b0 : op.rd_write && op.rd == 4'd0;
    if (avoid != 4'd0) begin
      if (op.rs1 == avoid) op.rs1 = avoid ^ 4'd1;
      if (op.rs2 == avoid) op.rs2 = avoid ^ 4'd1;
    end
    return op;
  endfunction

  function automatic op_t random_op(int pair);
    int  s;
    op_t op;
    s = slot_of_edge(edge_number + 1);
    if (last_class[pair][s] == CLASS_AFTER_LOAD) return random_after_load(pair, s);
    if (slot_loads[s] != 0 || slot_holds(s)) return bubble();
    if (last_class[pair][s] == CLASS_AFTER_BRANCH) begin
      if (random_below(3) == 0) return bubble();
      op = random_below(4) == 0 ? make_op(KIND_NOP) : random_alu();
      op.mask = random_mask();
      op.fall_through = 1'b1;
      return op;
    end
    return random_free();
  endfunction

  task automatic random_steps(int cycles);
    repeat (cycles) random_step();
  endtask

  // ===========================================================================
  // Register set-up and read-back
  // ===========================================================================
  task automatic wait_for_slot(int s);
    while (slot_of_edge(edge_number + 2) != s) step(bubble(), bubble());
  endtask

  // Waits until every slot may issue freely on both pairs.
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      logic busy;
      busy = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (slot_loads[s] != 0 || slot_holds(s)) busy = 1'b1;
      end
      quiet = busy ? 0 : quiet + 1;
      step(bubble(), bubble());
    end
  endtask

  task automatic fill_registers();
    drain();
    for (int index = 1; index < 16; index++) begin
      repeat (4) step(set_op(4'(index), random_word()), set_op(4'(index), random_word()));
    end
    drain();
  endtask

  // Every register of every set leaves as store data, where the scoreboard
  // compares it with the model.
  task automatic read_registers();
    drain();
    for (int index = 1; index < 16; index++) begin
      repeat (4) begin
        step(store_op(3'b010, 4'(index), 4'd0, random_imm12()), store_op(3'b010, 4'(index), 4'd0, random_imm12()));
      end
    end
    drain();
  endtask

  // ===========================================================================
  // Reset
  // ===========================================================================
  task automatic reset_cluster(int cycles);
    rst_n = 1'b0;
    repeat (cycles) step(bubble(), bubble());
    rst_n = 1'b1;
    for (int pair = 0; pair < 2; pair++) begin
      for (int s = 0; s < 4; s++) last_class[pair][s] = CLASS_FREE;
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  // A late word of slot a meets the on-time word of a later slot b in one
  // pair, in both lane orders. The second load goes to the other lane alone,
  // or to both lanes, so that the late lane's on-time window holds slot b
  // when slot a's word arrives. Every pair of slots is taken once.
  task automatic test_late_pair();
    for (int late_lane = 0; late_lane < 2; late_lane++) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int both = 0; both < 2; both++) begin
          for (int a = 0; a < 4; a++) begin
            for (int gap = 1; gap < 4; gap++) begin
              op_t first;
              op_t second;
              op_t none [0:1];
              drain();
              wait_for_slot(a);
              first = load_op(3'b010, 4'(1 + random_below(15)), 4'd0, 32'(random_below(4096) * 4));
              first.mask = late_lane == 0 ? 2'b01 : 2'b10;
              second = load_op(3'b010, 4'(1 + random_below(15)), 4'd0, 32'(random_below(4096) * 4));
              second.mask = both == 1 ? 2'b11 : (late_lane == 0 ? 2'b10 : 2'b01);
              forced_delay[2 * pair + late_lane] = gap;
              none[0] = bubble();
              none[1] = bubble();
              none[pair] = first;
              step(none[0], none[1]);
              repeat (gap - 1) step(bubble(), bubble());
              forced_delay[2 * pair + 1 - late_lane] = 0;
              none[0] = bubble();
              none[1] = bubble();
              none[pair] = second;
              step(none[0], none[1]);
              drain();
            end
          end
        end
      end
    end
    read_registers();
  endtask

  // One load goes to both lanes of a pair, and one lane's word comes late, so
  // the on-time lane answers alone while the late lane's tag pins still hold
  // the waiting load.
  task automatic test_split_word();
    for (int late_lane = 0; late_lane < 2; late_lane++) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int s = 0; s < 4; s++) begin
          op_t load;
          op_t none [0:1];
          drain();
          wait_for_slot(s);
          load = load_op(3'b010, 4'(1 + random_below(15)), 4'd0, 32'(random_below(4096) * 4));
          forced_delay[2 * pair + late_lane] = 1 + random_below(3);
          forced_delay[2 * pair + 1 - late_lane] = 0;
          none[0] = bubble();
          none[1] = bubble();
          none[pair] = load;
          step(none[0], none[1]);
          drain();
        end
      end
    end
    read_registers();
  endtask

  // A late word arrives with the ALU write of another slot, is held, and is
  // written later over a register that holds other data. Every lane mask,
  // pair and slot is taken once.
  task automatic test_held_word();
    logic [1:0] masks [0:2];
    masks = '{2'b01, 2'b10, 2'b11};
    for (int m = 0; m < 3; m++) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int s = 0; s < 4; s++) begin
          op_t load;
          op_t writer;
          op_t none [0:1];
          drain();
          wait_for_slot(s);
          load = load_op(random_below(2) == 0 ? 3'b010 : 3'b100, 4'(1 + random_below(15)), 4'd0,
                         32'(random_below(4096) * 4));
          load.mask = masks[m];
          forced_delay[2 * pair] = 2;
          forced_delay[2 * pair + 1] = 2;
          none[0] = bubble();
          none[1] = bubble();
          none[pair] = load;
          step(none[0], none[1]);

          // the writer issues six edges after the load, so its result meets the word
          repeat (5) step(bubble(), bubble());
          writer = set_op(4'(1 + random_below(15)), random_word());
          none[0] = bubble();
          none[1] = bubble();
          none[pair] = writer;
          step(none[0], none[1]);
          drain();
        end
      end
    end
    read_registers();
  endtask

  // Random traffic with every kind, mask and lateness.
  task automatic test_random(int cycles);
    random_steps(cycles);
    read_registers();
  endtask

  // Reset in mid-traffic, with responses driven while the cluster is in reset
  // and stores that read every pair in the first cycle after reset ends.
  task automatic test_resets();
    for (int round = 0; round < 6; round++) begin
      random_steps(40 + random_below(40));
      rst_n = 1'b0;
      random_step();
      inject_in_reset = 1'b1;
      repeat (2 + random_below(3)) step(bubble(), bubble());
      inject_in_reset = 1'b0;
      rst_n = 1'b1;
      for (int pair = 0; pair < 2; pair++) begin
        for (int s = 0; s < 4; s++) last_class[pair][s] = CLASS_FREE;
      end
      step(store_op(3'b010, 4'(1 + random_below(15)), 4'd0, random_imm12()),
           store_op(3'b010, 4'(1 + random_below(15)), 4'd0, random_imm12()));
      random_steps(20);
      read_registers();
    end
  endtask

  task automatic run_test(string name);
    test_name = name;
    case (name)
      "random":    test_random(3000);
      "late_pair": test_late_pair();
      "held_word": test_held_word();
      "split_word": begin
        idle_tag_policy = 1'b1;
        test_split_word();
        idle_tag_policy = 1'b0;
      end
      "resets":    test_resets();
      default:     fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  initial begin : sequencer
    string tests;
    string name;
    int    seed;
    int    start;

    if (!$value$plusargs("test=%s", tests)) fail("no +test=NAME given");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0100_0193);
    void'(random_word());
    void'($value$plusargs("late=%d", late_percent));

    cluster_id = 2'(random_word());
    phase = random_below(4);
    begin
      logic [1:0] offset;
      logic [1:0] flip;
      offset = 2'(random_word());
      flip = 2'(random_word());
      for (int s = 0; s < 4; s++) regset_of[s] = (2'(s) + offset) ^ flip;
    end

    for (int i = 0; i < HISTORY; i++) begin
      rst_n_at[i] = 1'b1;
      reset_at[i] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        executes[lane][i] = 1'b0;
        results[lane][i] = '0;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      pending_head[lane] = 0;
      pending_count[lane] = 0;
      last_end[lane] = 0;
      forced_delay[lane] = -1;
      present_valid[lane] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        taken_bit[lane][s] = 1'b0;
        held_valid[lane][s] = 1'b0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      slot_loads[s] = 0;
      last_class[0][s] = CLASS_FREE;
      last_class[1][s] = CLASS_FREE;
    end
    for (int i = 0; i < 4096; i++) memory[i] = random_word();

    // reset from the first edge, so no output is judged before it acts
    reset_cluster(4);
    fill_registers();

    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == "-") begin
        name = tests.substr(start, i - 1);
        run_test(name);
        start = i + 1;
      end
    end

    $display("cycles %0d, on-time words %0d, late words %0d, held %0d, held writes %0d, mixed pairs %0d, stores %0d, outcomes %0d",
             edge_number - HISTORY, count_on_time, count_late, count_held, count_held_writes, count_mixed_pair, count_stores,
             count_controls);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
