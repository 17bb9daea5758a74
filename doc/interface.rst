Clonmel-IPT interface specification
===================================

The tracker receives tones of a 100 MHz NR carrier at 30 kHz spacing, soft
serving symbols from the decoder, and reports for every slot and subband the
modulation and rank of the strongest interferer. This document gives what is
seen at the ports of ``ipt_top`` and ``ipt_lane``, the bit layouts of every
beat, the arithmetic that the reference model and the RTL share bit for bit,
and the outcome wherever two requests meet on one resource. Sizes, rates and
budgets are derived in the plan.

Notation
--------

All arithmetic is on two's complement integers. A value with ``f`` fraction
bits stands for ``int / 2**f``.

* ``a >>> k`` is an arithmetic shift right, so it rounds towards minus
  infinity.
* ``sat(v, w)`` clamps ``v`` to the signed ``w``-bit range
  ``[-2**(w-1), 2**(w-1) - 1]``; ``usat(v, w)`` clamps to ``[0, 2**w - 1]``.
* Complex values are pairs (re, im). ``conj`` negates im.
* Bit fields are written ``[msb:lsb]`` of the beat or word named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tone_valid``, ``tone_ready``
     - in, out
     - 1, 1
     - core
     - tone stream handshake
   * - ``tone_cfg``
     - in
     - 1
     - core
     - beat is a configuration beat
   * - ``tone_data``
     - in
     - 256
     - core
     - data or configuration beat
   * - ``report_valid``, ``report_ready``
     - out, in
     - 1, 1
     - core
     - report handshake
   * - ``report_data``
     - out
     - 192
     - core
     - report beat
   * - ``dec_clk``
     - in
     - 1
     -
     - decoder clock, 900 MHz, asynchronous to ``core_clk``
   * - ``dec_rst_n``
     - in
     - 1
     - async
     - decoder reset, active low
   * - ``soft_valid``, ``soft_ready``
     - in, out
     - 1, 1
     - dec
     - soft-symbol handshake
   * - ``soft_first``
     - in
     - 1
     - dec
     - first beat of a slot, qualifies ``soft_slot``
   * - ``soft_last``
     - in
     - 1
     - dec
     - last beat of a symbol
   * - ``soft_slot``
     - in
     - 8
     - dec
     - slot number, read with ``soft_first``
   * - ``soft_data``
     - in
     - 128
     - dec
     - four tones of soft serving symbols
   * - ``tap_tck``, ``tap_trst_n``
     - in
     - 1, 1
     -
     - IEEE 1149.1 clock and asynchronous reset
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in, in, out
     - 1
     - tck
     - IEEE 1149.1; ``tap_tdo`` changes on the falling edge
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode; both low in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34, 34
     - per chain
     - scan chains (``[31:0]`` core, ``[32]`` decoder, ``[33]`` TAP)

Both streams use valid/ready. A beat moves in a cycle where valid and ready
are both high. The sender must hold a beat stable while valid is high and
ready is low. Ready may depend on nothing but internal state. After its
domain's reset, a port keeps ready low until the logic behind it is out of
reset.

A port may hold ready, or ``report_valid``, low for a cycle after a
transfer, so its sustained rate can be one beat every two cycles of its
clock. The tone stream needs one beat every six core cycles at full load,
and the soft stream about 11,500 beats a slot.

Tone stream
-----------

A slot is one configuration beat (``tone_cfg`` high) followed by its data
beats. Each data beat carries one tone.

Configuration beat
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[8:0]``
     - ``prb_count``
     - active PRBs from PRB 0; 0 gives an empty slot, values above 273 are
       taken as 273
   * - ``[10:9]``
     - ``subband_code``
     - subband size ``4 << subband_code`` PRBs (4, 8, 16, 32)
   * - ``[11]``
     - ``restart``
     - every PRB state of every lane is initial at its first use in this slot
   * - ``[19:12]``
     - ``slot``
     - slot number
   * - ``[35:20]``
     - ``lambda``
     - forgetting factor, unsigned, f = 16
   * - ``[51:36]``
     - ``lambda_inv``
     - reciprocal of the forgetting factor, unsigned, f = 15
   * - ``[75:52]``
     - ``p_init``
     - initial diagonal of P, signed 24 bits, f = 16, at most 16.0 for
       rank-2 use
   * - ``[91:76]``
     - ``noise``
     - noise power per antenna, unsigned, f = 10
   * - ``[155:92]``
     - ``weight[h]``
     - selection penalty weight of hypothesis h at ``[99+8h:92+8h]``,
       unsigned, f = 4
   * - ``[255:156]``
     -
     - ignored

