#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path

from netlist import CheckError, Report, kit_models, simulate

counts_line = re.compile(
    r"acquisition gating: (\d+) acquiring slots, (\d+) other slots, (\d+) unknown slots, "
    r"(\d+) stage clock edges, (\d+) on other slots, (\d+) outside slots, (\d+) missed, "
    r"(\d+) repeated, (\d+) excused by reset$")
COUNTS = ["acquiring", "other", "unknown", "edges", "on_other", "outside", "missed", "repeated",
          "excused"]
VIOLATIONS = ["unknown", "on_other", "outside", "missed", "repeated"]

parser = argparse.ArgumentParser()
parser.add_argument("--design", type=Path, required=True)
parser.add_argument("--rtl", type=Path, help="folder that stands in for rtl/ of the design file")
parser.add_argument("--checker", type=Path,
                    default=Path(__file__).resolve().parent / "acquisition_gating_checker.sv")
parser.add_argument("--simulator", required=True)
parser.add_argument("--tests", nargs="*", help="bench runs, all of the design file's by default")
parser.add_argument("--period-ns", default="6.667")
parser.add_argument("--folder", type=Path, required=True)
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()
report = Report()
name = "acquisition_gating"


def sources(design, root):
    files = []
    for file in design["files"]:
        if args.rtl and file.startswith("rtl/"):
            files.append(args.rtl / file[len("rtl/"):])
        else:
            files.append(root / file)
    missing = [str(file) for file in files if not file.is_file()]
    if missing:
        raise CheckError(f"no source {missing[0]}")

    # the clock gate cell and the memories' models, once each
    models = []
    for file in files:
        models += [model for model in kit_models(file) if model not in models]
    bench = [root / file for file in design["bench"]["files"]]
    return files + [args.checker] + bench + models


def run_test(test, all_sources, top, root):
    # the bench opens its cases relative to the repository
    plusargs = [f"+test={test}", f"+period_ns={args.period_ns}"]
    lines = simulate(args.simulator, top, all_sources, plusargs, args.folder / test, args.timeout,
                     cwd=root)
    verdict = next((line for line in lines if line.startswith("BENCH ")), "no verdict")
    found = [counts_line.match(line) for line in lines]
    found = [match for match in found if match]
    counts = dict(zip(COUNTS, map(int, found[0].groups()))) if len(found) == 1 else None
    problems = []
    if verdict != "BENCH PASS":
        problems.append(f"the bench ended with {verdict}")
    if counts is None:
        problems.append(f"the checker reported {len(found)} times")
    elif not counts["acquiring"] and not counts["other"]:
        problems.append("no slot was checked")
    elif problems or any(counts[key] for key in VIOLATIONS):
        problems.append(describe(counts))
    return counts, problems


def describe(counts):
    violations = sum(counts[key] for key in VIOLATIONS)
    return (f"{counts['acquiring']} acquiring slots, {counts['other']} other slots, "
            f"{counts['edges']} stage clock edges, {violations} violations "
            f"({counts['on_other']} on other slots, {counts['outside']} outside slots, "
            f"{counts['missed']} missed, {counts['repeated']} repeated, "
            f"{counts['unknown']} unknown slots), {counts['excused']} excused by reset")


totals = dict.fromkeys(COUNTS, 0)
failed_tests = []
try:
    if not args.design.is_file():
        raise CheckError(f"no design file {args.design}")
    design = json.loads(args.design.read_text())
    root = Path.cwd()
    all_sources = sources(design, root)
    tests = args.tests or [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"]]
    if not tests:
        raise CheckError("no bench run to simulate")
    for test in tests:
        try:
            counts, problems = run_test(test, all_sources, design["bench"]["top"], root)
        except CheckError as error:
            counts, problems = None, [str(error)]
        if counts is not None:
            for key in COUNTS:
                totals[key] += counts[key]
        if problems:
            failed_tests.append(test)
            report.fail(name, f"{test}: {', '.join(problems)}, see {args.folder / test}")
except CheckError as error:
    report.fail(name, error)
    report.finish()

# A run without bursts, such as port2_window, checks only slots that must not acquire, so
# acquiring slots are asked of the runs together.
if not failed_tests and not totals["acquiring"]:
    failed_tests = tests
    report.fail(name, "no acquiring slot was checked in any run")
if failed_tests:
    report.fail(name, f"{len(failed_tests)} of {len(tests)} runs at {args.period_ns} ns, "
                f"in all {describe(totals)}")
else:
    report.passed(name, f"{len(tests)} runs at {args.period_ns} ns, {describe(totals)}")
report.finish()
