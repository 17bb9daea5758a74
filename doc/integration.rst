Clonmel-IPT integration notes
=============================

``ipt_top`` is delivered as one hard block of 1,355 x 350 um in ASAP7. It
holds the eight ``ipt_lane`` macros, the stream ports, the selection and
report, the test access port and the clock and reset root. It has three
clock domains (core, decoder, TAP), three asynchronous active-low resets and
one supply pair fed from bumps on M9. The hand-off views are the GDS (lanes
merged in), the routed netlist, DEF, SPEF and SDC of the top, and for the
lane also its LEF and Liberty at SS, TT and FF. The top itself has no LEF
and no Liberty view.

Release 1.0 is commit 28bc504, and it was signed off at both levels. Its
closing run (``signoff-close``, one ``make signoff`` from a fresh clone) gave
SIGNOFF PASS at the lane, on lane-route-9, and at the top, on top-route-16,
and both release runs (``release-lane``, ``release-top``) passed too. The RTL
has since been repaired in four places (run records "RTL repairs after
release 1.0" and "BIST while the lanes hold tones"), and both levels were
laid out again as lane-route-16 and top-route-27. These notes describe those
two layouts. On them the sign-off gives SIGNOFF PASS at the lane and
SIGNOFF PASS at the top (run signoff-busy). The open items that bear on
integration are listed at the end.

These notes give what the views do not show. Beat layouts, field meanings and
the outcome of every error are in the interface specification, and the
derivations of the floorplan, clocking and budgets are in the plan. Figures
name the run that made them, as listed in the run table in ``runs/``.
Outlines and pin positions were read from the hand-off DEF of top-route-19
and the LEF of lane-route-10. Later layouts keep the same floorplan and pin
scripts. Against the positions that these notes gave
for release 1.0 (read from top-route-12 and lane-route-8), the report pins
moved 0.9 um north to y 132.0 to 150.5 um, the soft-symbol pins now span
x 10.9 to 36.0 um, and the lane's scan pins moved 5.8 um west to x 297.8 to
299.4 um. The tone, clock, TAP, scan and reset pins of the top are where
they were, and so are the lane's outline, ``clk`` and supply pins.

Outline and floorplan
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``ipt_top``
     - ``ipt_lane``
   * - outline
     - 1,355 x 350 um (die 474,250 um2)
     - 318 x 159 um
   * - core area
     - 0.972, 0.81 to 1,354.022, 349.11 um
     - 1.188, 1.08 to 316.812, 157.68 um
   * - signal routing
     - M2 to M7
     - M2 to M6
   * - supply
     - M1, M2 rails, M5, M6 straps in the head and spine, M7 straps over
       the lanes, M8 and M9 supply only
     - M1, M2 rails, M5 straps, M6 straps as the supply pins
   * - pins
     - west edge (529 pins, M4) and south edge (143 pins, M5)
     - south edge only (496 signal pins, M5), ``clk`` at x = 159 um

The outlines agree with ``DIE_AREA`` in ``flow/ipt_top/config.mk`` and
``flow/ipt_lane/config.mk``, the hand-off DEF and the lane's LEF
(``SIZE 318 BY 159``).

Lane k stands in column k / 2 and row k % 2. Lanes 0, 2, 4 and 6 are in the
north row (R0, origin y = 189.81 um), lanes 1, 3, 5 and 7 in the south row
(MX, origin y = 0.81 um), so every lane's pin edge faces the 30 um spine
between the rows. The columns start at x = 50.976 um and stand 328.32 um
apart. The 40 um head column at the west end holds the port logic, with the
decoder-clock logic at its south end. The channels between lane columns are
10.3 to 10.5 um wide (run sta-handoff-19) and carry wires only, because a
row halo of 10.5 um keeps standard cells out of them. Inside a lane the ten
SRAMs stand along the north edge with a 1 um halo and a 3 um placement
keep-out in front of each pin edge.

For the chip the whole outline counts as blocked on M1 to M9. The lane's LEF
obstructs M1 to M6 over its full area, the top routes signals up to M7, and
M8 and M9 are covered by supply straps (2 um wide, one strap a net every
6.25 um, so 64% of each layer). No chip wire may cross the block, and the
bump pads described under Power are the only connection above M9.

Ports and budgets
-----------------

The tone stream, the soft-symbol port and the report use valid/ready. A beat
moves on a rising edge where valid and ready are both high, the sender holds
the beat while valid is high and ready low, and ready depends only on
internal state (the interface specification, section Top-level ports). Our
ready and valid outputs leave registers. A port may hold ready, or
``report_valid``, low for a cycle after a transfer, so the partner must not
count on more than one beat every two cycles.

.. list-table:: Top-level ports (delays in ps, max / min)
   :header-rows: 1
   :widths: 13 33 10 11 11 22

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Edge, layer, span
   * - tone stream
     - in ``tone_valid``, ``tone_cfg``, ``tone_data[255:0]``; out
       ``tone_ready``
     - ``core_clk``
     - 375 / 0
     - 375 / 0
     - west, M4, y 176.8 to 201.6 um
   * - report
     - out ``report_valid``, ``report_data[191:0]``; in ``report_ready``
     - ``core_clk``
     - 415 / 0
     - 415 / 0
     - west, M4, y 132.0 to 150.5 um
   * - soft symbols
     - in ``soft_valid``, ``soft_first``, ``soft_last``,
       ``soft_slot[7:0]``, ``soft_data[127:0]``; out ``soft_ready``
     - ``dec_clk``
     - 445 / 0
     - 445 / 0
     - south, M5, x 10.9 to 36.0 um
   * - test access
     - in ``tap_tms``, ``tap_tdi``; out ``tap_tdo`` (falling edge)
     - ``tap_tck``
     - 8,000 / 0
     - 8,000 / 0
     - west, M4, y 85.6 to 85.9 um
   * - scan
     - in ``scan_en``, ``scan_mode``, ``scan_in[33:0]``; out
       ``scan_out[33:0]``
     - chain's own, shift only
     - 3,000 / 0
     - 3,000 / 0
     - west, M4, y 86.1 to 92.7 um
   * - clocks
     - ``core_clk``, ``dec_clk``, ``tap_tck``
     -
     -
     -
     - south M5 x 702.0 um, south M5 x 21.0 um, west M4 y 85.6 um
   * - resets
     - ``core_rst_n``, ``dec_rst_n``, ``tap_trst_n``
     - asynchronous
     - none, at most 833, 1,111 and 833 from pin to synchroniser
     -
     - west M4 y 201.7 um, south M5 x 39.9 um, west M4 y 86.0 um
   * - supply
     - ``VDD``, ``VSS``
     -
     -
     -
     - M9 bump sites over the whole outline (no supply pins in the DEF)

The TAP delays are 40% of the ``tap_tck`` period, 8 ns at 20 ns and 4 ns at the
10 ns shift period, where a fixed 8 ns would not fit beside ``tap_tdo``'s
launch on the falling edge. In shift mode the functional ports keep their
delays against the 10 ns clocks. Every input is taken as driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. Pins are 0.024 x
0.084 um, 0.096 um apart on the west edge, and the groups on the west edge run
from north to south in the order tone and ``core_rst_n``, report, scan, TAP.

Port delays count from the mean clock arrival at our own port registers, as
sign-off measures them, not from the clock pin. The integrator needs these
arrivals to place the partners' clocks. The figures below are from
sign-off's port skew check (run signoff-busy, on top-route-27, functional
mode; all 33 items of its clocks check passed). The project's checks do not
measure them.

