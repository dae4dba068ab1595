#!/usr/bin/env python3
"""Compare two GDS streams record by record, leaving out the library and
structure dates that every write stamps."""

import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        kind = data[position + 2:position + 4]
        payload = data[position + 4:position + length]
        yield kind, b"" if kind in DATED else payload
        position += length
        if kind == b"\x04\x00":  # ENDLIB
            return
    sys.exit(f"gds_compare: {path} ends without ENDLIB")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py A.gds B.gds")
    first = list(records(sys.argv[1]))
    second = list(records(sys.argv[2]))
    for index, (one, other) in enumerate(zip(first, second)):
        if one != other:
            print(f"gds_compare: DIFFERENT at record {index} (type {one[0].hex()} against {other[0].hex()})")
            sys.exit(1)
    if len(first) != len(second):
        print(f"gds_compare: DIFFERENT, {len(first)} records against {len(second)}")
        sys.exit(1)
    print(f"gds_compare: SAME, {len(first)} records equal apart from the library and structure dates")


if __name__ == "__main__":
    main()
