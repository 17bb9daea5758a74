RTL repairs after release 1.0: the TAP reset, PRB state across a BIST and the read check under reset
====================================================================================================

Three faults of the release 1.0 RTL (640939e) were found with inputs that
the requirements allow. Each was mended at its cause, each has a test in a
new bench file beside the locked ones, and both levels were laid out again
with all three.

TAP reset without tap_tck
-------------------------

The TAP took ``tap_trst_n`` through a two-flop synchroniser on ``tap_tck``
and reset its registers synchronously from it. With ``tap_tck`` stopped the
reset never reached the controller, so ``MBIST_CTRL`` kept ``run`` and every
lane enable through a reset in mid-BIST, and a second BIST started in every
lane at the release. With ``tap_tck`` running, the controller left reset two
edges after the pin, so a TAP access from the second rising edge after the
release read zeros.

Fix: every TAP register that the reset clears (state, instruction registers,
``MBIST_CTRL``, the data shift register, the request flops and ``tap_tdo``)
takes ``tap_trst_n`` at an asynchronous reset. These 62 flops are the kit's
asynchronous set/reset flop, which has no scan twin, so they stay off the
chains, and the TAP chain keeps the BIST status synchronisers. The request
still enters the core clock through its two-stage synchroniser. The release
needs no timing against ``tap_tck``, because ``tap_tms`` is high while
``tap_trst_n`` rises, so every TAP register takes its reset value at the
edges around it.

The TAP reset bench (``ipt_top_tap_reset_tb``) keeps ``tap_tck`` stopped
through the reset and its release (``+test=stopped``) and reads IDCODE from
the second rising edge after a release (``+test=release``):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 640939e
     - RTL after the fix
   * - ``+test=stopped``
     - ``6 of 174 tone beats and 12 soft beats taken in 12000 core cycles``,
       BENCH FAIL
     - 174 tone beats and 84 soft beats taken in 7,838 core cycles, 8 report
       beats checked, IDCODE and a clear ``MBIST_CTRL`` read after,
       BENCH PASS
   * - ``+test=release``
     - ``IDCODE read 00000000 from the second rising edge after the
       release``, BENCH FAIL
     - IDCODE ``1c1a7001``, BENCH PASS

PRB state held across a BIST
----------------------------

At a BIST end the lane set every fresh bit, but a state bank that held a
PRB (ready after a prefetch, or active for the PRB in progress) kept its
pre-BIST state. The next tone of that PRB used it, and its write-back
cleared the fresh bit again. A write-back in flight cleared it as well, and
a load could start from a fresh bit read before it was set.

Fix: a bank that holds or is loading a PRB when the fresh bits are set is
marked dropped. It keeps its PRB and its place in the prefetch order, takes
the initial state when a tone next wants that PRB, and is released without
a write-back, so an unused PRB stays fresh. No load starts in the two
cycles that the registered fresh bit needs.

The reference model takes a BIST inside a slot, and the generator adds four
cases, which the lane's BIST state bench (``ipt_lane_bist_state_tb``) runs
with a full and an early-stopped BIST:

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of 640939e
     - RTL after the fix
   * - ``bist_held_config`` (three PRBs, the configuration beat held
       across the BIST)
     - metric beat 0 of slot 2: expected ``48445 16067``, got ``59625
       40371``, BENCH FAIL
     - BENCH PASS
   * - ``bist_held_config_one_prb``
     - metric mismatch, BENCH FAIL
     - BENCH PASS
   * - ``bist_inside_slot`` (one PRB, stopped at the start of symbol 9)
     - metric beat 4 of slot 1: expected ``38516 23030``, got ``108785
       68718``, BENCH FAIL
     - BENCH PASS
   * - ``bist_inside_prb`` (three PRBs, stopped at tone 5 of PRB 1 in
       symbol 9), full and stopped after 3,000 cycles
     - BENCH FAIL, both
     - BENCH PASS, both

Nine stop points of ``bist_inside_prb`` times four BIST lengths (full, and
stopped after 1, 3 and 40 cycles) were generated outside the tree: all 36
failed on 640939e and passed after the fix. The five runs also passed with
``MAC_COLUMNS`` 3 and 8, in a copy of the package.

Read check under a core reset
-----------------------------

