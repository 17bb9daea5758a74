// Serving-signal cancellation of one tone, one antenna a cycle on two complex multipliers.
module cancel (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [255:0] tone,
  input  logic [127:0] soft_word,
  input  logic [1:0]   tone_in_word,
  input  logic         void_symbol,
  input  logic         head_pop,
  output logic         done,
  output logic [127:0] r
);

  // OPERANDS
  // The tone is read straight from the FIFO head register, which holds it
  // until the pop that follows done, so it is not copied here.
  logic [95:0]  y_all;
  logic [159:0] hs_all;
  logic [31:0]  s_pair;   // layer 0 in [15:0], layer 1 in [31:16]
  logic [31:0]  s_selected;

  assign y_all = tone[95:0];
  assign hs_all = tone[255:96];

  always_comb begin
    case (tone_in_word)
      2'd1: s_selected = soft_word[63:32];
      2'd2: s_selected = soft_word[95:64];
      2'd3: s_selected = soft_word[127:96];
      default: s_selected = soft_word[31:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      s_pair <= void_symbol ? 32'd0 : s_selected;
    end
  end

  // ANTENNA SEQUENCE
  logic [2:0] step;
  logic       running;
  logic [1:0] antenna;

  assign running = (step != 3'd0);
  assign antenna = 2'(step - 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else if (start) begin
      step <= 3'd1;
    end else if (running) begin
      step <= (step == 3'd4) ? 3'd0 : step + 3'd1;
    end
  end

  // OPERANDS OF ONE ANTENNA
  logic signed [9:0] hs_re [2];
  logic signed [9:0] hs_im [2];
  logic signed [7:0] s_re [2];
  logic signed [7:0] s_im [2];
  logic              operand_valid;
  logic [1:0]        operand_antenna;
  logic [9:0]        hs_re_selected [2];
  logic [9:0]        hs_im_selected [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      hs_re_selected[l] = hs_all[20 * l +: 10];
      hs_im_selected[l] = hs_all[20 * l + 10 +: 10];
      for (int a = 1; a < 4; a++) begin
        if (antenna == 2'(a)) begin
          hs_re_selected[l] = hs_all[20 * (2 * a + l) +: 10];
          hs_im_selected[l] = hs_all[20 * (2 * a + l) + 10 +: 10];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      hs_re[l] <= hs_re_selected[l];
      hs_im[l] <= hs_im_selected[l];
    end
    operand_antenna <= antenna;
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      s_re[l] = s_pair[16 * l +: 8];
      s_im[l] = s_pair[16 * l + 8 +: 8];
    end
  end

  // PARTIAL PRODUCTS
  // Each product is split at the nibble of the soft value, so a cycle holds a
  // 10 x 5 multiply and the next one the recombining add.
  logic signed [14:0] partial_high [2][4];   // by layer: rr, ii, ri, ir
  logic signed [14:0] partial_low [2][4];
  logic               partial_valid;
  logic [1:0]         partial_antenna;

  function automatic logic signed [14:0] high_part(input logic signed [9:0] h, input logic signed [7:0] v);
    logic signed [4:0] upper;
    upper = 5'(v >>> 4);
    return h * upper;
  endfunction

  function automatic logic signed [14:0] low_part(input logic signed [9:0] h, input logic [3:0] v);
    logic signed [4:0] lower;
    lower = {1'b0, v};
    return h * lower;
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      partial_high[l][0] <= high_part(hs_re[l], s_re[l]);
      partial_high[l][1] <= high_part(hs_im[l], s_im[l]);
      partial_high[l][2] <= high_part(hs_re[l], s_im[l]);
      partial_high[l][3] <= high_part(hs_im[l], s_re[l]);
      partial_low[l][0] <= low_part(hs_re[l], s_re[l][3:0]);
      partial_low[l][1] <= low_part(hs_im[l], s_im[l][3:0]);
      partial_low[l][2] <= low_part(hs_re[l], s_im[l][3:0]);
      partial_low[l][3] <= low_part(hs_im[l], s_re[l][3:0]);
    end
    partial_antenna <= operand_antenna;
  end

  // PRODUCTS
  logic signed [17:0] product [2][4];
  logic               product_valid;
  logic [1:0]         product_antenna;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 4; i++) begin
        product[l][i] <= (18'(partial_high[l][i]) <<< 4) + 18'(partial_low[l][i]);
      end
    end
    product_antenna <= partial_antenna;
  end

  // SERVING SIGNAL
  // The received value of the antenna is selected in this stage, so the
  // residual stage holds only the subtraction and the clamp.
  logic signed [19:0] c_re;
  logic signed [19:0] c_im;
  logic               c_valid;
  logic [1:0]         c_antenna;
  logic signed [11:0] y_re;
  logic signed [11:0] y_im;
  logic [11:0]        y_re_selected;
  logic [11:0]        y_im_selected;

  always_comb begin
    y_re_selected = y_all[11:0];
    y_im_selected = y_all[23:12];
    for (int a = 1; a < 4; a++) begin
      if (product_antenna == 2'(a)) begin
        y_re_selected = y_all[24 * a +: 12];
        y_im_selected = y_all[24 * a + 12 +: 12];
      end
    end
  end

  always_ff @(posedge clk) begin
    c_re <= 20'(product[0][0]) - 20'(product[0][1]) + 20'(product[1][0]) - 20'(product[1][1]);
    c_im <= 20'(product[0][2]) + 20'(product[0][3]) + 20'(product[1][2]) + 20'(product[1][3]);
    c_antenna <= product_antenna;
    y_re <= y_re_selected;
    y_im <= y_im_selected;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      c_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      operand_valid <= running;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      c_valid <= product_valid;
      done <= c_valid & (c_antenna == 2'd3);
    end
  end

  // The FIFO head must hold the tone from start until done.
  always_ff @(posedge clk) begin
    if (!rst && head_pop) begin
      assert (!start && !running && !operand_valid && !partial_valid && !product_valid && !c_valid);
    end
  end

  // RESIDUAL
  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [17:0] r_re_wide;
  logic signed [17:0] r_im_wide;

  assign r_re_wide = 18'(y_re) - 18'(c_re >>> 5);
  assign r_im_wide = 18'(y_im) - 18'(c_im >>> 5);

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (c_valid && c_antenna == 2'(a)) begin
        r[32 * a +: 16] <= saturate16(r_re_wide);
        r[32 * a + 16 +: 16] <= saturate16(r_im_wide);
      end
    end
  end

endmodule
