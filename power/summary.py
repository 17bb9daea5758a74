#!/usr/bin/env python3
import argparse
import pathlib
import sys
import tomllib

WORKLOADS = ("full_load", "idle", "two_lanes")
LANES = 8
SRAMS_PER_LANE = 10
SRAM_MW = 1.5
LOAD_FACTOR = 1.25
SUM_LIMIT_PCT = 3.0
TARGETS_PCT = {"idle": 15.0, "two_lanes": 40.0}
FIGURES = ("internal", "switching", "leakage", "total", "sequential", "combinational", "clock",
           "macro_internal", "macro_switching", "macro_leakage")


def fail(message):
    print(f"{arguments.command.upper()} FAIL {message}")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def read_level(path, copies):
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    srams = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if fields[0] == "sram" and len(fields) == 4:
                srams.append((fields[1], fields[2], float(fields[3])))
            elif len(fields) == 3 + len(FIGURES):
                values = [float(field) for field in fields[3:]]
                figures[fields[0]] = dict(zip(FIGURES, values), pins=int(fields[1]), annotated=int(fields[2]))
                figures[fields[0]]["macro"] = sum(values[-3:])
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}: cannot read '{line}'")
    if len(figures) != copies:
        fail(f"{path}: {len(figures)} copies of the level, expected {copies}")
    return figures, srams


