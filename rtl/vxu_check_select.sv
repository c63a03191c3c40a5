// Next value of the load check registers: the entry encodings or the held ones.
module vxu_check_select #(
  parameter int WIDTH = 28
) (
  input  logic             load,
  input  logic [WIDTH-1:0] entry,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] check
);

  assign check = load ? entry : held;

endmodule
