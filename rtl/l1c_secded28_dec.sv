// Syndrome and single-bit correction of a stored 28-bit tag word.
module l1c_secded28_dec
  import l1c_secded_pkg::*;
(
  input  logic [27:0] word_in,        // check bits in [27:22]
  output logic [27:0] word_out,
  output logic        error,
  output logic        correctable,
  output logic        uncorrectable
);

  logic [5:0]  expected;
  logic [5:0]  syndrome;
  logic [27:0] flip;

  l1c_secded28_enc u_enc (
    .data  (word_in[21:0]),
    .check (expected)
  );

  assign syndrome = expected ^ word_in[27:22];

  // SYNDROME MATCH
  always_comb begin
    for (int i = 0; i < 22; i++) begin
      flip[i] = (syndrome == COLUMN28[i*6 +: 6]);
    end
    for (int j = 0; j < 6; j++) begin
      flip[22 + j] = (syndrome == (6'h01 << j));
    end
  end

  assign word_out = word_in ^ flip;
  assign error = |syndrome;
  assign correctable = |flip;
  assign uncorrectable = error & ~correctable;

endmodule
