// One 256x128 single-port SRAM with its BIST multiplexer.
module ipt_sram_256x128 (
  input  logic         clk,
  input  logic         rst,       // lane reset, read by the enable check alone

  // FUNCTION PORT
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wd,
  input  logic         rd_used,   // the read data of the previous cycle is taken
  output logic [127:0] rd,

  // BIST PORT
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wd
);

  logic         bist_owned;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wd;

  // PORT SELECT
  // The select is registered here to keep its wide fan-out local. BIST
  // starts its first access a cycle after bist_sel rises, and function stays
  // idle for a cycle after it falls.
  always_ff @(posedge clk) begin
    bist_owned <= bist_sel;
  end

  assign macro_ce = bist_owned ? bist_ce : ce;
  assign macro_we = bist_owned ? bist_we : we;
  assign macro_addr = bist_owned ? bist_addr : addr;
  assign macro_wd = bist_owned ? bist_wd : wd;

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wd),
    .rd_out (rd)
  );

  // ENABLE RULE
  // A function read must have its data taken in the next cycle. BIST compares
  // every word that it reads, so its reads always count as used. A read
  // issued in a cycle in which the lane reset is asserted is exempt, because
  // that reset clears the register that would take its data.
  logic function_read_pending;

  always_ff @(posedge clk) begin
    function_read_pending <= ce & ~we & ~bist_owned & ~rst;
  end

  always_ff @(posedge clk) begin
    if (function_read_pending) begin
      assert (rd_used);
    end
  end

endmodule
