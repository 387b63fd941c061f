#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from netlist import CheckError, Report, kit_models, simulate

CORE_CHAINS = 7
PORT_CHAINS = 1
MARGIN = 128

chain_line = re.compile(r"chain (\d+) clock (\S+) flops (\d+) first \S+ last \S+$")
stream_line = re.compile(r"shift (\w+) chain (\d+) (in|out) ([01xzXZ]*)$")


def read_lengths(path):
    if not path.is_file():
        raise CheckError(f"no chain list {path}")
    lengths = {}
    for line in path.read_text().splitlines():
        match = chain_line.match(line)
        if not match:
            raise CheckError(f"can't read '{line}' in {path}")
        lengths[int(match[1])] = int(match[3])
    if sorted(lengths) != list(range(CORE_CHAINS + PORT_CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(lengths)}")
    return lengths


def read_streams(lines):
    streams = {}
    for line in lines:
        match = stream_line.match(line)
        if match:
            streams[match[1], int(match[2]), match[3]] = match[4].lower()
        elif line.startswith("shift "):
            if line != "shift done":
                raise CheckError(f"can't read simulator line '{line[:60]}'")
    if "shift done" not in lines:
        raise CheckError("the bench did not finish")
    return streams


def delay_of(shifted, observed):
    for delay in range(1, len(observed) - MARGIN // 2):
        if observed[delay:] == shifted[:len(observed) - delay]:
            return delay
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--chains", type=Path, required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--folder", type=Path, required=True)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
report = Report()

try:
    if not args.netlist.is_file():
        raise CheckError(f"no netlist {args.netlist}")
    lengths = read_lengths(args.chains)
    cycles = max(lengths.values()) + MARGIN
    bench = Path(__file__).resolve().parent / "scan_shift_tb.sv"
    sources = [bench, args.netlist] + kit_models(args.netlist)
    lines = simulate(args.simulator, "scan_shift_tb", sources, [f"+cycles={cycles}"],
                     args.folder, args.timeout)
    streams = read_streams(lines)
except CheckError as error:
    report.fail("scan_shift", error)
    report.finish()

# each chain shifts by its length on its own clock and holds on the other
for chain, length in sorted(lengths.items()):
    name = f"scan_chain_{chain}"
    clock = "clk" if chain < CORE_CHAINS else "reg_clk"
    other = "reg_clk" if clock == "clk" else "clk"
    keys = [(clock, chain, "in"), (clock, chain, "out"), (other, chain, "out")]
    if any(key not in streams for key in keys):
        report.fail(name, "missing from the simulator's output")
        continue
    shifted, observed, held = (streams[key] for key in keys)

    if len(set(held)) > 1:
        report.fail(name, f"moves while only {other} runs")
    elif observed[length:] == shifted[:cycles - length]:
        report.passed(name, f"{length} flops on {clock}")
    else:
        delay = delay_of(shifted, observed)
        if delay is None:
            report.fail(name, f"the pattern on {clock} never reaches scan_out[{chain}]")
        else:
            report.fail(name, f"shifts through {delay} flops on {clock}, the chain list gives {length}")

report.finish()
