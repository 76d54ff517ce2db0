// XTS block decryption with AES-128, one inverse round per clock
//
// A block is loaded as C ^ T ^ K10, runs nine full inverse rounds and leaves
// through the final round straight into the output register, where T is added
// again, so a block takes 11 cycles. Only K10 is stored. The round keys K9 to
// K0 are made on the fly by the inverse key schedule in round_key, which holds
// K10 again whenever the engine is idle. A key load derives K10 with the
// forward schedule on the same four S-boxes.
module decrypt_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [127:0] key_data,
    input  logic         key_load,
    output logic         key_ready,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [127:0] in_data,
    input  logic [127:0] in_tweak,
    input  logic [2:0]   in_tag,
    output logic         final_round,
    output logic         out_valid,
    output logic [127:0] out_data,
    output logic [2:0]   out_tag
);

  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] inv_mix_column(input logic [31:0] column);
    logic [7:0] a [4];
    logic [7:0] x2 [4];
    logic [7:0] x4 [4];
    logic [7:0] x8 [4];
    logic [7:0] b [4];
    for (int i = 0; i < 4; i++) begin
      a[i] = column[8*i +: 8];
      x2[i] = xtime(a[i]);
      x4[i] = xtime(x2[i]);
      x8[i] = xtime(x4[i]);
    end
    // 0e, 0b, 0d, 09 along each row
    for (int i = 0; i < 4; i++) begin
      b[i] = x8[i] ^ x4[i] ^ x2[i]
           ^ x8[(i+1)%4] ^ x2[(i+1)%4] ^ a[(i+1)%4]
           ^ x8[(i+2)%4] ^ x4[(i+2)%4] ^ a[(i+2)%4]
           ^ x8[(i+3)%4] ^ a[(i+3)%4];
    end
    return {b[3], b[2], b[1], b[0]};
  endfunction

  // Inputs of a column that reach output bit j of InvMixColumns
  function automatic logic [31:0] inv_mix_inputs(input int j);
    logic [31:0] inputs;
    logic [31:0] column;
    for (int k = 0; k < 32; k++) begin
      column = inv_mix_column(32'd1 << k);
      inputs[k] = column[j];
    end
    return inputs;
  endfunction

  function automatic int nth_input(input logic [31:0] inputs, input int n);
    int seen;
    seen = 0;
    for (int k = 0; k < 32; k++) begin
      if (inputs[k]) begin
        if (seen == n) return k;
        seen++;
      end
    end
    return 0;
  endfunction

  logic [3:0]   round;
  logic         deriving;
  logic         running;
  logic         idle;
  logic         load;
  logic         k10_store;
  logic [127:0] state;
  logic [127:0] round_key;
  logic [127:0] k10;

  // control
  assign running = (round != 4'd0) & ~deriving;
  assign idle = (round == 4'd0) & ~final_round;
  assign in_ready = idle & key_ready;
  assign load = in_valid & in_ready;
  assign k10_store = deriving & (round == 4'd10);

  // The counter runs 1 to 10 for the key derivation and 1 to 9 for the full
  // rounds of a block. A key load restarts it, even during a derivation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round <= 4'd0;
    end else if (key_load || load) begin
      round <= 4'd1;
    end else if (k10_store || (running && round == 4'd9)) begin
      round <= 4'd0;
    end else if (round != 4'd0) begin
      round <= round + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deriving <= 1'b0;
      key_ready <= 1'b0;
    end else if (key_load) begin
      deriving <= 1'b1;
      key_ready <= 1'b0;
    end else if (k10_store) begin
      deriving <= 1'b0;
      key_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_round <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      final_round <= running & (round == 4'd9);
      out_valid <= final_round;
    end
  end

  // key schedule
  //
  // During a derivation round_key holds the plain key. Outside it, word 3 of
  // round_key and of k10 holds w3 ^ w2, the word that the next backward step
  // of the key expansion (FIPS 197, Section 5.2) substitutes. Both directions
  // then feed the S-boxes straight from the register, which keeps the XOR and
  // the select off the key loop, and the key in use costs one XOR on word 3.
  logic [3:0]   rcon_index;
  logic [7:0]   rcon;
  logic [31:0]  key_word [4];
  logic [127:0] current_key;
  logic [31:0]  sbox_out;
  logic [31:0]  sub_word;
  logic [127:0] forward_base;
  logic [127:0] inverse_base;
  logic [127:0] key_base;
  logic [127:0] sub_mask;
  logic [127:0] round_key_next;
  logic         round_key_enable;
  logic         round_key_clk;
  logic         k10_clk;

  assign rcon_index = deriving ? round : 4'd10 - round;

  always_comb begin
    case (rcon_index)
      4'd1: rcon = 8'h01;
      4'd2: rcon = 8'h02;
      4'd3: rcon = 8'h04;
      4'd4: rcon = 8'h08;
      4'd5: rcon = 8'h10;
      4'd6: rcon = 8'h20;
      4'd7: rcon = 8'h40;
      4'd8: rcon = 8'h80;
      4'd9: rcon = 8'h1b;
      4'd10: rcon = 8'h36;
      default: rcon = 8'h00;
    endcase
  end

  for (genvar w = 0; w < 4; w++) begin : g_key_word
    assign key_word[w] = round_key[32*w +: 32];
  end

  assign current_key = {key_word[3] ^ key_word[2], round_key[95:0]};

  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    aes_sbox key_sbox (
        .in_byte  (key_word[3][8*i +: 8]),
        .out_byte (sbox_out[8*i +: 8])
    );
  end

  // RotWord after SubWord
  assign sub_word = {sbox_out[7:0], sbox_out[31:8]};

  // Everything but the substituted word is selected first, and the S-box
  // output is added last, because it arrives last.
  assign forward_base[31:0] = key_word[0] ^ {24'd0, rcon};
  assign forward_base[63:32] = key_word[1] ^ key_word[0] ^ {24'd0, rcon};
  assign forward_base[95:64] = key_word[2] ^ key_word[1] ^ key_word[0] ^ {24'd0, rcon};
  assign forward_base[127:96] = key_word[3] ^ key_word[2] ^ key_word[1] ^ key_word[0] ^ {24'd0, rcon};

  assign inverse_base[31:0] = key_word[0] ^ {24'd0, rcon};
  assign inverse_base[63:32] = key_word[1] ^ key_word[0];
  assign inverse_base[95:64] = key_word[2] ^ key_word[1];
  assign inverse_base[127:96] = key_word[3] ^ key_word[2] ^ key_word[1];

  // The last forward step writes K10 with w3 ^ w2 in word 3, and that is w3
  // of K9, the word in hand.
  always_comb begin
    if (key_load) begin
      key_base = key_data;
      sub_mask = 128'd0;
    end else if (k10_store) begin
      key_base = {key_word[3], forward_base[95:0]};
      sub_mask = {32'd0, {96{1'b1}}};
    end else if (deriving) begin
      key_base = forward_base;
      sub_mask = {128{1'b1}};
    end else if (final_round) begin
      key_base = k10;
      sub_mask = 128'd0;
    end else begin
      key_base = inverse_base;
      sub_mask = {96'd0, {32{1'b1}}};
    end
  end

  assign round_key_next = key_base ^ ({4{sub_word}} & sub_mask);
  assign round_key_enable = key_load | load | ~idle;

  clock_gate round_key_gate (
      .clk       (clk),
      .enable    (round_key_enable),
      .scan_en   (scan_en),
      .gated_clk (round_key_clk)
  );

  always_ff @(posedge round_key_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_key <= 128'd0;
    end else begin
      round_key <= round_key_next;
    end
  end

  clock_gate k10_gate (
      .clk       (clk),
      .enable    (k10_store),
      .scan_en   (scan_en),
      .gated_clk (k10_clk)
  );

  always_ff @(posedge k10_clk or negedge rst_n) begin
    if (!rst_n) begin
      k10 <= 128'd0;
    end else begin
      k10 <= round_key_next;
    end
  end

  // round datapath
  logic [127:0] shifted;
  logic [127:0] substituted;
  logic [127:0] keyed;
  logic [127:0] mixed;
  logic [127:0] state_next;
  logic         state_enable;
  logic         state_clk;

  // InvShiftRows: byte r + 4c takes byte r + 4((c - r) mod 4)
  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign shifted[8*(r+4*c) +: 8] = state[8*(r+4*((c+4-r)%4)) +: 8];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_state_sbox
    aes_inv_sbox state_sbox (
        .in_byte  (shifted[8*i +: 8]),
        .out_byte (substituted[8*i +: 8])
    );
  end

  assign keyed = substituted ^ current_key;

  // InvMixColumns is linear, so the round key is mixed on its own and joins
  // each output bit's XOR tree as one more leaf. The S-box outputs then pass
  // four or five XOR levels, against five or six with the key added first.
  logic [127:0] mixed_key;

  for (genvar c = 0; c < 4; c++) begin : g_mix
    assign mixed_key[32*c +: 32] = inv_mix_column(current_key[32*c +: 32]);

    for (genvar j = 0; j < 32; j++) begin : g_bit
      localparam logic [31:0] Inputs = inv_mix_inputs(j);
      localparam int Count = $countones(Inputs);
      logic [Count:0] leaves;

      for (genvar n = 0; n < Count; n++) begin : g_leaf
        assign leaves[n] = substituted[32*c + nth_input(Inputs, n)];
      end
      assign leaves[Count] = mixed_key[32*c + j];
      assign mixed[32*c + j] = ^leaves;
    end
  end

  assign state_next = load ? in_data ^ in_tweak ^ current_key : mixed;
  assign state_enable = load | running;

  clock_gate state_gate (
      .clk       (clk),
      .enable    (state_enable),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 128'd0;
    end else begin
      state <= state_next;
    end
  end

  // final round and tweak into the output register
  logic output_clk;

  clock_gate output_gate (
      .clk       (clk),
      .enable    (final_round),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 128'd0;
      out_tag <= 3'd0;
    end else begin
      out_data <= keyed ^ in_tweak;
      out_tag <= in_tag;
    end
  end

endmodule
