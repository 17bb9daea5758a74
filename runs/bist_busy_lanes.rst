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