The detector software computes ``lambda_inv``. The RTL does not check that it
matches ``lambda``. Above a ``p_init`` of about 16 (rank 2) or 48 (rank 1) the
gain divisor ``alpha`` saturates on the first tones and P can turn negative.
The result is still the arithmetic below, bit for bit, but it no longer
tracks.

A slot with ``prb_count`` 0 has no data beats and takes no soft slot. The
scatter voids its 14 symbols, under the rule given in Slot pairing, without
setting ``void_seen``, and its report is the header alone.

Data beat
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[24a+11:24a]``
     - ``y_re[a]``
     - received tone, antenna a (0 to 3), signed 12 bits, f = 9
   * - ``[24a+23:24a+12]``
     - ``y_im[a]``
     -
   * - ``[96+20n+9:96+20n]``
     - ``hs_re[a][l]``
     - serving channel, n = 2a + l, layer l (0, 1), signed 10 bits, f = 8
   * - ``[96+20n+19:96+20n+10]``
     - ``hs_im[a][l]``
     -

Tone order
~~~~~~~~~~

Lane k owns PRBs ``36k`` to ``36k + 35``. In a slot of P PRBs lane k owns
``n_k = min(max(P - 36k, 0), 36)`` PRBs and ``12 n_k`` tones a symbol. A slot
has 14 symbols. Within a symbol the stream gives one beat to each lane that
still has tones left in that symbol, in increasing lane order, and repeats.
Each lane's tones come in increasing frequency. So at 273 PRBs beat 0 of a
symbol is lane 0's first tone, beat 7 is lane 7's first tone, and once lane 7
has had its 252 tones the rotation runs over lanes 0 to 6 only. The RE buffer
must send the tones in this order. The tracker assigns beats by counting and
never reads a tone index from the beat.

Soft-symbol stream
------------------

A soft slot is 14 symbols. Each symbol is ``3 P`` beats in frequency order
over the active band, where P is the PRB count of the tone slot that it is
paired with. ``soft_first`` marks the first beat of symbol 0 and carries the
slot number on ``soft_slot``. ``soft_last`` marks the last beat of every
symbol.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[16n+7:16n]``
     - ``s_re``
     - tone t (0 to 3) of the beat, layer l, n = 2t + l, signed 8 bits, f = 6
   * - ``[16n+15:16n+8]``
     - ``s_im``
     -

Beat b of a symbol holds tones ``4b`` to ``4b + 3``. Lane boundaries fall on
beat boundaries (432 tones a lane), so each beat belongs to one lane and is
word ``b - 108k`` of that lane's symbol.

Slot pairing
~~~~~~~~~~~~

The soft stream and the tone stream are paired by slot number, compared
modulo 256: ``d = (soft_slot - tone_slot) mod 256``. The tone slot compared is
the oldest tone slot whose 14 soft symbols are not yet all filled or voided.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``d = 0``
     - the soft slot fills the tone slot's symbols in order
   * - ``d`` in 128 to 255 (soft older)
     - the soft slot is dropped to its last beat, and ``soft_slots_dropped``
       counts it
   * - ``d`` in 1 to 127 (soft newer)
     - every unfilled symbol of the tone slot is voided, and the soft slot is
       compared again with the next tone slot; it waits while there is none
   * - no tone slot waiting
     - the soft slot waits (``soft_ready`` falls once the FIFO is full)

