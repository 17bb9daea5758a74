// Pipelined reciprocal of a divisor as a 16-bit quotient and a leading-zero count.
module rls_reciprocal #(
  parameter int BITS_PER_STAGE = 3,
  parameter int LATENCY = 1 + (15 + BITS_PER_STAGE - 1) / BITS_PER_STAGE
) (
  input  logic               clk,
  input  logic [LATENCY-1:0] active,   // one bit per stage
  input  logic signed [23:0] divisor,
  output logic [15:0]        quotient,
  output logic [4:0]         leading
);

  localparam int DIVIDE_STAGES = LATENCY - 1;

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

  // The leading quotient bit is always 1, so the divider starts from the
  // remainder 2**16 - m and resolves bits 14 to 0. A mantissa of exactly
  // 2**15 would give 2**16 and is flagged for the clamp instead. The
  // mantissa always has its top bit set, so only bits 14:0 are kept.
  logic [15:0] remainder_first;
  logic [14:0] divisor_first;
  logic [4:0]  shift_first;
  logic        at_limit_first;

  always_ff @(posedge clk) begin
    if (active[0]) begin
      remainder_first <= 16'(17'h10000 - {1'b0, mantissa});
      divisor_first <= mantissa[14:0];
      shift_first <= zeros;
      at_limit_first <= (mantissa == 16'h8000);
    end
  end

  // DIVIDE
  // Stage s holds the quotient bits found so far, most significant first.
  for (genvar s = 0; s < DIVIDE_STAGES; s++) begin : g_stage
    localparam int FOUND = (s + 1) * BITS_PER_STAGE < 15 ? (s + 1) * BITS_PER_STAGE : 15;
    localparam int BEFORE = s * BITS_PER_STAGE;

    logic [15:0]      remainder_in;
    logic [14:0]      divisor_in;
    logic [FOUND-BEFORE-1:0] bits_next;
    logic [15:0]      remainder_next;
    logic [15:0]      remainder_q;
    logic [14:0]      divisor_q;
    logic             at_limit_q;
    logic [FOUND-1:0] bits_q;
    logic [4:0]       shift_q;
    logic             at_limit_in;

    if (s == 0) begin : g_head
      assign remainder_in = remainder_first;
      assign divisor_in = divisor_first;
      assign at_limit_in = at_limit_first;
    end else begin : g_next
      assign remainder_in = g_stage[s-1].remainder_q;
      assign divisor_in = g_stage[s-1].divisor_q;
      assign at_limit_in = g_stage[s-1].at_limit_q;
    end

    always_comb begin
      logic [16:0] doubled;
      logic [16:0] difference;

      remainder_next = remainder_in;
      for (int k = 0; k < FOUND - BEFORE; k++) begin
        doubled = {remainder_next, 1'b0};
        difference = doubled - {2'b01, divisor_in};
        bits_next[FOUND - BEFORE - 1 - k] = ~difference[16];
        remainder_next = difference[16] ? doubled[15:0] : difference[15:0];
      end
    end

    // The clamp is applied in the last stage, so the quotient leaves a
    // register without a multiplexer behind it.
    if (s < DIVIDE_STAGES - 1) begin : g_pass_on
      always_ff @(posedge clk) begin
        if (active[s+1]) begin
          remainder_q <= remainder_next;
          divisor_q <= divisor_in;
          at_limit_q <= at_limit_in;
        end
      end
    end else begin : g_last
      assign remainder_q = '0;
      assign divisor_q = '0;
      assign at_limit_q = 1'b0;
    end

    if (s == 0) begin : g_bits_head
      always_ff @(posedge clk) begin
        if (active[s+1]) begin
          shift_q <= shift_first;
          if (DIVIDE_STAGES == 1 && at_limit_in) begin
            bits_q <= '1;
          end else begin
            bits_q <= bits_next;
          end
        end
      end
    end else begin : g_bits_next
      always_ff @(posedge clk) begin
        if (active[s+1]) begin
          shift_q <= g_stage[s-1].shift_q;
          if (s == DIVIDE_STAGES - 1 && at_limit_in) begin
            bits_q <= '1;
          end else begin
            bits_q <= {g_stage[s-1].bits_q, bits_next};
          end
        end
      end
    end
  end

  assign leading = g_stage[DIVIDE_STAGES-1].shift_q;
  assign quotient = {1'b1, g_stage[DIVIDE_STAGES-1].bits_q};

endmodule
