#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : standard-cell power of the idle and quarter-rate runs
# ============================================================================

import argparse
import json
import os
import re
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import gate_cells
from level_views import CHECKS, PARTITIONS, CannotRun, fail, run, signature, views

LIMITS_PCT = {"idle": 15.0, "quarter rate": 40.0}
PERIOD_NS = 0.909
SEED = 1
ANNOTATED_PCT = 95.0
BUILD_TIMEOUT_S = 5400
RUN_TIMEOUT_S = 5400
OUT = CHECKS / "power"


def figures_of(text, source):
    found = {}
    for line in text.splitlines():
        if line.startswith("FIGURE "):
            words = line.split()
            if len(words) != 3:
                raise CannotRun(f"unreadable line in {source}: {line!r}")
            found[words[1]] = float(words[2])
    return found


# ----------------------------------------------------------------------------
# Names with a divider
# ----------------------------------------------------------------------------
# The clock tree builder leaves names such as u_pick/_0001_ at the top, which
# no SAIF reader takes. The bench and the power run therefore read copies of
# the netlist and parasitics in which such a name has __ in place of the /.
def plain_copies(level, view):
    folder = OUT / "views" / level
    folder.mkdir(parents=True, exist_ok=True)
    key = signature([view["netlist"], view["spef"]["TT"]])
    stamp = folder / "stamp"
    netlist, spef = folder / "final.v", folder / "TT.spef"
    if not (stamp.exists() and stamp.read_text() == key and netlist.exists() and spef.exists()):
        text = Path(view["netlist"]).read_text()
        names = set(re.findall(r"\\(\S*/\S*) ", text))
        netlist.write_text(re.sub(r"\\(\S*/\S*) ", lambda match: "\\" + match.group(1).replace("/", "__") + " ", text))
        mapped = False
        with open(view["spef"]["TT"]) as source, open(spef, "w") as target:
            section = ""
            for line in source:
                if line.startswith("*") and not line[1:2].isdigit():
                    section = line.split()[0]
                    mapped |= section == "*NAME_MAP"
                elif section == "*NAME_MAP" and line.startswith("*"):
                    index, _, name = line.rstrip("\n").partition(" ")
                    if name.replace("\\", "") in names:
                        line = f"{index} {name.replace('/', '__')}\n"
                target.write(line)
        if names and not mapped:
            raise CannotRun(f"{view['spef']['TT']} has no name map to rename {len(names)} names with a divider")
        (folder / "renamed.txt").write_text("".join(f"{name}\n" for name in sorted(names)))
        stamp.write_text(key)
    names = (folder / "renamed.txt").read_text().split()
    return {**view, "netlist": netlist, "spef": {"TT": spef},
            "renamed": {name.replace("/", "__"): name for name in names}}


def restore_names(table, renamed):
    """Gives the instances of a power table their layout names back."""
    lines = Path(table).read_text().splitlines(keepends=True)
    with open(table, "w") as target:
        for line in lines:
            name, _, rest = line.partition("\t")
            head, _, leaf = name.rpartition("/")
            if leaf in renamed:
                name = f"{head}/{renamed[leaf]}" if head else renamed[leaf]
            target.write(f"{name}\t{rest}")


# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------
# The bench runs on both levels' final netlists, with the kit's cells, in
# Verilator. Its own main opens the activity file for the load window alone.
# A later register revision names its own design file and bench
# (CHECKS_DESIGN).
def build(top, part):
    design = json.loads(Path(os.environ.get("CHECKS_DESIGN", "designs/tcu.json")).read_text())
    bench = [Path(name) for name in design["bench"]["files"]]
    models = sorted(Path("rtl/models").glob("*.v"))
    cells = OUT / "cells.v"
    main = Path("scripts/power_trace.cpp")
    folder = OUT / "obj"
    program = folder / "tcu_tb"
    sources = [*bench, *models, top["netlist"], part["netlist"], main, Path("scripts/gate_cells.py")]
    options = ["--timing", "--trace-saif", "--trace-underscore", "--x-initial", "unique", "--x-assign", "unique"]
    key = signature(sources, *options)
    stamp = OUT / "build.stamp"
    if stamp.exists() and program.exists() and stamp.read_text() == key:
        return program
    stamp.unlink(missing_ok=True)
    gate_cells.write(cells)
    started = time.time()
    run(["verilator", "--cc", "--exe", "--build", *options, "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-j", "4",
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--top-module", "tcu_tb", "--Mdir", str(folder), "-o", "tcu_tb",
         *map(str, bench), *map(str, models), str(part["netlist"]), str(top["netlist"]), str(cells),
         str(main.resolve())], OUT / "build.log", BUILD_TIMEOUT_S)
    if not program.exists():
        raise CannotRun(f"Verilator built no program; see {OUT / 'build.log'}")
    stamp.write_text(key)
    print(f"  netlist bench built in {time.time() - started:.0f} s")
    return program


