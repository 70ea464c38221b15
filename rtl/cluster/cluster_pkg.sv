// -----------------------------------------------------------------------------
// cluster_pkg.sv : lane cluster internal operation types
// -----------------------------------------------------------------------------
package cluster_pkg;

  // ---------------------------------------------------------------- arithmetic unit controls
  // Every result select is one-hot, or all zero for ops that write no register.
  typedef struct packed {
    logic a_reg;
    logic a_pc;
    logic b_reg;
    logic b_imm;
    logic adder_sub;
    logic cmp_signed;
    logic invert_b;
    logic reverse_in;
    logic rotate;
    logic arith;
    logic sel_sum;
    logic sel_less;
    logic sel_and;
    logic sel_or;
    logic sel_xor;
    logic sel_shift_right;
    logic sel_shift_left;
    logic sel_zeros;
    logic sel_pop;
    logic sel_min;
    logic sel_max;
    logic sel_pass_b;
    logic sel_sext_b;
    logic sel_sext_h;
    logic sel_zext_h;
    logic sel_orc_b;
    logic sel_rev8;
    logic sel_lane;
    logic sel_link;
  } alu_ctrl_t;

  // ---------------------------------------------------------------- execute stage operation
  typedef struct packed {
    logic [1:0]  slot;
    logic [1:0]  regset;
    logic [3:0]  rd;
    logic        write_rd;
    logic        result_write;
    logic        load;
    logic        store;
    logic        control;
    logic        condition;
    logic        jump;
    logic        jalr;
    logic [2:0]  funct3;
    logic [31:0] imm;
    logic [9:0]  pc;
    alu_ctrl_t   alu;
  } exec_op_t;

endpackage