def power(arguments):
    results = pathlib.Path(arguments.results)
    sums = {}
    coverage = {}
    levels = {}
    srams = []
    for workload in WORKLOADS:
        lanes, lane_srams = read_level(results / workload / "ipt_lane.txt", LANES)
        top, _ = read_level(results / workload / "ipt_top.txt", 1)
        top = next(iter(top.values()))

        # The lanes are blocks in the top's own run, where they must have no power of their
        # own, or the sum would count them twice. The switching power that the top gives them
        # is that of the top's nets driven by lane outputs, which only the top's run sees.
        if top["macro_internal"] != 0.0 or top["macro_leakage"] != 0.0:
            fail(f"{workload}: the top's own run gives its lanes internal or leakage power")
        top["macro"] = 0.0
        total = {name: top[name] + sum(lane[name] for lane in lanes.values()) for name in FIGURES + ("macro",)}
        total["cells"] = total["total"] - total["macro"]
        sums[workload] = total
        levels[workload] = (top["total"], sum(lane["total"] - lane["macro"] for lane in lanes.values()))
        coverage[workload] = min(100.0 * copy["annotated"] / copy["pins"] for copy in list(lanes.values()) + [top])
        if workload == "full_load":
            srams = lane_srams
    if len(srams) != LANES * SRAMS_PER_LANE:
        fail(f"{len(srams)} SRAM enables read, expected {LANES * SRAMS_PER_LANE}")

    full = sums["full_load"]["cells"]
    if full <= 0.0:
        fail("full-load standard-cell power is not positive")
    rows = []
    misses = []
    for workload in WORKLOADS:
        figures = sums[workload]
        ratio = 100.0 * figures["cells"] / full
        target = TARGETS_PCT.get(workload)
        if target is not None and ratio > target:
            misses.append(f"{workload} standard-cell power is {ratio:.1f}% of full load, above {target:.0f}%")
        rows.append([workload] + [f"{figures[name] * 1e3:.2f}" for name in ("total", "internal", "switching", "leakage", "clock", "macro", "cells")]
                    + [f"{ratio:.1f}", f"{target:.0f}" if target else "", f"{coverage[workload]:.1f}"])
    text = [f"Power at TT from gate-level activity ({arguments.view} views), mW", ""]
    text.append(table(["workload", "total", "internal", "switching", "leakage", "clock", "SRAM macros", "standard cells",
                       "% of full", "target %", "pins annotated %"], rows))
    text.append(table(["workload", "top standard cells", "lanes standard cells"],
                      [[workload, f"{levels[workload][0] * 1e3:.2f}", f"{levels[workload][1] * 1e3:.2f}"] for workload in WORKLOADS]))

    # SRAM ENABLES
    names = sorted({macro for _, macro, _ in srams})
    shares = {(scope.rsplit("/", 1)[-1], macro): duty for scope, macro, duty in srams}
    lanes = sorted({lane for lane, _ in shares})
    rows = [[name] + [f"{100.0 * shares[(lane, name)]:.2f}" for lane in lanes] for name in names]
    lane_mw = [SRAM_MW * sum(shares[(lane, name)] for name in names) for lane in lanes]
    rows.append(["IR share of the lane (mW)"] + [f"{value:.3f}" for value in lane_mw])
    text.append("SRAM enabled share at full load, % of cycles")
    text.append("")
    text.append(table(["SRAM"] + [lane.split(".")[0] for lane in lanes], rows))
    text.append(f"All 80 SRAMs together: {sum(lane_mw):.3f} mW for IR")
    pathlib.Path(arguments.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    for miss in misses:
        print(f"POWER FAIL {miss}")
    if misses:
        sys.exit(1)
    print("POWER PASS")


def ir(arguments):
    limits = {}
    for path in arguments.limits:
        with open(path, "rb") as handle:
            limits[pathlib.Path(path).name.split(".")[0]] = tomllib.load(handle)["limits"]["ir_drop_pct"]
    worst = {}
    rows = []
    for path in arguments.ir:
        path = pathlib.Path(path)
        if not path.is_file():
            fail(f"{path} is missing")
        found = 0
        for line in path.read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            try:
                level, case, net, millivolts, percent = fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])
            except (IndexError, ValueError):
                fail(f"{path}: cannot read '{line}'")
            if level not in limits:
                fail(f"{path}: no limit for {level}")
            kind = "BIST" if case.startswith("bist") else "function"
            key = (level, kind, net)
            if key not in worst or percent > worst[key][1]:
                worst[key] = (millivolts, percent, case)
            found += 1
        if found == 0:
            fail(f"{path} holds no drop")
    misses = []
    for (level, kind, net), (millivolts, percent, case) in sorted(worst.items()):
        rows.append([level, kind, net, f"{millivolts:.2f}", f"{percent:.3f}", f"{limits[level]}", case])
        if percent > limits[level]:
            misses.append(f"{level} {kind} {net} drop {percent:.3f}% above {limits[level]}%")
    for level in limits:
        for kind in ("function", "BIST"):
            for net in ("VDD", "VSS"):
                if (level, kind, net) not in worst:
                    fail(f"no {kind} drop of {net} for {level}")
    text = [f"Static IR drop at full-load power ({arguments.view} views)", ""]
    text.append(table(["level", "case", "net", "worst drop mV", "% of 0.7 V", "limit %", "worst run"], rows))

    # SUM OF THE LEVELS
    # A static drop grows in proportion to the load, so the drop at 1.25 times full-load power is
    # 1.25 times the drop at full load. The lane's drop adds to the top's at the lane's pins.
    rows = []
    for kind in ("function", "BIST"):
        for net in ("VDD", "VSS"):
            shares = [LOAD_FACTOR * worst[(level, kind, net)][1] for level in ("ipt_lane", "ipt_top")]
            total = sum(shares)
            rows.append([kind, net, f"{shares[0]:.3f}", f"{shares[1]:.3f}", f"{total:.3f}", f"{SUM_LIMIT_PCT}"])
            if total > SUM_LIMIT_PCT:
                misses.append(f"{kind} {net} lane and top add to {total:.3f}% at {LOAD_FACTOR} times full load, above {SUM_LIMIT_PCT}%")
    text.append(f"Static IR drop at {LOAD_FACTOR} times full-load power, % of 0.7 V")
    text.append("")
    text.append(table(["case", "net", "lane", "top", "sum", "limit %"], rows))
    pathlib.Path(arguments.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    for miss in misses:
        print(f"IR FAIL {miss}")
    if misses:
        sys.exit(1)
    print("IR PASS")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
power_command = commands.add_parser("power")
power_command.add_argument("--results", required=True)
power_command.add_argument("--view", required=True)
power_command.add_argument("--out", required=True)
ir_command = commands.add_parser("ir")
ir_command.add_argument("--ir", nargs="+", required=True)
ir_command.add_argument("--limits", nargs="+", required=True)
ir_command.add_argument("--view", required=True)
ir_command.add_argument("--out", required=True)
arguments = parser.parse_args()
power(arguments) if arguments.command == "power" else ir(arguments)
