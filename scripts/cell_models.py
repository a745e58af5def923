#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation models of the kit's cells from Liberty
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"cell_models: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("-o", "--output", required=True, type=Path)
    arguments = parser.parse_args()

    for path in arguments.liberty + arguments.lef:
        if not path.is_file():
            fail(f"{path} is missing")

    # Logic cells and flops. Clock gates have no function in Liberty and are
    # modelled by hand.
    output = arguments.output
    output.parent.mkdir(parents=True, exist_ok=True)
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in arguments.liberty)
    script += f"write_verilog -noattr {output}.logic"
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"yosys did not run: {error}")
    if result.returncode != 0:
        fail(f"yosys failed: {result.stderr.strip()[-400:]}")
    models = Path(f"{output}.logic").read_text()
    known = set(re.findall(r"^module (\w+)", models, re.M))
    if len(known) < 100:
        fail(f"only {len(known)} cells read from Liberty")

    # Fill, decap and tap cells have no pins but supplies, and get empty
    # modules so that a final netlist that lists them elaborates.
    stubs = []
    for lef in arguments.lef:
        for macro in re.split(r"^MACRO ", lef.read_text(), flags=re.M)[1:]:
            name = macro.split()[0]
            if re.search(r"^\s+CLASS CORE (SPACER|WELLTAP)\b", macro, re.M) and name not in known:
                stubs.append(f"module {name} ();\nendmodule\n")
    if not stubs:
        fail("no fill or tap cells found in the LEF files")

    output.write_text(models + "\n" + "\n".join(stubs))
    Path(f"{output}.logic").unlink()
    print(f"cell_models: {len(known)} cells from Liberty and {len(stubs)} empty physical cells in {output}")


if __name__ == "__main__":
    main()
