// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // sample the pin on two plain flip-flops
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // hold out of reset in test mode
  assign rst_out_n = second_stage | scan_mode;

endmodule
