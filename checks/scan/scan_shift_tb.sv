// Shift-mode testbench: a random stream into every scan_in, compared at scan_out one chain length later
`timescale 1ns/1ps

module scan_shift_tb;
  `include "chains.svh"

  reg clk_core = 1'b0;
  reg clk_apb = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  yarra_xip dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(1'b1),
    .rst_apb_n(1'b1),
    .axi_arid(8'd0),
    .axi_araddr(24'd0),
    .axi_arlen(8'd0),
    .axi_arsize(3'd0),
    .axi_arburst(2'd0),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_rid(),
    .axi_rdata(),
    .axi_rresp(),
    .axi_rlast(),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .flash_req_valid(),
    .flash_req_ready(1'b0),
    .flash_req_line(),
    .flash_rsp_valid(1'b0),
    .flash_rsp_ready(),
    .flash_rsp_data(64'd0),
    .flash_rsp_last(1'b0),
    .flash_rsp_error(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(6'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reg [CYCLES-1:0] sent [0:8];
  integer compared [0:8];
  integer mismatches [0:8];
  integer first_mismatch [0:8];
  reg [31:0] random_state = 32'h2545f491;
  integer cycle;
  integer chain;
  reg expected;

  // Xorshift32, one bit for each chain per cycle
  task next_random;
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
    end
  endtask

  // Each 40 ns cycle: new scan_in bits at 0, scan_out sampled at 5, rising edge at 10, falling edge at 30
  initial begin
    for (chain = 0; chain < 9; chain = chain + 1) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      next_random;
      for (chain = 0; chain < 9; chain = chain + 1) begin
        scan_in[chain] = random_state[chain + 7];
        sent[chain][cycle] = random_state[chain + 7];
      end

      #5;
      for (chain = 0; chain < 9; chain = chain + 1) begin
        if (TRACED[chain] && cycle >= LENGTHS[chain * 16 +: 16]) begin
          expected = sent[chain][cycle - LENGTHS[chain * 16 +: 16]] ^ INVERTED[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
      end

      #5;
      clk_core = 1'b1;
      clk_apb = 1'b1;
      #20;
      clk_core = 1'b0;
      clk_apb = 1'b0;
      #10;
    end

    for (chain = 0; chain < 9; chain = chain + 1)
      $display("chain %0d compared %0d mismatches %0d first %0d", chain, compared[chain], mismatches[chain],
               first_mismatch[chain]);
    $display("shift done after %0d cycles", CYCLES);
    $finish;
  end
endmodule
