#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat slack and clock skew through both levels
# ============================================================================

import argparse
import gzip
import re
import statistics
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from level_views import CHECKS, PARTITIONS, PLATFORM, CannotRun, fail, run, signature, views

SKEW_LIMIT_PS = 100.0
SESSION_TIMEOUT_S = 3600
STITCH_TIMEOUT_S = 1800
CLASSES = ["top", "crossing", "partition"]
OUT = CHECKS / "flat"
LATE_PIN = ""
IGNORE_PENDING = False
PENDING = Path("tb/pending")
PENDING_ROW = "skew_ps"


class Missing(Exception):
    pass


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 3 or words[0] != "FIGURE":
            raise CannotRun(f"unreadable line in {path}: {line!r}")
        figures[words[1]] = float(words[2])
    return figures


# ----------------------------------------------------------------------------
# Joined parasitics
# ----------------------------------------------------------------------------
# One set of files for each corner, shared by both modes. A fault can drop a
# crossing net, or bound one from the layout, named by a partition pin.
def stitch(corner, top, part, faults):
    folder = OUT / "spef" / corner
    script = Path("scripts/spef_stitch.py")
    setrc = PLATFORM / "setRC.tcl"
    inputs = [script, top["spef"][corner], part["spef"][corner], top["def"], part["def"], setrc]
    key = signature(inputs, corner, *faults)
    stamp = folder / "stamp"
    figures = folder / "stitch.figures"

    def result():
        count = read_figures(figures)
        files = [folder / "flat.spef", *([folder / "flat.early.spef"] if count["crossing_bounded"] else [])]
        if not all(path.exists() for path in files):
            raise CannotRun(f"the joined parasitics in {folder} are incomplete")
        return key, files, count

    if stamp.exists() and stamp.read_text() == key and figures.exists():
        return result()
    stamp.unlink(missing_ok=True)
    command = [sys.executable, str(script), "--top", str(top["spef"][corner]), "--part", str(part["spef"][corner]),
               "--top-def", str(top["def"]), "--part-def", str(part["def"]), "--setrc", str(setrc),
               "--instances", " ".join(PARTITIONS), "--out", str(folder), *faults]
    text = run(command, folder / "stitch.log", STITCH_TIMEOUT_S)
    if "STITCH done" not in text:
        raise CannotRun(f"the parasitics of {corner} were not joined; see {folder / 'stitch.log'}")
    stamp.write_text(key)
    return result()


# ----------------------------------------------------------------------------
# Clock gate views
# ----------------------------------------------------------------------------
# The clock gates' falling arc from CLK to GCLK holds the condition
# (ENA) + (!ENA * SE), and their rising arc none. When a mode holds SE at 1,
# the timer takes the condition as true and drops the rising arc as its
# default, so no register behind a gate is clocked. The run-time copy of the
# sequential views leaves that condition out, as the gate then passes every
# edge.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
SEQ_DATE = "220123"


