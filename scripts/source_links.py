#!/usr/bin/env python3
# ============================================================================
# source_links.py : worst source-link ends at both levels and flat
# ============================================================================
"""Times the source links of the final layouts at SS and FF: the partition
alone, the top with the partition's views, and both levels flat. Prints the
worst setup ends at SS and the worst hold ends at FF of each, with each
path's cells and their delay at both corners, and the delay cells on the
links at each level."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEVELS = ("part", "top", "flat")
CORNERS = ("SS", "FF")
OTHER = {"SS": "FF", "FF": "SS"}
WORST = {"setup": "SS", "hold": "FF"}


class CannotRun(Exception):
    pass


def inputs(level, corner, part_dir, top_dir, flat_dir=BUILD / "checks/flat/spef"):
    part = part_dir / "final"
    top = top_dir / "final"
    files = {
        "part": {"LINKS_PART_DEF": part / "tcu_part.def",
                 "LINKS_PART_SPEF": part / f"tcu_part.{corner}.spef"},
        "top": {"LINKS_PART_LEF": part / "tcu_part.lef",
                "LINKS_PART_LIB": part / f"tcu_part.{corner}.lib",
                "LINKS_PART_INSERTION": part / f"tcu_part.{corner}.insertion",
                "LINKS_TOP_DEF": top / "tcu.def",
                "LINKS_TOP_SPEF": top / "tcu.spef"},
        "flat": {"LINKS_TOP_NETLIST": top / "tcu.v",
                 "LINKS_PART_NETLIST": part / "tcu_part.v",
                 "LINKS_FLAT_SPEF": flat_dir / corner / "flat.spef"},
    }[level]
    missing = [str(path) for path in files.values() if not path.exists()]
    if missing:
        hint = ", which make check-flat-timing joins" if level == "flat" else ""
        raise CannotRun("missing " + ", ".join(missing) + hint)
    return {key: str(path) for key, path in files.items()}


FLAT_SPEF = BUILD / "checks/flat/spef"


def session(level, corner, out, count, part_dir, top_dir, chosen=None):
    env = dict(os.environ, FLOW_HOME=FLOW_HOME, LINKS_LEVEL=level, LINKS_CORNER=corner,
               LINKS_OUT=str(out), LINKS_COUNT=str(count),
               **inputs(level, corner, part_dir, top_dir, FLAT_SPEF))
    if chosen:
        env["LINKS_PATHS"] = str(chosen)
    log = out.with_suffix(".log")
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit",
                                 str(ROOT / "scripts/source_links.tcl")],
                                cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=3600)
    if result.returncode != 0 or "LINKS done" not in log.read_text():
        raise CannotRun(f"{level} {corner} session failed, see {log}")
    return parse(out.read_text(), out)


LINE = re.compile(r"^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+[v^]?\s*(\S+) \((\S+)\)\s*$")


def parse(text, source):
    head = re.search(r"^LEVEL (\S+) CORNER (\S+) TOP_MEAN (\S+) FLOPS (\d+) DELAY_CELLS (-?\d+) "
                     r"DELAY_AREA (\S+)$", text, re.M)
    if not head:
        raise CannotRun(f"{source} has no header line")
    paths = []
    for block in re.findall(r"^PATH (.*?)^END$", text, re.M | re.S):
        first, _, body = block.partition("\n")
        match = re.match(r"(\S+) (\S+) (\S+) OFFSET (\S+)$", first)
        slack = re.search(r"^\s*(-?\d+\.\d)\s+slack \((?:MET|VIOLATED)\)", body, re.M)
        if not match or not slack:
            raise CannotRun(f"{source}: unreadable path report after '{first}'")
        latency = re.findall(r"^\s*(-?\d+\.\d)\s+\S+\s+clock network delay", body, re.M)
        if len(latency) != 2:
            raise CannotRun(f"{source}: no launch and capture latency in '{first}'")
        launch = body.split("data arrival time")[0]
        cells = []
        for line in launch.splitlines():
            found = LINE.match(line)
            if found and "/" in found.group(3) and found.group(4) != "in":
                cells.append((found.group(3).rsplit("/", 1)[0], found.group(4), float(found.group(1))))
        kind, start, end, offset = match.groups()
        paths.append({"kind": kind, "start": start, "end": end, "offset": offset,
                      "slack": float(slack.group(1)), "launch": float(latency[0]),
                      "capture": float(latency[1]), "cells": cells})
    return {"top_mean": float(head.group(3)), "delay_cells": int(head.group(5)),
            "delay_area": float(head.group(6)), "paths": paths}


def worst(result, kind, count):
    paths = [path for path in result["paths"] if path["kind"] == kind]
    return sorted(paths, key=lambda path: path["slack"])[:count]


def run(out, count, threads, part_dir, top_dir):
    out.mkdir(parents=True, exist_ok=True)
    first = {}
    with ThreadPoolExecutor(threads) as pool:
        jobs = {(level, corner): pool.submit(session, level, corner, out / f"{level}.{corner}.txt",
                                             count, part_dir, top_dir)
                for level in LEVELS for corner in CORNERS}
        for key, job in jobs.items():
            first[key] = job.result()

    # The same paths again at the other corner
    chosen = {}
    for level in LEVELS:
        for kind, corner in WORST.items():
            paths = worst(first[(level, corner)], kind, count)
            listing = out / f"{level}.{kind}.paths"
            listing.write_text("".join(f"{kind} {{{p['start']}}} {{{p['end']}}}\n" for p in paths))
            chosen[(level, kind)] = (paths, listing)
    again = {}
    with ThreadPoolExecutor(threads) as pool:
        jobs = {(level, kind): pool.submit(session, level, OTHER[WORST[kind]],
                                           out / f"{level}.{kind}.{OTHER[WORST[kind]]}.txt",
                                           count, part_dir, top_dir, listing)
                for (level, kind), (paths, listing) in chosen.items()}
        for key, job in jobs.items():
            again[key] = job.result()
    return first, chosen, again


def delay_cells(cells):
    return [cell for cell in cells if cell[1].startswith("HB")]


def report(first, chosen, again, count):
    lines = []
    for level in LEVELS:
        for kind, corner in WORST.items():
            paths, _ = chosen[(level, kind)]
            other = {(p["start"], p["end"]): p for p in again[(level, kind)]["paths"]}
            top_mean = first[(level, corner)]["top_mean"]
            lines.append(f"{level} {kind} at {corner}: {count} worst ends, top mean {top_mean:.1f} ps")
            lines.append(f"  {'end':58s} {'slack':>7s} {'offset':>7s} {'capture-launch':>14s} "
                         f"{'port':>6s}  delay cells ({corner}/{OTHER[corner]} ps)")
            for path in paths:
                twin = other.get((path["start"], path["end"]))
                twin_delays = {name: delay for name, _, delay in twin["cells"]} if twin else {}
                port = path["cells"][0][2] if level != "part" and path["cells"] else 0.0
                holds = " ".join(f"{name.rsplit('/', 1)[-1]}:{cell.split('_')[0]}:{delay:.0f}/"
                                 f"{twin_delays.get(name, float('nan')):.0f}"
                                 for name, cell, delay in delay_cells(path["cells"]))
                lines.append(f"  {path['start'] + ' > ' + path['end']:58.58s} {path['slack']:7.1f} "
                             f"{path['offset']:>7s} {path['capture'] - path['launch']:14.1f} "
                             f"{port:6.1f}  {holds}")
            lines.append("")
    for level in ("part", "top"):
        result = first[(level, "SS")]
        lines.append(f"{level}: {result['delay_cells']} delay cells on the source links, "
                     f"{result['delay_area']:.1f} um2")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=BUILD / "checks/links")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--part", type=Path, default=BUILD / "tcu_part")
    parser.add_argument("--top", type=Path, default=BUILD / "tcu")
    parser.add_argument("--flat-spef", type=Path, default=FLAT_SPEF,
                        help="folder of the flat check's joined parasitics, one folder a corner")
    parser.add_argument("--part-sdc", type=Path,
                        help="partition constraints of an earlier layout, in place of the committed ones")
    args = parser.parse_args()
    globals()["FLAT_SPEF"] = args.flat_spef
    if args.part_sdc:
        os.environ["LINKS_PART_SDC"] = str(args.part_sdc.resolve())
    try:
        first, chosen, again = run(args.out, args.count, args.threads, args.part, args.top)
    except (CannotRun, subprocess.TimeoutExpired) as error:
        print(f"source links: FAIL, {error}")
        return 1
    text = report(first, chosen, again, args.count)
    (args.out / "report.txt").write_text(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
