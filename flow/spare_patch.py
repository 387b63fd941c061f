"""Metal-only patch of a routed netlist onto its spare cells.

'diff' simulates the routed netlist and the synthesized netlist of the changed RTL from the
same random values at their common sources, as flow/eco_patch.py does, and finds the logic
that differs. A register of the new netlist that the layout lacks gets its fan-in copied back
to nets of equal values, and that copy is written as a module for synthesis onto the spare
kinds alone. An old register whose next state changes is mended at one input pin of its
fan-in, before the branches named by --keep-out merge: the pin is moved to a spare
multiplexer that selects a new register's output wherever an existing net (the select)
says so. 'place' then gives each mapped cell the nearest free spare of its kind, keeping every
kind within the distance bound over the free spares, and writes the connections, the nets
to route and the list of used spares.

The values only choose the patch. The changed layout is proved equal to the new netlist by
sign-off's equivalence check.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import numpy as np  # noqa: E402
from eco_patch import (MASK, BUFFER, INVERTER, Model, Netlist, PatchError,  # noqa: E402
                       compile_function, pin_bits, read_liberty)

SPARE = re.compile(r"^spare_")
KIND_MASTERS = {
    "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv": "sg13g2_inv_1",
    "aoi21": "sg13g2_a21oi_1", "oai21": "sg13g2_o21ai_1", "xor2": "sg13g2_xor2_1",
    "mux2": "sg13g2_mux2_1", "buf": "sg13g2_buf_4", "delay": "sg13g2_dlygate4sd3_1",
}


# random values with a focus: in half of the patterns the named registers hold the given value

class FocusModel(Model):
    focus = []
    half = None

    def source_value(self, kind, value):
        bits = super().source_value(kind, value)
        if kind != "var" or not value.startswith("register:"):
            return bits
        name = value[len("register:"):].rsplit(".", 1)[0]
        for pattern, number in self.focus:
            match = re.match(re.escape(pattern) + r"\[(\d+)\]", name)
            if match:
                forced = MASK if number >> int(match.group(1)) & 1 else 0
                return (bits & ~self.half) | (forced & self.half)
        return bits


def read_positions(def_path):
    positions = {}
    rows = []
    units = 1000
    inside = False
    for line in Path(def_path).open():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("ROW "):
            fields = line.split()
            x, y = int(fields[3]) / units, int(fields[4]) / units
            count, step = int(fields[7]), int(fields[11]) / units
            rows.append((x, y, step, count))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return positions, rows


def fan_in_gates(model, net):
    """The gates behind a net, each after the gates that feed it."""
    order = []
    done = set()
    stack = [(net, False)]
    while stack:
        net, expanded = stack.pop()
        if net in done or net not in model.gates:
            continue
        if expanded:
            done.add(net)
            order.append(net)
            continue
        stack.append((net, True))
        name, _, _, inputs = model.gates[net]
        pins = model.netlist.instances[name][1]
        stack.extend((pins[p][0], False) for p in inputs if pins[p][0] not in done)
    return order


def sources_of(model, net):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in model.gates:
            name, _, _, inputs = model.gates[net]
            pins = model.netlist.instances[name][1]
            stack.extend(pins[p][0] for p in inputs)
        elif net in model.sources:
            found.add(model.sources[net][1])
    return found


def diff(arguments):
    library = read_liberty(arguments.liberty)
    for text in arguments.focus:
        pattern, _, number = text.partition("=")
        FocusModel.focus.append((pattern, int(number, 0)))
    FocusModel.half = Model.source_value(None, "var", "focus:half")
    old = FocusModel(Netlist(arguments.routed), library, "routed")
    new = FocusModel(Netlist(arguments.synthesized), library, "synthesized")
    positions, _ = read_positions(arguments.def_file)

    # registers of the new netlist that the layout lacks
    added = []
    for name, (cell, pins) in new.netlist.instances.items():
        view = library.get(cell)
        if (view is None or view["sequential"]) and name not in old.netlist.instances:
            if view is None or cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                raise PatchError(f"{name} ({cell}) of the new netlist is not in the layout")
            added.append(name)
    print(f"registers added: {len(added)}: {', '.join(added)}")

    changed = []
    for key, net in new.endpoints.items():
        if key[0] in added:
            continue
        if key not in old.endpoints:
            raise PatchError(f"endpoint {key} is not in the layout")
        if old.value(old.endpoints[key]) != new.value(net):
            changed.append(key)
    print(f"endpoints compared: {len(new.endpoints)}, changed: {len(changed)}")
    for key in changed:
        print(f"changed endpoint {key[0]}/{key[1]}")

    # nets of the layout that a patch may use, by their values
    avoid = set()
    for pattern in arguments.no_load:
        for name, (cell, pins) in old.netlist.instances.items():
            if re.match(re.escape(pattern), name) and library.get(cell, {}).get("sequential"):
                for pin, nets in pins.items():
                    if pin == "Q" and nets:
                        avoid.add(nets[0])
    grown = True
    while grown:
        grown = False
        for net in list(avoid):
            for inst, pin in old.loads[net]:
                cell, pins = old.netlist.instances[inst]
                if BUFFER.match(cell) or INVERTER.match(cell):
                    output = pins[library[cell]["output_pins"][0]][0]
                    if output not in avoid:
                        avoid.add(output)
                        grown = True

    def usable(net):
        driver = old.driver.get(net)
        if net.startswith("1'b") or net in avoid or not driver:
            return False
        if driver[0] == "port" or SPARE.match(driver[0]) or net.startswith("clknet") or "_clk" in net:
            return False
        return True

    by_value = defaultdict(list)
    for net, value in old.values.items():
        if usable(net):
            by_value[value].append(net)

    def buffer_depth(net):
        depth = 0
        while True:
            driver = old.driver.get(net)
            if not driver or driver[0] not in old.netlist.instances:
                return depth
            cell, pins = old.netlist.instances[driver[0]]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return depth
            depth += 1
            net = pins["A"][0]

    def pick(value):
        candidates = by_value.get(value, ())
        if not candidates:
            return None
        return min(candidates, key=lambda net: (buffer_depth(net), len(old.loads[net]), net))

    # the new registers' next state, copied back to nets of equal values
    copies = []
    resolved = {}
    inputs = {}

    def resolve(net):
        if net in resolved:
            return resolved[net]
        value = new.value(net)
        if value in (0, MASK):
            raise PatchError(f"net {net} of the new netlist is constant")
        if net in new.sources and new.sources[net][1].startswith("register:"):
            name = new.sources[net][1][len("register:"):].rsplit(".", 1)[0]
            if name in added:
                resolved[net] = f"new:{name}"
                return resolved[net]
        match = pick(value)
        if match:
            inputs[match] = value
            resolved[net] = f"old:{match}"
            return resolved[net]
        inverse = pick(~value & MASK)
        if inverse:
            inputs[inverse] = ~value & MASK
            output = f"w{len(copies)}"
            copies.append((output, "sg13g2_inv_1", "Y", {"A": f"old:{inverse}"}))
            resolved[net] = output
            return output
        if net not in new.gates:
            raise PatchError(f"net {net} of the new netlist has no match and no gate")
        inst, cell, pin, cell_inputs = new.gates[net]
        pins = new.netlist.instances[inst][1]
        connections = {p: resolve(pins[p][0]) for p in cell_inputs}
        output = f"w{len(copies)}"
        copies.append((output, cell, pin, connections))
        resolved[net] = output
        return output

    registers = {}
    for name in added:
        cell, pins = new.netlist.instances[name]
        data = resolve(pins["D"][0])
        reset = pins.get("RESET_B", [None])[0]
        reset_match = pick(new.value(reset)) if reset else None
        registers[name] = {"cell": cell, "data": data, "reset": reset_match, "clock": pins["CLK"][0]}
        print(f"register {name}: next state {data}, reset {reset_match}")

    # An old register's changed next state is mended at one input pin of its fan-in. The pin
    # must be able to flip every changed pattern, its net must not depend on a --keep-out
    # source, and a multiplexer there must give the new values with a select that the layout
    # already has.
    menders = []
    for key in changed:
        if key[0] in added:
            continue
        endpoint = old.endpoints[key]
        target = new.value(new.endpoints[key])
        changed_patterns = old.value(endpoint) ^ target
        order = fan_in_gates(old, endpoint)
        level = {net: index for index, net in enumerate(order)}
        functions = {}

        def evaluate(flip_inst, flip_pin):
            values = {}

            def get(net):
                return values[net] if net in values else old.value(net)

            start = level[old.netlist.instances[flip_inst][1][library[old.netlist.instances[flip_inst][0]]
                                                               ["output_pins"][0]][0]]
            for net in order[start:]:
                name, cell, pin, cell_inputs = old.gates[net]
                pins = old.netlist.instances[name][1]
                arguments_ = []
                for p in cell_inputs:
                    value = get(pins[p][0])
                    if name == flip_inst and p == flip_pin:
                        value = ~value & MASK
                    arguments_.append(value)
                function_key = (cell, pin)
                if function_key not in functions:
                    functions[function_key] = compile_function(library[cell]["outputs"][pin], cell_inputs)
                values[net] = functions[function_key](MASK, *arguments_)
            return get(endpoint)

        keep_out = [re.compile(re.escape(pattern)) for pattern in arguments.keep_out]
        new_registers = {name: new.value(new.netlist.instances[name][1]["Q"][0]) for name in added}
        pins_found = []
        for net in order:
            name, cell, pin, cell_inputs = old.gates[net]
            pins = old.netlist.instances[name][1]
            for input_pin in cell_inputs:
                point = pins[input_pin][0]
                if point.startswith("1'b") or point not in old.values:
                    continue
                if any(rule.search(source) for source in sources_of(old, point) for rule in keep_out):
                    continue
                sensitive = old.value(endpoint) ^ evaluate(name, input_pin)
                if changed_patterns & ~sensitive:
                    continue
                pins_found.append((level[net], name, input_pin, point, sensitive))
        pins_found.sort(key=lambda item: -item[0])
        choice = None
        for _, name, input_pin, point, sensitive in pins_found:
            required = old.value(point) ^ changed_patterns
            point_value = old.value(point)
            for register, register_value in new_registers.items():
                for inverted in (False, True):
                    selected = ~register_value & MASK if inverted else register_value
                    if sensitive & (point_value ^ required) & (selected ^ required):
                        continue
                    must_one = sensitive & (selected ^ required ^ MASK) & (point_value ^ required)
                    must_zero = sensitive & (point_value ^ required ^ MASK) & (selected ^ required)
                    selects = [other for other, value in old.values.items()
                               if usable(other) and other != point
                               and value & must_one == must_one and not value & must_zero]
                    if selects:
                        choice = (name, input_pin, point, register, inverted, selects)
                        break
                if choice:
                    break
            if choice:
                break
        if not choice:
            raise PatchError(f"no pin in the fan-in of {key[0]}/{key[1]} can be mended by a multiplexer "
                             f"({len(pins_found)} pins can flip it)")
        name, input_pin, point, register, inverted, selects = choice
        candidates = pins_found
        here = positions.get(name, (0.0, 0.0))

        def distance(net):
            driver = old.driver[net][0]
            place = positions.get(driver, here)
            return abs(place[0] - here[0]) + abs(place[1] - here[1])

        select = min(selects, key=lambda net: (distance(net), len(old.loads[net]), buffer_depth(net), net))
        print(f"mend {key[0]}/{key[1]} at {name}/{input_pin} (net {point}): multiplexer selects "
              f"{'the inverse of ' if inverted else ''}{register} where {select} is 1 "
              f"({len(candidates)} pins and {len(selects)} selects fit)")
        menders.append({"endpoint": f"{key[0]}/{key[1]}", "instance": name, "pin": input_pin, "net": point,
                        "register": register, "inverted": inverted, "select": select,
                        "select_candidates": sorted(selects)[:20]})

    # the copied logic as a module for synthesis onto the spare kinds
    ports = sorted({connection for _, _, _, connections in copies for connection in connections.values()
                    if not connection.startswith("w")} | {r["data"] for r in registers.values()
                                                          if not r["data"].startswith("w")})
    port_names = {port: f"p{index}" for index, port in enumerate(ports)}
    outputs = {name: f"d{index}" for index, name in enumerate(added)}
    lines = [f"module {arguments.module} ("]
    lines += [f"  input  logic {port_names[port]}," for port in ports]
    lines += [f"  output logic {outputs[name]}," for name in added]
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")
    for output, cell, pin, connections in copies:
        expression = library[cell]["outputs"][pin].replace("!", "~").replace("*", "&").replace("+", "|")
        for input_pin, connection in connections.items():
            source = connection if connection.startswith("w") else port_names[connection]
            expression = re.sub(rf"\b{input_pin}\b", source, expression)
        lines.append(f"  logic {output};")
        lines.append(f"  assign {output} = {expression};")
    for name in added:
        data = registers[name]["data"]
        source = data if data.startswith("w") else port_names[data]
        lines.append(f"  assign {outputs[name]} = {source};")
    lines.append("endmodule")
    Path(arguments.module_file).write_text("\n".join(lines) + "\n")

    state = {
        "added": added,
        "registers": registers,
        "menders": menders,
        "ports": {port_names[port]: port for port in ports},
        "outputs": {outputs[name]: name for name in added},
        "changed": [f"{inst}/{pin}" for inst, pin in changed],
        "copied_cells": [[output, cell] for output, cell, _, _ in copies],
        "focus": arguments.focus,
        "no_load": arguments.no_load,
    }
    Path(arguments.state).write_text(json.dumps(state, indent=1) + "\n")
    print(f"copied {len(copies)} cells: {', '.join(cell for _, cell, _, _ in copies)}")


# Manhattan distance from each site of a row to the nearest of the points: with the points
# sorted by x, the nearest on the left is min(w - px) + x and on the right min(w + px) - x,
# where w is a point's vertical distance to the row.
def largest_distance(rows, points):
    points = np.array(points, dtype=float).reshape(-1, 2)
    if not len(points):
        return math.inf
    order = np.argsort(points[:, 0])
    px = points[order, 0]
    worst = 0.0
    for x, y, step, count in rows:
        sites = x + (np.arange(count) + 0.5) * step
        weight = np.abs(points[order, 1] - y)
        left = np.minimum.accumulate(weight - px)
        right = np.minimum.accumulate((weight + px)[::-1])[::-1]
        index = np.searchsorted(px, sites, side="right")
        distance = np.full(sites.shape, np.inf)
        has_left = index > 0
        distance[has_left] = left[index[has_left] - 1] + sites[has_left]
        has_right = index < len(px)
        distance[has_right] = np.minimum(distance[has_right], right[index[has_right]] - sites[has_right])
        worst = max(worst, float(distance.max()))
    return worst


def read_spares(path):
    import csv
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    spares = {}
    for row in csv.DictReader(lines):
        spares[row["instance"]] = {"cluster": row["cluster"], "kind": row["kind"], "master": row["master"],
                                   "place": (float(row["x_um"]), float(row["y_um"])),
                                   "use": row.get("use", "")}
    return spares


def read_spares_list(path):
    import csv
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    return [row["instance"] for row in csv.DictReader(lines)]


def place(arguments):
    library = read_liberty(arguments.liberty)
    state = json.loads(Path(arguments.state).read_text())
    routed = Netlist(arguments.routed)
    mapped = Netlist(arguments.mapped)
    positions, rows = read_positions(arguments.def_file)
    spares = read_spares(arguments.spares)
    settings = Path(arguments.settings).read_text()
    bound = float(re.search(r"^set spare_distance_bound ([\d.]+)", settings, re.M).group(1))
    kind_of_master = {master: kind for kind, master in KIND_MASTERS.items()}
    prefix = arguments.prefix

    # connections of the routed netlist
    net_pins = defaultdict(list)
    for name, (cell, pins) in routed.instances.items():
        for pin, nets in pins.items():
            for bit_pin, net in pin_bits(pin, nets):
                net_pins[net].append((name, bit_pin))

    def net_place(net, near):
        places = [positions[name] for name, _ in net_pins.get(net, []) if name in positions]
        if not places:
            return near
        return min(places, key=lambda place: abs(place[0] - near[0]) + abs(place[1] - near[1]))

    def short(register):
        return re.sub(r"\W", "_", re.sub(r"\$.*$", "", register).rsplit(".", 1)[-1]).strip("_")

    def short_net(register):
        return re.sub(r"\$.*$", "", register)

    # the patch's cells: the mapped copy, then a multiplexer (and inverter) for each mended pin
    cells = {}
    for name, (cell, pins) in mapped.instances.items():
        if cell not in kind_of_master:
            raise PatchError(f"{name} of the mapped patch is {cell}, which is no spare kind")
        connections = {}
        for pin, nets in pins.items():
            net = nets[0]
            if net in state["ports"]:
                connections[pin] = state["ports"][net]
            elif net in state["outputs"]:
                connections[pin] = f"next:{state['outputs'][net]}"
            else:
                connections[pin] = f"new:{prefix}_{net.strip('_')}"
        cells[f"copy{name}"] = {"kind": kind_of_master[cell], "connections": connections}
    for index, mender in enumerate(state["menders"]):
        select_from = f"new:{mender['register']}"
        if mender["inverted"]:
            inverse = f"new:{prefix}_{short(mender['register'])}_n"
            cells[f"mend{index}_inv"] = {"kind": "inv", "connections": {"A": select_from, "Y": inverse}}
            select_from = inverse
        cells[f"mend{index}_mux"] = {"kind": "mux2", "connections": {
            "A0": f"old:{mender['net']}", "A1": select_from, "S": f"old:{mender['select']}",
            "X": f"new:{prefix}_{short(mender['endpoint'].split('/')[0])}_local"}}
    outputs = {cell: [pin for pin in connections if pin in library[KIND_MASTERS[cells[cell]['kind']]]["output_pins"]]
               for cell, connections in ((c, v["connections"]) for c, v in cells.items())}

    # Free spares by kind. The spares that this change took before, named in its committed list,
    # are free to it again, so that the mapping gives the same result once the map marks them.
    own = set()
    if arguments.own and Path(arguments.own).is_file():
        own = set(read_spares_list(arguments.own))
    free = defaultdict(list)
    for name, spare in spares.items():
        if not spare["use"] or name in own:
            free[spare["kind"]].append(name)

    def within_bound(kind, taken):
        points = [spares[name]["place"] for name in free[kind] if name not in taken]
        return largest_distance(rows, points) <= bound

    # The gate goes to the nearest cluster whose gate can be taken with every free gate still
    # within the bound. Its flops hold the new registers.
    anchor_places = []
    for port in state["ports"].values():
        if port.startswith("old:"):
            anchor_places.append(positions[routed_driver] if (routed_driver := next(
                (name for name, pin in net_pins[port[4:]] if pin in ("Y", "X", "Q")), None)) in positions else None)
    for mender in state["menders"]:
        anchor_places.append(positions.get(mender["instance"]))
    anchor_places = [place for place in anchor_places if place]
    anchor = (sum(x for x, _ in anchor_places) / len(anchor_places), sum(y for _, y in anchor_places) / len(anchor_places))
    gates = sorted(free["gate"], key=lambda name: abs(spares[name]["place"][0] - anchor[0])
                   + abs(spares[name]["place"][1] - anchor[1]))
    taken = set()
    gate = next((name for name in gates if within_bound("gate", {name})), None)
    if gate is None:
        raise PatchError("no spare gate can be taken within the distance bound")
    taken.add(gate)
    cluster = spares[gate]["cluster"]
    flops = sorted(name for name in free["flop"] if spares[name]["cluster"] == cluster)
    if len(flops) < len(state["added"]):
        raise PatchError(f"cluster {cluster} has {len(flops)} free flops for {len(state['added'])} registers")
    register_flop = dict(zip(state["added"], flops))
    print(f"gate {gate} (anchor {anchor[0]:.1f}, {anchor[1]:.1f}); flops "
          + ", ".join(f"{short(register)} on {flop}" for register, flop in register_flop.items()))

    def resolve_net(connection):
        kind, _, name = connection.partition(":")
        if kind == "old":
            return name
        if kind == "new" and name in register_flop:
            return flop_q[name]
        if kind == "next":
            return f"{prefix}_{short(name)}_next"
        return name

    flop_q = {}
    for register, flop in register_flop.items():
        flop_q[register] = routed.instances[flop][1]["Q"][0]

    # Each cell goes on a free spare of its kind by the sources of its inputs, at the place among
    # them nearest to the rest, so that its output drives any long wire and no existing net gains
    # a long branch. A multiplexer that mends a pin sits at that pin's gate. Clusters already in
    # use are preferred within the reach of a small cell, to touch few tie nets.
    chosen = {}
    cell_place = {}

    def middle_of(places):
        return min(places, key=lambda a: sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for b in places))

    def input_places(cell, near):
        for mender_index, mender in enumerate(state["menders"]):
            if cell == f"mend{mender_index}_mux":
                return [positions[mender["instance"]]]
        existing = []
        places = []
        for pin, connection in cells[cell]["connections"].items():
            if pin in outputs[cell]:
                continue
            kind, _, name = connection.partition(":")
            if kind == "old":
                existing.append(name)
            elif kind == "new" and name in register_flop:
                places.append(spares[register_flop[name]]["place"])
            else:
                for other, data in cells.items():
                    if other != cell and other in cell_place and connection in \
                            [data["connections"][p_] for p_ in outputs[other]]:
                        places.append(cell_place[other])
        if existing:
            sources = [net_place(net, near) for net in existing]
            centre = middle_of(sources)
            places += [net_place(net, centre) for net in existing]
        return places

    def take(kind, target, keep_out=()):
        used_clusters = {spares[name]["cluster"] for name in taken}

        def rank(name):
            place = spares[name]["place"]
            distance = abs(place[0] - target[0]) + abs(place[1] - target[1])
            return (not (spares[name]["cluster"] in used_clusters and distance <= arguments.reach), distance)

        options = sorted((name for name in free[kind] if name not in taken and name not in keep_out), key=rank)
        spare = next((name for name in options[:12] if within_bound(kind, taken | {name})), None)
        if spare is None:
            raise PatchError(f"no free {kind} near ({target[0]:.1f}, {target[1]:.1f}) keeps the bound")
        taken.add(spare)
        return spare

    order = sorted(cells, key=lambda cell: (not cell.startswith("mend"), cell))
    for round_ in range(3):
        for cell in order:
            near = cell_place.get(cell, anchor)
            places = input_places(cell, near) or [near]
            if cell in chosen:
                taken.discard(chosen.pop(cell))
            chosen[cell] = take(cells[cell]["kind"], middle_of(places))
            cell_place[cell] = spares[chosen[cell]]["place"]

    # A connection longer than the reach of a small cell gets a spare buffer at its source: an
    # existing net feeds the buffer beside it, and a net of the patch is driven through one.
    def spread(places):
        return max(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a in places for b in places) if len(places) > 1 else 0

    def plain(name):
        return re.sub(r"\W", "_", name).strip("_").removeprefix(f"{prefix}_")

    buffered = 0
    for cell in list(order):
        for pin, connection in list(cells[cell]["connections"].items()):
            kind, _, name = connection.partition(":")
            if kind != "old" or pin in outputs[cell]:
                continue
            source = net_place(name, cell_place[cell])
            if abs(source[0] - cell_place[cell][0]) + abs(source[1] - cell_place[cell][1]) <= arguments.reach:
                continue
            buffer = f"buffer{buffered}"
            buffered += 1
            copy = f"new:{prefix}_{plain(name)}_copy"
            cells[buffer] = {"kind": "buf", "connections": {"A": connection, "X": copy}}
            outputs[buffer] = ["X"]
            chosen[buffer] = take("buf", source)
            cell_place[buffer] = spares[chosen[buffer]]["place"]
            for other in cells:
                for other_pin, other_connection in cells[other]["connections"].items():
                    if other != buffer and other_connection == connection and other_pin not in outputs[other] \
                            and other not in [c for c in cells if c.startswith("buffer")]:
                        far = net_place(name, cell_place[other])
                        if abs(far[0] - cell_place[other][0]) + abs(far[1] - cell_place[other][1]) > arguments.reach:
                            cells[other]["connections"][other_pin] = copy
    for cell in list(order):
        for pin in outputs[cell]:
            connection = cells[cell]["connections"][pin]
            sinks = [cell_place[other] for other in cells if other != cell
                     and connection in [c for p_, c in cells[other]["connections"].items() if p_ not in outputs[other]]]
            if connection.startswith("next:"):
                sinks.append(spares[register_flop[connection[5:]]]["place"])
            for mender_index, mender in enumerate(state["menders"]):
                if cell == f"mend{mender_index}_mux":
                    sinks.append(positions[mender["instance"]])
            if spread([cell_place[cell]] + sinks) <= arguments.reach:
                continue
            buffer = f"buffer{buffered}"
            buffered += 1
            near_net = f"new:{prefix}_{plain(resolve_net(connection))}_near"
            cells[cell]["connections"][pin] = near_net
            cells[buffer] = {"kind": "buf", "connections": {"A": near_net, "X": connection}}
            outputs[buffer] = ["X"]
            chosen[buffer] = take("buf", cell_place[cell])
            cell_place[buffer] = spares[chosen[buffer]]["place"]

    # connections, and the nets to route
    connect = []
    new_nets = set()
    tapped = set()
    rerouted = set()
    for cell, spare in chosen.items():
        master = KIND_MASTERS[cells[cell]["kind"]]
        for pin, connection in cells[cell]["connections"].items():
            net = resolve_net(connection)
            old_net = routed.instances[spare][1].get(pin, [None])
            old_net = old_net[0] if old_net else None
            if old_net:
                rerouted.add(old_net)
            if net in net_pins:
                tapped.add(net)
            else:
                new_nets.add(net)
            connect.append({"instance": spare, "pin": pin, "net": net})
    for register, flop in register_flop.items():
        net = f"{prefix}_{short(register)}_next"
        rerouted.add(routed.instances[flop][1]["D"][0])
        connect.append({"instance": flop, "pin": "D", "net": net})
    for index, mender in enumerate(state["menders"]):
        mux = chosen[f"mend{index}_mux"]
        net = resolve_net(cells[f"mend{index}_mux"]["connections"]["X"])
        connect.append({"instance": mender["instance"], "pin": mender["pin"], "net": net})
        rerouted.add(mender["net"])
        tapped.discard(mender["net"])

    # the gate's enable moves to the cluster's least loaded tie-high
    ties = sorted((name for name, spare in spares.items() if spare["cluster"] == cluster and spare["kind"] == "tiehigh"))
    def tie_loads(tie):
        net = routed.instances[tie][1]["L_HI"][0]
        moved_off = sum(1 for item in connect if routed.instances[item["instance"]][1].get(item["pin"], [None])[0] == net)
        return len(net_pins[net]) - 1 - moved_off
    tie = min(ties, key=lambda name: (tie_loads(name), name))
    tie_net = routed.instances[tie][1]["L_HI"][0]
    rerouted.add(routed.instances[gate][1]["GATE"][0])
    rerouted.add(tie_net)
    connect.append({"instance": gate, "pin": "GATE", "net": tie_net})
    tapped -= rerouted
    new_nets -= rerouted

    # flop outputs that now drive the patch keep their chain wiring and gain branches
    for register in register_flop:
        if any(item["net"] == flop_q[register] for item in connect):
            tapped.add(flop_q[register])
    tapped -= rerouted

    edits = {"connect": connect, "new_nets": sorted(new_nets), "tapped": sorted(tapped), "rerouted": sorted(rerouted)}

    # the DEF escapes brackets that are part of a name
    def def_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")
    written = {key: [def_name(name) for name in names] for key, names in edits.items() if key != "connect"}
    written["connect"] = [{"instance": def_name(item["instance"]), "pin": item["pin"], "net": def_name(item["net"])}
                          for item in connect]
    Path(arguments.edits).write_text(json.dumps(written, indent=1) + "\n")

    # the same as a Tcl dictionary for the layout sessions
    def braced(items):
        return " ".join("{" + item + "}" for item in items)
    lines = [f"# generated by flow/spare_patch.py from the mapping of {arguments.run}, do not edit",
             "set spare_edits [dict create \\",
             f"  new_nets [list {braced(edits['new_nets'])}] \\",
             f"  tapped [list {braced(edits['tapped'])}] \\",
             f"  rerouted [list {braced(edits['rerouted'])}] \\",
             "  connect [list \\"]
    lines += [f"    [list {{{item['instance']}}} {item['pin']} {{{item['net']}}}] \\" for item in connect]
    lines += ["  ]]"]
    Path(arguments.edits).with_suffix(".tcl").write_text("\n".join(lines) + "\n")

    uses = {gate: "enable tied high"}
    for register, flop in register_flop.items():
        uses[flop] = short(register)
    for cell, spare in chosen.items():
        outputs_ = [resolve_net(cells[cell]["connections"][pin]) for pin in outputs[cell]]
        uses[spare] = "drives " + " ".join(outputs_)
    # The header names no run, so that the list is the same from every run of one mapping and
    # the committed copy compares equal with the release run's.
    lines = ["# generated by flow/spare_patch.py from the change's mapping, do not edit",
             "instance,cluster,kind,use"]
    for name in sorted(uses):
        lines.append(f"{name},{spares[name]['cluster']},{spares[name]['kind']},{uses[name]}")
    Path(arguments.used).write_text("\n".join(lines) + "\n")

    # The same patch for release 2.2's synthesized netlist, with the new registers under their
    # own names: the flops' outputs, clocks and resets are theirs, and the gate is left out,
    # since the RTL clocks them from the core clock.
    netlist_patch = {"registers": {}, "cells": {}, "connect": []}
    renamed = {flop_q[register]: short_net(register) for register in register_flop}
    for register, flop in register_flop.items():
        netlist_patch["registers"][register] = {
            "flop": flop, "q": renamed[flop_q[register]], "d": f"{prefix}_{short(register)}_next",
            "cell": state["registers"][register]["cell"], "reset": state["registers"][register]["reset"],
            "clock": state["registers"][register]["clock"]}
    for cell, spare in chosen.items():
        netlist_patch["cells"][spare] = KIND_MASTERS[cells[cell]["kind"]]
    for item in connect:
        if item["instance"] in register_flop.values() or item["instance"] == gate:
            continue
        netlist_patch["connect"].append({"instance": item["instance"], "pin": item["pin"],
                                         "net": renamed.get(item["net"], item["net"])})
    Path(arguments.edits).with_name("netlist_patch.json").write_text(json.dumps(netlist_patch, indent=1) + "\n")

    # each kind's largest distance over the free spares that are left
    for kind in sorted(free):
        if kind.startswith("tie"):
            continue
        remaining = [spares[name]["place"] for name in free[kind] if name not in taken]
        print(f"{kind}: {len(free[kind]) - len(remaining)} used, largest distance over the free "
              f"{largest_distance(rows, remaining):.1f} um (bound {bound:g})")
    for cell, spare in chosen.items():
        print(f"{cell} ({cells[cell]['kind']}) on {spare} at {spares[spare]['place']}")
    print(f"nets: {len(new_nets)} new, {len(tapped)} tapped, {len(rerouted)} rerouted")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def apply(arguments):
    """Release 2.2's synthesized netlist with the patch: the new registers under their own names,
    the spare cells that the layout uses as new cells of the same names, and each moved pin."""
    patch = json.loads(Path(arguments.patch).read_text())
    text = Path(arguments.netlist).read_text()
    netlist = Netlist(arguments.netlist)
    known = {net for _, pins in netlist.instances.values() for nets in pins.values() for net in nets}
    known |= {bit for name in netlist.ports for bit in netlist.port_bits(name)}

    lines = []
    wires = set()
    pins_of = defaultdict(dict)
    for item in patch["connect"]:
        if item["instance"] in patch["cells"]:
            pins_of[item["instance"]][item["pin"]] = item["net"]
    for register, data in patch["registers"].items():
        for net in (data["reset"], data["clock"]):
            if net not in known:
                raise PatchError(f"net {net} of register {register} is not in {arguments.netlist}")
        pins_of[register] = {"CLK": data["clock"], "RESET_B": data["reset"], "D": data["d"], "Q": data["q"]}
    cells = dict(patch["cells"])
    cells.update({register: data["cell"] for register, data in patch["registers"].items()})
    driven = {net for pins in pins_of.values() for pin, net in pins.items() if pin in ("Y", "X", "Q")}
    for name, pins in pins_of.items():
        if name in netlist.instances:
            raise PatchError(f"cell {name} is already in {arguments.netlist}")
        for pin, net in pins.items():
            if net not in known and net not in driven:
                raise PatchError(f"net {net} at {name}/{pin} is neither in {arguments.netlist} nor made by the patch")
            if net not in known:
                wires.add(net)
        connections = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cells[name]} {verilog_name(name)} (\n{connections}\n  );")

    # each moved pin of an existing cell
    for item in patch["connect"]:
        if item["instance"] in patch["cells"]:
            continue
        pattern = re.compile(r"(\n\s*\S+ " + re.escape(verilog_name(item["instance"])) + r"\s*\((?:[^;]*?))"
                             + r"(\." + re.escape(item["pin"]) + r"\()([^)]*)(\))", re.S)
        match = pattern.search(text)
        if not match:
            raise PatchError(f"no pin {item['instance']}/{item['pin']} in {arguments.netlist}")
        text = text[:match.start(3)] + verilog_name(item["net"]) + text[match.end(3):]

    end = text.rstrip().rfind("endmodule")
    declarations = [f"  wire {verilog_name(net)};" for net in sorted(wires)]
    text = text[:end] + "\n".join(declarations + lines) + "\nendmodule\n"
    Path(arguments.output).write_text(text)
    print(f"{arguments.output}: {len(patch['registers'])} registers and {len(patch['cells'])} cells added, "
          f"{sum(1 for item in patch['connect'] if item['instance'] not in patch['cells'])} pins moved")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("diff")
    first.add_argument("--routed", required=True)
    first.add_argument("--synthesized", required=True)
    first.add_argument("--liberty", required=True)
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--focus", action="append", default=[], help="REGISTER=VALUE held in half the patterns")
    first.add_argument("--no-load", action="append", default=[], help="registers whose nets get no new load")
    first.add_argument("--keep-out", action="append", default=[], help="sources that a mended net must not depend on")
    first.add_argument("--module", default="spare_patch")
    first.add_argument("--module-file", required=True)
    first.add_argument("--state", required=True)
    second = commands.add_parser("place")
    second.add_argument("--state", required=True)
    second.add_argument("--mapped", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--liberty", required=True)
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--spares", required=True)
    second.add_argument("--settings", required=True)
    second.add_argument("--prefix", required=True)
    second.add_argument("--run", required=True)
    second.add_argument("--edits", required=True)
    second.add_argument("--used", required=True)
    second.add_argument("--own", help="the committed list of the spares that this change uses")
    second.add_argument("--reach", type=float, default=250.0, help="longest connection in um without a buffer")
    third = commands.add_parser("apply")
    third.add_argument("--netlist", required=True)
    third.add_argument("--patch", required=True)
    third.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "diff":
        diff(arguments)
    elif arguments.command == "place":
        place(arguments)
    else:
        apply(arguments)


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(1)
