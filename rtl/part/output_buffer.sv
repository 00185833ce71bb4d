// Render output buffer
module output_buffer
  import bin_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sorted_valid,
  input  logic               sorted_end,
  input  logic [3:0]         sorted_length,
  input  logic [15:0]        sorted_mask,
  input  logic [3:0]         sorted_slice,
  input  logic [3:0]         sorted_tile,
  input  logic [ENTRY_W-1:0] sorted_entries [SLOTS],
  output logic               rc_valid,
  input  logic               rc_ready,
  output logic               rc_last,
  output logic               rc_end,
  output logic [RC_W-1:0]    rc_data,
  output logic               popped,
  output logic               busy
);

  // Beat: end flag, last flag and render word
  localparam int DEPTH = 2 * SLOTS;
  localparam int BEAT_W = 2 + RC_W;

  typedef logic [BEAT_W-1:0] beat_t;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;

  // Rotate the sorted list to the write position
  logic [2:0]         rotation;
  logic [ENTRY_W-1:0] rotated [SLOTS];
  logic [2:0]         element [SLOTS];

  assign rotation = write_pointer[2:0];

  for (genvar o = 0; o < SLOTS; o++) begin : rotate
    assign element[o] = 3'(o) - rotation;
    assign rotated[o] = sorted_entries[element[o]];
  end

  // Build each beat
  beat_t beats [SLOTS];

  for (genvar o = 0; o < SLOTS; o++) begin : beat
    logic last;

    assign last = !sorted_end && (4'(element[o]) == sorted_length - 4'd1);
    assign beats[o] = sorted_end ? {1'b1, 1'b0, RC_W'(0)}
                                 : {1'b0, last, sorted_mask, sorted_slice, sorted_tile, rotated[o]};
  end

  // Write the list into both halves, one clock gate per entry
  beat_t entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    localparam int OFFSET = i % SLOTS;
    localparam int HALF = i / SLOTS;

    logic  wraps;
    logic  write;
    logic  entry_enable;
    logic  entry_clock;
    beat_t value;

    // The compare is constant in the first entry of each half
    /* verilator lint_off CMPCONST */
    assign wraps = 3'(OFFSET) < rotation;
    /* verilator lint_on CMPCONST */
    assign write = sorted_valid && (write_pointer[3] ^ wraps) == 1'(HALF) && 4'(element[OFFSET]) < sorted_length;
    assign entry_enable = !rst_n || write;

    clock_gate gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else if (write) begin
        value <= beats[OFFSET];
      end
    end

    assign entries[i] = value;
  end

  // Prepare the next beat ahead of rc_ready
  // An empty buffer passes the list's first beat straight on, which keeps the
  // decision-to-offer latency at 5 cycles. It is written and popped in one cycle.
  logic  buffer_empty;
  logic  next_valid;
  beat_t next_beat;
  logic [4:0] count_added;

  assign buffer_empty = (count == '0);
  assign next_valid = !buffer_empty || sorted_valid;
  assign next_beat = buffer_empty ? beats[rotation] : entries[read_pointer];
  assign count_added = count + (sorted_valid ? 5'(sorted_length) : 5'd0);

  // Load the output register under rc_ready
  logic load;
  logic pop;

  assign load = rc_ready || !rc_valid;
  assign pop = load && next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      popped <= 1'b0;
      rc_valid <= 1'b0;
      rc_last <= 1'b0;
      rc_end <= 1'b0;
      rc_data <= '0;
    end else begin
      write_pointer <= write_pointer + (sorted_valid ? sorted_length : 4'd0);
      read_pointer <= pop ? read_pointer + 4'd1 : read_pointer;
      count <= pop ? count_added - 5'd1 : count_added;
      popped <= pop;
      if (load) begin
        rc_valid <= next_valid;
      end
      if (pop) begin
        {rc_end, rc_last, rc_data} <= next_beat;
      end
    end
  end

  assign busy = !buffer_empty || rc_valid;

endmodule
