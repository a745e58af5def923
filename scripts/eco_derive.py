#!/usr/bin/env python3
# ============================================================================
# eco_derive.py : functional patch from a resynthesized netlist
# ============================================================================

import argparse
import gzip
import hashlib
import random
import re
import sys
from pathlib import Path

WORD_BLOCKS = 1024
BLOCK_BITS = 64
COUNTED_BLOCKS = 512
COUNTED_VALUES = 64
COUNTED_SHARE = 0.7
WIDTH = WORD_BLOCKS * BLOCK_BITS
MASK = (1 << WIDTH) - 1
ONE_SHARES = [-5, -3, 0, 3, 5]
SEED = 1


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
# Each cell's output functions come from its Liberty. A cell with a state
# (flop, latch, clock gate) or without a function starts cones; so do the
# macros and the hardened partitions.
def read_liberty(path, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M)) or "clock_gating_integrated_cell" in body
        pins = {}
        for match in re.finditer(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body, re.M):
            pin = match.group(1)
            block = body[match.end():match.end() + 4000]
            block = block[:block.find("timing") if "timing" in block else len(block)]
            direction = re.search(r"direction\s*:\s*(\w+)", block)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
            pins[pin] = (direction.group(1) if direction else "internal", function.group(1) if function else None)
        for match in re.finditer(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
            block = body[match.end():match.end() + 2000]
            direction = re.search(r"direction\s*:\s*(\w+)", block)
            kind = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", block)
            width = re.search(rf"type\s*\(\s*{kind.group(1)}\s*\).*?bit_width\s*:\s*(\d+)", text, re.S) if kind else None
            if direction and width:
                for bit in range(int(width.group(1))):
                    pins[f"{match.group(1)}[{bit}]"] = (direction.group(1), None)
        cells[name] = {"sequential": sequential, "pins": pins}


def compile_function(text):
    """A Liberty function as a Python expression over pin values."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    expression = re.sub(r"\)\s+\(", ") & (", expression)
    expression = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+\s|\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*?);", re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "module", "endmodule", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def bits(expression):
    """The nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in re.findall(r"\\\S+\s|[^,\s{}]+", expression[1:-1])]
    return [plain(expression)] if expression else []


def read_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"//.*$", "", text, flags=re.M)
    modules = {}
    for match in MODULE.finditer(text):
        name, body = match.group(1), match.group(3)
        ports = {}
        for kind, _, high, low, names in DECLARATION.findall(body):
            if kind == "wire":
                continue
            for port in re.findall(r"\\\S+\s|[\w$\[\]]+", names):
                port = plain(port)
                if high:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{port}[{bit}]"] = kind
                else:
                    ports[port] = kind
        instances = []
        for cell, instance, connections in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin, expression in CONNECTION.findall(connections.strip() + ","[:0]):
                nets = bits(expression)
                pin = plain(pin)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            instances.append((cell, plain(instance), pins))
        assigns = [(plain(target), plain(source)) for target, source in ASSIGN.findall(body)]
        modules[name] = {"ports": ports, "instances": instances, "assigns": assigns}
    return modules


def widen(pins, known):
    """A whole bus given by its name is split into its bits."""
    wide = {}
    for pin, net in pins.items():
        if pin not in known and f"{pin}[0]" in known:
            for bit in range(len([name for name in known if name.startswith(pin + "[")])):
                wide[f"{pin}[{bit}]"] = f"{net}[{bit}]"
        else:
            wide[pin] = net
    return wide


def flatten(modules, top):
    """Flat instances {name: (cell, {pin: net})}, ports {name: kind}, aliases."""
    instances = {}
    aliases = {}

    def walk(module, prefix, outer):
        def net_of(net):
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                return "CONST1" if net.endswith("1") else "CONST0"
            if net in outer:
                return outer[net]
            return prefix + net

        for target, source in modules[module]["assigns"]:
            aliases[net_of(target)] = net_of(source)
        for cell, name, pins in modules[module]["instances"]:
            if cell in modules:
                pins = widen(pins, set(modules[cell]["ports"]))
                inner = {port: net_of(net) for port, net in pins.items()}
                walk(cell, prefix + name + "/", inner)
            else:
                instances[prefix + name] = (cell, {pin: net_of(net) for pin, net in pins.items()})

    walk(top, "", {})
    return instances, modules[top]["ports"], aliases


