// Sums of signed products and an addend, folded onto a few multipliers and saturated.
module rls_mac #(
  parameter int VALUES = 1,
  parameter int STEPS = 1,                        // cycles that accumulate into one value
  parameter int TERMS = 1,                        // products summed in each step
  parameter int UNITS = 1,
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SPLIT = 0,                        // low bits of b taken in a product of their own
  parameter int SUM_WIDTH = 40,
  parameter int SHIFT = 0,
  parameter int LATE_SHIFT = 0,                   // shift of the values from LATE_FROM on
  parameter int LATE_FROM = VALUES,
  parameter int OUT_WIDTH = 16,
  parameter logic [VALUES*TERMS-1:0] NEGATE = '0, // bit TERMS * value + term
  parameter bit ADDEND = 1'b1,                    // low when every addend is zero
  parameter bit SQUARE = 1'b0,                    // every product is a * a, and b is unused
  parameter bit EXTRA = 1'b0,                     // unit 0 also takes one value of another step
  parameter int EXTRA_START = 0,                  // grid phase of that value's operand offset
  parameter logic [TERMS-1:0] EXTRA_NEGATE = '0,
  parameter int SLOTS = (VALUES + UNITS - 1) / UNITS,
  parameter int CYCLES = SLOTS * STEPS,
  parameter int MULTIPLY = (CYCLES > 2) ? 1 : 0,  // offset of the first multiply
  parameter bit SUM_STAGE = 1'b0,                 // the sum is registered halfway, one cycle more
  parameter bit CLAMP_AFTER = 1'b0,               // results are stored shifted and clamped on the way out
  parameter int LATENCY = CYCLES + MULTIPLY + 1 + int'(SUM_STAGE),
  parameter int II = 6,
  parameter int START = 0,                        // grid phase of the first operand offset
  parameter int GRID_WIDTH = $clog2(II)
) (
  input  logic                        clk,
  input  logic                        reset_active,
  input  logic                        scan_en,
  input  logic [GRID_WIDTH-1:0]       grid,       // phase of the issue grid
  input  logic [LATENCY-1:0]          active,     // one bit per offset
  input  logic signed [A_WIDTH-1:0]   a [VALUES][STEPS][TERMS],
  input  logic signed [B_WIDTH-1:0]   b [VALUES][STEPS][TERMS],
  input  logic signed [SUM_WIDTH-1:0] addend [VALUES],   // read in the multiply cycle
  output logic signed [OUT_WIDTH-1:0] result [VALUES],

  // EXTRA VALUE
  // One value of another step with the same sum and clamp, at a phase of
  // the grid where unit 0 is free. It takes no addend.
  input  logic [MULTIPLY+1+SUM_STAGE:0] extra_active,
  input  logic signed [A_WIDTH-1:0]   extra_a [TERMS],
  input  logic signed [B_WIDTH-1:0]   extra_b [TERMS],
  output logic signed [OUT_WIDTH-1:0] extra_result
);

  // Value v runs on unit v % UNITS in slot v / UNITS. Cycle c of a unit is
  // step c % STEPS of its slot c / STEPS.
  localparam int HIGH_WIDTH = B_WIDTH - SPLIT;
  localparam int SEL_WIDTH = A_WIDTH + ((NEGATE != '0 || EXTRA_NEGATE != '0) ? 1 : 0);   // a, negated where the product is subtracted
  localparam int PART_WIDTH = (SPLIT > 0) ? SEL_WIDTH + HIGH_WIDTH : SEL_WIDTH + B_WIDTH;
  localparam int LOW_WIDTH = SEL_WIDTH + SPLIT + 1;
  localparam int ROWS = (SPLIT > 0) ? 2 * TERMS : TERMS;
  localparam int FIRST_HALF = (ROWS + 1) / 2;   // product rows of the first partial sum
  localparam int STORE_WIDTH = CLAMP_AFTER ? SUM_WIDTH - SHIFT : OUT_WIDTH;

  function automatic int value_of(int unit, int c);
    return (c / STEPS) * UNITS + unit;
  endfunction

  // Phase of offset c of the window, one cycle ahead of the grid
  function automatic logic [GRID_WIDTH-1:0] phase_before(int c);
    return GRID_WIDTH'((START + c + II - 1) % II);
  endfunction

  // CHECKS
  // An extra value needs operand registers, a single step and a phase that
  // no cycle of the window uses. A registered half sum has no accumulator.
  always_ff @(posedge clk) begin
    assert (!SUM_STAGE || STEPS == 1);
    assert (!CLAMP_AFTER || LATE_FROM >= VALUES);
    if (EXTRA) begin
      assert (MULTIPLY == 1 && STEPS == 1);
      for (int c = 0; c < CYCLES; c++) begin
        if (value_of(0, c) < VALUES) begin
          assert ((START + c) % II != EXTRA_START % II);
        end
      end
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic signed [SEL_WIDTH-1:0] a_sel [TERMS];
    logic signed [B_WIDTH-1:0] b_sel [TERMS];
    logic [TERMS-1:0]          negate_sel;

    // CYCLE SELECTS
    // The multiplexers are steered by registered decodes of the grid phase,
    // one set a unit, so that no wide fan-out of the stage valids sits in
    // front of a multiplier. Enables still come from the stage valids.
    logic [CYCLES-1:0] pick;          // operand offset c of the window
    logic [CYCLES-1:0] pick_multiply; // multiply offset c of the window

    logic              pick_extra;
    logic [CYCLES-1:0] pick_term [TERMS];   // copies of pick, one a term, for the direct path

    always_ff @(posedge clk) begin
      for (int c = 0; c < CYCLES; c++) begin
        pick[c] <= (grid == phase_before(c));
        pick_multiply[c] <= (grid == phase_before(MULTIPLY + c));
        for (int t = 0; t < TERMS; t++) begin
          pick_term[t][c] <= (grid == phase_before(c));
        end
      end
      pick_extra <= EXTRA && unit == 0 && (grid == GRID_WIDTH'((EXTRA_START + II - 1) % II));
    end

    // OPERAND SELECT
    if (MULTIPLY == 0) begin : g_direct
      // Up to two cycles are picked in front of the multipliers.
      always_comb begin
        for (int t = 0; t < TERMS; t++) begin
          a_sel[t] = '0;
          b_sel[t] = '0;
          negate_sel[t] = 1'b0;
          for (int c = 0; c < CYCLES; c++) begin
            if (value_of(unit, c) < VALUES && (CYCLES == 1 || pick_term[t][c])) begin
              a_sel[t] = a_sel[t] | SEL_WIDTH'(a[value_of(unit, c) % VALUES][c % STEPS][t]);
              b_sel[t] = b_sel[t] | b[value_of(unit, c) % VALUES][c % STEPS][t];
              negate_sel[t] = negate_sel[t] | NEGATE[(TERMS * value_of(unit, c) + t) % (VALUES * TERMS)];
            end
          end
        end
      end
    end else begin : g_folded
      // One-hot AND-OR select into operand registers, so the multipliers
      // see no multiplexer in their cycle. A subtracted product gets its a
      // negated here, one bit wider, which keeps a varying sign out of the
      // adder tree.
      always_ff @(posedge clk) begin
        for (int t = 0; t < TERMS; t++) begin
          logic signed [SEL_WIDTH-1:0] a_next;
          logic signed [B_WIDTH-1:0] b_next;

          a_next = '0;
          b_next = '0;
          for (int c = 0; c < CYCLES; c++) begin
            if (value_of(unit, c) < VALUES && pick[c]) begin
              if (NEGATE[(TERMS * value_of(unit, c) + t) % (VALUES * TERMS)]) begin
                a_next = a_next | -SEL_WIDTH'(a[value_of(unit, c) % VALUES][c % STEPS][t]);
              end else begin
                a_next = a_next | SEL_WIDTH'(a[value_of(unit, c) % VALUES][c % STEPS][t]);
              end
              b_next = b_next | b[value_of(unit, c) % VALUES][c % STEPS][t];
            end
          end
          if (pick_extra) begin
            if (EXTRA_NEGATE[t]) begin
              a_next = a_next | -SEL_WIDTH'(extra_a[t]);
            end else begin
              a_next = a_next | SEL_WIDTH'(extra_a[t]);
            end
            b_next = b_next | extra_b[t];
          end
          a_sel[t] <= a_next;
          if (!SQUARE) begin
            b_sel[t] <= b_next;
          end
        end
      end

      assign negate_sel = '0;

    end

    // PRODUCTS
    // The addend of a value's first step is picked in the multiply cycle, so
    // the accumulating cycle holds only the adder and the clamp.
    logic                           first_next;
    logic signed [SUM_WIDTH-1:0]    addend_next;
    logic signed [PART_WIDTH-1:0]   high_q [TERMS];
    logic signed [LOW_WIDTH-1:0]    low_q [TERMS];
    logic [TERMS-1:0]               negate_q;
    logic                           first_q;
    logic signed [SUM_WIDTH-1:0]    addend_q;

    always_comb begin
      first_next = 1'b0;
      addend_next = '0;
      for (int c = 0; c < CYCLES; c++) begin
        if (c % STEPS == 0 && value_of(unit, c) < VALUES && (CYCLES == 1 || pick_multiply[c])) begin
          first_next = 1'b1;
          addend_next = addend_next | addend[value_of(unit, c) % VALUES];
        end
      end
    end

    // Product and accumulator registers load in every cycle, because a
    // value's first step replaces whatever they held, so they need no
    // enable multiplexer.
    if (STEPS > 1) begin : g_first
      always_ff @(posedge clk) begin
        first_q <= first_next;
      end
    end else begin : g_single
      assign first_q = 1'b1;
    end

    if (ADDEND) begin : g_addend
      always_ff @(posedge clk) begin
        addend_q <= addend_next;
      end
    end else begin : g_no_addend
      assign addend_q = '0;
    end

    // Signs vary only when two cycles share the multipliers without operand
    // registers. A single cycle takes its signs as constants.
    if (MULTIPLY == 0 && CYCLES > 1) begin : g_negate
      always_ff @(posedge clk) begin
        negate_q <= negate_sel;
      end
    end else begin : g_fixed_sign
      assign negate_q = (MULTIPLY == 0) ? negate_sel : '0;
    end

    if (SPLIT > 0) begin : g_split
      always_ff @(posedge clk) begin
        for (int t = 0; t < TERMS; t++) begin
          logic signed [HIGH_WIDTH-1:0] b_high;
          logic signed [SPLIT:0]        b_low;

          b_high = b_sel[t][B_WIDTH-1:SPLIT];
          b_low = {1'b0, b_sel[t][SPLIT-1:0]};
          high_q[t] <= a_sel[t] * b_high;
          low_q[t] <= a_sel[t] * b_low;
        end
      end
    end else begin : g_whole
      always_ff @(posedge clk) begin
        for (int t = 0; t < TERMS; t++) begin
          if (SQUARE) begin
            high_q[t] <= a_sel[t] * a_sel[t];
          end else begin
            high_q[t] <= a_sel[t] * b_sel[t];
          end
        end
      end

      assign low_q = '{default: '0};
    end

    // ACCUMULATE
    logic signed [SUM_WIDTH-1:0] total;
    logic signed [SUM_WIDTH-1:0] acc;
    logic signed [SUM_WIDTH-1:0] half [2];

    always_comb begin
      logic signed [SUM_WIDTH-1:0] row [ROWS];

      // A subtracted product is added inverted, and its carries in go into
      // the first partial sum, so that each partial sum is one adder tree.
      half[0] = (first_q || STEPS == 1) ? addend_q : acc;
      half[1] = '0;
      for (int t = 0; t < TERMS; t++) begin
        logic [SUM_WIDTH-1:0] mask;

        mask = {SUM_WIDTH{negate_q[t]}};
        if (SPLIT > 0) begin
          row[2 * t] = (SUM_WIDTH'(high_q[t]) <<< SPLIT) ^ mask;
          row[2 * t + 1] = SUM_WIDTH'(low_q[t]) ^ mask;
          half[0] = half[0] + SUM_WIDTH'({negate_q[t], 1'b0});
        end else begin
          row[t] = SUM_WIDTH'(high_q[t]) ^ mask;
          half[0] = half[0] + SUM_WIDTH'(negate_q[t]);
        end
      end

      for (int i = 0; i < ROWS; i++) begin
        if (SUM_STAGE && i >= FIRST_HALF) begin
          half[1] = half[1] + row[i];
        end else begin
          half[0] = half[0] + row[i];
        end
      end
    end

    // The two partial sums load in every cycle and meet one cycle later,
    // so the product, the adder tree and the clamp never share a cycle.
    if (SUM_STAGE) begin : g_sum_stage
      logic signed [SUM_WIDTH-1:0] half_q [2];

      always_ff @(posedge clk) begin
        half_q <= half;
      end

      assign total = half_q[0] + half_q[1];
    end else begin : g_one_sum
      assign total = half[0];
    end

    if (STEPS > 1) begin : g_acc
      always_ff @(posedge clk) begin
        acc <= total;
      end
    end else begin : g_no_acc
      assign acc = '0;
    end

    // SHIFT, SATURATE AND STORE
    logic signed [SUM_WIDTH-1:0] shifted_early;
    logic signed [SUM_WIDTH-1:0] shifted_late;
    logic signed [OUT_WIDTH-1:0] saturated_early;
    logic signed [OUT_WIDTH-1:0] saturated_late;

    assign shifted_early = total >>> SHIFT;
    assign shifted_late = total >>> LATE_SHIFT;

    rls_sat #(.IN_WIDTH(SUM_WIDTH), .OUT_WIDTH(OUT_WIDTH)) u_sat_early (.value(shifted_early), .result(saturated_early));
    rls_sat #(.IN_WIDTH(SUM_WIDTH), .OUT_WIDTH(OUT_WIDTH)) u_sat_late (.value(shifted_late), .result(saturated_late));

    // A clamp after the store keeps its select, which fans out to every
    // result bit, out of the cycle of the adder.
    logic signed [STORE_WIDTH-1:0] store_value;

    if (CLAMP_AFTER) begin : g_store_wide
      assign store_value = STORE_WIDTH'(shifted_early);
    end else begin : g_store_clamped
      assign store_value = saturated_early;
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_store
      localparam int VALUE = s * UNITS + unit;

      // A result loads once per update and is held through a clock gate.
      if (VALUE < VALUES) begin : g_used
        logic                          store_clk;
        logic signed [STORE_WIDTH-1:0] stored;

        ipt_clock_gate u_gate (
          .clk         (clk),
          .enable      (active[MULTIPLY + 1 + SUM_STAGE + s * STEPS + STEPS - 1]),
          .reset_active(reset_active),
          .scan_en     (scan_en),
          .gated_clk   (store_clk)
        );

        always_ff @(posedge store_clk) begin
          stored <= (VALUE >= LATE_FROM) ? saturated_late : store_value;
        end

        if (CLAMP_AFTER) begin : g_clamp
          rls_sat #(.IN_WIDTH(STORE_WIDTH), .OUT_WIDTH(OUT_WIDTH)) u_sat (.value(stored), .result(result[VALUE]));
        end else begin : g_plain
          assign result[VALUE] = stored;
        end
      end
    end

    if (EXTRA && unit == 0) begin : g_extra
      logic extra_clk;

      ipt_clock_gate u_gate (
        .clk         (clk),
        .enable      (extra_active[MULTIPLY + 1 + SUM_STAGE]),
        .reset_active(reset_active),
        .scan_en     (scan_en),
        .gated_clk   (extra_clk)
      );

      logic signed [STORE_WIDTH-1:0] extra_stored;

      always_ff @(posedge extra_clk) begin
        extra_stored <= store_value;
      end

      if (CLAMP_AFTER) begin : g_clamp
        rls_sat #(.IN_WIDTH(STORE_WIDTH), .OUT_WIDTH(OUT_WIDTH)) u_sat (.value(extra_stored), .result(extra_result));
      end else begin : g_plain
        assign extra_result = extra_stored;
      end
    end
  end

  if (!EXTRA) begin : g_no_extra
    assign extra_result = '0;
  end

endmodule
