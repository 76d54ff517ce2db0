// Cache control: lookup pipeline, replacement, macro ports and the core state machine.
// A lookup reads both tags at its handshake edge, captures them at the next edge and decides in the cycle
// after, so one lookup at a time sees the tag macros. The decision hits, joins or allocates a fill buffer
// entry, or stalls and is retried here until a resource frees up. The same block schedules the tag port
// (decision, install, walk, lookup), the data macros (install writes before beat reads) and runs the
// enable sequence and the invalidate walk.
module cache_ctrl (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                handshake_rst_n,
  input  logic                scan_en,

  // Control from and to the APB side, synchronized
  input  logic                enable,
  input  logic                invalidate_request,
  output logic                core_enabled,
  output logic                invalidate_done,

  // Key copy into the cipher units
  output logic                key_load,
  input  logic                key_ready,

  // Lookup
  input  logic                lookup_valid,
  output logic                lookup_ready,
  input  logic [18:0]         lookup_line,
  input  logic [1:0]          lookup_word,
  output logic                result_valid,
  output logic [1:0]          result_kind,
  output logic                result_way,
  output logic [1:0]          result_entry,

  // Beat reads
  input  logic                beat_read_valid,
  output logic                beat_read_ready,
  input  logic [7:0]          beat_read_set,
  input  logic                beat_read_way,
  input  logic                beat_read_both,
  input  logic [1:0]          beat_read_word,
  output logic [63:0]         beat_read_data,

  // Pins, and beats of lines looked up while enabled that R has not yet taken
  input  logic                pin_release,
  input  logic                enabled_beats_pending,

  // Fill buffer entries
  input  logic [3:0]          entry_live,
  input  logic [3:0][18:0]    entry_line,
  input  logic [3:0]          entry_way,
  input  logic [7:0]          entry_block_error,
  output logic                allocate_valid,
  output logic [1:0]          allocate_entry,
  output logic [18:0]         allocate_line,
  output logic                allocate_way,
  output logic                allocate_block,
  output logic                join_valid,
  output logic [1:0]          join_entry,
  input  logic [3:0]          install_request,
  output logic                install_done,
  output logic [1:0]          install_entry,

  // Engine output register
  input  logic                engine_out_valid,
  input  logic [2:0]          engine_out_tag,

  // Data macros, index {way, block, half}
  output logic [7:0]          data_select,
  output logic [7:0]          data_write,
  output logic [7:0]          data_read,
  output logic [7:0][7:0]     data_address,
  input  logic [7:0][63:0]    data_read_data,

  // Tag macros, index way
  output logic [1:0]          tag_select,
  output logic [1:0]          tag_write,
  output logic [1:0]          tag_read,
  output logic [1:0][7:0]     tag_address,
  output logic [1:0][15:0]    tag_write_data,
  input  logic [1:0][15:0]    tag_read_data
);

  localparam logic [1:0] ResultHit = 2'd0;
  localparam logic [1:0] ResultEntry = 2'd1;
  localparam logic [1:0] ResultError = 2'd2;
  localparam logic [1:0] ResultStall = 2'd3;

  localparam logic [2:0] StateStart = 3'd0;
  localparam logic [2:0] StateDisabled = 3'd1;
  localparam logic [2:0] StateEnabling = 3'd2;
  localparam logic [2:0] StateEnabled = 3'd3;
  localparam logic [2:0] StateDraining = 3'd4;

  localparam logic [1:0] InvalidateIdle = 2'd0;
  localparam logic [1:0] InvalidateWait = 2'd1;
  localparam logic [1:0] InvalidateWalk = 2'd2;

  // Way choice of a beat read, kept with the read until its data is selected
  localparam logic [1:0] ReadWay0 = 2'd0;
  localparam logic [1:0] ReadWay1 = 2'd1;
  localparam logic [1:0] ReadHitWay = 2'd2;
  localparam logic [1:0] ReadCompare = 2'd3;

  // Tag word: valid bit and tag
  localparam int TagValid = 11;

  logic [2:0]   state;
  logic [1:0]   start_count;
  logic         key_wait;
  logic [1:0]   invalidate_state;
  logic         request_seen;
  logic         handshake_live;
  logic         request_restart;
  logic         drain_done;
  logic [7:0]   walk_set;
  logic         enable_walk;
  logic         walk_active;

  // Lookup pipeline
  logic         capture_stage;
  logic         decide_stage;
  logic         retry_pending;
  logic [18:0]  lookup_line_held;
  logic         lookup_block_held;
  logic [7:0]   lookup_set;
  logic         lookup_fire;
  logic         retry_fire;
  logic         tag_port_idle;
  logic         accepting;

  // Captured macro outputs
  logic [1:0][15:0] tag_captured;
  logic [7:0][63:0] data_captured;
  logic             tag_read_done;
  logic             data_read_done;
  logic             tag_capture_clk;
  logic             data_capture_clk;

  // Decision
  logic [1:0]   way_hit;
  logic         hit;
  logic         hit_way;
  logic [3:0]   entry_match;
  logic         joining;
  logic [1:0]   match_entry;
  logic         free_found;
  logic [1:0]   free_entry;
  logic [1:0]   way_held;
  logic [1:0]   way_pinned;
  logic [1:0]   victim_ok;
  logic         lru_way;
  logic         victim;
  logic         allocating;
  logic         deciding_hit;
  logic [1:0]   kind;

  // LRU and pins
  logic [255:0] lru;
  logic         lru_update;
  logic [7:0]   lru_update_set;
  logic         lru_update_way;
  logic [7:0]   pin_set [4];
  logic         pin_way [4];
  logic [1:0]   pin_head;
  logic [1:0]   pin_tail;
  logic [2:0]   pin_count;
  logic         hit_way_held;

  // Ports
  logic         install_pending;
  logic         install_fire;
  logic         install_way;
  logic [7:0]   install_set;
  logic         walk_fire;
  logic         decision_write;
  logic         data_install;
  logic [1:0]   data_install_entry;
  logic         data_install_way;
  logic         data_install_block;
  logic         beat_fire;
  logic         lookup_data_read;
  logic [1:0]   read_word;
  logic [1:0]   read_mode;
  logic [1:0]   read1_word;
  logic [1:0]   read1_mode;
  logic [1:0]   read2_word;
  logic [1:0]   read2_mode;
  logic         select_way;

  // Core state machine

  assign enable_walk = (state == StateEnabling) && !key_wait;
  assign walk_active = enable_walk || (invalidate_state == InvalidateWalk);

  // A disable ends only when R has taken every beat of the lines looked up before it
  assign drain_done = (entry_live == 4'h0) && (pin_count == 3'd0) && !enabled_beats_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateStart;
      start_count <= 2'd0;
      key_load <= 1'b0;
      key_wait <= 1'b0;
      core_enabled <= 1'b0;
    end else begin
      key_load <= 1'b0;
      core_enabled <= (state == StateEnabled) || (state == StateDraining);
      case (state)
        StateStart: begin
          start_count <= start_count + 2'd1;
          if (start_count == 2'd3) begin
            state <= StateDisabled;
          end
        end
        StateDisabled: begin
          if (enable) begin
            state <= StateEnabling;
            key_load <= 1'b1;
            key_wait <= 1'b1;
          end
        end
        StateEnabling: begin
          if (!enable) begin
            state <= StateDisabled;
          end else if (key_wait) begin
            key_wait <= !key_ready || key_load;
          end else if (walk_fire && (walk_set == 8'hff)) begin
            state <= StateEnabled;
          end
        end
        StateEnabled: begin
          if (!enable) begin
            state <= StateDraining;
          end
        end
        StateDraining: begin
          if (drain_done) begin
            state <= StateDisabled;
          end
        end
        default: begin
          state <= StateDisabled;
        end
      endcase
    end
  end

  // Invalidate handshake. Either reset clears the request synchronizer and the done toggle, and
  // handshake_live stays low until that reset is released, so a wait or walk in progress starts over.
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      handshake_live <= 1'b0;
    end else begin
      handshake_live <= 1'b1;
    end
  end

  assign request_restart = (invalidate_request != request_seen) || !handshake_live;

  // Invalidate: a change of the request while waiting or walking starts over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalidate_state <= InvalidateIdle;
      request_seen <= 1'b0;
    end else begin
      request_seen <= invalidate_request;
      if ((state == StateDraining) && drain_done) begin
        invalidate_state <= InvalidateIdle;
      end else begin
        case (invalidate_state)
          InvalidateIdle: begin
            if ((invalidate_request != invalidate_done) && ((state == StateEnabled) || (state == StateDraining))) begin
              invalidate_state <= InvalidateWait;
            end
          end
          InvalidateWait: begin
            if (!request_restart && (entry_live == 4'h0)) begin
              invalidate_state <= InvalidateWalk;
            end
          end
          InvalidateWalk: begin
            if (request_restart) begin
              invalidate_state <= InvalidateWait;
            end else if (walk_fire && (walk_set == 8'hff)) begin
              invalidate_state <= InvalidateIdle;
            end
          end
          default: begin
            invalidate_state <= InvalidateIdle;
          end
        endcase
      end
    end
  end

  // Done toggle: at once when the core is not enabled, else at the end of the walk
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      invalidate_done <= 1'b0;
    end else if ((state == StateDraining) && drain_done) begin
      invalidate_done <= invalidate_done;
    end else if (invalidate_state == InvalidateIdle) begin
      if ((invalidate_request != invalidate_done) && (state != StateEnabled) && (state != StateDraining)) begin
        invalidate_done <= invalidate_request;
      end
    end else if ((invalidate_state == InvalidateWalk) && !request_restart && walk_fire && (walk_set == 8'hff)) begin
      invalidate_done <= invalidate_request;
    end
  end

  // Walk counter, shared by the enable sequence and the invalidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_set <= 8'h00;
    end else if (walk_fire) begin
      walk_set <= walk_set + 8'd1;
    end else if (!walk_active) begin
      walk_set <= 8'h00;
    end
  end

  // Tag port schedule: the decision's own write, then install, walk, retry and new lookup. Install and walk
  // writes only go between lookups.

  assign tag_port_idle = !capture_stage && !decide_stage;
  assign accepting = (state == StateDisabled) || (state == StateEnabled) || (state == StateDraining);
  assign install_pending = install_request != 4'h0;

  always_comb begin
    install_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (install_request[e]) begin
        install_entry = 2'(e);
      end
    end
  end

  assign install_fire = tag_port_idle && install_pending;
  assign install_done = install_fire;
  assign install_way = entry_way[install_entry];
  assign install_set = entry_line[install_entry][7:0];
  assign walk_fire = tag_port_idle && !install_pending && walk_active && !((invalidate_state == InvalidateWalk) && request_restart);
  assign retry_fire = tag_port_idle && !install_pending && !walk_active && retry_pending && accepting;

  // The engine output register owns the data macros in its valid cycle, so no lookup or beat read starts then
  assign data_install_entry = engine_out_tag[2:1];
  assign data_install_block = engine_out_tag[0];
  assign data_install_way = entry_way[data_install_entry];
  assign data_install = engine_out_valid && !entry_block_error[engine_out_tag];

  always_comb begin
    lookup_ready = 1'b0;
    if (accepting && !retry_pending && !install_pending && !walk_active && !data_install) begin
      if (tag_port_idle) begin
        lookup_ready = 1'b1;
      end else if (decide_stage) begin
        lookup_ready = (kind != ResultStall) && !allocating;
      end
    end
  end

  assign lookup_fire = lookup_valid && lookup_ready;
  assign lookup_set = lookup_line_held[7:0];
  assign decision_write = decide_stage && allocating;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tag_write[w] = 1'b0;
      tag_address[w] = lookup_line[7:0];
      tag_write_data[w] = 16'h0000;
      if (decision_write) begin
        tag_write[w] = victim == 1'(w);
        tag_address[w] = lookup_set;
      end else if (install_fire) begin
        tag_write[w] = install_way == 1'(w);
        tag_address[w] = install_set;
        tag_write_data[w][TagValid] = 1'b1;
        tag_write_data[w][10:0] = entry_line[install_entry][18:8];
      end else if (walk_fire) begin
        tag_write[w] = 1'b1;
        tag_address[w] = walk_set;
      end else if (retry_fire) begin
        tag_address[w] = lookup_set;
      end
      tag_read[w] = !tag_write[w] && (retry_fire || lookup_valid);
      tag_select[w] = tag_write[w] || tag_read[w];
    end
  end

  // Lookup stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_stage <= 1'b0;
      decide_stage <= 1'b0;
      retry_pending <= 1'b0;
      lookup_line_held <= 19'h0;
      lookup_block_held <= 1'b0;
      tag_read_done <= 1'b0;
    end else begin
      capture_stage <= lookup_fire || retry_fire;
      decide_stage <= capture_stage;
      tag_read_done <= tag_read != 2'b00;
      if (lookup_fire) begin
        lookup_line_held <= lookup_line;
        lookup_block_held <= lookup_word[1];
      end
      if (retry_fire) begin
        retry_pending <= 1'b0;
      end else if (decide_stage) begin
        retry_pending <= kind == ResultStall;
      end
    end
  end

  // Tag capture beside the macro pins
  clock_gate tag_capture_gate (
    .clk       (clk),
    .enable    (tag_read_done),
    .scan_en   (scan_en),
    .gated_clk (tag_capture_clk)
  );

  always_ff @(posedge tag_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_captured <= '0;
    end else begin
      tag_captured <= tag_read_data;
    end
  end

  // Decision

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_hit[w] = tag_captured[w][TagValid] && (tag_captured[w][10:0] == lookup_line_held[18:8]);
    end
  end

  assign hit = way_hit != 2'b00;
  assign hit_way = way_hit[1];

  always_comb begin
    joining = 1'b0;
    match_entry = 2'd0;
    free_found = 1'b0;
    free_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      entry_match[e] = entry_live[e] && (entry_line[e] == lookup_line_held);
      if (entry_match[e]) begin
        joining = 1'b1;
        match_entry = 2'(e);
      end
      if (!entry_live[e]) begin
        free_found = 1'b1;
        free_entry = 2'(e);
      end
    end
  end

  // Victim candidates: no live entry holds the way and no queued hit uses it
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_held[w] = 1'b0;
      way_pinned[w] = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (entry_live[e] && (entry_line[e][7:0] == lookup_set) && (entry_way[e] == 1'(w))) begin
          way_held[w] = 1'b1;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if ((3'(p) < pin_count) && (pin_set[pin_head + 2'(p)] == lookup_set) && (pin_way[pin_head + 2'(p)] == 1'(w))) begin
          way_pinned[w] = 1'b1;
        end
      end
      victim_ok[w] = !way_held[w] && !way_pinned[w];
    end
  end

  // The last update is still in flight to the array, so a lookup of its set takes it from there
  assign lru_way = (lru_update && (lru_update_set == lookup_set)) ? lru_update_way : lru[lookup_set];
  assign victim = victim_ok[lru_way] ? lru_way : !lru_way;

  always_comb begin
    allocating = 1'b0;
    if ((state != StateEnabled) && enable && (state != StateDraining)) begin
      kind = ResultStall;
    end else if (state != StateEnabled) begin
      kind = ResultError;
    end else if (hit) begin
      kind = ResultHit;
    end else if (joining) begin
      kind = ResultEntry;
    end else if (free_found && (victim_ok != 2'b00) && (invalidate_state == InvalidateIdle)) begin
      kind = ResultEntry;
      allocating = 1'b1;
    end else begin
      kind = ResultStall;
    end
  end

  assign deciding_hit = decide_stage && (kind == ResultHit);

  assign result_valid = decide_stage;
  assign result_kind = kind;
  assign result_way = hit_way;
  assign result_entry = allocating ? free_entry : match_entry;

  assign allocate_valid = decide_stage && allocating;
  assign allocate_entry = free_entry;
  assign allocate_line = lookup_line_held;
  assign allocate_way = victim;
  assign allocate_block = lookup_block_held;
  assign join_valid = decide_stage && (state == StateEnabled) && !hit && joining;
  assign join_entry = match_entry;

  // LRU points at the way to replace next. The decision is registered and written one cycle later to
  // keep the set decode of the array out of the decision path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru_update <= 1'b0;
      lru_update_set <= 8'h00;
      lru_update_way <= 1'b0;
      hit_way_held <= 1'b0;
    end else begin
      lru_update <= deciding_hit || allocate_valid;
      if (deciding_hit) begin
        lru_update_set <= lookup_set;
        lru_update_way <= !hit_way;
        hit_way_held <= hit_way;
      end else if (allocate_valid) begin
        lru_update_set <= lookup_set;
        lru_update_way <= !victim;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru <= '0;
    end else if (lru_update) begin
      lru[lru_update_set] <= lru_update_way;
    end
  end

  // Pins of queued hits, released in lookup order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_head <= 2'd0;
      pin_tail <= 2'd0;
      pin_count <= 3'd0;
      for (int p = 0; p < 4; p++) begin
        pin_set[p] <= 8'h00;
        pin_way[p] <= 1'b0;
      end
    end else begin
      if (deciding_hit) begin
        pin_set[pin_tail] <= lookup_set;
        pin_way[pin_tail] <= hit_way;
        pin_tail <= pin_tail + 2'd1;
      end
      if (pin_release) begin
        pin_head <= pin_head + 2'd1;
      end
      pin_count <= pin_count + {2'b0, deciding_hit} - {2'b0, pin_release};
    end
  end

  // Data macros: install write, else a beat read, else the first word of a waiting lookup

  assign beat_read_ready = !data_install;
  assign beat_fire = beat_read_valid && !data_install;
  assign lookup_data_read = lookup_valid && !beat_fire && !data_install;

  always_comb begin
    read_word = lookup_word;
    read_mode = ReadCompare;
    if (beat_fire) begin
      read_word = beat_read_word;
      if (beat_read_both) begin
        read_mode = ReadHitWay;
      end else begin
        read_mode = beat_read_way ? ReadWay1 : ReadWay0;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      data_write[m] = data_install && (m[2] == data_install_way) && (m[1] == data_install_block);
      data_read[m] = !data_install && (beat_fire || lookup_data_read) && (m[1:0] == read_word);
      data_select[m] = data_write[m] || data_read[m];
      if (data_install) begin
        data_address[m] = entry_line[data_install_entry][7:0];
      end else if (beat_fire) begin
        data_address[m] = beat_read_set;
      end else begin
        data_address[m] = lookup_line[7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_read_done <= 1'b0;
      read1_word <= 2'd0;
      read1_mode <= ReadWay0;
      read2_word <= 2'd0;
      read2_mode <= ReadWay0;
    end else begin
      data_read_done <= data_read != 8'h00;
      read1_word <= read_word;
      read1_mode <= read_mode;
      read2_word <= read1_word;
      read2_mode <= read1_mode;
    end
  end

  // Data capture beside the macro pins
  clock_gate data_capture_gate (
    .clk       (clk),
    .enable    (data_read_done),
    .scan_en   (scan_en),
    .gated_clk (data_capture_clk)
  );

  always_ff @(posedge data_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_captured <= '0;
    end else begin
      data_captured <= data_read_data;
    end
  end

  // Way select at capture: a read made ahead of its lookup's decision takes the way that hit
  always_comb begin
    case (read2_mode)
      ReadWay0: select_way = 1'b0;
      ReadWay1: select_way = 1'b1;
      ReadHitWay: select_way = hit_way_held;
      default: select_way = hit_way;
    endcase
  end

  assign beat_read_data = data_captured[{select_way, read2_word}];

endmodule
