Clonmel-IPT implementation plan
===============================

Clonmel-IPT tracks the interferer on each subband of a 100 MHz NR carrier at
30 kHz spacing (273 PRBs) and reports its modulation and rank for the next
slot. It runs after the serving decoder, once per slot. We build it in ASAP7
at 1.2 GHz as two levels: ``ipt_lane`` is hardened once and placed eight
times, and ``ipt_top`` holds the stream ports, the spine that feeds the lanes,
the selection and report, test access and the clock and reset root.

What is seen at the ports, the bit layouts and the arithmetic are in the
interface specification. This document derives the sizes, rates and budgets
behind it.

Work and rates
--------------

A lane owns at most 36 PRBs, so 432 tones a symbol and 6,048 tone-symbols a
slot of 14 symbols. Each tone-symbol gives eight hypothesis updates (four
modulations, two ranks), 48,384 updates a lane per slot.

A rank-2 update needs about 48 complex multiply-accumulates and a rank-1
update about 20, so 36 on average over the eight hypotheses. With C columns
(``MAC_COLUMNS``, 3 to 8) the lane starts one update every
``II = ceil(36 / C)`` cycles and takes the eight hypotheses of a tone in turn,
so a hypothesis comes round every ``8 II`` cycles. That is the budget of the
RLS recursion, from the read of the state to its write-back.

.. list-table::
   :header-rows: 1

   * - C
     - II (cycles)
     - ``tone_cycles`` (8 II)
     - slot (cycles)
     - slot at 1.2 GHz (us)
   * - 3
     - 12
     - 96
     - 580,608
     - 483.8
   * - 4
     - 9
     - 72
     - 435,456
     - 362.9
   * - 5
     - 8
     - 64
     - 387,072
     - 322.6
   * - 6
     - 6
     - 48
     - 290,304
     - 241.9
   * - 7
     - 6
     - 48
     - 290,304
     - 241.9
   * - 8
     - 5
     - 40
     - 241,920
     - 201.6

Every C in the range meets the 500 us slot. The figure that the slot-time goal
reads is ``tone_cycles``, the cycles per tone accepted by lane 0 in the steady
full-load window, because the stream's beat rate at 273 PRBs also depends on
lane 7, which owns only 21 PRBs. The slot time is
``6,048 x tone_cycles / 1,200 MHz``. PRB and symbol changes may add at most
1% to ``tone_cycles``.

RLS schedule
~~~~~~~~~~~~

The RLS array starts updates only on a free-running grid of II cycles: a
counter raises ``issue_slot`` once every II cycles from reset, and the lane
sequencer starts a hypothesis only in such a cycle, leaving whole grid
periods empty when it has no tone. Every step of an update then sits at a
fixed offset from its start and at a fixed phase of the grid, so one set of
multipliers serves any steps whose phases differ (a modulo reservation
table). At C = 6 this needs about 47 multipliers of 16 to 24 bits for the
roughly 200 real products of a rank-2 update. Both reciprocals are
iterative, a normalising cycle and five cycles of three quotient bits, so
each divider serves one division every II cycles. Values live only from the
step that forms them to their last use, in registers loaded once per update
through clock gates.

The latency from issue to write-back is 44 cycles at C = 6, exactly the
recursion budget of ``8 II - 4`` (four cycles go to the state bank's read and
write). At C = 3 it is 63 cycles of 92.

.. list-table::
   :header-rows: 1

   * - C
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - latency (cycles)
     - 63
     - 45
     - 46
     - 44
     - 44
     - 36
   * - bound ``8 II - 4``
     - 92
     - 68
     - 60
     - 44
     - 44
     - 36

The slow units keep their sums in carry-save form: a unit adds its partial
products into two rows, registers them, and makes the final carry-propagate
add in the next cycle. The scaling units pick their operands a cycle ahead,
and each reciprocal cycle forms its three quotient bits from seven parallel
trial subtractions instead of three chained ones. The cycle that the
registered sums cost came from the Gram squares, which run on two units so
that g11 is ready two cycles earlier.

The first version shared multipliers only within one issue window, because
the lane could space updates freely. It synthesized to 104,046 cells at
C = 6; the grid brought the array to 62,670 in the same synthesis.

Level structure
---------------

Top units:

* ``tone_distributor``: skid buffer on the 256-bit stream, configuration
  decode, assignment of data beats to lanes by counting, one credit counter per
  lane, the drop counters.
