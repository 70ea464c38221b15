// -----------------------------------------------------------------------------
// vpu_apb_slave.sv : APB port and request launch in pclk
// -----------------------------------------------------------------------------
module vpu_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error,
  input  logic        notice,
  output logic        notice_ack
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    REFUSE
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   notice_seen;
  logic   launch_ready;
  logic   transfer_start;

  // ---------------------------------------------------------------- synchronizers
  vpu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk     (pclk),
    .clear_n (1'b1),
    .d       (ack),
    .q       (ack_seen)
  );

  vpu_sync #(
    .WIDTH (1)
  ) u_notice_sync (
    .clk     (pclk),
    .clear_n (1'b1),
    .d       (notice),
    .q       (notice_seen)
  );

  // A new request waits for the last acknowledge to be seen low, so that the
  // old one is never taken for its own.
  assign launch_ready = !ack_seen;

  // The cycle in which a transfer completes still shows its select and enable
  assign transfer_start = apb_psel && !(apb_penable && apb_pready);

  // ---------------------------------------------------------------- request fields
  always_ff @(posedge pclk) begin
    if (state == IDLE && transfer_start) begin
      req_write <= apb_pwrite;
      req_addr  <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

  // ---------------------------------------------------------------- transfer control
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state       <= IDLE;
      req         <= 1'b0;
      notice_ack  <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      notice_ack  <= notice_seen;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;

      case (state)
        IDLE: begin
          if (transfer_start) begin
            if (notice_seen) begin
              state <= REFUSE;
            end else if (launch_ready) begin
              req   <= 1'b1;
              state <= WAIT;
            end else begin
              state <= LAUNCH;
            end
          end
        end

        LAUNCH: begin
          if (notice_seen) begin
            state <= REFUSE;
          end else if (launch_ready) begin
            req   <= 1'b1;
            state <= WAIT;
          end
        end

        // An acknowledge seen together with a core reset notice wins, because
        // the bridge raises it only for an access it finished before the reset.
        WAIT: begin
          if (ack_seen) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= resp_error;
            apb_prdata  <= resp_rdata;
            state       <= IDLE;
          end else if (notice_seen) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= IDLE;
          end
        end

        REFUSE: begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          state       <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
