#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist for the scan shift testbench."""

import argparse
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
CLOCK_GATE = "sg13g2_slgcp_"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+hazelnut_ldb\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"scan_chains: no module hazelnut_ldb in {path}")

    cells = {}
    pins = {}
    drivers = {}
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
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, pins, drivers, loads


def is_flop(cell):
    return cell.startswith("sg13g2_sdfrbp")


def is_latch(cell):
    return cell.startswith("sg13g2_dllrq")


def is_head(name, pins):
    return pins[name].get("D") is not None and pins[name].get("D") == pins[name].get("Q")


def clock_edge(net, cells, pins, drivers):
    """Walk a clock pin back through buffers, inverters and the banks' clock
    gates: True for falling."""
    falling = False
    for _ in range(100):
        if net not in drivers:
            break
        name, _pin = drivers[net]
        cell = cells[name]
        if cell.startswith(CLOCK_GATE):
            net = pins[name]["CLK"]
            continue
        if cell.startswith("sg13g2_inv_"):
            falling = not falling
        elif not cell.startswith("sg13g2_buf_"):
            break
        net = pins[name]["A"]
    return falling


def clock_gate(net, cells, pins, drivers):
    """The bank gate that a clock pin sits behind, through buffers and
    inverters, or None."""
    for _ in range(100):
        if net not in drivers:
            return None
        name, _pin = drivers[net]
        cell = cells[name]
        if cell.startswith(CLOCK_GATE):
            return name
        if cell.startswith("sg13g2_inv_") or cell.startswith("sg13g2_buf_"):
            net = pins[name]["A"]
            continue
        return None
    return None


def next_element(net, cells, pins, loads, inverted=False, depth=0):
    """Next chain element on a net: a flop's SCD, a latch's D or scan_out."""
    if depth > 50:
        return None
    if not inverted:
        for name, pin in loads.get(net, []):
            if (is_flop(cells[name]) and pin == "SCD") or (is_latch(cells[name]) and pin == "D"):
                return ("inst", name)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            return ("port", net)
    for name, pin in loads.get(net, []):
        cell = cells[name]
        if cell.startswith("sg13g2_buf_"):
            found = next_element(pins[name]["X"], cells, pins, loads, inverted, depth + 1)
        elif cell.startswith("sg13g2_inv_"):
            found = next_element(pins[name]["Y"], cells, pins, loads, not inverted, depth + 1)
        else:
            continue
        if found:
            return found
    return None


def trace(chain, cells, pins, drivers, loads):
    net = f"scan_in[{chain}]"
    elements = []
    end = "nothing"
    previous_falling = None
    notes = []
    seen = set()
    while True:
        found = next_element(net, cells, pins, loads)
        if found is None:
            notes.append(f"breaks after {elements[-1]['name'] if elements else 'scan_in'}")
            break
        kind, item = found
        if kind == "port":
            end = item
            break
        if item in seen:
            notes.append(f"loops back to {item}")
            break
        seen.add(item)
        if is_latch(cells[item]):
            elements.append({"name": item, "latch": True})
        else:
            falling = clock_edge(pins[item]["CLK"], cells, pins, drivers)
            head = is_head(item, pins)
            if previous_falling is False and falling and not elements[-1].get("head"):
                notes.append(f"rising-edge flop ahead of falling-edge flop {item}")
            elements.append({"name": item, "latch": False, "falling": falling, "head": head})
            previous_falling = falling
        net = pins[item]["Q"]
    if end != f"scan_out[{chain}]":
        notes.append(f"ends on {end}")
    return elements, notes


def reference(name, scope="ldb_scan_shift_tb.dut", pin="Q"):
    if name.startswith("\\"):
        return f"{scope}.{name} .{pin}"
    return f"{scope}.{name}.{pin}"


def quoted(name):
    return name.lstrip("\\").replace("\\", "\\\\").replace('"', '\\"')


