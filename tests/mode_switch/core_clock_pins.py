#!/usr/bin/env python3
"""Find one register clock pin behind every leaf of the clk_core tree."""

import argparse
import re
import sys

ROOT = r"\u_clock_hub.u_tmux_core"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK"}
CLOCK_GATE = "sg13g2_slgcp_"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+hazelnut_ldb\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"core_clock_pins: no module hazelnut_ldb in {path}")

    cells = {}
    pins = {}
    loads = {}
    for statement in body.group(1).split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name, connections = match.groups()
        name = name.strip()
        cells[name] = cell
        pins[name] = {}
        for pin, net in PIN.findall(connections):
            if not net or net.startswith("{"):
                continue
            pins[name][pin] = net
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    return cells, pins, loads


def is_tree_cell(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def leaves(root_net, cells, pins, loads):
    """Walk the tree, through the banks' clock gates: (net, inverted, register
    clock pins) for every net with registers, every cell that the tree clocks,
    the gates among them, and the nets behind a gate."""
    found = []
    sinks = set()
    gated = set()
    stack = [(root_net, False, False)]
    seen = set()
    while stack:
        net, inverted, behind_gate = stack.pop()
        if behind_gate:
            gated.add(net)
        if net in seen:
            continue
        seen.add(net)
        registers = []
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if is_tree_cell(cell):
                output = "Y" if cell.startswith("sg13g2_inv_") else "X"
                stack.append((pins[name][output], inverted ^ (output == "Y"), behind_gate))
                continue
            sinks.add(name)
            if cell.startswith(CLOCK_GATE) and pin == "CLK":
                stack.append((pins[name]["GCLK"], inverted, True))
                continue
            if pin == "CLK" and "Q" in pins[name]:
                registers.append(name)
        if registers:
            found.append((net, inverted, sorted(registers)))
    return sorted(found), sorted(sinks), gated


def reference(name):
    if name.startswith("\\"):
        return f"ldb_mode_switch_tb.dut.{name} .CLK"
    return f"ldb_mode_switch_tb.dut.{name}.CLK"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--cells", help="write every cell that the tree clocks, one a line")
    args = parser.parse_args()

    cells, pins, loads = read_netlist(args.netlist)
    if ROOT not in pins or "X" not in pins[ROOT]:
        sys.exit(f"core_clock_pins: no {ROOT} in {args.netlist}")
    found, sinks, gated = leaves(pins[ROOT]["X"], cells, pins, loads)
    upright = [index for index, (_net, inverted, _registers) in enumerate(found) if not inverted]
    # The switch checks need every edge, so their pin is on a leaf without a gate.
    free = [index for index in upright if found[index][0] not in gated]
    if not free:
        sys.exit(f"core_clock_pins: no register on an upright, ungated leaf of the clk_core tree in {args.netlist}")
    main_pin = free[0]

    # report
    clocked = {name for _net, _inverted, names in found for name in names}
    others = {}
    for name in sinks:
        if name not in clocked:
            others[cells[name]] = others.get(cells[name], 0) + 1
    lines = [f"netlist {args.netlist}",
             f"clk_core tree from {ROOT}/X: {len(found)} leaf nets "
             f"({len(found) - len(upright)} inverted, {sum(net in gated for net, _inverted, _names in found)} behind clock gates), "
             f"{len(clocked)} register clock pins",
             "other cells on the tree: " + (", ".join(f"{count} {cell}" for cell, count in sorted(others.items())) or "none"),
             f"switch probe {found[main_pin][2][0]}/CLK on {found[main_pin][0]}"]
    lines += [f"{net} {'inverted' if inverted else 'upright'} {len(registers)} {registers[0]}"
              for net, inverted, registers in found]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))
    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("".join(name.lstrip("\\") + "\n" for name in sinks))

    # One probe per leaf: the registers on a leaf net differ only by their
    # wire delays.
    out = ["// Generated by tests/mode_switch/core_clock_pins.py from " + args.netlist,
           "module ldb_core_clock_pins;",
           "",
           f"  wire main_pin = {reference(found[main_pin][2][0])};",
           ""]
    for index, (_net, inverted, registers) in enumerate(found):
        name = registers[0].lstrip("\\")
        out += [f"  ldb_clock_pin_probe #(.PIN({index}), .INVERTED(1'b{int(inverted)}), .NAME(\"{name}\")) u_pin_{index} (",
                f"    .level ({reference(registers[0])})",
                "  );"]
    out += ["", "endmodule", ""]
    with open(args.map, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
