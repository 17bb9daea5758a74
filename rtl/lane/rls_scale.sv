// Products of values and a reciprocal, shifted by the reciprocal's exponent and saturated.
module rls_scale #(
  parameter int SPLIT = 8,        // low quotient bits taken in a separate product
  parameter int OUT_WIDTH = 16,
  parameter int OPS = 4,
  parameter int UNITS = 4,
  parameter int CYCLES = (OPS + UNITS - 1) / UNITS,
  parameter bit FOLDED = (CYCLES > 1),
  parameter int LATENCY = CYCLES + int'(FOLDED) + 1
) (
  input  logic                        clk,
  input  logic [LATENCY-1:0]          active,
  input  logic signed [23:0]          value [OPS],
  input  logic [15:0]                 quotient,
  input  logic [4:0]                  leading,
  output logic signed [OUT_WIDTH-1:0] result [OPS]
);

  // Each result is sat((value * quotient) >>> (19 + SPLIT - leading)). The
  // quotient is cut in two, and the low product is shifted by SPLIT before
  // the add, which is exact because both shifts round towards minus infinity.
  localparam int HIGH_WIDTH = 24 + 17 - SPLIT;
  localparam int LOW_WIDTH = 24 + SPLIT + 1;
  localparam int LOW_KEPT = LOW_WIDTH - SPLIT;   // the low product after its shift
  localparam int SUM_WIDTH = HIGH_WIDTH + 1;
  localparam int MULTIPLY = int'(FOLDED);

  logic signed [16-SPLIT:0] quotient_high;
  logic signed [SPLIT:0]    quotient_low;
  logic                     multiply_active;

  assign quotient_high = {1'b0, quotient[15:SPLIT]};
  assign quotient_low = {1'b0, quotient[SPLIT-1:0]};

  always_comb begin
    multiply_active = 1'b0;
    for (int c = 0; c < CYCLES; c++) begin
      multiply_active = multiply_active | active[MULTIPLY + c];
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic signed [23:0] value_sel;

    // OPERAND SELECT
    if (!FOLDED) begin : g_direct
      assign value_sel = value[unit];
    end else begin : g_folded
      always_ff @(posedge clk) begin
        logic signed [23:0] value_next;

        value_next = '0;
        for (int c = 0; c < CYCLES; c++) begin
          if (c * UNITS + unit < OPS && active[c]) begin
            value_next = value_next | value[(c * UNITS + unit) % OPS];
          end
        end
        value_sel <= value_next;
      end
    end

    // PARTIAL PRODUCTS
    logic signed [HIGH_WIDTH-1:0] high_product;
    logic signed [LOW_WIDTH-1:0]  low_product;
    logic signed [HIGH_WIDTH-1:0] high_q;
    logic signed [LOW_KEPT-1:0]   low_q;
    logic [4:0]                   shift_q;

    assign high_product = value_sel * quotient_high;
    assign low_product = value_sel * quotient_low;

    always_ff @(posedge clk) begin
      if (multiply_active) begin
        high_q <= high_product;
        low_q <= LOW_KEPT'(low_product >>> SPLIT);
        shift_q <= 5'(19 - leading);
      end
    end

    // COMBINE, SHIFT AND SATURATE
    logic signed [SUM_WIDTH-1:0] sum;
    logic signed [SUM_WIDTH-1:0] shifted;
    logic signed [OUT_WIDTH-1:0] saturated;

    assign sum = SUM_WIDTH'(high_q) + SUM_WIDTH'(low_q);
    assign shifted = sum >>> shift_q;

    rls_sat #(.IN_WIDTH(SUM_WIDTH), .OUT_WIDTH(OUT_WIDTH)) u_sat (.value(shifted), .result(saturated));

    for (genvar c = 0; c < CYCLES; c++) begin : g_store
      localparam int OP = c * UNITS + unit;

      if (OP < OPS) begin : g_used
        always_ff @(posedge clk) begin
          if (active[MULTIPLY + 1 + c]) begin
            result[OP] <= saturated;
          end
        end
      end
    end
  end

endmodule
