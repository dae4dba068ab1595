# Placement picture of a DEF after the clock tree, with cells coloured by clock domain

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# def_file, out and lefs come from klayout -rd, and so may the image width in
# pixels and the number of tree levels drawn with their wires
lef_files = lefs.split()
width = int(globals().get("width", "2000"))
levels = int(globals().get("levels", "5"))

ROOTS = {
    "u_clock_hub.u_tmux_la": "clk_la",
    "u_clock_hub.u_tmux_lb": "clk_lb",
    "u_clock_hub.u_tmux_pll": "clk_pll",
    "u_clock_hub.u_tmux_core": "clk_core",
}
HUB = "hub"
HUB_PREFIX = "u_clock_hub."
DOMAINS = list(ROOTS.values()) + [HUB]

# Cells a clock passes through, as (input pin, output pin)
PASS = [
    (re.compile(r"sg13g2_buf_"), "A", "X"),
    (re.compile(r"sg13g2_inv_"), "A", "Y"),
    (re.compile(r"sg13g2_lgcp_"), "CLK", "GCLK"),
    (re.compile(r"sg13g2_slgcp_"), "CLK", "GCLK"),
]
CLOCK_PINS = re.compile(r"(CLK|GATE|GATE_N|[A-Z]+_CLK)$")

# colours: logic, registers, tree
COLOURS = {
    "clk_la": (0x9cc3e6, 0x2f7fc0, 0x08306b),
    "clk_lb": (0xf5d58e, 0xe39a00, 0x6b4400),
    "clk_pll": (0xe9b9d5, 0xc0589a, 0x6e1f52),
    "clk_core": (0x9edac4, 0x129e74, 0x005a36),
    HUB: (0xe3242b, 0xe3242b, 0xa50f15),
}
SPARE_PREFIX = "spare_"
SPARE_COLOUR = 0x222222
GREY = 0xcfcfcf


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# kit views
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.block = False
        self.passes = None
        for pattern, source, sink in PASS:
            if pattern.match(name):
                self.passes = (source, sink)


macros = {}
for path in lef_files:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = macros[words[1]] = Macro(words[1])
            pin = None
        elif macro is None:
            continue
        elif words[0] == "SIZE" and macro.size is None:
            macro.size = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            macro.block = words[1] == "BLOCK"
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            macro.pins[pin] = words[1]
        elif words[0] == "END" and words[1:] == [macro.name]:
            macro = None


# design
contents = open(def_file).read()


def section(name):
    match = re.search(rf"^{name} .*?^END {name}", contents, re.S | re.M)
    if not match:
        fail(f"no {name} section in {def_file}")
    return match.group(0)


design = re.search(r"^DESIGN (\S+)", contents, re.M).group(1)
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", contents, re.M).group(1))
die = [int(value) / dbu for value in
       re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", contents, re.M).groups()]

cells = {}
components = section("COMPONENTS")
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                         components, re.M):
    name, master, x, y, orient = match.groups()
    if master not in macros:
        fail(f"{name} is a {master}, which no LEF has")
    w, h = macros[master].size
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x, y = int(x) / dbu, int(y) / dbu
    cells[name] = (macros[master], db.DBox(x, y, x + w, y + h))
declared = int(re.match(r"COMPONENTS (\d+)", components).group(1))
if len(cells) != declared:
    fail(f"{len(cells)} of {declared} components are placed in {def_file}")
missing = [root for root in ROOTS if root not in cells]
if missing:
    fail(f"no hub root {missing[0]} in {def_file}")

