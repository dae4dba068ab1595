#!/usr/bin/env python3
"""Power of a sign-off run by unit, by class and by register bank, as reStructuredText tables."""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SHARE_COLUMNS = ["instance", "cell", "total_w", "clock_pin_w", "leakage_w", "data_w"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
SINK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK"}
NOT_CLOCK_PINS = {"S", "GATE", "RESET_B", "SCE", "SCD", "D"}
REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl[lh])")
MACRO_CELL = re.compile(r"RM_")
FILL_CELL = re.compile(r"sg13g2_(fill|decap|antenna)")
NUMBER = re.compile(r"-?[\d.]+(e[-+]\d+)?$|-$")
LEAF_BUFFER = re.compile(r"clkbuf_(?:([a-z]+)_1_(?:spare_)?|hub_clk_([a-z]+)_leaf_)\d+$")

# The sum of total_w may differ from the report's power_mw by rounding only.
TOTAL_TOLERANCE_MW = 0.001

UNIT_NAMES = {
    "u_rst_la": "reset and mode synchronizers",
    "u_rst_lb": "reset and mode synchronizers",
    "u_rst_core": "reset and mode synchronizers",
    "u_sync_mode_la": "reset and mode synchronizers",
    "u_sync_strap_la": "reset and mode synchronizers",
    "u_rst_mode_la": "reset and mode synchronizers",
    "u_sync_mode_core": "reset and mode synchronizers",
}

# Register banks with a load condition. The pattern's groups name the enable
# group (a register, an entry or a slot) that loads as one.
BANKS = [
    ("regfile_main", "u_regfile main registers",
     r"u_regfile\.g_register\[(\d+)\]\.g_bit\[\d+\]\.g_stored\.main_bit",
     "write & addr == i"),
    ("regfile_shadow", "u_regfile shadow copy",
     r"u_regfile\.g_register\[\d+\]\.g_bit\[\d+\]\.g_stored\.g_setting\.(shadow)_bit",
     "shadow_load & commit"),
    ("deskew_fifo", "u_deskew FIFO entries",
     r"u_deskew\.fifo_(?:rgb|first)\[(\d+)\]",
     "wr_push & wr_index == i"),
    ("deskew_write_pointer", "u_deskew write pointer",
     r"u_deskew\.(?:wr_bin|wr_gray|wr_index)\b",
     "wr_push"),
    ("deskew_read_pointer", "u_deskew read pointer and state",
     r"u_deskew\.(?:rd_bin|rd_gray|rd_index|rd_state)\b",
     "flush | rd_pop"),
    ("packetizer_words", "u_packetizer word slots",
     r"u_packetizer\.words\[(\d+)\]",
     "rd_valid & word_write == k"),
    ("packetizer_ring", "u_packetizer byte ring",
     r"u_packetizer\.ring\[(\d+)\]\[(\d+)\]",  # bank, then entry * 8 + bit
     "bank_write[b] & bank_entry[b] == e"),
    ("packetizer_chunk", "u_packetizer chunk stage",
     r"u_packetizer\.(chunk)_(?:data|count|header|body|crc|last)\b",
     "go"),
    ("packetizer_crc", "u_packetizer CRC",
     r"u_packetizer\.(crc)\[",
     "chunk_valid & (chunk_header | chunk_body)"),
    ("packetizer_control", "u_packetizer counters and flags",
     r"u_packetizer\.(\w+)",
     "issue, rd_valid, go, advance, take and similar"),
    ("line_buffer", "u_line_buffer counters and flags",
     r"u_line_buffer\.(\w+)",
     "wr_store, wr_line_end, wr_line_start, reload and similar"),
    ("link_pickers", "u_link_a/b phase pickers",
     r"u_link_([ab])\.u_picker_\d\.(?:sp|code|holdoff|hysteresis)\b",
     "load, a vote or a hold-off step"),
    ("link_aligners", "u_link_a/b aligners",
     r"u_link_([ab])\.u_aligner\.",
     "startup count, lock search and loss of lock"),
    ("cfg_rx", "u_cfg_rx",
     r"u_cfg_rx\.(\w+)",
     "a configuration word in progress"),
    ("clock_hub", "u_clock_hub",
     r"u_clock_hub\.(\w+)",
     "clock activity and mode control"),
]

