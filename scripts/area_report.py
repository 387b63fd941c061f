"""Standard-cell area of a layout by unit and by class, from its DEF and the flow's views.

Every instance of the DEF is put in exactly one class:

  flops        flip-flops (and latches): Liberty cells with an ff or latch group
  comb         combinational cells: every other Liberty cell with an output function, tie
               cells among them
  bufinv       buffers and inverters: one input, one output, whose function is the input or
               its inverse, delay cells among them; synthesis's and repair's
  tree         clock-tree cells: buffers and inverters that the tree builder added (named
               clkbuf_*, clkinv_* or clkload*, SOURCE TIMING), every pin on a clock net
  gates        clock gates: Liberty cells with clock_gating_integrated_cell
  spares       every instance named spare_*, whatever its master
  antenna      antenna diodes (LEF class CORE ANTENNACELL)
  decap        decoupling cells: the flow's decap_cells (flow/settings.tcl)
  fill         filler cells (the flow's fill_cells) and tap or end cells, if any
  macros       LEF class BLOCK; not standard cells, reported apart

The standard-cell area is the area of every instance of a CORE master other than decap and
fill, summed apart from the classes; the classes other than decap and fill must add up to it,
and the units to each class. An instance is of the unit that its name's first hierarchical
component names (u_regfile.x is of u_regfile); an instance whose name has no such component
is of the top level ("top"). The flat netlist names the combinational cells of every unit but
the register file _N_, and the tree builder and repair name their cells after nothing of a
unit, so all of these are the top level's; ties that repair adds are named after the pin that
they tie, and so belong to its unit.

Anything that can't be classed, a master that the views lack, a DEF cut short or sums that
disagree end the script with exit 1 and a line starting with FAIL.
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

CLASSES = ["flops", "comb", "bufinv", "tree", "gates", "spares", "antenna", "decap", "fill"]
CELL_CLASSES = CLASSES[:-2]  # the classes that make up the standard-cell area
TITLES = {
    "flops": "flip-flops",
    "comb": "combinational",
    "bufinv": "buffers and inverters",
    "tree": "clock tree",
    "gates": "clock gates",
    "spares": "spares",
    "antenna": "antenna diodes",
    "decap": "decoupling",
    "fill": "fill",
}
HEADS = {
    "flops": "Flops",
    "comb": "Comb.",
    "bufinv": "Buf/inv",
    "tree": "Clk tree",
    "gates": "Clk gates",
    "spares": "Spares",
    "antenna": "Antenna",
}
TREE_PREFIXES = ("clkbuf_", "clkinv_", "clkload")
# the class that a spare would have by its function, for a comparison with the plan
SPARE_FUNCTIONS = {"flop": "flops", "gate": "gates", "buffer": "bufinv", "inverter": "bufinv",
                   "logic": "comb", "tie": "comb"}
TOP = "top"
# a gate that the flat netlist names by number alone, in a kept module or not
ANONYMOUS = re.compile(r"^(?:[^.]*\.)?_\d+_$")
ORIGINS = {
    "named": "synthesis, named after the RTL",
    "unnamed": "synthesis, unnamed (_N_)",
    "repair": "repair (SOURCE TIMING), antenna",
    "tree": "tree builder",
    "spare": "spare cells",
}


class Fail(Exception):
    pass


def views(views_tcl, settings_tcl):
    """The flow's cell LEFs and slow Liberty files, and its decap, fill and antenna masters."""
    script = f"""
source {{{settings_tcl}}}
source {{{views_tcl}}}
foreach lef [concat [list $tech_lef] $cell_lefs] {{ puts "lef $lef" }}
foreach lib $slow_libs {{ puts "lib $lib" }}
foreach master [dict keys $decap_cells] {{ puts "decap $master" }}
foreach master $fill_cells {{ puts "fill $master" }}
puts "antenna $antenna_diode"
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Fail(f"tclsh could not read {settings_tcl} and {views_tcl}: {result.stderr.strip()}")
    found = defaultdict(list)
    for line in result.stdout.splitlines():
        kind, _, value = line.partition(" ")
        found[kind].append(value)
    for kind in ("lef", "lib", "decap", "fill"):
        if not found[kind]:
            raise Fail(f"{views_tcl} and {settings_tcl} name no {kind}")
    return found


def read_lefs(paths):
    """Each macro's class, size in um and pin directions."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Fail(f"no LEF {path}")
        name = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": None, "size": None, "pins": {}, "lef": path}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = pin = None
    for name, macro in macros.items():
        if macro["class"] is None or macro["size"] is None:
            raise Fail(f"LEF macro {name} in {macro['lef']} has no CLASS or SIZE")
    return macros


