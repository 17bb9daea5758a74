"""Bit-accurate reference model of the tracker (usage: import ipt_model)."""

from collections import Counter

# HYPOTHESES

LEVELS = (2, 4, 8, 16)
POINT_SCALE = (2896, 1295, 632, 314)
POINT_SCALE_INV = (5793, 12953, 26546, 53405)
HYPOTHESES = 8

LANES = 8
PRBS_PER_LANE = 36
TONES_PER_PRB = 12
SYMBOLS = 14
MAX_PRBS = 273

# Every sat() site counts its clamps here, so the generator can show which
# ones its vectors reach.
SAT_HITS = Counter()


def rank_of(hyp):
    return (hyp >> 2) + 1


def modulation_of(hyp):
    return hyp & 3


# FIXED POINT

def sat(value, width, site=None):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if value < low:
        SAT_HITS[site] += 1
        return low
    if value > high:
        SAT_HITS[site] += 1
        return high
    return value


def usat(value, width, site=None):
    high = (1 << width) - 1
    if value < 0:
        SAT_HITS[site] += 1
        return 0
    if value > high:
        SAT_HITS[site] += 1
        return high
    return value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def csat_shift(value, shift, width, site):
    return (sat(value[0] >> shift, width, site), sat(value[1] >> shift, width, site))