.. list-table:: Mean clock arrival at the port registers (ps from the pin)
   :header-rows: 1

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
     - Largest offset from the mean at SS (limit)
   * - ``core_clk``
     - 452
     - 585.7
     - 482.0
     - 427.7
     - 18.2 (41.7)
   * - partner trees, as constrained
     -
     - 650
     - 490
     - 380
     -
   * - ``dec_clk``
     - 140
     - 445.1
     - 361.1
     - 317.0
     - 12.9 (55.6)
   * - ``tap_tck``
     - 10
     - 75.9
     - 55.7
     - 45.6
     - 1.1 (1,000)

The tone stream carries one configuration beat (``tone_cfg`` high) at the
start of each slot, followed by that slot's data beats. The configuration
sets the PRB count, subband size, state restart, slot number, the forgetting
factor and its reciprocal, the initial P, the noise power and the eight
selection weights. The detector software computes the reciprocal, and the
RTL does not check it. Beats before the first configuration after a core
reset are dropped and counted, and ``tone_ready`` stays low while the
selection's three-entry configuration queue is full. The RE buffer must send
the tones of a symbol in the lane rotation of the interface specification,
section Tone order, because the tracker assigns beats by counting. The
soft-symbol stream pairs with the tone stream by slot number
(``soft_slot[7:0]`` with ``soft_first``), so the two may start in either
order.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``, ``bist``
     - ``shift``
     - Relation
   * - ``core_clk``
     - south edge, x 702.0 um, in the channel between lane columns 1 and 2
     - 833 ps (1.2 GHz)
     - 10 ns
     - shared with the RE buffer and the detector
   * - ``dec_clk``
     - south edge of the head, x 21.0 um
     - 1,111 ps (900 MHz)
     - 10 ns
     - asynchronous to ``core_clk``
   * - ``tap_tck``
     - west edge, y 85.6 um
     - 20 ns (50 MHz)
     - 10 ns (100 MHz)
     - asynchronous

