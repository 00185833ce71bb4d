// Top reset bench, four-state
`timescale 1ns/1ps

module binner_reset_tb;

  localparam int CORE_CONTROLS = 28;
  localparam int CONTROLS = 37;

  // clocks, clk_axi rising with every other clk_core edge
  real period_ns;
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1111;
    forever begin
      #(period_ns / 2.0);
      clk_axi = ~clk_axi;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // idle inputs, readies high
  logic rst_core_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic gs_valid = 1'b0;
  logic [127:0] gs_data = '0;
  logic sp_ready = 1'b1;
  logic rc0_ready = 1'b1;
  logic rc1_ready = 1'b1;
  logic rc2_ready = 1'b1;
  logic rc3_ready = 1'b1;
  logic rc4_ready = 1'b1;
  logic rc5_ready = 1'b1;
  logic rc6_ready = 1'b1;
  logic rc7_ready = 1'b1;
  logic rt_valid = 1'b0;
  logic [267:0] rt_data = '0;
  logic axi_awvalid = 1'b0;
  logic [12:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b1;
  logic axi_arvalid = 1'b0;
  logic [12:0] axi_araddr = '0;
  logic axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [78:0] scan_in = '0;

  // outputs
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
  wire [78:0] scan_out;

  binner dut (.*);

  // Control outputs, the core domain's first
  wire [CONTROLS-1:0] controls = {
    axi_rresp, axi_rvalid, axi_arready, axi_bresp, axi_bvalid, axi_wready, axi_awready,
    rt_ready,
    rc7_end, rc6_end, rc5_end, rc4_end, rc3_end, rc2_end, rc1_end, rc0_end,
    rc7_last, rc6_last, rc5_last, rc4_last, rc3_last, rc2_last, rc1_last, rc0_last,
    rc7_valid, rc6_valid, rc5_valid, rc4_valid, rc3_valid, rc2_valid, rc1_valid, rc0_valid,
    sp_last, sp_valid, gs_ready
  };
  string names [CONTROLS] = '{
    "gs_ready", "sp_valid", "sp_last",
    "rc0_valid", "rc1_valid", "rc2_valid", "rc3_valid", "rc4_valid", "rc5_valid", "rc6_valid", "rc7_valid",
    "rc0_last", "rc1_last", "rc2_last", "rc3_last", "rc4_last", "rc5_last", "rc6_last", "rc7_last",
    "rc0_end", "rc1_end", "rc2_end", "rc3_end", "rc4_end", "rc5_end", "rc6_end", "rc7_end",
    "rt_ready",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[0]", "axi_bresp[1]", "axi_arready",
    "axi_rvalid", "axi_rresp[0]", "axi_rresp[1]"
  };

  // Watch every control from the release of its domain's reset
  longint core_release = -1;
  longint axi_release = -1;
  longint reset_start = -1;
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
      automatic longint released = index < CORE_CONTROLS ? core_release : axi_release;
      if ($isunknown(controls[index])) begin
        last_unknown[index] = cycle;
        if (released >= 0) begin
          if (unknown_after[index] == 0) begin
            $error("%s is %b at core cycle %0d, %0d cycles after its reset ended",
                   names[index], controls[index], cycle, cycle - released);
          end
          unknown_after[index]++;
        end
      end
      if (released >= 0) checked[index]++;
    end
  end

  // Transfers taken in reset. Core registers are cleared from the fourth core edge after the
  // first that samples rst_core_n low, to the third after the first that samples it high; AXI
  // registers from the second AXI edge after the first that samples rst_axi_n low, to the first
  // after the first that samples it high. No input handshake may complete on such an edge.
  logic traffic = 1'b0;
  longint core_edge = 0;
  longint axi_edge = 0;
  longint core_low_edge = -1;
  longint core_high_edge = -1;
  longint axi_low_edge = -1;
  longint axi_high_edge = -1;
  int taken_in_reset = 0;
  int core_handshakes = 0;
  int axi_handshakes = 0;

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
    if (!rst_core_n && (core_low_edge < 0 || core_high_edge >= core_low_edge)) begin
      core_low_edge <= core_edge;
    end
    if (rst_core_n && core_low_edge >= 0 && core_high_edge < core_low_edge) core_high_edge <= core_edge;
    if (clk_axi) begin
      axi_edge <= axi_edge + 1;
      if (!rst_axi_n && (axi_low_edge < 0 || axi_high_edge >= axi_low_edge)) axi_low_edge <= axi_edge;
      if (rst_axi_n && axi_low_edge >= 0 && axi_high_edge < axi_low_edge) axi_high_edge <= axi_edge;
    end
  end

  function automatic bit core_cleared(longint index);
    return core_low_edge >= 0 && index >= core_low_edge + 4
        && (core_high_edge < core_low_edge || index <= core_high_edge + 3);
  endfunction

  function automatic bit axi_cleared(longint index);
    return axi_low_edge >= 0 && index >= axi_low_edge + 2
        && (axi_high_edge < axi_low_edge || index <= axi_high_edge + 1);
  endfunction

  // Judge at the falling edge each handshake that the next rising edge completes
  always @(negedge clk_core) begin
    if (traffic) begin
      if (core_cleared(core_edge)) begin
        core_handshakes++;
        if (gs_valid && gs_ready) begin
          $error("gs_ready takes a Gaussian on core edge %0d, in reset", core_edge);
          taken_in_reset++;
        end
        if (rt_valid && rt_ready) begin
          $error("rt_ready takes a return word on core edge %0d, in reset", core_edge);
          taken_in_reset++;
        end
      end
      if (!clk_axi && axi_cleared(axi_edge)) begin
        axi_handshakes++;
        if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready)) begin
          $error("AXI takes a request on AXI edge %0d, in reset (awready %b, wready %b, arready %b)",
                 axi_edge, axi_awready, axi_wready, axi_arready);
          taken_in_reset++;
        end
      end
    end
  end

  always @(negedge clk_core) begin
    gs_valid <= traffic;
    rt_valid <= traffic;
    axi_awvalid <= traffic;
    axi_wvalid <= traffic;
    axi_arvalid <= traffic;
    axi_awaddr <= 13'h1ffc;
    axi_araddr <= 13'h1ffc;
    axi_wstrb <= 4'hf;
  end

  // Hold the named pins low for their minimum lengths in mid-traffic, then run on
  task automatic reset_in_traffic(bit core, bit axi);
    int low = 0;
    @(negedge clk_core);
    while (clk_axi) @(negedge clk_core);
    $display("reset bench: %s%s reset in traffic from core edge %0d", core ? "core" : "",
             core && axi ? " and AXI" : (axi ? "AXI" : ""), core_edge);
    if (core) rst_core_n = 1'b0;
    if (axi) rst_axi_n = 1'b0;
    while (!rst_core_n || !rst_axi_n) begin
      @(negedge clk_core);
      low++;
      if (!rst_core_n && low == 6) rst_core_n = 1'b1;
      if (!rst_axi_n && low == 8) rst_axi_n = 1'b1;
    end
    repeat (16) @(negedge clk_core);
  endtask

  // Start with both pins high, then hold each low for its minimum length
  int core_reset_cycles;
  int axi_reset_cycles;
  int check_cycles;
  int core_low = 0;
  int axi_low = 0;
  int failures = 0;
  int unknown_at_start = 0;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 6;
    if (!$value$plusargs("axi_reset_cycles=%d", axi_reset_cycles)) axi_reset_cycles = 4;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 400;
    repeat (4) @(negedge clk_core);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) unknown_at_start++;
    end
    $display("reset bench: %0d of %0d controls unknown before reset", unknown_at_start, CONTROLS);

    // The next core edge is also an AXI edge
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    reset_start = cycle + 1;
    $display("reset bench: core reset for %0d core cycles, AXI reset for %0d AXI cycles, from core edge %0d",
             core_reset_cycles, axi_reset_cycles, reset_start);
    while (!rst_core_n || !rst_axi_n) begin
      @(posedge clk_core);
      if (!rst_core_n) core_low++;
      if (!rst_axi_n && clk_axi) axi_low++;
      @(negedge clk_core);
      if (!rst_core_n && core_low == core_reset_cycles) begin
        rst_core_n = 1'b1;
        core_release = cycle;
        $display("reset bench: core reset released after core edge %0d", cycle);
      end
      if (!rst_axi_n && axi_low == axi_reset_cycles) begin
        rst_axi_n = 1'b1;
        axi_release = cycle;
        $display("reset bench: AXI reset released after core edge %0d", cycle);
      end
    end

    // Run idle, then report each control
    for (int step = 1; step <= check_cycles; step++) begin
      @(negedge clk_core);
      if (step % 100 == 0) $display("reset bench: %0d idle cycles checked", step);
    end

    // Offer a transfer on every input handshake, and reset each domain alone, then both
    traffic = 1'b1;
    repeat (8) @(negedge clk_core);
    reset_in_traffic(1'b1, 1'b0);
    reset_in_traffic(1'b0, 1'b1);
    reset_in_traffic(1'b1, 1'b1);
    traffic = 1'b0;
    $display("reset bench: %0d core and %0d AXI handshakes checked against the reset windows",
             core_handshakes, axi_handshakes);
    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset bench: %s (%s) known from core edge %0d, unknown in %0d of %0d cycles after release",
               names[index], index < CORE_CONTROLS ? "core" : "axi", last_unknown[index] + 1,
               unknown_after[index], checked[index]);
      if (unknown_after[index] != 0 || checked[index] < check_cycles) failures++;
    end
    if (failures != 0 || taken_in_reset != 0) begin
      $fatal(1, "RESET CHECK FAIL: %0d controls unknown after reset, %0d transfers taken in reset",
             failures, taken_in_reset);
    end
    $display("RESET CHECK PASS: %0d controls known for %0d cycles after reset", CONTROLS, check_cycles);
    $finish;
  end

endmodule
