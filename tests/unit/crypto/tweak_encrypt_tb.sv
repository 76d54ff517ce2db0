// Unit testbench of tweak_encrypt: known answers, random lines and cycle timing
module tweak_encrypt_tb #(
    parameter int SBOX_COLUMNS = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int N = 10 * 16 / SBOX_COLUMNS + 2;

  logic         clk;
  logic         rst_n;
  logic [127:0] key_data;
  logic         key_load;
  logic         in_valid;
  logic         in_ready;
  logic [18:0]  in_line;
  logic [1:0]   in_tag;
  logic         out_valid;
  logic [127:0] out_tweak;
  logic [1:0]   out_tag;

  tweak_encrypt #(
      .SBOX_COLUMNS (SBOX_COLUMNS)
  ) dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .key_data  (key_data),
      .key_load  (key_load),
      .in_valid  (in_valid),
      .in_ready  (in_ready),
      .in_line   (in_line),
      .in_tag    (in_tag),
      .out_valid (out_valid),
      .out_tweak (out_tweak),
      .out_tag   (out_tag)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  int errors;
  int tweaks_checked;
  int back_to_back;
  int inject_error;

  // Timing checker. A line taken at edge A must be in the output register at
  // edge A+N-1, with out_valid after it and in_ready low until then.
  longint edge_count;
  longint accept_edge;
  logic [127:0] expected_tweak;
  logic [1:0]   expected_tag;
  logic [127:0] pending_tweak;
  logic [127:0] held_tweak;
  logic [1:0]   held_tag;
  bit           output_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count = 0;
      accept_edge = -1000;
      output_seen = 0;
    end else begin
      longint since;
      edge_count++;
      since = edge_count - accept_edge;

      assert (in_ready == (since >= N))
      else begin
        $display("ERROR edge %0d: in_ready %b, %0d edges after accept", edge_count, in_ready, since);
        errors++;
      end
      assert (out_valid == (since == N))
      else begin
        $display("ERROR edge %0d: out_valid %b, %0d edges after accept", edge_count, out_valid, since);
        errors++;
      end

      if (since == N) begin
        assert (out_tweak == expected_tweak && out_tag == expected_tag)
        else begin
          $display("ERROR edge %0d: tweak %032x tag %0d, expected %032x tag %0d",
                   edge_count, out_tweak, out_tag, expected_tweak, expected_tag);
          errors++;
        end
        tweaks_checked++;
        output_seen = 1;
      end else if (output_seen) begin
        assert (out_tweak == held_tweak && out_tag == held_tag)
        else begin
          $display("ERROR edge %0d: output changed without out_valid", edge_count);
          errors++;
        end
      end
      held_tweak = out_tweak;
      held_tag = out_tag;

      // events at this edge
      if (key_load) begin
        assert (since >= N)
        else begin
          $display("ERROR edge %0d: bench loads a key while a tweak runs", edge_count);
          errors++;
        end
      end
      if (in_valid && in_ready) begin
        if (since == N) begin
          back_to_back++;
        end
        accept_edge = edge_count;
        expected_tweak = pending_tweak;
        expected_tag = in_tag;
        if (inject_error != 0 && tweaks_checked == 7) begin
          expected_tweak[100] = ~expected_tweak[100];
        end
      end
    end
  end

  // driver
  logic [127:0] current_key;

  task automatic idle_inputs();
    in_valid = 1'b0;
    in_line = 19'($urandom);
    in_tag = 2'($urandom);
  endtask

  task automatic load_key(input logic [127:0] key);
    while (edge_count - accept_edge < N - 1) begin
      @(posedge clk);
      #1;
    end
    key_data = key;
    key_load = 1'b1;
    @(posedge clk);
    #1;
    key_load = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    key_data = random_block();
    current_key = key;
  endtask

  // Offers a line right after an edge and returns right after the accepting
  // edge, with random values on the inputs, so the next line can queue.
  task automatic send_line(input logic [18:0] line, input logic [127:0] tweak);
    in_valid = 1'b1;
    in_line = line;
    in_tag = 2'($urandom);
    pending_tweak = tweak;
    do begin
      @(posedge clk);
    end while (!in_ready);
    #1;
    idle_inputs();
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  logic [127:0] records [900];
  logic [127:0] xts_tweaks [6];
  string vectors;

  initial begin
    errors = 0;
    tweaks_checked = 0;
    back_to_back = 0;
    if (!$value$plusargs("inject_error=%d", inject_error)) begin
      inject_error = 0;
    end
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_crypto/vectors";
    end
    $readmemh({vectors, "/tweak.hex"}, records);
    $readmemh({vectors, "/xts_tweak.hex"}, xts_tweaks);

    rst_n = 1'b0;
    key_load = 1'b0;
    key_data = random_block();
    idle_inputs();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle_cycles(3);

    // IEEE 1619, Annex B, XTS-AES-128 Vector 1: Key2 zero, sequence number 0
    load_key(128'd0);
    send_line(19'd0, xts_tweaks[0]);

    // Random records; lines queue back to back within a key
    for (int i = 0; i < $size(records) / 3; i++) begin
      if (records[3*i] != current_key) begin
        load_key(records[3*i]);
        idle_cycles($urandom_range(0, 3));
      end else if ($urandom_range(0, 5) == 0) begin
        idle_cycles($urandom_range(1, N + 2));
      end
      send_line(records[3*i+1][18:0], records[3*i+2]);
    end

    while (edge_count - accept_edge <= N) begin
      @(posedge clk);
    end
    idle_cycles(2);

    if (errors == 0 && tweaks_checked == $size(records) / 3 + 1) begin
      $display("BENCH PASS tweak_encrypt_tb SBOX_COLUMNS=%0d N=%0d %0d tweaks, %0d back to back",
               SBOX_COLUMNS, N, tweaks_checked, back_to_back);
    end else begin
      $display("BENCH FAIL tweak_encrypt_tb SBOX_COLUMNS=%0d %0d errors, %0d tweaks", SBOX_COLUMNS, errors, tweaks_checked);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL tweak_encrypt_tb watchdog");
    $finish;
  end

endmodule
