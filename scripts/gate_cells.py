#!/usr/bin/env python3
# ============================================================================
# gate_cells.py : kit cell models for netlist simulation in Verilator
# ============================================================================

import re
import sys
from pathlib import Path

from level_views import PLATFORM

# The kit ships models of its RVT cells alone, and builds its flip-flops,
# latches and clock gates from table primitives. In Verilator such a flip-flop
# updates within the clock edge's own evaluation, so a register behind a clock
# buffer or gate takes the new value a cycle early. Those cells are replaced
# here by plain edge-triggered models, and every model is given for each Vt.
SEQUENTIAL = {
    "SDFH": ("(QN, D, SE, SI, CLK)", "output reg QN; input D, SE, SI, CLK;",
             "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "SDFL": ("(QN, D, SE, SI, CLK)", "output reg QN; input D, SE, SI, CLK;",
             "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    "DFFHQN": ("(QN, D, CLK)", "output reg QN; input D, CLK;", "always @(posedge CLK) QN <= ~D;"),
    "DFFHQ": ("(Q, D, CLK)", "output reg Q; input D, CLK;", "always @(posedge CLK) Q <= D;"),
    "DFFLQN": ("(QN, D, CLK)", "output reg QN; input D, CLK;", "always @(negedge CLK) QN <= ~D;"),
    "DFFLQ": ("(Q, D, CLK)", "output reg Q; input D, CLK;", "always @(negedge CLK) Q <= D;"),
    "DFFASRHQN": ("(QN, D, RESETN, SETN, CLK)", "output reg QN; input D, RESETN, SETN, CLK;",
                  "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!RESETN) QN <= 1'b1; else if (!SETN) QN <= 1'b0; else QN <= ~D;"),
    "DHL": ("(Q, D, CLK)", "output reg Q; input D, CLK;", "always_latch if (CLK) Q = D;"),
    "DLL": ("(Q, D, CLK)", "output reg Q; input D, CLK;", "always_latch if (!CLK) Q = D;"),
    "ICG": ("(GCLK, ENA, SE, CLK)", "output GCLK; input ENA, SE, CLK; reg open;",
            "always_latch if (!CLK) open = ENA | SE;\n    assign GCLK = CLK & open;"),
}
VTS = ["R", "L", "SL"]


def kit_models():
    files = sorted((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(files) != 5:
        raise SystemExit(f"FAIL can't run: expected 5 cell model files in {PLATFORM}/verilog/stdcell, found {len(files)}")
    return files


def write(out):
    family = re.compile(r"^(" + "|".join(sorted(SEQUENTIAL, key=len, reverse=True)) + r")x\w+_ASAP7_75t_R$")
    combinational = []
    sequential = set()
    for path in kit_models():
        text = path.read_text()
        text = re.sub(r"^primitive\b.*?^endprimitive", "", text, flags=re.M | re.S)
        for module in re.finditer(r"^module\s+(\w+).*?^endmodule", text, flags=re.M | re.S):
            name = module.group(1)
            if "altos_" in module.group(0):
                if not family.match(name):
                    continue
                sequential.add(name)
            else:
                combinational.append(module.group(0))

    lines = ["`timescale 1ns/1ps"]
    for vt in VTS:
        for body in combinational:
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body))
        for name in sorted(sequential):
            ports, declarations, behaviour = SEQUENTIAL[family.match(name).group(1)]
            lines += [f"module {name[:-1]}{vt} {ports};", f"    {declarations}", f"    {behaviour}", "endmodule"]
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines) + "\n")
    return len(sequential)


if __name__ == "__main__":
    print(f"{write(sys.argv[1])} sequential cells modelled")
