// Return ingress

module return_ingress
  import bin_pkg::*;
(
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            rt_valid,
  output logic            rt_ready,
  input  logic [RT_W-1:0] rt_data,
  output logic            part_valid,
  output logic [RT_W-1:0] part_data,
  output logic            idle
);

  logic            ready;
  logic            take;
  logic            corner_valid;
  logic [RT_W-1:0] corner_data;
  logic            corner_clock;
  logic            spine_clock;

  // ready falls only in reset, with the reset line so that no word is taken in the cycle that
  // clears the ingress
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign rt_ready = ready && rst_n;

  assign take = rt_valid && rt_ready;

  // valids through the corner and spine-base registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      corner_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      corner_valid <= take;
      part_valid <= corner_valid;
    end
  end

  // corner register at the pins
  clock_gate u_corner_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (corner_clock)
  );

  always_ff @(posedge corner_clock) begin
    corner_data <= rt_data;
  end

  // spine-base register, one bus to all partitions
  clock_gate u_spine_gate (
    .clk         (clk_core),
    .enable      (corner_valid),
    .test_enable (scan_en),
    .gated_clk   (spine_clock)
  );

  always_ff @(posedge spine_clock) begin
    part_data <= corner_data;
  end

  assign idle = !corner_valid && !part_valid;

endmodule
