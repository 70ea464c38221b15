// -----------------------------------------------------------------------------
// vpu_apb_bridge.sv : APB request service in clk
// -----------------------------------------------------------------------------
module vpu_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] resp_rdata,
  output logic        resp_error,
  output logic        notice,
  input  logic        notice_ack,

  output logic        reg_access,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  output logic        ibuf_req,
  output logic        ibuf_write,
  output logic [9:0]  ibuf_addr,
  output logic [31:0] ibuf_wdata,
  input  logic        ibuf_ack,
  input  logic [31:0] ibuf_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    IBUF,
    ACKED
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        notice_ack_seen;
  logic        pending;
  logic        dropped;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ibuf_hit;

  // ---------------------------------------------------------------- synchronizers
  vpu_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (req),
    .q       (req_seen)
  );

  vpu_sync #(
    .WIDTH (1)
  ) u_notice_ack_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (notice_ack),
    .q       (notice_ack_seen)
  );

  // ---------------------------------------------------------------- core reset notice
  // Every core reset leaves a notice pending. The notice is a four-phase
  // request of its own, raised only once the last answer from pclk has been
  // seen low, and held through the whole reset. It falls only when the answer
  // is seen together with a low request line, so that a request launched
  // before pclk saw the notice is never served after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b1;
    end else if (notice) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending && !notice_ack_seen) begin
      notice <= 1'b1;
    end else if (!pending && notice_ack_seen && !req_seen) begin
      notice <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- held request
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen && !notice && !pending) begin
      held_write <= req_write;
      held_addr  <= req_addr;
      held_wdata <= req_wdata;
    end
  end

  assign ibuf_hit   = held_addr[15:12] == 4'h1 && held_addr[1:0] == 2'b00;

  assign reg_access = state == ACCESS && !ibuf_hit;
  assign reg_write  = held_write;
  assign reg_addr   = held_addr;
  assign reg_wdata  = held_wdata;

  assign ibuf_write = held_write;
  assign ibuf_addr  = held_addr[11:2];
  assign ibuf_wdata = held_wdata;

  // ---------------------------------------------------------------- service
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      ack      <= 1'b0;
      ibuf_req <= 1'b0;
      dropped  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen && !notice && !pending) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (ibuf_hit) begin
            ibuf_req <= 1'b1;
            dropped  <= 1'b0;
            state    <= IBUF;
          end else begin
            ack   <= 1'b1;
            state <= ACKED;
          end
        end

        // A buffer access already handed to the core is finished, but its
        // answer is dropped if the request line fell in the meantime.
        IBUF: begin
          if (!req_seen) begin
            dropped <= 1'b1;
          end
          if (ibuf_ack) begin
            ibuf_req <= 1'b0;
            if (req_seen && !dropped) begin
              ack   <= 1'b1;
              state <= ACKED;
            end else begin
              state <= IDLE;
            end
          end
        end

        ACKED: begin
          if (!req_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- response
  // No reset, so that pclk never samples a response in the middle of a change
  always_ff @(posedge clk) begin
    if (reg_access) begin
      resp_rdata <= reg_write || reg_error ? '0 : reg_rdata;
      resp_error <= reg_error;
    end else if (state == IBUF && ibuf_ack) begin
      resp_rdata <= held_write ? '0 : ibuf_rdata;
      resp_error <= 1'b0;
    end
  end

endmodule
