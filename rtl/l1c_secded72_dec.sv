// Syndrome and single-bit correction of the (72,64) Hsiao SEC-DED code.
module l1c_secded72_dec
  import l1c_secded_pkg::*;
(
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic        correctable,    // one bit in error, data or check
  output logic        uncorrectable
);

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        check_bit_error;

  l1c_secded72_enc u_enc (
    .data  (data_in),
    .check (expected)
  );

  assign syndrome = expected ^ check_in;

  // SYNDROME MATCH
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flip[i] = (syndrome == COLUMN72[i*8 +: 8]);
    end
    check_bit_error = 1'b0;
    for (int j = 0; j < 8; j++) begin
      check_bit_error = check_bit_error | (syndrome == (8'h01 << j));
    end
  end

  assign data_out = data_in ^ flip;
  assign correctable = (|flip) | check_bit_error;
  assign uncorrectable = (|syndrome) & ~correctable;

endmodule
