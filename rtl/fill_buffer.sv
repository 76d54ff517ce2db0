// Fill buffer: four line entries between a miss and its install.
// Entries are kept in allocation order, and that one order drives the flash requests, the tweak requests,
// the flash stream and the decrypt engine, which takes the critical block of the oldest line first. The
// engine's input is chosen by registers that move at its final round, so the next block is presented as
// the output register loads and the engine never waits while a block is ready. The plaintext goes back
// into the entry, where readers and the install find it.
module fill_buffer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Flash request, in allocation order, from flops
  output logic                flash_req_valid,
  input  logic                flash_req_ready,
  output logic [18:0]         flash_req_line,

  // Flash stream, registered before use
  input  logic                flash_rsp_valid,
  output logic                flash_rsp_ready,
  input  logic [63:0]         flash_rsp_data,
  input  logic                flash_rsp_last,
  input  logic                flash_rsp_error,

  // Lookup decisions, pulses in the decision cycle
  input  logic                allocate_valid,
  input  logic [1:0]          allocate_entry,
  input  logic [18:0]         allocate_line,
  input  logic                allocate_way,
  input  logic                allocate_block,
  input  logic                join_valid,
  input  logic [1:0]          join_entry,

  // Install of the tag, requested per entry and confirmed by cache_ctrl
  output logic [3:0]          install_request,
  input  logic                install_done,
  input  logic [1:0]          install_entry,

  // Entry state, all from flops; blocks are indexed {entry, block}
  output logic [3:0]          entry_live,
  output logic [3:0][18:0]    entry_line,
  output logic [3:0]          entry_way,
  output logic [7:0]          entry_block_done,
  output logic [7:0]          entry_block_error,

  // Readers
  input  logic [1:0]          entry_read_entry,
  input  logic [1:0]          entry_read_word,
  output logic [63:0]         entry_read_data,
  input  logic                reader_done,
  input  logic [1:0]          reader_done_entry,

  // Tweak encryptor
  output logic                tweak_in_valid,
  input  logic                tweak_in_ready,
  output logic [18:0]         tweak_in_line,
  output logic [1:0]          tweak_in_tag,
  input  logic                tweak_out_valid,
  input  logic [127:0]        tweak_out_tweak,
  input  logic [1:0]          tweak_out_tag,

  // Decrypt engine
  output logic                engine_in_valid,
  output logic [127:0]        engine_in_data,
  output logic [127:0]        engine_in_tweak,
  output logic [2:0]          engine_in_tag,
  input  logic                engine_final_round,
  input  logic                engine_out_valid,
  input  logic [2:0]          engine_out_tag,
  input  logic [127:0]        engine_out_data
);

  // Allocation order: one ring of entry numbers read by four pointers
  logic [1:0]  order [4];
  logic [2:0]  allocate_pointer;
  logic [2:0]  request_pointer;
  logic [2:0]  tweak_pointer;
  logic [2:0]  stream_pointer;
  logic [2:0]  engine_pointer;

  // Per entry
  logic [3:0]         entry_critical;
  logic [3:0][1:0]    block_cipher;
  logic [3:0][1:0]    block_plain;
  logic [3:0][1:0]    block_error;
  logic [3:0]         tweak_ready;
  logic [63:0]        entry_data [4][4];
  logic [127:0]       entry_tweak [4];

  // Flash stream registers
  logic        rsp_valid;
  logic [63:0] rsp_data;
  logic        rsp_last;
  logic        rsp_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flash_rsp_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_data <= 64'h0;
      rsp_last <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      flash_rsp_ready <= 1'b1;
      rsp_valid <= flash_rsp_valid && flash_rsp_ready;
      rsp_data <= flash_rsp_data;
      rsp_last <= flash_rsp_last;
      rsp_error <= flash_rsp_error;
    end
  end

  // Beat position in the line; a last flag off the fourth beat marks the beat in error
  logic [1:0]  beat_count;
  logic [1:0]  stream_entry;
  logic        beat_write;
  logic        beat_error;

  assign stream_entry = order[stream_pointer[1:0]];
  assign beat_write = rsp_valid && (stream_pointer != request_pointer);
  assign beat_error = rsp_error || (rsp_last != (beat_count == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
    end else if (beat_write) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  // Flash request register, loaded with the oldest line not yet requested
  logic request_load;

  assign request_load = (!flash_req_valid || flash_req_ready) && (request_pointer != allocate_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flash_req_valid <= 1'b0;
      flash_req_line <= 19'h0;
    end else if (!flash_req_valid || flash_req_ready) begin
      flash_req_valid <= request_pointer != allocate_pointer;
      flash_req_line <= entry_line[order[request_pointer[1:0]]];
    end
  end

  // Tweak requests in allocation order
  logic tweak_take;

  assign tweak_in_valid = tweak_pointer != allocate_pointer;
  assign tweak_in_tag = order[tweak_pointer[1:0]];
  assign tweak_in_line = entry_line[tweak_in_tag];
  assign tweak_take = tweak_in_valid && tweak_in_ready;

  // Engine block select: the oldest line not yet decrypted, critical block first. The select moves at
  // the final round and holds the block, with its tweak and tag, until the output register has loaded.
  logic       select_valid;
  logic [1:0] select_entry;
  logic       select_load;
  logic [3:0][3:0] select_slice;
  logic       select_block;
  logic       select_second;
  logic       select_cipher;
  logic       select_closing;
  logic       select_tweak_ready;
  logic [2:0] engine_next;
  logic       engine_line_done;
  logic [127:0] select_t0;
  logic [127:0] select_t1;

  assign engine_line_done = engine_final_round && select_second;
  assign engine_next = engine_pointer + {2'b0, engine_line_done};

  assign select_load = (engine_final_round || !select_valid) && !(engine_final_round && !select_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_entry <= 2'd0;
      select_block <= 1'b0;
      select_second <= 1'b0;
    end else if (engine_final_round && !select_second) begin
      select_block <= !select_block;
      select_second <= 1'b1;
    end else if (engine_final_round || !select_valid) begin
      select_valid <= engine_next != allocate_pointer;
      select_entry <= order[engine_next[1:0]];
      select_block <= entry_critical[order[engine_next[1:0]]];
      select_second <= 1'b0;
    end
  end

  // One-hot copies of select_entry, one per 32-bit slice of the engine input. Without keep, synthesis
  // merges the copies back into one.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_slice <= {4{4'b0001}};
    end else if (select_load) begin
      for (int s = 0; s < 4; s++) begin
        select_slice[s] <= 4'b0001 << order[engine_next[1:0]];
      end
    end
  end

  // The second beat of a block can go straight from the stream register into the engine
  assign select_cipher = block_cipher[select_entry][select_block];
  assign select_closing = beat_write && (stream_entry == select_entry) && (beat_count == {select_block, 1'b1});
  assign select_tweak_ready = tweak_ready[select_entry];

  assign engine_in_valid = select_valid && (select_cipher || select_closing) && select_tweak_ready;
  assign engine_in_tag = {select_entry, select_block};

  // Data and tweak muxes
  logic [63:0] select_low;
  logic [63:0] select_high;

  always_comb begin
    select_low = '0;
    select_high = '0;
    select_t0 = '0;
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 2; s++) begin
        select_low[32*s +: 32] |= {32{select_slice[s][e]}} & entry_data[e][{select_block, 1'b0}][32*s +: 32];
        select_high[32*s +: 32] |= {32{select_slice[s+2][e]}} & entry_data[e][{select_block, 1'b1}][32*s +: 32];
      end
      for (int s = 0; s < 4; s++) begin
        select_t0[32*s +: 32] |= {32{select_slice[s][e]}} & entry_tweak[e][32*s +: 32];
      end
    end
  end

  assign engine_in_data = {select_cipher ? select_high : rsp_data, select_low};

  // T1 = T0 times alpha
  assign select_t1 = {select_t0[126:0], 1'b0} ^ {120'h0, select_t0[127], 4'h0, select_t0[127], select_t0[127], select_t0[127]};
  assign engine_in_tweak = select_block ? select_t1 : select_t0;

  // Pointers through the allocation order
  logic beat_line_end;

  assign beat_line_end = beat_write && (beat_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_pointer <= 3'd0;
      request_pointer <= 3'd0;
      tweak_pointer <= 3'd0;
      stream_pointer <= 3'd0;
      engine_pointer <= 3'd0;
      for (int i = 0; i < 4; i++) begin
        order[i] <= 2'd0;
      end
    end else begin
      if (allocate_valid) begin
        order[allocate_pointer[1:0]] <= allocate_entry;
        allocate_pointer <= allocate_pointer + 3'd1;
      end
      if (request_load) begin
        request_pointer <= request_pointer + 3'd1;
      end
      if (tweak_take) begin
        tweak_pointer <= tweak_pointer + 3'd1;
      end
      if (beat_line_end) begin
        stream_pointer <= stream_pointer + 3'd1;
      end
      engine_pointer <= engine_next;
    end
  end

  // Entry state
  logic [3:0]      entry_installed;
  logic [3:0][2:0] entry_readers;
  logic [3:0]      entry_free;
  logic [1:0]      out_entry;
  logic            out_block;

  assign out_entry = engine_out_tag[2:1];
  assign out_block = engine_out_tag[0];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      install_request[e] = entry_live[e] && !entry_installed[e] && (block_plain[e] == 2'b11) && (block_error[e] == 2'b00);
      // A join in the cycle the entry would be freed keeps it live for the new reader
      entry_free[e] = entry_live[e] && (entry_readers[e] == 3'd0) && !(join_valid && (join_entry == 2'(e)))
        && (entry_installed[e] || ((block_plain[e] == 2'b11) && (block_error[e] != 2'b00)));
    end
  end

  assign entry_block_done = block_plain;
  assign entry_block_error = block_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_live <= 4'h0;
      entry_line <= '0;
      entry_way <= 4'h0;
      entry_critical <= 4'h0;
      entry_installed <= 4'h0;
      entry_readers <= '0;
      block_cipher <= '0;
      block_plain <= '0;
      block_error <= '0;
      tweak_ready <= 4'h0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (allocate_valid && (allocate_entry == 2'(e))) begin
          entry_live[e] <= 1'b1;
          entry_line[e] <= allocate_line;
          entry_way[e] <= allocate_way;
          entry_critical[e] <= allocate_block;
          entry_installed[e] <= 1'b0;
          entry_readers[e] <= 3'd1;
          block_cipher[e] <= 2'b00;
          block_plain[e] <= 2'b00;
          block_error[e] <= 2'b00;
          tweak_ready[e] <= 1'b0;
        end else begin
          if (entry_free[e]) begin
            entry_live[e] <= 1'b0;
          end
          if (install_done && (install_entry == 2'(e))) begin
            entry_installed[e] <= 1'b1;
          end
          entry_readers[e] <= entry_readers[e] + {2'b0, join_valid && (join_entry == 2'(e))} - {2'b0, reader_done && (reader_done_entry == 2'(e))};
          if (beat_write && (stream_entry == 2'(e))) begin
            if (beat_count[0]) begin
              block_cipher[e][beat_count[1]] <= 1'b1;
            end
            if (beat_error) begin
              block_error[e][beat_count[1]] <= 1'b1;
            end
          end
          if (engine_out_valid && (out_entry == 2'(e))) begin
            block_plain[e][out_block] <= 1'b1;
          end
          if (tweak_out_valid && (tweak_out_tag == 2'(e))) begin
            tweak_ready[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Entry data and tweak, one clock gate per entry; ciphertext from the stream, plaintext from the engine
  logic [3:0] entry_clk;
  logic [3:0] entry_enable;
  logic [3:0] stream_hit;
  logic [3:0] engine_hit;
  logic [3:0] tweak_hit;

  for (genvar e = 0; e < 4; e++) begin : entry_store
    assign stream_hit[e] = beat_write && (stream_entry == 2'(e));
    assign engine_hit[e] = engine_out_valid && (out_entry == 2'(e));
    assign tweak_hit[e] = tweak_out_valid && (tweak_out_tag == 2'(e));
    assign entry_enable[e] = stream_hit[e] || engine_hit[e] || tweak_hit[e];

    clock_gate entry_gate (
      .clk       (clk),
      .enable    (entry_enable[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [63:0]  data_words [4];
    logic [127:0] tweak;

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        for (int w = 0; w < 4; w++) begin
          data_words[w] <= 64'h0;
        end
        tweak <= 128'h0;
      end else begin
        for (int w = 0; w < 4; w++) begin
          if (stream_hit[e] && (beat_count == 2'(w))) begin
            data_words[w] <= rsp_data;
          end else if (engine_hit[e] && (out_block == w[1])) begin
            data_words[w] <= w[0] ? engine_out_data[127:64] : engine_out_data[63:0];
          end
        end
        if (tweak_hit[e]) begin
          tweak <= tweak_out_tweak;
        end
      end
    end

    for (genvar w = 0; w < 4; w++) begin : word
      assign entry_data[e][w] = data_words[w];
    end
    assign entry_tweak[e] = tweak;
  end

  // Entry reads for R
  assign entry_read_data = entry_data[entry_read_entry][entry_read_word];

endmodule
