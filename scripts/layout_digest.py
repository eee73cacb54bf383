#!/usr/bin/env python3
"""SHA-256 digests of a layout's final files, with the GDS's write times left out."""
import argparse
import hashlib
import pathlib
import struct
import sys

# GDS records whose first 12 words are the modification and access times
TIMED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_digest(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in TIMED_RECORDS:
            record[4:28] = bytes(24)
        digest.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no end of library")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=pathlib.Path, help="results folder of the layout")
    args = parser.parse_args()
    try:
        for name in ("6_final.def", "6_final.v"):
            print(f"{hashlib.sha256((args.results / name).read_bytes()).hexdigest()}  {name}")
        print(f"{gds_digest(args.results / '6_final.gds')}  6_final.gds without its write times")
    except (OSError, ValueError) as error:
        print(f"LAYOUT_DIGEST FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
