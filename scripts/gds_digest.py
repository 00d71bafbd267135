#!/usr/bin/env python3
"""SHA-256 of a GDSII file with the dates of its library and structures zeroed.

KLayout writes the time of writing into every BGNLIB and BGNSTR record, so
two builds of one layout differ there and nowhere else. Prints the digest
and the file name; exits 1 on a file that ends inside a record.
"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} runs past the end")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        offset += length
        if kind == 0x0400:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py FILE.gds ...", file=sys.stderr)
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
