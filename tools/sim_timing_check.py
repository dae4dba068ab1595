#!/usr/bin/env python3
"""Check a timed Poppy run: its SDF annotation summary and its timing-check table."""

import argparse
import fnmatch
import re
import sys

SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<values>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<not_found>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components \d+; negative delays clamped (?P<clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+); "
    r"NTC \(31\.9\) .*?, (?P<infeasible>\d+) infeasible"
    r"(?:; coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial>\d+) partial, (?P<bare>\d+) not, (?P<default_rows>\d+) path rows at default\))?$")

COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def read_sdf(path):
    """Cells by type, and the INTERCONNECT entries that end on a top-level port."""
    types = {}
    port_loads = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*\(CELLTYPE \"(\S+)\"\)", line)
            if match:
                types[match.group(1)] = types.get(match.group(1), 0) + 1
                continue
            match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", line)
            if match and "/" not in match.group(2):
                port_loads += 1
    return types, port_loads


def check_annotation(args, problems):
    """Check the annotation summary and return the scope that it names."""
    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if "SDF WARNING" in line or "SDF ERROR" in line:
            problems.append(f"simulator: {line.strip()}")
    summaries = [line for line in lines if line.startswith("[sdf] ")]
    if len(summaries) != 1:
        problems.append(f"{len(summaries)} annotation summaries in {args.log}, one expected")
        return ""
    match = SUMMARY.match(summaries[0])
    if not match:
        problems.append(f"annotation summary not understood: {summaries[0]}")
        return ""
    if match["file"] != args.sdf:
        problems.append(f"the run annotated {match['file']}, not {args.sdf}")
    count = {key: int(value) for key, value in match.groupdict().items()
             if value is not None and value.isdigit()}

    # Macros may keep paths that their Liberty has no arcs for (the SRAM's
    # BIST clocks), and their negative check windows may not all be met.
    types, port_loads = read_sdf(args.sdf)
    macros = sum(types.get(name, 0) for name, _rows in args.macro)
    macro_rows = sum(types.get(name, 0) * rows for name, rows in args.macro)

    rules = [
        ("cells matched", count["matched"] == count["cells"] and count["not_found"] == 0 and count["mismatch"] == 0),
        ("path delays applied", count["iopath_applied"] == count["iopath"]),
        ("wire delays applied", count["unresolved"] == 0 and count["wires_applied"] >= count["wires"] - port_loads),
        ("timing checks applied", count["checks_applied"] == count["checks"]),
        ("no clamped delays", count["clamped"] == 0),
        ("nothing skipped", count["skipped"] == 0 and count["parse_errors"] == 0),
        ("negative check windows", count["infeasible"] <= macros),
    ]
    if "full" in count:
        rules.append(("every cell annotated", count["bare"] == 0 and count["partial"] <= macros
                      and count["default_rows"] <= macro_rows))
    for name, passed in rules:
        if not passed:
            problems.append(f"annotation: {name} fails in {summaries[0]}")

    print(f"timing: {count['matched']} of {count['cells']} cells annotated from {args.sdf} ({match['values']} values), "
          f"{count['iopath_applied']} path delays, {count['wires_applied']} of {count['wires']} wire delays "
          f"({port_loads} end on top-level ports), {count['checks_applied']} timing checks")
    print(f"timing: {count.get('partial', 0)} cells partly annotated with {count.get('default_rows', 0)} model paths "
          f"left at default, {count['infeasible']} cells with negative check windows that cannot all be met "
          f"(the {macros} macros may leave {macro_rows} paths and {macros} windows)")
    return match["scope"]


