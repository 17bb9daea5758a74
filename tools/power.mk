# ACTIVITY SIMULATION
# The gate-level bench is built once by the simulator's Verilator front end, which is fast
# enough for the flat top with its eight lanes, and run once for each workload. The SAIF
# covers the whole run, from time 0.
SIM_EXE ?= poppy

# activity_model FOLDER, sources, top module
define activity_model
	rm -rf $(1)
	mkdir -p $(1)
	$(SIM_EXE) verilate --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  --threads 1 --build-jobs $(THREADS) --top-module $(3) -Mdir $(1) -o activity $(2) \
	  > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# activity_run EXECUTABLE, plusargs, SAIF, log
define activity_run
	mkdir -p $(dir $(3))
	$(1) +verilator+seed+1 +verilator+rand+reset+2 $(2) +saif=$(3) > $(4) 2>&1; \
	  status=$$?; tail -3 $(4); [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(4) && ! grep -q "BENCH FAIL" $(4)
endef
