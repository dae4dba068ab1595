#!/usr/bin/env python3
"""Compare the layouts of two build folders: the final DEF, netlist and GDS,
and, where these differ, every stage's database in flow order to find the
first stage whose output differs."""

import glob
import hashlib
import os
import sys

from gds_compare import records

FINAL = ["layout/final.def", "layout/final.v", "layout/final.gds"]

STAGES = [
    "layout/1_floorplan.odb",
    "layout/2_place.def",
    "layout/3_1_cts.odb",
    "layout/3_2_scan_enable.def",
    "layout/3_cts_2_mode_a.def",
    "layout/3_cts_3_shift.def",
    "layout/3_cts_4_capture.def",
    "layout/3_cts_5_mode_b.def",
    "layout/3_cts.def",
    "layout/4_1_groute.odb",
    "layout/4_groute_2_mode_a.def",
    "layout/4_groute_3_shift.def",
    "layout/4_groute_4_capture.def",
    "layout/4_groute_5_mode_b.def",
    "layout/4_groute.def",
    "layout/5_route.def",
    "layout/6_0_clock.def",
    "layout/6_*_eco_*.def",
    "layout/6_eco.def",
]


def digest(path):
    """SHA-256 of a file, or of a GDS stream's records without their dates."""
    if not os.path.isfile(path):
        sys.exit(f"compare_builds: FAIL, {path} is missing")
    hasher = hashlib.sha256()
    if path.endswith(".gds"):
        for kind, payload in records(path):
            hasher.update(kind)
            hasher.update(len(payload).to_bytes(4, "big"))
            hasher.update(payload)
    else:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def stage_files(build):
    files = []
    for pattern in STAGES:
        found = sorted(glob.glob(os.path.join(build, pattern)))
        if not found:
            sys.exit(f"compare_builds: FAIL, no {pattern} in {build}")
        files.extend(os.path.relpath(path, build) for path in found)
    return files


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_builds.py BUILD_A BUILD_B")
    first, second = sys.argv[1:]
    differ = []
    for name in FINAL:
        one, other = digest(os.path.join(first, name)), digest(os.path.join(second, name))
        print(f"compare_builds: {name} {one} {other} {'same' if one == other else 'DIFFERENT'}")
        if one != other:
            differ.append(name)
    if not differ:
        print("compare_builds: SAME, final DEF, netlist and GDS (without its dates) are equal")
        return
    names = stage_files(first)
    if names != stage_files(second):
        sys.exit("compare_builds: DIFFERENT, the two builds have different stage outputs")
    for name in names:
        if digest(os.path.join(first, name)) != digest(os.path.join(second, name)):
            sys.exit(f"compare_builds: DIFFERENT, first at stage output {name}")
    sys.exit("compare_builds: DIFFERENT, final files differ but no stage output does")


if __name__ == "__main__":
    main()