def gate_tables(stages, gates, gate_of, scope):
    """Map lines that tie each stage to its bank gate and read the gates'
    enables."""
    index = {name: number for number, name in enumerate(gates)}
    out = ["",
           f"  localparam int GATES = {max(len(gates), 1)};",
           "",
           "  logic [GATES-1:0] enables;",
           f"  int    gate [{CHAINS}][LONGEST];",
           f"  string names [{CHAINS}][LONGEST];",
           "  string gate_names [GATES];",
           "",
           "  function automatic int gates();",
           f"    return {len(gates)};",
           "  endfunction",
           "",
           "  initial begin",
           "    foreach (gate[chain, position]) gate[chain][position] = -1;"]
    for chain, members in enumerate(stages):
        for position, item in enumerate(members):
            out.append(f'    names[{chain}][{position}] = "{quoted(item["name"])}";')
            if gate_of.get(item["name"]) is not None:
                out.append(f"    gate[{chain}][{position}] = {index[gate_of[item['name']]]};")
    for number, name in enumerate(gates):
        out.append(f'    gate_names[{number}] = "{quoted(name)}";')
    out += ["  end",
            "",
            "  task automatic read_enables();"]
    out += [f"    enables[{number}] = {reference(name, scope, 'GATE')};" for number, name in enumerate(gates)]
    out += ["  endtask"]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--scope", default="ldb_scan_shift_tb.dut",
                        help="hierarchical name of the netlist's instance in the testbench")
    parser.add_argument("--gates", action="store_true",
                        help="add the bank gates, their enables and the stage names to the map")
    args = parser.parse_args()

    cells, pins, drivers, loads = read_netlist(args.netlist)
    flops = [name for name, cell in cells.items() if is_flop(cell)]
    heads = [name for name in flops if is_head(name, pins)]
    if not flops:
        sys.exit(f"scan_chains: no scan flops in {args.netlist}")
    for chain in range(CHAINS):
        if f"scan_in[{chain}]" not in loads:
            sys.exit(f"scan_chains: scan_in[{chain}] drives nothing in {args.netlist}")

    chains = [trace(chain, cells, pins, drivers, loads) for chain in range(CHAINS)]

    # report
    lines = [f"netlist {args.netlist}",
             f"scan flops {len(flops) - len(heads)} and {len(heads)} head flops",
             "chain  flops  heads  falling  latches  stages"]
    for chain, (elements, notes) in enumerate(chains):
        chain_flops = [item for item in elements if not item["latch"]]
        lines.append("%5d  %5d  %5d  %7d  %7d  %6d" % (
            chain, len(chain_flops),
            sum(item["head"] for item in chain_flops),
            sum(item["falling"] for item in chain_flops),
            len(elements) - len(chain_flops),
            sum(not item["head"] for item in chain_flops)))
        lines.extend(f"       chain {chain} {note}" for note in notes)

    # bank gates
    if args.gates:
        gates = [name for name, cell in cells.items() if cell.startswith(CLOCK_GATE)]
        gate_of = {name: clock_gate(pins[name]["CLK"], cells, pins, drivers) for name in flops}
        behind = {}
        for name, gate in gate_of.items():
            if gate is not None:
                behind[gate] = behind.get(gate, 0) + 1
        if not gates:
            sys.exit(f"scan_chains: no bank gates in {args.netlist}")
        for gate in gates:
            if "GATE" not in pins[gate]:
                sys.exit(f"scan_chains: bank gate {gate} has no GATE net in {args.netlist}")
        lines.append(f"bank gates {len(gates)}, {sum(behind.values())} scan flops behind them, "
                     f"{len(gates) - len(behind)} gates with no scan flop")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Stage k of a chain is the k-th flop before scan_out. The head shares a
    # stage with the falling-edge flop after it, so it has none of its own.
    stages = []
    for elements, _notes in chains:
        chain_flops = [item for item in elements if not item["latch"] and not item["head"]]
        stages.append(list(reversed(chain_flops)))
    longest = max(len(chain) for chain in stages)

    out = ["// Generated by tests/scan_shift/scan_chains.py from " + args.netlist,
           "module ldb_scan_chain_map;",
           "",
           f"  localparam int LONGEST = {max(longest, 1)};",
           "",
           f"  logic [LONGEST-1:0] captured [{CHAINS}];",
           f"  bit   [LONGEST-1:0] falling [{CHAINS}];",
           "",
           "  function automatic int scan_flops();",
           f"    return {len(flops) - len(heads)};",
           "  endfunction",
           "",
           "  function automatic int stages(int chain);",
           "    case (chain)"]
    out += [f"      {chain}: return {len(members)};" for chain, members in enumerate(stages)]
    out += ["      default: return 0;",
            "    endcase",
            "  endfunction",
            "",
            "  initial begin"]
    for chain, members in enumerate(stages):
        out += [f"    falling[{chain}][{position}] = 1'b1;"
                for position, item in enumerate(members) if item["falling"]]
    out += ["  end",
            "",
            "  task automatic read_captured();"]
    for chain, members in enumerate(stages):
        out += [f"    captured[{chain}][{position}] = {reference(item['name'], args.scope)};"
                for position, item in enumerate(members)]
    out += ["  endtask"]
    if args.gates:
        out += gate_tables(stages, gates, gate_of, args.scope)
    out += ["",
            "endmodule",
            ""]
    with open(args.map, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