A soft slot that ends before its 14th ``soft_last`` (a new ``soft_first``
arrives) voids its remaining symbols. Every beat that the scatter drops while
it waits for a ``soft_first`` (after the 14th ``soft_last``, or after a reset)
is counted in ``soft_beats_dropped``. Beats of a symbol beyond ``3 P`` are
dropped and counted. The beats of a soft slot dropped as older, and those of a
symbol cut short by a new ``soft_first``, are not counted. If a symbol ends
with fewer than ``3 P`` beats, its missing words keep whatever the soft store
held, and ``soft_beats_dropped`` is not changed; the report sets
``soft_short``.

A voided symbol is consumed by the lanes, but no hypothesis state or running
metric changes on its tones. The report sets ``void_seen``.

The scatter writes or voids symbol s of a slot only after every lane has freed
symbol s of the slot before. A lane processes a tone of symbol s only once that
symbol is filled or voided.

Report
------

A report is one header beat followed by ``ceil(subbands / 64)`` pick beats.
``subbands = ceil(P / S)`` for subband size S; a slot with P = 0 sends the
header alone. Reports leave in tone slot order.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - ``slot``
     - slot number from the configuration beat
   * - ``[16:8]``
     - ``prb_count``
     - P as used (at most 273)
   * - ``[18:17]``
     - ``subband_code``
     -
   * - ``[25:19]``
     - ``subbands``
     - subband count, 0 to 69
   * - ``[26]``
     - ``short_slot``
     - a configuration beat ended a slot before its last data beat
   * - ``[27]``
     - ``void_seen``
     - a soft symbol was voided
   * - ``[28]``
     - ``state_lost``
     - a memory BIST ran or was stopped
   * - ``[29]``
     - ``soft_short``
     - a soft symbol had fewer beats than its PRB count needs
   * - ``[45:30]``
     - ``data_dropped``
     - data beats past the configured count, saturating at 65,535
   * - ``[61:46]``
     - ``before_cfg``
     - beats dropped before the first configuration after reset, saturating
   * - ``[77:62]``
     - ``soft_beats_dropped``
     - soft beats dropped, saturating
   * - ``[85:78]``
     - ``soft_slots_dropped``
     - soft slots dropped as older, saturating at 255
   * - ``[191:86]``
     -
     - zero

Flags and counts cover events since the previous header was built, and are
cleared when a header is built. A header is built once every lane that owns
PRBs in the slot has completed its end-of-slot sweep for that slot. An event
is therefore reported in the first header built after it.

Pick beat j holds subbands ``64j`` to ``64j + 63``, subband i at
``[3(i - 64j) + 2:3(i - 64j)]``, with unused fields zero. The pick is the
hypothesis number h.

Hypotheses
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - h
     - rank
     - modulation
     - ``K`` (levels per axis)
     - ``c_q`` (point scale, f = 12)
     - ``inv_c`` (f = 12)
   * - 0, 4
     - 1, 2
     - QPSK
     - 2
     - 2896
     - 5793
   * - 1, 5
     - 1, 2
     - 16QAM
     - 4
     - 1295
     - 12953
   * - 2, 6
     - 1, 2
     - 64QAM
     - 8
     - 632
     - 26546
   * - 3, 7
     - 1, 2
     - 256QAM
     - 16
     - 314
     - 53405

``c_q = round(4096 / sqrt(2 (M - 1) / 3))`` and
``inv_c = round(4096 sqrt(2 (M - 1) / 3))`` for M points, except that
``inv_c`` is 26546 for 64QAM.

Selection
~~~~~~~~~

For each subband b of S PRBs (the last may be shorter, ``n_b`` PRBs) and each
hypothesis h::

    sum[h]   = sum of metric[p][h] over the subband's PRBs         (unsigned, 40 bits)
    pen[h]   = (weight[h] * noise * n_b * 168) >> 4
    score[h] = sum[h] + pen[h]                                       (unsigned, 42 bits)

The pick is the h with the least score, the lowest h on a tie. The penalty
counts 168 tones a PRB even in a slot that ended short. The penalty
charges each hypothesis for the noise that its denser constellation or second
layer absorbs, so that a hypothesis is not picked only because it fits noise.
The weights are the detector's. The test weights are derived in the plan.

Identification
~~~~~~~~~~~~~~