def read_liberty(paths):
    """Each cell's kind by its Liberty function: flop, gate, buffer, inverter, tie, logic or none."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Fail(f"no Liberty {path}")
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, re.MULTILINE):
            name = match.group(1)
            depth, position = 1, match.end()
            while depth and position < len(text):
                brace = re.compile(r"[{}]").search(text, position)
                if brace is None:
                    raise Fail(f"{path}: cell {name} is not closed")
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[match.end():position]
            cells[name] = liberty_kind(body)
    return cells


def liberty_kind(body):
    if re.search(r"\bclock_gating_integrated_cell\s*:", body):
        return "gate"
    if re.search(r"^\s*(ff|ff_bank|latch|latch_bank)\s*\(", body, re.MULTILINE):
        return "flop"
    pins = {}
    for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body, re.MULTILINE):
        start = pin.end()
        end = start
        depth = 1
        while depth:
            brace = re.compile(r"[{}]").search(body, end)
            if brace is None:
                return "unknown"
            depth += 1 if brace.group() == "{" else -1
            end = brace.end()
        text = body[start:end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text)
        pins[pin.group(1)] = (direction.group(1) if direction else None,
                              function.group(1) if function else None)
    inputs = [p for p, (d, _) in pins.items() if d == "input"]
    outputs = [(p, f) for p, (d, f) in pins.items() if d == "output"]
    if not outputs:
        return "none"
    if any(f is None for _, f in outputs):
        return "unknown"
    if len(outputs) == 1:
        function = re.sub(r"[\s()]", "", outputs[0][1])
        if function in ("0", "1"):
            return "tie"
        if len(inputs) == 1:
            if function == inputs[0]:
                return "buffer"
            if function in ("!" + inputs[0], inputs[0] + "'"):
                return "inverter"
    return "logic"


def read_def(path):
    """Components with master and source, each instance's pins on clock nets and on any net."""
    if not os.path.isfile(path):
        raise Fail(f"no DEF {path}")
    sha = hashlib.sha256()
    design = None
    units = None
    section = None
    declared = {}
    components = []
    current = None
    nets = 0
    clock_pins = Counter()
    all_pins = Counter()
    net_pins = []
    net_clock = False
    in_connections = False
    ended = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def close_net():
        if net_clock:
            for inst in net_pins:
                clock_pins[inst] += 1
        for inst in net_pins:
            all_pins[inst] += 1

    with open(path, "rb") as source:
        for number, raw in enumerate(source, start=1):
            sha.update(raw)
            line = raw.decode()
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                continue
            if words[0] == "END" and words[1:] == [section]:
                if section == "COMPONENTS" and current is not None:
                    components.append(current)
                    current = None
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    if current is not None:
                        components.append(current)
                    if len(words) < 3:
                        raise Fail(f"line {number}: component without master")
                    current = {"name": words[1], "master": words[2], "source": None, "line": number}
                if current is None:
                    raise Fail(f"line {number}: text outside a component")
                if "SOURCE" in words:
                    current["source"] = words[words.index("SOURCE") + 1]
            else:  # NETS
                if words[0] == "-":
                    nets += 1
                    net_pins = []
                    net_clock = False
                    in_connections = True
                    head, plus, rest = stripped.partition(" + ")
                    net_pins.extend(i for i, _ in connection.findall(head) if i != "PIN")
                    if plus:
                        in_connections = False
                        net_clock = net_clock or re.search(r"\bUSE\s+CLOCK\b", rest) is not None
                elif words[0] == "+":
                    in_connections = False
                    if re.search(r"\bUSE\s+CLOCK\b", stripped):
                        net_clock = True
                elif words[0] == "NEW":
                    in_connections = False
                elif in_connections:
                    head, plus, rest = stripped.partition(" + ")
                    net_pins.extend(i for i, _ in connection.findall(head) if i != "PIN")
                    if plus:
                        in_connections = False
                        net_clock = net_clock or re.search(r"\bUSE\s+CLOCK\b", rest) is not None
                if stripped.endswith(";"):
                    close_net()
                    net_pins = []
                    in_connections = False
    if section is not None:
        raise Fail(f"cut off inside {section} (no END {section})")
    if not ended:
        raise Fail("no END DESIGN, the file is cut short")
    if design is None or units is None:
        raise Fail("no DESIGN or UNITS line")
    if declared.get("COMPONENTS") != len(components):
        raise Fail(f"COMPONENTS declares {declared.get('COMPONENTS')}, holds {len(components)}")
    if declared.get("NETS") != nets:
        raise Fail(f"NETS declares {declared.get('NETS')}, holds {nets}")
    return {
        "design": design,
        "sha256": sha.hexdigest(),
        "components": components,
        "clock_pins": clock_pins,
        "all_pins": all_pins,
        "nets": nets,
    }


