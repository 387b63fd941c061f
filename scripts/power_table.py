#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ["flops gated", "flops ungated", "clock tree", "clock gates", "logic", "memories", "other"]
UNIT_CLASSES = ["flops gated", "flops ungated", "clock gates", "logic", "memories"]
QUIET_SHARE = 0.1
ALWAYS_SHARE = 0.99


class TableError(Exception):
    pass


def unit_of(name):
    match = re.match(r"(u_\w+)\.", name)
    return match[1] if match else "top"


def register_of(name):
    return re.sub(r"\$.*$", "", name)


def read_cells(path):
    cells = {}
    ports = {}
    clocks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 and not (fields[0] == "cell" and len(fields) == 7):
                raise TableError(f"{path}:{number}: can't read '{line.strip()}'")
            if fields[0] == "port":
                ports[fields[1]] = (fields[4], fields[5])
            elif fields[0] == "clock":
                clocks[fields[1]] = fields[5]
            elif fields[0] == "cell":
                name, master, kind, pin, direction, net = fields[1:]
                cell = cells.setdefault(name, {"master": master, "kind": kind, "inputs": {}, "outputs": {}})
                if pin == "-":
                    continue
                cell["inputs" if direction == "input" else "outputs"][pin] = net
            else:
                raise TableError(f"{path}:{number}: unknown row '{fields[0]}'")
    if not cells or not clocks:
        raise TableError(f"{path} holds no cells or no clocks")
    return cells, ports, clocks


def read_activity(path):
    toggles = {}
    duration = None
    entry = re.compile(r"^\((\S+) (.*)\)$")
    with open(path) as source:
        for line in source:
            line = line.strip()
            match = re.match(r"^\(DURATION (\d+)\)$", line)
            if match:
                duration = int(match[1])
                continue
            match = entry.match(line)
            if match and "(TC " in match[2]:
                counts = dict(re.findall(r"\((\w+) (\d+)\)", match[2]))
                toggles[match[1].replace("\\", "")] = int(counts["TC"])
    if not toggles or duration is None:
        raise TableError(f"no activity or no duration in {path}")
    return toggles


def read_power(path):
    power = {}
    if path.suffix == ".json":
        for row in json.loads(path.read_text()):
            power[row["name"].replace("\\", "")] = [float(row[key]) for key in
                                                     ("internal", "switching", "leakage", "total")]
        return power
    with open(path) as source:
        rows = csv.DictReader(source, delimiter="\t")
        columns = {name.lower(): name for name in rows.fieldnames or []}
        keys = [next((columns[name] for name in columns if name.startswith(word)), None)
                for word in ("instance", "internal", "switching", "leakage", "total")]
        if None in keys:
            raise TableError(f"{path} lacks one of the columns instance, internal, switching, leakage, total")
        for row in rows:
            power[row[keys[0]].replace("\\", "")] = [float(row[key]) for key in keys[1:]]
    return power


# clock networks from each clock port through repeaters and gates
def clock_networks(cells, clocks, ports):
    sinks_of = defaultdict(list)
    for name, cell in cells.items():
        for net in cell["inputs"].values():
            sinks_of[net].append(name)
    clock_nets = {}
    tree_cells = set()
    clocked = {}
    for clock, port in clocks.items():
        root = ports.get(port, (None, port))[1]
        pending = [(root, False)]
        while pending:
            net, gated = pending.pop()
            if net in clock_nets:
                continue
            clock_nets[net] = (clock, gated)
            for name in sinks_of[net]:
                cell = cells[name]
                if cell["kind"] == "repeater":
                    tree_cells.add(name)
                    pending += [(output, gated) for output in cell["outputs"].values()]
                elif cell["kind"] == "clock_gate":
                    pending += [(output, True) for output in cell["outputs"].values()]
                elif cell["kind"] in ("flop", "memory"):
                    clocked[name] = (clock, gated, net, root)
    return clock_nets, tree_cells, clocked


# units reached from each net through combinational cells
def units_reached(cells, ports, clock_nets):
    sinks_of = defaultdict(list)
    for name, cell in cells.items():
        for net in cell["inputs"].values():
            if net not in clock_nets:
                sinks_of[net].append(name)
    output_nets = {net for direction, net in ports.values() if direction == "output"}
    reached = {}
    for start in list(sinks_of) + list(output_nets):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in reached and not expanded:
                continue
            logic = [name for name in sinks_of[net] if cells[name]["kind"] in ("logic", "repeater")]
            if not expanded:
                reached[net] = None
                stack.append((net, True))
                for name in logic:
                    stack += [(output, False) for output in cells[name]["outputs"].values()
                              if output not in reached]
                continue
            units = set()
            if net in output_nets:
                units.add("top")
            for name in sinks_of[net]:
                if cells[name]["kind"] in ("flop", "memory", "clock_gate"):
                    units.add(unit_of(name))
            for name in logic:
                for output in cells[name]["outputs"].values():
                    units |= reached.get(output) or set()
            reached[net] = frozenset(units)
    return reached


