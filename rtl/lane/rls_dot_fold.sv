// Sums of signed products, folded over several cycles onto fewer multipliers.
module rls_dot_fold #(
  parameter int OPS = 1,
  parameter int UNITS = 1,
  parameter int TERMS = 2,
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int RESULT_WIDTH = 33,                // width of the sum before SHIFT
  parameter int SHIFT = 0,                        // low bits of the sum that no reader needs
  parameter logic [OPS*TERMS-1:0] NEGATE = '0,   // bit TERMS * op + term
  parameter int CYCLES = (OPS + UNITS - 1) / UNITS,
  parameter bit FOLDED = (CYCLES > 1),
  parameter bit SPLIT_SUM = (TERMS > 1),
  // offsets from the first operand read to the first offset that reads every result
  parameter int LATENCY = CYCLES + int'(FOLDED) + int'(SPLIT_SUM)
) (
  input  logic                           clk,
  input  logic [LATENCY-1:0]             active,   // one bit per offset
  input  logic signed [A_WIDTH-1:0]      a [OPS][TERMS],
  input  logic signed [B_WIDTH-1:0]      b [OPS][TERMS],
  output logic signed [RESULT_WIDTH-SHIFT-1:0] result [OPS]
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int LOW_WIDTH = B_WIDTH / 2;            // bits of b in the low half product
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int MULTIPLY = int'(FOLDED);            // offset of the first multiply
  localparam int STORE = MULTIPLY + int'(SPLIT_SUM);  // offset of the first result store

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic signed [A_WIDTH-1:0]       a_sel [TERMS];
    logic signed [B_WIDTH-1:0]       b_sel [TERMS];
    logic [TERMS-1:0]                negate_sel;
    logic signed [RESULT_WIDTH-1:0]  sum;

    // OPERAND SELECT
    if (!FOLDED) begin : g_direct
      always_comb begin
        for (int t = 0; t < TERMS; t++) begin
          a_sel[t] = a[unit][t];
          b_sel[t] = b[unit][t];
          negate_sel[t] = NEGATE[TERMS * unit + t];
        end
      end
    end else begin : g_folded
      // One-hot AND-OR select into operand registers, so the select costs an
      // offset but no time in front of the multipliers.
      logic signed [A_WIDTH-1:0] a_option [CYCLES][TERMS];
      logic signed [B_WIDTH-1:0] b_option [CYCLES][TERMS];
      logic [TERMS-1:0]          negate_option [CYCLES];

      for (genvar c = 0; c < CYCLES; c++) begin : g_cycle
        localparam int OP = c * UNITS + unit;

        for (genvar t = 0; t < TERMS; t++) begin : g_term
          if (OP < OPS) begin : g_used
            assign a_option[c][t] = active[c] ? a[OP][t] : '0;
            assign b_option[c][t] = active[c] ? b[OP][t] : '0;
            assign negate_option[c][t] = active[c] & NEGATE[TERMS * OP + t];
          end else begin : g_idle
            assign a_option[c][t] = '0;
            assign b_option[c][t] = '0;
            assign negate_option[c][t] = 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        for (int t = 0; t < TERMS; t++) begin
          logic signed [A_WIDTH-1:0] a_next;
          logic signed [B_WIDTH-1:0] b_next;
          logic                      negate_next;

          a_next = '0;
          b_next = '0;
          negate_next = 1'b0;
          for (int c = 0; c < CYCLES; c++) begin
            a_next = a_next | a_option[c][t];
            b_next = b_next | b_option[c][t];
            negate_next = negate_next | negate_option[c][t];
          end
          a_sel[t] <= a_next;
          b_sel[t] <= b_next;
          negate_sel[t] <= negate_next;
        end
      end
    end

    // PRODUCTS AND SUM
    if (SPLIT_SUM) begin : g_split
      // Each product is taken as two half products of b, registered, and
      // summed in the next cycle, so that a cycle holds only a half-width
      // multiplier or a multi-operand adder.
      logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product [TERMS];
      logic signed [A_WIDTH+LOW_WIDTH:0]    low_product [TERMS];
      logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_q [TERMS];
      logic signed [A_WIDTH+LOW_WIDTH:0]    low_q [TERMS];
      logic [TERMS-1:0]                     negate_q;
      logic                                 multiply_active;

      always_comb begin
        for (int t = 0; t < TERMS; t++) begin
          logic signed [HIGH_WIDTH-1:0] b_high;
          logic signed [LOW_WIDTH:0]    b_low;

          b_high = b_sel[t][B_WIDTH-1:LOW_WIDTH];
          b_low = {1'b0, b_sel[t][LOW_WIDTH-1:0]};
          high_product[t] = a_sel[t] * b_high;
          low_product[t] = a_sel[t] * b_low;
        end
        multiply_active = 1'b0;
        for (int c = 0; c < CYCLES; c++) begin
          multiply_active = multiply_active | active[MULTIPLY + c];
        end
      end

      always_ff @(posedge clk) begin
        if (multiply_active) begin
          high_q <= high_product;
          low_q <= low_product;
          negate_q <= negate_sel;
        end
      end

      always_comb begin
        sum = '0;
        for (int t = 0; t < TERMS; t++) begin
          logic signed [RESULT_WIDTH-1:0] term;

          term = (RESULT_WIDTH'(high_q[t]) <<< LOW_WIDTH) + RESULT_WIDTH'(low_q[t]);
          if (negate_q[t]) begin
            sum = sum - term;
          end else begin
            sum = sum + term;
          end
        end
      end
    end else begin : g_single
      logic signed [PRODUCT_WIDTH-1:0] product [TERMS];

      always_comb begin
        sum = '0;
        for (int t = 0; t < TERMS; t++) begin
          product[t] = a_sel[t] * b_sel[t];
          if (negate_sel[t]) begin
            sum = sum - RESULT_WIDTH'(product[t]);
          end else begin
            sum = sum + RESULT_WIDTH'(product[t]);
          end
        end
      end
    end

    // RESULT REGISTERS
    for (genvar c = 0; c < CYCLES; c++) begin : g_store
      localparam int OP = c * UNITS + unit;

      if (OP < OPS) begin : g_used
        always_ff @(posedge clk) begin
          if (active[STORE + c]) begin
            result[OP] <= sum[RESULT_WIDTH-1:SHIFT];
          end
        end
      end
    end
  end

endmodule
