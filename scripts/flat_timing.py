#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat slack and clock skew through both levels
# ============================================================================

import argparse
import statistics
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from level_views import CHECKS, PARTITIONS, CannotRun, fail, run, signature, views

SKEW_LIMIT_PS = 100.0
SESSION_TIMEOUT_S = 3600
OUT = CHECKS / "flat"


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 3 or words[0] != "FIGURE":
            raise CannotRun(f"unreadable line in {path}: {line!r}")
        figures[words[1]] = float(words[2])
    return figures


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One OpenROAD session for each mode and corner, as the sign-off times them.
# A session is run again only when one of its inputs has changed.
def session(mode, corner, top, part):
    sdc = Path(f"constraints/tcu.{mode}.sdc")
    if not sdc.exists():
        raise CannotRun(f"no constraints {sdc}")
    stem = OUT / f"{mode}.{corner}"
    script = Path("scripts/flat_timing.tcl")
    inputs = [script, Path("scripts/flat_design.tcl"), sdc,
              top["netlist"], top["spef"][corner], part["netlist"], part["spef"][corner]]
    key = signature(inputs, mode, corner)
    stamp = Path(f"{stem}.stamp")
    figures = Path(f"{stem}.figures")
    if stamp.exists() and figures.exists() and stamp.read_text() == key:
        return read_figures(figures)
    stamp.unlink(missing_ok=True)
    figures.unlink(missing_ok=True)
    text = run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)], f"{stem}.log", SESSION_TIMEOUT_S,
               env={"FLAT_CORNER": corner, "FLAT_SDC": str(sdc), "FLAT_OUT": str(stem),
                    "FLAT_TOP_NETLIST": str(top["netlist"]), "FLAT_TOP_SPEF": str(top["spef"][corner]),
                    "FLAT_PART_NETLIST": str(part["netlist"]), "FLAT_PART_SPEF": str(part["spef"][corner]),
                    "FLAT_INSTANCES": " ".join(PARTITIONS)})
    if "FLAT done" not in text:
        raise CannotRun(f"the session {mode} {corner} did not finish; see {stem}.log")
    stamp.write_text(key)
    return read_figures(figures)


def sessions(pairs, threads):
    corners = sorted({corner for _, corner in pairs})
    top, part = views("tcu", corners), views("tcu_part", corners)
    OUT.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=threads) as pool:
        jobs = {pair: pool.submit(session, *pair, top, part) for pair in pairs}
        results = {pair: job.result() for pair, job in jobs.items()}
    print(f"  top:       {top['origin']}")
    print(f"  partition: {part['origin']} x {len(PARTITIONS)}")
    if top["estimate"] or part["estimate"]:
        print("  note: placement-estimated parasitics, not a routed layout")
    figures = next(iter(results.values()))
    print(f"  note: the timer joins no parasitics across a partition pin: {figures['unannotated_partition_outputs']:.0f}"
          f" partition outputs have none and {figures['partly_annotated_drivers']:.0f} drivers only part,"
          f" and {figures['unannotated_unloaded']:.0f} unloaded drivers none")
    if figures["unannotated_other"] > 0:
        print(f"  note: {figures['unannotated_other']:.0f} other drivers without parasitics,"
              f" listed in {OUT}/MODE.CORNER.unannotated.txt")
    return results


# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
def check_timing(threads):
    pairs = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]
    print("flat timing: tcu with the tcu_part netlist linked at " + ", ".join(PARTITIONS))
    results = sessions(pairs, threads)
    print(f"  {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    misses = []
    for (mode, corner), figures in results.items():
        print(f"  {mode:6} {corner:6} {figures['setup_wns_ps']:10.1f} {figures['setup_tns_ps']:12.1f} "
              f"{figures['hold_wns_ps']:10.1f} {figures['hold_tns_ps']:12.1f}")
        for kind in ("setup", "hold"):
            if figures[f"{kind}_wns_ps"] < 0:
                misses.append(f"{kind} {mode} {corner} {figures[f'{kind}_wns_ps']:.1f} ps")
    print(f"  paths: {OUT}/MODE.CORNER.setup.rpt and .hold.rpt")
    if misses:
        fail("negative slack: " + ", ".join(misses))
    print("PASS flat timing: no negative slack in func and shift at SS and FF")


# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------
def latencies(path):
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["pin", "level", "early_ps", "late_ps", "latency_ps"]:
        raise CannotRun(f"{path} has no header")
    found = {}
    for row in rows[1:]:
        words = row.split("\t")
        if len(words) != 5:
            raise CannotRun(f"unreadable line in {path}: {row!r}")
        found.setdefault(words[1], []).append(float(words[4]))
    return found


def check_skew(threads):
    pairs = [("func", "SS"), ("func", "FF")]
    print("clock skew of clk through the hierarchy, flat run in mode func")
    results = sessions(pairs, threads)
    print(f"  {'corner':6} {'registers':>9} {'insertion min':>14} {'mean':>8} {'max':>8} {'skew':>8}"
          f" {'top skew':>9} {'partitions':>11}  (ps)")
    misses = []
    for (mode, corner), figures in results.items():
        if figures["clk_registers_without_arrival"] > 0:
            raise CannotRun(f"{corner}: {figures['clk_registers_without_arrival']:.0f} registers of clk have no arrival")
        found = latencies(OUT / f"{mode}.{corner}.arrivals.tsv")
        values = [value for level in found.values() for value in level]
        if not values or "top" not in found or any(name not in found for name in PARTITIONS):
            raise CannotRun(f"{corner}: registers of clk missing at the top or in a partition")
        skew = max(values) - min(values)
        inner = max(max(found[name]) - min(found[name]) for name in PARTITIONS)
        print(f"  {corner:6} {len(values):9d} {min(values):14.1f} {statistics.mean(values):8.1f} {max(values):8.1f}"
              f" {skew:8.1f} {max(found['top']) - min(found['top']):9.1f} {inner:11.1f}")
        if skew > SKEW_LIMIT_PS:
            misses.append(f"{corner} {skew:.1f} ps")
    print("  latency at each register: midway between early and late arrival;"
          f" per register in {OUT}/func.CORNER.arrivals.tsv")
    if misses:
        fail(f"skew over {SKEW_LIMIT_PS:.0f} ps: " + ", ".join(misses))
    print(f"PASS clock skew: at most {SKEW_LIMIT_PS:.0f} ps at SS and FF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "skew"])
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    try:
        {"timing": check_timing, "skew": check_skew}[arguments.check](min(arguments.threads, 4))
    except CannotRun as error:
        fail(f"can't run: {error}")


if __name__ == "__main__":
    main()
