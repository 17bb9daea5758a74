// Active and shadow hypothesis states of one lane with the issue and store multiplexers.
module state_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ISSUE
  input  logic         issue_load,
  input  logic         issue_bank,
  input  logic [2:0]   issue_hyp,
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
  input  logic         store_load,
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

  // WRITE REGISTER
  // Results and fill words share one register in front of the bank, so every
  // bank flop takes its data from it alone. A fill waits while a result
  // arrives.
  logic         write_valid;
  logic         write_fill;
  logic         write_init;
  logic         write_bank;
  logic [2:0]   write_hyp;
  logic [1:0]   write_word;
  logic [383:0] write_entry;
  logic [7:0]   pending;
  logic [7:0]   pending_bank;   // bank of each hypothesis in flight

  assign fill_grant = fill_valid & ~result_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_fill <= 1'b0;
      write_init <= 1'b0;
    end else begin
      write_valid <= result_valid;
      write_fill <= fill_grant & ~fill_init;
      write_init <= fill_grant & fill_init;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      write_hyp <= result_hyp;
      write_entry <= {result_metric, result_state};
    end else if (fill_grant) begin
      write_bank <= fill_bank;
      write_hyp <= fill_hyp;
      write_word <= fill_word;
      write_entry <= fill_init ? initial_entry : {3{fill_data}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      pending_bank <= '0;
    end else begin
      for (int h = 0; h < 8; h++) begin
        if (issue_load && issue_hyp == 3'(h)) begin
          pending[h] <= 1'b1;
          pending_bank[h] <= issue_bank;
        end else if (write_valid && write_hyp == 3'(h)) begin
          pending[h] <= 1'b0;
        end
      end
    end
  end

  assign bank_pending[0] = |(pending & ~pending_bank);
  assign bank_pending[1] = |(pending & pending_bank);

  // ENTRY WRITES
  // Every word of an entry has its own clock gate in place of a hold
  // multiplexer.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 8; h++) begin : g_hyp
      logic take_result;
      logic take_init;
      logic take_fill;

      assign take_result = write_valid && pending_bank[h] == 1'(b) && write_hyp == 3'(h);
      assign take_init = write_init && write_bank == 1'(b);
      assign take_fill = write_fill && write_bank == 1'(b) && write_hyp == 3'(h);

      for (genvar w = 0; w < 3; w++) begin : g_word
        logic         word_enable;
        logic         word_clk;
        logic [127:0] word;

        assign word_enable = take_result || take_init || (take_fill && write_word == 2'(w));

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
  always_ff @(posedge clk) begin
    if (issue_load) begin
      {issue_metric, issue_state} <= entry[issue_bank][issue_hyp];
    end
  end

  // STORE MULTIPLEXER
  always_ff @(posedge clk) begin
    if (store_load) begin
      for (int k = 0; k < 4; k++) begin
        store_data[k] <= entry[store_bank][2 * k + int'(store_j)][128 * store_word +: 128];
      end
    end
  end

endmodule
