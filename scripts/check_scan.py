#!/usr/bin/env python3
# ============================================================================
# check_scan.py : scan shift simulation of a netlist in Verilator
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = {"tcu_part": 4, "tcu": 19}
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PLAIN_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL|ASYNC)\w*_ASAP7_")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "module", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"check_scan: FAIL {message}")
    sys.exit(1)


def modules_of(text):
    found = {}
    for match in MODULE.finditer(text):
        instances = [(cell, name) for cell, name, _ in INSTANCE.findall(match.group(2)) if cell not in KEYWORDS]
        found[match.group(1)] = instances
    return found


# Scan flops, and other flops and latches, which would be on no chain
def flops_of(modules, name):
    scan, plain = 0, 0
    for cell, _ in modules[name]:
        if cell.startswith("SDFH"):
            scan += 1
        elif PLAIN_FLOP.match(cell):
            plain += 1
        elif cell in modules:
            inner = flops_of(modules, cell)
            scan += inner[0]
            plain += inner[1]
    return scan, plain


# The broken copy for the check's own test leaves one scan input open.
def simulation_copy(source, target, cut_link):
    text = source.read_text()
    if cut_link is not None:
        flops = [match for match in INSTANCE.finditer(text) if match.group(1).startswith("SDFH")]
        if cut_link >= len(flops):
            fail(f"{source} has no scan flop {cut_link}")
        match = flops[cut_link]
        cut = re.sub(r"\.SI\s*\([^()]*\)", ".SI()", match.group(0))
        text = text[:match.start()] + cut + text[match.end():]
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True, nargs="+", type=Path)
    parser.add_argument("--cells", required=True, nargs="+", type=Path)
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--cut-link", type=int, help="leave the scan input of the Nth scan flop open")
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.cells + [arguments.bench]:
        if not path.is_file():
            fail(f"{path} is missing")
    if shutil.which("verilator") is None:
        fail("verilator is not installed")

    # ------------------------------------------------------------------------
    # Netlist copies and flop count
    # ------------------------------------------------------------------------
    arguments.out.mkdir(parents=True, exist_ok=True)
    copies = []
    modules = {}
    for index, path in enumerate(arguments.netlist):
        copy = arguments.out / f"netlist{index}.v"
        simulation_copy(path, copy, arguments.cut_link)
        copies.append(copy)
        modules.update(modules_of(copy.read_text()))
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(map(str, arguments.netlist))}")
    flops, plain = flops_of(modules, arguments.top)
    if flops == 0:
        fail(f"no scan flop in {arguments.top}")
    if plain:
        fail(f"{plain} flops or latches without scan in {arguments.top}")

    # ------------------------------------------------------------------------
    # Build and run
    # ------------------------------------------------------------------------
    build = arguments.out / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--top-module", "scan_shift_tb",
               "--Mdir", str(build), "-o", "scan_shift_tb"]
    if arguments.top == "tcu":
        command.append("-DSCAN_TOP")
    command += [str(arguments.bench)] + [str(copy) for copy in copies]
    for cells in arguments.cells:
        command += ["-v", str(cells)]
    log = arguments.out / "build.log"
    try:
        with log.open("w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"build took over {arguments.timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"build failed, see {log}")

    log = arguments.out / "run.log"
    command = [str(build / "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+1", f"+flops={flops}"]
    try:
        with log.open("w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"run took over {arguments.timeout} s, see {log}")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    chains = {}
    counted = None
    verdict = None
    for line in log.read_text().splitlines():
        if not line.startswith("SCAN "):
            continue
        if match := re.fullmatch(r"SCAN chain (\d+) length (-?\d+) inverted (\d) errors (\d+)", line):
            chains[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
        elif match := re.fullmatch(r"SCAN shifted (\d+) of (\d+) flops", line):
            counted = int(match.group(1))
        elif line == "SCAN PASS" or line.startswith("SCAN FAIL"):
            verdict = line
        else:
            fail(f"unread line in {log}: {line}")
    if verdict is None or counted is None or sorted(chains) != list(range(CHAINS[arguments.top])):
        fail(f"the run ended without a full result (exit {result.returncode}), see {log}")

    source = " ".join(map(str, arguments.netlist))
    for chain, (length, inverted, errors) in sorted(chains.items()):
        if length <= 0:
            print(f"check_scan: {arguments.top} chain {chain:2d}: broken, no shifted bit reached scan_out")
            continue
        state = "ok" if errors == 0 else f"{errors} bits wrong"
        print(f"check_scan: {arguments.top} chain {chain:2d}: {length:5d} flops, "
              f"{'inverting' if inverted else 'not inverting'}, {state}")
    print(f"check_scan: {arguments.top} from {source}: {counted} of {flops} scan flops shifted")
    if verdict != "SCAN PASS" or result.returncode != 0:
        fail(f"{arguments.top}: {verdict}, see {log}")
    print(f"check_scan: PASS {arguments.top}")


if __name__ == "__main__":
    main()