def bus_groups(names):
    buses = defaultdict(list)
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses[match[1]].append(int(match[2]))
        else:
            buses[name] = []
    groups = []
    for bus in sorted(buses):
        bits = sorted(set(buses[bus]), reverse=True)
        if not bits:
            groups.append(bus)
            continue
        spans = []
        for bit in bits:
            if spans and spans[-1][1] == bit + 1:
                spans[-1][1] = bit
            else:
                spans.append([bit, bit])
        groups.append(bus + "[" + ",".join(f"{high}:{low}" if high != low else f"{high}"
                                           for high, low in spans) + "]")
    return groups


def mw(value):
    return f"{round(value * 1000, 2) + 0.0:.2f}"


parser = argparse.ArgumentParser()
parser.add_argument("--cells", type=Path, required=True)
parser.add_argument("--power", type=Path, required=True)
parser.add_argument("--activity", type=Path, required=True)
parser.add_argument("--table", type=Path, required=True)
parser.add_argument("--csv", type=Path)
parser.add_argument("--title", default="")
args = parser.parse_args()

try:
    cells, ports, clocks = read_cells(args.cells)
    toggles = read_activity(args.activity)
    power = read_power(args.power)
    clock_nets, tree_cells, clocked = clock_networks(cells, clocks, ports)
    reached = units_reached(cells, ports, clock_nets)
except (OSError, KeyError, ValueError, TableError) as error:
    print(f"FAIL power_table {error}")
    sys.exit(1)

missing = [name for name in cells if name not in power]
unknown = [name for name in power if name not in cells]
unclocked = [name for name, cell in cells.items() if cell["kind"] == "flop" and name not in clocked]
for names, reason in ((unknown, f"are in {args.power} but not in {args.cells}"),
                      (missing, f"have no power in {args.power}"),
                      (unclocked, "are flops on no clock's network")):
    if names:
        print(f"FAIL power_table {len(names)} instances {reason}, such as {names[:3]}")
        sys.exit(1)

# class and unit shares of every instance
by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
by_unit = defaultdict(lambda: defaultdict(float))
unreached = 0
for name, cell in cells.items():
    values = power[name]
    kind = cell["kind"]
    shares = {unit_of(name): 1.0}
    if kind == "flop":
        group = "flops gated" if clocked[name][1] else "flops ungated"
    elif kind == "memory":
        group = "memories"
    elif kind == "clock_gate":
        group = "clock gates"
    elif not cell["inputs"] or not cell["outputs"]:
        group, shares = "other", {"(other)": 1.0}
    elif name in tree_cells:
        group, shares = "clock tree", {"(clock tree)": 1.0}
    elif kind in ("logic", "repeater"):
        group = "logic"
        units = set()
        for net in cell["outputs"].values():
            units |= reached.get(net) or set()
        if not units:
            unreached += 1
            units = {"(unreached)"}
        shares = {unit: 1.0 / len(units) for unit in units}
    else:
        group, shares = "other", {"(other)": 1.0}
    row = by_class[group]
    row[0] += 1
    for index in range(4):
        row[index + 1] += values[index]
    for unit, share in shares.items():
        by_unit[unit][group] += share * values[3]

# registers by unit, with gating, duty and the quiet ones
registers = defaultdict(lambda: {"gated": [], "ungated": [], "always": 0, "quiet": []})
for name, (clock, gated, net, root) in clocked.items():
    if cells[name]["kind"] != "flop":
        continue
    cycles = toggles.get(root, 0) / 2
    if not cycles:
        print(f"FAIL power_table clock {clock} never toggles in {args.activity}")
        sys.exit(1)
    duty = toggles.get(net, 0) / 2 / cycles
    unit = registers[unit_of(name)]
    unit["gated" if gated else "ungated"].append(duty)
    if not gated and duty >= ALWAYS_SHARE:
        unit["always"] += 1
        changes = max((toggles.get(output, 0) for output in cells[name]["outputs"].values()), default=0)
        if changes < QUIET_SHARE * cycles:
            unit["quiet"].append((clock, register_of(name)))

