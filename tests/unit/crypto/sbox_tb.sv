// Exhaustive check of both S-boxes against the generated tables
module sbox_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic [7:0] in_byte;
  logic [7:0] forward;
  logic [7:0] inverse;
  logic [7:0] sbox_table [256];
  logic [7:0] inv_sbox_table [256];
  int errors;
  int inject_error;
  string vectors;

  aes_sbox forward_sbox (
      .in_byte  (in_byte),
      .out_byte (forward)
  );

  aes_inv_sbox inverse_sbox (
      .in_byte  (in_byte),
      .out_byte (inverse)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_crypto/vectors";
    end
    $readmemh({vectors, "/sbox.hex"}, sbox_table);
    $readmemh({vectors, "/inv_sbox.hex"}, inv_sbox_table);
    if (!$value$plusargs("inject_error=%d", inject_error)) begin
      inject_error = 0;
    end
    if (inject_error != 0) begin
      sbox_table[8'h9a] = sbox_table[8'h9a] ^ 8'h10;
    end
    errors = 0;
    for (int i = 0; i < 256; i++) begin
      in_byte = i[7:0];
      #1;
      if (forward !== sbox_table[i]) begin
        $display("ERROR aes_sbox(%02x) = %02x, expected %02x", i, forward, sbox_table[i]);
        errors++;
      end
      if (inverse !== inv_sbox_table[i]) begin
        $display("ERROR aes_inv_sbox(%02x) = %02x, expected %02x", i, inverse, inv_sbox_table[i]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS sbox_tb 512 values");
    end else begin
      $display("BENCH FAIL sbox_tb %0d errors", errors);
    end
    $finish;
  end

endmodule
