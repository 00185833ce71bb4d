// Partition reset bench, four-state
`timescale 1ns/1ps

module bin_engine_reset_tb;

  localparam int CONTROLS = 9;

  real period_ns;
  logic clk_core = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1111;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // idle inputs, render port ready
  logic rst_n = 1'b1;
  wire bc_credit;
  wire sp_valid;
  wire sp_last;
  wire rc_valid;
  wire rc_last;
  wire rc_end;
  wire tr_ack;
  wire st_idle;
  wire st_drain;

  bin_engine dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .part_id   (3'd5),
    .bc_valid  (1'b0),
    .bc_data   (51'd0),
    .bc_credit (bc_credit),
    .sp_valid  (sp_valid),
    .sp_last   (sp_last),
    .sp_data   (),
    .sp_credit (1'b0),
    .rc_valid  (rc_valid),
    .rc_ready  (1'b1),
    .rc_last   (rc_last),
    .rc_end    (rc_end),
    .rc_data   (),
    .rt_valid  (1'b0),
    .rt_data   (268'd0),
    .tr_req    (1'b0),
    .tr_addr   (7'd0),
    .tr_ack    (tr_ack),
    .tr_data   (),
    .cfg_skip  (1'b1),
    .st_idle   (st_idle),
    .st_drain  (st_drain),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  ()
  );

  wire [CONTROLS-1:0] controls = {st_drain, st_idle, tr_ack, rc_end, rc_last, rc_valid, sp_last, sp_valid, bc_credit};
  string names [CONTROLS] = '{
    "bc_credit", "sp_valid", "sp_last", "rc_valid", "rc_last", "rc_end", "tr_ack", "st_idle", "st_drain"
  };

  // Watch every control from the release of rst_n
  longint released = -1;
  longint last_unknown [CONTROLS];
  int unknown_after [CONTROLS];
  int checked [CONTROLS];

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      last_unknown[index] = -1;
      unknown_after[index] = 0;
      checked[index] = 0;
    end
  end

  always @(negedge clk_core) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        last_unknown[index] = cycle;
        if (released >= 0) begin
          if (unknown_after[index] == 0) begin
            $error("%s is %b at cycle %0d, %0d cycles after reset ended",
                   names[index], controls[index], cycle, cycle - released);
          end
          unknown_after[index]++;
        end
      end
      if (released >= 0) checked[index]++;
    end
  end

  // Hold rst_n low as long as the top's pipeline holds it at the minimum pin length
  int reset_cycles;
  int check_cycles;
  int failures = 0;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 6;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 400;
    repeat (4) @(negedge clk_core);
    rst_n = 1'b0;
    $display("reset bench: rst_n low for %0d cycles from edge %0d", reset_cycles, cycle + 1);
    repeat (reset_cycles) @(negedge clk_core);
    rst_n = 1'b1;
    released = cycle;
    $display("reset bench: rst_n released after edge %0d", cycle);
    for (int step = 1; step <= check_cycles; step++) begin
      @(negedge clk_core);
      if (step % 100 == 0) $display("reset bench: %0d idle cycles checked", step);
    end
    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset bench: %s known from edge %0d, unknown in %0d of %0d cycles after release",
               names[index], last_unknown[index] + 1, unknown_after[index], checked[index]);
      if (unknown_after[index] != 0 || checked[index] < check_cycles) failures++;
    end
    if (failures != 0) begin
      $fatal(1, "RESET CHECK FAIL: %0d controls unknown after reset", failures);
    end
    $display("RESET CHECK PASS: %0d controls known for %0d cycles after reset", CONTROLS, check_cycles);
    $finish;
  end

endmodule
