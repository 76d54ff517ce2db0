// AES forward S-box in the composite field GF((2^4)^2)
//
// The input is mapped into GF((2^4)^2), with GF(2^4) = GF(2)[x]/(x^4 + x + 1) and
// y^2 + y + 0xc over it, inverted there and mapped back through the affine
// transform of FIPS 197, Section 5.1.1. The two 8x8 maps fold the basis change
// and the affine matrix, so the inversion is the only nonlinear part.
module aes_sbox (
    input  logic [7:0] in_byte,
    output logic [7:0] out_byte
);

  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] p;
    p[0] = a[0] & b[0];
    p[1] = (a[1] & b[0]) ^ (a[0] & b[1]);
    p[2] = (a[2] & b[0]) ^ (a[1] & b[1]) ^ (a[0] & b[2]);
    p[3] = (a[3] & b[0]) ^ (a[2] & b[1]) ^ (a[1] & b[2]) ^ (a[0] & b[3]);
    p[4] = (a[3] & b[1]) ^ (a[2] & b[2]) ^ (a[1] & b[3]);
    p[5] = (a[3] & b[2]) ^ (a[2] & b[3]);
    p[6] = a[3] & b[3];
    return {p[3] ^ p[6], p[2] ^ p[5] ^ p[6], p[1] ^ p[4] ^ p[5], p[0] ^ p[4]};
  endfunction

  // square, then scale by 0xc
  function automatic logic [3:0] gf16_square_scale(input logic [3:0] a);
    return {a[0] ^ a[3], a[0] ^ a[1] ^ a[2] ^ a[3], a[2] ^ a[3], a[1] ^ a[2] ^ a[3]};
  endfunction

  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    logic [3:0] r;
    case (a)
      4'h0: r = 4'h0;
      4'h1: r = 4'h1;
      4'h2: r = 4'h9;
      4'h3: r = 4'he;
      4'h4: r = 4'hd;
      4'h5: r = 4'hb;
      4'h6: r = 4'h7;
      4'h7: r = 4'h6;
      4'h8: r = 4'hf;
      4'h9: r = 4'h2;
      4'ha: r = 4'hc;
      4'hb: r = 4'h5;
      4'hc: r = 4'ha;
      4'hd: r = 4'h4;
      4'he: r = 4'h3;
      default: r = 4'h8;
    endcase
    return r;
  endfunction

  logic [7:0] mapped;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm_inverse;
  logic [7:0] inverse;

  // into the composite field
  assign mapped[0] = in_byte[0] ^ in_byte[4] ^ in_byte[7];
  assign mapped[1] = in_byte[2] ^ in_byte[3] ^ in_byte[4] ^ in_byte[5] ^ in_byte[7];
  assign mapped[2] = in_byte[1] ^ in_byte[3] ^ in_byte[6];
  assign mapped[3] = in_byte[2] ^ in_byte[6] ^ in_byte[7];
  assign mapped[4] = in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[5] ^ in_byte[7];
  assign mapped[5] = in_byte[1] ^ in_byte[4] ^ in_byte[5] ^ in_byte[6];
  assign mapped[6] = in_byte[2] ^ in_byte[3];
  assign mapped[7] = in_byte[5] ^ in_byte[7];

  assign high = mapped[7:4];
  assign low = mapped[3:0];

  // inversion
  assign norm_inverse = gf16_inverse(gf16_square_scale(high) ^ gf16_multiply(high, low) ^ gf16_multiply(low, low));
  assign inverse[7:4] = gf16_multiply(high, norm_inverse);
  assign inverse[3:0] = gf16_multiply(high ^ low, norm_inverse);

  // back to the polynomial basis, with the affine transform
  assign out_byte[0] = ~(inverse[0] ^ inverse[1] ^ inverse[4] ^ inverse[5]);
  assign out_byte[1] = ~(inverse[0] ^ inverse[5]);
  assign out_byte[2] = inverse[0] ^ inverse[1] ^ inverse[2] ^ inverse[7];
  assign out_byte[3] = inverse[0] ^ inverse[1] ^ inverse[4] ^ inverse[6];
  assign out_byte[4] = inverse[0] ^ inverse[2] ^ inverse[3];
  assign out_byte[5] = ~(inverse[1] ^ inverse[2] ^ inverse[3] ^ inverse[6]);
  assign out_byte[6] = ~(inverse[4] ^ inverse[5] ^ inverse[7]);
  assign out_byte[7] = inverse[1] ^ inverse[2] ^ inverse[4] ^ inverse[7];

endmodule
