import argparse
import bisect
import collections
import re
import struct
import zlib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("netlist")
parser.add_argument("--picture")
parser.add_argument("--pairs")
parser.add_argument("--layers", default="M2,M3,M4,M5,M6")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
tech = database.getTech()
units = block.getDbUnitsPerMicron()

# SOURCE LINES OF NETS
# Yosys keeps a src attribute on many wires; its first file and line name the RTL statement
files = {"qsr_pack.sv": "u_pack", "qsr_quiesce.sv": "u_quiesce", "qsr_shadow.sv": "u_shadow",
         "qsr_ctx_bank.sv": "u_ctx_bank", "qsr_ram_128x64.sv": "u_ctx_bank",
         "qsr_desc_store.sv": "u_desc_store", "qsr_ram_256x64.sv": "u_desc_store", "qsr_slice.sv": "slice"}
source = {}
pending = None
with open(arguments.netlist) as stream:
    for line in stream:
        match = re.match(r'\s*\(\* src = "([^"]*)" \*\)', line)
        if match:
            pending = match.group(1).split("|")[0]
            continue
        match = re.match(r'\s*wire\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;', line)
        if match and pending:
            name = match.group(4).lstrip("\\")
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for index in range(min(high, low), max(high, low) + 1):
                    source[f"{name}[{index}]"] = pending
            else:
                source[name] = pending
        pending = None


def plain(name):
    return name.replace("\\", "")


def source_line(name):
    text = source.get(plain(name))
    if not text:
        return None
    match = re.match(r"rtl/([^:]+):(\d+)", text)
    return (match.group(1), int(match.group(2))) if match else None


def stem(name):
    return re.sub(r"\[\d+\]", "[]", plain(name))


# UNIT SEEDS
# Flops and named cells carry their instance path; other cells are labelled below
label = {}
for inst in block.getInsts():
    name = plain(inst.getName())
    master = inst.getMaster().getName()
    if inst.getMaster().isBlock():
        label[inst.getName()] = name.split(".")[0]
    elif "." in name and name.startswith("u_"):
        label[inst.getName()] = name.split(".")[0]
    elif re.match(r"(DFF|SDF|ASYNC)", master) and not name.startswith("_"):
        label[inst.getName()] = "slice"


def is_clock(net):
    if net.getSigType() == "CLOCK" or net.getName().startswith("clknet"):
        return True
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() in ("CLK", "GCLK") and iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("DFF", "SDF", "ICG")):
            return True
    return False


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


signal_nets = [net for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK")]
clock_nets = {net.getName() for net in signal_nets if is_clock(net)}

for net in signal_nets:
    name = plain(net.getName())
    source_of = source_line(net.getName())
    unit = None
    if "." in name and name.startswith("u_"):
        unit = name.split(".")[0]
    elif source_of and source_of[0] in files:
        unit = files[source_of[0]]
    cell = driver(net)
    if unit and cell is not None and cell.getName() not in label:
        label[cell.getName()] = unit

# LABEL SPREAD
# An unnamed cell takes the unit that most of its already labelled neighbours
# have, ring by ring from the seeds, across nets of up to 32 pins; clock,
# scan and supply nets do not join cells
neighbours = collections.defaultdict(set)
for net in signal_nets:
    if net.getName() in clock_nets:
        continue
    iterms = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() not in ("SI", "SE")]
    if len(iterms) > 32:
        continue
    names = [iterm.getInst().getName() for iterm in iterms]
    for first in names:
        for second in names:
            if first != second:
                neighbours[first].add(second)
seeds = len(label)
frontier = set(label)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in sorted(frontier):
        for other in sorted(neighbours[name]):
            if other not in label:
                votes[other][label[name]] += 1
    frontier = set()
    for name, counter in sorted(votes.items()):
        label[name] = counter.most_common(1)[0][0]
        frontier.add(name)
print(f"units: {seeds} seed cells, {len(label)} labelled of {len(block.getInsts())}")


def unit_of(inst):
    if inst.getMaster().getName().startswith(("TAPCELL", "TIE", "FILL")):
        return "other"
    return label.get(inst.getName(), "unlabelled")


