Power and static IR drop
========================

Present hand-off views (run power-4)
------------------------------------

We ran ``make power-ir`` (THREADS=4) into ``build/power4`` on the hand-off
views of the routed lane (lane-route-4) and the routed top (top-tap-1),
which sign-off read in ``top_full`` and ``top_full2``. The full-load
activity run passed the top bench's own check (``BENCH PASS``, 40,149 core
cycles, ``tone_cycles 47.99``) in 83 minutes and 7.9 GB.

While it ran, the lane's hand-off views were replaced by a newer lane
layout. The pin mapping then read the new lane netlist, and the power check
stopped as it must:

.. code-block:: text

   ACTIVITY power_activity_tb/bench/dut/g_lane[0].u_lane: 439525 pins written, 23327 pins on nets that the simulation did not trace
   POWER FAIL power_activity_tb/bench/dut/g_lane[0].u_lane: the activity covers 95.0% of 463348 pins, under 95%

Make deletes the full-load activity file as an intermediate, so the
lanes could not be mapped again without another full-load run, and the
idle and two-lane workloads were not run. The figures below therefore
combine two runs:

* The top's cells come from the power-4 activity on the top's views, which
  we copied to ``build/power4/views`` (``make`` with ``TOP_HANDOFF`` pointed
  there). All 190,560 pins were annotated, and the top's cells take
  20.26 mW at full load (20.22 mW in power-1).
* The lanes' power is that of power-1. Its lane views are the ones under
  sign-off (netlist and DEF compared byte for byte), so the lanes' 348.17 mW
  of standard cells and 1.131 mW of SRAM power for IR stand.
* ``power/ir.tcl`` ran on the top with make's command line, with
  ``IR_LANE_POWER`` pointed at power-1's lane results. The bumps are the
  array generated from this layout (95 VDD and 94 VSS points).

``make power-bad`` on the same lane views stopped as it must (the activity
covers 0.0% of 467,838 pins).

.. list-table:: Top IR drop at full-load power, % of 0.7 V (VDD / VSS)
   :header-rows: 1

   * - Case
     - power-1, first routed top
     - power-4, present top
     - Limit
   * - function
     - 2.260 / 3.019
     - 2.269 / 3.019
     - 1.6, missed
   * - BIST
     - 2.326 / 3.113
     - 2.335 / 3.113
     - 1.6, missed

The worst drops are again at the pins of lane 1 (VDD, 15.88 mV) and lane 6
(VSS, 21.13 mV). The lane's own figures (0.635% and 0.667%) are those of
power-1, since its views and power are unchanged.

Why sign-off's IR check disagrees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both analyses read the same top layout, the same bumps (1.6 um squares on
M9) and the same resistances. Sign-off gives M7 to M9 0.401 ohm a square
and V6, V7 and V8 8.2, 8.2 and 6.3 ohm a cut. The kit's RC values that our
script reads give the same per square at the layers' minimum widths, and
M8 and M9 get 0.40. The analyses differ in the current and in where it
enters the top's grid.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Load a net
     - Lane current enters at
     - Worst drop, VDD / VSS
   * - sign-off ``top_full``
     - 19.8 mW, the top's cells, each lane at 0 W
     - nowhere
     - 1.47 / 1.52% at west-edge clock buffers
   * - sign-off ``top_full2``
     - 637 mW, each lane at its own run's 77.2 mW
     - the middle of each of the lane's 29 M6 pin straps
     - 10.06 / 10.31% at the middles of lanes 5 and 2
   * - power-4
     - 369.6 mW, each lane at 42.2 to 44.2 mW of cells plus its SRAM share
     - along the lane's M6 pin straps
     - 2.27 / 3.02% at lanes 1 and 6