def unit_of(name):
    """The first hierarchical component of an instance name, or the top level."""
    position = 0
    while position < len(name):
        char = name[position]
        if char == "\\":
            position += 2
            continue
        if char in "./":
            return name[:position]
        position += 1
    return TOP


def origin_of(component):
    """Who named a cell: repair (SOURCE TIMING), synthesis with a name of the RTL, or without."""
    if component["source"] == "TIMING":
        return "repair"
    if ANONYMOUS.match(component["name"]):
        return "unnamed"
    return "named"


def classify(layout, macros, liberty, masters):
    """Class and unit of every instance, and the repair and delay shares of buffers."""
    rows = []
    problems = []
    notes = Counter()
    for component in layout["components"]:
        name, master = component["name"], component["master"]
        if master not in macros:
            problems.append(f"{name}: master {master} is in no LEF of the views")
            continue
        lef = macros[master]
        lef_class = lef["class"].split()
        area = lef["size"][0] * lef["size"][1]
        kind = liberty.get(master)
        tree_named = name.startswith(TREE_PREFIXES)
        if lef_class[0] == "BLOCK":
            rows.append((name, master, "macros", unit_of(name), area, "macro"))
            continue
        if lef_class[0] != "CORE":
            problems.append(f"{name}: master {master} is of LEF class {lef['class']}")
            continue
        if name.startswith("spare_"):
            function = SPARE_FUNCTIONS.get(kind)
            if function is None:
                problems.append(f"{name}: spare of master {master} has no Liberty function")
                continue
            notes["spares_" + function] += area
            rows.append((name, master, "spares", unit_of(name), area, "spare"))
            continue
        sub = lef_class[1] if len(lef_class) > 1 else ""
        if sub in ("SPACER", "WELLTAP", "ENDCAP"):
            if master in masters["decap"]:
                cls = "decap"
            elif master in masters["fill"] or sub in ("WELLTAP", "ENDCAP"):
                cls = "fill"
            else:
                problems.append(f"{name}: {sub} master {master} is neither the flow's decap nor its fill")
                continue
            rows.append((name, master, cls, unit_of(name), area, "fill"))
            continue
        if sub == "ANTENNACELL":
            # laid by the flow's antenna repair, whose diodes carry no SOURCE
            rows.append((name, master, "antenna", unit_of(name), area, "repair"))
            continue
        if kind is None:
            problems.append(f"{name}: master {master} is in no Liberty file of the views")
            continue
        if kind == "flop":
            cls = "flops"
        elif kind == "gate":
            cls = "gates"
        elif kind in ("buffer", "inverter"):
            if tree_named:
                pins = layout["all_pins"][name]
                on_clock = layout["clock_pins"][name]
                if component["source"] != "TIMING" or pins < 2 or on_clock != pins:
                    problems.append(f"{name}: named as a tree cell, but source {component['source']}, "
                                    f"{on_clock} of {pins} pins on clock nets")
                    continue
                cls = "tree"
            else:
                cls = "bufinv"
                if component["source"] == "TIMING":
                    notes["bufinv_repair"] += area
                    notes["bufinv_repair_cells"] += 1
                if layout["clock_pins"][name]:
                    notes["bufinv_on_clock"] += 1
                if master.startswith("sg13g2_dlygate"):
                    notes["bufinv_delay"] += area
                    notes["bufinv_delay_cells"] += 1
        elif kind in ("logic", "tie"):
            if tree_named:
                problems.append(f"{name}: named as a tree cell, but {master} is no buffer or inverter")
                continue
            cls = "comb"
            if kind == "tie":
                notes["comb_tie"] += area
                notes["comb_tie_cells"] += 1
        else:
            problems.append(f"{name}: master {master} has no class (Liberty: {kind}, LEF: {lef['class']})")
            continue
        rows.append((name, master, cls, unit_of(name), area,
                     "tree" if cls == "tree" else origin_of(component)))
    if problems:
        shown = "\n  ".join(problems[:20])
        more = f"\n  ... and {len(problems) - 20} more" if len(problems) > 20 else ""
        raise Fail(f"{len(problems)} instances can't be classed:\n  {shown}{more}")
    return rows, notes


