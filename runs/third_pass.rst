Third layout pass: the top's grid and the lane's M5 straps
==========================================================

The whole runs of the second pass left three layout misses: the top's 5.24 um
M9 straps broke the DRC deck's 2 um limit (M9.W.5, 216 markers in
``top_full3``), the top dropped 1.707% VDD and 2.038% VSS against 1.6%
(``top-trial-4``), and the lane dropped 0.862% VSS against 0.8%
(``lane_full3``). The drop maps that sign-off writes
(``ir/NET.voltage.csv`` and ``ir/NET.current.csv``) were read, the grids at
both levels changed, both levels laid out again in a build folder of their own at 8
threads (``lane-route-6``, ``top-route-8``) and judged with
``signoff run --only ir`` there (``-D build=...``) before the whole runs.

Causes and changes
------------------

* Top, where the lane current enters. Sign-off feeds a lane at the middle of
  each of its M6 pin straps. On lane 3, the worst VSS point, the M6 segments
  on either side of that middle ran 6.1 and 4.7 um to the nearest VSS M7
  straps and carried 0.9 and 1.1 mA each on 0.288 um of M6 at 0.38 ohm a
  square. That is about 7 mV of the lane's 14.3 mV. The lane columns now
  stand at one pitch (328.32 um), the M7 pitch is a thirtieth of it
  (10.944 um, from 10.8), and pdn.tcl places a VSS and a VDD strap 0.4 um
  either side of every lane's middle. The script stops if a lane's middle
  is off that phase, which it did on the second pass's lane positions
  (0.432 and 0.864 um off in columns 2 and 3).
* Top, M8 and M9. M9 now has 2 um straps, the deck's widest, like M8, and
  both layers have a strap a net every 6.25 um. The bump pitch of 50 um is
  eight strap pitches, and the straps are offset so that every bump lies
  1.56 um from the nearest strap of each net. Each bump then covers three of
  its own net's straps a layer under its 16 um pad, for VDD and VSS alike,
  and ``signoff/ipt_top.bumps.toml`` holds 855 VDD and 846 VSS points. With
  the second pass's 12.48 um M9 pitch, which the 50 um bump pitch does not
  divide, the points were 474 VDD and 242 VSS.
* Lane rails. The lane's worst point was a leaf clock buffer at a row's end
  beside an SRAM's halo, 4.5 um along the row's 0.018 um rails from the
  nearest M5 strap, with no strap on the halo side. The next two worst
  clock buffers also stood at row ends beside SRAMs. The lane's M5 straps now stand every 2.7 um a
  net (from 5.4).

Results
-------

.. list-table:: Static IR drop in sign-off, % of 0.7 V (VDD / VSS)
   :header-rows: 1

   * - Level
     - Second pass
     - Third pass
     - Share
   * - lane
     - 0.750 / 0.862 (``lane_full3``)
     - 0.291 / 0.347 (``exp5_lane_ir``)
     - 0.8
   * - top
     - 1.707 / 2.038 (``top-trial-4``)
     - 1.241 / 1.252 (``exp5_top_ir``)
     - 1.6

The two levels now add to at most 1.60% at full load, against the 2.4% that
the requirement allows. The top's worst points are the middles of lanes 7
(VDD, 8.69 mV) and 1 (VSS, 8.77 mV), at the east and west ends.

The flow's own figures moved little. The lane kept setup (+17.8 ps after
routing, from +22.8) and routed with no violation. The top's flow report
read -77.5 ps (from -91.7), at the same report port paths.

Hold ECO on the routed lane
---------------------------

A whole lane run on lane-route-6, stopped after its slack check, missed hold
by 1.4 ps in shift mode at FF, from a register of ``u_rls.u_channel`` to the
SI pin of ``u_bank.g_bank[1].g_hyp[1].g_word[1].word[53]``. The flow's own
report after routing had it too (-1.29 ps): the hold repair after global
routing keeps 10 ps in hand, and the detailed wires took the rest. The lane's
route step now ends with a hold ECO (``flow/common/hold_eco.tcl``): the
routed database's parasitics are extracted and read back, the fillers
removed, hold repaired to 4 ps with cells of the same footprint and no cell
moved, the new cells placed while every other cell is locked, only the nets
on new or resized cells routed again, and the fillers put back. On
lane-route-7 it found 4 ends under 0 ps (worst -1.29 ps), changed 2,324
cells, routed 4,469 nets again with no router violation, and left hold at
+9.75 ps and setup at +17.89 ps with extracted wires. A first try that read
no extracted parasitics repaired from placement estimates (685 cells,
setup down to +1.71 ps) and was thrown away. The ECO is larger than the
four ends need, because every end under the 4 ps margin was padded.

Why the report port misses setup
--------------------------------

