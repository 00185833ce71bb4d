// Synchronous FIFO

module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST_INDEX = POINTER_W'(DEPTH - 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic [WIDTH-1:0]     entry [DEPTH];
  logic [DEPTH-1:0]     entry_clock;

  // count and pointers
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + COUNT_W'(1);
    end
    if (pop && !push) begin
      count_next = count - COUNT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_INDEX) ? '0 : read_pointer + POINTER_W'(1);
      end
      count <= count_next;
      head_valid <= (count_next != '0);
    end
  end

  // entries, each on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        head_data = entry[i];
      end
    end
  end

endmodule
