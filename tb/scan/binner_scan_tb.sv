// Top scan shift bench
`timescale 1ns/1ps

module binner_scan_tb;

  localparam int CHAINS = 79;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 5.0;

  // Both clock ports carry the tester clock in phase
  logic clk_core = 1'b0;
  logic clk_axi;
  assign clk_axi = clk_core;
  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // test mode and idle functional inputs
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic rst_core_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic gs_valid = 1'b0;
  logic [127:0] gs_data = '0;
  logic sp_ready = 1'b0;
  logic rc0_ready = 1'b0;
  logic rc1_ready = 1'b0;
  logic rc2_ready = 1'b0;
  logic rc3_ready = 1'b0;
  logic rc4_ready = 1'b0;
  logic rc5_ready = 1'b0;
  logic rc6_ready = 1'b0;
  logic rc7_ready = 1'b0;
  logic rt_valid = 1'b0;
  logic [267:0] rt_data = '0;
  logic axi_awvalid = 1'b0;
  logic [12:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [12:0] axi_araddr = '0;
  logic axi_rready = 1'b0;

  // outputs, left unchecked
  wire gs_ready;
  wire sp_valid;
  wire sp_last;
  wire [42:0] sp_data;
  wire rc0_valid, rc1_valid, rc2_valid, rc3_valid, rc4_valid, rc5_valid, rc6_valid, rc7_valid;
  wire rc0_last, rc1_last, rc2_last, rc3_last, rc4_last, rc5_last, rc6_last, rc7_last;
  wire rc0_end, rc1_end, rc2_end, rc3_end, rc4_end, rc5_end, rc6_end, rc7_end;
  wire [55:0] rc0_data, rc1_data, rc2_data, rc3_data, rc4_data, rc5_data, rc6_data, rc7_data;
  wire rt_ready;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  binner dut (.*);

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  // Sample scan_out and apply the next bit between rising edges
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan bench needs +pattern=FILE and +cycles=N");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan bench holds at most %0d cycles", MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    $display("scan bench: shifting %0d cycles on %0d chains", cycles, CHAINS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      if (cycle % 200 == 0) begin
        $display("scan bench: cycle %0d", cycle);
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
