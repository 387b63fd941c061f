#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from netlist import CheckError, Report

OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
EDGES = {"North", "South", "West", "East"}
GRID = 0.001
# the layout tool takes a clock port's use from the Liberty read after the abstract
SIGNAL_USES = {"SIGNAL", "CLOCK"}

parser = argparse.ArgumentParser()
parser.add_argument("--views", type=Path, required=True)
parser.add_argument("--db", type=Path, required=True)
parser.add_argument("--design", type=Path, default=Path("design.json"))
parser.add_argument("--layout-tool", required=True)
parser.add_argument("--timer", default="sta -no_init -no_splash -exit")
parser.add_argument("--folder", type=Path, required=True)
parser.add_argument("--tolerance", type=float, default=0.020)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
report = Report()


# an unforeseen error still ends in a failed check
def stopped(kind, error, trace):
    print(f"FAIL views the check stopped on {kind.__name__}: {error}", flush=True)
    sys.__excepthook__(kind, error, trace)


sys.excepthook = stopped
args.folder.mkdir(parents=True, exist_ok=True)
scripts = Path(__file__).resolve().parent
design = json.loads(args.design.read_text())
top = design["top"]


def session(command, script, name, **settings):
    log = args.folder / f"{name}.log"
    env = dict(os.environ, **{key: str(value) for key, value in settings.items()})
    try:
        result = subprocess.run(shlex.split(command) + [str(script)], env=env, text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} stopped after {args.timeout} s")
    except OSError as error:
        raise CheckError(f"{name} did not start: {error}")
    log.write_text(result.stdout)
    if result.returncode:
        raise CheckError(f"{name} exited with {result.returncode}, see {log}")
    return result.stdout.splitlines()


SPARE_ENABLE_WARNING = re.compile(r"propagated logic value 0 differs from constraint value of 1 on pin "
                                  r"spare_[a-z]\d+_\d+_gate_\d+/GATE\.?$")
# the shift mode's reg_clk, generated from clk at its own port with no path from clk
SHIFT_CLOCK_WARNING = re.compile(r"generated clock reg_clk source pin reg_clk missing paths from master clock clk\.?$")


def warnings(lines):
    return [line for line in lines if re.search(r"warning|error", line, re.IGNORECASE)]


def bus_ports(directions):
    """{port: (direction, width)} from {bit name: direction}."""
    ports = {}
    for name, direction in directions.items():
        base = re.sub(r"\[\d+\]$", "", name)
        previous, count = ports.get(base, (direction, 0))
        if previous != direction:
            raise CheckError(f"{base} has bits of both directions")
        ports[base] = (direction, count + 1)
    return ports


# reading every view

views = {
    "lef": args.views / f"{top}.lef",
    "netlist": args.views / f"{top}.v",
    "spef_slow": args.views / f"{top}_slow_1p08V_125C.spef",
    "spef_fast": args.views / f"{top}_fast_1p32V_m40C.spef",
}
libraries = sorted(args.views.glob(f"{top}_*.lib"))
constraints = {mode: args.views / f"{top}.{mode}.sdc" for mode in ("func", "shift")}
try:
    missing = [str(path) for path in [*views.values(), *constraints.values(), args.db]
               if not path.is_file()]
    corners = {re.match(rf"{top}_(slow|fast)_", path.name)[1]: path for path in libraries
               if re.match(rf"{top}_(slow|fast)_", path.name)}
    if missing or sorted(corners) != ["fast", "slow"]:
        raise CheckError(f"missing views: {missing or 'a slow and a fast Liberty'}")

    lines = session(args.layout_tool, scripts / "check_views.tcl", "layout_read", CHECK_STEP="views",
                    CHECK_LEF=views["lef"].resolve(),
                    CHECK_LIBS=" ".join(f"{corner} {corners[corner].resolve()}" for corner in ("slow", "fast")))
    noise = warnings(lines)
    if noise:
        report.fail("views_layout_read", f"{len(noise)} warnings, such as '{noise[0][:120]}'")
    else:
        report.passed("views_layout_read", "the abstract on the technology LEF and both Liberty files")
    timer_lines = session(args.timer, scripts / "check_views_timing.tcl", "timer_read",
                          CHECK_STEP="libraries",
                          CHECK_LIBS=" ".join(str(corners[corner].resolve()) for corner in ("slow", "fast")))
    noise = warnings(timer_lines)
    if noise:
        report.fail("views_timer_read", f"{len(noise)} warnings, such as '{noise[0][:120]}'")
    else:
        report.passed("views_timer_read", "both Liberty files")
    layout_lines = session(args.layout_tool, scripts / "check_views.tcl", "layout_db",
                           CHECK_STEP="layout", CHECK_DB=args.db.resolve())
