GATESIM_EXE ?= poppy
GATESIM_THREADS ?= 1

# gatesim_simulate LOG, bench top, include folder, files and plusargs
# Cell timing is switched off, so a netlist runs in zero delay from an unknown state. Files
# without a time scale of their own get the benches' one.
gatesim_simulate = $(GATESIM_EXE) sim --top $(2) -nospecify --threads $(GATESIM_THREADS) \
  --build-threads $(GATESIM_THREADS) --seed 1 --timescale 1ns/1ps -I $(3) $(4) > $(1) 2>&1