The SRAM wrapper asserts that a function read's data is taken in the next
cycle. A read issued in the cycle in which the lane reset is asserted is
captured by registers that the same reset clears (the soft store's
``read_last``, the state store's ``engine_read_last`` and
``readout_read_last``), so the assertion fired on a legal core reset.

Fix: the wrapper takes the lane reset as an input read only by the check,
and a read issued while it is asserted is not judged. Synthesis gives a
lane netlist byte-identical to that of 640939e. On a copy of the RTL whose
soft store ignores reads of SRAM 0 outside any reset, the check still fired
at the first such read.

The core reset bench (``ipt_top_core_reset_tb``) pulses ``core_rst_n`` for 3
or 8 core cycles at six offsets into a queued two-PRB slot, then checks the
reports of a one-PRB case. On 640939e it stopped with ``Assertion failed in
...g_lane[0].u_lane.u_soft.g_sram[0].u_sram`` at offset 577, ``g_sram[1]``
at 3457, ``g_sram[2]`` at 5761 and ``u_state.g_sram[0]`` at 6 and 692. After
the fix both runs pass. A sweep of offsets 0 to 1,200 with a 3-cycle pulse
fired at 25 of them on 640939e.

Mutants at the top
------------------

With the repairs the top's mutant check caught 24 of 30 in its draw over
all modules (run fn-top-1, bar 26). Two survivors were new. One, a bank
compare in the state store's renew of a dropped bank, is now caught by the
top's BIST state bench (``ipt_top_bist_state_tb``), which runs a BIST of
every lane through the TAP while a full-band slot's configuration, or its
first 18 tones of every lane, have reached the lanes. On 640939e its two
runs fail at slot 185's picks (subband 0 gives 6 instead of 5).

The other was the core side's copy of ``tap_trst_n``, synchronised into
the core clock, stuck inactive. Release 1.0 stopped a BIST without
``tap_tck`` through that copy. Once the TAP drops its request
asynchronously, the copy and the request's own synchroniser fall in the
same core cycles, so no port can see the copy, and it was removed with its
synchroniser as part of the TAP repair. The draw then took another mutant
in its place, the root gate's pending term stuck at 1, which changes only
power (run fn-top-2, 25 of 30).

The other survivors change no output, as read from the RTL and the mutated
netlist: the store-write compare of ``engine_we`` is covered by another
term of the same OR, the reset value of the distributor's ``round`` is
overwritten at every configuration before it is read, and the residual's
clamp at -32768 lies outside the range that the tone and soft widths give.
Lane 7's ``lane_busy`` stuck at 0 was argued unreachable in release 1.0.
A probe after the repairs tried to reach it with bench runs that stop the
soft stream for 2,000 cycles at the first beat of lane 7's part in a
full-band slot (of 192 data beats with whole soft slots, and of 32 with
soft slots of one symbol and the next slot's tones held back until the
stream had drained), on the RTL and on a copy with lane 7's
``lane_busy`` tied low at its column. Both copies gave the same outcome in
each run: with 192 beats both passed, and with 32 both stopped at the
second slot's ``void_seen``, which depends on the streams' timing and which
the model had put otherwise. A trace of both lanes' ``lane_busy`` showed
lane 6 busy in every cycle in which lane 7 was, through the stall
(lane 6 held tones of the stopped symbol as well), the tones and the metric
readout. In every slot lane 6 holds at least as many tones as lane 7. The
runs were not kept.
The check's own proofs, which replace a mutant shown to change no output,
ran out of time on the flattened top (each read a 144 MB netlist in 20 s of
CPU), so the top's configuration gives every sign-off time-out six times
as long (``patience = 6``).

Layout
------

Both levels were laid out from synthesis with the release 1.0 flow. The
lane (lane-route-10) closed as before. Its flow figures are setup +12.63
ps at SS and hold +9.89 ps, with 23,052 flops (three more, the state
store's dropped-bank flags and the fresh bits' settle flop).

The top needed two new ECO steps on the routed database:

