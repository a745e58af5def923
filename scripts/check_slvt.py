#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : share of SLVT cells at each level
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
MACROS = {"fakeregfile_64x64", "fakeregfile_128x64"}
PARTITION = "tcu_part"


def fail(message):
    print(f"check_slvt: FAIL {message}")
    sys.exit(1)


# Masters of the named module in a Verilog netlist, or of all components in
# a DEF
def masters(path, module):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if path.suffix == ".def":
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if section is None:
            fail(f"{path} has no COMPONENTS section")
        found = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
        if len(found) != int(section.group(1)):
            fail(f"{path}: {len(found)} components read, {section.group(1)} declared")
        return found
    body = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if body is None:
        fail(f"{path} has no module {module}")
    found = []
    for statement in body.group(1).split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] in {"input", "output", "inout", "wire", "assign", "reg"}:
            continue
        if "(" not in statement:
            fail(f"{path}: unread statement '{' '.join(words)[:60]}'")
        found.append(words[0])
    return found


def count(path, module):
    flavors = Counter()
    blocks = Counter()
    for master in masters(path, module):
        if master in MACROS or master == PARTITION:
            blocks[master] += 1
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        match = CELL.match(master)
        if match is None:
            fail(f"{path}: cell {master} has no known threshold voltage")
        flavors[FLAVORS[match.group(1)]] += 1
    if not flavors:
        fail(f"{path}: no standard cells")
    return flavors, blocks


def line(name, source, flavors):
    total = sum(flavors.values())
    shares = "  ".join(f"{vt} {flavors[vt]:6d} ({100.0 * flavors[vt] / total:4.1f}%)"
                       for vt in ("SLVT", "RVT", "LVT") + (("SRAM",) if flavors["SRAM"] else ()))
    print(f"check_slvt: {name:<26} {total:7d} cells  {shares}  from {source}")
    return 100.0 * flavors["SLVT"] / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, type=Path, help="partition netlist or DEF")
    parser.add_argument("--top", required=True, type=Path, help="top netlist or DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    part, _ = count(arguments.part, PARTITION)
    top, blocks = count(arguments.top, "tcu")
    copies = blocks[PARTITION]
    if copies != 4:
        fail(f"{arguments.top} holds {copies} partitions, 4 expected")
    everything = Counter({vt: copies * part[vt] + top[vt] for vt in FLAVORS.values()})

    shares = {
        PARTITION: line(PARTITION, arguments.part, part),
        "tcu": line("tcu (own cells)", arguments.top, top),
        "all": line(f"all ({copies} x {PARTITION} + tcu)", "both", everything),
    }
    over = [name for name, share in shares.items() if share > arguments.limit]
    if over:
        fail(f"SLVT share over {arguments.limit:g}% at {', '.join(over)}")
    print(f"check_slvt: PASS, SLVT at most {arguments.limit:g}% at each level and in all")


if __name__ == "__main__":
    main()
