#!/usr/bin/env python3
# ============================================================================
# ir_maps.py : static drop maps at 1.25 times full load
# ============================================================================

import argparse
import csv
import gzip
import json
import re
import struct
import tomllib
import zlib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from level_views import (BUILD, CHECKS, PARTITIONS, PLATFORM, CannotRun, fail, run, run_folder, signature,
                         signoff_report, views)

LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0
NETS = ["VDD", "VSS"]
LEVELS = ["tcu", "tcu_part"]
SPEC_MACRO_W = {"fakeregfile_64x64": 1.5e-3, "fakeregfile_128x64": 2.5e-3}
PARTITION_MACROS = 8
RUN_TIMEOUT_S = 3600
OUT = CHECKS / "ir"


def supply_volts(corner):
    lib = PLATFORM / f"lib/NLDM/asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"
    opener = gzip.open if lib.suffix == ".gz" else open
    with opener(lib, "rt") as stream:
        for line in stream:
            match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise CannotRun(f"no nom_voltage in {lib}")


def read_voltages(path):
    """Each supply pin's (x, y, volts) from a solver's voltage file."""
    points = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        wanted = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise CannotRun(f"{path} lacks the columns {sorted(wanted)}")
        for row in reader:
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                raise CannotRun(f"unreadable row in {path}: {row}")
    if not points:
        raise CannotRun(f"{path} holds no voltages")
    return points


# ----------------------------------------------------------------------------
# Own solver run
# ----------------------------------------------------------------------------
# Without a sign-off run, the grid is solved here at 1.25 times the powers of
# the full-load run of the power check, with the macros' figures of the
# specification added to their Liberty power as the sign-off does.
def layer_ohms():
    """Per square from the kit's resistance per micron and the layer's width; M8 and M9 as M7."""
    text = (PLATFORM / "setRC.tcl").read_text()
    widths = {}
    layer = None
    for line in (PLATFORM / "lef/asap7_tech_1x_201209.lef").read_text().splitlines():
        match = re.match(r"LAYER (\w+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s+WIDTH ([\d.]+) ;", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
    ohms = {}
    for name, kohms in re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+)", text):
        ohms[name] = float(kohms) * 1e3 * widths[name]
    for name, kohms in re.findall(r"set_layer_rc -via (V\d) -resistance (\S+)", text):
        ohms[name] = float(kohms) * 1e3
    for name in ("M8", "M9"):
        ohms.setdefault(name, ohms["M7"])
    return " ".join(f"{name} {value:.4g}" for name, value in ohms.items())


def full_load_powers(level, layout):
    table = CHECKS / "power/workload.instances.tsv"
    used = CHECKS / "power/views.json"
    if not table.exists() or not used.exists():
        raise CannotRun(f"no full-load power per instance in {table}: run make check-power-ratios first")
    if json.loads(used.read_text()).get(level) != signature([layout["netlist"]]):
        raise CannotRun(f"the full-load power in {table} is of another netlist of {level}:"
                        " run make check-power-ratios again")
    powers = {}
    with open(table) as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != ["instance", "cell", "total_w"]:
            raise CannotRun(f"{table} has no header")
        for name, cell, watts in rows:
            powers[name] = (cell, float(watts) + SPEC_MACRO_W.get(cell, 0.0))
    return powers


def level_powers(level, powers):
    if level == "tcu_part":
        prefix = PARTITIONS[0] + "/"
        return {name[len(prefix):]: watts for name, (cell, watts) in powers.items() if name.startswith(prefix)}
    own = {}
    for name, (cell, watts) in powers.items():
        head = name.split("/")[0]
        key = head if head in PARTITIONS else name
        own[key] = own.get(key, 0.0) + watts
    return own


def bump_points(half):
    for path in (BUILD / "tcu/tcu.bumps.toml", BUILD / "tcu/tcu.sources.toml"):
        if path.exists():
            sources = tomllib.loads(path.read_text()).get("power", {}).get("sources", {})
            return path, {net: [f"{layer} {x} {y} {half}" for layer, x, y in sources.get(net, [])] for net in NETS}
    raise CannotRun("no bump feed points of the top in build/tcu")