# Banks in the gating estimate, by block.
GATED = {"regfile_main": "register file", "regfile_shadow": "register file", "deskew_fifo": "deskew FIFO",
         "packetizer_words": "packetizer", "packetizer_ring": "packetizer", "packetizer_chunk": "packetizer",
         "packetizer_crc": "packetizer"}
GATE_CELL = "sg13g2_slgcp_1"
LEAF_CELL = "sg13g2_buf_8"
FLOP_CELL = "sg13g2_sdfrbp_1"
MUX_CELLS = ("sg13g2_a22oi_1", "sg13g2_inv_1", "sg13g2_o21ai_1", "sg13g2_nand2_1")


class InputError(Exception):
    pass


def read_table(path, columns):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    rows = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise InputError(f"{path}:1: the header is not {' '.join(columns)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise InputError(f"{path}:{number}: {len(fields)} fields instead of {len(columns)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power figure is not a number") from None
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: a power figure is not finite")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_instances(path):
    rows = read_table(path, COLUMNS)
    # Liberty's internal power may be negative (an antenna diode's reads
    # -1.3e-16 W); switching, leakage and the total may not.
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if min(switching, leakage, total) < 0:
            raise InputError(f"{path}: {name} has a negative power figure")
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-12):
            raise InputError(f"{path}: {name}: internal, switching and leakage do not add up to total_w")
    return rows


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    try:
        figures = json.loads(path.read_text())["figures"]
        report = {key: float(figures[f"{key}_power_mw"])
                  for key in ("clock", "sequential", "combinational", "macro", "leakage")}
        report["total"] = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power figures ({error})") from None
    return report


def read_activity(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    entry = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = entry.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: can't read the activity entry")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity entry")
    return activity


def read_loads(path):
    """Probe lines 'PROBE bank group cycles loads' from a bench log."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    loads = collections.defaultdict(dict)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("PROBE "):
            fields = line.split()
            if len(fields) != 5 or not fields[3].isdigit() or not fields[4].isdigit() or int(fields[3]) == 0:
                raise InputError(f"{path}:{number}: can't read the probe line")
            loads[fields[1]][fields[2]] = (int(fields[3]), int(fields[4]))
    if not loads:
        raise InputError(f"{path}: no probe line")
    return loads


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [token.lstrip("\\") for token in re.findall(r"\\\S+|[^\s,{}]+", text)]
    return [text.lstrip("\\")]


def read_netlist(path):
    """Leaf instances of a flat Verilog netlist: name -> (cell, {pin: [nets]})."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    text = path.read_text()
    start = text.find(");")
    if not text.lstrip().startswith("module") or start < 0:
        raise InputError(f"{path}: no module header")
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s)]*)\s*\)")
    instances = {}
    for statement in text[start + 2:].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "endmodule", "assign"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: can't read the statement '{statement[:80]}'")
        pins = {name: split_nets(nets) for name, nets in pin.findall(match.group(3)) if nets}
        instances[match.group(2).strip().lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise InputError(f"{path}: no instance")
    return instances


def read_liberty(path, cells):
    """Area and pin blocks of a few Liberty cells."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    text = path.read_text()
    found = {}
    for cell in cells:
        start = text.find(f"cell ({cell})")
        if start < 0:
            raise InputError(f"{path}: no cell {cell}")
        depth = 0
        for end in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        body = text[start:end]
        pins = {}
        for match in re.finditer(r"\n    pin \((\w+)\) \{", body):
            pins[match.group(1)] = body[match.end():body.find("\n    }", match.end())]
        found[cell] = {"area": float(re.search(r"\barea : ([\d.]+);", body).group(1)), "pins": pins}
    return found


def lookup(block, group, kind, slew, load=0.0):
    """Energy of a power table, interpolated at an input slew and an output load."""
    text = block[block.index(group):] if group else block
    match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*(?:index_2 \(\"([^\"]+)\"\);\s*)?"
                      r"values \(([^;]+)\);", text)
    index_1 = [float(value) for value in match.group(1).split(",")]
    index_2 = [float(value) for value in match.group(2).split(",")] if match.group(2) else [0.0]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    if len(index_2) == 1:
        rows = [[value] for value in rows[0]]
    column = [interpolate(index_2, row, load) for row in rows]
    return interpolate(index_1, column, slew)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = next((i for i, value in enumerate(index) if value >= x), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - low) / (high - low)


class Design:
    def __init__(self, rows, netlist=None):
        self.rows = rows
        self.netlist = netlist
        self.clock_cells = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.paths = {}
        if netlist:
            missing = [name for name in netlist if name not in rows]
            if missing:
                raise InputError(f"{len(missing)} netlist instances have no power figure, {missing[0]} first")
            self.connect()
            self.trace_clocks()
        self.unit = {name: self.named_unit(name) for name in rows}
        self.attribute()

    def connect(self):
        for name, (cell, pins) in self.netlist.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = name
                    else:
                        self.loads[net].append(name)

    def trace_clocks(self):
        """Cells that carry a clock to a register, a clock gate or a macro."""
        nets = [nets[0] for cell, pins in self.netlist.values() for pin, nets in pins.items()
                if pin in SINK_PINS]
        while nets:
            name = self.driver.get(nets.pop())
            if name is None or name in self.clock_cells:
                continue
            self.clock_cells.add(name)
            for pin, pin_nets in self.netlist[name][1].items():
                if pin not in OUTPUT_PINS and pin not in NOT_CLOCK_PINS:
                    nets.extend(pin_nets)

    def named_unit(self, name):
        cell = self.rows[name][0]
        if FILL_CELL.match(cell) or name.startswith(("FILLER", "TAP", "ANTENNA", "PHY_")):
            return "fill, tap, antenna"
        if name.startswith("clkbuf_hub_"):
            return "hub delay chains"
        if name.startswith("spare_") or re.match(r"clkbuf_\w*spare", name):
            return "spares"
        if name.startswith("eco_"):
            return "release 1.2 ECO cells"
        if name.startswith("clkbuf_") or name in self.clock_cells and not name.startswith("u_"):
            return "clock tree"
        if name.startswith(("scan_head_", "scan_lockup_")):
            return "scan heads and lockup latches"
        match = re.match(r"(u_\w+?)\.", name)
        if match:
            return UNIT_NAMES.get(match.group(1), match.group(1))
        return None

    def attribute(self):
        """Unnamed logic goes to the unit of most of its loads, else of its drivers."""
        flat = [name for name, unit in self.unit.items() if unit is None]
        if not self.netlist:
            for name in flat:
                self.unit[name] = "logic (no netlist given)"
            return
        votes_for = {}
        for name in flat:
            if name in votes_for:
                continue
            stack, order = [name], []
            while stack:
                current = stack.pop()
                if current in votes_for:
                    continue
                votes_for[current] = None
                order.append(current)
                stack.extend(load for net in self.outputs(current) for load in self.loads.get(net, [])
                             if self.unit.get(load) is None and load not in votes_for)
            for current in reversed(order):
                votes = collections.Counter(
                    self.unit.get(load) or votes_for.get(load)
                    for net in self.outputs(current) for load in self.loads.get(net, []))
                votes.pop(None, None)
                votes_for[current] = votes.most_common(1)[0][0] if votes else None
        for name in flat:
            self.unit[name] = votes_for[name]
        for name in flat:
            if self.unit[name] is None:
                votes = collections.Counter(
                    self.unit.get(self.driver.get(net)) for pin, nets in self.netlist[name][1].items()
                    if pin not in OUTPUT_PINS for net in nets)
                votes.pop(None, None)
                self.unit[name] = votes.most_common(1)[0][0] if votes else "logic not attributed"

    def outputs(self, name):
        return [net for pin, nets in self.netlist[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def cell_class(self, name):
        cell = self.rows[name][0]
        if name.startswith("clkbuf_hub_"):
            return "hub delay chains"
        if REGISTER_CELL.match(cell):
            return "registers"
        if MACRO_CELL.match(cell):
            return "SRAM macros"
        if self.netlist:
            return "clock tree" if name in self.clock_cells else "combinational"
        return "clock tree" if name.startswith(("clkbuf_", "u_clock_hub.")) else "combinational"

    def leaf_path(self, sink, pin="CLK"):
        """Clock cells from a register's clock pin up to its leaf buffer."""
        key = (sink, pin)
        if key not in self.paths:
            path = []
            net = self.netlist[sink][1][pin][0]
            while True:
                name = self.driver.get(net)
                if name is None or name not in self.clock_cells or REGISTER_CELL.match(self.netlist[name][0]):
                    break
                if name.startswith("clkbuf_") and not (LEAF_BUFFER.match(name) or name.startswith("clkbuf_pad_")):
                    break
                path.append(name)
                if LEAF_BUFFER.match(name) or "A" not in self.netlist[name][1]:
                    break
                net = self.netlist[name][1]["A"][0]
            self.paths[key] = path
        return self.paths[key]

    def leaf_shares(self):
        """Leaf clock power of each register: its path's cells, split over all their sinks."""
        sinks = [(name, pin) for name, (cell, pins) in self.netlist.items() for pin in pins if pin in SINK_PINS]
        fanout = collections.Counter(cell for sink in sinks for cell in set(self.leaf_path(*sink)))
        shares = collections.defaultdict(float)
        for name, pin in sinks:
            shares[name] += sum(self.rows[cell][4] / fanout[cell] for cell in self.leaf_path(name, pin))
        return shares

    def clock_of(self, register):
        path = self.leaf_path(register)
        inverted = sum(self.rows[cell][0].startswith("sg13g2_inv") for cell in path) % 2
        match = LEAF_BUFFER.match(path[-1]) if path else None
        root = f"clk_{match.group(1) or match.group(2)}" if match else "no leaf buffer"
        return root + (" (falling)" if inverted else "")

    def hold_mux(self, register):
        """The cells of a register's hold mux, and the pin whose high level holds."""
        cell, pins = self.netlist[register]
        held = pins["Q"][0]
        first = self.driver.get(pins.get("D", [None])[0])
        if first is None:
            return None
        first_cell, first_pins = self.netlist[first]
        if first_cell == "sg13g2_inv_1":
            # D = A1 & A2 | B1 & B2, with Q on one pair and the hold select beside it
            gate = self.driver.get(first_pins["A"][0])
            if gate is None or self.netlist[gate][0] != "sg13g2_a22oi_1":
                return None
            gate_pins = {pin: nets[0] for pin, nets in self.netlist[gate][1].items()}
            for pair in (("A1", "A2"), ("B1", "B2")):
                for index, pin in enumerate(pair):
                    if gate_pins.get(pin) == held:
                        return [gate, first], f"{gate}.{pair[1 - index]}"
        if first_cell == "sg13g2_o21ai_1":
            # D = !((A1 | A2) & !(Q & A2)), which holds Q while A2 is high
            nand = self.driver.get(first_pins["B1"][0])
            if nand is None or self.netlist[nand][0] != "sg13g2_nand2_1":
                return None
            nand_pins = {pin: nets[0] for pin, nets in self.netlist[nand][1].items()}
            for pin, other in (("A", "B"), ("B", "A")):
                if nand_pins.get(pin) == held and nand_pins.get(other) == first_pins["A2"][0]:
                    return [first, nand], f"{nand}.{other}"
        return None


def rst_table(header, rows, title=None):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), ""] if title else []
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        cells = [str(cell).rjust(width) if NUMBER.match(str(cell)) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value * 1e3:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def unit_table(design, total):
    sums = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, power) in design.rows.items():
        entry = sums[design.unit[name]]
        entry[0] += 1
        entry[1] += bool(REGISTER_CELL.match(cell))
        for index, value in enumerate((internal, switching, leakage, power), 2):
            entry[index] += value
    rows = [[unit, count, registers, mw(internal), mw(switching), mw(leakage), mw(power), percent(power, total)]
            for unit, (count, registers, internal, switching, leakage, power)
            in sorted(sums.items(), key=lambda item: (item[0] == "fill, tap, antenna", -item[1][5]))]
    rows.append(["total", sum(entry[0] for entry in sums.values()), sum(entry[1] for entry in sums.values()),
                 mw(sum(entry[2] for entry in sums.values())), mw(sum(entry[3] for entry in sums.values())),
                 mw(sum(entry[4] for entry in sums.values())), mw(total), "100.0"])
    header = ["Unit", "Cells", "Registers", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"]
    return rst_table(header, rows, "Power by unit")


def class_table(design, total, report):
    order = ["clock tree", "hub delay chains", "registers", "combinational", "SRAM macros"]
    sums = {name: [0, 0.0, 0.0, 0.0] for name in order}
    for name, (cell, internal, switching, leakage, power) in design.rows.items():
        entry = sums[design.cell_class(name)]
        entry[0] += not FILL_CELL.match(cell)
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    leakage = sum(entry[3] for entry in sums.values())
    rows = [[name, count, mw(internal), mw(switching), mw(internal + switching), percent(internal + switching, total)]
            for name, (count, internal, switching, _) in sums.items()]
    rows.append(["leakage, all cells", "", "", "", mw(leakage), percent(leakage, total)])
    rows.append(["total", sum(entry[0] for entry in sums.values()), "", "", mw(total), "100.0"])
    text = rst_table(["Class", "Cells", "Internal mW", "Switching mW", "Power mW", "Share %"], rows,
                     "Power by class")
    if report:
        with_leakage = {name: sum(entry[1:]) for name, entry in sums.items()}
        checks = [
            ["clock", f"{report['clock']:.3f}", mw(with_leakage["clock tree"] + with_leakage["hub delay chains"])],
            ["sequential", f"{report['sequential']:.3f}", mw(with_leakage["registers"])],
            ["combinational", f"{report['combinational']:.3f}", mw(with_leakage["combinational"])],
            ["macro", f"{report['macro']:.3f}", mw(with_leakage["SRAM macros"])],
            ["leakage", f"{report['leakage']:.4f}", f"{leakage * 1e3:.4f}"],
            ["total", f"{report['total']:.3f}", mw(total)],
        ]
        text += "\n" + rst_table(["Sign-off figure", "Report mW", "This table mW (with leakage)"], checks,
                                 "Classes against the sign-off figures")
    return text


def share_table(design, shares):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, total, clock_pin, leakage, data) in shares.items():
        entry = sums[design.unit.get(name) or "not in the power table"]
        entry[0] += 1
        for index, value in enumerate((total, clock_pin, data, leakage), 1):
            entry[index] += value
    rows = [[unit, count, mw(total), mw(clock_pin), mw(data), mw(leakage), percent(clock_pin, total)]
            for unit, (count, total, clock_pin, data, leakage) in sorted(sums.items(), key=lambda item: -item[1][1])]
    totals = [sum(entry[index] for entry in sums.values()) for index in range(5)]
    rows.append(["total", totals[0], mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(totals[4]),
                 percent(totals[2], totals[1])])
    return rst_table(["Unit", "Registers", "Total mW", "Clock pins mW", "Data mW", "Leakage mW", "Clock pins %"],
                     rows, "Register power: clock pins and data")