Setup uncertainty is 25 ps and hold uncertainty 8 ps on every clock, with 5%
on-chip variation. Setup and hold are checked at SS (0.63 V, 100 C) and FF
(0.77 V, 0 C). Every crossing between the three clocks is inside the block (the
soft FIFO's Gray pointers, the flush handshake, the reset synchronisers and the
BIST request and status), each bounded to 833 ps, so the chip needs no phase
relation between them.

The RE buffer and the detector clock their port registers through trees of
650 ps at SS and exchange data with us flop to flop. The constraints
therefore time the tone and report ports also against a virtual clock
``core_clk_partner`` with a source latency of 650 ps at SS, 490 ps at TT and
380 ps at FF (the plan, section Clock tree and insertion budget). The chip's
trees to those partners must match these latencies, since the port budgets
above hold only if the partner launches and captures at them. In
``top_full7``, on top-route-11, an earlier layout, the partner's registers
(380 ps) stood 70 ps before our port registers' mean at FF (450.3 ps). On
top-route-14 the reference register of our port budgets arrived at FF 379.1
ps after the pin early and 429.4 ps late, so the partner's fast launch
stands within 1 ps of that register's early arrival. Layout times both
corners in one session, so it holds port hold against the partner's fast
latency less that register's own early arrival at FF (inputs) or late
arrival (outputs), taken again on the routed parasitics in the flow's final
report. In release 1.0 that report read fast-corner hold within 0.4 ps of
sign-off's (+8.28 against +8.63 ps, top_q1, on top-route-15). On
top-route-27 the flow's port ECO swapped 730 cells to lower threshold
voltages and took out one hold buffer, and ended at +5.14 ps of setup at SS
and +11.12 ps of hold at FF into our own clocks; no path needed its hold
window step. Hold at SS against the partner's 650 ps is met on the outputs
(+5.94 ps), and the port ECO had no cell to slow. Flat timing in the
functional mode reads at least +5.94 ps of hold at SS and +7.12 ps at FF on
every endpoint, the output ports included (sta-handoff-19).

No partner clock is modelled on the soft port. Its 445 ps budget counts from
our decoder port registers at 445.1 ps (SS, signoff-busy on
top-route-27), so a decoder tree that differs
from that arrival takes the difference from the budget or from hold.

The specification caps insertion at 650 ps from the block pin to any
register, with 120 ps of skew. The plan's budget gives 360 ps to the lane
pins, which must stand within 15 ps of each other, and 200 to 280 ps with
80 ps of skew to a lane's own tree, and it aims the top's registers at the
lanes' mean register. The figures below are flat at SS in the functional
mode, with 5% late derate and the eight routed lanes inside the top (run
sta-handoff-19, on top-route-27 and lane-route-16). Both meet the
specification, insertion with 7.9 ps to spare.