* ``soft_port`` (decoder clock): input register and an asynchronous FIFO with
  Gray pointers and two-flop synchronisers into the core clock.
* ``soft_scatter``: slot pairing, mapping of soft beats to (lane, word), the
  fill, void and free counting.
* ``spine_stage``, one per lane column: registers on the tone bus, the soft
  write bus, the metric return and control, with a clock gate that opens only
  for traffic at or beyond its column.
* ``selection``: three-entry configuration queue, metric readout in PRB
  order, subband sums with the noise penalty, the report.
* ``report_port``: one output register, loaded only when empty, so that
  ``report_ready`` drives no 192-bit enable; a beat leaves at most every
  other cycle, and a report has at most three beats.
* ``tap``: IEEE 1149.1 controller and the BIST registers.
* ``clock_reset``: root clock gate, reset synchronisers, the 16-cycle core
  reset hold. Each spine stage registers its own work bit and passes a
  registered bit towards the head, one register per column, so the root
  gate's enable never crosses the spine in one cycle. The gate stays open 21
  cycles after the last sign of work, which covers those registers and the
  pulses still in the spine.

Lane units:

* ``lane_input``: four-beat tone FIFO with credit return, configuration
  decode, symbol, PRB and tone counters.
* ``soft_store``: six soft SRAMs, write buffer, read port for the cancel.
* ``cancel``: the residual ``r = y - Hs s`` on two multipliers.
* ``state_store``: four state SRAMs, the swap engine, the end-of-slot sweep and
  the metric readout.
* ``state_bank``: eight active and eight shadow hypothesis states and the 8:1
  read multiplexer.
* ``rls_array``: the C multiply-accumulate columns on a fixed schedule, two
  pipelined reciprocal units, the slicers, error power and the update.
* ``lane_bist``: March C- over the ten SRAMs, one at a time.
* ``lane_clock``: the lane clock gate at ``clk`` and its wake-up logic.

Every SRAM sits behind ``ipt_sram_256x128`` (BIST multiplexer and the enable
rule), every clock gate behind ``ipt_clock_gate`` and every synchroniser
behind ``ipt_sync``.

Memories
--------

Each lane has ten ``fakeram_256x128`` macros (16.72 x 84 um).

* Soft store: a slot is 14 symbols x 108 words of four tones, two layers and
  8-bit I and Q (128 bits). That is 1,512 of the 1,536 words of six SRAMs.
* State store: SRAM k holds hypotheses 2k and 2k + 1. Each state is H (4 x 2
  complex at 16 bits, 256 bits), P (two 24-bit diagonals and one complex
  24-bit off-diagonal, 96 bits) and the 32-bit running metric, 384 bits or
  three words. 36 PRBs x 2 hypotheses x 3 words is 216 words, and two metric
  buffers of 18 words (72 metrics of 32 bits each) bring it to 252 of 256.

SRAM traffic per PRB-symbol (12 tones, ``12 x 8 II = 576`` cycles at C = 6)
is 24 state reads, 24 state writes, 3 soft reads and 3 soft writes, so each
macro is enabled in about 54 of 576 cycles, spread over ten macros.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``, ``bist``
     - ``shift``
   * - core
     - ``core_clk``, south edge, in the channel between lane columns 1 and 2
     - 833 ps
     - 10 ns
   * - decoder
     - ``dec_clk``, south edge of the head
     - 1,111 ps, asynchronous
     - 10 ns
   * - test access
     - ``tap_tck``, west edge
     - 20 ns, asynchronous
     - 10 ns

``shift`` holds ``scan_en`` and ``scan_mode`` high. In ``bist`` the memory
BIST owns the SRAM ports and the clocks are as in ``func``. Setup uncertainty
is 25 ps and hold uncertainty 8 ps in every mode. Setup and hold are met at
SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with 5% on-chip variation.

Clock tree and insertion budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification caps insertion at 650 ps from the block pin to any
register and skew at 120 ps. We judge both flat at SS, with the 5% late
derate, over the top's registers and every register of the eight lanes.
Skew is the spread of the registers' late arrivals. The early side of the
on-chip variation is timed in every setup and hold check.

