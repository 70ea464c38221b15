// -----------------------------------------------------------------------------
// spad_response.sv : load response crossbar and registers
// -----------------------------------------------------------------------------
module spad_response
  import vpu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic [LANES-1:0]           lane_grant,
  input  logic [LANES-1:0]           head_write,
  input  logic [LANES-1:0][3:0]      head_bank,
  input  logic [LANES-1:0][TAGW-1:0] head_tag,
  input  logic [BANKS-1:0][31:0]     bank_rdata,

  output logic [LANES-1:0]           resp_valid,
  output logic [LANES-1:0][31:0]     resp_data,
  output logic [LANES-1:0][TAGW-1:0] resp_tag
);

  // ---------------------------------------------------------------- bank access
  // Bank and tag are taken every cycle, so only the valid bit waits for the
  // grant.
  logic [LANES-1:0]           read_valid;
  logic [LANES-1:0][3:0]      read_bank;
  logic [LANES-1:0][TAGW-1:0] read_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= lane_grant & ~head_write;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= head_bank;
    read_tag  <= head_tag;
  end

  // ---------------------------------------------------------------- response registers
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= '0;
    end else begin
      resp_valid <= read_valid;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk) begin
      resp_data[l] <= bank_rdata[read_bank[l]];
      resp_tag[l]  <= read_tag[l];
    end
  end

endmodule
