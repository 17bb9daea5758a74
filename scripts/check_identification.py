#!/usr/bin/env python3
"""Checks that the last report of each identify_h<N> case picks hypothesis N in every subband.

usage: check_identification.py [CASES_DIR]
"""

import pathlib
import sys


def read_beats(path):
    lines = [line.strip() for line in path.read_text().splitlines()]
    lines = [line for line in lines if line and not line.startswith("//")]
    if not lines:
        raise ValueError(f"{path}: empty")
    count = int(lines[0], 16)
    beats = [int(line, 16) for line in lines[1:]]
    if count != len(beats):
        raise ValueError(f"{path}: count line says {count}, file holds {len(beats)}")
    return beats


def reports(beats):
    index = 0
    while index < len(beats):
        header = beats[index]
        subbands = (header >> 19) & 0x7F
        pick_beats = -(-subbands // 64)
        picks = []
        for beat in beats[index + 1:index + 1 + pick_beats]:
            picks.extend((beat >> (3 * offset)) & 7 for offset in range(64))
        if len(picks) < subbands:
            raise ValueError("report cut short")
        yield header & 0xFF, picks[:subbands]
        index += 1 + pick_beats


def main():
    cases = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "tests/cases")
    misses = 0
    checked = 0
    for hyp in range(8):
        path = cases / f"identify_h{hyp}" / "report.hex"
        if not path.exists():
            print(f"FAIL identify_h{hyp}: {path} missing")
            return 1
        slots = list(reports(read_beats(path)))
        if not slots:
            print(f"FAIL identify_h{hyp}: no report")
            return 1
        slot, picks = slots[-1]
        right = sum(pick == hyp for pick in picks)
        checked += 1
        verdict = "ok  " if right == len(picks) else "MISS"
        if right != len(picks):
            misses += 1
        print(f"{verdict} type {hyp}: slot {slot}, picks {''.join(map(str, picks))}, {right} of {len(picks)} subbands right")
    print(f"FIGURE identified_types {checked - misses}")
    print(f"{checked - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
