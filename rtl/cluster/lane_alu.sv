// -----------------------------------------------------------------------------
// lane_alu.sv : RV32E and Zbb arithmetic unit
// -----------------------------------------------------------------------------
module lane_alu
  import cluster_pkg::*;
(
  input  alu_ctrl_t   ctrl,
  input  logic [31:0] rs1_data,
  input  logic [31:0] rs2_data,
  input  logic [31:0] imm,
  input  logic [9:0]  pc,
  input  logic [3:0]  lane_index,
  output logic [31:0] operand_a,
  output logic [31:0] operand_b,
  output logic        less,
  output logic        equal,
  output logic [31:0] result
);

  // ---------------------------------------------------------------- operands
  logic [31:0] pc_byte;

  assign pc_byte = {20'd0, pc, 2'b00};

  // x0 is never written, so its row is masked here instead of being read.
  assign operand_a = (rs1_data & {32{ctrl.a_reg}}) | (pc_byte & {32{ctrl.a_pc}});
  assign operand_b = (rs2_data & {32{ctrl.b_reg}}) | (imm & {32{ctrl.b_imm}});

  // ---------------------------------------------------------------- adder
  // The carry-in rides on an extra low bit, so the adder sums two rows.
  logic [31:0] b_adder;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] sum_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] sum;

  assign b_adder  = operand_b ^ {32{ctrl.adder_sub}};
  assign sum_wide = {operand_a, 1'b1} + {b_adder, ctrl.adder_sub};
  assign sum      = sum_wide[32:1];

  // ---------------------------------------------------------------- compare
  // A separate comparator keeps slt, min, max and branches off the adder.
  // Flipping both sign bits turns the unsigned compare into a signed one.
  logic [31:0] a_compare;
  logic [31:0] b_compare;

  assign a_compare = {operand_a[31] ^ ctrl.cmp_signed, operand_a[30:0]};
  assign b_compare = {operand_b[31] ^ ctrl.cmp_signed, operand_b[30:0]};
  assign less      = a_compare < b_compare;
  assign equal     = operand_a == operand_b;

  // ---------------------------------------------------------------- logic
  logic [31:0] b_logic;
  logic [31:0] and_value;
  logic [31:0] or_value;
  logic [31:0] xor_value;

  assign b_logic   = operand_b ^ {32{ctrl.invert_b}};
  assign and_value = operand_a & b_logic;
  assign or_value  = operand_a | b_logic;
  assign xor_value = operand_a ^ b_logic;

  // ---------------------------------------------------------------- reversed operand
  // Left shifts, left rotates and ctz run on the bit-reversed operand through
  // the right shifter and the leading zero counter.
  logic [31:0] a_reversed;
  logic [31:0] a_source;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      a_reversed[i] = operand_a[31-i];
    end
  end

  assign a_source = ctrl.reverse_in ? a_reversed : operand_a;

  // ---------------------------------------------------------------- funnel shifter
  // The upper word is the operand for rotates and the fill bit otherwise. The
  // widest steps come first, so every step narrows the funnel.
  logic [4:0]  amount;
  logic [30:0] upper;
  logic [62:0] funnel0;
  logic [46:0] funnel1;
  logic [38:0] funnel2;
  logic [34:0] funnel3;
  logic [32:0] funnel4;
  logic [31:0] shift_value;
  logic [31:0] shift_reversed;

  assign amount  = operand_b[4:0];
  assign upper   = ctrl.rotate ? a_source[30:0] : {31{ctrl.arith & operand_a[31]}};
  assign funnel0 = {upper, a_source};
  assign funnel1 = amount[4] ? funnel0[62:16] : funnel0[46:0];
  assign funnel2 = amount[3] ? funnel1[46:8] : funnel1[38:0];
  assign funnel3 = amount[2] ? funnel2[38:4] : funnel2[34:0];
  assign funnel4 = amount[1] ? funnel3[34:2] : funnel3[32:0];

  assign shift_value = amount[0] ? funnel4[32:1] : funnel4[31:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shift_reversed[i] = shift_value[31-i];
    end
  end

  // ---------------------------------------------------------------- bit counts
  logic [5:0] zeros;
  logic [5:0] ones;

  lane_zero_count u_zero_count (
    .value (a_source),
    .count (zeros)
  );

  lane_pop_count u_pop_count (
    .value (operand_a),
    .count (ones)
  );

  // ---------------------------------------------------------------- byte ops
  logic [31:0] orc_value;
  logic [31:0] rev8_value;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      orc_value[8*i +: 8] = {8{|operand_a[8*i +: 8]}};
    end
  end

  assign rev8_value = {operand_a[7:0], operand_a[15:8], operand_a[23:16], operand_a[31:24]};

  // ---------------------------------------------------------------- minimum and maximum
  logic pick_a;
  logic pick_b;

  assign pick_a = (ctrl.sel_min & less) | (ctrl.sel_max & ~less);
  assign pick_b = (ctrl.sel_min & ~less) | (ctrl.sel_max & less) | ctrl.sel_pass_b;

  // ---------------------------------------------------------------- result select
  logic [11:0] link;

  assign link = {pc + 10'd1, 2'b00};

  assign result = (sum & {32{ctrl.sel_sum}})
                | ({31'd0, less} & {32{ctrl.sel_less}})
                | (and_value & {32{ctrl.sel_and}})
                | (or_value & {32{ctrl.sel_or}})
                | (xor_value & {32{ctrl.sel_xor}})
                | (shift_value & {32{ctrl.sel_shift_right}})
                | (shift_reversed & {32{ctrl.sel_shift_left}})
                | ({26'd0, zeros} & {32{ctrl.sel_zeros}})
                | ({26'd0, ones} & {32{ctrl.sel_pop}})
                | (operand_a & {32{pick_a}})
                | (operand_b & {32{pick_b}})
                | ({{24{operand_a[7]}}, operand_a[7:0]} & {32{ctrl.sel_sext_b}})
                | ({{16{operand_a[15]}}, operand_a[15:0]} & {32{ctrl.sel_sext_h}})
                | ({16'd0, operand_a[15:0]} & {32{ctrl.sel_zext_h}})
                | (orc_value & {32{ctrl.sel_orc_b}})
                | (rev8_value & {32{ctrl.sel_rev8}})
                | ({28'd0, lane_index} & {32{ctrl.sel_lane}})
                | ({20'd0, link} & {32{ctrl.sel_link}});

endmodule
