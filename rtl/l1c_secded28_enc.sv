// Check bits of the (28,22) Hsiao SEC-DED code over a tag word.
module l1c_secded28_enc
  import l1c_secded_pkg::*;
(
  input  logic [21:0] data,
  output logic [5:0]  check
);

  always_comb begin
    check = '0;
    for (int i = 0; i < 22; i++) begin
      check = check ^ (COLUMN28[i*6 +: 6] & {6{data[i]}});
    end
  end

endmodule
