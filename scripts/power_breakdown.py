#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : standard-cell power of one bench run by group
# ============================================================================
"""Sums the per-instance power that the power ratio check wrote for one
bench run into the groups that stay active with tracing off."""

import argparse
import re
import sys
from pathlib import Path

from level_views import CHECKS

OUT = CHECKS / "power"

CLOCK = re.compile(r"(^|/)(clkbuf|clkload|clknet|partition_clock|cts_)|_clock_buffer|_clock$")

# First match wins. Names are flat instance names of the final netlists.
GROUPS = [
    ("Register files", lambda name, cell: cell.startswith("fakeregfile")),
    ("Clock tree and clock gates", lambda name, cell: cell.startswith("ICG") or bool(CLOCK.search(name))),
    ("Count register and its copies", lambda name, cell: name.startswith("u_count")),
    ("Ingress flip-flops and logic", lambda name, cell: ".u_ingress." in name or "/u_ingress" in name),
    ("Register block", lambda name, cell: name.startswith("u_regs")),
    ("Partition control", lambda name, cell: re.match(r"u_part\d/u_ctl", name) is not None),
    ("Export buffer and stage", lambda name, cell: name.startswith(("u_expbuf", "u_export"))),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("test", help="bench run, such as idle")
    parser.add_argument("--out", type=Path, default=OUT)
    args = parser.parse_args()
    table = args.out / f"{args.test}.instances.tsv"
    if not table.exists():
        print(f"power breakdown: FAIL, {table} is missing")
        return 1
    sums = {name: 0.0 for name, _ in GROUPS}
    sums["Other logic"] = 0.0
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "total_w"]:
        print(f"power breakdown: FAIL, {table} has no header line")
        return 1
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            print(f"power breakdown: FAIL, {table} line {number} is not three fields")
            return 1
        instance, cell, watts = fields
        for name, test in GROUPS:
            if test(instance, cell):
                sums[name] += float(watts)
                break
        else:
            sums["Other logic"] += float(watts)
    cells = sum(value for name, value in sums.items() if name != "Register files")
    print(f"power breakdown of +test={args.test}, from {table}")
    print(f"  {'group':34s} {'mW':>8s} {'of cells':>9s}")
    for name, value in sums.items():
        share = "" if name == "Register files" else f"{100 * value / cells:8.1f}%"
        print(f"  {name:34s} {1e3 * value:8.3f} {share:>9s}")
    print(f"  {'Standard cells':34s} {1e3 * cells:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