# NET UNITS
# A net belongs to its driver's unit (a port net to its loads' unit); its kind
# says whether it stays in that unit, leaves it, or is a port or clock net
net_unit = {}
net_kind = {}
net_structure = {}
for net in signal_nets:
    cell = driver(net)
    loads = collections.Counter(unit_of(iterm.getInst()) for iterm in net.getITerms() if iterm.isInputSignal())
    if cell is not None:
        unit = unit_of(cell)
    elif loads:
        unit = loads.most_common(1)[0][0]
    else:
        unit = "unlabelled"
    if net.getName() in clock_nets:
        kind = "clock"
    elif net.getBTerms() and len(net.getBTerms()) > 0:
        kind = "port"
    elif set(loads) - {unit}:
        kind = "to " + "+".join(sorted(set(loads) - {unit}))
    else:
        kind = "internal"
    net_unit[net.getName()] = unit
    net_kind[net.getName()] = kind
    line = source_line(net.getName())
    if line:
        net_structure[net.getName()] = f"{line[0]}:{line[1]}"
    elif "." in plain(net.getName()):
        net_structure[net.getName()] = stem(net.getName())
    elif cell is not None and "." in plain(cell.getName()):
        net_structure[net.getName()] = "driver " + stem(cell.getName())
    else:
        net_structure[net.getName()] = f"unnamed ({unit})"

# CONES
# A net driven by logic is named after the nearest register, macro or port
# that it feeds, found ring by ring backwards from every such endpoint; a net
# driven by a register after that register
def register_stem(name):
    name = re.sub(r"\$.*$", "", plain(name))
    return re.sub(r"\[\d+\]", "[]", name)


def sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(("DFF", "SDF", "ICG", "ASYNC"))


cone = {}
for net in signal_nets:
    if net.getName() in clock_nets:
        continue
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and sequential(inst) and iterm.getMTerm().getName() not in ("CLK", "SE", "SI"):
            cone.setdefault(net.getName(), "cone of " + register_stem(inst.getName()))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            cone.setdefault(net.getName(), "cone of port " + register_stem(bterm.getName()))
frontier = list(cone)
while frontier:
    following = []
    for name in frontier:
        net = block.findNet(name)
        cell = driver(net)
        if cell is None or sequential(cell):
            continue
        for iterm in cell.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                other = iterm.getNet().getName()
                if other not in cone and other not in clock_nets:
                    cone[other] = cone[name]
                    following.append(other)
    frontier = following
# The nearest register or port upstream, ring by ring forward from every register output
origin = {}
for net in signal_nets:
    cell = driver(net)
    if net.getName() in clock_nets:
        continue
    if cell is not None and sequential(cell):
        origin[net.getName()] = register_stem(cell.getName())
    elif cell is None:
        origin[net.getName()] = "port " + register_stem(net.getName())
frontier = list(origin)
while frontier:
    following = []
    for name in frontier:
        net = block.findNet(name)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or sequential(inst):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    other = output.getNet().getName()
                    if other not in origin and other not in clock_nets:
                        origin[other] = origin[name]
                        following.append(other)
    frontier = following

for net in signal_nets:
    name = net.getName()
    cell = driver(net)
    if name in clock_nets:
        net_structure[name] = "clock"
    elif cell is not None and sequential(cell):
        net_structure[name] = "Q of " + register_stem(cell.getName())
    elif cell is None:
        net_structure[name] = "port " + register_stem(name)
    elif name in cone:
        net_structure[name] = cone[name]

# GCELL GRID
grid = block.getGCellGrid()
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
die = block.getDieArea()
layers = [tech.findLayer(name) for name in arguments.layers.split(",")]


def column(x):
    return max(0, bisect.bisect_right(grid_x, x) - 1)


def row(y):
    return max(0, bisect.bisect_right(grid_y, y) - 1)


overflow = {}
usage_total = {}
capacity_total = {}
for layer in layers:
    cells = {}
    used = capacity = 0.0
    for i in range(len(grid_x)):
        for j in range(len(grid_y)):
            c = grid.getCapacity(layer, i, j)
            u = grid.getUsage(layer, i, j)
            used += u
            capacity += c
            if u > c:
                cells[(i, j)] = u - c
    overflow[layer.getName()] = cells
    usage_total[layer.getName()] = used
    capacity_total[layer.getName()] = capacity