def check_violations(args, scope, problems):
    with open(args.violations) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0] != COLUMNS:
        problems.append(f"timing-check table {args.violations} has no header {' '.join(COLUMNS)}")
        return
    start = args.after * 1000.0
    if len(args.windows) != len(args.window_cells):
        problems.append("each --windows needs its --window-cells")
    pairs = [read_windows(windows, cells, problems) for windows, cells in zip(args.windows, args.window_cells)]
    early = 0
    in_windows = [0] * len(pairs)
    expected = {}
    unexpected = []
    for row in rows[1:]:
        if len(row) != len(COLUMNS):
            problems.append(f"timing-check row not understood: {' '.join(row)}")
            continue
        time = float(row[0])
        if time < start:
            early += 1
            continue
        pattern = next((glob for glob in args.expect if fnmatch.fnmatchcase(row[1], glob)), None)
        if pattern is None:
            pattern = next((f"{glob} ({' '.join(kinds)})" for glob, kinds in args.expect_check
                            if fnmatch.fnmatchcase(row[1], glob) and row[3] in kinds), None)
        if pattern:
            expected[pattern] = expected.get(pattern, 0) + 1
        else:
            cell = row[1].removeprefix(scope + ".")
            pair = next((index for index, (windows, cells) in enumerate(pairs)
                         if cell in cells and any(low <= time < high for low, high in windows)), None)
            if pair is None:
                unexpected.append(row)
            else:
                in_windows[pair] += 1

    print(f"timing: {len(rows) - 1} timing-check violations, {early} before {args.after:g} ns")
    for glob in args.expect:
        print(f"timing: {expected.get(glob, 0)} violations expected on {glob}")
    for glob, kinds in args.expect_check:
        label = f"{glob} ({' '.join(kinds)})"
        print(f"timing: {expected.get(label, 0)} violations expected on {label}")
    for (windows, cells), count, path in zip(pairs, in_windows, args.windows):
        print(f"timing: {count} violations on the {len(cells)} listed cells inside "
              f"{len(windows)} windows of {path}")
    kinds = {}
    for row in unexpected:
        kinds[row[3]] = kinds.get(row[3], 0) + 1
    print(f"timing: {len(unexpected)} other violations"
          + (" (" + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")" if kinds else ""))
    for row in unexpected[:args.show]:
        time, instance, cell, kind, _ref, _event, limit, short = row
        print(f"timing:   {float(time) / 1000:.3f} ns {kind} at {instance} ({cell}), "
              f"limit {float(limit) / 1000:.3f} ns, short by {float(short) / 1000:.3f} ns")
    if unexpected:
        problems.append(f"{len(unexpected)} timing-check violations after {args.after:g} ns outside the expected cells")


def read_windows(path, cells_path, problems):
    """Windows in ns from a file of start and end pairs, and the cells they excuse."""
    windows = []
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 2:
                    problems.append(f"window not understood: {line.strip()}")
                    continue
                windows.append((float(fields[0]) * 1000.0, float(fields[1]) * 1000.0))
        with open(cells_path) as handle:
            cells = {line.strip() for line in handle if line.strip()}
    except (OSError, TypeError) as error:
        problems.append(f"windows unreadable: {error}")
        return [], set()
    if not windows or not cells:
        problems.append(f"no windows in {path} or no cells in {cells_path}")
    return windows, cells


def macro(text):
    name, _, rows = text.partition(":")
    return name, int(rows or 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--after", type=float, default=0.0, help="ns; earlier violations are start-up")
    parser.add_argument("--expect", action="append", default=[], help="instance glob with violations by design")
    parser.add_argument("--expect-check", action="append", nargs=2, type=str, default=[],
                        metavar=("GLOB", "CHECKS"),
                        help="instance glob and comma-separated check kinds ($recovery,$removal) expected there")
    parser.add_argument("--macro", action="append", type=macro, default=[],
                        help="CELL:ROWS, a macro that may keep ROWS model paths at default")
    parser.add_argument("--windows", action="append", default=[],
                        help="file of start and end times in ns, one window a line; may repeat")
    parser.add_argument("--window-cells", action="append", default=[],
                        help="cells, one a line, whose violations inside the windows of the --windows "
                             "in the same place are expected")
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()

    args.expect_check = [(glob, [kind for kind in kinds.split(",") if kind]) for glob, kinds in args.expect_check]
    for glob, kinds in args.expect_check:
        if not kinds or any(not kind.startswith("$") for kind in kinds):
            sys.exit(f"timing: FAIL, check kinds not understood for {glob}: {','.join(kinds)}")

    problems = []
    for path in (args.log, args.sdf, args.violations):
        try:
            open(path).close()
        except OSError as error:
            sys.exit(f"timing: FAIL, cannot read {path}: {error.strerror}")
    scope = check_annotation(args, problems)
    check_violations(args, scope, problems)
    for problem in problems:
        print(f"timing: {problem}")
    print("timing: FAIL" if problems else "timing: PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
