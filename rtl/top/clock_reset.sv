// Root clock gate of the core domain and the resets of all three domains.
module clock_reset (
  input  logic core_clk,
  input  logic dec_clk,
  input  logic core_rst_n,
  input  logic dec_rst_n,
  input  logic tap_trst_n,
  input  logic scan_en,
  input  logic work_pending,     // some unit behind the root gate has work
  input  logic head_reset,       // core_reset one cycle later, as the head takes it
  output logic root_clk,
  output logic root_open,        // the next core_clk edge reaches root_clk
  output logic core_reset,
  output logic core_started,     // core reset is over and the lanes have left it
  output logic dec_reset,
  output logic dec_core_reset,
  output logic tck_reset         // asynchronous, straight from tap_trst_n
);

  // CORE RESET
  logic       core_rst_n_sync;
  logic [4:0] release_count;

  ipt_sync u_core_rst_sync (
    .clk(core_clk),
    .d  (core_rst_n),
    .q  (core_rst_n_sync)
  );

  // The reset is held for 16 cycles after the synchroniser releases, and the
  // head waits 8 more before it accepts a beat, because the lanes leave reset
  // up to six cycles later through the head and spine registers.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      release_count <= '0;
      core_reset <= 1'b1;
      core_started <= 1'b0;
    end else if (!core_started) begin
      release_count <= release_count + 5'd1;
      if (release_count == 5'd15) begin
        core_reset <= 1'b0;
      end
      if (release_count == 5'd23) begin
        core_started <= 1'b1;
      end
    end
  end

  // ROOT GATE
  // work_pending gathers registered signals from the whole head and, through
  // one register a column, from the spine, so it is registered here before it
  // reaches the gate enable. The gate stays open for 21 cycles after the last
  // sign of work, so that pulses already in the spine registers reach their
  // destination. That is 15 cycles for the pulses themselves and 6 for the
  // registers that a sign of work passes from column 3 to this counter.
  logic       work_pending_q;
  logic [4:0] linger_count;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      work_pending_q <= 1'b1;
    end else begin
      work_pending_q <= work_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || work_pending_q) begin
      linger_count <= 5'd21;
      root_open <= 1'b1;
    end else if (linger_count != 5'd0) begin
      linger_count <= linger_count - 5'd1;
      root_open <= 1'b1;
    end else begin
      root_open <= 1'b0;
    end
  end

  // The gate opens for a reset one cycle late, with the head's copy of the
  // reset, so that no unit behind it sees an edge before its reset arrives.
  logic reset_open;

  always_ff @(posedge core_clk) begin
    reset_open <= core_reset;
  end

  ipt_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_open),
    .reset_active(reset_open),
    .scan_en     (scan_en),
    .gated_clk   (root_clk)
  );

  // DECODER RESETS
  logic dec_rst_n_sync;

  ipt_sync u_dec_rst_sync (
    .clk(dec_clk),
    .d  (dec_rst_n),
    .q  (dec_rst_n_sync)
  );

  assign dec_reset = ~dec_rst_n_sync;

  ipt_sync u_core_reset_to_dec (
    .clk(dec_clk),
    .d  (head_reset),
    .q  (dec_core_reset)
  );

  // TAP RESET
  // The TAP takes the pin without a synchroniser, since its registers reset
  // asynchronously.
  assign tck_reset = ~tap_trst_n;

endmodule
