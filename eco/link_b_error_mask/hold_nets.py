#!/usr/bin/env python3
"""Hold a routed DEF's wires while a few nets are routed, and splice them back.

scratch: every routed net but the changed ones becomes a special net whose
wires are special wires of the same shapes, so the router treats them as fixed.
splice: the changed nets' routing from the routed scratch DEF replaces theirs
in the patched DEF.
violations: fails if a violation that the router left in the scratch layout
involves a changed net. The others lie between held wires only.
"""

import argparse
import re
import sys

# default wire widths of the technology LEF, in database units
WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
          "TopMetal1": 1640, "TopMetal2": 2000}

NET = re.compile(r"\n    - (\S+) (.*?);(?=\n)", re.S)


def section(text, name):
    start = re.search(r"\n%s \d+ ;\n" % name, text)
    end = text.index("\nEND %s\n" % name, start.end() - 1)
    return start.start() + 1, start.end(), end + 1


def nets_of(text):
    _, body, end = section(text, "NETS")
    return {match.group(1): match.group(2) for match in NET.finditer(text[body - 1:end])}


def rules_of(text):
    """Layer widths of each non-default rule."""
    rules = {}
    if "\nNONDEFAULTRULES" not in text:
        return rules
    _, body, end = section(text, "NONDEFAULTRULES")
    for match in re.finditer(r"- (\S+)(.*?);", text[body:end], re.S):
        rules[match.group(1)] = {layer: int(width) for layer, width in
                                 re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(2))}
    return rules


def special_wiring(body, rules):
    """Special wiring statements with the shapes of a regular net's wiring."""
    start = body.find("+ ROUTED")
    header = body[:start]
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    widths = dict(WIDTHS)
    if rule:
        widths.update(rules[rule.group(1)])
    out = []
    for statement in re.split(r"\+ ROUTED|\n\s*NEW", body[start:]):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words.pop(0)
        taper = False
        while words and words[0] in ("TAPER", "TAPERRULE", "STYLE"):
            keyword = words.pop(0)
            taper = True
            if keyword != "TAPER":
                words.pop(0)
        width = WIDTHS[layer] if taper or layer not in widths else widths[layer]
        points = []
        x = y = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
                index = close + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                out.append(rectangle(layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 7
            elif word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                flush(out, layer, width, points)
                points = [(x, y, width // 2)]
                index = close + 1
            elif word == "MASK":
                index += 2
            else:
                flush(out, layer, width, points)
                out.append("%s %d ( %d %d ) %s" % (layer, width, x, y, word))
                points = [(x, y, width // 2)]
                index += 1
        flush(out, layer, width, points)
    return out


def flush(out, layer, width, points):
    """Paths between consecutive points, ends extended as regular wiring is."""
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        if y0 == y1:
            low, high = sorted(((x0, e0), (x1, e1)))
            out.append(rectangle(layer, low[0] - low[1], y0 - width // 2, high[0] + high[1], y0 + width - width // 2))
        else:
            low, high = sorted(((y0, e0), (y1, e1)))
            out.append(rectangle(layer, x0 - width // 2, low[0] - low[1], x0 + width - width // 2, high[0] + high[1]))
    points[:] = points[-1:]


def rectangle(layer, x0, y0, x1, y1):
    """A flush special path covering the rectangle.

    An odd width is widened by one manufacturing grid step, so that the centre
    line stays on the grid.
    """
    x0, x1 = sorted((x0, x1))
    y0, y1 = sorted((y0, y1))
    if x1 - x0 >= y1 - y0:
        width = y1 - y0 + 5 * ((y1 - y0) % 2)
        return "%s %d + SHAPE STRIPE ( %d %d 0 ) ( %d %d 0 )" % (layer, width, x0, y0 + width // 2, x1, y0 + width // 2)
    width = x1 - x0 + 5 * ((x1 - x0) % 2)
    return "%s %d + SHAPE STRIPE ( %d %d 0 ) ( %d %d 0 )" % (layer, width, x0 + width // 2, y0, x0 + width // 2, y1)


def scratch(args):
    text = open(args.patched).read()
    changed = set(open(args.changed).read().split())
    rules = rules_of(text)
    nets = nets_of(text)
    missing = changed - set(nets)
    if missing:
        sys.exit("hold_nets: changed nets not in the DEF: %s" % " ".join(sorted(missing)))
    kept, held = [], []
    for name, body in nets.items():
        if name in changed:
            kept.append("    - %s %s;" % (name, body))
            continue
        routed = "+ ROUTED" in body
        connections = body[:body.find("+ ROUTED")] if routed else body
        connections = " ".join(re.sub(r"\+ NONDEFAULTRULE \S+", "", connections).split())
        if not routed:
            held.append("    - %s %s ;" % (name, connections))
            continue
        wiring = special_wiring(body, rules)
        held.append("    - %s %s\n      + ROUTED %s ;" % (name, connections, "\n      NEW ".join(wiring)))
    start, body, end = section(text, "NETS")
    text = text[:start] + "NETS %d ;\n%s\n" % (len(kept), "\n".join(kept)) + text[end:]
    start, body, end = section(text, "SPECIALNETS")
    old = text[body:end - 1]
    count = int(re.search(r"SPECIALNETS (\d+)", text[start:body]).group(1))
    text = (text[:start] + "SPECIALNETS %d ;\n%s\n%s\n" % (count + len(held), old.rstrip("\n"), "\n".join(held))
            + text[end:])
    open(args.out, "w").write(text)
    print("hold_nets: %d nets held as special, %d left to the router" % (len(held), len(kept)))


def splice(args):
    text = open(args.patched).read()
    routed = nets_of(open(args.routed).read())
    changed = open(args.changed).read().split()
    for name in changed:
        if "+ ROUTED" not in routed.get(name, ""):
            sys.exit("hold_nets: %s is not routed in %s" % (name, args.routed))
    start, body, end = section(text, "NETS")
    part = text[body - 1:end]

    def replace(match):
        name = match.group(1)
        if name in changed:
            return "\n    - %s %s;" % (name, routed[name])
        return match.group(0)

    part, count = NET.subn(replace, part)
    text = text[:body - 1] + part + text[end:]
    open(args.out, "w").write(text)
    print("hold_nets: %d routed nets spliced into %s" % (len(changed), args.out))


def violations(args):
    text = open(args.report).read()
    changed = set(open(args.changed).read().split())
    found = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)", text)
    if text.strip() and not found:
        sys.exit("hold_nets: no violation could be read from %s" % args.report)
    ours = [(kind, sources, box) for kind, sources, box in found
            if changed & {source.split(":", 1)[1] for source in sources.split() if source.startswith("net:")}]
    for kind, sources, box in ours:
        print("hold_nets: %s between %s at %s" % (kind, sources, box))
    print("hold_nets: %d violations left in the scratch layout, %d on changed nets" % (len(found), len(ours)))
    if ours:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    hold = commands.add_parser("scratch")
    hold.add_argument("patched")
    hold.add_argument("changed")
    hold.add_argument("out")
    join = commands.add_parser("splice")
    join.add_argument("patched")
    join.add_argument("routed")
    join.add_argument("changed")
    join.add_argument("out")
    check = commands.add_parser("violations")
    check.add_argument("report")
    check.add_argument("changed")
    args = parser.parse_args()
    {"scratch": scratch, "splice": splice, "violations": violations}[args.command](args)


if __name__ == "__main__":
    main()
