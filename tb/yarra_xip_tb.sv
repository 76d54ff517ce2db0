`timescale 1ns/1ps

// Self-checking top-level testbench of Yarra-XIP
module yarra_xip_tb;
  import xts_ref_pkg::*;
  import bench_pkg::*;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  real core_period = 7.142;
  real apb_phase = 0.0;
  bit apb_clock_run = 1'b1;
  bit apb_clock_parked = 1'b0;

  // AXI read port
  logic [7:0] axi_arid = '0;
  logic [23:0] axi_araddr = '0;
  logic [7:0] axi_arlen = '0;
  logic [2:0] axi_arsize = '0;
  logic [1:0] axi_arburst = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready = 1'b0;

  // Flash ports
  logic flash_req_valid;
  logic flash_req_ready = 1'b0;
  logic [18:0] flash_req_line;
  logic flash_rsp_valid = 1'b0;
  logic flash_rsp_ready;
  logic [63:0] flash_rsp_data = '0;
  logic flash_rsp_last = 1'b0;
  logic flash_rsp_error = 1'b0;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:2] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Scan held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  yarra_xip dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .flash_req_valid(flash_req_valid),
    .flash_req_ready(flash_req_ready),
    .flash_req_line(flash_req_line),
    .flash_rsp_valid(flash_rsp_valid),
    .flash_rsp_ready(flash_rsp_ready),
    .flash_rsp_data(flash_rsp_data),
    .flash_rsp_last(flash_rsp_last),
    .flash_rsp_error(flash_rsp_error),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control

  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  bit run_over = 1'b0;
  real watchdog_us = 2000.0;

  int burst_total = 0;
  int beat_total = 0;
  int fill_total = 0;
  int apb_total = 0;

  bit [63:0] random_state = 64'h243f6a8885a308d3;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (unsigned'(high - low) + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic block_t random_key();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic void finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    $display("SUMMARY %s: %0d bursts, %0d beats, %0d flash lines, %0d APB transfers, %0.1f us, %0d errors",
             test_name, burst_total, beat_total, fill_total, apb_total, $realtime / 1000.0, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_error(string text);
    if (run_over)
      return;
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (error_count >= 20)
      finish_run();
  endfunction

  // Clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    string name;
    int number;
    int hash = 0;
    if ($value$plusargs("test=%s", name))
      hash = name.len();
    for (int i = 0; i < name.len(); i++)
      hash = hash * 31 + name[i];
    if ($value$plusargs("seed=%d", number))
      hash += number * 7;
    // A different clk_apb phase in every run
    apb_phase = 0.137 + real'((hash & 32'h7fffffff) % 197) / 10.0;
    #(apb_phase);
    forever begin
      #10.0 clk_apb = 1'b1;
      #10.0 clk_apb = 1'b0;
      if (!apb_clock_run) begin
        apb_clock_parked = 1'b1;
        wait (apb_clock_run);
        apb_clock_parked = 1'b0;
      end
    end
  end

  // clk_apb stops low after its next falling edge and restarts with a rising edge half a period after
  // the call
  task automatic stop_apb_clock();
    apb_clock_run = 1'b0;
    wait (apb_clock_parked);
  endtask

  task automatic start_apb_clock();
    apb_clock_run = 1'b1;
    wait (!apb_clock_parked);
  endtask

  initial begin
    #1000.0;
    forever begin
      if ($realtime > watchdog_us * 1000.0) begin
        report_error($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
        finish_run();
      end
      #1000.0;
    end
  end

  longint core_cycle = 0;
  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // What the bench knows of the block

  typedef enum int {EN_OFF, EN_ON, EN_UNKNOWN} enable_state_t;
  localparam int INV_IDLE = 0;
  localparam int INV_PENDING = 1;

  // Core enable state for new lookups, and a count of its changes
  enable_state_t en_state = EN_OFF;
  int en_gen = 0;

  // Flash contents and the oldest contents that a newly accepted burst may still return
  int epoch = 0;
  int epoch_floor = 0;
  int enable_floor = 0;
  int invalidate_floor = 0;

  // Register images on the APB side
  bit ctrl_enable = 1'b0;
  bit enable_settled = 1'b1;
  int invalidate_state = INV_IDLE;
  bit invalidate_walk = 1'b0;
  block_t apb_key1 = '0;
  block_t apb_key2 = '0;

  realtime t_enable_write = -1.0;
  realtime t_invalidate_write = -1.0;
  realtime t_status_fresh = 0.0;
  realtime t_invalidate_fresh = 0.0;
  realtime t_core_release = -1.0;
  longint core_release_cycle = 0;
  bit walk_after_core_reset = 1'b0;
  fill_c disable_fills[$];
  fill_c invalidate_fills[$];

  // Keys of the flash image, switched once the old fills are gone
  block_t flash_key1 = '0;
  block_t flash_key2 = '0;
  block_t pending_key1 = '0;
  block_t pending_key2 = '0;
  bit keys_pending = 1'b0;
  int keys_idle = 0;

  // Lines that are certainly cached: requested, without error, no other line of the set requested since
  bit [18:0] shadow_line [bit [7:0]];

  // Flash error injection per line (shots 16'hffff: every fill)
  typedef struct packed {
    bit [3:0] error;
    bit [3:0] flip_last;
    bit [15:0] shots;
  } poison_t;
  poison_t poison [bit [18:0]];

  fill_c fills[$];
  fill_c last_fill [bit [18:0]];
  int fill_count [bit [18:0]];
  bit [1:0] last_fill_error [bit [18:0]];
  bit request_log_on = 1'b0;
  bit requested_lines [bit [18:0]];

  realtime t_disabled_read = -1.0;
  bit drain_reported = 1'b0;

  function automatic void set_enable_state(enable_state_t state);
    en_state = state;
    en_gen++;
  endfunction

  function automatic void shadow_clear();
    shadow_line.delete();
  endfunction

  function automatic void request_key_switch(block_t key1, block_t key2);
    pending_key1 = key1;
    pending_key2 = key2;
    keys_pending = 1'b1;
    keys_idle = 0;
  endfunction

  function automatic string en_name(enable_state_t state);
    case (state)
      EN_OFF: return "disabled";
      EN_ON: return "enabled";
      default: return "changing";
    endcase
  endfunction

  // Resets

  int since_core_release = 0;
  int core_reset_edges = 0;
  int since_apb_release = 0;
  int apb_reset_edges = 0;
  realtime t_core_reset = 0.0;
  realtime t_apb_reset = 0.0;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      since_core_release <= 0;
    else if (since_core_release < 1000000)
      since_core_release <= since_core_release + 1;

  always @(posedge clk_core)
    if (!rst_core_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;

  always @(posedge clk_apb or negedge rst_apb_n)
    if (!rst_apb_n)
      since_apb_release <= 0;
    else if (since_apb_release < 1000000)
      since_apb_release <= since_apb_release + 1;

  always @(posedge clk_apb)
    if (!rst_apb_n)
      apb_reset_edges <= apb_reset_edges + 1;
    else
      apb_reset_edges <= 0;

  burst_c ar_queue[$];
  burst_c outstanding[$];
  burst_c ar_current = null;

  // The bus matrix port and the flash controller are reset with the core
  // Either reset clears the INVALIDATE request on both sides. The APB side's copy is cleared at once, so a
  // STATUS read whose setup phase starts two clk_apb cycles later must show INVALIDATING clear.
  function automatic void invalidate_cleared();
    invalidate_state = INV_IDLE;
    invalidate_walk = 1'b0;
    invalidate_fills.delete();
    t_invalidate_fresh = $realtime + 40.0;
  endfunction

  always @(negedge rst_core_n) begin
    if ($realtime > 0.0) begin
      if (ar_current != null)
        ar_current.flushed = 1'b1;
      ar_current = null;
      foreach (ar_queue[i])
        ar_queue[i].flushed = 1'b1;
      ar_queue.delete();
      foreach (outstanding[i])
        outstanding[i].flushed = 1'b1;
      outstanding.delete();
      foreach (fills[i]) begin
        fills[i].done = 1'b1;
        fills[i].t_done_ns = $realtime;
      end
      fills.delete();
      shadow_clear();
      enable_settled = 1'b0;
      set_enable_state(EN_UNKNOWN);
      t_status_fresh = $realtime + 100.0;
      invalidate_cleared();
      // Judge the outputs at the first clk_core edge after the assertion, on their values from before
      // that edge. In the mutant netlist the synchronizer's clear reaches the outputs only at the next
      // simulator event, and an edge in the same time step as the assertion still shows the old values.
      t_core_reset = $realtime;
      do
        @(posedge clk_core);
      while ($realtime == t_core_reset);
      if (!rst_core_n && (axi_arready || axi_rvalid || flash_req_valid || flash_rsp_ready))
        report_error("core outputs (ARREADY, RVALID, flash_req_valid, flash_rsp_ready) not low at the first clk_core edge after the core reset was asserted");
    end
  end

  always @(posedge rst_core_n) begin
    if ($realtime > 0.0) begin
      t_core_release = $realtime;
      core_release_cycle = core_cycle;
      enable_floor = epoch;
      walk_after_core_reset = ctrl_enable;
      if (!ctrl_enable) begin
        set_enable_state(EN_OFF);
        enable_settled = 1'b1;
      end
      // Reads accepted from the release on wait for the re-enable
      if (ctrl_enable)
        set_enable_state(EN_ON);
    end
  end

  always @(negedge rst_apb_n) begin
    if ($realtime > 0.0) begin
      ctrl_enable = 1'b0;
      apb_key1 = '0;
      apb_key2 = '0;
      enable_settled = 1'b0;
      set_enable_state(EN_UNKNOWN);
      shadow_clear();
      disable_fills = fills;
      invalidate_cleared();
      // First clk_apb edge after the assertion, as for the core reset
      t_apb_reset = $realtime;
      do
        @(posedge clk_apb);
      while ($realtime == t_apb_reset);
      if (!rst_apb_n && apb_pready)
        report_error("PREADY not low at the first clk_apb edge after the APB reset was asserted");
    end
  end

  always @(posedge rst_apb_n) begin
    if ($realtime > 0.0) begin
      t_status_fresh = $realtime + 80.0;
      // The core saw ENABLE fall while the APB side was in reset
      if (!ctrl_enable)
        set_enable_state(EN_OFF);
    end
  end

  // Port behaviour in and right after reset
  int room_history = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n && core_reset_edges >= 1) begin
      if (axi_arready)
        report_error("ARREADY high during core reset");
      if (axi_rvalid)
        report_error("RVALID high during core reset");
      if (flash_req_valid)
        report_error("flash_req_valid high during core reset");
      if (flash_rsp_ready)
        report_error("flash_rsp_ready high during core reset");
    end
    if (rst_core_n && since_core_release < 2) begin
      if (axi_arready)
        report_error($sformatf("ARREADY high in synchronizer cycle %0d after the core reset", since_core_release + 1));
      if (flash_rsp_ready)
        report_error($sformatf("flash_rsp_ready high in synchronizer cycle %0d after the core reset", since_core_release + 1));
    end
    if (rst_core_n && since_core_release >= 4) begin
      if (!flash_rsp_ready)
        report_error("flash_rsp_ready low while the core is out of reset");
      if (!axi_arready && room_history >= 2)
        report_error($sformatf("ARREADY low with %0d bursts outstanding (the AR queue has room)", outstanding.size()));
    end
    if (rst_core_n && outstanding.size() + (axi_arvalid && axi_arready ? 1 : 0) < 4)
      room_history = room_history + 1;
    else
      room_history = 0;
  end

  // AXI read master

  int ar_wait = 0;
  int next_serial = 1;

  function automatic void accept_burst(burst_c b);
    b.accepted = 1'b1;
    b.t_ar = core_cycle;
    b.en_gen = en_gen;
    b.epoch_floor = epoch_floor;
    b.next_beat = 0;
    outstanding.push_back(b);
    burst_total++;
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      axi_arvalid <= 1'b0;
      ar_wait = 0;
    end else begin
      if (axi_arvalid && axi_arready && ar_current != null) begin
        accept_burst(ar_current);
        ar_current = null;
      end
      if (ar_current == null && ar_queue.size() != 0) begin
        if (ar_wait >= ar_queue[0].gap) begin
          ar_current = ar_queue.pop_front();
          ar_wait = 0;
        end else begin
          ar_wait++;
        end
      end
      if (ar_current != null) begin
        axi_arvalid <= 1'b1;
        axi_arid <= ar_current.id;
        axi_araddr <= ar_current.addr;
        axi_arlen <= ar_current.len;
        axi_arsize <= ar_current.size;
        axi_arburst <= ar_current.kind;
      end else begin
        axi_arvalid <= 1'b0;
        axi_arid <= 8'(random_word());
        axi_araddr <= 24'(random_word());
        axi_arlen <= 8'(random_word());
        axi_arsize <= 3'(random_word());
        axi_arburst <= 2'(random_word());
      end
    end
  end

  // R checks
  int rready_percent = 100;
  int rready_low_cycles = 0;
  int hang_limit = 4000;
  int r_idle = 0;
  bit r_hold = 1'b0;
  bit [7:0] r_hold_id = '0;
  bit [63:0] r_hold_data = '0;
  bit [1:0] r_hold_resp = '0;
  bit r_hold_last = 1'b0;
  bit record_line_done = 1'b0;
  longint line_done_cycles[$];

  function automatic bit data_matches(bit [18:0] line, int word, int floor, bit [63:0] data);
    for (int e = floor; e <= epoch; e++)
      if (plain_word(line, word, e) == data)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_beat();
    burst_c b = outstanding[0];
    int n = b.next_beat;
    bit expect_last = n == b.beats() - 1;
    string where = $sformatf("%s beat %0d", b.describe(), n);

    if (n == 0)
      b.t_first_r = core_cycle;
    if (axi_rid != b.id)
      report_error($sformatf("%s: RID expected 0x%02h, got 0x%02h", where, b.id, axi_rid));
    if (axi_rlast != expect_last)
      report_error($sformatf("%s: RLAST expected %0d, got %0d", where, expect_last, axi_rlast));

    if (b.illegal()) begin
      if (axi_rresp != RESP_SLVERR || axi_rdata != 64'h0)
        report_error($sformatf("%s: unsupported request, expected SLVERR with zero data, got resp %0d data 0x%016h",
                               where, axi_rresp, axi_rdata));
    end else begin
      bit [23:0] address = b.beat_address(n);
      bit [18:0] line = address[23:5];
      int word = address[4:3];
      bit block_error = last_fill_error.exists(line) ? last_fill_error[line][word / 2] : 1'b0;
      bit strict = b.en_gen == en_gen && en_state != EN_UNKNOWN;
      bit may_be_off = !strict || en_state == EN_OFF;
      bit may_be_on = !strict || en_state == EN_ON;
      where = $sformatf("%s (line 0x%05h word %0d, core %s)", where, line, word,
                        strict ? en_name(en_state) : "changing");
      if (axi_rresp == RESP_SLVERR) begin
        if (axi_rdata != 64'h0)
          report_error($sformatf("%s: SLVERR beat with data 0x%016h, expected zero", where, axi_rdata));
        else if (!may_be_off && !block_error)
          report_error($sformatf("%s: expected OKAY with 0x%016h, got SLVERR", where,
                                 plain_word(line, word, epoch)));
      end else if (axi_rresp == RESP_OKAY) begin
        if (!may_be_on)
          report_error($sformatf("%s: expected SLVERR (core disabled), got OKAY with 0x%016h", where, axi_rdata));
        else if (block_error)
          report_error($sformatf("%s: expected SLVERR (flash error in this block), got OKAY with 0x%016h",
                                 where, axi_rdata));
        else if (!data_matches(line, word, b.epoch_floor, axi_rdata))
          report_error($sformatf("%s: expected 0x%016h, got 0x%016h", where, plain_word(line, word, epoch),
                                 axi_rdata));
      end else begin
        report_error($sformatf("%s: RRESP %0d is neither OKAY nor SLVERR", where, axi_rresp));
      end
      if (record_line_done && word == 3)
        line_done_cycles.push_back(core_cycle);
    end

    // Every line looked up before ENABLE fell has been returned once STATUS.ENABLED reads 0
    if (t_disabled_read >= 0.0 && $realtime > t_disabled_read && axi_rresp == RESP_OKAY
        && !drain_reported) begin
      drain_reported = 1'b1;
      report_error($sformatf("%s: OKAY beat %0.1f ns after STATUS.ENABLED read 0 (the first such beat since that read)",
                             where, $realtime - t_disabled_read));
    end

    b.resp_log.push_back(axi_rresp);
    b.next_beat++;
    beat_total++;
    if (expect_last || b.next_beat >= b.beats()) begin
      b.t_last_r = core_cycle;
      b.done = 1'b1;
      void'(outstanding.pop_front());
    end
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      axi_rready <= 1'b0;
      r_hold = 1'b0;
      r_idle = 0;
    end else begin
      if (r_hold) begin
        if (!axi_rvalid)
          report_error("RVALID fell before the beat was taken");
        else if (axi_rid != r_hold_id || axi_rdata != r_hold_data || axi_rresp != r_hold_resp || axi_rlast != r_hold_last)
          report_error($sformatf("R outputs changed while RVALID was high and RREADY low (id %02h->%02h data %016h->%016h resp %0d->%0d last %0d->%0d)",
                                 r_hold_id, axi_rid, r_hold_data, axi_rdata, r_hold_resp, axi_rresp, r_hold_last, axi_rlast));
      end

      if (axi_rvalid && outstanding.size() == 0)
        report_error($sformatf("R beat with no burst outstanding (id 0x%02h data 0x%016h resp %0d)", axi_rid, axi_rdata, axi_rresp));
      else if (axi_rvalid && axi_rready)
        check_beat();

      r_hold = axi_rvalid && !axi_rready;
      r_hold_id = axi_rid;
      r_hold_data = axi_rdata;
      r_hold_resp = axi_rresp;
      r_hold_last = axi_rlast;

      if (outstanding.size() != 0 && axi_rready && !axi_rvalid)
        r_idle++;
      else
        r_idle = 0;
      if (r_idle > hang_limit) begin
        report_error($sformatf("no R beat for %0d cycles while %s waits", hang_limit, outstanding[0].describe()));
        finish_run();
      end

      if (rready_low_cycles > 0) begin
        axi_rready <= 1'b0;
        rready_low_cycles--;
      end else begin
        axi_rready <= chance(rready_percent);
      end
    end
  end

  // Flash controller

  localparam int FLASH_RANDOM = 0;
  localparam int FLASH_OFFSETS = 1;
  localparam int FLASH_RATE = 2;

  int flash_mode = FLASH_OFFSETS;
  int flash_offsets[4] = '{12, 13, 14, 15};
  int flash_latency_min = 4;
  int flash_latency_max = 30;
  int flash_gap_max = 6;
  int flash_ready_percent = 100;

  bit flash_req_hold = 1'b0;
  bit [18:0] flash_req_hold_line = '0;
  bit flash_rsp_busy = 1'b0;
  real stream_next = 0.0;

  function automatic bit line_needed(bit [18:0] line);
    foreach (outstanding[i]) begin
      burst_c b = outstanding[i];
      if (!b.illegal())
        for (int n = (i == 0 ? b.next_beat : 0); n < b.beats(); n++)
          if (b.line_of(n) == line)
            return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void accept_request(bit [18:0] line);
    fill_c f = new(line, core_cycle);
    bit [7:0] set_index = line[7:0];

    case (flash_mode)
      FLASH_OFFSETS: begin
        f.latency = flash_offsets[0];
        for (int k = 1; k < 4; k++)
          f.gap[k] = flash_offsets[k] - flash_offsets[k - 1] - 1;
      end
      FLASH_RANDOM: begin
        f.latency = random_range(flash_latency_min, flash_latency_max);
        for (int k = 1; k < 4; k++)
          f.gap[k] = chance(50) ? 0 : random_range(0, flash_gap_max);
      end
      default: begin
        f.latency = 1;
        if (fills.size() == 0 && !flash_rsp_busy)
          stream_next = real'(core_cycle) + 40.0 / core_period;
      end
    endcase

    f.cipher = xts_crypt(flash_key1, flash_key2, 128'(line), plain_line(line, epoch), 1'b0);
    if (poison.exists(line) && poison[line].shots != 0) begin
      f.error = poison[line].error;
      f.flip_last = poison[line].flip_last;
      if (poison[line].shots != 16'hffff)
        poison[line].shots--;
    end
    f.block_error = {|{f.error[3:2], f.flip_last[3:2]}, |{f.error[1:0], f.flip_last[1:0]}};

    if (!line_needed(line))
      report_error($sformatf("flash request for line 0x%05h, which no outstanding burst still reads", line));
    if (en_state == EN_OFF && enable_settled)
      report_error($sformatf("flash request for line 0x%05h while the core is disabled", line));
    if (shadow_line.exists(set_index) && shadow_line[set_index] == line)
      report_error($sformatf("flash request for line 0x%05h, which is cached: it was filled without error and no other line of set 0x%02h was requested since",
                             line, set_index));
    // Only requests made while enabled and with no invalidate pending are certain to be kept
    if (f.block_error == 2'b00 && en_state == EN_ON && invalidate_state == INV_IDLE)
      shadow_line[set_index] = line;
    else
      shadow_line.delete(set_index);

    last_fill_error[line] = f.block_error;
    last_fill[line] = f;
    if (fill_count.exists(line))
      fill_count[line]++;
    else
      fill_count[line] = 1;
    if (request_log_on)
      requested_lines[line] = 1'b1;
    fills.push_back(f);
    fill_total++;
  endfunction

  function automatic bit beat_due(fill_c f);
    longint due = f.beat == 0 ? f.t_req + f.latency : f.t_beat[f.beat - 1] + 1 + f.gap[f.beat];
    if (core_cycle + 1 < due)
      return 1'b0;
    if (flash_mode == FLASH_RATE && real'(core_cycle + 1) < stream_next)
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flash_req_ready <= 1'b0;
      flash_rsp_valid <= 1'b0;
      flash_req_hold = 1'b0;
      flash_rsp_busy = 1'b0;
    end else begin
      if (flash_req_hold && (!flash_req_valid || flash_req_line != flash_req_hold_line))
        report_error($sformatf("flash request for line 0x%05h withdrawn or changed before it was taken", flash_req_hold_line));
      if (flash_req_valid && flash_req_ready)
        accept_request(flash_req_line);
      flash_req_hold = flash_req_valid && !flash_req_ready;
      flash_req_hold_line = flash_req_line;

      if (flash_rsp_busy && flash_rsp_ready) begin
        automatic fill_c f = fills[0];
        f.t_beat[f.beat] = core_cycle;
        f.beat++;
        if (flash_mode == FLASH_RATE) begin
          if (real'(core_cycle) <= stream_next + 1.0)
            stream_next += 40.0 / core_period;
          else
            stream_next = real'(core_cycle) + 40.0 / core_period;
        end
        if (f.beat == 4) begin
          f.done = 1'b1;
          f.t_done_ns = $realtime;
          void'(fills.pop_front());
        end
        flash_rsp_busy = 1'b0;
      end

      if (!flash_rsp_busy && fills.size() != 0 && beat_due(fills[0])) begin
        automatic fill_c f = fills[0];
        flash_rsp_valid <= 1'b1;
        flash_rsp_data <= f.cipher[64 * f.beat +: 64];
        flash_rsp_last <= (f.beat == 3) ^ f.flip_last[f.beat];
        flash_rsp_error <= f.error[f.beat];
        flash_rsp_busy = 1'b1;
      end else if (!flash_rsp_busy) begin
        flash_rsp_valid <= 1'b0;
        flash_rsp_data <= {random_word(), random_word()};
        flash_rsp_last <= random_word() % 2 == 0;
        flash_rsp_error <= random_word() % 2 == 0;
      end

      flash_req_ready <= chance(flash_ready_percent);

      if (keys_pending) begin
        if (fills.size() == 0 && !flash_rsp_busy && !flash_req_valid)
          keys_idle++;
        else
          keys_idle = 0;
        if (keys_idle >= 8) begin
          flash_key1 = pending_key1;
          flash_key2 = pending_key2;
          keys_pending = 1'b0;
        end
      end
    end
  end

  // APB master and register checks

  localparam int REG_CTRL = 'h00;
  localparam int REG_STATUS = 'h04;
  localparam int REG_KEY1 = 'h10;
  localparam int REG_KEY2 = 'h20;

  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERR = 1;
  localparam int EXPECT_ANY = 2;
  localparam int EXPECT_AUTO = 3;


  // A late PREADY is reported once for each APB reset, a late INVALIDATE write once for each core reset
  bit pready_late_reported = 1'b0;
  bit invalidate_late_reported = 1'b0;

  // clk_apb edges since rst_core_n last changed, the first eight with their times. An edge in the same
  // time step as the change is left out, because the synchronizer may not have taken it either.
  int core_release_apb_count = 0;
  realtime core_release_apb_edges[$];
  realtime t_core_change = 0.0;

  always @(rst_core_n) begin
    core_release_apb_count = 0;
    core_release_apb_edges.delete();
    t_core_change = $realtime;
    invalidate_late_reported = 1'b0;
  end

  function automatic int core_release_edge(realtime t);
    foreach (core_release_apb_edges[i])
      if (core_release_apb_edges[i] == t)
        return i + 1;
    return 0;
  endfunction

  function automatic bit invalidate_on_bus();
    return apb_pwrite && apb_paddr == 6'h00 && apb_pstrb[0] && apb_pwdata[1];
  endfunction

  always @(posedge clk_apb) begin
    if (rst_core_n && $realtime > t_core_change) begin
      if (core_release_apb_count < 1000000)
        core_release_apb_count++;
      if (core_release_apb_edges.size() < 8)
        core_release_apb_edges.push_back($realtime);
    end

    if (!rst_apb_n) begin
      pready_late_reported = 1'b0;
      if (apb_reset_edges >= 1 && apb_pready)
        report_error("PREADY high during APB reset");
    end else if (apb_psel && apb_penable) begin
      if (since_apb_release < 2 && apb_pready)
        report_error($sformatf("PREADY high in synchronizer cycle %0d after the APB reset", since_apb_release + 1));

      // INVALIDATE waits while the core reset holds the APB side of the handshake, and at most until
      // its access phase ends at the 4th clk_apb edge after the release
      if (since_apb_release >= 5 && !apb_pready && invalidate_on_bus()) begin
        if (rst_core_n && core_release_apb_count >= 4 && !invalidate_late_reported) begin
          invalidate_late_reported = 1'b1;
          report_error($sformatf("PREADY low at clk_apb edge %0d after the core reset for a CTRL write with INVALIDATE set, which must end at edge 4",
                                 core_release_apb_count));
        end
      end else if (since_apb_release >= 5 && !apb_pready && !pready_late_reported) begin
        pready_late_reported = 1'b1;
        report_error($sformatf("PREADY low in an access phase %0d APB cycles after the APB reset ended (%s of offset 0x%02h)",
                               since_apb_release + 1, apb_pwrite ? "write" : "read", 8'(apb_paddr) << 2));
      end
    end
    if ($realtime > 100.0 && apb_prdata != 32'h0 && !(rst_apb_n && apb_psel && apb_penable && !apb_pwrite && apb_paddr <= 6'd1))
      report_error($sformatf("PRDATA 0x%08h outside the access phase of a CTRL or STATUS read", apb_prdata));
  end

  function automatic bit is_key(int addr);
    return addr >= REG_KEY1 && addr <= REG_KEY2 + 'hc && addr % 4 == 0;
  endfunction

  function automatic bit is_register(int addr);
    return addr == REG_CTRL || addr == REG_STATUS || is_key(addr);
  endfunction

  function automatic string register_name(int addr);
    if (addr == REG_CTRL)
      return "CTRL";
    if (addr == REG_STATUS)
      return "STATUS";
    if (is_key(addr))
      return $sformatf("KEY%0d word %0d", addr < REG_KEY2 ? 1 : 2, (addr / 4) % 4);
    return $sformatf("offset 0x%02h", addr);
  endfunction

  // STATUS.ENABLED cannot be set within a tag walk of the enable write
  function automatic bit status_surely_off();
    return ctrl_enable && t_enable_write >= 0.0 && $realtime < t_enable_write + 250.0 * core_period;
  endfunction

  // STATUS.ENABLED stays set while a fill that started before the disable is in flight
  function automatic bit status_surely_on();
    if (ctrl_enable || enable_settled || $realtime < t_status_fresh)
      return 1'b0;
    foreach (disable_fills[i])
      if (!disable_fills[i].done)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit invalidate_surely_busy();
    return invalidate_state != INV_IDLE && invalidate_walk && $realtime < t_invalidate_write + 250.0 * core_period;
  endfunction

  function automatic int predict_write(int addr, bit [31:0] data, bit [3:0] strb);
    int verdict = EXPECT_OK;
    if (!is_register(addr) || addr == REG_STATUS)
      return EXPECT_ERR;
    if (is_key(addr)) begin
      if (ctrl_enable || status_surely_on())
        return EXPECT_ERR;
      return enable_settled ? EXPECT_OK : EXPECT_ANY;
    end
    if (!strb[0])
      return EXPECT_OK;
    if (data[0] != ctrl_enable) begin
      if (status_surely_off() || status_surely_on())
        return EXPECT_ERR;
      if (!enable_settled)
        verdict = EXPECT_ANY;
    end
    if (data[1]) begin
      if (invalidate_surely_busy())
        return EXPECT_ERR;
      if (invalidate_state != INV_IDLE)
        verdict = EXPECT_ANY;
    end
    return verdict;
  endfunction

  function automatic void apply_write(int addr, bit [31:0] data, bit [3:0] strb, realtime t_end);
    if (is_key(addr)) begin
      int word = (addr / 4) % 4;
      for (int j = 0; j < 4; j++)
        if (strb[j]) begin
          if (addr < REG_KEY2)
            apb_key1[32 * word + 8 * j +: 8] = data[8 * j +: 8];
          else
            apb_key2[32 * word + 8 * j +: 8] = data[8 * j +: 8];
        end
    end else if (addr == REG_CTRL && strb[0]) begin
      if (data[0] != ctrl_enable) begin
        ctrl_enable = data[0];
        enable_settled = 1'b0;
        set_enable_state(EN_UNKNOWN);
        shadow_clear();
        t_disabled_read = -1.0;
        if (data[0]) begin
          t_enable_write = t_end;
          enable_floor = epoch;
          walk_after_core_reset = 1'b0;
          request_key_switch(apb_key1, apb_key2);
        end else begin
          disable_fills = fills;
        end
      end
      if (data[1]) begin
        invalidate_walk = invalidate_state == INV_IDLE && en_state == EN_ON && ctrl_enable && enable_settled;
        invalidate_state = INV_PENDING;
        invalidate_floor = epoch;
        invalidate_fills = fills;
        t_invalidate_write = t_end;
        t_invalidate_fresh = t_end;
        shadow_clear();
      end
    end
  endfunction

  function automatic void observe_status(bit [31:0] data, realtime t_start, realtime t_end);
    bit enabled = data[0];
    bit invalidating = data[1];
    if (data[31:2] != 0)
      report_error($sformatf("STATUS read 0x%08h: unused bits set", data));

    if (t_start >= t_status_fresh) begin
      if (!enabled && !ctrl_enable && t_disabled_read < 0.0) begin
        t_disabled_read = t_end;
        drain_reported = 1'b0;
      end
      if (enabled && ctrl_enable && t_enable_write >= 0.0 && t_end < t_enable_write + 256.0 * core_period)
        report_error($sformatf("STATUS.ENABLED set %0.1f ns after the ENABLE write, sooner than a walk of 256 sets",
                               t_end - t_enable_write));
      if (enabled && walk_after_core_reset && t_end < t_core_release + 256.0 * core_period)
        report_error($sformatf("STATUS.ENABLED set %0.1f ns after the core reset, sooner than a walk of 256 sets",
                               t_end - t_core_release));
      if (!enabled && !ctrl_enable && !enable_settled)
        foreach (disable_fills[i])
          if (!disable_fills[i].done || disable_fills[i].t_done_ns > t_end)
            report_error($sformatf("STATUS.ENABLED clear while the fill of line 0x%05h, requested before the disable, was in flight",
                                   disable_fills[i].line));
      if (enable_settled && enabled != ctrl_enable)
        report_error($sformatf("STATUS.ENABLED reads %0d with CTRL.ENABLE %0d and no change pending", enabled, ctrl_enable));
      if (!enable_settled && enabled == ctrl_enable) begin
        enable_settled = 1'b1;
        disable_fills.delete();
        if (enabled) begin
          // Bursts accepted during a re-enable after a core reset stay held to OKAY
          if (en_state != EN_ON)
            set_enable_state(EN_ON);
          if (enable_floor > epoch_floor)
            epoch_floor = enable_floor;
        end else begin
          set_enable_state(EN_OFF);
        end
      end
    end

    if (t_start >= t_invalidate_fresh) begin
      if (invalidating && invalidate_state == INV_IDLE)
        report_error("STATUS.INVALIDATING set with no INVALIDATE request pending");
      if (!invalidating && invalidate_state != INV_IDLE && t_start > t_invalidate_write) begin
        if (invalidate_walk) begin
          realtime walk_start = t_invalidate_write;
          foreach (invalidate_fills[i])
            if (!invalidate_fills[i].done)
              report_error($sformatf("STATUS.INVALIDATING clear while the fill of line 0x%05h, requested before the INVALIDATE, was in flight",
                                     invalidate_fills[i].line));
            else if (invalidate_fills[i].t_done_ns > walk_start)
              walk_start = invalidate_fills[i].t_done_ns;
          if (t_end < walk_start + 256.0 * core_period)
            report_error($sformatf("STATUS.INVALIDATING clear %0.1f ns after the fills ahead of it, sooner than a walk of 256 sets",
                                   t_end - walk_start));
        end
        invalidate_state = INV_IDLE;
        invalidate_fills.delete();
        if (invalidate_floor > epoch_floor)
          epoch_floor = invalidate_floor;
      end
    end
  endfunction

  // Transfers are queued and served back to back by one master process
  apb_request_c apb_requests[$];
  apb_request_c apb_last = null;

  function automatic void check_transfer(apb_request_c request, int verdict);
    string text = $sformatf("APB %s of %s", request.write ? "write" : "read", register_name(request.addr));
    if (request.write) begin
      if (verdict == EXPECT_OK && request.slverr)
        report_error($sformatf("%s (0x%08h, strobes %04b) refused with PSLVERR, expected it taken",
                               text, request.wdata, request.strb));
      if (verdict == EXPECT_ERR && !request.slverr)
        report_error($sformatf("%s (0x%08h, strobes %04b) taken, expected PSLVERR", text, request.wdata, request.strb));
      if (!request.slverr && is_register(request.addr) && request.addr != REG_STATUS)
        apply_write(request.addr, request.wdata, request.strb, request.t_end);
      return;
    end
    if (request.slverr != !is_register(request.addr))
      report_error($sformatf("%s: PSLVERR %0d, expected %0d", text, request.slverr, !is_register(request.addr)));
    if (request.addr == REG_CTRL) begin
      if (request.rdata != {31'h0, ctrl_enable})
        report_error($sformatf("CTRL read 0x%08h, expected 0x%08h", request.rdata, {31'h0, ctrl_enable}));
    end else if (request.addr == REG_STATUS) begin
      observe_status(request.rdata, request.t_start, request.t_end);
    end else if (request.rdata != 32'h0) begin
      report_error($sformatf("%s gave 0x%08h, expected zero", text, request.rdata));
    end
  endfunction

  // Set while a test drives the APB pins itself
  bit apb_bus_taken = 1'b0;

  // The master drives 1 ns after the clock edge: in Verilator a non-blocking assignment from a task
  // takes effect before the always blocks of the same edge have sampled
  initial begin : apb_master
    apb_request_c request;
    int verdict;
    forever begin
      @(posedge clk_apb);
      while (apb_requests.size() != 0 && !run_over && !apb_bus_taken) begin
        request = apb_requests.pop_front();
        request.t_start = $realtime;
        #1.0;
        if (!rst_apb_n) begin
          request.aborted = 1'b1;
          request.done = 1'b1;
          continue;
        end
        verdict = request.expect_mode == EXPECT_AUTO ? predict_write(request.addr, request.wdata, request.strb)
                                                     : request.expect_mode;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = 6'(request.addr >> 2);
        apb_pwdata = request.wdata;
        apb_pstrb = request.write ? request.strb : 4'h0;
        @(posedge clk_apb or negedge rst_apb_n);
        if (rst_apb_n) begin
          #1.0;
          apb_penable = 1'b1;
          do
            @(posedge clk_apb or negedge rst_apb_n);
          while (rst_apb_n && !apb_pready);
        end
        if (!rst_apb_n) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          request.aborted = 1'b1;
          request.done = 1'b1;
          continue;
        end
        request.rdata = apb_prdata;
        request.slverr = apb_pslverr;
        request.t_end = $realtime;
        apb_total++;
        check_transfer(request, verdict);
        request.done = 1'b1;
      end
      #1.0;
      if (apb_requests.size() == 0 && !apb_bus_taken) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = random_word();
      end
    end
  end

  function automatic apb_request_c apb_queue(bit write, int addr, bit [31:0] data, bit [3:0] strb, int expect_mode);
    apb_request_c request = new();
    request.write = write;
    request.addr = addr;
    request.wdata = data;
    request.strb = strb;
    request.expect_mode = expect_mode;
    apb_requests.push_back(request);
    apb_last = request;
    return request;
  endfunction

  task automatic apb_wait(apb_request_c request);
    while (!request.done && !run_over)
      @(posedge clk_apb);
  endtask

  task automatic reg_write(int addr, bit [31:0] data, bit [3:0] strb = 4'hf, int expect_mode = EXPECT_AUTO);
    apb_request_c request = apb_queue(1'b1, addr, data, strb, expect_mode);
    apb_wait(request);
  endtask

  task automatic reg_read(int addr, output bit [31:0] data);
    apb_request_c request = apb_queue(1'b0, addr, 32'h0, 4'h0, EXPECT_OK);
    apb_wait(request);
    data = request.rdata;
  endtask

  // Sequences

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic send(burst_c b);
    b.serial = next_serial++;
    ar_queue.push_back(b);
  endtask

  task automatic wait_burst(burst_c b, int limit = 100000);
    int waited = 0;
    while (!b.done && !b.flushed && !run_over) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s did not complete within %0d cycles", b.describe(), limit));
        finish_run();
      end
    end
  endtask

  task automatic drain(int limit = 200000);
    int waited = 0;
    while ((ar_queue.size() != 0 || ar_current != null || outstanding.size() != 0) && !run_over) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        report_error("outstanding bursts did not complete");
        finish_run();
      end
    end
  endtask

  function automatic burst_c line_burst(string name, bit [18:0] line, bit [4:0] offset = 5'h0, int len = 3,
                                        int size = 3, bit [1:0] kind = BURST_INCR);
    // The ID goes through a variable: a constructor argument that calls a function with side effects
    // reaches the constructor as zero in Verilator
    bit [7:0] id = 8'(random_word());
    burst_c b = new(name, {line, offset}, len, size, kind, id);
    return b;
  endfunction

  task automatic read(burst_c b);
    send(b);
    wait_burst(b);
  endtask

  task automatic read_line(string name, bit [18:0] line);
    burst_c b = line_burst(name, line);
    read(b);
  endtask

  bit [18:0] fresh_next = 19'h40000;

  // A line never read before in this run, each in a new set
  function automatic bit [18:0] fresh_line();
    fresh_next = fresh_next + 19'h101;
    return fresh_next;
  endfunction

  function automatic bit [18:0] line_in_set(bit [7:0] set_index, int tag);
    return {11'(tag), set_index};
  endfunction

  task automatic load_keys(block_t key1, block_t key2, int expect_mode = EXPECT_AUTO);
    for (int k = 0; k < 4; k++)
      void'(apb_queue(1'b1, REG_KEY1 + 4 * k, key1[32 * k +: 32], 4'hf, expect_mode));
    for (int k = 0; k < 4; k++)
      void'(apb_queue(1'b1, REG_KEY2 + 4 * k, key2[32 * k +: 32], 4'hf, expect_mode));
    apb_wait(apb_last);
  endtask

  task automatic wait_status_enabled(bit value, real limit_us = 40.0);
    bit [31:0] data;
    realtime t_limit = $realtime + limit_us * 1000.0;
    while (!(enable_settled && ctrl_enable == value) && !run_over) begin
      reg_read(REG_STATUS, data);
      if ($realtime > t_limit) begin
        report_error($sformatf("STATUS.ENABLED did not reach %0d within %0.0f us", value, limit_us));
        finish_run();
      end
    end
  endtask

  task automatic wait_invalidated(real limit_us = 40.0);
    bit [31:0] data;
    realtime t_limit = $realtime + limit_us * 1000.0;
    while (invalidate_state != INV_IDLE && !run_over) begin
      reg_read(REG_STATUS, data);
      if ($realtime > t_limit) begin
        report_error($sformatf("STATUS.INVALIDATING did not clear within %0.0f us", limit_us));
        finish_run();
      end
    end
  endtask

  task automatic enable_with(block_t key1, block_t key2);
    load_keys(key1, key2);
    reg_write(REG_CTRL, 32'h1);
    wait_status_enabled(1'b1);
  endtask

  task automatic disable_core();
    reg_write(REG_CTRL, 32'h0);
    wait_status_enabled(1'b0);
  endtask

  // New flash contents, then INVALIDATE
  task automatic invalidate(bit new_contents = 1'b1);
    if (new_contents)
      epoch++;
    reg_write(REG_CTRL, {30'h0, 1'b1, ctrl_enable});
    wait_invalidated();
  endtask

  // Random bursts
  int mix_incr = 55;
  int mix_wrap = 25;
  int mix_fixed = 15;
  int mix_narrow = 35;
  int mix_long = 5;
  int mix_join = 20;
  int mix_pool = 85;
  int mix_gap = 40;
  int max_len = 255;
  bit [18:0] pool[$];
  bit [18:0] last_random_line = '0;

  function automatic void make_pool(int sets, int tags, bit [7:0] first_set);
    pool.delete();
    for (int s = 0; s < sets; s++)
      for (int t = 0; t < tags; t++)
        pool.push_back(line_in_set(8'(first_set + 8'(s * 37)), 16 + t * 5));
  endfunction

  function automatic burst_c random_burst(string name);
    int pick = random_range(0, 99);
    bit [18:0] line;
    bit [23:0] address;
    burst_c b;
    int len;
    int size;
    bit [1:0] kind;
    bit [7:0] id;
    int gap;

    if (chance(mix_join))
      line = last_random_line;
    else if (pool.size() != 0 && chance(mix_pool))
      line = pool[random_range(0, pool.size() - 1)];
    else
      line = 19'(random_word());
    last_random_line = line;
    address = {line, 5'(random_word())};

    size = chance(mix_narrow) ? random_range(0, 2) : 3;
    if (pick < mix_incr) begin
      kind = BURST_INCR;
      len = chance(mix_long) ? random_range(16, max_len) : random_range(0, 15);
    end else if (pick < mix_incr + mix_wrap) begin
      kind = BURST_WRAP;
      len = (2 << random_range(0, 3)) - 1;
    end else if (pick < mix_incr + mix_wrap + mix_fixed) begin
      kind = BURST_FIXED;
      len = random_range(0, 15);
    end else begin
      // Unsupported requests
      case (random_range(0, 2))
        0: begin
          kind = 2'd3;
          len = random_range(0, 15);
        end
        1: begin
          kind = BURST_WRAP;
          len = random_range(0, 1) == 0 ? random_range(4, 6) : random_range(8, 14);
          if (random_range(0, 3) == 0)
            len = 0;
          if (random_range(0, 3) == 0)
            len = 2;
        end
        default: begin
          kind = BURST_INCR;
          len = random_range(0, 7);
          size = random_range(4, 7);
        end
      endcase
    end
    id = 8'(random_word());
    gap = chance(mix_gap) ? random_range(1, 12) : 0;
    b = new(name, address, len, size, kind, id, gap);
    return b;
  endfunction

  bit traffic_on = 1'b0;
  int traffic_depth = 6;

  task automatic traffic_loop(string name);
    while (traffic_on && !run_over) begin
      if (ar_queue.size() + outstanding.size() < traffic_depth && rst_core_n)
        send(random_burst(name));
      @(posedge clk_core);
    end
  endtask

  task automatic start_traffic(string name);
    traffic_on = 1'b1;
    fork
      traffic_loop(name);
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    @(posedge clk_core);
    drain();
  endtask

  task automatic flash_random(int latency_min, int latency_max, int gap_max, int ready_percent);
    flash_mode = FLASH_RANDOM;
    flash_latency_min = latency_min;
    flash_latency_max = latency_max;
    flash_gap_max = gap_max;
    flash_ready_percent = ready_percent;
  endtask

  task automatic flash_fixed(int offset0, int offset1, int offset2, int offset3);
    flash_mode = FLASH_OFFSETS;
    flash_offsets = '{offset0, offset1, offset2, offset3};
    flash_ready_percent = 100;
  endtask

  // Reset pulses and recovery

  task automatic pulse_core_reset(real cycles = 4.0);
    rst_core_n = 1'b0;
    #(cycles * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real cycles = 4.0);
    rst_apb_n = 1'b0;
    #(cycles * 20.0);
    rst_apb_n = 1'b1;
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(6.0 * 20.0 + 0.31);
    rst_apb_n = 1'b1;
    #(3.3 * core_period);
    rst_core_n = 1'b1;
    wait_core(6);
  endtask

  // After a core reset with ENABLE set, the core enables again by itself
  task automatic recover_core_reset();
    wait_status_enabled(ctrl_enable);
  endtask

  // Keys are lost in an APB reset: load them again and enable
  task automatic recover_apb_reset(block_t key1, block_t key2, bit write_keys = 1'b1);
    int tries = 0;
    do begin
      if (write_keys)
        load_keys(key1, key2);
      if (apb_key1 == key1 && apb_key2 == key2)
        reg_write(REG_CTRL, 32'h1);
      if (!ctrl_enable) begin
        bit [31:0] data;
        reg_read(REG_STATUS, data);
        tries++;
      end
    end while (!ctrl_enable && tries < 400 && !run_over);
    if (!ctrl_enable)
      report_error("ENABLE could not be set again after the APB reset");
    wait_status_enabled(1'b1);
  endtask

  // Tests

  block_t key1_now = '0;
  block_t key2_now = '0;

  task automatic bring_up();
    key1_now = bytes128(128'h000102030405060708090a0b0c0d0e0f);
    key2_now = random_key();
    flash_fixed(12, 13, 14, 15);
    enable_with(key1_now, key2_now);
  endtask

  task automatic test_workload();
    bit [18:0] first = 19'h01000 + 19'(seed * 512);
    int lines = 160;
    int skip = 16;
    int measured = 128;
    real average;

    bring_up();
    flash_fixed(12, 13, 14, 15);
    rready_percent = 100;
    record_line_done = 1'b1;
    line_done_cycles.delete();
    for (int i = 0; i < lines / 4; i++)
      send(line_burst("workload", first + 19'(4 * i), 5'h0, 15, 3, BURST_INCR));
    drain();
    record_line_done = 1'b0;

    if (line_done_cycles.size() != lines) begin
      report_error($sformatf("workload: %0d lines completed on R, expected %0d", line_done_cycles.size(), lines));
    end else begin
      average = real'(line_done_cycles[skip + measured] - line_done_cycles[skip]) / real'(measured);
      $display("FIGURE miss_line_cycles %0.1f", average);
      if (average > 22.0)
        report_error($sformatf("sequential miss rate %0.1f cycles per line, the limit is 22", average));
    end
    for (int i = 0; i < lines; i++)
      if (!fill_count.exists(first + 19'(i)) || fill_count[first + 19'(i)] != 1)
        report_error($sformatf("workload: line 0x%05h was not requested from flash exactly once", first + 19'(i)));
  endtask

  // Miss latency of one burst: last flash beat of its critical block to its first R beat
  int hit_worst = 0;
  int miss_worst = 0;

  task automatic measure_miss(string name, bit [4:0] offset, int len, int size, bit [1:0] kind, bit [18:0] line);
    burst_c b = line_burst(name, line, offset, len, size, kind);
    fill_c f;
    bit [23:0] first_address;
    int critical;
    longint t_critical;
    int flash_time;
    int latency;

    read(b);
    if (!last_fill.exists(line)) begin
      report_error($sformatf("%s: line 0x%05h was not requested from flash", name, line));
      return;
    end
    f = last_fill[line];
    first_address = b.beat_address(0);
    critical = first_address[4];
    t_critical = f.t_beat[2 * critical + 1];
    flash_time = int'(t_critical - f.t_req);
    latency = int'(b.t_first_r - t_critical);
    if (flash_time >= 11) begin
      if (latency > 14)
        report_error($sformatf("%s (offset 0x%02h, block %0d critical): miss latency %0d cycles, the limit is 14",
                               name, offset, critical, latency));
      if (latency > miss_worst)
        miss_worst = latency;
    end else if (latency > 14 + 11 - flash_time) begin
      report_error($sformatf("%s (offset 0x%02h, block %0d critical): critical block complete %0d cycles after the request, miss latency %0d cycles, the documented wait allows %0d",
                             name, offset, critical, flash_time, latency, 14 + 11 - flash_time));
    end
    wait_core(40);
  endtask

  task automatic test_latency();
    int offsets[8][4] = '{'{10, 11, 12, 13}, '{8, 9, 10, 11}, '{6, 11, 17, 22}, '{30, 31, 32, 33},
                          '{25, 31, 36, 42}, '{1, 2, 3, 4}, '{3, 4, 5, 6}, '{5, 7, 9, 11}};
    bring_up();
    rready_percent = 100;

    // Hit latency
    for (int i = 0; i < 8; i++) begin
      bit [18:0] line = fresh_line();
      burst_c b;
      int latency;
      read_line("hit setup", line);
      wait_core(30);
      case (i % 4)
        0: b = line_burst("hit latency", line, 5'(8 * (i / 4)), 0, 3, BURST_INCR);
        1: b = line_burst("hit latency", line, 5'h18, 3, 3, BURST_WRAP);
        2: b = line_burst("hit latency", line, 5'h14, 2, 2, BURST_FIXED);
        default: b = line_burst("hit latency", line, 5'h0d, 7, 0, BURST_INCR);
      endcase
      read(b);
      latency = int'(b.t_first_r - b.t_ar);
      if (latency > 5)
        report_error($sformatf("%s: hit latency %0d cycles, the limit is 5", b.describe(), latency));
      if (latency > hit_worst)
        hit_worst = latency;
      if (fill_count[line] != 1)
        report_error($sformatf("hit latency: line 0x%05h was requested again", line));
      wait_core(10);
    end

    // Miss latency, with the flash at and below the documented timing (R3, R7)
    for (int t = 0; t < 8; t++) begin
      flash_fixed(offsets[t][0], offsets[t][1], offsets[t][2], offsets[t][3]);
      measure_miss("miss latency", 5'h00, 3, 3, BURST_INCR, fresh_line());
      measure_miss("miss latency", 5'h08, 0, 3, BURST_INCR, fresh_line());
      measure_miss("R3 miss latency", 5'h18, 3, 3, BURST_WRAP, fresh_line());
      measure_miss("miss latency", 5'h10, 1, 3, BURST_INCR, fresh_line());
      measure_miss("miss latency", 5'h13, 15, 0, BURST_INCR, fresh_line());
      measure_miss("miss latency", 5'h04, 3, 2, BURST_FIXED, fresh_line());
    end

    // S4: isolated sequential misses, the flash continuing at 200 MB/s
    flash_mode = FLASH_RATE;
    for (int i = 0; i < 8; i++) begin
      bit [18:0] line = fresh_line();
      read_line("S4 first line", line);
      wait_core(40);
      measure_miss("S4", 5'h00, 3, 3, BURST_INCR, line + 19'h1);
    end

    $display("FIGURE hit_latency_cycles %0d", hit_worst);
    $display("FIGURE miss_latency_cycles %0d", miss_worst);
  endtask

  // Background and random traffic
  task automatic test_random(int profile);
    bring_up();
    case (profile)
      0: begin
        make_pool(12, 4, 8'h10);
        flash_random(1, 40, 6, 70);
        rready_percent = 75;
        mix_long = 4;
        max_len = 63;
      end
      1: begin
        make_pool(2, 6, 8'h5a);
        flash_random(1, 60, 8, 60);
        rready_percent = 60;
        mix_join = 35;
        mix_narrow = 50;
        mix_long = 2;
        max_len = 31;
      end
      default: begin
        make_pool(40, 3, 8'h00);
        pool.push_back(19'h7ffff);
        pool.push_back(19'h7fffe);
        pool.push_back(19'h0007f);
        flash_random(1, 30, 4, 80);
        rready_percent = 85;
        mix_long = 25;
        max_len = 255;
        mix_fixed = 15;
        mix_join = 10;
      end
    endcase

    // Persistent flash errors on a few pool lines
    for (int i = 0; i < pool.size() / 10; i++) begin
      poison_t p;
      p.error = 4'(random_word());
      p.flip_last = chance(30) ? 4'(1 << random_range(0, 3)) : 4'h0;
      p.shots = 16'hffff;
      if (!fill_count.exists(pool[i]))
        poison[pool[i]] = p;
    end

    start_traffic("random");
    for (int round = 0; round < 30; round++) begin
      wait_core(1200);

      // New flash timing and RREADY rate each round
      case (random_range(0, 3))
        0: flash_fixed(random_range(1, 12), random_range(13, 14), 15, random_range(16, 20));
        1: begin
          flash_mode = FLASH_RATE;
          flash_ready_percent = random_range(50, 100);
        end
        default: flash_random(1, random_range(2, 60), random_range(0, 8), random_range(40, 100));
      endcase
      rready_percent = random_range(30, 100);
      traffic_depth = random_range(1, 8);
      if (chance(15))
        rready_low_cycles = random_range(20, 120);

      // New flash contents now and then
      if (round % 8 == 7)
        invalidate();
    end
    stop_traffic();
  endtask

  // R1: same-set misses with hits interleaved
  task automatic review_r1();
    bit [7:0] set_index = 8'h2a;
    bit [18:0] a = line_in_set(set_index, 1);
    bit [18:0] b = line_in_set(set_index, 2);
    bit [18:0] c = line_in_set(set_index, 3);
    bit [18:0] d = line_in_set(set_index, 4);
    flash_random(20, 40, 3, 100);
    read_line("R1 setup", a);
    read_line("R1 setup", b);
    send(line_burst("R1 miss C", c));
    send(line_burst("R1 hit B", b));
    send(line_burst("R1 miss D", d));
    send(line_burst("R1 hit B", b));
    send(line_burst("R1 read C", c));
    send(line_burst("R1 read D", d));
    send(line_burst("R1 read A", a));
    drain();
    for (int i = 0; i < 60; i++) begin
      bit [18:0] line = line_in_set(set_index, random_range(1, 5));
      send(line_burst("R1 same set", line, 5'(random_word()), random_range(0, 3), 3, chance(70) ? BURST_INCR : BURST_WRAP));
      if (chance(30))
        drain();
      while (ar_queue.size() > 3)
        @(posedge clk_core);
    end
    drain();
  endtask

  // R2: back-to-back same-set bursts with RREADY stalls
  task automatic review_r2();
    bit [7:0] set_index = 8'h71;
    bit [18:0] x = line_in_set(set_index, 1);
    bit [18:0] w = line_in_set(set_index, 2);
    for (int round = 0; round < 4; round++) begin
      flash_random(5, 30, 2, 100);
      read_line("R2 setup", x);
      read_line("R2 setup", w);
      rready_low_cycles = 60 + 20 * round;
      send(line_burst("R2 other lines", fresh_line(), 5'h0, 15));
      send(line_burst("R2 hit X", x, 5'h08, 1));
      send(line_burst("R2 miss Y", line_in_set(set_index, 3 + round)));
      send(line_burst("R2 miss Z", line_in_set(set_index, 10 + round)));
      send(line_burst("R2 hit X again", x, 5'h10, 3, 3, BURST_WRAP));
      send(line_burst("R2 W", w));
      drain();
    end
    rready_percent = 40;
    for (int i = 0; i < 40; i++)
      send(line_burst("R2 stalls", line_in_set(set_index, random_range(1, 4)), 5'(random_word()), random_range(0, 3)));
    drain();
    rready_percent = 100;

    // Both ways of a set pinned behind a stalled R, then a miss to that set; earlier hits move the
    // position of the pins in the queue
    for (int shift = 0; shift < 8; shift++) begin
      bit [7:0] both_set = 8'(8'he0 + shift);
      bit [18:0] other = line_in_set(8'(8'hf0 + shift), 1);
      flash_fixed(6, 7, 8, 9);
      read_line("R2 both ways setup", other);
      read_line("R2 both ways setup", line_in_set(both_set, 1));
      read_line("R2 both ways setup", line_in_set(both_set, 2));
      for (int i = 0; i < shift % 4; i++)
        send(line_burst("R2 both ways shift", other, 5'(8 * i), 0));
      drain();
      rready_low_cycles = 200;
      send(line_burst("R2 both ways X", line_in_set(both_set, shift < 4 ? 1 : 2), 5'h08, 0));
      send(line_burst("R2 both ways W", line_in_set(both_set, shift < 4 ? 2 : 1), 5'h10, 0));
      send(line_burst("R2 both ways miss", line_in_set(both_set, 3 + shift), 5'h00, 0));
      send(line_burst("R2 both ways X again", line_in_set(both_set, shift < 4 ? 1 : 2), 5'h18, 0));
      send(line_burst("R2 both ways W again", line_in_set(both_set, shift < 4 ? 2 : 1), 5'h00, 1));
      drain();
    end

    // Several hits pinned behind a stalled R, with misses to the same set among them
    for (int round = 0; round < 16; round++) begin
      bit [7:0] stress_set = 8'(8'hb0 + round);
      flash_random(3, 25, 2, 100);
      read_line("R2 stress setup", line_in_set(stress_set, 1));
      read_line("R2 stress setup", line_in_set(stress_set, 2));
      rready_low_cycles = random_range(20, 80);
      for (int i = 0; i < 7; i++) begin
        int tag = chance(60) ? random_range(1, 2) : random_range(3, 6);
        send(line_burst("R2 stress", line_in_set(stress_set, tag), 5'(random_word()), random_range(0, 3)));
      end
      drain();
    end
  endtask

  // R4: narrow, WRAP and joined bursts on misses
  task automatic review_r4();
    int starts[5] = '{0, 3, 8, 13, 16};
    flash_random(8, 30, 5, 100);
    foreach (starts[i])
      read(line_burst("R4 narrow INCR", fresh_line(), 5'(starts[i]), 15, 0, BURST_INCR));
    read(line_burst("R4 WRAP 4x8", fresh_line(), 5'h18, 3, 3, BURST_WRAP));
    read(line_burst("R4 WRAP 16x1", fresh_line(), 5'h18, 15, 0, BURST_WRAP));
    read(line_burst("R4 WRAP 8x4", fresh_line(), 5'h1c, 7, 2, BURST_WRAP));
    read(line_burst("R4 WRAP 16x2", fresh_line(), 5'h0e, 15, 1, BURST_WRAP));
    for (int i = 0; i < 12; i++) begin
      bit [18:0] line = fresh_line();
      send(line_burst("R4 join WRAP", line, 5'h18, 3, 3, BURST_WRAP));
      send(line_burst("R4 join narrow", line, 5'h02, 15, 0, BURST_INCR));
      send(line_burst("R4 join FIXED", line, 5'h10, 3, 3, BURST_FIXED));
      if (i % 2 == 1)
        send(line_burst("R4 join INCR", line, 5'h09, 7, 2, BURST_INCR));
      drain();
      if (fill_count[line] != 1)
        report_error($sformatf("R4: joined bursts on line 0x%05h made %0d flash requests, expected one", line, fill_count[line]));
    end
  endtask

  // S1: X and Y in one set, Y in the LRU way, single-beat reads of X then Y
  task automatic review_s1();
    for (int round = 0; round < 8; round++) begin
      bit [7:0] set_index = 8'(8'h90 + round);
      bit [18:0] x = line_in_set(set_index, 7);
      bit [18:0] y = line_in_set(set_index, 8);
      bit [18:0] z = line_in_set(set_index, 9);
      flash_fixed(12, 13, 14, 15);
      read_line("S1 setup Y", y);
      read_line("S1 setup Z", z);
      wait_core(40);
      if (round >= 4)
        rready_low_cycles = 12;
      send(line_burst("S1 X", x, 5'(8 * (round % 4)), 0));
      send(line_burst("S1 Y", y, 5'(8 * ((round + 1) % 4)), 0, 3, BURST_INCR));
      ar_queue[ar_queue.size() - 1].gap = round % 3;
      drain();
      read(line_burst("S1 Y again", y, 5'h0, 3));
    end
  endtask

  // LRU: a miss replaces the least recently used way of an idle set
  task automatic review_lru();
    flash_fixed(12, 13, 14, 15);
    for (int round = 0; round < 4; round++) begin
      bit [7:0] set_index = 8'(8'hc0 + round);
      bit [18:0] y = line_in_set(set_index, 21);
      bit [18:0] z = line_in_set(set_index, 22);
      bit [18:0] x = line_in_set(set_index, 23);
      bit [18:0] keep = round % 2 == 0 ? y : z;
      int requests_before;
      read_line("LRU setup Y", y);
      read_line("LRU setup Z", z);
      wait_core(40);
      if (round % 2 == 0)
        read(line_burst("LRU hit Y", y, 5'h8, 0));
      wait_core(40);
      read_line("LRU miss X", x);
      wait_core(40);
      requests_before = fill_count[keep];
      read_line("LRU kept line", keep);
      if (fill_count[keep] != requests_before)
        report_error($sformatf("LRU: line 0x%05h was replaced although the other way was least recently used", keep));
    end
  endtask


  // S6: hits held behind a full R buffer keep their ways against a miss to their set. Four or five hits
  // on O beforehand start the pins in either parity of slot and leave the way of O in the free slots.
  task automatic review_pinned_ways();
    flash_fixed(6, 7, 8, 9);
    for (int round = 0; round < 8; round++) begin
      bit [7:0] set_index = 8'(8'h48 + round);
      bit [18:0] pinned = line_in_set(set_index, round % 2 == 0 ? 1 : 2);
      bit [18:0] other = line_in_set(set_index, round % 2 == 0 ? 2 : 1);
      bit [18:0] ahead = line_in_set(8'(8'h58 + round), 1);
      int requests_before;
      read_line("S6 setup", line_in_set(set_index, 1));
      read_line("S6 setup", line_in_set(set_index, 2));
      read_line("S6 setup", ahead);
      for (int i = 0; i < 4 + (round / 2) % 2; i++)
        send(line_burst("S6 pin slot shift", other, 5'(8 * (i % 4)), 0));
      drain();

      // Eight narrow beats on one line fill the R buffer with four and hold the first pin with the rest
      rready_low_cycles = 150;
      send(line_burst("S6 R buffer", ahead, 5'h00, 7, 2));
      send(line_burst("S6 held hit O", other, 5'h18, 0));
      send(line_burst("S6 held hit P", pinned, 5'h08, 1));
      send(line_burst("S6 miss", line_in_set(set_index, 3 + round)));
      drain();
      requests_before = fill_count[pinned];
      read(line_burst("S6 P again", pinned, 5'h10, 1));
      if (fill_count[pinned] != requests_before)
        report_error($sformatf("S6: line 0x%05h was replaced by a miss to its set while a queued burst had hit it",
                               pinned));
    end
  endtask

  // S6 at every queue position. The hit order that decides which queued entry sits where is not visible at
  // the ports, so each round starts from a core reset and adds zero to three single-beat hits on Q before
  // the held hits. X and Y share a set, Q is in another, and the three held hits come in all six orders.
  task automatic review_pinned_positions();
    flash_fixed(6, 7, 8, 9);
    for (int round = 0; round < 24; round++) begin
      bit [7:0] set_index = 8'(8'h68 + round);
      bit [18:0] x = line_in_set(set_index, 1);
      bit [18:0] y = line_in_set(set_index, 2);
      bit [18:0] q = line_in_set(8'(8'h88 + round), 1);
      bit [18:0] held [3];
      bit [18:0] kept;
      int requests_before;

      case (round / 4)
        0: held = '{x, y, q};
        1: held = '{y, x, q};
        2: held = '{x, q, y};
        3: held = '{y, q, x};
        4: held = '{q, x, y};
        default: held = '{q, y, x};
      endcase

      // Of X and Y, the one hit last is the one to keep
      kept = x;
      foreach (held[i])
        if (held[i] == x || held[i] == y)
          kept = held[i];

      drain();
      wait_core(20);
      pulse_core_reset();
      recover_core_reset();
      read_line("S6 positions setup", x);
      read_line("S6 positions setup", y);
      read_line("S6 positions setup", q);
      for (int i = 0; i < round % 4; i++)
        send(line_burst("S6 positions shift", q, 5'(8 * i), 0));
      drain();

      // The first held burst has eight narrow beats: four fill the R buffer and four keep it queued
      rready_low_cycles = 150;
      send(line_burst("S6 positions held 1", held[0], 5'h00, 7, 2));
      send(line_burst("S6 positions held 2", held[1], 5'h18, 0));
      send(line_burst("S6 positions held 3", held[2], 5'h08, 1));
      send(line_burst("S6 positions miss", line_in_set(set_index, 3)));
      drain();

      requests_before = fill_count[kept];
      read(line_burst("S6 positions kept", kept, 5'h10, 1));
      if (fill_count[kept] != requests_before)
        report_error($sformatf("S6 positions: line 0x%05h, hit last before a miss to its set, was replaced", kept));
    end
  endtask

  // R5: key change with fills in flight
  task automatic review_r5_keys();
    block_t key1 = random_key();
    block_t key2 = random_key();
    flash_random(30, 60, 3, 100);
    make_pool(16, 3, 8'h20);
    start_traffic("R5 key change");
    wait_core(600);
    while (fills.size() == 0)
      @(posedge clk_core);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_KEY1, key1[31:0]);
    wait_status_enabled(1'b0);
    wait_core(200);
    load_keys(key1, key2);
    reg_write(REG_CTRL, 32'h1);
    wait_status_enabled(1'b1);
    key1_now = key1;
    key2_now = key2;
    wait_core(1200);
    stop_traffic();
  endtask

  // R5: invalidate with misses outstanding, and S5
  task automatic review_r5_invalidate();
    flash_random(40, 70, 3, 100);
    make_pool(16, 3, 8'h40);
    start_traffic("R5 invalidate");
    wait_core(800);
    while (fills.size() < 2)
      @(posedge clk_core);
    epoch++;
    reg_write(REG_CTRL, 32'h3);
    // S5: a second INVALIDATE while the first is pending
    reg_write(REG_CTRL, 32'h3, 4'hf, EXPECT_ERR);
    wait_invalidated();
    reg_write(REG_CTRL, 32'h3, 4'hf, EXPECT_OK);
    wait_invalidated();
    wait_core(800);
    stop_traffic();
  endtask

  // R5: APB reset in mid-traffic
  task automatic review_r5_apb_reset();
    flash_random(5, 40, 3, 80);
    make_pool(16, 3, 8'h60);
    start_traffic("R5 APB reset");
    wait_core(700);
    pulse_apb_reset();
    key1_now = random_key();
    key2_now = random_key();
    recover_apb_reset(key1_now, key2_now);
    wait_core(1000);
    stop_traffic();
  endtask

  // S2: APB reset while enabling, then new keys and ENABLE at once
  task automatic resets_s2();
    int delays[3] = '{20, 120, 230};
    foreach (delays[i]) begin
      disable_core();
      flash_random(5, 20, 2, 100);
      load_keys(random_key(), random_key());
      reg_write(REG_CTRL, 32'h1);
      send(line_burst("S2 during enable", fresh_line()));
      wait_core(delays[i]);
      pulse_apb_reset();
      key1_now = random_key();
      key2_now = random_key();
      recover_apb_reset(key1_now, key2_now);
      drain();
      for (int n = 0; n < 4; n++)
        read(line_burst("S2 after enable", fresh_line()));
    end
  endtask

  // S3: ENABLE cleared during a 256-beat INCR burst
  task automatic review_s3();
    bit [18:0] first = 19'h30000;
    burst_c b = new("S3", {first, 5'h0}, 255, 3, BURST_INCR, 8'h5c);
    int line_at_write;
    int switch_line = 64;
    flash_mode = FLASH_RATE;
    flash_ready_percent = 100;
    requested_lines.delete();
    request_log_on = 1'b1;
    send(b);
    while (b.next_beat < 20 && !b.done)
      @(posedge clk_core);
    reg_write(REG_CTRL, 32'h0);
    line_at_write = b.next_beat / 4;
    wait_burst(b);
    request_log_on = 1'b0;
    for (int l = 0; l < 64; l++) begin
      bit [1:0] resp = b.resp_log[4 * l];
      bit requested = requested_lines.exists(first + 19'(l));
      for (int k = 1; k < 4; k++)
        if (b.resp_log[4 * l + k] != resp)
          report_error($sformatf("S3: line %0d of the burst mixes OKAY and SLVERR", l));
      if ((resp == RESP_OKAY) != requested)
        report_error($sformatf("S3: line %0d returned %s but was %0srequested from flash", l,
                               resp == RESP_OKAY ? "OKAY" : "SLVERR", requested ? "" : "not "));
      if (resp == RESP_SLVERR && switch_line == 64)
        switch_line = l;
      if (resp == RESP_OKAY && switch_line != 64)
        report_error($sformatf("S3: line %0d returned OKAY after line %0d had returned SLVERR", l, switch_line));
    end
    if (switch_line > line_at_write + 6)
      report_error($sformatf("S3: lines up to %0d returned OKAY, but ENABLE fell while R was at line %0d (lookahead is four lines)",
                             switch_line - 1, line_at_write));
    if (switch_line == 64)
      report_error("S3: no line of the burst returned SLVERR after ENABLE fell");
    wait_status_enabled(1'b0);
    read(line_burst("S3 disabled", first + 19'd100));
    load_keys(key1_now, key2_now);
    reg_write(REG_CTRL, 32'h1);
    wait_status_enabled(1'b1);
    read(line_burst("S3 enabled again", first));
  endtask

  // Enable, disable, key change and invalidate with traffic
  task automatic apb_with_traffic();
    flash_random(1, 30, 4, 80);
    make_pool(24, 3, 8'h80);
    start_traffic("control cycles");
    for (int round = 0; round < 4; round++) begin
      wait_core(random_range(200, 700));
      case (round % 4)
        0: invalidate();
        1: begin
          disable_core();
          wait_core(200);
          key1_now = random_key();
          key2_now = random_key();
          enable_with(key1_now, key2_now);
        end
        2: begin
          disable_core();
          epoch++;
          enable_with(key1_now, key2_now);
        end
        default: invalidate(1'b0);
      endcase
    end
    wait_core(500);
    stop_traffic();
  endtask

  // R8: an error on each beat position, and a wrong flash_rsp_last
  task automatic review_r8();
    poison_t patterns[10];
    patterns[0] = '{error: 4'b0001, flip_last: 4'b0000, shots: 16'd1};
    patterns[1] = '{error: 4'b0010, flip_last: 4'b0000, shots: 16'd1};
    patterns[2] = '{error: 4'b0100, flip_last: 4'b0000, shots: 16'd1};
    patterns[3] = '{error: 4'b1000, flip_last: 4'b0000, shots: 16'd1};
    patterns[4] = '{error: 4'b0000, flip_last: 4'b0001, shots: 16'd1};
    patterns[5] = '{error: 4'b0000, flip_last: 4'b0010, shots: 16'd1};
    patterns[6] = '{error: 4'b0000, flip_last: 4'b0100, shots: 16'd1};
    patterns[7] = '{error: 4'b0000, flip_last: 4'b1000, shots: 16'd1};
    patterns[8] = '{error: 4'b0101, flip_last: 4'b0000, shots: 16'd1};
    patterns[9] = '{error: 4'b0011, flip_last: 4'b1000, shots: 16'd1};

    for (int timing = 0; timing < 2; timing++) begin
      if (timing == 0)
        flash_fixed(10, 11, 12, 13);
      else
        flash_random(1, 20, 6, 100);
      for (int p = 0; p < 10; p++)
        for (int critical = 0; critical < 2; critical++) begin
          bit [18:0] line = fresh_line();
          burst_c first;
          int requests_before;
          poison[line] = patterns[p];
          if (critical == 0)
            first = line_burst("R8 error", line, 5'h00, 3, 3, BURST_INCR);
          else
            first = line_burst("R8 error", line, 5'h18, 3, 3, BURST_WRAP);
          read(first);
          for (int n = 0; n < 4; n++) begin
            bit [23:0] address = first.beat_address(n);
            bit block_bad = patterns[p].error[2 * address[4]] | patterns[p].error[2 * address[4] + 1]
                            | patterns[p].flip_last[2 * address[4]] | patterns[p].flip_last[2 * address[4] + 1];
            if (first.resp_log[n] != (block_bad ? RESP_SLVERR : RESP_OKAY))
              report_error($sformatf("R8: %s beat %0d (word %0d) returned %0d with error pattern %04b and wrong-last pattern %04b",
                                     first.describe(), n, address[4:3], first.resp_log[n], patterns[p].error, patterns[p].flip_last));
          end
          wait_core(40);
          requests_before = fill_count[line];
          read(line_burst("R8 read again", line));
          if (fill_count[line] != requests_before + 1)
            report_error($sformatf("R8: line 0x%05h had a flash error but was read again without a flash request", line));
          wait_core(30);
          requests_before = fill_count[line];
          read(line_burst("R8 read once more", line, 5'h10, 1));
          if (fill_count[line] != requests_before)
            report_error($sformatf("R8: line 0x%05h, filled without error, was requested again", line));
        end
    end
  endtask

  task automatic test_review();
    bring_up();
    review_r1();
    review_r2();
    review_r4();
    review_s1();
    review_lru();
    review_pinned_ways();
    review_pinned_positions();
    // R3 as data: WRAP 4 at 0x18 with back-to-back beats
    flash_fixed(8, 9, 10, 11);
    for (int i = 0; i < 4; i++)
      read(line_burst("R3 WRAP at 0x18", fresh_line(), 5'h18, 3, 3, BURST_WRAP));
    review_r8();
    review_r5_keys();
    review_r5_invalidate();
    review_r5_apb_reset();
    review_s3();
  endtask

  // Flash errors with joins, and unsupported requests
  task automatic test_errors();
    bring_up();
    // Joins on lines with errors, and unsupported requests
    flash_random(5, 30, 3, 100);
    make_pool(8, 4, 8'ha0);
    foreach (pool[i])
      if (i % 3 == 0)
        poison[pool[i]] = '{error: 4'(1 << (i % 4)), flip_last: 4'h0, shots: 16'hffff};
    mix_join = 40;
    start_traffic("errors random");
    wait_core(4000);
    stop_traffic();
    for (int i = 0; i < 16; i++) begin
      burst_c b;
      bit [18:0] line = fresh_line();
      bit [7:0] id = 8'(random_word());
      case (i % 4)
        0: b = new("unsupported ARBURST 3", {line, 5'h0}, i, 3, 2'd3, id);
        1: b = new("unsupported WRAP length", {line, 5'h8}, 2 + i, 3, BURST_WRAP, id);
        2: b = new("unsupported ARSIZE", {line, 5'h0}, i / 2, 4 + i % 4, BURST_INCR, id);
        default: b = new("unsupported WRAP length 1", {line, 5'h0}, 0, 2, BURST_WRAP, id);
      endcase
      send(b);
      send(line_burst("after unsupported", fresh_line()));
    end
    drain();
  endtask

  // Resets alone and together, in mid-traffic
  // Reset start in traffic: a random point, or exactly on a rising edge of the reset's own clock,
  // reached either by a delay of whole periods like the clock's own process or right behind the edge
  localparam int START_RANDOM = 0;
  localparam int START_EDGE_DELAY = 1;
  localparam int START_EDGE_EVENT = 2;

  task automatic core_reset_in_traffic(real cycles, int start = START_RANDOM);
    burst_c first;
    wait_core(random_range(100, 600));
    if (start == START_RANDOM)
      #(random_range(0, 6000) / 1000.0);
    else if (start == START_EDGE_DELAY)
      #(core_period);
    fork
      pulse_core_reset(cycles);
      begin
        #0.5;
        first = line_burst("first cycle after core reset", fresh_line(), 5'(random_word()), random_range(0, 7));
        send(first);
      end
    join
    wait_burst(first);
    recover_core_reset();
  endtask

  task automatic apb_reset_in_traffic(real cycles, int start = START_RANDOM);
    bit [31:0] data;
    wait_core(random_range(100, 600));
    if (start == START_RANDOM) begin
      #(random_range(0, 6000) / 1000.0);
    end else begin
      @(posedge clk_apb);
      if (start == START_EDGE_DELAY)
        #20.0;
    end
    pulse_apb_reset(cycles);
    // First cycle after release
    reg_read(REG_CTRL, data);
    key1_now = random_key();
    key2_now = random_key();
    recover_apb_reset(key1_now, key2_now);
  endtask

  task automatic both_resets_in_traffic(int order);
    bit [31:0] data;
    burst_c first;
    wait_core(random_range(100, 600));
    #(random_range(0, 6000) / 1000.0);
    fork
      case (order)
        0: fork
          pulse_core_reset();
          pulse_apb_reset();
        join
        1: begin
          rst_apb_n = 1'b0;
          #(2.0 * core_period);
          pulse_core_reset();
          #(80.0 - 6.0 * core_period);
          rst_apb_n = 1'b1;
        end
        2: begin
          rst_core_n = 1'b0;
          #(1.5 * core_period);
          pulse_apb_reset();
          #(core_period);
          rst_core_n = 1'b1;
        end
        default: begin
          rst_apb_n = 1'b0;
          #(60.0);
          rst_core_n = 1'b0;
          #(20.0 + 0.2);
          rst_apb_n = 1'b1;
          #(4.0 * core_period - 20.0 - 0.2);
          rst_core_n = 1'b1;
        end
      endcase
      begin
        #0.5;
        first = line_burst("first cycle after both resets", fresh_line(), 5'h0, 3);
        send(first);
      end
    join
    reg_read(REG_CTRL, data);
    wait_burst(first);
    key1_now = random_key();
    key2_now = random_key();
    recover_apb_reset(key1_now, key2_now);
  endtask

  task automatic test_resets();
    bring_up();
    flash_random(1, 40, 5, 70);
    make_pool(16, 4, 8'h33);
    rready_percent = 80;
    start_traffic("resets");
    for (int round = 0; round < 2; round++) begin
      core_reset_in_traffic(4.0);
      apb_reset_in_traffic(4.0);
      for (int order = 0; order < 4; order++)
        both_resets_in_traffic(order);
    end
    core_reset_in_traffic(9.0);
    apb_reset_in_traffic(7.0);

    // Resets on a clock edge
    for (int start = START_EDGE_DELAY; start <= START_EDGE_EVENT; start++) begin
      core_reset_in_traffic(4.0, start);
      apb_reset_in_traffic(4.0, start);
    end
    wait_core(500);
    stop_traffic();
    resets_s2();
    resets_keys_cleared();
    resets_enable_length();
    resets_invalidate_after_reset();
  endtask

  // The enable sequence after a core reset: reset and ENABLE synchronizers, key copy, derivation of
  // the last round key (ten key-expansion rounds) and the walk of 256 sets all come before the first
  // lookup, and the request follows the lookup, so 2 + 2 + 1 + 10 + 256 + 1 cycles at least
  task automatic resets_enable_length();
    flash_fixed(6, 7, 8, 9);
    for (int i = 0; i < 3; i++) begin
      bit [18:0] line = fresh_line();
      burst_c first;
      int cycles;
      wait_core(40);

      // Queued during the reset, so ARVALID is up from the first edge and the burst goes at the first
      // cycle that ARREADY allows
      fork
        pulse_core_reset(4.0 + i);
        begin
          #0.5;
          first = line_burst("enable length", line);
          send(first);
        end
      join
      wait_burst(first);
      recover_core_reset();
      if (!last_fill.exists(line)) begin
        report_error($sformatf("enable length: line 0x%05h was not requested from flash", line));
      end else begin
        cycles = int'(last_fill[line].t_req - core_release_cycle);
        $display("NOTE enable length: flash request %0d cycles after the core reset", cycles);
        if (cycles < 272)
          report_error($sformatf("enable length: flash request %0d cycles after the core reset, sooner than synchronizers, key copy, key derivation, walk and lookup (272)",
                                 cycles));
      end
    end
  endtask

  // APB reset right after an INVALIDATE has completed. The reset clears the request on the APB side
  // while the core still holds it as done, so the next INVALIDATE must still empty the cache.
  task automatic resets_invalidate_after_reset();
    flash_fixed(6, 7, 8, 9);
    for (int delay = 0; delay < 4; delay++) begin
      bit [18:0] lines[4];
      wait_invalidated();
      invalidate(1'b0);
      #(delay * 20.0);
      pulse_apb_reset();
      key1_now = random_key();
      key2_now = random_key();
      recover_apb_reset(key1_now, key2_now);
      wait_invalidated();

      foreach (lines[k]) begin
        lines[k] = fresh_line();
        read_line("cached before invalidate", lines[k]);
      end
      invalidate();
      foreach (lines[k]) begin
        burst_c b = line_burst("read after invalidate", lines[k], 5'(8 * k), 3);
        int requests_before = fill_count[lines[k]];
        read(b);
        if (fill_count[lines[k]] != requests_before + 1)
          report_error($sformatf("invalidate after APB reset: line 0x%05h returned without a new flash request", lines[k]));
        foreach (b.resp_log[n])
          if (b.resp_log[n] != RESP_OKAY)
            report_error($sformatf("invalidate after APB reset: %s beat %0d returned %0d", b.describe(), n, b.resp_log[n]));
      end
    end
  endtask

  // An APB reset clears the keys: ENABLE without loading them decrypts with zero keys
  task automatic resets_keys_cleared();
    flash_random(5, 20, 2, 100);
    for (int i = 0; i < 4; i++)
      read(line_burst("before key reset", fresh_line()));
    pulse_apb_reset();
    key1_now = '0;
    key2_now = '0;
    recover_apb_reset(key1_now, key2_now, 1'b0);
    for (int i = 0; i < 6; i++)
      read(line_burst("zero keys after APB reset", fresh_line(), 5'(8 * (i % 4)), 3));
  endtask

  // Reset start swept over an ENABLE write and the core's response, one core cycle at a time
  task automatic sweep_point(int kind, real offset_ns);
    block_t key1 = random_key();
    block_t key2 = random_key();
    disable_core();
    load_keys(key1, key2);
    key1_now = key1;
    key2_now = key2;
    // ENABLE is queued mid-cycle, so its setup phase follows the next APB edge and the reset offset_ns after it
    @(posedge clk_apb);
    #10.0;
    fork
      reg_write(REG_CTRL, 32'h1);
      begin
        #(10.0 + offset_ns);
        case (kind)
          0: pulse_apb_reset();
          1: pulse_core_reset();
          default: fork
            pulse_apb_reset();
            pulse_core_reset();
          join
        endcase
      end
    join
    // First-cycle accesses on both sides
    send(line_burst("sweep first cycle", fresh_line()));
    if (kind != 1 || !ctrl_enable) begin
      key1_now = random_key();
      key2_now = random_key();
      recover_apb_reset(key1_now, key2_now);
    end else begin
      recover_core_reset();
    end
    drain();
    read_line("sweep after", fresh_line());
  endtask

  task automatic test_sweep();
    realtime t0;
    real span;
    bring_up();
    flash_fixed(6, 7, 9, 10);

    // Time from the ENABLE write to STATUS.ENABLED
    disable_core();
    @(posedge clk_apb);
    #10.0;
    t0 = $realtime + 10.0;
    reg_write(REG_CTRL, 32'h1);
    wait_status_enabled(1'b1);
    span = ($realtime - t0) / core_period;

    for (int kind = 0; kind < 3; kind++) begin
      for (int c = 0; c < 36; c++)
        if (kind != 2 || c % 3 == 0)
          sweep_point(kind, c * core_period + 0.25);
      for (int c = int'(span) - 30; c < int'(span) + 4; c++)
        if (kind != 2 || c % 3 == 0)
          sweep_point(kind, c * core_period + 0.25);
      for (int c = 40; c < int'(span) - 30; c += 47)
        sweep_point(kind, c * core_period + 0.25);
    end
  endtask

  // Reads right after a core reset

  // One single-beat read per trial, taken at the given clk_core edge after the release. Edges are
  // counted from the release as 1, 2, 3 and so on. The master raises ARVALID after the edge at which it
  // takes the burst from its queue, one edge more than the burst's gap, so a gap of edge - 2 puts the
  // handshake at that edge once ARREADY is up. Gap 0 holds ARVALID up from the first edge.
  task automatic test_core_reset_reads();
    int edges[4] = '{4, 5, 6, 7};
    bring_up();
    flash_fixed(2, 3, 4, 5);
    rready_percent = 100;
    foreach (edges[i]) begin
      bit [18:0] line = fresh_line();
      burst_c b;
      int taken;
      wait_core(40);
      @(posedge clk_core);
      #(0.3 * core_period);

      fork
        pulse_core_reset(4.0);
        begin
          #0.5;
          b = line_burst("read after core reset", line, 5'h08, 0);
          b.gap = edges[i] <= 4 ? 0 : edges[i] - 2;
          send(b);
        end
      join
      wait_burst(b, 2000);

      taken = int'(b.t_ar - core_release_cycle) + 1;
      $display("NOTE core reset reads: burst taken at edge %0d after the release, its beat %0d cycles later",
               taken, int'(b.t_first_r - b.t_ar));
      if (!fill_count.exists(line))
        report_error($sformatf("core reset reads: %s, taken at edge %0d after the release with ENABLE set, made no flash request",
                               b.describe(), taken));
      recover_core_reset();
      read_line("after core reset", fresh_line());
    end
  endtask

  // Disable with beats on R

  // STATUS reads while the held burst waits on R with RREADY low. ENABLED may not read 0 before its last
  // beat has been taken, because its line was looked up before the disable.
  task automatic poll_held(string name, burst_c held, int reads, output bit fell);
    bit [31:0] data;
    fell = 1'b0;
    for (int i = 0; i < reads && !fell && !run_over; i++) begin
      reg_read(REG_STATUS, data);
      if (!data[0]) begin
        fell = 1'b1;
        if (!held.done)
          report_error($sformatf("%s: STATUS.ENABLED read 0 while beat %0d of %s, whose line was looked up before the disable, waited on R",
                                 name, held.next_beat, held.describe()));
      end
    end
  endtask

  task automatic wait_rvalid(string name, int limit = 2000);
    int waited = 0;
    while (!axi_rvalid && !run_over) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: no beat offered on R within %0d cycles", name, limit));
        finish_run();
      end
    end
  endtask

  // A 4-beat INCR on one line offered on R with RREADY low, then ENABLE cleared. With rekey, new keys
  // and ENABLE follow as soon as ENABLED reads 0, still with RREADY low.
  task automatic disable_held(string name, bit cached, bit rekey);
    bit [18:0] line = fresh_line();
    burst_c held;
    bit fell;

    if (cached)
      read_line("held line fill", line);
    rready_percent = 0;
    held = line_burst(name, line);
    send(held);
    wait_rvalid(name);
    wait_core(random_range(20, 40));
    reg_write(REG_CTRL, 32'h0);
    poll_held(name, held, 12, fell);

    if (rekey && fell) begin
      key1_now = random_key();
      key2_now = random_key();
      load_keys(key1_now, key2_now);
      reg_write(REG_CTRL, 32'h1);
      wait_status_enabled(1'b1);
    end
    rready_percent = 100;
    wait_burst(held, 2000);

    // Beats decrypted under the old keys, taken after ENABLED was set again
    if (rekey && fell) begin
      int okay = 0;
      foreach (held.resp_log[n])
        if (held.resp_log[n] == RESP_OKAY)
          okay++;
      if (okay != 0)
        report_error($sformatf("%s: %0d beats of line 0x%05h, decrypted under the old keys, returned OKAY after STATUS.ENABLED was set again with new keys",
                               name, okay, line));
    end

    // Nothing is left in flight, so ENABLED falls within a few crossings
    if (ctrl_enable)
      disable_core();
    else
      wait_status_enabled(1'b0, 2.0);
    enable_with(key1_now, key2_now);
  endtask

  // A 128-beat INCR over 32 cached lines with RREADY high in 30% of cycles, ENABLE cleared at the given
  // beat. STATUS reads follow back to back, two kept queued, until the burst is done.
  task automatic disable_slow_r(int write_beat);
    bit [18:0] first = 19'h52000;
    burst_c fill = new("slow R fill", {first, 5'h0}, 127, 3, BURST_INCR, 8'h3a);
    burst_c slow = new("slow R", {first, 5'h0}, 127, 3, BURST_INCR, 8'h3b);

    read(fill);
    rready_percent = 30;
    send(slow);
    while (slow.next_beat < write_beat && !slow.done && !run_over)
      @(posedge clk_core);
    reg_write(REG_CTRL, 32'h0);
    while (!slow.done && !run_over) begin
      if (apb_requests.size() < 2)
        void'(apb_queue(1'b0, REG_STATUS, 32'h0, 4'h0, EXPECT_OK));
      @(posedge clk_apb);
    end
    apb_wait(apb_last);

    rready_percent = 100;
    wait_status_enabled(1'b0, 2.0);
    enable_with(key1_now, key2_now);
  endtask

  realtime t_refused = -1.0;

  task automatic watch_refused();
    t_refused = -1.0;
    while (t_refused < 0.0 && !run_over) begin
      @(posedge clk_core);
      if (axi_rvalid && axi_rready && axi_rresp == RESP_SLVERR)
        t_refused = $realtime;
    end
  endtask

  // ENABLE cleared in random traffic that keeps coming, RREADY high in 30% of cycles. The traffic has no
  // unsupported request and no flash error, so the first SLVERR beat belongs to a line looked up after
  // the fall, and every line looked up before it has been returned. ENABLED must then read 0 within 1 us.
  task automatic disable_in_traffic();
    int saved_incr = mix_incr;
    int saved_wrap = mix_wrap;
    int saved_fixed = mix_fixed;
    realtime t_write;
    bit [31:0] data;

    mix_incr = 60;
    mix_wrap = 25;
    mix_fixed = 15;
    make_pool(8, 2, 8'h90);
    flash_random(4, 20, 3, 100);
    rready_percent = 30;
    start_traffic("disable in traffic");
    wait_core(400);

    fork
      watch_refused();
    join_none
    reg_write(REG_CTRL, 32'h0);
    t_write = $realtime;
    do begin
      reg_read(REG_STATUS, data);
      if (data[0] && t_refused >= 0.0 && $realtime > t_refused + 1000.0) begin
        report_error($sformatf("disable in traffic: STATUS.ENABLED still 1 %0.1f ns after the first SLVERR beat, with new reads still arriving",
                               $realtime - t_refused));
        break;
      end
      if (data[0] && $realtime > t_write + 20000.0) begin
        report_error("disable in traffic: no SLVERR beat and STATUS.ENABLED still 1 20 us after ENABLE was cleared");
        break;
      end
    end while (data[0] && !run_over);
    if (!data[0] && t_refused >= 0.0)
      $display("NOTE disable in traffic: ENABLED read 0 %0.1f ns after the CTRL write, %0.1f ns after the first SLVERR beat",
               $realtime - t_write, $realtime - t_refused);
    else if (!data[0])
      $display("NOTE disable in traffic: ENABLED read 0 %0.1f ns after the CTRL write, before any SLVERR beat",
               $realtime - t_write);

    wait_core(300);
    stop_traffic();
    mix_incr = saved_incr;
    mix_wrap = saved_wrap;
    mix_fixed = saved_fixed;
    rready_percent = 100;
    enable_with(key1_now, key2_now);
  endtask

  task automatic test_disable_drain();
    bring_up();
    flash_fixed(6, 7, 8, 9);
    rready_percent = 100;
    for (int round = 0; round < 2; round++) begin
      disable_held("disable with a hit held on R", 1'b1, 1'b0);
      disable_held("disable with a miss held on R", 1'b0, 1'b0);
    end
    for (int write_beat = 40; write_beat <= 112; write_beat += 24)
      disable_slow_r(write_beat);
    flash_fixed(6, 7, 8, 9);
    disable_held("new keys with a hit held on R", 1'b1, 1'b1);
    disable_in_traffic();
  endtask

  // Resets after a finished invalidate

  // Both resets together, so the block starts from its reset state, then keys, ENABLE and a number of
  // invalidates, each seen finished
  task automatic invalidate_reset_start(int invalidates);
    fork
      pulse_core_reset(6.0);
      pulse_apb_reset(4.0);
    join
    key1_now = random_key();
    key2_now = random_key();
    recover_apb_reset(key1_now, key2_now);
    for (int i = 0; i < invalidates; i++)
      invalidate(1'b0);
  endtask

  // A core reset of 28 cycles after finished invalidates. STATUS is read and INVALIDATE written during
  // it, and STATUS read again. The three transfers are queued at once, 45 ns into the reset so that the
  // reset has crossed to the APB side. The write waits out the reset, so the read behind it comes after.
  task automatic invalidate_core_reset(bit enabled, int invalidates);
    bit [18:0] lines[4];
    apb_request_c invalidate_write;
    apb_request_c status_after;
    realtime t_release;
    int end_edge;

    invalidate_reset_start(invalidates);
    if (!enabled)
      disable_core();
    foreach (lines[k]) begin
      lines[k] = fresh_line();
      if (enabled)
        read_line("cached before core reset", lines[k]);
    end
    wait_core(20);

    fork
      begin
        pulse_core_reset(28.0);
        t_release = $realtime;
      end
      begin
        #45.0;
        epoch++;
        void'(apb_queue(1'b0, REG_STATUS, 32'h0, 4'h0, EXPECT_OK));
        invalidate_write = apb_queue(1'b1, REG_CTRL, {30'h0, 1'b1, ctrl_enable}, 4'hf, EXPECT_AUTO);
        status_after = apb_queue(1'b0, REG_STATUS, 32'h0, 4'h0, EXPECT_OK);
        apb_wait(status_after);
      end
    join
    if (invalidate_write.t_start >= t_release)
      report_error("bench: the INVALIDATE write started after the core reset");

    // Ended at the 4th clk_apb edge after the release and still pending in the next read
    end_edge = core_release_edge(invalidate_write.t_end);
    if (end_edge != 4)
      report_error($sformatf("core reset: INVALIDATE written during the core reset ended %s, expected at the 4th clk_apb edge after the release",
                             end_edge != 0 ? $sformatf("at clk_apb edge %0d after the release", end_edge)
                             : invalidate_write.t_end < t_release ? "during the reset"
                             : "later than the 8th clk_apb edge after the release"));
    if (!status_after.rdata[1])
      report_error($sformatf("core reset: STATUS read 0x%08h after an INVALIDATE that waited for the end of the core reset, expected INVALIDATING set",
                             status_after.rdata));

    recover_core_reset();
    wait_invalidated();
    if (!enabled)
      enable_with(key1_now, key2_now);
    foreach (lines[k]) begin
      int requests_before = fill_count.exists(lines[k]) ? fill_count[lines[k]] : 0;
      burst_c b = line_burst("read after core reset and invalidate", lines[k], 5'(8 * k), 3);
      read(b);
      if (!fill_count.exists(lines[k]) || fill_count[lines[k]] != requests_before + 1)
        report_error($sformatf("core reset: line 0x%05h returned without a new flash request", lines[k]));
    end
  endtask

  // An APB reset after finished invalidates, with six short reads outstanding behind RREADY held low
  // when busy. STATUS is read once PREADY is up, then INVALIDATE is written.
  task automatic invalidate_apb_reset(bit busy, int invalidates);
    bit [18:0] lines[6];
    bit [31:0] data;

    invalidate_reset_start(invalidates);
    foreach (lines[k]) begin
      lines[k] = fresh_line();
      read_line("cached before APB reset", lines[k]);
    end
    if (busy) begin
      rready_percent = 0;
      foreach (lines[k])
        send(line_burst("held across APB reset", lines[k], 5'(8 * (k % 4)), k % 2));
      wait_rvalid("held across APB reset");
      wait_core(10);
    end

    pulse_apb_reset(4.0);
    reg_read(REG_STATUS, data);
    epoch++;
    reg_write(REG_CTRL, 32'h2);
    rready_percent = 100;
    drain();
    wait_invalidated();
    wait_status_enabled(1'b0);

    key1_now = random_key();
    key2_now = random_key();
    recover_apb_reset(key1_now, key2_now);
    foreach (lines[k]) begin
      int requests_before = fill_count[lines[k]];
      burst_c b = line_burst("read after APB reset and invalidate", lines[k], 5'(8 * (k % 4)), 3);
      read(b);
      if (fill_count[lines[k]] != requests_before + 1)
        report_error($sformatf("APB reset: line 0x%05h returned without a new flash request", lines[k]));
    end
  endtask

  task automatic test_invalidate_resets();
    bring_up();
    flash_fixed(6, 7, 8, 9);
    rready_percent = 100;
    invalidate_core_reset(1'b1, 1);
    invalidate_core_reset(1'b0, 3);
    invalidate_apb_reset(1'b1, 1);
    invalidate_apb_reset(1'b0, 3);
  endtask

  // INVALIDATE after a core reset with clk_apb stopped

  function automatic void drive_setup(apb_request_c request);
    request.t_start = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request.write;
    apb_paddr = 6'(request.addr >> 2);
    apb_pwdata = request.wdata;
    apb_pstrb = request.strb;
  endfunction

  // CTRL = 0x3 as the first transfer after clk_apb starts again, phase_ns after a clk_core edge. The
  // test drives the pins, because the setup phase starts while the clock is still stopped (early) or
  // after the first edge. Edges are counted from the restart.
  task automatic invalidate_at_restart(bit early, real phase_ns, output int end_edge);
    apb_request_c request = new();
    bit ready;

    request.write = 1'b1;
    request.addr = REG_CTRL;
    request.wdata = 32'h3;
    request.strb = 4'hf;
    apb_bus_taken = 1'b1;
    @(posedge clk_core);
    #(phase_ns);
    if (early)
      drive_setup(request);

    start_apb_clock();
    @(posedge clk_apb);
    end_edge = 1;
    if (!early) begin
      #1.0;
      drive_setup(request);
      @(posedge clk_apb);
      end_edge++;
    end
    #1.0;
    apb_penable = 1'b1;
    do begin
      @(posedge clk_apb);
      end_edge++;
      ready = apb_pready;
    end while (!ready && end_edge < 12);
    request.rdata = apb_prdata;
    request.slverr = apb_pslverr;
    request.t_end = $realtime;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_bus_taken = 1'b0;

    if (!ready) begin
      report_error($sformatf("INVALIDATE at the clk_apb restart: PREADY still low at edge %0d", end_edge));
      finish_run();
    end
    apb_total++;
    check_transfer(request, EXPECT_OK);
    request.done = 1'b1;
  endtask

  // A 4-beat INCR at the base of each of eight consecutive lines. Each line must be requested from flash
  // once and every beat must be OKAY, and the scoreboard checks the data.
  task automatic read_eight_lines(string name, bit [18:0] first);
    burst_c reads[8];
    int requests_before[8];
    foreach (reads[k]) begin
      bit [18:0] line = first + 19'(k);
      requests_before[k] = fill_count.exists(line) ? fill_count[line] : 0;
      reads[k] = line_burst(name, line);
      send(reads[k]);
    end
    drain();
    foreach (reads[k]) begin
      bit [18:0] line = first + 19'(k);
      if (!fill_count.exists(line) || fill_count[line] != requests_before[k] + 1)
        report_error($sformatf("%s: line 0x%05h was not requested from flash exactly once", name, line));
      foreach (reads[k].resp_log[n])
        if (reads[k].resp_log[n] != RESP_OKAY)
          report_error($sformatf("%s: %s beat %0d returned %0d, expected OKAY", name, reads[k].describe(), n,
                                 reads[k].resp_log[n]));
    end
  endtask

  // Keys and ENABLE, clk_apb stopped, a core reset of 4 cycles, and eight lines read while the core
  // enables again. Their flash contents change delay cycles later, and INVALIDATE is the first transfer
  // when clk_apb restarts. It must end at the 4th edge, leave INVALIDATING set, and the eight lines must
  // then come from flash again with the new contents.
  task automatic invalidate_stopped_clock(bit early, int delay, real phase_ns);
    bit [18:0] first = fresh_line();
    string setup = "after";
    bit [31:0] data;
    int end_edge;

    if (early)
      setup = "before";
    disable_core();
    key1_now = random_key();
    key2_now = random_key();
    enable_with(key1_now, key2_now);
    drain();
    stop_apb_clock();

    wait_core(10);
    #(0.3 * core_period);
    pulse_core_reset(4.0);
    read_eight_lines("read during the re-enable, clk_apb stopped", first);
    wait_core(delay);
    epoch++;

    invalidate_at_restart(early, phase_ns, end_edge);
    $display("NOTE INVALIDATE at the clk_apb restart: setup %s the first edge, taken at edge %0d", setup, end_edge);
    if (end_edge != 4)
      report_error($sformatf("INVALIDATE at the clk_apb restart (setup %s the first edge): ended at edge %0d, expected 4",
                             setup, end_edge));
    reg_read(REG_STATUS, data);
    if (!data[1])
      report_error($sformatf("INVALIDATE at the clk_apb restart: STATUS read 0x%08h right after it, expected INVALIDATING set",
                             data));
    wait_invalidated();
    read_eight_lines("read after INVALIDATE at the clk_apb restart", first);
  endtask

  // Setup before and after the first edge, with the first clk_apb edge at several points of clk_core
  task automatic test_invalidate_restart();
    flash_fixed(6, 7, 8, 9);
    rready_percent = 100;
    invalidate_stopped_clock(1'b1, 50, 0.4);
    invalidate_stopped_clock(1'b1, 700, 2.9);
    invalidate_stopped_clock(1'b1, 2000, 5.3);
    invalidate_stopped_clock(1'b0, 50, 1.7);
    invalidate_stopped_clock(1'b0, 400, 6.2);
  endtask

  // Registers
  task automatic test_apb();
    bit [31:0] data;
    block_t key1 = random_key();
    block_t key2 = random_key();
    int order[16];

    // Reset values, write-only keys, undefined offsets
    reg_read(REG_CTRL, data);
    reg_read(REG_STATUS, data);
    if (data != 32'h0)
      report_error($sformatf("STATUS reset value 0x%08h", data));
    for (int addr = 0; addr < 256; addr += 4)
      reg_read(addr, data);
    for (int addr = 0; addr < 256; addr += 4)
      if (!is_register(addr))
        reg_write(addr, 32'hffffffff, 4'(random_word()));
    reg_write(REG_STATUS, 32'h3);
    reg_read(REG_CTRL, data);
    reg_read(REG_STATUS, data);

    // Keys by byte strobes over a wrong full-word value
    for (int k = 0; k < 4; k++) begin
      reg_write(REG_KEY1 + 4 * k, ~key1[32 * k +: 32]);
      reg_write(REG_KEY2 + 4 * k, 32'h0);
    end
    for (int i = 0; i < 16; i++)
      order[i] = i;
    for (int i = 15; i > 0; i--) begin
      int j = random_range(0, i);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      int word = order[i] / 4;
      int lane = order[i] % 4;
      reg_write(REG_KEY1 + 4 * word, {4{key1[32 * word + 8 * lane +: 8]}}, 4'(1 << lane));
    end
    for (int k = 0; k < 4; k++) begin
      reg_write(REG_KEY2 + 4 * k, key2[32 * k +: 32] & 32'h0000ffff, 4'b0011);
      reg_write(REG_KEY2 + 4 * k, key2[32 * k +: 32] & 32'hffff0000, 4'b1100);
      reg_write(REG_KEY2 + 4 * k, 32'hffffffff, 4'b0000);
    end
    if (apb_key1 != key1 || apb_key2 != key2)
      report_error("APB key image does not hold the intended keys");
    for (int addr = REG_KEY1; addr < REG_KEY2 + 16; addr += 4)
      reg_read(addr, data);

    // Reserved bit, INVALIDATE while disabled, ENABLE with its strobe low
    reg_write(REG_CTRL, 32'h4);
    reg_read(REG_CTRL, data);
    reg_write(REG_CTRL, 32'h2);
    wait_invalidated();
    reg_write(REG_CTRL, 32'h1, 4'b1110);
    reg_read(REG_CTRL, data);
    reg_read(REG_STATUS, data);

    // Enable with the strobed keys; a quick change back is refused, so are key writes
    flash_random(5, 30, 3, 100);
    reg_write(REG_CTRL, 32'h1, 4'b0001);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_KEY1, 32'h0);
    reg_write(REG_KEY2 + 4, 32'h0, 4'b0100);
    reg_read(REG_CTRL, data);
    wait_status_enabled(1'b1);
    key1_now = key1;
    key2_now = key2;
    reg_write(REG_KEY2, 32'h0);
    for (int i = 0; i < 8; i++)
      read(line_burst("APB strobed keys", fresh_line(), 5'(8 * (i % 4)), 3 - i % 4));

    // INVALIDATE and ENABLE with the CTRL strobe low change nothing
    reg_write(REG_CTRL, 32'h2, 4'b1110);
    reg_read(REG_STATUS, data);
    reg_write(REG_CTRL, 32'h0, 4'b1110);
    reg_read(REG_CTRL, data);
    reg_read(REG_STATUS, data);

    // Disable with fills in flight: refusals until STATUS follows
    make_pool(8, 3, 8'hd0);
    flash_random(40, 60, 3, 100);
    start_traffic("APB traffic");
    wait_core(300);
    while (fills.size() == 0)
      @(posedge clk_core);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_KEY1 + 12, 32'h0);
    reg_read(REG_STATUS, data);
    wait_status_enabled(1'b0);
    key1_now = random_key();
    key2_now = random_key();
    enable_with(key1_now, key2_now);
    wait_core(400);

    // INVALIDATE twice, then with ENABLE kept
    epoch++;
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_CTRL, 32'h3);
    reg_read(REG_STATUS, data);
    wait_invalidated();
    invalidate();
    wait_core(400);
    stop_traffic();
    apb_with_traffic();
    disable_core();
    for (int addr = 0; addr < 64; addr += 4)
      reg_read(addr, data);
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = mix64(64'(seed) ^ 64'h5851f42d4c957f2d);
    for (int i = 0; i < test_name.len(); i++)
      random_state = mix64(random_state ^ 64'(test_name[i]));

    if (self_test() != 0) begin
      error_count++;
      finish_run();
    end

    case (test_name)
      "sweep": watchdog_us = 3000.0;
      default: watchdog_us = 1500.0;
    endcase

    power_on();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random((seed + 2) % 3);
      "review": test_review();
      "errors": test_errors();
      "resets": begin
        test_resets();
        drain();
        test_core_reset_reads();
        drain();
        test_invalidate_resets();
        drain();
        test_invalidate_restart();
      end
      "sweep": test_sweep();
      "apb": begin
        test_apb();
        drain();
        test_disable_drain();
      end
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    drain();
    wait_core(20);
    finish_run();
  end

endmodule
