// AES-128 (FIPS 197) and XTS-AES-128 (IEEE 1619) reference for the testbench
package xts_ref_pkg;

  // Byte j of a 128-bit vector sits at bits [8j+7:8j], so state s[r][c] is byte r + 4c
  typedef bit [127:0] block_t;
  typedef bit [10:0][127:0] round_keys_t;

  // Tables are filled once; Verilator inlines every function call, so the rounds use lookups only
  bit [7:0] sbox [256];
  bit [7:0] inv_sbox [256];
  bit [7:0] mul2 [256];
  bit [7:0] mul3 [256];
  bit [7:0] mul9 [256];
  bit [7:0] mul11 [256];
  bit [7:0] mul13 [256];
  bit [7:0] mul14 [256];

  // GF(2^8) arithmetic, FIPS 197, Section 4.2
  function automatic bit [7:0] xtime(bit [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic bit [7:0] gmul(bit [7:0] a, bit [7:0] b);
    bit [7:0] product = 0;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = xtime(a);
    end
    return product;
  endfunction

  // S-box from the field inverse and the affine map, FIPS 197, Section 5.1.1
  function automatic void build_tables();
    bit [7:0] affine = 8'h63;
    for (int value = 0; value < 256; value++) begin
      bit [7:0] inverse = 0;
      bit [7:0] out;
      for (int candidate = 1; candidate < 256; candidate++)
        if (gmul(8'(value), 8'(candidate)) == 8'h01)
          inverse = 8'(candidate);
      for (int i = 0; i < 8; i++)
        out[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8]
                 ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8] ^ affine[i];
      sbox[value] = out;
      inv_sbox[out] = 8'(value);
      mul2[value] = gmul(8'(value), 8'h02);
      mul3[value] = gmul(8'(value), 8'h03);
      mul9[value] = gmul(8'(value), 8'h09);
      mul11[value] = gmul(8'(value), 8'h0b);
      mul13[value] = gmul(8'(value), 8'h0d);
      mul14[value] = gmul(8'(value), 8'h0e);
    end
  endfunction

  // SubBytes and ShiftRows, then MixColumns unless it is the last round (FIPS 197, Section 5.1)
  function automatic block_t forward_round(block_t state, bit last);
    block_t shifted;
    block_t out;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        shifted[8 * (r + 4 * c) +: 8] = sbox[state[8 * (r + 4 * ((c + r) % 4)) +: 8]];
    if (last)
      return shifted;
    for (int c = 0; c < 4; c++) begin
      bit [7:0] a0 = shifted[32 * c +: 8];
      bit [7:0] a1 = shifted[32 * c + 8 +: 8];
      bit [7:0] a2 = shifted[32 * c + 16 +: 8];
      bit [7:0] a3 = shifted[32 * c + 24 +: 8];
      out[32 * c +: 8] = mul2[a0] ^ mul3[a1] ^ a2 ^ a3;
      out[32 * c + 8 +: 8] = a0 ^ mul2[a1] ^ mul3[a2] ^ a3;
      out[32 * c + 16 +: 8] = a0 ^ a1 ^ mul2[a2] ^ mul3[a3];
      out[32 * c + 24 +: 8] = mul3[a0] ^ a1 ^ a2 ^ mul2[a3];
    end
    return out;
  endfunction

  // InvShiftRows, InvSubBytes and AddRoundKey, then InvMixColumns unless last (FIPS 197, Section 5.3)
  function automatic block_t inverse_round(block_t state, block_t round_key, bit last);
    block_t keyed;
    block_t out;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        keyed[8 * (r + 4 * c) +: 8] = inv_sbox[state[8 * (r + 4 * ((c - r + 4) % 4)) +: 8]];
    keyed ^= round_key;
    if (last)
      return keyed;
    for (int c = 0; c < 4; c++) begin
      bit [7:0] a0 = keyed[32 * c +: 8];
      bit [7:0] a1 = keyed[32 * c + 8 +: 8];
      bit [7:0] a2 = keyed[32 * c + 16 +: 8];
      bit [7:0] a3 = keyed[32 * c + 24 +: 8];
      out[32 * c +: 8] = mul14[a0] ^ mul11[a1] ^ mul13[a2] ^ mul9[a3];
      out[32 * c + 8 +: 8] = mul9[a0] ^ mul14[a1] ^ mul11[a2] ^ mul13[a3];
      out[32 * c + 16 +: 8] = mul13[a0] ^ mul9[a1] ^ mul14[a2] ^ mul11[a3];
      out[32 * c + 24 +: 8] = mul11[a0] ^ mul13[a1] ^ mul9[a2] ^ mul14[a3];
    end
    return out;
  endfunction

  // Key expansion, FIPS 197, Section 5.2
  function automatic round_keys_t expand_key(block_t key);
    bit [31:0] words [44];
    bit [7:0] rcon = 8'h01;
    round_keys_t round_keys;
    for (int i = 0; i < 4; i++)
      words[i] = key[32 * i +: 32];
    for (int i = 4; i < 44; i++) begin
      bit [31:0] temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = {sbox[temp[7:0]], sbox[temp[31:24]], sbox[temp[23:16]], sbox[temp[15:8]]};
        temp[7:0] ^= rcon;
        rcon = mul2[rcon];
      end
      words[i] = words[i - 4] ^ temp;
    end
    for (int r = 0; r < 11; r++)
      round_keys[r] = {words[4 * r + 3], words[4 * r + 2], words[4 * r + 1], words[4 * r]};
    return round_keys;
  endfunction

  function automatic block_t encrypt_with(round_keys_t round_keys, block_t in);
    block_t state = in ^ round_keys[0];
    for (int r = 1; r <= 10; r++)
      state = forward_round(state, r == 10) ^ round_keys[r];
    return state;
  endfunction

  function automatic block_t decrypt_with(round_keys_t round_keys, block_t in);
    block_t state = in ^ round_keys[10];
    for (int r = 9; r >= 0; r--)
      state = inverse_round(state, round_keys[r], r == 0);
    return state;
  endfunction

  // Multiplication by alpha, IEEE 1619, Section 5.2 (the vector is the little-endian integer)
  function automatic block_t times_alpha(block_t tweak);
    return {tweak[126:0], 1'b0} ^ (tweak[127] ? 128'h87 : 128'h0);
  endfunction

  // XTS-AES-128 on a 32-byte data unit, IEEE 1619, Sections 5.3.1 and 5.4.1
  function automatic bit [255:0] xts_crypt(block_t key1, block_t key2, block_t unit, bit [255:0] in, bit decrypt);
    round_keys_t data_keys = expand_key(key1);
    block_t tweak = encrypt_with(expand_key(key2), unit);
    bit [255:0] out;
    for (int b = 0; b < 2; b++) begin
      block_t masked = in[128 * b +: 128] ^ tweak;
      out[128 * b +: 128] = (decrypt ? decrypt_with(data_keys, masked) : encrypt_with(data_keys, masked)) ^ tweak;
      tweak = times_alpha(tweak);
    end
    return out;
  endfunction

  // Test vectors are written as in the standards, first byte leftmost
  function automatic block_t bytes128(bit [127:0] written);
    block_t out;
    for (int j = 0; j < 16; j++)
      out[8 * j +: 8] = written[8 * (15 - j) +: 8];
    return out;
  endfunction

  // Known-answer tests: FIPS 197, Appendix C.1, and IEEE 1619, Annex B, Vectors 1 to 3
  function automatic int self_test();
    int failures = 0;
    block_t key = bytes128(128'h000102030405060708090a0b0c0d0e0f);
    block_t plain = bytes128(128'h00112233445566778899aabbccddeeff);
    block_t cipher = bytes128(128'h69c4e0d86a7b0430d8cdb78070b4c55a);
    round_keys_t round_keys;
    bit [255:0] unit_plain [$];
    bit [255:0] unit_cipher [$];
    block_t key1 [$];
    block_t key2 [$];
    block_t unit [$];

    build_tables();
    round_keys = expand_key(key);
    if (encrypt_with(round_keys, plain) != cipher) begin
      $display("ERROR reference AES-128 fails FIPS 197 Appendix C.1 (cipher)");
      failures++;
    end
    if (decrypt_with(round_keys, cipher) != plain) begin
      $display("ERROR reference AES-128 fails FIPS 197 Appendix C.1 (inverse cipher)");
      failures++;
    end

    key1.push_back('0);
    key2.push_back('0);
    unit.push_back('0);
    unit_plain.push_back('0);
    unit_cipher.push_back({bytes128(128'hcd43d2f59598ed858c02c2652fbf922e), bytes128(128'h917cf69ebd68b2ec9b9fe9a3eadda692)});
    key1.push_back({16{8'h11}});
    key2.push_back({16{8'h22}});
    unit.push_back(128'h3333333333);
    unit_plain.push_back({32{8'h44}});
    unit_cipher.push_back({bytes128(128'hfb186fff7480adc4289382ecd6d394f0), bytes128(128'hc454185e6a16936e39334038acef838b)});
    key1.push_back(bytes128(128'hfffefdfcfbfaf9f8f7f6f5f4f3f2f1f0));
    key2.push_back({16{8'h22}});
    unit.push_back(128'h3333333333);
    unit_plain.push_back({32{8'h44}});
    unit_cipher.push_back({bytes128(128'h92df4c047e0b21532186a5971a227a89), bytes128(128'haf85336b597afc1a900b2eb21ec949d2)});

    for (int v = 0; v < unit.size(); v++)
      for (int decrypt = 0; decrypt < 2; decrypt++)
        if (xts_crypt(key1[v], key2[v], unit[v], decrypt ? unit_cipher[v] : unit_plain[v], decrypt[0])
            != (decrypt ? unit_plain[v] : unit_cipher[v])) begin
          $display("ERROR reference XTS-AES-128 fails IEEE 1619 Annex B Vector %0d (%s)", v + 1,
                   decrypt ? "decryption" : "encryption");
          failures++;
        end
    return failures;
  endfunction

endpackage
