// Active and shadow hypothesis states of one lane with the issue and store multiplexers.
module state_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ISSUE
  input  logic         issue_load,
  input  logic         issue_bank,
  input  logic [2:0]   issue_hyp,
  input  logic         issue_bank_next,
  input  logic [2:0]   issue_hyp_next,
  output logic [351:0] issue_state,
  output logic [31:0]  issue_metric,

  // RESULTS
  input  logic         result_valid,
  input  logic [2:0]   result_hyp,
  input  logic [351:0] result_state,
  input  logic [31:0]  result_metric,
  output logic [1:0]   bank_pending,

  // FILL FROM THE STATE SRAMS
  input  logic         fill_valid,
  input  logic         fill_init,   // all words of the bank take the initial state
  input  logic         fill_bank,
  input  logic [2:0]   fill_hyp,
  input  logic [1:0]   fill_word,
  input  logic [127:0] fill_data,
  output logic         fill_grant,
  input  logic [23:0]  p_init,

  // STORE TO THE STATE SRAMS
  input  logic         store_bank,
  input  logic         store_j,
  input  logic [1:0]   store_word,
  output logic [127:0] store_data [4]
);

  // One entry is {metric, P, H}, which is state words 2, 1 and 0 in order.
  logic [383:0] entry [2][8];

  // INITIAL STATE
  logic [383:0] initial_entry;

  always_comb begin
    initial_entry = '0;
    initial_entry[15:0] = 16'd2048;
    initial_entry[111:96] = 16'd2048;
    initial_entry[279:256] = p_init;
    initial_entry[303:280] = p_init;
  end

  // WRITE SOURCE
  // Results and fill words share one multiplexer in front of the bank. A
  // fill waits while a result arrives. Both sources leave flops (the RLS
  // output register and the fill capture), so the bank is written in the
  // cycle of the result without a register of its own.
  logic         write_fill;
  logic         write_init;
  logic [383:0] write_entry;
  logic [7:0]   pending;
  logic [7:0]   pending_bank;   // bank of each hypothesis in flight

  assign fill_grant = fill_valid & ~result_valid;
  assign write_fill = fill_grant & ~fill_init;
  assign write_init = fill_grant & fill_init;

  always_comb begin
    if (result_valid) begin
      write_entry = {result_metric, result_state};
    end else if (fill_init) begin
      write_entry = initial_entry;
    end else begin
      write_entry = {3{fill_data}};
    end
  end

  // The per-bank summary is registered from the next values of the pending
  // bits, so the swap engine reads it from a flop in the same cycle as before.
  logic [7:0] pending_next;
  logic [7:0] pending_bank_next;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      pending_next[h] = pending[h];
      pending_bank_next[h] = pending_bank[h];
      if (issue_load && issue_hyp == 3'(h)) begin
        pending_next[h] = 1'b1;
        pending_bank_next[h] = issue_bank;
      end else if (result_valid && result_hyp == 3'(h)) begin
        pending_next[h] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      pending_bank <= '0;
      bank_pending <= '0;
    end else begin
      pending <= pending_next;
      pending_bank <= pending_bank_next;
      bank_pending[0] <= |(pending_next & ~pending_bank_next);
      bank_pending[1] <= |(pending_next & pending_bank_next);
    end
  end

  // ENTRY WRITES
  // Every word of an entry has its own clock gate in place of a hold
  // multiplexer.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 8; h++) begin : g_hyp
      logic take_result;
      logic take_init;
      logic take_fill;

      assign take_result = result_valid && pending_bank[h] == 1'(b) && result_hyp == 3'(h);
      assign take_init = write_init && fill_bank == 1'(b);
      assign take_fill = write_fill && fill_bank == 1'(b) && fill_hyp == 3'(h);

      for (genvar w = 0; w < 3; w++) begin : g_word
        logic         word_enable;
        logic         word_clk;
        logic [127:0] word;

        assign word_enable = take_result || take_init || (take_fill && fill_word == 2'(w));

        ipt_clock_gate u_gate (
          .clk         (clk),
          .enable      (word_enable),
          .reset_active(rst),
          .scan_en     (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= write_entry[128 * w +: 128];
        end

        assign entry[b][h][128 * w +: 128] = word;
      end
    end
  end

  // ISSUE MULTIPLEXER
  // The entry select is registered one-hot from the sequencer's next values
  // and copied for every 64-bit slice to keep the fan-out of each select flop
  // at 64. The copies must survive synthesis, which keeps every register.
  localparam int SLICE = 64;
  localparam int SLICES = 384 / SLICE;

  logic [15:0] issue_select [SLICES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      issue_select[s] <= 16'(1) << {issue_bank_next, issue_hyp_next};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      assert (issue_select[0] == 16'(1) << {issue_bank, issue_hyp});
    end
  end

  logic issue_clk;

  ipt_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .reset_active(rst),
    .scan_en     (scan_en),
    .gated_clk   (issue_clk)
  );

  logic [383:0] issue_entry;

  always_comb begin
    issue_entry = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < 16; e++) begin
        issue_entry[SLICE * s +: SLICE] |= {SLICE{issue_select[s][e]}} & entry[e / 8][e % 8][SLICE * s +: SLICE];
      end
    end
  end

  always_ff @(posedge issue_clk) begin
    {issue_metric, issue_state} <= issue_entry;
  end

  // STORE MULTIPLEXER
  // The state store registers this word. Word 3 does not exist and gives
  // word 2.
  logic [383:0] store_entry [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      store_entry[k] = entry[store_bank][2 * k + int'(store_j)];
      case (store_word)
        2'd0: store_data[k] = store_entry[k][127:0];
        2'd1: store_data[k] = store_entry[k][255:128];
        default: store_data[k] = store_entry[k][383:256];
      endcase
    end
  end

endmodule
