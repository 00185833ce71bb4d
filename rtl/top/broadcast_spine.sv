// Broadcast spine register

module broadcast_spine
  import bin_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [NUM_PARTS-1:0] source_valid,
  input  logic [BC_W-1:0]      source_data,
  output logic [NUM_PARTS-1:0] source_credit,
  output logic [NUM_PARTS-1:0] part_valid,
  output logic [BC_W-1:0]      part_data,
  input  logic [NUM_PARTS-1:0] part_credit,
  output logic                 idle
);

  logic word_clock;

  // valids down, credits up
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      part_valid <= '0;
      source_credit <= '0;
    end else begin
      part_valid <= source_valid;
      source_credit <= part_credit;
    end
  end

  // word, held between transfers
  clock_gate u_gate (
    .clk         (clk_core),
    .enable      (source_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    part_data <= source_data;
  end

  assign idle = (part_valid == '0);

endmodule