# EDGES USED BY EACH NET
# A guide that spans several gcells along its layer's direction uses one track
# across each gcell boundary it passes; single-gcell boxes are via landings
edge_nets = collections.defaultdict(list)
layer_usage_by_unit = collections.defaultdict(collections.Counter)
for net in signal_nets:
    name = net.getName()
    seen = set()
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        if layer not in overflow:
            continue
        box = guide.getBox()
        i0, i1 = column(box.xMin()), column(box.xMax() - 1)
        j0, j1 = row(box.yMin()), row(box.yMax() - 1)
        vertical = guide.getLayer().getDirection() == "VERTICAL"
        if vertical:
            spans = [(i, j) for i in range(i0, i1 + 1) for j in range(j0, j1)]
        else:
            spans = [(i, j) for i in range(i0, i1) for j in range(j0, j1 + 1)]
        for key in spans:
            if (layer, key) in seen:
                continue
            seen.add((layer, key))
            edge_nets[(layer, key)].append(name)
            layer_usage_by_unit[layer][net_unit[name]] += 1

# OVERFLOW SHARES
# Each overflowing gcell's overflow on a layer is shared equally among the nets that cross it there
share_unit = collections.defaultdict(collections.Counter)
share_kind = collections.defaultdict(collections.Counter)
share_structure = collections.defaultdict(collections.Counter)
share_path = collections.defaultdict(collections.Counter)
share_unit_structure = collections.defaultdict(collections.Counter)
crossing_unit = collections.defaultdict(collections.Counter)
hot = set()
for layer, cells in overflow.items():
    for key, amount in cells.items():
        hot.add(key)
        nets = edge_nets.get((layer, key), [])
        for name in nets:
            share = amount / len(nets)
            share_unit[layer][net_unit[name]] += share
            share_kind[layer][(net_unit[name], net_kind[name])] += share
            share_structure[layer][net_structure[name]] += share
            share_path[layer][(origin.get(name, "-"), net_structure[name])] += share
            share_unit_structure[layer][(net_unit[name], net_structure[name])] += share
            crossing_unit[layer][net_unit[name]] += 1