def simulate(program, test, window=None):
    """Runs one test; with a window, writes its activity file. Returns the log's text and seconds."""
    log = OUT / f"{test}.{'traced' if window else 'plain'}.log"
    arguments = [str(program), "+verilator+rand+reset+2", f"+verilator+seed+{SEED}", f"+test={test}"]
    if window:
        arguments += [f"+trace_file={OUT / f'{test}.raw.saif'}", f"+trace_from_ns={window[0]}",
                      f"+trace_to_ns={window[1]}"]
    arguments.append(f"+period_ns={PERIOD_NS}")
    started = time.time()
    text = run(arguments, log, RUN_TIMEOUT_S)
    seconds = time.time() - started
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        raise CannotRun(f"+test={test} fails on the netlists ({verdicts[-1] if verdicts else 'no verdict'}); see {log}")
    return text, seconds


def load_window(text, source):
    found = figures_of(text, source)
    if "load_start_ns" not in found or "load_end_ns" not in found:
        raise CannotRun(f"{source} printed no load_start_ns and load_end_ns")
    return found["load_start_ns"], found["load_end_ns"]


# The writer counts toggles from the opening but times from zero. The window
# becomes the duration, and each bit keeps its share of time high. The
# bench's packages stand beside the bench as further top instances, which a
# SAIF file can't hold, so only the bench is kept.
def window_saif(raw, fixed, opened, closed):
    duration = closed - opened
    if duration <= 0:
        raise CannotRun(f"{raw} covers no time ({opened} to {closed} ps)")
    pattern = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\)")

    def rescale(match):
        low, high = int(match.group(1)), int(match.group(2))
        share = high / (low + high) if low + high else 0.0
        high = round(share * duration)
        return f"(T0 {duration - high}) (T1 {high})"

    changed = 0
    skipping = False
    with open(raw) as source, open(fixed, "w") as target:
        for line in source:
            if line.startswith(" (INSTANCE "):
                skipping = line.split()[1] != "tcu_tb"
            if skipping:
                skipping = line != " )\n"
                continue
            if line.startswith("(DURATION "):
                line = f"(DURATION {duration})\n"
                changed += 1
            elif "(T0 " in line:
                line = pattern.sub(rescale, line)
            target.write(line)
    if changed != 1:
        raise CannotRun(f"{raw} has {changed} DURATION lines")


