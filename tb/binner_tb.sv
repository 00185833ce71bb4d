// Binner top-level testbench
`timescale 1ns/1ps

module binner_tb;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;

  // clocks and cycle counts
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  longint cycle = 0;
  longint axi_cycle = 0;

  // design ports
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic gs_valid = 1'b0;
  logic gs_ready;
  logic [127:0] gs_data = '0;
  logic sp_valid;
  logic sp_ready = 1'b1;
  logic sp_last;
  logic [42:0] sp_data;
  logic [7:0] rc_valid;
  logic [7:0] rc_ready = 8'hFF;
  logic [7:0] rc_last;
  logic [7:0] rc_end;
  logic [55:0] rc_data [8];
  logic rt_valid = 1'b0;
  logic rt_ready;
  logic [267:0] rt_data = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [12:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [12:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [78:0] scan_out;

  // Inputs reach the design at the falling edge, so no simulator can let a
  // process of one clock see an update made at the same edge of the other.
  logic pin_rst_core_n = 1'b0;
  logic pin_rst_axi_n = 1'b0;
  logic pin_gs_valid = 1'b0;
  logic [127:0] pin_gs_data = '0;
  logic pin_sp_ready = 1'b0;
  logic [7:0] pin_rc_ready = '0;
  logic pin_rt_valid = 1'b0;
  logic [267:0] pin_rt_data = '0;
  logic pin_axi_awvalid = 1'b0;
  logic [12:0] pin_axi_awaddr = '0;
  logic pin_axi_wvalid = 1'b0;
  logic [31:0] pin_axi_wdata = '0;
  logic [3:0] pin_axi_wstrb = '0;
  logic pin_axi_bready = 1'b0;
  logic pin_axi_arvalid = 1'b0;
  logic [12:0] pin_axi_araddr = '0;
  logic pin_axi_rready = 1'b0;

  always @(negedge clk_core) begin
    pin_rst_core_n = rst_core_n;
    pin_rst_axi_n = rst_axi_n;
    pin_gs_valid = gs_valid;
    pin_gs_data = gs_data;
    pin_sp_ready = sp_ready;
    pin_rt_valid = rt_valid;
    pin_rt_data = rt_data;
    pin_axi_awvalid = axi_awvalid;
    pin_axi_awaddr = axi_awaddr;
    pin_axi_wvalid = axi_wvalid;
    pin_axi_wdata = axi_wdata;
    pin_axi_wstrb = axi_wstrb;
    pin_axi_bready = axi_bready;
    pin_axi_arvalid = axi_arvalid;
    pin_axi_araddr = axi_araddr;
    pin_axi_rready = axi_rready;
    pin_rc_ready = rc_ready;
  end

  binner dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_core_n(pin_rst_core_n),
    .rst_axi_n(pin_rst_axi_n),
    .gs_valid(pin_gs_valid),
    .gs_ready(gs_ready),
    .gs_data(pin_gs_data),
    .sp_valid(sp_valid),
    .sp_ready(pin_sp_ready),
    .sp_last(sp_last),
    .sp_data(sp_data),
    .rc0_valid(rc_valid[0]), .rc0_ready(pin_rc_ready[0]), .rc0_last(rc_last[0]), .rc0_end(rc_end[0]), .rc0_data(rc_data[0]),
    .rc1_valid(rc_valid[1]), .rc1_ready(pin_rc_ready[1]), .rc1_last(rc_last[1]), .rc1_end(rc_end[1]), .rc1_data(rc_data[1]),
    .rc2_valid(rc_valid[2]), .rc2_ready(pin_rc_ready[2]), .rc2_last(rc_last[2]), .rc2_end(rc_end[2]), .rc2_data(rc_data[2]),
    .rc3_valid(rc_valid[3]), .rc3_ready(pin_rc_ready[3]), .rc3_last(rc_last[3]), .rc3_end(rc_end[3]), .rc3_data(rc_data[3]),
    .rc4_valid(rc_valid[4]), .rc4_ready(pin_rc_ready[4]), .rc4_last(rc_last[4]), .rc4_end(rc_end[4]), .rc4_data(rc_data[4]),
    .rc5_valid(rc_valid[5]), .rc5_ready(pin_rc_ready[5]), .rc5_last(rc_last[5]), .rc5_end(rc_end[5]), .rc5_data(rc_data[5]),
    .rc6_valid(rc_valid[6]), .rc6_ready(pin_rc_ready[6]), .rc6_last(rc_last[6]), .rc6_end(rc_end[6]), .rc6_data(rc_data[6]),
    .rc7_valid(rc_valid[7]), .rc7_ready(pin_rc_ready[7]), .rc7_last(rc_last[7]), .rc7_end(rc_end[7]), .rc7_data(rc_data[7]),
    .rt_valid(pin_rt_valid),
    .rt_ready(rt_ready),
    .rt_data(pin_rt_data),
    .axi_awvalid(pin_axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(pin_axi_awaddr),
    .axi_wvalid(pin_axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(pin_axi_wdata),
    .axi_wstrb(pin_axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(pin_axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(pin_axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(pin_axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(pin_axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(79'd0),
    .scan_out(scan_out)
  );

  // Toggle clk_axi before clk_core rises, so a process woken by the core edge
  // already sees whether this edge is also an AXI edge.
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
  always @(posedge clk_axi) axi_cycle <= axi_cycle + 1;

  // ------------------------------------------------------------------
  // Errors and random numbers

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $error("%s failed", test_name);
      $finish;
    end
  endtask

  // Use our own generator so that every simulator draws the same sequence.
  logic [63:0] rng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Case file

  int pass_count = 0;
  logic [15:0] pass_threshold [int];
  int pass_skip [int];
  int setting_count [int];
  logic [12:0] setting_address [int];
  logic [31:0] setting_data [int];
  int beat_count [int];
  logic [127:0] beat_data [int];
  int list_length [int];
  logic [31:0] list_entry [int];
  int spill_count [int];
  logic [39:0] spill_entry [int];
  int expect_overflow [int];
  int expect_drop_window [int];
  int expect_drop_depth [int];
  int expect_spilled [int];

  function automatic int list_key(int pass, int part, int slice, int tile);
    return ((pass * 8 + part) * 16 + slice) * 16 + tile;
  endfunction

  function automatic int part_key(int pass, int part);
    return pass * 8 + part;
  endfunction

  task automatic load_case(string path);
    int fd;
    int code;
    int pass;
    int part;
    int slice;
    int tile;
    int length;
    int skip;
    string token;
    string line;
    logic [127:0] word;
    logic [31:0] data;
    logic [15:0] threshold;
    int counts [10];
    bit done;
    int spilled;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", path));
      $display("BENCH FAIL");
      $finish;
    end
    pass = -1;
    done = 0;
    while (!done) begin
      code = $fscanf(fd, "%s", token);
      if (code != 1) break;
      if (token == "#") begin
        code = $fgets(line, fd);
      end else if (token == "P") begin
        code = $fscanf(fd, "%h %d", threshold, skip);
        pass++;
        pass_threshold[pass] = threshold;
        pass_skip[pass] = skip;
        setting_count[pass] = 0;
        beat_count[pass] = 0;
      end else if (token == "S") begin
        code = $fscanf(fd, "%h %h", word, data);
        setting_address[pass * 64 + setting_count[pass]] = word[12:0];
        setting_data[pass * 64 + setting_count[pass]] = data;
        setting_count[pass]++;
      end else if (token == "B") begin
        code = $fscanf(fd, "%h", word);
        beat_data[pass * 4096 + beat_count[pass]] = word;
        beat_count[pass]++;
      end else if (token == "L") begin
        code = $fscanf(fd, "%d %d %d %d", part, slice, tile, length);
        list_length[list_key(pass, part, slice, tile)] = length;
        for (int k = 0; k < length; k++) begin
          code = $fscanf(fd, "%h", data);
          list_entry[list_key(pass, part, slice, tile) * 8 + k] = data;
        end
      end else if (token == "X") begin
        code = $fscanf(fd, "%d %h", part, word);
        if (!spill_count.exists(part_key(pass, part))) spill_count[part_key(pass, part)] = 0;
        spill_entry[part_key(pass, part) * 4096 + spill_count[part_key(pass, part)]] = word[39:0];
        spill_count[part_key(pass, part)]++;
      end else if (token == "C") begin
        for (int k = 0; k < 10; k++) code = $fscanf(fd, "%d", counts[k]);
        for (int p = 0; p < 8; p++) expect_overflow[part_key(pass, p)] = counts[p];
        expect_drop_window[pass] = counts[8];
        expect_drop_depth[pass] = counts[9];
      end else if (token == "F") begin
        code = $fscanf(fd, "%d", spilled);
        expect_spilled[pass] = spilled;
      end else if (token == "E") begin
        done = 1;
      end else begin
        fail($sformatf("unparsed token '%s' in %s", token, path));
        break;
      end
    end
    $fclose(fd);
    if (!done) fail($sformatf("case file %s has no end line", path));
    pass_count = pass + 1;
    $display("loaded %s: %0d passes", path, pass_count);
  endtask

  function automatic int spills_of(int pass, int part);
    return spill_count.exists(part_key(pass, part)) ? spill_count[part_key(pass, part)] : 0;
  endfunction

  // ------------------------------------------------------------------
  // Reset tracking, as seen at the pins

  longint core_reset_edge = -100;
  longint core_release_edge = -100;
  longint axi_reset_edge = -100;
  longint axi_release_edge = -100;

  // Check the ports that the contract takes down in each reset.
  always @(posedge clk_core) begin
    if (core_reset_edge >= 0 && cycle >= core_reset_edge + 6
        && (core_release_edge < core_reset_edge || cycle <= core_release_edge + 3)) begin
      if (gs_ready !== 1'b0) fail("gs_ready high in core reset");
      if (rt_ready !== 1'b0) fail("rt_ready high in core reset");
      if (sp_valid !== 1'b0) fail("sp_valid high in core reset");
      if (rc_valid !== 8'h00) fail($sformatf("rc_valid %02h in core reset", rc_valid));
    end
    if (clk_axi && axi_reset_edge >= 0 && cycle >= axi_reset_edge + 8
        && (axi_release_edge < axi_reset_edge || cycle <= axi_release_edge + 4)) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail($sformatf("AXI awready, wready, arready, bvalid, rvalid %05b in AXI reset",
                       {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}));
    end
  end

  // Edges that first sample each reset pin low and high again, k and j of the reset
  // text for the core; the AXI pin counts on clk_axi edges only
  longint core_low_edge = -100;
  longint core_high_edge = -100;
  longint axi_low_edge = -100;
  longint axi_high_edge = -100;
  logic core_pin_sampled = 1'b0;
  logic axi_pin_sampled = 1'b0;

  always @(posedge clk_core) begin
    if (pin_rst_core_n !== core_pin_sampled) begin
      if (pin_rst_core_n) core_high_edge = cycle;
      else core_low_edge = cycle;
      core_pin_sampled = pin_rst_core_n;
    end
    if (clk_axi && pin_rst_axi_n !== axi_pin_sampled) begin
      if (pin_rst_axi_n) axi_high_edge = cycle;
      else axi_low_edge = cycle;
      axi_pin_sampled = pin_rst_axi_n;
    end
  end

  function automatic bit core_in_reset();
    return !rst_core_n || (cycle <= core_release_edge + 4);
  endfunction

  // ------------------------------------------------------------------
  // Gaussian driver

  logic [127:0] gs_queue [$];
  int gs_queue_pass [$];
  int gs_gap_percent = 0;
  int gs_current_pass = -1;
  int beats_taken [int];
  longint beat_taken_cycle [int];
  longint gs_last_take = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      gs_valid <= 1'b0;
    end else begin
      if (gs_valid && gs_ready) begin
        if (!beats_taken.exists(gs_current_pass)) beats_taken[gs_current_pass] = 0;
        beat_taken_cycle[gs_current_pass * 4096 + beats_taken[gs_current_pass]] = cycle;
        beats_taken[gs_current_pass]++;
        gs_last_take = cycle;
      end
      if (!gs_valid || gs_ready) begin
        if (gs_queue.size() > 0 && !chance(gs_gap_percent)) begin
          gs_valid <= 1'b1;
          gs_data <= gs_queue.pop_front();
          gs_current_pass = gs_queue_pass.pop_front();
        end else begin
          gs_valid <= 1'b0;
        end
      end
    end
  end

  function automatic int taken(int pass);
    return beats_taken.exists(pass) ? beats_taken[pass] : 0;
  endfunction

  task automatic send_pass(int pass);
    for (int i = 0; i < beat_count[pass]; i++) begin
      gs_queue.push_back(beat_data[pass * 4096 + i]);
      gs_queue_pass.push_back(pass);
    end
  endtask

  task automatic wait_beats(int pass, int count);
    while (taken(pass) < count) @(posedge clk_core);
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite master

  bit axi_write_busy = 0;
  bit axi_read_busy = 0;
  longint last_aw_cycle;
  longint last_w_cycle;
  longint last_b_cycle;
  longint last_ar_cycle;
  longint last_r_cycle;

  localparam longint AXI_TIMEOUT = 4000;

  // Stop the run when a read or write is not answered in time
  longint read_wait_start = -1;
  longint write_wait_start = -1;
  logic [12:0] read_wait_address;
  logic [12:0] write_wait_address;

  always @(posedge clk_core) begin
    if (read_wait_start >= 0 && cycle > read_wait_start + AXI_TIMEOUT) begin
      $display("ERROR cycle %0d: read of %03h not answered in %0d cycles (arready %0d, rvalid %0d, rready %0d)",
               cycle, read_wait_address, AXI_TIMEOUT, axi_arready, axi_rvalid, axi_rready);
      $display("BENCH FAIL");
      $finish;
    end
    if (write_wait_start >= 0 && cycle > write_wait_start + AXI_TIMEOUT) begin
      $display("ERROR cycle %0d: write of %03h not answered in %0d cycles (awready %0d, wready %0d, bvalid %0d)",
               cycle, write_wait_address, AXI_TIMEOUT, axi_awready, axi_wready, axi_bvalid);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // R and B responders. Each holds its ready low until the valid arrives and then
  // 0 to 3 AXI cycles more (plus response_hold on B), checking that the response
  // stays steady. The channel tasks only watch for the transfer.
  int response_hold = 0;
  int responses = 0;
  bit [1:0] response_seen = '0;
  int response_wait [2];
  logic [33:0] response_held [2];

  always @(posedge clk_core) begin
    logic [33:0] payload;
    bit valid;
    bit ready;
    if (!rst_axi_n) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
      response_seen = '0;
    end else if (clk_axi) begin
      for (int channel = 0; channel < 2; channel++) begin
        payload = (channel == 1) ? {axi_rresp, axi_rdata} : {30'd0, axi_bresp, 2'd0};
        valid = (channel == 1) ? axi_rvalid : axi_bvalid;
        ready = (channel == 1) ? axi_rready : axi_bready;
        if (response_seen[channel] && payload !== response_held[channel])
          fail($sformatf("%s response %09h changed to %09h before its transfer", (channel == 1) ? "R" : "B",
                         response_held[channel], payload));
        if (valid && ready) begin
          response_seen[channel] = 0;
          ready = 1'b0;
        end else if (valid) begin
          if (!response_seen[channel]) begin
            response_seen[channel] = 1;
            response_held[channel] = payload;
            response_wait[channel] = responses % 4 + ((channel == 0) ? response_hold : 0);
            responses++;
          end
          if (response_wait[channel] == 0) ready = 1'b1;
          else response_wait[channel]--;
        end else if (response_seen[channel]) begin
          fail($sformatf("%s valid fell before its transfer", (channel == 1) ? "R" : "B"));
          response_seen[channel] = 0;
        end
        if (channel == 1) axi_rready <= ready;
        else axi_bready <= ready;
      end
    end
  end

  // Wait for a core edge of the given phase: 0 is an AXI edge, 1 the edge between.
  task automatic align_phase(int phase);
    @(posedge clk_core);
    while (clk_axi != (phase == 0)) @(posedge clk_core);
  endtask

  // Order 0 raises AW and W together, 1 sends AW first, 2 sends W first.
  task automatic axi_write_full(input logic [12:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int phase, input int order,
                                output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    while (axi_write_busy) @(posedge clk_core);
    axi_write_busy = 1;
    aborted = 0;
    response = 2'b11;
    align_phase(phase);
    while (!rst_axi_n) align_phase(phase);
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= strobe;
    axi_awvalid <= (order != 2);
    axi_wvalid <= (order != 1);
    address_done = 0;
    data_done = 0;
    write_wait_start = cycle;
    write_wait_address = address;
    while (!(address_done && data_done)) begin
      @(posedge clk_core);
      if (!rst_axi_n) begin
        aborted = 1;
        break;
      end
      if (clk_axi) begin
        if (axi_awvalid && axi_awready) begin
          address_done = 1;
          axi_awvalid <= 1'b0;
          last_aw_cycle = cycle;
        end
        if (axi_wvalid && axi_wready) begin
          data_done = 1;
          axi_wvalid <= 1'b0;
          last_w_cycle = cycle;
        end
        if (order == 1 && address_done && !data_done && !axi_wvalid) axi_wvalid <= 1'b1;
        if (order == 2 && data_done && !address_done && !axi_awvalid) axi_awvalid <= 1'b1;
      end
    end
    while (!aborted) begin
      @(posedge clk_core);
      if (!rst_axi_n) aborted = 1;
      else if (clk_axi && axi_bvalid && axi_bready) begin
        response = axi_bresp;
        last_b_cycle = cycle;
        break;
      end
    end
    if (aborted) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
    end
    write_wait_start = -1;
    axi_write_busy = 0;
  endtask

  task automatic axi_read_full(input logic [12:0] address, input int phase, output logic [31:0] data,
                               output logic [1:0] response, output bit aborted);
    while (axi_read_busy) @(posedge clk_core);
    axi_read_busy = 1;
    aborted = 0;
    data = '0;
    response = 2'b11;
    align_phase(phase);
    while (!rst_axi_n) align_phase(phase);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    read_wait_start = cycle;
    read_wait_address = address;
    forever begin
      @(posedge clk_core);
      if (!rst_axi_n) begin
        aborted = 1;
        break;
      end
      if (clk_axi && axi_arvalid && axi_arready) begin
        axi_arvalid <= 1'b0;
        last_ar_cycle = cycle;
        break;
      end
    end
    while (!aborted) begin
      @(posedge clk_core);
      if (!rst_axi_n) aborted = 1;
      else if (clk_axi && axi_rvalid && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        last_r_cycle = cycle;
        break;
      end
    end
    if (aborted) axi_arvalid <= 1'b0;
    read_wait_start = -1;
    axi_read_busy = 0;
  endtask

  task automatic write_register(logic [12:0] address, logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_write_full(address, data, 4'hF, random_below(2), random_below(3), response, aborted);
    if (aborted) fail($sformatf("write of %03h abandoned", address));
    else if (response != 2'b00) fail($sformatf("write of %03h answered %0d", address, response));
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_read_full(address, random_below(2), data, response, aborted);
    if (aborted) fail($sformatf("read of %03h abandoned", address));
    else if (response != 2'b00) fail($sformatf("read of %03h answered %0d", address, response));
  endtask

  task automatic expect_register(logic [12:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  // ------------------------------------------------------------------
  // Settings and passes

  logic [31:0] ctrl_value = 32'h2;
  logic [31:0] written [int];

  task automatic write_ctrl(logic [31:0] value);
    ctrl_value = value;
    write_register(13'h000, value);
  endtask

  function automatic int settings_pass(int pass);
    for (int n = pass; n >= 0; n--) if (setting_count[n] > 0) return n;
    return 0;
  endfunction

  task automatic write_settings(int pass);
    int source;
    source = settings_pass(pass);
    for (int i = 0; i < setting_count[source]; i++) begin
      write_register(setting_address[source * 64 + i], setting_data[source * 64 + i]);
      written[setting_address[source * 64 + i]] = setting_data[source * 64 + i];
    end
  endtask

  // Wait until the top's pipeline has taken every queued beat, so the last load is done.
  task automatic wait_top_empty();
    logic [31:0] status;
    while (gs_queue.size() > 0 || gs_valid) @(posedge clk_core);
    forever begin
      read_register(13'h004, status);
      if (status[8]) break;
    end
  endtask

  // Program the settings of a pass with the COMMIT protocol, then queue its beats.
  task automatic start_pass(int pass);
    if (setting_count[pass] > 0 || pass == 0) begin
      if (pass > 0) wait_top_empty();
      write_ctrl({30'd0, pass_skip[pass][0], 1'b0});
      write_settings(pass);
      write_ctrl({30'd0, pass_skip[pass][0], 1'b1});
    end
    send_pass(pass);
  endtask

  // ------------------------------------------------------------------
  // Render-core models and the drain checker

  int render_ready_percent = 100;
  bit render_hold [8];

  // Long stalls with short bursts of rc_ready, so the output buffers stay full
  bit render_stalls = 0;
  bit stall_ready [8];
  int stall_left [8];

  function automatic bit stalled_ready(int part);
    if (stall_left[part] <= 0) begin
      stall_ready[part] = !stall_ready[part];
      stall_left[part] = stall_ready[part] ? 1 + random_below(6) : 12 + random_below(30);
    end
    stall_left[part]--;
    return stall_ready[part];
  endfunction

  int return_mode = 0;
  int return_delay_max = 0;
  bit check_passes = 1;
  int first_checked_pass = 0;

  int rc_pass [8];
  int rc_in_list [8];
  int rc_list_key [8];
  int rc_previous_address [8];
  logic [55:0] rc_first_word [8];
  longint rc_offer_cycle [8];
  bit rc_waiting [8];
  logic [57:0] rc_held_word [8];
  longint rc_decision_low [8];
  logic [7:0] rc_valid_history [8];
  logic [7:0] rc_ready_history [8];
  int rc_lists_sent [int];
  int rc_returns_done [int];
  longint rc_last_return_pin [int];
  int entries_sent [int];
  longint first_entry_cycle [int];
  longint last_entry_cycle [int];
  longint end_cycle [int];

  // Return words waiting to be sent, with their list's identity
  logic [267:0] return_queue [$];
  longint return_release [$];
  int return_history_key [$];
  int return_pass_part [$];

  // Returns at the pin, by pass, partition and tile
  int history_count [int];
  longint history_cycle [int];
  logic [15:0] history_live [int];
  logic [255:0] history_word [int];
  logic [255:0] table_word [int];
  longint table_word_cycle [int];

  function automatic logic [15:0] live_blocks(logic [267:0] word, logic [15:0] threshold);
    logic [15:0] live;
    if (word[267]) return 16'h0000;
    for (int b = 0; b < 16; b++) live[b] = word[16 * b +: 15] >= threshold[14:0];
    return live;
  endfunction

  function automatic logic [15:0] block_value(logic [15:0] threshold);
    logic [15:0] value;
    case (random_below(8))
      0: value = 16'h3C00;
      1: value = 16'h3400;
      2: value = 16'h2800;
      3: value = {1'b0, threshold[14:0]};
      4: value = {1'b0, threshold[14:0]} - 16'd1;
      5: value = 16'h0000;
      6: value = 16'h3A00;
      default: value = {1'b0, 15'(random_word())};
    endcase
    value[15] = random_below(2);
    return value;
  endfunction

  // List whose return also sets kill, in any mode
  int kill_part = -1;
  int kill_slice = 0;
  int kill_tile = 0;

  // Mode 0 returns every block live, 1 random transmittances and kills, 2 a kill,
  // 3 one block in sixteen just under the threshold.
  function automatic logic [267:0] make_return(int mode, int pass, int part, int slice, int tile);
    logic [267:0] word;
    word = '0;
    word[266:263] = slice[3:0];
    word[262:260] = part[2:0];
    word[259:256] = tile[3:0];
    for (int b = 0; b < 16; b++) begin
      if (mode == 0 || (mode == 3 && !chance(6))) word[16 * b +: 16] = 16'h3C00;
      else if (mode == 3) word[16 * b +: 16] = {1'b0, pass_threshold[pass][14:0]} - 16'd1;
      else word[16 * b +: 16] = block_value(pass_threshold[pass]);
    end
    if (mode == 2 || (mode == 1 && chance(6))) word[267] = 1'b1;
    if (part == kill_part && slice == kill_slice && tile == kill_tile) word[267] = 1'b1;
    return word;
  endfunction

  function automatic int history_key(int pass, int part, int tile);
    return (pass * 8 + part) * 16 + tile;
  endfunction

  // AND of the live masks of the returns of one tile at the pin up to a cycle
  function automatic logic [15:0] mask_until(int pass, int part, int tile, longint last_cycle);
    logic [15:0] mask;
    int key;
    mask = 16'hFFFF;
    key = history_key(pass, part, tile);
    if (!history_count.exists(key)) return mask;
    for (int i = 0; i < history_count[key]; i++)
      if (history_cycle[key * 32 + i] <= last_cycle) mask &= history_live[key * 32 + i];
    return mask;
  endfunction

  // Lists that the drain passed over must have been empty or, with SKIP, dead.
  task automatic check_skipped(int part, int from_address, int to_address, longint offer);
    int pass;
    pass = rc_pass[part];
    for (int address = from_address; address < to_address; address++) begin
      if (list_length.exists(list_key(pass, part, address >> 4, address & 15))) begin
        if (pass_skip[pass] == 0)
          fail($sformatf("partition %0d pass %0d: list %0d/%0d not sent with SKIP off", part, pass,
                         address >> 4, address & 15));
        else if (mask_until(pass, part, address & 15, offer - 6) != 16'h0000)
          fail($sformatf("partition %0d pass %0d: live list %0d/%0d skipped", part, pass,
                         address >> 4, address & 15));
      end
    end
  endtask

  int boundary_cases = 0;

  // CTRL write that clears SKIP during one pass, started in cycle skip_clear_start
  int skip_clear_pass = -1;
  longint skip_clear_start = 0;

  // A dead list may be sent once that write was taken before the list's decision.
  function automatic bit skip_cleared_before(int pass, longint decision_high);
    if (pass != skip_clear_pass || last_aw_cycle < skip_clear_start || last_w_cycle < skip_clear_start) return 0;
    return ((last_aw_cycle > last_w_cycle) ? last_aw_cycle : last_w_cycle) < decision_high;
  endfunction

  // A return at the pin in cycle c governs every decision from c + 7 on, and
  // nothing can act before it reaches the partition.
  task automatic check_mask(int part, int tile, logic [15:0] mask, longint offer, longint decision_low);
    int pass;
    logic [15:0] must;
    logic [15:0] may;
    pass = rc_pass[part];
    may = mask_until(pass, part, tile, offer - 6);
    must = (decision_low > 0) ? mask_until(pass, part, tile, decision_low - 7) : 16'hFFFF;
    if (decision_low > 0 && mask_until(pass, part, tile, decision_low - 7) != mask_until(pass, part, tile, decision_low - 8))
      boundary_cases++;
    if ((mask & ~must) != 0)
      fail($sformatf("partition %0d pass %0d tile %0d: mask %04h keeps blocks that returns up to cycle %0d killed (%04h)",
                     part, pass, tile, mask, decision_low - 7, must));
    if ((may & ~mask) != 0)
      fail($sformatf("partition %0d pass %0d tile %0d: mask %04h lost blocks that no return of this pass killed (%04h)",
                     part, pass, tile, mask, may));
    if (pass_skip[pass] != 0 && mask == 16'h0000 && !skip_cleared_before(pass, offer - 5))
      fail($sformatf("partition %0d pass %0d tile %0d: dead list sent with SKIP on", part, pass, tile));
  endtask

  // The next drain starts only when every list of the previous pass has its return.
  task automatic check_drain_start(int part, longint offer, bit is_list);
    int previous;
    previous = part_key(rc_pass[part] - 1, part);
    if (rc_pass[part] <= first_checked_pass) return;
    if (rc_lists_sent[previous] != rc_returns_done[previous])
      fail($sformatf("partition %0d: pass %0d drain started with %0d returns of pass %0d missing", part,
                     rc_pass[part], rc_lists_sent[previous] - rc_returns_done[previous], rc_pass[part] - 1));
    else if (is_list && rc_last_return_pin.exists(previous) && offer < rc_last_return_pin[previous] + 6)
      fail($sformatf("partition %0d: pass %0d list offered in cycle %0d, before the return of cycle %0d could act",
                     part, rc_pass[part], offer, rc_last_return_pin[previous]));
  endtask

  task automatic start_list(int part, logic [55:0] word, longint offer);
    int pass;
    int address;
    longint decision_low;
    bit gap;
    pass = rc_pass[part];
    address = word[39:32];
    if (rc_previous_address[part] < 0) check_drain_start(part, offer, 1);
    if (address <= rc_previous_address[part])
      fail($sformatf("partition %0d pass %0d: list %0d/%0d out of order", part, pass, word[39:36], word[35:32]));
    if (!list_length.exists(list_key(pass, part, word[39:36], word[35:32])))
      fail($sformatf("partition %0d pass %0d: unexpected list %0d/%0d", part, pass, word[39:36], word[35:32]));
    check_skipped(part, rc_previous_address[part] + 1, address, offer);

    // Decisions come at most one a cycle, and a list offered after a quiet,
    // ready port was decided exactly 5 cycles before.
    gap = (rc_valid_history[part][5:0] == 6'b0) && (rc_ready_history[part][5:0] == 6'h3F) && rc_ready[part];
    decision_low = rc_decision_low[part] + 1;
    if (gap && offer - 5 > decision_low) decision_low = offer - 5;
    rc_decision_low[part] = decision_low;
    check_mask(part, word[35:32], word[55:40], offer, decision_low);

    rc_previous_address[part] = address;
    rc_list_key[part] = list_key(pass, part, word[39:36], word[35:32]);
    rc_first_word[part] = word;
    rc_in_list[part] = 0;
    rc_lists_sent[part_key(pass, part)]++;
    if (!first_entry_cycle.exists(part_key(pass, part))) first_entry_cycle[part_key(pass, part)] = cycle;
  endtask

  // Returns of a chosen pass from a list address on are held until released.
  int hold_return_pass = -1;
  int hold_return_from [8];
  localparam longint HELD = 64'h7FFF_FFFF_FFFF;

  // Cycle the return delay through 1, 2 and 3 cycles, which keeps the return
  // port at one word a cycle with one-entry lists.
  bit return_delay_cycling = 0;
  int return_count = 0;

  task automatic finish_list(int part, logic [55:0] word);
    int pass;
    bit held;
    pass = rc_pass[part];
    held = (pass == hold_return_pass) && (int'(word[39:32]) >= hold_return_from[part]);
    return_queue.push_back(make_return(held ? 2 : return_mode, pass, part, word[39:36], word[35:32]));
    if (return_delay_cycling) begin
      return_release.push_back(cycle + 2 + return_count % 3);
      return_count++;
    end else begin
      return_release.push_back(held ? HELD : cycle + 1 + random_below(return_delay_max + 1));
    end
    return_history_key.push_back(history_key(pass, part, word[35:32]));
    return_pass_part.push_back(part_key(pass, part));
  endtask

  task automatic release_returns();
    for (int i = 0; i < return_release.size(); i++)
      if (return_release[i] == HELD) return_release[i] = cycle + random_below(4);
    hold_return_pass = -1;
  endtask

  function automatic int held_returns();
    int count;
    count = 0;
    for (int i = 0; i < return_release.size(); i++) if (return_release[i] == HELD) count++;
    return count;
  endfunction

  task automatic end_pass(int part, logic [55:0] word, logic last, longint offer);
    int pass;
    pass = rc_pass[part];
    if (word != 0 || last) fail($sformatf("partition %0d: end beat carries data %014h last %0d", part, word, last));
    if (rc_previous_address[part] < 0) check_drain_start(part, offer, 0);
    check_skipped(part, rc_previous_address[part] + 1, 256, offer);
    if (pass >= pass_count) fail($sformatf("partition %0d: end beat of pass %0d, only %0d passes sent", part, pass, pass_count));
    end_cycle[part_key(pass, part)] = cycle;
    rc_pass[part]++;
    rc_previous_address[part] = -1;
    rc_decision_low[part] = -1000;
  endtask

  always @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_core_n) begin
        rc_ready[p] <= 1'b0;
        rc_waiting[p] = 0;
        rc_in_list[p] = -1;
      end else begin
        // keep valid and data steady until the transfer
        if (rc_waiting[p] && (!rc_valid[p] || {rc_end[p], rc_last[p], rc_data[p]} != rc_held_word[p]))
          fail($sformatf("partition %0d: render beat changed before its transfer", p));
        if (rc_valid[p] && !rc_waiting[p]) rc_offer_cycle[p] = cycle;

        if (rc_valid[p] && rc_ready[p] && check_passes) begin
          if (rc_end[p]) begin
            if (rc_in_list[p] >= 0) fail($sformatf("partition %0d: end beat inside a list", p));
            end_pass(p, rc_data[p], rc_last[p], rc_offer_cycle[p]);
            rc_in_list[p] = -1;
          end else begin
            if (rc_in_list[p] < 0) start_list(p, rc_data[p], rc_offer_cycle[p]);
            else if (rc_data[p][55:32] != rc_first_word[p][55:32])
              fail($sformatf("partition %0d: mask, slice or tile changed inside a list", p));
            if (rc_in_list[p] >= 8 || rc_data[p][31:0] !== list_entry[rc_list_key[p] * 8 + rc_in_list[p]])
              fail($sformatf("partition %0d pass %0d list %0d/%0d entry %0d: %08h, expected %08h", p, rc_pass[p],
                             rc_data[p][39:36], rc_data[p][35:32], rc_in_list[p], rc_data[p][31:0],
                             list_entry[rc_list_key[p] * 8 + rc_in_list[p]]));
            rc_in_list[p]++;
            entries_sent[part_key(rc_pass[p], p)]++;
            last_entry_cycle[part_key(rc_pass[p], p)] = cycle;
            if (rc_last[p] != (rc_in_list[p] == list_length[rc_list_key[p]]))
              fail($sformatf("partition %0d pass %0d list %0d/%0d: last on entry %0d of %0d", p, rc_pass[p],
                             rc_data[p][39:36], rc_data[p][35:32], rc_in_list[p], list_length[rc_list_key[p]]));
            if (rc_last[p]) begin
              finish_list(p, rc_data[p]);
              rc_in_list[p] = -1;
            end
          end
        end
        rc_waiting[p] = rc_valid[p] && !rc_ready[p];
        rc_held_word[p] = {rc_end[p], rc_last[p], rc_data[p]};
        rc_valid_history[p] = {rc_valid_history[p][6:0], rc_valid[p]};
        rc_ready_history[p] = {rc_ready_history[p][6:0], rc_ready[p]};
        rc_ready[p] <= !render_hold[p] && (render_stalls ? stalled_ready(p) : chance(render_ready_percent));
      end
    end
  end

  // Tile order of every render port
  // The state starts again at a core reset, from the first edge that samples the
  // pin low until the pin has been sampled high for five edges.
  int order_pass [8] = '{default: 0};
  int order_previous [8] = '{default: -1};
  bit order_in_list [8] = '{default: 1'b0};
  logic [4:0] order_reset_seen = 5'h1F;

  always @(posedge clk_core) begin
    int address;
    string message;
    order_reset_seen = {order_reset_seen[3:0], !pin_rst_core_n};
    for (int p = 0; p < 8; p++) begin
      if (order_reset_seen != 5'h00) begin
        order_previous[p] = -1;
        order_in_list[p] = 0;
      end else if (rc_valid[p] && pin_rc_ready[p]) begin
        if (rc_end[p]) begin
          order_pass[p]++;
          order_previous[p] = -1;
          order_in_list[p] = 0;
        end else begin
          address = int'(rc_data[p][39:32]);
          if (!order_in_list[p]) begin
            if (address <= order_previous[p]) begin
              message = $sformatf("rc%0d pass %0d: list (%0d, %0d) after list (%0d, %0d) of the same pass", p,
                                  order_pass[p], address >> 4, address & 15, order_previous[p] >> 4,
                                  order_previous[p] & 15);
              fail(message);
              $error("%s", message);
            end
            order_previous[p] = address;
          end
          order_in_list[p] = !rc_last[p];
        end
      end
    end
  end

  // One return word a cycle, the oldest one that is due
  always @(posedge clk_core) begin
    int chosen;
    int key;
    if (!rst_core_n) begin
      rt_valid <= 1'b0;
      return_queue.delete();
      return_release.delete();
      return_history_key.delete();
      return_pass_part.delete();
    end else begin
      if (rt_valid && rt_ready) begin
        key = return_history_key[0];
        if (!history_count.exists(key)) history_count[key] = 0;
        history_cycle[key * 32 + history_count[key]] = cycle;
        history_live[key * 32 + history_count[key]] = live_blocks(rt_data, pass_threshold[key / 128]);
        history_word[key * 32 + history_count[key]] = rt_data[255:0];
        history_count[key]++;
        table_word[key] = rt_data[255:0];
        table_word_cycle[key] = cycle;
        rc_returns_done[return_pass_part[0]]++;
        rc_last_return_pin[return_pass_part[0]] = cycle;
        return_queue.pop_front();
        return_release.pop_front();
        return_history_key.pop_front();
        return_pass_part.pop_front();
      end
      if (!rt_valid || rt_ready) begin
        chosen = -1;
        for (int i = 0; i < return_queue.size(); i++) begin
          if (return_release[i] <= cycle) begin
            chosen = i;
            break;
          end
        end
        if (chosen > 0) begin
          // move the chosen word to the head of the queue
          return_queue.insert(0, return_queue[chosen]);
          return_release.insert(0, return_release[chosen]);
          return_history_key.insert(0, return_history_key[chosen]);
          return_pass_part.insert(0, return_pass_part[chosen]);
          return_queue.delete(chosen + 1);
          return_release.delete(chosen + 1);
          return_history_key.delete(chosen + 1);
          return_pass_part.delete(chosen + 1);
        end
        rt_valid <= (chosen >= 0);
        if (chosen >= 0) rt_data <= return_queue[0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Spill sink

  int sp_ready_percent = 100;
  int sp_pass [8];
  int sp_index [8];
  int spills_seen [8];
  longint spill_cycles [int];
  longint spill_run = 0;
  longint spill_run_best = 0;
  longint spill_previous = -10;
  bit sp_waiting = 0;
  logic [43:0] sp_held;
  bit sp_hold = 0;

  // Words counted after a long hold of sp_ready, and their partitions
  bit rotation_on = 0;
  int rotation_pass = 0;
  int rotation_checked = 0;
  int rotation_words = 0;
  int rotation_previous = 0;

  // Next partition after a given one that spills in a pass
  function automatic int next_spilling(int pass, int part);
    for (int step = 1; step <= 8; step++)
      if (spills_of(pass, (part + step) % 8) > 0) return (part + step) % 8;
    return part;
  endfunction

  always @(posedge clk_core) begin
    int p;
    if (!rst_core_n) begin
      sp_waiting = 0;
    end else begin
      if (sp_waiting && (!sp_valid || {sp_last, sp_data} != sp_held))
        fail("spill word changed before its transfer");
      if (sp_valid && sp_ready) begin
        p = sp_data[42:40];
        if (sp_last) begin
          if (sp_data[39:0] != 0) fail($sformatf("end-of-pass spill word %011h carries data", sp_data));
          if (check_passes && sp_index[p] != spills_of(sp_pass[p], p))
            fail($sformatf("partition %0d pass %0d: %0d spills before the end word, expected %0d", p, sp_pass[p],
                           sp_index[p], spills_of(sp_pass[p], p)));
          sp_pass[p]++;
          sp_index[p] = 0;
        end else begin
          spill_cycles[p * 65536 + spills_seen[p]] = cycle;
          spills_seen[p]++;
          if (check_passes) begin
            if (sp_index[p] >= spills_of(sp_pass[p], p))
              fail($sformatf("partition %0d pass %0d: unexpected spill %011h", p, sp_pass[p], sp_data));
            else if (sp_data[39:0] !== spill_entry[part_key(sp_pass[p], p) * 4096 + sp_index[p]])
              fail($sformatf("partition %0d pass %0d spill %0d: %010h, expected %010h", p, sp_pass[p], sp_index[p],
                             sp_data[39:0], spill_entry[part_key(sp_pass[p], p) * 4096 + sp_index[p]]));
          end
          sp_index[p]++;
          spill_run = (spill_previous == cycle - 1) ? spill_run + 1 : 1;
          if (spill_run > spill_run_best) spill_run_best = spill_run;
          spill_previous = cycle;
        end
      end
      if (sp_valid && sp_ready && rotation_on) begin
        // the output register and skid hold words granted before the merge buffers filled
        p = sp_data[42:40];
        // End words of partitions that do not spill may come between two turns.
        if (rotation_words >= 4 && rotation_words < 4 + rotation_checked
            && ((p - rotation_previous + 7) % 8 + 1
                > (next_spilling(rotation_pass, rotation_previous) - rotation_previous + 7) % 8 + 1))
          fail($sformatf("pass %0d spill word %0d after the hold from partition %0d, after partition %0d",
                         rotation_pass, rotation_words, p, rotation_previous));
        rotation_previous = p;
        rotation_words++;
      end
      sp_waiting = sp_valid && !sp_ready;
      sp_held = {sp_last, sp_data};
    end
    sp_ready <= !sp_hold && chance(sp_ready_percent);
  end

  // Spills of a partition transferred in cycles from one edge to another
  function automatic int spills_between(int part, longint first, longint last);
    int count;
    count = 0;
    for (int i = 0; i < spills_seen[part]; i++)
      if (spill_cycles[part * 65536 + i] >= first && spill_cycles[part * 65536 + i] <= last) count++;
    return count;
  endfunction

  // ------------------------------------------------------------------
  // Pass bookkeeping

  task automatic reset_checker(int next_pass);
    for (int p = 0; p < 8; p++) begin
      rc_pass[p] = next_pass;
      rc_in_list[p] = -1;
      rc_previous_address[p] = -1;
      rc_decision_low[p] = -1000;
      order_pass[p] = next_pass;
      sp_pass[p] = next_pass;
      sp_index[p] = 0;
    end
    first_checked_pass = next_pass;
    for (int n = 0; n <= pass_count; n++) begin
      for (int p = 0; p < 8; p++) begin
        rc_lists_sent[part_key(n, p)] = 0;
        rc_returns_done[part_key(n, p)] = 0;
        entries_sent[part_key(n, p)] = 0;
      end
    end
  endtask

  task automatic wait_passes(int count);
    bit done;
    forever begin
      done = (return_queue.size() == 0) && !rt_valid;
      for (int p = 0; p < 8; p++) if (rc_pass[p] < count || sp_pass[p] < count) done = 0;
      if (done) break;
      @(posedge clk_core);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int tries;
    repeat (12) @(posedge clk_core);
    tries = 0;
    forever begin
      read_register(13'h004, status);
      if (status[9:0] == 10'h1FF) break;
      tries++;
      if (tries > 50) begin
        fail($sformatf("STATUS %08h, not idle", status));
        break;
      end
    end
  endtask

  // Counters since a pass, as the model sums them
  task automatic check_counters(int from_pass, int to_pass);
    longint overflow;
    longint drop_window;
    longint drop_depth;
    for (int p = 0; p < 8; p++) begin
      overflow = 0;
      for (int n = from_pass; n < to_pass; n++) overflow += expect_overflow[part_key(n, p)];
      expect_register(13'h100 + 13'(4 * p), 32'hFFFFFFFF, 32'(overflow), $sformatf("OVERFLOW[%0d]", p));
    end
    drop_window = 0;
    drop_depth = 0;
    for (int n = from_pass; n < to_pass; n++) begin
      drop_window += expect_drop_window[n];
      drop_depth += expect_drop_depth[n];
    end
    expect_register(13'h120, 32'hFFFFFFFF, 32'(drop_window), "DROP_WINDOW");
    expect_register(13'h124, 32'hFFFFFFFF, 32'(drop_depth), "DROP_DEPTH");
  endtask

  // Table words of a partition after its drain has settled
  task automatic check_tables(int pass, int part, int words);
    logic [31:0] data;
    logic [31:0] expected;
    logic [255:0] word;
    int key;
    int w;
    for (int t = 0; t < 16; t++) begin
      for (int i = 0; i < words; i++) begin
        w = (words == 8) ? i : random_below(8);
        key = history_key(pass, part, t);
        expected = 32'h3C003C00;
        if (table_word.exists(key)) begin
          word = table_word[key];
          expected = word[32 * w +: 32];
        end
        read_register(13'h1000 + 13'(part * 'h200 + t * 'h20 + 4 * w), data);
        if (data !== expected)
          fail($sformatf("TABLE partition %0d tile %0d word %0d: %08h, expected %08h", part, t, w, data, expected));
      end
    end
  endtask

  task automatic begin_run(string case_name);
    load_case({"tests/cases/", case_name, ".txt"});
    reset_checker(0);
    rst_core_n <= 1'b0;
    rst_axi_n <= 1'b0;
    core_reset_edge = -100;
    axi_reset_edge = -100;
    repeat (10) @(posedge clk_core);
    while (!clk_axi) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_axi_n <= 1'b1;
    repeat (8) @(posedge clk_core);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("%s passed in %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  task automatic run_all_passes(int from_pass);
    for (int n = from_pass; n < pass_count; n++) begin
      $display("cycle %0d: pass %0d, %0d beats", cycle, n, beat_count[n]);
      start_pass(n);
    end
    wait_passes(pass_count);
  endtask

  // ------------------------------------------------------------------
  // Resets during traffic

  task automatic pulse_core_reset(int length);
    rst_core_n <= 1'b0;
    core_reset_edge = cycle;
    gs_queue.delete();
    gs_queue_pass.delete();
    repeat (length) @(posedge clk_core);
    rst_core_n <= 1'b1;
    core_release_edge = cycle;
  endtask

  // AXI resets start and end on AXI edges and last whole AXI cycles.
  task automatic pulse_axi_reset(int axi_cycles);
    while (!clk_axi) @(posedge clk_core);
    rst_axi_n <= 1'b0;
    axi_reset_edge = cycle;
    repeat (2 * axi_cycles) @(posedge clk_core);
    rst_axi_n <= 1'b1;
    axi_release_edge = cycle;
    ctrl_value = 32'h2;
    written.delete();
  endtask

  // ------------------------------------------------------------------
  // STATUS.SPILLED

  // Passes of the spilled case: the clear sweep and one more of its kind, then the
  // traffic for the resets and a pass without spills
  localparam int SPILLED_SWEEP = 20;
  localparam int SWEEP_PART = 5;
  localparam int SPILLED_TRAFFIC = 21;
  localparam int SPILLED_QUIET = 25;

  // Load another case once the design is idle, its passes numbered from 0 again
  task automatic switch_case(string case_name);
    pass_threshold.delete();
    pass_skip.delete();
    setting_count.delete();
    setting_address.delete();
    setting_data.delete();
    beat_count.delete();
    beat_data.delete();
    list_length.delete();
    list_entry.delete();
    spill_count.delete();
    spill_entry.delete();
    expect_overflow.delete();
    expect_drop_window.delete();
    expect_drop_depth.delete();
    expect_spilled.delete();
    beats_taken.delete();
    beat_taken_cycle.delete();
    rc_lists_sent.delete();
    rc_returns_done.delete();
    rc_last_return_pin.delete();
    entries_sent.delete();
    first_entry_cycle.delete();
    last_entry_cycle.delete();
    end_cycle.delete();
    history_count.delete();
    history_cycle.delete();
    history_live.delete();
    history_word.delete();
    table_word.delete();
    table_word_cycle.delete();
    load_case({"tests/cases/", case_name, ".txt"});
    reset_checker(0);
  endtask

  // Fixed phases, so that the run's random draws stay as they were
  task automatic read_spilled(input int phase, output logic spilled);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read_full(13'h004, phase, data, response, aborted);
    if (aborted || response != 2'b00) fail($sformatf("STATUS read answered %0d, abandoned %0d", response, aborted));
    spilled = data[10];
  endtask

  task automatic expect_spilled_bit(logic value, string what);
    logic spilled;
    read_spilled(0, spilled);
    if (spilled !== value) fail($sformatf("%s: STATUS.SPILLED reads %0d, expected %0d", what, spilled, value));
  endtask

  // SPILLED as the model gives it for passes since a clear or core reset
  function automatic logic spilled_of(int from_pass, int to_pass);
    logic value;
    value = 1'b0;
    for (int n = from_pass; n < to_pass; n++)
      if (expect_spilled.exists(n) && expect_spilled[n] != 0) value = 1'b1;
    return value;
  endfunction

  function automatic int all_spills_seen();
    int count;
    count = 0;
    for (int p = 0; p < 8; p++) count += spills_seen[p];
    return count;
  endfunction

  // Spills at the port in the 16 cycles up to an edge
  function automatic bit spilling_near(longint last_edge);
    for (int p = 0; p < 8; p++) if (spills_between(p, last_edge - 16, last_edge) > 0) return 1;
    return 0;
  endfunction

  task automatic clear_counters();
    write_register(13'h000, ctrl_value | 32'h4);
  endtask

  // Settings of the spilled case with the COMMIT protocol, then a CLEAR at idle
  task automatic start_spilled_case();
    switch_case("spilled");
    write_ctrl({30'd0, pass_skip[0][0], 1'b0});
    write_settings(0);
    write_ctrl({30'd0, pass_skip[0][0], 1'b1});
    clear_counters();
    expect_spilled_bit(1'b0, "CLEAR at idle");
  endtask

  // Queue a pass and wait for its first spill at the port. Once an OVERFLOW[0] read
  // has returned non-zero, STATUS.SPILLED must read 1.
  task automatic send_traffic(int pass);
    logic [31:0] data;
    int seen;
    int tries;
    seen = all_spills_seen();
    send_pass(pass);
    while (all_spills_seen() == seen) @(posedge clk_core);
    data = 0;
    tries = 0;
    while (data == 0 && tries < 50) begin
      read_register(13'h100, data);
      tries++;
    end
    if (data == 0) fail($sformatf("OVERFLOW[0] still 0 during the spills of pass %0d", pass));
    else expect_spilled_bit(1'b1, "after a non-zero OVERFLOW[0] read");
  endtask

  int sweep_pass = 0;

  // One sweep pass. Its beats are queued just after the edge beat_delay edges after an
  // AXI edge and the CLEAR starts on the AXI edge clear_delay edges after it, so the
  // clear comes offset core cycles later against the pass's spills than with both at 0.
  task automatic clear_attempt(int offset, output int count);
    int pass;
    int beat_delay;
    int clear_delay;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic spilled;
    pass = sweep_pass;
    sweep_pass++;
    beat_delay = (offset >= 0) ? (offset % 2) : -offset;
    clear_delay = offset + beat_delay;
    align_phase(0);
    fork
      begin
        repeat (beat_delay) @(posedge clk_core);
        @(negedge clk_core);
        send_pass(pass);
      end
      begin
        repeat (clear_delay) @(posedge clk_core);
        axi_write_full(13'h000, ctrl_value | 32'h4, 4'hF, 0, 0, response, aborted);
        if (aborted || response != 2'b00) fail("CLEAR of the sweep failed");
      end
    join
    wait_passes(pass + 1);
    read_register(13'h100 + 13'(4 * SWEEP_PART), data);
    read_spilled(0, spilled);
    count = int'(data);
    $display("cycle %0d: CLEAR at offset %0d to pass %0d, OVERFLOW[%0d] %0d, SPILLED %0d", cycle, offset, pass,
             SWEEP_PART, count, spilled);
    if (count > spills_of(pass, SWEEP_PART))
      fail($sformatf("OVERFLOW[%0d] %0d after a pass of %0d spills", SWEEP_PART, count, spills_of(pass, SWEEP_PART)));

    // no other partition spills, so the bit follows this counter
    if (spilled !== (count != 0))
      fail($sformatf("CLEAR at offset %0d: OVERFLOW[%0d] %0d with STATUS.SPILLED %0d", offset, SWEEP_PART, count, spilled));
  endtask

  // Move a CLEAR across the last counted spill of a pass, halving the range of offsets
  // that the port timing leaves open, until one offset keeps exactly that spill and
  // the next keeps none. The first offset then cleared in the cycle of the increment.
  task automatic run_clear_sweep();
    longint anchor;
    int seen;
    int first;
    int last;
    int handshake;
    int response_edge;
    int low;
    int high;
    int middle;
    int count;
    int low_count;
    bit high_measured;
    logic [1:0] response;
    bit aborted;
    start_spilled_case();

    // a sweep pass alone, timed at the spill port
    seen = spills_seen[SWEEP_PART];
    align_phase(0);
    anchor = cycle;
    @(negedge clk_core);
    send_pass(0);
    sweep_pass = 1;
    wait_passes(1);
    if (spills_seen[SWEEP_PART] != seen + spills_of(0, SWEEP_PART))
      fail($sformatf("sweep pass spilled %0d entries, expected %0d", spills_seen[SWEEP_PART] - seen,
                     spills_of(0, SWEEP_PART)));
    first = int'(spill_cycles[SWEEP_PART * 65536 + seen] - anchor);
    last = int'(spill_cycles[SWEEP_PART * 65536 + spills_seen[SWEEP_PART] - 1] - anchor);
    expect_register(13'h100 + 13'(4 * SWEEP_PART), 32'hFFFFFFFF, 32'(spills_of(0, SWEEP_PART)), "OVERFLOW after a sweep pass");
    expect_spilled_bit(spilled_of(0, 1), "after a sweep pass");

    // a CLEAR with no spill after it, timed at the AXI ports
    align_phase(0);
    anchor = cycle;
    axi_write_full(13'h000, ctrl_value | 32'h4, 4'hF, 0, 0, response, aborted);
    if (aborted || response != 2'b00) fail("CLEAR after a sweep pass failed");
    handshake = int'(((last_aw_cycle > last_w_cycle) ? last_aw_cycle : last_w_cycle) - anchor);
    response_edge = int'(last_b_cycle - anchor);
    expect_spilled_bit(1'b0, "CLEAR with no spill after it");
    expect_register(13'h100 + 13'(4 * SWEEP_PART), 32'hFFFFFFFF, 32'h0, "OVERFLOW after CLEAR");

    // The clear acts after its write is taken and no later than B, and an entry is
    // counted at most 4 cycles before the port, so low keeps every spill and high none.
    low = first - 5 - response_edge;
    high = last - handshake + 1;
    $display("cycle %0d: spills %0d and %0d cycles after the beats, CLEAR taken after %0d and answered after %0d",
             cycle, first, last, handshake, response_edge);
    low_count = -1;
    high_measured = 0;
    while (high - low > 1 && sweep_pass < SPILLED_SWEEP) begin
      middle = low + (high - low) / 2;
      clear_attempt(middle, count);
      if (count == 0) begin
        high = middle;
        high_measured = 1;
      end else begin
        low = middle;
        low_count = count;
      end
    end
    if (low_count < 0 && sweep_pass < SPILLED_SWEEP) clear_attempt(low, low_count);
    if (!high_measured && sweep_pass < SPILLED_SWEEP) begin
      clear_attempt(high, count);
      high_measured = (count == 0);
    end
    if (low_count == 1 && high_measured && high == low + 1)
      $display("CLEAR in the cycle of the last counted spill at offset %0d, after %0d sweep passes", low, sweep_pass);
    else
      fail($sformatf("no CLEAR met the last counted spill: offset %0d kept %0d, offset %0d kept none%s", low, low_count,
                     high, high_measured ? "" : " (not run)"));
  endtask

  // Core resets in mid-traffic. In resets 0 and 1 a STATUS read samples 5 and 4 edges
  // after edge k of the reset text; resets 2 and 3 read STATUS in the first AXI cycle
  // after the reset, at edges j + 4 and j + 5.
  task automatic spilled_core_resets();
    longint start;
    longint target;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    bit done;
    logic expected;
    int pass;
    start_spilled_case();
    for (int index = 0; index < 4; index++) begin
      pass = SPILLED_TRAFFIC + index;
      reset_checker(pass);
      $display("cycle %0d: pass %0d, core reset %0d during its spills", cycle, pass, index);
      send_traffic(pass);
      check_passes = 0;
      if (index < 2) begin
        align_phase(0);
        start = cycle;
        done = 0;
        fork
          begin
            axi_read_full(13'h004, 0, data, response, aborted);
            done = 1;
          end
        join_none
        repeat (index) @(posedge clk_core);
        pulse_core_reset(6);
        while (!done) @(posedge clk_core);
        if (last_ar_cycle != start + 4 || core_low_edge != start + index + 1)
          fail($sformatf("STATUS read at edge %0d and core reset at edge %0d, planned %0d and %0d", last_ar_cycle,
                         core_low_edge, start + 4, start + index + 1));
        expected = (last_ar_cycle + 2 <= core_low_edge + 4);
        if (aborted || response != 2'b00 || data[10] !== expected)
          fail($sformatf("STATUS sampled %0d edges after the core reset's first edge: SPILLED %0d, expected %0d",
                         last_ar_cycle + 2 - core_low_edge, data[10], expected));
      end else begin
        align_phase(3 - index);
        start = cycle;
        pulse_core_reset(6);

        // the first AXI edge from j + 4 on, with arvalid raised on the edge before
        target = start + 9 + index;
        while (cycle < target - 2) @(posedge clk_core);
        axi_read_full(13'h004, 1, data, response, aborted);
        if (core_high_edge != start + 7 || last_ar_cycle != target)
          fail($sformatf("STATUS read at edge %0d with the core reset released at edge %0d, planned %0d and %0d",
                         last_ar_cycle, core_high_edge, target, start + 7));
        if (aborted || response != 2'b00 || data[10] !== 1'b0)
          fail($sformatf("STATUS.SPILLED %0d in the first AXI cycle after a core reset", data[10]));
      end
      if (!spilling_near(core_low_edge)) fail($sformatf("core reset %0d came after the spills", index));
      expect_register(13'h100, 32'hFFFFFFFF, 32'h0, "OVERFLOW[0] after a core reset");
      expect_spilled_bit(1'b0, "after a core reset");
      check_passes = 1;
    end

    // spills after the resets set it again
    reset_checker(SPILLED_SWEEP);
    send_pass(SPILLED_SWEEP);
    wait_passes(SPILLED_SWEEP + 1);
    wait_idle();
    check_counters(SPILLED_SWEEP, SPILLED_SWEEP + 1);
    expect_spilled_bit(spilled_of(SPILLED_SWEEP, SPILLED_SWEEP + 1), "after spills that follow core resets");
  endtask

  // First read after an AXI reset, with arvalid raised before the slave can take it
  task automatic spilled_after_axi_reset(logic value, string what);
    logic spilled;
    read_spilled(0, spilled);
    $display("cycle %0d: STATUS taken %0d cycles after the edge that sampled rst_axi_n high", cycle,
             last_ar_cycle - axi_high_edge);
    if (last_ar_cycle < axi_high_edge + 4) fail("STATUS read taken while the AXI domain was in reset");
    if (spilled !== value) fail($sformatf("%s: STATUS.SPILLED reads %0d, expected %0d", what, spilled, value));
  endtask

  // An AXI reset held until a pass's first spill reaches the port
  task automatic axi_reset_over_first_spill();
    int seen [8];
    int total;
    longint first;
    for (int p = 0; p < 8; p++) seen[p] = spills_seen[p];
    total = all_spills_seen();
    while (!clk_axi) @(posedge clk_core);
    rst_axi_n <= 1'b0;
    axi_reset_edge = cycle;
    repeat (8) @(posedge clk_core);
    while (all_spills_seen() == total) @(posedge clk_core);
    while (!clk_axi) @(posedge clk_core);
    rst_axi_n <= 1'b1;
    axi_release_edge = cycle;
    ctrl_value = 32'h2;
    written.delete();

    // the first entry must be counted after the reset has cleared the AXI domain
    first = -1;
    for (int p = 0; p < 8; p++)
      if (spills_seen[p] > seen[p] && (first < 0 || spill_cycles[p * 65536 + seen[p]] < first))
        first = spill_cycles[p * 65536 + seen[p]];
    if (first - 4 < axi_low_edge + 4)
      fail($sformatf("first spill at edge %0d, before the AXI reset of edge %0d could act", first, axi_low_edge));
  endtask

  // AXI resets in mid-traffic: SPILLED kept at 1, kept at 0, and set by spills
  // counted while the AXI domain is in reset
  task automatic spilled_axi_resets();
    start_spilled_case();

    $display("cycle %0d: pass %0d, AXI reset during its spills", cycle, SPILLED_TRAFFIC);
    reset_checker(SPILLED_TRAFFIC);
    send_traffic(SPILLED_TRAFFIC);
    pulse_axi_reset(4);
    if (!spilling_near(axi_low_edge)) fail("AXI reset came after the spills");
    spilled_after_axi_reset(1'b1, "first read after an AXI reset");
    wait_passes(SPILLED_TRAFFIC + 1);
    wait_idle();
    check_counters(SPILLED_TRAFFIC, SPILLED_TRAFFIC + 1);
    expect_spilled_bit(spilled_of(SPILLED_TRAFFIC, SPILLED_TRAFFIC + 1), "after a pass with an AXI reset");

    $display("cycle %0d: pass %0d, AXI reset while it bins without spills", cycle, SPILLED_QUIET);
    clear_counters();
    expect_spilled_bit(1'b0, "CLEAR at idle");
    reset_checker(SPILLED_QUIET);
    send_pass(SPILLED_QUIET);
    wait_beats(SPILLED_QUIET, 2);
    pulse_axi_reset(4);
    spilled_after_axi_reset(1'b0, "first read after an AXI reset with no spill");
    wait_passes(SPILLED_QUIET + 1);
    wait_idle();
    check_counters(SPILLED_QUIET, SPILLED_QUIET + 1);
    expect_spilled_bit(spilled_of(SPILLED_QUIET, SPILLED_QUIET + 1), "after a pass without spills");

    $display("cycle %0d: pass %0d, AXI reset over its first spills", cycle, SPILLED_TRAFFIC + 1);
    clear_counters();
    expect_spilled_bit(1'b0, "CLEAR at idle");
    reset_checker(SPILLED_TRAFFIC + 1);
    send_pass(SPILLED_TRAFFIC + 1);
    axi_reset_over_first_spill();
    spilled_after_axi_reset(1'b1, "first read after spills counted in an AXI reset");
    wait_passes(SPILLED_TRAFFIC + 2);
    wait_idle();
    check_counters(SPILLED_TRAFFIC + 1, SPILLED_TRAFFIC + 2);
    expect_spilled_bit(spilled_of(SPILLED_TRAFFIC + 1, SPILLED_TRAFFIC + 2), "after a pass with an AXI reset");
  endtask

  // ------------------------------------------------------------------
  // CTRL.SKIP cleared during a drain

  // Passes of the skip_clear case after the one that times it
  localparam int SKIP_SWEEP = 40;
  localparam int SKIP_PART = 1;

  // Edge that raised axi_bvalid last
  longint bvalid_rise = -1;
  logic bvalid_before = 1'b0;

  always @(posedge clk_core) begin
    if (axi_bvalid === 1'b1 && bvalid_before !== 1'b1) bvalid_rise = cycle - 1;
    bvalid_before = axi_bvalid;
  end

  // Lists of the swept partition in the order of the port, with the cycle that each
  // was taken in. Where rc_ready stays high, that is the cycle of its offer.
  bit sweep_watch = 0;
  bit sweep_in_list = 0;
  int sweep_address [$];
  longint sweep_offer [$];
  logic [15:0] sweep_mask [$];

  always @(posedge clk_core) begin
    if (sweep_watch && rc_valid[SKIP_PART] && pin_rc_ready[SKIP_PART] && !rc_end[SKIP_PART]) begin
      if (!sweep_in_list) begin
        sweep_address.push_back(int'(rc_data[SKIP_PART][39:32]));
        sweep_offer.push_back(cycle);
        sweep_mask.push_back(rc_data[SKIP_PART][55:40]);
      end
      sweep_in_list = !rc_last[SKIP_PART];
    end
  end

  function automatic int sweep_index(int slice, int tile);
    for (int i = 0; i < sweep_address.size(); i++) if (sweep_address[i] == slice * 16 + tile) return i;
    return -1;
  endfunction

  // Offer of the first list after a list's place in the slice order
  function automatic longint offer_after(int slice, int tile);
    for (int i = 0; i < sweep_address.size(); i++) if (sweep_address[i] > slice * 16 + tile) return sweep_offer[i];
    return -1;
  endfunction

  // Where a dead list came out: -1 skipped, 0 in its place, 1 after a higher tile
  function automatic int list_place(int slice, int tile);
    int index;
    index = sweep_index(slice, tile);
    if (index < 0) return -1;
    for (int i = 0; i < index; i++) if (sweep_address[i] > slice * 16 + tile) return 1;
    return 0;
  endfunction

  function automatic string place_text(int slice, int tile);
    case (list_place(slice, tile))
      -1: return $sformatf("(%0d, %0d) skipped", slice, tile);
      0: return $sformatf("(%0d, %0d) in place with mask %04h", slice, tile, sweep_mask[sweep_index(slice, tile)]);
      default: return $sformatf("(%0d, %0d) late", slice, tile);
    endcase
  endfunction

  // A dead list passed over at a decision that SKIP at 0 governs should have been sent.
  task automatic check_passed_over(int pass, int slice, int tile, longint rise);
    longint decision;
    if (list_place(slice, tile) >= 0) return;
    decision = offer_after(slice, tile) - 5;
    if (decision >= rise + 3)
      fail($sformatf("rc%0d pass %0d: (%0d, %0d) skipped at the decision of cycle %0d, with SKIP cleared from cycle %0d",
                     SKIP_PART, pass, slice, tile, decision, rise + 3));
  endtask

  int skip_pass = 0;

  // One sweep pass. Its beats are queued after beat_delay edges from an AXI edge and
  // the CTRL write of 0x1 starts write_delay edges after it, so that the write is taken
  // offset cycles after the beats.
  task automatic skip_attempt(int offset, int handshake, longint reference, output int place5, output int place9);
    int pass;
    int beat_delay;
    int write_delay;
    longint anchor;
    longint taken;
    logic [1:0] response;
    bit aborted;
    pass = skip_pass;
    skip_pass++;
    beat_delay = (offset - handshake >= 0) ? (offset - handshake) % 2 : handshake - offset;
    write_delay = offset - handshake + beat_delay;
    sweep_address.delete();
    sweep_offer.delete();
    sweep_mask.delete();
    align_phase(0);
    anchor = cycle;
    skip_clear_pass = pass;
    skip_clear_start = cycle;
    fork
      begin
        repeat (beat_delay) @(posedge clk_core);
        @(negedge clk_core);
        send_pass(pass);
      end
      begin
        repeat (write_delay) @(posedge clk_core);
        ctrl_value = 32'h1;
        axi_write_full(13'h000, 32'h1, 4'hF, 0, 0, response, aborted);
        if (aborted || response != 2'b00) fail("SKIP write of the sweep failed");
      end
    join
    wait_passes(pass + 1);
    taken = ((last_aw_cycle > last_w_cycle) ? last_aw_cycle : last_w_cycle) - anchor - beat_delay;
    if (taken != offset) fail($sformatf("SKIP write taken at offset %0d, planned %0d", taken, offset));
    place5 = list_place(5, 3);
    place9 = list_place(9, 3);
    $display("cycle %0d: pass %0d, CTRL taken at offset %0d (%0d from the offer of (5, 4) alone), B raised at %0d: %s, %s",
             cycle, pass, offset, offset - reference, bvalid_rise - anchor - beat_delay, place_text(5, 3),
             place_text(9, 3));
    check_passed_over(pass, 5, 3, bvalid_rise);
    check_passed_over(pass, 9, 3, bvalid_rise);

    // SKIP back on for the next pass
    skip_clear_pass = -1;
    write_ctrl(32'h3);
  endtask

  // Partition 1 holds one-entry lists on all 16 tiles in slices 2, 5 and 9, and the
  // return for (2, 3) kills tile 3. CTRL is written to 0x1 at a later cycle in each
  // pass, from before slice 5 is drained until after slice 9.
  task automatic run_skip_sweep();
    longint anchor;
    int handshake;
    int first;
    int last;
    int slice5;
    int over5;
    int end9;
    int place5;
    int place9;
    int in_place;
    int between;
    int after;
    logic [1:0] response;
    bit aborted;
    switch_case("skip_clear");
    write_ctrl({30'd0, pass_skip[0][0], 1'b0});
    write_settings(0);
    write_ctrl({30'd0, pass_skip[0][0], 1'b1});
    return_mode = 0;
    return_delay_max = 0;
    kill_part = SKIP_PART;
    kill_slice = 2;
    kill_tile = 3;
    sweep_watch = 1;

    // a pass alone with SKIP on, timed at the render port
    $display("cycle %0d: pass 0, SKIP kept on", cycle);
    align_phase(0);
    anchor = cycle;
    @(negedge clk_core);
    send_pass(0);
    skip_pass = 1;
    wait_passes(1);
    if (sweep_address.size() != 46 || list_place(5, 3) >= 0 || list_place(9, 3) >= 0)
      fail($sformatf("pass 0 sent %0d lists with %s and %s, expected 46 with both skipped", sweep_address.size(),
                     place_text(5, 3), place_text(9, 3)));
    slice5 = int'(sweep_offer[sweep_index(5, 0)] - anchor);
    over5 = int'(sweep_offer[sweep_index(5, 4)] - anchor);
    end9 = int'(sweep_offer[sweep_index(9, 15)] - anchor);

    // a write that changes nothing, timed at the AXI ports
    align_phase(0);
    anchor = cycle;
    axi_write_full(13'h000, ctrl_value, 4'hF, 0, 0, response, aborted);
    if (aborted || response != 2'b00) fail("CTRL write after pass 0 failed");
    handshake = int'(((last_aw_cycle > last_w_cycle) ? last_aw_cycle : last_w_cycle) - anchor);
    $display("cycle %0d: (5, 0), (5, 4) and (9, 15) offered %0d, %0d and %0d cycles after the beats, CTRL taken after %0d",
             cycle, slice5, over5, end9, handshake);

    // one pass an offset, from 8 cycles before the first decision of slice 5 on
    first = slice5 - 13;
    last = end9 - 4;
    if (first + SKIP_SWEEP - 1 < last)
      fail($sformatf("%0d sweep passes cover offsets %0d to %0d, short of %0d", SKIP_SWEEP, first,
                     first + SKIP_SWEEP - 1, last));
    in_place = 0;
    between = 0;
    after = 0;
    for (int offset = first; offset < first + SKIP_SWEEP; offset++) begin
      skip_attempt(offset, handshake, over5, place5, place9);
      if (place5 == 0) in_place++;
      if (place5 < 0 && place9 == 0) between++;
      if (place5 < 0 && place9 < 0) after++;
    end
    $display("SKIP sweep: (5, 3) sent in place in %0d passes, skipped with (9, 3) sent in %0d, both skipped in %0d",
             in_place, between, after);
    if (in_place == 0 || between == 0 || after == 0) fail("the SKIP sweep did not reach every outcome");
    kill_part = -1;
    sweep_watch = 0;
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // CTRL.SKIP cleared while the drain stalls after opening a slice

  // Passes of the skip_stall case after the one that times it, lists that rc1 takes
  // before its hold, and the hold's length in cycles
  localparam int STALL_SWEEP = 24;
  localparam int STALL_TAKEN = 4;
  localparam int STALL_HOLD = 40;

  longint hold_start = 0;
  longint hold_end = 0;

  // Hold rc1_ready low once the port has taken STALL_TAKEN lists of the pass
  task automatic hold_render_port();
    // rc_ready falls an edge after render_hold rises, so the port takes one more list.
    while (sweep_offer.size() < STALL_TAKEN - 1) @(negedge clk_core);
    render_hold[SKIP_PART] = 1;
    hold_start = cycle;
    repeat (STALL_HOLD) @(negedge clk_core);
    render_hold[SKIP_PART] = 0;
    hold_end = cycle;
  endtask

  // Earliest decision of the list at an index of the port order. Decisions come at
  // most one a cycle, and the pass's first list follows a quiet, ready port.
  function automatic longint decision_floor(int index);
    return sweep_offer[0] - 5 + index;
  endfunction

  // One stalled sweep pass, with its write timed as in skip_attempt. It returns where
  // (5, 0) came out, and whether SKIP at 0 first governed a decision after that of (5, 1)
  // while rc1_ready was still held.
  task automatic stall_attempt(int offset, int handshake, output int place, output bit in_stall);
    int pass;
    int beat_delay;
    int write_delay;
    longint anchor;
    longint taken;
    longint opening;
    longint cleared;
    logic [1:0] response;
    bit aborted;
    pass = skip_pass;
    skip_pass++;
    beat_delay = (offset - handshake >= 0) ? (offset - handshake) % 2 : handshake - offset;
    write_delay = offset - handshake + beat_delay;
    sweep_address.delete();
    sweep_offer.delete();
    sweep_mask.delete();
    align_phase(0);
    anchor = cycle;
    skip_clear_pass = pass;
    skip_clear_start = cycle;
    fork
      begin
        repeat (beat_delay) @(posedge clk_core);
        @(negedge clk_core);
        send_pass(pass);
      end
      begin
        repeat (write_delay) @(posedge clk_core);
        ctrl_value = 32'h1;
        axi_write_full(13'h000, 32'h1, 4'hF, 0, 0, response, aborted);
        if (aborted || response != 2'b00) fail("SKIP write of the stalled sweep failed");
      end
      hold_render_port();
    join
    wait_passes(pass + 1);
    taken = ((last_aw_cycle > last_w_cycle) ? last_aw_cycle : last_w_cycle) - anchor - beat_delay;
    if (taken != offset) fail($sformatf("SKIP write taken at offset %0d, planned %0d", taken, offset));

    // Skipping (5, 0) is wrong once SKIP at 0 governs the decision that passed over it.
    place = list_place(5, 0);
    opening = (sweep_index(5, 1) < 0) ? -1 : decision_floor(sweep_index(5, 1));
    if (opening < 0) fail($sformatf("rc%0d pass %0d: list (5, 1) not sent", SKIP_PART, pass));
    cleared = bvalid_rise + 3 - opening;
    if (place < 0 && cleared <= 0)
      fail($sformatf("rc%0d pass %0d: (5, 0) skipped at the decision of cycle %0d or later, with SKIP cleared from cycle %0d",
                     SKIP_PART, pass, opening, bvalid_rise + 3));
    in_stall = cleared > 0 && bvalid_rise + 3 < hold_end;
    $display("cycle %0d: pass %0d, CTRL taken at offset %0d, SKIP cleared %0d cycles after the decision of (5, 1), %s",
             cycle, pass, offset, cleared, place_text(5, 0));

    // SKIP back on for the next pass
    skip_clear_pass = -1;
    write_ctrl(32'h3);
  endtask

  // Partition 1 holds one-entry lists on all 16 tiles in slices 2 and 5, except (5, 2)
  // with eight entries, and the return for (2, 0) kills tile 0. rc1_ready falls after
  // four lists, so the output buffer has room for (5, 1), which opens slice 5 past the
  // dead (5, 0), but not for (5, 2) behind it. CTRL is written to 0x1 at a later cycle
  // in each pass, from before slice 5 is opened until well into the stall.
  task automatic run_stall_sweep();
    longint anchor;
    int handshake;
    int first;
    int opening;
    int hold_from;
    int hold_to;
    int place;
    bit in_stall;
    int in_place;
    int stalled;
    int late;
    logic [1:0] response;
    bit aborted;
    switch_case("skip_stall");
    write_ctrl({30'd0, pass_skip[0][0], 1'b0});
    write_settings(0);
    write_ctrl({30'd0, pass_skip[0][0], 1'b1});
    return_mode = 0;
    return_delay_max = 0;
    kill_part = SKIP_PART;
    kill_slice = 2;
    kill_tile = 0;
    sweep_watch = 1;

    // a pass alone with SKIP on and the hold, timed at the render port
    $display("cycle %0d: pass 0, SKIP kept on, rc1_ready held", cycle);
    sweep_address.delete();
    sweep_offer.delete();
    sweep_mask.delete();
    align_phase(0);
    anchor = cycle;
    fork
      begin
        @(negedge clk_core);
        send_pass(0);
      end
      hold_render_port();
    join
    skip_pass = 1;
    wait_passes(1);
    if (sweep_address.size() != 31 || list_place(5, 0) >= 0 || sweep_index(5, 1) != 16)
      fail($sformatf("pass 0 sent %0d lists with %s and (5, 1) at %0d, expected 31 with (5, 0) skipped",
                     sweep_address.size(), place_text(5, 0), sweep_index(5, 1)));
    if (sweep_offer.size() <= STALL_TAKEN || sweep_offer[STALL_TAKEN - 1] > hold_start
        || sweep_offer[STALL_TAKEN] <= hold_start)
      fail($sformatf("rc%0d did not take exactly %0d lists before its hold", SKIP_PART, STALL_TAKEN));
    if (mask_until(0, SKIP_PART, 0, decision_floor(16) - 7) != 16'h0000)
      fail("the kill of (2, 0) came too late for the decision of (5, 1)");
    opening = int'(decision_floor(16) - anchor);
    hold_from = int'(hold_start - anchor);
    hold_to = int'(hold_end - anchor);

    // a write that changes nothing, timed at the AXI ports
    align_phase(0);
    anchor = cycle;
    axi_write_full(13'h000, ctrl_value, 4'hF, 0, 0, response, aborted);
    if (aborted || response != 2'b00) fail("CTRL write after pass 0 failed");
    handshake = int'(((last_aw_cycle > last_w_cycle) ? last_aw_cycle : last_w_cycle) - anchor);
    $display("cycle %0d: (5, 1) decided %0d cycles after the beats, rc1_ready low from %0d to %0d, CTRL taken after %0d",
             cycle, opening, hold_from, hold_to, handshake);

    // one pass an offset, the write taken from 11 cycles before the decision of (5, 1) on
    first = opening - 11;
    in_place = 0;
    stalled = 0;
    late = 0;
    for (int offset = first; offset < first + STALL_SWEEP; offset++) begin
      stall_attempt(offset, handshake, place, in_stall);
      if (place == 0) in_place++;
      if (place < 0 && in_stall) stalled++;
      if (place > 0) late++;
    end
    $display("Stalled SKIP sweep: (5, 0) sent in place in %0d passes, skipped in the stall in %0d, late in %0d", in_place,
             stalled, late);
    if (in_place == 0 || stalled == 0) fail("the stalled SKIP sweep did not reach every outcome");
    kill_part = -1;
    sweep_watch = 0;
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // Throughput figures

  // Tile entries a partition takes per 1000 cycles while full-window beats
  // keep every intake queue busy, from the beats' acceptance cycles
  function automatic int intake_figure(int pass);
    int first;
    int last;
    // Start once the skid, pipeline and queues have filled, since the first beats are
    // taken faster than any partition can bin them.
    first = 32;
    last = beat_count[pass] - 8;
    return int'(1000.0 * 16.0 * (last - first)
                / real'(beat_taken_cycle[pass * 4096 + last] - beat_taken_cycle[pass * 4096 + first]));
  endfunction

  // Entries per 1000 cycles from a pass's first entry to its last, port always ready
  function automatic int drain_figure(int pass, int part);
    int key;
    key = part_key(pass, part);
    if (entries_sent[key] == 0) return 0;
    return int'(1000.0 * entries_sent[key] / real'(last_entry_cycle[key] - first_entry_cycle[key] + 1));
  endfunction

  // Read STATUS while full-window beats keep every intake queue busy. A beat is
  // taken about every 16 cycles once the queues fill, so between the 16th beat
  // taken and the 8th from the end no partition can be idle.
  int busy_status_reads = 0;

  task automatic status_while_binning(int pass);
    logic [31:0] status;
    while (taken(pass) < 16) @(posedge clk_core);
    while (taken(pass) < beat_count[pass] - 8) begin
      read_register(13'h004, status);
      if (taken(pass) >= beat_count[pass] - 8) break;
      busy_status_reads++;
      if (status[7:0] != 8'h00)
        fail($sformatf("STATUS %08h shows partitions idle while they bin pass %0d", status, pass));
    end
  endtask

  task automatic run_workload();
    int intake_total;
    int drain_total;
    int figure;
    begin_run("workload");
    return_mode = 0;
    return_delay_max = 2;

    // measured pass, every list live, STATUS read while it is binned
    $display("cycle %0d: pass 0, full-window Gaussians", cycle);
    fork
      status_while_binning(0);
    join_none
    start_pass(0);
    wait_passes(1);
    $display("%0d STATUS reads while pass 0 was binned", busy_status_reads);
    if (busy_status_reads < 4) fail($sformatf("only %0d STATUS reads while pass 0 was binned", busy_status_reads));
    intake_total = intake_figure(0);
    drain_total = 0;
    for (int p = 0; p < 8; p++) begin
      figure = drain_figure(0, p);
      $display("partition %0d: %0d entries, drain %0d per kcycle", p, entries_sent[part_key(0, p)], figure);
      drain_total += figure;
    end

    // mixed pass with dying tiles for activity
    return_mode = 1;
    $display("cycle %0d: pass 1, mixed Gaussians", cycle);
    start_pass(1);
    wait_beats(1, beat_count[1]);
    return_mode = 0;

    // second measured pass
    $display("cycle %0d: pass 2, full-window Gaussians", cycle);
    start_pass(2);
    wait_passes(3);
    intake_total += intake_figure(2);
    for (int p = 0; p < 8; p++) drain_total += drain_figure(2, p);
    wait_idle();
    check_counters(0, 3);
    $display("FIGURE intake_per_kcycle %0d", intake_total / 2);
    $display("FIGURE drain_per_kcycle %0d", drain_total / 16);
  endtask

  task automatic run_one_entry();
    int figure;
    begin_run("one_entry");

    // one-entry lists, every block live, a return the cycle after each list
    return_mode = 0;
    return_delay_max = 0;
    $display("cycle %0d: pass 0, live one-entry lists", cycle);
    start_pass(0);
    wait_passes(1);
    figure = drain_figure(0, 0);
    $display("partition 0: %0d lists in %0d cycles", entries_sent[part_key(0, 0)],
             last_entry_cycle[part_key(0, 0)] - first_entry_cycle[part_key(0, 0)] + 1);

    // returns that kill a few blocks, delayed across the 7-cycle limit
    return_mode = 3;
    return_delay_cycling = 1;
    $display("cycle %0d: pass 1, blocks dying one by one", cycle);
    start_pass(1);
    wait_passes(2);
    return_delay_cycling = 0;

    // returns that kill blocks and whole tiles
    return_mode = 1;
    return_delay_max = 12;
    $display("cycle %0d: pass 2, dying tiles", cycle);
    start_pass(2);
    wait_passes(3);
    $display("partition 0: %0d of 256 lists sent", entries_sent[part_key(2, 0)]);

    // masks cleared again
    return_mode = 0;
    return_delay_max = 0;
    $display("cycle %0d: pass 3, live one-entry lists", cycle);
    start_pass(3);
    wait_passes(4);
    if (entries_sent[part_key(3, 0)] != 256) fail($sformatf("pass 3 sent %0d of 256 lists", entries_sent[part_key(3, 0)]));
    wait_idle();
    check_counters(0, 4);
    $display("%0d lists decided exactly 7 cycles after a return that changed their mask", boundary_cases);
    if (boundary_cases == 0) fail("no list was decided exactly 7 cycles after a return to its tile");

    // CTRL.SKIP cleared across the drain of slices 5 and 9
    run_skip_sweep();

    // CTRL.SKIP cleared while the drain waits after opening slice 5
    run_stall_sweep();
    $display("FIGURE drain_per_kcycle %0d", figure);
  endtask

  // Address of the list before a pass's last expected list of a partition
  function automatic int second_last_address(int pass, int part);
    int found;
    found = 0;
    for (int address = 255; address >= 0; address--) begin
      if (list_length.exists(list_key(pass, part, address >> 4, address & 15))) begin
        found++;
        if (found == 2) return address;
      end
    end
    return -1;
  endfunction

  int hold_list_pass = -1;

  // Hold each render port once only its pass's last list is left.
  always @(posedge clk_core) begin
    if (hold_list_pass >= 0) begin
      for (int p = 0; p < 8; p++)
        if (rc_pass[p] == hold_list_pass && rc_in_list[p] < 0
            && rc_previous_address[p] >= second_last_address(hold_list_pass, p))
          render_hold[p] = 1;
    end
  end

  task automatic run_late_returns();
    int last_address;
    longint start;
    begin_run("late_returns");
    return_mode = 1;
    return_delay_max = 4;

    // hold the kills that answer each partition's last two lists of pass 0
    for (int p = 0; p < 8; p++) begin
      last_address = second_last_address(0, p);
      hold_return_from[p] = (last_address < 0) ? 0 : last_address;
    end
    hold_return_pass = 0;
    $display("cycle %0d: pass 0, last returns held", cycle);
    start_pass(0);
    while (rc_pass[0] < 1 || rc_pass[1] < 1 || rc_pass[2] < 1 || rc_pass[3] < 1
           || rc_pass[4] < 1 || rc_pass[5] < 1 || rc_pass[6] < 1 || rc_pass[7] < 1)
      @(posedge clk_core);

    // the next pass is binned while the returns wait
    return_mode = 0;
    $display("cycle %0d: pass 1 binned with %0d returns held", cycle, held_returns());
    start_pass(1);
    wait_beats(1, beat_count[1]);
    repeat (100) @(posedge clk_core);
    for (int p = 0; p < 8; p++)
      if (rc_pass[p] == 1 && rc_lists_sent[part_key(0, p)] != rc_returns_done[part_key(0, p)]
          && (entries_sent[part_key(1, p)] != 0 || rc_pass[p] > 1))
        fail($sformatf("partition %0d drained pass 1 before its pass 0 returns", p));
    $display("cycle %0d: releasing %0d held returns", cycle, held_returns());
    release_returns();
    wait_passes(2);

    // a list held in the output buffer while a short pass is binned
    return_mode = 1;
    hold_list_pass = 2;
    $display("cycle %0d: pass 2, render ports held on the last list", cycle);
    start_pass(2);
    while (render_hold.sum() with (int'(item)) < 8 && cycle < 200000) @(posedge clk_core);
    hold_list_pass = -1;
    start = cycle;
    $display("cycle %0d: pass 3 sent with every render port held", cycle);
    start_pass(3);
    while (taken(3) < beat_count[3] && cycle < start + 3000) @(posedge clk_core);
    if (taken(3) < beat_count[3])
      fail($sformatf("only %0d of %0d beats of the next pass taken while the output buffers were held",
                     taken(3), beat_count[3]));
    for (int p = 0; p < 8; p++) render_hold[p] = 0;
    wait_passes(4);
    wait_idle();
    check_counters(0, 4);

    // lists of 2 to 8 entries opening each slice while the output buffers are full
    return_mode = 0;
    render_stalls = 1;
    $display("cycle %0d: passes 4 and 5, render ports stalled in long stretches", cycle);
    start_pass(4);
    start_pass(5);
    wait_passes(6);
    render_stalls = 0;
    wait_idle();
    check_counters(0, 6);
  endtask

  task automatic run_dropped_last();
    begin_run("dropped_last");
    return_mode = 1;
    return_delay_max = 6;
    render_ready_percent = 80;
    sp_ready_percent = 70;
    run_all_passes(0);
    wait_idle();
    check_counters(0, pass_count);
  endtask

  // Read counters while spills flow; the sample cycle lies between AR and R.
  bit counter_reader_on = 0;
  int counter_reads = 0;

  // STATUS reads beside the counter reads, by the edge at which each sampled SPILLED
  longint status_sample_edge [$];
  logic status_sample_value [$];

  task automatic counter_reader();
    logic [31:0] data;
    int part;
    int low;
    int high;
    logic spilled;
    bit spilled_seen;
    spilled_seen = 0;
    while (counter_reader_on) begin
      part = (counter_reads % 2 == 0) ? 3 : random_below(8);
      read_register(13'h100 + 13'(4 * part), data);
      low = spills_between(part, 0, last_ar_cycle - 1);
      high = spills_between(part, 0, last_r_cycle + 4);
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("OVERFLOW[%0d] read %0d, spills at the port %0d to %0d", part, data, low, high));

      // no CLEAR in this pass, so SPILLED is 1 after any non-zero counter and stays 1
      read_spilled(counter_reads % 2, spilled);
      status_sample_edge.push_back(last_ar_cycle + 2);
      status_sample_value.push_back(spilled);
      if (data != 0 && spilled !== 1'b1)
        fail($sformatf("STATUS.SPILLED %0d after OVERFLOW[%0d] read %0d", spilled, part, data));
      if (spilled_seen && spilled !== 1'b1) fail($sformatf("STATUS.SPILLED fell to %0d with no CLEAR", spilled));
      if (spilled === 1'b1) spilled_seen = 1;
      counter_reads++;
    end
  endtask

  task automatic run_spills();
    logic [1:0] response;
    bit aborted;
    logic [31:0] data;
    longint clear_write;
    longint clear_response;
    int low;
    int high;
    logic [31:0] overflow_before [8];
    int spilling;
    longint overflow;
    longint first_spill;
    int early_reads;
    logic counted_after_clear;
    begin_run("spills");
    return_mode = 0;
    return_delay_max = 3;

    // sixteen spills a Gaussian, counters read throughout
    counter_reader_on = 1;
    fork
      counter_reader();
    join_none
    $display("cycle %0d: pass 0, full lists", cycle);
    start_pass(0);
    wait_passes(1);
    counter_reader_on = 0;
    while (axi_read_busy) @(posedge clk_core);
    $display("%0d counter reads during spills, longest run of spills %0d cycles", counter_reads, spill_run_best);
    if (spill_run_best < 16) fail($sformatf("longest run of consecutive spills is %0d cycles", spill_run_best));
    check_counters(0, 1);

    // STATUS reads that sampled SPILLED before the first spill could have been counted
    first_spill = -1;
    for (int p = 0; p < 8; p++)
      if (spills_seen[p] > 0 && (first_spill < 0 || spill_cycles[p * 65536] < first_spill))
        first_spill = spill_cycles[p * 65536];
    early_reads = 0;
    for (int i = 0; i < status_sample_edge.size(); i++) begin
      if (status_sample_edge[i] <= first_spill - 4) begin
        early_reads++;
        if (status_sample_value[i] !== 1'b0)
          fail($sformatf("STATUS.SPILLED %0d sampled at edge %0d, first spill at edge %0d", status_sample_value[i],
                         status_sample_edge[i], first_spill));
      end
    end
    $display("%0d of %0d STATUS reads sampled before the first spill at cycle %0d", early_reads,
             status_sample_edge.size(), first_spill);
    if (early_reads == 0) fail("no STATUS read sampled SPILLED before the first spill");

    // writes in both phases of clk_axi and in every channel order
    for (int phase = 0; phase < 2; phase++) begin
      for (int order = 0; order < 3; order++) begin
        axi_write_full(13'h008, 32'h3000 + 32'(phase * 16 + order), 4'hF, phase, order, response, aborted);
        if (response != 2'b00 || aborted) fail($sformatf("write phase %0d order %0d answered %0d", phase, order, response));
        expect_register(13'h008, 32'hFFFF, 32'h3000 + 32'(phase * 16 + order), "THRESHOLD after a write");
      end
    end
    write_register(13'h008, 32'h3000);

    // passes whose spills only the end words separate
    $display("cycle %0d: passes 1 and 2 back to back", cycle);
    send_pass(1);
    send_pass(2);
    wait_passes(3);
    check_counters(0, 3);

    // CLEAR in both phases during a burst of spills
    $display("cycle %0d: pass 3, counters cleared during its spills", cycle);
    send_pass(3);
    for (int phase = 0; phase < 2; phase++) begin
      while (spills_seen[0] < spill_count[part_key(0, 0)] + spill_count[part_key(1, 0)] + spills_of(2, 0)
                               + 10 + 20 * phase && cycle < 100000)
        @(posedge clk_core);
      axi_write_full(13'h000, ctrl_value | 32'h4, 4'hF, phase, 0, response, aborted);
      if (response != 2'b00 || aborted) fail("CLEAR write failed");
      clear_write = (last_aw_cycle > last_w_cycle) ? last_w_cycle : last_aw_cycle;
      clear_response = last_b_cycle;
    end
    wait_passes(4);
    counted_after_clear = 1'b0;
    for (int p = 0; p < 8; p++) begin
      read_register(13'h100 + 13'(4 * p), data);
      low = spills_between(p, clear_response + 4, cycle);
      high = spills_between(p, clear_write, cycle);
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("OVERFLOW[%0d] after CLEAR is %0d, spills since the clear %0d to %0d", p, data, low, high));
      if (data != 0) counted_after_clear = 1'b1;
    end
    expect_spilled_bit(counted_after_clear, "after CLEAR during spills, against the eight counters");
    expect_register(13'h000, 32'h4, 32'h0, "CTRL.CLEAR reads 0");
    expect_register(13'h120, 32'hFFFFFFFF, 32'h0, "DROP_WINDOW after CLEAR");
    expect_register(13'h124, 32'hFFFFFFFF, 32'h0, "DROP_DEPTH after CLEAR");

    // Hold sp_ready until the spilling partitions have filled their merge buffers
    // and the skid has stopped. The merge then has a word of each of them at every
    // grant, so round robin must take them in turn for at least six rounds.
    for (int p = 0; p < 8; p++) read_register(13'h100 + 13'(4 * p), overflow_before[p]);
    for (int n = 4; n < pass_count; n++) begin
      spilling = 0;
      for (int p = 0; p < 8; p++) spilling += (spills_of(n, p) > 0);
      $display("cycle %0d: pass %0d, spills of %0d partitions behind a held sp_ready", cycle, n, spilling);
      sp_hold = 1;
      send_pass(n);
      wait_beats(n, 1);
      while (cycle < gs_last_take + 200) @(posedge clk_core);
      rotation_pass = n;
      rotation_checked = 6 * spilling;
      rotation_words = 0;
      rotation_on = 1;
      sp_hold = 0;
      wait_passes(n + 1);
      rotation_on = 0;
      $display("%0d spill words after the hold, %0d checked for turn order", rotation_words, rotation_checked);
      if (rotation_words < 4 + rotation_checked) fail($sformatf("only %0d spill words after the hold", rotation_words));
    end
    for (int p = 0; p < 8; p++) begin
      overflow = 0;
      for (int n = 4; n < pass_count; n++) overflow += expect_overflow[part_key(n, p)];
      expect_register(13'h100 + 13'(4 * p), 32'hFFFFFFFF, overflow_before[p] + 32'(overflow),
                      $sformatf("OVERFLOW[%0d] after the held passes", p));
    end
    wait_idle();

    // SPILLED after the held passes, then a CLEAR moved across a counted spill
    expect_spilled_bit(1'b1, "after the held passes");
    run_clear_sweep();
    wait_idle();
  endtask

  // Writes that change no outcome, or that no pass may load, around a load point
  bit hammer_on = 0;
  int hammer_kind = 0;
  int hammer_writes = 0;

  task automatic hammer();
    logic [1:0] response;
    bit aborted;
    logic [12:0] address;
    logic [31:0] data;
    while (hammer_on) begin
      if (hammer_kind == 0) begin
        // slice 15 starts beyond every far depth in this run
        address = random_below(2) ? 13'h07C : 13'h0BC;
        data = random_below(2) ? 32'h7E800000 : 32'h7F000000;
      end else begin
        address = 13'h008;
        data = 32'(random_word() & 16'h7FFF);
      end
      axi_write_full(address, data, 4'hF, random_below(2), random_below(3), response, aborted);
      if (response != 2'b00) fail($sformatf("hammer write to %03h answered %0d", address, response));
      hammer_writes++;
    end
  endtask

  task automatic start_hammer(int kind);
    hammer_kind = kind;
    hammer_on = 1;
    fork
      hammer();
    join_none
  endtask

  task automatic stop_hammer();
    hammer_on = 0;
    @(posedge clk_core);
    while (axi_write_busy) @(posedge clk_core);
  endtask

  task automatic run_config_loads();
    longint start;
    begin_run("config_loads");
    return_mode = 1;
    return_delay_max = 3;

    // pass 0 with settings A, partition 7 held by its render port
    render_hold[7] = 1;
    $display("cycle %0d: pass 0, settings A, render port 7 held", cycle);
    start_pass(0);

    // settings B land after pass 0 has loaded and before pass 1 starts
    wait_beats(0, 4);
    write_settings(1);
    wait_beats(0, beat_count[0] - 3);
    start_hammer(0);
    $display("cycle %0d: pass 1 back to back, settings B", cycle);
    send_pass(1);
    start = cycle;
    while (taken(1) < 4 && cycle < start + 4000) @(posedge clk_core);
    stop_hammer();
    while (cycle < start + 200) @(posedge clk_core);
    $display("cycle %0d: render port 7 released", cycle);
    render_hold[7] = 0;
    wait_beats(1, 4);

    // COMMIT off: settings C and threshold writes reach no pass
    write_ctrl(ctrl_value & ~32'h1);
    write_settings(3);
    start_hammer(1);
    $display("cycle %0d: pass 2 back to back, COMMIT off", cycle);
    send_pass(2);
    wait_beats(2, beat_count[2]);
    repeat (400) @(posedge clk_core);
    stop_hammer();

    // settings C with COMMIT, passes 3 and 4 back to back
    write_settings(3);
    write_ctrl(ctrl_value | 32'h1);
    start_hammer(0);
    $display("cycle %0d: passes 3 and 4, settings C", cycle);
    send_pass(3);
    send_pass(4);
    wait_beats(3, 4);
    stop_hammer();
    wait_passes(5);
    $display("%0d writes around the load points", hammer_writes);
    wait_idle();
    check_counters(0, 5);
  endtask

  // ------------------------------------------------------------------
  // Reset runs

  // Read during a reset. The result is the value after the reset, or one taken
  // before it (no less than an earlier read) when the read was taken before the reset acted.
  task automatic read_across_core_reset(int delay, logic [12:0] address, logic [31:0] old_value, bit any_value);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    bit done;
    done = 0;
    fork
      begin
        axi_read_full(address, random_below(2), data, response, aborted);
        done = 1;
      end
    join_none
    repeat (delay) @(posedge clk_core);
    pulse_core_reset(6);
    while (!done) @(posedge clk_core);
    if (aborted || response != 2'b00) fail($sformatf("read of %03h across a core reset failed", address));
    else if (!any_value && data !== 32'h0 && (data < old_value || last_ar_cycle >= core_reset_edge + 5))
      fail($sformatf("read of %03h across a core reset (delay %0d): %08h, before %08h", address, delay, data, old_value));
    repeat (6) @(posedge clk_core);
  endtask

  task automatic clear_across_core_reset(int delay);
    logic [1:0] response;
    bit aborted;
    bit done;
    done = 0;
    fork
      begin
        axi_write_full(13'h000, ctrl_value | 32'h4, 4'hF, random_below(2), random_below(3), response, aborted);
        done = 1;
      end
    join_none
    repeat (delay) @(posedge clk_core);
    pulse_core_reset(6);
    while (!done) @(posedge clk_core);
    if (aborted || response != 2'b00) fail("CLEAR across a core reset failed");
    repeat (6) @(posedge clk_core);
  endtask

  // Send the one-Gaussian dropped pass so DROP_WINDOW reads 1.
  task automatic dropped_pass();
    reset_checker(pass_count - 1);
    send_pass(pass_count - 1);
    wait_passes(pass_count);
    expect_register(13'h120, 32'hFFFFFFFF, 32'h1, "DROP_WINDOW after the dropped pass");
  endtask

  task automatic check_kept_settings();
    foreach (written[address]) expect_register(address, 32'hFFFFFFFF, written[address], "setting kept");
    expect_register(13'h000, 32'h3, ctrl_value, "CTRL kept");
  endtask

  task automatic traffic_then(int pass, int beats);
    start_pass(0);
    for (int n = 1; n <= pass; n++) start_pass(n);
    wait_beats(pass, beats);
  endtask

  // Queue a pass so its first beat is valid in the first cycle after the core reset ends.
  task automatic send_after_core_reset(int pass);
    while (cycle < core_release_edge + 3) @(posedge clk_core);
    send_pass(pass);
  endtask

  task automatic run_reset_core();
    logic [31:0] old_value;
    bit done;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    begin_run("reset");
    return_mode = 1;
    return_delay_max = 4;
    render_ready_percent = 85;
    sp_ready_percent = 90;

    // core reset in mid-traffic with a counter read outstanding
    traffic_then(1, beat_count[1] / 2);
    read_register(13'h120, old_value);
    check_passes = 0;
    $display("cycle %0d: core reset during pass 1", cycle);
    read_across_core_reset(2, 13'h120, old_value, 0);
    check_kept_settings();
    reset_checker(2);
    check_passes = 1;

    // the first beat valid in the first cycle after the reset, then the rest
    pulse_core_reset(6);
    reset_checker(2);
    send_after_core_reset(2);
    fork
      begin
        axi_read_full(13'h120, 0, data, response, aborted);
        done = 1;
      end
    join_none
    for (int n = 3; n < pass_count - 1; n++) start_pass(n);
    wait_passes(pass_count - 1);
    wait_idle();
    check_counters(2, pass_count - 1);

    // a reset in each cycle of a counter read, a table read and a CLEAR
    pulse_core_reset(6);
    repeat (6) @(posedge clk_core);
    for (int delay = 0; delay < 12; delay++) begin
      dropped_pass();
      $display("cycle %0d: core reset %0d cycles into a counter read", cycle, delay);
      read_across_core_reset(delay, 13'h120, 32'h1, 0);
      expect_register(13'h120, 32'hFFFFFFFF, 32'h0, "DROP_WINDOW after a core reset");
      dropped_pass();
      read_across_core_reset(delay, 13'h1000 + 13'(delay * 'h24), 32'h0, 1);
      dropped_pass();
      clear_across_core_reset(delay);
      expect_register(13'h120, 32'hFFFFFFFF, 32'h0, "DROP_WINDOW after CLEAR and core reset");
    end
    dropped_pass();
    wait_idle();

    // STATUS.SPILLED across core resets in mid-traffic
    spilled_core_resets();
  endtask

  // Table word of a partition's tile once the drain of a pass has settled
  function automatic logic [31:0] settled_table_word(int pass, int part, int tile, int w);
    logic [255:0] word;
    if (!table_word.exists(history_key(pass, part, tile))) return 32'h3C003C00;
    word = table_word[history_key(pass, part, tile)];
    return word[32 * w +: 32];
  endfunction

  // First access after an AXI reset: 0 reads CTRL, 1 a counter, 2 a table word,
  // with the counters and tables of the passes before settled_pass.
  task automatic first_read_after_axi_reset(int kind, int settled_pass, int index);
    longint drop_window;
    int part;
    int tile;
    int w;
    case (kind)
      1: begin
        drop_window = 0;
        for (int n = 0; n < settled_pass; n++) drop_window += expect_drop_window[n];
        expect_register(13'h120, 32'hFFFFFFFF, 32'(drop_window), "DROP_WINDOW first after an AXI reset");
      end
      2: begin
        part = index % 8;
        tile = (index * 5) % 16;
        w = index % 8;
        expect_register(13'h1000 + 13'(part * 'h200 + tile * 'h20 + 4 * w), 32'hFFFFFFFF,
                        settled_table_word(settled_pass - 1, part, tile, w), "TABLE first after an AXI reset");
      end
      default: ;
    endcase
  endtask

  task automatic read_across_axi_reset(int delay, logic [12:0] address, int first_kind = 0, int settled_pass = 0);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    bit done;
    done = 0;
    fork
      begin
        axi_read_full(address, random_below(2), data, response, aborted);
        done = 1;
      end
    join_none
    repeat (delay) @(posedge clk_core);
    pulse_axi_reset(4);
    while (!done) @(posedge clk_core);
    if (!aborted && response != 2'b00) fail($sformatf("read of %03h before an AXI reset answered %0d", address, response));

    // an access in the first AXI cycle after the reset ends, rready low until R
    first_read_after_axi_reset(first_kind, settled_pass, delay);
    expect_register(13'h000, 32'h7, 32'h2, "CTRL after an AXI reset");
  endtask

  task automatic run_reset_axi();
    begin_run("reset");
    return_mode = 1;
    return_delay_max = 4;
    render_ready_percent = 85;
    sp_ready_percent = 90;

    // AXI reset in mid-traffic; the core finishes its passes
    traffic_then(1, beat_count[1] / 2);
    $display("cycle %0d: AXI reset during pass 1", cycle);
    read_across_axi_reset(3, 13'h124);
    expect_register(13'h008, 32'hFFFF, 32'h0, "THRESHOLD after an AXI reset");
    expect_register(13'h040, 32'hFFFFFFFF, 32'h0, "START[0] after an AXI reset");

    // pass 2 has no settings of its own, so it runs on the working copy with COMMIT off
    start_pass(2);
    wait_passes(3);
    wait_idle();
    check_counters(0, 3);

    // an AXI reset in each cycle of a counter read and a table read
    for (int delay = 0; delay < 12; delay++) begin
      $display("cycle %0d: AXI reset %0d cycles into a read", cycle, delay);
      read_across_axi_reset(delay, 13'h120, delay % 3, 3);
      read_across_axi_reset(delay, 13'h1000 + 13'(delay * 'h24), (delay + 1) % 3, 3);
      check_counters(0, 3);
    end

    // the rest of the passes, with settings written again
    for (int n = 3; n < pass_count - 1; n++) start_pass(n);
    wait_passes(pass_count - 1);
    wait_idle();
    check_counters(0, pass_count - 1);

    // STATUS.SPILLED across AXI resets in mid-traffic
    spilled_axi_resets();
  endtask

  task automatic pulse_both_resets();
    while (!clk_axi) @(posedge clk_core);
    rst_core_n <= 1'b0;
    rst_axi_n <= 1'b0;
    core_reset_edge = cycle;
    axi_reset_edge = cycle;
    gs_queue.delete();
    gs_queue_pass.delete();
    repeat (6) @(posedge clk_core);
    rst_core_n <= 1'b1;
    core_release_edge = cycle;
    repeat (2) @(posedge clk_core);
    rst_axi_n <= 1'b1;
    axi_release_edge = cycle;
    ctrl_value = 32'h2;
    written.delete();
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    bit done;
    longint start;
    begin_run("reset");
    return_mode = 1;
    return_delay_max = 6;
    render_ready_percent = 75;
    sp_ready_percent = 80;
    gs_gap_percent = 20;

    // both resets at a random cycle of random traffic
    start_pass(0);
    start_pass(1);
    start = cycle + 100 + random_below(600);
    while (cycle < start) @(posedge clk_core);
    check_passes = 0;
    $display("cycle %0d: both resets", cycle);
    pulse_both_resets();
    expect_register(13'h000, 32'h7, 32'h2, "CTRL after both resets");
    reset_checker(2);
    check_passes = 1;

    // settings written again, as the AXI reset cleared them
    write_settings(2);
    write_ctrl(32'h3);
    send_pass(2);
    for (int n = 3; n < pass_count - 1; n++) start_pass(n);
    wait_passes(pass_count - 1);
    wait_idle();
    check_counters(2, pass_count - 1);

    // both resets in each cycle of a counter read
    for (int delay = 0; delay < 8; delay++) begin
      done = 0;
      fork
        begin
          axi_read_full(13'h120, random_below(2), data, response, aborted);
          done = 1;
        end
      join_none
      repeat (delay) @(posedge clk_core);
      pulse_both_resets();
      while (!done) @(posedge clk_core);
      expect_register(13'h120, 32'hFFFFFFFF, 32'h0, "DROP_WINDOW after both resets");
    end
    write_settings(pass_count - 1);
    write_ctrl(32'h3);
    dropped_pass();
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // Registers and tables

  task automatic expect_slverr_write(logic [12:0] address);
    logic [1:0] response;
    bit aborted;
    axi_write_full(address, 32'hFFFFFFFF, 4'hF, random_below(2), random_below(3), response, aborted);
    if (response != 2'b10) fail($sformatf("write to %03h answered %0d, expected SLVERR", address, response));
  endtask

  task automatic expect_slverr_read(logic [12:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read_full(address, random_below(2), data, response, aborted);
    if (response != 2'b10 || data != 0)
      fail($sformatf("read of %03h answered %0d with %08h, expected SLVERR and 0", address, response, data));
  endtask

  function automatic logic [31:0] history_slice(int index, int w);
    logic [255:0] word;
    word = history_word[index];
    return word[32 * w +: 32];
  endfunction

  // A table read during returns gives the tile's word at one cycle between AR and R.
  task automatic table_read_during_returns(int pass, int part, int tile, int w);
    logic [31:0] data;
    int key;
    bit found;
    longint newest;
    logic [255:0] word;
    read_register(13'h1000 + 13'(part * 'h200 + tile * 'h20 + 4 * w), data);
    key = history_key(pass, part, tile);
    found = 0;
    newest = -1;
    if (history_count.exists(key))
      for (int i = 0; i < history_count[key]; i++)
        if (history_cycle[key * 32 + i] <= last_ar_cycle - 8) newest = history_cycle[key * 32 + i];
    if (newest < 0) begin
      found = (data == 32'h3C003C00);
      if (table_word.exists(history_key(pass - 1, part, tile))) begin
        word = table_word[history_key(pass - 1, part, tile)];
        found |= (data == word[32 * w +: 32]);
      end
    end
    if (history_count.exists(key))
      for (int i = 0; i < history_count[key]; i++)
        if (history_cycle[key * 32 + i] >= newest && history_cycle[key * 32 + i] <= last_r_cycle
            && data == history_slice(key * 32 + i, w))
          found = 1;
    if (!found) fail($sformatf("TABLE partition %0d tile %0d word %0d read %08h during returns", part, tile, w, data));
  endtask

  // Two writes with the second AW offered as soon as the first is taken, both W
  // held back by data_delay AXI cycles and each B left waiting bready_delay AXI cycles.
  // The slave takes one write at a time, so each must land once with its own data.
  task automatic overlapped_writes(logic [12:0] first_address, logic [31:0] first_data, logic [1:0] first_response,
                                   logic [12:0] second_address, logic [31:0] second_data,
                                   logic [1:0] second_response, int data_delay, int bready_delay);
    logic [12:0] addresses [2];
    logic [31:0] datas [2];
    logic [1:0] expected [2];
    int addresses_taken;
    int datas_taken;
    int responses_seen;
    int data_wait;
    longint start;
    addresses = '{first_address, second_address};
    datas = '{first_data, second_data};
    expected = '{first_response, second_response};
    while (axi_write_busy) @(posedge clk_core);
    axi_write_busy = 1;
    align_phase(0);
    axi_awaddr <= addresses[0];
    axi_awvalid <= 1'b1;
    addresses_taken = 0;
    datas_taken = 0;
    responses_seen = 0;
    data_wait = data_delay;
    response_hold = bready_delay;
    start = cycle;
    while (responses_seen < 2) begin
      @(posedge clk_core);
      if (!clk_axi) continue;

      // address channel
      if (axi_awvalid && axi_awready) begin
        addresses_taken++;
        if (addresses_taken < 2) axi_awaddr <= addresses[1];
        else axi_awvalid <= 1'b0;
      end

      // data channel, each beat after its delay
      if (axi_wvalid && axi_wready) begin
        datas_taken++;
        axi_wvalid <= 1'b0;
        data_wait = data_delay;
      end else if (!axi_wvalid && datas_taken < 2) begin
        if (data_wait > 0) begin
          data_wait--;
        end else begin
          axi_wdata <= datas[datas_taken];
          axi_wstrb <= 4'hF;
          axi_wvalid <= 1'b1;
        end
      end

      // response channel
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp != expected[responses_seen])
          fail($sformatf("overlapped write %0d to %03h answered %0d, expected %0d", responses_seen,
                         addresses[responses_seen], axi_bresp, expected[responses_seen]));
        if (responses_seen >= datas_taken || responses_seen >= addresses_taken)
          fail($sformatf("response %0d before its write was taken", responses_seen));
        responses_seen++;
      end

      if (cycle > start + 2000) begin
        fail($sformatf("overlapped writes to %03h and %03h: %0d addresses, %0d data and %0d responses taken",
                       first_address, second_address, addresses_taken, datas_taken, responses_seen));
        break;
      end
    end
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    response_hold = 0;

    // no third response
    repeat (8) @(posedge clk_core);
    if (axi_bvalid) fail("a B response with no write outstanding");
    axi_write_busy = 0;
    if (first_response == 2'b00)
      expect_register(first_address, 32'hFFFFFFFF, first_data, "first of two overlapped writes");
    if (second_response == 2'b00)
      expect_register(second_address, 32'hFFFFFFFF, second_data, "second of two overlapped writes");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic [1:0] read_response;
    bit read_aborted;
    bit done;
    begin_run("registers");

    // reset values
    $display("cycle %0d: reset values", cycle);
    wait_idle();
    expect_register(13'h000, 32'h7, 32'h2, "CTRL reset");
    expect_register(13'h004, 32'h3FF, 32'h1FF, "STATUS reset");
    expect_spilled_bit(1'b0, "reset value");
    expect_register(13'h008, 32'hFFFF, 32'h0, "THRESHOLD reset");
    expect_register(13'h00C, 32'hFFFFFFFF, 32'h0, "WINDOW reset");
    expect_register(13'h010, 32'hFFFFFFFF, 32'h0, "FAR reset");
    expect_register(13'h014, 32'hFFFF, 32'h0810, "ID");
    for (int s = 0; s < 16; s++) begin
      expect_register(13'h040 + 13'(4 * s), 32'hFFFFFFFF, 32'h0, "START reset");
      expect_register(13'h080 + 13'(4 * s), 32'hFFFFFFFF, 32'h0, "SCALE reset");
    end
    for (int p = 0; p < 8; p++) expect_register(13'h100 + 13'(4 * p), 32'hFFFFFFFF, 32'h0, "OVERFLOW reset");
    expect_register(13'h120, 32'hFFFFFFFF, 32'h0, "DROP_WINDOW reset");
    expect_register(13'h124, 32'hFFFFFFFF, 32'h0, "DROP_DEPTH reset");

    // read and write access
    $display("cycle %0d: access", cycle);
    for (int s = 0; s < 16; s++) begin
      write_register(13'h040 + 13'(4 * s), 32'h3F800000 + 32'(s * 'h10001));
      write_register(13'h080 + 13'(4 * s), 32'h43800000 - 32'(s * 'h10001));
    end
    for (int s = 0; s < 16; s++) begin
      expect_register(13'h040 + 13'(4 * s), 32'hFFFFFFFF, 32'h3F800000 + 32'(s * 'h10001), "START");
      expect_register(13'h080 + 13'(4 * s), 32'hFFFFFFFF, 32'h43800000 - 32'(s * 'h10001), "SCALE");
    end
    write_register(13'h008, 32'hBEEF7C01);
    expect_register(13'h008, 32'hFFFF, 32'h7C01, "THRESHOLD");
    write_register(13'h00C, 32'h0013_0021);
    expect_register(13'h00C, 32'hFFFFFFFF, 32'h0013_0021, "WINDOW");
    write_register(13'h010, 32'h4E6E6B28);
    expect_register(13'h010, 32'hFFFFFFFF, 32'h4E6E6B28, "FAR");
    write_register(13'h000, 32'h1);
    expect_register(13'h000, 32'h7, 32'h1, "CTRL");
    write_register(13'h000, 32'h7);
    expect_register(13'h000, 32'h7, 32'h3, "CTRL with CLEAR");

    // byte strobes
    write_register(13'h04C, 32'h11223344);
    axi_write_full(13'h04C, 32'hAABBCCDD, 4'b0101, 0, 0, response, aborted);
    expect_register(13'h04C, 32'hFFFFFFFF, 32'h11BB33DD, "START[3] with strobes 0101");
    axi_write_full(13'h04C, 32'hAABBCCDD, 4'b1010, 1, 1, response, aborted);
    expect_register(13'h04C, 32'hFFFFFFFF, 32'hAABBCCDD, "START[3] with strobes 1010");
    axi_write_full(13'h010, 32'h00000000, 4'b1000, 1, 2, response, aborted);
    expect_register(13'h010, 32'hFFFFFFFF, 32'h006E6B28, "FAR with strobe 1000");

    // a second write offered while the first waits for its data and its response
    $display("cycle %0d: overlapped writes", cycle);
    overlapped_writes(13'h054, 32'h4120_0001, 2'b00, 13'h094, 32'h4220_0002, 2'b00, 12, 6);
    overlapped_writes(13'h058, 32'h4130_0003, 2'b00, 13'h05C, 32'h4140_0004, 2'b00, 3, 14);
    overlapped_writes(13'h098, 32'h4250_0005, 2'b00, 13'h004, 32'h0000_0000, 2'b10, 20, 0);
    overlapped_writes(13'h014, 32'h0000_0000, 2'b10, 13'h09C, 32'h4260_0006, 2'b00, 0, 3);
    expect_register(13'h014, 32'hFFFF, 32'h0810, "ID after an overlapped write");

    // SLVERR for read-only and unmapped addresses
    $display("cycle %0d: error responses", cycle);
    expect_slverr_write(13'h004);
    expect_slverr_write(13'h014);
    expect_slverr_write(13'h100);
    expect_slverr_write(13'h11C);
    expect_slverr_write(13'h120);
    expect_slverr_write(13'h124);
    expect_slverr_write(13'h1000);
    expect_slverr_write(13'h1FFC);
    expect_register(13'h014, 32'hFFFF, 32'h0810, "ID after a write");
    expect_register(13'h100, 32'hFFFFFFFF, 32'h0, "OVERFLOW[0] after a write");
    expect_register(13'h120, 32'hFFFFFFFF, 32'h0, "DROP_WINDOW after a write");
    expect_slverr_write(13'h018);
    expect_slverr_write(13'h03C);
    expect_slverr_write(13'h128);
    expect_slverr_write(13'h800);
    expect_slverr_read(13'h018);
    expect_slverr_read(13'h03C);
    expect_slverr_read(13'h0C0);
    expect_slverr_read(13'h0FC);
    expect_slverr_read(13'h128);
    expect_slverr_read(13'h200);
    expect_slverr_read(13'h800);
    expect_slverr_read(13'hFFC);

    // a read and a write of one register in one AXI cycle
    write_register(13'h008, 32'h1111);
    done = 0;
    fork
      begin
        axi_read_full(13'h008, 0, data, read_response, read_aborted);
        done = 1;
      end
    join_none
    axi_write_full(13'h008, 32'h2222, 4'hF, 0, 0, response, aborted);
    while (!done) @(posedge clk_core);
    if (last_ar_cycle != last_aw_cycle || last_ar_cycle != last_w_cycle)
      fail($sformatf("read and write of THRESHOLD not in one AXI cycle (AR %0d, AW %0d, W %0d)",
                     last_ar_cycle, last_aw_cycle, last_w_cycle));
    else if (data[15:0] != 16'h1111)
      fail($sformatf("read in the cycle of a write returned %04h, expected the old 1111", data[15:0]));
    expect_register(13'h008, 32'hFFFF, 32'h2222, "THRESHOLD after the write");

    // tables against the returns written
    return_mode = 1;
    return_delay_max = 3;
    $display("cycle %0d: pass 0, then its tables", cycle);
    start_pass(0);
    wait_passes(1);
    wait_idle();
    for (int p = 0; p < 8; p++) check_tables(0, p, (p == 0) ? 8 : 1);

    // tables read while the returns of pass 1 arrive
    $display("cycle %0d: pass 1 with table reads", cycle);
    render_ready_percent = 90;
    start_pass(1);
    while (rc_pass[0] < 2 || rc_pass[3] < 2 || return_queue.size() > 0) begin
      table_read_during_returns(rc_pass[3] < 2 ? 1 : 1, 3, random_below(16), random_below(8));
      table_read_during_returns(1, 0, random_below(16), random_below(8));
    end
    wait_passes(2);
    wait_idle();
    for (int p = 0; p < 8; p++) check_tables(1, p, 1);
    check_counters(0, 2);

    // CLEAR
    write_register(13'h000, ctrl_value | 32'h4);
    for (int p = 0; p < 8; p++) expect_register(13'h100 + 13'(4 * p), 32'hFFFFFFFF, 32'h0, "OVERFLOW after CLEAR");
    expect_register(13'h120, 32'hFFFFFFFF, 32'h0, "DROP_WINDOW after CLEAR");
    expect_register(13'h124, 32'hFFFFFFFF, 32'h0, "DROP_DEPTH after CLEAR");
    expect_spilled_bit(1'b0, "after CLEAR with no spill");

    // STATUS shows the core reset
    check_passes = 0;
    rst_core_n <= 1'b0;
    core_reset_edge = cycle;
    repeat (8) @(posedge clk_core);
    expect_register(13'h004, 32'h200, 32'h200, "STATUS in core reset");
    rst_core_n <= 1'b1;
    core_release_edge = cycle;
    repeat (8) @(posedge clk_core);
    wait_idle();
  endtask

  task automatic run_random();
    begin_run($sformatf("random_%0d", seed));
    return_mode = 1;
    return_delay_max = 20;
    render_ready_percent = 70;
    sp_ready_percent = 75;
    gs_gap_percent = 20;
    run_all_passes(0);
    wait_idle();
    check_counters(0, pass_count);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    watchdog_cycles = 400000;
    $display("binner_tb: test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "one_entry": run_one_entry();
      "late_returns": run_late_returns();
      "dropped_last": run_dropped_last();
      "spills": run_spills();
      "config_loads": run_config_loads();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "registers": run_registers();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
