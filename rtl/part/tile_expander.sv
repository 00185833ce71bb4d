// Tile expander
module tile_expander
  import bin_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               head_valid,
  input  logic               head_marker,
  input  logic [1:0]         head_y_max,
  input  logic [1:0]         head_y_min,
  input  logic [1:0]         head_x_max,
  input  logic [1:0]         head_x_min,
  input  logic [3:0]         head_slice,
  input  logic [ENTRY_W-1:0] head_entry,
  output logic               pop,
  output logic               tile_valid,
  output logic               tile_marker,
  output logic [7:0]         tile_list,
  output logic [ENTRY_W-1:0] tile_entry,
  input  logic               tile_accept
);

  logic               current_valid;
  logic               marker;
  logic [3:0]         slice;
  logic [ENTRY_W-1:0] entry;
  logic [1:0]         x_min;
  logic [1:0]         x_max;
  logic [1:0]         y_max;
  logic [1:0]         x;
  logic [1:0]         y;

  // Step through the rectangle, rows in increasing y
  logic advance;
  logic last_tile;
  logic load;

  assign advance = current_valid && tile_accept;
  assign last_tile = marker || (x == x_max && y == y_max);
  assign load = !current_valid || (advance && last_tile);
  assign pop = load && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      marker <= 1'b0;
      slice <= '0;
      entry <= '0;
      x_min <= '0;
      x_max <= '0;
      y_max <= '0;
      x <= '0;
      y <= '0;
    end else if (load) begin
      current_valid <= head_valid;
      marker <= head_marker;
      slice <= head_slice;
      entry <= head_entry;
      x_min <= head_x_min;
      x_max <= head_x_max;
      y_max <= head_y_max;
      x <= head_x_min;
      y <= head_y_min;
    end else if (advance) begin
      if (x == x_max) begin
        x <= x_min;
        y <= y + 2'd1;
      end else begin
        x <= x + 2'd1;
      end
    end
  end

  assign tile_valid = current_valid;
  assign tile_marker = marker;
  assign tile_list = {slice, y, x};
  assign tile_entry = entry;

endmodule
