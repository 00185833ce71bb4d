// AXI4-Lite slave and registers

module axi_regs
  import bin_pkg::*;
(
  input  logic                        clk_axi,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // AXI4-Lite; the byte offset within a word is ignored
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]                 axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  input  logic [31:0]                 axi_wdata,
  input  logic [3:0]                  axi_wstrb,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  output logic [1:0]                  axi_bresp,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]                 axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        axi_rvalid,
  input  logic                        axi_rready,
  output logic [31:0]                 axi_rdata,
  output logic [1:0]                  axi_rresp,

  // settings
  output logic                        commit,
  output logic                        skip,
  output logic [NUM_SLICES-1:0][31:0] start_setting,
  output logic [NUM_SLICES-1:0][31:0] scale_setting,
  output logic [31:0]                 far_setting,
  output logic [31:0]                 window_setting,
  output logic [15:0]                 threshold_setting,

  // crossing to the core side
  output logic                        read_request,
  output logic [10:0]                 read_word,
  input  logic                        read_acknowledge,
  input  logic [31:0]                 read_data,
  output logic                        clear_request,
  input  logic                        clear_acknowledge,

  // status
  input  logic [NUM_PARTS-1:0]        part_idle,
  input  logic                        top_idle,
  input  logic                        core_in_reset,
  input  logic                        spilled
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    CLEAR_WAIT,
    CLEAR_REQUEST,
    WRITE_RESPONSE
  } write_state_t;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_DECODE,
    READ_WAIT,
    READ_REQUEST,
    READ_RESPONSE
  } read_state_t;

  // write side
  write_state_t write_state;
  logic         write_address_full;
  logic         write_data_full;
  logic         write_address_ready;
  logic         write_data_ready;
  logic         read_address_ready;
  logic [10:0]  write_word;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_address_take;
  logic         write_data_take;
  logic         response_done;
  logic         write_address_full_next;
  logic         write_data_full_next;
  logic         perform;
  logic         write_ctrl;
  logic         write_threshold;
  logic         write_window;
  logic         write_far;
  logic [NUM_SLICES-1:0] write_start;
  logic [NUM_SLICES-1:0] write_scale;
  logic         write_mapped;

  // read side
  read_state_t  read_state;
  logic         read_remote;
  logic         read_mapped;
  logic [31:0]  local_data;

  // registers
  logic [31:0]  setting_data;
  logic [31:0]  threshold_value;

  // readies from flops, and low with the reset line so that no request is taken in the cycle
  // that clears the slave
  assign axi_awready = write_address_ready && rst_n;
  assign axi_wready = write_data_ready && rst_n;
  assign axi_arready = read_address_ready && rst_n;

  // accept AW and W in either order, one write at a time
  assign write_address_take = axi_awvalid && axi_awready;
  assign write_data_take = axi_wvalid && axi_wready;
  assign response_done = axi_bvalid && axi_bready;
  assign write_address_full_next = (write_address_full || write_address_take) && !response_done;
  assign write_data_full_next = (write_data_full || write_data_take) && !response_done;

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      write_address_ready <= 1'b0;
      write_data_ready <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      write_address_ready <= !write_address_full_next;
      write_data_ready <= !write_data_full_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (write_address_take) begin
      write_word <= axi_awaddr[12:2];
    end
    if (write_data_take) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // decode the write; read-only and unmapped words both answer SLVERR
  assign perform = write_address_full && write_data_full && (write_state == WRITE_IDLE);

  always_comb begin
    write_ctrl = 1'b0;
    write_threshold = 1'b0;
    write_window = 1'b0;
    write_far = 1'b0;
    write_start = '0;
    write_scale = '0;
    case (write_word) inside
      11'h000: write_ctrl = 1'b1;
      11'h002: write_threshold = 1'b1;
      11'h003: write_window = 1'b1;
      11'h004: write_far = 1'b1;
      [11'h010 : 11'h01F]: write_start[write_word[3:0]] = (32'(write_word[3:0]) < NUM_SLICES);
      [11'h020 : 11'h02F]: write_scale[write_word[3:0]] = (32'(write_word[3:0]) < NUM_SLICES);
      default: ;
    endcase
  end

  assign write_mapped = write_ctrl || write_threshold || write_window || write_far || (write_start != '0) || (write_scale != '0);

  // CTRL, with CLEAR as a request to the core side
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      commit <= 1'b0;
      skip <= 1'b1;
    end else if (perform && write_ctrl && write_strobe[0]) begin
      commit <= write_data[0];
      skip <= write_data[1];
    end
  end

  // write response; a clear waits for the acknowledge to fall, then for it to rise
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      clear_request <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (perform) begin
            if (write_ctrl && write_strobe[0] && write_data[2]) begin
              write_state <= CLEAR_WAIT;
            end else begin
              axi_bvalid <= 1'b1;
              axi_bresp <= write_mapped ? OKAY : SLVERR;
              write_state <= WRITE_RESPONSE;
            end
          end
        end
        CLEAR_WAIT: begin
          if (!clear_acknowledge) begin
            clear_request <= 1'b1;
            write_state <= CLEAR_REQUEST;
          end
        end
        CLEAR_REQUEST: begin
          // A core in reset clears its counters anyway, so the write completes.
          if (clear_acknowledge || core_in_reset) begin
            clear_request <= 1'b0;
            axi_bvalid <= 1'b1;
            axi_bresp <= OKAY;
            write_state <= WRITE_RESPONSE;
          end
        end
        default: begin
          if (response_done) begin
            axi_bvalid <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  // settings, cleared through their data in reset
  assign setting_data = rst_n ? write_data : '0;

  setting_register #(
    .WIDTH (16)
  ) u_threshold (
    .clk_axi      (clk_axi),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (perform && write_threshold),
    .write_data   (setting_data[15:0]),
    .write_strobe (write_strobe[1:0]),
    .value        (threshold_setting)
  );

  setting_register u_window (
    .clk_axi      (clk_axi),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (perform && write_window),
    .write_data   (setting_data),
    .write_strobe (write_strobe),
    .value        (window_setting)
  );

  setting_register u_far (
    .clk_axi      (clk_axi),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (perform && write_far),
    .write_data   (setting_data),
    .write_strobe (write_strobe),
    .value        (far_setting)
  );

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    setting_register u_start (
      .clk_axi      (clk_axi),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write        (perform && write_start[s]),
      .write_data   (setting_data),
      .write_strobe (write_strobe),
      .value        (start_setting[s])
    );

    setting_register u_scale (
      .clk_axi      (clk_axi),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write        (perform && write_scale[s]),
      .write_data   (setting_data),
      .write_strobe (write_strobe),
      .value        (scale_setting[s])
    );
  end

  assign threshold_value = {16'd0, threshold_setting};

  // read address, one read at a time
  always_ff @(posedge clk_axi) begin
    if (axi_arvalid && axi_arready) begin
      read_word <= axi_araddr[12:2];
    end
  end

  // decode the read
  always_comb begin
    local_data = '0;
    read_mapped = 1'b1;
    read_remote = 1'b0;
    case (read_word) inside
      11'h000: local_data = {29'd0, 1'b0, skip, commit};
      11'h001: local_data = {21'd0, spilled, core_in_reset, top_idle, part_idle};
      11'h002: local_data = threshold_value;
      11'h003: local_data = window_setting;
      11'h004: local_data = far_setting;
      11'h005: local_data = {16'd0, 8'(NUM_PARTS), 8'(NUM_SLICES)};
      [11'h010 : 11'h01F]: begin
        read_mapped = (32'(read_word[3:0]) < NUM_SLICES);
        local_data = read_mapped ? start_setting[read_word[3:0]] : '0;
      end
      [11'h020 : 11'h02F]: begin
        read_mapped = (32'(read_word[3:0]) < NUM_SLICES);
        local_data = read_mapped ? scale_setting[read_word[3:0]] : '0;
      end
      [11'h040 : 11'h049]: read_remote = 1'b1;
      [11'h400 : 11'h7FF]: read_remote = 1'b1;
      default: read_mapped = 1'b0;
    endcase
  end

  // counter and table reads wait for the acknowledge to fall before asking
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_request <= 1'b0;
      read_address_ready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          read_address_ready <= 1'b1;
          if (axi_arvalid && axi_arready) begin
            read_address_ready <= 1'b0;
            read_state <= READ_DECODE;
          end
        end
        READ_DECODE: begin
          if (read_remote) begin
            read_state <= READ_WAIT;
          end else begin
            axi_rvalid <= 1'b1;
            axi_rdata <= local_data;
            axi_rresp <= read_mapped ? OKAY : SLVERR;
            read_state <= READ_RESPONSE;
          end
        end
        READ_WAIT: begin
          if (!read_acknowledge) begin
            read_request <= 1'b1;
            read_state <= READ_REQUEST;
          end
        end
        READ_REQUEST: begin
          if (read_acknowledge) begin
            read_request <= 1'b0;
            axi_rvalid <= 1'b1;
            axi_rdata <= read_data;
            axi_rresp <= OKAY;
            read_state <= READ_RESPONSE;
          end
        end
        default: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            read_address_ready <= 1'b1;
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

endmodule
