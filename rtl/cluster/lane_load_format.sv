// -----------------------------------------------------------------------------
// lane_load_format.sv : load byte and halfword extraction
// -----------------------------------------------------------------------------
module lane_load_format
  import vpu_pkg::*;
(
  input  logic [31:0] word,
  input  logic [1:0]  size,
  input  logic [1:0]  addr_lo,
  input  logic        zero_extend,
  output logic [31:0] value
);

  logic [7:0]  byte_value;
  logic [15:0] half_value;
  logic        byte_sign;
  logic        half_sign;

  // ---------------------------------------------------------------- lane select
  always_comb begin
    case (addr_lo)
      2'd0:    byte_value = word[7:0];
      2'd1:    byte_value = word[15:8];
      2'd2:    byte_value = word[23:16];
      default: byte_value = word[31:24];
    endcase
  end

  assign half_value = addr_lo[1] ? word[31:16] : word[15:0];

  // ---------------------------------------------------------------- extension
  assign byte_sign = byte_value[7] & ~zero_extend;
  assign half_sign = half_value[15] & ~zero_extend;

  always_comb begin
    case (size)
      SIZE_BYTE: value = {{24{byte_sign}}, byte_value};
      SIZE_HALF: value = {{16{half_sign}}, half_value};
      default:   value = word;
    endcase
  end

endmodule
