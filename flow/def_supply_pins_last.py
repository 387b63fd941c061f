#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="move the supply pins to the end of a DEF's PINS section")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.def_path) as source:
        lines = source.readlines()
    start = next((k for k, line in enumerate(lines) if line.startswith("PINS ")), None)
    end = next((k for k, line in enumerate(lines) if line.startswith("END PINS")), None)
    if start is None or end is None:
        sys.exit(f"FAIL no PINS section in {args.def_path}")

    entries = []
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            entries.append([line])
        elif entries:
            entries[-1].append(line)
        else:
            sys.exit(f"FAIL can't read the PINS section of {args.def_path}: {line.rstrip()}")
    supply = [entry for entry in entries if re.search(r"\+ USE (POWER|GROUND)\b", "".join(entry))]
    if not supply:
        sys.exit(f"FAIL no supply pin in {args.def_path}")
    signal = [entry for entry in entries if entry not in supply]

    with open(args.output, "w") as output:
        output.writelines(lines[:start + 1])
        for entry in signal + supply:
            output.writelines(entry)
        output.writelines(lines[end:])
    print(f"{len(supply)} supply pins moved after {len(signal)} signal pins")


main()
