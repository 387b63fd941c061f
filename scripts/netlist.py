import os
import re
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def passed(self, name, figure):
        print(f"pass {name} {figure}", flush=True)

    def fail(self, name, reason):
        print(f"FAIL {name} {reason}", flush=True)
        self.failures += 1

    def finish(self):
        sys.exit(1 if self.failures else 0)


def kit_models(netlist):
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    models = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]

    # models of the macros used
    text = netlist.read_text()
    memories = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.MULTILINE)))
    if memories:
        memory_models = kit / "sg13g2_sram" / "verilog"
        models += [memory_models / f"{name}.v" for name in memories]
        models.append(memory_models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        raise CheckError(f"no model {missing[0]}")
    return models


def simulate(simulator, top, sources, plusargs, folder, timeout, cwd=None):
    folder = folder.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "simulation.log"
    command = [str(Path(simulator).resolve()), top]
    command += [str(Path(source).resolve()) for source in sources] + plusargs
    try:
        result = subprocess.run(command, cwd=cwd or folder, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation stopped after {timeout} s")
    except OSError as error:
        raise CheckError(f"simulator did not start: {error}")
    log.write_text(result.stdout)
    if result.returncode:
        raise CheckError(f"simulator exited with {result.returncode}, see {log}")
    return result.stdout.splitlines()
