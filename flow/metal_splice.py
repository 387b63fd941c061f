#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, defaultdict

from metal_def import Def, Edits, def_vias, header_lines


def wire_span(element):
    _, layer, taper, ((x1, y1), (x2, y2)) = element
    if x1 == x2:
        return (layer, taper, "x", x1), (min(y1, y2), max(y1, y2))
    if y1 == y2:
        return (layer, taper, "y", y1), (min(x1, x2), max(x1, x2))
    sys.exit(f"FAIL a wire off both axes: {element}")


def spans_cover(spans, low, high):
    reach = low
    for start, end in sorted(spans):
        if start > reach:
            break
        reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high


# The router splits an old wire where a branch joins it, so a new wire that lies within an old
# one on the same line counts as old, and an old wire is kept if new ones cover it end to end.
def split_branch(old, new):
    old_spans = defaultdict(list)
    old_others = Counter()
    for element in old.elements():
        if element[0] == "wire":
            key, span = wire_span(element)
            old_spans[key].append(span)
        else:
            old_others[element] += 1
    new_spans = defaultdict(list)
    matched = Counter()
    branch = []
    for line, element in zip(new.wiring_lines(), new.elements()):
        if element[0] == "wire":
            key, (low, high) = wire_span(element)
            new_spans[key].append((low, high))
            if any(start <= low and high <= end for start, end in old_spans[key]):
                continue
        elif matched[element] < old_others[element]:
            matched[element] += 1
            continue
        branch.append(line)
    lost = []
    for key, spans in old_spans.items():
        for low, high in spans:
            if not spans_cover(new_spans[key], low, high):
                lost.append(f"{key[0]} wire {key[2]}={key[3]} from {low} to {high}")
    for element, count in old_others.items():
        if matched[element] < count:
            lost.append(f"{element[1]} {element[0]} at {element[3]}")
    return branch, lost


def path_line(text):
    text = text.rstrip("\n").removesuffix(" ;").lstrip()
    if text.startswith("+ ROUTED "):
        text = "NEW " + text[len("+ ROUTED "):]
    return "      " + text


def main():
    parser = argparse.ArgumentParser(description="splice the changed nets' wiring and connections into a copy of the base DEF")
    parser.add_argument("--base", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    base = Def(args.base)
    scratch = Def(args.scratch)
    edits = Edits(args.edits)
    problems = edits.problems(base)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)

    # vias that the router defined for itself would need a new VIAS entry in the base DEF
    scratch_only_vias = set(def_vias(scratch.section_lines("VIAS"))) - set(def_vias(base.section_lines("VIAS")))

    statements = {}
    branch_paths = 0
    for name, kind in edits.kinds.items():
        if name not in scratch.nets:
            sys.exit(f"FAIL {name} is missing from {args.scratch}")
        routed = scratch.nets[name]
        connections = edits.connections_after(name, base)
        if set(connections) != set(routed.connections):
            sys.exit(f"FAIL {name} has other pins in {args.scratch} than the edit gives it")
        for element in routed.elements():
            if element[0] == "via" and element[4] in scratch_only_vias:
                sys.exit(f"FAIL {name} uses via {element[4]}, which the base DEF does not define")
        if kind == "tapped" and base.nets[name].wiring:
            old = base.nets[name]
            branch, lost = split_branch(old, routed)
            if lost:
                sys.exit(f"FAIL tapped net {name} lost {len(lost)} pieces of its wiring, such as {lost[0]}")
            wiring = [line.rstrip("\n") for line in old.wiring_lines()]
            wiring[-1] = wiring[-1].removesuffix(" ;")
            wiring += [path_line(line) for line in branch]
            wiring[-1] += " ;"
            branch_paths += len(branch)
            lines = header_lines(name, connections, old.properties, True) + [line + "\n" for line in wiring]
        else:
            properties = base.nets[name].properties if name in base.nets else routed.properties
            wiring = routed.wiring_lines()
            lines = header_lines(name, connections, properties, bool(wiring)) + wiring
        statements[name] = lines

    before, after = base.outside_nets()
    last = base.sections["NETS"][1]
    output_lines = list(before)
    output_lines.append(f"NETS {len(base.nets) + len(edits.new_nets)} ;\n")
    for name in base.order:
        if name in statements:
            output_lines += statements[name]
        else:
            output_lines += base.nets[name].lines
    for name in edits.new_nets:
        output_lines += statements[name]
    output_lines.append(base.lines[last])
    output_lines += after
    with open(args.output, "w") as output:
        output.writelines(output_lines)
    print(f"{args.output}: {len(edits.new_nets)} new, {len(edits.rerouted)} rerouted and {len(edits.tapped)} tapped nets "
          f"({branch_paths} branch paths), {len(edits.connections)} pins moved")


main()