.. list-table:: Core clock insertion, flat at SS (ps)
   :header-rows: 1

   * - Sinks
     - Count
     - Min
     - Mean
     - Max
     - Skew
     - Specification (plan)
   * - top registers
     - 6,525
     - 552.3
     - 595.6
     - 628.3
     - 76.0
     - 650, 120 (at the lanes' mean)
   * - lane ``clk`` pins (after the column's gate copy)
     - 8
     - 340.8
     -
     - 358.8
     - 18.0
     - (360, within 15)
   * - lane flops
     - 8 x 23,053
     - 549.8
     - 577.9 to 596.0
     - 642.1
     - 74.3 in each lane
     - 650
   * - lane tree alone, from its ``clk`` pin
     - 23,053
     - 235.2
     - 263.3
     - 309.4
     - 74.3
     - (200 to 280, 80)
   * - SRAMs
     - 80
     - 556.0
     - 583.4
     - 599.7
     - 43.7
     - 650
   * - all flops
     - 190,949
     - 549.8
     - 587.7
     - 642.1
     - 92.3
     - 650, 120

The western columns (lanes 0 to 3) have the latest lane flops, at 642.1 ps,
and column 3 the earliest, at 624.3 ps at most. The lane pins of columns 0
and 1 stand 12 to 18 ps after those of columns 2 and 3, up to 3 ps more
than the plan's 15 ps, and the latest reaches 358.8 ps against its 360. The
head's branch leaves the western middle node through a repeater of its own,
so that the two western columns share the middle repeater as the eastern
ones do (run record "Clock insertion at the western columns"). The root
gate's enable runs beside the trunk on repeaters of its own, whose nets
repair may not buffer, and its two registers are clocked with the others.
The lane's own tree reaches 309.4 ps after its ``clk`` pin, beyond the
plan's 280 ps. The top's own registers reach 628.3 ps.
Most of the trunk's delay is in its wires, because the router keeps the M6
trunk at its least width.

Resets
------

The core and decoder reset pins are asynchronous and each enters a two-flop
synchroniser in its own domain. The registers behind them reset synchronously,
so the domain's clock must run while its reset is low. Every clock gate opens
during its domain's reset. The TAP registers are the exception, since
``tap_trst_n`` resets them asynchronously, with no synchroniser and with or
without ``tap_tck``. The core reset is held 16 core cycles after its
synchroniser releases, and the head accepts tone beats 8 cycles later, so
``tone_ready`` rises about 26 core cycles after ``core_rst_n`` rises (counted
from ``clock_reset.sv`` and ``tone_distributor.sv``). No port accepts a
transfer while the logic behind it is in reset.

What a reset of one domain alone does is specified in the interface
specification, section Resets. In short:

* ``core_rst_n`` resets the whole core domain, the lanes and the BIST
  control included, and the soft FIFO's pointers. The decoder side holds
  ``soft_ready`` low until the FIFO is empty again. Both streams then drop
  beats up to their next slot marker (``tone_cfg``, ``soft_first``), and the
  dropped tone beats are counted in the next report.
* ``dec_rst_n`` leaves the FIFO pointers as they are. The decoder side holds
  ``soft_ready`` low and asks the core side to flush, which voids the
  unfilled symbols of the slot in progress, so that slot's report sets
  ``void_seen``. The soft stream restarts at its next ``soft_first``.
* ``tap_trst_n`` returns the TAP to Test-Logic-Reset at once, clears
  ``MBIST_CTRL`` and drops the BIST request, even while ``tap_tck`` is
  stopped. The core clock takes the request through its synchroniser, so a
  BIST stops within three core cycles. Function is not affected.

At power-up the chip must hold ``tap_trst_n`` low, and ``tap_tck`` may stay
stopped meanwhile. Otherwise the TAP registers power up unknown and may
request a BIST. ``tap_tms`` must be high while ``tap_trst_n`` rises, so the
release needs no timing against ``tap_tck``, and the controller follows
``tap_tms`` from the first rising edge after it. Without ``tap_trst_n`` the
controller also reaches Test-Logic-Reset after five cycles with ``tap_tms``
high. The specification sets no order between the three releases. The top
bench raises ``tap_trst_n``, ``core_rst_n`` and ``dec_rst_n`` in that order
after 24 core cycles with all three low. In mid-traffic it holds a core reset
for 24 core cycles and a decoder reset for at least 16 decoder cycles. The
core reset bench (``ipt_top_core_reset_tb``) also pulses ``core_rst_n`` for 3
and 8 core cycles at six points of a two-PRB slot. Both pulses are shorter
than the least low time that the interface specification sets in section
Resets. Shorter decoder reset pulses were not simulated.

Scan
----

The top has 34 chains, ``scan_in[33:0]`` to ``scan_out[33:0]``: 32 on
``core_clk``, chain 32 on ``dec_clk`` and chain 33 on ``tap_tck``. Each lane
has 8 chains (``SCAN_CHAINS = 8`` in ``flow/ipt_lane/config.mk``). The RTL
ties the scan outputs low. The flops are swapped to scan flops after the
floorplan and stitched by location after global placement, so the chains
exist only in the routed netlist. The counts below are from the gate-level
shift simulation of the hand-off netlists of lane-route-16 and top-route-27
(run gatesim-16), which shifted all 8 chains of the lane in 3,050 cycles and
all 34 of the top in 6,553.

.. list-table:: Scan chains of ``ipt_top``
   :header-rows: 1

   * - Chains
     - Clock
     - Path from ``scan_in[j]``
     - Flops a chain
     - Inverting ``scan_in`` to ``scan_out``
   * - 0 to 7
     - ``core_clk``
     - lane 0 chain j, lane 1 chain j, then head and column 0 flops
     - 6,378 to 6,385
     - 0 to 6
   * - 8 to 15
     - ``core_clk``
     - lanes 2 and 3, chain j - 8, then column 1 flops
     - 5,821 to 5,834
     - 15
   * - 16 to 23
     - ``core_clk``
     - lanes 4 and 5, chain j - 16, then column 2 flops
     - 5,817 to 5,829
     - all
   * - 24 to 31
     - ``core_clk``
     - lanes 6 and 7, chain j - 24, then column 3 flops
     - 5,815 to 5,826
     - 31
   * - 32
     - ``dec_clk``
     - decoder-clock flops of the head
     - 1,268
     - no
   * - 33
     - ``tap_tck``
     - the TAP's synchronisers of the BIST status (done and fail of each
       lane, two stages)
     - 32
     - no

A lane has 23,053 flops, 2,882 on each chain and 2,879 on chain 7, and
chain 7 alone inverts. Each lane chain starts and ends on a flop next to the
lane's scan pins (south edge, x 297.8 to 299.4 um). The lane's other flops
are cut from west to east into eight stripes of equal count, and each stripe
is ordered in 10 um bands. At the top, core chain j takes a share of the
top's flops in column j / 8 (the head's flops go to column 0), starting on
the flop nearest the south lane's ``scan_out`` pin and ordered in 10 um
bands, and ends through a buffer (``scan_out_buffer_j``) on its ``scan_out``
pin. No chain ends on the first stage of a synchroniser. The script is
``flow/ipt_top/scan_stitch.tcl``.

