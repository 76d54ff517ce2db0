`timescale 1ns/1ps

// Smoke testbench of the whole core: enable, misses, hits, wrap, join, errors, sequential rate,
// invalidate and disable, with data checked against lines encrypted by the Python model
module core_tb;

  localparam int LineCount = 131;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;

  logic [7:0]  axi_arid = '0;
  logic [23:0] axi_araddr = '0;
  logic [7:0]  axi_arlen = '0;
  logic [2:0]  axi_arsize = '0;
  logic [1:0]  axi_arburst = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [7:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;

  logic        flash_req_valid;
  logic        flash_req_ready = 1'b1;
  logic [18:0] flash_req_line;
  logic        flash_rsp_valid = 1'b0;
  logic        flash_rsp_ready;
  logic [63:0] flash_rsp_data = '0;
  logic        flash_rsp_last = 1'b0;
  logic        flash_rsp_error = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:2]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [8:0]  scan_out;

  yarra_xip dut (
    .clk_core        (clk_core),
    .clk_apb         (clk_apb),
    .rst_core_n      (rst_core_n),
    .rst_apb_n       (rst_apb_n),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .flash_req_valid (flash_req_valid),
    .flash_req_ready (flash_req_ready),
    .flash_req_line  (flash_req_line),
    .flash_rsp_valid (flash_rsp_valid),
    .flash_rsp_ready (flash_rsp_ready),
    .flash_rsp_data  (flash_rsp_data),
    .flash_rsp_last  (flash_rsp_last),
    .flash_rsp_error (flash_rsp_error),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (9'h000),
    .scan_out        (scan_out)
  );

  always #3.571 clk_core = !clk_core;
  always #10.0 clk_apb = !clk_apb;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0d: %s", cycle, text);
  endtask

  // Flash image and expected plaintext
  logic [63:0] image [LineCount * 9];
  logic [31:0] key_words [8];
  logic [63:0] cipher_of [int][4];
  logic [63:0] plain_of [int][4];

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/unit_core/vectors";
    end
    $readmemh({dir, "/lines.hex"}, image);
    $readmemh({dir, "/keys.hex"}, key_words);
    for (int i = 0; i < LineCount; i++) begin
      for (int w = 0; w < 4; w++) begin
        cipher_of[int'(image[9 * i])][w] = image[9 * i + 1 + w];
        plain_of[int'(image[9 * i])][w] = image[9 * i + 5 + w];
      end
    end
  end

  // Flash controller: requests in order, beat k due offset[k] cycles after the request handshake
  int offset [4] = '{10, 11, 12, 13};
  int request_line [$];
  longint request_time [$];
  int requests [int];
  int error_line = -1;
  int error_beat = -1;
  longint beat_time [int][4];
  int flash_beat = 0;

  always @(posedge clk_core) begin
    if (flash_req_valid && flash_req_ready) begin
      request_line.push_back(int'(flash_req_line));
      request_time.push_back(cycle);
      requests[int'(flash_req_line)] = requests.exists(int'(flash_req_line)) ? requests[int'(flash_req_line)] + 1 : 1;
    end
    if (flash_rsp_valid && flash_rsp_ready) begin
      beat_time[request_line[0]][flash_beat] = cycle;
      if (flash_beat == 3) begin
        void'(request_line.pop_front());
        void'(request_time.pop_front());
        flash_beat = 0;
      end else begin
        flash_beat++;
      end
    end
    #0.5;
    flash_rsp_valid <= 1'b0;
    flash_rsp_error <= 1'b0;
    if (request_line.size() != 0) begin
      if (cycle >= request_time[0] + offset[flash_beat]) begin
        flash_rsp_valid <= 1'b1;
        flash_rsp_data <= cipher_of[request_line[0]][flash_beat];
        flash_rsp_last <= flash_beat == 3;
        flash_rsp_error <= (request_line[0] == error_line) && (flash_beat == error_beat);
      end
    end
  end


  // APB
  task automatic apb_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] read_data);
    @(posedge clk_apb);
    #1;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= 6'(address >> 2);
    apb_pwdata <= data;
    apb_pstrb <= 4'hf;
    @(posedge clk_apb);
    #1;
    apb_penable <= 1'b1;
    do @(posedge clk_apb); while (!apb_pready);
    read_data = apb_prdata;
    if (apb_pslverr) fail($sformatf("APB access to 0x%02h refused", address));
    #1;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(int address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    int tries = 0;
    do begin
      apb_access(1'b0, 'h04, 32'h0, data);
      tries++;
    end while (((data & mask) != value) && tries < 200);
    if ((data & mask) != value) fail($sformatf("STATUS stays 0x%0h", data));
  endtask

  // AXI: bursts are recorded at the AR handshake and checked beat by beat on R
  typedef struct {
    logic [7:0]  id;
    logic [23:0] address;
    int          length;
    int          size;
    int          kind;
    int          outcome;
    longint      t_ar;
    longint      t_first;
    int          gaps;
  } burst_t;

  localparam int ExpectData = 0;
  localparam int ExpectError = 1;
  localparam int ExpectBlock1Error = 2;

  burst_t issued [$];
  burst_t done [$];

  function automatic logic [23:0] beat_address(burst_t b, int beat);
    int bytes = 1 << b.size;
    logic [23:0] aligned = b.address & ~24'(bytes - 1);
    if (b.kind == 0) return b.address;
    if (b.kind == 1) return (beat == 0) ? b.address : 24'(aligned + beat * bytes);
    begin
      int total = bytes * (b.length + 1);
      logic [23:0] base = aligned & ~24'(total - 1);
      return base | 24'((aligned - base + beat * bytes) % total);
    end
  endfunction

  task automatic send(logic [23:0] address, int length, int size, int kind, int outcome = ExpectData);
    burst_t b;
    @(posedge clk_core);
    #1;
    axi_arid <= 8'(issued.size() + done.size());
    axi_araddr <= address;
    axi_arlen <= 8'(length);
    axi_arsize <= 3'(size);
    axi_arburst <= 2'(kind);
    axi_arvalid <= 1'b1;
    do @(posedge clk_core); while (!axi_arready);
    b.id = 8'(issued.size() + done.size());
    b.address = address;
    b.length = length;
    b.size = size;
    b.kind = kind;
    b.outcome = outcome;
    b.t_ar = cycle;
    b.t_first = -1;
    b.gaps = 0;
    issued.push_back(b);
    #1;
    axi_arvalid <= 1'b0;
  endtask

  int r_beat = 0;
  longint r_last_time = 0;
  longint line_done [$];

  always @(posedge clk_core) begin
    if (axi_rvalid && axi_rready) begin
      if (issued.size() == 0) begin
        fail("R beat with no burst outstanding");
      end else begin
        automatic burst_t b = issued[0];
        automatic logic [23:0] address = beat_address(b, r_beat);
        automatic logic error = (b.outcome == ExpectError) || ((b.outcome == ExpectBlock1Error) && address[4]);
        automatic logic [63:0] expected = error ? 64'h0 : plain_of[int'(address[23:5])][address[4:3]];
        if (r_beat == 0) begin
          issued[0].t_first = cycle;
        end else if (cycle != r_last_time + 1) begin
          issued[0].gaps++;
        end
        r_last_time = cycle;
        if (axi_rdata !== expected || axi_rresp !== (error ? 2'b10 : 2'b00) || axi_rid !== b.id) begin
          fail($sformatf("burst %0d beat %0d at 0x%06h: data %016h resp %0d id %0d, expected %016h resp %0d id %0d",
                         b.id, r_beat, address, axi_rdata, axi_rresp, axi_rid, expected, error ? 2 : 0, b.id));
        end
        if (axi_rlast !== (r_beat == b.length)) fail($sformatf("burst %0d beat %0d: RLAST %0b", b.id, r_beat, axi_rlast));
        if ((address[4:0] + 5'(1 << b.size) == 5'd0) || (r_beat == b.length)) line_done.push_back(cycle);
        if (r_beat == b.length) begin
          done.push_back(issued[0]);
          void'(issued.pop_front());
          r_beat = 0;
        end else begin
          r_beat++;
        end
      end
    end
  end

  task automatic drain();
    int limit = 0;
    while (issued.size() != 0 && limit < 20000) begin
      @(posedge clk_core);
      limit++;
    end
    if (issued.size() != 0) fail("bursts not answered");
    repeat (4) @(posedge clk_core);
  endtask

  task automatic read(logic [23:0] address, int length, int size, int kind, int outcome = ExpectData);
    send(address, length, size, kind, outcome);
    drain();
  endtask

  function automatic burst_t last_burst();
    return done[done.size() - 1];
  endfunction

  function automatic int request_count(int line);
    return requests.exists(line) ? requests[line] : 0;
  endfunction

  // Miss latency: flash handshake of the critical block's last beat to the first R beat
  task automatic check_miss(string name, int line, int block, int limit);
    burst_t b = last_burst();
    int latency = int'(b.t_first - beat_time[line][2 * block + 1]);
    $display("%s: miss latency %0d cycles", name, latency);
    if (latency > limit) fail($sformatf("%s: miss latency %0d, expected %0d", name, latency, limit));
  endtask

  task automatic check_hit(string name);
    burst_t b = last_burst();
    int latency = int'(b.t_first - b.t_ar);
    $display("%s: hit latency %0d cycles, %0d gaps", name, latency, b.gaps);
    if (latency != 4) fail($sformatf("%s: hit latency %0d, expected 4", name, latency));
    if (b.gaps != 0) fail($sformatf("%s: %0d gaps between beats", name, b.gaps));
  endtask

  initial begin
    int requested;
    real rate;

    #(6 * 20.0);
    rst_apb_n = 1'b1;
    #(3 * 7.142);
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);

    // Keys and enable
    for (int k = 0; k < 4; k++) begin
      apb_write('h10 + 4 * k, key_words[k]);
      apb_write('h20 + 4 * k, key_words[4 + k]);
    end
    apb_write('h00, 32'h1);
    wait_status(32'h1, 32'h1);

    // Miss with the critical block complete 11 cycles after the request, then the hit
    read(24'h002000, 3, 3, 1);
    check_miss("miss", 'h100, 0, 13);
    read(24'h002000, 3, 3, 1);
    check_hit("hit");
    if (request_count('h100) != 1) fail("hit went to flash");

    // WRAP from the upper block
    offset = '{8, 9, 10, 13};
    read(24'h002038, 3, 3, 2);
    check_miss("wrap miss", 'h101, 1, 13);
    read(24'h002038, 3, 3, 2);
    check_hit("wrap hit");

    // Narrow beats, then as a hit
    offset = '{10, 11, 12, 13};
    read(24'h00204d, 7, 1, 1);
    read(24'h00204d, 7, 1, 1);
    check_hit("narrow hit");

    // Join: the second burst finds the line in flight
    send(24'h002060, 3, 3, 1);
    send(24'h002070, 1, 3, 1);
    drain();
    if (request_count('h103) != 1) fail($sformatf("join: line requested %0d times", request_count('h103)));

    // A hit burst over four lines
    read(24'h002100, 15, 3, 1);
    read(24'h002100, 15, 3, 1);
    check_hit("four-line hit");

    // Three lines of one set
    read(24'h0020a0, 3, 3, 1);
    read(24'h0040a0, 3, 3, 1);
    read(24'h0060a0, 3, 3, 1);
    read(24'h0040a0, 3, 3, 1);
    read(24'h0060a0, 3, 3, 1);
    if (request_count('h205) != 1 || request_count('h305) != 1) fail("set 0x05: recent lines requested again");
    read(24'h0020a0, 3, 3, 1);
    if (request_count('h105) != 2) fail("set 0x05: least recent line not replaced");

    // Error on the third beat: block 1 answers SLVERR and the line is not kept
    error_line = 'h110;
    error_beat = 2;
    read(24'h002200, 3, 3, 1, ExpectBlock1Error);
    error_line = -1;
    read(24'h002200, 3, 3, 1);
    if (request_count('h110) != 2) fail("line with an error was cached");

    // Sequential misses with the flash at full rate
    offset = '{1, 2, 3, 4};
    line_done.delete();
    for (int i = 0; i < 16; i++) begin
      send(24'(32'h2800 + 128 * i), 15, 3, 1);
    end
    drain();
    rate = real'(line_done[56] - line_done[8]) / 48.0;
    $display("sequential misses: %0.2f cycles per line", rate);
    if (rate > 22.0) fail($sformatf("sequential rate %0.2f cycles per line", rate));

    // Invalidate
    offset = '{10, 11, 12, 13};
    requested = request_count('h100);
    read(24'h002000, 3, 3, 1);
    if (request_count('h100) != requested) fail("line 0x100 not cached before the invalidate");
    apb_write('h00, 32'h3);
    wait_status(32'h2, 32'h0);
    read(24'h002000, 3, 3, 1);
    if (request_count('h100) != requested + 1) fail("line 0x100 survived the invalidate");

    // Disable: every beat answers SLVERR
    apb_write('h00, 32'h0);
    wait_status(32'h1, 32'h0);
    read(24'h002000, 3, 3, 1, ExpectError);
    read(24'h002040, 1, 3, 2, ExpectError);

    // Enable again: the cache starts empty
    apb_write('h00, 32'h1);
    wait_status(32'h1, 32'h1);
    requested = request_count('h100);
    read(24'h002000, 3, 3, 1);
    if (request_count('h100) != requested + 1) fail("line 0x100 survived the disable");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
