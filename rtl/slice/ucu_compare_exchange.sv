// Compare-exchange unit of the sort network
module ucu_compare_exchange #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] low,
  output logic [WIDTH-1:0] high
);

  logic swap;

  assign swap = first > second;
  assign low = swap ? second : first;
  assign high = swap ? first : second;

endmodule