total = sum(row[4] for row in by_class.values())
lines = []
if args.title:
    lines += [args.title, ""]
lines.append("Power by class (mW)")
lines.append("")
lines.append(f"{'class':<16}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}{'share':>8}")
for group in CLASSES:
    count, internal, switching, leakage, group_total = by_class[group]
    lines.append(f"{group:<16}{count:>8}{mw(internal):>11}{mw(switching):>11}{mw(leakage):>11}"
                 f"{mw(group_total):>11}{100 * group_total / total:>7.1f}%")
sums = [sum(by_class[group][index] for group in CLASSES) for index in range(5)]
lines.append(f"{'total':<16}{sums[0]:>8}{mw(sums[1]):>11}{mw(sums[2]):>11}{mw(sums[3]):>11}{mw(sums[4]):>11}")
lines.append("")
lines.append("Power by unit and class (mW). Each logic cell counts to the units of the registers, "
             "memories, gates and outputs that it feeds through logic, split evenly among the units "
             "reached. Clock tree repeaters and their nets form their own row, as do ties, antenna "
             "diodes, fill and decap.")
lines.append("")
header = f"{'unit':<20}" + "".join(f"{group:>15}" for group in UNIT_CLASSES) + f"{'total':>10}"
lines.append(header)
unit_order = sorted(by_unit, key=lambda unit: (unit.startswith("("), unit == "top", unit))
for unit in unit_order:
    groups = by_unit[unit]
    unit_total = sum(groups.values())
    cells_text = "".join(f"{mw(groups[group]) if group in groups else '-':>15}" for group in UNIT_CLASSES)
    if unit.startswith("("):
        cells_text = f"{'':>{15 * len(UNIT_CLASSES)}}"
    lines.append(f"{unit:<20}{cells_text}{mw(unit_total):>10}")
lines.append(f"{'total':<20}{'':>{15 * len(UNIT_CLASSES)}}{mw(sum(sum(g.values()) for g in by_unit.values())):>10}")
if unreached:
    lines.append(f"{unreached} logic cells reach no register, memory, gate or output")
lines.append("")
lines.append(f"Registers by unit. Duty is the mean share of its clock's cycles in which a flop's clock "
             f"pin rises. Always clocked means ungated and clocked in at least {ALWAYS_SHARE:.0%} of "
             f"the cycles, and quiet means an output that changes in fewer than one cycle in ten.")
lines.append("")
lines.append(f"{'unit':<20}{'gated':>8}{'duty':>8}{'ungated':>9}{'duty':>8}{'always':>8}{'quiet':>8}")
register_totals = [0, 0, 0, 0]
for unit in sorted(registers, key=lambda unit: (unit == "top", unit)):
    row = registers[unit]
    gated, ungated = row["gated"], row["ungated"]
    gated_duty = f"{sum(gated) / len(gated):.1%}" if gated else "-"
    ungated_duty = f"{sum(ungated) / len(ungated):.1%}" if ungated else "-"
    lines.append(f"{unit:<20}{len(gated):>8}{gated_duty:>8}{len(ungated):>9}{ungated_duty:>8}"
                 f"{row['always']:>8}{len(row['quiet']):>8}")
    register_totals = [a + b for a, b in zip(register_totals, [len(gated), len(ungated), row["always"], len(row["quiet"])])]
lines.append(f"{'total':<20}{register_totals[0]:>8}{'':>8}{register_totals[1]:>9}{'':>8}"
             f"{register_totals[2]:>8}{register_totals[3]:>8}")
lines.append("")
lines.append("Quiet registers clocked every cycle")
lines.append("")
for unit in sorted(registers, key=lambda unit: (unit == "top", unit)):
    quiet = registers[unit]["quiet"]
    for clock in sorted({clock for clock, register in quiet}):
        for group in bus_groups(register for other, register in quiet if other == clock):
            lines.append(f"{unit:<20}{clock:<10}{group}")
args.table.write_text("\n".join(lines) + "\n")

if args.csv:
    with open(args.csv, "w", newline="") as sink:
        writer = csv.writer(sink)
        writer.writerow(["unit", "class", "total_mw"])
        for unit in unit_order:
            for group, value in sorted(by_unit[unit].items()):
                writer.writerow([unit, group, f"{value * 1000:.4f}"])
        for group in CLASSES:
            count, internal, switching, leakage, group_total = by_class[group]
            writer.writerow(["(all)", group, f"{group_total * 1000:.4f}"])

print(f"pass power_table {mw(total)} mW over {len(cells)} cells, {unreached} logic cells reaching "
      f"no register, memory, gate or output")
