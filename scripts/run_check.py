#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--log", type=Path, required=True)
parser.add_argument("--timeout", type=float, default=900)
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command

# the session's own messages stay in the log
args.log.parent.mkdir(parents=True, exist_ok=True)
try:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=args.timeout)
    output, status = result.stdout, result.returncode
except subprocess.TimeoutExpired as expired:
    output, status = expired.stdout or "", f"stopped after {args.timeout:g} s"
except OSError as error:
    output, status = str(error), "did not start"
if isinstance(output, bytes):
    output = output.decode(errors="replace")
args.log.write_text(output)

lines = [line for line in output.splitlines() if line.startswith(("pass ", "FAIL "))]
failed = any(line.startswith("FAIL ") for line in lines)
for line in lines:
    print(line)

# A session that ends badly without its own FAIL line, or prints nothing, fails the check.
if isinstance(status, str):
    print(f"FAIL {args.name} the session {status}, see {args.log}")
elif status and not failed:
    print(f"FAIL {args.name} the session exited with {status}, see {args.log}")
elif not lines:
    print(f"FAIL {args.name} no result, see {args.log}")
else:
    sys.exit(1 if status or failed else 0)
sys.exit(1)
