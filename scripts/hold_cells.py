#!/usr/bin/env python3
# Count the cells that hold repair inserted in a netlist, and where they end
#
# A hold cell is an instance that repair named hold<N>. Each is followed
# through any chain of hold cells to the pins where the chain ends; a cell
# counts as ending at a scan flop's SI pin when any pin that its chain reaches
# is an SI pin of an SDFH flop, and as shift-only when every pin it reaches is
# one. Areas are the LEF sizes of the masters; the standard-cell area counts
# every instance whose master is a standard cell of the kit's LEFs (no SRAM or
# partition), as the netlist lists them.

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import read_netlist  # noqa: E402

LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"
STD_LEFS = "asap7sc7p5t_28_*_1x_220121a.lef"
HOLD_NAME = re.compile(r"^hold\d+$")


def lef_sizes(pattern):
    sizes = {}
    paths = sorted(glob.glob(os.path.join(LEF_DIR, pattern)))
    if not paths:
        sys.exit(f"hold_cells: no standard-cell LEF matches {pattern} in {LEF_DIR}")
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def count(path):
    sizes = lef_sizes(STD_LEFS)
    _, module, ports, instances = read_netlist(path)
    if not instances:
        sys.exit(f"hold_cells: no instance read from {path}")
    pins_on = {}
    hold = {}
    std_area = 0.0
    unknown = set()
    for master, name, pins in instances:
        if master in sizes:
            std_area += sizes[master]
        elif not master.startswith(("fakeram", "rdm_")):
            unknown.add(master)
        if HOLD_NAME.match(name):
            if master not in sizes or "A" not in pins or "Y" not in pins:
                sys.exit(f"hold_cells: hold cell {name} is a {master} without A and Y")
            hold[name] = (master, pins["A"][0], pins["Y"][0])
        for pin, nets in pins.items():
            for net in nets:
                pins_on.setdefault(net, []).append((master, name, pin))
    if unknown:
        sys.exit(f"hold_cells: masters with no size: {' '.join(sorted(unknown)[:10])}")
    output_ports = {name for kind, name, _ in ports if kind == "output"}

    # The pins that each hold cell's chain of hold cells reaches
    ends = {}

    def reach(name, depth=0):
        if name in ends:
            return ends[name]
        if depth > 10000:
            sys.exit(f"hold_cells: hold chain through {name} does not end")
        found = []
        out = hold[name][2]
        for master, other, pin in pins_on.get(out, []):
            if other == name and pin == "Y":
                continue
            if other in hold and pin == "A":
                found.extend(reach(other, depth + 1))
            else:
                found.append((master, pin))
        if out.split("[")[0] in output_ports:
            found.append(("port", out))
        if not found:
            sys.exit(f"hold_cells: hold cell {name} drives nothing")
        ends[name] = found
        return found

    to_si = only_si = 0
    area = si_area = 0.0
    for name, (master, _, _) in hold.items():
        found = reach(name)
        si = [m.startswith("SDFH") and p == "SI" for m, p in found]
        area += sizes[master]
        if any(si):
            to_si += 1
            si_area += sizes[master]
        if all(si):
            only_si += 1
    return module, len(hold), to_si, only_si, area, si_area, std_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="final netlists (Verilog) to count")
    parser.add_argument("--limit", action="append", default=[], metavar="LEVEL=N",
                        help="fail when more than N hold cells of LEVEL end at an SI pin")
    args = parser.parse_args()
    limits = {}
    for entry in args.limit:
        level, _, number = entry.partition("=")
        if not number.isdigit():
            sys.exit(f"hold_cells: limit '{entry}' is not LEVEL=N")
        limits[level] = int(number)
    failures = 0
    seen = set()
    print("level,netlist,hold_cells,ending_at_si,only_at_si,hold_area_um2,hold_area_at_si_um2,std_cell_area_um2")
    for path in args.netlists:
        module, total, to_si, only_si, area, si_area, std_area = count(path)
        print(f"{module},{path},{total},{to_si},{only_si},{area:.1f},{si_area:.1f},{std_area:.1f}")
        if module in limits:
            seen.add(module)
            ok = to_si <= limits[module]
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'} {module}: {to_si} hold cells end at SI pins, limit {limits[module]}")
    for level in sorted(set(limits) - seen):
        print(f"FAIL {level}: no netlist of this level was counted")
        failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
