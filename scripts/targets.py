#!/usr/bin/env python3
# Targets outside the sign-off command and the floorplan check

import argparse
import os
import re
import sys

LEVELS = {
    "rdm_slice": {"top_layer": 6, "pdn": "flow/common/pdn_partition.tcl"},
    "rdm_front": {"top_layer": 6, "pdn": "flow/common/pdn_partition.tcl"},
    "rdm_top": {"top_layer": 7, "pdn": "flow/rdm_top/pdn.tcl"},
}
POWER_LAYERS = (8, 9)
SLVT_LIMIT = 25.0
RMW_LIMIT = 7
LATER_STAGES = ("cts", "routed", "final")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = 0
config_files = {}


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


# Count SLVT cells in the stages after placement, which the floorplan check does not read
def check_slvt(level, build):
    seen = 0
    for stage in LATER_STAGES:
        path = os.path.join(build, level, "pnr", f"{stage}.def")
        if not os.path.exists(path):
            continue
        seen += 1
        total = slvt = 0
        inside = False
        with open(path) as deffile:
            for line in deffile:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    master = line.split()[2]
                    if "_ASAP7_75t_" not in master or PHYSICAL.match(master):
                        continue
                    total += 1
                    slvt += master.endswith("_ASAP7_75t_SL")
        share = 100.0 * slvt / total if total else 0.0
        report(total > 0 and share <= SLVT_LIMIT, f"{level}/slvt/{stage}",
               f"{share:.1f}% SLVT of {total} cells, limit {SLVT_LIMIT:.0f}%")
    if seen == 0:
        print(f"INFO {level}/slvt: no database after placement yet")


# Confirm the read-modify-write assertion and its bound in the slice RTL
def check_rmw_assertion():
    text = open("rtl/slice/rdm_slice_banks.sv").read()
    cycles = re.search(r"localparam\s+int\s+RMW_CYCLES\s*=\s*(\d+)\s*;", text)
    asserted = re.search(r"a_rmw_write_back\s*:\s*assert\s+property\s*\((.*?)\);", text, re.S)
    ok = bool(cycles and asserted and "RMW_CYCLES" in asserted.group(1))
    bound = int(cycles.group(1)) if cycles else None
    report(ok and bound <= RMW_LIMIT, "rdm_slice/rmw/assertion",
           f"a_rmw_write_back checks the write-back {bound} cycles after the read, limit {RMW_LIMIT}")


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
    parser.add_argument("--rmw-good-log")
    parser.add_argument("--rmw-log")
    parser.add_argument("--config", action="append", default=[], help="LEVEL=FILE in place of the flow's settings")
    args = parser.parse_args()
    for entry in args.config:
        level, path = entry.split("=", 1)
        config_files[level] = os.path.abspath(path)
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    for level in LEVELS:
        check_layers(level)
        check_slvt(level, args.build)
    check_rmw_assertion()
    if args.rmw_log or args.rmw_good_log:
        check_rmw_runs(args.rmw_good_log, args.rmw_log)

    if failures:
        print(f"Targets: {failures} failed")
        sys.exit(1)
    print("Targets: all passed")


if __name__ == "__main__":
    main()
