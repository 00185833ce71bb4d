// Setting register with byte strobes

module setting_register #(
  parameter int WIDTH = 32
) (
  input  logic               clk_axi,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [WIDTH-1:0]   write_data,
  input  logic [WIDTH/8-1:0] write_strobe,
  output logic [WIDTH-1:0]   value
);

  // One gate for each byte, also open in reset. The register file forces the
  // write data to zero in reset, so the bytes clear with no mux of their own.
  for (genvar b = 0; b < WIDTH / 8; b++) begin : g_byte
    logic byte_clock;
    logic [7:0] byte_value;

    clock_gate u_gate (
      .clk         (clk_axi),
      .enable      ((write && write_strobe[b]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (byte_clock)
    );

    always_ff @(posedge byte_clock) begin
      byte_value <= write_data[8*b +: 8];
    end

    assign value[8*b +: 8] = byte_value;
  end

endmodule
