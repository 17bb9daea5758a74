// RLS update of one hypothesis at one tone, on a fixed modulo schedule.
module rls_array #(
  parameter int MAC_COLUMNS = ipt_pkg::MAC_COLUMNS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         issue_slot,    // in_valid may be high only with this pulse
  input  logic         in_valid,
  input  logic [2:0]   in_hyp,
  input  logic         in_void,
  input  logic [127:0] in_r,
  input  logic [351:0] in_state,
  input  logic [31:0]  in_metric,
  input  logic [15:0]  lambda,        // sampled with in_valid
  input  logic [15:0]  lambda_inv,    // sampled with in_valid

  output logic         out_valid,
  output logic [2:0]   out_hyp,
  output logic [351:0] out_state,
  output logic [31:0]  out_metric
);

  // SCHEDULE
  // Updates start only on the issue grid, so every step runs at a fixed
  // offset from in_valid and every unit at fixed phases of the grid. Offset
  // t is the cycle in which stage_valid[t] is high. A register loaded at
  // offset t is read from t + 1 and holds its value for II offsets, until the
  // next update loads it. A step is folded over at most II cycles of its
  // units, and two steps share units where their phases differ.
  localparam int II = (36 + MAC_COLUMNS - 1) / MAC_COLUMNS;
  localparam int LATENCY_BOUND = 8 * II - 4;
  localparam int RECIP_LATENCY = 6;

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  // Figures of rls_mac and rls_scale, from the first operand offset.
  function automatic int mac_cycles(int values, int steps, int units);
    return ceil_div(values, units) * steps;
  endfunction

  function automatic int mac_multiply(int values, int steps, int units);
    return (mac_cycles(values, steps, units) > 2) ? 1 : 0;
  endfunction

  function automatic int mac_latency(int values, int steps, int units);
    return mac_cycles(values, steps, units) + mac_multiply(values, steps, units) + 1;
  endfunction

  function automatic int mac_ready(int value, int values, int steps, int units);
    return (value / units + 1) * steps + mac_multiply(values, steps, units) + 1;
  endfunction

  // The Gram squares always have operand registers, so their units can
  // hold one value each without a multiplexer in front of the squarers.
  function automatic int square_latency(int units);
    return ceil_div(2, units) * 2 + 2;
  endfunction

  function automatic int square_ready(int value, int units);
    return (value / units + 1) * 2 + 2;
  endfunction

  function automatic int scale_multiply(int units);
    return (ceil_div(4, units) > 2) ? 1 : 0;
  endfunction

  function automatic int scale_latency(int units);
    return ceil_div(4, units) + scale_multiply(units) + 1;
  endfunction

  // An unfolded scaling unit picks its values one offset ahead.
  function automatic int scale_ahead(int units);
    return 1 - scale_multiply(units);
  endfunction

  // Offsets from the start of the subtraction in the update of P to the
  // last scaled value
  function automatic int t_chain(int units);
    return mac_multiply(4, 1, units) + 2 + mac_latency(4, 1, units);
  endfunction

  typedef struct packed {
    int xe_units;
    int k_units;
    int u_units;
    int alpha_steps;
    int t_units;
    int gz_units;
    int square_units;
    int n_units;
    int h_units;
    int e_units;
    int r_g;
    int g_end;
    int r_z;
    int z_end;
    int share_det;
    int t_det;
    int r_d;
    int t_r1;
    int r_q1;
    int t_n;
    int r_n;
    int n_end;
    int t_xe;
    int xe_read;
    int r_xe;
    int r_sl;
    int t_pcq;
    int t_u;
    int r_u;
    int u_end;
    int t_al;
    int r_al;
    int r_q2;
    int t_k;
    int k_read;
    int r_k;
    int k_end;
    int t_t;
    int t_ps;
    int r_ps;
    int t_h;
    int r_h;
    int t_e;
    int t_es;
    int r_e;
    int e_end;
    int t_pw;
    int r_pw;
    int t_out;
    int ok;
  } plan_t;

  // Plans in order of preference: fewer units first, as long as the update
  // returns within the latency bound.
  localparam int PLANS = 8;

  function automatic plan_t make_plan(int choice, int share);
    plan_t p;
    int    ok;
    int    h_start;
    int    t_start;

    p = '0;
    case (choice)
      0: begin p.xe_units = 1; p.k_units = 1; p.u_units = 1; p.alpha_steps = 4; p.t_units = 1; end
      1: begin p.xe_units = 2; p.k_units = 2; p.u_units = 2; p.alpha_steps = 2; p.t_units = 1; end
      2: begin p.xe_units = 2; p.k_units = 2; p.u_units = 2; p.alpha_steps = 1; p.t_units = 1; end
      3: begin p.xe_units = 2; p.k_units = 2; p.u_units = 4; p.alpha_steps = 1; p.t_units = 1; end
      4: begin p.xe_units = 2; p.k_units = 4; p.u_units = 4; p.alpha_steps = 1; p.t_units = 1; end
      5: begin p.xe_units = 4; p.k_units = 4; p.u_units = 4; p.alpha_steps = 1; p.t_units = 1; end
      6: begin p.xe_units = 4; p.k_units = 4; p.u_units = 4; p.alpha_steps = 1; p.t_units = 2; end
      default: begin p.xe_units = 4; p.k_units = 4; p.u_units = 4; p.alpha_steps = 1; p.t_units = 4; end
    endcase

    // Gram matrix and matched filter, two antennas a cycle
    p.square_units = 2;
    p.gz_units = ceil_div(6, min2(6, II / 2));
    p.r_g = 1 + max2(square_latency(p.square_units), mac_ready(1, 6, 2, p.gz_units));
    p.g_end = 1 + min2(square_ready(0, p.square_units), mac_ready(0, 6, 2, p.gz_units)) + II - 1;
    p.r_z = 1 + mac_latency(6, 2, p.gz_units);
    p.z_end = 1 + mac_ready(2, 6, 2, p.gz_units) + II - 1;

    // numerators, with the sum registered halfway
    p.t_n = p.r_z;
    p.n_units = ceil_div(4, max2(1, min2(4, p.z_end - p.r_z + 1)));
    p.r_n = p.t_n + mac_latency(4, 1, p.n_units) + 1;
    p.n_end = p.t_n + mac_ready(0, 4, 1, p.n_units) + 1 + II - 1;

    // divisor, on the numerator's unit at a free phase when asked, or on a
    // unit of its own with operand registers, and the first reciprocal
    p.share_det = 0;
    p.t_det = p.r_g;
    p.r_d = p.t_det + 4;
    if (share != 0 && p.n_units == 1 && mac_multiply(4, 1, 1) == 1) begin
      for (int delay = 2; delay >= 0; delay--) begin
        int clash;
        clash = 0;
        for (int c = 0; c < 4; c++) begin
          if ((p.r_g + delay) % II == (p.t_n + c) % II) begin
            clash = 1;
          end
        end
        if (clash == 0 && p.r_g + delay <= p.g_end) begin
          p.share_det = 1;
          p.t_det = p.r_g + delay;
          p.r_d = p.t_det + 4;
        end
      end
    end
    p.r_q1 = p.r_d + RECIP_LATENCY;

    // equaliser and slicer
    p.t_xe = max2(p.r_q1, p.r_n);
    // The first reciprocal starts as late as the equaliser allows, so that
    // its quotient lands in the same phase whatever bounds the equaliser.
    p.t_r1 = p.t_xe - RECIP_LATENCY;
    p.r_q1 = p.t_xe;
    p.xe_read = p.t_xe - scale_ahead(p.xe_units);
    p.r_xe = p.t_xe + scale_latency(p.xe_units);
    p.r_sl = p.r_xe + 1;

    // gain numerator
    p.t_u = p.r_sl;
    p.t_pcq = p.t_u - mac_latency(4, 1, 1);
    p.r_u = p.t_u + mac_latency(4, 1, p.u_units);
    p.u_end = p.t_u + mac_ready(0, 4, 1, p.u_units) + II - 1;

    // alpha, second reciprocal and gain
    p.t_al = p.r_u;
    p.r_al = p.t_al + mac_latency(1, p.alpha_steps, 1);
    p.r_q2 = p.r_al + RECIP_LATENCY;
    p.t_k = p.r_q2;
    p.k_read = p.t_k - scale_ahead(p.k_units);
    p.r_k = p.t_k + scale_latency(p.k_units);
    p.k_end = p.t_k + scale_multiply(p.k_units) + 1 + II;

    // updates of P and H and the metric, placed to finish together
    p.h_units = 16;
    for (int units = 16; units >= 1; units--) begin
      if (mac_cycles(16, 1, units) <= II && p.r_k + mac_latency(16, 1, units) <= LATENCY_BOUND) begin
        p.h_units = units;
      end
    end
    // A reader that starts with the gains and outlasts them waits a cycle
    // for its own copy.
    h_start = p.r_k + ((p.r_k + mac_cycles(16, 1, p.h_units) - 1 > p.k_end) ? 1 : 0);
    t_start = p.r_k + ((p.r_k + mac_cycles(4, 1, p.t_units) - 1 > p.k_end) ? 1 : 0);
    p.t_out = max2(t_start + t_chain(p.t_units), max2(h_start + mac_latency(16, 1, p.h_units), p.r_k + mac_latency(1, 4, 1)));
    p.t_t = p.t_out - t_chain(p.t_units);
    p.t_ps = p.t_t + mac_multiply(4, 1, p.t_units) + 2;
    p.r_ps = p.t_ps + mac_latency(4, 1, p.t_units);
    p.t_h = p.t_out - mac_latency(16, 1, p.h_units);
    p.r_h = p.t_out;
    p.t_pw = p.t_out - mac_latency(1, 4, 1);
    p.r_pw = p.t_out;

    // error, ready one cycle before its first reader
    p.e_units = ceil_div(8, min2(II, 8));
    p.r_e = min2(p.t_h, p.t_pw) - 1;
    p.t_es = p.r_e - mac_latency(8, 1, p.e_units);
    p.t_e = p.t_es - mac_multiply(8, 1, p.e_units) - 2;
    p.e_end = p.t_es + mac_ready(0, 8, 1, p.e_units) + II - 1;

    ok = 1;
    if (p.t_out > LATENCY_BOUND) ok = 0;
    if (p.t_pcq < 1) ok = 0;
    if (mac_cycles(4, 1, p.u_units) > II - 3) ok = 0;
    if (p.t_al + p.alpha_steps - 1 > p.r_sl + II - 1) ok = 0;
    if (p.t_al + p.alpha_steps - 1 > p.u_end) ok = 0;
    if (p.t_e < p.r_sl) ok = 0;
    if (p.t_xe + scale_multiply(p.xe_units) + ceil_div(4, p.xe_units) - 1 > p.r_q1 + II - 1) ok = 0;
    if (p.t_r1 > p.r_d + II - 1) ok = 0;
    if (p.t_k + scale_multiply(p.k_units) + ceil_div(4, p.k_units) - 1 > p.r_q2 + II - 1) ok = 0;
    if (p.t_out > p.t_h + mac_ready(0, 16, 1, p.h_units) + II - 1) ok = 0;
    if (p.t_out > p.t_ps + mac_ready(0, 4, 1, p.t_units) + II - 1) ok = 0;
    if (p.t_out > p.r_pw + II - 1) ok = 0;
    if (p.t_xe == p.r_n && p.t_xe + ceil_div(4, p.xe_units) - 1 > p.n_end) ok = 0;
    // An early pick of the equaliser may take each numerator as soon as it
    // is ready, but then straight from the result registers.
    for (int v = 0; v < 4; v++) begin
      if (p.t_n + mac_ready(v, 4, 1, p.n_units) + 1 > p.xe_read + v / p.xe_units) ok = 0;
    end
    if (p.xe_read < p.r_n && p.xe_read + ceil_div(4, p.xe_units) - 1 > p.n_end) ok = 0;
    if (p.k_read < p.r_u) ok = 0;
    p.ok = ok;
    return p;
  endfunction

  // Each plan is tried first with the divisor on the numerator's unit.
  function automatic int choose_plan();
    for (int choice = 0; choice < PLANS; choice++) begin
      for (int share = 1; share >= 0; share--) begin
        if (make_plan(choice, share).ok != 0) begin
          return 2 * choice + share;
        end
      end
    end
    return 2 * PLANS - 2;
  endfunction

  localparam int CHOICE = choose_plan();
  localparam plan_t PLAN = make_plan(CHOICE / 2, CHOICE % 2);
  localparam bit SHARE_DET = (PLAN.share_det != 0);

  localparam int GZ_UNITS = PLAN.gz_units;
  localparam int SQUARE_UNITS = PLAN.square_units;
  localparam int N_UNITS = PLAN.n_units;
  localparam int XE_UNITS = PLAN.xe_units;
  localparam int U_UNITS = PLAN.u_units;
  localparam int K_UNITS = PLAN.k_units;
  localparam int T_UNITS = PLAN.t_units;
  localparam int H_UNITS = PLAN.h_units;
  localparam int E_UNITS = PLAN.e_units;

  localparam int T_GZ = 1;
  localparam int T_DET = PLAN.t_det;
  localparam int T_RECIP1 = PLAN.t_r1;
  localparam int T_N = PLAN.t_n;
  localparam int T_XE = PLAN.t_xe;
  localparam int XE_READ = PLAN.xe_read;
  localparam int XE_SOURCE = min2(PLAN.r_n, XE_READ);
  localparam int T_SLICE = PLAN.r_xe;
  localparam int T_PCQ = PLAN.t_pcq;
  localparam int T_U = PLAN.t_u;
  localparam int T_ALPHA = PLAN.t_al;
  localparam int T_RECIP2 = PLAN.r_al;
  localparam int T_K = PLAN.t_k;
  localparam int K_READ = PLAN.k_read;
  localparam int T_T = PLAN.t_t;
  localparam int T_PS = PLAN.t_ps;
  localparam int T_H = PLAN.t_h;
  localparam int T_E = PLAN.t_e;
  localparam int T_ES = PLAN.t_es;
  localparam int T_PW = PLAN.t_pw;
  localparam int T_OUT = PLAN.t_out;
  localparam int LATENCY = T_OUT;
  localparam int STAGES = LATENCY + 1;

  localparam int XE_CYCLES = ceil_div(4, XE_UNITS);

  // The equaliser and the gain can share their units when both use the
  // same number and their windows on the grid do not meet.
  function automatic bit scale_phases_apart();
    for (int i = 0; i < ceil_div(4, PLAN.xe_units); i++) begin
      for (int j = 0; j < ceil_div(4, PLAN.k_units); j++) begin
        if ((PLAN.t_xe + i) % II == (PLAN.t_k + j) % II) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  localparam bit SHARE_SCALE = (PLAN.xe_units == PLAN.k_units) && scale_phases_apart();

  // Shared units can take both quotients from one register when neither
  // reciprocal finishes while the other's quotient is still being read.
  // That takes the choice of quotient out of the multiply cycle.
  localparam int RECIP1_LAST = PLAN.t_r1 + RECIP_LATENCY - 1;
  localparam int RECIP2_LAST = PLAN.r_al + RECIP_LATENCY - 1;

  function automatic bit quotient_phases_apart();
    int xe_last;
    int k_last;
    xe_last = PLAN.t_xe + scale_multiply(PLAN.xe_units) + ceil_div(4, PLAN.xe_units) - 1;
    k_last = PLAN.t_k + scale_multiply(PLAN.k_units) + ceil_div(4, PLAN.k_units) - 1;
    if (RECIP1_LAST % II == RECIP2_LAST % II) begin
      return 1'b0;
    end
    for (int x = RECIP1_LAST + 1; x < xe_last; x++) begin
      if (x % II == RECIP2_LAST % II) begin
        return 1'b0;
      end
    end
    for (int x = RECIP2_LAST + 1; x < k_last; x++) begin
      if (x % II == RECIP1_LAST % II) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  localparam bit MERGE_QUOTIENT = SHARE_SCALE && quotient_phases_apart();

  localparam int K_CYCLES = ceil_div(4, K_UNITS);
  localparam int N_CYCLES = mac_cycles(4, 1, N_UNITS);
  localparam int T_CYCLES = mac_cycles(4, 1, T_UNITS);
  localparam int T_MULTIPLY = mac_multiply(4, 1, T_UNITS);
  localparam int H_CYCLES = mac_cycles(16, 1, H_UNITS);
  localparam int H_MULTIPLY = mac_multiply(16, 1, H_UNITS);
  localparam int E_CYCLES = mac_cycles(8, 1, E_UNITS);
  localparam int E_MULTIPLY = mac_multiply(8, 1, E_UNITS);
  localparam int ALPHA_STEPS = PLAN.alpha_steps;
  localparam int ALPHA_TERMS = 4 / ALPHA_STEPS;

  // A carry passes its input through when the input is still held over
  // the offsets read, and otherwise ends in a register readable for II
  // offsets from the first one read.
  function automatic int carry_pass(int source, int span, int first, int last);
    return (first >= source && last <= source + span - 1) ? 1 : 0;
  endfunction

  // GRID
  localparam int GRID_WIDTH = $clog2(II);

  logic reset_active;

  assign reset_active = !rst_n;

  logic [GRID_WIDTH-1:0] grid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid <= '0;
      issue_slot <= 1'b0;
    end else begin
      grid <= (grid == GRID_WIDTH'(II - 1)) ? '0 : grid + 1'b1;
      issue_slot <= (grid == GRID_WIDTH'(II - 1));
    end
  end

  // STAGE VALIDS
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:1]      stage_valid_q;
  logic [T_OUT:0][3:0]    info;          // {void, hypothesis} at each offset
  logic [T_OUT:1][3:0]    info_q;

  assign stage_valid = {stage_valid_q, in_valid};
  assign info = {info_q, in_void, in_hyp};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= stage_valid[STAGES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    info_q <= info[T_OUT-1:0];
  end

  // Rank and void of the update that a step holds over a window of offsets
  function automatic logic [3:0] info_over(logic [STAGES-1:0] valid, logic [T_OUT:0][3:0] at, int first, int count);
    logic [3:0] found;
    found = '0;
    for (int c = 0; c < count; c++) begin
      if (valid[first + c]) begin
        found = found | at[first + c];
      end
    end
    return found;
  endfunction

  // INPUT CAPTURE
  logic [351:0] state_q;
  logic [127:0] r_q;
  logic [31:0]  metric_q;
  logic [15:0]  lambda_q;
  logic [15:0]  lambda_inv_q;

  // The forgetting factor travels with each update, so a new slot's value
  // can be applied while the previous slot's last updates are in flight.
  logic capture_clk;

  ipt_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset_active(reset_active),
    .scan_en     (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    state_q <= in_state;
    r_q <= in_r;
    metric_q <= in_metric;
    lambda_q <= lambda;
    lambda_inv_q <= lambda_inv;
  end

  logic signed [15:0] h_re [4][2];
  logic signed [15:0] h_im [4][2];
  logic signed [15:0] r_re [4];
  logic signed [15:0] r_im [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int l = 0; l < 2; l++) begin
        h_re[a][l] = state_q[32 * (2 * a + l) +: 16];
        h_im[a][l] = state_q[32 * (2 * a + l) + 16 +: 16];
      end
      r_re[a] = r_q[32 * a +: 16];
      r_im[a] = r_q[32 * a + 16 +: 16];
    end
  end

  // GRAM MATRIX AND MATCHED FILTER
  // The squares of g00 and g11 run on squarers of their own. The other
  // values are g01 re, g01 im, z0 re, z0 im, z1 re and z1 im. Step k takes
  // antennas 2k and 2k + 1, two products each.
  logic signed [15:0] square_a [2][2][4];
  logic signed [15:0] square_b [2][2][4];
  logic signed [35:0] square_zero [2];
  logic signed [17:0] gram_diagonal [2];
  logic signed [15:0] cross_a [6][2][4];
  logic signed [15:0] cross_b [6][2][4];
  logic signed [35:0] cross_zero [6];
  logic signed [17:0] off_diagonal [6];
  logic signed [17:0] gz [8];          // g00, g11, g01 re, g01 im, z0 re, z0 im, z1 re, z1 im

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 2; j++) begin
        int a;
        a = 2 * k + j;
        for (int l = 0; l < 2; l++) begin
          square_a[l][k][2 * j] = h_re[a][l];
          square_a[l][k][2 * j + 1] = h_im[a][l];
        end
        cross_a[0][k][2 * j] = h_re[a][0];
        cross_b[0][k][2 * j] = h_re[a][1];
        cross_a[0][k][2 * j + 1] = h_im[a][0];
        cross_b[0][k][2 * j + 1] = h_im[a][1];
        cross_a[1][k][2 * j] = h_re[a][0];
        cross_b[1][k][2 * j] = h_im[a][1];
        cross_a[1][k][2 * j + 1] = h_im[a][0];
        cross_b[1][k][2 * j + 1] = h_re[a][1];
        for (int l = 0; l < 2; l++) begin
          cross_a[2 + 2 * l][k][2 * j] = h_re[a][l];
          cross_b[2 + 2 * l][k][2 * j] = r_re[a];
          cross_a[2 + 2 * l][k][2 * j + 1] = h_im[a][l];
          cross_b[2 + 2 * l][k][2 * j + 1] = r_im[a];
          cross_a[3 + 2 * l][k][2 * j] = h_re[a][l];
          cross_b[3 + 2 * l][k][2 * j] = r_im[a];
          cross_a[3 + 2 * l][k][2 * j + 1] = h_im[a][l];
          cross_b[3 + 2 * l][k][2 * j + 1] = r_re[a];
        end
      end
    end
    for (int v = 0; v < 2; v++) begin
      for (int k = 0; k < 2; k++) begin
        square_b[v][k] = '{default: '0};
      end
    end
    square_zero = '{default: '0};
    cross_zero = '{default: '0};
  end

  rls_mac #(
    .VALUES(2), .STEPS(2), .TERMS(4), .UNITS(SQUARE_UNITS), .A_WIDTH(16), .B_WIDTH(16),
    .SUM_WIDTH(36), .SHIFT(10), .OUT_WIDTH(18), .MULTIPLY(1), .II(II), .START(T_GZ % II), .ADDEND(1'b0),
    .SQUARE(1'b1)
  ) u_gram_square (
    .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_GZ +: square_latency(SQUARE_UNITS)]),
    .a(square_a), .b(square_b), .addend(square_zero), .result(gram_diagonal),
    .extra_active('0), .extra_a('{default: '0}), .extra_b('{default: '0}), .extra_result()
  );

  rls_mac #(
    .VALUES(6), .STEPS(2), .TERMS(4), .UNITS(GZ_UNITS), .A_WIDTH(16), .B_WIDTH(16), .SPLIT(8),
    .SUM_WIDTH(36), .SHIFT(10), .LATE_SHIFT(7), .LATE_FROM(2), .OUT_WIDTH(18),
    .NEGATE(24'hA0A0A0), .II(II), .START(T_GZ % II), .ADDEND(1'b0)
  ) u_gram_match (
    .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_GZ +: mac_latency(6, 2, GZ_UNITS)]),
    .a(cross_a), .b(cross_b), .addend(cross_zero), .result(off_diagonal),
    .extra_active('0), .extra_a('{default: '0}), .extra_b('{default: '0}), .extra_result()
  );

  assign gz = '{gram_diagonal[0], gram_diagonal[1], off_diagonal[0], off_diagonal[1], off_diagonal[2], off_diagonal[3], off_diagonal[4], off_diagonal[5]};

  // DIVISOR
  // Rank 1 takes d = 4 g00 as g00 * 2**14 >>> 12.
  logic               det_rank2;
  logic signed [17:0] det_a [1][1][3];
  logic signed [17:0] det_b [1][1][3];
  logic signed [37:0] det_zero [1];
  logic signed [23:0] divisor [1];

  assign det_rank2 = info[T_DET][2];

  always_comb begin
    det_a[0][0] = '{gz[0], gz[2], gz[3]};
    det_b[0][0] = '{gz[1], gz[2], gz[3]};
    if (!det_rank2) begin
      det_a[0][0] = '{gz[0], 18'sd0, 18'sd0};
      det_b[0][0] = '{18'sd16384, 18'sd0, 18'sd0};
    end
    det_zero = '{default: '0};
  end

  // The divisor runs on the numerator's unit when the plan finds a free
  // phase for it there (see NUMERATORS).
  logic signed [23:0] divisor_shared;

  if (SHARE_DET) begin : g_divisor_shared
    assign divisor[0] = divisor_shared;
  end else begin : g_divisor
    rls_mac #(
      .VALUES(1), .STEPS(1), .TERMS(3), .UNITS(1), .A_WIDTH(18), .B_WIDTH(18), .SPLIT(9),
      .SUM_WIDTH(38), .SHIFT(12), .OUT_WIDTH(24), .NEGATE(3'b110), .MULTIPLY(1), .SUM_STAGE(1'b1), .II(II),
      .START(T_DET % II), .ADDEND(1'b0)
    ) u_divisor (
      .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_DET +: 4]), .a(det_a), .b(det_b),
      .addend(det_zero), .result(divisor),
      .extra_active('0), .extra_a('{default: '0}), .extra_b('{default: '0}), .extra_result()
    );
  end

  // FIRST RECIPROCAL
  logic [15:0] quotient1;
  logic [4:0]  leading1;

  rls_reciprocal #(.HOLD(!MERGE_QUOTIENT)) u_recip1 (
    .clk, .active(stage_valid[T_RECIP1 +: RECIP_LATENCY]), .divisor(divisor[0]),
    .quotient(quotient1), .leading(leading1)
  );

  // NUMERATORS
  // n0 = g11 z0 - g01 z1 and n1 = g00 z1 - conj(g01) z0. Rank 1 takes
  // n0 = 4 z0 and n1 = 0 through the same products.
  logic [71:0]        gram_flat;
  logic [71:0]        gram_n;
  logic signed [17:0] g00_n;
  logic signed [17:0] g11_n;
  logic signed [17:0] g01_re_n;
  logic signed [17:0] g01_im_n;
  logic signed [17:0] z0_re;
  logic signed [17:0] z0_im;
  logic signed [17:0] z1_re;
  logic signed [17:0] z1_im;
  logic               n_rank2;
  logic signed [17:0] n_a [4][1][3];
  logic signed [17:0] n_b [4][1][3];
  logic signed [37:0] n_zero [4];
  logic signed [23:0] numerator [4];   // n0 re, n0 im, n1 re, n1 im

  assign gram_flat = {gz[0], gz[1], gz[2], gz[3]};

  rls_carry #(
    .WIDTH(72), .II(II), .SOURCE(PLAN.r_g), .SPAN(PLAN.g_end - PLAN.r_g + 1), .FIRST(T_N),
    .LAST(T_N + N_CYCLES - 1), .STAGES(STAGES)
  ) u_gram_n (.clk, .reset_active, .scan_en, .stage_valid, .d(gram_flat), .q(gram_n));

  assign {g00_n, g11_n, g01_re_n, g01_im_n} = gram_n;
  assign {z0_re, z0_im, z1_re, z1_im} = {gz[4], gz[5], gz[6], gz[7]};
  assign n_rank2 = info_over(stage_valid, info, T_N, N_CYCLES)[2];

  always_comb begin
    if (n_rank2) begin
      n_a[0][0] = '{g11_n, g01_re_n, g01_im_n};
      n_b[0][0] = '{z0_re, z1_re, z1_im};
      n_a[1][0] = '{g11_n, g01_re_n, g01_im_n};
      n_b[1][0] = '{z0_im, z1_im, z1_re};
      n_a[2][0] = '{g00_n, g01_re_n, g01_im_n};
      n_b[2][0] = '{z1_re, z0_re, z0_im};
      n_a[3][0] = '{g00_n, g01_re_n, g01_im_n};
      n_b[3][0] = '{z1_im, z0_im, z0_re};
    end else begin
      n_a[0][0] = '{18'sd16384, 18'sd0, 18'sd0};
      n_b[0][0] = '{z0_re, 18'sd0, 18'sd0};
      n_a[1][0] = '{18'sd16384, 18'sd0, 18'sd0};
      n_b[1][0] = '{z0_im, 18'sd0, 18'sd0};
      n_a[2][0] = '{default: '0};
      n_b[2][0] = '{default: '0};
      n_a[3][0] = '{default: '0};
      n_b[3][0] = '{default: '0};
    end
    n_zero = '{default: '0};
  end

  rls_mac #(
    .VALUES(4), .STEPS(1), .TERMS(3), .UNITS(N_UNITS), .A_WIDTH(18), .B_WIDTH(18), .SPLIT(9),
    .SUM_WIDTH(38), .SHIFT(12), .OUT_WIDTH(24), .NEGATE(12'h5B2), .SUM_STAGE(1'b1), .CLAMP_AFTER(1'b1), .II(II),
    .START(T_N % II), .ADDEND(1'b0), .EXTRA(SHARE_DET), .EXTRA_START(T_DET % II), .EXTRA_NEGATE(3'b110)
  ) u_numerator (
    .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_N +: mac_latency(4, 1, N_UNITS) + 1]), .a(n_a),
    .b(n_b), .addend(n_zero), .result(numerator),
    .extra_active(stage_valid[T_DET +: mac_multiply(4, 1, N_UNITS) + 3]), .extra_a(det_a[0][0]),
    .extra_b(det_b[0][0]), .extra_result(divisor_shared)
  );

  // EQUALISER
  logic [95:0]        numerator_flat;
  logic [95:0]        numerator_carry;
  logic signed [23:0] numerator_xe [4];
  logic signed [15:0] equalised [4];

  assign numerator_flat = {numerator[3], numerator[2], numerator[1], numerator[0]};

  rls_carry #(
    .WIDTH(96), .II(II), .SOURCE(XE_SOURCE), .SPAN(PLAN.n_end - XE_SOURCE + 1), .FIRST(XE_READ),
    .LAST(XE_READ + XE_CYCLES - 1), .STAGES(STAGES)
  ) u_numerator_xe (.clk, .reset_active, .scan_en, .stage_valid, .d(numerator_flat), .q(numerator_carry));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      numerator_xe[k] = numerator_carry[24 * k +: 24];
    end
  end

  // The equaliser and the gain share one set of units when their phases
  // on the grid differ (see GAIN).
  if (!SHARE_SCALE) begin : g_equalise
    logic signed [15:0] unused [4];

    rls_scale #(
      .OPS(4), .UNITS(XE_UNITS), .BASE_A(21), .OUT_A(16), .EARLY(1'b1), .II(II), .START_A(T_XE % II)
    ) u_equalise (
      .clk, .reset_active, .scan_en, .grid,
      .active_a(stage_valid[T_XE +: scale_latency(XE_UNITS)]), .value_a(numerator_xe),
      .quotient_a(quotient1), .leading_a(leading1), .result_a(equalised),
      .active_b('0), .value_b('{default: '0}), .quotient_b('0), .leading_b('0), .result_b(unused)
    );
  end

  // SLICER
  logic signed [4:0]  level [4];     // x0 re, x0 im, x1 re, x1 im
  logic signed [13:0] point [4];
  logic signed [4:0]  level_q [4];
  logic signed [13:0] x_q [4];

  for (genvar k = 0; k < 4; k++) begin : g_slice
    rls_slicer u_slicer (
      .value(equalised[k]), .modulation(info[T_SLICE][1:0]), .enable(k < 2 || info[T_SLICE][2]),
      .level(level[k]), .point(point[k])
    );
  end

  logic slice_clk;

  ipt_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (stage_valid[T_SLICE]),
    .reset_active(reset_active),
    .scan_en     (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    level_q <= level;
    x_q <= point;
  end

  // P TIMES POINT SCALE
  // u = P x is formed as (P c_q) * level, so the gain numerator needs only
  // 5-bit products.
  logic [95:0]        p_flat_pcq;
  logic [1:0]         pcq_modulation;
  logic signed [12:0] point_scale;
  logic signed [23:0] pcq_a [4][1][1];
  logic signed [12:0] pcq_b [4][1][1];
  logic signed [36:0] pcq_zero [4];
  logic signed [36:0] pcq [4];        // p00, p11, p01 re, p01 im

  rls_carry #(
    .WIDTH(96), .II(II), .SOURCE(1), .FIRST(T_PCQ), .LAST(T_PCQ + 3), .STAGES(STAGES)
  ) u_p_pcq (.clk, .reset_active, .scan_en, .stage_valid, .d(state_q[351:256]), .q(p_flat_pcq));

  assign pcq_modulation = info_over(stage_valid, info, T_PCQ, 4)[1:0];

  always_comb begin
    case (pcq_modulation)
      2'd0: point_scale = 13'sd2896;
      2'd1: point_scale = 13'sd1295;
      2'd2: point_scale = 13'sd632;
      default: point_scale = 13'sd314;
    endcase
    for (int k = 0; k < 4; k++) begin
      pcq_a[k][0][0] = p_flat_pcq[24 * k +: 24];
      pcq_b[k][0][0] = point_scale;
    end
    pcq_zero = '{default: '0};
  end

  rls_mac #(
    .VALUES(4), .STEPS(1), .TERMS(1), .UNITS(1), .A_WIDTH(24), .B_WIDTH(13), .SPLIT(6),
    .SUM_WIDTH(37), .OUT_WIDTH(37), .II(II), .START(T_PCQ % II), .ADDEND(1'b0)
  ) u_pcq (
    .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_PCQ +: mac_latency(4, 1, 1)]), .a(pcq_a), .b(pcq_b),
    .addend(pcq_zero), .result(pcq),
    .extra_active('0), .extra_a('{default: '0}), .extra_b('{default: '0}), .extra_result()
  );

  // GAIN NUMERATOR
  // u0 = p00 x0 + p01 x1, u1 = conj(p01) x0 + p11 x1
  logic signed [36:0] u_a [4][1][3];
  logic signed [4:0]  u_b [4][1][3];
  logic signed [43:0] u_zero [4];
  logic signed [23:0] u [4];          // u0 re, u0 im, u1 re, u1 im

  always_comb begin
    u_a[0][0] = '{pcq[0], pcq[2], pcq[3]};
    u_b[0][0] = '{level_q[0], level_q[2], level_q[3]};
    u_a[1][0] = '{pcq[0], pcq[2], pcq[3]};
    u_b[1][0] = '{level_q[1], level_q[3], level_q[2]};
    u_a[2][0] = '{pcq[2], pcq[3], pcq[1]};
    u_b[2][0] = '{level_q[0], level_q[1], level_q[2]};
    u_a[3][0] = '{pcq[2], pcq[3], pcq[1]};
    u_b[3][0] = '{level_q[1], level_q[0], level_q[3]};
    u_zero = '{default: '0};
  end

  rls_mac #(
    .VALUES(4), .STEPS(1), .TERMS(3), .UNITS(U_UNITS), .A_WIDTH(37), .B_WIDTH(5),
    .SUM_WIDTH(44), .SHIFT(12), .OUT_WIDTH(24), .NEGATE(12'h404), .II(II), .START(T_U % II), .ADDEND(1'b0)
  ) u_gain_numerator (
    .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_U +: mac_latency(4, 1, U_UNITS)]), .a(u_a), .b(u_b),
    .addend(u_zero), .result(u),
    .extra_active('0), .extra_a('{default: '0}), .extra_b('{default: '0}), .extra_result()
  );

  // ALPHA
  // alpha = sat(lambda + (x . u) >>> 12), with lambda added before the
  // shift as lambda * 2**12, which gives the same floor.
  logic [15:0]        lambda_alpha;
  logic signed [23:0] alpha_a [1][ALPHA_STEPS][ALPHA_TERMS];
  logic signed [13:0] alpha_b [1][ALPHA_STEPS][ALPHA_TERMS];
  logic signed [40:0] alpha_addend [1];
  logic signed [23:0] alpha [1];

  rls_carry #(
    .WIDTH(16), .II(II), .SOURCE(1), .FIRST(T_ALPHA + mac_multiply(1, ALPHA_STEPS, 1)),
    .LAST(T_ALPHA + mac_multiply(1, ALPHA_STEPS, 1)), .STAGES(STAGES)
  ) u_lambda (.clk, .reset_active, .scan_en, .stage_valid, .d(lambda_q), .q(lambda_alpha));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      alpha_a[0][k / ALPHA_TERMS][k % ALPHA_TERMS] = u[k];
      alpha_b[0][k / ALPHA_TERMS][k % ALPHA_TERMS] = x_q[k];
    end
    alpha_addend[0] = 41'({1'b0, lambda_alpha}) <<< 12;
  end

  rls_mac #(
    .VALUES(1), .STEPS(ALPHA_STEPS), .TERMS(ALPHA_TERMS), .UNITS(1), .A_WIDTH(24), .B_WIDTH(14), .SPLIT(7),
    .SUM_WIDTH(41), .SHIFT(12), .OUT_WIDTH(24), .II(II), .START(T_ALPHA % II)
  ) u_alpha (
    .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_ALPHA +: mac_latency(1, ALPHA_STEPS, 1)]), .a(alpha_a), .b(alpha_b),
    .addend(alpha_addend), .result(alpha),
    .extra_active('0), .extra_a('{default: '0}), .extra_b('{default: '0}), .extra_result()
  );

  // SECOND RECIPROCAL
  logic [15:0] quotient2;
  logic [4:0]  leading2;

  rls_reciprocal #(.HOLD(!MERGE_QUOTIENT)) u_recip2 (
    .clk, .active(stage_valid[T_RECIP2 +: RECIP_LATENCY]), .divisor(alpha[0]),
    .quotient(quotient2), .leading(leading2)
  );

  // GAIN
  localparam int U_K_PASS = carry_pass(PLAN.r_u, PLAN.u_end - PLAN.r_u + 1, K_READ, K_READ + K_CYCLES - 1);
  localparam int U_T_SOURCE = U_K_PASS ? PLAN.r_u : K_READ;
  localparam int U_T_SPAN = U_K_PASS ? PLAN.u_end - PLAN.r_u + 1 : II;

  logic [95:0]        u_flat;
  logic [95:0]        u_carry_k;
  logic [95:0]        u_carry_t;
  logic signed [23:0] u_k [4];
  logic signed [23:0] u_t [4];
  logic signed [17:0] gain [4];       // k0 re, k0 im, k1 re, k1 im

  assign u_flat = {u[3], u[2], u[1], u[0]};

  rls_carry #(
    .WIDTH(96), .II(II), .SOURCE(PLAN.r_u), .SPAN(PLAN.u_end - PLAN.r_u + 1), .FIRST(K_READ),
    .LAST(K_READ + K_CYCLES - 1), .STAGES(STAGES)
  ) u_u_k (.clk, .reset_active, .scan_en, .stage_valid, .d(u_flat), .q(u_carry_k));

  rls_carry #(
    .WIDTH(96), .II(II), .SOURCE(U_T_SOURCE), .SPAN(U_T_SPAN), .FIRST(T_T),
    .LAST(T_T + T_CYCLES - 1), .STAGES(STAGES)
  ) u_u_t (.clk, .reset_active, .scan_en, .stage_valid, .d(u_carry_k), .q(u_carry_t));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      u_k[k] = u_carry_k[24 * k +: 24];
      u_t[k] = u_carry_t[24 * k +: 24];
    end
  end

  if (SHARE_SCALE) begin : g_shared_scale
    logic [15:0] quotient_a;
    logic [4:0]  leading_a;
    logic [15:0] quotient_b;
    logic [4:0]  leading_b;

    if (MERGE_QUOTIENT) begin : g_merged
      logic        quotient_clk;
      logic [20:0] merged;

      ipt_clock_gate u_quotient_gate (
        .clk         (clk),
        .enable      (stage_valid[RECIP1_LAST] || stage_valid[RECIP2_LAST]),
        .reset_active(reset_active),
        .scan_en     (scan_en),
        .gated_clk   (quotient_clk)
      );

      always_ff @(posedge quotient_clk) begin
        merged <= stage_valid[RECIP1_LAST] ? {leading1, quotient1} : {leading2, quotient2};
      end

      assign {leading_a, quotient_a} = merged;
      assign {leading_b, quotient_b} = merged;
    end else begin : g_apart
      assign {leading_a, quotient_a} = {leading1, quotient1};
      assign {leading_b, quotient_b} = {leading2, quotient2};
    end

    rls_scale #(
      .OPS(4), .UNITS(XE_UNITS), .JOBS(2), .BASE_A(21), .BASE_B(19), .OUT_A(16), .OUT_B(18), .EARLY(1'b1), .II(II),
      .START_A(T_XE % II), .START_B(T_K % II)
    ) u_equalise_gain (
      .clk, .reset_active, .scan_en, .grid,
      .active_a(stage_valid[T_XE +: scale_latency(XE_UNITS)]), .value_a(numerator_xe),
      .quotient_a, .leading_a, .result_a(equalised),
      .active_b(stage_valid[T_K +: scale_latency(K_UNITS)]), .value_b(u_k),
      .quotient_b, .leading_b, .result_b(gain)
    );
  end else begin : g_gain
    logic signed [15:0] unused [4];

    rls_scale #(
      .OPS(4), .UNITS(K_UNITS), .BASE_A(19), .OUT_A(18), .EARLY(1'b1), .II(II), .START_A(T_K % II)
    ) u_gain (
      .clk, .reset_active, .scan_en, .grid,
      .active_a(stage_valid[T_K +: scale_latency(K_UNITS)]), .value_a(u_k),
      .quotient_a(quotient2), .leading_a(leading2), .result_a(gain),
      .active_b('0), .value_b('{default: '0}), .quotient_b('0), .leading_b('0), .result_b(unused)
    );
  end

  // Gains as read by the updates of P and H
  logic [71:0]        gain_flat;
  logic [71:0]        gain_carry_t;
  logic [71:0]        gain_carry_h;
  logic signed [17:0] gain_t [4];
  logic signed [17:0] gain_h [4];

  assign gain_flat = {gain[3], gain[2], gain[1], gain[0]};

  rls_carry #(
    .WIDTH(72), .II(II), .SOURCE(PLAN.r_k), .SPAN(PLAN.k_end - PLAN.r_k + 1), .FIRST(T_T),
    .LAST(T_T + T_CYCLES - 1), .STAGES(STAGES)
  ) u_gain_t (.clk, .reset_active, .scan_en, .stage_valid, .d(gain_flat), .q(gain_carry_t));
  rls_carry #(
    .WIDTH(72), .II(II), .SOURCE(PLAN.r_k), .SPAN(PLAN.k_end - PLAN.r_k + 1), .FIRST(T_H),
    .LAST(T_H + H_CYCLES - 1), .STAGES(STAGES)
  ) u_gain_h (.clk, .reset_active, .scan_en, .stage_valid, .d(gain_flat), .q(gain_carry_h));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      gain_t[k] = gain_carry_t[18 * k +: 18];
      gain_h[k] = gain_carry_h[18 * k +: 18];
    end
  end

  // P UPDATE
  // t = p - (k . u) >>> 14 is taken as (p * 2**14 + 2**14 - 1 - k . u) >>> 14,
  // which is the same value. Kept entries (void, or p11 and p01 of rank 1)
  // get zero products and a unit scale, so they leave unchanged.
  localparam int P_T_PASS = carry_pass(1, II, T_PCQ, T_PCQ + 3);
  localparam int P_T_SOURCE = P_T_PASS ? 1 : T_PCQ;

  logic [95:0]        p_flat_t;
  logic [3:0]         t_info;
  logic [3:0]         ps_info;
  logic signed [23:0] t_a [4][1][2];
  logic signed [17:0] t_b [4][1][2];
  logic signed [43:0] t_addend [4];
  logic signed [29:0] t_value [4];    // t00, t11, t01 re, t01 im

  rls_carry #(
    .WIDTH(96), .II(II), .SOURCE(P_T_SOURCE), .FIRST(T_T + T_MULTIPLY),
    .LAST(T_T + T_MULTIPLY + T_CYCLES - 1), .STAGES(STAGES)
  ) u_p_t (.clk, .reset_active, .scan_en, .stage_valid, .d(p_flat_pcq), .q(p_flat_t));

  assign t_info = info_over(stage_valid, info, T_T, T_CYCLES);
  assign ps_info = info_over(stage_valid, info, T_PS, T_CYCLES);

  always_comb begin
    t_a[0][0] = '{u_t[0], u_t[1]};
    t_b[0][0] = '{gain_t[0], gain_t[1]};
    t_a[1][0] = '{u_t[2], u_t[3]};
    t_b[1][0] = '{gain_t[2], gain_t[3]};
    t_a[2][0] = '{u_t[2], u_t[3]};
    t_b[2][0] = '{gain_t[0], gain_t[1]};
    t_a[3][0] = '{u_t[2], u_t[3]};
    t_b[3][0] = '{gain_t[1], gain_t[0]};
    for (int k = 0; k < 4; k++) begin
      if (t_info[3] || (k > 0 && !t_info[2])) begin
        t_a[k][0] = '{24'sd0, 24'sd0};
      end
      t_addend[k] = (44'(signed'(p_flat_t[24 * k +: 24])) <<< 14) + 44'sd16383;
    end
  end

  rls_mac #(
    .VALUES(4), .STEPS(1), .TERMS(2), .UNITS(T_UNITS), .A_WIDTH(24), .B_WIDTH(18), .SPLIT(9),
    .SUM_WIDTH(44), .SHIFT(14), .OUT_WIDTH(30), .NEGATE(8'h7F), .II(II), .START(T_T % II)
  ) u_p_gain (
    .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_T +: mac_latency(4, 1, T_UNITS)]), .a(t_a), .b(t_b),
    .addend(t_addend), .result(t_value),
    .extra_active('0), .extra_a('{default: '0}), .extra_b('{default: '0}), .extra_result()
  );

  // p = sat((t * lambda_inv) >>> 15, 24), with a scale of 2**15 for kept entries
  logic [15:0]        lambda_inv_p;
  logic signed [29:0] ps_a [4][1][1];
  logic signed [16:0] ps_b [4][1][1];
  logic signed [47:0] ps_zero [4];
  logic signed [23:0] p_new [4];

  rls_carry #(
    .WIDTH(16), .II(II), .SOURCE(1), .FIRST(T_PS), .LAST(T_PS + T_CYCLES - 1), .STAGES(STAGES)
  ) u_lambda_inv (.clk, .reset_active, .scan_en, .stage_valid, .d(lambda_inv_q), .q(lambda_inv_p));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ps_a[k][0][0] = t_value[k];
      if (ps_info[3] || (k > 0 && !ps_info[2])) begin
        ps_b[k][0][0] = 17'sd32768;
      end else begin
        ps_b[k][0][0] = signed'({1'b0, lambda_inv_p});
      end
    end
    ps_zero = '{default: '0};
  end

  rls_mac #(
    .VALUES(4), .STEPS(1), .TERMS(1), .UNITS(T_UNITS), .A_WIDTH(30), .B_WIDTH(17), .SPLIT(8),
    .SUM_WIDTH(48), .SHIFT(15), .OUT_WIDTH(24), .II(II), .START(T_PS % II), .ADDEND(1'b0)
  ) u_p_scale (
    .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_PS +: mac_latency(4, 1, T_UNITS)]), .a(ps_a), .b(ps_b),
    .addend(ps_zero), .result(p_new),
    .extra_active('0), .extra_a('{default: '0}), .extra_b('{default: '0}), .extra_result()
  );

  // STATE CARRIES
  localparam int H_H_PASS = carry_pass(1, II, T_E, T_E + E_CYCLES - 1);
  localparam int H_H_SOURCE = H_H_PASS ? 1 : T_E;

  logic [255:0] h_flat_e;
  logic [255:0] h_flat_h;
  logic [127:0] r_flat_e;
  logic [31:0]  metric_pw;

  rls_carry #(
    .WIDTH(256), .II(II), .SOURCE(1), .FIRST(T_E), .LAST(T_E + E_CYCLES - 1), .STAGES(STAGES)
  ) u_h_e (.clk, .reset_active, .scan_en, .stage_valid, .d(state_q[255:0]), .q(h_flat_e));
  rls_carry #(
    .WIDTH(256), .II(II), .SOURCE(H_H_SOURCE), .FIRST(T_H + H_MULTIPLY),
    .LAST(T_H + H_MULTIPLY + H_CYCLES - 1), .STAGES(STAGES)
  ) u_h_h (.clk, .reset_active, .scan_en, .stage_valid, .d(h_flat_e), .q(h_flat_h));
  rls_carry #(
    .WIDTH(128), .II(II), .SOURCE(1), .FIRST(T_ES + E_MULTIPLY), .LAST(T_ES + E_MULTIPLY + E_CYCLES - 1),
    .STAGES(STAGES)
  ) u_r_e (.clk, .reset_active, .scan_en, .stage_valid, .d(r_q), .q(r_flat_e));
  rls_carry #(
    .WIDTH(32), .II(II), .SOURCE(1), .FIRST(T_PW + 1), .LAST(T_PW + 1), .STAGES(STAGES)
  ) u_metric (.clk, .reset_active, .scan_en, .stage_valid, .d(metric_q), .q(metric_pw));

  // ERROR
  // Every x is level * c_q, so H x is formed as c_q times the sum of
  // H * level, whose products are only 5 bits deep. Then
  // e = sat(r - (c_q s) >>> 15, 16) is taken as
  // (r * 2**15 + 2**15 - 1 - c_q s) >>> 15. Value 2a + part is the re or im
  // part for antenna a.
  logic [19:0]        level_flat;
  logic [19:0]        level_carry;
  logic signed [4:0]  level_e [4];
  logic signed [15:0] h_e_re [4][2];
  logic signed [15:0] h_e_im [4][2];
  logic signed [15:0] e_a [8][1][4];
  logic signed [4:0]  e_b [8][1][4];
  logic signed [22:0] e_zero [8];
  logic signed [22:0] level_sum [8];

  assign level_flat = {level_q[3], level_q[2], level_q[1], level_q[0]};

  rls_carry #(
    .WIDTH(20), .II(II), .SOURCE(PLAN.r_sl), .FIRST(T_E), .LAST(T_E + E_CYCLES - 1), .STAGES(STAGES)
  ) u_level_e (.clk, .reset_active, .scan_en, .stage_valid, .d(level_flat), .q(level_carry));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level_e[k] = level_carry[5 * k +: 5];
    end
    for (int a = 0; a < 4; a++) begin
      for (int l = 0; l < 2; l++) begin
        h_e_re[a][l] = h_flat_e[32 * (2 * a + l) +: 16];
        h_e_im[a][l] = h_flat_e[32 * (2 * a + l) + 16 +: 16];
      end
      e_a[2 * a][0] = '{h_e_re[a][0], h_e_im[a][0], h_e_re[a][1], h_e_im[a][1]};
      e_b[2 * a][0] = '{level_e[0], level_e[1], level_e[2], level_e[3]};
      e_a[2 * a + 1][0] = '{h_e_re[a][0], h_e_im[a][0], h_e_re[a][1], h_e_im[a][1]};
      e_b[2 * a + 1][0] = '{level_e[1], level_e[0], level_e[3], level_e[2]};
    end
    e_zero = '{default: '0};
  end

  rls_mac #(
    .VALUES(8), .STEPS(1), .TERMS(4), .UNITS(E_UNITS), .A_WIDTH(16), .B_WIDTH(5),
    .SUM_WIDTH(23), .OUT_WIDTH(23), .NEGATE(32'h0A0A_0A0A), .II(II), .START(T_E % II), .ADDEND(1'b0)
  ) u_level_sum (
    .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_E +: mac_latency(8, 1, E_UNITS)]), .a(e_a), .b(e_b),
    .addend(e_zero), .result(level_sum),
    .extra_active('0), .extra_a('{default: '0}), .extra_b('{default: '0}), .extra_result()
  );

  logic [1:0]         e_modulation;
  logic signed [12:0] e_point_scale;
  logic signed [22:0] es_a [8][1][1];
  logic signed [12:0] es_b [8][1][1];
  logic signed [39:0] e_addend [8];
  logic signed [15:0] e_value [8];

  assign e_modulation = info_over(stage_valid, info, T_ES, E_CYCLES)[1:0];

  always_comb begin
    case (e_modulation)
      2'd0: e_point_scale = 13'sd2896;
      2'd1: e_point_scale = 13'sd1295;
      2'd2: e_point_scale = 13'sd632;
      default: e_point_scale = 13'sd314;
    endcase
    for (int k = 0; k < 8; k++) begin
      es_a[k][0][0] = level_sum[k];
      es_b[k][0][0] = e_point_scale;
      e_addend[k] = (40'(signed'(r_flat_e[16 * k +: 16])) <<< 15) + 40'sd32767;
    end
  end

  rls_mac #(
    .VALUES(8), .STEPS(1), .TERMS(1), .UNITS(E_UNITS), .A_WIDTH(23), .B_WIDTH(13), .SPLIT(6),
    .SUM_WIDTH(40), .SHIFT(15), .OUT_WIDTH(16), .NEGATE(8'hFF), .II(II), .START(T_ES % II)
  ) u_error (
    .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_ES +: mac_latency(8, 1, E_UNITS)]), .a(es_a), .b(es_b),
    .addend(e_addend), .result(e_value),
    .extra_active('0), .extra_a('{default: '0}), .extra_b('{default: '0}), .extra_result()
  );

  logic [127:0]       e_flat;
  logic [127:0]       e_carry_h;
  logic [127:0]       e_carry_pw;
  logic signed [15:0] e_h [8];        // antenna a at 2a (re) and 2a + 1 (im)
  logic signed [15:0] e_pw [8];

  assign e_flat = {e_value[7], e_value[6], e_value[5], e_value[4], e_value[3], e_value[2], e_value[1], e_value[0]};

  rls_carry #(
    .WIDTH(128), .II(II), .SOURCE(PLAN.r_e), .SPAN(PLAN.e_end - PLAN.r_e + 1), .FIRST(T_H),
    .LAST(T_H + H_CYCLES - 1), .STAGES(STAGES)
  ) u_e_h (.clk, .reset_active, .scan_en, .stage_valid, .d(e_flat), .q(e_carry_h));
  rls_carry #(
    .WIDTH(128), .II(II), .SOURCE(PLAN.r_e), .SPAN(PLAN.e_end - PLAN.r_e + 1), .FIRST(T_PW),
    .LAST(T_PW + 3), .STAGES(STAGES)
  ) u_e_pw (.clk, .reset_active, .scan_en, .stage_valid, .d(e_flat), .q(e_carry_pw));

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      e_h[k] = e_carry_h[16 * k +: 16];
      e_pw[k] = e_carry_pw[16 * k +: 16];
    end
  end

  // METRIC
  // metric + (sum |e|^2) >>> 8 is taken as (metric * 2**8 + sum |e|^2) >>> 8.
  // A voided tone gets zero products.
  logic [3:0]         pw_info;
  logic signed [15:0] pw_a [1][4][2];
  logic signed [15:0] pw_b [1][4][2];
  logic signed [43:0] pw_addend [1];
  logic signed [35:0] power_sum [1];

  assign pw_info = info_over(stage_valid, info, T_PW, 4);

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      pw_a[0][a] = '{e_pw[2 * a], e_pw[2 * a + 1]};
      pw_b[0][a] = '{e_pw[2 * a], e_pw[2 * a + 1]};
      if (pw_info[3]) begin
        pw_a[0][a] = '{16'sd0, 16'sd0};
      end
    end
    pw_addend[0] = 44'({1'b0, metric_pw}) <<< 8;
  end

  rls_mac #(
    .VALUES(1), .STEPS(4), .TERMS(2), .UNITS(1), .A_WIDTH(16), .B_WIDTH(16),
    .SUM_WIDTH(44), .SHIFT(8), .OUT_WIDTH(36), .SQUARE(1'b1), .II(II), .START(T_PW % II)
  ) u_power (
    .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_PW +: mac_latency(1, 4, 1)]), .a(pw_a), .b(pw_b),
    .addend(pw_addend), .result(power_sum),
    .extra_active('0), .extra_a('{default: '0}), .extra_b('{default: '0}), .extra_result()
  );

  // CHANNEL UPDATE
  // Value 2n + part for n = 2a + l: re or im of H[a][l] + (e[a] conj(k[l])) >>> 11.
  logic [3:0]         h_info;
  logic signed [15:0] channel_a [16][1][2];
  logic signed [17:0] channel_b [16][1][2];
  logic signed [35:0] channel_addend [16];
  logic signed [15:0] h_new [16];

  assign h_info = info_over(stage_valid, info, T_H, H_CYCLES);

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int l = 0; l < 2; l++) begin
        int n;
        n = 2 * a + l;
        channel_a[2 * n][0] = '{e_h[2 * a], e_h[2 * a + 1]};
        channel_b[2 * n][0] = '{gain_h[2 * l], gain_h[2 * l + 1]};
        channel_a[2 * n + 1][0] = '{e_h[2 * a + 1], e_h[2 * a]};
        channel_b[2 * n + 1][0] = '{gain_h[2 * l], gain_h[2 * l + 1]};
        if (h_info[3] || (l == 1 && !h_info[2])) begin
          channel_a[2 * n][0] = '{16'sd0, 16'sd0};
          channel_a[2 * n + 1][0] = '{16'sd0, 16'sd0};
        end
      end
    end
    for (int k = 0; k < 16; k++) begin
      channel_addend[k] = 36'(signed'(h_flat_h[16 * k +: 16])) <<< 11;
    end
  end

  rls_mac #(
    .VALUES(16), .STEPS(1), .TERMS(2), .UNITS(H_UNITS), .A_WIDTH(16), .B_WIDTH(18), .SPLIT(9),
    .SUM_WIDTH(36), .SHIFT(11), .OUT_WIDTH(16), .NEGATE(32'h8888_8888), .II(II), .START(T_H % II)
  ) u_channel (
    .clk, .reset_active, .scan_en, .grid, .active(stage_valid[T_H +: mac_latency(16, 1, H_UNITS)]), .a(channel_a), .b(channel_b),
    .addend(channel_addend), .result(h_new),
    .extra_active('0), .extra_a('{default: '0}), .extra_b('{default: '0}), .extra_result()
  );

  // OUTPUT
  // Every result is held in its unit's result register over T_OUT, so the
  // outputs are taken from there. The metric sum is never negative, so only
  // its upper bound is clamped.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      out_state[16 * k +: 16] = h_new[k];
    end
    for (int k = 0; k < 4; k++) begin
      out_state[256 + 24 * k +: 24] = p_new[k];
    end
  end

  assign out_metric = (power_sum[0][35:32] != 4'd0) ? 32'hFFFF_FFFF : power_sum[0][31:0];
  assign out_hyp = info[T_OUT][2:0];
  assign out_valid = stage_valid[T_OUT];

  // CHECKS
  // Updates start only on the grid, and the plan must fit the bound.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!in_valid || issue_slot);
      assert (PLAN.ok != 0);
      assert (LATENCY <= LATENCY_BOUND);
    end
  end

endmodule
