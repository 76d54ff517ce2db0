// Unit testbench of apb_regs: register map, access rules and PSLVERR cases
`timescale 1ns/1ps
module apb_regs_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [7:2]   apb_paddr = 6'h00;
  logic [31:0]  apb_pwdata = 32'h0;
  logic [3:0]   apb_pstrb = 4'h0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         ctrl_enable;
  logic [127:0] key1;
  logic [127:0] key2;
  logic         invalidate_request;
  logic         core_enabled = 1'b0;
  logic         invalidate_done = 1'b0;

  apb_regs dut (.*);

  always #10 clk = ~clk;

  int errors = 0;
  int checks = 0;

  // Expected state
  bit           enable_model = 1'b0;
  bit           request_model = 1'b0;
  logic [127:0] key1_model = '0;
  logic [127:0] key2_model = '0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // Outputs that must be zero outside the access phase
  always @(posedge clk) begin
    if (rst_n && !(apb_psel && apb_penable)) begin
      if (apb_prdata != 32'h0 || apb_pslverr) begin
        fail("PRDATA or PSLVERR set outside an access phase");
      end
    end
  end

  task automatic access(input bit write, input int address, input logic [31:0] data, input logic [3:0] strobe,
                        input logic [31:0] expect_data, input bit expect_error);
    @(negedge clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = 6'(address >> 2);
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'h0;
    @(negedge clk);
    apb_penable = 1'b1;
    @(posedge clk);
    checks++;
    if (apb_pready !== 1'b1) begin
      fail("PREADY low in the access phase");
    end
    if (apb_pslverr !== expect_error) begin
      fail($sformatf("%s 0x%02h: PSLVERR %b, expected %b", write ? "write" : "read", address, apb_pslverr, expect_error));
    end
    if (!write && apb_prdata !== expect_data) begin
      fail($sformatf("read 0x%02h: PRDATA %h, expected %h", address, apb_prdata, expect_data));
    end
    @(negedge clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic logic [31:0] status_model();
    return {30'h0, request_model ^ invalidate_done, core_enabled};
  endfunction

  task automatic check_outputs(input string where);
    if (ctrl_enable !== enable_model || key1 !== key1_model || key2 !== key2_model || invalidate_request !== request_model) begin
      fail($sformatf("%s: outputs enable %b request %b key1 %h key2 %h, expected %b %b %h %h", where, ctrl_enable,
                     invalidate_request, key1, key2, enable_model, request_model, key1_model, key2_model));
    end
  endtask

  // Core side follows after a few clocks of its own
  task automatic core_follow();
    repeat (3) @(posedge clk);
    core_enabled = ctrl_enable;
    invalidate_done = invalidate_request;
    repeat (3) @(posedge clk);
  endtask

  task automatic write_key(input int key, input int word, input logic [31:0] data, input logic [3:0] strobe, input bit refused);
    access(1'b1, 16 * key + 4 * word, data, strobe, 32'h0, refused);
    if (!refused) begin
      for (int j = 0; j < 4; j++) begin
        if (strobe[j]) begin
          if (key == 1) begin
            key1_model[32 * word + 8 * j +: 8] = data[8 * j +: 8];
          end else begin
            key2_model[32 * word + 8 * j +: 8] = data[8 * j +: 8];
          end
        end
      end
    end
    check_outputs($sformatf("after KEY%0d word %0d", key, word));
  endtask

  task automatic write_ctrl(input logic [31:0] data, input logic [3:0] strobe, input bit refused);
    access(1'b1, 0, data, strobe, 32'h0, refused);
    if (!refused && strobe[0]) begin
      enable_model = data[0];
      request_model = request_model ^ data[1];
    end
    check_outputs("after CTRL write");
  endtask

  initial begin
    logic [31:0] value;
    bit known;

    // Reset: PREADY low
    repeat (3) @(posedge clk);
    if (apb_pready !== 1'b0) begin
      fail("PREADY high in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (apb_pready !== 1'b1) begin
      fail("PREADY low after reset");
    end
    check_outputs("after reset");

    // Reads of every address
    for (int address = 0; address < 256; address += 4) begin
      known = (address == 0) || (address == 4) || (address >= 16 && address < 48);
      access(1'b0, address, 32'h0, 4'h0, 32'h0, !known);
    end

    // Key words, FIPS 197 Appendix C.1 key on KEY1, strobes byte by byte
    write_key(1, 0, 32'h03020100, 4'hF, 1'b0);
    write_key(1, 1, 32'h07060504, 4'hF, 1'b0);
    write_key(1, 2, 32'h0b0a0908, 4'hF, 1'b0);
    write_key(1, 3, 32'h0f0e0d0c, 4'hF, 1'b0);
    if (key1 !== 128'h0f0e0d0c0b0a09080706050403020100) begin
      fail("KEY1 byte order");
    end
    for (int n = 0; n < 64; n++) begin
      write_key(1 + (n & 1), (n >> 1) & 3, $urandom, 4'($urandom), 1'b0);
    end
    for (int word = 0; word < 4; word++) begin
      access(1'b0, 16 + 4 * word, 32'h0, 4'h0, 32'h0, 1'b0);
      access(1'b0, 32 + 4 * word, 32'h0, 4'h0, 32'h0, 1'b0);
    end

    // Writes to STATUS and to unknown addresses
    access(1'b1, 4, 32'hFFFFFFFF, 4'hF, 32'h0, 1'b1);
    for (int address = 8; address < 256; address += 4) begin
      if (!(address >= 16 && address < 48)) begin
        access(1'b1, address, 32'hFFFFFFFF, 4'hF, 32'h0, 1'b1);
      end
    end
    check_outputs("after refused writes");

    // CTRL with PSTRB[0] low changes nothing
    write_ctrl(32'h3, 4'hE, 1'b0);

    // ENABLE, then key writes refused until the core has disabled again
    write_ctrl(32'h5, 4'h1, 1'b0);
    access(1'b0, 0, 32'h0, 4'h0, 32'h1, 1'b0);
    write_key(1, 0, 32'h12345678, 4'hF, 1'b1);
    write_ctrl(32'h0, 4'h1, 1'b1);
    core_follow();
    access(1'b0, 4, 32'h0, 4'h0, status_model(), 1'b0);
    write_key(2, 3, 32'h12345678, 4'hF, 1'b1);
    write_ctrl(32'h1, 4'h1, 1'b0);
    write_ctrl(32'h0, 4'h1, 1'b0);
    write_key(2, 3, 32'h12345678, 4'hF, 1'b1);
    write_ctrl(32'h1, 4'h1, 1'b1);
    access(1'b0, 0, 32'h0, 4'h0, 32'h0, 1'b0);
    access(1'b0, 4, 32'h0, 4'h0, 32'h1, 1'b0);
    core_follow();
    write_key(2, 3, 32'h12345678, 4'hF, 1'b0);

    // INVALIDATE: request toggles, refused while in progress, reads 0
    write_ctrl(32'h2, 4'h1, 1'b0);
    access(1'b0, 0, 32'h0, 4'h0, 32'h0, 1'b0);
    repeat (3) @(posedge clk);
    access(1'b0, 4, 32'h0, 4'h0, 32'h2, 1'b0);
    write_ctrl(32'h2, 4'h1, 1'b1);
    write_ctrl(32'h3, 4'h1, 1'b1);
    write_ctrl(32'h1, 4'h1, 1'b0);
    core_follow();
    access(1'b0, 4, 32'h0, 4'h0, 32'h1, 1'b0);
    write_ctrl(32'h3, 4'h1, 1'b0);
    write_ctrl(32'h3, 4'h1, 1'b1);
    write_ctrl(32'h2, 4'h1, 1'b1);
    access(1'b0, 4, 32'h0, 4'h0, 32'h3, 1'b0);
    core_follow();
    write_ctrl(32'h0, 4'h1, 1'b0);
    write_ctrl(32'h1, 4'h1, 1'b1);
    core_follow();
    access(1'b0, 4, 32'h0, 4'h0, 32'h0, 1'b0);
    write_ctrl(32'h1, 4'h1, 1'b0);
    core_follow();

    // Back-to-back transfers
    @(negedge clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 6'h01;
    @(negedge clk);
    apb_penable = 1'b1;
    @(posedge clk);
    value = apb_prdata;
    if (value !== 32'h1) begin
      fail("back-to-back first read");
    end
    access(1'b0, 0, 32'h0, 4'h0, 32'h1, 1'b0);

    // APB reset clears CTRL and the keys; an access right after it
    @(negedge clk);
    rst_n = 1'b0;
    enable_model = 1'b0;
    request_model = 1'b0;
    key1_model = '0;
    key2_model = '0;
    #1;
    check_outputs("in reset");
    if (apb_pready !== 1'b0) begin
      fail("PREADY high in reset");
    end
    core_enabled = 1'b0;
    invalidate_done = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    apb_psel = 1'b1;
    apb_paddr = 6'h01;
    apb_pwrite = 1'b0;
    @(negedge clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge clk);
    end
    @(posedge clk);
    if (apb_prdata !== 32'h2 || apb_pslverr) begin
      fail($sformatf("first read after reset %h, expected 2 (INVALIDATING after a reset during the walk)", apb_prdata));
    end
    @(negedge clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    core_follow();
    access(1'b0, 4, 32'h0, 4'h0, 32'h0, 1'b0);
    check_outputs("after the second reset");

    $display("%0d accesses checked", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
