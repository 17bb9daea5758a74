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
* ``report_port``: output skid buffer.
* ``tap``: IEEE 1149.1 controller and the BIST registers.
* ``clock_reset``: root clock gate, reset synchronisers, the 16-cycle core
  reset hold.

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
     - ``core_clk``, west edge on the spine's centre line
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

The core tree is a trunk along the spine on M6 at double width and spacing,
one tap per lane column feeding the north and south lane ``clk`` pins, and a
branch for the head balanced to the lanes.

.. list-table::
   :header-rows: 1

   * - Segment (SS, pin to flop)
     - Budget (ps)
   * - root buffer and root clock gate
     - 50
   * - trunk to the far column
     - 250
   * - column tap and lane clock gate
     - 50
   * - lane tree
     - 200
   * - total
     - 550

With a 5% late derate the total is 578 ps against the 650 ps cap. Skew is held
to 120 ps flat, of which a lane's own tree may take 40 ps.

The RE buffer and the detector build their trees to 650 ps and exchange data
with us flop to flop. A port register clocked at our mean latency of 550 ps
would launch 100 ps before the neighbour captures, which eats the
detector's hold margin, and on the tone input it takes 100 ps from the time
left after the 375 ps input delay. We therefore time the tone and report ports
against an outside clock with the neighbours' 650 ps latency, and the clock
tree places the port registers near that latency, within the cap.

Floorplan
---------

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 262 x 132 um (2:1), 34,584 um2
   * - core
     - 1.2 um margin, 259.6 x 129.6 um, 33,644 um2
   * - SRAMs
     - 10 x 1,404.5 um2 = 14,045 um2
   * - standard cells at 62%
     - 0.62 x 33,644 - 14,045 = 6,814 um2, taps, tree and repair included
   * - ports
     - south long edge, ``clk`` at its centre; routing M1 to M6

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
     - 4 x 262 um, with 10 um channels
   * - width
     - 40 + 4 x (262 + 10) = 1,128 um
   * - height
     - 2 x 132 + 30 (spine) = 294 um
   * - aspect
     - 3.8:1

The tone stream, report, ``core_clk``, ``core_rst_n``, TAP and scan pins are
on the west edge of the head. The soft port, ``dec_clk`` and ``dec_rst_n`` are
on the head's south edge, with the decoder-clock logic at the head's south
end. The top routes to M7, and M8 and M9 carry only power. Supply enters from
bumps on M9 at 50 um pitch, VDD and VSS alternating over the whole outline.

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

Test
----

Scan: every register has a synchronous reset or none, so full scan holds.
Flops are swapped to scan flops after the floorplan and stitched by location
after global placement, with chains within one clock. The lane has 8 chains.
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
     - 39,000 at C = 6
     - clock ``clk``, IR 0.8%, routing to M6
   * - ``ipt_top``
     - 22,000
     - clocks and port budgets, IR 1.6%, routing to M7, slot time
