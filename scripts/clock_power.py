#!/usr/bin/env python3
# ============================================================================
# clock_power.py : clock insertion and power by group
# ============================================================================

import argparse
import re
import shlex
import statistics
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from level_views import PARTITIONS, CannotRun, fail, run

CORNERS = ["SS", "FF"]
RUNS = ["workload", "quarter_rate", "idle"]
LEVEL_COLUMNS = [*PARTITIONS, "top"]
TIMEOUT_S = 3600


def read_table(path, header):
    """Rows of a tab-separated table as dicts; a missing file or a short line fails."""
    path = Path(path)
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise CannotRun(f"{path} does not start with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CannotRun(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line[:80]!r}")
        rows.append(dict(zip(header, fields)))
    return rows


def plain(name):
    return name.replace("\\", "")


def spread(values):
    return (f"{statistics.mean(values):7.1f} {statistics.pstdev(values):6.1f}"
            f" {min(values):7.1f} {max(values):7.1f}")


# ----------------------------------------------------------------------------
# Clock trees of each level
# ----------------------------------------------------------------------------
TREE = ["clock", "kind", "instance", "cell", "depth", "gate", "in_pin", "early_ps", "late_ps",
        "out_net", "wire_um", "layers", "fanout"]


def walk(timer, level, corner, release, out):
    """Runs the tree walk of one level and corner on the routed layout."""
    final = release / level / "final"
    top = level == "tcu"
    stem = out / f"{level}.{corner}"
    # The sign-off's extraction, as the flat check reads it: the layout's own
    # SPEF of a corner is written only with the hand-off views, and a build
    # that made none keeps an older one.
    spef = release / "signoff" / level / "parasitics" / f"{corner}.spef"
    for path in [final / f"{level}.odb", spef]:
        if not path.exists():
            raise CannotRun(f"{path} is missing")
    text = run([*shlex.split(timer), "scripts/clock_insertion.tcl"], f"{stem}.log", TIMEOUT_S,
               env={"CLOCK_CORNER": corner, "CLOCK_OUT": str(stem), "CLOCK_DB": str(final / f"{level}.odb"),
                    "CLOCK_SPEF": str(spef),
                    "CLOCK_SDC": f"constraints/{level}.func.sdc", "CLOCK_PORTS": "clk exp_clk" if top else "clk",
                    "CLOCK_PART_LIB": str(release / "tcu_part/final" / f"tcu_part.{corner}.lib") if top else ""})
    if "CLOCK done" not in text:
        raise CannotRun(f"the tree walk of {level} {corner} did not finish; see {stem}.log")
    return read_table(f"{stem}.tree.tsv", TREE)


class Tree:
    def __init__(self, rows):
        self.rows = [row for row in rows if row["clock"] == "clk"]
        self.nets = {}
        self.parent = {}
        net = None
        for row in self.rows:
            row["latency"] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            if row["kind"] == "net":
                net = row
                self.nets[row["in_pin"].rpartition("/")[0] or row["in_pin"]] = row
            else:
                self.parent[row["in_pin"]] = net

    def kind(self, kind, gate=None):
        return [row for row in self.rows if row["kind"] == kind and (gate is None or row["gate"] == gate)]

    def find(self, instance):
        for row in self.rows:
            if row["kind"] != "net" and plain(row["instance"]) == instance:
                return row
        raise CannotRun(f"{instance} is not on the clk tree")

    def path(self, row):
        """The cells from the port down to a load, each with the net it drives."""
        steps = []
        while True:
            net = self.parent[row["in_pin"]]
            steps.append((row, net))
            driver = net["in_pin"].rpartition("/")[0]
            if not driver:
                return list(reversed(steps))
            row = next(item for item in self.rows if item["kind"] in ("buffer", "gate") and item["instance"] == driver)


def depth_table(rows):
    levels = defaultdict(Counter)
    for row in rows:
        levels[int(row["depth"])][row["cell"].split("_")[0]] += 1
    return "; ".join(f"{depth}: " + " ".join(f"{count}x{cell}" for cell, count in sorted(cells.items()))
                     for depth, cells in sorted(levels.items()))