def gate_views(corner, stock):
    source = PLATFORM / "lib/NLDM"
    if stock:
        return source, "stock"
    folder = OUT / "liberty" / corner
    folder.mkdir(parents=True, exist_ok=True)
    dropped = {}
    for vt in ("LVT", "RVT", "SLVT"):
        found = sorted(source.glob(f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_{SEQ_DATE}.lib*"))
        if len(found) != 1:
            raise CannotRun(f"no single sequential view for {vt} {corner} in {source}")
        opener = gzip.open if found[0].suffix == ".gz" else open
        with opener(found[0], "rt") as stream:
            lines = stream.read().splitlines(keepends=True)
        cell = None
        count = 0
        for index, line in enumerate(lines):
            match = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
            if match:
                cell = match.group(1)
            if line.strip() == GATE_CONDITION:
                if not cell or not cell.startswith("ICG"):
                    raise CannotRun(f"{found[0].name}: the gate condition stands in {cell}, not in a clock gate")
                lines[index] = "\n"
                count += 1
        if not count:
            raise CannotRun(f"{found[0].name}: no clock gate holds the condition {GATE_CONDITION}")
        (folder / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_{SEQ_DATE}.lib").write_text("".join(lines))
        dropped[vt] = count
    return folder, " ".join(f"{vt}:{count}" for vt, count in dropped.items())


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One OpenROAD session for each mode and corner, as the sign-off times them.
# A session is run again only when one of its inputs has changed.
def session(mode, corner, top, part, joined, gates):
    sdc = Path(f"constraints/tcu.{mode}.sdc")
    if not sdc.exists():
        raise CannotRun(f"no constraints {sdc}")
    stem = OUT / f"{mode}.{corner}"
    script = Path("scripts/flat_timing.tcl")
    stitch_key, files, _ = joined[corner]
    inputs = [script, Path("scripts/flat_design.tcl"), sdc, top["netlist"], part["netlist"]]
    gate_folder, gate_key = gates[corner]
    key = signature(inputs, mode, corner, stitch_key, gate_folder, gate_key, LATE_PIN)
    stamp = Path(f"{stem}.stamp")
    figures = Path(f"{stem}.figures")
    if stamp.exists() and figures.exists() and stamp.read_text() == key:
        return read_figures(figures)
    stamp.unlink(missing_ok=True)
    figures.unlink(missing_ok=True)
    log = Path(f"{stem}.log")
    try:
        text = run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)], log, SESSION_TIMEOUT_S,
                   env={"FLAT_CORNER": corner, "FLAT_SDC": str(sdc), "FLAT_OUT": str(stem),
                        "FLAT_TOP_NETLIST": str(top["netlist"]), "FLAT_PART_NETLIST": str(part["netlist"]),
                        "FLAT_SPEF": " ".join(map(str, files)), "FLAT_INSTANCES": " ".join(PARTITIONS),
                        "CELL_SEQ_DIR": str(gate_folder), "FLAT_LATE_PIN": LATE_PIN})
    except CannotRun:
        found = [line for line in log.read_text(errors="replace").splitlines()
                 if line.startswith("FLAT missing parasitics")] if log.exists() else []
        if found:
            raise Missing(f"{mode} {corner}: {found[0][5:]}; listed in {stem}.unannotated.txt")
        raise
    if "FLAT done" not in text:
        raise CannotRun(f"the session {mode} {corner} did not finish; see {stem}.log")
    stamp.write_text(key)
    return read_figures(figures)


def sessions(pairs, threads, faults, stock_gates=False):
    corners = sorted({corner for _, corner in pairs})
    top, part = views("tcu", corners), views("tcu_part", corners)
    OUT.mkdir(parents=True, exist_ok=True)
    print(f"  top:       {top['origin']}")
    print(f"  partition: {part['origin']} x {len(PARTITIONS)}")
    if top["estimate"] or part["estimate"]:
        print("  note: placement-estimated parasitics, not a routed layout")
    with ThreadPoolExecutor(max_workers=min(threads, len(corners))) as pool:
        jobs = {corner: pool.submit(stitch, corner, top, part, faults) for corner in corners}
        joined = {corner: job.result() for corner, job in jobs.items()}
    for corner in corners:
        count = joined[corner][2]
        print(f"  {corner}: {count['crossing_nets']:.0f} nets cross a partition pin ({count['crossing_pins']:.0f} pins):"
              f" {count['crossing_joined']:.0f} joined, {count['crossing_bounded']:.0f} bounded from the layout,"
              f" {count['crossing_left']:.0f} left; {count['crossing_no_top_wire']:.0f} have no top wire")
        if count["crossing_bounded"]:
            print(f"  {corner}: bounds take the layer RC of setRC.tcl times {count['bound_r_factor_top']:.2f} (R) and"
                  f" {count['bound_c_factor_top']:.2f} (C) at the top, {count['bound_r_factor_partition']:.2f} and"
                  f" {count['bound_c_factor_partition']:.2f} in the partition, the most any joined net needs")
        if count["crossing_left"]:
            notes = OUT / "spef" / corner / "stitch.notes"
            print(f"  {corner}: " + "; ".join(notes.read_text().splitlines()[:5]))
    gates = {corner: gate_views(corner, stock_gates) for corner in corners}
    for corner in corners:
        print(f"  {corner}: clock gate views {gates[corner][1]}"
              + (" (stock: the rising arc is dropped where SE is held at 1)" if stock_gates else
                 " clock gates without the condition on the falling arc"))
    with ThreadPoolExecutor(max_workers=threads) as pool:
        jobs = {pair: pool.submit(session, *pair, top, part, joined, gates) for pair in pairs}
        results = {pair: job.result() for pair, job in jobs.items()}
    figures = next(iter(results.values()))
    print(f"  every loaded driver annotated; {figures['unannotated_unloaded']:.0f} drivers without load have none")
    for (mode, corner), figures in results.items():
        for kind in ("setup", "hold"):
            by_class = [figures[f"{kind}_wns_{name}_ps"] for name in CLASSES if f"{kind}_wns_{name}_ps" in figures]
            if not by_class or abs(min(by_class) - figures[f"{kind}_wns_ps"]) > 0.05:
                raise CannotRun(f"{mode} {corner}: the {kind} slack by ends misses the worst path")
    return results


# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
def check_timing(threads, faults, stock_gates=False):
    pairs = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]
    print("flat timing: tcu with the tcu_part netlist linked at " + ", ".join(PARTITIONS))
    results = sessions(pairs, threads, faults, stock_gates)
    print(f"  {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    misses = []
    for (mode, corner), figures in results.items():
        print(f"  {mode:6} {corner:6} {figures['setup_wns_ps']:10.1f} {figures['setup_tns_ps']:12.1f} "
              f"{figures['hold_wns_ps']:10.1f} {figures['hold_tns_ps']:12.1f}")
        for kind in ("setup", "hold"):
            if figures[f"{kind}_wns_ps"] < 0:
                misses.append(f"{kind} {mode} {corner} {figures[f'{kind}_wns_ps']:.1f} ps")
    print("  worst slack by the ends of the path, and failing ends (ps)")
    print(f"  {'mode':6} {'corner':6} {'kind':5} " + " ".join(f"{name:>16}" for name in CLASSES))
    for (mode, corner), figures in results.items():
        for kind in ("setup", "hold"):
            cells = []
            for name in CLASSES:
                wns = figures.get(f"{kind}_wns_{name}_ps")
                ends = f"{figures[f'{kind}_failing_ends_{name}']:.0f}/{figures[f'{kind}_ends_{name}']:.0f}"
                cells.append(f"{'-' if wns is None else f'{wns:.1f}':>7} {ends:>8}")
            print(f"  {mode:6} {corner:6} {kind:5} " + " ".join(cells))
    print("  top: both ends at the top; partition: both in one instance; crossing: the rest")
    print("  registers and register files clocked in each mode")
    for (mode, corner), figures in results.items():
        clocked, unclocked = figures["registers_clocked"], figures["registers_unclocked"]
        print(f"  {mode:6} {corner:6} {clocked:8.0f} clocked {unclocked:8.0f} without a clock")
        if unclocked or not clocked:
            misses.append(f"{mode} {corner}: {unclocked:.0f} registers without a clock, listed in"
                          f" {OUT}/{mode}.{corner}.unclocked.txt")
    print("  scan segments through partition scan pins, mode shift (ps)")
    for (mode, corner), figures in results.items():
        if mode != "shift":
            continue
        cells = []
        for kind in ("setup", "hold"):
            ends = figures[f"scan_crossing_{kind}_ends"]
            if ends == 0:
                misses.append(f"{mode} {corner}: no {kind} path through the partition scan pins")
                cells.append(f"{kind} -")
                continue
            cells.append(f"{kind} {figures[f'scan_crossing_{kind}_wns_ps']:7.1f} over {ends:.0f} ends")
        print(f"  {mode:6} {corner:6} " + ", ".join(cells))
    print(f"  paths: {OUT}/MODE.CORNER.setup.rpt and .hold.rpt, by ends in .setup.classes.rpt and .hold.classes.rpt,"
          " scan segments in .scan.rpt")
    if misses:
        fail("flat timing: " + ", ".join(misses))
    print("PASS flat timing: every register clocked, no negative slack in func and shift at SS and FF")


# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------
def latencies(path):
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["pin", "level", "kind", "early_ps", "late_ps", "latency_ps"]:
        raise CannotRun(f"{path} has no header")
    found = []
    for row in rows[1:]:
        words = row.split("\t")
        if len(words) != 6 or words[2] not in ("flop", "regfile"):
            raise CannotRun(f"unreadable line in {path}: {row!r}")
        found.append((words[1], words[2], float(words[5]), words[0]))
    return found


def span(values):
    return max(values) - min(values) if values else float("nan")


def check_skew(threads, faults, corners):
    pairs = [("func", corner) for corner in corners]
    print("clock skew of clk through the hierarchy, flat run in mode func, over every flip-flop and register"
          " file clock pin of clk")
    results = sessions(pairs, threads, faults)
    print(f"  {'corner':6} {'flops':>6} {'files':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}"
          f" {'flops':>7} {'files':>13} {'top':>7} {'partition':>9}  (ps)")
    misses = []
    skews = []
    for (mode, corner), figures in results.items():
        if figures["clk_registers_without_arrival"] > 0:
            raise CannotRun(f"{corner}: {figures['clk_registers_without_arrival']:.0f} sinks of clk have no arrival")
        found = latencies(OUT / f"{mode}.{corner}.arrivals.tsv")
        levels = {level for level, _, _, _ in found}
        files = [value for _, kind, value, _ in found if kind == "regfile"]
        flops = [value for _, kind, value, _ in found if kind == "flop"]
        if "top" not in levels or any(name not in levels for name in PARTITIONS):
            raise CannotRun(f"{corner}: sinks of clk missing at the top or in a partition")
        for level in ("top", *PARTITIONS):
            if not any(where == level and kind == "regfile" for where, kind, _, _ in found):
                raise CannotRun(f"{corner}: no register file clock pin of clk in {level}")
        values = flops + files
        low = min(found, key=lambda row: row[2])
        high = max(found, key=lambda row: row[2])
        skew = high[2] - low[2]
        skews.append(skew)
        inner = max(span([value for where, _, value, _ in found if where == name]) for name in PARTITIONS)
        print(f"  {corner:6} {len(flops):6d} {len(files):6d} {min(values):7.1f} {statistics.mean(values):7.1f}"
              f" {max(values):7.1f} {skew:7.1f} {span(flops):7.1f} {min(files):6.1f}-{max(files):6.1f}"
              f" {span([value for where, _, value, _ in found if where == 'top']):7.1f} {inner:9.1f}")
        print(f"  {corner:6} earliest {low[1]} {low[3]} {low[2]:.1f} ps, latest {high[1]} {high[3]} {high[2]:.1f} ps")
        if skew > SKEW_LIMIT_PS:
            misses.append(f"{corner} {skew:.1f} ps")
    print("  flops: skew over the flip-flops alone; files: register file clock pin latencies;"
          " top, partition: skew inside the level")
    print("  latency at each sink: midway between early and late arrival;"
          f" per sink in {OUT}/func.CORNER.arrivals.tsv")
    # A miss listed in tb/pending, with its figure, is open as long as the
    # skew is no worse than that figure
    listed = pending_figure()
    worst = max(skews)
    if misses and not IGNORE_PENDING and listed is not None and worst <= listed + 0.5:
        print(f"OPEN skew over {SKEW_LIMIT_PS:.0f} ps: " + ", ".join(misses)
              + f", listed as {PENDING_ROW} at {listed:.1f} ps in {PENDING}")
        return
    if misses:
        extra = f", worse than the {listed:.1f} ps listed in {PENDING}" if listed is not None else ""
        fail(f"skew over {SKEW_LIMIT_PS:.0f} ps: " + ", ".join(misses) + extra)
    if listed is not None:
        print(f"  note: the skew is met but {PENDING_ROW} is still listed in {PENDING}")
    print(f"PASS clock skew: at most {SKEW_LIMIT_PS:.0f} ps at " + " and ".join(corners))


def pending_figure():
    if not PENDING.exists():
        return None
    for line in PENDING.read_text().splitlines():
        words = line.split()
        if words and words[0] == PENDING_ROW:
            match = re.match(r"([0-9.]+)", words[1] if len(words) > 1 else "")
            if not match:
                raise CannotRun(f"{PENDING} lists {PENDING_ROW} without its figure in ps")
            return float(match.group(1))
    return None


def main():
    global OUT, LATE_PIN, IGNORE_PENDING
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "skew"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--drop-pin", action="append", default=[], metavar="INSTANCE/PIN")
    parser.add_argument("--bound-pin", action="append", default=[], metavar="INSTANCE/PIN")
    parser.add_argument("--late-pin", metavar="PIN=PS",
                        help="delay the clock at one sink by PS ps on its net (a fault of the skew check)")
    parser.add_argument("--corner", action="append", choices=["SS", "FF"], help="skew at these corners only")
    parser.add_argument("--ignore-pending", action="store_true",
                        help="fail on a skew miss even when tb/pending lists it (for the check's fault)")
    parser.add_argument("--stock-gate-views", action="store_true",
                        help="read the kit's clock gate views unchanged (a fault of the check)")
    arguments = parser.parse_args()
    OUT = arguments.out
    faults = [word for pin in arguments.drop_pin for word in ("--drop-pin", pin)]
    faults += [word for pin in arguments.bound_pin for word in ("--bound-pin", pin)]
    LATE_PIN = arguments.late_pin or ""
    IGNORE_PENDING = arguments.ignore_pending
    try:
        threads = max(1, min(arguments.threads, 4))
        if arguments.check == "timing":
            check_timing(threads, faults, arguments.stock_gate_views)
        else:
            check_skew(threads, faults, arguments.corner or ["SS", "FF"])
    except Missing as error:
        fail(f"nets without parasitics or bound: {error}")
    except CannotRun as error:
        fail(f"can't run: {error}")


if __name__ == "__main__":
    main()
