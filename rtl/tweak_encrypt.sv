// Tweak of a line: AES-128 encryption of the line number under KEY2
//
// SubBytes runs on SBOX_COLUMNS bytes per cycle. The state turns by that many
// bytes each cycle, so after 16 / SBOX_COLUMNS cycles every byte has passed an
// S-box once and is back in place, and ShiftRows, MixColumns and AddRoundKey
// follow in that last cycle. The round keys come from the key copy by the
// forward schedule, one step per round, with the first step in the cycle after
// the line is taken. The last round goes straight into the output register.
module tweak_encrypt #(
    parameter int SBOX_COLUMNS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [127:0] key_data,
    input  logic         key_load,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [18:0]  in_line,
    input  logic [1:0]   in_tag,
    output logic         out_valid,
    output logic [127:0] out_tweak,
    output logic [1:0]   out_tag
);

  if (SBOX_COLUMNS != 4 && SBOX_COLUMNS != 8 && SBOX_COLUMNS != 16) begin : g_bad_columns
    $error("tweak_encrypt: SBOX_COLUMNS must be 4, 8 or 16");
  end

  localparam int PHASES = 16 / SBOX_COLUMNS;
  localparam int PHASE_BITS = PHASES > 1 ? $clog2(PHASES) : 1;

  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a [4];
    logic [7:0] b [4];
    for (int i = 0; i < 4; i++) begin
      a[i] = column[8*i +: 8];
    end
    // 02, 03, 01, 01 along each row
    for (int i = 0; i < 4; i++) begin
      b[i] = xtime(a[i]) ^ xtime(a[(i+1)%4]) ^ a[(i+1)%4] ^ a[(i+2)%4] ^ a[(i+3)%4];
    end
    return {b[3], b[2], b[1], b[0]};
  endfunction

  logic       busy;
  logic [3:0] round;
  logic       load;
  logic       last_phase;
  logic       round_end;
  logic       finish;
  logic [1:0] tag;

  // control
  assign in_ready = ~busy;
  assign load = in_valid & ~busy;
  assign round_end = busy & (round == 4'd0 | last_phase);
  assign finish = busy & (round == 4'd10) & last_phase;

  // Round 0 is the single cycle that makes K1. Rounds 1 to 10 take PHASES
  // cycles each.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      round <= 4'd0;
    end else if (load) begin
      busy <= 1'b1;
      round <= 4'd0;
    end else if (finish) begin
      busy <= 1'b0;
    end else if (round_end) begin
      round <= round + 4'd1;
    end
  end

  // PHASES is a power of two, so the phase wraps to 0 at the end of each
  // round and rests there between lines.
  if (PHASES == 1) begin : g_single_phase
    assign last_phase = 1'b1;
  end else begin : g_phase
    logic [PHASE_BITS-1:0] phase;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= '0;
      end else if (busy && round != 4'd0) begin
        phase <= phase + PHASE_BITS'(1);
      end
    end

    assign last_phase = (phase == PHASE_BITS'(PHASES - 1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 2'd0;
    end else if (load) begin
      tag <= in_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finish;
    end
  end

  // key copy
  logic [127:0] key_copy;
  logic         key_copy_clk;

  clock_gate key_copy_gate (
      .clk       (clk),
      .enable    (key_load),
      .scan_en   (scan_en),
      .gated_clk (key_copy_clk)
  );

  always_ff @(posedge key_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      key_copy <= 128'd0;
    end else begin
      key_copy <= key_data;
    end
  end

  // key schedule, K1 in round 0 and K(r+1) at the end of round r
  logic [127:0] round_key;
  logic [127:0] round_key_next;
  logic [7:0]   rcon;
  logic [31:0]  sbox_out;
  logic [31:0]  key_temp;
  logic         round_key_clk;

  always_comb begin
    case (round)
      4'd0: rcon = 8'h01;
      4'd1: rcon = 8'h02;
      4'd2: rcon = 8'h04;
      4'd3: rcon = 8'h08;
      4'd4: rcon = 8'h10;
      4'd5: rcon = 8'h20;
      4'd6: rcon = 8'h40;
      4'd7: rcon = 8'h80;
      4'd8: rcon = 8'h1b;
      default: rcon = 8'h36;
    endcase
  end

  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    aes_sbox key_sbox (
        .in_byte  (round_key[96 + 8*i +: 8]),
        .out_byte (sbox_out[8*i +: 8])
    );
  end

  // RotWord after SubWord, Rcon into byte 0
  assign key_temp = {sbox_out[7:0], sbox_out[31:8]} ^ {24'd0, rcon};

  always_comb begin
    if (load) begin
      round_key_next = key_copy;
    end else begin
      round_key_next[31:0] = round_key[31:0] ^ key_temp;
      round_key_next[63:32] = round_key[63:32] ^ round_key[31:0] ^ key_temp;
      round_key_next[95:64] = round_key[95:64] ^ round_key[63:32] ^ round_key[31:0] ^ key_temp;
      round_key_next[127:96] = round_key[127:96] ^ round_key[95:64] ^ round_key[63:32] ^ round_key[31:0] ^ key_temp;
    end
  end

  clock_gate round_key_gate (
      .clk       (clk),
      .enable    (load | (round_end & ~finish)),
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

  // round datapath
  logic [127:0]                 state;
  logic [127:0]                 state_next;
  logic [8*SBOX_COLUMNS-1:0]    substituted;
  logic [127:0]                 turned;
  logic [127:0]                 shifted;
  logic [127:0]                 mixed;
  logic                         state_clk;

  for (genvar i = 0; i < SBOX_COLUMNS; i++) begin : g_state_sbox
    aes_sbox state_sbox (
        .in_byte  (state[8*i +: 8]),
        .out_byte (substituted[8*i +: 8])
    );
  end

  // the substituted bytes go to the top, the rest move down
  if (PHASES == 1) begin : g_whole
    assign turned = substituted;
  end else begin : g_turn
    assign turned = {substituted, state[127:8*SBOX_COLUMNS]};
  end

  // ShiftRows: byte r + 4c takes byte r + 4((c + r) mod 4)
  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign shifted[8*(r+4*c) +: 8] = turned[8*(r+4*((c+r)%4)) +: 8];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_mix
    assign mixed[32*c +: 32] = mix_column(shifted[32*c +: 32]) ^ round_key[32*c +: 32];
  end

  always_comb begin
    if (load) begin
      state_next = key_copy ^ {109'd0, in_line};
    end else if (last_phase) begin
      state_next = mixed;
    end else begin
      state_next = turned;
    end
  end

  clock_gate state_gate (
      .clk       (clk),
      .enable    (load | (busy & round != 4'd0 & ~finish)),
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

  // last round, without MixColumns, into the output register
  logic output_clk;

  clock_gate output_gate (
      .clk       (clk),
      .enable    (finish),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tweak <= 128'd0;
      out_tag <= 2'd0;
    end else begin
      out_tweak <= shifted ^ round_key;
      out_tag <= tag;
    end
  end

endmodule
