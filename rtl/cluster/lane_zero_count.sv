// -----------------------------------------------------------------------------
// lane_zero_count.sv : leading zero count, balanced tree
// -----------------------------------------------------------------------------
module lane_zero_count (
  input  logic [31:0] value,
  output logic [5:0]  count
);

  // Each level merges two groups. A group's count is taken from its upper half
  // unless that half is all zero, so the tree is five two-input selects deep.
  logic       zero1  [0:15];
  logic       count1 [0:15];
  logic       zero2  [0:7];
  logic [1:0] count2 [0:7];
  logic       zero3  [0:3];
  logic [2:0] count3 [0:3];
  logic       zero4  [0:1];
  logic [3:0] count4 [0:1];
  logic       zero5;
  logic [4:0] count5;

  // ---------------------------------------------------------------- pairs of bits
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      zero1[g]  = ~value[2*g+1] & ~value[2*g];
      count1[g] = ~value[2*g+1];
    end
  end

  // ---------------------------------------------------------------- 4, 8 and 16 bits
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      zero2[g]  = zero1[2*g+1] & zero1[2*g];
      count2[g] = zero1[2*g+1] ? {1'b1, count1[2*g]} : {1'b0, count1[2*g+1]};
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      zero3[g]  = zero2[2*g+1] & zero2[2*g];
      count3[g] = zero2[2*g+1] ? {1'b1, count2[2*g]} : {1'b0, count2[2*g+1]};
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      zero4[g]  = zero3[2*g+1] & zero3[2*g];
      count4[g] = zero3[2*g+1] ? {1'b1, count3[2*g]} : {1'b0, count3[2*g+1]};
    end
  end

  // ---------------------------------------------------------------- word
  assign zero5  = zero4[1] & zero4[0];
  assign count5 = zero4[1] ? {1'b1, count4[0]} : {1'b0, count4[1]};

  // An all-zero word leaves count5 at 31, so the result is forced to 32.
  assign count = {zero5, count5 & {5{~zero5}}};

endmodule