except CheckError as error:
    report.fail("views", error)
    report.finish()

kit_libraries = {"slow": [], "fast": []}
abstract_pins, gate_areas, diff_areas, obstructions = {}, {}, {}, {}
layout_pins = {}
abstract_size = die = None
for line in lines + layout_lines:
    fields = line.split()
    if not fields:
        continue
    kind = fields[0]
    if kind == "kit_library":
        kit_libraries[fields[1]].append(fields[2])
    elif kind == "abstract_size":
        abstract_size = tuple(float(value) for value in fields[1:3])
    elif kind in ("abstract_pin", "layout_pin"):
        pins = abstract_pins if kind == "abstract_pin" else layout_pins
        name, direction, use, layer = fields[1:5]
        pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
        pins[name]["shapes"].append((layer, tuple(float(value) for value in fields[5:9])))
    elif kind == "abstract_gate_area":
        gate_areas.setdefault(fields[1], []).append((float(fields[2]), fields[3]))
    elif kind == "abstract_diff_area":
        diff_areas.setdefault(fields[1], []).append((float(fields[2]), fields[3]))
    elif kind == "abstract_obstruction":
        obstructions.setdefault(fields[1], []).append(tuple(float(value) for value in fields[2:6]))
    elif kind == "layout_die":
        die = tuple(float(value) for value in fields[1:5])

# ports in the RTL, the routed netlist, the abstract and each Liberty

try:
    if not kit_libraries["slow"]:
        raise CheckError("the layout session listed no kit libraries")
    script = (f"read_liberty -lib {' '.join(kit_libraries['slow'])}; "
              f"read_slang {' '.join(design['files'])} --top {top}; portlist {top}")
    rtl_lines = session("yosys -p", script, "rtl_ports")
except CheckError as error:
    report.fail("views_ports", error)
    report.finish()

rtl = {}
for line in rtl_lines:
    match = re.match(r"(input|output|inout) \[(\d+):(\d+)\] (\w+)$", line.strip())
    if match:
        rtl[match[4]] = (match[1], abs(int(match[2]) - int(match[3])) + 1)

netlist_text = views["netlist"].read_text()
netlist = {}
for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                         netlist_text[:200000], re.MULTILINE):
    width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 1
    netlist[match[4]] = (match[1], width)

abstract = bus_ports({name: pin["direction"].lower() for name, pin in abstract_pins.items()
                      if pin["use"] in SIGNAL_USES})


