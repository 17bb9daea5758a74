// Iterative reciprocal of a divisor as a 16-bit quotient and a leading-zero count.
module rls_reciprocal #(
  parameter int BITS_PER_CYCLE = 3,
  parameter int ITERATIONS = (15 + BITS_PER_CYCLE - 1) / BITS_PER_CYCLE,
  parameter int LATENCY = 1 + ITERATIONS
) (
  input  logic               clk,
  input  logic [LATENCY-1:0] active,     // one bit per offset
  input  logic signed [23:0] divisor,    // read at offset 0
  output logic [15:0]        quotient,   // readable from offset LATENCY
  output logic [4:0]         leading
);

  // NORMALIZE
  logic signed [23:0] clamped;
  logic [4:0]         zeros;
  logic [23:0]        normalized;
  logic [15:0]        mantissa;

  always_comb begin
    clamped = (divisor < 24'sd16) ? 24'sd16 : divisor;
    zeros = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (clamped[i]) begin
        zeros = 5'(23 - i);
      end
    end
    normalized = clamped << zeros;
    mantissa = 16'(normalized >> 8);
  end

  // DIVIDE
  // The leading quotient bit is always 1, so the divider starts from the
  // remainder 2**16 - m and resolves bits 14 to 0. A mantissa of exactly
  // 2**15 would give 2**16 and is clamped to 65535. The first iteration of
  // the next update may load in the cycle of the last iteration, which
  // writes only the outputs.
  logic [15:0]          remainder;
  logic [14:0]          divisor_bits;
  logic [4:0]           shift;
  logic                 at_limit;
  logic [14:0]          found;
  logic                 iterate;
  logic [15:0]          remainder_next;
  logic [BITS_PER_CYCLE-1:0] bits_next;

  always_comb begin
    logic [16:0] doubled;
    logic [16:0] difference;

    remainder_next = remainder;
    for (int k = 0; k < BITS_PER_CYCLE; k++) begin
      doubled = {remainder_next, 1'b0};
      difference = doubled - {2'b01, divisor_bits};
      bits_next[BITS_PER_CYCLE - 1 - k] = ~difference[16];
      remainder_next = difference[16] ? doubled[15:0] : difference[15:0];
    end
    iterate = 1'b0;
    for (int i = 1; i < ITERATIONS; i++) begin
      iterate = iterate | active[i];
    end
  end

  always_ff @(posedge clk) begin
    if (active[0]) begin
      remainder <= 16'(17'h10000 - {1'b0, mantissa});
      divisor_bits <= mantissa[14:0];
      shift <= zeros;
      at_limit <= (mantissa == 16'h8000);
    end else if (iterate) begin
      remainder <= remainder_next;
    end
  end

  always_ff @(posedge clk) begin
    if (iterate) begin
      found <= 15'({found, bits_next});
    end
  end

  always_ff @(posedge clk) begin
    if (active[ITERATIONS]) begin
      leading <= shift;
      quotient <= at_limit ? 16'hFFFF : {1'b1, 15'({found, bits_next})};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    assert (ITERATIONS * BITS_PER_CYCLE == 15);
  end

endmodule
