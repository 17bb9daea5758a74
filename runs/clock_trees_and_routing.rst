Clock trees and first routing of both levels
============================================

Both levels were taken from placement through the clock tree, global and
detailed routing to a merged GDS, with ``make lane-final lane-handoff
top-final top-handoff`` at 12 threads. Figures are the flow's own reports at
SS after routing (6_finish) unless a sign-off run is named.

Lane
----

The lane keeps the stock tree builder. What moved its insertion delay was
the structure behind the 184 clock gates of the RTL, read from the deepest
clock paths:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Latency at SS (ps)
     - Hold buffers
   * - lane-cts-1
     - stock options (earlier trial)
     - 379 to 413
     - 4,191
   * - lane-route-1
     - 50 ps slew aim, 30 ps skew limit
     - 409 to 432
     - 13,155
   * - trial ctsA, ctsB
     - 75 ps slew aim; clock gates may be sized
     - 384 to 412; 371 to 392
     -
   * - trial ctsC, lane-route-2
     - clock gates copied next to their registers
     - 338 to 359; 307 to 336
     - 7,512; 8,280
   * - lane-route-3
     - the same on a new placement (port nets renamed)
     - 388 to 400
     - 9,248 (trial ctsG, same settings)
   * - trial ctsD
     - lane gate held at the clock pin
     - 449 to 465
     - 11,702
   * - trial ctsE
     - no gate copies
     - 390 to 408
     - 11,226
   * - lane-route-4 (kept)
     - gate copies, leaf clusters of up to 40 sinks
     - 366 to 385
     - 6,994

The deepest path of the 388 ps tree ran through two buffers to a copy of
the lane gate and then seven levels of buffers, the last leaves driving only
8 to 23 sinks. Fuller leaf clusters took one level out. The same settings on
two placements gave trees 60 ps apart, so the lane's tree is not yet under
control; 200 ps is the plan's budget.

The first route left four router violations, all M4 spacing between the
backs of neighbouring SRAM pairs, which stood 0.02 um apart. The pairs now
stand 0.54 um apart, and every later lane route ended with no violation.
The output port buffers had left the port's name on the net behind them,
which the sign-off command read as a second driver of the port (26 loops
and 29 fighting drivers in ``structure`` of run lane_full1); that net is now
renamed where the buffer is added.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Latency at SS (ps)
     - Setup WNS after routing (ps)
   * - top-route-1
     - stock builder, clock pin on the west edge
     - 649 to 983 (builder), registers up to 1,028
     - -429.9 (hold -121.5)
   * - top-route-2
     - the plan's trunk from a west pin, gate at the pin
     - lane pins 527 to 561, registers up to 980
     - -266.9
   * - top-route-3
     - mid-die pin, gate copies at the branch ends
     - lane pins 464, registers about 860
     - -554.4 (hold -77.2)
   * - top-route-4
     - as 3, clock unit and enable gate at the root
     - as 3
     - -400.8
   * - top-route-5
     - as 4, idle registers and clock unit aimed at 650 ps
     - as 3
     - -204.6 (hold -5.6)
   * - top-route-6 (kept)
     - as 4, only the idle registers of the head aimed at 650 ps
     - as 3
     - -226.6 (hold +12.0)

The stock builder placed the root gate in the middle of the die, behind five
buffers, because the placer had drawn it to the centre of its fanout. It
then balanced the lanes' internal trees by chains of up to 17 buffers ahead
of the head's registers. Fixed by the pin, the gate was moved back or copied
along the trunk with enables a die long (-745 ps at a copy's enable, in
trials between top-route-1 and top-route-2).

``flow/ipt_top/clock_tree.tcl`` now builds the plan's shape: a trunk of
BUFx24 repeaters no more than 170 um apart, a node at each lane column and
at the head, and for each branch a delay chain, a copy of the root gate and
a tap. Each chain is measured and corrected until its registers, or its lane
pins, sit at the aim. The routed trunk costs 63 ps a stage (37 ps of buffer,
26 ps of wire), so a west pin put the far column's lane pins at 527 ps.
With the pin in the channel between columns 1 and 2 the lane pins come at
464 ps.

The root gate's enable leaves the clock unit late in the cycle, at the
registers' latency, and must reach copies that are clocked 300 to 450 ps
earlier, so the unit moved to the root. The tone port's input registers
must sit near the neighbours' 650 ps, or their hold padding takes more than
their setup can give (-400.8 ps on ``tone_data`` in run top-route-4). The
clock unit cannot follow them: aimed at 650 ps it misses its own inputs
(-204.6 ps at ``linger_count`` in run top-route-5). They
hang on the head's node and come at 730 ps, as near as that node allows.

Not met, and why
----------------

* Insertion delay: about 860 ps at SS against the 650 ps cap. The lanes'
  own trees take 366 to 385 ps against a budget of 200, and the trunk, gate
  copy and tap to the far lane pins about 460 ps against 300. Both parts
  must shrink to meet the cap.
* Top setup after routing: -226.6 ps (136 endpoints, TNS -8.1 ns), worst at
  the enable of column 0's stage gate and on the core reset's path to the
  decoder-clock synchroniser (-71.0 ps against its 833 ps bound).
* The lane met setup (+10.3 ps) and hold (+8.7 ps) in the flow's report.

Not checked in these runs: the flow's reports time one corner pair in one
session; sign-off's timing is in the sign-off run records.
