Clock closure: the tree rebuilt to the insertion cap
====================================================

The third pass's layouts (lane-route-7, top-route-11) read up to 708.7 ps of
insertion and 176.3 ps of skew flat at SS (sta-handoff-10), against 650 and
120 ps. The top's registers spanned 532.4 to 708.7 ps. Three causes were
read off the routed tree (``scripts/clock_report.tcl`` and a timing report
of each trunk node):

* The top's registers were aimed at the lane pins plus the lane view's
  longest tree path, about 65 ps after the lanes' mean register.
* The root gate's two enable registers were clocked 80 ps ahead on a branch
  of their own, because repair had carried the enable across half the trunk
  on BUFx3 cells in 380 ps.
* The lane columns' pins spread over 47 ps (332.9 to 379.7 ps). The nearer
  columns were brought to the farthest by delay chains measured on the
  placement estimate, which puts a trunk repeater stage at 52 ps where
  extraction gives 68.

The trunk itself is wire-bound. The router keeps a rule of twice the width
at the least width (DRT-9973), since a wider wire would need cuts as wide,
so a 164 um repeater stage on M6 takes about 68 ps at SS whatever the rule.
A spacing-only rule holds (59 um of tapered wire in the whole trunk).

Layout trials
-------------

Each trial built the top again from placement on the committed lane views
(lane-route-7) in a build folder of its own, at 8 threads; flat figures are
from ``make clock-report`` there. Setup is the top's own, after the setup
ECO, with the lanes as timing views.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Run
     - Change
     - Lane pins (ps)
     - Result
   * - top-tree-1
     - registers aimed at the lanes' mean, the enable on its own BUFx12f
       repeaters, lane taps removed, chains trimmed by BUFx2 cells
     - 326 to 373
     - BUFx2 trims added 32 ps each and oscillated; setup -65.9 ps from the
       head to column 0's ``fwd_soft_wr_valid``
   * - top-tree-2
     - stages' forwarding registers held to the western half of their
       regions
     - 328 to 370
     - column 1's gate enable from column 0's forwarding registers
       -75.5 ps; region change dropped
   * - top-tree-3
     - SLVT chains trimmed by threshold voltage, one-sided; the setup ECO
       skips cells it may not touch
     - 321 to 356
     - setup +5.05 ps; chained columns 30 ps early by the estimate's error
   * - top-tree-4
     - trunk halves branch at a middle node to each column; spacing-only
       rule
     - 341.7 to 351.9
     - insertion up to 677.6 ps (the tone port's skid entries), skew
       133.1 ps
   * - top-tree-5
     - chains beside gates rounded to the nearest buffer; the head from the
       western middle node; port hold against the partner's fast latency
     - 348.7 to 362.4
     - insertion 670.7 ps, skew 104.3 ps
   * - top-tree-6
     - the RTL's register-level gates as SLVT ICGx4 (from RVT ICGx2)
     - 346.4 to 361.2
     - insertion 641.5 ps, skew 97.1 ps
   * - top-tree-7
     - chains beside gates of SLVT buffers at 25 ps
     - 346.7 to 363.2
     - insertion 643.7 ps, skew 89.2 ps, setup +5.05 ps
   * - top-tree-8
     - the head's branch from the root instead of the western middle node
     - not read
     - setup -108.3 ps from the clock unit to the head; dropped
   * - top-tree-9
     - top-tree-7's tree on lane-route-8
     - 339.5 to 356.4
     - setup -25.7 ps from the TAP reset's synchroniser to column 0's
       gate enable

Trials on the lane's own tree builder (CTS step only, lane-route-7's
placement): ``-may_skew 0 -useful_skew 0`` and ``-max_skew 45`` gave the
same tree as the committed ``-max_skew 30`` (latency 246.4 to 277.0 ps by
the builder's estimate, 30.6 ps of skew), and ``-max_skew 15`` gave 282.4 to
308.5 ps with 26.1 ps of skew. The lane therefore keeps its tree, whose late
arrivals spread over 62.5 ps when routed, and the plan's budget takes that
spread.

Final layouts
-------------

The trials' tree went into the layouts with the RTL of the BIST readout fix
(run record "Bench gaps: decoder reset, BIST during a metric readout, 273
PRBs and the clock gates' scan enable"), at 8 threads: lane-route-8, then the top on its
views. The first top (top-tree-9) missed setup by 25.7 ps from the TAP
reset's synchroniser, which had moved to the root with the clock unit, to
column 0's gate enable through the BIST control in the head. The
synchroniser now stays in the head (``flow/ipt_top/clock_tree.tcl`` and
``regions.tcl``), which gave top-route-12.

.. list-table::
   :header-rows: 1

   * - Figure (SS, flat unless named)
     - Before (sta-handoff-10)
     - After (sta-handoff-12)
   * - insertion, latest register
     - 708.7 ps (a top register)
     - 633.0 ps (lane 0)
   * - skew, all registers
     - 176.3 ps
     - 90.8 ps
   * - the top's registers
     - 532.4 to 708.7 ps
     - 576.4 to 612.8 ps
   * - lane pins
     - 332.9 to 379.7 ps
     - 339.4 to 356.4 ps
   * - a lane's own tree, on the lane alone
     - 250.2 to 312.7 ps (62.5 ps)
     - 230.9 to 304.8 ps (73.8 ps)

What stays thin
---------------

The lanes' farthest registers set the insertion: 356 ps to the western
columns' pins and 277 ps of lane tree in top-route-12. The western middle node also drives
the head's branch, which puts those columns about 15 ps after the eastern
ones; taking the head from the root instead cost setup (top-tree-8). The
insertion margin left is 17 ps, and every layout is read against it. The
lane's own spread moved from 62.5 to 73.8 ps between two routings of nearly
the same lane, so the plan now gives the lane 80 ps of the skew budget.
