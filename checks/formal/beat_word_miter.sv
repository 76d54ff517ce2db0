// cache_ctrl twice on the same inputs, except that the second copy sees a free beat read word while
// beat_read_valid is low
module beat_word_miter #(
  // Cleared by the self-test, which gives the second copy a free word in every cycle
  parameter bit VALID_WORD = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_rst_n,
  input  logic             scan_en,

  input  logic             enable,
  input  logic             invalidate_request,
  input  logic             key_ready,

  input  logic             lookup_valid,
  input  logic [18:0]      lookup_line,
  input  logic [1:0]       lookup_word,

  input  logic             beat_read_valid,
  input  logic [7:0]       beat_read_set,
  input  logic             beat_read_way,
  input  logic             beat_read_both,
  input  logic [1:0]       beat_read_word,
  input  logic [1:0]       idle_word,
  input  logic             pin_release,
  input  logic             enabled_beats_pending,

  input  logic [3:0]       entry_live,
  input  logic [3:0][18:0] entry_line,
  input  logic [3:0]       entry_way,
  input  logic [7:0]       entry_block_error,
  input  logic [3:0]       install_request,

  input  logic             engine_out_valid,
  input  logic [2:0]       engine_out_tag,

  input  logic [7:0][63:0] data_read_data,
  input  logic [1:0][15:0] tag_read_data
);

  typedef struct packed {
    logic             core_enabled;
    logic             invalidate_done;
    logic             key_load;
    logic             lookup_ready;
    logic             result_valid;
    logic [1:0]       result_kind;
    logic             result_way;
    logic [1:0]       result_entry;
    logic             beat_read_ready;
    logic [63:0]      beat_read_data;
    logic             allocate_valid;
    logic [1:0]       allocate_entry;
    logic [18:0]      allocate_line;
    logic             allocate_way;
    logic             allocate_block;
    logic             join_valid;
    logic [1:0]       join_entry;
    logic             install_done;
    logic [1:0]       install_entry;
    logic [7:0]       data_select;
    logic [7:0]       data_write;
    logic [7:0]       data_read;
    logic [7:0][7:0]  data_address;
    logic [1:0]       tag_select;
    logic [1:0]       tag_write;
    logic [1:0]       tag_read;
    logic [1:0][7:0]  tag_address;
    logic [1:0][15:0] tag_write_data;
  } ports_t;

  ports_t      original_ports;
  ports_t      masked_ports;
  logic [1:0]  masked_word;

  assign masked_word = (VALID_WORD && beat_read_valid) ? beat_read_word : idle_word;

  cache_ctrl original (
    .*,
    .core_enabled    (original_ports.core_enabled),
    .invalidate_done (original_ports.invalidate_done),
    .key_load        (original_ports.key_load),
    .lookup_ready    (original_ports.lookup_ready),
    .result_valid    (original_ports.result_valid),
    .result_kind     (original_ports.result_kind),
    .result_way      (original_ports.result_way),
    .result_entry    (original_ports.result_entry),
    .beat_read_ready (original_ports.beat_read_ready),
    .beat_read_data  (original_ports.beat_read_data),
    .allocate_valid  (original_ports.allocate_valid),
    .allocate_entry  (original_ports.allocate_entry),
    .allocate_line   (original_ports.allocate_line),
    .allocate_way    (original_ports.allocate_way),
    .allocate_block  (original_ports.allocate_block),
    .join_valid      (original_ports.join_valid),
    .join_entry      (original_ports.join_entry),
    .install_done    (original_ports.install_done),
    .install_entry   (original_ports.install_entry),
    .data_select     (original_ports.data_select),
    .data_write      (original_ports.data_write),
    .data_read       (original_ports.data_read),
    .data_address    (original_ports.data_address),
    .tag_select      (original_ports.tag_select),
    .tag_write       (original_ports.tag_write),
    .tag_read        (original_ports.tag_read),
    .tag_address     (original_ports.tag_address),
    .tag_write_data  (original_ports.tag_write_data)
  );

  cache_ctrl masked (
    .*,
    .beat_read_word  (masked_word),
    .core_enabled    (masked_ports.core_enabled),
    .invalidate_done (masked_ports.invalidate_done),
    .key_load        (masked_ports.key_load),
    .lookup_ready    (masked_ports.lookup_ready),
    .result_valid    (masked_ports.result_valid),
    .result_kind     (masked_ports.result_kind),
    .result_way      (masked_ports.result_way),
    .result_entry    (masked_ports.result_entry),
    .beat_read_ready (masked_ports.beat_read_ready),
    .beat_read_data  (masked_ports.beat_read_data),
    .allocate_valid  (masked_ports.allocate_valid),
    .allocate_entry  (masked_ports.allocate_entry),
    .allocate_line   (masked_ports.allocate_line),
    .allocate_way    (masked_ports.allocate_way),
    .allocate_block  (masked_ports.allocate_block),
    .join_valid      (masked_ports.join_valid),
    .join_entry      (masked_ports.join_entry),
    .install_done    (masked_ports.install_done),
    .install_entry   (masked_ports.install_entry),
    .data_select     (masked_ports.data_select),
    .data_write      (masked_ports.data_write),
    .data_read       (masked_ports.data_read),
    .data_address    (masked_ports.data_address),
    .tag_select      (masked_ports.tag_select),
    .tag_write       (masked_ports.tag_write),
    .tag_read        (masked_ports.tag_read),
    .tag_address     (masked_ports.tag_address),
    .tag_write_data  (masked_ports.tag_write_data)
  );

  // Reset with the clock low until the first rising edge
  // The clock-gate latches have no reset, so the clock starts low to open them in both copies
  // before any edge. Until then each copy holds its own power-up value.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !handshake_rst_n && !clk);
    end
  end

  // Ports
  always_comb begin
    same_ports: assert (original_ports == masked_ports);
  end

  // State
  always_comb begin
    assert (original.state == masked.state);
    assert (original.start_count == masked.start_count);
    assert (original.key_wait == masked.key_wait);
    assert (original.invalidate_state == masked.invalidate_state);
    assert (original.request_seen == masked.request_seen);
    assert (original.handshake_live == masked.handshake_live);
    assert (original.walk_set == masked.walk_set);
    assert (original.capture_stage == masked.capture_stage);
    assert (original.decide_stage == masked.decide_stage);
    assert (original.retry_pending == masked.retry_pending);
    assert (original.lookup_line_held == masked.lookup_line_held);
    assert (original.lookup_block_held == masked.lookup_block_held);
    assert (original.tag_read_done == masked.tag_read_done);
    assert (original.tag_captured == masked.tag_captured);
    assert (original.lru_update == masked.lru_update);
    assert (original.lru_update_set == masked.lru_update_set);
    assert (original.lru_update_way == masked.lru_update_way);
    assert (original.hit_way_held == masked.hit_way_held);
    assert (original.lru == masked.lru);
    assert (original.pin_head == masked.pin_head);
    assert (original.pin_tail == masked.pin_tail);
    assert (original.pin_count == masked.pin_count);
    assert (original.pin_set == masked.pin_set);
    assert (original.pin_way == masked.pin_way);
    assert (original.data_read_done == masked.data_read_done);
    assert (original.read1_word == masked.read1_word);
    assert (original.read1_mode == masked.read1_mode);
    assert (original.read2_word == masked.read2_word);
    assert (original.read2_mode == masked.read2_mode);
    assert (original.data_captured == masked.data_captured);
    assert (original.tag_capture_gate.\cell .enable_latched == masked.tag_capture_gate.\cell .enable_latched);
    assert (original.data_capture_gate.\cell .enable_latched == masked.data_capture_gate.\cell .enable_latched);
  end

endmodule
