// Delay line that holds a value until a later offset of the update pipeline.
module rls_carry #(
  parameter int WIDTH = 1,
  parameter int II = 6,
  parameter int SOURCE = 1,   // first offset at which d is readable
  parameter int SPAN = II,    // number of offsets from SOURCE over which d is readable
  parameter int FIRST = 1,    // q is readable from FIRST to LAST
  parameter int LAST = 1,
  parameter int STAGES = 2
) (
  input  logic              clk,
  input  logic              reset_active,
  input  logic              scan_en,
  input  logic [STAGES-1:0] stage_valid,
  input  logic [WIDTH-1:0]  d,
  output logic [WIDTH-1:0]  q
);

  localparam bit PASS = (FIRST >= SOURCE) && (LAST <= SOURCE + SPAN - 1);
  localparam int BEYOND = (FIRST - SOURCE - SPAN > 0) ? FIRST - SOURCE - SPAN : 0;
  localparam int DEPTH = PASS ? 0 : 1 + (BEYOND + II - 1) / II;

  // Register j loads at offset FIRST - 1 - (DEPTH - 1 - j) * II, so the
  // last one is readable over FIRST .. FIRST + II - 1 and every hop is at
  // most II. The first register loads as late as the source allows.
  function automatic int load_offset(int j);
    int ideal;
    ideal = FIRST - 1 - (DEPTH - 1 - j) * II;
    if (j == 0 && ideal > SOURCE + SPAN - 1) begin
      ideal = SOURCE + SPAN - 1;
    end
    if (j == 0 && ideal < SOURCE) begin
      ideal = SOURCE;
    end
    return ideal;
  endfunction

  if (DEPTH == 0) begin : g_pass
    assign q = d;
  end else begin : g_chain
    // Keep the hops in a packed array. An unpacked array can be read as a memory,
    // and a memory with a write clock for every entry is not mapped back to flops.
    logic [DEPTH-1:0][WIDTH-1:0] hold;

    // Each hop loads once per update, so it has a clock gate of its own in
    // place of a hold multiplexer on every bit.
    for (genvar j = 0; j < DEPTH; j++) begin : g_hop
      localparam int LOAD = load_offset(j);

      logic hop_clk;

      ipt_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_valid[LOAD]),
        .reset_active(reset_active),
        .scan_en     (scan_en),
        .gated_clk   (hop_clk)
      );

      if (j == 0) begin : g_head
        always_ff @(posedge hop_clk) begin
          hold[j] <= d;
        end
      end else begin : g_next
        always_ff @(posedge hop_clk) begin
          hold[j] <= hold[j-1];
        end
      end
    end

    assign q = hold[DEPTH-1];
  end

  // SCHEDULE CHECK
  always_ff @(posedge clk) begin
    assert (LAST - FIRST < II);
    assert (FIRST >= SOURCE);
    assert (DEPTH == 0 || load_offset(0) <= SOURCE + SPAN - 1);
    assert (DEPTH == 0 || load_offset(DEPTH - 1) >= LAST - II);
    assert (DEPTH == 0 || load_offset(DEPTH - 1) <= FIRST - 1);
    assert (DEPTH < 2 || load_offset(1) - load_offset(0) <= II);
    assert (LAST < STAGES);
  end

endmodule