keepouts = [db.DBox(*(int(value) / dbu for value in match.groups())) for match in
            re.finditer(r"- PLACEMENT .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                        section("BLOCKAGES"))]
regions = {match.group(1): db.DBox(*(int(value) / dbu for value in match.groups()[1:])) for match in
           re.finditer(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("REGIONS"), re.M)}
ports = {}
for statement in section("PINS").split(";"):
    match = re.search(r"- (\S+) \+ NET .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement, re.S)
    if match:
        ports[match.group(1)] = db.DPoint(int(match.group(2)) / dbu, int(match.group(3)) / dbu)


# connectivity
clock_nets = set()
pin_net = {}
driver = {}
for statement in section("NETS").split(";"):
    match = re.match(r"\s*- (\S+)", statement)
    if not match:
        continue
    net = match.group(1)
    terms = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", statement)[0])
    if re.search(r"\+ USE CLOCK", statement):
        clock_nets.add(net)
    for inst, pin in terms:
        if inst == "PIN":
            driver.setdefault(net, (inst, pin))
            continue
        pin_net[inst, pin] = net
        if cells[inst][0].pins.get(pin) == "OUTPUT":
            driver[net] = (inst, pin)

# Each clock pin is traced back through buffers, inverters and clock gates to
# a hub root. A trace that ends anywhere else (a clock port or hub logic) is a
# hub clock. Every cell passed on the way belongs to that tree.
tree = {}
tree_parent = {}
net_domain = {}


def trace(net):
    path = []
    domain = HUB
    while net is not None:
        if net in net_domain:
            domain = net_domain[net]
            break
        source = driver.get(net)
        if source is None or source[0] == "PIN":
            break
        inst = source[0]
        if inst in ROOTS:
            domain = ROOTS[inst]
            break
        macro = cells[inst][0]
        if not macro.passes or inst.startswith(HUB_PREFIX):
            break
        path.append((net, inst))
        net = pin_net.get((inst, macro.passes[0]))
    if net is not None:
        net_domain[net] = domain
    for step_net, inst in path:
        net_domain[step_net] = domain
        tree[inst] = domain
        tree_parent[inst] = driver.get(pin_net.get((inst, cells[inst][0].passes[0])))
    return domain


# Registers and macros are traced from their clock pins, the hub's cells from
# every input on a clock net, which also finds the trees that feed the hub.
registers = {}
macro_clocks = {}
for name, (macro, box) in cells.items():
    hub = name.startswith(HUB_PREFIX)
    for pin, direction in macro.pins.items():
        net = pin_net.get((name, pin))
        if direction != "INPUT" or net is None:
            continue
        if hub:
            if net in clock_nets:
                trace(net)
        elif not macro.passes and CLOCK_PINS.match(pin):
            if macro.block:
                macro_clocks.setdefault(name, {})[pin] = trace(net)
            else:
                registers[name] = trace(net)

# Logic takes the domain of the nearest register it feeds, found in one
# breadth-first search backwards from every register and macro input.
logic = {}
frontier = []
for name, (macro, box) in cells.items():
    clocks = macro_clocks.get(name)
    domain = registers.get(name)
    if domain is None and clocks is None:
        continue
    for pin, direction in macro.pins.items():
        if direction != "INPUT" or (name, pin) not in pin_net or CLOCK_PINS.match(pin):
            continue
        if clocks:
            prefix = pin.split("_")[0] + "_"
            domain = next((d for p, d in clocks.items() if p.startswith(prefix)), None)
        if domain:
            frontier.append((pin_net[name, pin], domain))
while frontier:
    following = []
    for net, domain in frontier:
        source = driver.get(net)
        if source is None or source[0] == "PIN":
            continue
        inst = source[0]
        macro = cells[inst][0]
        if inst in logic or inst in registers or inst in tree or macro.block or inst.startswith(HUB_PREFIX):
            continue
        logic[inst] = domain
        following += [(pin_net[inst, pin], domain) for pin, direction in macro.pins.items()
                      if direction == "INPUT" and (inst, pin) in pin_net]
    frontier = following

counts = collections.Counter(registers.values())
print(f"picture: {len(cells)} cells, {len(registers)} registers, {len(tree)} tree cells, "
      f"{len(logic)} logic cells coloured")
hub_cells = [name for name in cells if name.startswith(HUB_PREFIX)]
for domain in DOMAINS:
    members = f"{len(hub_cells)} cells" if domain == HUB else f"{counts[domain]} registers"
    print(f"picture: {domain} {members}, {sum(1 for d in tree.values() if d == domain)} tree cells")
for name, clocks in sorted(macro_clocks.items()):
    print(f"picture: {name} " + " ".join(f"{pin}={domain}" for pin, domain in sorted(clocks.items())))
empty = [domain for domain in ROOTS.values() if not counts[domain]]
if empty:
    fail(f"no register traced to the {empty[0]} root")


# tree depth from the hub roots
def depth(inst):
    steps = 0
    while inst in tree:
        source = tree_parent.get(inst)
        inst = source[0] if source else None
        steps += 1
    return steps


depths = {inst: depth(inst) for inst in tree}


# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.cellview(view.create_layout(False)).layout()
layout.dbu = 0.001
top = layout.create_cell(design)
styles = []


def layer(fill, frame=None, dither=0, line=0, inset=True):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame, dither, line, inset))
    return top.shapes(index)


die_box = db.DBox(*die)
unit = die_box.height() / 40
font = db.TextGenerator.default_generator()


def centre(inst):
    return cells[inst][1].center()


def square(point, size):
    return db.DBox(point.x - size / 2, point.y - size / 2, point.x + size / 2, point.y + size / 2)


def label(string, x, y, height, anchor="centre", halo=True):
    region = font.text(string, layout.dbu, height)
    box = region.bbox()
    dx = round(x / layout.dbu) - (box.left if anchor == "left" else box.center().x)
    region.move(dx, round(y / layout.dbu) - box.center().y)
    text_layer.insert(region)
    if halo:
        halo_layer.insert(region.sized(round(height * 0.2 / layout.dbu)))
    return (region.bbox().right + 1) * layout.dbu


# layers, lowest first
die_layer = layer(0xffffff, 0x555555, 0, 2)
keepout_layer = layer(0xc8c8c8, 0x777777, 5, 1)
grey_layer = layer(GREY)
logic_layers = {domain: layer(COLOURS[domain][0]) for domain in DOMAINS}
register_layers = {domain: layer(COLOURS[domain][1]) for domain in DOMAINS}
macro_layer = layer(0xe6e6e6, 0x666666, 0, 1)
hub_region_layer = layer(0xffffff, COLOURS[HUB][1], 1, 2)
hub_layer = layer(COLOURS[HUB][1])
wire_layers = {domain: layer(COLOURS[domain][2], inset=False) for domain in DOMAINS}
leaf_layers = {domain: layer(COLOURS[domain][2], inset=False) for domain in DOMAINS}
buffer_layers = {domain: layer(COLOURS[domain][2], 0xffffff, 0, 1, inset=False) for domain in DOMAINS}
spare_layer = layer(SPARE_COLOUR, 0xffffff, 0, 1)
halo_layer = layer(0xffffff, inset=False)
text_layer = layer(0x111111, inset=False)

# floor and cells
die_layer.insert(die_box)
for box in keepouts:
    keepout_layer.insert(box)
for box in regions.values():
    hub_region_layer.insert(box)
# Spare clusters are drawn as one dark box each, a little enlarged, so that
# they show at the README's size.
spare_clusters = {}
for name, (macro, box) in cells.items():
    if name.startswith(SPARE_PREFIX):
        cluster = name.rsplit("_", 1)[0]
        spare_clusters[cluster] = spare_clusters.get(cluster, db.DBox()) + box
for name, (macro, box) in cells.items():
    if name.startswith(SPARE_PREFIX):
        continue
    if macro.block:
        macro_layer.insert(box)
    elif name.startswith(HUB_PREFIX):
        hub_layer.insert(box)
    elif name in registers:
        register_layers[registers[name]].insert(box)
    elif name in logic:
        logic_layers[logic[name]].insert(box)
    elif name not in tree:
        grey_layer.insert(box)

for box in spare_clusters.values():
    spare_layer.insert(box.enlarged(unit * 0.3, unit * 0.3))

# Every tree cell is marked, and wires are drawn from the roots down to the
# given level. The hub's own trees are drawn whole, from the clock pins.
wire = unit / 8
wires = []
marks = []
tree_ports = set()
for inst, domain in tree.items():
    here = centre(inst)
    upper = depths[inst] <= levels and domain != HUB
    side = unit / 2.5 if upper else unit / 5
    marks.append(((buffer_layers if upper else leaf_layers)[domain], here, side))
    marks[-1][0].insert(square(here, side))
    source = tree_parent.get(inst)
    if source is None or not (upper or domain == HUB):
        continue
    if source[0] == "PIN":
        tree_ports.add(source[1])
        start = ports.get(source[1])
    else:
        start = centre(source[0])
    if start is not None:
        thickness = wire * 1.6 if depths[inst] <= 2 and domain != HUB else wire
        path = db.DPath([start, db.DPoint(here.x, start.y), here], thickness, thickness / 2, thickness / 2)
        wire_layers[domain].insert(path)
        wires.append((domain, path))

# labels on the die
for name, (macro, box) in cells.items():
    if macro.block:
        parts = name.split(".")
        title = parts[-2] if len(parts) > 1 else parts[-1]
        label(re.sub(r"^u_", "", title), box.center().x, box.center().y, unit * 1.1)
for box in keepouts:
    label("PLL keep-out", box.center().x, box.center().y, unit * 1.1)
for port in sorted(tree_ports):
    spot = ports.get(port)
    if spot is None:
        continue
    x = min(max(spot.x, die_box.left + unit * 2.5), die_box.right - unit * 2.5)
    y = min(max(spot.y + unit * 0.9, die_box.bottom + unit), die_box.top - unit)
    label(port, x, y, unit * 0.8)
hub_box = regions.get(HUB, db.DBox())
for name in hub_cells:
    hub_box += cells[name][1]
label("hub", hub_box.left - unit * 1.6, hub_box.top + unit * 0.2, unit * 0.8)

# legend
left = die_box.right + unit * 2
size = unit
row = unit * 2
y = die_box.top - unit * 0.6
stage = os.path.splitext(os.path.basename(def_file))[0]
right = label(f"{design}  {stage}", left, y, unit * 1.3, "left", False)
y -= row * 1.2
for domain in DOMAINS:
    logic_layers[domain].insert(db.DBox(left, y - size / 2, left + size, y + size / 2))
    register_layers[domain].insert(db.DBox(left + size * 1.2, y - size / 2, left + size * 2.2, y + size / 2))
    buffer_layers[domain].insert(square(db.DPoint(left + size * 3.0, y), unit / 2.5))
    sample = db.DPath([db.DPoint(left + size * 3.5, y), db.DPoint(left + size * 4.3, y)], wire)
    wire_layers[domain].insert(sample)
    if domain == HUB:
        entry = f"clock hub, {len(hub_cells)} cells"
    else:
        entry = f"{domain}, {counts[domain]} registers"
    right = max(right, label(entry, left + size * 4.7, y, unit, "left", False))
    y -= row
if spare_clusters:
    spare_layer.insert(db.DBox(left, y - size / 2, left + size * 2.2, y + size / 2))
    right = max(right, label(f"spare cells, {len(spare_clusters)} clusters", left + size * 4.7, y, unit, "left", False))
    y -= row
y -= row * 0.2
notes = [
    "light: logic feeding a register",
    "solid: registers, hub cells",
    "squares: clock tree cells",
    f"lines: levels 1 to {levels}, pin trees",
]
mappings = {tuple(sorted(clocks.items())) for clocks in macro_clocks.values()}
if len(mappings) == 1:
    notes.append("SRAM: " + ", ".join(f"{pin.split('_')[0]} {domain}" for pin, domain in mappings.pop()))
for note in notes:
    right = max(right, label(note, left, y, unit * 0.9, "left", False))
    y -= row * 0.7

# Magnified hub. The cells are scaled, the tree is drawn again at its normal
# size so that it does not cover the hub, and without the pin trees, whose
# delay chains would.
window = hub_box.enlarged(unit * 0.6, unit * 0.6)
scale = (right - left) / window.width()
y -= row * 0.4
label(f"clock hub, {scale:.1f}x", left, y, unit, "left", False)
y -= row * 0.6
move = db.DCplxTrans(scale, 0, False, left - window.left * scale, y - window.top * scale)
frame = window.transformed(move)
window_dbu = window.to_itype(layout.dbu)
for index, *style, inset in styles:
    if not inset:
        continue
    shapes = db.Region(top.begin_shapes_rec_overlapping(index, window_dbu)) & db.Region(window_dbu)
    top.shapes(index).insert(shapes.transformed(move.to_itrans(layout.dbu)))
for domain, path in wires:
    if domain == HUB:
        continue
    moved = path.transformed(move)
    moved.width = path.width
    moved.bgn_ext = moved.end_ext = path.width / 2
    clipped = db.Region(moved.to_itype(layout.dbu)) & db.Region(frame.to_itype(layout.dbu))
    wire_layers[domain].insert(clipped)
for shapes, here, side in marks:
    if window.contains(here):
        shapes.insert(square(move * here, side))
die_layer.insert(frame)
canvas = (die_box + frame).enlarged(unit, unit)
canvas.right = max(canvas.right, right + unit)

# image
view.select_cell(top.cell_index(), 0)
view.clear_layers()
for index, fill, frame_colour, dither, line, inset in styles:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = fill
    node.frame_color = frame_colour
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
height = round(width * canvas.height() / canvas.width())
view.save_image_with_options(out, width, height, 0, 2, 0, canvas, False)
print(f"picture: {out} written, {width} x {height} pixels")
