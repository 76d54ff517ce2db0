// axi_read and its mutant side by side on the same inputs, with the ports and the state compared
module mutant_miter #(
  // Cleared by the self-test, so that a mutant fails on a port and not on a lemma it breaks first
  parameter bit LEMMAS = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   axi_arid,
  input  logic [23:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  input  logic         axi_rready,

  input  logic         lookup_ready,
  input  logic         result_valid,
  input  logic [1:0]   result_kind,
  input  logic         result_way,
  input  logic [1:0]   result_entry,

  input  logic         beat_read_ready,
  input  logic [63:0]  beat_read_data,

  input  logic [7:0]   entry_block_done,
  input  logic [7:0]   entry_block_error,
  input  logic [63:0]  entry_read_data,
  input  logic [63:0]  other_entry_read_data,

  input  logic         engine_out_valid,
  input  logic [2:0]   engine_out_tag,
  input  logic [127:0] engine_out_data
);

  localparam logic [1:0] BurstWrap = 2'd2;
  localparam logic [1:0] ResultError = 2'd2;

  // Original
  logic         original_arready;
  logic [7:0]   original_rid;
  logic [63:0]  original_rdata;
  logic [1:0]   original_rresp;
  logic         original_rlast;
  logic         original_rvalid;
  logic         original_lookup_valid;
  logic [18:0]  original_lookup_line;
  logic [1:0]   original_lookup_word;
  logic         original_beat_read_valid;
  logic [7:0]   original_beat_read_set;
  logic         original_beat_read_way;
  logic         original_beat_read_both;
  logic [1:0]   original_beat_read_word;
  logic         original_pin_release;
  logic         original_enabled_beats_pending;
  logic [1:0]   original_entry_read_entry;
  logic [1:0]   original_entry_read_word;
  logic         original_reader_done;
  logic [1:0]   original_reader_done_entry;

  axi_read original (
    .*,
    .axi_arready       (original_arready),
    .axi_rid           (original_rid),
    .axi_rdata         (original_rdata),
    .axi_rresp         (original_rresp),
    .axi_rlast         (original_rlast),
    .axi_rvalid        (original_rvalid),
    .lookup_valid      (original_lookup_valid),
    .lookup_line       (original_lookup_line),
    .lookup_word       (original_lookup_word),
    .beat_read_valid   (original_beat_read_valid),
    .beat_read_set     (original_beat_read_set),
    .beat_read_way     (original_beat_read_way),
    .beat_read_both    (original_beat_read_both),
    .beat_read_word    (original_beat_read_word),
    .pin_release       (original_pin_release),
    .enabled_beats_pending (original_enabled_beats_pending),
    .entry_read_entry  (original_entry_read_entry),
    .entry_read_word   (original_entry_read_word),
    .entry_read_data   (entry_read_data),
    .reader_done       (original_reader_done),
    .reader_done_entry (original_reader_done_entry)
  );

  // Mutant
  logic         mutant_arready;
  logic [7:0]   mutant_rid;
  logic [63:0]  mutant_rdata;
  logic [1:0]   mutant_rresp;
  logic         mutant_rlast;
  logic         mutant_rvalid;
  logic         mutant_lookup_valid;
  logic [18:0]  mutant_lookup_line;
  logic [1:0]   mutant_lookup_word;
  logic         mutant_beat_read_valid;
  logic [7:0]   mutant_beat_read_set;
  logic         mutant_beat_read_way;
  logic         mutant_beat_read_both;
  logic [1:0]   mutant_beat_read_word;
  logic         mutant_pin_release;
  logic         mutant_enabled_beats_pending;
  logic [1:0]   mutant_entry_read_entry;
  logic [1:0]   mutant_entry_read_word;
  logic [63:0]  mutant_entry_read_data;
  logic         mutant_reader_done;
  logic [1:0]   mutant_reader_done_entry;

  axi_read_mutant mutant (
    .*,
    .axi_arready       (mutant_arready),
    .axi_rid           (mutant_rid),
    .axi_rdata         (mutant_rdata),
    .axi_rresp         (mutant_rresp),
    .axi_rlast         (mutant_rlast),
    .axi_rvalid        (mutant_rvalid),
    .lookup_valid      (mutant_lookup_valid),
    .lookup_line       (mutant_lookup_line),
    .lookup_word       (mutant_lookup_word),
    .beat_read_valid   (mutant_beat_read_valid),
    .beat_read_set     (mutant_beat_read_set),
    .beat_read_way     (mutant_beat_read_way),
    .beat_read_both    (mutant_beat_read_both),
    .beat_read_word    (mutant_beat_read_word),
    .pin_release       (mutant_pin_release),
    .enabled_beats_pending (mutant_enabled_beats_pending),
    .entry_read_entry  (mutant_entry_read_entry),
    .entry_read_word   (mutant_entry_read_word),
    .entry_read_data   (mutant_entry_read_data),
    .reader_done       (mutant_reader_done),
    .reader_done_entry (mutant_reader_done_entry)
  );

  // Fill buffer word read
  // The fill buffer returns one word of a table that both copies share, so a copy that selects the
  // same word gets the same data and a copy that selects another word gets a free value.
  assign mutant_entry_read_data =
    ({mutant_entry_read_entry, mutant_entry_read_word} == {original_entry_read_entry, original_entry_read_word})
      ? entry_read_data : other_entry_read_data;

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Ports
  // The beat read word counts only with its valid, because cache_ctrl reads it only then. The word
  // select of the fill buffer is not compared here, since the read mux above carries its effect.
  always_comb begin
    same_arready: assert (original_arready == mutant_arready);
    same_rid: assert (original_rid == mutant_rid);
    same_rdata: assert (original_rdata == mutant_rdata);
    same_rresp: assert (original_rresp == mutant_rresp);
    same_rlast: assert (original_rlast == mutant_rlast);
    same_rvalid: assert (original_rvalid == mutant_rvalid);
    same_lookup_valid: assert (original_lookup_valid == mutant_lookup_valid);
    same_lookup_line: assert (original_lookup_line == mutant_lookup_line);
    same_lookup_word: assert (original_lookup_word == mutant_lookup_word);
    same_beat_read_valid: assert (original_beat_read_valid == mutant_beat_read_valid);
    same_beat_read_set: assert (original_beat_read_set == mutant_beat_read_set);
    same_beat_read_way: assert (original_beat_read_way == mutant_beat_read_way);
    same_beat_read_both: assert (original_beat_read_both == mutant_beat_read_both);
    same_beat_read_word: assert (!original_beat_read_valid || (original_beat_read_word == mutant_beat_read_word));
    same_pin_release: assert (original_pin_release == mutant_pin_release);
    same_enabled_beats_pending: assert (original_enabled_beats_pending == mutant_enabled_beats_pending);
    same_entry_read_entry: assert (original_entry_read_entry == mutant_entry_read_entry);
    same_reader_done: assert (original_reader_done == mutant_reader_done);
    same_reader_done_entry: assert (original_reader_done_entry == mutant_reader_done_entry);
  end

  // State lemmas
  if (LEMMAS) begin : lemmas
    // AR queue and splitter state
    always_comb begin
      assert (original.queue_read == mutant.queue_read);
      assert (original.queue_write == mutant.queue_write);
      assert (original.queue_count == mutant.queue_count);
      assert (original.queue_read != 2'd3);
      assert (original.queue_write != 2'd3);
      assert (original.split_active == mutant.split_active);
      assert (original.split_id == mutant.split_id);
      assert (original.split_address == mutant.split_address);
      assert (original.split_remaining == mutant.split_remaining);
      assert (original.split_size == mutant.split_size);
      assert (original.split_burst == mutant.split_burst);
      assert (original.split_block_mask[6:3] == mutant.split_block_mask[6:3]);
      assert (original.split_block_mask[1:0] == mutant.split_block_mask[1:0]);
      assert (!original.split_block_mask[2] || mutant.split_block_mask[2]);
      assert (original.split_unsupported == mutant.split_unsupported);
      for (int i = 0; i < 3; i++) begin
        assert (original.queue[i] == mutant.queue[i]);
      end
    end

    // A supported WRAP block is a power of two, so a mask without bit 2 has no bits above it either
    always_comb begin
      if ((original.split_burst == BurstWrap) && !original.split_unsupported && !original.split_block_mask[2]) begin
        assert (original.split_block_mask[6:3] == 4'h0);
      end
    end

    // Segment queue
    // A live slot is equal in both copies, or it is a WRAP of 2 or 4 bytes whose mask has gained bit 2
    // in the mutant. There the byte bits of the offset may differ but the word bits may not. A slot
    // resolved as ERROR is left free, since nothing reads its word.
    always_comb begin
      assert (original.head == mutant.head);
      assert (original.tail == mutant.tail);
      assert (original.slot_valid == mutant.slot_valid);
      assert (original.slot_resolved == mutant.slot_resolved);
      for (int i = 0; i < 4; i++) begin
        assert (original.slot_valid[i] == ((2'(i) - original.head < original.tail - original.head)
          || ((original.tail == original.head) && original.slot_valid[original.head])));
      end
      for (int i = 0; i < 4; i++) begin
        assert (original.slot_kind[i] == mutant.slot_kind[i]);
        assert (original.slot_handle[i] == mutant.slot_handle[i]);
        assert (original.segment[i].id == mutant.segment[i].id);
        assert (original.segment[i].set == mutant.segment[i].set);
        assert (original.segment[i].size == mutant.segment[i].size);
        assert (original.segment[i].count == mutant.segment[i].count);
        assert (original.segment[i].last == mutant.segment[i].last);
        assert (original.segment[i].mask[4:3] == mutant.segment[i].mask[4:3]);
        assert (original.segment[i].mask[1:0] == mutant.segment[i].mask[1:0]);
        assert (!original.segment[i].mask[2] || mutant.segment[i].mask[2]);
        if (original.slot_valid[i] && !(original.slot_resolved[i] && (original.slot_kind[i] == ResultError))) begin
          assert ((original.segment[i] == mutant.segment[i])
            || ((original.segment[i].mask[4:2] == 3'b000) && mutant.segment[i].mask[2]
              && (original.segment[i].offset[4:3] == mutant.segment[i].offset[4:3])));
        end
      end
    end

    // Head copies
    always_comb begin
      assert (original.head_word == original.segment[original.head].offset[4:3]);
      assert (mutant.head_word == mutant.segment[mutant.head].offset[4:3]);
      assert (original.head_handle == mutant.head_handle);
    end

    // Reads ahead of the result
    // The snapshot is taken from the head slot, so its byte bits may differ only where the slot's do
    always_comb begin
      assert (original.stalled == mutant.stalled);
      assert (original.spec_stepped == mutant.spec_stepped);
      assert (original.head_spent == mutant.head_spent);
      assert (original.snapshot_count == mutant.snapshot_count);
      assert (original.snapshot_offset[4:3] == mutant.snapshot_offset[4:3]);
      assert (!original.spec_stepped || original.slot_valid[original.head]);
      if (original.spec_stepped && (original.segment[original.head].mask == mutant.segment[mutant.head].mask)) begin
        assert (original.snapshot_offset == mutant.snapshot_offset);
      end
    end

    // R buffer
    always_comb begin
      assert (original.pending1 == mutant.pending1);
      assert (original.pending1_spec == mutant.pending1_spec);
      assert (original.pending1_last == mutant.pending1_last);
      assert (original.pending1_id == mutant.pending1_id);
      assert (original.pending2 == mutant.pending2);
      assert (original.pending2_spec == mutant.pending2_spec);
      assert (original.pending2_last == mutant.pending2_last);
      assert (original.pending2_id == mutant.pending2_id);
      assert (original.skid_read == mutant.skid_read);
      assert (original.skid_write == mutant.skid_write);
      assert (original.skid_count == mutant.skid_count);
      assert (original.skid_read != 2'd3);
      assert (original.skid_write != 2'd3);
      for (int i = 0; i < 3; i++) begin
        assert (original.skid[i] == mutant.skid[i]);
      end
      assert (original.skid_enabled == mutant.skid_enabled);
      assert (original.out_enabled == mutant.out_enabled);
    end
  end

endmodule
