// Runs the top bench unchanged and writes the switching activity of the whole run as SAIF.
module power_activity_tb;

  ipt_top_tb bench ();

  initial begin
    string path;
    if (!$value$plusargs("saif=%s", path)) path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
