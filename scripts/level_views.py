# ============================================================================
# level_views.py : final netlist and parasitics of each level
# ============================================================================

import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

BUILD = Path(os.environ.get("BUILD", "build"))
CHECKS = Path(os.environ.get("CHECKS_DIR", BUILD / "checks"))
SIGNOFF = Path(os.environ.get("CHECKS_SIGNOFF", BUILD / "signoff"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
LEVELS = ["tcu_part", "tcu"]

# The sign-off run and layout folder of each level. A later revision of the
# top names its own (CHECKS_TOP_RUN, CHECKS_TOP_DIR).
RUNS = {"tcu_part": "tcu_part", "tcu": os.environ.get("CHECKS_TOP_RUN", "tcu")}
TOP_DIR = Path(os.environ.get("CHECKS_TOP_DIR", BUILD / "tcu"))


def run_folder(level):
    return SIGNOFF / RUNS[level]


class CannotRun(Exception):
    pass


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def signature(paths, *words):
    digest = hashlib.sha256()
    for path in paths:
        path = Path(path)
        digest.update(str(path).encode())
        if path.exists():
            state = path.stat()
            digest.update(f"{state.st_size} {state.st_mtime_ns}".encode())
    for word in words:
        digest.update(str(word).encode())
    return digest.hexdigest()


def run(command, log, timeout, env=None, cwd=None):
    """Runs a tool with its output in log. A time-out or a non-zero exit can't pass."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **(env or {})}, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s; see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-5:]
        raise CannotRun(f"{command[0]} exited with {result.returncode}; see {log}\n    " + "\n    ".join(tail))
    return log.read_text(errors="replace")


def signoff_report(level):
    """The report of the level's whole sign-off run, or None."""
    report = run_folder(level) / "report.json"
    if not report.exists():
        return None
    data = json.loads(report.read_text())
    if data.get("early"):
        return None
    return data


# ----------------------------------------------------------------------------
# Layout in progress
# ----------------------------------------------------------------------------
# Until a whole sign-off run exists, the most advanced DEF of the level is
# taken, and the level's netlist and parasitics are written from it.
def def_candidates(level):
    override = os.environ.get({"tcu_part": "CHECKS_PART_DEF", "tcu": "CHECKS_TOP_DEF"}[level])
    if override:
        return [Path(override)]
    folders = [BUILD / "tcu_part", BUILD / "part_be"] if level == "tcu_part" else [TOP_DIR]
    names = [f"final/{level}.def", "route.def", "cts.def", "place.def"]
    return [folder / name for name in names for folder in folders]


def part_lef():
    override = os.environ.get("CHECKS_PART_LEF")
    candidates = [Path(override)] if override else [
        BUILD / "tcu_part/final/tcu_part.lef", BUILD / "tcu_part/tcu_part.lef", BUILD / "flow_top/tcu_part.lef"]
    for path in candidates:
        if path.exists():
            return path
    raise CannotRun("no abstract of tcu_part to read the top's DEF with: " + ", ".join(map(str, candidates)))


def export(level, timeout=1800):
    found = [path for path in def_candidates(level) if path.exists()]
    if not found:
        raise CannotRun(f"no layout of {level}: none of " + ", ".join(map(str, def_candidates(level))))
    layout = found[0]
    lefs = [part_lef()] if level == "tcu" else []
    folder = CHECKS / "levels" / level
    stamp = folder / "stamp"
    script = Path("scripts/layout_export.tcl")
    key = signature([layout, *lefs, script])
    netlist, spef = folder / "final.v", folder / "final.spef"
    if not (stamp.exists() and stamp.read_text().split("\n")[0] == key and netlist.exists() and spef.exists()):
        for old in (stamp, netlist, spef):
            old.unlink(missing_ok=True)
        text = run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)], folder / "export.log", timeout,
                   env={"EXPORT_OUT": str(folder), "EXPORT_DEF": str(layout), "EXPORT_LEFS": " ".join(map(str, lefs))})
        if "EXPORT done" not in text:
            raise CannotRun(f"the export of {layout} did not finish; see {folder / 'export.log'}")
        kind = "extracted" if "EXPORT parasitics extracted" in text else "placement estimate"
        stamp.write_text(f"{key}\n{kind}\n")
    kind = stamp.read_text().split("\n")[1]
    return {"netlist": netlist, "spef": {corner: spef for corner in ("SS", "TT", "FF")},
            "origin": f"{layout} ({kind} parasitics, written to {folder})", "final": False,
            "estimate": kind != "extracted", "def": layout}


# ----------------------------------------------------------------------------
# Views of a level
# ----------------------------------------------------------------------------
# Where names hold a /, the layout's parasitics name another divider. The
# flat run reads them through a partition's path, where / divides, so such a
# file is copied with / as its divider when the other one is used nowhere
# else in it.
def slash_divider(level, corner, path):
    with open(path) as stream:
        head = [next(stream, "") for _ in range(20)]
    dividers = [line.split()[1] for line in head if line.startswith("*DIVIDER")]
    if not dividers:
        raise CannotRun(f"{path} has no *DIVIDER line")
    if dividers[0] == "/":
        return path
    copy = CHECKS / "levels" / level / f"signoff.{corner}.spef"
    stamp = copy.with_suffix(".stamp")
    key = signature([path])
    if stamp.exists() and copy.exists() and stamp.read_text() == key:
        return copy
    copy.parent.mkdir(parents=True, exist_ok=True)
    text = Path(path).read_text()
    if text.count(dividers[0]) != 1:
        raise CannotRun(f"{path} uses its divider {dividers[0]} in names too")
    copy.write_text(text.replace(f"*DIVIDER {dividers[0]}", "*DIVIDER /", 1))
    stamp.write_text(key)
    return copy


def views(level, corners):
    """Netlist, parasitics for each corner, and where they came from."""
    report = signoff_report(level)
    folder = run_folder(level)
    if report is not None:
        netlist = folder / "layout/final.v"
        spef = {corner: folder / f"parasitics/{corner}.spef" for corner in corners}
        missing = [str(path) for path in [netlist, *spef.values()] if not path.exists()]
        if missing:
            raise CannotRun(f"the sign-off run in {folder} lacks " + ", ".join(missing))
        spef = {corner: slash_divider(level, corner, path) for corner, path in spef.items()}
        return {"netlist": netlist, "spef": spef, "final": True, "estimate": False,
                "origin": f"sign-off run {folder} (verdict {report.get('verdict')})",
                "def": folder / "layout/final.def"}
    return export(level)
