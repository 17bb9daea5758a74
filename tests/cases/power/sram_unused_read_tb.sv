// Reads one SRAM twice and never takes the data of the second read.
module sram_unused_read_tb;

  logic         clk;
  logic         ce;
  logic         we;
  logic         rd_used;
  logic [127:0] rd;

  ipt_sram_256x128 u_sram (
    .clk      (clk),
    .ce       (ce),
    .we       (we),
    .addr     (8'd3),
    .wd       ('0),
    .rd_used  (rd_used),
    .rd       (rd),
    .bist_sel (1'b0),
    .bist_ce  (1'b0),
    .bist_we  (1'b0),
    .bist_addr(8'd0),
    .bist_wd  ('0)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ce = 1'b0;
    we = 1'b0;
    rd_used = 1'b0;
    repeat (2) @(negedge clk);
    ce = 1'b1;
    @(negedge clk);
    ce = 1'b0;
    rd_used = 1'b1;
    @(negedge clk);
    rd_used = 1'b0;
    ce = 1'b1;
    @(negedge clk);
    ce = 1'b0;
    repeat (3) @(negedge clk);
    $finish;
  end

endmodule