``top_full`` passed because the lane's Liberty view has no power and the
top's configuration sets no ``macro_mw`` for ``ipt_lane``. Its power check
says so (``the power of ipt_lane is only what Liberty and power.macro_mw
state``), and its ``ir/VDD.tcl`` gives every ``g_lane[*].u_lane`` 0.0 W.
With the lanes set to 0 W our analysis gives 1.61% and 1.59%, at the same
west-edge clock buffers (``clkbuf_7_1__f_dec_clk`` at 23.54, 12.42 um, and
``clkbuf_leaf_52_clock_head_tap_clk`` next to sign-off's VSS worst).

``top_full2`` counts 77.2 mW a lane, which holds 33.7 mW of the SRAMs'
Liberty power where the requirement counts 1.5 mW times each SRAM's
enabled share. With every lane at 77.2 mW (637 mW, as in sign-off) our
analysis gives 3.89% and 5.39%. The remaining factor of 2 to 2.6 comes from
where the lane current enters. Sign-off's ``ir/VDD.current.csv`` shows
6.9 mA in the M6 pin segment at the middle of lane 5 (x = 866.16 um),
1.7 to 1.9 mA in the segments on either side and under 1 mA beyond them.
Each pin strap is fed at its midpoint and carries the lane's current
sideways on 0.288 um of M6. In our run at the same power no M6 segment of
lane 5 carries more than 0.52 mA.

We also fed our analysis at the middles of the pins. Each lane's pin
straps were kept as wires of the top, and a stand-in block with a 0.288 um
square pin at the middle of each strap drew the lane's power. This gave
8.38% and 8.41% at our power, and 15.2% and 14.6% at sign-off's. Feeding a
lane at one point a strap therefore accounts for sign-off's figure and
more.

In the layout a lane's current reaches its M6 pins from its M5 straps every
5.4 um along their whole length, and the lane's own analysis feeds the lane
from those pins at the full supply. A feed along the pins is the one that
adds up with it, so we keep our figure as the top's share. We found no
error in our analysis, and ``power/ir.tcl`` is unchanged.

Where the top's grid drops
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each figure below is from ``power/ir.tcl`` on the present top with the
power-4 load, with one change made in the session's database before the
analysis. Resistance x0.01 makes a layer nearly lossless. A widened strap
is a wider box over each strap of that layer, on the same vias. The added
M8 straps get vias to every M7 and M9 strap of their net that they cross.

.. list-table:: Trial changes to the top's grid, % of 0.7 V (VDD / VSS)
   :header-rows: 1

   * - Change
     - function
     - BIST
   * - none
     - 2.269 / 3.019
     - 2.335 / 3.113
   * - V6, V7 and V8 resistance x0.01
     - 2.202 / 2.938
     -
   * - M5 and M6 resistance x0.01
     - 1.495 / 1.528
     -
   * - M7 resistance x0.01
     - 1.154 / 1.424
     -
   * - M7 resistance x0.5
     - 1.710 / 2.368
     -
   * - M8 resistance x0.01
     - 1.018 / 1.175
     -
   * - M9 resistance x0.01
     - 1.594 / 1.651
     -
   * - M8 and M9 widened to 10 um
     - 1.176 / 1.492
     - 1.208 / 1.539
   * - M8 and M9 widened to 12 um
     - 1.149 / 1.409
     - 1.161 / 1.453
   * - M8 at 2.0 um every 10 um a net, M9 widened to 10 um
     - 1.437 / 1.459
     - 1.451 / 1.505
   * - M8 at 2.0 um every 10 um a net, M9 widened to 16 um
     - 1.391 / 1.338
     - 1.404 / 1.380

The vias next to the lanes' pins cost under 0.1 point. The drop is in the
straps. Current from a lane runs up to 25 um along M7 (0.544 um, every
10.8 um a net) to the nearest M8 strap of its net, and M8 and M9 have one
1.6 um strap a net every 50 um, 3.2% of the area. VDD has no M8 strap
below y = 38 um and no M9 strap west of x = 38 um, and VSS has no M8 strap
above y = 314 um and no M9 strap east of x = 1314 um. Lane 1 sits in the
south-west corner and lane 6 in the north-east one, which is why they are
the worst on VDD and VSS.

M7 straps are already at the widest entry of M7's width table (0.544 um),
and the kit allows M8 at most 2.0 um wide, so more M8 metal means more
M8 straps. They also shorten the M7 run. M9 has no width limit. A grid
with M8 at 2.0 um every 10 um a net and M9 straps of 16 um on the present
pitch stays under 1.6% in both cases (at most 1.40% VDD and 1.38% VSS).
With the lane's own drop the two levels then add to at most 2.05%, under
the 2.4% that the requirement allows at full load. That grid has not been
laid out, routed or checked for DRC, and its figures hold only for our way
of feeding the lanes.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make power-ir`` failed on the lanes' coverage (above), so the full-load,
  idle and two-lane power of the present views were not renewed. The idle
  and two-lane ratios stand as in power-1.
* The top misses its 1.6% share by up to 1.9 times (VSS).
* The top's own cells, with the lanes at 0 W, already drop 1.61% on VDD at
  the west edge's south corner.
* The trial grids and the feed at the pins' middles are edits of the
  database in the analysis session only, made by copies of ``power/ir.tcl``
  in ``build/power4/diag`` that are not part of the project.

First routed views (run power-1)
--------------------------------

We ran ``make power power-ir power-bad`` (THREADS=4) on the routed hand-off
views of commit 19d7ef7. The top's views were copied aside before its layout
was rerun for commit 246ca5a, and the targets were pointed at the copies
(``LANE_HANDOFF`` and ``TOP_HANDOFF``), so every step read the netlists that
the activity was simulated on.

Activity
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``power-ir`` fails on the top (2.260% VDD and 3.019% VSS in function,
  2.326% and 3.113% with BIST, against 1.6%).
* The top's rerun layout (commit 246ca5a) has not been analysed.
* The BIST case keeps the standard cells at full-load activity, and glitches
  are not counted. Only the typical corner was run.
