#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True)
arguments = parser.parse_args()
copy = arguments.copy


# Paths under build/ stay as they are: the held bench reads its cases from the bench-data
# folder, which the copy must not shadow.
def moved(paths):
    return [path if path.startswith("build/") else f"{copy}/{path}" for path in paths]


design_file = Path(copy, "design.json")
design = json.loads(design_file.read_text())

design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["data"] = moved(design["bench"]["data"])
design["model"] = moved([design["model"]])[0]

design_file.write_text(json.dumps(design, indent=2) + "\n")