The core tree enters in the middle of the south edge and climbs the channel
between lane columns 1 and 2 to the root buffer on the spine. Each half of
the trunk runs from the root to a node midway between its two lane columns
and branches there to each column, so every column's lane pins lie three
repeaters and 492 um from the root. The head has a branch of its own from
the western middle node, through a repeater beside the middle one, so that
the western columns share their node's repeater as the eastern ones do.
Repeaters are BUFx24, at most 170 um apart, except
for the 175 um climb from the pin, which is one wire. The trunk runs on M6
at the least width with twice the spacing. The router cannot widen wires on
M2 to M7 of this kit, because a wider wire would need cuts as wide under it
(DRT-9973), so the trunk costs about 0.42 ps a um at SS. M8 and M9 carry
power only.

Each lane column's pair of ``clk`` pins is driven by a copy of the root
clock gate alone. The head, each spine stage and the clock unit get a gate
copy and a tap, from which the tree builder builds their own trees. The
registers that stay clocked in idle (the tone port and the clock unit) hang
from taps without a gate. Every gate copy takes ``scan_en`` on its test
enable, so shift and capture pass every gate. The shift clock enters at the
same pin, with no multiplexer.

Budget
^^^^^^

.. list-table::
   :header-rows: 1

   * - Segment (SS, 5% late derate, pin to register)
     - Budget (ps)
   * - pin to the root buffer's output (175 um climb)
     - 100
   * - root to a column's node (492 um, three repeaters)
     - 210
   * - gate copy and wire to the lane pins
     - 50
   * - lane pins, every column
     - within 15 of each other
   * - lane tree, lane pin to register
     - 200 to 280
   * - lane registers, every column
     - 545 to 640
   * - pin to the head's node (666 um, four repeaters)
     - 390
   * - the top's registers
     - inside the lanes' window, aimed at their mean

The insertion budget adds to 640 ps, 10 ps inside the cap. Skew adds to
80 ps inside a lane and 15 ps between columns, 95 ps against 120, with the
top's registers inside the lanes' window. The trunk's share is fixed by the
distance from the pin to the farthest column at 0.42 ps a um, and the lane
tree's by its own builder, so the insertion margin is small and is read in
every layout (run record "Clock closure").

The lane tree is the builder's own, with gate copies next to their
registers, at a skew aim of 30 ps. Its late arrivals spread over 62.5 ps in
lane-route-7, 73.8 ps in lane-route-8 and 68.1 ps in lane-route-9, whose
wire-bound leaves are split after routing, measured on the lane alone. A
tighter aim (15 ps) made the tree 32 ps longer and narrowed it by 4.5 ps,
and a looser one (45 ps) gave the same tree, so the lane keeps 30 ps and the
budget takes 80 ps for it.

Aims
^^^^

* The columns are balanced by the trunk's shape. A nearer column is
  delayed only if it comes 25 ps or more before the farthest, and never
  past it.
* The top's registers are aimed at the lanes' mean register: the lane pins
  plus the midpoint of the shortest and longest clock tree paths of the
  lane's slow view. Aimed at the longest path, they stood 65 ps after the
  lanes' mean and up to 709 ps from the pin, beyond the insertion cap.
* A branch is brought to its aim by a chain of SLVT buffers (about 25 ps
  each at SS), and the chain's buffers are then swapped to LVT or RVT one
  at a time, so that the branch ends a few ps before its aim.
* The registers beside each clock gate get chains of their own to meet the
  registers behind it, since the tree builder balances no net against the
  gated nets below it. The RTL's register-level gates are sized up to an
  SLVT ICGx4, because the skid buffer's gate was the longest way of the tree.

Root gate enable
^^^^^^^^^^^^^^^^

