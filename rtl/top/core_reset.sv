// Core reset pipeline

module core_reset (
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          scan_mode,
  output logic [bin_pkg::NUM_PARTS-1:0] part_rst_n,
  output logic                          top_rst_n
);

  logic sync_rst_n;
  logic spine_rst_n;

  // synchronize the pin
  reset_sync u_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (sync_rst_n)
  );

  // first spine stage
  always_ff @(posedge clk_core) begin
    spine_rst_n <= sync_rst_n;
  end

  // Second spine stage, one copy for each partition and one for the top. The top's
  // own copy sits at the same depth so that every core register enters and leaves
  // reset in the same cycle.
  always_ff @(posedge clk_core) begin
    part_rst_n <= {bin_pkg::NUM_PARTS{spine_rst_n}};
    top_rst_n <= spine_rst_n;
  end

endmodule
