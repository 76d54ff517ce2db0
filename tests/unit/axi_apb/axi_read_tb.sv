// Unit testbench of axi_read with stand-ins for cache_ctrl, fill_buffer and the engine
`timescale 1ns/1ps
module axi_read_tb;

  localparam int FIXED = 0;
  localparam int INCR = 1;
  localparam int WRAP = 2;
  localparam int HIT = 0;
  localparam int ENTRY = 1;
  localparam int ERROR = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic [7:0]   axi_arid;
  logic [23:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_rid;
  logic [63:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         lookup_valid;
  logic         lookup_ready;
  logic [18:0]  lookup_line;
  logic [1:0]   lookup_word;
  logic         result_valid;
  logic [1:0]   result_kind;
  logic         result_way;
  logic [1:0]   result_entry;
  logic         result_word_valid;
  logic [63:0]  result_word;
  logic         beat_read_valid;
  logic         beat_read_ready;
  logic [7:0]   beat_read_set;
  logic         beat_read_way;
  logic [1:0]   beat_read_word;
  logic [63:0]  beat_read_data;
  logic         pin_release;
  logic [7:0]   pin_release_set;
  logic         pin_release_way;
  logic [7:0]   entry_block_done;
  logic [7:0]   entry_block_error;
  logic [1:0]   entry_read_entry;
  logic [1:0]   entry_read_word;
  logic [63:0]  entry_read_data;
  logic         reader_done;
  logic [1:0]   reader_done_entry;
  logic         engine_out_valid;
  logic [2:0]   engine_out_tag;
  logic [127:0] engine_out_data;

  axi_read dut (.*);

  always #3.571 clk = ~clk;

  // Plaintext of a line word, known to every stand-in
  function automatic logic [63:0] plain(input logic [18:0] line, input logic [1:0] word);
    plain = {line, word, 3'b101, 8'hC3 ^ line[7:0], 13'(line * 3), word, 17'(line * 11 + 32'(word) * 5)};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Expected segments and beats

  typedef struct {
    int          line;
    int          first_word;
    bit          unsupported;
    int          kind;
    int          way;
    int          entry;
    bit [1:0]    block_error;
    bit          resolved;
  } segment_rec;

  typedef struct {
    int          segment;
    int          word;
    bit          last;
    int          id;
  } beat_rec;

  segment_rec segments [$];
  beat_rec    beats [$];
  int         lookup_next = 0;     // next segment to be looked up
  int         result_next = 0;     // next looked-up segment to get a result
  int         errors = 0;
  int         cycle = 0;
  int         beats_seen = 0;
  int         ar_full_cycles = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // AXI4 beat addresses, written from the specification
  task automatic expect_burst(input int id, input int address, input int length, input int size, input int burst);
    int count = length + 1;
    int bytes = 1 << size;
    bit bad = (burst == 3) || (size > 3) || (burst == WRAP && !(count == 2 || count == 4 || count == 8 || count == 16));
    int aligned = address & ~(bytes - 1);
    int window = count * bytes;
    int boundary = aligned & ~(window - 1);
    int current;
    int previous_line = -1;
    segment_rec s;
    beat_rec b;
    if (bad) begin
      s = '{line: address >> 5, first_word: 0, unsupported: 1, kind: ERROR, way: 0, entry: 0, block_error: 0, resolved: 1};
      segments.push_back(s);
      for (int n = 0; n < count; n++) begin
        b = '{segment: segments.size() - 1, word: 0, last: n == count - 1, id: id};
        beats.push_back(b);
      end
      return;
    end
    for (int n = 0; n < count; n++) begin
      if (burst == FIXED) begin
        current = address;
      end else if (burst == INCR) begin
        current = (n == 0) ? address : ((aligned + n * bytes) & 24'hFFFFFF);
      end else begin
        current = boundary + ((aligned - boundary + n * bytes) % window);
      end
      if ((current >> 5) != previous_line) begin
        s = '{line: current >> 5, first_word: (current >> 3) & 3, unsupported: 0, kind: 0, way: 0, entry: 0, block_error: 0, resolved: 0};
        segments.push_back(s);
        previous_line = current >> 5;
      end
      b = '{segment: segments.size() - 1, word: (current >> 3) & 3, last: n == count - 1, id: id};
      beats.push_back(b);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stimulus knobs

  int  ready_percent = 100;
  int  rready_percent = 100;
  int  result_delay_max = 0;
  int  word_valid_percent = 100;
  int  kind_mode = -1;           // -1 random, else forced kind
  int  engine_delay_max = 20;
  int  error_percent = 10;
  bit  quiet_engine = 1'b0;

  // ---------------------------------------------------------------------------------------------
  // AR driver

  typedef struct {
    int id;
    int address;
    int length;
    int size;
    int burst;
  } request_rec;

  request_rec requests [$];
  int ar_handshake_cycle = -1;

  always @(posedge clk) begin
    request_rec r;
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else begin
      if (axi_arvalid && !axi_arready) begin
        ar_full_cycles++;
      end
      if (axi_arvalid && axi_arready) begin
        expect_burst(axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        ar_handshake_cycle <= cycle;
        void'(requests.pop_front());
      end
      if (!axi_arvalid || axi_arready) begin
        if (requests.size() > 0) begin
          r = requests[0];
          axi_arvalid <= 1'b1;
          axi_arid <= 8'(r.id);
          axi_araddr <= 24'(r.address);
          axi_arlen <= 8'(r.length);
          axi_arsize <= 3'(r.size);
          axi_arburst <= 2'(r.burst);
        end else begin
          axi_arvalid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Cache stand-in: lookups, results, pins and beat reads

  int   due [$];                 // result times of accepted lookups
  int   pins [256][2];
  int   pin_line [256][2];
  int   hit_order [$];           // {set, way} of HIT results, in order
  logic [63:0] read_pipe;
  bit   read_pipe_valid;

  // Fill buffer stand-in
  bit       entry_live [4];
  int       entry_line [4];
  int       entry_readers [4];
  bit [1:0] entry_errors [4];
  bit [1:0] entry_done_bits [4];
  int       entry_due [4][2];
  int       entry_order [$];     // entries of ENTRY results, in order
  int       engine_busy_until = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_ready <= 1'b0;
      beat_read_ready <= 1'b0;
    end else begin
      lookup_ready <= ($urandom_range(99) < ready_percent);
      beat_read_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  function automatic int pick_free_entry();
    for (int e = 0; e < 4; e++) begin
      if (!entry_live[e]) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic int find_entry(input int line);
    for (int e = 0; e < 4; e++) begin
      if (entry_live[e] && entry_line[e] == line) begin
        return e;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      engine_out_valid <= 1'b0;
      read_pipe_valid <= 1'b0;
      entry_block_done <= 8'h00;
      entry_block_error <= 8'h00;
    end else begin
      int s;
      int set;
      int way;
      int kind;
      int e;
      int first_block;
      int start;

      // Lookup handshake
      if (lookup_valid && lookup_ready) begin
        if (lookup_next >= segments.size()) begin
          fail("lookup with no expected segment");
        end else begin
          while (segments[lookup_next].unsupported) begin
            lookup_next++;
          end
          if (lookup_line != 19'(segments[lookup_next].line) || lookup_word != 2'(segments[lookup_next].first_word)) begin
            fail($sformatf("lookup line %h word %0d, expected line %h word %0d", lookup_line, lookup_word, segments[lookup_next].line, segments[lookup_next].first_word));
          end
          lookup_next++;
          due.push_back(((due.size() > 0) ? ((due[$] > cycle + 1) ? due[$] : cycle + 1) : cycle + 1) + $urandom_range(result_delay_max));
        end
      end

      // Result
      result_valid <= 1'b0;
      result_word_valid <= 1'b0;
      if (due.size() > 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        while (segments[result_next].unsupported) begin
          result_next++;
        end
        s = result_next;
        result_next++;
        set = segments[s].line & 255;
        way = $urandom_range(1);
        kind = (kind_mode >= 0) ? kind_mode : $urandom_range(2);
        if (kind == HIT && pins[set][way] != 0 && pin_line[set][way] != segments[s].line) begin
          kind = ERROR;
        end
        e = find_entry(segments[s].line);
        if (kind == ENTRY && e < 0) begin
          e = pick_free_entry();
          if (e < 0) begin
            kind = ERROR;
          end else begin
            first_block = segments[s].first_word >> 1;
            start = cycle + 1 + $urandom_range(engine_delay_max);
            entry_live[e] = 1'b1;
            entry_line[e] = segments[s].line;
            entry_readers[e] = 0;
            entry_errors[e] = {$urandom_range(99) < error_percent, $urandom_range(99) < error_percent};
            entry_done_bits[e] = 2'b00;
            if (start < engine_busy_until) begin
              start = engine_busy_until;
            end
            entry_due[e][first_block] = start;
            entry_due[e][1 - first_block] = start + 11;
            engine_busy_until = start + 12;
            entry_block_done[2 * e] <= 1'b0;
            entry_block_done[2 * e + 1] <= 1'b0;
            entry_block_error[2 * e] <= entry_errors[e][0];
            entry_block_error[2 * e + 1] <= entry_errors[e][1];
          end
        end
        segments[s].kind = kind;
        segments[s].resolved = 1'b1;
        result_valid <= 1'b1;
        result_kind <= 2'(kind);
        result_way <= 1'(way);
        result_entry <= 2'(e);
        if (kind == HIT) begin
          pins[set][way]++;
          pin_line[set][way] = segments[s].line;
          hit_order.push_back(2 * set + way);
          segments[s].way = way;
          result_word_valid <= ($urandom_range(99) < word_valid_percent);
          result_word <= plain(19'(segments[s].line), 2'(segments[s].first_word));
        end else if (kind == ENTRY) begin
          entry_readers[e]++;
          entry_order.push_back(e);
          segments[s].entry = e;
          segments[s].block_error = entry_errors[e];
        end
      end

      // Beat reads, data two cycles after the request
      read_pipe_valid <= 1'b0;
      if (beat_read_valid && beat_read_ready) begin
        if (pins[beat_read_set][beat_read_way] == 0) begin
          fail($sformatf("beat read of set %h way %0d, which is not pinned", beat_read_set, beat_read_way));
        end
        read_pipe_valid <= 1'b1;
        read_pipe <= plain(19'(pin_line[beat_read_set][beat_read_way]), beat_read_word);
      end
      beat_read_data <= read_pipe_valid ? read_pipe : {$urandom, $urandom};

      // Pin release
      if (pin_release) begin
        if (hit_order.size() == 0 || hit_order[0] != 2 * pin_release_set + pin_release_way) begin
          fail($sformatf("pin release of set %h way %0d out of order", pin_release_set, pin_release_way));
        end else begin
          void'(hit_order.pop_front());
          pins[pin_release_set][pin_release_way]--;
        end
      end

      // Engine output and write-back
      engine_out_valid <= 1'b0;
      if (!quiet_engine) begin
        engine_out_data <= {$urandom, $urandom, $urandom, $urandom};
      end
      for (int i = 0; i < 4; i++) begin
        for (int b = 0; b < 2; b++) begin
          if (entry_live[i] && !entry_done_bits[i][b] && entry_due[i][b] == cycle) begin
            engine_out_valid <= 1'b1;
            engine_out_tag <= 3'(2 * i + b);
            engine_out_data <= entry_errors[i][b] ? {$urandom, $urandom, $urandom, $urandom} : {plain(19'(entry_line[i]), 2'(2 * b + 1)), plain(19'(entry_line[i]), 2'(2 * b))};
          end
          if (entry_live[i] && !entry_done_bits[i][b] && entry_due[i][b] == cycle - 1) begin
            entry_done_bits[i][b] = 1'b1;
            entry_block_done[2 * i + b] <= 1'b1;
          end
        end
      end

      // Reader done and entry retirement
      if (reader_done) begin
        if (entry_order.size() == 0 || entry_order[0] != int'(reader_done_entry)) begin
          fail($sformatf("reader done for entry %0d out of order", reader_done_entry));
        end else begin
          void'(entry_order.pop_front());
          entry_readers[reader_done_entry]--;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (entry_live[i] && entry_done_bits[i] == 2'b11 && entry_readers[i] == 0) begin
          entry_live[i] = 1'b0;
        end
      end
    end
  end

  // Entry word read port
  always_comb begin
    entry_read_data = {$urandom, $urandom};
    if (entry_done_bits[entry_read_entry][entry_read_word[1]]) begin
      entry_read_data = plain(19'(entry_line[entry_read_entry]), entry_read_word);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // R checker

  logic        hold_valid;
  logic [7:0]  hold_id;
  logic [63:0] hold_data;
  logic [1:0]  hold_resp;
  logic        hold_last;
  int          first_r_cycle = -1;
  int          last_r_cycle = -1;
  int          engine_cycle = -1;

  always @(posedge clk) begin
    beat_rec b;
    segment_rec s;
    bit error;
    logic [63:0] data;
    if (!rst_n) begin
      axi_rready <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      axi_rready <= ($urandom_range(99) < rready_percent);

      // Stable until taken
      if (hold_valid && (!axi_rvalid || axi_rid != hold_id || axi_rdata != hold_data || axi_rresp != hold_resp || axi_rlast != hold_last)) begin
        fail("R changed before it was taken");
      end
      hold_valid <= axi_rvalid && !axi_rready;
      hold_id <= axi_rid;
      hold_data <= axi_rdata;
      hold_resp <= axi_rresp;
      hold_last <= axi_rlast;

      if (engine_out_valid && engine_cycle < 0) begin
        engine_cycle <= cycle;
      end

      if (axi_rvalid && axi_rready) begin
        if (first_r_cycle < 0) begin
          first_r_cycle <= cycle;
        end
        last_r_cycle <= cycle;
        if (beats.size() == 0) begin
          fail("R beat with none expected");
        end else begin
          b = beats.pop_front();
          s = segments[b.segment];
          error = s.unsupported || (s.kind == ERROR) || (s.kind == ENTRY && s.block_error[b.word >> 1]);
          data = error ? 64'h0 : plain(19'(s.line), 2'(b.word));
          if (!s.resolved) begin
            fail("R beat before its lookup result");
          end
          if (axi_rid != 8'(b.id) || axi_rlast != b.last || axi_rresp != (error ? 2'b10 : 2'b00) || axi_rdata != data) begin
            fail($sformatf("R beat id %h last %0d resp %0d data %h, expected id %h last %0d resp %0d data %h (line %h word %0d kind %0d)",
                           axi_rid, axi_rlast, axi_rresp, axi_rdata, b.id, b.last, error ? 2 : 0, data, s.line, b.word, s.kind));
          end
          beats_seen++;
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Runs

  task automatic add_request(input int address, input int length, input int size, input int burst);
    request_rec r;
    r = '{id: $urandom_range(255), address: address & 24'hFFFFFF, length: length, size: size, burst: burst};
    requests.push_back(r);
  endtask

  task automatic drain(input int limit);
    int start = cycle;
    while ((requests.size() != 0 || beats.size() != 0 || axi_arvalid) && cycle - start < limit) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (beats.size() != 0 || requests.size() != 0) begin
      fail($sformatf("%0d beats and %0d requests still outstanding", beats.size(), requests.size()));
    end
  endtask

  task automatic random_request();
    int pick = $urandom_range(99);
    int burst = (pick < 40) ? INCR : (pick < 70) ? WRAP : (pick < 92) ? FIXED : 3;
    int size = ($urandom_range(19) == 0) ? 4 + $urandom_range(3) : $urandom_range(3);
    int length;
    int address = $urandom;
    if ($urandom_range(9) == 0) begin
      address = 24'hFFFFFF - $urandom_range(255);
    end
    case ($urandom_range(3))
      0: length = 0;
      1: length = $urandom_range(1, 15);
      2: length = (burst == WRAP) ? 15 : $urandom_range(16, 255);
      default: length = (burst == WRAP) ? (($urandom_range(3) == 0) ? $urandom_range(255) : (2 << $urandom_range(3)) - 1) : $urandom_range(255);
    endcase
    add_request(address, length, size, burst);
  endtask

  initial begin
    int hit_latency;
    int miss_latency;
    int count;

    axi_arvalid = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    if (axi_arready !== 1'b0) begin
      fail("ARREADY high in reset");
    end
    repeat (4) @(posedge clk);

    // Hit latency: 8-byte INCR 4 at an idle queue
    kind_mode = HIT;
    first_r_cycle = -1;
    add_request(24'h012340, 3, 3, INCR);
    drain(200);
    hit_latency = first_r_cycle - ar_handshake_cycle;
    $display("hit latency %0d cycles (AR handshake to first R handshake), last of 4 beats after %0d", hit_latency, last_r_cycle - ar_handshake_cycle);
    if (hit_latency > 5) begin
      fail("hit latency above 5");
    end

    // Miss latency: critical block 1 (WRAP 4 at 0x18)
    kind_mode = ENTRY;
    error_percent = 0;
    engine_delay_max = 0;
    first_r_cycle = -1;
    engine_cycle = -1;
    add_request(24'h045618, 3, 3, WRAP);
    drain(200);
    // The engine output register loads 11 edges after the last ciphertext beat and one edge before
    // the bench sees out_valid
    miss_latency = 11 + 1 + first_r_cycle - engine_cycle;
    $display("miss latency %0d cycles (last ciphertext beat to R handshake, engine at 11)", miss_latency);
    if (miss_latency != 13) begin
      fail("critical block does not reach R at the edge after the engine output");
    end

    // Every type, size and length class, each kind of lookup result, with stalls
    kind_mode = -1;
    error_percent = 10;
    engine_delay_max = 20;
    for (int round = 0; round < 4; round++) begin
      ready_percent = (round == 0) ? 100 : 60;
      rready_percent = (round < 2) ? 100 : 40;
      result_delay_max = (round == 0) ? 0 : 6;
      word_valid_percent = (round == 3) ? 50 : 90;
      for (int n = 0; n < 600; n++) begin
        random_request();
      end
      drain(400000);
      $display("round %0d done at cycle %0d, %0d beats checked", round, cycle, beats_seen);
    end

    $display("AR held off for %0d cycles", ar_full_cycles);
    if (ar_full_cycles == 0) begin
      fail("AR queue never filled");
    end

    // Each burst type at every size and length up to 16, all hits
    kind_mode = HIT;
    rready_percent = 100;
    ready_percent = 100;
    count = 0;
    for (int burst = 0; burst < 3; burst++) begin
      for (int size = 0; size < 4; size++) begin
        for (int length = 0; length < 16; length++) begin
          add_request($urandom, length, size, burst);
          count++;
        end
      end
    end
    drain(100000);
    $display("%0d directed bursts done, %0d beats checked", count, beats_seen);

    if (errors == 0 && beats_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