The root gate's enable must reach every gate copy, and the farthest copy
(the head's) is clocked about 300 ps before the registers. The clock and
reset unit stands at the root, and its enable runs beside the trunk on
repeaters of its own (BUFx12f, placed as the trunk's), with each gate taking
it from the nearest node. Left to repair, the enable crossed half the trunk
on small buffers in 380 ps, and its two registers had to be clocked 80 ps
ahead of the others, outside the skew window. On the repeaters they are
clocked with the other registers. The core reset leaves the unit once and is
registered again at the head, from where it reaches the head's units,
column 0 and the decoder-clock crossing (run record "Top: the head's own
copy of the core reset").

Partner clocks
^^^^^^^^^^^^^^

The RE buffer and the detector build their trees to 650 ps and exchange data
with us flop to flop. We therefore also time the tone and report ports
against an outside clock with the neighbours' latency (650 ps at SS, 490 at
TT, 380 at FF), beside the mean-arrival budgets. Our port registers stand at
the mean arrival of all registers, which sign-off's port skew check holds
them to. Layout times both corners in one session, where the partner can
take one latency only, so it repairs port hold against an offset from our
own mean arrival: the partner's fast latency less our mean at FF, once the
tree stands.

The decoder clock enters on the head's south edge and has its own tree in
the head, balanced in the same way against its register-level gates.

Floorplan
---------

Lane
~~~~

The plan first gave the lane 262 x 132 um, sized for about 6,800 um2 of
standard cells beside the SRAMs. The first synthesis of the whole lane gave
about five times that, and placement stopped at 135% utilisation (the run
record "Lane: first synthesis and placement at full size"). After the RLS
array moved onto a fixed issue grid and the lane's control was trimmed, the
lane synthesizes at SS to 87,353 cells (22,187 registers) and 27,482 um2,
of which 14,045 um2 are the ten SRAMs. We size the outline from that figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized area, SRAMs included
     - 27,482 um2
   * - scan flops, tree and repair (estimate)
     - about 3,100 um2 (22,187 flops at 0.08 um2 more for scan, and 5% for
       the tree and repair)
   * - core at 62% utilisation
     - (27,482 + 3,100) / 0.62 = 49,300 um2
   * - outline (2:1)
     - 318 x 159 um, core 315.6 x 156.6 um with a 1.2 um margin, 49,427 um2
   * - ports
     - south long edge, ``clk`` at its centre; routing M1 to M6

The specification's 62% is the floorplan utilisation: standard cells with the
scan flops, taps and macros over the core after placement, before the clock
tree and repair. The floorplan check holds it to 61 to 63% on the placed lane
(62.7% in lane-route-8 and lane-route-9). Routed, lane-route-9 reads 65.64%
(sta-handoff-16). The tree adds 0.72 points (gate copies and buffers alike),
hold buffers 2.04 points and the buffers that repair names for setup, slew
and length 1.26 (``scripts/layout_figures.tcl``); some of the last were put
in at placement, before the placed figure is taken, so the shares do not add
up to the difference. Most of the 12,418 hold buffers sit on scan paths:
6,547 SI pins are reached through hold buffers, against 999 D pins. They
stand between neighbouring flops of a chain on different clock leaves, where
the lane tree's spread at FF exceeds the hold uncertainty and the SI hold
time.
Stitching the chains in clock-leaf order after the tree would remove most of
them. That is not done.

The ten SRAMs stand upright along the north edge in five facing pairs (MY and
R0), so each pair shares one pin channel. The state SRAMs take the middle
pairs, above the RLS array and the state bank, and the soft SRAMs the flanks
beside the cancel and soft store logic. Logic fills the band between the SRAMs
and the port edge.

Top
~~~

Lane k is placed in column ``k / 2`` and row ``k % 2``. North lanes are R0 and
south lanes MX, so every lane's port edge faces the spine.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - head column (west)
     - 40 um
   * - lane columns
     - 4 x 318 um, with 10 um channels
   * - width
     - 40 + 10 + 4 x 318 + 3 x 10 + 3 = 1,355 um
   * - height
     - 2 x 159 + 30 (spine) + 2 = 350 um
   * - aspect
     - 3.9:1

Each spine stage is placed in a region of the spine under its own column's
lane pins, and the head units in a region of the head column, with the
decoder-clock logic at its south end. Without the regions the placer spread
the spine stages along the whole spine, and a hop meant for one column
spanned two (the run record "Top: regions for the spine and head"). The
regions steer global placement only and are released before repair.

The lane's output registers and port buffers sit on their pins, and each
input's first register within 20 um of its pin, so the lane's timing views
show short port arcs (about 100 ps clock to output at SS) and the spine flops
keep their share of the lane port budget.

The tone stream, report, ``core_rst_n``, TAP and scan pins are on the west
edge of the head, and ``core_clk`` in the middle of the south edge (section
Clock tree and insertion budget). The soft port, ``dec_clk`` and ``dec_rst_n`` are
on the head's south edge, with the decoder-clock logic at the head's south
end. The top routes to M7, and M8 and M9 carry only power. Supply enters from
bumps on M9 at 50 um pitch, VDD and VSS alternating over the whole outline.
The lane columns stand at one pitch of 328.32 um. M7 has a 0.544 um strap a
net every 10.944 um, a thirtieth of that pitch, placed so that a VSS and a VDD
strap stand 0.4 um either side of every lane's middle. Sign-off feeds a lane
at the middle of each of its M6 pin straps, and with M7 straps at any other
phase that current ran several um sideways on 0.288 um of M6. M8 and M9 have
2 um straps, the widest that the DRC deck allows, a net every 6.25 um, since
eight lanes draw about 1.5 W/mm2 from under layers of 0.4 ohm a square. The
bump pitch is eight strap pitches, and the straps are placed so that each
bump lies 1.56 um from the nearest strap of either net and covers three
straps of its own net a layer under its 16 um pad. For IR each bump feeds the
crossings of its net under its pad, and each lane counts at its full-load
cell power plus its SRAMs at 1.5 mW while enabled, 45.6 mW.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane input is driven by a flop of the spine stage of its column, and
every lane output is taken by one. The lane's port edge faces the spine across
no gap in the top's floorplan, so a wire from a spine flop to a lane pin is at
most the 30 um of the spine plus a short run along it. We split the 833 ps
period between the spine and the lane as below, counting each side from the
lane's mean clock arrival, as the sign-off timing does.

.. list-table::
   :header-rows: 1

   * - Outside share (SS)
     - Input (ps)
     - Output (ps)
   * - spine flop clock to output
     - 70
     -
   * - wire and one repeater across the spine
     - 40
     - 40
   * - spine flop setup
     -
     - 25
   * - skew between spine flop and lane flops
     - 120
     - 120
   * - sum
     - 230
     - 185
   * - budget in the lane's constraints
     - 300
     - 300

The skew row is the whole flat skew target, because the spine flops hang on
the column tap of the trunk while the lane flops sit behind the lane clock
gate and the lane tree. The budgets round the sums up to 300 ps, which leaves
the lane 833 - 25 - 300 = 508 ps from pin to first flop and from last flop to
pin. That is more than a registered port needs, and the margin goes to the
fan-out trees of ``rst_n``, ``tone_valid`` and the tone bus inside the lane.

For hold, the lane takes its inputs no earlier than its own mean clock
arrival (``-min 0``) and holds its outputs until then. The top's flat timing
must show that the spine stage meets these, since the spine flops and the lane
flops are on different branches of the same tree.

In shift mode the scan ports keep 3 ns each way at 10 ns, as at the top.

Power
-----

Clock gating has three levels: the root gate at ``core_clk``, the lane gate at
each lane's ``clk``, and bank and stage gates in the RTL. The root gate stays
open while any lane, spine stage, the selection, the soft port or the report
port holds work, and while a BIST request is pending. In idle only the wake-up
logic, the input skid registers and the reset synchronisers stay clocked.
Lanes 0 and 1 form column 0, so a 20 MHz allocation (51 PRBs) leaves spine
columns 1 to 3 and lanes 2 to 7 gated.

Power is quoted at the typical corner from gate-level activity over three
workloads of 40,000 cycles: full load (all lanes, 273 PRBs, 256QAM
interferer), idle (clocks running, no tones) and two lanes (51 PRBs). Idle
standard-cell power must be at most 15% of full load, and two lanes at most
40%.

IR drop
~~~~~~~

The static drop is at most 3% a rail at 1.25 times full-load power, so 2.4%
at full load. Since the lane's drop adds to the top's, we give 0.8% to the
lane and 1.6% to the top.

For IR each SRAM counts 1.5 mW times its enabled fraction in the full-load
workload. At about 54 enabled cycles in 576 for a lane's ten macros, all 80
macros draw about 1.1 mW. At-speed March C- enables the macro under test every
cycle, one per lane, so 12 mW in all on one macro's stripes per lane. We run
the static IR analysis with that BIST macro power too, against the same
shares. If it fails, BIST runs the lane columns in turn.

Selection weights
-----------------

The selection adds ``(weight[h] * noise * n_b * 168) >> 4`` to the summed
metric of hypothesis h. With ``noise`` set to the noise power per antenna
(f = 10, the same scale as the metric), the penalty is ``weight[h] / 16``
noise powers per tone. A hypothesis is therefore picked when its mean error
power per tone, in units of the noise power, plus ``weight[h] / 16`` is the
least. Denser constellations and the second layer absorb part of the noise, so
the weights must grow with density and rank. They must not grow so far that a
sparse hypothesis wins on data from a denser one.

We derived the weights with a floating-point copy of the per-tone arithmetic
(``model/derive_weights.py``). It keeps every step of the specification
(matched filter, equaliser, slicer, error, RLS gain and update) and drops the
widths and saturations. The bit-accurate model gives the same error power to
within 4% on the five chains we compared. Each chain is one PRB over two
slots (336 updates) with these settings:

* interferer power 0.25 per antenna, EPA delay profile over the 12 tones of
  the PRB, one channel per chain, fixed over the slot
* interferer 0 to 30 dB above white noise, four antennas
* lambda 0.95, ``p_init`` 4, state initial at the first tone
* 128 chains per true type and interference-to-noise ratio

The error power is taken over the second slot, so the start-up of the
recursion is excluded.

Error power per tone over the noise power at 15 dB (rows are the true type,
columns the hypothesis):

.. list-table::
   :header-rows: 1

   * - true
     - h0
     - h1
     - h2
     - h3
     - h4
     - h5
     - h6
     - h7
   * - 0 QPSK r1
     - 4.32
     - 4.32
     - 4.16
     - 3.56
     - 4.30
     - 3.49
     - 3.26
     - 2.48
   * - 1 16QAM r1
     - 30.2
     - 7.97
     - 5.10
     - 3.70
     - 31.2
     - 5.52
     - 3.92
     - 2.58
   * - 2 64QAM r1
     - 34.7
     - 11.3
     - 5.24
     - 3.82
     - 35.5
     - 10.7
     - 3.88
     - 2.64
   * - 3 256QAM r1
     - 36.4
     - 12.4
     - 5.75
     - 3.88
     - 37.1
     - 11.4
     - 4.27
     - 2.70
   * - 4 QPSK r2
     - 48.6
     - 35.2
     - 31.7
     - 30.5
     - 6.30
     - 5.04
     - 4.05
     - 2.78
   * - 5 16QAM r2
     - 65.5
     - 44.2
     - 37.9
     - 36.0
     - 32.7
     - 9.75
     - 5.09
     - 3.01
   * - 6 64QAM r2
     - 64.4
     - 42.3
     - 35.6
     - 33.6
     - 37.6
     - 13.1
     - 5.55
     - 3.13
   * - 7 256QAM r2
     - 63.7
     - 43.1
     - 36.6
     - 34.7
     - 37.3
     - 12.9
     - 5.44
     - 3.12

Every condition "true type t beats hypothesis h" is a difference constraint
``weight[t] - weight[h] < 16 (m[t][h] - m[t][t])``. We solved the constraints
of each subset of true types by Bellman-Ford for the largest common margin and
kept the largest subset with a margin of at least one weight step.

* At 15 dB seven types can be separated on the mean. 256QAM rank 2 cannot,
  because 64QAM and 256QAM rank 2 give the same row to within 0.1 noise power.
* At 10 and 12 dB six types can be separated, and 256QAM rank 1 and 64QAM
  rank 2 fall to their sparser neighbours.
* At 18 dB seven can be separated, but only with weights for 18 dB.
* No single set of weights separates more than four types (0, 2, 4 and 7)
  over 10, 15 and 20 dB together, because the error of a mismatched sparse
  hypothesis grows with the signal while the penalty grows with the noise.

The test weights are the 15 dB solution, with ``noise`` equal to the true
noise power (8 at 15 dB for an interferer power of 0.25):

.. list-table::
   :header-rows: 1

   * - h
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``weight[h]`` (f = 4)
     - 0
     - 4
     - 97
     - 123
     - 23
     - 47
     - 125
     - 167

Picks over subbands
~~~~~~~~~~~~~~~~~~~

A subband of 4 PRBs sums only four chains, and the spread between chains is
much larger than the margins above. The main cause is that the slicer decides
before the channel estimate has converged. From the initial state a 16QAM or
64QAM hypothesis locks to a scaled or rotated grid in part of the chains and
stays there, so its error on its own type is two to five times the noise in
those chains. A denser hypothesis contains the sparser grid as a scaled subset
and never locks wrongly. Fraction of 4-PRB subbands picked correctly with the
test weights (floating point, second slot, 32 subbands per type):

.. list-table::
   :header-rows: 1

   * - INR (dB)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 5
     - 0.44
     - 1.00
     - 0.00
     - 0.00
     - 0.84
     - 0.88
     - 0.00
     - 0.00
   * - 10
     - 1.00
     - 0.94
     - 0.00
     - 0.00
     - 1.00
     - 1.00
     - 0.00
     - 0.00
   * - 15
     - 1.00
     - 0.50
     - 0.25
     - 0.62
     - 0.75
     - 0.56
     - 0.66
     - 0.22
   * - 20
     - 1.00
     - 0.22
     - 0.09
     - 1.00
     - 0.66
     - 0.09
     - 0.00
     - 1.00
   * - 30
     - 1.00
     - 0.12
     - 0.03
     - 0.16
     - 0.44
     - 0.00
     - 0.00
     - 1.00

The bit-accurate model agrees. Over 6 subbands of 4 PRBs per type it picked
the true type in 6, 5, 0, 0, 6, 6, 0 and 0 subbands at 10 dB, in 6, 3, 2, 4,
5, 4, 5 and 1 at 15 dB, and in 6, 3, 2, 6, 3, 3, 0 and 6 at 20 dB (types 0 to
7 in order). A direct search of the weights for the best worst-type accuracy
at 15 dB did not lift any type above 0.56 for the worst, so the limit is in
the metric and not in the weights.

Identification ratios
~~~~~~~~~~~~~~~~~~~~~

A type can be told from the next sparser one only once the sparser grid errs
clearly on its data. We set the ratio of each type where the best scaled fit
of the next sparser grid leaves an error as large as the noise floor of the
true hypothesis, so that the sparser hypothesis errs twice as much per tone.

At unit symbol power the best fit leaves an error power ``q`` per symbol.
Over four antennas at interferer power P and noise power N per antenna that
is ``4 P q`` against a floor of ``4 N``, so the ratio is ``1 / q``.

* QPSK against no interferer model leaves the whole symbol, q = 1 (0 dB).
* QPSK fitted to 16QAM at the mean of its two amplitudes leaves q = 0.2
  (7.0 dB).
* 16QAM fitted to 64QAM leaves q = 2/42 (13.2 dB), and 64QAM fitted to
  256QAM q = 2/170 (19.3 dB).
* A rank-1 hypothesis on rank-2 data leaves the second layer's part outside
  the first column, 3/4 of half the power, so q = 3/8 (4.3 dB). This binds
  only for QPSK rank 2.

The interface specification lists the ratios. At a given ratio every type
whose ratio is no higher must be picked, so the weights for a ratio must
separate those types on the mean (``model/derive_weights.py
--identification``, run identify-ratios-1, 128 chains a type at each ratio):

.. list-table::
   :header-rows: 1

   * - INR (dB)
     - Types separated
     - Margin (f = 4)
     - ``weight[0]`` to ``weight[7]``
   * - 0.0
     - 0
     - 224.7
     - 0, 255, 255, 255, 255, 255, 255, 255
   * - 4.3
     - 0, 4
     - 23.9
     - 0, 92, 92, 92, 34, 92, 92, 92
   * - 7.0
     - 0, 1, 4, 5
     - 28.1
     - 0, 37, 136, 136, 38, 80, 136, 136
   * - 13.2
     - 0, 1, 2, 4, 5, 6
     - 14.4
     - 0, 15, 68, 155, 40, 55, 117, 155
   * - 19.3
     - 0, 1, 2, 3, 4, 7
     - 11.1
     - 0, 11, 138, 203, 101, 240, 240, 240

At 19.3 dB all eight types separate on the mean only with weights up to 348,
beyond the 8-bit field. The weights for that ratio therefore leave out 16QAM
and 64QAM rank 2, whose own ratios are lower.

Where it fails
~~~~~~~~~~~~~~

* Below about 8 dB every dense hypothesis fits noise better than the penalty
  can charge, and most subbands go to 16QAM rank 1 or rank 2.
* 64QAM and 256QAM of the same rank are not told apart reliably below about
  18 dB.
* Above about 20 dB the penalty is small next to the error of a wrongly
  locked sparse hypothesis, so 16QAM and 64QAM go to 256QAM of the same rank.
* The first slot after reset or restart starts every PRB from the initial
  state. At 15 dB QPSK rank 2 is then picked correctly in 0.59 of the
  subbands (0.75 on the second slot) and 16QAM rank 2 in 0.16 (0.56).
* A short slot sums fewer tones than the penalty assumes (168 a PRB), so its
  picks lean to the hypothesis with the least weight.

We have not tuned the per-tone arithmetic. The identification cases
(``identify_h0`` to ``identify_h7``, 2 PRBs, two slots, each type at its ratio
with the weights for that ratio) pick the true type on the second slot for
types 0, 3, 4, 6 and 7, and pick 0, 1 and 7 for types 1, 2 and 5.

We tried three other rules in the bit-accurate model. Each picks the
sparsest hypothesis that passes a test, or 256QAM rank 2 when none does.
Sparsest means fewest bits a tone (h = 0, 1, 4, 2, 3, 5, 6, 7), and at equal
bits the rank-1 type comes first, because the rank-2 grid holds it (QPSK rank
2 with one column half the other is 16QAM, and 16QAM rank 2 holds 256QAM).
The tests are these:

* the subband's mean error per tone is within a threshold of the configured
  noise;
* the mean error per tone of the subband's best PRB is within a threshold of
  the configured noise, because a wrong lock belongs to one PRB's tracker
  while a sparser grid errs in every PRB;
* the error of the subband's best PRB is within a ratio of 256QAM rank 2's
  error on that PRB, which holds every sparser grid and so measures noise
  and tracking error together.

The thresholds were fitted on 24 seeds and the rules judged on 24 others,
each seed a new channel and noise for all eight cases (``model/identify_trials.py
48``, run identify-trials-1). Share of the held-out seeds picked right, types
0 to 7 in order, and the seeds with all eight right:

.. list-table::
   :header-rows: 1

   * - Rule
     - At each ratio
     - All eight
     - 6 dB above
     - All eight
   * - least penalised error
     - 1.00 0.88 0.58 0.25 0.92 0.88 0.25 1.00
     - 0 of 24
     - 1.00 0.54 0.67 0.50 1.00 0.29 0.00 1.00
     - 0 of 24
   * - sparsest consistent, subband mean
     - 0.96 1.00 0.88 0.88 0.96 0.92 0.96 1.00
     - 15 of 24
     - 0.67 0.29 0.33 0.29 1.00 0.29 0.08 1.00
     - 0 of 24
   * - sparsest consistent, best PRB
     - 1.00 1.00 0.88 0.83 0.96 0.92 0.96 0.96
     - 13 of 24
     - 0.79 0.79 0.54 0.38 1.00 0.50 0.08 1.00
     - 0 of 24
   * - sparsest within a ratio of 256QAM rank 2, best PRB
     - 0.96 1.00 0.79 0.83 0.92 0.92 0.71 0.96
     - 8 of 24
     - 1.00 0.79 0.58 0.75 1.00 0.58 0.17 1.00
     - 1 of 24

The first two rules pick all eight identification cases themselves, which
are among the seeds that the thresholds were fitted on. No rule picks all
eight types over the held-out seeds, and every rule loses types above the
ratios. The selection therefore keeps the least penalised error. The
limit is in the metrics of a 2-PRB subband:

* Each threshold must accept its own type at its ratio and reject every type
  after it at theirs, and at the ratios the tails meet. 256QAM rank 1, for
  example, errs by up to 5.42 noise powers a tone on its own data at the
  90th percentile, where 64QAM rank 1 errs by 5.92 at the 10th.
* The 64QAM and 256QAM rank-2 trackers err by more than twice the floor in
  0.23 and 0.28 of the PRBs at their ratios, against at most 0.04 for the
  other types (identify-trials-1).
* Above the ratios a tracker's error grows with the signal as well as the
  noise, because the channel varies across the PRB, so every test against
  the configured noise rejects the true type there.

Test
----

Scan: every register outside the TAP has a synchronous reset or none, so
full scan holds there. The TAP registers that ``tap_trst_n`` clears reset
asynchronously, as IEEE 1149.1 asks, and the kit has no scan flop with an
asynchronous reset, so they stay off the chains. The TAP chain holds the
synchronisers of the BIST status. Flops are swapped to scan flops after the
floorplan and stitched by location after global placement, with chains within
one clock. The lane has 8 chains.
The top has 32 core chains, each through one north and one south lane chain of
a column and a share of the top's flops, one decoder chain and one TAP chain.
Clock gates take ``scan_en`` on their test enable.

Memory BIST: March C- in each lane, started and read through the TAP, over
all 80 macros. It must pass in simulation on the final netlists.

Sign-off levels
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (estimate)
     - Limits
   * - ``ipt_lane``
     - 39,000 at C = 6 planned, 92,049 synthesized
     - clock ``clk``, IR 0.8%, routing to M6
   * - ``ipt_top``
     - 22,000 planned, 25,373 synthesized
     - clocks and port budgets, IR 1.6%, routing to M7, slot time

The lane is far above its estimate. Sixteen hypothesis states of 384 bits in
the state bank and the multipliers of the RLS array (about 47 at C = 6) are
most of it; C = 3 would save about 15,000 cells but double ``tone_cycles``,
so we keep the plan's C = 6, which leaves the slot at 242 us of its 500.
