#!/usr/bin/env python3
# ============================================================================
# spef_stitch.py : top and partition parasitics joined at partition pins
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3}
SMALL_OHM = 1e-3


class StitchError(Exception):
    pass


def canonical(name):
    return name.replace("\\", "")


def split_node(token, delimiter):
    """Splits NAME:SUFFIX at the last delimiter that is not escaped."""
    at = token.rfind(delimiter)
    while at > 0 and token[at - 1] == "\\":
        at = token.rfind(delimiter, 0, at - 1)
    if at <= 0:
        return token, None
    return token[:at], token[at + 1:]


def spef_name(name):
    """A DEF name in SPEF form: every other character than letters, digits,
    _ and / escaped, as DEF escapes the brackets in a name but not a bus's."""
    out = []
    at = 0
    while at < len(name):
        if name[at] == "\\" and at + 1 < len(name):
            out.append(name[at:at + 2])
            at += 2
            continue
        if name[at].isalnum() or name[at] in "_/[]":
            out.append(name[at])
        else:
            out.append("\\" + name[at])
        at += 1
    return "".join(out)


def number(text):
    return float(text.split(":")[0])


def scaled(text, factor):
    if factor == 1.0:
        return text
    return ":".join(format(float(part) * factor, ".6g") for part in text.split(":"))


# ----------------------------------------------------------------------------
# SPEF reading
# ----------------------------------------------------------------------------
class Net:
    def __init__(self, lines):
        words = lines[0].split()
        if len(words) < 3 or words[0] != "*D_NET":
            raise StitchError(f"not a *D_NET line: {lines[0]!r}")
        self.token, self.total = words[1], words[2]
        self.lines = lines
        self.conn, self.caps, self.res = [], [], []
        section = None
        for line in lines[1:]:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                break
            elif words[0] == "*INDUC" or section is None:
                raise StitchError(f"unsupported line in {self.token}: {line.strip()!r}")
            elif section == "*CONN":
                self.conn.append(words)
            elif section == "*CAP":
                self.caps.append(words[1:])
            else:
                self.res.append(words[1:])

    def subnode_ids(self, delimiter):
        found = [-1]
        for words in self.caps + self.res:
            for token in words[:-1]:
                prefix, suffix = split_node(token, delimiter)
                if prefix == self.token and suffix and suffix.isdigit():
                    found.append(int(suffix))
        return max(found)


