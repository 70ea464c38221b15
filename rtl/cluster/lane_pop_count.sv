// -----------------------------------------------------------------------------
// lane_pop_count.sv : population count, balanced adder tree
// -----------------------------------------------------------------------------
module lane_pop_count (
  input  logic [31:0] value,
  output logic [5:0]  count
);

  logic [1:0] sum1 [0:15];
  logic [2:0] sum2 [0:7];
  logic [3:0] sum3 [0:3];
  logic [4:0] sum4 [0:1];

  // ---------------------------------------------------------------- pairs of bits
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      sum1[g] = {1'b0, value[2*g+1]} + {1'b0, value[2*g]};
    end
  end

  // ---------------------------------------------------------------- 4, 8 and 16 bits
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      sum2[g] = {1'b0, sum1[2*g+1]} + {1'b0, sum1[2*g]};
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      sum3[g] = {1'b0, sum2[2*g+1]} + {1'b0, sum2[2*g]};
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      sum4[g] = {1'b0, sum3[2*g+1]} + {1'b0, sum3[2*g]};
    end
  end

  // ---------------------------------------------------------------- word
  assign count = {1'b0, sum4[1]} + {1'b0, sum4[0]};

endmodule