The second pass's record put the report port's -75.5 ps on a head branch
78 ps early. That was wrong. With the hand-off SPEF at SS the head branch's
registers arrive at 682.9 ps on average and the register that sign-off uses
as the port's reference at 671.1 ps, so the branches are balanced. The
78 ps is the 5% derate: setup takes the reference's late arrival (707 ps in
sign-off) against the capture register's early one (629 ps). The path
itself holds nine hold buffers, 250 ps at SS, because at FF our tree reaches
``u_report_port.report_valid`` at 504 ps, while the partner's registers are
taken at 380 ps. At FF the tree has 0.74 of its SS delay, where the partner
clock is modelled with a buffer's 0.58, so the input needs 124 ps of delay
at FF, which costs about 2.2 times as much at SS. Sign-off's FF hold on
this path is +21.9 ps. Less insertion is the way out, at both corners.

Setup ECO by threshold voltage on the top's port paths
-------------------------------------------------------

The layouts of this pass were made again from the committed files on a new
machine at 8 threads, and came out the same: the lane with +17.89 ps of
setup and 2,324 cells of hold ECO, the top with -78.44 ps and a TNS of
-1,376.92 ps in the flow's report, and the top's routed database with the
same checksum in a second build. A whole top run on it, ``top_full5``,
stopped after its slack check (left OPEN, 52 of 54 items), which missed
setup at SS in func and bist on 29 endpoints, 163.6 ps in all:
``report_ready`` to ``u_report_port.report_valid`` by 63.7 ps against the
budget that counts from our own mean arrival (reference register
``u_selection.weight_noise[7][8]``, 686.2 ps late), ``tone_data`` inputs to
the distributor's input registers by up to 15.7 ps, and lane 4 into column
2's spine stage by 13.7 ps.

The report port's path there is a port buffer, an ``AO331x1`` in RVT
(60.7 ps), an inverter and six RVT hold buffers (180 ps at SS). The clock
paths of the rebuilt top were read at both corners with the hand-off SPEF:
the trunk's stages take 0.80 of their SS delay at FF, since half of each is
wire, whose delay the corners do not scale, while the RVT delay cells take
0.51 to 0.56. Our clock thus reaches ``report_valid`` at 664 ps at SS and 471 ps at
FF, where the partner's registers are taken at 650 and 380 ps, and the hold
buffers that FF needs are paid for at SS. In the kit's tables an SLVT buffer
keeps 0.59 of its SS delay at FF, an RVT one 0.49, so for the same hold at
FF an SLVT cell costs less setup at SS.

``flow/ipt_top/port_eco.tcl`` now runs on the routed top, after the stock
route step. It reads the functional constraints, not the flow's, and gives
the partner clock its fast latency (380 ps) as its early source latency, so
that hold at the fast corner launches the inputs as sign-off's fast run
does, while setup at the slow corner launches them at 650 ps. Paths into
the partner clock read a wrong latency either way, so they are left out of
the search and checked at the end with each corner's own. For each endpoint
under 5 ps of setup at SS, worst first, each cell of the path is tried with
its SLVT twin, then its LVT one, and kept if the path gains and the fast
corner's worst hold through the cell stays at 8 ps or more; the endpoint is
left once it reaches 5 ps. No cell moves and no wire changes, since the
twins share their footprint.

On the rebuilt top (``top-route-10``) the session read -81.15 ps before, on
235 endpoints, and +5.15 ps after one round, with 305 cells swapped to
SLVT and the fast corner's hold at +14.01 ps or more; paths into the
partner clock kept +120.03 ps of setup at SS and +103.49 ps of hold at FF.
Sign-off's timing group on the same layout, in a trial build
(``exp_timing2``), passed every slack item: setup +10.4 ps at SS and
+142.0 ps at FF, hold +2.3 ps at FF (``report_ready`` to ``report_valid``)
and +2.3 ps in shift. The session's own figures lie about 18 ps below
sign-off's for setup (-81.15 against -63.7 ps before the ECO) and at least
5.7 ps above it for hold at this path, so the 8 ps margin left 2.3 ps.

The flow's own final report reads -4.42 ps of setup and -24.08 ps of hold
on the same path, both at the fast corner: one session times both corners,
so the partner clock keeps its slow latency at the fast corner, and hold
stands in for it with our own mean arrival less 70 ps. The project's row
``flow_slack:ipt_top`` lists that figure for the flow gate.

Port skew and the delay chains beside clock gates
-------------------------------------------------

The whole top run on top-route-10, ``top_full6``, passed slack (54 of 54)
but failed its clocks check on port skew, 25 of 33 items:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.056172 ns (at most 0.04165),
     u_tone_distributor.in_data[189]$_DFF_P_/CLK at 0.6983, mean 0.6421;
     124 of 452 port registers over
   fail port_skew/func/SS/dec_clk: 0.12521 ns (at most 0.05555),
     u_soft_port.in_word[50]$_DFF_P_/CLK at 0.3537, mean 0.479;
     140 of 140 port registers over

(and the same at TT and FF for dec_clk, and in bist). The tone port's 256
input registers stand beside the skid buffer's clock gates and reach their
gated neighbours through chains of four RVT buffers (``clock_even_*``). The
estimate after placement gave each buffer 34 ps; routed, the registers came
at 678 to 698 ps, after the skid entries behind the gates (666 ps) and
43 ps after the mean of all registers (642 ps). On the decoder clock the
soft port's entries (1,104 registers behind its gate) came at 497 ps and
its input word at 355 ps: the chain search had stopped at two CKINV cells
that the tree builder put on dec_clk, since it followed only cells named
BUF* and INV*, so the decoder clock got no chain at all.

