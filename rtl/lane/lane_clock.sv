// Lane clock gate and its wake-up logic, both on the ungated clock.
module lane_clock (
  input  logic clk,
  input  logic reset_active,
  input  logic scan_en,
  input  logic input_activity,   // any valid or request in the input register
  input  logic lane_work,        // state behind the gate that still has to move
  output logic gated_clk,
  output logic lane_busy
);

  logic wake;

  assign wake = input_activity | lane_work;

  ipt_clock_gate u_gate (
    .clk         (clk),
    .enable      (wake),
    .reset_active(reset_active),
    .scan_en     (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_active) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= wake;
    end
  end

endmodule
