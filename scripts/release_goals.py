#!/usr/bin/env python3
# ============================================================================
# release_goals.py : release goals against the own checks' figures
# ============================================================================
"""Reads the figures that the flat timing, skew, power ratio and link cell
checks left in the build and holds each to its release goal."""

import argparse
import operator
import statistics
import sys
from pathlib import Path

from level_views import CHECKS

PENDING = Path("tb/pending")

# Goals of release 1.4 (TCU specification, section 10.4 and section 11)
GOALS = [
    ("insertion_ss_ps", "mean insertion of clk at SS, flat", operator.le, 330.0),
    ("flat_setup_ss_ps", "flat setup slack at SS", operator.ge, 15.0),
    ("link_cells_tcu_part", "delay cells on a partition's source links", operator.le, 300),
    ("link_cells_tcu", "delay cells on the top's source links", operator.le, 0),
    ("full_load_mw", "full-load standard-cell power at TT", operator.le, 36.0),
    ("quarter_ratio_pct", "quarter-rate ratio", operator.le, 35.0),
    ("idle_ratio_pct", "idle ratio", operator.le, 9.0),
]


class CannotRun(Exception):
    pass


def figures(path):
    """FIGURE name value lines of one check's figures file."""
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] != "FIGURE":
            raise CannotRun(f"{path} line {number} is not a figure")
        found[fields[1]] = float(fields[2])
    return found


def figure(values, name, path):
    if name not in values:
        raise CannotRun(f"{path} has no figure {name}")
    return values[name]


def mean_latency(path):
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "level", "kind", "early_ps", "late_ps", "latency_ps"]:
        raise CannotRun(f"{path} has no header line")
    latencies = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("flop", "regfile"):
            raise CannotRun(f"{path} line {number} is not six fields of a flop or register file pin")
        if fields[2] == "flop":
            latencies.append(float(fields[5]))
    if not latencies:
        raise CannotRun(f"{path} lists no flip-flop")
    return statistics.mean(latencies)


def link_cells(path):
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    counts = [line.split() for line in path.read_text().splitlines() if line.startswith("LINK_CELLS")]
    if len(counts) != 1 or len(counts[0]) != 2:
        raise CannotRun(f"{path} holds no single LINK_CELLS line")
    return int(counts[0][1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", type=Path, default=CHECKS / "flat")
    parser.add_argument("--power", type=Path, default=CHECKS / "power")
    parser.add_argument("--links", type=Path, default=CHECKS / "links")
    parser.add_argument("--pending", type=Path, default=PENDING,
                        help="the list of open goals (a check's fault passes an empty one)")
    args = parser.parse_args()
    try:
        flat = args.flat / "func.SS.figures"
        full = args.power / "workload.figures"
        idle = args.power / "idle.figures"
        quarter = args.power / "quarter_rate.figures"
        full_mw = figure(figures(full), "cells_mw", full)
        measured = {
            "insertion_ss_ps": mean_latency(args.flat / "func.SS.arrivals.tsv"),
            "flat_setup_ss_ps": figure(figures(flat), "setup_wns_ps", flat),
            "link_cells_tcu_part": link_cells(args.links / "tcu_part.log"),
            "link_cells_tcu": link_cells(args.links / "tcu.log"),
            "full_load_mw": full_mw,
            "quarter_ratio_pct": 100 * figure(figures(quarter), "cells_mw", quarter) / full_mw,
            "idle_ratio_pct": 100 * figure(figures(idle), "cells_mw", idle) / full_mw,
        }
    except CannotRun as error:
        print(f"release goals: FAIL, can't run: {error}")
        return 1

    # Goals listed as open in tb/pending are reported, not failed
    pending = set()
    if args.pending.exists():
        for line in args.pending.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                pending.add(words[0])

    missed = []
    opened = []
    print("release goals")
    for key, text, compare, goal in GOALS:
        value = measured[key]
        met = compare(value, goal)
        sign = "<=" if compare is operator.le else ">="
        state = "met   " if met else "OPEN  " if key in pending else "MISSED"
        print(f"  {state} {key:22s} {value:9.1f}  goal {sign} {goal:g}  ({text})")
        if not met and key not in pending:
            missed.append(key)
        elif not met:
            opened.append(key)
        elif key in pending:
            print(f"  note: {key} is met but still listed in {args.pending}")
    if missed:
        print(f"FAIL release goals missed: {' '.join(missed)}")
        return 1
    if opened:
        print(f"OPEN release goals: {' '.join(opened)} missed and listed in {args.pending}; the rest met")
        return 0
    print("PASS release goals: every goal met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
