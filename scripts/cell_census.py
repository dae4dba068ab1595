#!/usr/bin/env python3
"""Placed cells of a routed layout by role, with area and typical leakage."""

import argparse
import re
import sys
from collections import defaultdict

ROLES = [
    ("logic", "logic from synthesis"),
    ("macro", "  of which SRAM macros"),
    ("clock", "clock trees and hub chains"),
    ("gates", "bank gates"),
    ("scan_en", "scan_en network"),
    ("scan_en_hold", "  of which scan_en_hold pads"),
    ("hold", "hold padding"),
    ("repair", "slew, load and setup repair"),
    ("antenna", "antenna diodes"),
    ("ports", "port buffers"),
    ("spares", "spares and ties"),
    ("chain", "scan chain cells"),
]
SUB_ROLES = {"macro", "scan_en_hold"}

FILLER_CELL = re.compile(r"sg13g2_(fill|decap)_")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)$")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_1$")
ANTENNA_CELL = re.compile(r"sg13g2_antenna")

# Name rules, each anchored at the start of the instance name
NAME_RULES = [
    ("clock", re.compile(r"clkbuf_")),
    ("chain", re.compile(r"scan_(head|lockup)")),
    ("ports", re.compile(r"(input|output|port_buffer)\d")),
    ("hold", re.compile(r"hold\d")),
    ("repair", re.compile(r"(rebuffer|load_slew|fanout|max_cap|wire|split|max_length|clone|gate_clone)\d")),
    ("spares", re.compile(r"spare_")),
]

LEAKAGE_UNITS = {"pw": 1e-3, "nw": 1.0, "uw": 1e3, "mw": 1e6}


class CensusError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


# LEF sizes
def read_lef(path, sizes):
    macro = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
        elif macro and words[:2] == ["END", macro]:
            macro = None


# Liberty leakage and pin functions
def read_liberty(path, cells):
    text = read_text(path)
    unit = re.search(r'leakage_power_unit\s*:\s*"?\s*1\s*([munp]W)', text, re.IGNORECASE)
    if not unit:
        raise CensusError(f"{path}: no leakage_power_unit")
    scale = LEAKAGE_UNITS[unit.group(1).lower()]

    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    for line in text.splitlines():
        line = line.split("/*")[0]
        opened = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
        if opened and cell is None:
            cell = {"leakage": None, "inputs": [], "outputs": {}}
            cells[opened.group(1)] = cell
            cell_depth = depth + 1
        elif cell is not None:
            pin_open = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
            if pin_open and depth == cell_depth:
                pin = pin_open.group(1)
                pin_depth = depth + 1
            leakage = re.match(r"\s*cell_leakage_power\s*:\s*([-\d.eE+]+)", line)
            if leakage and depth == cell_depth:
                cell["leakage"] = float(leakage.group(1)) * scale
            direction = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if direction and pin and depth == pin_depth:
                if direction.group(1) == "input":
                    cell["inputs"].append(pin)
                elif direction.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
            function = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if function and pin and depth == pin_depth:
                cell["outputs"][pin] = function.group(1).replace(" ", "")
        depth += line.count("{") - line.count("}")
        if pin and depth < pin_depth:
            pin = None
        if cell is not None and depth < cell_depth:
            cell = None
    if depth != 0:
        raise CensusError(f"{path}: unbalanced braces")


def repeater_pins(cell):
    """Input and output pin of a buffer or inverter, or None for any other cell."""
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    source = cell["inputs"][0]
    output, function = next(iter(cell["outputs"].items()))
    if function and re.sub(r"[()]", "", function) in (source, f"!{source}", f"{source}'"):
        return source, output
    return None


# Synthesis netlist instances
def read_netlist(path):
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    modules = 0
    instances = {}
    for line in read_text(path).splitlines():
        if re.match(r"\s*module\s", line):
            modules += 1
            continue
        found = instance.match(line)
        if found and found.group(1) not in keywords:
            instances[unescape(found.group(2))] = found.group(1)
    if modules != 1:
        raise CensusError(f"{path}: expected one flat module, found {modules}")
    if not instances:
        raise CensusError(f"{path}: no instances")
    return instances


