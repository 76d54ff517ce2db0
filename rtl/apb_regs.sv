// APB4 register block: CTRL, STATUS and the two write-only keys.
// Every access is decided in the cycle before its access phase, and the read data, PSLVERR and the
// write permission are held in flops through that phase, so no logic sits between the outputs and
// their flops. The port adds no wait state, except to a write that sets INVALIDATE while a core reset
// holds the invalidate handshake (see PREADY below). Register writes happen at the end of the access
// phase through one clock gate per bank (CTRL, and each byte lane of each key).
module apb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         handshake_rst_n,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:2]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         ctrl_enable,
  output logic [127:0] key1,
  output logic [127:0] key2,
  output logic         invalidate_request,

  input  logic         core_enabled,
  input  logic         invalidate_done
);

  // CTRL fields
  localparam int CtrlEnable = 0;
  localparam int CtrlInvalidate = 1;

  logic status_enabled;
  logic done_seen;
  logic status_invalidating;
  logic is_ctrl;
  logic is_status;
  logic is_key1;
  logic is_key2;
  logic known_address;
  logic enable_change;
  logic invalidate_set;
  logic ctrl_refused;
  logic invalidate_wait;
  logic key_refused;
  logic write_refused;
  logic access_error;
  logic setup_phase;
  logic access_done;
  logic [31:0] read_value;
  logic ctrl_write_allowed;
  logic key1_write_allowed;
  logic key2_write_allowed;
  logic [1:0] key_word;
  logic ctrl_clock_enable;
  logic [1:0] settle;
  logic ctrl_clk;

  // Crossings from the core
  sync_bit enabled_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_enabled),
    .q     (status_enabled)
  );

  sync_bit done_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (invalidate_done),
    .q     (done_seen)
  );

  assign status_invalidating = invalidate_request ^ done_seen;

  // Address decode
  assign is_ctrl = apb_paddr == 6'h00;
  assign is_status = apb_paddr == 6'h01;
  assign is_key1 = apb_paddr[7:4] == 4'b0001;
  assign is_key2 = apb_paddr[7:4] == 4'b0010;
  assign known_address = is_ctrl || is_status || is_key1 || is_key2;

  // Refusal rules
  assign enable_change = apb_pstrb[0] && (apb_pwdata[CtrlEnable] != ctrl_enable);
  assign invalidate_set = apb_pstrb[0] && apb_pwdata[CtrlInvalidate];
  assign ctrl_refused = (enable_change && (status_enabled != ctrl_enable)) || (invalidate_set && status_invalidating);
  assign key_refused = ctrl_enable || status_enabled;
  assign write_refused = is_status || ((is_key1 || is_key2) && key_refused) || (is_ctrl && ctrl_refused);
  assign access_error = !known_address || (apb_pwrite && write_refused);

  // Read data; INVALIDATE and the reserved bit 2 read as zero
  always_comb begin
    read_value = 32'h0;
    if (is_ctrl) begin
      read_value[CtrlEnable] = ctrl_enable;
    end
    if (is_status) begin
      read_value[0] = status_enabled;
      read_value[1] = status_invalidating;
    end
  end

  // Access phase outputs
  assign setup_phase = apb_psel && !(apb_penable && apb_pready);
  assign access_done = apb_psel && apb_penable && apb_pready;

  // A write that sets INVALIDATE waits while the APB half of the invalidate handshake is in reset,
  // which a core reset also asserts and which only clk_apb edges release, so that the toggle it
  // writes is never held in reset; any other access and every access after an APB reset alone
  // keep their timing
  assign invalidate_wait = apb_pwrite && is_ctrl && invalidate_set && !handshake_rst_n;

  // PREADY rises only once both synchronizers hold core values, so that the first access after a
  // reset already decides on a true STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      apb_pready <= 1'b0;
      apb_prdata <= 32'h0;
      apb_pslverr <= 1'b0;
      ctrl_write_allowed <= 1'b0;
      key1_write_allowed <= 1'b0;
      key2_write_allowed <= 1'b0;
      key_word <= 2'd0;
    end else begin
      settle <= {settle[0], 1'b1};
      apb_pready <= settle[1] && !(setup_phase && invalidate_wait);
      apb_prdata <= (setup_phase && !apb_pwrite) ? read_value : 32'h0;
      apb_pslverr <= setup_phase && access_error;
      ctrl_write_allowed <= setup_phase && apb_pwrite && is_ctrl && !access_error && apb_pstrb[0];
      key1_write_allowed <= setup_phase && apb_pwrite && is_key1 && !access_error;
      key2_write_allowed <= setup_phase && apb_pwrite && is_key2 && !access_error;
      key_word <= apb_paddr[3:2];
    end
  end

  // CTRL bank
  assign ctrl_clock_enable = access_done && ctrl_write_allowed;

  clock_gate ctrl_gate (
    .clk       (clk),
    .enable    (ctrl_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else begin
      ctrl_enable <= apb_pwdata[CtrlEnable];
    end
  end

  always_ff @(posedge ctrl_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      invalidate_request <= 1'b0;
    end else begin
      invalidate_request <= invalidate_request ^ apb_pwdata[CtrlInvalidate];
    end
  end

  // Key banks, one gate per byte lane so PSTRB needs no hold mux
  for (genvar index = 0; index < 16; index++) begin : key_byte
    logic key1_enable;
    logic key2_enable;
    logic key1_clk;
    logic key2_clk;
    logic [7:0] key1_value;
    logic [7:0] key2_value;

    assign key1_enable = access_done && key1_write_allowed && (key_word == 2'(index / 4)) && apb_pstrb[index % 4];
    assign key2_enable = access_done && key2_write_allowed && (key_word == 2'(index / 4)) && apb_pstrb[index % 4];

    clock_gate key1_gate (
      .clk       (clk),
      .enable    (key1_enable),
      .scan_en   (scan_en),
      .gated_clk (key1_clk)
    );

    clock_gate key2_gate (
      .clk       (clk),
      .enable    (key2_enable),
      .scan_en   (scan_en),
      .gated_clk (key2_clk)
    );

    always_ff @(posedge key1_clk or negedge rst_n) begin
      if (!rst_n) begin
        key1_value <= 8'h00;
      end else begin
        key1_value <= apb_pwdata[8 * (index % 4) +: 8];
      end
    end

    always_ff @(posedge key2_clk or negedge rst_n) begin
      if (!rst_n) begin
        key2_value <= 8'h00;
      end else begin
        key2_value <= apb_pwdata[8 * (index % 4) +: 8];
      end
    end

    assign key1[8 * index +: 8] = key1_value;
    assign key2[8 * index +: 8] = key2_value;
  end

endmodule
