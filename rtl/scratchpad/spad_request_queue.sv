// -----------------------------------------------------------------------------
// spad_request_queue.sv : eight-entry lane request queue
// -----------------------------------------------------------------------------
module spad_request_queue
  import vpu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             req_valid,
  input  logic [REQW-1:0]  req_bits,

  input  logic             store_hold_next,
  input  logic             pop,

  output logic             head_valid,
  output logic [BANKS-1:0] head_request,
  output logic [3:0]       head_bank,
  output logic [7:0]       head_row,
  output logic [31:0]      head_data,
  output logic [3:0]       head_mask,
  output logic             head_write,
  output logic             head_word_store,
  output logic             head_rmw,
  output logic [1:0]       head_slot,
  output logic [1:0]       head_regset,
  output logic [TAGW-1:0]  head_tag,
  output logic [SLOTS-1:0] late_slots
);

  // ---------------------------------------------------------------- layout
  // A load keeps only the low tag bits in the payload and a store only its
  // data, already placed on its bytes, so an entry holds 54 bits.
  localparam int REQUEST_BITS = REQ_TAG + TAGW;
  localparam int DEPTH        = 7;
  localparam int TAG_LOW      = TAG_REGSET;

  localparam int E_PAYLOAD = 0;
  localparam int E_ADDR    = 32;
  localparam int E_MASK    = 44;
  localparam int E_WORD    = 48;
  localparam int E_RMW     = 49;
  localparam int E_REGSET  = 50;
  localparam int E_SLOT    = 52;
  localparam int E_BITS    = 54;

  // ---------------------------------------------------------------- incoming request
  logic [REQUEST_BITS-1:0] request;
  logic                    request_write;
  logic [1:0]              request_size;
  logic [13:0]             request_addr;
  logic [31:0]             request_wdata;
  logic [31:0]             request_payload;
  logic [3:0]              request_mask;
  logic                    request_word;
  logic                    request_rmw;
  logic [E_BITS-1:0]       incoming;

  assign request       = REQUEST_BITS'(req_bits);
  assign request_write = request[REQ_WRITE];
  assign request_size  = request[REQ_SIZE +: 2];
  assign request_addr  = request[REQ_ADDR +: 14];
  assign request_wdata = request[REQ_WDATA +: 32];
  assign request_word  = request_write & request_size[1];
  assign request_rmw   = request_write & !request_size[1];

  // store data placed on its bytes
  always_comb begin
    request_payload = 32'(request[REQ_TAG +: TAG_LOW]);
    request_mask    = 4'b1111;
    if (request_word) begin
      request_payload = request_wdata;
    end else if (request_rmw & (request_size == SIZE_BYTE)) begin
      request_payload = {4{request_wdata[7:0]}};
      request_mask    = 4'b0001 << request_addr[1:0];
    end else if (request_rmw) begin
      request_payload = {2{request_wdata[15:0]}};
      request_mask    = request_addr[1] ? 4'b1100 : 4'b0011;
    end
  end

  assign incoming = {request[REQ_TAG + TAG_SLOT +: 2],
                     request[REQ_TAG + TAG_REGSET +: 2],
                     request_rmw,
                     request_word,
                     request_mask,
                     request_addr[13:2],
                     request_payload};

  // ---------------------------------------------------------------- storage behind the head
  logic [DEPTH-1:0]             write_select;
  logic [DEPTH-1:0]             read_select;
  logic [2:0]                   count;
  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0][E_BITS-1:0] storage;
  logic [E_BITS-1:0]            stored_oldest;
  logic                         stored_any;

  // The free entry at the write pointer takes every arriving request, and the
  // pointer moves only when the request stays in storage. This keeps the late
  // grant out of the clock-gate enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [E_BITS-1:0] entry;

    vpu_clock_gate u_gate (
      .clk     (clk),
      .enable  (req_valid & write_select[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign storage[i] = entry;
  end

  always_comb begin
    stored_oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_oldest = stored_oldest | ({E_BITS{read_select[i]}} & storage[i]);
    end
  end

  assign stored_any = (count != 3'd0);

  // ---------------------------------------------------------------- queue control
  // The pop is the last signal of the arbitration cycle, so the next state is
  // made ready for a head that is loaded and for one that stays, and
  // head_load picks between them at the end. A head is loaded when it is
  // empty or leaves. It then takes the oldest stored entry, or else the
  // arriving request, which otherwise goes to storage.
  logic                     head_load;
  logic                     head_late;
  logic                     store_if_load;
  logic [DEPTH-1:0]         write_if_load;
  logic [DEPTH-1:0]         write_if_stay;
  logic [DEPTH-1:0]         read_if_load;
  logic [DEPTH-1:0]         valid_if_load;
  logic [DEPTH-1:0]         valid_if_stay;
  logic [2:0]               count_if_load;
  logic [2:0]               count_if_stay;

  assign head_load     = !head_valid | pop;
  assign store_if_load = req_valid & stored_any;

  assign write_if_load = store_if_load ? {write_select[DEPTH-2:0], write_select[DEPTH-1]} : write_select;
  assign write_if_stay = req_valid ? {write_select[DEPTH-2:0], write_select[DEPTH-1]} : write_select;
  assign read_if_load  = stored_any ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;
  assign valid_if_load = (entry_valid & ~({DEPTH{stored_any}} & read_select)) | ({DEPTH{store_if_load}} & write_select);
  assign valid_if_stay = entry_valid | ({DEPTH{req_valid}} & write_select);
  assign count_if_load = count - 3'(stored_any & !req_valid);
  assign count_if_stay = count + 3'(req_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= 3'd0;
      head_valid   <= 1'b0;
      head_late    <= 1'b0;
      entry_valid  <= '0;
    end else begin
      write_select <= head_load ? write_if_load : write_if_stay;
      read_select  <= head_load ? read_if_load : read_select;
      entry_valid  <= head_load ? valid_if_load : valid_if_stay;
      count        <= head_load ? count_if_load : count_if_stay;
      head_valid   <= head_load ? (stored_any | req_valid) : head_valid;
      head_late    <= head_load ? stored_any : head_valid;
    end
  end

  // ---------------------------------------------------------------- head register
  logic [E_BITS-1:0] candidate;
  logic [11:0]       candidate_addr;
  logic [BANKS-1:0]  head_onehot;
  logic              head_eligible;

  assign candidate      = stored_any ? stored_oldest : incoming;
  assign candidate_addr = candidate[E_ADDR +: 12];

  // The head is part of the queue storage and shares its clock gating. The
  // late pop reaches one gate enable instead of seventy multiplexers.
  logic head_clk;

  vpu_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_onehot     <= BANKS'(1) << candidate_addr[3:0];
    head_bank       <= candidate_addr[3:0];
    head_row        <= candidate_addr[11:4];
    head_data       <= candidate[E_PAYLOAD +: 32];
    head_mask       <= candidate[E_MASK +: 4];
    head_write      <= candidate[E_WORD] | candidate[E_RMW];
    head_word_store <= candidate[E_WORD];
    head_rmw        <= candidate[E_RMW];
    head_slot       <= candidate[E_SLOT +: 2];
    head_regset     <= candidate[E_REGSET +: 2];
  end

  // A store waits while its lane still has a read-modify-write open, so that
  // two completions of one lane never fall on the same edge. The test is
  // registered with the head, so the request leaves one gate after it.
  logic write_next;

  assign write_next = head_load ? (candidate[E_WORD] | candidate[E_RMW]) : head_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_eligible <= 1'b0;
    end else begin
      head_eligible <= (head_load ? (stored_any | req_valid) : head_valid) & !(write_next & store_hold_next);
    end
  end

  assign head_request = head_onehot & {BANKS{head_eligible}};
  assign head_tag      = {head_slot, head_regset, head_data[TAG_LOW-1:0]};

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  // A simulation that starts from random states is checked only from the
  // edge after the first reset, when the queue state is defined.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(req_valid && !head_load && count == 3'(DEPTH)))
        else $error("lane request queue overflow");
    end
  end
`endif

  // ---------------------------------------------------------------- late requests
  // A request is late once it misses the edge after it reached the queue. A
  // head that stayed, a head taken from storage and every stored entry are
  // therefore late, and a request stored behind a late head of another slot
  // holds its own slot too.
  always_comb begin
    late_slots = '0;
    if (head_valid & head_late) begin
      late_slots[head_slot] = 1'b1;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i]) begin
        late_slots[storage[i][E_SLOT +: 2]] = 1'b1;
      end
    end
  end

endmodule
