// Column tables of the Hsiao SEC-DED codes, shared by their encoders and decoders.
package l1c_secded_pkg;

  // (72,64) DATA CODE
  // Odd-weight columns, balanced at 26 ones per check bit, column 0 in the low byte
  localparam logic [511:0] COLUMN72 = {
    8'hf8, 8'hc7, 8'h3e, 8'hf1, 8'h8f, 8'h7c, 8'he3, 8'h1f,
    8'h94, 8'h49, 8'h32, 8'hc8, 8'h25, 8'h92, 8'h64, 8'h4a,
    8'h91, 8'h29, 8'h46, 8'h98, 8'h23, 8'hc4, 8'h31, 8'h8c,
    8'h52, 8'h26, 8'h89, 8'h62, 8'h19, 8'ha4, 8'h54, 8'h8a,
    8'h51, 8'h2a, 8'h45, 8'ha8, 8'h15, 8'ha2, 8'h58, 8'h86,
    8'h61, 8'h1a, 8'h85, 8'h68, 8'h16, 8'ha1, 8'h4c, 8'h13,
    8'hd0, 8'h2c, 8'h43, 8'hb0, 8'h0d, 8'hc2, 8'h34, 8'h0b,
    8'he0, 8'h1c, 8'h83, 8'h70, 8'h0e, 8'hc1, 8'h38, 8'h07
  };

  // (28,22) TAG CODE
  localparam logic [131:0] COLUMN28 = {
    6'h2f, 6'h1f, 6'h23, 6'h1c, 6'h25, 6'h1a, 6'h26, 6'h19,
    6'h29, 6'h16, 6'h2a, 6'h15, 6'h2c, 6'h13, 6'h31, 6'h0e,
    6'h32, 6'h0d, 6'h34, 6'h0b, 6'h38, 6'h07
  };

endpackage
