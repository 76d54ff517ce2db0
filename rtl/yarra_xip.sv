// Yarra-XIP top: XTS-AES-128 decrypting execute-in-place cache
module yarra_xip #(
  parameter int SBOX_COLUMNS = 16
) (
  input  logic        clk_core,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,

  input  logic [7:0]  axi_arid,
  input  logic [23:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arvalid,
  output logic        axi_arready,

  output logic [7:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        flash_req_valid,
  input  logic        flash_req_ready,
  output logic [18:0] flash_req_line,

  input  logic        flash_rsp_valid,
  output logic        flash_rsp_ready,
  input  logic [63:0] flash_rsp_data,
  input  logic        flash_rsp_last,
  input  logic        flash_rsp_error,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:2]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_handshake_rst_in_n;
  logic apb_handshake_rst_in_n;
  logic core_handshake_rst_n;
  logic apb_handshake_rst_n;

  // APB side
  logic         ctrl_enable;
  logic [127:0] key1;
  logic [127:0] key2;
  logic         invalidate_request;
  logic         core_enabled;
  logic         invalidate_done;
  logic         enable_seen;
  logic         invalidate_seen;

  // Lookup and R
  logic         lookup_valid;
  logic         lookup_ready;
  logic [18:0]  lookup_line;
  logic [1:0]   lookup_word;
  logic         result_valid;
  logic [1:0]   result_kind;
  logic         result_way;
  logic [1:0]   result_entry;
  logic         beat_read_valid;
  logic         beat_read_ready;
  logic [7:0]   beat_read_set;
  logic         beat_read_way;
  logic         beat_read_both;
  logic [1:0]   beat_read_word;
  logic [63:0]  beat_read_data;
  logic         pin_release;
  logic         enabled_beats_pending;

  // Entry state from fill_buffer, all from flops; a live entry is any entry not free, and its set is
  // line[7:0]. Block flags are indexed {entry, block}: done is set when the plaintext is in the entry
  // (errors included), error as soon as a beat of the block is flagged
  logic [3:0]        entry_live;
  logic [3:0][18:0]  entry_line;
  logic [3:0]        entry_way;
  logic [7:0]        entry_block_done;
  logic [7:0]        entry_block_error;

  // Entry words and reader count, between axi_read and fill_buffer
  logic [1:0]        entry_read_entry;
  logic [1:0]        entry_read_word;
  logic [63:0]       entry_read_data;
  logic              reader_done;
  logic [1:0]        reader_done_entry;

  // Allocation and join, one-cycle pulses of the lookup decision; cache_ctrl only allocates an entry
  // that is not live
  logic              allocate_valid;
  logic [1:0]        allocate_entry;
  logic [18:0]       allocate_line;
  logic              allocate_way;
  logic              allocate_block;
  logic              join_valid;
  logic [1:0]        join_entry;

  // Install: fill_buffer requests the tag write once both blocks are written without error, and
  // cache_ctrl confirms it with a pulse in the cycle of the write
  logic [3:0]        install_request;
  logic              install_done;
  logic [1:0]        install_entry;

  // Cipher units
  logic         key_load;
  logic         key_ready;
  logic         tweak_in_valid;
  logic         tweak_in_ready;
  logic [18:0]  tweak_in_line;
  logic [1:0]   tweak_in_tag;
  logic         tweak_out_valid;
  logic [127:0] tweak_out_tweak;
  logic [1:0]   tweak_out_tag;
  logic         engine_in_valid;
  logic [127:0] engine_in_data;
  logic [127:0] engine_in_tweak;
  logic [2:0]   engine_in_tag;
  logic         engine_final_round;
  logic         engine_out_valid;
  logic [127:0] engine_out_data;
  logic [2:0]   engine_out_tag;

  // Macros, index {way, block, half} for data and way for tags
  logic [7:0]        data_select;
  logic [7:0]        data_write;
  logic [7:0]        data_read;
  logic [7:0][7:0]   data_address;
  logic [7:0][63:0]  data_read_data;
  logic [1:0]        tag_select;
  logic [1:0]        tag_write;
  logic [1:0]        tag_read;
  logic [1:0][7:0]   tag_address;
  logic [1:0][15:0]  tag_write_data;
  logic [1:0][15:0]  tag_read_data;

  // Chains are stitched after synthesis
  assign scan_out = 9'h000;

  // Reset synchronizers
  reset_sync core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync apb_reset_sync (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // The invalidate request and done toggles are cleared by either reset on both sides, so a reset of
  // one side alone leaves them equal. In scan mode each side takes only its own reset, so that no reset
  // path crosses between the clocks while shifting.
  assign core_handshake_rst_in_n = rst_core_n && (rst_apb_n || scan_mode);
  assign apb_handshake_rst_in_n = rst_apb_n && (rst_core_n || scan_mode);

  reset_sync core_handshake_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (core_handshake_rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_handshake_rst_n)
  );

  reset_sync apb_handshake_reset_sync (
    .clk       (clk_apb),
    .rst_in_n  (apb_handshake_rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_handshake_rst_n)
  );

  // APB registers
  apb_regs apb_regs (
    .clk                (clk_apb),
    .rst_n              (apb_rst_n),
    .handshake_rst_n    (apb_handshake_rst_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .ctrl_enable        (ctrl_enable),
    .key1               (key1),
    .key2               (key2),
    .invalidate_request (invalidate_request),
    .core_enabled       (core_enabled),
    .invalidate_done    (invalidate_done)
  );

  // Crossings into the core; the keys are held while they are copied, so they cross without flops
  sync_bit enable_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (ctrl_enable),
    .q     (enable_seen)
  );

  sync_bit invalidate_sync (
    .clk   (clk_core),
    .rst_n (core_handshake_rst_n),
    .d     (invalidate_request),
    .q     (invalidate_seen)
  );

  // AXI read slave
  axi_read axi_read (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_line       (lookup_line),
    .lookup_word       (lookup_word),
    .result_valid      (result_valid),
    .result_kind       (result_kind),
    .result_way        (result_way),
    .result_entry      (result_entry),
    .beat_read_valid   (beat_read_valid),
    .beat_read_ready   (beat_read_ready),
    .beat_read_set     (beat_read_set),
    .beat_read_way     (beat_read_way),
    .beat_read_both    (beat_read_both),
    .beat_read_word    (beat_read_word),
    .beat_read_data    (beat_read_data),
    .pin_release       (pin_release),
    .enabled_beats_pending (enabled_beats_pending),
    .entry_block_done  (entry_block_done),
    .entry_block_error (entry_block_error),
    .entry_read_entry  (entry_read_entry),
    .entry_read_word   (entry_read_word),
    .entry_read_data   (entry_read_data),
    .reader_done       (reader_done),
    .reader_done_entry (reader_done_entry),
    .engine_out_valid  (engine_out_valid),
    .engine_out_tag    (engine_out_tag),
    .engine_out_data   (engine_out_data)
  );

  // Cache control
  cache_ctrl cache_ctrl (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .handshake_rst_n    (core_handshake_rst_n),
    .scan_en            (scan_en),
    .enable             (enable_seen),
    .invalidate_request (invalidate_seen),
    .core_enabled       (core_enabled),
    .invalidate_done    (invalidate_done),
    .key_load           (key_load),
    .key_ready          (key_ready),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_line        (lookup_line),
    .lookup_word        (lookup_word),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_way         (result_way),
    .result_entry       (result_entry),
    .beat_read_valid    (beat_read_valid),
    .beat_read_ready    (beat_read_ready),
    .beat_read_set      (beat_read_set),
    .beat_read_way      (beat_read_way),
    .beat_read_both     (beat_read_both),
    .beat_read_word     (beat_read_word),
    .beat_read_data     (beat_read_data),
    .pin_release        (pin_release),
    .enabled_beats_pending (enabled_beats_pending),
    .entry_live         (entry_live),
    .entry_line         (entry_line),
    .entry_way          (entry_way),
    .entry_block_error  (entry_block_error),
    .allocate_valid     (allocate_valid),
    .allocate_entry     (allocate_entry),
    .allocate_line      (allocate_line),
    .allocate_way       (allocate_way),
    .allocate_block     (allocate_block),
    .join_valid         (join_valid),
    .join_entry         (join_entry),
    .install_request    (install_request),
    .install_done       (install_done),
    .install_entry      (install_entry),
    .engine_out_valid   (engine_out_valid),
    .engine_out_tag     (engine_out_tag),
    .data_select        (data_select),
    .data_write         (data_write),
    .data_read          (data_read),
    .data_address       (data_address),
    .data_read_data     (data_read_data),
    .tag_select         (tag_select),
    .tag_write          (tag_write),
    .tag_read           (tag_read),
    .tag_address        (tag_address),
    .tag_write_data     (tag_write_data),
    .tag_read_data      (tag_read_data)
  );

  // Fill buffers
  fill_buffer fill_buffer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .flash_req_valid    (flash_req_valid),
    .flash_req_ready    (flash_req_ready),
    .flash_req_line     (flash_req_line),
    .flash_rsp_valid    (flash_rsp_valid),
    .flash_rsp_ready    (flash_rsp_ready),
    .flash_rsp_data     (flash_rsp_data),
    .flash_rsp_last     (flash_rsp_last),
    .flash_rsp_error    (flash_rsp_error),
    .allocate_valid     (allocate_valid),
    .allocate_entry     (allocate_entry),
    .allocate_line      (allocate_line),
    .allocate_way       (allocate_way),
    .allocate_block     (allocate_block),
    .join_valid         (join_valid),
    .join_entry         (join_entry),
    .install_request    (install_request),
    .install_done       (install_done),
    .install_entry      (install_entry),
    .entry_live         (entry_live),
    .entry_line         (entry_line),
    .entry_way          (entry_way),
    .entry_block_done   (entry_block_done),
    .entry_block_error  (entry_block_error),
    .entry_read_entry   (entry_read_entry),
    .entry_read_word    (entry_read_word),
    .entry_read_data    (entry_read_data),
    .reader_done        (reader_done),
    .reader_done_entry  (reader_done_entry),
    .tweak_in_valid     (tweak_in_valid),
    .tweak_in_ready     (tweak_in_ready),
    .tweak_in_line      (tweak_in_line),
    .tweak_in_tag       (tweak_in_tag),
    .tweak_out_valid    (tweak_out_valid),
    .tweak_out_tweak    (tweak_out_tweak),
    .tweak_out_tag      (tweak_out_tag),
    .engine_in_valid    (engine_in_valid),
    .engine_in_data     (engine_in_data),
    .engine_in_tweak    (engine_in_tweak),
    .engine_in_tag      (engine_in_tag),
    .engine_final_round (engine_final_round),
    .engine_out_valid   (engine_out_valid),
    .engine_out_tag     (engine_out_tag),
    .engine_out_data    (engine_out_data)
  );

  // Tweak encryptor, KEY2
  tweak_encrypt #(
    .SBOX_COLUMNS (SBOX_COLUMNS)
  ) tweak_encrypt (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .key_data  (key2),
    .key_load  (key_load),
    .in_valid  (tweak_in_valid),
    .in_ready  (tweak_in_ready),
    .in_line   (tweak_in_line),
    .in_tag    (tweak_in_tag),
    .out_valid (tweak_out_valid),
    .out_tweak (tweak_out_tweak),
    .out_tag   (tweak_out_tag)
  );

  // Decrypt engine, KEY1
  decrypt_engine decrypt_engine (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .key_data    (key1),
    .key_load    (key_load),
    .key_ready   (key_ready),
    .in_valid    (engine_in_valid),
    .in_ready    (),
    .in_data     (engine_in_data),
    .in_tweak    (engine_in_tweak),
    .in_tag      (engine_in_tag),
    .final_round (engine_final_round),
    .out_valid   (engine_out_valid),
    .out_data    (engine_out_data),
    .out_tag     (engine_out_tag)
  );

  // Data macros, clocked by clk_core directly; half 0 takes the low word of the engine output
  sram_data data_w0_b0_h0 (
    .clk        (clk_core),
    .select     (data_select[0]),
    .write      (data_write[0]),
    .read       (data_read[0]),
    .address    (data_address[0]),
    .write_data (engine_out_data[63:0]),
    .read_data  (data_read_data[0])
  );

  sram_data data_w0_b0_h1 (
    .clk        (clk_core),
    .select     (data_select[1]),
    .write      (data_write[1]),
    .read       (data_read[1]),
    .address    (data_address[1]),
    .write_data (engine_out_data[127:64]),
    .read_data  (data_read_data[1])
  );

  sram_data data_w0_b1_h0 (
    .clk        (clk_core),
    .select     (data_select[2]),
    .write      (data_write[2]),
    .read       (data_read[2]),
    .address    (data_address[2]),
    .write_data (engine_out_data[63:0]),
    .read_data  (data_read_data[2])
  );

  sram_data data_w0_b1_h1 (
    .clk        (clk_core),
    .select     (data_select[3]),
    .write      (data_write[3]),
    .read       (data_read[3]),
    .address    (data_address[3]),
    .write_data (engine_out_data[127:64]),
    .read_data  (data_read_data[3])
  );

  sram_data data_w1_b0_h0 (
    .clk        (clk_core),
    .select     (data_select[4]),
    .write      (data_write[4]),
    .read       (data_read[4]),
    .address    (data_address[4]),
    .write_data (engine_out_data[63:0]),
    .read_data  (data_read_data[4])
  );

  sram_data data_w1_b0_h1 (
    .clk        (clk_core),
    .select     (data_select[5]),
    .write      (data_write[5]),
    .read       (data_read[5]),
    .address    (data_address[5]),
    .write_data (engine_out_data[127:64]),
    .read_data  (data_read_data[5])
  );

  sram_data data_w1_b1_h0 (
    .clk        (clk_core),
    .select     (data_select[6]),
    .write      (data_write[6]),
    .read       (data_read[6]),
    .address    (data_address[6]),
    .write_data (engine_out_data[63:0]),
    .read_data  (data_read_data[6])
  );

  sram_data data_w1_b1_h1 (
    .clk        (clk_core),
    .select     (data_select[7]),
    .write      (data_write[7]),
    .read       (data_read[7]),
    .address    (data_address[7]),
    .write_data (engine_out_data[127:64]),
    .read_data  (data_read_data[7])
  );

  // Tag macros
  sram_tag tag_w0 (
    .clk        (clk_core),
    .select     (tag_select[0]),
    .write      (tag_write[0]),
    .read       (tag_read[0]),
    .address    (tag_address[0]),
    .write_data (tag_write_data[0]),
    .read_data  (tag_read_data[0])
  );

  sram_tag tag_w1 (
    .clk        (clk_core),
    .select     (tag_select[1]),
    .write      (tag_write[1]),
    .read       (tag_read[1]),
    .address    (tag_address[1]),
    .write_data (tag_write_data[1]),
    .read_data  (tag_read_data[1])
  );

endmodule
