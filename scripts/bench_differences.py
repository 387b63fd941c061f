#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# the one difference that THROTTLED allows on a bench written before it: a STATUS read whose
# bit 2 is set where the bench expected it clear
STATUS_READ = re.compile(r"read of 002 gave ([0-9a-fA-F]{8}), expected ([0-9a-fA-F]{8})")
THROTTLED = 0x4
ERROR_LINE = re.compile(r"^ERROR|%Error|\$error|Assertion")

parser = argparse.ArgumentParser()
parser.add_argument("--held", nargs=2, action="append", default=[], metavar=("DESIGN", "FOLDER"),
                    help="runs of the held bench, which knows THROTTLED: every run must pass")
parser.add_argument("--older", nargs=2, action="append", default=[], metavar=("DESIGN", "FOLDER"),
                    help="runs of a bench written before THROTTLED")
parser.add_argument("--name", default="bench_1_0")
args = parser.parse_args()

failures = []
passed = 0
differing = []


def fail(message):
    failures.append(message)
    print(f"FAIL {args.name} {message}")


def throttled_only(line):
    match = STATUS_READ.search(line)
    if not match:
        return False
    read, expected = int(match.group(1), 16), int(match.group(2), 16)
    return read ^ expected == THROTTLED and read & THROTTLED


def judge(run, log, status, older, label):
    global passed
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else "no BENCH line"
    errors = [line for line in lines if ERROR_LINE.search(line)]

    if verdict == "BENCH PASS" and status == "pass" and not errors:
        passed += 1
        return
    if verdict != "BENCH FAIL" or status != "fail" or not errors:
        fail(f"{label} {run} ends '{verdict}' (sign-off: {status}) with {len(errors)} error lines")
        return

    # The bench stops at its tenth error, so a run that stopped was not checked to its end.
    if any(line.startswith("stopped after") for line in lines):
        fail(f"{label} {run} stopped at its error limit")
        return
    others = [line for line in errors if not throttled_only(line)]
    if not older:
        fail(f"{label} {run} fails on the held bench, which knows THROTTLED: {errors[0]}")
    elif others:
        fail(f"{label} {run} differs in more than STATUS bit 2: {others[0]}")
    else:
        differing.append(f"{run} in {label} ({len(errors)} STATUS reads)")


def run_names(design):
    return [",".join(word.lstrip("+") for word in plusargs.split())
            for plusargs in design["bench"]["plusargs"]]


def check(design_file, folder, older):
    label = Path(folder).name
    group = f"{folder} ({'bench before THROTTLED' if older else 'held bench'})"
    try:
        design = json.loads(Path(design_file).read_text())
        report = json.loads(Path(folder, "report.json").read_text())
        checks = report["checks"]
        design_status = checks["design"]["status"]
        items = {item["name"]: item["status"] for item in checks["bench"]["items"]}
    except (OSError, ValueError, KeyError) as error:
        fail(f"{group}: no readable design file or sign-off report ({error})")
        return

    if design_status != "pass":
        fail(f"{group}: sign-off's design check ended {design_status}")
    for name, status in items.items():
        if not name.startswith("run/") and status != "pass":
            fail(f"{group}: bench item {name} ended {status}")

    expected = run_names(design)
    unexpected = sorted(set(name[len("run/"):] for name in items if name.startswith("run/")) - set(expected))
    if unexpected:
        fail(f"{group}: runs that the design file does not name: {', '.join(unexpected)}")
    for run in expected:
        log = Path(folder, "bench", f"run.{run}.log")
        if f"run/{run}" not in items or not log.is_file():
            fail(f"{group}: run {run} has no verdict or no log")
            continue
        judge(run, log, items[f"run/{run}"], older, label)


for design_file, folder in args.held:
    check(design_file, folder, older=False)
for design_file, folder in args.older:
    check(design_file, folder, older=True)

if not args.held and not args.older:
    fail("no runs given")
if failures:
    sys.exit(1)
print(f"pass {args.name} {passed} runs pass, and {len(differing)} differ only in STATUS bit 2: "
      + (", ".join(differing) or "none"))
