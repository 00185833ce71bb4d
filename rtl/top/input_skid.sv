// Gaussian input skid

module input_skid (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gs_valid,
  output logic         gs_ready,
  input  logic [120:0] gs_data,
  output logic         head_valid,
  output logic [120:0] head_data,
  input  logic         head_pop,
  output logic         empty
);

  logic         push;
  logic         ready;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [120:0] entry [2];
  logic [1:0]   entry_clock;

  assign push = gs_valid && gs_ready;

  // ready from a flop, and low with the reset line so that no Gaussian is taken in the cycle
  // that clears the skid
  assign gs_ready = ready && rst_n;

  // occupancy
  always_comb begin
    count_next = count;
    if (push && !head_pop) begin
      count_next = count + 2'd1;
    end
    if (head_pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      ready <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (head_pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      ready <= (count_next != 2'd2);
      head_valid <= (count_next != 2'd0);
    end
  end

  // two entries on gated clocks
  for (genvar i = 0; i < 2; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (push && (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [120:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= gs_data;
    end

    assign entry[i] = value;
  end

  assign head_data = entry[read_pointer];
  assign empty = !head_valid;

endmodule
