#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

# The bench takes twelve runs at most. Release 1.1 swapped four of release 1.0's runs
# (drift_pos, drift_neg, tags, seed_race) for its own, and releases 1.1 to 3.0 kept that list.
# Release 3.1 swapped frame, desc_race and desc_idle for output_spacing, port2_window and
# seed_ack, so only the lists here still run those three, each on its own bench.
RUNS = {
    "1.0": ["workload", "backpressure", "core_reset", "reg_reset", "drift_pos", "drift_neg", "regs",
            "frame", "tags", "seed_race", "desc_race", "desc_idle"],
    "2.2": ["workload", "backpressure", "core_reset", "reg_reset", "regs", "frame", "desc_race",
            "desc_idle", "result_clear", "result_poll", "reset_clear", "grant_block"],
}

parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True)
parser.add_argument("--runs", choices=sorted(RUNS), default="1.0", help="the release whose run names are taken")
parser.add_argument("--bench", help="testbench that stands in for the held one")
parser.add_argument("--data", help="case folder of that testbench")
parser.add_argument("--rtl", help="folder that stands in for rtl/")
arguments = parser.parse_args()

design = json.loads(Path("design.json").read_text())
design["bench"]["plusargs"] = [f"+test={name}" for name in RUNS[arguments.runs]]

if arguments.bench:
    design["bench"]["files"] = [arguments.bench]
    design["bench"]["data"] = [arguments.data] if arguments.data else []

if arguments.rtl:
    design["files"] = [f"{arguments.rtl}/{file[len('rtl/'):]}" if file.startswith("rtl/") else file
                       for file in design["files"]]

output = Path(arguments.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(json.dumps(design, indent=2) + "\n")