Shift mode holds ``scan_en`` and ``scan_mode`` high, with all three clocks at
10 ns (100 MHz) and the resets inactive. Clock gates take ``scan_en`` on
their test enable, so they are open while shifting. The longest chain needs
6,385 shift cycles, 63.9 us a load. The simulation ran the three clocks in
phase and shifted 6,553 cycles through every chain. In function and BIST both
pins must be low.

The TAP's 62 registers that ``tap_trst_n`` resets asynchronously are the
kit's asynchronous set/reset flop, which has no scan twin, so they stay off
the chains. The top has 192,249 flops on its chains (gatesim-16).

``scan_mode`` is read by no logic in either level. The design has no clock
multiplexer or test point for it to switch, and its only asynchronous resets
are on the TAP registers outside the chains, so it stands in the port list
and in the constraints only.

Memory BIST
-----------

Each lane runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) on its ten SRAMs one at a time, at the core clock, with all-zero and
all-one data. The lanes run in parallel, so eight SRAMs are under test at
once. BIST is reached only through the TAP, which has the IEEE 1149.1 state
machine and a 4-bit instruction register. It has no boundary register and no
EXTEST or SAMPLE/PRELOAD, and ``tap_tdo`` is driven low outside the shift
states with no enable, so the chip's own TAP must provide those and select
this one. Instructions and data shift least significant bit first.

