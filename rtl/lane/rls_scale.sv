// Products of values and a reciprocal, shifted by the reciprocal's exponent and saturated, for one or two steps.
module rls_scale #(
  parameter int SPLIT = 6,                // the sum of the two products is scaled by 2**-SPLIT
  parameter int CUT = 8,                  // low quotient bits taken in a separate product, CUT >= SPLIT
  parameter int OPS = 4,
  parameter int UNITS = 4,
  parameter int JOBS = 1,                 // 2: a second step shares the units at other phases
  parameter int BASE_A = 19,              // result = sat((v * q) >>> (SPLIT + BASE - leading))
  parameter int BASE_B = 19,
  parameter int OUT_A = 16,
  parameter int OUT_B = 16,
  parameter int CYCLES = (OPS + UNITS - 1) / UNITS,
  parameter bit FOLDED = (CYCLES > 2),   // operands pass through a register
  parameter bit EARLY = 1'b0,             // unfolded operands are picked a cycle ahead into a register
  parameter int LATENCY = CYCLES + int'(FOLDED) + 1,
  parameter int II = 6,
  parameter int START_A = 0,              // grid phase of the first operand offset
  parameter int START_B = 0,
  parameter int GRID_WIDTH = $clog2(II)
) (
  input  logic                    clk,
  input  logic                    reset_active,
  input  logic                    scan_en,
  input  logic [GRID_WIDTH-1:0]   grid,

  input  logic [LATENCY-1:0]      active_a,
  input  logic signed [23:0]      value_a [OPS],
  input  logic [15:0]             quotient_a,
  input  logic [4:0]              leading_a,
  output logic signed [OUT_A-1:0] result_a [OPS],

  input  logic [LATENCY-1:0]      active_b,
  input  logic signed [23:0]      value_b [OPS],
  input  logic [15:0]             quotient_b,
  input  logic [4:0]              leading_b,
  output logic signed [OUT_B-1:0] result_b [OPS]
);

  // The quotient is cut in two, and the low product is shifted by SPLIT
  // before the add, which is exact because both shifts round towards minus
  // infinity. The cut sits above SPLIT to even out the two products.
  localparam int HIGH_WIDTH = 24 + 17 - CUT;
  localparam int LOW_WIDTH = 24 + CUT + 1;
  localparam int LOW_KEPT = LOW_WIDTH - SPLIT;   // the low product after its shift
  localparam int SUM_WIDTH = 24 + 17 - SPLIT + 1;
  localparam int MULTIPLY = int'(FOLDED);
  localparam int AHEAD = int'(EARLY && !FOLDED);

  function automatic logic [GRID_WIDTH-1:0] phase_before(int start, int c);
    return GRID_WIDTH'((start + c + II - 1) % II);
  endfunction

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic signed [23:0] value_sel;
    logic [CYCLES-1:0]  pick_a;        // registered decodes of the grid phase
    logic [CYCLES-1:0]  pick_b;
    logic               job_b;         // the multiply cycle belongs to step B

    always_ff @(posedge clk) begin
      for (int c = 0; c < CYCLES; c++) begin
        pick_a[c] <= (grid == phase_before(START_A + II - AHEAD, c));
      end
    end

    if (JOBS > 1) begin : g_job_select
      always_ff @(posedge clk) begin
        job_b <= 1'b0;
        for (int c = 0; c < CYCLES; c++) begin
          pick_b[c] <= (grid == phase_before(START_B + II - AHEAD, c));
          if (grid == phase_before(START_B, MULTIPLY + c)) begin
            job_b <= 1'b1;
          end
        end
      end
    end else begin : g_single_job
      assign pick_b = '0;
      assign job_b = 1'b0;
    end

    // OPERAND SELECT
    logic signed [23:0] value_next;

    always_comb begin
      value_next = '0;
      for (int c = 0; c < CYCLES; c++) begin
        if (c * UNITS + unit < OPS) begin
          if (JOBS == 1 && CYCLES == 1) begin
            value_next = value_a[unit];
          end else begin
            if (pick_a[c]) begin
              value_next = value_next | value_a[(c * UNITS + unit) % OPS];
            end
            if (pick_b[c]) begin
              value_next = value_next | value_b[(c * UNITS + unit) % OPS];
            end
          end
        end
      end
    end

    // An early pick reads the values one offset before the multiply, so
    // the multipliers see a register, not the selecting AND-OR, at no cost
    // in latency.
    if (!FOLDED && !EARLY) begin : g_direct
      assign value_sel = value_next;
    end else begin : g_folded
      always_ff @(posedge clk) begin
        value_sel <= value_next;
      end
    end

    // PARTIAL PRODUCTS
    logic [15:0]                  quotient;
    logic [4:0]                   shift;
    logic signed [16-CUT:0]       quotient_high;
    logic signed [CUT:0]          quotient_low;
    logic signed [HIGH_WIDTH-1:0] high_q;
    logic signed [LOW_KEPT-1:0]   low_q;
    logic [4:0]                   shift_q;

    assign quotient = job_b ? quotient_b : quotient_a;
    assign shift = job_b ? 5'(BASE_B - leading_b) : 5'(BASE_A - leading_a);
    assign quotient_high = {1'b0, quotient[15:CUT]};
    assign quotient_low = {1'b0, quotient[CUT-1:0]};

    // The product registers load in every cycle and are read only in the
    // cycle after an active multiply, so they need no enable.
    always_ff @(posedge clk) begin
      logic signed [LOW_WIDTH-1:0] low_product;

      low_product = value_sel * quotient_low;
      high_q <= value_sel * quotient_high;
      low_q <= LOW_KEPT'(low_product >>> SPLIT);
      shift_q <= shift;
    end

    // COMBINE, SHIFT AND SATURATE
    logic signed [SUM_WIDTH-1:0] sum;
    logic signed [SUM_WIDTH-1:0] shifted;
    logic signed [OUT_A-1:0]     saturated_a;
    logic signed [OUT_B-1:0]     saturated_b;

    assign sum = (SUM_WIDTH'(high_q) <<< (CUT - SPLIT)) + SUM_WIDTH'(low_q);
    assign shifted = sum >>> shift_q;

    rls_sat #(.IN_WIDTH(SUM_WIDTH), .OUT_WIDTH(OUT_A)) u_sat_a (.value(shifted), .result(saturated_a));
    rls_sat #(.IN_WIDTH(SUM_WIDTH), .OUT_WIDTH(OUT_B)) u_sat_b (.value(shifted), .result(saturated_b));

    // RESULTS
    // Each result loads once per update and is held through a clock gate.
    for (genvar c = 0; c < CYCLES; c++) begin : g_store
      localparam int OP = c * UNITS + unit;

      if (OP < OPS) begin : g_used
        logic store_a_clk;

        ipt_clock_gate u_gate_a (
          .clk         (clk),
          .enable      (active_a[MULTIPLY + 1 + c]),
          .reset_active(reset_active),
          .scan_en     (scan_en),
          .gated_clk   (store_a_clk)
        );

        always_ff @(posedge store_a_clk) begin
          result_a[OP] <= saturated_a;
        end

        if (JOBS > 1) begin : g_job_b
          logic store_b_clk;

          ipt_clock_gate u_gate_b (
            .clk         (clk),
            .enable      (active_b[MULTIPLY + 1 + c]),
            .reset_active(reset_active),
            .scan_en     (scan_en),
            .gated_clk   (store_b_clk)
          );

          always_ff @(posedge store_b_clk) begin
            result_b[OP] <= saturated_b;
          end
        end else begin : g_no_job_b
          assign result_b[OP] = '0;
        end
      end
    end
  end

  // CHECKS
  // Two steps may share the units only at distinct multiply phases.
  always_ff @(posedge clk) begin
    assert (CUT >= SPLIT);
    if (JOBS > 1) begin
      for (int i = 0; i < CYCLES; i++) begin
        for (int j = 0; j < CYCLES; j++) begin
          assert ((START_A + i) % II != (START_B + j) % II);
        end
      end
    end
  end

endmodule
