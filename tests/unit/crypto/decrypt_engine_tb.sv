// Unit testbench of decrypt_engine: known answers, random blocks and cycle timing
module decrypt_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic         rst_n;
  logic [127:0] key_data;
  logic         key_load;
  logic         key_ready;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [127:0] in_tweak;
  logic [2:0]   in_tag;
  logic         final_round;
  logic         out_valid;
  logic [127:0] out_data;
  logic [2:0]   out_tag;

  decrypt_engine dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .key_data    (key_data),
      .key_load    (key_load),
      .key_ready   (key_ready),
      .in_valid    (in_valid),
      .in_ready    (in_ready),
      .in_data     (in_data),
      .in_tweak    (in_tweak),
      .in_tag      (in_tag),
      .final_round (final_round),
      .out_valid   (out_valid),
      .out_data    (out_data),
      .out_tag     (out_tag)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Standards list a block byte 0 first, and the RTL holds byte 0 in bits 7:0.
  function automatic logic [127:0] from_listing(input logic [127:0] listed);
    logic [127:0] v;
    for (int j = 0; j < 16; j++) begin
      v[8*j +: 8] = listed[8*(15-j) +: 8];
    end
    return v;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  int errors;
  int blocks_checked;
  int back_to_back;
  int inject_error;

  // Timing checker. Edges are counted from reset release; an accepted block at
  // edge L must show final_round before edge L+10 and out_valid after it.
  longint edge_count;
  longint load_edge;
  longint key_edge;
  bit     key_seen;
  logic [127:0] expected_data;
  logic [2:0]   expected_tag;
  logic [127:0] pending_plain;
  logic [127:0] held_data;
  logic [2:0]   held_tag;
  bit           output_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count = 0;
      load_edge = -100;
      key_edge = -100;
      key_seen = 0;
      output_seen = 0;
    end else begin
      longint since_load;
      longint since_key;
      bit expect_key_ready;
      bit expect_in_ready;
      edge_count++;
      since_load = edge_count - load_edge;
      since_key = edge_count - key_edge;
      expect_key_ready = key_seen && since_key >= 11;
      expect_in_ready = expect_key_ready && since_load >= 11;

      assert (key_ready == expect_key_ready)
      else begin
        $display("ERROR edge %0d: key_ready %b, expected %b", edge_count, key_ready, expect_key_ready);
        errors++;
      end
      assert (in_ready == expect_in_ready)
      else begin
        $display("ERROR edge %0d: in_ready %b, expected %b", edge_count, in_ready, expect_in_ready);
        errors++;
      end
      assert (final_round == (since_load == 10))
      else begin
        $display("ERROR edge %0d: final_round %b, %0d edges after load", edge_count, final_round, since_load);
        errors++;
      end
      assert (out_valid == (since_load == 11))
      else begin
        $display("ERROR edge %0d: out_valid %b, %0d edges after load", edge_count, out_valid, since_load);
        errors++;
      end

      if (since_load == 11) begin
        assert (out_data == expected_data && out_tag == expected_tag)
        else begin
          $display("ERROR edge %0d: out %032x tag %0d, expected %032x tag %0d",
                   edge_count, out_data, out_tag, expected_data, expected_tag);
          errors++;
        end
        blocks_checked++;
        output_seen = 1;
      end else if (output_seen) begin
        assert (out_data == held_data && out_tag == held_tag)
        else begin
          $display("ERROR edge %0d: output changed without out_valid", edge_count);
          errors++;
        end
      end
      held_data = out_data;
      held_tag = out_tag;

      // events at this edge
      if (key_load) begin
        assert (since_load >= 11)
        else begin
          $display("ERROR edge %0d: bench loads a key while a block runs", edge_count);
          errors++;
        end
        key_edge = edge_count;
        key_seen = 1;
      end
      if (in_valid && in_ready) begin
        if (since_load == 11) begin
          back_to_back++;
        end
        load_edge = edge_count;
        expected_data = pending_plain;
        expected_tag = in_tag;
        if (inject_error != 0 && blocks_checked == 5) begin
          expected_data[77] = ~expected_data[77];
        end
      end
    end
  end

  // driver
  logic [127:0] current_key;

  task automatic idle_inputs();
    in_valid = 1'b0;
    in_data = random_block();
    in_tweak = random_block();
    in_tag = 3'($urandom);
  endtask

  task automatic load_key(input logic [127:0] key);
    while (edge_count - load_edge < 10) begin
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

  // Offers a block right after an edge and returns right after edge L+10,
  // where the inputs may change for the next block.
  task automatic send_block(input logic [127:0] data, input logic [127:0] tweak,
                            input logic [127:0] plain);
    in_valid = 1'b1;
    in_data = data;
    in_tweak = tweak;
    in_tag = 3'($urandom);
    pending_plain = plain;
    do begin
      @(posedge clk);
    end while (!in_ready);
    #1;
    in_valid = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    idle_inputs();
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // known answers and generated records
  logic [127:0] records [1600];
  logic [127:0] xts_tweaks [6];
  string vectors;

  initial begin
    errors = 0;
    blocks_checked = 0;
    back_to_back = 0;
    if (!$value$plusargs("inject_error=%d", inject_error)) begin
      inject_error = 0;
    end
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_crypto/vectors";
    end
    $readmemh({vectors, "/engine.hex"}, records);
    $readmemh({vectors, "/xts_tweak.hex"}, xts_tweaks);

    rst_n = 1'b0;
    key_load = 1'b0;
    key_data = random_block();
    idle_inputs();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle_cycles(3);

    // FIPS 197, Appendix C.1, decrypted with a zero tweak
    load_key(from_listing(128'h000102030405060708090a0b0c0d0e0f));
    send_block(from_listing(128'h69c4e0d86a7b0430d8cdb78070b4c55a), 128'd0,
               from_listing(128'h00112233445566778899aabbccddeeff));
    idle_cycles(2);

    // IEEE 1619, Annex B, XTS-AES-128 Vector 1 (both keys zero, sequence 0)
    load_key(128'd0);
    send_block(from_listing(128'h917cf69ebd68b2ec9b9fe9a3eadda692), xts_tweaks[0], 128'd0);
    send_block(from_listing(128'hcd43d2f59598ed858c02c2652fbf922e), xts_tweaks[1], 128'd0);

    // Vector 2: Key1 11..11, Key2 22..22, sequence 0x3333333333, plaintext 44..44
    load_key({16{8'h11}});
    send_block(from_listing(128'hc454185e6a16936e39334038acef838b), xts_tweaks[2], {16{8'h44}});
    send_block(from_listing(128'hfb186fff7480adc4289382ecd6d394f0), xts_tweaks[3], {16{8'h44}});

    // Vector 3: Key1 fffefdfc..f0, Key2 and sequence as Vector 2
    load_key(from_listing(128'hfffefdfcfbfaf9f8f7f6f5f4f3f2f1f0));
    send_block(from_listing(128'haf85336b597afc1a900b2eb21ec949d2), xts_tweaks[4], {16{8'h44}});
    send_block(from_listing(128'h92df4c047e0b21532186a5971a227a89), xts_tweaks[5], {16{8'h44}});

    // Random records, back to back within a key, with the odd gap
    for (int i = 0; i < $size(records) / 4; i++) begin
      if (records[4*i] != current_key) begin
        idle_cycles($urandom_range(0, 2));
        load_key(records[4*i]);
        if ($urandom_range(0, 3) == 0) begin
          idle_cycles($urandom_range(1, 15));
        end
      end else if ($urandom_range(0, 7) == 0) begin
        idle_cycles($urandom_range(1, 4));
      end
      send_block(records[4*i+1], records[4*i+2], records[4*i+3]);
    end

    // a key reload cut short by a second load
    key_data = 128'd0;
    key_load = 1'b1;
    @(posedge clk);
    #1;
    key_load = 1'b0;
    idle_cycles(4);
    load_key(from_listing(128'h000102030405060708090a0b0c0d0e0f));
    send_block(from_listing(128'h69c4e0d86a7b0430d8cdb78070b4c55a), 128'd0,
               from_listing(128'h00112233445566778899aabbccddeeff));
    idle_cycles(3);

    if (errors == 0 && blocks_checked == $size(records) / 4 + 8) begin
      $display("BENCH PASS decrypt_engine_tb %0d blocks, %0d back to back", blocks_checked, back_to_back);
    end else begin
      $display("BENCH FAIL decrypt_engine_tb %0d errors, %0d blocks", errors, blocks_checked);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL decrypt_engine_tb watchdog");
    $finish;
  end

endmodule
