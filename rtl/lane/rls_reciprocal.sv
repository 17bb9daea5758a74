// Iterative reciprocal of a divisor as a 16-bit quotient and a leading-zero count.
module rls_reciprocal #(
  parameter int BITS_PER_CYCLE = 3,
  parameter bit HOLD = 1'b1,           // 0: outputs valid only at offset LATENCY - 1, for a register outside
  parameter int ITERATIONS = (15 + BITS_PER_CYCLE - 1) / BITS_PER_CYCLE,
  parameter int LATENCY = 1 + ITERATIONS
) (
  input  logic               clk,
  input  logic [LATENCY-1:0] active,     // one bit per offset
  input  logic signed [23:0] divisor,    // read at offset 0
  output logic [15:0]        quotient,   // readable from offset LATENCY when held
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

  // Each cycle takes one digit of BITS_PER_CYCLE bits in one step: every
  // multiple of the divisor is tried at once, and the largest that fits
  // gives the digit and the remainder. That is the result of as many
  // restoring steps of one bit, without their chain of carries.
  localparam int DIGITS = 2 ** BITS_PER_CYCLE;
  localparam int TRIAL_WIDTH = 17 + BITS_PER_CYCLE;

  always_comb begin
    logic [TRIAL_WIDTH-1:0] scaled;
    logic [TRIAL_WIDTH-1:0] trial [DIGITS];
    logic [DIGITS-1:0]      fits;

    scaled = TRIAL_WIDTH'(remainder) << BITS_PER_CYCLE;
    for (int j = 0; j < DIGITS; j++) begin
      trial[j] = scaled - TRIAL_WIDTH'(j) * TRIAL_WIDTH'({1'b1, divisor_bits});
      fits[j] = ~trial[j][TRIAL_WIDTH-1];
    end
    bits_next = '0;
    remainder_next = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (fits[j] && (j == DIGITS - 1 || !fits[(j + 1) % DIGITS])) begin
        bits_next = bits_next | BITS_PER_CYCLE'(j);
        remainder_next = remainder_next | trial[j][15:0];
      end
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

  logic [15:0] quotient_next;

  assign quotient_next = at_limit ? 16'hFFFF : {1'b1, 15'({found, bits_next})};

  if (HOLD) begin : g_hold
    always_ff @(posedge clk) begin
      if (active[ITERATIONS]) begin
        leading <= shift;
        quotient <= quotient_next;
      end
    end
  end else begin : g_pass
    assign leading = shift;
    assign quotient = quotient_next;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    assert (ITERATIONS * BITS_PER_CYCLE == 15);
  end

endmodule
