// AXI4 read slave: AR queue, burst splitter and R beat sequencer.
// Bursts are cut in AR order into segments (the beats of a burst inside one line). Each segment is looked
// up in cache_ctrl and then waits in a queue of four until R has sent it. We serve the oldest segment beat
// by beat from the cache read port, the fill buffer entry or the engine output register, and start a beat
// only when the skid behind the R register has room for it and for every cache read still in flight.
// While the oldest segment is still being looked up we already read its beats in both ways, so a hit
// streams one beat per cycle; a result other than HIT drops those reads and rewinds the segment.
module axi_read (
  input  logic         clk,
  input  logic         rst_n,

  // AXI read address
  input  logic [7:0]   axi_arid,
  input  logic [23:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  // AXI read data
  output logic [7:0]   axi_rid,
  output logic [63:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // Lookup request, valid/ready, fields from flops; tags and first word are read at the handshake edge
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [18:0]  lookup_line,
  output logic [1:0]   lookup_word,

  // Lookup decision, one pulse per decision in the cycle after the tag capture, no ready. Kinds are
  // HIT 0, ENTRY 1, ERROR 2 and STALL 3; a STALL keeps the segment, cache_ctrl retries it by itself and
  // no other lookup is accepted before its next decision
  input  logic         result_valid,
  input  logic [1:0]   result_kind,
  input  logic         result_way,
  input  logic [1:0]   result_entry,

  // Cache beat read, valid/ready with ready independent of valid; data in the second cycle after the
  // request cycle (handshake at edge E, registered here at edge E+2). A read with beat_read_both set
  // reads both ways and returns the way of the segment under lookup. When no beat read is taken at a
  // lookup handshake edge, beat_read_data carries that lookup's first word of the way that hits
  output logic         beat_read_valid,
  input  logic         beat_read_ready,
  output logic [7:0]   beat_read_set,
  output logic         beat_read_way,
  output logic         beat_read_both,
  output logic [1:0]   beat_read_word,
  input  logic [63:0]  beat_read_data,

  // Pin release, one pulse from a flop per HIT segment in lookup order, after its last read is accepted
  output logic         pin_release,
  // Beats of HIT and ENTRY segments that have left the segment queue but are not yet taken on R
  output logic         enabled_beats_pending,

  // Fill buffer blocks, index {entry, block}; done means plaintext stored or error known, error is valid
  // from the block's engine output on, and both clear when the entry is allocated
  input  logic [7:0]   entry_block_done,
  input  logic [7:0]   entry_block_error,
  // Entry word read, combinational
  output logic [1:0]   entry_read_entry,
  output logic [1:0]   entry_read_word,
  input  logic [63:0]  entry_read_data,

  // Reader done, one pulse from a flop per ENTRY segment after its last beat is taken
  output logic         reader_done,
  output logic [1:0]   reader_done_entry,

  // Engine output register, used in its out_valid cycle only
  input  logic         engine_out_valid,
  input  logic [2:0]   engine_out_tag,
  input  logic [127:0] engine_out_data
);

  localparam logic [1:0] BurstFixed = 2'd0;
  localparam logic [1:0] BurstIncr = 2'd1;
  localparam logic [1:0] BurstWrap = 2'd2;

  localparam logic [1:0] ResultHit = 2'd0;
  localparam logic [1:0] ResultEntry = 2'd1;
  localparam logic [1:0] ResultError = 2'd2;
  localparam logic [1:0] ResultStall = 2'd3;

  typedef struct packed {
    logic [7:0]  id;
    logic [23:0] address;
    logic [7:0]  length;
    logic [2:0]  size;
    logic [1:0]  burst;
  } burst_t;

  typedef struct packed {
    logic [7:0] id;
    logic [7:0] set;
    logic [4:0] offset;
    logic [1:0] size;
    logic [4:0] mask;
    logic [7:0] count;
    logic       last;
  } segment_t;

  typedef struct packed {
    logic [7:0]  id;
    logic [63:0] data;
    logic        error;
    logic        last;
  } beat_t;

  // AR queue

  burst_t      queue [3];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [1:0]  queue_count;
  logic        ar_fire;
  logic        queue_push;
  logic        queue_pop;
  logic [2:0]  bursts_held;
  logic [2:0]  bursts_next;

  // Splitter state
  logic        split_active;
  logic [7:0]  split_id;
  logic [23:0] split_address;
  logic [7:0]  split_remaining;
  logic [1:0]  split_size;
  logic [1:0]  split_burst;
  logic [6:0]  split_block_mask;
  logic        split_unsupported;
  logic        split_free;
  logic        load_from_queue;
  logic        load_from_port;
  logic        split_load;
  burst_t      source;
  logic [2:0]  source_size_mask;
  logic        source_wrap_length;
  logic        source_unsupported;

  // Current segment
  logic [4:0]  offset;
  logic [4:0]  to_line_end;
  logic        whole_burst;
  logic        segment_last;
  logic [7:0]  segment_count;
  logic [4:0]  segment_mask;
  logic [23:0] next_address;
  logic        segment_space;
  logic        enqueue;
  logic        split_done;

  assign ar_fire = axi_arvalid && axi_arready;

  assign split_free = !split_active || split_done;
  assign load_from_queue = split_free && (queue_count != 2'd0);
  assign load_from_port = split_free && (queue_count == 2'd0) && ar_fire;
  assign split_load = load_from_queue || load_from_port;
  assign queue_push = ar_fire && !load_from_port;
  assign queue_pop = load_from_queue;

  assign bursts_held = {1'b0, queue_count} + {2'b0, split_active};
  assign bursts_next = bursts_held + {2'b0, ar_fire} - {2'b0, split_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 2'd0;
      for (int i = 0; i < 3; i++) begin
        queue[i] <= '0;
      end
    end else begin
      axi_arready <= bursts_next < 3'd4;

      if (queue_push) begin
        queue[queue_write] <= {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end

      if (queue_pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end

      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  // Splitter

  assign source = load_from_queue ? queue[queue_read] : {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

  always_comb begin
    case (source.size[1:0])
      2'd0: source_size_mask = 3'b000;
      2'd1: source_size_mask = 3'b001;
      2'd2: source_size_mask = 3'b011;
      default: source_size_mask = 3'b111;
    endcase
  end

  assign source_wrap_length = (source.length == 8'd1) || (source.length == 8'd3) || (source.length == 8'd7) || (source.length == 8'd15);
  assign source_unsupported = (source.burst == 2'd3) || source.size[2] || ((source.burst == BurstWrap) && !source_wrap_length);

  // Segment of the current address
  assign offset = split_address[4:0];
  assign to_line_end = (5'd31 - offset) >> split_size;
  assign whole_burst = (split_burst == BurstFixed) || split_unsupported || ((split_burst == BurstWrap) && !split_block_mask[5]);
  assign segment_last = whole_burst || (split_remaining <= {3'b0, to_line_end});
  assign segment_count = segment_last ? split_remaining : {3'b0, to_line_end};

  always_comb begin
    case (split_burst)
      BurstFixed: segment_mask = 5'h00;
      BurstIncr: segment_mask = 5'h1f;
      BurstWrap: segment_mask = split_block_mask[4:0];
      default: segment_mask = 5'h00;
    endcase
  end

  // A WRAP burst of 64 bytes or more is line aligned, so it steps whole lines inside its block
  always_comb begin
    next_address = {split_address[23:5] + 19'd1, 5'b0};
    if (split_burst == BurstWrap) begin
      next_address = {split_address[23:7], (split_address[6:5] & ~split_block_mask[6:5]) | ((split_address[6:5] + 2'd1) & split_block_mask[6:5]), 5'b0};
    end
  end

  assign lookup_valid = split_active && !split_unsupported && segment_space;
  assign lookup_line = split_address[23:5];
  assign lookup_word = split_address[4:3];

  assign enqueue = split_active && segment_space && (split_unsupported || lookup_ready);
  assign split_done = enqueue && segment_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_active <= 1'b0;
      split_id <= 8'h00;
      split_address <= 24'h0;
      split_remaining <= 8'h00;
      split_size <= 2'd0;
      split_burst <= 2'd0;
      split_block_mask <= 7'h00;
      split_unsupported <= 1'b0;
    end else begin
      if (split_load) begin
        split_active <= 1'b1;
        split_id <= source.id;
        split_address <= {source.address[23:3], source.address[2:0] & ~source_size_mask};
        split_remaining <= source.length;
        split_size <= source.size[1:0];
        split_burst <= source.burst;
        split_block_mask <= ({3'b0, source.length[3:0]} << source.size[1:0]) | {4'b0, source_size_mask};
        split_unsupported <= source_unsupported;
      end else if (split_done) begin
        split_active <= 1'b0;
      end else if (enqueue) begin
        split_address <= next_address;
        split_remaining <= split_remaining - segment_count - 8'd1;
      end
    end
  end

  // Segment queue

  segment_t    segment [4];
  logic [3:0]  slot_valid;
  logic [3:0]  slot_resolved;
  logic [1:0]  slot_kind [4];
  logic [1:0]  slot_handle [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  target;
  logic        target_found;

  segment_t    current;
  logic        head_valid;
  logic        head_resolved;
  logic [1:0]  head_kind;
  logic [1:0]  head_handle;
  logic [1:0]  head_word;
  logic [1:0]  head_next;
  logic [1:0]  handle_next;
  logic [1:0]  word_next;
  logic        head_hit;
  logic        beat_last;
  logic        beat_rlast;
  logic [2:0]  entry_index;
  logic        entry_done;
  logic        entry_error;
  logic        entry_bypass;
  logic [63:0] bypass_word;
  logic [4:0]  next_offset;

  // Reads ahead of the result
  logic        stalled;
  logic        spec_stepped;
  logic        head_spent;
  logic [4:0]  snapshot_offset;
  logic [7:0]  snapshot_count;
  logic        resolve_now;
  logic        resolve_hit;
  logic        kill;
  logic        spec_killed;
  logic        rewind;
  logic        read_spec;
  logic        queue_empty;
  logic        lookup_read;
  logic [4:0]  split_next_offset;

  // R buffer state
  logic        pending1;
  logic        pending1_spec;
  logic        pending1_last;
  logic [7:0]  pending1_id;
  logic        pending2;
  logic        pending2_spec;
  logic        pending2_last;
  logic [7:0]  pending2_id;
  logic [1:0]  skid_count;
  logic [2:0]  occupancy;
  logic        read_space;
  logic        direct_space;

  // Beat actions
  logic        error_fire;
  logic        read_fire;
  logic        entry_fire;
  logic        direct_fire;
  logic        step;
  logic        step_last;
  logic        segment_end;
  logic        direct_error;
  logic [63:0] direct_data;
  logic        pending2_kept;
  logic        beat_in_valid;
  beat_t       beat_in;

  assign segment_space = !slot_valid[tail];

  // The segment waiting for its decision; lookups are taken one at a time, so there is at most one
  always_comb begin
    target = head;
    target_found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!target_found && slot_valid[head + 2'(i)] && !slot_resolved[head + 2'(i)]) begin
        target = head + 2'(i);
        target_found = 1'b1;
      end
    end
  end

  assign current = segment[head];
  assign head_valid = slot_valid[head];
  assign head_resolved = slot_resolved[head];
  assign head_kind = slot_kind[head];

  assign beat_last = current.count == 8'd0;
  assign beat_rlast = beat_last && current.last;

  function automatic logic [4:0] step_offset(input logic [4:0] start, input logic [1:0] size, input logic [4:0] mask);
    logic [4:0] size_bytes;
    size_bytes = 5'd1 << size;
    return (start & ~mask) | ((start + size_bytes) & mask);
  endfunction

  assign next_offset = step_offset(current.offset, current.size, current.mask);
  assign split_next_offset = step_offset(offset, split_size, segment_mask);

  // Decision of the segment under lookup
  assign resolve_now = result_valid && (result_kind != ResultStall) && target_found;
  assign resolve_hit = resolve_now && (result_kind == ResultHit) && (target == head);
  assign kill = result_valid && (result_kind != ResultHit);
  // A read made ahead in the cycle of a decision other than HIT is dropped and does not step the segment
  assign spec_killed = kill && read_spec && head_valid;
  assign rewind = spec_killed && spec_stepped;

  // Fill buffer block of the beat
  assign entry_index = {head_handle, head_word[1]};
  assign entry_done = entry_block_done[entry_index];
  assign entry_error = entry_block_error[entry_index];
  assign entry_bypass = engine_out_valid && (engine_out_tag == entry_index);
  assign bypass_word = head_word[0] ? engine_out_data[127:64] : engine_out_data[63:0];
  assign entry_read_entry = head_handle;
  assign entry_read_word = head_word;

  // Room for the beat: a cache read lands two cycles late, so it counts the reads in flight, and a
  // direct beat waits until no read is in flight to keep R in order
  assign occupancy = {2'b0, axi_rvalid} + {1'b0, skid_count};
  assign read_space = (occupancy + {2'b0, pending1} + {2'b0, pending2}) < 3'd4;
  assign direct_space = !pending1 && !pending2 && (occupancy < 3'd4);

  // A lookup into an empty queue doubles as the read of its first beat
  assign queue_empty = slot_valid == 4'h0;
  assign lookup_read = enqueue && !split_unsupported && queue_empty && read_space;

  assign head_hit = head_resolved && (head_kind == ResultHit);
  assign read_spec = !head_resolved;
  assign error_fire = head_valid && head_resolved && (head_kind == ResultError) && direct_space;
  assign beat_read_valid = head_valid && !head_spent && read_space && (head_hit || (!head_resolved && !stalled));
  assign read_fire = beat_read_valid && beat_read_ready;
  assign entry_fire = head_valid && head_resolved && (head_kind == ResultEntry) && (entry_done || entry_bypass) && direct_space;

  assign beat_read_set = current.set;
  assign beat_read_way = head_handle[0];
  assign beat_read_both = read_spec;
  assign beat_read_word = head_word;

  assign direct_fire = error_fire || entry_fire;
  assign step = direct_fire || read_fire;
  assign step_last = step && beat_last;
  assign segment_end = (step_last && (head_resolved || resolve_hit)) || (head_spent && resolve_hit);

  always_comb begin
    direct_error = error_fire || (entry_fire && entry_error);
    direct_data = 64'h0;
    if (entry_fire && !entry_error) begin
      direct_data = entry_done ? entry_read_data : bypass_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      slot_valid <= 4'h0;
      slot_resolved <= 4'h0;
      for (int i = 0; i < 4; i++) begin
        segment[i] <= '0;
        slot_kind[i] <= 2'd0;
        slot_handle[i] <= 2'd0;
      end
    end else begin
      if (resolve_now) begin
        slot_resolved[target] <= 1'b1;
        slot_kind[target] <= result_kind;
        slot_handle[target] <= (result_kind == ResultHit) ? {1'b0, result_way} : result_entry;
      end

      if (rewind) begin
        segment[head].offset <= snapshot_offset;
        segment[head].count <= snapshot_count;
      end else if (step && !spec_killed) begin
        segment[head].offset <= next_offset;
        segment[head].count <= current.count - 8'd1;
      end

      if (segment_end) begin
        slot_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end

      if (enqueue) begin
        segment[tail] <= {split_id, split_address[12:5], offset, split_size, segment_mask, segment_count, segment_last};
        if (lookup_read) begin
          segment[tail].offset <= split_next_offset;
          segment[tail].count <= segment_count - 8'd1;
        end
        slot_valid[tail] <= 1'b1;
        slot_resolved[tail] <= split_unsupported;
        slot_kind[tail] <= ResultError;
        tail <= tail + 2'd1;
      end
    end
  end

  // Reads issued before the decision; the snapshot is where the segment restarts after a miss
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stalled <= 1'b0;
      spec_stepped <= 1'b0;
      head_spent <= 1'b0;
      snapshot_offset <= 5'h00;
      snapshot_count <= 8'h00;
    end else begin
      if (result_valid) begin
        stalled <= result_kind == ResultStall;
      end

      if (lookup_read) begin
        spec_stepped <= 1'b1;
        head_spent <= segment_count == 8'd0;
        snapshot_offset <= offset;
        snapshot_count <= segment_count;
      end else if (spec_killed || resolve_hit || segment_end) begin
        spec_stepped <= 1'b0;
        head_spent <= 1'b0;
      end else if (read_fire && read_spec) begin
        spec_stepped <= 1'b1;
        head_spent <= beat_last;
        if (!spec_stepped) begin
          snapshot_offset <= current.offset;
          snapshot_count <= current.count;
        end
      end
    end
  end

  // Copies of the head slot's handle and word. They follow the slot writes above exactly, so the
  // fill buffer's read select and the entry index start from flops instead of the slot muxes.
  assign head_next = segment_end ? head + 2'd1 : head;

  always_comb begin
    handle_next = slot_handle[head_next];
    if (resolve_now && (target == head_next)) begin
      handle_next = (result_kind == ResultHit) ? {1'b0, result_way} : result_entry;
    end
  end

  always_comb begin
    word_next = segment[head_next].offset[4:3];
    if (enqueue && (tail == head_next)) begin
      word_next = lookup_read ? split_next_offset[4:3] : offset[4:3];
    end else if (!segment_end && rewind) begin
      word_next = snapshot_offset[4:3];
    end else if (!segment_end && step && !spec_killed) begin
      word_next = next_offset[4:3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_handle <= 2'd0;
      head_word <= 2'd0;
    end else begin
      head_handle <= handle_next;
      head_word <= word_next;
    end
  end

  // Notifications

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_release <= 1'b0;
      reader_done <= 1'b0;
      reader_done_entry <= 2'd0;
    end else begin
      pin_release <= segment_end && (head_hit || resolve_hit);
      reader_done <= segment_end && entry_fire;
      if (segment_end) begin
        reader_done_entry <= head_handle;
      end
    end
  end
  // R buffer: reads in flight, skid and output register

  beat_t       skid [3];
  logic [2:0]  skid_enabled;
  logic        out_enabled;
  logic        beat_in_enabled;
  logic        out_next_enabled;
  logic [1:0]  skid_read;
  logic [1:0]  skid_write;
  logic        out_free;
  logic        skid_push;
  logic        skid_pop;
  beat_t       out_next;

  // A decision other than HIT drops the reads made ahead of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending1 <= 1'b0;
      pending1_spec <= 1'b0;
      pending1_last <= 1'b0;
      pending1_id <= 8'h00;
      pending2 <= 1'b0;
      pending2_spec <= 1'b0;
      pending2_last <= 1'b0;
      pending2_id <= 8'h00;
    end else begin
      if (lookup_read) begin
        pending1 <= 1'b1;
        pending1_spec <= 1'b1;
        pending1_last <= (segment_count == 8'd0) && segment_last;
        pending1_id <= split_id;
      end else begin
        pending1 <= read_fire && !(read_spec && kill);
        pending1_spec <= read_spec && !resolve_hit;
        pending1_last <= beat_rlast;
        pending1_id <= current.id;
      end
      pending2 <= pending1 && !(pending1_spec && kill);
      pending2_spec <= pending1_spec && !resolve_hit;
      pending2_last <= pending1_last;
      pending2_id <= pending1_id;
    end
  end

  assign pending2_kept = pending2 && !(pending2_spec && kill);
  assign beat_in_valid = direct_fire || pending2_kept;

  always_comb begin
    if (pending2) begin
      beat_in = {pending2_id, beat_read_data, 1'b0, pending2_last};
    end else begin
      beat_in = {current.id, direct_data, direct_error, beat_rlast};
    end
  end

  // A beat of a HIT or ENTRY segment was looked up while the core was enabled; ERROR beats were not
  assign beat_in_enabled = pending2 || entry_fire;

  assign out_free = !axi_rvalid || axi_rready;
  assign skid_pop = out_free && (skid_count != 2'd0);
  assign skid_push = beat_in_valid && !(out_free && (skid_count == 2'd0));
  assign out_next = (skid_count != 2'd0) ? skid[skid_read] : beat_in;
  assign out_next_enabled = (skid_count != 2'd0) ? skid_enabled[skid_read] : beat_in_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_read <= 2'd0;
      skid_write <= 2'd0;
      skid_count <= 2'd0;
      skid_enabled <= 3'b000;
      for (int i = 0; i < 3; i++) begin
        skid[i] <= '0;
      end
    end else begin
      if (skid_pop) begin
        skid_enabled[skid_read] <= 1'b0;
        skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      end

      if (skid_push) begin
        skid[skid_write] <= beat_in;
        skid_enabled[skid_write] <= beat_in_enabled;
        skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      end

      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rid <= 8'h00;
      axi_rdata <= 64'h0;
      axi_rresp <= 2'b00;
      axi_rlast <= 1'b0;
      out_enabled <= 1'b0;
    end else if (out_free) begin
      axi_rvalid <= (skid_count != 2'd0) || beat_in_valid;
      out_enabled <= ((skid_count != 2'd0) || beat_in_valid) && out_next_enabled;
      axi_rid <= out_next.id;
      axi_rdata <= out_next.data;
      axi_rresp <= {out_next.error, 1'b0};
      axi_rlast <= out_next.last;
    end
  end

  assign enabled_beats_pending = (pending1 && !pending1_spec) || (pending2 && !pending2_spec) || (skid_enabled != 3'b000) || (axi_rvalid && out_enabled);

endmodule
