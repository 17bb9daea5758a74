// Signed saturation of a wide value to a narrower width.
module rls_sat #(
  parameter int IN_WIDTH = 32,
  parameter int OUT_WIDTH = 16
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result
);

  logic upper_same;

  assign upper_same = (value[IN_WIDTH-1:OUT_WIDTH-1] == '0) || (value[IN_WIDTH-1:OUT_WIDTH-1] == '1);

  always_comb begin
    if (upper_same) begin
      result = value[OUT_WIDTH-1:0];
    end else begin
      result = {value[IN_WIDTH-1], {(OUT_WIDTH - 1){~value[IN_WIDTH-1]}}};
    end
  end

endmodule
