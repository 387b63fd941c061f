#!/usr/bin/env python3
import argparse
import sys

from metal_def import Def, Edits


def tcl_word(text):
    if any(character in text for character in "{}\"\n"):
        sys.exit(f"FAIL name {text!r} can't be passed to the layout tool")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="check a metal-only edit file against the base DEF and write it for the router's session")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--start", help="the base DEF for the router's session, the tapped nets' wiring fixed")
    args = parser.parse_args()

    edits = Edits(args.edits)
    problems = edits.problems(Def(args.def_path))
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)

    with open(args.tcl, "w") as output:
        output.write("set connections [list \\\n")
        for connection in edits.connections:
            output.write(f"  [list {' '.join(tcl_word(word) for word in connection)}] \\\n")
        output.write("]\n")
        for variable, names in (("new_nets", edits.new_nets), ("tapped", edits.tapped), ("rerouted", edits.rerouted)):
            output.write(f"set {variable} [list {' '.join(tcl_word(name) for name in names)}]\n")
    # The router moves wiring that it may route to make way for a new branch. In its session the
    # tapped nets' old wiring is FIXED, so that a branch joins it where it lies.
    if args.start:
        tapped = set(edits.tapped)
        fixed = 0
        net = None
        with open(args.def_path) as source, open(args.start, "w") as output:
            inside = False
            for line in source:
                stripped = line.lstrip()
                if line.startswith("NETS "):
                    inside = True
                elif line.startswith("END NETS"):
                    inside = False
                elif inside and stripped.startswith("- "):
                    net = stripped.split()[1]
                elif inside and net in tapped and stripped.startswith("+ ROUTED "):
                    line = line.replace("+ ROUTED ", "+ FIXED ", 1)
                    fixed += 1
                output.write(line)
        if fixed != len(tapped):
            sys.exit(f"FAIL {fixed} of {len(tapped)} tapped nets have wiring to fix in {args.start}")

    print(f"{args.edits}: {len(edits.connections)} pins, {len(edits.new_nets)} new, {len(edits.tapped)} tapped and "
          f"{len(edits.rerouted)} rerouted nets, written to {args.tcl}")


main()
