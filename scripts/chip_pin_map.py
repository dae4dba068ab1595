"""Pin map of the block by edge and layer, as an RST table, from its DEF."""

import re
import sys
from collections import defaultdict


def read_pins(path):
    """Return the die size and the keep-out in um and, for each pin, its layer, boxes and direction."""
    pins = {}
    keepout = None
    with open(path) as lines:
        scale = None
        die = None
        current = None
        inside = False
        for line in lines:
            blockage = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if blockage and scale:
                keepout = tuple(int(value) / scale for value in blockage.groups())
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / scale, numbers[3] / scale)
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                inside = False
            elif inside:
                start = re.match(r"\s*- (\S+) \+ NET \S+.*DIRECTION (\w+) \+ USE (\w+)", line)
                if start:
                    current = {"direction": start.group(2), "use": start.group(3), "shapes": []}
                    pins[start.group(1)] = current
                    continue
                shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if shape:
                    current["shapes"].append([shape.group(1)] + [int(value) for value in shape.groups()[1:]])
                place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    if place.group(3) != "N":
                        sys.exit(f"chip_pin_map: pin shapes turned by {place.group(3)} are not read")
                    x, y = int(place.group(1)), int(place.group(2))
                    current.setdefault("boxes", [])
                    for layer, x0, y0, x1, y1 in current["shapes"]:
                        current["boxes"].append((layer, (x + x0) / scale, (y + y0) / scale,
                                                 (x + x1) / scale, (y + y1) / scale))
                    current["shapes"] = []
    if scale is None or die is None or not pins or keepout is None:
        sys.exit(f"chip_pin_map: no units, outline, pins or keep-out in {path}")
    return die, keepout, pins


def edge_of(box, die, keepout):
    layer, x0, y0, x1, y1 = box
    if abs(y1 - keepout[1]) < 1e-3 and keepout[0] <= x0 and x1 <= keepout[2]:
        return "keep-out south", (x0 + x1) / 2
    if x0 <= 0.0:
        return "west", (y0 + y1) / 2
    if x1 >= die[0]:
        return "east", (y0 + y1) / 2
    if y0 <= 0.0:
        return "south", (x0 + x1) / 2
    if y1 >= die[1]:
        return "north", (x0 + x1) / 2
    return None, None


def split_name(name):
    bit = re.match(r"(\S+)\[(\d+)\]$", name)
    return (bit.group(1), int(bit.group(2))) if bit else (name, None)


def runs(placed):
    """Group pins that follow each other along an edge into runs of one bus with consecutive bits."""
    groups = []
    for along, name, layer in placed:
        bus, bit = split_name(name)
        last = groups[-1] if groups else None
        if (last and last["bus"] == bus and bit is not None and last["layer"] == layer
                and abs(bit - last["last"]) == 1 and (len(last["bits"]) == 1 or bit - last["last"] == last["step"])):
            last["step"] = bit - last["last"]
            last["last"] = bit
            last["bits"].append(bit)
            last["to"] = along
        else:
            groups.append({"bus": bus, "bits": [bit], "first": bit, "last": bit, "step": 0,
                           "layer": layer, "from": along, "to": along})
    return groups


def label(group):
    if group["first"] is None:
        return group["bus"]
    if len(group["bits"]) == 1:
        return f"{group['bus']}[{group['first']}]"
    return f"{group['bus']}[{group['first']}:{group['last']}]"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: chip_pin_map.py DEF")
    die, keepout, pins = read_pins(sys.argv[1])
    edges = defaultdict(list)
    supplies = []
    for name, pin in pins.items():
        boxes = pin.get("boxes", [])
        if not boxes:
            sys.exit(f"chip_pin_map: pin {name} is not placed")
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({box[0] for box in boxes})
            supplies.append((name, layers, len(boxes), sorted((box[1] + box[3]) / 2 for box in boxes)))
            continue
        if len(boxes) != 1:
            sys.exit(f"chip_pin_map: signal pin {name} has {len(boxes)} shapes")
        edge, along = edge_of(boxes[0], die, keepout)
        if edge is None:
            sys.exit(f"chip_pin_map: pin {name} is neither on the outline nor on the keep-out's south side")
        edges[edge].append((along, name, boxes[0][0]))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - edge")
    print("     - layer")
    print("     - pins, in order along the edge")
    print("     - from (um)")
    print("     - to (um)")
    order = {"west": True, "east": True, "north": False, "south": False, "keep-out south": False}
    count = 0
    for edge in ("west", "east", "south", "north", "keep-out south"):
        placed = sorted(edges.get(edge, []), reverse=order[edge])
        for group in runs(placed):
            print(f"   * - {edge}")
            print(f"     - {group['layer']}")
            print(f"     - {label(group)}")
            print(f"     - {group['from']:.2f}")
            print(f"     - {group['to']:.2f}")
            count += len(group["bits"])
    for name, layers, shapes, centres in sorted(supplies):
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
        print(f"   * - top")
        print(f"     - {', '.join(layers)}")
        print(f"     - {name}, {shapes} straps at {pitch:.1f} um")
        print(f"     - {centres[0]:.2f}")
        print(f"     - {centres[-1]:.2f}")
        count += 1
    if count != len(pins):
        sys.exit(f"chip_pin_map: {count} of {len(pins)} pins placed in the table")


if __name__ == "__main__":
    main()
