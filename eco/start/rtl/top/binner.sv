// Binner top level

module binner
  import bin_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_axi,
  input  logic              rst_core_n,
  input  logic              rst_axi_n,

  // Gaussian input
  input  logic              gs_valid,
  output logic              gs_ready,
  input  logic [GS_W-1:0]   gs_data,

  // spill
  output logic              sp_valid,
  input  logic              sp_ready,
  output logic              sp_last,
  output logic [SP_W-1:0]   sp_data,

  // render cores
  output logic              rc0_valid,
  input  logic              rc0_ready,
  output logic              rc0_last,
  output logic              rc0_end,
  output logic [RC_W-1:0]   rc0_data,
  output logic              rc1_valid,
  input  logic              rc1_ready,
  output logic              rc1_last,
  output logic              rc1_end,
  output logic [RC_W-1:0]   rc1_data,
  output logic              rc2_valid,
  input  logic              rc2_ready,
  output logic              rc2_last,
  output logic              rc2_end,
  output logic [RC_W-1:0]   rc2_data,
  output logic              rc3_valid,
  input  logic              rc3_ready,
  output logic              rc3_last,
  output logic              rc3_end,
  output logic [RC_W-1:0]   rc3_data,
  output logic              rc4_valid,
  input  logic              rc4_ready,
  output logic              rc4_last,
  output logic              rc4_end,
  output logic [RC_W-1:0]   rc4_data,
  output logic              rc5_valid,
  input  logic              rc5_ready,
  output logic              rc5_last,
  output logic              rc5_end,
  output logic [RC_W-1:0]   rc5_data,
  output logic              rc6_valid,
  input  logic              rc6_ready,
  output logic              rc6_last,
  output logic              rc6_end,
  output logic [RC_W-1:0]   rc6_data,
  output logic              rc7_valid,
  input  logic              rc7_ready,
  output logic              rc7_last,
  output logic              rc7_end,
  output logic [RC_W-1:0]   rc7_data,

  // return
  input  logic              rt_valid,
  output logic              rt_ready,
  input  logic [RT_W-1:0]   rt_data,

  // AXI4-Lite
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [12:0]       axi_awaddr,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [12:0]       axi_araddr,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  // test
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [SCAN_W-1:0] scan_in,
  output logic [SCAN_W-1:0] scan_out
);

  localparam int QUEUE_DEPTH = 10;

  // resets
  logic                            axi_rst_n;
  logic [NUM_PARTS-1:0]            part_rst_n;
  logic                            top_rst_n;

  // front end
  logic                            skid_valid;
  logic [120:0]                    skid_data;
  logic                            skid_pop;
  logic                            skid_empty;
  logic                            entry_valid;
  logic [75:0]                     entry_data;
  logic                            entry_release;
  logic                            drop_window;
  logic                            drop_depth;
  logic                            quantizer_busy;

  // broadcast
  logic [NUM_PARTS-1:0]            source_valid;
  logic [BC_W-1:0]                 source_data;
  logic [NUM_PARTS-1:0]            source_credit;
  logic [NUM_PARTS-1:0]            bc_valid;
  logic [BC_W-1:0]                 bc_data;
  logic [NUM_PARTS-1:0]            bc_credit;
  logic                            broadcast_idle;
  logic                            spine_idle;

  // return
  logic                            part_rt_valid;
  logic [RT_W-1:0]                 part_rt_data;
  logic                            return_idle;

  // spill
  logic [NUM_PARTS-1:0]            part_sp_valid;
  logic [NUM_PARTS-1:0]            part_sp_last;
  logic [NUM_PARTS-1:0][PSP_W-1:0] part_sp_data;
  logic [NUM_PARTS-1:0]            part_sp_credit;
  logic [NUM_PARTS-1:0]            overflow_increment;
  logic                            spill_idle;

  // registers and crossing
  logic                            commit;
  logic                            skip;
  logic [NUM_SLICES-1:0][31:0]     start_setting;
  logic [NUM_SLICES-1:0][31:0]     scale_setting;
  logic [31:0]                     far_setting;
  logic [31:0]                     window_setting;
  logic [15:0]                     threshold_setting;
  logic                            read_request;
  logic [10:0]                     read_word;
  logic                            read_acknowledge;
  logic [31:0]                     read_data;
  logic                            clear_request;
  logic                            clear_acknowledge;
  logic                            counter_clear;
  logic [3:0]                      counter_index;
  logic [31:0]                     counter_value;
  logic [NUM_PARTS-1:0]            tr_req;
  logic [6:0]                      tr_addr;
  logic [NUM_PARTS-1:0]            tr_ack;
  logic [NUM_PARTS-1:0][31:0]      tr_data;
  logic                            cfg_skip;
  logic [NUM_PARTS-1:0]            part_idle;
  logic                            top_idle;
  logic [NUM_PARTS-1:0]            part_idle_status;
  logic                            top_idle_status;
  logic                            core_in_reset;

  // Reserved Gaussian bits are ignored. The top's own chains are stitched in the
  // layout, so their RTL ports are tied off. No top unit uses the drain flags.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PARTS-1:0]            part_drain;
  logic [GS_W-1:121]               gs_reserved;
  logic [SCAN_W-1:NUM_PARTS*PART_CHAINS] scan_in_top;
  /* verilator lint_on UNUSEDSIGNAL */

  assign gs_reserved = gs_data[GS_W-1:121];
  assign scan_in_top = scan_in[SCAN_W-1:NUM_PARTS*PART_CHAINS];
  assign scan_out[SCAN_W-1:NUM_PARTS*PART_CHAINS] = '0;

  // resets
  core_reset u_core_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_mode  (scan_mode),
    .part_rst_n (part_rst_n),
    .top_rst_n  (top_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_rst_n)
  );

  // input skid
  input_skid u_input_skid (
    .clk_core   (clk_core),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .gs_valid   (gs_valid),
    .gs_ready   (gs_ready),
    .gs_data    (gs_data[120:0]),
    .head_valid (skid_valid),
    .head_data  (skid_data),
    .head_pop   (skid_pop),
    .empty      (skid_empty)
  );

  // depth quantizer, window clip and group decode
  depth_quantizer #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_quantizer (
    .clk_core          (clk_core),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .head_valid        (skid_valid),
    .head_data         (skid_data),
    .head_pop          (skid_pop),
    .commit            (commit),
    .start_setting     (start_setting),
    .scale_setting     (scale_setting),
    .far_setting       (far_setting),
    .window_setting    (window_setting),
    .threshold_setting (threshold_setting),
    .entry_valid       (entry_valid),
    .entry_data        (entry_data),
    .entry_release     (entry_release),
    .drop_window       (drop_window),
    .drop_depth        (drop_depth),
    .busy              (quantizer_busy)
  );

  // broadcast source and spine stage
  broadcast #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_broadcast (
    .clk_core      (clk_core),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .entry_valid   (entry_valid),
    .entry_data    (entry_data),
    .entry_release (entry_release),
    .bc_valid      (source_valid),
    .bc_data       (source_data),
    .bc_credit     (source_credit),
    .idle          (broadcast_idle)
  );

  broadcast_spine u_broadcast_spine (
    .clk_core      (clk_core),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .source_valid  (source_valid),
    .source_data   (source_data),
    .source_credit (source_credit),
    .part_valid    (bc_valid),
    .part_data     (bc_data),
    .part_credit   (bc_credit),
    .idle          (spine_idle)
  );

  // return ingress
  return_ingress u_return_ingress (
    .clk_core   (clk_core),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .rt_valid   (rt_valid),
    .rt_ready   (rt_ready),
    .rt_data    (rt_data),
    .part_valid (part_rt_valid),
    .part_data  (part_rt_data),
    .idle       (return_idle)
  );

  // spill merge and counters at the spine base
  spill_merge u_spill_merge (
    .clk_core           (clk_core),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .part_valid         (part_sp_valid),
    .part_last          (part_sp_last),
    .part_data          (part_sp_data),
    .part_credit        (part_sp_credit),
    .sp_valid           (sp_valid),
    .sp_ready           (sp_ready),
    .sp_last            (sp_last),
    .sp_data            (sp_data),
    .overflow_increment (overflow_increment),
    .idle               (spill_idle)
  );

  event_counters u_counters (
    .clk_core              (clk_core),
    .rst_n                 (top_rst_n),
    .overflow_increment    (overflow_increment),
    .drop_window_increment (drop_window),
    .drop_depth_increment  (drop_depth),
    .clear                 (counter_clear),
    .read_index            (counter_index),
    .read_value            (counter_value)
  );

  assign top_idle = skid_empty && !quantizer_busy && broadcast_idle && spine_idle && return_idle && spill_idle;

  core_access u_core_access (
    .clk_core          (clk_core),
    .rst_n             (top_rst_n),
    .read_request      (read_request),
    .read_word         (read_word),
    .read_acknowledge  (read_acknowledge),
    .read_data         (read_data),
    .clear_request     (clear_request),
    .clear_acknowledge (clear_acknowledge),
    .counter_clear     (counter_clear),
    .counter_index     (counter_index),
    .counter_value     (counter_value),
    .tr_req            (tr_req),
    .tr_addr           (tr_addr),
    .tr_ack            (tr_ack),
    .tr_data           (tr_data),
    .skip_setting      (skip),
    .cfg_skip          (cfg_skip),
    .part_idle         (part_idle),
    .top_idle          (top_idle),
    .part_idle_status  (part_idle_status),
    .top_idle_status   (top_idle_status),
    .core_in_reset     (core_in_reset)
  );

  // AXI4-Lite slave and registers
  axi_regs u_axi_regs (
    .clk_axi           (clk_axi),
    .rst_n             (axi_rst_n),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .commit            (commit),
    .skip              (skip),
    .start_setting     (start_setting),
    .scale_setting     (scale_setting),
    .far_setting       (far_setting),
    .window_setting    (window_setting),
    .threshold_setting (threshold_setting),
    .read_request      (read_request),
    .read_word         (read_word),
    .read_acknowledge  (read_acknowledge),
    .read_data         (read_data),
    .clear_request     (clear_request),
    .clear_acknowledge (clear_acknowledge),
    .part_idle         (part_idle_status),
    .top_idle          (top_idle_status),
    .core_in_reset     (core_in_reset)
  );

  // partitions, E0 to E7 of the floorplan
  bin_engine u_part0 (
    .clk_core  (clk_core),
    .rst_n     (part_rst_n[0]),
    .part_id   (3'd0),
    .bc_valid  (bc_valid[0]),
    .bc_data   (bc_data),
    .bc_credit (bc_credit[0]),
    .sp_valid  (part_sp_valid[0]),
    .sp_last   (part_sp_last[0]),
    .sp_data   (part_sp_data[0]),
    .sp_credit (part_sp_credit[0]),
    .rc_valid  (rc0_valid),
    .rc_ready  (rc0_ready),
    .rc_last   (rc0_last),
    .rc_end    (rc0_end),
    .rc_data   (rc0_data),
    .rt_valid  (part_rt_valid),
    .rt_data   (part_rt_data),
    .tr_req    (tr_req[0]),
    .tr_addr   (tr_addr),
    .tr_ack    (tr_ack[0]),
    .tr_data   (tr_data[0]),
    .cfg_skip  (cfg_skip),
    .st_idle   (part_idle[0]),
    .st_drain  (part_drain[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:0]),
    .scan_out  (scan_out[7:0])
  );

  bin_engine u_part1 (
    .clk_core  (clk_core),
    .rst_n     (part_rst_n[1]),
    .part_id   (3'd1),
    .bc_valid  (bc_valid[1]),
    .bc_data   (bc_data),
    .bc_credit (bc_credit[1]),
    .sp_valid  (part_sp_valid[1]),
    .sp_last   (part_sp_last[1]),
    .sp_data   (part_sp_data[1]),
    .sp_credit (part_sp_credit[1]),
    .rc_valid  (rc1_valid),
    .rc_ready  (rc1_ready),
    .rc_last   (rc1_last),
    .rc_end    (rc1_end),
    .rc_data   (rc1_data),
    .rt_valid  (part_rt_valid),
    .rt_data   (part_rt_data),
    .tr_req    (tr_req[1]),
    .tr_addr   (tr_addr),
    .tr_ack    (tr_ack[1]),
    .tr_data   (tr_data[1]),
    .cfg_skip  (cfg_skip),
    .st_idle   (part_idle[1]),
    .st_drain  (part_drain[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:8]),
    .scan_out  (scan_out[15:8])
  );

  bin_engine u_part2 (
    .clk_core  (clk_core),
    .rst_n     (part_rst_n[2]),
    .part_id   (3'd2),
    .bc_valid  (bc_valid[2]),
    .bc_data   (bc_data),
    .bc_credit (bc_credit[2]),
    .sp_valid  (part_sp_valid[2]),
    .sp_last   (part_sp_last[2]),
    .sp_data   (part_sp_data[2]),
    .sp_credit (part_sp_credit[2]),
    .rc_valid  (rc2_valid),
    .rc_ready  (rc2_ready),
    .rc_last   (rc2_last),
    .rc_end    (rc2_end),
    .rc_data   (rc2_data),
    .rt_valid  (part_rt_valid),
    .rt_data   (part_rt_data),
    .tr_req    (tr_req[2]),
    .tr_addr   (tr_addr),
    .tr_ack    (tr_ack[2]),
    .tr_data   (tr_data[2]),
    .cfg_skip  (cfg_skip),
    .st_idle   (part_idle[2]),
    .st_drain  (part_drain[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:16]),
    .scan_out  (scan_out[23:16])
  );

  bin_engine u_part3 (
    .clk_core  (clk_core),
    .rst_n     (part_rst_n[3]),
    .part_id   (3'd3),
    .bc_valid  (bc_valid[3]),
    .bc_data   (bc_data),
    .bc_credit (bc_credit[3]),
    .sp_valid  (part_sp_valid[3]),
    .sp_last   (part_sp_last[3]),
    .sp_data   (part_sp_data[3]),
    .sp_credit (part_sp_credit[3]),
    .rc_valid  (rc3_valid),
    .rc_ready  (rc3_ready),
    .rc_last   (rc3_last),
    .rc_end    (rc3_end),
    .rc_data   (rc3_data),
    .rt_valid  (part_rt_valid),
    .rt_data   (part_rt_data),
    .tr_req    (tr_req[3]),
    .tr_addr   (tr_addr),
    .tr_ack    (tr_ack[3]),
    .tr_data   (tr_data[3]),
    .cfg_skip  (cfg_skip),
    .st_idle   (part_idle[3]),
    .st_drain  (part_drain[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:24]),
    .scan_out  (scan_out[31:24])
  );

  bin_engine u_part4 (
    .clk_core  (clk_core),
    .rst_n     (part_rst_n[4]),
    .part_id   (3'd4),
    .bc_valid  (bc_valid[4]),
    .bc_data   (bc_data),
    .bc_credit (bc_credit[4]),
    .sp_valid  (part_sp_valid[4]),
    .sp_last   (part_sp_last[4]),
    .sp_data   (part_sp_data[4]),
    .sp_credit (part_sp_credit[4]),
    .rc_valid  (rc4_valid),
    .rc_ready  (rc4_ready),
    .rc_last   (rc4_last),
    .rc_end    (rc4_end),
    .rc_data   (rc4_data),
    .rt_valid  (part_rt_valid),
    .rt_data   (part_rt_data),
    .tr_req    (tr_req[4]),
    .tr_addr   (tr_addr),
    .tr_ack    (tr_ack[4]),
    .tr_data   (tr_data[4]),
    .cfg_skip  (cfg_skip),
    .st_idle   (part_idle[4]),
    .st_drain  (part_drain[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[39:32]),
    .scan_out  (scan_out[39:32])
  );

  bin_engine u_part5 (
    .clk_core  (clk_core),
    .rst_n     (part_rst_n[5]),
    .part_id   (3'd5),
    .bc_valid  (bc_valid[5]),
    .bc_data   (bc_data),
    .bc_credit (bc_credit[5]),
    .sp_valid  (part_sp_valid[5]),
    .sp_last   (part_sp_last[5]),
    .sp_data   (part_sp_data[5]),
    .sp_credit (part_sp_credit[5]),
    .rc_valid  (rc5_valid),
    .rc_ready  (rc5_ready),
    .rc_last   (rc5_last),
    .rc_end    (rc5_end),
    .rc_data   (rc5_data),
    .rt_valid  (part_rt_valid),
    .rt_data   (part_rt_data),
    .tr_req    (tr_req[5]),
    .tr_addr   (tr_addr),
    .tr_ack    (tr_ack[5]),
    .tr_data   (tr_data[5]),
    .cfg_skip  (cfg_skip),
    .st_idle   (part_idle[5]),
    .st_drain  (part_drain[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[47:40]),
    .scan_out  (scan_out[47:40])
  );

  bin_engine u_part6 (
    .clk_core  (clk_core),
    .rst_n     (part_rst_n[6]),
    .part_id   (3'd6),
    .bc_valid  (bc_valid[6]),
    .bc_data   (bc_data),
    .bc_credit (bc_credit[6]),
    .sp_valid  (part_sp_valid[6]),
    .sp_last   (part_sp_last[6]),
    .sp_data   (part_sp_data[6]),
    .sp_credit (part_sp_credit[6]),
    .rc_valid  (rc6_valid),
    .rc_ready  (rc6_ready),
    .rc_last   (rc6_last),
    .rc_end    (rc6_end),
    .rc_data   (rc6_data),
    .rt_valid  (part_rt_valid),
    .rt_data   (part_rt_data),
    .tr_req    (tr_req[6]),
    .tr_addr   (tr_addr),
    .tr_ack    (tr_ack[6]),
    .tr_data   (tr_data[6]),
    .cfg_skip  (cfg_skip),
    .st_idle   (part_idle[6]),
    .st_drain  (part_drain[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[55:48]),
    .scan_out  (scan_out[55:48])
  );

  bin_engine u_part7 (
    .clk_core  (clk_core),
    .rst_n     (part_rst_n[7]),
    .part_id   (3'd7),
    .bc_valid  (bc_valid[7]),
    .bc_data   (bc_data),
    .bc_credit (bc_credit[7]),
    .sp_valid  (part_sp_valid[7]),
    .sp_last   (part_sp_last[7]),
    .sp_data   (part_sp_data[7]),
    .sp_credit (part_sp_credit[7]),
    .rc_valid  (rc7_valid),
    .rc_ready  (rc7_ready),
    .rc_last   (rc7_last),
    .rc_end    (rc7_end),
    .rc_data   (rc7_data),
    .rt_valid  (part_rt_valid),
    .rt_data   (part_rt_data),
    .tr_req    (tr_req[7]),
    .tr_addr   (tr_addr),
    .tr_ack    (tr_ack[7]),
    .tr_data   (tr_data[7]),
    .cfg_skip  (cfg_skip),
    .st_idle   (part_idle[7]),
    .st_drain  (part_drain[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[63:56]),
    .scan_out  (scan_out[63:56])
  );

endmodule
