#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import tomllib
from pathlib import Path

from netlist import CheckError, Report, kit_models

root = Path(__file__).resolve().parent.parent
figure_line = re.compile(r"FIGURE (\w+) ([-\d.]+)$")
window_end_line = re.compile(r"POWER window end ([\d.]+) ns$")


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation stopped after {timeout} s")
    except OSError as error:
        raise CheckError(f"simulator did not start: {error}")
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    if "BENCH FAIL" in lines:
        raise CheckError(f"the bench failed, see {log}")
    if result.returncode:
        raise CheckError(f"simulator exited with {result.returncode}, see {log}")
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--saif", type=Path, required=True)
parser.add_argument("--scope", required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--activity-simulator", required=True)
parser.add_argument("--design", type=Path, default=root / "design.json")
parser.add_argument("--signoff", type=Path, default=root / "signoff/snowcap_ctr.toml")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
report = Report()
name = "power_activity"

try:
    if not args.netlist.is_file():
        raise CheckError(f"no netlist {args.netlist}")
    design = json.loads(args.design.read_text())
    power = tomllib.loads(args.signoff.read_text())["power"]
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    plusargs = [f"+{power['workload']}", f"+period_ns={period_ns}"]
    models = [str(model) for model in kit_models(args.netlist)]
    bench_files = [str(root / source) for source in bench["files"]]
    rtl_files = [str(root / source) for source in design["files"]]
    folder = args.saif.resolve().parent
    folder.mkdir(parents=True, exist_ok=True)
    stem = args.saif.stem
    simulator = str(Path(args.simulator).resolve())
    activity_simulator = str(Path(args.activity_simulator).resolve())

    # window from the RTL
    lines = run([simulator, bench["top"]] + bench_files + rtl_files + models + plusargs,
                folder / f"{stem}_rtl.log", args.timeout)
    figures = dict(match.groups() for match in map(figure_line.match, lines) if match)
    if "BENCH PASS" not in lines:
        raise CheckError("the RTL run printed no BENCH PASS")
    missing = [figure for figure in (power["from_ns"], power["to_ns"]) if figure not in figures]
    if missing:
        raise CheckError(f"the RTL run printed no FIGURE {missing[0]}")
    start_ns = float(figures[power["from_ns"]])
    end_ns = float(figures[power["to_ns"]])
    if not 0 <= start_ns < end_ns:
        raise CheckError(f"window {start_ns} to {end_ns} ns is empty")

    # netlist to the window's end
    args.saif.unlink(missing_ok=True)
    window_end = root / "scripts/power_window_end.sv"
    command = [activity_simulator, str(args.saif.resolve()), args.scope, str(start_ns),
               bench["top"], "--top", "power_window_end", str(window_end)]
    command += bench_files + [str(args.netlist.resolve())] + models
    command += plusargs + [f"+window_end_ns={end_ns}"]
    lines = run(command, folder / f"{stem}_netlist.log", args.timeout)
    ends = [match for match in map(window_end_line.match, lines) if match]
    if not ends:
        raise CheckError(f"the netlist run stopped before the window's end at {end_ns} ns")
    if not args.saif.is_file() or not args.saif.stat().st_size:
        raise CheckError(f"the netlist run wrote no activity {args.saif}")
except CheckError as error:
    report.fail(name, error)
    report.finish()

report.passed(name, f"{args.netlist.name} from {start_ns} to {end_ns} ns "
              f"(FIGURE {power['from_ns']} and {power['to_ns']} of the RTL run), no bench failure")
report.finish()
