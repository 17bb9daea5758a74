Power and IR drop on the final layouts
======================================

We measured the power of the three workloads and the static IR drop of both
levels on the routed hand-off views of the third layout pass (lane-route-7,
top-route-11), as the flow's build folder holds them. The activity runs are
named act-full-5, act-idle-5 and act-two-5, and the analysis that read them
is power-5.

Why the activity run took 83 minutes
------------------------------------

The activity came from the simulator's Verilator front end, which compiles
the flat netlist (the top with its eight lanes, about one million cells) into
a model. On this design the build reports that it steps down to a slower
program form (the message is in ``tools/README.rst``), with or without SAIF
tracing, so the cost was in the model and not in the trace. The same bench
in the simulator's own event-driven engine ran the whole full-load workload
(40,149 core cycles, ``BENCH PASS``) in 35 s and 1.3 GB without an activity
file.

The simulator's own SAIF writer then took over 4 GB for one lane alone,
because it kept every port and inner node of every cell. The cell models are
now cell-defined, so the activity holds only the nets between cells, which is
all that the pin mapping needs (``saif_pins.py`` gives each pin its net's
activity). With that the whole flat design fits in 9 GB.

.. list-table:: Activity run a workload on the final netlists
   :header-rows: 1

   * - Run
     - Before (Verilator front end, SAIF trace)
     - After (own engine, own SAIF writer)
   * - model build
     - 92 s, 8.1 GB
     - none (compiled with the run)
   * - full load
     - 83 min on the first pass (power-4); on the final netlists it had not
       finished after 15 min, where we stopped it
     - 31 min 25 s at one thread, 9.0 GB (act-full-5)
   * - idle
     - 15 min on the first pass (power-1)
     - 89 s at four threads, 8.3 GB (act-idle-5)
   * - two lanes
     - 32 min on the first pass (power-1)
     - 18 min 46 s at four threads, 8.8 GB (act-two-5)
   * - full load, no activity file
     -
     - 35 s, 1.3 GB

The remaining time is the SAIF writer, whose cost follows the number of net
changes: idle runs in 89 s, full load in about half an hour. Every run passed
the bench's own check, and every pin of both levels was annotated (467,791 a
lane copy, 170,214 at the top).

Power at TT
-----------

.. list-table:: Power at TT (mW), run power-5
   :header-rows: 1

   * - Workload
     - Total
     - SRAM (Liberty)
     - Standard cells
     - Top cells
     - Lane cells
     - Share of full load
     - Target
   * - full load
     - 608.15
     - 268.55
     - 339.61
     - 19.33
     - 320.28
     - 100%
     -
   * - idle
     - 23.87
     - 11.11
     - 12.76
     - 2.59
     - 10.17
     - 3.8%
     - 15%, met
   * - two lanes
     - 173.91
     - 75.69
     - 98.22
     - 10.28
     - 87.94
     - 28.9%
     - 40%, met

At full load each lane's standard cells take 38.64 (lane 7) to 40.64 mW. In
the two-lane run lanes 0 and 1 take 41.20 and 38.60 mW and the six others
1.36 mW each, against 1.27 mW a lane when idle. The SRAM column is the kit's
abstract Liberty at one corner, so it and every total are estimates. The
activity comes from a simulation without delays, so glitches are not
counted. The 80 SRAMs are enabled in 0.31 to 1.40% of the full-load cycles,
the same shares as in power-1, and draw 1.131 mW together for IR.

Static IR drop
--------------

The top is fed from the bumps of ``signoff/ipt_top.bumps.toml``, which
``scripts/bump_sources.py`` writes again byte for byte from the final top
(855 VDD and 846 VSS points under 27 x 7 bumps). The grid is the third
pass's: 2 um M8 and M9 straps every 6.25 um. The lane is fed along its M6
pins. Drops scale with the load, so the figures at 1.25 times full-load
power are 1.25 times those at full load.

.. list-table:: Static IR drop, % of 0.7 V, run power-5
   :header-rows: 1

   * - Case
     - Rail
     - Lane at full load (share 0.8)
     - Top at full load (share 1.6)
     - Lane at 1.25 x
     - Top at 1.25 x
     - Sum at 1.25 x (limit 3)
   * - function
     - VDD
     - 0.353
     - 0.907
     - 0.441
     - 1.134
     - 1.575
   * - function
     - VSS
     - 0.383
     - 1.023
     - 0.478
     - 1.279
     - 1.757
   * - BIST
     - VDD
     - 0.353
     - 0.910
     - 0.441
     - 1.137
     - 1.578
   * - BIST
     - VSS
     - 0.383
     - 1.024
     - 0.478
     - 1.280
     - 1.759

.. code-block:: text

   IR ipt_top function VSS worst drop 7.162 mV, 1.0231% of the supply, at clock_lanes_1_tap at 538.8660, 175.2300
   IR ipt_top bist VSS worst drop 7.171 mV, 1.0244% of the supply, at clock_trunk_west_0_1 at 539.0820, 175.2300
   IR ipt_lane function VSS worst drop 2.679 mV, 0.3827% of the supply, at clkbuf_3_4__f__024330_ at 234.9000, 127.4400

