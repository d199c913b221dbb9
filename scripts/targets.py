#!/usr/bin/env python3
# Targets outside the sign-off command and the floorplan check

import argparse
import os
import re
import sys

LEVELS = {
    "rdm_slice": {"top_layer": 6, "pdn": "flow/common/pdn_partition.tcl", "utilization": 56.0},
    "rdm_front": {"top_layer": 6, "pdn": "flow/common/pdn_partition.tcl", "utilization": 54.0},
    "rdm_top": {"top_layer": 7, "pdn": "flow/rdm_top/pdn.tcl", "utilization": None},
}
PARTITIONS = ("u_front", "u_slice0", "u_slice1", "u_slice2", "u_slice3")
POWER_LAYERS = (8, 9)
SLVT_LIMIT = 25.0
RMW_LIMIT = 7
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT = 12.0
CORE_PERIOD = 740.7
LEVEL_SKEW_SHARE = 0.05
TOP_CHAINS = (0, 1, 12)
CHAIN_LENGTH_SHARE = 1.05
STAGES = ("final", "routed", "cts", "placed")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef"

failures = 0
config_files = {}
layouts = {}
starts = {}


def report(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failures += 0 if ok else 1


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name.strip())
    return int(match.group(1)) if match else None


def settings(level):
    values = {}
    for line in open(config_files.get(level, f"flow/{level}/config.mk")):
        match = re.match(r"^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


# Check every routing layer setting of the flow against the level's range
def check_layers(level):
    limit = LEVELS[level]["top_layer"]
    values = settings(level)
    for name in ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        number = layer_number(values.get(name, ""))
        report(number is not None and 1 <= number <= limit, f"{level}/setting/{name}",
               f"{values.get(name, 'unset')}, range M1 to M{limit}")

    # Supply straps: partitions stay within their range, and the top adds the M8 and M9 mesh
    stripes = sorted({int(layer) for layer in re.findall(r"add_pdn_stripe\b.*?-layer\s+M(\d+)",
                                                           open(LEVELS[level]["pdn"]).read())})
    if level == "rdm_top":
        report(all(layer in stripes for layer in POWER_LAYERS), f"{level}/setting/power_mesh",
               f"supply straps on M{', M'.join(map(str, stripes))}, M8 and M9 wanted")
    else:
        report(max(stripes) <= limit, f"{level}/setting/power_layers",
               f"supply straps on M{', M'.join(map(str, stripes))}, at most M{limit}")


# Layout folder of a level, and the folder whose floorplan gives its starting utilization
def layout(level, build):
    return layouts.get(level, os.path.join(build, level, "pnr"))


def start(level, build):
    return starts.get(level, layout(level, build))


# Master sizes and classes from the kit's LEF and the partitions' abstracts
def lef_masters(build):
    masters = {}
    paths = [os.path.join(PLATFORM_LEF, name) for name in os.listdir(PLATFORM_LEF) if name.endswith(".lef")]
    paths += [os.path.join(layout(block, build), "views", f"{block}.lef") for block in ("rdm_front", "rdm_slice")]
    for path in paths:
        if not os.path.exists(path):
            continue
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


# Rows and placed components of a DEF, in microns
def read_def(path):
    units = 1000.0
    rows = []
    components = []
    inside = False
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((float(words[3]) / units, float(words[4]) / units, int(words[7]), float(words[11]) / units))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                x, y, orient = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else (None, None, None)
                components.append((words[1], words[2], x, y, orient))
    return rows, components


def newest_stage(level, build, stages=STAGES):
    for stage in stages:
        path = os.path.join(layout(level, build), f"{stage}.def")
        if os.path.exists(path):
            return stage, path
    return None, None


# Count SLVT cells in the newest database after placement
def check_slvt(level, build):
    stage, path = newest_stage(level, build)
    if not stage:
        report(False, f"{level}/slvt", "no database after placement")
        return
    total = slvt = 0
    for _, master, _, _, _ in read_def(path)[1]:
        if "_ASAP7_75t_" not in master or PHYSICAL.match(master):
            continue
        total += 1
        slvt += master.endswith("_ASAP7_75t_SL")
    share = 100.0 * slvt / total if total else 0.0
    report(total > 0 and share <= SLVT_LIMIT, f"{level}/slvt",
           f"{share:.1f}% SLVT of {total} cells in {path}, limit {SLVT_LIMIT:.0f}%")


# Utilization: standard cells other than taps, ties and fill, over the core less the macros
def utilization(path, masters):
    rows, components = read_def(path)
    heights = sorted({row[1] for row in rows})
    x0 = min(row[0] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    y0 = heights[0]
    y1 = heights[-1] + min(upper - lower for lower, upper in zip(heights, heights[1:]))
    cells = macros = 0.0
    for _, master, _, _, _ in components:
        info = masters.get(master)
        if not info:
            continue
        area = info["size"][0] * info["size"][1]
        if info["class"].startswith("BLOCK"):
            macros += area
        elif info["class"] == "CORE":
            cells += area
    core = (x1 - x0) * (y1 - y0)
    return 100.0 * cells / (core - macros), cells, core, macros


# Starting utilization from the floorplan, and the figure of the newest database beside it
def check_utilization(level, build, masters):
    wanted = LEVELS[level]["utilization"]
    if wanted is None:
        return
    path = os.path.join(start(level, build), "floorplan.def")
    if not os.path.exists(path):
        report(False, f"{level}/utilization/start", f"no {path}")
        return
    share, cells, core, macros = utilization(path, masters)
    report(abs(share - wanted) <= UTILIZATION_TOLERANCE, f"{level}/utilization/start",
           f"{share:.1f}% in {path} (cells {cells:.0f} um2, core {core:.0f} um2, macros {macros:.0f} um2), "
           f"target {wanted:.0f}% within {UTILIZATION_TOLERANCE:.0f}")
    stage, path = newest_stage(level, build)
    if stage:
        share, cells, _, _ = utilization(path, masters)
        print(f"INFO {level}/utilization/{stage}: {share:.1f}% in {path} (cells {cells:.0f} um2)")


# Channels between the partitions of the top, west to east
def check_channels(build, masters):
    stage, path = newest_stage("rdm_top", build)
    if not stage:
        report(False, "rdm_top/channels", "no placed database of the top")
        return
    placed = {name: (master, x, y, orient) for name, master, x, y, orient in read_def(path)[1] if name in PARTITIONS}
    if sorted(placed) != sorted(PARTITIONS):
        report(False, "rdm_top/channels", f"partitions found in {stage}.def: {sorted(placed)}")
        return
    spans = []
    for name in PARTITIONS:
        master, x, _, orient = placed[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width = height
        spans.append((x, x + width, name))
    spans.sort()
    for (_, east, west_name), (west, _, east_name) in zip(spans, spans[1:]):
        channel = west - east
        report(0.0 <= channel <= CHANNEL_LIMIT, f"rdm_top/channels/{west_name}-{east_name}",
               f"{channel:.2f} um in {path}, limit {CHANNEL_LIMIT:.0f}")


# Clock arrival at each level's registers, from flat timing
def check_levels_clock(flat_dir):
    limit = LEVEL_SKEW_SHARE * CORE_PERIOD
    for corner in ("slow", "fast"):
        path = os.path.join(flat_dir, f"clock_func_{corner}.txt")
        if not os.path.exists(path):
            report(False, f"clock/levels/{corner}", f"no flat timing figures {path}")
            continue
        means = {}
        for line in open(path):
            words = line.split()
            if len(words) == 6 and words[0] == "clk":
                means[words[1]] = float(words[4])
        if "top" not in means or not all(name in means for name in PARTITIONS):
            report(False, f"clock/levels/{corner}", f"levels missing in {path}: {sorted(means)}")
            continue
        figures = ", ".join(f"{name} {means[name]:.1f}" for name in ("top",) + PARTITIONS)
        print(f"INFO clock/insertion/{corner}: mean clk arrival at the registers, ps: {figures}")
        spread = max(means.values()) - min(means.values())
        worst = max(PARTITIONS, key=lambda name: abs(means[name] - means["top"]))
        report(spread <= limit, f"clock/levels/{corner}",
               f"{spread:.1f} ps between the levels' mean arrivals (top against {worst}: "
               f"{means[worst] - means['top']:+.1f} ps), limit {limit:.1f} ps")


# Chain lengths of one level, from its scan shift run
def chain_lengths(checks, level):
    path = os.path.join(checks, "scan", level, "sim", "scan_chains.svh")
    if not os.path.exists(path):
        return None, path
    match = re.search(r"CHAIN_LENGTH \[CHAINS\] = '\{([^}]*)\}", open(path).read())
    return ([int(value) for value in match.group(1).split(",")] if match else None), path


# Hold the top's chains to the partitions' shift length
def check_chain_lengths(checks):
    top, top_path = chain_lengths(checks, "rdm_top")
    partitions = [chain_lengths(checks, level) for level in ("rdm_front", "rdm_slice")]
    missing = [path for lengths, path in [(top, top_path)] + partitions if lengths is None]
    if missing or len(top) <= max(TOP_CHAINS):
        report(False, "scan/chain_length", f"no chain table of every level: {', '.join(missing) or top_path}")
        return
    longest_top = max(top[bit] for bit in TOP_CHAINS)
    longest_partition = max(max(lengths) for lengths, _ in partitions)
    limit = CHAIN_LENGTH_SHARE * longest_partition
    report(longest_top <= limit, "scan/chain_length",
           f"longest top chain {longest_top} flops against {longest_partition} in the partitions, "
           f"limit {limit:.0f}")


# Confirm the read-modify-write assertion and its bound in the slice RTL
def check_rmw_assertion(rtl):
    text = open(os.path.join(rtl, "slice", "rdm_slice_banks.sv")).read()
    cycles = re.search(r"localparam\s+int\s+RMW_CYCLES\s*=\s*(\d+)\s*;", text)
    asserted = re.search(r"a_rmw_write_back\s*:\s*assert\s+property\s*\((.*?)\);", text, re.S)
    ok = bool(cycles and asserted and "RMW_CYCLES" in asserted.group(1))
    bound = int(cycles.group(1)) if cycles else None
    report(ok and bound <= RMW_LIMIT, "rdm_slice/rmw/assertion",
           f"a_rmw_write_back in {rtl} checks the write-back {bound} cycles after the read, limit {RMW_LIMIT}")


# Judge the bench runs: quiet on the slice as it is, firing on the late write-back
def check_rmw_runs(good_log, bad_log):
    for name, log in (("quiet", good_log), ("fires", bad_log)):
        if not log or not os.path.exists(log):
            report(False, f"rdm_slice/rmw/{name}", f"no log {log}")
            continue
        text = open(log).read()
        fired = len(re.findall(r"a_rmw_write_back", text))
        passed = re.search(r"^BENCH PASS$", text, re.M) is not None
        if name == "quiet":
            report(fired == 0 and passed, f"rdm_slice/rmw/{name}",
                   f"{fired} failures of a_rmw_write_back, bench {'passed' if passed else 'failed'}")
        else:
            report(fired > 0, f"rdm_slice/rmw/{name}", f"{fired} failures of a_rmw_write_back on the late write-back")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--checks", default="build/checks", help="folder of the scan shift runs")
    parser.add_argument("--rtl", default="rtl", help="RTL folder of the revision")
    parser.add_argument("--layout", action="append", default=[], help="LEVEL=FOLDER of the level's databases")
    parser.add_argument("--start", action="append", default=[], help="LEVEL=FOLDER of the floorplan.def that was started from")
    parser.add_argument("--rmw-good-log")
    parser.add_argument("--rmw-log")
    parser.add_argument("--config", action="append", default=[], help="LEVEL=FILE in place of the flow's settings")
    parser.add_argument("--flat", default="build/checks/flat/levels", help="folder of the flat timing figures")
    args = parser.parse_args()
    for entry in args.config:
        level, path = entry.split("=", 1)
        config_files[level] = os.path.abspath(path)
    for folders, entries in ((layouts, args.layout), (starts, args.start)):
        for entry in entries:
            level, path = entry.split("=", 1)
            folders[level] = path
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    masters = lef_masters(args.build)
    for level in LEVELS:
        check_layers(level)
        check_slvt(level, args.build)
        check_utilization(level, args.build, masters)
    check_channels(args.build, masters)
    check_levels_clock(args.flat)
    check_chain_lengths(args.checks)
    check_rmw_assertion(args.rtl)
    if args.rmw_log or args.rmw_good_log:
        check_rmw_runs(args.rmw_good_log, args.rmw_log)

    if failures:
        print(f"Targets: {failures} failed")
        sys.exit(1)
    print("Targets: all passed")


if __name__ == "__main__":
    main()
