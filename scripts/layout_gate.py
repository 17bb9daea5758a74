#!/usr/bin/env python3

import argparse
import fnmatch
import pathlib
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+(?:\.\d+)?)$")


class Unreadable(Exception):
    pass


def read_summary(path):
    if not path.exists():
        raise Unreadable(f"{path} missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "DONE":
        raise Unreadable(f"{path} does not end with DONE, so its session did not finish")
    figures = {}
    for line in lines[:-1]:
        match = FIGURE.match(line)
        if not match:
            raise Unreadable(f"{path}: line not understood: {line!r}")
        if match.group(1) in figures:
            raise Unreadable(f"{path}: {match.group(1)} is given twice")
        figures[match.group(1)] = float(match.group(2))
    return figures


def pending_rows(path, check):
    if not path.exists():
        raise Unreadable(f"{path} missing")
    rows = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key = line.split()[0]
            if key == check or key.startswith(check + ":"):
                rows.append(key)
    return rows


# A row names the check, or a figure's key up to one of its colons.
def covering(rows, key):
    return [row for row in rows if key == row or key.startswith(row + ":")]


def bar(text):
    pattern, _, value = text.partition("=")
    try:
        return pattern, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"not PATTERN=NUMBER: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("--max", action="append", default=[], type=bar)
    parser.add_argument("--min", action="append", default=[], type=bar)
    parser.add_argument("--strict", action="append", default=[])
    parser.add_argument("summaries", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    failures = 0
    figures = {}
    try:
        rows = pending_rows(args.pending, args.check)
        for path in args.summaries:
            for key, value in read_summary(path).items():
                if key in figures:
                    raise Unreadable(f"{path}: {key} is given twice")
                figures[key] = value
    except Unreadable as error:
        print(f"FAIL  {args.check}  cannot be read: {error}")
        return 1

    # BARS
    bars = [(pattern, limit, "max") for pattern, limit in args.max]
    bars += [(pattern, limit, "min") for pattern, limit in args.min]
    judged = {}
    for pattern, limit, side in bars:
        keys = [key for key in figures if fnmatch.fnmatchcase(key, pattern)]
        if not keys:
            print(f"FAIL  {pattern}  no figure for this bar")
            failures += 1
        for key in keys:
            over = figures[key] > limit if side == "max" else figures[key] < limit
            judged.setdefault(key, []).append((over, side, limit))

    # VERDICTS
    used_rows = set()
    for key in sorted(figures):
        value = figures[key]
        if key not in judged:
            print(f"INFO  {key}  {value:g}")
            continue
        missed = [(side, limit) for over, side, limit in judged[key] if over]
        limits = ", ".join(f"{'at most' if side == 'max' else 'at least'} {limit:g}" for _, side, limit in judged[key])
        if not missed:
            print(f"PASS  {key}  {value:g} ({limits})")
            continue
        strict = any(fnmatch.fnmatchcase(key, pattern) for pattern in args.strict)
        rows_here = covering(rows, key)
        if rows_here and not strict:
            used_rows.update(rows_here)
            print(f"OPEN  {key}  {value:g} ({limits}), listed as pending under {rows_here[0]}")
        else:
            print(f"FAIL  {key}  {value:g} ({limits})")
            failures += 1

    for row in sorted(set(rows) - used_rows):
        print(f"FAIL  {row}  pending row under which nothing fails; remove it")
        failures += 1

    print(f"{args.check}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
