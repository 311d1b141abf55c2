// Check byte of the (72,64) Hsiao SEC-DED code.
module l1c_secded72_enc
  import l1c_secded_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  always_comb begin
    check = '0;
    for (int i = 0; i < 64; i++) begin
      check = check ^ (COLUMN72[i*8 +: 8] & {8{data[i]}});
    end
  end

endmodule