The pick must be the interferer's type in every subband where the
interferer's INR (its power per antenna over the noise power per antenna) is
at least the ratio of its type:

.. list-table::
   :header-rows: 1

   * - Type
     - QPSK
     - 16QAM
     - 64QAM
     - 256QAM
   * - rank 1 (h = 0 to 3), INR at least (dB)
     - 0.0
     - 7.0
     - 13.2
     - 19.3
   * - rank 2 (h = 4 to 7), INR at least (dB)
     - 4.3
     - 7.0
     - 13.2
     - 19.3

At its ratio the next sparser hypothesis errs by as much again as the true
one, and the plan derives the ratios from that. The requirement holds on the
second slot after a restart, for a subband of 2 PRBs or more, with a channel
that is fixed over the two slots, ``lambda`` 0.95, ``p_init`` 4.0, ``noise``
set to the noise power, and the weights that the plan gives for the highest
ratio that the INR reaches.

Per-tone arithmetic
-------------------

Each lane runs, for every tone of its PRBs and every hypothesis h, the steps
below in the order given. All widths are exact. The reference model and the
RTL agree bit for bit.

State of one hypothesis at one PRB: ``H[a][l]`` (complex, signed 16 bits,
f = 12), ``p00`` and ``p11`` (signed 24, f = 16), ``p01`` (complex, signed 24,
f = 16) and ``metric`` (unsigned 32, f = 10). Initial state: ``H[0][0] =
H[1][1] = 2048``, every other entry 0, ``p00 = p11 = p_init``, ``p01 = 0``,
``metric = 0``. The distinct columns keep the first equalisation of a rank-2
hypothesis regular.

Cancel, once per tone (independent of h)::

    c[a]   = sum over l of hs[a][l] * s[l]                 (complex, f = 14)
    r[a]   = sat(y[a] - (c[a] >>> 5), 16)                  (f = 9)

where ``s`` is the tone's soft symbol pair, or zero in a voided symbol.

Gram matrix and matched filter (rank 2 uses all; rank 1 only g00 and z0)::

    g00    = sat((sum over a of |H[a][0]|^2) >>> 10, 18)                  (f = 14)
    g11    = sat((sum over a of |H[a][1]|^2) >>> 10, 18)
    g01    = sat((sum over a of conj(H[a][0]) * H[a][1]) >>> 10, 18)      (complex)
    z[l]   = sat((sum over a of conj(H[a][l]) * r[a]) >>> 7, 18)          (complex, f = 14)

Each real and imaginary part is computed from the full-width products and sums
before the shift.

Equaliser numerator and divisor (f = 16, signed 24)::

    rank 1:  n0 = sat(z0 * 4, 24)            d = g00 * 4
    rank 2:  det = (g00 * g11 - |g01|^2) >>> 12
             n0 = sat((g11 * z0 - g01 * z1) >>> 12, 24)
             n1 = sat((g00 * z1 - conj(g01) * z0) >>> 12, 24)
             d  = sat(det, 24)

