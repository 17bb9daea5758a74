yosys -import

# CELL MODELS
# Each cell's function as the typical Liberty gives it, with no delay.
foreach library $::env(MODEL_LIBS) {
  read_liberty -ignore_miss_func $library
}
write_verilog -noattr $::env(MODEL_OUT)

# The cells are cell-defined, so the activity file holds the nets between cells and not each
# cell's ports and inner nodes. With those the activity of one lane alone took over 4 GB.
set handle [open $::env(MODEL_OUT)]
set models [read $handle]
close $handle
set out [open $::env(MODEL_OUT) w]
puts $out "`celldefine"
puts -nonewline $out $models

# CELLS WITHOUT A FUNCTION
# The Liberty gives the clock gate as a state table, which the reader skips, so its latch is
# written out here. Taps, fill and decap cells have no signal pins.
foreach lef $::env(MODEL_LEFS) {
  set handle [open $lef]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^MACRO\s+(\S+)} $line -> cell]} {
      continue
    }
    if {[regexp {^ICGx} $cell]} {
      puts $out "module $cell (input CLK, input ENA, input SE, output GCLK);"
      puts $out "  reg enable_latched;"
      puts $out "  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;"
      puts $out "  assign GCLK = CLK & enable_latched;"
      puts $out "endmodule\n"
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      puts $out "module $cell ();\nendmodule\n"
    }
  }
  close $handle
}
puts $out "`endcelldefine"
close $out
