// Clock gate built on the kit's integrated clock-gating cell.
module ipt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate stays open during reset so that a synchronous reset reaches
  // the flops behind it.
  logic gate_enable;

  assign gate_enable = enable | reset_active;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (gate_enable),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
