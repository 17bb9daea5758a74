# ACTIVITY SIMULATION
# The flat gate-level bench runs in the simulator's own event-driven engine, one run a workload,
# and the simulator writes the SAIF of the top's instance itself. Its Verilator front end, used
# before, stepped down to a slower program form on this design ("the build stepped down to a
# slower program (form: world)"), which took 83 minutes for the full-load run. The SAIF covers
# the whole run, from time 0.
SIM_EXE ?= poppy
POWER_SIM_THREADS ?= $(THREADS)

# activity_run SOURCES, top module, plusargs, SAIF, scope, log
define activity_run
	mkdir -p $(dir $(4))
	start=$$(date +%s); $(SIM_EXE) sim --top $(2) -nospecify --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) \
	  --seed 1 --timescale 1ns/1ps $(1) $(3) --activity $(4) --activity-scope $(5) > $(6) 2>&1; \
	  status=$$?; echo "ACTIVITY $(notdir $(4)): $$(($$(date +%s) - start)) s wall" >> $(6); tail -4 $(6); \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(6) && ! grep -q "BENCH FAIL" $(6)
endef

# sram_access_run LOG, bench top, files and plusargs, [1 to drop the design's own assertions]
# The bad case drops the RTL's own assertion on unused reads, so that only the check speaks.
sram_access_run = $(SIM_EXE) sim --top $(2) --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) \
  --seed 1 --timescale 1ns/1ps $(if $(4),--no-assert) $(3) > $(1) 2>&1
