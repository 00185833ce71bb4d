// Broadcast intake queue
module intake_queue
  import bin_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [2:0]      part_id,
  input  logic            bc_valid,
  input  logic [BC_W-1:0] bc_data,
  output logic            bc_credit,
  input  logic            pop,
  output logic            head_valid,
  output logic            head_marker,
  output logic [1:0]      head_y_max,
  output logic [1:0]      head_y_min,
  output logic [1:0]      head_x_max,
  output logic [1:0]      head_x_min,
  output logic [3:0]      head_slice,
  output logic [ENTRY_W-1:0] head_entry,
  output logic            busy
);

  localparam int WORD_W = 45;
  localparam int POINTER_W = $clog2(INTAKE_DEPTH);

  // Register the broadcast port
  logic            incoming_valid;
  logic [BC_W-1:0] incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
      incoming <= '0;
    end else begin
      incoming_valid <= bc_valid;
      incoming <= bc_data;
    end
  end

  // Clip the window to this group
  logic [1:0] group_x;
  logic       group_y;
  logic [1:0] local_x_min;
  logic [1:0] local_x_max;
  logic [1:0] local_y_min;
  logic [1:0] local_y_max;
  logic [WORD_W-1:0] clipped;

  assign group_x = part_id[1:0];
  assign group_y = part_id[2];
  assign local_x_min = (incoming[39:38] == group_x) ? incoming[37:36] : 2'd0;
  assign local_x_max = (incoming[43:42] == group_x) ? incoming[41:40] : 2'd3;
  assign local_y_min = (incoming[46] == group_y) ? incoming[45:44] : 2'd0;
  assign local_y_max = (incoming[49] == group_y) ? incoming[48:47] : 2'd3;
  assign clipped = {incoming[50], local_y_max, local_y_min, local_x_max, local_x_min, incoming[35:0]};

  // Queue pointers
  // The top sends only against credits, so a registered word always finds room.
  logic                 push;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;

  assign push = incoming_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      bc_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push);
      read_pointer <= read_pointer + POINTER_W'(pop);
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
      bc_credit <= pop;
    end
  end

  // Queue entries, one clock gate each
  logic [WORD_W-1:0] entries [INTAKE_DEPTH];

  for (genvar i = 0; i < INTAKE_DEPTH; i++) begin : entry
    logic              entry_enable;
    logic              entry_clock;
    logic [WORD_W-1:0] value;

    assign entry_enable = !rst_n || (push && write_pointer == POINTER_W'(i));

    clock_gate gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else if (push && write_pointer == POINTER_W'(i)) begin
        value <= clipped;
      end
    end

    assign entries[i] = value;
  end

  // Present the head
  logic [WORD_W-1:0] head;

  assign head = entries[read_pointer];
  assign head_valid = (count != '0);
  assign head_marker = head[44];
  assign head_y_max = head[43:42];
  assign head_y_min = head[41:40];
  assign head_x_max = head[39:38];
  assign head_x_min = head[37:36];
  assign head_slice = head[35:32];
  assign head_entry = head[31:0];
  assign busy = incoming_valid || head_valid;

endmodule
