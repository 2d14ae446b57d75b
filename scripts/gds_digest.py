#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the dates of its library and structures set to zero."""
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"{path}: no ENDLIB record")
    return sha.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE.gds ...")
    for name in sys.argv[1:]:
        print(f"{digest(name)}  {name}")
