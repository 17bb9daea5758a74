#!/usr/bin/env python3
"""Derives the selection penalty weights in floating point (usage: python3 model/derive_weights.py [--identification])."""

import math
import sys

import numpy as np

import ipt_model as model

POINT_SCALE = np.array(model.POINT_SCALE) / 4096


# FLOATING-POINT TRACKER

def slice_axis(value, modulation):
    levels = model.LEVELS[modulation]
    scale = POINT_SCALE[modulation]
    level = 2 * np.floor(value / scale / 2) + 1
    return np.clip(level, 1 - levels, levels - 1) * scale


def run_hypothesis(residuals, hyp, forgetting, p_init):
    """residuals: (chains, tones, 4) complex. Returns the error power of every tone."""
    chains, tones, _ = residuals.shape
    rank = model.rank_of(hyp)
    modulation = model.modulation_of(hyp)
    h = np.zeros((chains, 4, rank), dtype=complex)
    h[:, 0, 0] = 0.5
    if rank == 2:
        h[:, 1, 1] = 0.5
    p = np.tile(np.eye(rank, dtype=complex) * p_init, (chains, 1, 1))
    errors = np.empty((chains, tones))
    for tone in range(tones):
        r = residuals[:, tone, :]
        gram = np.conj(np.swapaxes(h, 1, 2)) @ h
        matched = np.einsum("cal,ca->cl", np.conj(h), r)
        if rank == 1:
            equalised = matched / np.maximum(gram[:, 0, 0].real, 2.0 ** -12)[:, None]
        else:
            det = (gram[:, 0, 0] * gram[:, 1, 1] - gram[:, 0, 1] * gram[:, 1, 0]).real
            adjugate = np.stack([np.stack([gram[:, 1, 1], -gram[:, 0, 1]], -1),
                                 np.stack([-gram[:, 1, 0], gram[:, 0, 0]], -1)], 1)
            equalised = np.einsum("ckl,cl->ck", adjugate, matched) / np.maximum(det, 2.0 ** -12)[:, None]
        x = slice_axis(equalised.real, modulation) + 1j * slice_axis(equalised.imag, modulation)
        error = r - np.einsum("cal,cl->ca", h, x)
        errors[:, tone] = np.sum(np.abs(error) ** 2, axis=1)
        u = np.einsum("ckl,cl->ck", p, x)
        alpha = forgetting + np.einsum("cl,cl->c", np.conj(x), u).real
        gain = u / alpha[:, None]
        h = h + error[:, :, None] * np.conj(gain)[:, None, :]
        p = (p - gain[:, :, None] * np.conj(u)[:, None, :]) / forgetting
    return errors


# INTERFERER

def channel_over_prb(rng, chains, rank, power):
    """EPA delay profile sampled on 12 tones of 30 kHz, per chain."""
    delays = np.array([0, 30, 70, 90, 110, 190, 410]) * 1e-9
    gains = 10 ** (np.array([0.0, -1.0, -2.0, -3.0, -8.0, -17.2, -20.8]) / 20)
    gains = gains / math.sqrt(np.sum(gains ** 2))
    paths = len(delays)
    taps = (rng.standard_normal((chains, paths, 4, rank)) + 1j * rng.standard_normal((chains, paths, 4, rank)))
    taps /= math.sqrt(2)
    taps *= gains[None, :, None, None] * math.sqrt(power / rank)
    frequencies = np.arange(12) * 30e3
    phases = np.exp(-2j * math.pi * frequencies[:, None] * delays[None, :])
    return np.einsum("ft,ctal->cfal", phases, taps)


def symbols_for(rng, modulation, shape):
    levels = model.LEVELS[modulation]
    scale = POINT_SCALE[modulation]
    axis = lambda: (2 * rng.integers(0, levels, shape) - levels + 1) * scale
    return axis() + 1j * axis()


def residual_chains(rng, true_hyp, chains, symbols, inr_db, power=0.25):
    """Residuals of one PRB per chain over its 12 tones and the given symbols."""
    rank = model.rank_of(true_hyp)
    channel = channel_over_prb(rng, chains, rank, power)
    tones = 12 * symbols
    x = symbols_for(rng, model.modulation_of(true_hyp), (chains, tones, rank))
    noise_power = power / 10 ** (inr_db / 10)
    noise = (rng.standard_normal((chains, tones, 4)) + 1j * rng.standard_normal((chains, tones, 4)))
    noise *= math.sqrt(noise_power / 2)
    tone_channel = channel[:, np.arange(tones) % 12]
    return np.einsum("ctal,ctl->cta", tone_channel, x) + noise, noise_power


# WEIGHTS