def insertion(arguments):
    release, out = arguments.release, arguments.out
    out.mkdir(parents=True, exist_ok=True)
    jobs = [(level, corner) for level in ("tcu", "tcu_part") for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=min(arguments.threads, 4)) as pool:
        trees = dict(zip(jobs, pool.map(lambda job: walk(arguments.timer, *job, release, out), jobs)))
    flat = {corner: read_table(release / "checks/flat" / f"func.{corner}.arrivals.tsv",
                               ["pin", "level", "kind", "early_ps", "late_ps", "latency_ps"]) for corner in CORNERS}

    report = []
    say = report.append
    for corner in CORNERS:
        top, part = Tree(trees["tcu", corner]), Tree(trees["tcu_part", corner])
        say(f"== {corner}: latency midway between early and late arrival (ps)")

        say("-- top: port clk to the root buffer and the trunk to each partition clk pin")
        root = top.find("clkbuf_0_clk")
        say(f"   port to root buffer input {root['latency']:6.1f}")
        for partition in top.kind("partition"):
            say(f"   trunk to {partition['instance']}/clk ({partition['latency']:.1f} ps):")
            for row, net in top.path(partition):
                say(f"     {row['instance']:28} {row['cell']:22} in {row['latency']:6.1f}"
                    f"  from {net['out_net']} {net['wire_um']} um [{net['layers']}] fanout {net['fanout']}")

        for name, tree, gate in (("top", top, "u_merge_gate.u_icg"), ("partition", part, "u_ctl.u_clock_gate.u_icg")):
            say(f"-- {name}: cells on the way to its gate and to the median flop of each branch, with input arrival")
            targets = [tree.find(gate)]
            for branch in sorted({row["gate"] for row in tree.kind("flop")}):
                group = sorted(tree.kind("flop", branch), key=lambda row: row["latency"])
                targets.append(group[len(group) // 2])
            for target in targets:
                say(f"   to {plain(target['instance'])} ({target['cell']}, {target['latency']:.1f} ps): " + " ".join(
                    f"{row['cell'].split('_')[0]}@{row['latency']:.0f}" for row, _ in tree.path(target)[:-1]))

        for name, tree in (("top", top), ("partition", part)):
            flops = tree.kind("flop")
            say(f"-- {name}: {len(flops)} flops of clk, arrival mean std min max {spread([row['latency'] for row in flops])}")
            say(f"   clock cells by depth: {depth_table(tree.kind('buffer') + tree.kind('gate'))}")
            say(f"   flops by depth: " + " ".join(f"{depth}:{count}" for depth, count in
                                                  sorted(Counter(int(row['depth']) for row in flops).items())))
            for gate in sorted({row["gate"] for row in flops}):
                group = tree.kind("flop", gate)
                say(f"   below {plain(gate) if gate != '-' else 'no gate'}: {len(group)} flops,"
                    f" arrival {spread([row['latency'] for row in group])}")

        say("-- partition: clk pin, root buffer, root gate, tree, leaves")
        root = part.find("clkbuf_0_clk")
        gate = part.find("u_ctl.u_clock_gate.u_icg")
        gated = part.nets["u_ctl.u_clock_gate.u_icg"]
        say(f"   clk pin to root buffer input {root['latency']:6.1f}")
        say(f"   root gate CLK {gate['latency']:6.1f}, GCLK {gated['latency']:6.1f}, delay"
            f" {gated['latency'] - gate['latency']:5.1f}, cells from root buffer to gate:"
            f" {' '.join(row['cell'] for row, _ in part.path(gate))}")
        below = [row for row in part.kind("flop", "u_ctl.u_clock_gate.u_icg")]
        say(f"   gate output to flops mean {statistics.mean(row['latency'] for row in below) - gated['latency']:6.1f}")
        leaves = [net for net in part.rows if net["kind"] == "net" and any(
            row["kind"] == "flop" for row in part.rows if part.parent.get(row["in_pin"]) is net)]
        wires = [float(net["wire_um"]) for net in leaves]
        fanouts = [int(net["fanout"]) for net in leaves]
        say(f"   leaf nets {len(leaves)}: wire um mean {statistics.mean(wires):.1f} max {max(wires):.1f},"
            f" fanout mean {statistics.mean(fanouts):.1f} max {max(fanouts)}")
        ungated = part.kind("flop", "-")
        if ungated:
            banks = Counter(bank_of(plain(row["instance"])) for row in ungated)
            say(f"   ungated branch: {len(ungated)} flops ({', '.join(f'{bank} {count}' for bank, count in banks.most_common(6))}),"
                f" cells {' '.join(row['cell'] for row, _ in part.path(ungated[0])[:-1])}")
        files = part.kind("regfile")
        gates = [row for row in part.kind("gate") if row["gate"] != "-"]
        say(f"   register-file branches: {len(gates)} gates {Counter(row['cell'] for row in gates).most_common()},"
            f" CLK arrival {spread([row['latency'] for row in gates])}")
        say(f"   register-file clock pins: {len(files)}, arrival {spread([row['latency'] for row in files])}")

        for kind, label in (("flop", "flops"), ("regfile", "register file clock pins")):
            rows = [row for row in flat[corner] if row["kind"] == kind]
            say(f"-- flat, both levels joined ({len(rows)} {label}): latency mean std min max")
            say(f"   all        {spread([float(row['latency_ps']) for row in rows])}")
            for level in ["top", *PARTITIONS]:
                say(f"   {level:10} {spread([float(row['latency_ps']) for row in rows if row['level'] == level])}")
        say("")

    text = "\n".join(report)
    (out / "clock_insertion.txt").write_text(text + "\n")
    print(text)
    print(f"clock insertion: trees in {out}/LEVEL.CORNER.tree.tsv, summary in {out}/clock_insertion.txt")


# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
CELLS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_pin_w", "q_toggles"]


def power_run(test, power_from, out):
    saif = power_from / f"{test}.saif"
    views = power_from / "views"
    inputs = [saif, *(views / level / name for level in ("tcu", "tcu_part") for name in ("final.v", "TT.spef"))]
    for path in inputs:
        if not path.exists():
            raise CannotRun(f"{path} is missing")
    stem = out / test
    script = Path("scripts/power_groups.tcl")
    table = Path(f"{stem}.cells.tsv")
    if table.exists() and table.stat().st_mtime > max(path.stat().st_mtime for path in [*inputs, script]):
        return
    table.unlink(missing_ok=True)
    text = run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)],
               f"{stem}.log", TIMEOUT_S,
               env={"POWER_OUT": str(stem), "POWER_SAIF": str(saif), "POWER_SCOPE": "tcu_tb/dut",
                    "POWER_SDC": "constraints/tcu.func.sdc", "POWER_INSTANCES": " ".join(PARTITIONS),
                    "POWER_TOP_NETLIST": str(views / "tcu/final.v"), "POWER_TOP_SPEF": str(views / "tcu/TT.spef"),
                    "POWER_PART_NETLIST": str(views / "tcu_part/final.v"),
                    "POWER_PART_SPEF": str(views / "tcu_part/TT.spef")})
    if "POWER done" not in text:
        raise CannotRun(f"the power run of {test} did not finish; see {stem}.log")