def standard_cell_area(layout, macros, masters):
    """Standard-cell area counted apart from the classes: CORE masters but decap, fill and taps."""
    total = 0.0
    for component in layout["components"]:
        lef = macros[component["master"]]
        words = lef["class"].split()
        if words[0] != "CORE":
            continue
        if component["master"] in masters["decap"] or component["master"] in masters["fill"]:
            continue
        if len(words) > 1 and words[1] in ("WELLTAP", "ENDCAP"):
            continue
        total += lef["size"][0] * lef["size"][1]
    return total


def check_liberty_areas(rows, macros, liberty_areas):
    problems = []
    for master in sorted({row[1] for row in rows}):
        if master in liberty_areas:
            lef_area = macros[master]["size"][0] * macros[master]["size"][1]
            if abs(lef_area - liberty_areas[master]) > 1e-3 * max(1.0, lef_area):
                problems.append(f"{master}: LEF {lef_area:.4f} um2, Liberty {liberty_areas[master]:.4f} um2")
    return problems


def liberty_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as source:
            name = None
            for line in source:
                cell = re.match(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if cell:
                    name = cell.group(1)
                    continue
                area = re.match(r"^\s*area\s*:\s*([0-9.eE+-]+)", line)
                if area and name is not None and name not in areas:
                    areas[name] = float(area.group(1))
    return areas


def table(header, rows, align):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)

    def line(row):
        cells = []
        for k, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[k]) if align[k] == "<" else text.rjust(widths[k]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def report(layout, path, rows, notes, total):
    area = defaultdict(float)
    cells = Counter()
    by_unit = defaultdict(lambda: defaultdict(float))
    origin = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, master, cls, unit, a, made in rows:
        if cls in CELL_CLASSES:
            column = 0 if unit == TOP else 2
            origin[made][column] += 1
            origin[made][column + 1] += a
        area[cls] += a
        cells[cls] += 1
        if cls in CELL_CLASSES:
            by_unit[unit][cls] += a
    classes_total = sum(area[c] for c in CELL_CLASSES)
    units_total = sum(sum(v.values()) for v in by_unit.values())
    problems = []
    if len(rows) != len(layout["components"]):
        problems.append(f"{len(rows)} instances classed of {len(layout['components'])}")
    if abs(classes_total - total) > 1e-6 * total:
        problems.append(f"classes add up to {classes_total:.3f} um2, the standard cells to {total:.3f} um2")
    if abs(units_total - total) > 1e-6 * total:
        problems.append(f"units add up to {units_total:.3f} um2, the standard cells to {total:.3f} um2")
    for cls in CELL_CLASSES:
        unit_sum = sum(by_unit[u][cls] for u in by_unit)
        if abs(unit_sum - area[cls]) > 1e-6 * max(1.0, area[cls]):
            problems.append(f"class {cls}: units add up to {unit_sum:.3f} um2 of {area[cls]:.3f}")
    if problems:
        raise Fail("sums disagree: " + "; ".join(problems))

    out = []
    out.append(f"Standard-cell area of {layout['design']}, {path}")
    out.append(f"(DEF sha256 {layout['sha256'][:12]}..., {len(rows)} instances, {layout['nets']} nets)")
    out.append("")
    header = ["Class", "Cells", "Area (um2)", "Area (mm2)", "Share"]
    lines = []
    for cls in CELL_CLASSES:
        if cls == "antenna" and not cells[cls]:
            continue
        lines.append([TITLES[cls], f"{cells[cls]:,}", f"{area[cls]:,.1f}", f"{area[cls] / 1e6:.4f}",
                      f"{100 * area[cls] / total:.1f}%"])
    lines.append(["standard cells", f"{sum(cells[c] for c in CELL_CLASSES):,}", f"{total:,.1f}",
                  f"{total / 1e6:.4f}", "100.0%"])
    for cls in ("decap", "fill", "macros"):
        lines.append([TITLES.get(cls, cls), f"{cells[cls]:,}", f"{area[cls]:,.1f}", f"{area[cls] / 1e6:.4f}", ""])
    out.append(table(header, lines, "<>>>>"))
    out.append("")
    out.append(f"Buffers and inverters added by repair (SOURCE TIMING): {notes['bufinv_repair_cells']:,} cells, "
               f"{notes['bufinv_repair']:,.1f} um2; delay cells among all buffers: "
               f"{notes['bufinv_delay_cells']:,} cells, {notes['bufinv_delay']:,.1f} um2;")
    out.append(f"tie cells among combinational: {notes['comb_tie_cells']:,} cells, {notes['comb_tie']:,.1f} um2; "
               f"buffers and inverters on a clock net not added by the tree builder: {notes['bufinv_on_clock']}.")
    out.append("")
    shown = [c for c in CELL_CLASSES if c != "antenna" or cells[c]]
    header = ["Unit"] + [HEADS[c] for c in shown] + ["Total (um2)", "Total (mm2)"]
    lines = []
    order = sorted((u for u in by_unit if u != TOP), key=lambda u: -sum(by_unit[u].values()))
    for unit in [TOP] + order if TOP in by_unit else order:
        values = by_unit[unit]
        unit_total = sum(values.values())
        lines.append([unit.replace("\\", "")] + [f"{values[c]:,.0f}" for c in shown]
                     + [f"{unit_total:,.0f}", f"{unit_total / 1e6:.4f}"])
    lines.append(["total"] + [f"{area[c]:,.0f}" for c in shown] + [f"{total:,.0f}", f"{total / 1e6:.4f}"])
    lines.append(["total (mm2)"] + [f"{area[c] / 1e6:.4f}" for c in shown] + ["", f"{total / 1e6:.4f}"])
    out.append(table(header, lines, "<" + ">" * (len(header) - 1)))
    out.append("")
    header = ["Origin of the standard cells", "Top cells", "Top (um2)", "Unit cells", "Units (um2)"]
    lines = []
    for made, title in ORIGINS.items():
        if made in origin:
            top_cells, top_area, unit_cells, unit_area = origin[made]
            lines.append([title, f"{top_cells:,}", f"{top_area:,.0f}", f"{unit_cells:,}", f"{unit_area:,.0f}"])
    out.append(table(header, lines, "<>>>>"))
    out.append("")
    out.append("Spares by function: " + ", ".join(
        f"{TITLES[c]} {notes['spares_' + c]:,.1f} um2" for c in ("flops", "gates", "comb", "bufinv")) + ".")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF")
    parser.add_argument("--views", default="flow/views.tcl", help="the flow's views (flow/views.tcl)")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings")
    parser.add_argument("--output", help="write the tables here as well")
    parser.add_argument("--cells", help="write each instance's class and unit here (TSV)")
    args = parser.parse_args()
    try:
        found = views(args.views, args.settings)
        macros = read_lefs(found["lef"])
        liberty = read_liberty(found["lib"])
        masters = {"decap": set(found["decap"]), "fill": set(found["fill"])}
        layout = read_def(args.def_path)
        rows, notes = classify(layout, macros, liberty, masters)
        total = standard_cell_area(layout, macros, masters)
        text = report(layout, args.def_path, rows, notes, total)
        differing = check_liberty_areas(rows, macros, liberty_areas(found["lib"]))
        if differing:
            text += "\nAreas are the LEF's; the Liberty area differs for " + "; ".join(differing) + ".\n"
    except Fail as error:
        print(f"FAIL area_report {args.def_path}: {error}")
        return 1
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as sink:
            sink.write(text)
    if args.cells:
        with open(args.cells, "w") as sink:
            sink.write("name\tmaster\tclass\tunit\tarea_um2\torigin\n")
            for row in rows:
                sink.write("\t".join(map(str, row[:4])) + f"\t{row[4]:.4f}\t{row[5]}\n")
    sys.stdout.write(text)
    print(f"pass area_report {args.def_path}: {len(rows)} instances classed, "
          f"classes and units add up to {total:,.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
