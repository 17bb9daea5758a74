// Output register of the 192-bit report stream.
module report_port (
  input  logic         clk,                // root clock
  input  logic         core_reset,

  // FROM THE SELECTION
  input  logic         beat_valid,
  input  logic [191:0] beat_data,
  output logic         beat_ready,

  // REPORT PORT
  output logic         report_valid,
  input  logic         report_ready,
  output logic [191:0] report_data,

  output logic         pending
);

  // The register at the pins takes a new beat only while it is empty. That
  // leaves a cycle between beats, but report_ready then reaches only the
  // valid flop, not the enables of 192 data flops. A report has at most three
  // beats a slot.
  assign beat_ready = ~report_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      report_valid <= 1'b0;
    end else if (report_valid) begin
      report_valid <= ~report_ready;
    end else begin
      report_valid <= beat_valid;
    end
  end

  // The data flops load whenever the register is empty, which keeps their
  // enable a single flop. Their value matters only while report_valid is high.
  always_ff @(posedge clk) begin
    if (!report_valid) begin
      report_data <= beat_data;
    end
  end

  assign pending = report_valid;

endmodule