class Spef:
    """Header, name map and nets of one file, as written."""

    def __init__(self, path, keep=lambda net: True):
        self.path = Path(path)
        self.header, self.preamble, self.names, self.nets = [], [], {}, []
        self.last_index = 0
        self.divider = self.delimiter = None
        self.c_unit = self.r_unit = None
        self.pin_cap = "NONE"
        section = "header"
        block = None
        with open(self.path) as stream:
            for line in stream:
                if block is not None:
                    block.append(line)
                    if line.startswith("*END"):
                        net = Net(block)
                        if keep(net):
                            self.nets.append(net)
                        block = None
                    continue
                if line.startswith("*D_NET"):
                    section = "nets"
                    block = [line]
                    continue
                if line.startswith("*R_NET") or line.startswith("*D_PNET") or line.startswith("*R_PNET"):
                    raise StitchError(f"{path}: reduced or physical nets are not handled: {line.strip()}")
                if section == "header":
                    if line.startswith("*NAME_MAP"):
                        section = "map"
                        continue
                    self.header.append(line)
                    self.setting(line)
                    continue
                if section == "map":
                    words = line.split()
                    if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                        self.names[words[0]] = words[1]
                        self.last_index = max(self.last_index, int(words[0][1:]))
                        continue
                    if words:
                        section = "preamble"
                self.preamble.append(line)
        if block is not None:
            raise StitchError(f"{path} ends inside a *D_NET")
        if None in (self.divider, self.delimiter, self.c_unit, self.r_unit):
            raise StitchError(f"{path} lacks one of *DIVIDER, *DELIMITER, *C_UNIT, *R_UNIT")

    def setting(self, line):
        words = line.split()
        if not words:
            return
        if words[0] == "*DESIGN_FLOW":
            match = re.search(r"PIN_CAP\s+(\w+)", line)
            if match:
                self.pin_cap = match.group(1)
        elif words[0] == "*DIVIDER":
            self.divider = words[1]
        elif words[0] == "*DELIMITER":
            self.delimiter = words[1]
        elif words[0] in ("*C_UNIT", "*R_UNIT"):
            if len(words) != 3 or words[2].upper() not in UNITS:
                raise StitchError(f"{self.path}: unreadable unit line {line.strip()!r}")
            value = float(words[1]) * UNITS[words[2].upper()]
            if words[0] == "*C_UNIT":
                self.c_unit = value
            else:
                self.r_unit = value

    def name(self, token):
        if token.startswith("*") and token[1:].isdigit():
            if token not in self.names:
                raise StitchError(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return token

    def slash(self, name):
        """The name with / as divider, which the flat run reads."""
        if self.divider == "/":
            return name
        return re.sub(r"(?<!\\)" + re.escape(self.divider), "/", name)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
class DefNet:
    def __init__(self, name, pins, wires, vias):
        self.name, self.pins, self.wires, self.vias = name, pins, wires, vias


def def_statements(path):
    """Each statement of the NETS section as a list of words."""
    units = None
    inside = False
    words = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                if re.match(r"NETS\s+\d+", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            words.extend(line.split())
            if words and words[-1] == ";":
                yield units, words
                words = []
    if not inside:
        raise StitchError(f"{path} has no NETS section")


def routes(words, start, units):
    """Wire length in um on each layer, and the vias up from each layer."""
    wires, vias = {}, {}
    previous = None
    layer = None
    at = start
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[at + 1]
            previous = None
            at += 2
            continue
        if word == "+":
            if words[at + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = None
            at += 1
            continue
        if word == "RECT":
            at += 6
            continue
        if word == "VIRTUAL":
            point = words[at + 2:at + 4]
            previous = (int(point[0]) if point[0] != "*" else previous[0],
                        int(point[1]) if point[1] != "*" else previous[1])
            at += 5
            continue
        if layer is None:
            at += 1
            continue
        if word == "(":
            close = words.index(")", at)
            x, y = words[at + 1], words[at + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                wires[layer] = wires.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / units
            previous = (x, y)
            at = close + 1
            continue
        if word not in ("MASK", "TAPER", "TAPERRULE", "STYLE") and not word.isdigit() and previous is not None:
            vias[layer] = vias.get(layer, 0) + 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            at += 1
        at += 1
    return wires, vias


def read_def_nets(path, wanted):
    """Nets for which wanted(pins) holds: pins as (component, pin)."""
    nets = {}
    for units, words in def_statements(path):
        if words[0] != "-":
            continue
        pins = []
        at = 2
        while at < len(words) and words[at] == "(":
            close = words.index(")", at)
            pins.append((words[at + 1], words[at + 2]))
            at = close + 1
        if not wanted(pins):
            continue
        nets[canonical(words[1])] = DefNet(words[1], pins, *routes(words, at, units))
    return nets


class LayerRC:
    """Resistance and capacitance of each layer and via in setRC.tcl."""

    def __init__(self, path):
        self.path = path
        self.wire, self.via = {}, {}
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            # setRC.tcl holds kilohm and femtofarad per micron, the library units.
            if "-layer" in options and "-capacitance" in options:
                self.wire[options["-layer"]] = (float(options["-resistance"]) * 1e3,
                                                float(options["-capacitance"]) * 1e-15)
            elif "-via" in options:
                self.via[options["-via"]] = float(options["-resistance"]) * 1e3
        if not self.wire or not self.via:
            raise StitchError(f"{path} gives no layer or via resistance")

    def estimate(self, layout):
        """Ohm and farad of the routed wire."""
        ohm = farad = 0.0
        for layer, length in layout.wires.items():
            if layer not in self.wire:
                raise StitchError(f"{self.path} lacks the layer {layer} of {layout.name}")
            ohm += length * self.wire[layer][0]
            farad += length * self.wire[layer][1]
        for layer, count in layout.vias.items():
            ohm += count * self.via.get("V" + layer.lstrip("M"), max(self.via.values()))
        return ohm, farad


# ----------------------------------------------------------------------------
# Joined nets
# ----------------------------------------------------------------------------
class Joined:
    """One top net and every partition segment behind its partition pins."""

    def __init__(self, label, top):
        self.label = label
        self.name = None
        self.top = top
        self.source = top
        self.segments = []
        self.next_id = 0
        self.bounds = []
        self.hubs = []
        self.state = "joined"

    def new_id(self):
        self.next_id += 1
        return self.next_id - 1


class Stitch:
    def __init__(self, arguments):
        self.instances = arguments.instances.split()
        self.drop = set(arguments.drop_pin or [])
        self.force_bound = set(arguments.bound_pin or [])
        self.rc = LayerRC(arguments.setrc)

        # Partition port nets
        self.part = Spef(arguments.part, keep=lambda net: any(words[0] == "*P" for words in net.conn))
        self.ports = {}
        for net in self.part.nets:
            ports = [canonical(self.part.name(words[1])) for words in net.conn if words[0] == "*P"]
            if len(ports) > 1:
                raise StitchError(f"partition net {self.part.name(net.token)} reaches the ports {ports}")
            self.ports[ports[0]] = net
        self.port_of_net = {net.token: port for port, net in self.ports.items()}

        self.top = Spef(arguments.top)
        self.delimiter = self.top.delimiter
        if self.part.delimiter != self.delimiter:
            raise StitchError(f"the delimiters differ: {self.delimiter} at the top, {self.part.delimiter} inside")
        if self.part.pin_cap != self.top.pin_cap:
            raise StitchError(f"pin capacitance is {self.top.pin_cap} at the top and {self.part.pin_cap} inside")
        self.c_scale = self.part.c_unit / self.top.c_unit
        self.r_scale = self.part.r_unit / self.top.r_unit
        self.instance_tokens = {token for token, name in self.top.names.items() if name in self.instances}
        self.instance_tokens.update(self.instances)

        self.top_def = read_def_nets(arguments.top_def,
                                     lambda pins: any(component in self.instances for component, _ in pins))
        self.part_def = read_def_nets(arguments.part_def, lambda pins: any(component == "PIN" for component, _ in pins))
        self.part_def_ports = {canonical(pin): net for net in self.part_def.values()
                               for component, pin in net.pins if component == "PIN"}

        # The layer estimate is scaled up until it covers the extracted
        # resistance and capacitance of every crossing net that has both.
        self.factors = {
            "top": self.calibrate(self.top, [net for net in self.top.nets if self.crossing(net)], self.top_def),
            "partition": self.calibrate(self.part, self.part.nets, self.part_def),
        }

        self.joins = {}
        self.offsets = {}
        self.index_offset = {instance: self.top.last_index + at * self.part.last_index
                             for at, instance in enumerate(self.instances)}
        self.joined = []
        self.count = {"bounded_top": 0, "bounded_partition": 0, "left": 0, "no_top_wire": 0,
                      "unconnected_at_top": 0}
        self.notes = []
        self.plan()

    # ------------------------------------------------------------------------
    # Which segments meet at which pin
    # ------------------------------------------------------------------------
    def hier_pin(self, token):
        prefix, suffix = split_node(token, self.delimiter)
        if suffix is None or prefix not in self.instance_tokens:
            return None
        return self.top.name(prefix), canonical(suffix)

    def crossing(self, net):
        return any(words[0] == "*I" and self.hier_pin(words[1]) for words in net.conn)

    def calibrate(self, spef, nets, layouts):
        r_factor = c_factor = 1.0
        for net in nets:
            layout = layouts.get(canonical(spef.slash(spef.name(net.token))))
            if layout is None:
                continue
            ohm, farad = self.rc.estimate(layout)
            if ohm > 0:
                r_factor = max(r_factor, sum(number(words[-1]) for words in net.res) * spef.r_unit / ohm)
            if farad > 0:
                c_factor = max(c_factor, number(net.total) * spef.c_unit / farad)
        return r_factor, c_factor

    def plan(self):
        on_top = set()
        by_name = {}
        for net in self.top.nets:
            pins = [self.hier_pin(words[1]) for words in net.conn if words[0] == "*I"]
            pins = [pin for pin in pins if pin]
            if not pins:
                continue
            joined = Joined(self.top.slash(self.top.name(net.token)), net)
            joined.name = net.token
            by_name[canonical(joined.label)] = joined
            for pin in pins:
                self.attach(joined, pin)
                on_top.add(pin)

        # Crossings that the layout holds and the top's parasitics lack
        for key, layout in self.top_def.items():
            pins = [(component, canonical(pin)) for component, pin in layout.pins if component in self.instances]
            if key in by_name:
                missing = [pin for pin in pins if pin not in on_top]
                if missing:
                    self.leave(by_name[key], f"top parasitics lack the pins {missing}")
                continue
            joined = Joined(layout.name, None)
            joined.name = spef_name(layout.name)
            others = [pin for pin in layout.pins if pin[0] not in self.instances]
            if others or layout.wires or layout.vias:
                joined.bounds.append(("top", layout))
                self.count["bounded_top"] += 1
            else:
                self.count["no_top_wire"] += 1
            by_name[key] = joined
            for pin in pins:
                self.attach(joined, pin)
                on_top.add(pin)

        # A port left open at the top keeps its segment under its own name
        for instance in self.instances:
            for port in sorted(set(self.ports) | set(self.part_def_ports)):
                if (instance, port) in on_top:
                    continue
                if port in self.ports:
                    inner = self.part.name(self.ports[port].token)
                else:
                    inner = spef_name(self.part_def_ports[port].name)
                joined = Joined(f"{instance}/{self.part.slash(inner)}", None)
                joined.name = joined.label
                self.attach(joined, (instance, port))
                self.count["unconnected_at_top"] += 1
                by_name[canonical(joined.label)] = joined

        # Requested faults and bounds
        crossings = {f"{instance}/{port}" for joined in by_name.values() for instance, port, _, _ in joined.segments}
        unknown = (self.drop | self.force_bound) - crossings
        if unknown:
            raise StitchError(f"no net crosses the partition pins {sorted(unknown)}")
        for key, joined in by_name.items():
            pins = {f"{instance}/{port}" for instance, port, _, _ in joined.segments}
            if pins & self.force_bound and joined.top is not None:
                if key not in self.top_def:
                    raise StitchError(f"the layout has no net {joined.label} to bound")
                joined.top = None
                joined.bounds.append(("top", self.top_def[key]))
                self.count["bounded_top"] += 1
                self.notes.append(f"bounded on request {joined.label}")
            if pins & self.drop:
                self.leave(joined, "dropped on request")
        self.joined = list(by_name.values())

        # Node numbers: the top's own, then each segment, then the joins
        for joined in self.joined:
            joined.next_id = (joined.source.subnode_ids(self.delimiter) if joined.source else 0) + 1
            for at, (instance, port, net, _) in enumerate(joined.segments):
                offset = joined.next_id
                if net is not None:
                    joined.next_id += net.subnode_ids(self.delimiter) + 1
                joined.segments[at] = (instance, port, net, offset)
                if net is not None:
                    self.offsets[(instance, net.token)] = (joined, offset)
            for instance, port, _, _ in joined.segments:
                self.joins[(instance, port)] = (joined, joined.new_id())
            joined.hubs = [joined.new_id() for _ in joined.bounds]

    def attach(self, joined, pin):
        instance, port = pin
        net = self.ports.get(port)
        if net is None:
            layout = self.part_def_ports.get(port)
            if layout is None:
                raise StitchError(f"{instance}/{port} is neither in the partition's parasitics nor in its layout")
            if len(layout.pins) > 1 or layout.wires or layout.vias:
                joined.bounds.append((instance, layout))
                self.count["bounded_partition"] += 1
        joined.segments.append((instance, port, net, 0))

    def leave(self, joined, reason):
        if joined.state != "left":
            joined.state = "left"
            self.count["left"] += 1
        self.notes.append(f"left {joined.label}: {reason}")

    # ------------------------------------------------------------------------
    # Node names
    # ------------------------------------------------------------------------
    # The flat file keeps the top's name map and adds the partition's for each
    # instance, each above the one before it.
    def node(self, joined, number):
        return f"{joined.name}{self.delimiter}{number}"

    def top_node(self, token):
        pin = self.hier_pin(token)
        if pin and pin in self.joins:
            return self.node(*self.joins[pin])
        return self.top.slash(token)

    def part_name(self, instance, token):
        if token.startswith("*") and token[1:].isdigit():
            return f"*{int(token[1:]) + self.index_offset[instance]}"
        return f"{instance}/{self.part.slash(token)}"

    def part_node(self, instance, token):
        prefix, suffix = split_node(token, self.delimiter)
        if suffix is None:
            port = canonical(self.part.name(token))
            if (instance, port) not in self.joins:
                raise StitchError(f"port node {token} of the partition has no join")
            return self.node(*self.joins[(instance, port)])
        if (instance, prefix) in self.offsets and suffix.isdigit():
            joined, offset = self.offsets[(instance, prefix)]
            return self.node(joined, offset + int(suffix))
        return f"{self.part_name(instance, prefix)}{self.delimiter}{suffix}"

    # ------------------------------------------------------------------------
    # Joined nets
    # ------------------------------------------------------------------------
    def write_joined(self, stream, joined, late):
        conn, grounds, couplings, res = [], {}, [], []
        total = 0.0

        def ground(node, value):
            grounds[node] = grounds.get(node, 0.0) + value

        if joined.top is not None:
            net = joined.top
            total += number(net.total)
            for words in net.conn:
                if words[0] == "*I" and self.hier_pin(words[1]):
                    continue
                conn.append(self.top.slash(" ".join(words)))
            for words in net.caps:
                if len(words) == 2:
                    ground(self.top_node(words[0]), number(words[1]))
                else:
                    couplings.append((self.top_node(words[0]), self.top_node(words[1]), words[2]))
            for words in net.res:
                res.append((self.top_node(words[0]), self.top_node(words[1]), words[2]))

        for instance, port, net, offset in joined.segments:
            if net is None:
                continue
            total += number(net.total) * self.c_scale
            for words in net.conn:
                if words[0] != "*P":
                    node = self.part_node(instance, words[1])
                    conn.append(" ".join([words[0], node, *without_coordinates(words[2:])]))
            for words in net.caps:
                if len(words) == 2:
                    ground(self.part_node(instance, words[0]), number(words[1]) * self.c_scale)
                else:
                    couplings.append((self.part_node(instance, words[0]),
                                      self.part_node(instance, words[1]), scaled(words[2], self.c_scale)))
            for words in net.res:
                res.append((self.part_node(instance, words[0]), self.part_node(instance, words[1]),
                            scaled(words[2], self.r_scale)))

        # A missing segment is taken from the layout. For late paths its whole
        # wire resistance runs from every pin to one node, which carries the
        # whole wire capacitance, so no path through the real tree sees more.
        # For early paths the wire is left out.
        for (side, layout), hub in zip(joined.bounds, joined.hubs):
            if late:
                ohm, farad = self.rc.estimate(layout)
                r_factor, c_factor = self.factors["top" if side == "top" else "partition"]
                ohm = max(ohm * r_factor, SMALL_OHM) / self.top.r_unit
                farad = farad * c_factor / self.top.c_unit
            else:
                ohm, farad = SMALL_OHM / self.top.r_unit, 0.0
            hub = self.node(joined, hub)
            ground(hub, farad)
            total += farad
            ends = []
            for component, pin in layout.pins:
                if side == "top" and component in self.instances:
                    ends.append(self.node(*self.joins[(component, canonical(pin))]))
                elif component == "PIN" and side != "top":
                    ends.append(self.node(*self.joins[(side, canonical(pin))]))
                elif component == "PIN":
                    conn.append(f"*P {spef_name(pin)} B")
                    ends.append(spef_name(pin))
                else:
                    inside = f"{side}/" if side != "top" else ""
                    node = f"{inside}{spef_name(component)}{self.delimiter}{spef_name(pin)}"
                    conn.append(f"*I {node} B")
                    ends.append(node)
            for end in ends:
                res.append((end, hub, format(ohm, ".6g")))

        lines = [f"*D_NET {joined.name} {total:.6g}", "*CONN", *conn, "*CAP"]
        count = 0
        for node, value in grounds.items():
            count += 1
            lines.append(f"{count} {node} {value:.6g}")
        for first, second, value in couplings:
            count += 1
            lines.append(f"{count} {first} {second} {value}")
        lines.append("*RES")
        for count, (first, second, value) in enumerate(res, 1):
            lines.append(f"{count} {first} {second} {value}")
        lines.append("*END")
        stream.write("\n".join(lines) + "\n\n")

    # ------------------------------------------------------------------------
    # Flat file
    # ------------------------------------------------------------------------
    def write_flat(self, path, late=True):
        crossing = {joined.source.token for joined in self.joined if joined.source is not None}
        ports = {net.token for net in self.part.nets}
        with open(path, "w") as stream:
            for line in self.top.header:
                stream.write("*DIVIDER /\n" if line.startswith("*DIVIDER") else line)
            stream.write("*NAME_MAP\n")
            for token, name in self.top.names.items():
                stream.write(f"{token} {self.top.slash(name)}\n")
            for instance in self.instances:
                for token, name in self.part.names.items():
                    if token not in ports:
                        stream.write(f"{self.part_name(instance, token)} {instance}/{self.part.slash(name)}\n")
            stream.writelines(self.top.slash(line) for line in self.top.preamble)
            for net in self.top.nets:
                if net.token not in crossing:
                    stream.write(self.rename_couplings(net))
            for joined in self.joined:
                if joined.state != "left":
                    self.write_joined(stream, joined, late)
            for instance in self.instances:
                self.write_instance(stream, instance, ports)

    def rename_couplings(self, net):
        """The net's text, its couplings to partition pins moved to the joins."""
        if not any(len(words) == 3 and (self.hier_pin(words[0]) or self.hier_pin(words[1])) for words in net.caps):
            return self.top.slash("".join(net.lines))
        lines = []
        section = None
        for line in net.lines:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
            elif section == "*CAP" and len(words) == 4:
                line = f"{words[0]} {self.top_node(words[1])} {self.top_node(words[2])} {words[3]}\n"
            lines.append(line)
        return self.top.slash("".join(lines))

    def write_instance(self, stream, instance, ports):
        """The partition's own nets under the instance's path."""
        scale = {"*CAP": self.c_scale, "*RES": self.r_scale}
        with open(self.part.path) as reader:
            skipping = True
            section = None
            for line in reader:
                if line.startswith("*D_NET"):
                    words = line.split()
                    skipping = words[1] in ports
                    if not skipping:
                        stream.write(f"*D_NET {self.part_name(instance, words[1])} "
                                     f"{scaled(words[2], self.c_scale)}\n")
                    continue
                if skipping:
                    continue
                if line.startswith("*"):
                    section = line.split(None, 1)[0]
                    if section in ("*I", "*P"):
                        words = line.split()
                        line = " ".join([words[0], self.part_node(instance, words[1]),
                                         *without_coordinates(words[2:])]) + "\n"
                elif section in scale:
                    words = line.split()
                    if len(words) > 2:
                        nodes = [self.part_node(instance, token) for token in words[1:-1]]
                        line = " ".join([words[0], *nodes, scaled(words[-1], scale[section])]) + "\n"
                stream.write(line)

    def figures(self):
        return {
            "crossing_nets": len(self.joined),
            "crossing_pins": sum(len(joined.segments) for joined in self.joined),
            "crossing_joined": sum(1 for joined in self.joined if joined.state != "left" and not joined.bounds),
            "crossing_bounded": sum(1 for joined in self.joined if joined.state != "left" and joined.bounds),
            "crossing_left": self.count["left"],
            "crossing_no_top_wire": self.count["no_top_wire"],
            "crossing_bounded_top": self.count["bounded_top"],
            "crossing_bounded_partition": self.count["bounded_partition"],
            "ports_unconnected_at_top": self.count["unconnected_at_top"],
            "bound_r_factor_top": round(self.factors["top"][0], 3),
            "bound_c_factor_top": round(self.factors["top"][1], 3),
            "bound_r_factor_partition": round(self.factors["partition"][0], 3),
            "bound_c_factor_partition": round(self.factors["partition"][1], 3),
        }


def without_coordinates(words):
    """*CONN attributes less *C, as partition coordinates mean nothing at the top."""
    kept = []
    at = 0
    while at < len(words):
        if words[at] == "*C":
            at += 3
            continue
        kept.append(words[at])
        at += 1
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--setrc", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-pin", action="append")
    parser.add_argument("--bound-pin", action="append")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        stitch = Stitch(arguments)
        stitch.write_flat(out / "flat.spef")
        early = out / "flat.early.spef"
        early.unlink(missing_ok=True)
        if any(joined.bounds and joined.state != "left" for joined in stitch.joined):
            stitch.write_flat(early, late=False)
    except (StitchError, OSError, ValueError, IndexError) as error:
        print(f"STITCH failed: {error}")
        sys.exit(1)
    figures = stitch.figures()
    (out / "stitch.figures").write_text("".join(f"FIGURE {name} {value}\n" for name, value in figures.items()))
    (out / "stitch.notes").write_text("".join(note + "\n" for note in stitch.notes))
    for name, value in figures.items():
        print(f"STITCH {name} {value}")
    print("STITCH done")


if __name__ == "__main__":
    main()
