// -----------------------------------------------------------------------------
// spad_bank.sv : one bank with its arbiter and crossbar select
// -----------------------------------------------------------------------------
module spad_bank
  import vpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   ingress_idle,
  input  logic [7:0]             ingress_row,
  input  logic [31:0]            ingress_word,

  input  logic                   egress_select,
  input  logic [7:0]             egress_row,

  input  logic [LANES-1:0]       lane_request,
  input  logic [LANES-1:0][7:0]  lane_row,
  input  logic [LANES-1:0][31:0] lane_data,
  input  logic [LANES-1:0][3:0]  lane_mask,
  input  logic [LANES-1:0]       lane_word_store,
  input  logic [LANES-1:0]       lane_rmw,
  output logic [LANES-1:0]       lane_pick,

  output logic                   rmw_pending,
  output logic [31:0]            rdata
);

  // ---------------------------------------------------------------- lane arbitration
  // lane_pick is the lane grant before the ingress row takes its share. The
  // ingress term is applied once, last, outside the banks, so that a later
  // arbitration cone on ingress_win lands at the end of the grant paths.
  logic             lane_free;
  logic             lane_allowed;
  logic             lane_any;
  logic [LANES-1:0] arbiter_grant;

  assign lane_any     = (lane_request != '0);
  assign lane_free    = !rmw_pending & !egress_select;
  assign lane_allowed = lane_free & ingress_idle;
  assign lane_pick    = arbiter_grant & {LANES{lane_free}};

  spad_round_robin #(
    .WIDTH (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (lane_request),
    .advance (lane_allowed & lane_any),
    .grant   (arbiter_grant)
  );

  // ---------------------------------------------------------------- crossbar select
  logic [7:0]  select_row;
  logic [31:0] select_data;
  logic [3:0]  select_mask;
  logic        select_word_store;
  logic        select_rmw;

  always_comb begin
    select_row        = '0;
    select_data       = '0;
    select_mask       = '0;
    select_word_store = 1'b0;
    select_rmw        = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      select_row        = select_row | ({8{arbiter_grant[l]}} & lane_row[l]);
      select_data       = select_data | ({32{arbiter_grant[l]}} & lane_data[l]);
      select_mask       = select_mask | ({4{arbiter_grant[l]}} & lane_mask[l]);
      select_word_store = select_word_store | (arbiter_grant[l] & lane_word_store[l]);
      select_rmw        = select_rmw | (arbiter_grant[l] & lane_rmw[l]);
    end
  end

  // ---------------------------------------------------------------- read-modify-write
  // The merged word is written in the cycle after the read. When an ingress
  // row takes that cycle, the merged word is held until the bank is free.
  logic        rmw_captured;
  logic [7:0]  rmw_row;
  logic [31:0] rmw_data;
  logic [3:0]  rmw_mask;
  logic [31:0] rmw_held;
  logic [31:0] rmw_base;
  logic [31:0] rmw_word;

  assign rmw_base = rmw_captured ? rmw_held : rdata;

  for (genvar k = 0; k < 4; k++) begin : g_merge
    assign rmw_word[8*k +: 8] = rmw_mask[k] ? rmw_data[8*k +: 8] : rmw_base[8*k +: 8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_pending  <= 1'b0;
      rmw_captured <= 1'b0;
    end else if (rmw_pending) begin
      rmw_pending  <= !ingress_idle;
      rmw_captured <= !ingress_idle;
    end else begin
      rmw_pending  <= lane_allowed & select_rmw;
      rmw_captured <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rmw_pending) begin
      rmw_row  <= select_row;
      rmw_data <= select_data;
      rmw_mask <= select_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_pending & !rmw_captured) begin
      rmw_held <= rmw_word;
    end
  end

  // ---------------------------------------------------------------- macro pins
  // The access without the ingress row is settled from registers and the
  // lane grant, and ingress_idle picks the row write in the last gate. The
  // kept nets stop synthesis from folding the ingress term into the crossbar
  // select, which would put it at the start of the longest paths.
  (* keep *) logic        other_ce;
  (* keep *) logic        other_we;
  (* keep *) logic [7:0]  other_addr;
  (* keep *) logic [31:0] other_wdata;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  assign other_ce = rmw_pending | egress_select | lane_any;
  assign other_we = rmw_pending | (select_word_store & !egress_select);

  // An egress read writes nothing, so its data is the lane's.
  always_comb begin
    if (rmw_pending) begin
      other_addr = rmw_row;
    end else if (egress_select) begin
      other_addr = egress_row;
    end else begin
      other_addr = select_row;
    end
  end

  assign other_wdata = rmw_pending ? rmw_word : select_data;

  assign macro_ce    = !ingress_idle | other_ce;
  assign macro_we    = !ingress_idle | other_we;
  assign macro_addr  = ingress_idle ? other_addr : ingress_row;
  assign macro_wdata = ingress_idle ? other_wdata : ingress_word;

  vpu_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (rdata)
  );

endmodule