class Design:
    def __init__(self, path, top, cells):
        modules = read_modules(path)
        if top not in modules:
            raise CannotRun(f"no module {top} in {path}")
        self.instances, self.ports, aliases = flatten(modules, top)
        self.cells = cells

        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        self.driver = {}
        self.loads = {}
        # Fill and taps have no signal pins and no timing view.
        self.instances = {name: item for name, item in self.instances.items() if item[1] or item[0] in cells}
        for name, (cell, pins) in self.instances.items():
            view = cells.get(cell)
            if view is None:
                raise CannotRun(f"{path}: no Liberty view of {cell} ({name})")
            pins = widen(pins, set(view["pins"]))
            self.instances[name] = (cell, pins)
            for pin, net in list(pins.items()):
                net = resolve(net)
                pins[pin] = net
                direction = view["pins"].get(pin, ("unknown", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise CannotRun(f"{path}: pin {pin} of {cell} ({name}) has no direction")
        self.outputs = {port: resolve(port) for port, kind in self.ports.items() if kind == "output"}

    def is_start(self, name):
        cell = self.instances[name][0]
        view = self.cells[cell]
        return view["sequential"] or all(function is None for direction, function in view["pins"].values()
                                         if direction == "output")


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------
# Every start of a cone gets a random word, keyed by the start's name, which
# both netlists share for ports and registers. In the first blocks most
# buses of registers or ports hold the block's number, so that decodes of
# small values, such as register addresses, are hit; the other blocks are
# random with a share of ones of their own.
BUS_BIT = re.compile(r"^(.*)\[(\d+)\](\$\w+)?(/\w+)?$")


class Values:
    def __init__(self, held):
        self.words = {}
        self.held = held

    @staticmethod
    def draw(*words):
        return random.Random(hashlib.sha256(" ".join(map(str, (SEED, *words))).encode()).digest())

    @staticmethod
    def chunk(draw, share):
        """Random bits with a share of ones of 2^share (below 0) or 1 - 2^-share."""
        chunk = draw.getrandbits(BLOCK_BITS)
        for _ in range(abs(share) - 1 if share else 0):
            if share < 0:
                chunk &= draw.getrandbits(BLOCK_BITS)
            else:
                chunk |= draw.getrandbits(BLOCK_BITS)
        return chunk

    def start(self, key):
        if key in self.held:
            return MASK if self.held[key] else 0
        if key not in self.words:
            bus = BUS_BIT.match(key)
            inverted = key.endswith("/QN")
            draw = self.draw(key)
            word = 0
            for block in range(WORD_BLOCKS):
                counted = block < COUNTED_BLOCKS
                if counted and bus and self.draw(bus.group(1), block).random() < COUNTED_SHARE:
                    one = ((block % COUNTED_VALUES) >> int(bus.group(2))) & 1
                    chunk = (1 << BLOCK_BITS) - 1 if one != inverted else 0
                else:
                    chunk = self.chunk(draw, 0 if counted else draw.choice(ONE_SHARES))
                word |= chunk << (block * BLOCK_BITS)
            self.words[key] = word
        return self.words[key]


def simulate(design, values, functions):
    value = {"CONST0": 0, "CONST1": MASK}
    for port, kind in design.ports.items():
        if kind == "input":
            value[port] = values.start(f"port:{port}")

    def net_value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current not in design.driver:
                value[current] = values.start(f"open:{current}")
                stack.pop()
                continue
            name, pin = design.driver[current]
            cell, pins = design.instances[name]
            if design.is_start(name):
                value[current] = values.start(f"reg:{name}/{pin}")
                stack.pop()
                continue
            names, code = functions[(cell, pin)]
            pending = [pins[input] for input in names if pins.get(input) not in value]
            missing = [input for input in names if input not in pins]
            if missing:
                raise CannotRun(f"{name} ({cell}) leaves {missing} unconnected")
            if pending:
                stack.extend(pending)
                if len(stack) > 200000:
                    raise CannotRun("a combinational loop")
                continue
            value[current] = eval(code, {"MASK": MASK}, {input: value[pins[input]] for input in names})
            stack.pop()
        return value[net]

    return net_value


def functions_of(cells):
    found = {}
    for cell, view in cells.items():
        for pin, (direction, function) in view["pins"].items():
            if direction == "output" and function is not None and not view["sequential"]:
                found[(cell, pin)] = compile_function(function)
    return found


# ----------------------------------------------------------------------------
# Ends of cones
# ----------------------------------------------------------------------------
# Data inputs of registers, clock gate enables, macro and partition inputs,
# and output ports. Scan inputs, scan enables and clock pins are left out,
# as scan_en is held at 0.
SKIPPED_PINS = {"CLK", "SE", "SI", "clk", "CK"}


def ends_of(design):
    ends = {}
    for name, (cell, pins) in design.instances.items():
        if not design.is_start(name):
            continue
        view = design.cells[cell]
        for pin, net in pins.items():
            if view["pins"].get(pin, ("", None))[0] == "input" and pin not in SKIPPED_PINS \
                    and not pin.endswith("clk") and not pin.endswith("clk_in"):
                ends[f"{name}/{pin}"] = net
    for port, net in design.outputs.items():
        if not port.startswith("scan_out"):
            ends[f"port:{port}"] = net
    return ends


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def derive(frozen, revised, held, prefix):
    functions = functions_of(frozen.cells)
    values = Values(held)
    frozen_value = simulate(frozen, values, functions)
    revised_value = simulate(revised, values, functions)

    frozen_ends = ends_of(frozen)
    revised_ends = ends_of(revised)
    lost = sorted(set(frozen_ends) - set(revised_ends))
    if lost:
        raise CannotRun(f"{len(lost)} ends of the frozen netlist are gone in the revised one, such as {lost[:3]}")
    changed = sorted(end for end, net in revised_ends.items()
                     if end not in frozen_ends or revised_value(net) != frozen_value(frozen_ends[end]))

    # Frozen nets by value, for reuse. Clock and scan nets are never reused.
    reusable = {}
    for net in frozen.driver:
        if net.startswith("clknet") or "scan" in net:
            continue
        name, pin = frozen.driver[net]
        if frozen.instances[name][0].startswith(("ICG", "TIE")):
            continue
        reusable.setdefault(frozen_value(net), net)

    new_cells = []
    new_nets = {}
    copied = {}
    counter = [0]

    def frozen_net_for(net):
        """The frozen net that carries the revised net, or a new net and cell."""
        if net in copied:
            return copied[net]
        if net in ("CONST0", "CONST1"):
            raise CannotRun("a cone ends on a constant, which the patch does not tie")
        if net in revised.ports:
            copied[net] = ("net", net)
            return copied[net]
        driver = revised.driver.get(net)
        if driver is None:
            raise CannotRun(f"the revised net {net} has no driver")
        name, pin = driver
        if revised.is_start(name):
            if name in frozen.instances:
                frozen_pins = frozen.instances[name][1]
                if pin not in frozen_pins:
                    raise CannotRun(f"{name} has no pin {pin} in the frozen netlist")
                copied[net] = ("net", frozen_pins[pin])
                return copied[net]
            copied[net] = ("new", new_net(net))
            return copied[net]
        value = revised_value(net)
        if value in reusable:
            copied[net] = ("net", reusable[value])
            return copied[net]
        cell, pins = revised.instances[name]
        counter[0] += 1
        instance = f"{prefix}_{counter[0]}"
        copied[net] = ("new", new_net(net))
        connections = {}
        for input_pin, input_net in pins.items():
            direction = revised.cells[cell]["pins"][input_pin][0]
            if direction == "output":
                connections[input_pin] = copied[net] if input_net == net else ("new", new_net(input_net))
        for input_pin, input_net in pins.items():
            if revised.cells[cell]["pins"][input_pin][0] == "input":
                connections[input_pin] = frozen_net_for(input_net)
        new_cells.append({"name": instance, "master": cell, "pins": connections, "origin": name})
        return copied[net]

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"{prefix}_net_{len(new_nets) + 1}"
        return new_nets[net]

    # New registers keep the revised names, so that the sign-off pairs them.
    new_registers = []
    reconnect = []
    for end in changed:
        name, _, pin = end.rpartition("/")
        if end.startswith("port:"):
            raise CannotRun(f"the output {end[5:]} changes, which the patch does not handle")
        if name not in frozen.instances:
            if name in [register["name"] for register in new_registers]:
                continue
            cell, pins = revised.instances[name]
            connections = {}
            for register_pin, register_net in pins.items():
                direction = revised.cells[cell]["pins"][register_pin][0]
                if direction == "output":
                    connections[register_pin] = frozen_net_for(register_net)
                elif register_pin in SKIPPED_PINS:
                    connections[register_pin] = ("keep", register_net)
                else:
                    connections[register_pin] = frozen_net_for(register_net)
            new_registers.append({"name": name, "master": cell, "pins": connections})
            continue
        # Where the change is one frozen net, a gate of two inputs applies it
        # to the old input: new = old ^ net, or its complement.
        old_net = frozen_ends[end]
        difference = frozen_value(old_net) ^ revised_value(revised_ends[end])
        fix = None
        for master, wanted in (("XOR2xp5_ASAP7_75t_R", difference), ("XNOR2xp5_ASAP7_75t_R", difference ^ MASK)):
            if wanted in reusable:
                fix = (master, reusable[wanted])
                break
        if fix:
            counter[0] += 1
            instance = f"{prefix}_{counter[0]}"
            output = ("new", f"{prefix}_net_fix_{counter[0]}")
            new_cells.append({"name": instance, "master": fix[0], "origin": f"{end} changed by {fix[1]}",
                              "pins": {"A": ("net", old_net), "B": ("net", fix[1]), "Y": output}})
            reconnect.append({"instance": name, "pin": pin, "old": old_net, "new": output})
            continue
        reconnect.append({"instance": name, "pin": pin,
                          "old": old_net, "new": frozen_net_for(revised_ends[end])})
    return changed, new_cells, new_registers, reconnect


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def reference(net):
    kind, name = net
    return f"{{{kind} {tcl_word(name)}}}"


def write_patch(path, changed, new_cells, new_registers, reconnect, sources):
    lines = ["# Generated by scripts/eco_derive.py from " + " and ".join(sources) + "; do not edit",
             f"# Ends whose function changes: {len(changed)}", ""]
    for end in changed:
        lines.append(f"#   {end}")
    lines.append("")
    lines.append("set eco_registers {")
    for register in new_registers:
        pins = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(register["pins"].items()))
        lines.append(f"    {{{tcl_word(register['name'])} {register['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in new_cells:
        pins = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"    {{{cell['name']} {cell['master']} {{{pins}}} {tcl_word(cell['origin'])}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for item in reconnect:
        lines.append(f"    {{{tcl_word(item['instance'])} {item['pin']} {tcl_word(item['old'])} {reference(item['new'])}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, type=Path, help="netlist of the routed layout")
    parser.add_argument("--revised", required=True, type=Path, help="netlist synthesized from the revised RTL")
    parser.add_argument("--top", default="tcu")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    try:
        cells = {}
        for path in arguments.liberty:
            if not path.exists():
                raise CannotRun(f"{path} is missing")
            read_liberty(path, cells)
        held = {}
        for item in arguments.hold:
            port, _, value = item.partition("=")
            held[f"port:{port}"] = int(value)
        frozen = Design(arguments.frozen, arguments.top, cells)
        revised = Design(arguments.revised, arguments.top, cells)
        changed, new_cells, new_registers, reconnect = derive(frozen, revised, held, arguments.prefix)
    except CannotRun as error:
        print(f"eco_derive: FAIL {error}")
        sys.exit(1)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    write_patch(arguments.out, changed, new_cells, new_registers, reconnect,
                [str(arguments.frozen), str(arguments.revised)])
    print(f"eco_derive: {len(changed)} ends change: " + ", ".join(changed))
    print(f"eco_derive: {len(new_registers)} new registers, {len(new_cells)} new cells,"
          f" {len(reconnect)} inputs reconnected; patch in {arguments.out}")
    for cell in new_cells:
        print(f"  {cell['name']:12} {cell['master']:24} copies {cell['origin']}")


if __name__ == "__main__":
    main()
