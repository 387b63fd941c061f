#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# the one difference that release 2.3 allows: a STATUS read whose bit 2 is now set
STATUS_READ = re.compile(r"read of 002 gave ([0-9a-fA-F]{8}), expected ([0-9a-fA-F]{8})")
THROTTLED = 0x4

parser = argparse.ArgumentParser()
parser.add_argument("--logs", type=Path, required=True, help="folder of the bench's run logs")
args = parser.parse_args()

logs = sorted(args.logs.glob("run.*.log"))
if not logs:
    print(f"FAIL bench_2_2 no run logs in {args.logs}")
    sys.exit(1)

failed = False
passed = []
differing = []
for log in logs:
    name = log.name[len("run."):-len(".log")]
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else "no BENCH line"
    errors = [line for line in lines if line.startswith("ERROR") or "$error" in line or "Assertion" in line]
    if verdict == "BENCH PASS" and not errors:
        passed.append(name)
        continue
    if verdict != "BENCH FAIL" or not errors:
        print(f"FAIL bench_2_2 {name} ends '{verdict}' with {len(errors)} error lines")
        failed = True
        continue
    others = []
    for line in errors:
        match = STATUS_READ.search(line)
        if not match or int(match.group(1), 16) ^ int(match.group(2), 16) != THROTTLED \
                or not int(match.group(1), 16) & THROTTLED:
            others.append(line)
    if others:
        print(f"FAIL bench_2_2 {name} differs in more than STATUS bit 2: {others[0]}")
        failed = True
    else:
        differing.append(f"{name} ({len(errors)} STATUS reads)")

if failed:
    sys.exit(1)
print(f"pass bench_2_2 {len(passed)} runs pass, and {len(differing)} differ only in STATUS bit 2: "
      + (", ".join(differing) or "none"))
