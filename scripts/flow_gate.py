#!/usr/bin/env python3
# Flow stop conditions: verdict

import argparse
import fnmatch
import os
import re
import sys

UNTIMED = ("unconstrained_endpoints", "no_clock", "no_input_delay", "no_output_delay")
NOTHING = re.compile(r"not found|does nothing|matches nothing", re.I)
VIOLATION = re.compile(r"^\s*violation type:", re.I)
ROUTE_START = re.compile(r"Start detail routing")
ROUTE_COUNT = re.compile(r"Number of violations = (\d+)")
ROUTE_END = re.compile(r"Complete detail routing")

failures = []


def report(ok, condition, detail):
    print(f"{'PASS' if ok else 'FAIL'} {condition}: {detail}")
    if not ok:
        failures.append(condition)


def pending_rows(path):
    rows = []
    for line in open(path):
        key = line.split(None, 1)[0] if line.strip() and not line.startswith("#") else ""
        if key.startswith("flow-gate:"):
            # The gate's own row, flow-gate:LEVEL:ITEM, for a miss that sign-off does not see
            level, _, item = key[len("flow-gate:"):].partition(":")
            rows.append([level, "slack"] + ([item] if item else []))
        elif key.count(":") >= 1:
            rows.append(key.split(":"))
    return rows


# A row names the level (with *), the slack check, and optionally one item such as setup/func/slow
def pending_covers(rows, level, item):
    for parts in rows:
        if not fnmatch.fnmatchcase(level, parts[0]) or parts[1] != "slack":
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return True
    return False


def gate_lines(log):
    return [line[len("gate: "):].rstrip("\n") for line in open(log) if line.startswith("gate: ")]


# Warnings printed while the constraints were read, other than the libraries' own
def constraint_warnings(log):
    inside = False
    found = []
    for line in open(log):
        if line.startswith("gate: constraints begin"):
            inside = True
        elif line.startswith("gate: constraints end"):
            inside = False
        elif inside and (line.startswith("[ERROR") or NOTHING.search(line)):
            found.append(line.strip())
    return found


# Violations left by each detailed routing run of a log, None for a run that did not finish
def routing_runs(path):
    runs = []
    count = None
    running = False
    for line in open(path):
        if ROUTE_START.search(line):
            running, count = True, None
        elif running and ROUTE_COUNT.search(line):
            count = int(ROUTE_COUNT.search(line).group(1))
        elif running and ROUTE_END.search(line):
            runs.append(count)
            running = False
    if running:
        runs.append(None)
    return runs


# An ECO layout writes no router report, so every routing run in its log must end clean
def check_route_log(path):
    if not os.path.exists(path):
        report(False, "router_drc", f"no routing log {path}")
        return
    runs = routing_runs(path)
    unfinished = [number for number, count in enumerate(runs, 1) if count is None]
    left = [(number, count) for number, count in enumerate(runs, 1) if count]
    if not runs:
        report(False, "router_drc", f"no detailed routing run in {path}")
    elif unfinished:
        report(False, "router_drc", f"routing run {unfinished[0]} of {len(runs)} in {path} did not finish")
    elif left:
        report(False, "router_drc", f"routing run {left[0][0]} of {len(runs)} in {path} left {left[0][1]} violations")
    else:
        report(True, "router_drc", f"{len(runs)} routing runs in {path}, each ended with 0 violations")