# DEF components, pins and nets
def def_section(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;\s*$(.*?)^END {name}\s*$", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise CensusError(f"{path}: no {name} section")
    return int(found.group(1)), found.group(2)


def read_def(path):
    text = read_text(path)

    declared, body = def_section(text, "COMPONENTS", path)
    components = {}
    placed = 0
    for statement in body.split(";"):
        if not statement.strip():
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CensusError(f"{path}: unparsed component {statement.strip()[:80]}")
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        if status is None:
            raise CensusError(f"{path}: component {words[1]} has no placement status")
        if status != "UNPLACED":
            placed += 1
        components[unescape(words[1])] = words[2]
    if len(components) != declared:
        raise CensusError(f"{path}: COMPONENTS declares {declared}, parsed {len(components)}")
    if placed != declared:
        raise CensusError(f"{path}: {declared - placed} components are not placed")

    declared, body = def_section(text, "PINS", path)
    pins = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or "NET" not in words:
            raise CensusError(f"{path}: unparsed pin {statement.strip()[:80]}")
        pins[words[1]] = words[words.index("NET") + 1]
    if len(pins) != declared:
        raise CensusError(f"{path}: PINS declares {declared}, parsed {len(pins)}")

    # Only the connection list ahead of the first '+' is read, because the
    # routing that follows holds parentheses of its own.
    declared, body = def_section(text, "NETS", path)
    nets = {}
    clock_nets = set()
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in body.split(";"):
        if not statement.strip():
            continue
        head = statement.split("+")[0]
        words = head.split()
        if words[0] != "-" or len(words) < 2:
            raise CensusError(f"{path}: unparsed net {statement.strip()[:80]}")
        nets[words[1]] = [(unescape(instance), pin) for instance, pin in connection.findall(head)]
        if re.search(r"\+\s*USE\s+CLOCK\b", statement):
            clock_nets.add(words[1])
    if len(nets) != declared:
        raise CensusError(f"{path}: NETS declares {declared}, parsed {len(nets)}")
    return components, pins, nets, clock_nets


def scan_en_network(port, components, pins, nets, library):
    """Buffers and inverters reached from the port, and the port's own buffers."""
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    port_net = pins.get(port)
    if port_net is None or port_net not in nets:
        raise CensusError(f"no net for port {port}")

    network = set()
    first = set()
    pending = [port_net]
    seen = {port_net}
    while pending:
        net = pending.pop()
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            repeater = repeater_pins(library[components[instance]])
            if repeater is None or pin != repeater[0]:
                continue
            network.add(instance)
            if net == port_net:
                first.add(instance)
            output_net = net_of.get((instance, repeater[1]))
            if output_net and output_net not in seen:
                seen.add(output_net)
                pending.append(output_net)
    return network - first, first


def classify(components, synthesis, network, port_buffers, library, nets, clock_nets):
    drives_clock = defaultdict(bool)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in components and pin in library[components[instance]]["outputs"]:
                drives_clock[instance] |= net in clock_nets
    roles = {}
    problems = []
    for name, master in components.items():
        if FILLER_CELL.match(master):
            roles[name] = "filler"
            continue

        # connectivity first, then the masters, then the names
        if name in network:
            roles[name] = "scan_en"
            continue
        if name in port_buffers:
            roles[name] = "ports"
            continue
        if TIE_CELL.match(master):
            roles[name] = "spares"
            continue
        if GATE_CELL.match(master) and name in synthesis:
            roles[name] = "gates"
            continue
        if ANTENNA_CELL.match(master) and name not in synthesis:
            roles[name] = "antenna"
            continue

        matches = [role for role, pattern in NAME_RULES if pattern.match(name)]
        if name in synthesis:
            matches.append("logic")
        # The tree step replaces a clock inverter with one copy per sink,
        # named after the synthesis inverter with a numeric suffix.
        copy = re.match(r"(.+)_\d+$", name)
        if (copy and copy.group(1) in synthesis and name not in synthesis
                and repeater_pins(library[master]) and drives_clock[name]):
            matches.append("clock")
        if len(matches) == 1:
            roles[name] = matches[0]
        else:
            problems.append(f"{name} ({master}): " + (f"matches {', '.join(matches)}" if matches else "no role"))
    if problems:
        raise CensusError("cells without exactly one role:\n  " + "\n  ".join(problems[:20])
                          + (f"\n  and {len(problems) - 20} more" if len(problems) > 20 else ""))
    return roles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--netlist", required=True, help="synthesis netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeatable")
    parser.add_argument("--liberty", action="append", required=True, help="typical Liberty, repeatable")
    parser.add_argument("--port", default="scan_en", help="scan enable port")
    parser.add_argument("--output", help="report file (default standard output)")
    args = parser.parse_args()

    try:
        sizes = {}
        for path in args.lef:
            read_lef(path, sizes)
        library = {}
        for path in args.liberty:
            read_liberty(path, library)
        synthesis = read_netlist(args.netlist)
        components, pins, nets, clock_nets = read_def(args.def_file)

        missing = sorted({master for master in components.values()
                          if master not in sizes or master not in library or library[master]["leakage"] is None})
        if missing:
            raise CensusError("no LEF size or Liberty leakage for " + ", ".join(missing))

        network, port_buffers = scan_en_network(args.port, components, pins, nets, library)
        roles = classify(components, synthesis, network, port_buffers, library, nets, clock_nets)
    except CensusError as error:
        print(f"census: FAIL {error}", file=sys.stderr)
        return 1

    count = defaultdict(int)
    area = defaultdict(float)
    leakage = defaultdict(float)

    def add(role, master):
        count[role] += 1
        area[role] += sizes[master]
        leakage[role] += library[master]["leakage"]

    for name, master in components.items():
        role = roles[name]
        add(role, master)
        if role == "logic" and master.startswith("RM_"):
            add("macro", master)
        if role == "scan_en" and name.startswith("scan_en_hold"):
            add("scan_en_hold", master)

    cells = sum(count[role] for role, _ in ROLES if role not in SUB_ROLES)
    resized = sum(1 for name, role in roles.items() if role == "logic" and components[name] != synthesis[name])
    absent = sum(1 for name in synthesis if name not in components)

    lines = [
        f"census of {args.def_file}",
        f"synthesis netlist {args.netlist}: {len(synthesis)} instances, {absent} of them not in the layout",
        f"leakage at the typical corner in nW, from {', '.join(args.liberty)}",
        "",
        f"{'role':<34} {'cells':>7} {'area_um2':>12} {'leakage_nW':>12}",
    ]
    for role, label in ROLES:
        lines.append(f"{label:<34} {count[role]:>7} {area[role]:>12.1f} {leakage[role]:>12.1f}")
    total_area = sum(area[role] for role, _ in ROLES if role not in SUB_ROLES)
    total_leakage = sum(leakage[role] for role, _ in ROLES if role not in SUB_ROLES)
    lines.append(f"{'placed cells':<34} {cells:>7} {total_area:>12.1f} {total_leakage:>12.1f}")
    lines.append(f"{'fillers (physical only)':<34} {count['filler']:>7} {area['filler']:>12.1f} {leakage['filler']:>12.1f}")
    lines += [
        "",
        f"placed cells not in the synthesis netlist: {sum(1 for name in roles if roles[name] != 'filler' and name not in synthesis)}",
        f"synthesis instances in roles other than logic: {sum(1 for name in roles if roles[name] not in ('logic', 'filler') and name in synthesis)}",
        f"synthesis instances with another master in the layout: {resized}",
        f"the port's own buffer on {args.port} counts under port buffers: {', '.join(sorted(port_buffers))}",
    ]
    report = "\n".join(lines) + "\n"

    if args.output:
        with open(args.output, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