``flow/ipt_top/clock_tree.tcl`` now counts 40 ps a buffer and rounds
down, so that a chain stops short of the gated registers rather than
passing them, and follows CKINV cells like inverters. The ungated branch
then took three buffers, the stage branches three to five, and dec_clk
three (164 registers beside its gate at 392.6 ps against 1,104 behind it at
546.8 ps in the estimate). In a trial build (``exp_timing3``) the clocks
check passed 33 of 33, but the ECO's 8 ps of hold margin left -1.3 ps at FF
on ``report_ready``: the session read +12.6 ps there, because sign-off's
trunk wires come about 9% slower at FF than the session's extraction
(68.6 against 62.8 ps on the first trunk stage), which puts the capture
clock 23 ps later. With a margin of 16 ps (``exp_timing4``) hold passed and
one setup endpoint stayed open at -6.1 ps in func and bist:
``u_soft_scatter.beats_needed[1]`` to column 0's
``fwd_soft_wr_valid[6]``, which crosses from the head to column 0 through
eight repeaters, all of them SLVT already. That layout is top-route-11,
made again in the main build with the same routed database, and judged by
the whole run ``top_full7``.

Why the insertion stays
-----------------------

Half the top's insertion is the trunk: 451 ps at SS from the pin to the
head. Its repeaters stand 87 to 164 um apart and each stage takes about
0.5 ps a um. The trunk's non-default rule asked for twice the width and
spacing, but the router writes every such wire at M6's least width
(DRT-9973), since the deck's via rules (V5.M6.AUX.2 and the like) want cuts
as wide as the metal and the width table has no double width. The second
pass's record said the trunk took twice the width, which was not so. A trial
with a spacing-only rule (``top-trial-6``) kept the spacing on all but 80 um
of the trunk and brought the top's mean register arrival from 679.5 to
647.7 ps and its latest from 710.7 to 689.2 ps, but the flow's TNS went
from -1.5 to -5.9 ns, and it was not taken.

Whole runs of the third pass
----------------------------

``lane_full6``, ``signoff run signoff/ipt_lane.toml -j 4 --record`` on
lane-route-7 (4,604 s, beside a top run):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1608 s
   PASS  ir           2 of 2 items passed, 2635 s
   PASS  routing      6 of 6 items passed, 2872 s
   PASS  clocks       15 of 15 items passed, 3838 s
   PASS  gatesim      24 of 24 items passed, 3931 s
   PASS  drc          3 of 3 items passed, 4388 s
   PASS  mutants      2 of 2 items passed, 4604 s
   figures: synth_cells=92039 ... power_mw=74.491 period_ns=0.833
     setup_slack_ns=0.024345 hold_slack_ns=0.009118
   SIGNOFF PASS ipt_lane: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

The lane drops 0.347% of VDD at most (``ir_drop_pct``), catches 28 of 30
mutants over all modules and 16 of 20 in control, and its bench takes 7.7 s
(``rtl_simulation_s``).

``top_full7``, ``signoff run signoff/ipt_top.toml -j 6 --record`` on
top-route-11:

.. code-block:: text

   OPEN  slack        52 of 54 items passed, 676 s
     fail setup/func/SS: -0.006106 ns (at least 0),
     u_soft_scatter.beats_needed[1]$_DFFE_PP_/QN to
     g_column[0].u_spine_stage.fwd_soft_wr_valid[6]$_DFF_P_/D;
     1 of 11161 endpoints miss (and the same in bist)
   PASS  clocks       33 of 33 items passed, 1296 s
   PASS  ir           2 of 2 items passed, 1309 s
   PASS  lvs          7 of 7 items passed, 1368 s
   PASS  mutants      2 of 2 items passed, 2998 s
   PASS  drc          3 of 3 items passed, 7096 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... synth_cells=24590 power_mw=384.07 period_ns=0.833
     setup_slack_ns=-0.006106 hold_slack_ns=0.002884 slot_us=241.87
   SIGNOFF OPEN ipt_top (not signed off): 28 passed; open: slack; not
     applicable: frozen, antenna, rebuilt, faults, record

The top drops 1.252% at most (``ir_drop_pct``), catches 26 of 30 mutants
over all modules and 15 of 20 in control, and its twelve bench runs take
36.4 s. Hold is +2.9 ps at FF, on ``report_ready``. DRC passed on the 2 um
M9 straps, and the levels check read ``lane_full6``'s PASS.

What was not checked
--------------------

* The own IR analysis (``make power-ir``) was not run on this grid, since
  its activity run takes 83 minutes a workload, so BIST's macro power is
  judged on the first pass's grid only.
* ``top-trial-6`` was judged by the flow's report and our branch probe,
  not by sign-off.
* Why the flat check reads -10.03 ps of hold at FF on ``report_ready``
  where sign-off, with the lane's views, reads +2.9 ps, was not traced.
* The clock probe of the trunk's stages at both corners read the hand-off
  SPEF with a session of its own, outside the project's scripts; it is not
  kept.
