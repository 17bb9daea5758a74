#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

SUPPLY_FAULTS = re.compile(r"not connected to any|may have no supply|\[ERROR PDN-")


class Unreadable(Exception):
    pass


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def slack_listed(keys, level):
    # A sign-off slack row covers the flow's figure too. flow_slack:LEVEL is the project's own
    # row for a flow figure that misses where sign-off's slack passes, since the flow times the
    # partner clock by a stand-in (the top's constraints, section TONE STREAM AND REPORT).
    return any(key == f"{level}:slack" or key.startswith(f"{level}:slack:") or key == f"flow_slack:{level}"
               for key in keys)


def section(text, title, path):
    match = re.search(rf"^\S.* {re.escape(title)}\n-+\n(.*?)(?=^=+$|\Z)", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no section '{title}'")
    return match.group(1)


def worst_slack(path, check, corners):
    if not path.exists():
        raise Unreadable(f"{path} missing")
    text = path.read_text()
    paths = section(text, f"report_checks -path_delay {check}", path)
    slacks = []
    for block in re.split(r"^(?=Startpoint:)", paths, flags=re.M):
        if not block.startswith("Startpoint:"):
            continue
        corner = re.search(r"^Corner: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not corner or not slack:
            raise Unreadable(f"{path}: a path without corner or slack")
        if corner.group(1) in corners:
            slacks.append(float(slack.group(1)))
    if not slacks:
        raise Unreadable(f"{path}: no {check} path at the {' or '.join(corners)} corner")
    return min(slacks)


def router_violations(path):
    if not path.exists():
        raise Unreadable(f"{path} missing")
    return sum(line.startswith("violation type:") for line in path.read_text().splitlines())


def unrouted_nets(path):
    if not path.exists():
        raise Unreadable(f"{path} missing")
    text = path.read_text()
    signal = re.search(r"^signal nets (\d+)$", text, re.M)
    unrouted = re.search(r"^unrouted nets (\d+)$", text, re.M)
    if not signal or not unrouted or int(signal.group(1)) == 0:
        raise Unreadable(f"{path}: no count of signal and unrouted nets")
    return int(unrouted.group(1))


def metrics(path):
    if not path.exists():
        raise Unreadable(f"{path} missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")


def figure(values, key, path):
    if key not in values:
        raise Unreadable(f"{path}: no {key}")
    return values[key]


def judge(level, flow, keys, stage):
    reports = flow / level / "reports" / "asap7" / level / "base"
    logs = flow / level / "logs" / "asap7" / level / "base"
    verdicts = []

    # SLACK
    listed = slack_listed(keys, level)
    if stage == "placed":
        checks = [("setup", worst_slack(reports / "3_detailed_place.rpt", "max", ["slow"]), "after placement")]
    else:
        # The final report's own file prints one path a clock group from whichever corner is
        # worst, so each corner is read from the report of that corner alone
        # (flow/common/final_timing.tcl).
        final = reports / "6_corners.rpt"
        checks = [("setup", worst_slack(final, "max -corner slow", ["slow"]), "after routing at the slow corner"),
                  ("hold", min(worst_slack(final, "min -corner slow", ["slow"]),
                               worst_slack(final, "min -corner fast", ["fast"])), "after routing at both corners")]
    for name, slack, when in checks:
        ok = slack >= 0 or listed
        note = ", listed as pending" if slack < 0 and listed else ""
        verdicts.append((ok, "slack", f"{name} WNS {slack:.2f} ps {when}{note}"))

    # ROUTING
    if stage == "routed":
        markers = router_violations(reports / "5_route_drc.rpt")
        unrouted = unrouted_nets(reports / "6_wiring.rpt")
        listed = f"{level}:routing" in keys
        ok = (markers == 0 or listed) and unrouted == 0
        note = ", listed as pending" if markers and listed else ""
        verdicts.append((ok, "routing", f"{markers} router DRC violations{note}, {unrouted} unrouted nets"))

    # MACROS AND PLACEMENT
    placed = logs / "3_5_place_dp.json"
    violations = figure(metrics(placed), "detailedplace__design__violations", placed)
    macro_log = logs / "2_2_floorplan_macro.json"
    macro_errors = figure(metrics(macro_log), "flow__errors__count", macro_log)
    ok = violations == 0 and macro_errors == 0
    verdicts.append((ok, "placement", f"{violations} placement violations, {macro_errors} errors in macro placement"))

    # SUPPLIES
    grid_log = logs / "2_4_floorplan_pdn.log"
    if not grid_log.exists():
        raise Unreadable(f"{grid_log} missing")
    lines = grid_log.read_text().splitlines()
    if not any("PDN-" in line for line in lines):
        raise Unreadable(f"{grid_log}: no message of the grid generator")
    faults = [line.strip() for line in lines if SUPPLY_FAULTS.search(line)]
    missed_vias = sum("PDN-0110" in line for line in lines)
    detail = f"{len(faults)} unconnected supply messages, {missed_vias} vias not inserted"
    if faults:
        detail += f"; first: {faults[0]}"
    verdicts.append((not faults, "supply", detail))
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow", type=pathlib.Path)
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    parser.add_argument("--stage", default="routed", choices=["placed", "routed"])
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    if not args.pending.exists():
        print(f"FAIL  {args.pending} missing")
        return 1
    keys = pending_keys(args.pending)

    failures = 0
    for level in args.levels:
        try:
            verdicts = judge(level, args.flow, keys, args.stage)
        except Unreadable as error:
            verdicts = [(False, "reports", f"cannot be read: {error}")]
        for ok, name, detail in verdicts:
            print(f"{'PASS' if ok else 'FAIL'}  {level}  {name}  {detail}")
            failures += not ok
    print(f"flow gate: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
