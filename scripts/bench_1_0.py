"""Writes a design file that runs release 1.0's twelve bench runs on this RTL.

The bench takes twelve runs at most, so design.json lists release 1.1's, and four runs of
release 1.0 (drift_pos, drift_neg, tags, seed_race) run from this file instead.
"""

import argparse
import json
from pathlib import Path

RELEASE_1_0_RUNS = [
    "workload",
    "backpressure",
    "core_reset",
    "reg_reset",
    "drift_pos",
    "drift_neg",
    "regs",
    "frame",
    "tags",
    "seed_race",
    "desc_race",
    "desc_idle",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path("design.json").read_text())
    design["bench"]["plusargs"] = [f"+test={name}" for name in RELEASE_1_0_RUNS]
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
