// Working copy of the settings

module settings_copy
  import bin_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        load,
  input  logic [NUM_SLICES-1:0][31:0] start_setting,
  input  logic [NUM_SLICES-1:0][31:0] scale_setting,
  input  logic [31:0]                 far_setting,
  input  logic [31:0]                 window_setting,
  input  logic [15:0]                 threshold_setting,
  output logic [NUM_SLICES-1:0][31:0] start,
  output logic [NUM_SLICES-1:0][31:0] scale,
  output logic [31:0]                 far,
  output logic [15:0]                 x_first,
  output logic [16:0]                 x_last,
  output logic [15:0]                 y_first,
  output logic [16:0]                 y_last,
  output logic [15:0]                 threshold
);

  logic slice_clock;
  logic bound_clock;

  // Slice starts and scales have no reset. A far depth of zero after reset drops
  // every Gaussian before they are used, so a cleared copy behaves as all zero.
  clock_gate u_slice_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (slice_clock)
  );

  always_ff @(posedge slice_clock) begin
    start <= start_setting;
    scale <= scale_setting;
  end

  // far depth, window and threshold; the gate also opens in reset
  clock_gate u_bound_gate (
    .clk         (clk_core),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bound_clock)
  );

  always_ff @(posedge bound_clock) begin
    if (!rst_n) begin
      far <= '0;
      x_first <= '0;
      x_last <= 17'd15;
      y_first <= '0;
      y_last <= 17'd7;
      threshold <= '0;
    end else begin
      far <= far_setting;
      x_first <= window_setting[15:0];
      x_last <= {1'b0, window_setting[15:0]} + 17'd15;
      y_first <= window_setting[31:16];
      y_last <= {1'b0, window_setting[31:16]} + 17'd7;
      threshold <= threshold_setting;
    end
  end

endmodule
