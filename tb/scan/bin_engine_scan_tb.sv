// Partition scan shift bench
`timescale 1ns/1ps

module bin_engine_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 5.0;

  logic clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // Hold every functional input low and shift through scan_in
  bin_engine dut (
    .clk_core  (clk_core),
    .rst_n     (1'b1),
    .part_id   (3'd0),
    .bc_valid  (1'b0),
    .bc_data   (51'd0),
    .bc_credit (),
    .sp_valid  (),
    .sp_last   (),
    .sp_data   (),
    .sp_credit (1'b0),
    .rc_valid  (),
    .rc_ready  (1'b0),
    .rc_last   (),
    .rc_end    (),
    .rc_data   (),
    .rt_valid  (1'b0),
    .rt_data   (268'd0),
    .tr_req    (1'b0),
    .tr_addr   (7'd0),
    .tr_ack    (),
    .tr_data   (),
    .cfg_skip  (1'b0),
    .st_idle   (),
    .st_drain  (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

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
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
