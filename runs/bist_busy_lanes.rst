BIST while the lanes hold tones
===============================

A memory BIST can be requested through the TAP at any point of a slot. The
distributor then gives no tone credits, so the stream stalls, and the lanes
must go on once ``run`` is cleared, with what they held at the BIST's end
turned into the Memory BIST outcome: held symbols voided, PRBs initial.

Faults
------

Two faults of the lane RTL at 2e1a64a broke this when a BIST met a lane with
tones in its FIFO.

* The soft store dropped a cancel read that the sequencer requested while the
  BIST held the SRAMs (``reading = read_request & ~hold``). The sequencer sat
  in its soft-read state for good, the tone FIFO filled, and ``tone_ready``
  never rose again after the BIST. Only a core reset brought the block back.
* A residual made before the BIST's end sat in the cancel output register
  and was issued after it, against the PRB's initial state, with the void
  flag of its symbol as it stood before the BIST. The slot's metrics then
  held one update from a symbol that the BIST had voided.

Fix
---

The soft store keeps a read requested under the hold waiting and issues it
in the first cycle after the hold ends. The address needs no register,
because the sequencer keeps the FIFO head until the word comes. A BIST end
now sets the waiting residual's void flag and the registered head-void flag
at once, a cycle ahead of the symbol queue, so a tone whose cancellation
began before the end is void after it. The lane's ``bist_run`` row in the
interface specification now allows a BIST at any point of the lane's work,
and the top's BIST control is unchanged.

Tests
-----

Both BIST state benches gained options to start the BIST while the lanes
hold tones. Each line below failed on 2e1a64a's RTL and passes on 3a7f639
(runs bist-probe-1 in the simulator with the RTL of both commits).

.. list-table::
   :header-rows: 1

   * - Bench and plusargs
     - 2e1a64a
     - 3a7f639
   * - lane, ``bist_inside_prb``, ``+bist_delay=30`` (BIST run to its end)
     - watchdog, 850 of 1,515 tone beats
     - pass
   * - lane, ``bist_inside_prb``, ``+bist_delay=30 +bist_stop=20``
     - metric mismatch, slot 1 beat 16
     - pass
   * - top, ``bist_busy_lane``, ``+soft_ahead +flowing +bist_wait=300
       +bist_cycles=0``
     - watchdog, 375 of 1,011 tone beats
     - pass, 6 report beats

``+bist_delay`` starts the lane's BIST that many cycles after the last beat
before it, without waiting for the lane to drain. A sweep of delays 0, 10,
30, 60, 100, 150, 200 and 300 on ``bist_inside_prb`` gave 6 hangs with the
BIST run to its end and 5 metric mismatches with it stopped after 20 cycles
on the old RTL, and 16 passes on the new. With only the soft store mended
the stopped BIST still gave the mismatch, so each test catches its own
fault. ``bist_busy_lane`` passes at the lane bench for delays 0 to 1,081 in
steps of 23.

At the top, ``bist_busy_lane`` holds three two-PRB slots in lane 0. The
second slot's soft slot is taken whole, and the BIST is written through the
TAP once 22 of its data beats are taken, with the stream going on, then
polled until every lane is done. Lane 0 frees symbol 0 during the BIST, so
the scatter fills symbol 13 and the BIST voids all 14 symbols, and the model
case says so. With ``+bist_wait`` of 50 or 100 the BIST starts before lane 0
has taken the 24th tone, symbol 13 is filled only after the BIST, and the
lane voids 13 symbols. The interface specification allows that, but the
case does not model it, so those waits fail on the report's picks and are
not in the sign-off lines. A flowing BIST in ``bist_inside_full_band``
stopped after 2,000 cycles makes the second slot's copies during the BIST,
whose picks are not defined, and is not run either.

Not run: a BIST in flowing 273-PRB slots whose data beats hold symbols 0
and 1 only, with every lane or the lane masks ``0x83``, ``0xB1`` and
``0x6D``, has no bench case.

Lane 7 working alone after its BIST
-----------------------------------