# CELLS IN OVERFLOWING GCELLS
cells_hot = collections.Counter()
area_hot = collections.Counter()
cells_all = collections.Counter()
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    unit = unit_of(inst)
    cells_all[unit] += 1
    key = (column((box.xMin() + box.xMax()) // 2), row((box.yMin() + box.yMax()) // 2))
    if key in hot:
        cells_hot[unit] += 1
        area_hot[unit] += box.getDX() * box.getDY() / units / units

# REPORT
print("\nlayer  overflow  gcells over  usage/capacity (odb, includes blockage)")
for layer in overflow:
    print(f"{layer}  {sum(overflow[layer].values()):8.0f}  {len(overflow[layer]):6d}  {100 * usage_total[layer] / max(1, capacity_total[layer]):5.1f}%")

unit_names = sorted(set(net_unit.values()) | set(cells_all), key=lambda name: -cells_all[name])
print("\nunit  cells  hot cells  hot area  " + "  ".join(f"{l}_ovf {l}_ovf% {l}_use%" for l in ("M3", "M5")))
for unit in unit_names:
    fields = [unit, str(cells_all[unit]), str(cells_hot[unit]), f"{area_hot[unit]:.0f}"]
    for layer in ("M3", "M5"):
        total = sum(share_unit[layer].values()) or 1
        use_total = sum(layer_usage_by_unit[layer].values()) or 1
        fields += [f"{share_unit[layer][unit]:.0f}", f"{100 * share_unit[layer][unit] / total:.1f}",
                   f"{100 * layer_usage_by_unit[layer][unit] / use_total:.1f}"]
    print("  ".join(fields))

for layer in ("M3", "M5"):
    total = sum(share_unit[layer].values()) or 1
    print(f"\n{layer} overflow by unit and kind of net")
    for (unit, kind), value in share_kind[layer].most_common(20):
        print(f"  {unit:14s} {kind:28s} {value:8.0f} {100 * value / total:5.1f}%")
    print(f"{layer} overflow by structure (RTL line, net or driver name)")
    for structure, value in share_structure[layer].most_common(25):
        print(f"  {structure:60s} {value:8.0f} {100 * value / total:5.1f}%")

print("\nM3 and M5 overflow by upstream register and downstream structure")
paths = share_path["M3"] + share_path["M5"]
total = sum(paths.values()) or 1
for (start, end), value in paths.most_common(30):
    print(f"  {start:50s} -> {end:55s} {value:7.0f} {100 * value / total:5.1f}%")
print("\nM3 and M5 overflow by unit of the net and structure")
pairs = share_unit_structure["M3"] + share_unit_structure["M5"]
for (unit, end), value in pairs.most_common(25):
    print(f"  {unit:14s} {end:60s} {value:7.0f} {100 * value / total:5.1f}%")
combined = share_unit["M3"] + share_unit["M5"]
print("\nM3 and M5 overflow together by unit")
for unit, value in combined.most_common():
    print(f"  {unit:14s} {value:7.0f} {100 * value / total:5.1f}%")

print("\noverflow of M3 and M5 by 10 um band of height (y from the die's south edge)")
bands = collections.Counter()
for layer in ("M3", "M5"):
    for (i, j), amount in overflow.get(layer, {}).items():
        bands[int(grid_y[j] / units // 10)] += amount
for band in sorted(bands):
    print(f"  {band * 10:4d} to {band * 10 + 10:4d} um  {bands[band]:7.0f}")
columns = collections.Counter()
for layer in ("M3", "M5"):
    for (i, j), amount in overflow.get(layer, {}).items():
        columns[int(grid_x[i] / units // 10)] += amount
print("overflow of M3 and M5 by 10 um band of width (x from the die's west edge)")
for band in sorted(columns):
    print(f"  {band * 10:4d} to {band * 10 + 10:4d} um  {columns[band]:7.0f}")

# PICTURE
# Cells pale in their unit's colour, macros grey, and every gcell with M3 or
# M5 overflow dotted over them in dark to bright red by its amount
if arguments.picture:
    scale = 4.0
    width = int(die.dx() / units * scale) + 1
    height = int(die.dy() / units * scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]
    colours = {"u_ctx_bank": (60, 180, 75), "u_desc_store": (0, 130, 200), "u_quiesce": (245, 130, 48),
               "u_shadow": (145, 30, 180), "u_pack": (230, 25, 75), "slice": (128, 128, 0),
               "u_root_gate": (0, 0, 0), "unlabelled": (200, 200, 200), "other": (235, 235, 235)}

    def fill(x_low, y_low, x_high, y_high, colour):
        for y in range(max(0, y_low), min(height, y_high + 1)):
            line = image[height - 1 - y]
            for x in range(max(0, x_low), min(width, x_high + 1)):
                line[x] = colour

    def pixel(value):
        return int(value / units * scale)

    def pale(colour):
        return tuple(int(255 - (255 - value) * 0.55) for value in colour)

    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            fill(pixel(box.xMin()), pixel(box.yMin()), pixel(box.xMax()), pixel(box.yMax()), (150, 150, 150))
            continue
        colour = pale(colours.get(unit_of(inst), (200, 200, 200)))
        fill(pixel(box.xMin()), pixel(box.yMin()), max(pixel(box.xMin()), pixel(box.xMax()) - 1),
             max(pixel(box.yMin()), pixel(box.yMax()) - 1), colour)
    amounts = collections.Counter()
    for layer in ("M3", "M5"):
        for key, amount in overflow.get(layer, {}).items():
            amounts[key] += amount
    peak = max(amounts.values()) if amounts else 1
    for (i, j), amount in amounts.items():
        x_high = grid_x[i + 1] if i + 1 < len(grid_x) else die.xMax()
        y_high = grid_y[j + 1] if j + 1 < len(grid_y) else die.yMax()
        level = min(1.0, amount / peak)
        colour = (int(90 + 165 * level), 0, 0)
        x0, y0 = pixel(grid_x[i]), pixel(grid_y[j])
        x1, y1 = pixel(x_high) - 1, pixel(y_high) - 1
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if (x + y) % 2 == 0:
                    fill(x, y, x, y, colour)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x = pixel((box.xMin() + box.xMax()) / 2)
                y = pixel((box.yMin() + box.yMax()) / 2)
                fill(x - 1, y - 1, x + 1, y + 1, (0, 0, 0))
    raw = b"".join(b"\x00" + bytes([value for colour in line for value in colour]) for line in image)

    def chunk(kind, data):
        body = struct.pack(">I", len(data)) + kind + data
        return body + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(arguments.picture, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print("picture:", arguments.picture, "peak overflow in one gcell", peak)

# PAIRS
if arguments.pairs:
    with open(arguments.pairs, "w") as stream:
        for (start, end), value in paths.most_common():
            stream.write(f"{start}\t{end}\t{value:.2f}\n")
