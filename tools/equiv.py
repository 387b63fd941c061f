import argparse
import pathlib
import re
import shutil
import subprocess
import sys

TOOLS = pathlib.Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
parser.add_argument("--run-dir", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--threads", default="4")
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()

# eqcheck refuses paths through links and inputs in its own folder
work = pathlib.Path(args.run_dir).resolve() / "equiv"
inputs = work / "in"
shutil.rmtree(work, ignore_errors=True)
inputs.mkdir(parents=True)

views = subprocess.run(["tclsh"], input="source flow/views.tcl; puts $slow_libs",
                       capture_output=True, text=True, check=True)
libraries = [str(pathlib.Path(name).resolve()) for name in views.stdout.split()]

# reference without the scan outputs, which the RTL ties low
reference = ["gatesyn", "ref", "--top", args.top, "--threads", args.threads,
             "--remove-port", "scan_out", "--findings", str(inputs / "reference.found"),
             "-o", str(inputs / "reference.v")]
for library in libraries:
    reference += ["--lib", library]
subprocess.run(reference + args.rtl, check=True)

# netlist copy with scan_out turned into inner wires
text = pathlib.Path(args.netlist).read_text()
text, declared = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text)
header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not declared or not header:
    sys.exit(f"{args.netlist}: no scan_out port in module {args.top}")
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
(inputs / "netlist.v").write_text(text)

shutil.copytree(pathlib.Path(args.run_dir) / "stages", inputs / "stages")

# an x of the RTL may take any value where the reference holds one
found = (inputs / "reference.found").read_text().split("\n")
kinds = {line.split()[0] for line in found if line.strip()}
golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

job = (TOOLS / "equiv.yaml").read_text()
job = job.replace("@TOP@", args.top).replace("@THREADS@", args.threads)
job = job.replace("@GOLDEN_X@", golden_x)
job = job.replace("@LIBERTY@", ", ".join(f"'{library}'" for library in libraries))
(work / "job.yaml").write_text(job)

result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
print(f"equivalence: exit {result.returncode} ({work})")
sys.exit(result.returncode)
