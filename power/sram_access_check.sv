// Counts the cycles in which an SRAM is enabled without a write or a read whose data is taken.
module sram_access_check (
  input logic clk,
  input logic macro_ce,
  input logic macro_we,
  input logic bist_owned,
  input logic rd_used
);

  longint enabled;
  longint wasted;
  logic   read_pending;
  logic   known;     // the enable has come out of reset

  initial begin
    enabled = 0;
    wasted = 0;
    read_pending = 1'b0;
    known = 1'b0;
  end

  // A function read counts as an access only if its data is taken in the next cycle. BIST
  // compares every word that it reads.
  always @(posedge clk) begin
    if (read_pending && rd_used !== 1'b1) begin
      wasted++;
      $display("SRAM ACCESS FAIL %m: read at %0t not taken", $time);
    end
    read_pending = 1'b0;
    if (macro_ce === 1'b0 || macro_ce === 1'b1) known = 1'b1;
    if (macro_ce === 1'b1) begin
      enabled++;
      if (macro_we !== 1'b1 && bist_owned !== 1'b1) read_pending = 1'b1;
    end else if (macro_ce !== 1'b0 && known) begin
      wasted++;
      $display("SRAM ACCESS FAIL %m: enable %b at %0t", macro_ce, $time);
    end
  end

  final begin
    $display("SRAM ACCESS %m: %0d enabled cycles, %0d without an access", enabled, wasted);
    if (wasted > 0) $error("SRAM ACCESS FAIL %m: %0d enabled cycles without an access", wasted);
  end

endmodule

bind ipt_sram_256x128 sram_access_check u_access_check (
  .clk       (clk),
  .macro_ce  (macro_ce),
  .macro_we  (macro_we),
  .bist_owned(bist_owned),
  .rd_used   (rd_used)
);
