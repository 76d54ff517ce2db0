// Power-up testbench: every flop and memory word starts at X, both resets at their minimum length
`timescale 1ns/1ps

module xstate_tb;
  localparam real CORE_PERIOD = 7.142;
  localparam real APB_PERIOD = 20.0;
  localparam integer RESET_CYCLES = 4;
  localparam integer SETTLE_APB_CYCLES = 8;
  localparam integer WINDOW_CORE_CYCLES = 400;
  localparam integer CONTROLS = 9;
  localparam integer DATA = 5;

  reg clk_core = 1'b0;
  reg clk_apb = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_apb_n = 1'b1;

  wire axi_arready;
  wire [7:0] axi_rid;
  wire [63:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rlast;
  wire axi_rvalid;
  wire flash_req_valid;
  wire [18:0] flash_req_line;
  wire flash_rsp_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [8:0] scan_out;

  // Idle inputs: no requests, every sink ready
  yarra_xip dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .axi_arid(8'd0),
    .axi_araddr(24'd0),
    .axi_arlen(8'd0),
    .axi_arsize(3'd0),
    .axi_arburst(2'd0),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .flash_req_valid(flash_req_valid),
    .flash_req_ready(1'b1),
    .flash_req_line(flash_req_line),
    .flash_rsp_valid(1'b0),
    .flash_rsp_ready(flash_rsp_ready),
    .flash_rsp_data(64'd0),
    .flash_rsp_last(1'b0),
    .flash_rsp_error(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(6'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Clocks, APB offset so that no edges coincide
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  // Data outputs mean something only with their valid or in a read access, so they are shown but not judged
  wire [CONTROLS-1:0] controls = {axi_arready, axi_rvalid, axi_rlast, axi_rresp, flash_req_valid, flash_rsp_ready,
                                  apb_pready, apb_pslverr};
  wire [63:0] data [0:DATA-1];
  assign data[0] = {56'd0, axi_rid};
  assign data[1] = axi_rdata;
  assign data[2] = {45'd0, flash_req_line};
  assign data[3] = {32'd0, apb_prdata};
  assign data[4] = {55'd0, scan_out};

  integer unknown_samples [0:CONTROLS-1];
  integer data_unknown_samples [0:DATA-1];
  integer samples = 0;
  integer index;
  reg [8*16-1:0] order;
  reg failed = 1'b0;

  function [8*16-1:0] control_name(input integer bit_index);
    case (bit_index)
      8: control_name = "axi_arready";
      7: control_name = "axi_rvalid";
      6: control_name = "axi_rlast";
      5: control_name = "axi_rresp[1]";
      4: control_name = "axi_rresp[0]";
      3: control_name = "flash_req_valid";
      2: control_name = "flash_rsp_ready";
      1: control_name = "apb_pready";
      default: control_name = "apb_pslverr";
    endcase
  endfunction

  // Reset sequences
  // core_first: both resets fall at power-up, so core leaves reset first.
  // apb_first: the core runs from X for 100 ns before its reset, which ends after the APB one.
  task core_reset;
    begin
      rst_core_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_core);
      #1 rst_core_n = 1'b1;
    end
  endtask

  task apb_reset;
    begin
      rst_apb_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_apb);
      #1 rst_apb_n = 1'b1;
    end
  endtask

  initial begin
    for (index = 0; index < CONTROLS; index = index + 1)
      unknown_samples[index] = 0;
    for (index = 0; index < DATA; index = index + 1)
      data_unknown_samples[index] = 0;
    if (!$value$plusargs("order=%s", order))
      order = "core_first";

    if (order == "apb_first") begin
      fork
        apb_reset;
        begin
          #100;
          core_reset;
        end
      join
    end else begin
      fork
        core_reset;
        apb_reset;
      join
    end
    $display("%0s: rst_core_n and rst_apb_n both released at %0.1f ns", order, $realtime);

    // Judge from a few cycles after the later release, at every falling clk_core edge
    repeat (SETTLE_APB_CYCLES) @(posedge clk_apb);
    $display("%0s: checking from %0.1f ns for %0d clk_core cycles", order, $realtime, WINDOW_CORE_CYCLES);
    repeat (WINDOW_CORE_CYCLES) begin
      @(negedge clk_core);
      samples = samples + 1;
      for (index = 0; index < CONTROLS; index = index + 1)
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1)
          unknown_samples[index] = unknown_samples[index] + 1;
      for (index = 0; index < DATA; index = index + 1)
        if (^data[index] === 1'bx)
          data_unknown_samples[index] = data_unknown_samples[index] + 1;
    end

    for (index = CONTROLS - 1; index >= 0; index = index - 1) begin
      $display("%0s: %-16s = %b  unknown in %0d of %0d samples", order, control_name(index), controls[index],
               unknown_samples[index], samples);
      if (unknown_samples[index] != 0)
        failed = 1'b1;
    end
    $display("%0s: axi_rid          = %h  unknown in %0d of %0d samples (data, not judged)", order, axi_rid,
             data_unknown_samples[0], samples);
    $display("%0s: axi_rdata        = %h  unknown in %0d of %0d samples (data, not judged)", order, axi_rdata,
             data_unknown_samples[1], samples);
    $display("%0s: flash_req_line   = %h  unknown in %0d of %0d samples (data, not judged)", order, flash_req_line,
             data_unknown_samples[2], samples);
    $display("%0s: apb_prdata       = %h  unknown in %0d of %0d samples (data, not judged)", order, apb_prdata,
             data_unknown_samples[3], samples);
    $display("%0s: scan_out         = %h  unknown in %0d of %0d samples (data, not judged)", order, scan_out,
             data_unknown_samples[4], samples);
    $display("%0s: %0s", order, failed ? "FAIL" : "PASS");
    $finish;
  end
endmodule