* The first top (top-route-17) read -19.85 ps of setup at SS on one shift
  link, which the layout times at the functional period: repair had put 14
  hold buffers (586 ps at SS) on the link from the head's core reset
  synchroniser to a spine stage flop of column 1, which has 536 ps of hold
  to spare. A new stage (``flow/ipt_top/shift_trim.tcl``) takes out, one
  at a time, the hold buffers on links under the setup margin whose fast
  hold stays above the trim margin. It took out one, and the links went to
  +12.60 ps. Sign-off cuts SI in function and BIST and times it in shift
  mode at 10 ns, so this was a miss of the flow's report only.
* Without the TAP reset copy (top-route-18), report_ready to report_valid
  missed setup at SS and hold at FF against the partner together (-1.18
  and -0.13 ps), because the head's registers are clocked 86 ps after the
  partner offset's reference register at FF. The port ECO's new hold window
  step (top-route-19) gives that path's hold buffers their SLVT twins and
  puts SLVT buffers in front of the register one at a time: two were kept
  and a third taken back, for +16.22 ps of setup and +2.68 ps of hold. A
  first form that ran the resizer's hold repair over the whole top added
  1,035 cells and left setup at -80.49 ps, and was dropped.

Clock insertion at the top came out at 654.6 ps at SS over every register,
against the 650 ps cap (sta-handoff-17), at lanes 0 and 1. The lane's latest
registers, the words of one state bank hypothesis behind their clock gate,
arrive 321 ps after the lane's pin: the buffer behind that gate drives a 57
um wire to its far leaf buffer, with 49 ps of wire delay and 107 ps of slew
at the leaf's input. Two ECOs on the routed lane were tried and dropped:

* Every tree buffer over 60 ps of output slew took the next larger drive
  (20 buffers). The wire's delay stayed, the new route was longer, and the
  latest register moved to 332.8 ps with 87.8 ps of skew.
* Every tree net whose far load saw more than 15 ps of wire slew got a twin
  of its buffer among its far loads, as the wire-bound leaves do (27
  nets). The twins load the clock gates' weak outputs with long wires, and
  the latest register moved to 415.1 ps with 170.4 ps of skew.

The lane was laid out again with the flow of lane-route-10, which repeated
it exactly, and the insertion stays an open item.

Laying the lane out again exposed a hazard of the Makefile: the layout
tool's own make follows the lane's views by date, so ``make top-final``
started the top over from synthesis and routed it without the port ECO and
the trim. Each stage's call now marks the database of the stage before as
old, and the top was laid out again from its floorplan, repeating
top-route-19.

.. list-table::
   :header-rows: 1

   * - Flow figure
     - release 1.0 (lane-route-9, top-route-16)
     - lane-route-10, top-route-19
   * - lane setup at SS, hold
     - +13.67, +9.40 ps
     - +12.63, +9.89 ps
   * - top setup at SS, hold
     - +5.07, +8.28 ps
     - +5.02, +8.05 ps
   * - design area, lane and top
     - 32,437 and 411,323 um2
     - 32,246 and 411,274 um2

Sign-off
--------

On lane-route-10 and top-route-19 (run signoff-repair) the lane gives
SIGNOFF PASS and the top SIGNOFF OPEN:

.. code-block:: text

   SIGNOFF PASS ipt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 2684 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN ipt_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (signoff-close)
     - signoff-repair
   * - setup at SS, lane and top
     - +21.1, +20.1 ps
     - +19.9, +8.2 ps
   * - hold, lane and top
     - +9.3, +8.6 ps
     - +9.5, +7.6 ps
   * - mutants over all modules, lane and top
     - 28 and 26 of 30
     - 28 and 25 of 30
   * - sign-off's IR drop, lane and top
     - 0.353%, 1.253%
     - 0.435%, 1.252%

The project checks of ``make signoff`` all passed on the same views
(gatesim-14: scan shift of every chain, four-state power-up and memory BIST
on the new netlists), and CI passed in a fresh clone (ci-repair).

Not checked
-----------

* The core reset bench hits a read only at exact cycles, so a change of the
  lane's pipeline timing needs its offsets swept again, and it cannot tell on
  its own that a pulse missed every read. A reset during a metric readout
  and soft SRAMs 3 to 5 are not reached.
* The offset at which the read check first fired (572 cycles) hits no read
  in this bench; 577 does, and both are kept.
* The bench checks the model's values for its own four cases. The first
  failing sequences of the PRB state fault are not in the tree.