Reciprocal, used twice, on a divisor ``d`` (signed 24, f = 16)::

    d'    = max(d, 16)
    L     = number of leading zeros of d' as a 24-bit word   (1 to 19)
    m     = ((d' << L) >> 8) & 0xFFFF                        (2**15 <= m < 2**16)
    q     = min(floor(2**31 / m), 65535)
    recip(d) = (q, L)

Divide (numerator ``N``, signed, f = 16; result f = 12 unless stated)::

    div(N, d) = sat((N * q) >>> (27 - L), 16)

Equalised symbols and slicing, for each layer l used (rank 1: l = 0)::

    xe[l]  = (div(n_re[l], d), div(n_im[l], d))                          (f = 12)
    for each axis v of xe[l]:
        t      = (v * inv_c) >>> 12
        level  = 2 * (t >>> 13) + 1
        level  = min(max(level, 1 - K), K - 1)
        x_axis = level * c_q                                              (f = 12)

A rank-1 hypothesis has ``x[1] = 0``.

Error and metric::

    e[a]   = sat(r[a] - ((sum over l of H[a][l] * x[l]) >>> 15), 16)      (f = 9)
    err    = usat((sum over a of |e[a]|^2) >>> 8, 32)                     (f = 10)
    metric = usat(metric + err, 32)

RLS gain (rank 1: only u0, with ``p01`` and ``p11`` unused)::

    u0     = sat((p00 * x0 + p01 * x1) >>> 12, 24)                        (f = 16)
    u1     = sat((conj(p01) * x0 + p11 * x1) >>> 12, 24)
    alpha  = sat(lambda + ((sum over l of re(x[l]) re(u[l]) + im(x[l]) im(u[l])) >>> 12), 24)
    (q2, L2) = recip(alpha)
    k[l]   = (sat((re(u[l]) * q2) >>> (25 - L2), 18), sat((im(u[l]) * q2) >>> (25 - L2), 18))   (f = 14)

Update::

    H[a][l] = sat(H[a][l] + ((e[a] * conj(k[l])) >>> 11), 16)           (each part)
    t00     = p00 - ((re(k0) re(u0) + im(k0) im(u0)) >>> 14)
    t11     = p11 - ((re(k1) re(u1) + im(k1) im(u1)) >>> 14)
    t01     = p01 - ((k0 * conj(u1)) >>> 14)                              (each part)
    p00     = sat((t00 * lambda_inv) >>> 15, 24)
    p11     = sat((t11 * lambda_inv) >>> 15, 24)
    p01     = sat((t01 * lambda_inv) >>> 15, 24)                          (each part)

A rank-1 hypothesis updates ``H[a][0]``, ``p00`` and the metric only. On a tone
of a voided symbol no state or metric changes.

Lane port signals
-----------------

Every lane input is registered in the lane's first flop stage and every output
leaves a lane flop. Pulses are one cycle long.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; synchronous reset, active low, at least 16 cycles
   * - ``lane_id``
     - in
     - 3
     - lane number k, tied at the top
   * - ``tone_valid``, ``tone_cfg``, ``tone_data``
     - in
     - 1, 1, 256
     - one tone-stream beat for this lane, configuration beats to every lane
   * - ``tone_credit``
     - out
     - 1
     - pulse when a tone FIFO entry frees
   * - ``soft_wr_valid``, ``soft_wr_addr``, ``soft_wr_data``
     - in
     - 1, 11, 128
     - soft store write, address ``108 s + w`` for symbol s, word w
   * - ``soft_wr_credit``
     - out
     - 1
     - pulse when a soft write buffer entry frees
   * - ``soft_filled``, ``soft_voided``
     - in
     - 1, 1
     - pulse: the next symbol in order is filled, or voided
   * - ``soft_freed``
     - out
     - 1
     - pulse: the next symbol in order is freed
   * - ``metric_req``
     - in
     - 1
     - pulse: send the oldest unread metric buffer
   * - ``metric_valid``, ``metric_data``
     - out
     - 1, 64
     - metric beats, no backpressure
   * - ``lane_busy``
     - out
     - 1
     - the lane has work or holds tones, soft words or an unread metric copy.
       A configuration beat waiting alone, and words of a symbol not yet
       filled, need not raise it
   * - ``bist_run``
     - in
     - 1
     - level: run memory BIST, at any point of the lane's work (section
       Memory BIST)
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - levels while ``bist_run`` stays high
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan; the chains are stitched in layout

Credits
~~~~~~~

After reset the top holds 4 tone credits and 4 soft-write credits for each
lane. It sends a beat only against a credit and gets the credit back with the
matching pulse. A configuration beat goes to all eight lanes in one cycle and
takes one tone credit of each.

Symbol handshake
~~~~~~~~~~~~~~~~

Fill, void and free pulses refer to symbols in order, 14 to a slot, and never
carry a number. Every lane gets exactly 14 fill or void pulses for every tone
slot, including slots where it owns no PRB, and answers with exactly 14 free
pulses. At most 16 symbols may be filled or voided and not yet freed. A lane
frees a symbol once it has processed its last tone of that symbol, or at once
if it owns no tone in it. A fill pulse can reach the lane while writes sent
before it or in the same cycle still wait in the write buffer, so the lane
takes the symbol as filled only once those writes have reached the SRAM.
After a short slot the lane frees the remaining symbols of that slot as they
are filled or voided.

Metric beats
~~~~~~~~~~~~

A lane copies each PRB's running metrics to a metric buffer and clears them
in its end-of-slot sweep, which runs after the last tone of symbol 13, or at
a configuration beat that ends the slot early, and always before the next
slot's first state fetch. A lane that owns no PRB in a slot makes no copy.
A lane has two metric buffers. It stalls a sweep while both are unread.

On ``metric_req`` the lane sends ``4 n_k`` beats of its oldest unread copy,
PRB 0 first. A request that comes before that copy exists is held, up to
three, and served once the copy is made. Beat j of a PRB carries hypothesis ``2j`` in ``[31:0]`` and
``2j + 1`` in ``[63:32]``.

Memory maps
-----------

Soft SRAM i of a lane (i = 0 to 5) holds soft-store addresses ``256 i`` to
``256 i + 255``. A word holds the four tones of a soft beat as received.

State SRAM k (k = 0 to 3) holds hypotheses ``2k + j`` (j = 0, 1):

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - ``6p + 3j``
     - ``H[a][l]`` for n = 2a + l from 0 to 3: re ``[32n+15:32n]``, im ``[32n+31:32n+16]``
   * - ``6p + 3j + 1``
     - the same for n from 4 to 7
   * - ``6p + 3j + 2``
     - ``p00 [23:0]``, ``p11 [47:24]``, ``p01`` re ``[71:48]`` and im ``[95:72]``, ``metric [127:96]``
   * - ``216 + 18b + w``
     - metric buffer b: PRB 2w at ``[31:0]`` (j = 0) and ``[63:32]`` (j = 1), PRB 2w + 1 at ``[95:64]`` and ``[127:96]``

Each PRB has a fresh bit. A state fetch of a PRB whose fresh bit is set gives
the initial state, with the ``p_init`` of the slot in progress, without
reading the SRAM. This holds for a tone of a voided symbol too. The
write-back clears the bit. An end-of-slot sweep copies zero metrics for a
fresh PRB and leaves its bit set. Reset, a configuration beat with
``restart`` and the end of a BIST set every fresh bit. When a configuration
beat with ``restart`` ends a slot short, the lane sweeps the ended slot first
and sets the fresh bits after.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - scatter write and cancel read on one soft SRAM
     - the read goes first and the write waits in the lane's write buffer;
       they never share an address, because a symbol is written only after
       it is freed and read only after it is filled
   * - swap-engine write-back and prefetch on one state SRAM
     - write-back first. A PRB is never prefetched before its own write-back
       is complete. When the next PRB is the one in the bank (a lane with one
       PRB), the state stays in the bank and the SRAM is not read
   * - end-of-slot sweep and metric readout
     - the sweep writes one buffer while the readout reads the other; order
       within a cycle is free, since they never share a word
   * - memory BIST and function
     - BIST owns every SRAM port while ``bist_run`` is high. The top withholds
       tone credits while a BIST runs, and a lane's state engine waits for the
       SRAMs. A metric readout goes on, and its beats carry lost content
   * - configuration beat and data still in lane FIFOs
     - the configuration beat takes effect at each lane after the data ahead
       of it, in stream order
   * - configuration queue full
     - the distributor holds the configuration beat (``tone_ready`` low)
       until the selection pops a slot, which it does when the last beat of
       that slot's report moves into the report register

Errors
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - configuration beat before the slot's last data beat
     - the slot ends short; every lane sweeps its PRBs and frees the rest of
       the slot's soft symbols as they arrive; ``short_slot``
   * - data beat past ``14 * 12 * P`` in a slot
     - dropped, ``data_dropped``
   * - beat before the first configuration after reset
     - dropped, ``before_cfg``
   * - soft slot older than the tone slot
     - dropped, ``soft_slots_dropped``
   * - soft slot newer than the tone slot
     - the tone slot's unfilled symbols are voided, ``void_seen``
   * - soft beats outside a symbol
     - dropped, ``soft_beats_dropped``

Resets
------

Each reset is asynchronous at its pin. The core and decoder resets are
synchronised in their own domains, and the core reset is held for 16 core
cycles after its synchroniser releases. ``core_rst_n`` must stay low for at
least 10 core cycles and ``dec_rst_n`` for at least 4 decoder cycles, so that
each port has dropped its ready before the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``core_rst_n``
     - the whole core domain is reset: distributor, scatter, lanes, selection,
       report, BIST control and the core side of the soft FIFO. The decoder
       side sees it through a synchroniser and holds ``soft_ready`` low until
       the FIFO is empty again. Both streams then drop beats up to their next
       slot marker (``tone_cfg``, ``soft_first``); dropped tone beats count in
       ``before_cfg``
   * - ``dec_rst_n``
     - the soft FIFO pointers keep their values. The decoder side holds
       ``soft_ready`` low and requests a flush. The core side sets its read
       pointer to the write pointer, voids the unfilled symbols of the tone
       slot that the soft stream is filling, and acknowledges. A tone slot
       whose soft slot has not begun keeps its symbols. The soft stream
       restarts at the next ``soft_first``
   * - ``tap_trst_n``
     - the TAP returns at once to Test-Logic-Reset with IDCODE selected and
       ``MBIST_CTRL`` clear, even with ``tap_tck`` stopped, and the BIST
       request falls in the core domain. A BIST in progress stops, with the
       outcome of a BIST end. Function is not affected

The TAP registers take ``tap_trst_n`` without a synchroniser, as IEEE 1149.1
asks. While the pin is low, ``tap_tdo`` is low and the BIST request is clear
whether or not ``tap_tck`` runs. The controller follows ``tap_tms`` from the
first rising edge of ``tap_tck`` after the release. ``tap_tms`` must be high
while ``tap_trst_n`` rises, so the release needs no timing against
``tap_tck``. The lanes' ``bist_run`` falls by the third ``core_clk`` edge
after the pin falls. Integration must hold ``tap_trst_n`` low at power-up,
and ``tap_tck`` need not run for it.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads ``0001``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, ``32'h1C1A7001`` (version 1, part ``C1A7``, manufacturer 0)
   * - ``MBIST_CTRL``
     - ``1000``
     - 9 bits: ``[0]`` run, ``[8:1]`` lane enable
   * - ``MBIST_STATUS``
     - ``1001``
     - 17 bits, read only: ``[7:0]`` done, ``[15:8]`` fail, ``[16]`` every
       enabled lane done
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit

``MBIST_CTRL`` is applied at Update-DR. ``bist_run`` of lane k is ``run`` and
``enable[k]``, carried into the core clock through a synchroniser. A run
starts on the rising edge of a lane's ``bist_run`` and ends when the lane
raises ``bist_done``; clearing ``run`` releases the SRAMs to function. While
``run`` is high with a lane enabled, the distributor gives no tone credits,
so the tone stream stalls until ``run`` is cleared.

Memory BIST
~~~~~~~~~~~

Each lane runs March C- on its ten SRAMs one at a time, in SRAM order (soft 0
to 5, then state 0 to 3), at the core clock, with data patterns all zeros and
all ones. ``bist_fail`` is set on the first mismatch and held. At the end of a
BIST, and when ``bist_run`` falls before the end, every fresh bit is set and a
PRB state held in the lane is dropped, so every PRB is initial at its next
use. The soft symbols held are voided. These voids do not set ``void_seen``.
A BIST may start while the lane holds tones. The lane's work waits for the
SRAMs while the BIST runs and goes on after it, and no tone whose
cancellation began before the end of the BIST changes a state that outlasts
it.
Which of a slot's filled symbols the lanes hold at that point is not defined,
so a BIST may void any leading run of them. The lane's metric copies and held
requests keep their count and order through a BIST, so every copy is still
sent once, to the request that it answers. The content of a copy made before
the end of a BIST, or sent during one, is lost. The first header built after
a BIST starts, and the first built after it ends, set ``state_lost``.

A metric readout goes on through a BIST. A report whose copies were lost this
way has the header of its slot, and its picks are not defined.