def own_run(level):
    layout = views(level, ["TT"])
    powers = level_powers(level, full_load_powers(level, layout))
    folder = OUT / level
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "powers.tsv"
    table.write_text("".join(f"{name}\t{LOAD_FACTOR * watts:.6e}\n" for name, watts in powers.items()
                             if not name.startswith("FILLER")))
    volts = supply_volts("TT")
    sources = {net: [] for net in NETS}
    words = "fed over its M6 supply pins"
    if level == "tcu":
        path, sources = bump_points(1.0)
        words = f"fed at the bumps of {path}"
    lefs = [str(BUILD / "tcu_part/final/tcu_part.lef")] if level == "tcu" else []

    def solve(net):
        points = folder / f"{net}.sources"
        points.write_text("\n".join(sources[net]) + ("\n" if sources[net] else ""))
        if level == "tcu" and not sources[net]:
            raise CannotRun(f"no bump feed points for {net}")
        voltages = folder / f"{net}.voltage.csv"
        voltages.unlink(missing_ok=True)
        text = run(["openroad", "-no_splash", "-threads", "1", "-exit", "scripts/ir_grid.tcl"],
                   folder / f"{net}.log", RUN_TIMEOUT_S,
                   env={"IR_DEF": str(layout["def"]), "IR_LEFS": " ".join(lefs), "IR_NET": net,
                        "IR_OHMS": layer_ohms(), "IR_VOLTS": str(volts), "IR_POWERS": str(table),
                        "IR_SOURCES": str(points) if sources[net] else "", "IR_OUT": str(voltages)})
        if "IR done" not in text or not voltages.exists():
            raise CannotRun(f"the solver wrote no voltages for {level} {net}; see {folder / net}.log")
        if re.search(r"PSM-007[123]", text):
            raise CannotRun(f"the solver found no node under the feed points of {level} {net}")
        return voltages

    with ThreadPoolExecutor(max_workers=2) as pool:
        files = dict(zip(NETS, pool.map(solve, NETS)))
    total = sum(powers.values())
    origin = (f"own solver run on {layout['def']}, {words}, TT ({volts} V), "
              f"{LOAD_FACTOR} x {1e3 * total:.1f} mW of full load from {CHECKS / 'power/workload.instances.tsv'}")
    return {"files": files, "scale": 1.0, "volts": volts, "corner": "TT", "origin": origin}


def signoff_run(level, report):
    folder = run_folder(level)
    power = report.get("checks", {}).get("power", {})
    match = re.search(r"corner (\w+)", " ".join(item.get("text", "") for item in power.get("items", [])))
    if not match:
        raise CannotRun(f"the power check of {folder} names no corner")
    corner = match.group(1)
    files = {net: folder / f"ir/{net}.voltage.csv" for net in NETS}
    missing = [str(path) for path in files.values() if not path.exists()]
    if missing:
        raise CannotRun("the sign-off run lacks " + ", ".join(missing))
    full = report.get("figures", {}).get("power_mw")
    return {"files": files, "scale": LOAD_FACTOR, "volts": supply_volts(corner), "corner": corner,
            "origin": f"sign-off run {folder} (verdict {report.get('verdict')}), ir at its power check's corner"
                      f" {corner} ({supply_volts(corner)} V) and full load ({full:.1f} mW), scaled by {LOAD_FACTOR}"}


def level_drops(level, threads):
    report = signoff_report(level)
    if report is not None and report.get("checks", {}).get("ir", {}).get("status") in ("pass", "fail"):
        solved = signoff_run(level, report)
    else:
        solved = own_run(level)
    drops = {}
    for net, path in solved["files"].items():
        points = read_voltages(path)
        rail = [(x, y, solved["scale"] * (solved["volts"] - volts if net == "VDD" else volts))
                for x, y, volts in points]
        drops[net] = rail
    return solved, drops


# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------
def colour(share):
    """Blue through green and yellow to red."""
    stops = [(0.0, (30, 60, 200)), (0.35, (40, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Scale labels, 5 x 7 dots per character
GLYPHS = {
    "0": [".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."],
    "1": ["..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "2": [".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"],
    "3": ["#####", "...#.", "..#..", "...#.", "....#", "#...#", ".###."],
    "4": ["...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."],
    "5": ["#####", "#....", "####.", "....#", "....#", "#...#", ".###."],
    "6": ["..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."],
    "7": ["#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."],
    "8": [".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."],
    "9": [".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."],
    ".": [".....", ".....", ".....", ".....", ".....", ".##..", ".##.."],
    "m": [".....", ".....", "##.#.", "#.#.#", "#.#.#", "#...#", "#...#"],
    "V": ["#...#", "#...#", "#...#", "#...#", "#...#", ".#.#.", "..#.."],
    " ": ["....."] * 7,
}
ZOOM = 2
DOT = 2
INK = (0, 0, 0)
PAPER = (255, 255, 255)
NO_PINS = (40, 40, 40)


def draw_text(pixels, left, top, text):
    for number, character in enumerate(text):
        for row, dots in enumerate(GLYPHS[character]):
            for column, dot in enumerate(dots):
                if dot == "#":
                    for y in range(DOT):
                        for x in range(DOT):
                            pixels[top + row * DOT + y][left + (number * 6 + column) * DOT + x] = INK


def drop_map(path, rail):
    """Worst drop in each bin, full scale at the map's worst, with a scale in mV on the right."""
    xs, ys = [x for x, _, _ in rail], [y for _, y, _ in rail]
    left, bottom = min(xs), min(ys)
    step = max(max(xs) - left, max(ys) - bottom) / 320
    width = int((max(xs) - left) / step) + 1
    height = int((max(ys) - bottom) / step) + 1
    worst = max(drop for _, _, drop in rail) or 1e-12
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in rail:
        column = int((x - left) / step)
        row = height - 1 - int((y - bottom) / step)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    # Rows of pins are finer than the bins: fill each gap from its neighbours.
    for _ in range(2):
        filled = [row[:] for row in grid]
        for row in range(height):
            for column in range(width):
                if grid[row][column] is not None:
                    continue
                near = [grid[r][c] for r in range(max(row - 1, 0), min(row + 2, height))
                        for c in range(max(column - 1, 0), min(column + 2, width)) if grid[r][c] is not None]
                if near:
                    filled[row][column] = max(near)
        grid = filled

    # Map, then a bar from 0 to the worst drop with three labels
    labels = [f"{1e3 * worst:.2f} mV", f"{0.5e3 * worst:.2f} mV", "0 mV"]
    text_height = 7 * DOT
    margin = text_height // 2 + 2
    map_width, map_height = ZOOM * width, ZOOM * height
    bar_left, bar_width, tick = map_width + 10, 18, 5
    text_left = bar_left + bar_width + tick + 3
    total_width = text_left + max(len(label) for label in labels) * 6 * DOT + 4
    total_height = map_height + 2 * margin
    pixels = [[PAPER] * total_width for _ in range(total_height)]
    for row in range(map_height):
        line = pixels[margin + row]
        for column in range(map_width):
            value = grid[row // ZOOM][column // ZOOM]
            line[column] = NO_PINS if value is None else colour(value / worst)
        share = 1 - row / max(map_height - 1, 1)
        line[bar_left:bar_left + bar_width] = [colour(share)] * bar_width
    for number, label in enumerate(labels):
        centre = margin + round(number * (map_height - 1) / 2)
        pixels[centre][bar_left + bar_width:bar_left + bar_width + tick] = [INK] * tick
        draw_text(pixels, text_left, centre - text_height // 2, label)
    write_png(path, total_width, total_height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    OUT.mkdir(parents=True, exist_ok=True)
    print(f"IR maps: static drop at {LOAD_FACTOR} x full load, both rails, both levels")
    worst = {}
    try:
        for level in LEVELS:
            solved, drops = level_drops(level, arguments.threads)
            print(f"  {level}: {solved['origin']}")
            for net in NETS:
                rail = drops[net]
                x, y, drop = max(rail, key=lambda point: point[2])
                share = 100 * drop / solved["volts"]
                worst[(level, net)] = (share, solved["volts"])
                picture = OUT / f"{level}.{net}.png"
                drop_map(picture, rail)
                print(f"    {net}: worst {1e3 * drop:.2f} mV = {share:.2f}% of {solved['volts']} V"
                      f" at ({x:g}, {y:g}) um; map {picture}")
    except CannotRun as error:
        fail(f"can't run: {error}")

    misses = []
    for net in NETS:
        top, part = worst[("tcu", net)][0], worst[("tcu_part", net)][0]
        total = top + part
        print(f"  {net}: top {top:.2f}% + partition {part:.2f}% = {total:.2f}% (limit {LIMIT_PCT:.1f}%)")
        if total > LIMIT_PCT:
            misses.append(f"{net} {total:.2f}%")
    if misses:
        fail(f"drop over {LIMIT_PCT:.1f}% of the supply at {LOAD_FACTOR} x full load: " + ", ".join(misses))
    print(f"PASS IR drop: top and partition together within {LIMIT_PCT:.1f}% on both rails")


if __name__ == "__main__":
    main()
