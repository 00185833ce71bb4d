// Window clip

module window_clip (
  input  logic [15:0] x_min,
  input  logic [15:0] x_max,
  input  logic [15:0] y_min,
  input  logic [15:0] y_max,
  input  logic [15:0] x_first,
  input  logic [16:0] x_last,
  input  logic [15:0] y_first,
  input  logic [16:0] y_last,
  output logic        empty,
  output logic        outside,
  output logic [3:0]  window_x_min,
  output logic [3:0]  window_x_max,
  output logic [2:0]  window_y_min,
  output logic [2:0]  window_y_max,
  output logic [7:0]  groups
);

  logic [15:0] clip_x_min;
  logic [16:0] clip_x_max;
  logic [15:0] clip_y_min;
  logic [16:0] clip_y_max;

  // empty beat, carries no Gaussian
  assign empty = (x_min > x_max) || (y_min > y_max);

  // clip to the window, 17 bits so that the far edge never wraps
  assign clip_x_min = (x_min > x_first) ? x_min : x_first;
  assign clip_x_max = ({1'b0, x_max} < x_last) ? {1'b0, x_max} : x_last;
  assign clip_y_min = (y_min > y_first) ? y_min : y_first;
  assign clip_y_max = ({1'b0, y_max} < y_last) ? {1'b0, y_max} : y_last;
  assign outside = ({1'b0, clip_x_min} > clip_x_max) || ({1'b0, clip_y_min} > clip_y_max);

  // window coordinates, only the low bits are needed
  assign window_x_min = clip_x_min[3:0] - x_first[3:0];
  assign window_x_max = clip_x_max[3:0] - x_first[3:0];
  assign window_y_min = clip_y_min[2:0] - y_first[2:0];
  assign window_y_max = clip_y_max[2:0] - y_first[2:0];

  // covered 4 x 4 groups, partition gy * 4 + gx
  always_comb begin
    for (int gy = 0; gy < 2; gy++) begin
      for (int gx = 0; gx < 4; gx++) begin
        groups[gy * 4 + gx] = (2'(gx) >= window_x_min[3:2]) && (2'(gx) <= window_x_max[3:2])
                              && (1'(gy) >= window_y_min[2]) && (1'(gy) <= window_y_max[2]);
      end
    end
  end

endmodule
