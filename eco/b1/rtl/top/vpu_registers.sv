// -----------------------------------------------------------------------------
// vpu_registers.sv : control, status and packet counters
// -----------------------------------------------------------------------------
module vpu_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        error,

  input  logic        pkt_new,
  input  logic        pkt_sent,
  input  logic        pkt_drop,
  input  logic [4:0]  thread_faults,
  input  logic        idle,
  input  logic [3:0]  resident,
  output logic        dispatch_enable,
  output logic        short_first
);

  localparam logic [15:0] ADDR_CTRL     = 16'h0000;
  localparam logic [15:0] ADDR_STATUS   = 16'h0004;
  localparam logic [15:0] ADDR_PKT_IN   = 16'h0010;
  localparam logic [15:0] ADDR_PKT_OUT  = 16'h0014;
  localparam logic [15:0] ADDR_PKT_DROP = 16'h0018;
  localparam logic [15:0] ADDR_FAULTS   = 16'h001C;

  logic        new_q;
  logic        sent_q;
  logic        drop_q;
  logic [4:0]  fault_q;
  logic [31:0] pkt_in_count;
  logic [31:0] pkt_out_count;
  logic [31:0] pkt_drop_count;
  logic [31:0] fault_count;

  // ---------------------------------------------------------------- event capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_q   <= 1'b0;
      sent_q  <= 1'b0;
      drop_q  <= 1'b0;
      fault_q <= '0;
    end else begin
      new_q   <= pkt_new;
      sent_q  <= pkt_sent;
      drop_q  <= pkt_drop;
      fault_q <= thread_faults;
    end
  end

  // ---------------------------------------------------------------- counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_in_count   <= '0;
      pkt_out_count  <= '0;
      pkt_drop_count <= '0;
      fault_count    <= '0;
    end else begin
      if (new_q) begin
        pkt_in_count <= pkt_in_count + 32'd1;
      end
      if (sent_q) begin
        pkt_out_count <= pkt_out_count + 32'd1;
      end
      if (drop_q) begin
        pkt_drop_count <= pkt_drop_count + 32'd1;
      end
      if (fault_q != 5'd0) begin
        fault_count <= fault_count + {27'd0, fault_q};
      end
    end
  end

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_enable <= 1'b0;
      short_first     <= 1'b0;
    end else if (access && write && addr == ADDR_CTRL) begin
      dispatch_enable <= wdata[0];
      short_first     <= wdata[1];
    end
  end

  // ---------------------------------------------------------------- read and decode
  // Writes to read-only registers and every unmapped address end in an error
  always_comb begin
    rdata = '0;
    error = 1'b0;
    case (addr)
      ADDR_CTRL: begin
        rdata = {30'd0, short_first, dispatch_enable};
      end
      ADDR_STATUS: begin
        rdata = {20'd0, resident, 7'd0, idle};
        error = write;
      end
      ADDR_PKT_IN: begin
        rdata = pkt_in_count;
        error = write;
      end
      ADDR_PKT_OUT: begin
        rdata = pkt_out_count;
        error = write;
      end
      ADDR_PKT_DROP: begin
        rdata = pkt_drop_count;
        error = write;
      end
      ADDR_FAULTS: begin
        rdata = fault_count;
        error = write;
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

endmodule