def recip(divisor, site=None):
    clamped = max(divisor, 16)
    if clamped != divisor:
        SAT_HITS[site] += 1
    leading = 24 - clamped.bit_length()
    mantissa = ((clamped << leading) >> 8) & 0xFFFF
    quotient = min((1 << 31) // mantissa, 65535)
    return quotient, leading


def divide(numerator, reciprocal, site="div"):
    quotient, leading = reciprocal
    return sat((numerator * quotient) >> (27 - leading), 16, site)


# STATE

class State:
    __slots__ = ("h", "p00", "p11", "p01", "metric")

    def __init__(self, h, p00, p11, p01, metric):
        self.h = h            # h[a][l] = (re, im), f = 12
        self.p00 = p00
        self.p11 = p11
        self.p01 = p01        # (re, im)
        self.metric = metric

    def copy(self):
        return State([list(row) for row in self.h], self.p00, self.p11, self.p01, self.metric)

    def __eq__(self, other):
        return self.pack() == other.pack() and self.metric == other.metric

    def pack(self):
        """352-bit state word: H as state words 0 and 1, then P as word 2 [95:0]."""
        value = 0
        for a in range(4):
            for l in range(2):
                n = 2 * a + l
                re, im = self.h[a][l]
                value |= (re & 0xFFFF) << (32 * n)
                value |= (im & 0xFFFF) << (32 * n + 16)
        value |= (self.p00 & 0xFFFFFF) << 256
        value |= (self.p11 & 0xFFFFFF) << 280
        value |= (self.p01[0] & 0xFFFFFF) << 304
        value |= (self.p01[1] & 0xFFFFFF) << 328
        return value

    @staticmethod
    def unpack(value, metric):
        def field(lsb, width):
            raw = (value >> lsb) & ((1 << width) - 1)
            return raw - (1 << width) if raw >> (width - 1) else raw
        h = [[(field(32 * (2 * a + l), 16), field(32 * (2 * a + l) + 16, 16)) for l in range(2)]
             for a in range(4)]
        return State(h, field(256, 24), field(280, 24), (field(304, 24), field(328, 24)), metric)


def initial_state(p_init):
    h = [[(0, 0), (0, 0)] for _ in range(4)]
    h[0][0] = (2048, 0)
    h[1][1] = (2048, 0)
    return State(h, p_init, p_init, (0, 0), 0)


# CANCEL

def cancel(y, hs, s):
    """y[a], hs[a][l], s[l] are (re, im) pairs; returns r[a] (f = 9)."""
    residual = []
    for a in range(4):
        c_re = 0
        c_im = 0
        for l in range(2):
            product = cmul(hs[a][l], s[l])
            c_re += product[0]
            c_im += product[1]
        residual.append((sat(y[a][0] - (c_re >> 5), 16, "r"), sat(y[a][1] - (c_im >> 5), 16, "r")))
    return residual


# PER-TONE UPDATE

def slice_axis(value, modulation):
    levels = LEVELS[modulation]
    scaled = (value * POINT_SCALE_INV[modulation]) >> 12
    level = 2 * (scaled >> 13) + 1
    level = min(max(level, 1 - levels), levels - 1)
    return level * POINT_SCALE[modulation]


def tone_update(state, r, hyp, lam, lam_inv, void=False):
    """Returns the new state of hypothesis hyp after residual r; the input is not changed."""
    if void:
        return state.copy()

    rank = rank_of(hyp)
    modulation = modulation_of(hyp)
    h = state.h
    layers = range(rank)

    # Gram matrix and matched filter
    sum00 = sum(h[a][0][0] ** 2 + h[a][0][1] ** 2 for a in range(4))
    g00 = sat(sum00 >> 10, 18, "g00")
    z = []
    for l in layers:
        acc_re = 0
        acc_im = 0
        for a in range(4):
            product = cmul_conj(h[a][l], r[a])
            acc_re += product[0]
            acc_im += product[1]
        z.append((sat(acc_re >> 7, 18, "z"), sat(acc_im >> 7, 18, "z")))

    # Equaliser numerator and divisor
    if rank == 1:
        numerators = [(sat(z[0][0] * 4, 24, "n1"), sat(z[0][1] * 4, 24, "n1"))]
        divisor = g00 * 4
    else:
        sum11 = sum(h[a][1][0] ** 2 + h[a][1][1] ** 2 for a in range(4))
        g11 = sat(sum11 >> 10, 18, "g11")
        acc_re = 0
        acc_im = 0
        for a in range(4):
            product = cmul_conj(h[a][0], h[a][1])
            acc_re += product[0]
            acc_im += product[1]
        g01 = (sat(acc_re >> 10, 18, "g01"), sat(acc_im >> 10, 18, "g01"))
        det = (g00 * g11 - (g01[0] ** 2 + g01[1] ** 2)) >> 12
        term0 = cmul(g01, z[1])
        term1 = cmul_conj(g01, z[0])
        numerators = [
            (sat((g11 * z[0][0] - term0[0]) >> 12, 24, "n2"), sat((g11 * z[0][1] - term0[1]) >> 12, 24, "n2")),
            (sat((g00 * z[1][0] - term1[0]) >> 12, 24, "n2"), sat((g00 * z[1][1] - term1[1]) >> 12, 24, "n2")),
        ]
        divisor = sat(det, 24, "det")

    # Divide and slice
    reciprocal = recip(divisor, "d_clamp")
    x = []
    for l in layers:
        equalised = (divide(numerators[l][0], reciprocal, "xe"), divide(numerators[l][1], reciprocal, "xe"))
        x.append((slice_axis(equalised[0], modulation), slice_axis(equalised[1], modulation)))
    if rank == 1:
        x.append((0, 0))

    # Error and metric
    error = []
    for a in range(4):
        acc_re = 0
        acc_im = 0
        for l in range(2):
            product = cmul(h[a][l], x[l])
            acc_re += product[0]
            acc_im += product[1]
        error.append((sat(r[a][0] - (acc_re >> 15), 16, "e"), sat(r[a][1] - (acc_im >> 15), 16, "e")))
    power = sum(e[0] ** 2 + e[1] ** 2 for e in error)
    err = usat(power >> 8, 32, "err")
    metric = usat(state.metric + err, 32, "metric")

    # RLS gain
    p00 = state.p00
    p11 = state.p11
    p01 = state.p01
    if rank == 1:
        u = [(sat((p00 * x[0][0]) >> 12, 24, "u"), sat((p00 * x[0][1]) >> 12, 24, "u"))]
    else:
        cross0 = cmul(p01, x[1])
        cross1 = cmul_conj(p01, x[0])
        u = [
            (sat((p00 * x[0][0] + cross0[0]) >> 12, 24, "u"), sat((p00 * x[0][1] + cross0[1]) >> 12, 24, "u")),
            (sat((cross1[0] + p11 * x[1][0]) >> 12, 24, "u"), sat((cross1[1] + p11 * x[1][1]) >> 12, 24, "u")),
        ]
    energy = sum(x[l][0] * u[l][0] + x[l][1] * u[l][1] for l in layers)
    alpha = sat(lam + (energy >> 12), 24, "alpha")
    quotient, leading = recip(alpha, "alpha_clamp")
    gain = [(sat((u[l][0] * quotient) >> (25 - leading), 18, "k"),
             sat((u[l][1] * quotient) >> (25 - leading), 18, "k")) for l in layers]

    # Update
    new_h = [list(row) for row in h]
    for a in range(4):
        for l in layers:
            product = cmul(error[a], (gain[l][0], -gain[l][1]))
            new_h[a][l] = (sat(h[a][l][0] + (product[0] >> 11), 16, "h"),
                           sat(h[a][l][1] + (product[1] >> 11), 16, "h"))
    t00 = p00 - ((gain[0][0] * u[0][0] + gain[0][1] * u[0][1]) >> 14)
    new_p00 = sat((t00 * lam_inv) >> 15, 24, "p")
    if rank == 1:
        return State(new_h, new_p00, p11, p01, metric)

    t11 = p11 - ((gain[1][0] * u[1][0] + gain[1][1] * u[1][1]) >> 14)
    cross = cmul(gain[0], (u[1][0], -u[1][1]))
    t01 = (p01[0] - (cross[0] >> 14), p01[1] - (cross[1] >> 14))
    new_p11 = sat((t11 * lam_inv) >> 15, 24, "p")
    new_p01 = (sat((t01[0] * lam_inv) >> 15, 24, "p"), sat((t01[1] * lam_inv) >> 15, 24, "p"))
    return State(new_h, new_p00, new_p11, new_p01, metric)


# BEATS

class Config:
    __slots__ = ("prb_count", "subband_code", "restart", "slot", "lam", "lam_inv", "p_init", "noise", "weights")

    def __init__(self, prb_count, subband_code, restart, slot, lam, lam_inv, p_init, noise, weights):
        self.prb_count = min(prb_count, MAX_PRBS)
        self.subband_code = subband_code
        self.restart = restart
        self.slot = slot
        self.lam = lam
        self.lam_inv = lam_inv
        self.p_init = p_init
        self.noise = noise
        self.weights = tuple(weights)

    def encode(self):
        value = self.prb_count
        value |= self.subband_code << 9
        value |= int(self.restart) << 11
        value |= self.slot << 12
        value |= self.lam << 20
        value |= self.lam_inv << 36
        value |= (self.p_init & 0xFFFFFF) << 52
        value |= self.noise << 76
        for hyp, weight in enumerate(self.weights):
            value |= weight << (92 + 8 * hyp)
        return value

    @staticmethod
    def decode(value):
        p_init = (value >> 52) & 0xFFFFFF
        if p_init >> 23:
            p_init -= 1 << 24
        return Config(value & 0x1FF, (value >> 9) & 3, bool((value >> 11) & 1), (value >> 12) & 0xFF,
                      (value >> 20) & 0xFFFF, (value >> 36) & 0xFFFF, p_init, (value >> 76) & 0xFFFF,
                      [(value >> (92 + 8 * hyp)) & 0xFF for hyp in range(HYPOTHESES)])

    def subband_size(self):
        return 4 << self.subband_code

    def subbands(self):
        return -(-self.prb_count // self.subband_size())

    def data_beats(self):
        return SYMBOLS * TONES_PER_PRB * self.prb_count


def signed(raw, width):
    return raw - (1 << width) if raw >> (width - 1) else raw


def encode_tone(y, hs):
    value = 0
    for a in range(4):
        value |= (y[a][0] & 0xFFF) << (24 * a)
        value |= (y[a][1] & 0xFFF) << (24 * a + 12)
        for l in range(2):
            n = 2 * a + l
            value |= (hs[a][l][0] & 0x3FF) << (96 + 20 * n)
            value |= (hs[a][l][1] & 0x3FF) << (96 + 20 * n + 10)
    return value


def decode_tone(value):
    y = [(signed((value >> (24 * a)) & 0xFFF, 12), signed((value >> (24 * a + 12)) & 0xFFF, 12)) for a in range(4)]
    hs = [[(signed((value >> (96 + 20 * (2 * a + l))) & 0x3FF, 10),
            signed((value >> (96 + 20 * (2 * a + l) + 10)) & 0x3FF, 10)) for l in range(2)] for a in range(4)]
    return y, hs


def encode_soft(symbols):
    """symbols[t][l] = (re, im) for the four tones of one soft word."""
    value = 0
    for t in range(4):
        for l in range(2):
            n = 2 * t + l
            value |= (symbols[t][l][0] & 0xFF) << (16 * n)
            value |= (symbols[t][l][1] & 0xFF) << (16 * n + 8)
    return value


def decode_soft(word, tone):
    return [(signed((word >> (16 * (2 * tone + l))) & 0xFF, 8), signed((word >> (16 * (2 * tone + l) + 8)) & 0xFF, 8))
            for l in range(2)]


# TONE ORDER

def lane_prbs(prb_count, lane):
    return min(max(prb_count - PRBS_PER_LANE * lane, 0), PRBS_PER_LANE)


def symbol_order(prb_count):
    """(lane, tone of the lane) for every beat of one symbol, in stream order."""
    remaining = [TONES_PER_PRB * lane_prbs(prb_count, lane) for lane in range(LANES)]
    given = [0] * LANES
    order = []
    while any(given[lane] < remaining[lane] for lane in range(LANES)):
        for lane in range(LANES):
            if given[lane] < remaining[lane]:
                order.append((lane, given[lane]))
                given[lane] += 1
    return order


# SLOT-LEVEL MODEL

class ToneSlot:
    def __init__(self, config, index):
        self.config = config
        self.index = index
        self.beats = []            # (symbol, lane, lane tone, beat value)
        self.dropped = 0
        self.short = False
        self.before_cfg = 0
        self.symbols = [None] * SYMBOLS   # soft word lists of filled symbols, or "void"
        self.void_seen = False
        self.soft_slots_dropped = 0
        self.soft_beats_dropped = 0


def split_tone_stream(tone_beats):
    """tone_beats: (cfg, value) in stream order. Returns the tone slots and the lane streams."""
    slots = []
    lane_streams = [[] for _ in range(LANES)]
    before_cfg = 0
    order = None
    for cfg, value in tone_beats:
        if cfg:
            if slots and len(slots[-1].beats) < slots[-1].config.data_beats():
                slots[-1].short = True
            config = Config.decode(value)
            slots.append(ToneSlot(config, len(slots)))
            if len(slots) == 1:
                slots[0].before_cfg = before_cfg
            order = symbol_order(config.prb_count)
            for lane in range(LANES):
                lane_streams[lane].append((1, value))
            continue
        if not slots:
            before_cfg += 1
            continue
        slot = slots[-1]
        count = len(slot.beats)
        if count >= slot.config.data_beats():
            slot.dropped += 1
            continue
        per_symbol = TONES_PER_PRB * slot.config.prb_count
        lane, tone = order[count % per_symbol]
        slot.beats.append((count // per_symbol, lane, tone, value))
        lane_streams[lane].append((0, value))
    return slots, lane_streams


def pair_soft_stream(slots, soft_slots):
    """soft_slots: (slot number, list of symbols, each a list of words) in stream order.

    A soft-side event is charged to the tone slot compared at the time. The
    header that really reports it depends on timing unless the event comes
    before the first header, so the cases keep such events at the start.
    """
    pointer = 0
    for number, symbols in soft_slots:
        while True:
            if pointer >= len(slots):
                return
            slot = slots[pointer]
            if slot.config.prb_count == 0:
                # An empty slot takes no soft slot; its symbols are voided silently.
                slot.symbols = ["void"] * SYMBOLS
                pointer += 1
                continue
            distance = (number - slot.config.slot) % 256
            if distance == 0:
                needed = 3 * slot.config.prb_count
                for symbol in range(SYMBOLS):
                    if symbol < len(symbols):
                        words = symbols[symbol]
                        slot.soft_beats_dropped += max(len(words) - needed, 0)
                        slot.symbols[symbol] = list(words[:needed])
                    else:
                        slot.symbols[symbol] = "void"
                        slot.void_seen = True
                pointer += 1
                break
            if distance >= 128:
                slot.soft_slots_dropped += 1
                break
            for symbol in range(SYMBOLS):
                if slot.symbols[symbol] is None:
                    slot.symbols[symbol] = "void"
                    slot.void_seen = True
            pointer += 1


class Lane:
    def __init__(self, index):
        self.index = index
        self.states = {}                   # lane PRB -> list of eight States
        self.fresh = set(range(PRBS_PER_LANE))

    def state_of(self, prb, config):
        if prb in self.fresh:
            self.fresh.discard(prb)
            self.states[prb] = [initial_state(config.p_init) for _ in range(HYPOTHESES)]
        return self.states[prb]

    def sweep(self, config):
        owned = lane_prbs(config.prb_count, self.index)
        if owned == 0:
            return None
        copy = []
        for prb in range(owned):
            if prb in self.fresh:
                copy.append([0] * HYPOTHESES)
                continue
            states = self.states[prb]
            copy.append([state.metric for state in states])
            for state in states:
                state.metric = 0
        return copy

    def restart(self):
        self.fresh = set(range(PRBS_PER_LANE))

    def process_tone(self, config, symbol_words, tone, value):
        y, hs = decode_tone(value)
        void = symbol_words == "void"
        if void:
            soft = [(0, 0), (0, 0)]
        else:
            soft = decode_soft(symbol_words[108 * self.index + tone // 4], tone % 4)
        residual = cancel(y, hs, soft)
        states = self.state_of(tone // TONES_PER_PRB, config)
        for hyp in range(HYPOTHESES):
            states[hyp] = tone_update(states[hyp], residual, hyp, config.lam, config.lam_inv, void)


def select(config, prb_metrics):
    """prb_metrics[p] = eight metrics of PRB p; returns the pick per subband."""
    size = config.subband_size()
    picks = []
    for band in range(config.subbands()):
        first = band * size
        last = min(first + size, config.prb_count)
        best = None
        for hyp in range(HYPOTHESES):
            total = sum(prb_metrics[prb][hyp] for prb in range(first, last))
            penalty = (config.weights[hyp] * config.noise * (last - first) * 168) >> 4
            score = total + penalty
            if best is None or score < best[0]:
                best = (score, hyp)
        picks.append(best[1])
    return picks


def report_beats(slot, picks, flags):
    config = slot.config
    header = config.slot
    header |= config.prb_count << 8
    header |= config.subband_code << 17
    header |= config.subbands() << 19
    header |= int(flags["short_slot"]) << 26
    header |= int(flags["void_seen"]) << 27
    header |= int(flags["state_lost"]) << 28
    header |= int(flags["soft_short"]) << 29
    header |= min(flags["data_dropped"], 65535) << 30
    header |= min(flags["before_cfg"], 65535) << 46
    header |= min(flags["soft_beats_dropped"], 65535) << 62
    header |= min(flags["soft_slots_dropped"], 255) << 78
    beats = [header]
    for first in range(0, len(picks), 64):
        beat = 0
        for offset, pick in enumerate(picks[first:first + 64]):
            beat |= pick << (3 * offset)
        beats.append(beat)
    return beats


def cleared_flags():
    flags = {key: 0 for key in ("data_dropped", "before_cfg", "soft_beats_dropped", "soft_slots_dropped")}
    flags.update({key: False for key in ("short_slot", "void_seen", "state_lost", "soft_short")})
    return flags


def run(tone_beats, soft_slots, bist=None):
    """Runs a case from reset. Returns report beats, lane streams and lane metric beats.

    bist maps a slot number to a lane mask: a memory BIST of those lanes
    ends before the slot's first tone reaches them, so they start the slot
    from initial state. A key (slot, beats, filled) stands for a BIST that
    ends after the slot's first beats data beats, once soft symbols 0 to
    filled - 1 of the slot have been filled: the lanes void the symbols of
    these that they have not freed, and every PRB is initial at its next
    use. The headers that report the BIST follow the bench's timing and are
    left to it.
    """
    bist = bist or {}
    slots, lane_tone_streams = split_tone_stream(tone_beats)
    pair_soft_stream(slots, soft_slots)
    lanes = [Lane(lane) for lane in range(LANES)]
    reports = []
    lane_soft_streams = [[] for _ in range(LANES)]
    lane_metric_beats = [[] for _ in range(LANES)]
    pending = cleared_flags()

    for slot in slots:
        config = slot.config

        # Soft pulses and writes, in scatter order
        for symbol in range(SYMBOLS):
            words = slot.symbols[symbol]
            for lane in range(LANES):
                if words is None:
                    break
                if words == "void":
                    lane_soft_streams[lane].append((1, 0, 0, 0))
                    continue
                owned = lane_prbs(config.prb_count, lane)
                for word in range(3 * owned):
                    lane_soft_streams[lane].append((0, 0, 108 * symbol + word, words[108 * lane + word]))
                lane_soft_streams[lane].append((0, 1, 0, 0))

        # A BIST sets the fresh bits of its lanes
        mask = bist.get(config.slot, 0)
        for lane in lanes:
            if mask >> lane.index & 1:
                lane.restart()

        # Restart takes effect after the sweep of the slot before
        if config.restart:
            for lane in lanes:
                lane.restart()

        # BISTs inside the slot
        stops = {key[1]: (key[2], mask) for key, mask in bist.items()
                 if isinstance(key, tuple) and key[0] == config.slot}
        voided = set()

        # Tones in stream order
        processed = 0
        per_symbol = TONES_PER_PRB * config.prb_count
        for index, (symbol, lane, tone, value) in enumerate(slot.beats):
            if index in stops:
                filled, mask = stops[index]
                for held in lanes:
                    if mask >> held.index & 1:
                        held.restart()
                        voided.update((held.index, number) for number in range(index // per_symbol, filled))
            words = slot.symbols[symbol]
            if words is None:
                break
            if (lane, symbol) in voided:
                words = "void"
            lanes[lane].process_tone(config, words, tone, value)
            processed += 1
        ended = slot.short or len(slot.beats) == config.data_beats()
        if processed < len(slot.beats) or not ended:
            break

        # End-of-slot sweep and selection
        prb_metrics = []
        for lane in lanes:
            copy = lane.sweep(config)
            if copy is None:
                continue
            prb_metrics.extend(copy)
            for metrics in copy:
                for pair in range(4):
                    lane_metric_beats[lane.index].append(metrics[2 * pair] | (metrics[2 * pair + 1] << 32))

        pending["before_cfg"] += slot.before_cfg
        pending["data_dropped"] += slot.dropped
        pending["short_slot"] |= slot.short
        pending["void_seen"] |= slot.void_seen
        pending["soft_beats_dropped"] += slot.soft_beats_dropped
        pending["soft_slots_dropped"] += slot.soft_slots_dropped
        picks = select(config, prb_metrics)
        reports.extend(report_beats(slot, picks, pending))
        pending = cleared_flags()

    return {
        "reports": reports,
        "lane_tone": lane_tone_streams,
        "lane_soft": lane_soft_streams,
        "lane_metric": lane_metric_beats,
        "slots": slots,
        "lanes": lanes,
    }
