// Compare and exchange
module compare_exchange #(
  parameter int WIDTH = 36,
  parameter int KEY_LSB = 24
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] lower,
  output logic [WIDTH-1:0] upper
);

  logic swap;

  assign swap = first[WIDTH-1:KEY_LSB] > second[WIDTH-1:KEY_LSB];
  assign lower = swap ? second : first;
  assign upper = swap ? first : second;

endmodule
