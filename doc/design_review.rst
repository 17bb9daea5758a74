Design review
=============

The plan was reviewed against the requirements before design work started,
by readers who had no part in it, and again by a second reading that worked
further cases through it. Each finding below names the failing case, its
severity, the fix now in the plan or the interface specification, and the
test or run that covers it. Bench runs are named by their plusargs in the
designs' bench lists; "lane bench" and "top bench" are the two benches.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - 273/51/273 PRBs with 4/32/4 subbands back to back: the selection
       sums a slot with the next slot's configuration, then hangs
     - high
     - three-entry configuration queue in the selection, filled in stream
       order, popped when the report leaves; the distributor holds a
       configuration beat while it is full
     - top bench ``+cases=config_sequence_two_symbols`` (the same sequence
       with the full-band soft slots cut to two symbols), lane bench
       ``+cases=config_sequence +lane=0`` and ``+lane=7``
   * - O2
     - a lane with one PRB (217 PRBs, lane 6) prefetches its PRB before the
       write-back and follows two interleaved chains
     - high
     - no prefetch of a PRB before its own write-back; the state stays in the
       bank when the next PRB is the active one
     - lane bench ``+cases=lane6_one_prb +lane=6`` and
       ``+cases=lane1_two_prbs +lane=1``; at the top only lane 0 with one PRB
       (``early_config_one_prb``)
   * - O3
     - 273 PRBs at 4-PRB subbands need 207 bits of picks, more than one beat
     - medium
     - header beat and one or two pick beats
     - top bench ``+cases=reports_51,rank2_saturation +report_hold=12`` (all
       four sizes at 51 PRBs); 273 PRBs at 4-PRB subbands in
       ``config_sequence_two_symbols`` and ``full_band_ties``. 273 PRBs at 8
       to 32 PRBs a subband are checked only in the model's cases, not run at
       the top (weakness)
   * - O4, B1
     - cycles per stream beat at 273 PRBs read 6.33, not 6, because lane 7
       owns 21 PRBs
     - medium
     - the figure is ``tone_cycles`` of lane 0; slot time is 6,048 x
       ``tone_cycles`` / 1,200 MHz
     - top bench ``+test=workload +case=full_load`` prints ``FIGURE
       tone_cycles`` and fails above 8 II + 1%
   * - L1
     - a core reset while lanes 2 to 7 are gated never reaches them; at
       power-up the root gate's enable is unknown
     - high
     - every clock gate enable ORed with its domain's reset; the core reset
       is held 16 cycles after release
     - top bench ``+test=reset_core``, followed by the full-band case
       ``full_band_ties`` from the initial state; the core reset bench
       ``ipt_top_core_reset_tb`` (3 and 8 cycle pulses at six points of a
       queued two-PRB slot, with the SRAM wrappers' read check on through
       the reset); the four-state
       power-up of the netlists in ``make gatesim`` (target
       ``powerup-x``), where every control output must be known after
       reset
   * - L2
     - the TAP reset needs ``tap_tck``; a stopped BIST leaves March data as
       hypothesis state
     - high
     - ``tap_trst_n`` resets the TAP registers asynchronously, and the BIST
       request enters the core clock through a synchroniser; after a BIST
       every fresh bit is set and the PRB state that a bank holds dropped,
       soft symbols voided, ``state_lost`` reported; a lane's work waits for
       the SRAMs during a BIST and a residual made before its end is voided;
       the metric copies and requests keep their count and order, so a
       readout that meets a BIST goes on and every later slot reads its own
       copies
     - TAP reset bench ``ipt_top_tap_reset_tb`` ``+test=stopped`` (TAP reset
       with ``tap_tck`` stopped in mid-BIST and through the release, then a
       slot of one PRB that must be taken whole, with ``MBIST_CTRL`` read
       clear afterwards) and ``+test=release`` (IDCODE from the second rising
       edge after a release), top bench ``+test=trst`` (the same reset with
       ``tap_tck`` restarted before the release) and ``+test=bist_soft
       +cases=soft_during_bist,bist_readout`` (a BIST of lane 7 stopped
       while soft words wait in its write buffer, and the words must still
       reach the SRAM; then a BIST of lane 7 during a metric readout,
       followed by a slot checked against the model), lane bench
       ``+test=bist``, the lane's BIST state bench
       ``ipt_lane_bist_state_tb`` (a configuration held across a BIST, and
       a slot stopped at the start of symbol 9 and inside PRB 1, with a full
       and an early-stopped BIST, and BISTs started 30 cycles after the last
       beat while the lane holds tones) and the top's
       (``ipt_top_bist_state_tb``, the same across all eight lanes through
       the TAP, a BIST written while the streams flow in ``bist_busy_lane``,
       and a BIST of lane 7 alone that leaves it working by itself in
       ``bist_lane7_full_band``)
   * - L3
     - a decoder reset alone resets one side of the Gray-coded FIFO
     - high
     - the decoder reset keeps both pointers; flush handshake through
       synchronisers; the core side voids the rest of the slot
     - top bench ``+test=reset_dec +case=decoder_reset``, whose later
       reports are checked against the model
   * - L4
     - after a reset the streams pair slot n + 1 with soft slot n + 2
     - high
     - soft slots carry their number and are paired modulo 256
     - top bench run with ``pairing_ahead_one_prb`` and
       ``pairing_behind_one_prb`` (the same pairings with one PRB a slot),
       which also start ``+test=reset_core``, ``+test=reset_dec`` and
       ``+test=trst``; lane bench ``+cases=pairing_ahead,pairing_behind``
   * - L5
     - an early configuration beat leaves the metrics uncopied and the
       scoreboard waiting for ever
     - high
     - end-of-slot sweep on an early configuration beat; the short slot's
       remaining symbols are freed as they arrive
     - top bench run with ``stream_errors`` and ``early_config_one_prb``,
       lane bench ``+cases=early_config,slicer_edges +lane=0``
   * - B2
     - at-speed BIST draws about eleven times the full-load macro power, on
       one macro per lane
     - medium
     - static IR analysis repeated with BIST's macro power against the same
       shares
     - not run yet: needs the routed levels (open)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - picking the least raw error favours 256QAM rank 2, which absorbs
       noise, for almost any interferer
     - high
     - a per-hypothesis penalty, ``weight[h] x noise``, from the
       configuration beat, added before the minimum
     - ``scripts/check_identification.py`` on the model's
       ``identify_h0`` to ``identify_h7`` cases; the lane bench matches their
       metrics bit for bit and the top bench the report of ``identify_h6``.
       Still open: types 2, 3 and 6 are picked as 1, 2 and 7
   * - R2
     - with H starting at zero a rank-2 hypothesis never separates its two
       layers
     - high
     - H starts with distinct unit columns (``H[0][0] = H[1][1] = 0.5``)
     - rank-2 identification cases ``identify_h4`` to ``identify_h7``
       (types 4, 5 and 7 converge; 6 is picked as 7, see R1)
   * - R3
     - the root clock stops while a report beat waits, so the detector takes
       it again in every cycle
     - medium
     - the root gate stays open while the report port holds a beat or a
       BIST request is pending
     - top bench ``+cases=identify_h6 +root_gate``: ``report_ready`` held low
       on the last report until everything else is idle, the beat taken
       exactly once
   * - R4
     - voided symbols train H and P on the serving signal, and later
       unflagged reports are wrong
     - medium
     - no state or metric changes on a voided tone
     - RLS unit vectors with void tones; top bench ``+test=reset_dec``
       checks the flagged slot but compares later reports by header fields
       only (weakness, listed)
   * - R5
     - a short slot whose soft data comes late blocks the soft store
     - high
     - the scatter compares a soft slot with the oldest tone slot that still
       lacks soft symbols, and pops it only when all 14 are filled or voided
     - top bench run with ``late_soft_queue``: slot 120 is ended by slot
       121's configuration before any data, and its soft slot arrives late,
       behind four empty slots that fill the scatter's slot queue
   * - R6
     - port registers clocked 100 ps before the neighbours fail hold at the
       detector after a clean sign-off
     - medium
     - tone and report ports timed against an outside clock at the
       neighbours' 650 ps latency, for setup and hold; the tree places the
       port registers near that latency
     - constraints in place; the clock tree that balances the port
       registers is not built yet (open)