def activity(program, test):
    plain, plain_seconds = simulate(program, test)
    window = load_window(plain, f"+test={test}")
    traced, traced_seconds = simulate(program, test, window)
    if load_window(traced, f"+test={test} traced") != window:
        raise CannotRun(f"+test={test} printed another load window when traced")
    match = re.search(r"^TRACE window_ps (\d+) (\d+)$", traced, re.M)
    if not match:
        raise CannotRun(f"+test={test} wrote no activity window")
    opened, closed = int(match.group(1)), int(match.group(2))
    saif = OUT / f"{test}.saif"
    window_saif(OUT / f"{test}.raw.saif", saif, opened, closed)
    (OUT / f"{test}.raw.saif").unlink()
    return {"saif": saif, "window": window, "seconds": plain_seconds + traced_seconds,
            "simulated_ns": (closed - opened) / 1000}


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def power(test, saif, top, part):
    stem = OUT / test
    text = run(["openroad", "-no_splash", "-threads", "1", "-exit", "scripts/power_report.tcl"],
               f"{stem}.power.log", RUN_TIMEOUT_S,
               env={"POWER_OUT": str(stem), "POWER_SAIF": str(saif), "POWER_SCOPE": "tcu_tb/dut",
                    "POWER_SDC": "constraints/tcu.func.sdc", "POWER_INSTANCES": " ".join(PARTITIONS),
                    "POWER_TOP_NETLIST": str(top["netlist"]), "POWER_TOP_SPEF": str(top["spef"]["TT"]),
                    "POWER_PART_NETLIST": str(part["netlist"]), "POWER_PART_SPEF": str(part["spef"]["TT"])})
    if "POWER done" not in text:
        raise CannotRun(f"the power run of {test} did not finish; see {stem}.power.log")
    restore_names(f"{stem}.instances.tsv", {**top["renamed"], **part["renamed"]})
    found = figures_of(Path(f"{stem}.figures").read_text(), f"{stem}.figures")
    for name in ("pins", "annotated_pins", "cells_mw", "macros_mw"):
        if name not in found:
            raise CannotRun(f"{stem}.figures lacks {name}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--full", default="workload", help="bench test of the full load")
    parser.add_argument("--idle", default="idle", help="bench test with tracing off")
    parser.add_argument("--quarter", default="quarter_rate", help="bench test of one partition at a quarter rate")
    arguments = parser.parse_args()
    threads = max(1, min(arguments.threads, 3))
    roles = {"full load": arguments.full, "idle": arguments.idle, "quarter rate": arguments.quarter}
    tests = sorted(set(roles.values()))
    try:
        OUT.mkdir(parents=True, exist_ok=True)
        top, part = views("tcu", ["TT"]), views("tcu_part", ["TT"])
        print("power ratios: standard cells, macros left out, typical corner (TT, 0.7 V, 25 C)")
        print(f"  top:       {top['origin']}")
        print(f"  partition: {part['origin']} x {len(PARTITIONS)}")
        (OUT / "views.json").write_text(json.dumps(
            {level: signature([view["netlist"]]) for level, view in (("tcu", top), ("tcu_part", part))}))
        top, part = plain_copies("tcu", top), plain_copies("tcu_part", part)
        program = build(top, part)
        with ThreadPoolExecutor(max_workers=threads) as pool:
            runs = dict(zip(tests, pool.map(lambda test: activity(program, test), tests)))
            results = dict(zip(tests, pool.map(lambda test: power(test, runs[test]["saif"], top, part), tests)))
    except CannotRun as error:
        fail(f"can't run: {error}")

    print("  activity: each run on the netlists in Verilator, seed 1, over its load window")
    print(f"  {'case':13} {'run':14} {'window ns':>20} {'sim s':>6} {'annotated':>10} {'cells mW':>9}"
          f" {'ratio':>7} {'limit':>6}")
    full = results[roles["full load"]]["cells_mw"]
    misses = []
    for role, test in roles.items():
        found, window = results[test], runs[test]["window"]
        share = 100 * found["annotated_pins"] / found["pins"] if found["pins"] else 0.0
        ratio = 100 * found["cells_mw"] / full if full > 0 else float("nan")
        limit = LIMITS_PCT.get(role)
        print(f"  {role:13} {test:14} {window[0]:9.1f}-{window[1]:<10.1f} {runs[test]['seconds']:6.0f}"
              f" {share:9.1f}% {found['cells_mw']:9.3f} {ratio:6.1f}% {f'{limit:.0f}%' if limit else '':>6}")
        if share < ANNOTATED_PCT:
            misses.append(f"{test}: only {share:.1f}% of pins have the run's activity")
        if limit is not None and not ratio <= limit:
            misses.append(f"{role} at {ratio:.1f}% of full load, over {limit:.0f}%")
    if full <= 0:
        misses.append("no full-load power")
    print(f"  reports: {OUT}/TEST.power.rpt, instances in {OUT}/TEST.instances.tsv")
    if misses:
        fail("; ".join(misses))
    print("PASS power ratios: idle at most 15%, one partition at a quarter rate at most 40% of full load")


if __name__ == "__main__":
    main()
