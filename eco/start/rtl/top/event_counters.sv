// Event counters

module event_counters
  import bin_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic [NUM_PARTS-1:0] overflow_increment,
  input  logic                 drop_window_increment,
  input  logic                 drop_depth_increment,
  input  logic                 clear,
  input  logic [3:0]           read_index,
  output logic [31:0]          read_value
);

  localparam int COUNTERS = NUM_PARTS + 2;

  logic [COUNTERS-1:0] increment;
  logic [31:0]         count [COUNTERS];

  // OVERFLOW[0..7], then DROP_WINDOW and DROP_DEPTH
  assign increment = {drop_depth_increment, drop_window_increment, overflow_increment};

  // Each counter is four bytes with a flag per byte that is set while the byte is
  // FF, so a byte's carry-in is an AND of flags and no path crosses 32 bits.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [3:0][7:0] bytes;
    logic [3:0]      full;

    always_ff @(posedge clk_core) begin
      for (int b = 0; b < 4; b++) begin
        if (!rst_n) begin
          bytes[b] <= '0;
          full[b] <= 1'b0;
        end else if (clear) begin
          // a clear in the cycle of an increment keeps that increment
          bytes[b] <= (b == 0) ? 8'(increment[i]) : 8'd0;
          full[b] <= 1'b0;
        end else if (increment[i] && ((full & 4'((1 << b) - 1)) == 4'((1 << b) - 1))) begin
          bytes[b] <= bytes[b] + 8'd1;
          full[b] <= (bytes[b] == 8'hFE);
        end
      end
    end

    assign count[i] = bytes;
  end

  // the value before any increment of this cycle
  always_comb begin
    read_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (read_index == 4'(i)) begin
        read_value = count[i];
      end
    end
  end

endmodule