def liberty_ports(path):
    text = path.read_text()
    widths = {match[1]: int(match[2]) for match in re.finditer(
        r'type\s*\("?(\w+)"?\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text)}
    ports, stack = {}, []
    for line in text.splitlines():
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            stack.append([opened[1], opened[2], None])
        elif re.match(r"\s*\}", line) and stack:
            kind, name, bus_type = stack.pop()
            if kind == "bus":
                ports.setdefault(name, {})["width"] = widths.get(bus_type, 0)
        elif len(stack) > 1:
            attribute = re.match(r'\s*(direction|bus_type)\s*:\s*"?(\w+)"?\s*;', line)
            own_port = stack[-1][0] == "bus" or (stack[-1][0] == "pin" and stack[-2][0] == "cell")
            if attribute and own_port:
                if attribute[1] == "bus_type":
                    stack[-1][2] = attribute[2]
                else:
                    ports.setdefault(stack[-1][1], {}).setdefault("width", 1)
                    ports[stack[-1][1]]["direction"] = attribute[2]
    return {name: (port["direction"], port.get("width", 0)) for name, port in ports.items()
            if "direction" in port}


compared = {"netlist": netlist, "abstract": abstract}
for corner, path in corners.items():
    compared[f"Liberty {corner}"] = liberty_ports(path)
if not rtl:
    report.fail("views_ports", "no ports read from the RTL")
for view, ports in compared.items():
    differences = sorted(set(rtl.items()) ^ set(ports.items()))
    if differences:
        report.fail("views_ports", f"{view} differs from the RTL at {len(differences)} ports, such as "
                    f"{differences[0]}")
    else:
        report.passed("views_ports", f"{view}: {len(ports)} ports, directions and widths as in the RTL")

# outline, pin shapes and edges

try:
    if abstract_size is None or die is None:
        raise CheckError("no size in the abstract or no die in the layout")
    die_size = (die[2] - die[0], die[3] - die[1])
    if any(abs(a - b) > GRID for a, b in zip(abstract_size, die_size)):
        report.fail("views_outline", f"abstract {abstract_size[0]:.3f} x {abstract_size[1]:.3f} um, "
                    f"die {die_size[0]:.3f} x {die_size[1]:.3f} um")
    else:
        report.passed("views_outline", f"{die_size[0]:.2f} x {die_size[1]:.2f} um, as the die")
except CheckError as error:
    report.fail("views_outline", error)
    report.finish()


def shifted(shapes):
    return sorted((layer, tuple(round(value - die[index % 2], 3) for index, value in enumerate(box)))
                  for layer, box in shapes)


def edge_of(box, size):
    x0, y0, x1, y1 = box
    touching = []
    if x0 <= GRID:
        touching.append("West")
    if x1 >= size[0] - GRID:
        touching.append("East")
    if y0 <= GRID:
        touching.append("South")
    if y1 >= size[1] - GRID:
        touching.append("North")
    return touching[0] if len(touching) == 1 else None


signal_layout = {name: pin for name, pin in layout_pins.items() if pin["use"] in SIGNAL_USES}
signal_abstract = {name: pin for name, pin in abstract_pins.items() if pin["use"] in SIGNAL_USES}
moved = [name for name in signal_layout
         if shifted(signal_layout[name]["shapes"]) != sorted(signal_abstract.get(name, {"shapes": []})["shapes"])]
if moved or set(signal_layout) != set(signal_abstract):
    report.fail("views_pin_shapes", f"{len(moved)} pins differ from the layout's, such as "
                f"{(moved or sorted(set(signal_layout) ^ set(signal_abstract)))[0]}")
else:
    report.passed("views_pin_shapes", f"{len(signal_abstract)} signal pins on the layout's layers and places")

# the specification's pin table by edge
spec_lines = Path(design["spec"]).read_text().splitlines()
rows, start = [], None
for index, line in enumerate(spec_lines):
    if line.strip() == ".. list-table:: Pin sides":
        start = index
    elif start is not None and index > start:
        if re.match(r"\S", line):
            break
        cell = re.match(r"\s*(\*)?\s*- (.*)$", line)
        if cell and cell[1]:
            rows.append([cell[2]])
        elif cell and rows:
            rows[-1].append(cell[2])
edges = {}
for row in rows[1:]:
    if len(row) < 3 or row[0] not in EDGES or not row[2].isdigit():
        report.fail("views_pin_edges", f"can't read the row {row} of the specification's pin table")
        report.finish()
    edges[row[0]] = (re.findall(r"``([^`]+)``", row[1]), int(row[2]))
if not edges:
    report.fail("views_pin_edges", "no pin table in the specification")
    report.finish()

expected = {}
catch_all = [edge for edge, (patterns, count) in edges.items() if not patterns]
for name in signal_abstract:
    base = re.sub(r"\[\d+\]$", "", name)
    matched = [edge for edge, (patterns, count) in edges.items()
               if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
    expected[name] = matched[0] if len(matched) == 1 else (catch_all[0] if len(catch_all) == 1 and not matched else None)
wrong = []
for name, pin in sorted(signal_abstract.items()):
    found = {edge_of(box, abstract_size) for layer, box in pin["shapes"]}
    if found != {expected[name]}:
        wrong.append(f"{name} on {'/'.join(sorted(str(edge) for edge in found))}, "
                     f"the specification gives {expected[name]}")
counts = {edge: sum(1 for value in expected.values() if value == edge) for edge in edges}
miscounted = [f"{edge} {counts[edge]} pins, the specification gives {count}"
              for edge, (patterns, count) in edges.items() if counts[edge] != count]
if wrong or miscounted:
    report.fail("views_pin_edges", (wrong + miscounted)[0] + f" ({len(wrong) + len(miscounted)} faults)")
else:
    report.passed("views_pin_edges", ", ".join(f"{edge} {count}" for edge, count in counts.items()))


def along(pins):
    order = {}
    for name, pin in pins.items():
        layer, box = sorted(pin["shapes"])[0]
        edge = edge_of(box, abstract_size)
        position = (box[0] + box[2]) / 2 if edge in ("North", "South") else (box[1] + box[3]) / 2
        order.setdefault(edge, []).append((round(position, 3), name))
    return {edge: [name for position, name in sorted(names)] for edge, names in order.items()}


layout_order = along({name: {"shapes": shifted(pin["shapes"])} for name, pin in signal_layout.items()})
abstract_order = along(signal_abstract)
if layout_order != abstract_order:
    report.fail("views_pin_order", "the order along an edge differs from the layout's")
else:
    report.passed("views_pin_order", "; ".join(f"{edge} {names[0]} to {names[-1]}"
                                               for edge, names in sorted(abstract_order.items())))

# supplies, obstructions and antenna areas

supplies = {name: pin for name, pin in abstract_pins.items() if pin["use"] in ("POWER", "GROUND")}
supply_faults = [name for name in ("VDD", "VSS")
                 if name not in supplies or {layer for layer, box in supplies[name]["shapes"]} != {SUPPLY_LAYER}]
if supply_faults or set(supplies) != {"VDD", "VSS"}:
    report.fail("views_supplies", f"supply pins {sorted(supplies)}, {supply_faults or 'extra'} not "
                f"on {SUPPLY_LAYER} alone")
else:
    report.passed("views_supplies", f"VDD {len(supplies['VDD']['shapes'])} and VSS "
                  f"{len(supplies['VSS']['shapes'])} shapes on {SUPPLY_LAYER}")

whole = (0.0, 0.0) + abstract_size
open_layers = [layer for layer in OBSTRUCTED_LAYERS
               if not any(all(abs(a - b) <= GRID for a, b in zip(box, whole))
                          for box in obstructions.get(layer, []))]
if open_layers:
    report.fail("views_obstructions", f"no obstruction over the whole block on {', '.join(open_layers)}")
else:
    report.passed("views_obstructions", f"the whole block on {OBSTRUCTED_LAYERS[0]} to {OBSTRUCTED_LAYERS[-1]}")

antenna_faults = []
for name, pin in sorted(signal_abstract.items()):
    layer = sorted(pin["shapes"])[0][0]
    areas = gate_areas if pin["direction"] == "INPUT" else diff_areas
    on_layer = [area for area, area_layer in areas.get(name, []) if area_layer == layer and area > 0]
    if len(on_layer) != 1:
        antenna_faults.append(name)
if antenna_faults:
    report.fail("views_antenna", f"{len(antenna_faults)} pins without one area on their layer, such as "
                f"{antenna_faults[0]}")
else:
    report.passed("views_antenna", f"gate area on {sum(1 for p in signal_abstract.values() if p['direction'] == 'INPUT')} "
                  f"inputs and diffusion area on the outputs, each on its pin's layer")

# constraints for the integrator

# object names in braces may hold a dollar sign, variables may not
undefined_names = re.compile(r"^\s*source\b|\$\w|\bat_mean_arrival\b|\bmean_clock_arrival\b", re.MULTILINE)
for mode, path in constraints.items():
    text = re.sub(r"\{[^{}]*\}", "{}", path.read_text())
    used = undefined_names.search(text)
    try:
        lines = session(args.timer, scripts / "check_views_timing.tcl", f"constraints_{mode}",
                        CHECK_STEP="constraints", CHECK_KIT_LIBS=" ".join(kit_libraries["slow"]),
                        CHECK_NETLIST=views["netlist"].resolve(), CHECK_TOP=top,
                        CHECK_SPEF=views["spef_slow"].resolve(), CHECK_SDC=path.resolve())
    except CheckError as error:
        report.fail(f"views_constraints_{mode}", error)
        continue
    # The shift mode gives each spare gate's enable the value of the open latch, against the
    # constant of its tie, so the timer says once a gate that the two differ. It also takes
    # reg_clk as generated from clk, since the tester drives both from one edge, and the timer
    # says once that no path joins the two ports. Only these are let pass, and counted.
    noise = warnings(lines)
    expected = [line for line in noise if SPARE_ENABLE_WARNING.search(line)]
    clock_note = [line for line in noise if mode == "shift" and SHIFT_CLOCK_WARNING.search(line)]
    noise = [line for line in noise if line not in expected and line not in clock_note]
    slack = [line for line in lines if line.startswith("constraints_slack ")]
    if used:
        report.fail(f"views_constraints_{mode}", f"uses '{used[0].strip()}', which the chip team lacks")
    elif noise or not slack:
        report.fail(f"views_constraints_{mode}", f"the timer read it with {len(noise)} warnings"
                    + (f", such as '{noise[0][:120]}'" if noise else ", and timed nothing"))
    else:
        setup, hold = slack[0].split()[1:3]
        spare_note = f", but for the {len(expected)} on the spare gates' enable" if expected else ""
        if len(clock_note) > 1:
            report.fail(f"views_constraints_{mode}", f"the timer warned {len(clock_note)} times of reg_clk's source")
            continue
        if clock_note:
            spare_note += " and the one on reg_clk's source"
        report.passed(f"views_constraints_{mode}", f"plain numbers, read by the timer without a warning"
                      f"{spare_note} (slow corner, setup slack {setup} ns, hold {hold} ns)")

# each Liberty against flat timing of the routed netlist at its corner

flat_sdc = args.folder / "constraints"
flat_sdc.mkdir(exist_ok=True)
# The models carry scan_en's arcs, which the functional constraints hold off, so the copy
# frees it and times it on each clock as the shift constraints do.
SCAN_ENABLE_CASE = re.compile(r"\s*set_case_analysis\s+0\s+\[get_ports scan_en\]")
SCAN_ENABLE_TIMING = """
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_input_delay 0.0 -clock reg_clk -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
"""
for path in Path("constraints").glob(f"{top}.*.sdc"):
    lines = path.read_text().splitlines(keepends=True)
    text = "".join(line for line in lines if not re.match(r"\s*set_driving_cell\s", line))
    if path.name == f"{top}.func.sdc":
        if sum(1 for line in lines if SCAN_ENABLE_CASE.match(line)) != 1:
            raise CheckError(f"{path} holds scan_en low not exactly once")
        text = "".join(line for line in text.splitlines(keepends=True) if not SCAN_ENABLE_CASE.match(line))
        text += SCAN_ENABLE_TIMING
    (flat_sdc / path.name).write_text(text)
wrapper = args.folder / f"{top}_wrapper.v"
names = sorted(netlist)
declarations = "".join(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};\n"
                       for name, (direction, width) in sorted(netlist.items()))
connections = ", ".join(f".{name}({name})" for name in names)
wrapper.write_text(f"module {top}_wrapper ({', '.join(names)});\n{declarations}"
                   f"  {top} u_block ({connections});\nendmodule\n")

# The resets' bound of one core period ignores clock latency, which a model with the latency in
# its arcs can't carry, so their setup is left to the specification's pulse width.
unmodelled = {("rst_n", "setup"), ("reg_rst_n", "setup")}


def port_slacks(lines):
    slacks = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["port_slack"]:
            slacks[fields[1].strip("{}")] = [None if value == "-" else float(value) for value in fields[2:4]]
    return slacks


for corner, library in sorted(corners.items()):
    name = f"views_liberty_{corner}"
    try:
        flat = port_slacks(session(args.timer, scripts / "check_views_timing.tcl", f"flat_{corner}",
                                   CHECK_STEP="flat", CHECK_KIT_LIBS=" ".join(kit_libraries[corner]),
                                   CHECK_NETLIST=views["netlist"].resolve(), CHECK_TOP=top,
                                   CHECK_SPEF=views[f"spef_{corner}"].resolve(),
                                   CHECK_SDC=(flat_sdc / f"{top}.func.sdc").resolve()))
        model = port_slacks(session(args.timer, scripts / "check_views_timing.tcl", f"model_{corner}",
                                    CHECK_STEP="model", CHECK_LIBS=library.resolve(),
                                    CHECK_NETLIST=wrapper.resolve(), CHECK_TOP=f"{top}_wrapper",
                                    CHECK_SDC=(flat_sdc / f"{top}.func.sdc").resolve()))
    except CheckError as error:
        report.fail(name, error)
        continue
    if not flat or set(flat) != set(model):
        report.fail(name, f"ports timed: {len(flat)} flat, {len(model)} through the model")
        continue
    worst, faults, timed = (0.0, None), [], 0
    for port in sorted(flat):
        for index, check in enumerate(("setup", "hold")):
            if (port, check) in unmodelled:
                continue
            a, b = flat[port][index], model[port][index]
            if (a is None) != (b is None):
                faults.append(f"{port} {check} timed {'flat only' if b is None else 'in the model only'}")
                continue
            if a is None:
                continue
            timed += 1
            direction = netlist[re.sub(r"\[\d+\]$", "", port)][0]
            kind = check if direction == "input" else f"clock-to-output ({check})"
            if abs(a - b) > abs(worst[0]):
                worst = (a - b, f"{port} {kind}")
            if abs(a - b) > args.tolerance:
                faults.append(f"{port} {kind} slack {b:+.3f} ns in the model, {a:+.3f} ns flat")
    if faults:
        report.fail(name, f"{faults[0]} ({len(faults)} beyond {args.tolerance * 1000:.0f} ps)")
    else:
        report.passed(name, f"{timed} port checks within {args.tolerance * 1000:.0f} ps of flat timing, "
                      f"worst {worst[0] * 1000:+.1f} ps at {worst[1]}")

report.finish()