.. list-table:: Instructions
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE`` (after reset)
     - ``0001``
     - 32 bits, ``32'h1C1A7001`` (manufacturer field zero)
   * - ``MBIST_CTRL``
     - ``1000``
     - 9 bits, read and write
   * - ``MBIST_STATUS``
     - ``1001``
     - 17 bits, read only
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit

.. list-table:: BIST registers
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``MBIST_CTRL``
     - ``[0]``
     - run, taken at Update-DR
   * -
     - ``[8:1]``
     - lane enable, bit k + 1 for lane k
   * - ``MBIST_STATUS``
     - ``[7:0]``
     - done, one bit a lane
   * -
     - ``[15:8]``
     - fail, one bit a lane, set on the first mismatch
   * -
     - ``[16]``
     - every enabled lane done (also high when no lane is enabled)

The BIST testbench (``top_bist_tb``) runs this sequence on the routed
netlists with both streams idle:

#. Stop the tone and soft streams. While a BIST runs the distributor gives no
   tone credits, so a stream that goes on stalls.
#. Reset the TAP and move it to Run-Test/Idle. Read ``IDCODE`` if wanted.
#. Select ``MBIST_CTRL`` and shift in ``9'h1FF`` (all eight lanes, run).
#. Select ``MBIST_STATUS`` and repeat 17-bit scans until bit 16 is set. Read
   the fail bits now, because done and fail clear when run is cleared.
#. Select ``MBIST_CTRL`` and shift in zero. The SRAMs return to function.
   The March patterns have overwritten the state and soft symbols, so the
   first report header built after the BIST ends sets ``state_lost``, as
   does the first one built after it starts.

A run starts on the rising edge of a lane's request, so run must be cleared
before the next run. A TAP reset or clearing run stops a BIST early, with the
outcome of a BIST end (the interface specification, section Memory BIST).

