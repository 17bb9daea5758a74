#!/usr/bin/env python3
"""Identification over seeds with the selection rule and three others (usage: python3 model/identify_trials.py [SEEDS])."""

import multiprocessing
import sys

import numpy as np

import gen_cases
import ipt_model as model

ABOVE_DB = 6.0

# Sparsest first, by bits a tone. At equal bits the rank-2 grid holds the
# rank-1 one (QPSK rank 2 with one column half the other is 16QAM, and 16QAM
# rank 2 holds 256QAM), so the rank-1 type comes first.
ORDER = (0, 1, 4, 2, 3, 5, 6, 7)


# RUNS

def weights_at(inr_db):
    ratio = max(ratio for ratio in gen_cases.IDENTIFICATION_WEIGHTS if ratio <= inr_db + 1e-9)
    return gen_cases.IDENTIFICATION_WEIGHTS[ratio]


def trial(job):
    """Second-slot metrics of the two PRBs and the model's pick for one type, ratio and seed."""
    hyp, inr_db, seed = job
    name = f"identify_h{hyp}" if seed == 0 else f"identify_h{hyp}_{seed}"
    case = gen_cases.Scenario(name)
    for slot in (40, 41):
        config = case.config(2, 0, slot, inr_db=inr_db, weights=weights_at(inr_db))
        case.add_slot(config, 14 * 24, lambda prb: hyp, inr_db=inr_db)
    result = model.run(case.tone_beats, case.soft_slots())
    beats = result["lane_metric"][0][-8:]
    metrics = np.array([[beats[4 * prb + hyp_pair // 2] >> (32 * (hyp_pair % 2)) & 0xFFFFFFFF
                         for hyp_pair in range(8)] for prb in range(2)], dtype=float)
    pick = result["reports"][-1] & 7
    return hyp, inr_db, seed, metrics, max(config.noise, 1), pick


# RULES

def mean_over_noise(metrics, noise):
    return metrics.sum(axis=0) / (noise * 168 * metrics.shape[0])


def best_prb_over_noise(metrics, noise):
    return metrics.min(axis=0) / (noise * 168)


def best_prb_over_densest(metrics, noise):
    return (metrics / np.maximum(metrics[:, [7]], 1)).min(axis=0)


STATISTICS = {
    "sparsest consistent, subband mean": mean_over_noise,
    "sparsest consistent, best PRB": best_prb_over_noise,
    "sparsest within a ratio of 256QAM rank 2, best PRB": best_prb_over_densest,
}


def sparsest(statistic, thresholds, metrics, noise):
    """The first h in ORDER whose statistic is within its threshold, else 256QAM rank 2."""
    values = statistic(metrics, noise)
    for hyp in ORDER[:-1]:
        if values[hyp] <= thresholds[hyp]:
            return hyp
    return 7


def fit_thresholds(statistic, runs):
    """Per h, the threshold that best accepts type h and rejects every type after it, at their ratios."""
    thresholds = [np.inf] * 8
    for place, hyp in enumerate(ORDER[:-1]):
        own = np.array([statistic(m, n)[hyp] for t, m, n in runs if t == hyp])
        later = np.array([statistic(m, n)[hyp] for t, m, n in runs if t in ORDER[place + 1:]])
        best = None
        for candidate in np.sort(np.concatenate([own, later])):
            balanced = min(np.mean(own <= candidate), np.mean(later > candidate))
            if best is None or balanced > best[0]:
                best = (balanced, candidate)
        thresholds[hyp] = best[1]
    return thresholds


def summary(name, picks, seeds):
    """picks[(hyp, seed)] -> pick; prints the share right per type and the seeds with all eight right."""
    share = [np.mean([picks[(hyp, seed)] == hyp for seed in seeds]) for hyp in range(8)]
    whole = sum(all(picks[(hyp, seed)] == hyp for hyp in range(8)) for seed in seeds)
    print(f"  {name:52s} {' '.join(f'{value:.2f}' for value in share)}   all eight in {whole} of {len(seeds)}")


def main():
    seeds = int(sys.argv[1]) if len(sys.argv) > 1 else 48
    ratios = gen_cases.IDENTIFICATION_RATIOS
    jobs = [(hyp, ratios[hyp] + above, seed) for above in (0.0, ABOVE_DB) for hyp in range(8) for seed in range(seeds)]
    with multiprocessing.Pool(3) as pool:
        results = pool.map(trial, jobs, chunksize=4)
    runs = {(hyp, round(inr_db - ratios[hyp], 1), seed): (metrics, noise, pick)
            for hyp, inr_db, seed, metrics, noise, pick in results}

    train = [seed for seed in range(seeds) if seed % 2 == 0]
    test = [seed for seed in range(seeds) if seed % 2 == 1]
    fitted = {name: fit_thresholds(statistic, [(hyp, *runs[(hyp, 0.0, seed)][:2]) for hyp in range(8) for seed in train])
              for name, statistic in STATISTICS.items()}
    for name, thresholds in fitted.items():
        print(f"thresholds, {name}: {' '.join(f'{value:.2f}' for value in thresholds[:7])}")

    for above in (0.0, ABOVE_DB):
        print(f"share of held-out seeds picked right per type, {above:.0f} dB above each ratio (types 0 to 7)")
        summary("least penalised error (the specification)", {(hyp, seed): runs[(hyp, above, seed)][2]
                                                              for hyp in range(8) for seed in test}, test)
        for name, statistic in STATISTICS.items():
            picks = {(hyp, seed): sparsest(statistic, fitted[name], *runs[(hyp, above, seed)][:2])
                     for hyp in range(8) for seed in test}
            summary(name, picks, test)
    print("mean error per tone over the noise at each ratio, 10th, 50th and 90th percentile over the seeds:")
    for place, hyp in enumerate(ORDER[1:]):
        sparser = ORDER[place]
        own = [mean_over_noise(*runs[(hyp, 0.0, seed)][:2])[hyp] for seed in range(seeds)]
        other = [mean_over_noise(*runs[(hyp, 0.0, seed)][:2])[sparser] for seed in range(seeds)]
        print(f"  type {hyp}: own {np.percentile(own, [10, 50, 90]).round(2)}, h = {sparser} before it "
              f"{np.percentile(other, [10, 50, 90]).round(2)}")
    print("share of PRBs whose true hypothesis errs by more than 8 noise powers a tone, twice the floor:")
    shares = []
    for hyp in range(8):
        errors = [runs[(hyp, 0.0, seed)][0][:, hyp] / (168 * runs[(hyp, 0.0, seed)][1]) for seed in range(seeds)]
        shares.append(np.mean(np.concatenate(errors) > 8))
    print("  " + " ".join(f"{share:.2f}" for share in shares))
    print("the cases themselves (seed 0), types 0 to 7:")
    print("  least penalised error:", "".join(str(runs[(hyp, 0.0, 0)][2]) for hyp in range(8)))
    for name, statistic in STATISTICS.items():
        print(f"  {name}:", "".join(str(sparsest(statistic, fitted[name], *runs[(hyp, 0.0, 0)][:2])) for hyp in range(8)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
