import json
import re

NET_START = re.compile(r"^    - (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")
WIRING_START = ("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ", "NEW ")
SECTION = re.compile(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|BLOCKAGES|FILLS|GROUPS|REGIONS|NONDEFAULTRULES) (\d+) ;")


class Net:
    def __init__(self, name, lines):
        self.name = name
        self.lines = lines
        self.connections = []
        self.properties = ""
        self.wiring = []
        self.header_count = len(lines)
        in_header = True
        for index, line in enumerate(lines):
            text = line.rstrip("\n")
            if index == 0:
                text = text[len(NET_START.match(text).group(0)):]
            stripped = text.strip()
            if in_header and not stripped.startswith(WIRING_START):
                head, plus, rest = text.partition("+")
                self.connections += CONNECTION.findall(head)
                if plus:
                    self.properties = (self.properties + " " + plus + rest).strip()
                continue
            if in_header:
                self.header_count = index
            in_header = False
            self.wiring.append(stripped)
        if self.properties.endswith(";"):
            self.properties = self.properties[:-1].strip()
        if self.wiring and self.wiring[-1].endswith(";"):
            self.wiring[-1] = self.wiring[-1][:-1].rstrip()

    def wiring_lines(self):
        return self.lines[self.header_count:]

    def elements(self):
        return [wiring_element(text) for text in self.wiring]


# one routing statement, whichever way its path was written
def wiring_element(text):
    words = text
    for prefix in WIRING_START:
        if words.startswith(prefix):
            words = words[len(prefix):]
    layer, _, rest = words.partition(" ")
    taper = rest.startswith("TAPER ")
    if taper:
        rest = rest[len("TAPER "):]
    points = []
    last = None
    for found in POINT.finditer(rest):
        x = last[0] if found.group(1) == "*" else int(found.group(1))
        y = last[1] if found.group(2) == "*" else int(found.group(2))
        last = (x, y)
        points.append(last)
    tail = POINT.sub("", rest).split()
    if tail and tail[0] == "RECT":
        offsets = tuple(int(value) for value in re.findall(r"-?\d+", rest.split("RECT", 1)[1]))
        return ("rect", layer, taper, points[0], offsets)
    if tail:
        return ("via", layer, taper, points[0], tail[0])
    if len(points) == 1:
        return ("point", layer, taper, points[0])
    return ("wire", layer, taper, tuple(sorted(points[:2])))


class Def:
    def __init__(self, path):
        with open(path) as source:
            self.lines = source.readlines()
        self.sections = {}
        self.nets = {}
        self.order = []
        open_section = None
        start = None
        current = None
        for index, line in enumerate(self.lines):
            found = SECTION.match(line)
            if found and open_section is None:
                open_section = found.group(1)
                start = index
                continue
            if open_section and line.startswith("END " + open_section):
                if current:
                    self.add_net(current)
                    current = None
                self.sections[open_section] = (start, index)
                open_section = None
                continue
            if open_section == "NETS":
                found = NET_START.match(line)
                if found:
                    if current:
                        self.add_net(current)
                    current = [found.group(1), index, index + 1]
                elif current:
                    current[2] = index + 1
        for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
            if name not in self.sections:
                raise ValueError(f"{path}: no {name} section")

    def add_net(self, current):
        name, first, last = current
        self.nets[name] = Net(name, self.lines[first:last])
        self.order.append(name)

    def component_names(self):
        names = set()
        first, last = self.sections["COMPONENTS"]
        for line in self.lines[first + 1:last]:
            words = line.split()
            if len(words) > 1 and words[0] == "-":
                names.add(words[1])
        return names

    def pin_nets(self):
        return {pin: net.name for net in self.nets.values() for pin in net.connections}

    def section_lines(self, name):
        if name not in self.sections:
            return []
        first, last = self.sections[name]
        return self.lines[first:last + 1]

    def outside_nets(self):
        first, last = self.sections["NETS"]
        return self.lines[:first], self.lines[last + 1:]


def tech_vias(lef_path):
    vias = {}
    name = None
    with open(lef_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) > 1 and name is None:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "LAYER":
                vias[name].append(words[1].rstrip(";"))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return vias


def def_vias(lines):
    vias = {}
    for line in lines:
        found = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
        if found:
            vias[found.group(1)] = [found.group(2), found.group(3), found.group(4)]
    return vias


# a net's name and connections as the base DEF writes them, seven to a line
def header_lines(name, connections, properties, routed):
    groups = [connections[index:index + 7] for index in range(0, len(connections), 7)] or [[]]
    lines = []
    for index, group in enumerate(groups):
        text = " ".join(f"( {instance} {pin} )" for instance, pin in group)
        lead = f"    - {name}" if index == 0 else "     "
        lines.append(f"{lead} {text}".rstrip())
    if properties:
        lines[-1] += " " + properties
    if not routed:
        lines[-1] += " ;"
    return [line + "\n" for line in lines]


class Edits:
    def __init__(self, path):
        with open(path) as source:
            data = json.load(source)
        self.connections = [(entry["instance"], entry["pin"], entry["net"]) for entry in data.get("connect", [])]
        self.new_nets = list(data.get("new_nets", []))
        self.tapped = list(data.get("tapped", []))
        self.rerouted = list(data.get("rerouted", []))
        self.kinds = {}
        for kind, names in (("new", self.new_nets), ("tapped", self.tapped), ("rerouted", self.rerouted)):
            for name in names:
                self.kinds.setdefault(name, kind)
        self.moved = {(instance, pin): net for instance, pin, net in self.connections}

    def problems(self, base):
        found = []
        seen = {}
        for kind, names in (("new", self.new_nets), ("tapped", self.tapped), ("rerouted", self.rerouted)):
            for name in names:
                if name in seen:
                    found.append(f"{name} is listed as {seen[name]} and as {kind}")
                seen[name] = kind
                if kind == "new" and name in base.nets:
                    found.append(f"new net {name} is already in the base layout")
                if kind != "new" and name not in base.nets:
                    found.append(f"{kind} net {name} is not in the base layout")
        components = base.component_names()
        pin_nets = base.pin_nets()
        pins = set()
        for instance, pin, net in self.connections:
            if instance not in components:
                found.append(f"no instance {instance}")
            if (instance, pin) in pins:
                found.append(f"{instance}/{pin} is connected twice")
            pins.add((instance, pin))
            if net not in self.kinds:
                found.append(f"{instance}/{pin} goes to {net}, which is neither new, tapped nor rerouted")
            old = pin_nets.get((instance, pin))
            if old == net:
                found.append(f"{instance}/{pin} is on {net} already")
            elif old is not None and self.kinds.get(old) != "rerouted":
                found.append(f"{old} loses {instance}/{pin} but is not rerouted")
        targets = {net for _, _, net in self.connections}
        for name in self.new_nets + self.tapped:
            if name not in targets:
                found.append(f"{self.kinds[name]} net {name} gains no pin")
        return found

    # the base net's pins that stay, then those that the edit adds
    def connections_after(self, name, base):
        kept = []
        if name in base.nets:
            kept = [pin for pin in base.nets[name].connections if self.moved.get(pin, name) == name]
        added = [(instance, pin) for instance, pin, net in self.connections if net == name and (instance, pin) not in kept]
        return kept + added