A BIST may also start while the selection reads a slot's metrics. The lanes
keep their metric copies and held requests in count and order through the
BIST, so every copy still answers its own request and the readout goes on.
The content of a copy made before the BIST's end, or sent during it, is
lost. A report built from such copies has its slot's header, and its picks
are not defined. The top bench covers this with a BIST of lane 7 during a
273-PRB readout (case ``bist_readout``, run record "Bench gaps: decoder
reset, BIST during a metric readout, 273 PRBs and the clock gates' scan
enable").

A BIST may also start while the streams flow and the lanes hold tones. The
tone stream stalls while run is high and goes on once it is cleared. The
lanes void the symbols that they hold, and a tone begun before the BIST's
end changes no state after it, so the slot's report sets ``state_lost`` and
its PRBs restart from initial state. Which leading symbols are voided depends
on how far the lanes had got, as the interface specification allows. The
top's BIST state bench runs this case (``bist_busy_lane``) and a BIST of
lane 7 alone (``bist_lane7_full_band``), and the lane's
BIST state bench starts BISTs a few cycles after the last beat, run to the
end and stopped after 20 cycles (run record "BIST while the lanes hold
tones").

The run time follows from ``lane_bist.sv``. March C- makes 10 operations a
word, one a cycle, with no idle cycle between elements or SRAMs, so ten
SRAMs of 256 words take 10 x 10 x 256 = 25,600 cycles. One cycle in the
lane's input register, one start cycle and three cycles of the compare
pipeline make 25,605 core cycles from ``bist_run`` at the lane pin to
``bist_done``, 21.3 us at 833 ps. Run gatesim-16 measured 25,605 cycles in
every lane of the routed netlists of lane-route-16 and top-route-27. Through
the TAP, with ``tap_tck`` at 20 ns and the status polled about every 530
core cycles, the testbench read all eight lanes done 26,618 core cycles
(22.2 us) after the control write. An injected SRAM fault in lane 5 set the
fail bit of that lane alone (run gatesim-16, ``top_bist_fault``).

Power
-----

There is one supply pair, ``VDD`` and ``VSS`` at 0.7 V nominal (0.63 V at
SS, 0.77 V at FF), with no power domains or switches. Supply enters from
bumps at 50 um pitch on M9, VDD and VSS alternating as on a checkerboard.
The array is 27 by 7, centred on the die, with the first bump at x 27.5 um,
y 25.0 um and VDD where the sum of column and row index is even, so 95 VDD
and 94 VSS bumps. The DEF holds no bump or pad shapes. The sites are in
``signoff/ipt_top.bumps.toml`` (written by ``scripts/bump_sources.py`` from
the routed DEF), where each bump feeds the strap crossings of its net under
a 16 um pad. The chip's bump layer must land the pads on these sites.

M8 (east to west) and M9 (north to south) carry supply only, in 2 um straps
with one strap a net every 6.25 um. The bump pitch is eight strap pitches,
and each bump centre lies 1.56 um from the nearest strap of either net, so a
pad covers three straps of its own net on each layer. M7 has 0.544 um straps
a net every 10.944 um, with a VSS and a VDD strap 0.4 um either side of
each lane's middle. Each lane takes supply at its 29 VDD and 29 VSS M6 pin
straps (0.288 um wide, 5.4 um apart).

The specification allows 3% static drop a rail at 1.25 times full-load power,
which is 2.4% at full load. Because the drops of the two levels add, the
lane has 0.8% and the top 1.6%, the specification's shares.

.. list-table:: Static IR drop at full-load power, % of 0.7 V (VDD / VSS)
   :header-rows: 1

   * - Level
     - Share
     - Sign-off, lane-route-16 and top-route-27
     - Project's analysis, lane-route-16 and top-route-27
   * - lane
     - 0.8
     - 0.292 / 0.403 (signoff-busy)
     - 0.379 / 0.446, the same with BIST (power-10)
   * - top
     - 1.6
     - 1.241 / 1.297 (signoff-busy)
     - 1.016 / 1.157, with BIST 1.019 / 1.160 (power-10)
   * - sum
     - 2.4
     - 1.70 at most
     - 1.61 at most

Sign-off's top analysis counts each lane at 45.6 mW, its full-load cell power
from power-1 plus its SRAMs at the specification's 1.5 mW while enabled. The
project's analysis feeds the lanes along their pin straps where sign-off feeds
each strap at its middle. Both analyses ran on lane-route-16 and
top-route-27 and meet both shares (project's run power-10,
method in the run record "Power and IR drop on the final layouts"). At 1.25
times full load the two levels' drops add up to 1.743% on VDD and 2.003% on
VSS, 2.007% with BIST. Against power-9, on lane-route-10 and top-route-21,
the top's VDD drop rose from 0.841% to 1.016% and its VSS drop fell from
1.166% to 1.157%, and the lane's moved to 0.379% and 0.446%. The cause was
not traced. BIST enables one SRAM a lane in every cycle, 12 mW in all
against 1.1 mW for all 80 at full load, and adds at most 0.003% to the top's
drop. If the chip's supply needs it, BIST can run the lane columns in turn
through the enable bits of ``MBIST_CTRL``.

The power figures below are from run power-10 on lane-route-16 and
top-route-27, at TT (0.7 V, 25 C) over workloads of 40,000 core cycles.
The SRAM column is the kit's abstract SRAM Liberty, so every figure
containing it is an estimate. The method is in "Power and IR drop".

.. list-table:: Power at TT, run power-10 on lane-route-16 and top-route-27 (mW)
   :header-rows: 1

   * - Workload
     - Total
     - SRAM (Liberty)
     - Standard cells
     - Standard cells, share of full load
     - Specification
   * - full load (all lanes, 273 PRBs, 256QAM)
     - 607.47
     - 268.55
     - 338.92
     - 100%
     -
   * - idle (clocks running, no tones)
     - 23.99
     - 11.11
     - 12.88
     - 3.8%
     - at most 15%
   * - two lanes (51 PRBs)
     - 174.05
     - 75.69
     - 98.37
     - 29.0%
     - at most 40%

Sign-off's power check on the top reads 385.3 mW at TT for full load
(signoff-busy, on top-route-27), but it counts the lanes at
power-1's 45.6 mW each, with the SRAMs at their IR power rather than their
Liberty power.

Estimated or unchecked
----------------------

* SRAM. ``fakeram_256x128`` has a typical Liberty only. The constraints derate
  it by 10% either way at every corner, and its power is the kit's abstract
  figure. SRAM timing and power are estimates.
* Lane views. The top's sign-off times each lane by its Liberty views and
  places it by its LEF. Those views carry no power. Flat timing with the
  lanes' netlists and SPEF meets every mode at SS and FF (setup +1.47 ps at
  SS, hold +5.94 ps at SS and +7.12 ps at FF, run sta-handoff-19). Its
  timer adds delay where a gate's inputs switch together in overlapping
  windows, which the lane's own timing, with its shorter clock paths, does
  not see. The lane's routed ECO therefore keeps 45 ps of setup in its own
  timing (one adder path read +40.25 ps alone and -3.34 ps flat on
  lane-route-13). Sign-off, with the lanes as timing views, reads setup
  +22.1 ps and hold +10.0 ps on top-route-27 (signoff-busy), and
  read +5.19 ps and +7.87 ps on top-route-21 (signoff-tree). In release 1.0
  flat timing read tighter than sign-off, +5.07 ps of setup at SS
  (sta-handoff-16) against sign-off's +20.07 ps, with sign-off's hold at
  +8.63 ps (top_q2, on top-route-16). Part of such a difference is in
  extraction: on
  the top's trunk, sign-off's extraction gives each BUFx24 stage 5 to 7 ps
  more at SS than the router's extraction behind the hand-off SPEF, with the
  same rules file. It was measured on one path and not traced further.
* Top views. There is no LEF or Liberty of ``ipt_top``, so the chip must time
  it from its netlist and SPEF, with the lanes' Liberty views or flat.
* Power. The workload figures and the project's IR figures are from run
  power-10 on lane-route-16 and top-route-27. The activity comes from
  simulation without delays, so glitches are not counted. Only TT was
  analysed.
* Timing. The typical corner and crosstalk were not timed flat, and one set
  of RC rules serves SS and FF.
* Scan. Only shift was simulated, on the netlists of lane-route-16 and
  top-route-27 (gatesim-16). Capture was neither timed nor simulated, no
  ATPG was run, and there is no fault coverage figure. Equivalence was
  proved with ``scan_en`` and ``scan_mode`` low, without the scan outputs.
* Physical checks. ASAP7 has no LVS deck, so sign-off traced the GDS's metal
  to the cells' pins and extracted no device, and at the top it did not look
  inside the lanes. The DRC deck ran on 952 of the top's 4,760 windows,
  and 668,597 markers in 16 rules that stock blocks also break were not
  judged (signoff-busy, on top-route-27).
  The kit has no antenna rules.
* Crossings. Sign-off checked their structure. Gray coding, pulse widths and
  data stability rest on the testbench.
* Release 1.0's closing ``make signoff`` ran as one command from a fresh
  clone (``signoff-close``), and every project check in it passed. On
  lane-route-16 and top-route-27 one ``make signoff`` in the working
  checkout (run signoff-busy) passed all 15 of its project checks. The
  module proofs of mutant survivors passed in CI (ci-busy).

Open items
----------

This stands in ``signoff/pending`` with its figures:

* The selection picks the true interferer type in 5 of 8 identification
  cases (``identify_types``).

The top's mutant check passes (26 of 30, signoff-busy). Four survivors
change no output of their modules; ``make mutant-proofs`` proves three of
them and passed in CI (ci-busy), and the fourth (the root gate's pending
term stuck at 1) is argued only.

