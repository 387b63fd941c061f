#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from netlist import CheckError, Report, kit_models, simulate

samples_line = re.compile(r"reset samples clk (\d+) reg_clk (\d+)$")
unknown_line = re.compile(r"reset unknown in_ready (\d+) out_valid (\d+) reg_ack (\d+) first (\S+) ns$")
access_line = re.compile(r"reset access (done|timeout)$")


def find(pattern, lines):
    for line in lines:
        match = pattern.match(line)
        if match:
            return match
    raise CheckError(f"the bench printed no line like '{pattern.pattern}'")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--folder", type=Path, required=True)
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()
report = Report()
name = "reset_outputs"

try:
    if not args.netlist.is_file():
        raise CheckError(f"no netlist {args.netlist}")
    bench = Path(__file__).resolve().parent / "reset_outputs_tb.sv"
    sources = [bench, args.netlist] + kit_models(args.netlist)
    lines = simulate(args.simulator, "reset_outputs_tb", sources, [], args.folder, args.timeout)
    samples = find(samples_line, lines)
    unknown = find(unknown_line, lines)
    access = find(access_line, lines)
except CheckError as error:
    report.fail(name, error)
    report.finish()

core_samples, port_samples = int(samples[1]), int(samples[2])
counts = dict(zip(["in_ready", "out_valid", "reg_ack"], map(int, unknown.groups()[:3])))
unknown_outputs = [f"{output} ({count} cycles)" for output, count in counts.items() if count]
if not core_samples or not port_samples:
    report.fail(name, "no cycle was sampled after the resets")
elif unknown_outputs:
    report.fail(name, f"unknown after reset: {', '.join(unknown_outputs)}, first at {unknown[4]} ns")
elif access[1] != "done":
    report.fail(name, "the register read after reset was never acknowledged")
else:
    report.passed(name, f"in_ready, out_valid known for {core_samples} clk cycles, "
                  f"reg_ack for {port_samples} reg_clk cycles with one read")

report.finish()