Both shares and their sum are met in function and with BIST (one SRAM a lane
at 1.5 mW, the other nine at 0). In the lane each of the ten SRAMs was taken
in turn as the one under test, and none changes the worst drop by 0.001 mV.
The top's worst drop moved from the pins of lanes 1 and 6 (power-4, first
pass grid, 2.269 and 3.019%) to the clock taps in the spine.

SRAM enables
------------

``make sram-access`` (run sram-access-1) runs the RTL top bench with a
checker bound into every SRAM wrapper (``power/sram_access_check.sv``). A
cycle with the macro enabled counts as an access only if it writes, or reads
a word that is taken in the next cycle (every BIST read is compared). The
enable must be known once it has left reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Macros
     - Enabled cycles
     - Without an access
   * - full load
     - 80
     - 30,261
     - 0
   * - idle
     - 80
     - 0
     - 0
   * - two lanes
     - 80
     - 5,967
     - 0
   * - BIST, then the full-load case
     - 80
     - 204,923
     - 0

Each run takes about 3 s. ``make sram-access-bad`` reads an SRAM twice and
takes only the first word, and the check fails as it must
(``SRAM ACCESS FAIL ... read at 6000 not taken``). The 30,261 enabled cycles
at full load agree with the gate-level shares (about 30,230 from the rounded
shares of the table in power-5).

How it was run
--------------

* The flow's and hand-off folders were copied into the build with
  ``rsync -a``, and ``make -n power`` showed no layout step.
* The three activity runs were made with the simulator command that
  ``tools/power.mk`` now holds, before the rule was committed; the full-load
  run used one thread and the other two four. The pin mapping was run with
  the rule's command line. ``make -j2 power power-ir`` (THREADS=4,
  FLOW_THREADS=2) then ran the six power sessions and both IR sessions in
  2.5 minutes, with make told not to remake the activity.
* Once the rule was committed, make reran the idle activity and its pin
  mapping through it (58 s of simulation at four threads, 8.4 GB), and the
  activity file came out the same as act-idle-5.
* Make also remade the full-load activity through the rule, at four
  threads: 21 min 44 s and 9.5 GB.
* A whole ``make power power-ir`` therefore needs about 42 minutes of
  activity runs at four threads and 9.5 GB, plus about 3 minutes of
  analysis and 15 s of SRAM enable runs.

What failed or went unchecked
-----------------------------

* ``make power power-ir`` was not run end to end in one command.
  ``make power-bad`` on the final lane stopped as it must (the activity
  covers 0.0% of 468,287 pins) and its SRAM case failed as it must.
* The SRAM enable check runs on the RTL, where the wrapper shows whether a
  read is taken. The gate-level activity runs were not checked this way.
* ``power-ir`` has no bad case of its own.
* The BIST case keeps the standard cells at full-load activity, so it errs
  high. Only the typical corner was analysed.

The final layouts
-----------------

The same rule ran again on lane-route-8 and top-route-12 (run power-6,
``make power power-ir THREADS=4``), at TT:

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - SRAMs (mW, estimate)
     - Standard cells (mW)
     - Share of full load
   * - full load
     - 610.19
     - 268.56
     - 341.63
     - 100%
   * - idle
     - 25.31
     - 11.11
     - 14.20
     - 4.2% (at most 15%)
   * - two lanes
     - 175.81
     - 75.69
     - 100.12
     - 29.3% (at most 40%)

Static drop at full load is 0.321% VDD and 0.389% VSS in the lane and
0.810% and 1.067% at the top. At 1.25 times full-load power the two sum to
1.413% and 1.820%, and to 1.417% and 1.821% with BIST's SRAM power, against
3%.

The fifth pass's layouts
------------------------

The closing run (``signoff-close``, ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone at 28bc504) ran the same steps on lane-route-9 and
top-route-16 (run power-7; ``make power`` took 3,051 s beside the lane's
sign-off run), at TT:

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - SRAMs (mW, estimate)
     - Standard cells (mW)
     - Share of full load
   * - full load
     - 611.28
     - 268.56
     - 342.72
     - 100%
   * - idle
     - 25.87
     - 11.11
     - 14.76
     - 4.3% (at most 15%)
   * - two lanes
     - 176.47
     - 75.69
     - 100.79
     - 29.4% (at most 40%)

Static drop at full load is 0.321% VDD and 0.389% VSS in the lane and
1.111% and 1.104% at the top. At 1.25 times full-load power the two sum to
1.790% and 1.867%, and to 1.794% and 1.871% with BIST's SRAM power, against
3%. The top's VDD drop is 0.30 points above power-6's on top-route-12
although its grid did not change; the cause was not traced. Of the
standard-cell power at full load, the top's own cells take 21.08 mW and the
lanes 321.63 mW.