def listed(path):
    if not os.path.exists(path):
        return None
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("Warning:")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="folder of the gate's sessions")
    parser.add_argument("--modes", default="func shift")
    router = parser.add_mutually_exclusive_group(required=True)
    router.add_argument("--drc-report", help="the router's own report")
    router.add_argument("--route-log", help="the log of an ECO layout's routing runs")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()
    level = args.level
    modes = args.modes.split()
    logs = {mode: os.path.join(args.dir, f"{mode}.log") for mode in modes}
    for mode, log in logs.items():
        if not os.path.exists(log) or not any(line.startswith("gate: slack") for line in open(log)):
            report(False, "session", f"{log} has no slack lines: the {mode} session did not finish")
            print(f"flow-gate {level}: FAIL (session)")
            sys.exit(1)
    print(f"flow-gate {level}: {gate_lines(logs[modes[0]])[0]}")

    # Parasitics extracted from the routed wires
    estimated = [line for line in gate_lines(logs[modes[0]]) if line.startswith("extraction_fault")]
    report(not estimated, "extraction", estimated[0] if estimated else "parasitics extracted from the routed database")

    # Unconstrained endpoints and untimed ports or registers
    for mode in modes:
        counts = []
        for kind in UNTIMED:
            names = listed(os.path.join(args.dir, f"setup_{mode}_{kind}.txt"))
            if names is None:
                report(False, "unconstrained", f"{mode}: no check_setup listing for {kind}")
                continue
            counts.append((kind, names))
        bad = [(kind, names) for kind, names in counts if names]
        detail = ", ".join(f"{len(names)} {kind} (first {names[0]})" for kind, names in bad)
        report(not bad, "unconstrained", f"{mode}: {detail or 'none'}")

    # Constraints that match nothing
    for mode in modes:
        found = constraint_warnings(logs[mode])
        report(not found, "constraint_matches_nothing",
               f"{mode}: {len(found)} warnings" + (f", first: {found[0]}" if found else ""))

    # Physical conditions, from the first mode's session
    lines = gate_lines(logs[modes[0]])
    macro_faults = [line for line in lines if line.startswith("macro_fault")]
    macro_faults += [line for line in lines if line.startswith("placement_fault")]
    macros = next((line.split()[1] for line in lines if line.startswith("macros ")), None)
    report(macros is not None and not macro_faults, "illegal_macro",
           f"{macros} macros, {len(macro_faults)} faults" + (f", first: {macro_faults[0]}" if macro_faults else ""))

    supply_faults = [line for line in lines if line.startswith("supply_fault")]
    unjoined = next((int(line.split()[1]) for line in lines if line.startswith("supply_unjoined")), None)
    report(unjoined == 0 and not supply_faults, "unconnected_supply",
           f"{unjoined} supply pins off a supply net" + (f", first: {supply_faults[0]}" if supply_faults else ""))

    unrouted = next((int(line.split()[1]) for line in lines if line.startswith("unrouted ")), None)
    first = next((line for line in lines if line.startswith("unrouted_net")), "")
    report(unrouted == 0, "unrouted_net", f"{unrouted} signal nets without wires" + (f", first: {first}" if first else ""))

    # Router violations, from its own report or routing log, and from a check of the final database
    if args.route_log:
        check_route_log(args.route_log)
    for path in ([args.drc_report] if args.drc_report else []) + [os.path.join(args.dir, "drc.rpt")]:
        if not os.path.exists(path):
            report(False, "router_drc", f"no report {path}")
            continue
        count = sum(1 for line in open(path) if VIOLATION.match(line))
        report(count == 0, "router_drc", f"{count} violations in {path}")

    # Negative slack that the pending list does not name
    rows = pending_rows(args.pending)
    for mode in modes:
        for line in gate_lines(logs[mode]):
            if not line.startswith("slack "):
                continue
            _, item, worst, total = line.split()
            worst = float(worst)
            if estimated:
                report(False, "slack", f"{item} {worst:+.1f} ps on placement estimates, since extraction failed")
            elif worst >= 0:
                report(True, "slack", f"{item} {worst:+.1f} ps")
            elif pending_covers(rows, level, item):
                report(True, "slack", f"{item} {worst:+.1f} ps (TNS {float(total):.1f}), listed in {args.pending}")
            else:
                report(False, "slack", f"{item} {worst:+.1f} ps (TNS {float(total):.1f}), not listed in {args.pending}")

    if failures:
        names = sorted(set(failures), key=failures.index)
        print(f"flow-gate {level}: FAIL ({', '.join(names)})")
        sys.exit(1)
    print(f"flow-gate {level}: PASS")


if __name__ == "__main__":
    main()