The top's mutant check kept lane 7's ``lane_busy`` stuck at 0 alive in every
run so far. Its column's gate stays open while lane 6 is busy, and in any
stream lane 6 holds at least as many tones as lane 7. A BIST of lane 7 alone
makes lane 7 the only busy lane: with the stream flowing it holds tones when
the BIST starts and stalls on its SRAMs, while the other lanes finish
theirs. The top's BIST state bench now takes the lane enables of
``MBIST_CTRL`` (``+bist_lanes``) and can stop the stream once the BIST is
written (``+freeze``) until ``+resume_wait`` cycles after its end. The model
case ``bist_lane7_full_band`` is ``bist_inside_full_band`` with the BIST on
lane 7 alone.

.. list-table::
   :header-rows: 1

   * - ``+bist_wait`` (BIST run to its end)
     - RTL of d8d80a2
     - the same with lane 7's ``lane_busy`` tied low
   * - 0, 50, 100, 150
     - pass, 6 report beats
     - watchdog after 80,000 cycles, 3 of 6 report beats

With the lane's busy flag gone the column gate closes while lane 7 works
alone, and what lane 7 returns in that time is lost: every tone beat was
taken, but the second slot's report never came. Which return was lost was
not traced. The line with ``+bist_wait=0`` runs as an extra bench at the
top.

Layout
------

Both levels were laid out again from synthesis with the RTL of 3a7f639. The
first lane (lane-route-11) missed setup at SS by 4.95 ps after routing, on a
state store capture register to a state SRAM's write data, before its hold
ECO too. The routed ECO now repairs setup by threshold voltage and size
within each cell's footprint before hold. At a 10 ps margin the lane met
its own timing (+14.14 ps), but the top's flat timing found one adder path
of lane 0 at -3.34 ps, which the lane's own timing put at +40.25 ps: flat,
the top's clock in front of the lane widens the derated windows of the
adder's inputs, and the timer adds their switching together (MAJx2 26.09 ps
alone, 39.34 ps flat). Margins of 25 and 40 ps left that path untouched;
45 ps met it. Each change of the lane's views laid the top out again from
synthesis.

.. list-table::
   :header-rows: 1

   * - Lane ECO margin
     - Lane setup, own timing
     - Top, port ECO
     - Flat setup at SS
     - Insertion
   * - none (lane-route-11)
     - -4.95 ps
     - +5.15 ps
     - not run
     -
   * - 10 ps (lane-route-12)
     - +14.14 ps
     - +5.03 ps
     - -56.61 ps (report_valid), -3.34 ps (lane 0 adder)
     -
   * - 25 ps (lane-route-13)
     - +24.61 ps
     - +6.59 ps
     - -3.34 ps (lane 0 adder)
     -
   * - 40 ps (lane-route-14)
     - +39.34 ps
     - +5.00 ps
     - -3.35 ps (lane 0 adder)
     -
   * - 50 ps (lane-route-15)
     - +42.80 ps
     - -18.50 ps
     - -18.50 ps (top paths)
     -
   * - 45 ps (lane-route-16, adopted)
     - +42.39 ps
     - +5.14 ps
     - +1.47 ps
     - 642.1 ps
   * - 55 ps (lane-route-17)
     - +42.80 ps
     - +5.20 ps
     - +5.20 ps
     - 649.6 ps

The report_valid miss of top-route-23 came from the reference register of
the port budgets. Flat, the register nearest the mean clock arrival was a
lane flop, which shares only the root with the head's branch (common path
credit 11.7 ps); in the top's own timing it was a head register on the same
branch (62.3 ps), where report_valid read +7.89 ps. On top-route-24 the
reference was a top register again and report_valid read +64.99 ps. Which
register stands nearest the mean is not under the flow's control, so the
port budgets of the flat check can move by about 60 ps between layouts.
At the 50 ps margin the top missed setup on tone_ready from core_started
and on three clock gate enables, whose nets are kept from repair. 55 ps
left 0.4 ps of insertion margin, so 45 ps was adopted.
