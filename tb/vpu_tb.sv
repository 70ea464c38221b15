// =============================================================================
// vpu_tb.sv                 Top-level testbench of the handler vector unit
// =============================================================================

module vpu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Limits and register map
  // ===========================================================================
  localparam int          INGRESS_DEPTH      = 32768;
  localparam int          EGRESS_DEPTH       = 32768;
  localparam int          PACKET_DEPTH       = 4096;
  localparam int          APB_WAIT_LIMIT     = 64;
  localparam int          SETTLE_ACCESSES    = 32;
  localparam int          IDLE_POLLS         = 200;
  localparam int          STALL_LIMIT        = 20000;
  localparam longint      CYCLE_LIMIT        = 600000;
  localparam int          RESET_ENTRY_CYCLES = 4;
  localparam int          SKID_DEPTH         = 4;
  localparam int          RESIDENT_LIMIT     = 8;
  localparam int          RING_ROWS          = 256;
  localparam logic [31:0] NOP_WORD           = 32'h0000_0013;

  localparam logic [15:0] CTRL               = 16'h0000;
  localparam logic [15:0] STATUS             = 16'h0004;
  localparam logic [15:0] PKT_IN             = 16'h0010;
  localparam logic [15:0] PKT_OUT            = 16'h0014;
  localparam logic [15:0] PKT_DROP           = 16'h0018;
  localparam logic [15:0] FAULTS             = 16'h001C;
  localparam logic [15:0] IBUF               = 16'h1000;

  // ===========================================================================
  // Ports of the unit
  // ===========================================================================
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;

  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [23:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [23:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [7:0]   scan_out;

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
  // Protocol assertions
  // ===========================================================================
  logic core_checked = 1'b0;
  logic apb_checked = 1'b0;

  vpu_tb_protocol u_protocol (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_checked  (core_checked),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_checked   (apb_checked),
    .s_axis_tdata  (s_axis_tdata),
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
    .apb_pslverr   (apb_pslverr)
  );

  // ===========================================================================
  // Clocks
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

  // pclk starts on an odd phase so that its edges drift across those of clk
  initial begin
    #3.3;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  // ===========================================================================
  // Failure report
  // ===========================================================================
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // ===========================================================================
  // Stepping
  // ===========================================================================
  // Stimulus changes a quarter period after each edge, and the handshake inputs are read there
  // too. Registered outputs are stable at that point, so no read races the unit's own edge.
  task automatic clk_step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #2.5;
  endtask

  // ===========================================================================
  // Test vectors
  // ===========================================================================
  logic [547:0] ingress_beat [INGRESS_DEPTH];
  logic [603:0] egress_beat  [EGRESS_DEPTH];
  logic [32:0]  program_word [1024];
  logic [32:0]  count_word   [8];

  string        case_name = "initial reset";
  int           ingress_total;
  int           egress_total;
  int           packet_total;
  int           good_packets;
  int           bad_packets;
  longint       good_bytes;
  int           packet_first        [PACKET_DEPTH + 1];
  int           packet_egress_first [PACKET_DEPTH + 1];
  int           packet_length       [PACKET_DEPTH];
  bit           packet_good         [PACKET_DEPTH];
  int           program_extent      [4];
  bit           program_needed      [1024];

  function automatic int rows_of(input int length);
    return (length + 63) / 64;
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot open %s", path));
    else $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    int    beat;
    int    start;
    int    egress_count;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "programs.hex"});
    require_file({folder, "ingress.hex"});
    require_file({folder, "egress.hex"});
    require_file({folder, "counts.hex"});
    if (failed) return;

    // read with sentinels so that the line counts can be found
    for (int i = 0; i < INGRESS_DEPTH; i++) ingress_beat[i] = '1;
    for (int i = 0; i < EGRESS_DEPTH; i++) egress_beat[i] = '1;
    for (int i = 0; i < 1024; i++) program_word[i] = {1'b1, 32'h0};
    for (int i = 0; i < 8; i++) count_word[i] = {1'b1, 32'h0};
    $readmemh({folder, "programs.hex"}, program_word);
    $readmemh({folder, "ingress.hex"}, ingress_beat);
    $readmemh({folder, "egress.hex"}, egress_beat);
    $readmemh({folder, "counts.hex"}, count_word);

    ingress_total = 0;
    while (ingress_total < INGRESS_DEPTH && ingress_beat[ingress_total][539:536] <= 4'd1)
      ingress_total++;
    egress_total = 0;
    while (egress_total < EGRESS_DEPTH && egress_beat[egress_total][603:600] <= 4'd1)
      egress_total++;
    if (ingress_total == INGRESS_DEPTH || egress_total == EGRESS_DEPTH)
      fail($sformatf("%s: vectors longer than the bench holds", name));
    for (int i = 0; i < 1024; i++)
      if (program_word[i][32]) fail($sformatf("%s: programs.hex has fewer than 1024 words", name));
    for (int i = 0; i < 8; i++)
      if (count_word[i][32]) fail($sformatf("%s: counts.hex has fewer than 8 lines", name));

    // packets and their expected egress beats
    beat = 0;
    packet_total = 0;
    good_packets = 0;
    bad_packets = 0;
    good_bytes = 0;
    egress_count = 0;
    while (beat < ingress_total && packet_total < PACKET_DEPTH) begin
      bit complete;
      start = beat;
      while (beat < ingress_total && ingress_beat[beat][539:536] == 4'd0) beat++;
      complete = beat < ingress_total;
      if (complete) beat++;
      packet_first[packet_total] = start;
      packet_length[packet_total] = int'(ingress_beat[start][535:522]);
      packet_good[packet_total] = complete && packet_length[packet_total] >= 1 &&
                                  packet_length[packet_total] <= 2048 &&
                                  beat - start == rows_of(packet_length[packet_total]);
      packet_egress_first[packet_total] = egress_count;
      if (packet_good[packet_total]) begin
        egress_count += rows_of(packet_length[packet_total]);
        good_packets++;
        good_bytes += packet_length[packet_total];
      end else begin
        bad_packets++;
      end
      packet_total++;
    end
    if (beat < ingress_total) fail($sformatf("%s: more packets than the bench holds", name));
    packet_first[packet_total] = ingress_total;
    packet_egress_first[packet_total] = egress_count;

    // the vectors must agree with each other before the unit is judged
    if (egress_count != egress_total)
      fail($sformatf("%s: egress.hex has %0d beats, its good packets need %0d", name, egress_total,
                     egress_count));
    if (count_word[0][31:0] != ingress_total || count_word[1][31:0] != egress_total ||
        count_word[2][31:0] != good_packets || count_word[3][31:0] != bad_packets ||
        count_word[5][31:0] != good_bytes)
      fail($sformatf("%s: counts.hex disagrees with ingress.hex and egress.hex", name));

    for (int b = 0; b < 4; b++) begin
      program_extent[b] = -1;
      for (int w = 0; w < 256; w++)
        if (program_word[b * 256 + w][31:0] != NOP_WORD) program_extent[b] = w;
    end

    // Padding is never reached, except the word after each block, which a fall-through fetch
    // can read. Only those words are written, to keep the load short.
    for (int i = 0; i < 1024; i++)
      program_needed[i] = program_word[i][31:0] != NOP_WORD ||
                          (i % 256 != 0 && program_word[i - 1][31:0] != NOP_WORD);
    case_name = name;
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================
  function automatic logic [15:0] ibuf_address(input int buffer, input int word);
    return IBUF | 16'(buffer << 10) | 16'(word << 2);
  endfunction

  task automatic apb_wait_ready(input logic [15:0] address, output logic [31:0] rdata,
                                output logic error);
    int   waits;
    logic ready;
    waits = 0;
    do begin
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      pclk_step();
      waits++;
      if (!ready && waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h not ended after %0d pclk cycles", address,
                       APB_WAIT_LIMIT));
        break;
      end
    end while (!ready);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Every ordinary access goes through one process, to keep the model small
  bit          request_pending = 1'b0;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  logic        response_error;

  // A request posted while an access ends starts its setup phase in the next cycle
  initial begin : apb_master
    forever begin
      wait (request_pending);
      pclk_step();
      do begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request_write;
        apb_paddr = request_address;
        apb_pwdata = request_wdata;
        pclk_step();
        apb_penable = 1'b1;
        apb_wait_ready(request_address, response_rdata, response_error);
        request_pending = 1'b0;
        #0.1;
      end while (request_pending);
    end
  end

  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = response_rdata;
    error = response_error;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("APB write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: %s reads %h, expected %h", case_name, what, data, expected));
  endtask

  // An access right after a core reset may still meet the reset flag, so retry it
  task automatic reg_read_settled(input logic [15:0] address, output logic [31:0] data);
    logic error;
    for (int i = 0; i < SETTLE_ACCESSES; i++) begin
      apb_access(1'b0, address, '0, data, error);
      if (!error) return;
    end
    fail($sformatf("APB read of %h still ends with pslverr after %0d accesses", address,
                   SETTLE_ACCESSES));
  endtask

  task automatic expect_slverr(input logic write, input logic [15:0] address, input string what);
    logic [31:0] data;
    logic        error;
    apb_access(write, address, 32'hFFFF_FFFF, data, error);
    if (!error) fail($sformatf("%s: %s ended without pslverr", case_name, what));
    else if (!write && data !== 32'h0)
      fail($sformatf("%s: %s returned %h with pslverr, expected 0", case_name, what, data));
  endtask

  // ===========================================================================
  // Cycle count, stream monitors and watchdog
  // ===========================================================================
  longint cycle = 0;
  longint progress_cycle = 0;
  bit     progress_watch = 1'b0;
  bit     stalled = 1'b0;
  int     accepted_beats = 0;
  longint first_accept_cycle = -1;
  int     egress_next = 0;
  int     egress_limit = 0;
  int     egress_packet = 0;
  int     egress_packet_beat = 0;
  longint egress_bytes = 0;
  longint last_egress_cycle = -1;
  int     reset_cycles = 0;
  bit     reset_seen = 1'b0;
  bit     full_rate_check = 1'b0;
  int     full_rate_beats = 0;
  int     boundary_beat = -1;
  int     boundary_wait = 0;

  task automatic clear_stream_counts();
    accepted_beats = 0;
    first_accept_cycle = -1;
    egress_next = 0;
    egress_packet = 0;
    egress_packet_beat = 0;
    egress_bytes = 0;
    last_egress_cycle = -1;
    boundary_beat = -1;
    boundary_wait = 0;
  endtask

  task automatic check_egress_beat();
    logic [603:0] expected;
    string        where;
    if (egress_next >= egress_limit) begin
      fail($sformatf("%s: unexpected egress beat after the %0d expected", case_name, egress_limit));
      return;
    end
    expected = egress_beat[egress_next];
    where = $sformatf("%s: egress beat %0d (packet %0d beat %0d)", case_name, egress_next,
                      egress_packet, egress_packet_beat);
    if (m_axis_tlast !== (expected[603:600] != 4'd0))
      fail($sformatf("%s: tlast is %0b", where, m_axis_tlast));
    if (m_axis_tuser !== expected[599:576])
      fail($sformatf("%s: tuser is %h, expected %h", where, m_axis_tuser, expected[599:576]));
    if (m_axis_tkeep !== expected[575:512])
      fail($sformatf("%s: tkeep is %h, expected %h", where, m_axis_tkeep, expected[575:512]));
    // bytes outside tkeep are not part of the packet
    for (int k = 0; k < 64; k++) begin
      if (expected[512 + k] && m_axis_tdata[8 * k +: 8] !== expected[8 * k +: 8]) begin
        fail($sformatf("%s: tdata byte %0d is %h, expected %h (word %0d is %h, expected %h)",
                       where, k, m_axis_tdata[8 * k +: 8], expected[8 * k +: 8], k / 4,
                       m_axis_tdata[32 * (k / 4) +: 32], expected[32 * (k / 4) +: 32]));
        break;
      end
    end
    egress_next++;
    egress_packet_beat++;
    last_egress_cycle = cycle;
    if (expected[603:600] != 4'd0) begin
      egress_bytes += longint'(expected[599:586]);
      egress_packet++;
      egress_packet_beat = 0;
    end
  endtask

  always @(posedge clk) begin
    cycle++;

    // watchdog
    if (cycle > CYCLE_LIMIT) fail($sformatf("watchdog: run exceeded %0d clk cycles", CYCLE_LIMIT));
    if (progress_watch && cycle - progress_cycle > STALL_LIMIT) begin
      progress_watch = 1'b0;
      stalled = 1'b1;
    end

    // no port transfers while the core is in reset
    if (!rst_n) begin
      reset_cycles++;
      reset_seen = 1'b1;
      if (reset_cycles > RESET_ENTRY_CYCLES && s_axis_tready === 1'b1)
        fail($sformatf("%s: s_axis_tready high %0d cycles into a core reset", case_name,
                       reset_cycles));
      if (reset_cycles > RESET_ENTRY_CYCLES && m_axis_tvalid === 1'b1)
        fail($sformatf("%s: m_axis_tvalid high %0d cycles into a core reset", case_name,
                       reset_cycles));
    end else begin
      if (reset_seen && s_axis_tready !== 1'b0)
        fail($sformatf("%s: s_axis_tready not low in the first cycle after a core reset",
                       case_name));
      if (reset_seen && m_axis_tvalid !== 1'b0)
        fail($sformatf("%s: m_axis_tvalid not low in the first cycle after a core reset",
                       case_name));
      reset_cycles = 0;
      reset_seen = 1'b0;
    end

    // ingress accepts every beat while the unit has room
    if (full_rate_check && accepted_beats > 0 && accepted_beats < full_rate_beats &&
        s_axis_tready !== 1'b1)
      fail($sformatf("%s: s_axis_tready fell after %0d beats with room for %0d", case_name,
                     accepted_beats, full_rate_beats));

    // transfers at the ports; those in the first cycles of a reset are not judged
    if (rst_n) begin
      if (s_axis_tvalid && s_axis_tready) begin
        accepted_beats++;
        if (first_accept_cycle < 0) first_accept_cycle = cycle;
        progress_cycle = cycle;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        check_egress_beat();
        progress_cycle = cycle;
      end
    end
  end

  // The stalled unit is read over APB once, so that the report shows where it stopped

  initial begin : stall_report
    logic [31:0] status;
    logic [31:0] packets_in;
    logic [31:0] packets_out;
    logic [31:0] faults;
    logic        error;
    wait (stalled);
    if (!request_pending) begin
      apb_access(1'b0, STATUS, '0, status, error);
      apb_access(1'b0, PKT_IN, '0, packets_in, error);
      apb_access(1'b0, PKT_OUT, '0, packets_out, error);
      apb_access(1'b0, FAULTS, '0, faults, error);
    end
    fail({$sformatf("%s: watchdog: no stream transfer for %0d cycles, ", case_name, STALL_LIMIT),
          $sformatf("%0d of %0d ingress beats in, %0d of %0d egress beats out, ", accepted_beats,
                    ingress_total, egress_next, egress_limit),
          $sformatf("STATUS %h PKT_IN %0d PKT_OUT %0d FAULTS %0d", status, packets_in,
                    packets_out, faults)});
  end

  // ===========================================================================
  // Egress back-pressure
  // ===========================================================================
  localparam int READY_ALWAYS   = 0;
  localparam int READY_TOGGLE   = 1;
  localparam int READY_STALL    = 2;
  localparam int READY_BOUNDARY = 3;
  localparam int BOUNDARY_STALL = 16;

  int          ready_mode = READY_ALWAYS;
  logic [15:0] lfsr = 16'hACE1;

  // Random stalls, and a long one every 1,024 cycles to back up the egress path. The boundary
  // mode stalls once on every beat that is followed by a last beat, so that a packet's last
  // beat waits in the output buffer while the reader starts the next packet.
  initial forever begin
    clk_step();
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    case (ready_mode)
      READY_TOGGLE: m_axis_tready = (lfsr[1] | lfsr[6]) && (cycle % 1024 >= 48);
      READY_STALL:  m_axis_tready = 1'b0;
      READY_BOUNDARY: begin
        if (boundary_wait > 0) begin
          boundary_wait--;
        end else if (m_axis_tvalid && egress_next != boundary_beat &&
                     egress_next + 1 < egress_limit &&
                     egress_beat[egress_next + 1][603:600] != 4'd0) begin
          boundary_beat = egress_next;
          boundary_wait = BOUNDARY_STALL;
        end
        m_axis_tready = boundary_wait == 0;
      end
      default:      m_axis_tready = 1'b1;
    endcase
  end

  // ===========================================================================
  // Ingress driver
  // ===========================================================================
  bit ingress_abort = 1'b0;
  bit ingress_busy = 1'b0;

  function automatic logic [63:0] keep_of(input int packet, input bit last);
    int length;
    length = packet_length[packet];
    if (!last || length < 1 || length > 2048) return '1;
    return 64'hFFFF_FFFF_FFFF_FFFF >> (64 - ((length - 1) % 64 + 1));
  endfunction

  task automatic offer_beat(input int packet, input int beat);
    s_axis_tdata = ingress_beat[beat][511:0];
    s_axis_tuser = ingress_beat[beat][535:512];
    s_axis_tlast = ingress_beat[beat][539:536] != 4'd0;
    s_axis_tkeep = keep_of(packet, ingress_beat[beat][539:536] != 4'd0);
    s_axis_tvalid = 1'b1;
  endtask

  task automatic stream_packets(input int first_packet, input int end_packet, input bit hold_first);
    logic ready;
    ingress_busy = 1'b1;
    if (!hold_first) clk_step();
    for (int p = first_packet; p < end_packet; p++) begin
      for (int beat = packet_first[p]; beat < packet_first[p + 1]; beat++) begin
        if (!(hold_first && beat == packet_first[first_packet])) begin
          repeat (int'(ingress_beat[beat][547:540])) begin
            clk_step();
            if (ingress_abort) begin
              ingress_busy = 1'b0;
              return;
            end
          end
        end
        offer_beat(p, beat);
        do begin
          ready = rst_n && s_axis_tready;
          clk_step();
          if (ingress_abort) begin
            ingress_busy = 1'b0;
            return;
          end
        end while (!ready);
        s_axis_tvalid = 1'b0;
      end
    end
    ingress_busy = 1'b0;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic full_reset();
    progress_watch = 1'b0;
    full_rate_check = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tvalid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) pclk_step();
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (16) clk_step();
    core_checked = 1'b1;
    apb_checked = 1'b1;
    clear_stream_counts();
    egress_limit = 0;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int i = 0; i < IDLE_POLLS; i++) begin
      reg_read_settled(STATUS, status);
      if (status[0]) return;
      repeat (64) clk_step();
    end
    fail($sformatf("%s: STATUS.idle not set after %0d polls", case_name, IDLE_POLLS));
  endtask

  // ===========================================================================
  // Case steps
  // ===========================================================================
  task automatic check_reset_registers();
    logic [31:0] data;
    reg_read_settled(STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("%s: STATUS after reset reads %h, expected 1", case_name, data));
    reg_expect(CTRL, 32'h0, "CTRL after reset");
    reg_expect(PKT_IN, 32'h0, "PKT_IN after reset");
    reg_expect(PKT_OUT, 32'h0, "PKT_OUT after reset");
    reg_expect(PKT_DROP, 32'h0, "PKT_DROP after reset");
    reg_expect(FAULTS, 32'h0, "FAULTS after reset");
  endtask

  task automatic check_register_map();
    reg_write(CTRL, 32'hFFFF_FFFE);
`ifdef REVISION_B1
    reg_expect(CTRL, 32'h2, "CTRL after writing every bit but dispatch_enable");
    reg_write(CTRL, 32'h0);
`else
    reg_expect(CTRL, 32'h0, "CTRL after writing every bit but dispatch_enable");
`endif
    expect_slverr(1'b0, 16'h0008, "read of unmapped address 0008");
    expect_slverr(1'b1, 16'h0020, "write to unmapped address 0020");
    expect_slverr(1'b0, 16'h2000, "read of unmapped address 2000");
    expect_slverr(1'b1, PKT_IN, "write to read-only PKT_IN");
    expect_slverr(1'b1, STATUS, "write to read-only STATUS");
    expect_slverr(1'b0, 16'h0002, "read of unaligned address 0002");
    expect_slverr(1'b1, ibuf_address(1, 7) | 16'h1, "write to unaligned buffer address");
    reg_expect(PKT_IN, 32'h0, "PKT_IN after a refused write");
    reg_expect(STATUS, 32'h1, "STATUS after a refused write");
  endtask

  // Resets keep the buffers, so only words that differ from the last image written are written
  logic [31:0] loaded_word [1024];
  bit          programs_loaded = 1'b0;

  task automatic load_programs();
    for (int i = 0; i < 1024; i++) begin
      bit stale;
      stale = !programs_loaded || loaded_word[i] !== program_word[i][31:0];
      if (program_needed[i] && stale) begin
        reg_write(ibuf_address(i / 256, i % 256), program_word[i][31:0]);
        loaded_word[i] = program_word[i][31:0];
      end
    end

    // words outside this image are taken as unknown
    if (!programs_loaded)
      for (int i = 0; i < 1024; i++)
        if (!program_needed[i]) loaded_word[i] = ~program_word[i][31:0];
    programs_loaded = 1'b1;
    verify_programs(1'b0);
  endtask

  task automatic verify_programs(input bit every_word);
    for (int i = 0; i < 1024; i++)
      if (program_needed[i] && (every_word || i % 37 == 0))
        reg_expect(ibuf_address(i / 256, i % 256), program_word[i][31:0],
                   $sformatf("buffer %0d word %0d", i / 256, i % 256));
  endtask

  // a word above the last one a case uses, so that no handler reads it
  function automatic int spare_word(input int buffer);
    if (program_extent[buffer] < 254) return 255;
    return -1;
  endfunction

  task automatic start_case(input string name);
    load_case(name);
    full_reset();
    check_reset_registers();
    check_register_map();
    load_programs();
  endtask

  task automatic start_stream(input int first_packet, input int end_packet, input bit hold_first);
    egress_limit = packet_egress_first[end_packet];
    ingress_abort = 1'b0;
    progress_cycle = cycle;
    progress_watch = 1'b1;
    fork
      stream_packets(first_packet, end_packet, hold_first);
    join_none
    #0;
  endtask

  task automatic wait_drained();
    progress_cycle = cycle;
    progress_watch = 1'b1;
    wait (failed || (egress_next >= egress_limit && !ingress_busy));
    progress_watch = 1'b0;
    repeat (256) clk_step();
    wait_idle();
  endtask

  task automatic check_counts(input int packets_in, input int packets_out, input int drops,
                              input int faults);
    reg_expect(PKT_IN, packets_in, "PKT_IN");
    reg_expect(PKT_OUT, packets_out, "PKT_OUT");
    reg_expect(PKT_DROP, drops, "PKT_DROP");
    reg_expect(FAULTS, faults, "FAULTS");
    reg_expect(STATUS, 32'h1, "STATUS when drained");
  endtask

  task automatic check_full_counts();
    if (accepted_beats != ingress_total)
      fail($sformatf("%s: %0d ingress beats accepted, expected %0d", case_name, accepted_beats,
                     ingress_total));
    if (egress_next != egress_total)
      fail($sformatf("%s: %0d egress beats seen, expected %0d", case_name, egress_next,
                     egress_total));
    check_counts(good_packets, good_packets, bad_packets, count_word[4][31:0]);
  endtask

  task automatic report_case(input string what, input int packets);
    if (!failed)
      $display("CASE %s passed: %0d packets, %0d beats in, %0d beats out, cycles %0d to %0d",
               what, packets, accepted_beats, egress_next, first_accept_cycle,
               last_egress_cycle);
  endtask

  function automatic real gbps(input longint bytes, input longint cycles);
    if (cycles <= 0) return 0.0;
    return real'(bytes) * 8.0 / (real'(cycles) * period_ns);
  endfunction

  function automatic real bits_per_cycle(input longint bytes, input longint cycles);
    if (cycles <= 0) return 0.0;
    return real'(bytes) * 8.0 / real'(cycles);
  endfunction

  // ===========================================================================
  // Rate floors
  // ===========================================================================
  // The rates measured on this revision less a margin, so that a change which only slows the unit fails. They
  // count payload bits and lane operations a cycle, so that a shorter period given to the run loosens none of them;
  // the payload floors are those of 50.0 and 66.5 Gb/s at 1.176 ns.
  localparam real FLOOR_HANDLED_BITS    = 58.8;
  localparam real FLOOR_CONVERSION_BITS = 78.2;
  localparam real FLOOR_COPY_OPS        = 5.8;

  // ===========================================================================
  // Stream cases
  // ===========================================================================
  // Reads words first to last of a buffer back to back, each checked against the program, until the packets
  // offered have left; the only APB accesses meanwhile are these. The words are read in turn, or in an order
  // drawn by a fixed xorshift sequence, the same in every simulator, when shuffled is set.
  int buffer_reads = 0;

  task automatic read_buffer_in_traffic(input int buffer, input int first, input int last, input bit shuffled);
    logic [31:0] data;
    logic [31:0] draw;
    int          word;
    word = first;
    draw = 32'h2545_F491;
    while (!failed && !(egress_next >= egress_limit && !ingress_busy)) begin
      if (shuffled) begin
        draw = draw ^ (draw << 13);
        draw = draw ^ (draw >> 17);
        draw = draw ^ (draw << 5);
        word = first + int'(draw % 32'(last - first + 1));
      end
      reg_read(ibuf_address(buffer, word), data);
      if (data !== program_word[256 * buffer + word][31:0])
        fail($sformatf("%s: buffer %0d word %0d reads %h in traffic, expected %h", case_name, buffer, word,
                       data, program_word[256 * buffer + word][31:0]));
      buffer_reads++;
      if (!shuffled) word = word == last ? first : word + 1;
    end
  endtask

  task automatic run_stream_case(input int egress_mode, input string figure);
    longint window;
    bit     held;
    ready_mode = egress_mode;

    // stop_stop and stop_jalr offer every packet with dispatch off, so that the fifth takes the first slot freed
    held = case_name == "stop_stop" || case_name == "stop_jalr";
    if (held) begin
      start_stream(0, packet_total, 1'b0);
      wait (failed || !ingress_busy);
      repeat (64) clk_step();
      reg_expect(PKT_IN, packet_total, "PKT_IN with dispatch off");
    end
    reg_write(CTRL, 32'h1);
    reg_expect(CTRL, 32'h1, "CTRL");

    // the first packet of lone_packet must finish with nothing behind it
    if (case_name == "lone_packet" && packet_total > 1) begin
      start_stream(0, 1, 1'b0);
      wait_drained();
      if (!failed) $display("CASE lone_packet: first packet finished alone at cycle %0d",
                            last_egress_cycle);
      start_stream(1, packet_total, 1'b0);
    end else if (case_name == "loop_exit" || case_name == "redirect_join" || case_name == "round_robin") begin
      // each packet runs alone (round_robin: another packet's lanes would move a bank's round-robin pointer)
      for (int p = 0; p < packet_total; p++) begin
        start_stream(p, p + 1, 1'b0);
        if (p + 1 < packet_total) wait_drained();
      end
    end else if (case_name == "lost_turn") begin
      // each packet runs alone while the APB master reads its buffer, which takes turns of the slot
      buffer_reads = 0;
      for (int p = 0; p < packet_total && !failed; p++) begin
        start_stream(p, p + 1, 1'b0);
        read_buffer_in_traffic(0, 48, 63, 1'b0);
        if (p + 1 < packet_total) wait_drained();
      end
      if (!failed) $display("CASE lost_turn: %0d buffer reads during traffic", buffer_reads);
    end else if (case_name == "bubble_read") begin
      // the packets are offered back to back while the APB master reads the handler's buffer, which takes turns of
      // the slot, among them some that follow a joined pair's load-use bubble
      for (int w = 256 + 32; w <= 256 + 63; w++)
        if (loaded_word[w] !== program_word[w][31:0]) begin
          reg_write(ibuf_address(w / 256, w % 256), program_word[w][31:0]);
          loaded_word[w] = program_word[w][31:0];
        end
      start_stream(0, packet_total, 1'b0);
      buffer_reads = 0;
      read_buffer_in_traffic(1, 32, 63, 1'b1);
      if (!failed) $display("CASE bubble_read: %0d buffer reads during traffic", buffer_reads);
    end else if (case_name == "regroup_sync") begin
      // every packet is resident before the first is dispatched
      reg_write(CTRL, 32'h0);
      start_stream(0, packet_total, 1'b0);
      wait (failed || accepted_beats >= ingress_total);
      repeat (64) clk_step();
      if (egress_next != 0) fail("regroup_sync: egress beat sent while CTRL.dispatch_enable is 0");
      reg_expect(STATUS, 32'(packet_total) << 8, "STATUS with dispatch off");
      reg_write(CTRL, 32'h1);
    end else if (!held) begin
      start_stream(0, packet_total, 1'b0);
    end
    wait_drained();
    check_full_counts();
    ready_mode = READY_ALWAYS;
    if (failed) return;
    window = last_egress_cycle - first_accept_cycle + 1;
    if (egress_bytes != good_bytes)
      fail($sformatf("%s: egress carried %0d payload bytes, expected %0d", case_name, egress_bytes,
                     good_bytes));
    if (figure != "") begin
      $display("FIGURE %s %0.2f", figure, gbps(egress_bytes, window));
      if (figure == "handled_gbps") $display("FIGURE cycles %0d", window);
      if (figure == "handled_gbps" && bits_per_cycle(egress_bytes, window) < FLOOR_HANDLED_BITS)
        fail($sformatf("workload: %0.2f payload bits a cycle (%0.2f Gb/s) under the floor of %0.1f",
                       bits_per_cycle(egress_bytes, window), gbps(egress_bytes, window), FLOOR_HANDLED_BITS));
      if (figure == "conversion_gbps" && bits_per_cycle(egress_bytes, window) < FLOOR_CONVERSION_BITS)
        fail($sformatf("conversion: %0.2f payload bits a cycle (%0.2f Gb/s) under the floor of %0.1f",
                       bits_per_cycle(egress_bytes, window), gbps(egress_bytes, window), FLOOR_CONVERSION_BITS));
    end
    report_case(case_name, packet_total);
  endtask

  // ===========================================================================
  // Conflict-free copy
  // ===========================================================================
  // The copy handler shifts every row but the first down by one row, with one word load and
  // one word store in each of the 16 lanes for every row moved.
  function automatic longint copy_operations(input int length);
    return 32 * (rows_of(length) - 1);
  endfunction

  task automatic run_copy();
    logic [31:0] data;
    longint      start_cycle;
    longint      operations;
    int          stall_cycles;
    ready_mode = READY_ALWAYS;
    start_stream(0, packet_total, 1'b0);
    progress_watch = 1'b0;

    // packets wait in the ring while dispatch is off
    stall_cycles = 0;
    while (ingress_busy && stall_cycles < 256 && !failed) begin
      clk_step();
      stall_cycles = (s_axis_tvalid && !s_axis_tready) ? stall_cycles + 1 : 0;
    end
    repeat (64) clk_step();
    if (egress_next != 0) fail("copy: egress beat sent while CTRL.dispatch_enable is 0");
    reg_read(PKT_IN, data);
    reg_expect(STATUS, {20'h0, data[3:0], 8'h0}, "STATUS with dispatch off");

    reg_write(CTRL, 32'h1);
    start_cycle = cycle;
    wait_drained();
    check_full_counts();
    if (failed) return;
    operations = 0;
    for (int p = 0; p < packet_total; p++)
      if (packet_good[p]) operations += copy_operations(packet_length[p]);
    $display("FIGURE lane_ops_per_cycle %0.2f",
             real'(operations) / real'(last_egress_cycle - start_cycle + 1));
    if (real'(operations) / real'(last_egress_cycle - start_cycle + 1) < FLOOR_COPY_OPS)
      fail($sformatf("copy: lane operations per cycle under the floor of %0.1f", FLOOR_COPY_OPS));
    report_case("copy", packet_total);
    if (!failed) run_egress_peak();
  endtask

  // ===========================================================================
  // Egress peak
  // ===========================================================================
  // Packets are handled while egress is stalled. Once all are released, only egress uses the
  // banks, and every cycle from the first beat to the last must carry one. Eight copy packets
  // are all released within 500 cycles of the last beat in (300 are too few), so the settling
  // time leaves three times that. The egress_mixed packets alternate between one row and many,
  // so that the reader moves on to a one-row packet at the last row of the one before.
  localparam int PEAK_PACKETS = 8;
  localparam int PEAK_SETTLE  = 1500;

  task automatic run_held_egress(input string what, input int packets, input int counted);
    longint first_cycle;
    longint cycles;
    clear_stream_counts();
    ready_mode = READY_STALL;
    start_stream(0, packets, 1'b0);
    wait (failed || !ingress_busy);
    progress_watch = 1'b0;
    repeat (PEAK_SETTLE) clk_step();
    if (egress_next != 0) fail({what, ": beat taken while m_axis_tready is 0"});

    ready_mode = READY_ALWAYS;
    wait (failed || egress_next > 0);
    first_cycle = last_egress_cycle;
    wait_drained();
    if (failed) return;
    cycles = last_egress_cycle - first_cycle + 1;
    if (what == "egress_peak")
      $display("FIGURE egress_peak_beats_per_cycle %0.3f", real'(egress_next) / real'(cycles));
    if (cycles != egress_next)
      fail($sformatf("%s: %0d beats took %0d cycles with every bank free", what, egress_next,
                     cycles));
    check_counts(counted, counted, 0, 0);
    report_case(what, packets);
  endtask

  task automatic run_egress_peak();
    run_held_egress("egress_peak", PEAK_PACKETS, good_packets + PEAK_PACKETS);
  endtask

  task automatic run_egress_mixed();
    reg_write(CTRL, 32'h1);
    run_held_egress("egress_mixed", packet_total, packet_total);
  endtask

  // ===========================================================================
  // STATUS while each packet leaves
  // ===========================================================================
  // Each one-row packet waits at the egress port while STATUS is read back to back. A read
  // takes 68 cycles and samples STATUS in one of them. The beat of packet p is let go p mod 68
  // cycles after the first read starts, so each 68 packets move its departure across every
  // cycle of a read. Each read must show idle exactly when no packet is resident.
  localparam int STATUS_SWEEP      = 68;
  localparam int STATUS_READ_LIMIT = 64;

  task automatic run_status_idle();
    int reads;
    reads = 0;
    ready_mode = READY_STALL;
    reg_write(CTRL, 32'h1);
    for (int p = 0; p < packet_total && !failed; p++) begin
      if (packet_egress_first[p + 1] - packet_egress_first[p] != 1)
        fail("status_idle: every packet must be one row");
      start_stream(p, p + 1, 1'b0);
      wait (failed || (!ingress_busy && m_axis_tvalid));
      fork
        begin
          wait (apb_psel);
          repeat (p % STATUS_SWEEP) clk_step();
          ready_mode = READY_ALWAYS;
        end
        begin
          logic [31:0] status;
          for (int i = 0; i < STATUS_READ_LIMIT && !failed; i++) begin
            reg_read(STATUS, status);
            reads++;
            if (status !== {20'h0, status[11:8], 7'h0, status[11:8] == 4'd0})
              fail($sformatf("status_idle: STATUS reads %h as packet %0d leaves", status, p));
            if (egress_next >= egress_limit && status[11:8] == 4'd0) break;
          end
          if (status[11:8] != 4'd0) fail($sformatf("status_idle: packet %0d still resident", p));
        end
      join
      ready_mode = READY_STALL;
    end
    ready_mode = READY_ALWAYS;
    wait_drained();
    check_full_counts();
    if (!failed)
      $display("CASE status_idle: %0d STATUS reads around %0d departures", reads, packet_total);
    report_case("status_idle", packet_total);
  endtask

  // ===========================================================================
  // APB writes into busy instruction buffers
  // ===========================================================================
  task automatic run_apb_busy();
    logic [31:0] value;
    logic [31:0] data;
    int          during_traffic;
    int          word;
    ready_mode = READY_ALWAYS;
    reg_write(CTRL, 32'h1);
    start_stream(0, packet_total, 1'b0);
    wait (failed || accepted_beats > 0);
    repeat (100) clk_step();

    during_traffic = 0;
    for (int round = 0; round < 16 && !failed; round++) begin
      if (egress_next >= egress_limit) break;
      for (int b = 0; b < 4; b++) begin
        word = spare_word(b);
        if (word < 0) continue;
        value = {4'hA, 4'(round), 8'(b), 16'(~round)} ^ ((round % 2 == 1) ? 32'hFFFF_FFFF : 32'h0);
        reg_write(ibuf_address(b, word), value);
        if (egress_next < egress_limit) during_traffic++;
        reg_read(ibuf_address(b, word), data);
        if (data !== value)
          fail($sformatf("apb_busy: buffer %0d word %0d reads %h after writing %h in traffic", b,
                         word, data, value));
      end
    end
    if (during_traffic == 0) fail("apb_busy: traffic ended before any buffer write");

    wait_drained();
    check_full_counts();
    verify_programs(1'b1);
    if (!failed) $display("CASE apb_busy: %0d buffer writes during traffic", during_traffic);
    report_case("apb_busy", packet_total);
  endtask

  // ===========================================================================
  // Packet table full at each of its entries
  // ===========================================================================
  // Groups of nine packets arrive while dispatch is off, so eight are resident and the ninth
  // waits. Each group moves the oldest entry on by one, so the table is full once with its
  // oldest packet in every entry. Egress stalls before each last beat.
  localparam int TABLE_GROUP = 9;

  task automatic run_table();
    int first;
    int rounds;
    ready_mode = READY_BOUNDARY;
    rounds = 0;
    for (first = 0; first + TABLE_GROUP <= packet_total && !failed; first += TABLE_GROUP) begin
      reg_write(CTRL, 32'h0);
      start_stream(first, first + TABLE_GROUP, 1'b0);
      wait (failed || accepted_beats >= packet_first[first + RESIDENT_LIMIT]);
      repeat (64) clk_step();
      reg_expect(PKT_IN, first + RESIDENT_LIMIT, "PKT_IN with the table full");
      reg_expect(STATUS, 32'(RESIDENT_LIMIT) << 8, "STATUS with the table full");
      reg_write(CTRL, 32'h1);
      wait (failed || (egress_next >= egress_limit && !ingress_busy));
      rounds++;
    end
    if (first != packet_total) fail("table: the case must hold whole groups of nine packets");
    wait_drained();
    check_full_counts();
    ready_mode = READY_ALWAYS;
    if (!failed) $display("CASE table: table full %0d times, oldest entry moved on each time",
                          rounds);
    report_case("table", packet_total);
  endtask

  // ===========================================================================
  // Skid buffer and resident limit
  // ===========================================================================
  task automatic run_skid();
    int packets;
    int resident;
    int rows;
    int held_beats;
    int extra;
    packets = packet_total < 12 ? packet_total : 12;
    resident = packets < RESIDENT_LIMIT ? packets : RESIDENT_LIMIT;
    rows = 0;
    for (int p = 0; p < packets; p++) begin
      if (!packet_good[p]) fail("skid: the first workload packets must all be good");
      if (p < resident) rows += rows_of(packet_length[p]);
    end
    if (packets <= RESIDENT_LIMIT || rows > RING_ROWS)
      fail("skid: the workload needs more than 8 packets of at most 256 rows together");
    if (failed) return;

    // dispatch off and egress stalled: the unit fills to its resident limit
    ready_mode = READY_STALL;
    held_beats = packet_first[resident] - packet_first[0];
    full_rate_beats = held_beats;
    full_rate_check = 1'b1;
    start_stream(0, packets, 1'b0);
    wait (failed || accepted_beats >= held_beats);
    progress_watch = 1'b0;
    repeat (300) clk_step();
    full_rate_check = 1'b0;
    extra = accepted_beats - held_beats;
    if (extra > SKID_DEPTH)
      fail($sformatf("skid: %0d beats accepted beyond %0d resident packets, the skid holds %0d",
                     extra, resident, SKID_DEPTH));
    if (s_axis_tready !== 1'b0) fail("skid: s_axis_tready high with the unit full");
    reg_expect(PKT_IN, resident, "PKT_IN with the unit full");
    reg_expect(STATUS, 32'(resident) << 8, "STATUS with the unit full");

    // handlers run while egress is stalled
    reg_write(CTRL, 32'h1);
    for (int i = 0; i < STALL_LIMIT && !m_axis_tvalid && !failed; i++) clk_step();
    if (!m_axis_tvalid) fail("skid: no egress beat offered with dispatch on");
    repeat (200) clk_step();
    if (egress_next != 0) fail("skid: egress beat taken while m_axis_tready is 0");
    if (accepted_beats - held_beats != extra)
      fail("skid: ingress accepted a beat while the unit was full");

    ready_mode = READY_ALWAYS;
    wait_drained();
    if (accepted_beats != packet_first[packets])
      fail($sformatf("skid: %0d beats accepted, expected %0d", accepted_beats,
                     packet_first[packets]));
    check_counts(packets, packets, 0, 0);
    if (!failed) $display("CASE skid: %0d beats held beyond %0d resident packets", extra, resident);
    report_case("skid", packets);
  endtask

  // ===========================================================================
  // APB reset alone, in mid-access and mid-traffic
  // ===========================================================================
  task automatic run_apb_reset();
    logic [31:0] data;
    logic        error;
    int          word;
    ready_mode = READY_ALWAYS;
    reg_write(CTRL, 32'h1);
    start_stream(0, packet_total, 1'b0);
    wait (failed || egress_next > 0);

    // presetn falls in the access phase of a read
    pclk_step();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = PKT_IN;
    pclk_step();
    apb_penable = 1'b1;
    #2.5;
    presetn = 1'b0;

    // the access stays offered, and the slave must not end it, from the second edge of the reset
    for (int i = 0; i < 6; i++) begin
      pclk_step();
      if (i >= 1 && apb_pready !== 1'b0)
        fail($sformatf("apb_reset: apb_pready high %0d pclk cycles into the APB reset", i + 2));
      if (i == 3) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end

    // a new access starts in the first pclk cycle after presetn rises
    @(negedge pclk);
    presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = CTRL;
    pclk_step();
    apb_penable = 1'b1;
    apb_wait_ready(CTRL, data, error);
    if (error) fail("apb_reset: first access after presetn ended with pslverr");
    else if (data !== 32'h1)
      fail($sformatf("apb_reset: CTRL reads %h after an APB reset alone, expected 1", data));

    verify_programs(1'b0);
    word = spare_word(0);
    if (word >= 0) begin
      reg_write(ibuf_address(0, word), 32'h1234_5678);
      reg_expect(ibuf_address(0, word), 32'h1234_5678, "spare word after an APB reset");
    end
    wait_drained();
    check_full_counts();
    report_case("apb_reset", packet_total);
  endtask

  // ===========================================================================
  // Core reset alone, in mid-traffic
  // ===========================================================================
  task automatic run_core_reset();
    logic [31:0] data;
    logic        error;
    int          out_before;
    int          longest;
    ready_mode = READY_ALWAYS;
    reg_write(CTRL, 32'h1);

    // the reset falls while handlers run, egress has started and the longest packet is half in
    longest = 0;
    for (int p = 1; p < packet_total; p++)
      if (packet_first[p + 1] - packet_first[p] > packet_first[longest + 1] - packet_first[longest])
        longest = p;
    start_stream(0, longest, 1'b0);
    wait (failed || egress_next > 0 || (!ingress_busy && longest == 0));
    wait (failed || !ingress_busy);
    start_stream(longest, packet_total, 1'b0);
    wait (failed || accepted_beats >= (packet_first[longest] + packet_first[longest + 1]) / 2);
    out_before = egress_next;

    @(negedge clk);
    progress_watch = 1'b0;
    ingress_abort = 1'b1;
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;

    // APB during the core reset is refused
    repeat (3) pclk_step();
    apb_access(1'b1, CTRL, 32'h1, data, error);
    if (!error) fail("core_reset: CTRL write during the core reset ended without pslverr");
    apb_access(1'b0, PKT_OUT, '0, data, error);
    if (!error) fail("core_reset: PKT_OUT read during the core reset ended without pslverr");
    repeat (8) clk_step();
    wait (!ingress_busy);
    clear_stream_counts();
    egress_limit = egress_total;

    // a beat is offered in the first cycle after the reset
    @(negedge clk);
    rst_n = 1'b1;
    ingress_abort = 1'b0;
    s_axis_tdata = ingress_beat[0][511:0];
    s_axis_tuser = ingress_beat[0][535:512];
    s_axis_tlast = ingress_beat[0][539:536] != 4'd0;
    s_axis_tkeep = keep_of(0, ingress_beat[0][539:536] != 4'd0);
    s_axis_tvalid = 1'b1;
    start_stream(0, packet_total, 1'b1);
    progress_watch = 1'b0;

    // buffers keep their words, CTRL and the counters are cleared
    reg_read_settled(CTRL, data);
    if (data !== 32'h0) fail($sformatf("core_reset: CTRL reads %h after the core reset", data));
    reg_expect(PKT_OUT, 32'h0, "PKT_OUT after the core reset");
    reg_expect(PKT_DROP, 32'h0, "PKT_DROP after the core reset");
    reg_expect(FAULTS, 32'h0, "FAULTS after the core reset");
    verify_programs(1'b0);
    if (egress_next != 0) fail("core_reset: egress beat sent after the reset with dispatch off");

    reg_write(CTRL, 32'h1);
    wait_drained();
    check_full_counts();
    if (!failed)
      $display("CASE core_reset: reset after %0d egress beats, in packet %0d", out_before, longest);
    report_case("core_reset", packet_total);
  endtask

  // ===========================================================================
  // Core resets with loads in flight
  // ===========================================================================
  // Each reset falls at another point of the handlers' loads, so that loads of every size are
  // cut off in some lanes. The lanes must start clean each time, which the full run after the
  // last reset checks.
  localparam int LOAD_RESETS      = 6;
  localparam int LOAD_RESET_START = 100;
  localparam int LOAD_RESET_STEP  = 97;

  task automatic run_load_reset();
    logic [31:0] data;
    ready_mode = READY_ALWAYS;
    for (int round = 0; round < LOAD_RESETS && !failed; round++) begin
      reg_read_settled(CTRL, data);
      reg_write(CTRL, 32'h1);
      start_stream(0, packet_total, 1'b0);
      wait (failed || accepted_beats >= packet_first[packet_total / 2]);
      repeat (LOAD_RESET_START + LOAD_RESET_STEP * round) clk_step();

      @(negedge clk);
      progress_watch = 1'b0;
      ingress_abort = 1'b1;
      rst_n = 1'b0;
      s_axis_tvalid = 1'b0;
      repeat (8) clk_step();
      wait (!ingress_busy);
      @(negedge clk);
      rst_n = 1'b1;
      ingress_abort = 1'b0;
      clear_stream_counts();
      egress_limit = 0;
      repeat (16) clk_step();
    end

    reg_read_settled(CTRL, data);
    if (data !== 32'h0) fail($sformatf("load_reset: CTRL reads %h after the core reset", data));
    reg_write(CTRL, 32'h1);
    start_stream(0, packet_total, 1'b0);
    wait_drained();
    check_full_counts();
    if (!failed) $display("CASE load_reset: %0d core resets with loads in flight", LOAD_RESETS);
    report_case("load_reset", packet_total);
  endtask

  // ===========================================================================
  // Core reset shorter than a pclk period
  // ===========================================================================
  task automatic short_core_reset();
    rst_n = 1'b0;
    repeat (3) clk_step();
    @(negedge clk);
  endtask

  task automatic run_short_reset();
    logic [31:0] data;
    logic        error;
    int          word;
    word = spare_word(0);
    if (word < 0) begin
      fail("short_reset: buffer 0 has no spare word");
      return;
    end
    reg_write(ibuf_address(0, word), 32'h0BAD_F00D);

    // the reset meets a write in its access phase
    pclk_step();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ibuf_address(0, word);
    apb_pwdata = 32'h600D_0001;
    pclk_step();
    apb_penable = 1'b1;
    short_core_reset();
    rst_n = 1'b1;
    apb_wait_ready(ibuf_address(0, word), data, error);
    if (!error) fail("short_reset: write in flight across a short core reset ended without error");
    reg_read_settled(ibuf_address(0, word), data);
    if (data !== 32'h0BAD_F00D)
      fail($sformatf("short_reset: refused write changed the word to %h", data));

    // an access starts in the first pclk cycle after another short reset
    pclk_step();
    #3.0;
    short_core_reset();
    rst_n = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ibuf_address(0, word);
    apb_pwdata = 32'h600D_0002;
    pclk_step();
    apb_penable = 1'b1;
    apb_wait_ready(ibuf_address(0, word), data, error);
    reg_read_settled(ibuf_address(0, word), data);
    if (error && data !== 32'h0BAD_F00D)
      fail($sformatf("short_reset: refused write after a short reset set the word to %h", data));
    if (!error && data !== 32'h600D_0002)
      fail($sformatf("short_reset: write accepted after a short reset left the word at %h", data));
    if (error) $display("CASE short_reset: access in the first cycle after the reset refused");
    else $display("CASE short_reset: access in the first cycle after the reset accepted");

    // the core starts clean
    reg_read_settled(CTRL, data);
    if (data !== 32'h0) fail($sformatf("short_reset: CTRL reads %h after the reset", data));
    reg_expect(PKT_IN, 32'h0, "PKT_IN after the short reset");
    verify_programs(1'b0);
    ready_mode = READY_ALWAYS;
    reg_write(CTRL, 32'h1);
    start_stream(0, packet_total, 1'b0);
    wait_drained();
    check_full_counts();
    report_case("short_reset", packet_total);
  endtask

  // ===========================================================================
  // Core resets behind a buffer write
  // ===========================================================================
  // The reset falls a little later in each round, so that it meets the write before, while and
  // after the word reaches the buffer. A write that ends without pslverr has taken effect. One
  // that ends with pslverr may leave the old or the new word, and software writes it again.
  localparam int IBUF_RESETS      = 24;
  localparam int IBUF_RESET_STEP  = 3;

  task automatic run_ibuf_reset();
    logic [31:0] data;
    logic [31:0] unused;
    logic        error;
    logic        refused;
    int          word;
    int          kept_old;
    int          kept_new;
    int          taken;
    word = spare_word(1);
    if (word < 0) begin
      fail("ibuf_reset: buffer 1 has no spare word");
      return;
    end
    kept_old = 0;
    kept_new = 0;
    taken = 0;
    for (int round = 0; round < IBUF_RESETS && !failed; round++) begin
      logic [31:0] old_word;
      logic [31:0] new_word;
      old_word = 32'h0BAD_0000 | 32'(round);
      new_word = 32'h600D_0000 | 32'(round);
      reg_write(ibuf_address(1, word), old_word);

      fork
        apb_access(1'b1, ibuf_address(1, word), new_word, unused, refused);
        begin
          repeat (round * IBUF_RESET_STEP) clk_step();
          @(negedge clk);
          rst_n = 1'b0;
          repeat (8) clk_step();
          @(negedge clk);
          rst_n = 1'b1;
        end
      join

      reg_read_settled(ibuf_address(1, word), data);
      if (!refused && data !== new_word)
        fail($sformatf("ibuf_reset: write ended without pslverr but the word reads %h, expected %h",
                       data, new_word));
      else if (refused && data !== old_word && data !== new_word)
        fail($sformatf("ibuf_reset: refused write left %h, neither the old %h nor the new %h", data,
                       old_word, new_word));
      if (!refused) taken++;
      else if (data === new_word) kept_new++;
      else kept_old++;

      // the word is written again new_word a refused write
      for (int i = 0; i < SETTLE_ACCESSES; i++) begin
        apb_access(1'b1, ibuf_address(1, word), 32'h0, unused, error);
        if (!error) break;
      end
    end
    if (!failed && (kept_old == 0 || kept_new == 0 || taken == 0))
      fail($sformatf("ibuf_reset: outcomes not all reached (%0d taken, %0d refused with the old word, %0d refused with the new)",
                     taken, kept_old, kept_new));
    if (!failed)
      $display("CASE ibuf_reset: %0d writes taken, %0d refused with the old word, %0d refused with the new",
               taken, kept_old, kept_new);
  endtask

  // ===========================================================================
  // Test selection
  // ===========================================================================
  function automatic string data_case(input string name);
    case (name)
      "skid":                                   return "workload";
      "apb_reset", "core_reset", "load_reset", "short_reset", "ibuf_reset": return "resets";
`ifdef REVISION_B1
      "b1_ctrl":                                return "resets";
      "b1_regroup":                             return "shared_buffer";
`endif
      default:                                  return name;
    endcase
  endfunction

  // Each step runs in a process of its own, which keeps every generated routine small
  localparam int STEP_NONE        = 0;
  localparam int STEP_START       = 1;
  localparam int STEP_STREAM      = 2;
  localparam int STEP_COPY        = 3;
  localparam int STEP_APB_BUSY    = 4;
  localparam int STEP_SKID        = 5;
  localparam int STEP_APB_RESET   = 6;
  localparam int STEP_CORE_RESET  = 7;
  localparam int STEP_SHORT_RESET = 8;
  localparam int STEP_TABLE       = 9;
  localparam int STEP_LOAD_RESET  = 10;
  localparam int STEP_IBUF_RESET  = 11;
  localparam int STEP_MIXED_PEAK  = 12;
  localparam int STEP_STATUS_IDLE = 13;

  int    step = STEP_NONE;
  string step_case;
  int    step_mode;
  string step_figure;

  initial forever begin
    wait (step == STEP_START);
    start_case(step_case);
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_STREAM);
    run_stream_case(step_mode, step_figure);
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_COPY);
    run_copy();
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_APB_BUSY);
    run_apb_busy();
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_SKID);
    run_skid();
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_APB_RESET);
    run_apb_reset();
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_CORE_RESET);
    run_core_reset();
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_SHORT_RESET);
    run_short_reset();
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_TABLE);
    run_table();
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_LOAD_RESET);
    run_load_reset();
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_IBUF_RESET);
    run_ibuf_reset();
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_MIXED_PEAK);
    run_egress_mixed();
    step = STEP_NONE;
  end

  initial forever begin
    wait (step == STEP_STATUS_IDLE);
    run_status_idle();
    step = STEP_NONE;
  end

`ifdef REVISION_B1
`include "b1/vpu_tb_b1.svh"
`endif

  task automatic run_step(input int which);
    step = which;
    wait (step == STEP_NONE);
  endtask

  task automatic run_test(input string name);
    step_case = data_case(name);
    step_mode = READY_ALWAYS;
    step_figure = "";
    run_step(STEP_START);
    if (failed) return;
    case_name = name;
    case (name)
      "workload":    step_figure = "handled_gbps";
      "conversion":  step_figure = "conversion_gbps";
      "bank_conflict", "malformed": step_mode = READY_TOGGLE;
      "sizes":       step_mode = READY_BOUNDARY;
      default: ;
    endcase
    case (name)
      "workload", "conversion", "load_use", "shared_buffer", "split", "split_late", "lone_packet",
      "byte_store", "bank_conflict", "malformed", "sizes", "illegal", "narrow_store", "sync_stop",
      "stop_stop", "stop_jalr", "sync_sus", "split_return", "loop_exit", "second_entry", "regroup_sync",
      "redirect_join", "lost_turn", "bubble_read", "round_robin":
                     run_step(STEP_STREAM);
      "table":       run_step(STEP_TABLE);
      "copy", "copy_unrolled": run_step(STEP_COPY);
      "apb_busy":    run_step(STEP_APB_BUSY);
      "skid":        run_step(STEP_SKID);
      "apb_reset":   run_step(STEP_APB_RESET);
      "core_reset":  run_step(STEP_CORE_RESET);
      "load_reset":  run_step(STEP_LOAD_RESET);
      "short_reset": run_step(STEP_SHORT_RESET);
      "ibuf_reset":  run_step(STEP_IBUF_RESET);
      "egress_mixed": run_step(STEP_MIXED_PEAK);
      "status_idle": run_step(STEP_STATUS_IDLE);
`ifdef REVISION_B1
      "b1_ctrl":     run_step(STEP_B1_CTRL);
      "b1_regroup":  run_step(STEP_B1_REGROUP);
`endif
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : sequencer
    string tests;
    string name;
    int    start;
    if (!$value$plusargs("test=%s", tests)) fail("no +test=NAME given");

    // both resets fall after time 0, so that the synchronizers see an edge
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #50.0;
    rst_n = 1'b1;
    #7.0;
    presetn = 1'b1;

    // several tests may share a run, joined by "-" (or "," or "+")
    start = 0;
    for (int i = 0; i <= tests.len() && !failed; i++) begin
      byte character;
      character = i < tests.len() ? tests.getc(i) : ",";
      if (character == "," || character == "-" || character == "+") begin
        name = tests.substr(start, i - 1);
        start = i + 1;
        if (name == "resets") tests = {tests, "-apb_reset-core_reset-load_reset-short_reset-ibuf_reset"};
        else if (name.len() > 0) run_test(name);
      end
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
