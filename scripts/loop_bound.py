#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
from pathlib import Path

from netlist import CheckError, Report

SPECIFIED_BOUND = 20
REGISTERS = {"$dff", "$adff", "$aldff"}

# register-file client of each port
clients = {0: "ctr_timing_loop", 1: "ctr_carrier_loop", 2: "ctr_burst_control"}


def package_constants(path):
    if not path.is_file():
        raise CheckError(f"no package {path}")
    constants = dict(re.findall(r"localparam int (\w+) = (\d+);", path.read_text()))
    for name in ("LOOP_BOUND", "WRITEBACK_OFFSET"):
        if name not in constants:
            raise CheckError(f"no integer {name} in {path}")
    return {name: int(value) for name, value in constants.items()}


def elaborate(rtl, folder, timeout):
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
    library = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    sources = [rtl / "ctr_pkg.sv", rtl / "ctr_clock_gate.sv"]
    sources += [rtl / f"{module}.sv" for module in clients.values()]
    sources.append(rtl / "ctr_acquisition.sv")
    for path in [library] + sources:
        if not path.is_file():
            raise CheckError(f"no file {path}")
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "clients.json"
    netlist.unlink(missing_ok=True)
    tops = " ".join(f"--top {module}" for module in [*clients.values(), "ctr_acquisition"])
    script = (f"read_liberty -lib {library}; "
              f"read_slang {' '.join(map(str, sources))} {tops}; "
              f"proc; opt_clean; write_json {netlist}")
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"elaboration stopped after {timeout} s")
    if result.returncode or not netlist.is_file():
        message = (result.stderr or result.stdout).strip().splitlines()
        raise CheckError(f"elaboration failed: {message[-1] if message else result.returncode}")
    return json.loads(netlist.read_text())["modules"]


# register stages from input to output, through the first input of any gate in through
def depth(module, source, target, through=()):
    ports = module["ports"]
    if source not in ports or target not in ports:
        raise CheckError(f"no port {source} or {target}")
    start = set(ports[source]["bits"])
    drivers = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (cell, port, index)

    bit = ports[target]["bits"][0]
    stages = 0
    while bit not in start:
        cell, port, index = drivers.get(bit, (None, None, None))
        if cell is not None and cell["type"] in through and port == "Y":
            bit = cell["connections"]["A"][index]
            continue
        if cell is None or cell["type"] not in REGISTERS or port != "Q" or stages > 64:
            kind = cell["type"] if cell else "no driver"
            raise CheckError(f"{target} is not a plain register chain from {source} ({kind})")
        bit = cell["connections"]["D"][index]
        stages += 1
    return stages


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", type=Path, default=Path("rtl"))
parser.add_argument("--folder", type=Path, required=True)
parser.add_argument("--timeout", type=int, default=300)
args = parser.parse_args()
report = Report()

try:
    constants = package_constants(args.rtl / "ctr_pkg.sv")
    modules = elaborate(args.rtl, args.folder, args.timeout)
    offsets = {}
    for port, name in clients.items():
        if name not in modules:
            raise CheckError(f"{name} was not elaborated")
        read = depth(modules[name], "slot_start", f"rd{port}_en")
        write = depth(modules[name], "slot_start", f"wr{port}_en")
        offsets[port] = (read, write)

    # the acquisition group is written with port 2's write-back, by the flag that its slot
    # position and acquire flag give
    for name in ("ctr_burst_control", "ctr_acquisition"):
        if name not in modules:
            raise CheckError(f"{name} was not elaborated")
    acquisition_write = (depth(modules["ctr_burst_control"], "slot_start", "acquire_slot")
                         + depth(modules["ctr_acquisition"], "slot", "acquired", through={"$and"}))
except CheckError as error:
    report.fail("loop_bound", error)
    report.finish()

bound = constants["LOOP_BOUND"]
writeback = constants["WRITEBACK_OFFSET"]
if bound != SPECIFIED_BOUND:
    report.fail("loop_bound", f"LOOP_BOUND is {bound}, the specification's bound is {SPECIFIED_BOUND}")
elif writeback > bound:
    report.fail("loop_bound", f"WRITEBACK_OFFSET {writeback} exceeds LOOP_BOUND {bound}")
else:
    report.passed("loop_bound", f"LOOP_BOUND {bound}, WRITEBACK_OFFSET {writeback}")

# ports 0 and 1 may write back early, port 2 exactly at the offset
for port, (read, write) in offsets.items():
    name = f"loop_bound_port{port}"
    offset = write - read
    figure = f"read at {read}, write-back at {write}, {offset} cycles"
    if offset > writeback or (port == 2 and offset != writeback):
        relation = "exactly" if port == 2 else "at most"
        report.fail(name, f"{figure}, {relation} WRITEBACK_OFFSET {writeback} expected")
    else:
        report.passed(name, figure)

figure = f"acquisition group written at {acquisition_write}, port 2's write-back at {offsets[2][1]}"
if acquisition_write != offsets[2][1]:
    report.fail("loop_bound_acquisition", figure)
else:
    report.passed("loop_bound_acquisition", figure)

report.finish()