Clock tree review
-----------------

The clock section of the plan was rewritten when the tree was rebuilt to
the insertion cap, and reviewed again by a reader who had only the
requirements and that section. The run names are those of the run record
"Clock closure".

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - skew taken as late maximum less early minimum, with 5% either way,
       reads 123.8 ps on the budget's numbers
     - high
     - none to the tree: skew is defined in the plan as the spread of late
       arrivals, and the early derate is applied in every setup and hold
       check, where such a pair of registers is timed
     - flat timing and sign-off's setup and hold in every mode
   * - K2
     - a nearer column delayed past the farthest one breaks the insertion
       cap (375 + 280 = 655 ps)
     - medium
     - the columns are balanced by the trunk's shape; a chain is added only
       below the farthest column and never passes it
     - clock report, column pins within 15 ps
   * - K3
     - partner registers earlier than 650 ps at SS shorten the report's
       setup and the tone input's hold
     - medium
     - none: the specification gives the partners' trees at 650 ps, and the
       ports are timed at that latency and at our own mean arrival
     - sign-off timing of the tone and report ports
   * - K4
     - output hold against a partner at 650 ps at SS has no check
     - medium
     - sign-off's slow run times every port's hold against the partner
       clock at 650 ps; the plan says so
     - sign-off, hold at SS
   * - K5
     - test modes: a gate copy closed by a 0 in the enable registers during
       shift stops both lanes' chains
     - medium
     - every gate copy takes ``scan_en`` on its test enable; the shift
       clock enters at the same pin with no multiplexer
     - scan shift simulation through every chain on the routed netlists
   * - K6
     - the registers that must stay clocked sit after a gate, and the first
       idle cycle stops the enable's own registers
     - medium
     - they hang from taps without a gate (the tone port, and the clock
       unit with the enable's registers); the plan's wording is corrected
     - top bench idle cases with the root gate closed
   * - K7
     - one gate copy serves both lanes of a column, so two busy lanes in
       two columns run four lane trees
     - medium
     - none: each lane has its own gate inside (the lane's clock unit),
       and the two-lane power case is measured against its 40% budget
     - two-lane power run
   * - K8
     - the head's branch, the farthest from the root, has no row in the
       budget
     - medium
     - the budget has a row for the head's node, and the head's registers
       are held to the same aim
     - clock report, the top's registers
   * - K9
     - delay chains of cells scale differently from trunk wire at FF, so a
       chained column may arrive early at FF
     - medium
     - the columns now need no chains, being balanced by the trunk's shape
     - flat hold at FF between the top and the lanes
   * - K10
     - the decoder clock has no budget
     - medium
     - the plan names its entry and its own tree in the head, balanced
       against its register-level gates; the project's clock report
       covers the core clock only
     - sign-off's clock checks of ``dec_clk`` (port skew, slew)
   * - K11
     - the reason given against aiming at the lanes' longest path does not
       follow from the table
     - low
     - the reason is now the insertion cap (up to 709 ps)
     - plan text
   * - K12
     - the 175 um climb is longer than the 170 um repeater spacing
     - low
     - stated as an exception: the climb is one wire from the pin to the
       root buffer
     - plan text
   * - K13
     - the gate copies' early clock is misstated against the table
     - low
     - restated from the measured tree
     - plan text
