// Runs the top bench unchanged, as the instance whose activity the simulator writes.
module power_activity_tb;

  ipt_top_tb bench ();

endmodule
