Fifth layout pass: clock leaves, the enable's nets, partner offsets and output hold
===================================================================================

The fourth pass (lane-route-8, top-route-12) left three items open: the lane's
clock slew at TT on three register pins (63.6 ps against 60, ``lane_full7``),
the flow's own fast-corner hold at the top (-6.01 ps where sign-off read
+10.8 ps) and the top's whole sign-off run, which had not ended. This pass
mended each at its cause. Every layout here ran at 8 threads from the
committed files, and a rebuild of lane-route-8 and top-route-12 from
synthesis on this machine first repeated their flow figures exactly (lane
+13.67 / +9.40 ps, top hold -6.01 ps).

Lane: wire-bound clock leaves (lane-route-9)
--------------------------------------------

A probe of every register clock pin on lane-route-8 at TT, with the hand-off
SPEF, found the sign-off figure again (63.64 ps at
``u_bank.g_bank[0].g_hyp[0].g_word[1].word[92]``) and its cause: the leaf
``clknet_leaf_4__024359_``, a BUFx12f driving nine registers spread over
57 x 35 um, whose wire adds 36 ps of slew between the buffer (32.7 ps at SS)
and its far register (68.7 ps at SS). That wire's share is about the same at
TT as at SS, which is why the tree builder's aim of 60 ps at SS on the
placement's estimate did not hold it. Two more leaves of the same banks
(25.2 and 20.5 ps of wire slew) stood at 59.0 and 58.7 ps at TT. The
BUFx6f leaves with the highest slews (up to 88 ps at SS on clock-gate
pins) owe it to their load, not their wire (under 5 ps).

``flow/common/clock_leaves.tcl`` now runs on the routed lane ahead of the
hold ECO: a leaf with more than 15 ps of wire slew at SS gets a twin of its
buffer, fed from the same net and placed at the centre of its far group of
registers (two groups by nearest centre), and only the changed nets are
routed again. On lane-route-9 it split five leaves; the worst far-end slew
at SS fell from 68.7 to 42.1 ps (``make lane-route`` log, ``clock leaves:``
lines). The lane's tree depth is unchanged, and the lane's clock report
reads 299.1 ps of insertion and 68.1 ps of skew (sta-handoff-16), against
304.8 and 73.8 ps on lane-route-8. The lane's sign-off clocks check passes
all its items (``lane_q1``, ``--only slack,electrical,clocks``), and the
pending row for it is removed.

Top: the flow's final report
----------------------------

Two faults in how the flow's final report was read, both confirmed on the
rebuilt top-route-12:

* The stock report loads the constraints as the tree step wrote them. The
  flow-mode partner hold offset there came from the placement's estimate
  (-38.2 ps); read again on the routed parasitics it was -17.4 ps, and the
  fast-corner hold became +11.51 ps against sign-off's +10.8 ps.
* The stock report prints one path a clock group, from whichever corner is
  worst, so the flow gate's "setup at SS" of 140.30 ps was a reset-sync path,
  where the slow corner's core-clock setup was +5.00 ps.