def metric_table(rng, inr_db, chains=64, forgetting=0.95, p_init=4.0):
    """Error power per tone and chain in units of the noise power, first and second slot."""
    second = np.empty((8, 8, chains))
    first = np.empty((8, 8, chains))
    for true_hyp in range(8):
        residuals, noise_power = residual_chains(rng, true_hyp, chains, 28, inr_db)
        for hyp in range(8):
            errors = run_hypothesis(residuals, hyp, forgetting, p_init)
            first[true_hyp, hyp] = errors[:, :168].mean(axis=1) / noise_power
            second[true_hyp, hyp] = errors[:, 168:].mean(axis=1) / noise_power
    return second, first


def solve_weights(tables, types=range(8), limit=255):
    """Weights w (f = 4) with m[t][t] + w[t]/16 < m[t][h] + w[h]/16 for every table.

    The difference constraints w[t] - w[h] <= 16 (m[t][h] - m[t][t]) - margin
    are checked by Bellman-Ford, and the margin is found by bisection.
    """
    bounds = np.full((8, 8), np.inf)
    for table in tables:
        for true_hyp in types:
            for hyp in range(8):
                if hyp != true_hyp:
                    bounds[true_hyp, hyp] = min(bounds[true_hyp, hyp], 16 * (table[true_hyp, hyp] - table[true_hyp, true_hyp]))

    def feasible(margin):
        # w[t] <= w[h] + bound - margin, relaxed from all zeros
        weights = np.zeros(8)
        for _ in range(9):
            changed = False
            for true_hyp in range(8):
                for hyp in range(8):
                    if hyp == true_hyp:
                        continue
                    candidate = weights[hyp] + bounds[true_hyp, hyp] - margin
                    if candidate < weights[true_hyp] - 1e-9:
                        weights[true_hyp] = candidate
                        changed = True
            if not changed:
                return weights - weights.min()
        return None

    low, high = -4096.0, 256.0
    best = None
    for _ in range(40):
        middle = (low + high) / 2
        weights = feasible(middle)
        if weights is not None and weights.max() <= limit:
            best = (middle, weights)
            low = middle
        else:
            high = middle
    return best


def picks(table, weights):
    return [int(np.argmin(table[true_hyp] + np.asarray(weights) / 16)) for true_hyp in range(8)]


def subband_picks_fixed(rng, true_hyp, inr_db, weights, subbands, forgetting=0.95, p_init=4.0, prbs=4, slots=2):
    """Picks of the bit-accurate model over subbands of prbs PRBs, in the last slot."""
    lam = int(round(forgetting * 65536))
    lam_inv = int(round(32768 / forgetting))
    chains = subbands * prbs
    residuals, noise_power = residual_chains(rng, true_hyp, chains, 14 * slots, inr_db)
    noise = int(round(noise_power * 1024))
    scale = 512
    metrics = np.zeros((chains, 8))
    for chain in range(chains):
        for hyp in range(8):
            state = model.initial_state(int(round(p_init * 65536)))
            for tone in range(residuals.shape[1]):
                if tone == 168 * (slots - 1):
                    state.metric = 0
                r = [(model.sat(int(np.floor(v.real * scale + 0.5)), 16), model.sat(int(np.floor(v.imag * scale + 0.5)), 16))
                     for v in residuals[chain, tone]]
                state = model.tone_update(state, r, hyp, lam, lam_inv)
            metrics[chain, hyp] = state.metric
    picks = []
    for band in range(subbands):
        total = metrics[band * prbs:(band + 1) * prbs].sum(axis=0)
        scores = [int(total[hyp]) + ((weights[hyp] * noise * prbs * 168) >> 4) for hyp in range(8)]
        picks.append(int(np.argmin(scores)))
    return picks


def subband_accuracy(per_chain, weights, prbs=4):
    """Fraction of subbands of prbs PRBs that pick the true type, per type."""
    accuracy = []
    for true_hyp in range(8):
        chains = per_chain.shape[2] // prbs * prbs
        sums = per_chain[true_hyp, :, :chains].reshape(8, -1, prbs).mean(axis=2)
        scores = sums + np.asarray(weights)[:, None] / 16
        accuracy.append(float(np.mean(np.argmin(scores, axis=0) == true_hyp)))
    return accuracy


def best_subset(tables, limit=255):
    best = None
    for subset in range(1, 256):
        types = [t for t in range(8) if subset >> t & 1]
        margin, weights = solve_weights(tables, types, limit)
        if margin < 1:
            continue
        key = (len(types), margin)
        if best is None or key > best[0]:
            best = (key, types, weights)
    return best


# IDENTIFICATION RATIOS

def grid_levels(modulation):
    levels = model.LEVELS[modulation]
    return (2 * np.arange(levels) - levels + 1) * math.sqrt(3 / (2 * (levels * levels - 1)))


