yosys -import

# CELL MODELS
# Each cell's function as the typical Liberty gives it, with no delay.
foreach library $::env(MODEL_LIBS) {
  read_liberty -ignore_miss_func $library
}
write_verilog -noattr $::env(MODEL_OUT)

# Signals inside the cells are not traced. The nets between cells carry all the activity, and
# tracing every cell's inner nodes made the simulation several times slower.
set handle [open $::env(MODEL_OUT)]
set models [read $handle]
close $handle
set out [open $::env(MODEL_OUT) w]
puts $out "// verilator tracing_off"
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
close $out
