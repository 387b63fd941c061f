"""Writes the design files of the patched copy.

The copy under build/throttle/src holds release 2.2's RTL, testbench, model and cases with the
patches in eco/ applied. Its design.json is the patched one with its paths moved into the copy.
design_2_2_bench.json names the same patched RTL with release 2.2's testbench and runs, so that
every run of release 2.2 can be run on the patched RTL, and design_bench_on_2_2.json names the
patched bench with release 2.2's RTL.
"""

import argparse
import json
from pathlib import Path


def moved(copy, paths):
    return [f"{copy}/{path}" for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True)
    arguments = parser.parse_args()
    copy = arguments.copy

    release = json.loads(Path("design.json").read_text())
    patched = json.loads(Path(copy, "design.json").read_text())

    patched["files"] = moved(copy, patched["files"])
    patched["bench"]["files"] = moved(copy, patched["bench"]["files"])
    patched["bench"]["data"] = moved(copy, patched["bench"]["data"])

    patched["model"] = f"{copy}/{patched['model']}"
    Path(copy, "design.json").write_text(json.dumps(patched, indent=2) + "\n")

    release_bench = dict(patched)
    release_bench["bench"] = release["bench"]
    Path(copy, "design_2_2_bench.json").write_text(json.dumps(release_bench, indent=2) + "\n")

    bench_on_release = dict(patched)
    bench_on_release["files"] = release["files"]
    Path(copy, "design_bench_on_2_2.json").write_text(json.dumps(bench_on_release, indent=2) + "\n")


if __name__ == "__main__":
    main()
