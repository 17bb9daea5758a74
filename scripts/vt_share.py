#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of a DEF, against the 32% limit.

usage: vt_share.py LEVEL DEF [LIMIT_PERCENT]
"""

import re
import sys

CELL = re.compile(r"^\s*-\s+\S+\s+(\S+)_ASAP7_75t_(R|L|SL)\b")


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip())
        return 2
    level, path = sys.argv[1], sys.argv[2]
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 32.0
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
            if match and not match.group(1).startswith("TAPCELL"):
                counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  {level}  no standard cells found in {path}")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict}  {level}  SLVT {counts['SL']} of {total} cells, {share:.1f}% (at most {limit:.1f}%); "
          f"LVT {counts['L']}, RVT {counts['R']}")
    print(f"FIGURE slvt_share_{level} {share:.1f}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
