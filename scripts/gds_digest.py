"""SHA-256 of a GDS file with the write dates of its library and structures set to zero.

The GDS writer stamps the time of writing into every BGNLIB and BGNSTR record, so two merges
of the same routed DEF differ in those bytes alone. The digest covers every other byte, in
order, so that it names the layout and not the moment it was written.
"""
import argparse
import hashlib
import struct
import sys

DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
DATE_BYTES = 24  # two dates of six 2-byte fields each


def digest(path):
    sha = hashlib.sha256()
    dated = 0
    with open(path, "rb") as source:
        data = source.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {position} runs past the end")
        chunk = data[position:position + length]
        if record in DATED_RECORDS:
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{path}: {DATED_RECORDS[record]} of {length} bytes at byte {position}")
            chunk = chunk[:4] + bytes(DATE_BYTES)
            dated += 1
        sha.update(chunk)
        position += length
        if record == 0x04:  # ENDLIB; what follows is padding
            break
    if dated == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    for path in args.files:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
