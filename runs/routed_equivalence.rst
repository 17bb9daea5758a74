Equivalence of the routed netlists in CI
========================================

CI used to prove the placed netlists against the RTL, because the proof of the routed lane had
ended without an answer after 600 s. The routed netlists are now proved as the hand-off writes
them (``build/handoff/ipt_lane/ipt_lane.v`` and ``ipt_top.v``, after the lane's hold ECO and
the top's setup ECO), on copies of the third pass's final layouts (lane-route-7,
top-route-10 with its ECO). The runs below were made at two threads each, apart from eq-ci-1.

Cause
-----

The routed netlists hold what the placed ones lack: the tree's clock buffers, copies of clock
gates, 13,812 hold buffers in the lane and 1,183 gates that repair added under the name
``remap``. The copies
are what the checker cannot take. The lane's tree builder copies gates next to their
registers (606 ``clone_*`` gates beside the RTL's 184), and the top's tree script gives every
branch a copy of the root gate (``clock_lanes_0_gate`` to ``clock_stage_3_gate``). The
checker pairs none of them with the gate it was copied from, even when told that gates may be
copied:

* With its guard against clock pulses on, the hints from synthesis stop at the first copy,
  the lane's gate copy ``clone_1_u_clock_u_gate_u_icg``.
* With the guard off, the hints and the search ran out of their budget, with and without the
  reset named and with registers allowed to settle, and found no relation between the
  registers.
* At the top the lanes' ``clk`` pins then differ, because nothing ties a copy's latch to the
  root gate's at power-up, and a black box's clock pin cannot be read as an enable
  (``g_lane[5].u_lane.clk``).
* Even the routed netlist against the placed one, where every register has its name, left
  606 registers without a partner, all of them gate copies.

The checker's own words are kept in ``tools/README.rst``.

Hold buffers, tie cells and the ``remap`` gates caused no failure of their own: the proof
below passes with all of them. Scan is
held off (``scan_en`` and ``scan_mode`` at 0) as before.

Fix
---

The proof now goes through the placed netlist of the same run, in two jobs:

* The placed netlist against the RTL, as before, with the synthesis stages as hints.
* The routed netlist against the placed one, with every register paired by name and the
  library clock gates read as the enables of their registers. Gate copies then need no
  partner of their own. The guard against clock pulses is off in this job, so glitches on
  the gated clocks are not looked for there. The gates are library cells, and sign-off's
  timing makes their gating checks.

The top keeps its lanes as black boxes compared at their pins. Every lane instance is the one
routed lane netlist, and that netlist is proved on its own, so a proof of the lanes inside the
top would repeat the lane's proof eight times.

A copy of the routed lane with the AND2 ahead of ``u_state.metric_valid`` turned into an OR2
(``tests/cases/equivalence/changed_gate.txt``) must fail. The second job ends undecided and
names the data pin of ``u_state.metric_valid`` as the point that differs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Proof
     - Answer
     - Time
   * - eq-lane-0
     - lane, RTL against routed, as in CI before
     - undecided
     - 798 s
   * - eq-lane-A, B, C, D, J, N
     - lane, RTL against routed, with gate copies allowed, the reset named, the pulse guard
       off, gates as enables or registers allowed to settle, in several combinations
     - undecided
     - 793 to 895 s (budget 900 s)
   * - eq-lane-I, M
     - the same with gates as enables and the reset named, or with unreset registers
       chosen after the reset
     - stopped without an answer
     - about 600 s
   * - eq-top-0, G, O
     - top, RTL against routed
     - false difference on the lanes' ``clk``
     - 75 to 92 s
   * - eq-top-H
     - top, the same with the three resets named
     - undecided
     - 743 s
   * - eq-layout-lane-E4, E5
     - lane, routed against placed, registers free, pulse guard on or off
     - refused at the first gate copy, or undecided with 606 gate copies without a partner
     - 189 s, 654 s
   * - eq-placed-lane
     - lane, RTL against placed
     - equivalent
     - 52 s
   * - eq-layout-lane-E6, eq-layout-top-T
     - routed against placed, registers paired, gates as enables
     - equivalent
     - 7 s, 3 s
   * - eq-routed-1
     - both levels in two jobs each, side by side
     - equivalent
     - 72 s (lane 5 + 65 s, top 3 + 7 s)
   * - eq-bad-2
     - the lane with one changed gate
     - fails as expected
     - 62 s
   * - eq-ci-1
     - ``make ci-equivalence`` at three threads (one a job)
     - passes
     - 112 s

Not checked
-----------

* Glitches on gated clocks are not looked for between the placed and the routed netlist.
* The top's proof does not look inside the lanes, and no proof covers the flat top with
  eight lane netlists.
* The proof holds with scan off only. The chains are checked by the scan shift simulation.
* The changed gate ends as undecided with the register named, not as a difference with a
  trace. The rule fails on every answer but equivalent, and the bad case also checks the
  register's name.
* ``make ci`` itself was not run. The runs used copies of the reference layouts.
