#!/usr/bin/env python3
# Summarise the front's code block boundary sweep
#
# Each log is one part of the bench's pair_sweep run, with the row-stage
# monitor bound in. The bench prints the settings of every code block, and
# the monitor the row stage's lost cycles of every code block but the last.
# A boundary is charged with the cycles of the code block after it, since
# the row stage waits where the new code block's words meet the old one's
# in the bank queues. A log that did not pass or can't be read fails, and so
# do more boundaries with a row-stage wait than --limit.

import argparse
import re
import sys
from collections import Counter

SWEEP = re.compile(r"^SWEEP block (\d+) qm (\d+) e (\d+)$")
ROWS = re.compile(r"^ROWS block (\d+) wait (\d+) flush_wait (\d+) starved (\d+) other (\d+)$")
PART = re.compile(r"^SWEEP part first (\d+) count (\d+)$")


def read_log(path):
    blocks = {}
    counts = {}
    part = None
    passed = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("SWEEP part"):
                match = PART.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed line: {line}")
                part = (int(match.group(1)), int(match.group(2)))
            elif line.startswith("SWEEP"):
                match = SWEEP.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed line: {line}")
                blocks[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            elif line.startswith("ROWS"):
                match = ROWS.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed line: {line}")
                counts[int(match.group(1))] = tuple(int(match.group(i)) for i in range(2, 6))
            elif line == "BENCH PASS":
                passed = True
    if part is None:
        raise ValueError(f"{path}: no SWEEP part line")
    if not passed:
        raise ValueError(f"{path}: the run did not end with BENCH PASS")
    first, count = part
    for k in range(count + 1):
        if k not in blocks or k not in counts:
            raise ValueError(f"{path}: code block {k} of part {first} has no settings or counts")
    boundaries = []
    for k in range(1, count + 1):
        boundaries.append((first + k - 1, blocks[k - 1], blocks[k], counts[k]))
    return boundaries


def main():
    parser = argparse.ArgumentParser(description="Summarise the front's code block boundary sweep")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--pairs", type=int, default=65536, help="boundaries that the parts must cover")
    parser.add_argument("--limit", type=int, default=0, help="boundaries allowed a row-stage wait")
    args = parser.parse_args()

    try:
        boundaries = []
        for path in args.logs:
            boundaries.extend(read_log(path))
    except (OSError, ValueError) as error:
        print(f"front_sweep: {error}")
        return 1

    # Check that the parts cover every ordered pair once
    pairs = Counter((before, after) for _, before, after, _ in boundaries)
    if len(boundaries) != args.pairs or len(pairs) != args.pairs:
        print(f"front_sweep: {len(boundaries)} boundaries and {len(pairs)} distinct pairs, expected {args.pairs}")
        return 1

    # Count the lost cycles by cause
    kinds = ("wait", "flush_wait", "starved", "other")
    for index, kind in enumerate(kinds):
        hit = [b for b in boundaries if b[3][index] > 0]
        worst = max((b[3][index] for b in boundaries), default=0)
        print(f"front_sweep: {kind}: {len(hit)} of {len(boundaries)} boundaries, up to {worst} cycles")

    waits = sorted((b for b in boundaries if b[3][0] > 0), key=lambda b: (-b[3][0], b[0]))
    for position, before, after, counts in waits:
        print(f"front_sweep: wait {counts[0]} at Qm {before[0]} E {before[1]} then Qm {after[0]} E {after[1]}"
              f" (sequence position {position})")

    if len(waits) > args.limit:
        print(f"front_sweep: FAILED, the row stage waits at {len(waits)} boundaries, limit {args.limit}")
        return 1
    print(f"front_sweep: passed, the row stage waits at {len(waits)} boundaries, limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
