// Core side of the memory BIST request from the test access port.
module bist_control (
  input  logic       core_clk,            // ungated, for the synchroniser
  input  logic       clk,                 // root clock
  input  logic       core_reset,
  input  logic [7:0] lane_bist_request,   // tck domain
  output logic [7:0] lane_bist_run,
  output logic       bist_active,
  output logic       state_lost_event,
  output logic       pending
);

  logic [7:0] request_sync;
  logic       active_q;

  ipt_sync #(.WIDTH(8)) u_request_sync (
    .clk(core_clk),
    .d  (lane_bist_request),
    .q  (request_sync)
  );

  // The TAP drops the request asynchronously at its reset, so a BIST stops
  // without tap_tck.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_bist_run <= '0;
    end else begin
      lane_bist_run <= request_sync;
    end
  end

  assign bist_active = |lane_bist_run;

  // A BIST overwrites the lane state, so its start and its end are both
  // reported.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      active_q <= 1'b0;
    end else begin
      active_q <= bist_active;
    end
  end

  assign state_lost_event = bist_active ^ active_q;
  assign pending = (|request_sync) | bist_active | active_q;

endmodule