``flow/common/final_timing.tcl`` (the final report's pre-hook at both levels)
extracts, reads the constraints again on the routed parasitics and writes a
report per corner (setup at SS, hold at SS and at FF). The flow gate reads
that report, and a cut-off copy of it is its new bad case
(``tests/cases/flow_gate/one_corner``, cut from top-route-12's report).

Top: three more causes, one layout each
---------------------------------------

top-route-13 (the lane-route-9 views). Setup at SS missed by 6.62 ps on the
root-gate enable to column 3's gate (``clock_lanes_3_gate/ENA``). Repair at
the tree step, on the placement's estimate, had put seven BUFx2 and BUFx3
cells (236 ps) between the enable's own BUFx12f repeaters. The enable's nets
are now dont_touch once the tree script has connected them
(``flow/ipt_top/clock_tree.tcl``, section ENABLE).

top-route-14. The enable met; ``report_ready`` to ``u_report_port.report_valid``
missed setup at SS by 5.49 ps behind eight hold buffers. The flow-mode hold
offset was the partner's fast latency less our mean arrival at FF, but it is
applied to the reference register of ``at_mean_arrival``, which arrived
26 ps before the mean at FF, so the flow held port inputs to a hold 26 ps
stricter than sign-off's (the ECO session, which times the partner at
380 ps directly, read +47 ps where the final report read +18.6 ps). The
offset now takes that register's own early arrival at FF for the inputs and
its late arrival for the outputs (the top's constraints, section TONE STREAM
AND REPORT). A hold trim was also added to the port ECO, which takes out a
hold buffer where fast-corner hold stays above 10 ps; on a copy of
top-route-14 it took out one and setup went from -5.49 to +5.01 ps.

top-route-15. Flow setup at SS +5.07 ps, hold +8.28 ps at both corners, no
trim needed; sign-off reads setup +20.07 ps and hold +8.63 ps (``top_q1``,
``--only slack,electrical,clocks``, all three passed). Flat timing, however,
read -5.18 ps of hold at SS on nine ``report_data`` outputs
(sta-handoff-15, on the hand-off SPEF): the flow's constraints time port hold
at FF alone, and at SS the partner takes the outputs 650 ps after the edge
while our tree reaches the report port's registers about 500 ps after it, so
no repair asked for the 150 ps of path those outputs need at SS. Sign-off's
own extraction read +17.5 ps on the worst of them: its trunk stages come out
5 to 7 ps slower each than in the router's extraction with the same rules
file, so the hand-off SPEF is the more pessimistic of the two there. Setting
the cut layers' resistance from the platform's RC settings before the
router's extraction, as sign-off's script does, changed no delay on that
path, so the difference lies in the extractors and was left as it is.

The port ECO now also slows cells on output paths that miss hold at SS
against the partner, by a twin of higher threshold voltage and the same
footprint (the output ports' kept buffers included), where setup through
the cell at SS stays above 5 ps. The top was laid out again with it,
top-route-16: the ECO slowed 65 cells, output hold at SS against the partner
is +8.05 ps, partner setup +219.6 ps, and the rest of the flow's figures are
top-route-15's. Sign-off reads setup +20.07 ps and hold +8.63 ps on it
(``top_q2``, ``--only slack,electrical``, both passed).

Results on the final layouts (lane-route-9, top-route-16)
---------------------------------------------------------

sta-handoff-16 (``make layout-checks vt-share floorplan-check``, every item
passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - flat setup at SS, func / bist / shift
     - +5.07 / +5.07 / +219.08 ps
   * - flat hold at SS, every mode
     - +8.05 ps
   * - flat hold at FF, every mode
     - +5.04 ps
   * - clock insertion, flat at SS over every register
     - 635.6 ps (the top's registers), lanes 611.9 to 629.1 ps
   * - skew, flat at SS
     - 91.8 ps; each lane 68.1 ps
   * - SLVT share (layout figures)
     - lane 16.04%, top 28.95%
   * - lane utilisation
     - 62.7% placed, 65.64% routed (hold 2.04, tree 0.72, repair 1.26
       points)
   * - top channels
     - 10.32 to 10.53 um

The flow gate passes at both levels with no pending row: lane setup
+13.67 ps at SS and hold +9.40 ps, top +5.07 ps and +8.28 ps.

What was not done
-----------------

* The trunk's extraction difference between the router and sign-off
  (5 to 7 ps a stage at SS) was measured on one path and not traced further.
* The flow's setup at SS at the top (+5.07 ps, the port ECO's margin) stays
  15 ps under sign-off's (+20.07 ps); only hold was brought to agree.
* The hold trim did not act on the final layout; its one trial was on a
  copy of top-route-14.

The closing run
---------------

``signoff-close``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
28bc504 with an empty build folder, from 23:42 to 02:48 UTC. Layouts from
synthesis, then the lane's sign-off beside the project's checks, then the
top's. The project's checks, as the run printed them::

    signoff: gatesim passed in 202 s
    signoff: gatesim-bad passed in 127 s
    signoff: layout-checks passed in 436 s
    signoff: layout-checks-bad passed in 102 s
    signoff: power passed in 3051 s
    signoff: power-ir passed in 33 s
    signoff: power-bad passed in 3 s
    signoff: floorplan-check passed in 86 s
    signoff: flow-gate passed in 0 s
    signoff: bump-sources-bad passed in 2 s
    signoff: scan-enable passed in 9 s
    signoff: scan-enable-bad passed in 24 s
    signoff: handoff-check passed in 29 s
    signoff: handoff-check-bad passed in 2 s
    signoff: pictures passed in 18 s
    signoff: every step passed

The lane's sign-off, excerpt of its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  macros       7 of 7 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 375 s
    PASS  crossings    4 of 4 items passed, 481 s
    PASS  bench        15 of 15 items passed, 690 s
    PASS  coverage     7 of 7 items passed, 1089 s
    PASS  equiv        6 of 6 items passed, 1128 s
    PASS  parasitics   3 of 3 items passed, 1595 s
    PASS  electrical   19 of 19 items passed, 1595 s
    PASS  slack        54 of 54 items passed, 1605 s
    PASS  corners      14 of 14 items passed, 1605 s
    PASS  power        3 of 3 items passed, 1614 s
    PASS  routing      6 of 6 items passed, 2061 s
    PASS  ir           2 of 2 items passed, 2154 s
    PASS  rtl          7 of 7 items passed, 2876 s
    PASS  exceptions   3 of 3 items passed, 3700 s
    PASS  constrained  26 of 26 items passed, 3702 s
    PASS  clocks       15 of 15 items passed, 3703 s
    PASS  sdc          29 of 29 items passed, 3703 s
    PASS  gatesim      24 of 24 items passed, 3972 s
    PASS  drc          3 of 3 items passed, 4446 s
    PASS  mutants      2 of 2 items passed, 4646 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: synth_cells=92042 die_area_um2=50562 core_area_um2=49419 cell_area_um2=18215 wire_length_um=1.0961e+06 power_mw=74.663 period_ns=0.833 setup_slack_ns=0.021098 hold_slack_ns=0.009292 timed_endpoints=98375 exceptions=6 excepted_endpoints=46114
    SIGNOFF PASS ipt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's sign-off, excerpt of its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  crossings    12 of 12 items passed, 67 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  grid         7 of 7 items passed, 243 s
    PASS  bench        17 of 17 items passed, 654 s
    PASS  parasitics   3 of 3 items passed, 667 s
    PASS  electrical   19 of 19 items passed, 721 s
    PASS  slack        54 of 54 items passed, 731 s
    PASS  corners      14 of 14 items passed, 732 s
    PASS  macros       7 of 7 items passed, 805 s
    PASS  power        5 of 5 items passed, 886 s
    PASS  coverage     3 of 3 items passed, 896 s
    PASS  rtl          6 of 6 items passed, 904 s
    PASS  equiv        6 of 6 items passed, 914 s
    PASS  constrained  26 of 26 items passed, 1030 s
    PASS  clocks       33 of 33 items passed, 1030 s
    PASS  exceptions   3 of 3 items passed, 1030 s
    PASS  gatesim      24 of 24 items passed, 1037 s
    PASS  sdc          31 of 31 items passed, 1039 s
    PASS  routing      6 of 6 items passed, 1212 s
    PASS  ir           2 of 2 items passed, 1433 s
    PASS  lvs          7 of 7 items passed, 1538 s
    PASS  mutants      2 of 2 items passed, 2039 s
    PASS  drc          3 of 3 items passed, 5836 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_steady_from_ns=3456.5 bench_steady_to_ns=33444 bench_tone_cycles=47.99 synth_cells=24389 die_area_um2=4.7425e+05 core_area_um2=4.7126e+05 cell_area_um2=6648.9 wire_length_um=1.1554e+06 power_mw=385.82 period_ns=0.833 setup_slack_ns=0.020071 hold_slack_ns=0.008634 timed_endpoints=42028 exceptions=21 excepted_endpoints=16980 max_delays_ns=1.944 slot_us=241.87
    SIGNOFF PASS ipt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutants: lane 28 of 30 and 16 of 20 of control, top 26 of 30 and 15 of 20
(report.json of each run). The top's DRC deck ran 258 rules on its
windows, and finished 5,836 s into the run.

``release-lane``: ``signoff run signoff/ipt_lane.toml --release -j 4`` in a
second fresh clone at 28bc504, beside the closing run::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS ipt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``release-top``: ``signoff run signoff/ipt_top.toml --release -j 10`` in that
clone brought to 45b5918 (the top's record added, no source changed)::

    PASS  drc          3 of 3 items passed, 5178 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ipt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
