// Scan shift testbench

`timescale 1ns/1ps

module ilr_scan_tb;

  `include "scan_chains.svh"

  localparam int  CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int  EXTRA  = 128;

  logic        core_clk = 1'b0;
  logic        hclk     = 1'b0;
  logic        scan_en  = 1'b1;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;

  // functional inputs rest at 0, as shift does not read them
  logic [63:0] bl_tdata = '0;
  logic [3:0]  bl_tuser = '0;
  logic [11:0] el0_req_x = '0, el0_req_y = '0, el1_req_x = '0, el1_req_y = '0;
  logic [4:0]  el0_req_w = '0, el0_req_h = '0, el1_req_w = '0, el1_req_h = '0;
  logic [1:0]  el0_req_plane = '0, el1_req_plane = '0, htrans = '0;
  logic [11:0] haddr = '0;
  logic [2:0]  hsize = '0;
  logic [31:0] hwdata = '0;
  logic [63:0] el0_tdata, el1_tdata;
  logic [31:0] hrdata;
  logic        bl_tready, bl_credit_luma, bl_credit_chroma;
  logic        el0_req_ready, el0_tlast, el0_tvalid, el1_req_ready, el1_tlast, el1_tvalid;
  logic        hreadyout, hresp;

  ilr dut (
    .core_clk(core_clk), .core_rst_n(1'b1), .hclk(hclk), .hresetn(1'b1),
    .bl_tdata(bl_tdata), .bl_tuser(bl_tuser), .bl_tlast(1'b0), .bl_tvalid(1'b0), .bl_tready(bl_tready),
    .bl_credit_luma(bl_credit_luma), .bl_credit_chroma(bl_credit_chroma),
    .el0_req_valid(1'b0), .el0_req_ready(el0_req_ready), .el0_req_x(el0_req_x), .el0_req_y(el0_req_y),
    .el0_req_w(el0_req_w), .el0_req_h(el0_req_h), .el0_req_plane(el0_req_plane), .el0_req_last(1'b0),
    .el0_tdata(el0_tdata), .el0_tlast(el0_tlast), .el0_tvalid(el0_tvalid), .el0_tready(1'b0),
    .el1_req_valid(1'b0), .el1_req_ready(el1_req_ready), .el1_req_x(el1_req_x), .el1_req_y(el1_req_y),
    .el1_req_w(el1_req_w), .el1_req_h(el1_req_h), .el1_req_plane(el1_req_plane), .el1_req_last(1'b0),
    .el1_tdata(el1_tdata), .el1_tlast(el1_tlast), .el1_tvalid(el1_tvalid), .el1_tready(1'b0),
    .hsel(1'b0), .haddr(haddr), .htrans(htrans), .hwrite(1'b0), .hsize(hsize), .hwdata(hwdata),
    .hready(1'b1), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Both clocks run at the shift period, in phase
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) hclk = ~hclk;

  // Drive a random bit into every chain at each falling edge, and sample
  // scan_out there before it changes. A bit driven at cycle k leaves a chain
  // of n flops at cycle k + n, inverted once a flop, since the chain runs
  // from QN to SI.
  int longest;
  int cycles;
  int errors [CHAINS];
  int compared [CHAINS];
  bit sent [CHAINS][$];
  int failed;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    cycles = longest + EXTRA;
    $display("scan shift: %0d chains, the longest of %0d flops, %0d cycles", CHAINS, longest, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_LENGTH[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan shift: chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        sent[chain].push_back($urandom_range(1));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits compared, %0d errors", chain, CHAIN_LENGTH[chain],
               compared[chain], errors[chain]);
      failed += (errors[chain] != 0 || compared[chain] == 0);
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) begin
      $error("scan shift: %0d chains fail", failed);
    end
    $finish;
  end

endmodule
