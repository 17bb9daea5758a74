#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of a DEF, against the 32% limit.

usage: vt_share.py LEVEL DEF [LIMIT_PERCENT] [--figures SUMMARY]

With --figures the share is also written as a figure for the layout gate, which judges it
against the pending list, and only an unreadable DEF fails here.
"""

import re
import sys

CELL = re.compile(r"^\s*-\s+\S+\s+(\S+)_ASAP7_75t_(R|L|SL)\b")

# Taps, fill and decap have no logic, so they are not counted.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    args = sys.argv[1:]
    figures = None
    if "--figures" in args:
        at = args.index("--figures")
        if at + 1 >= len(args):
            print(__doc__.strip())
            return 2
        figures = args[at + 1]
        del args[at:at + 2]
    if len(args) not in (2, 3):
        print(__doc__.strip())
        return 2
    level, path = args[0], args[1]
    limit = float(args[2]) if len(args) == 3 else 32.0
    counts = {"R": 0, "L": 0, "SL": 0}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = CELL.match(line)
            if match and not match.group(1).startswith(PHYSICAL):
                counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  {level}  no standard cells found in {path}")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    if figures:
        verdict = "INFO"
    print(f"{verdict}  {level}  SLVT {counts['SL']} of {total} cells, {share:.1f}% (at most {limit:.1f}%); "
          f"LVT {counts['L']}, RVT {counts['R']}")
    print(f"FIGURE slvt_share_{level} {share:.1f}")
    if figures:
        with open(figures, "w") as handle:
            handle.write(f"FIGURE layout_figures:{level}:slvt_pct {share:.2f}\n")
            handle.write(f"FIGURE layout_figures:{level}:logic_cells {total}\n")
            handle.write("DONE\n")
    return 0 if verdict != "FAIL" else 1


if __name__ == "__main__":
    sys.exit(main())