def sparser_fit_error(modulation):
    """Error power per symbol of the best scaled fit of the next sparser grid, at unit symbol power.

    QPSK is compared with no interferer at all, which leaves the whole symbol.
    """
    if modulation == 0:
        return 1.0
    points = grid_levels(modulation)
    sparser = grid_levels(modulation - 1)
    best = math.inf
    for scale in np.linspace(0.5, 1.5, 10001):
        distance = np.abs(points[:, None] - scale * sparser[None, :]).min(axis=1)
        best = min(best, 2 * np.mean(distance ** 2))
    return best


def identification_ratio(hyp):
    """INR in dB at which the next sparser hypothesis errs by the noise floor of the true one.

    A rank-1 hypothesis on rank-2 data leaves the second layer outside the
    first column, 3/4 of its half of the power, so 3/8 of the interferer.
    """
    excess = sparser_fit_error(model.modulation_of(hyp))
    if model.rank_of(hyp) == 2:
        excess = min(excess, 3 / 8)
    return round(10 * math.log10(1 / excess), 1)


def ratio_weights(rng, ratios):
    """Weights for each ratio that separate, on the mean, every type identified at that ratio.

    Where the 8-bit weights cannot separate them all, the largest subset that
    still holds the types of that ratio is taken, and the range that all of
    them would need is given.
    """
    sets = {}
    for ratio in sorted(set(ratios)):
        table = metric_table(rng, ratio, chains=128)[0].mean(axis=2)
        required = [hyp for hyp in range(8) if ratios[hyp] <= ratio]
        margin, weights = solve_weights([table], required)
        needed = None
        if margin < 1:
            needed = int(round(solve_weights([table], required, limit=4095)[1].max()))
            best = None
            for subset in range(1, 256):
                types = [hyp for hyp in range(8) if subset >> hyp & 1]
                if any(ratios[hyp] == ratio and hyp not in types for hyp in range(8)):
                    continue
                margin, weights = solve_weights([table], types)
                if margin >= 1 and (best is None or (len(types), margin) > best[0]):
                    best = ((len(types), margin), types, weights)
            (_, margin), required, weights = best
        sets[ratio] = (required, margin, [int(round(w)) for w in weights], needed)
    return sets


def identification():
    ratios = [identification_ratio(hyp) for hyp in range(8)]
    print("identification ratio per type (dB):", ratios)
    for ratio, (types, margin, weights, needed) in ratio_weights(np.random.default_rng(5), ratios).items():
        print(f"  {ratio:4.1f} dB: types {types}, margin {margin:.1f}, weights {weights}")
        if needed:
            print(f"        every type from this ratio down needs weights up to {needed}")
    return 0


def main():
    if sys.argv[1:] == ["--identification"]:
        return identification()
    rng = np.random.default_rng(4)
    levels = (0, 5, 10, 12, 15, 18, 20, 25, 30)
    tables = {inr_db: metric_table(rng, inr_db, chains=128) for inr_db in levels}
    means = {inr_db: (second.mean(axis=2), first.mean(axis=2)) for inr_db, (second, first) in tables.items()}
    for inr_db in (10, 15, 20):
        print(f"INR {inr_db} dB, second slot, mean error power per tone over noise power (row: true type)")
        print(np.array2string(means[inr_db][0], precision=2, suppress_small=True))

    print("identifiable types per interference-to-noise ratio, with weights for that ratio alone")
    for inr_db in levels:
        (count, margin), types, weights = best_subset([means[inr_db][0]])
        print(f"  {inr_db:2d} dB: {count} types {types}, margin {margin:.1f}, weights {[int(round(w)) for w in weights]}")
    (count, margin), types, weights = best_subset([means[inr_db][0] for inr_db in (10, 15, 20)])
    print(f"  10, 15 and 20 dB together: {count} types {types}, margin {margin:.1f}")

    (count, margin), types, weights = best_subset([means[15][0]])
    chosen = [int(round(w)) for w in weights]
    print(f"chosen weights (15 dB): {chosen}")
    print("floating point, fraction of 4-PRB subbands picked correctly per true type, second slot / first slot")
    for inr_db in levels:
        second = subband_accuracy(tables[inr_db][0], chosen)
        first = subband_accuracy(tables[inr_db][1], chosen)
        print(f"  {inr_db:2d} dB: " + " ".join(f"{a:.2f}/{b:.2f}" for a, b in zip(second, first)))

    print("bit-accurate model, correct picks over 6 subbands of 4 PRBs per true type, second slot")
    for inr_db in (10, 15, 20):
        correct = []
        for true_hyp in range(8):
            picks_made = subband_picks_fixed(rng, true_hyp, inr_db, chosen, 6)
            correct.append(f"{sum(p == true_hyp for p in picks_made)}/6 {''.join(map(str, picks_made))}")
        print(f"  {inr_db:2d} dB: " + "  ".join(correct))
    return 0


if __name__ == "__main__":
    sys.exit(main())
