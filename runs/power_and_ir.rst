Power and static IR drop of the first routed views
==================================================

We ran ``make power power-ir power-bad`` (THREADS=4) on the routed hand-off
views of commit 19d7ef7. The top's views were copied aside before its layout
was rerun for commit 246ca5a, and the targets were pointed at the copies
(``LANE_HANDOFF`` and ``TOP_HANDOFF``), so every step read the netlists that
the activity was simulated on.

Activity
--------

The flat netlist (the top with its eight lanes) ran the top bench's three
workloads in the simulator, two runs at a time, each in 4.5 GB:

.. list-table::
   :header-rows: 1

   * - Workload
     - Wall time
     - Bench
     - Activity file
   * - idle
     - 15 min
     - ``BENCH PASS``, 40,149 cycles
     - 76 MB
   * - two lanes
     - 32 min
     - ``BENCH PASS``, 1,196 tone beats
     - 78 MB
   * - full load
     - 84 min
     - ``BENCH PASS``, ``tone_cycles 47.99``
     - 82 MB

Every pin of both levels was annotated (467,838 in each lane copy, 187,440 in
the top). The idle run was made twice, because the activity rule depended on
the date of the top bench's design file, which changed while full load ran.
That rule now depends on the model alone, and the model's checksum file holds
the sources' checksums without their paths, so a copy of the same views in
another folder remakes nothing.

Fixes before the figures
------------------------

* The analysis read the slow buffer library after the typical ones, because
  the hand-off SDC names it for the input drivers. The 37 RVT buffers and
  inverters then had slow delays. The script now reads a copy of the SDC
  without the library name, and no slow library is loaded.
* With extracted wires the IR script had not read the kit's RC values, and the
  solver stopped:

  .. code-block:: text

     [WARNING PSM-0020] M1 has zero resistance.
     [ERROR PSM-0021] Resistance map constains invalid values.

  The RC values are now read in every case.
* The analysis reports a pin's duty to three decimals, coarse against SRAM
  shares of 0.3 to 1.4%. The shares now come from the simulation's activity
  file at full precision, and must agree with the annotated duty within 0.001.
* The top's IR sources were first put at every crossing of same-net M8 and M9
  straps, which gave each net a full 50 um lattice (189 sources a net). The
  requirement's bumps alternate between VDD and VSS on one 50 um array, so
  each net has half of them. The script now takes the array of the sign-off
  configuration (``signoff/ipt_top.bumps.toml``, 95 VDD and 94 VSS bumps).

Results
-------

.. list-table:: Standard-cell power at TT against full load
   :header-rows: 1

   * - Workload
     - Total (mW)
     - Standard cells (mW)
     - Share
     - Target
   * - full load
     - 637.21
     - 368.39
     - 100%
     -
   * - idle
     - 25.90
     - 14.75
     - 4.0%
     - 15%, met
   * - two lanes
     - 181.48
     - 105.71
     - 28.7%
     - 40%, met

The 80 SRAMs are enabled in 0.32 to 1.41% of the full-load cycles and draw
1.131 mW together for IR. The SRAM totals rest on the kit's abstract Liberty
and are estimates.

.. list-table:: Worst static IR drop, % of 0.7 V (VDD / VSS)
   :header-rows: 1

   * - Level and case
     - Strap-crossing sources
     - Sign-off bump array
     - Limit
   * - lane, function
     - 0.635 / 0.667
     - 0.635 / 0.667
     - 0.8
   * - lane, BIST
     - 0.635 / 0.667
     - 0.635 / 0.667
     - 0.8
   * - top, function
     - 1.363 / 1.599
     - 2.260 / 3.019
     - 1.6
   * - top, BIST
     - 1.403 / 1.649
     - 2.326 / 3.113
     - 1.6

.. code-block:: text

   IR ipt_top function VDD worst drop 15.818 mV, 2.2597% of the supply, at g_lane\[1\].u_lane at 209.9520, 82.2330
   IR ipt_top function VSS worst drop 21.133 mV, 3.0190% of the supply, at g_lane\[6\].u_lane at 1194.0480, 267.0030

The lane meets its share with one SRAM a lane under BIST. The top misses its
share in function as well as with BIST, at the supply pins of lanes 1 and 6,
so alternating the BIST columns would not be enough.

What failed or went unchecked
-----------------------------

* ``power-ir`` fails on the top (2.260% VDD and 3.019% VSS in function,
  2.326% and 3.113% with BIST, against 1.6%).
* The top's rerun layout (commit 246ca5a) has not been analysed.
* The BIST case keeps the standard cells at full-load activity, and glitches
  are not counted. Only the typical corner was run.