def renamed(power_from):
    names = {}
    for level in ("tcu", "tcu_part"):
        path = power_from / "views" / level / "renamed.txt"
        if not path.exists():
            raise CannotRun(f"{path} is missing")
        names.update({name.replace("/", "__"): name for name in path.read_text().split()})
    return names


def level_of(name):
    head = name.split("/", 1)[0]
    return head if head in PARTITIONS else "top"


def bank_of(name):
    """Register bank of a flop: the register's path without bit and partition."""
    name = name.split("$")[0]
    if level_of(name) != "top":
        name = name.split("/", 1)[1]
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(\[\*\])+$", "", name)


def group_of(name, cell, tree_cells):
    kind = tree_cells.get(name)
    if cell.startswith("fakeregfile"):
        return "register files (macros)"
    if cell.startswith("ICG"):
        if name.endswith(("u_ctl.u_clock_gate.u_icg", "u_merge_gate.u_icg")):
            return "clock gates, root and merge"
        if "_gate.u_icg" in name and ("u_ram" in name or "u_expbuf" in name):
            return "clock gates, register files"
        return "clock gates, other"
    if kind == "buffer":
        return "clock tree buffers"
    if cell.startswith(("HB",)):
        return "delay cells (HB)"
    if cell.startswith(("TIE", "FILL", "DECAP", "TAP")):
        return "rest (ties, fill)"
    return "combinational"


GATE_NAMES = {"u_ctl.u_clock_gate.u_icg": "root", "u_merge_gate.u_icg": "merge"}

# Banks kept whole in the short table; other registers count with their module.
# Release 1.4 holds the entries in the gate blocks (u_outq.g_slot[i].value,
# u_pick/g_part[p].g_entry[k].value).
KEPT = [r"u_outq\.slot", r"u_outq\.g_slot", r"u_outq\.mrg_event", r"u_pick/entry", r"u_pick/g_part",
        r"u_pick/key_stamp", r"u_pick/pick_"]


def module_of(bank):
    for pattern in KEPT:
        if re.match(pattern, bank):
            return pattern.replace("\\", "") + ("*" if pattern.endswith("_") else "")
    head = re.split(r"[./]", bank[::-1], maxsplit=1)
    return (head[1][::-1] if len(head) == 2 else bank) + ".*"


GROUPS = ["clock tree buffers", "clock gates, root and merge", "clock gates, register files", "clock gates, other",
          "flop clock pins", "flop data and rest", "combinational", "delay cells (HB)", "rest (ties, fill)"]


