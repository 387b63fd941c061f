#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from metal_def import Def, Edits, def_vias, tech_vias

ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}


def main():
    parser = argparse.ArgumentParser(description="compare a metal-only change's DEF with its base DEF")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    base = Def(args.base)
    changed = Def(args.changed)
    edits = Edits(args.edits)
    failures = 0

    def report(passed, text):
        nonlocal failures
        print(("pass " if passed else "FAIL ") + text)
        if not passed:
            failures += 1

    problems = edits.problems(base)
    report(not problems, f"edit file: {len(edits.connections)} pins onto {len(edits.kinds)} nets"
           + (f" ({problems[0]})" if problems else ""))
    print(f"changed nets: {len(edits.kinds)}")

    # everything outside the NETS section
    sections = {
        "COMPONENTS": "components (names, masters, places, orientations)",
        "PINS": "ports and their pins",
        "SPECIALNETS": "special nets",
        "BLOCKAGES": "blockages",
        "FILLS": "fill shapes",
        "VIAS": "via definitions",
        "NONDEFAULTRULES": "non-default rules",
        "REGIONS": "regions",
        "GROUPS": "groups",
    }
    for name, label in sections.items():
        if name in base.sections:
            lines = base.section_lines(name)
            report(lines == changed.section_lines(name), f"{label} identical: {len(lines) - 2} entries and lines")
    fill = [line for line in base.section_lines("COMPONENTS") if " sg13g2_fill_" in line or " sg13g2_decap_" in line]
    changed_fill = [line for line in changed.section_lines("COMPONENTS") if " sg13g2_fill_" in line or " sg13g2_decap_" in line]
    report(fill == changed_fill, f"fill and decap cells identical: {len(fill)}")
    base_before, base_after = base.outside_nets()
    changed_before, changed_after = changed.outside_nets()
    report(base_before == changed_before and base_after == changed_after,
           f"every line outside NETS identical (outline, rows, tracks and all sections): {len(base_before) + len(base_after)}")
    count_line = changed.lines[changed.sections["NETS"][0]].strip()
    expected = f"NETS {len(base.nets) + len(edits.new_nets)} ;"
    report(count_line == expected, f"net count line: {count_line}")

    # held nets
    missing = [name for name in base.nets if name not in changed.nets]
    extra = [name for name in changed.nets if name not in base.nets and name not in edits.new_nets]
    report(not missing and not extra, f"net names: {len(missing)} missing, {len(extra)} unexpected"
           + (f" (such as {(missing + extra)[0]})" if missing or extra else ""))
    differing = [name for name in base.nets
                 if name not in edits.kinds and name in changed.nets and changed.nets[name].lines != base.nets[name].lines]
    held = sum(1 for name in base.nets if name not in edits.kinds)
    report(not differing, f"held nets identical in connections and wiring: {held - len(differing)} of {held}"
           + (f" (first that differs: {differing[0]})" if differing else ""))

    # connections of the changed nets
    wrong = []
    for name in edits.kinds:
        if name not in changed.nets:
            wrong.append(name)
            continue
        expected_pins = edits.connections_after(name, base)
        properties = base.nets[name].properties if name in base.nets else changed.nets[name].properties
        if Counter(changed.nets[name].connections) != Counter(expected_pins) or changed.nets[name].properties != properties:
            wrong.append(name)
    pin_nets = changed.pin_nets()
    misplaced = [f"{instance}/{pin}" for instance, pin, net in edits.connections if pin_nets.get((instance, pin)) != net]
    report(not wrong and not misplaced, f"changed nets carry the edit's pins: {len(edits.kinds) - len(wrong)} of {len(edits.kinds)} nets, "
           f"{len(edits.connections) - len(misplaced)} of {len(edits.connections)} pins"
           + (f" (first wrong: {(wrong + misplaced)[0]})" if wrong or misplaced else ""))

    unrouted = [name for name in edits.kinds
                if name in changed.nets and len(changed.nets[name].connections) > 1 and not changed.nets[name].wiring]
    report(not unrouted, f"changed nets with two pins or more have wiring: {len(edits.kinds) - len(unrouted)} of {len(edits.kinds)}"
           + (f" (first without: {unrouted[0]})" if unrouted else ""))

    # tapped nets keep all their old wiring as the first part of theirs
    kept = []
    added = {}
    for name in edits.tapped:
        old = base.nets[name].wiring_lines()
        new = changed.nets[name].wiring_lines() if name in changed.nets else []
        if name in changed.nets and (not old or (new[:len(old) - 1] == old[:-1] and len(new) >= len(old)
                                                 and new[len(old) - 1].rstrip("\n") + " ;" == old[-1].rstrip("\n"))):
            kept.append(name)
            added[name] = changed.nets[name].elements()[len(old):]
    report(len(kept) == len(edits.tapped), f"tapped nets keep all their old wiring: {len(kept)} of {len(edits.tapped)}"
           + (f" (first that does not: {[n for n in edits.tapped if n not in kept][0]})" if len(kept) < len(edits.tapped) else ""))

    # layers of the new wiring
    vias = tech_vias(args.tech_lef)
    vias.update(def_vias(base.section_lines("VIAS")))
    for name in edits.new_nets + edits.rerouted:
        if name in changed.nets:
            added[name] = changed.nets[name].elements()
    layers = Counter()
    off_layers = []
    branch_metal1 = []
    for name, elements in added.items():
        for element in elements:
            kind, layer = element[0], element[1]
            used = vias.get(element[4], ["unknown via " + element[4]]) if kind == "via" else [layer]
            layers.update([element[4] if kind == "via" else layer])
            if any(item not in ALLOWED_LAYERS for item in used):
                off_layers.append(f"{name}: {element}")
            if name in edits.tapped and kind == "wire" and layer == "Metal1":
                branch_metal1.append(name)
    via_layers = sorted({f"{name} {'/'.join(vias[name])}" for name in layers if name in vias})
    report(not off_layers, f"new wiring on Metal1-Metal4 and Via1-Via3 only: {sum(layers.values())} paths"
           + (f" (first off: {off_layers[0]})" if off_layers else ""))
    print("  paths by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(layers.items()) if name not in vias))
    print("  vias: " + ", ".join(f"{item} ({layers[item.split()[0]]})" for item in via_layers))
    report(not branch_metal1, "tapped nets' branches run on Metal2-Metal4, Metal1 only under vias and patches"
           + (f" (Metal1 wire on {branch_metal1[0]})" if branch_metal1 else ""))

    print(f"metal compare: {'PASS' if failures == 0 else f'FAIL ({failures} checks)'}")
    sys.exit(1 if failures else 0)


main()
