"""Seen to fail on bad input: the GDS digest of scripts/gds_digest.py.

Writes small GDS files by hand: two that differ only in their write dates must give one
digest, one with a moved corner another, and a file cut short must be refused.
"""
import os
import struct
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def library(date, corner):
    dates = struct.pack(">12h", *(date * 2))
    xy = struct.pack(">10i", 0, 0, corner, 0, corner, corner, 0, corner, 0, 0)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),  # HEADER
        record(0x01, 0x02, dates),  # BGNLIB
        record(0x02, 0x06, b"LIB\0"),  # LIBNAME
        record(0x03, 0x05, bytes(16)),  # UNITS
        record(0x05, 0x02, dates),  # BGNSTR
        record(0x06, 0x06, b"TOP\0"),  # STRNAME
        record(0x08, 0x00),  # BOUNDARY
        record(0x0D, 0x02, struct.pack(">h", 8)),  # LAYER
        record(0x0E, 0x02, struct.pack(">h", 0)),  # DATATYPE
        record(0x10, 0x03, xy),  # XY
        record(0x11, 0x00),  # ENDEL
        record(0x07, 0x00),  # ENDSTR
        record(0x04, 0x00),  # ENDLIB
    ])


def run(paths):
    result = subprocess.run([sys.executable, os.path.join(HERE, "gds_digest.py"), *paths],
                            capture_output=True, text=True)
    return result.returncode, [line.split()[0] for line in result.stdout.splitlines()]


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        files = {
            "first": library((2026, 1, 2, 3, 4, 5), 1000),
            "later": library((2026, 12, 21, 10, 0, 0), 1000),
            "moved": library((2026, 1, 2, 3, 4, 5), 1002),
        }
        paths = {}
        for name, content in files.items():
            paths[name] = os.path.join(folder, name + ".gds")
            with open(paths[name], "wb") as output:
                output.write(content)
        cuts = []
        # cut inside the last record's header, and inside the coordinates
        for name, end in (("cut_header", -2), ("cut_record", -30)):
            cuts.append(os.path.join(folder, name + ".gds"))
            with open(cuts[-1], "wb") as output:
                output.write(files["first"][:end])
        code, digests = run([paths["first"], paths["later"], paths["moved"]])
        if code != 0 or len(digests) != 3:
            failures.append(f"digest of three good files: exit {code}")
        else:
            if digests[0] != digests[1]:
                failures.append("files that differ only in their dates gave two digests")
            if digests[0] == digests[2]:
                failures.append("a moved corner gave the same digest")
        for cut in cuts:
            code, _ = run([cut])
            if code == 0:
                failures.append(f"a file cut short was digested ({os.path.basename(cut)})")
    for failure in failures:
        print(f"FAIL gds_digest: {failure}")
    if not failures:
        print("pass gds_digest: dates ignored, a moved corner seen, files cut short refused")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