def power(arguments):
    power_from, out = arguments.power_from, arguments.out
    out.mkdir(parents=True, exist_ok=True)
    names = renamed(power_from)
    tree_cells = {}
    branch = {}
    for level, prefixes in (("tcu", [""]), ("tcu_part", [f"{name}/" for name in PARTITIONS])):
        for row in read_table(out / f"{level}.SS.tree.tsv", TREE):
            for prefix in prefixes:
                if row["kind"] in ("buffer", "gate"):
                    tree_cells[prefix + plain(row["instance"])] = row["kind"]
                elif row["kind"] == "flop":
                    branch[prefix + plain(row["instance"])] = GATE_NAMES.get(row["gate"], row["gate"]) \
                        if row["gate"] != "-" else ("none" if row["clock"] == "clk" else row["clock"])
    if not tree_cells:
        raise CannotRun("no clock tree cells; run the insertion first")

    with ThreadPoolExecutor(max_workers=min(arguments.threads, 3)) as pool:
        list(pool.map(lambda test: power_run(test, power_from, out), arguments.tests))

    report = []
    say = report.append
    banks = defaultdict(lambda: {"flops": 0, **{f"{test} {item}": 0.0 for test in arguments.tests
                                                 for item in ("clock_pin_w", "q_toggles")}})
    for test in arguments.tests:
        sums = defaultdict(float)
        cells = read_table(out / f"{test}.cells.tsv", CELLS)
        for row in cells:
            head, _, leaf = row["instance"].rpartition("/")
            name = f"{head}/{names[leaf]}" if head and leaf in names else names.get(leaf, row["instance"])
            level = level_of(name)
            watts = float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
            if row["clock_pin_w"] != "-":
                clock = float(row["clock_pin_w"])
                sums["flop clock pins", level] += clock
                sums["flop data and rest", level] += watts - clock
                if name not in branch:
                    raise CannotRun(f"{name} is on no clock tree of the walk")
                bank = banks[level if level == "top" else "partition", bank_of(name), branch[name]]
                bank["flops"] += test == arguments.tests[0]
                bank[f"{test} clock_pin_w"] += clock
                bank[f"{test} q_toggles"] += float(row["q_toggles"])
            else:
                sums[group_of(name, row["cell"], tree_cells), level] += watts
        say(f"== +test={test}: standard-cell power at TT by group (mW)")
        say(f"   {'group':30} " + " ".join(f"{level:>8}" for level in LEVEL_COLUMNS) + f" {'total':>8} {'share':>6}")
        total = sum(value for (group, _), value in sums.items() if group in GROUPS)
        for group in [*GROUPS, "register files (macros)"]:
            values = [1e3 * sums[group, level] for level in LEVEL_COLUMNS]
            share = f"{100 * sum(values) / (1e3 * total):5.1f}%" if group in GROUPS else ""
            say(f"   {group:30} " + " ".join(f"{value:8.3f}" for value in values) + f" {sum(values):8.3f} {share:>6}")
        values = [1e3 * sum(value for (group, level), value in sums.items() if group in GROUPS and level == column)
                  for column in LEVEL_COLUMNS]
        say(f"   {'standard cells':30} " + " ".join(f"{value:8.3f}" for value in values) + f" {sum(values):8.3f}")
        say("")

    modules = defaultdict(lambda: defaultdict(float))
    for (level, bank, gate), figures in banks.items():
        for key, value in figures.items():
            modules[level, module_of(bank), gate][key] += value
    for title, table in (("modules", modules), ("registers", banks)):
        say(f"== register {title}: flops (all instances), the gate above them, clock-pin power (mW),"
            " Q toggles per flop per clock cycle")
        say(f"   {'level':9} {'bank':44} {'gate':7} {'flops':>6} "
            + " ".join(f"{test[:12]:>12} {'toggle':>7}" for test in arguments.tests))
        for (level, bank, gate), figures in sorted(table.items(), key=lambda item: (item[0][0], -item[1]["flops"])):
            count = int(figures["flops"])
            say(f"   {level:9} {bank:44} {gate:7} {count:6d} " + " ".join(
                f"{1e3 * figures[f'{test} clock_pin_w']:12.4f} {figures[f'{test} q_toggles'] / count:7.4f}"
                for test in arguments.tests))
        say("")
    text = "\n".join(report)
    (out / "power_groups.txt").write_text(text + "\n")
    print(text)
    print(f"power groups: cells in {out}/TEST.cells.tsv, summary in {out}/power_groups.txt")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["insertion", "power"])
    parser.add_argument("--release", type=Path, required=True, help="build folder of the release read")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timer", default="", help="command that runs the tree walk on a routed layout")
    parser.add_argument("--tests", nargs="+", default=RUNS)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    arguments.power_from = arguments.release / "checks/power"
    try:
        if arguments.step == "insertion":
            if not arguments.timer:
                raise CannotRun("no --timer to walk the routed layout with")
            insertion(arguments)
        else:
            power(arguments)
    except CannotRun as error:
        fail(f"can't run: {error}")
    except (KeyError, ValueError, StopIteration, statistics.StatisticsError) as error:
        fail(f"can't read: {error!r}")


if __name__ == "__main__":
    main()