def bank_members(design):
    members = {}
    taken = set()
    registers = sorted(name for name, (cell, *_) in design.rows.items() if REGISTER_CELL.match(cell))
    for key, title, pattern, condition in BANKS:
        groups = collections.defaultdict(list)
        for name in registers:
            if name in taken or "$_DFFE" not in name:
                continue
            match = re.match(pattern, name)
            if match:
                parts = list(match.groups())
                if key == "packetizer_ring":
                    parts[1] = str(int(parts[1]) // 8)
                groups[".".join(parts) or "all"].append(name)
                taken.add(name)
        members[key] = groups
    return members


def activity_fraction(design, activity, flops):
    fractions = []
    for flop in flops:
        mux = design.hold_mux(flop)
        if mux and mux[1] in activity:
            fractions.append(1.0 - activity[mux[1]][1])
    return (sum(fractions) / len(fractions), len(fractions)) if fractions else (None, 0)


def probe_fraction(loads, key, groups):
    if key not in loads:
        return None
    total_bits = sum(len(flops) for flops in groups.values())
    weighted = 0.0
    for group, flops in groups.items():
        if group not in loads[key]:
            return None
        cycles, count = loads[key][group]
        weighted += len(flops) * count / cycles
    return weighted / total_bits


def bank_rows(design, members, leaf, shares, activity, loads):
    rows = []
    for key, title, pattern, condition in BANKS:
        groups = members[key]
        flops = [flop for group in groups.values() for flop in group]
        if not flops:
            continue
        clocks = sorted({design.clock_of(flop) for flop in flops})
        power = sum(design.rows[flop][4] for flop in flops)
        leaf_power = sum(leaf[flop] for flop in flops)
        clock_pin = sum(shares[flop][2] for flop in flops) if shares else None
        muxes = [design.hold_mux(flop) for flop in flops]
        mux_power = sum(design.rows[cell][4] for mux in muxes if mux for cell in mux[0])
        mux_cells = collections.Counter(design.rows[cell][0] for mux in muxes if mux for cell in mux[0])
        by_activity, recognized = activity_fraction(design, activity, flops) if activity else (None, 0)
        by_probe = probe_fraction(loads, key, groups) if loads else None
        rows.append({"key": key, "title": title, "condition": condition, "groups": len(groups),
                     "flops": len(flops), "clocks": ", ".join(clocks), "power": power, "leaf": leaf_power,
                     "clock_pin": clock_pin, "mux_power": mux_power, "muxes": sum(bool(mux) for mux in muxes),
                     "mux_cells": mux_cells, "group_sizes": [len(group) for group in groups.values()],
                     "activity": by_activity, "recognized": recognized, "probe": by_probe})
    return rows


def fraction_text(value):
    if value is None:
        return "-"
    return "0" if value == 0 else f"{value:.2e}" if value < 0.001 else f"{value:.4f}"


def bank_table(rows, total):
    table = []
    for row in rows:
        table.append([row["title"], row["flops"], row["groups"], row["clocks"],
                      fraction_text(row["activity"]), f"{row['recognized']}", fraction_text(row["probe"]),
                      mw(row["power"]), mw(row["leaf"]), "-" if row["clock_pin"] is None else mw(row["clock_pin"]),
                      mw(row["power"] + row["leaf"]), percent(row["power"] + row["leaf"], total)])
    header = ["Bank", "Flops", "Groups", "Clock", "Loads (activity)", "Muxes read", "Loads (probe)",
              "Flops mW", "Leaf clock mW", "Clock pins mW", "Flops + leaf mW", "Share %"]
    conditions = rst_table(["Bank", "Load condition"], [[row["title"], row["condition"]] for row in rows],
                           "Load conditions")
    return rst_table(header, table, "Register banks with a load condition") + "\n" + conditions


def register_table(design, members, leaf, shares, loads):
    groups = members["regfile_main"]
    table = []
    for group in sorted(groups, key=int):
        flops = groups[group]
        cycles, count = loads.get("regfile_main", {}).get(group, (None, None)) if loads else (None, None)
        table.append([group, len(flops), "-" if count is None else f"{count} of {cycles}",
                      mw(sum(design.rows[flop][4] for flop in flops)), mw(sum(leaf[flop] for flop in flops)),
                      "-" if not shares else mw(sum(shares[flop][2] for flop in flops))])
    return rst_table(["Register", "Stored bits", "Loads (probe)", "Flops mW", "Leaf clock mW", "Clock pins mW"],
                     table, "Register file main registers")


def mux_area(row, liberty):
    return sum(count * liberty[cell]["area"] for cell, count in row["mux_cells"].items())


def gating_table(rows, liberty, args):
    """Saving of a gate per group of flops with one enable, in the sign-off's terms."""
    gate = liberty[GATE_CELL]
    slew = args.leaf_slew_ns
    load = args.flops_per_gate * float(re.search(r"\bcapacitance : ([\d.]+);",
                                                 liberty[FLOP_CELL]["pins"]["CLK"]).group(1)) + args.leaf_wire_pf
    clock_pin_pj = (lookup(gate["pins"]["CLK"], "internal_power", "rise_power", slew)
                    + lookup(gate["pins"]["CLK"], "internal_power", "fall_power", slew))
    output_pj = (lookup(gate["pins"]["GCLK"], "internal_power", "rise_power", slew, load)
                 + lookup(gate["pins"]["GCLK"], "internal_power", "fall_power", slew, load))
    frequencies = {"clk_core": 1e3 / args.core_period_ns, "clk_la": 1e3 / args.link_period_ns,
                   "clk_lb": 1e3 / args.link_period_ns}
    table, notes = [], []
    for row in rows:
        if row["key"] not in GATED:
            continue
        fraction = row["probe"] if row["probe"] is not None else row["activity"] or 0.0
        clock = row["clocks"].split(",")[0].split()[0]
        megahertz = frequencies[clock]
        gates = sum(math.ceil(size / args.flops_per_gate) for size in row["group_sizes"])
        gate_w = gates * megahertz * 1e6 * (clock_pin_pj + fraction * output_pj) * 1e-12
        before = row["clock_pin"] + row["leaf"]
        saving = (1 - fraction) * before - gate_w
        table.append([row["title"], row["flops"], gates, clock, fraction_text(fraction), mw(row["clock_pin"]),
                      mw(row["leaf"]), mw(gate_w), mw(saving), mw(row["mux_power"]), row["muxes"],
                      f"{mux_area(row, liberty) - gates * (gate['area'] - liberty[LEAF_CELL]['area']):.0f}"])
        notes.append((row["key"], saving))
    by_block = collections.defaultdict(float)
    for key, saving in notes:
        by_block[GATED[key]] += saving
    header = ["Bank", "Flops", "Gates", "Clock", "Load fraction", "Clock pins mW", "Leaf clock mW", "Gates mW",
              "Saving mW", "Hold muxes mW", "Muxes", "Area freed um2"]
    text = rst_table(header, table, "Gating estimate")
    text += "\n" + rst_table(["Block", "Saving mW"], [[block, mw(value)] for block, value in by_block.items()]
                             + [["total", mw(sum(by_block.values()))]], "Gating estimate by block")
    text += (f"\n{GATE_CELL}: CLK pin {clock_pin_pj:.5f} pJ a cycle at {slew} ns, GCLK {output_pj:.5f} pJ a cycle"
             f" into {load:.4f} pF; {args.flops_per_gate} flops a gate; area {gate['area']} um2 against"
             f" {liberty[LEAF_CELL]['area']} um2 of {LEAF_CELL}; hold muxes as found, "
             + ", ".join(f"{cell} {liberty[cell]['area']} um2" for cell in MUX_CELLS) + ".\n")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="the run's report.json (default: ../report.json beside the table)")
    parser.add_argument("--netlist", help="the run's layout/final.v, for logic, clock and bank attribution")
    parser.add_argument("--activity", help="the run's activity/activity.tcl, for load fractions of hold muxes")
    parser.add_argument("--clock-share", help="clock_share.tsv from scripts/power_clock_share.tcl")
    parser.add_argument("--loads", help="bench log with PROBE lines of load counts")
    parser.add_argument("--liberty", help="typical Liberty, for the gating estimate")
    parser.add_argument("--flops-per-gate", type=int, default=8)
    parser.add_argument("--leaf-slew-ns", type=float, default=0.1)
    parser.add_argument("--leaf-wire-pf", type=float, default=0.01)
    parser.add_argument("--core-period-ns", type=float, default=8.333)
    parser.add_argument("--link-period-ns", type=float, default=13.468)
    args = parser.parse_args()

    try:
        rows = read_instances(args.instances)
        report = read_report(args.report or Path(args.instances).resolve().parent.parent / "report.json")
        total = sum(row[4] for row in rows.values())
        if abs(total * 1e3 - report["total"]) > TOTAL_TOLERANCE_MW:
            raise InputError(f"{args.instances}: instances add up to {total * 1e3:.4f} mW, "
                             f"the report gives power_mw {report['total']:.4f} mW")
        netlist = read_netlist(args.netlist) if args.netlist else None
        activity = read_activity(args.activity) if args.activity else None
        shares = read_table(args.clock_share, SHARE_COLUMNS) if args.clock_share else None
        loads = read_loads(args.loads) if args.loads else None
        liberty = read_liberty(args.liberty, [GATE_CELL, LEAF_CELL, FLOP_CELL, *MUX_CELLS]) if args.liberty else None
        design = Design(rows, netlist)
        if shares:
            for name, (cell, share_total, *_) in shares.items():
                if name not in rows or not math.isclose(rows[name][4], share_total, rel_tol=1e-4, abs_tol=1e-10):
                    raise InputError(f"{args.clock_share}: {name} differs from the power table")
            registers = [name for name, row in rows.items() if REGISTER_CELL.match(row[0])]
            if len(registers) != len(shares):
                raise InputError(f"{args.clock_share}: {len(shares)} registers, the power table has {len(registers)}")
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    print(f"Sign-off power {report['total']:.3f} mW, {len(rows)} instances adding up to {total * 1e3:.3f} mW.\n")
    print(unit_table(design, total))
    print(class_table(design, total, report))
    if shares:
        print(share_table(design, shares))
    if netlist:
        leaf = design.leaf_shares()
        members = bank_members(design)
        rows_of_banks = bank_rows(design, members, leaf, shares, activity, loads)
        print(bank_table(rows_of_banks, total))
        print(register_table(design, members, leaf, shares, loads))
        if liberty and shares:
            print(gating_table(rows_of_banks, liberty, args))
    return 0


if __name__ == "__main__":
    sys.exit(main())
