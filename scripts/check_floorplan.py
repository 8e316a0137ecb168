#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_floorplan.py --level LEVEL DATABASE
import argparse
import fnmatch
import re
import sys

import odb

# TARGETS
# utilisation: cells, taps and macros over the core (the top: over the core
# less the slices), as planned at the floorplan, with room for the port
# buffers, ties and repair that placement adds.
# pins: first pattern that matches a port gives its edge.
# macros: master pattern and the rule its placement must follow.
# pending: the key under which signoff/pending lists a utilisation that the
# level misses; with --pending, such a miss is reported as open, not failed.
TARGETS = {
    "qsr_slice": {
        "utilisation": 0.54,
        "pending": "slice_utilisation",
        "below": 0.02,
        "above": 0.06,
        "aspect": 1.5,
        "keep_out_um": 2.16,
        "pins": [("ctx_*", "south"), ("*", "north")],
        "ordered": ["ctx_*"],
        "macros": [("fake*", "pins_face_centre")],
        "chains": {"core_clk": 4},
        "max_layer": "M6",
        "max_supply_layer": "M6",
    },
    "qsr_top": {
        "utilisation": 0.52,
        "pending": "top_free_area_utilisation",
        "below": 0.02,
        "above": 0.06,
        "aspect": 0.5,
        "keep_out_um": 2.16,
        "pins": [("ctx*", "south"), ("m_axi_*", "north"), ("doorbell_*", "north"), ("completion_*", "north"),
                 ("core_*", "north"), ("apb_*", "west"), ("scan_*", "west"), ("test_mode", "west")],
        "ordered": ["m_axi_wdata*", "m_axi_rdata*"],
        # A register file on its side has its pins on its south edge, an
        # upright one toward the centre
        "macros": [("fakeregfile*", "pins_face_south_or_centre"), ("fake*", "pins_face_centre"), ("qsr_slice", "R0")],
        # Eight bit columns of 64 bits, two over each slice: the beat pins and
        # each staging lane's register file stand over their column
        "columns": {"bits": 64, "pins": ["m_axi_wdata*", "m_axi_rdata*"], "lanes": "fakeregfile_64x64"},
        "centre_pins": {"names": ["m_axi_*", "doorbell_*", "completion_*", "core_rst_n"],
                        "except": ["m_axi_wdata*", "m_axi_rdata*"], "span_um": 44.0},
        "clock_pin": "core_clk",
        "row": {"master": "qsr_slice", "count": 4, "max_channel_um": 12.0, "max_margin_um": 3.888, "max_south_um": 6.48},
        "channel_um": 12.0,
        "chains": {"core_clk": 4, "apb_clk": 1},
        "max_layer": "M7",
        "max_supply_layer": "M9",
    },
}

BUFFERS = ("BUF", "INV", "HB")


class Report:
    def __init__(self):
        self.failures = 0
        self.open = 0

    def item(self, ok, text, pending=None):
        if ok:
            print("pass  " + text)
        elif pending:
            print(f"open  {text} (listed in the pending file as {pending})")
            self.open += 1
        else:
            print("FAIL  " + text)
            self.failures += 1


def pending_keys(path):
    # First word of each line that is neither blank nor a comment
    keys = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(box, outer):
    return outer.xMin() <= box.xMin() and outer.yMin() <= box.yMin() and box.xMax() <= outer.xMax() and box.yMax() <= outer.yMax()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def edge_of(box, die):
    sides = []
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    return sides


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def layer_number(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def next_in_chain(net, visited_buffers):
    # Scan data may pass port buffers and hold buffers on its way to the next SI
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif master.startswith(BUFFERS) and inst.getName() not in visited_buffers:
                visited_buffers.add(inst.getName())
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--stage", choices=("global", "placed"), default="placed",
                        help="global: cells are not legalised yet, so keep-outs are held by the rows alone")
    parser.add_argument("--pending", help="pending file: a utilisation miss listed there is open, not failed")
    parser.add_argument("database")
    args = parser.parse_args()
    target = TARGETS[args.level]
    listed = pending_keys(args.pending) if args.pending else set()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None:
        sys.exit(f"check_floorplan: cannot read {args.database}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    report = Report()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if inst.getMaster().isCore()]

    # UTILISATION
    def area(inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / dbu / dbu

    core_area = core.dx() * core.dy() / dbu / dbu
    slices = [inst for inst in macros if inst.getMaster().getName() == "qsr_slice"]
    free_area = core_area - sum(area(inst) for inst in slices)
    used = sum(area(inst) for inst in cells) + sum(area(inst) for inst in macros if inst not in slices)
    utilisation = used / free_area
    low = target["utilisation"] - target["below"]
    high = target["utilisation"] + target["above"]
    report.item(low <= utilisation <= high,
                f"utilisation {100 * utilisation:.1f}% of {free_area:.0f} um2, target {100 * target['utilisation']:.0f}% "
                f"({100 * low:.0f} to {100 * high:.0f}% once placed)",
                pending=target["pending"] if target["pending"] in listed else None)
    aspect = core.dy() / core.dx()
    report.item(abs(aspect - target["aspect"]) <= 0.02 * target["aspect"],
                f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, height over width {aspect:.3f}, target {target['aspect']}")

    # PLACEMENT
    unplaced = [inst.getName() for inst in insts if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")]
    report.item(not unplaced, f"{len(insts)} instances placed" + (f", not {unplaced[:5]}" if unplaced else ""))

    # MACROS
    keep_out = int(round(target["keep_out_um"] * dbu))
    centre_x = (die.xMin() + die.xMax()) / 2
    for inst in macros:
        name = inst.getName()
        master = inst.getMaster().getName()
        box = rect(inst.getBBox())
        report.item(inside(box, core), f"{name} lies inside the core")
        rule = next((rule for pattern, rule in target["macros"] if fnmatch.fnmatch(master, pattern)), None)
        if rule in ("pins_face_centre", "pins_face_south_or_centre"):
            pins = [iterm.getBBox() for iterm in inst.getITerms()
                    if iterm.getMTerm().getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
            pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
            macro_x = (box.xMin() + box.xMax()) / 2
            toward = (pin_x - macro_x) * (centre_x - macro_x) > 0
            south = all(pin.yMin() <= box.yMin() + 1 for pin in pins)
            if rule == "pins_face_centre":
                report.item(toward, f"{name} ({master}, {inst.getOrient()}) has its pins toward the logic")
            else:
                lying = box.dx() > box.dy()
                report.item(south if lying else toward, f"{name} ({master}, {inst.getOrient()}) has its pins "
                            + ("on its south edge" if lying else "toward the centre") + ", toward the logic")
        elif rule is not None:
            report.item(inst.getOrient() == rule, f"{name} ({master}) is {inst.getOrient()}, planned {rule}")
        zone = odb.Rect(box.xMin() - keep_out + 1, box.yMin() - keep_out + 1, box.xMax() + keep_out - 1, box.yMax() + keep_out - 1)
        rows = [row.getName() for row in block.getRows() if overlaps(rect(row.getBBox()), zone)]
        report.item(not rows, f"{name} keeps {target['keep_out_um']} um free of rows"
                    + (f", not {len(rows)} such as {rows[:3]}" if rows else ""))
        if args.stage == "placed":
            intruders = [cell.getName() for cell in cells if overlaps(rect(cell.getBBox()), zone)]
            report.item(not intruders, f"{name} keeps {target['keep_out_um']} um free of cells"
                        + (f", not {len(intruders)} such as {intruders[:3]}" if intruders else ""))

    # CHANNELS
    # The slices stand in one row, so each channel is the gap between the
    # outlines of two neighbours
    if "channel_um" in target:
        row = sorted((rect(inst.getBBox()) for inst in slices), key=lambda box: box.xMin())
        gaps = [(right.xMin() - left.xMax()) / dbu for left, right in zip(row, row[1:])]
        report.item(len(row) > 1 and all(0 <= gap <= target["channel_um"] for gap in gaps),
                    f"channels between {len(row)} slices " + ", ".join(f"{gap:.3f}" for gap in gaps)
                    + f" um, at most {target['channel_um']:.0f} um")

    # PINS
    wrong = []
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next(side for pattern, side in target["pins"] if fnmatch.fnmatch(name, pattern))
        boxes = [rect(box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes or not all(side in edge_of(box, die) for box in boxes):
            wrong.append(name)
        counts[side] = counts.get(side, 0) + 1
    report.item(not wrong, "pins on their edges (" + ", ".join(f"{n} {s}" for s, n in sorted(counts.items())) + ")"
                + (f", not {len(wrong)} such as {wrong[:5]}" if wrong else ""))

    # Ordered pins run west to east in name order, with bus bits by index
    for pattern in target.get("ordered", []):
        placed = []
        for bterm in block.getBTerms():
            boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
            if fnmatch.fnmatch(bterm.getName(), pattern) and boxes:
                placed.append((natural_key(bterm.getName()), boxes[0].xMin(), bterm.getName()))
        placed.sort()
        swapped = [placed[i][2] for i in range(1, len(placed)) if placed[i][1] <= placed[i - 1][1]]
        report.item(placed and not swapped, f"{len(placed)} {pattern} pins in order along their edge"
                    + (f", not {len(swapped)} such as {swapped[:3]}" if swapped else ""))

    # ROW OF SLICES
    # West to east in name order along the south edge, channels within the
    # specification's limit, and the core no wider than the row by more than
    # one 2.16 um core step and one 1.728 um origin period
    row = target.get("row")
    if row:
        members = sorted((inst for inst in macros if inst.getMaster().getName() == row["master"]),
                         key=lambda inst: natural_key(inst.getName()))
        boxes = [inst.getBBox() for inst in members]
        in_order = all(boxes[i].xMin() < boxes[i + 1].xMin() for i in range(len(boxes) - 1))
        report.item(len(members) == row["count"] and in_order,
                    f"{len(members)} of {row['count']} {row['master']} in name order from west to east")
        if len(members) == row["count"] and in_order:
            channels = [(boxes[i + 1].xMin() - boxes[i].xMax()) / dbu for i in range(len(boxes) - 1)]
            report.item(all(0 <= channel <= row["max_channel_um"] for channel in channels),
                        "channels " + ", ".join(f"{channel:.3f}" for channel in channels)
                        + f" um, at most {row['max_channel_um']:g}")
            margin = (core.dx() - (boxes[-1].xMax() - boxes[0].xMin())) / dbu
            report.item(margin <= row["max_margin_um"],
                        f"core {core.dx() / dbu:.2f} um wide, {margin:.3f} um wider than the row of slices "
                        f"(at most {row['max_margin_um']:g})")
            south = max(box.yMin() for box in boxes) - core.yMin()
            report.item(south <= row["max_south_um"] * dbu,
                        f"row of slices {south / dbu:.2f} um above the core's south edge (at most {row['max_south_um']:g})")

    # BIT COLUMNS
    # Column c is the west half (c even) or east half (c odd) of slice c / 2
    columns = target.get("columns")
    if columns and row and len(members) == row["count"]:
        spans = []
        for box in boxes:
            middle = (box.xMin() + box.xMax()) // 2
            spans += [(box.xMin(), middle), (middle, box.xMax())]
        stray = []
        for bterm in block.getBTerms():
            name = bterm.getName()
            if not any(fnmatch.fnmatch(name, pattern) for pattern in columns["pins"]):
                continue
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            west, east = spans[bit // columns["bits"]]
            pin_boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
            if not pin_boxes or not all(west <= (box.xMin() + box.xMax()) // 2 <= east for box in pin_boxes):
                stray.append(name)
        report.item(not stray, f"beat pins over their bit columns" + (f", not {len(stray)} such as {stray[:3]}" if stray else ""))
        for inst in macros:
            if inst.getMaster().getName() != columns["lanes"]:
                continue
            lane = re.search(r"\\?\[(\d+)\\?\]", inst.getName())
            box = inst.getBBox()
            if lane is None or int(lane.group(1)) >= len(spans):
                report.item(False, f"{inst.getName()} has no lane of a bit column")
                continue
            west, east = spans[int(lane.group(1))]
            middle = (box.xMin() + box.xMax()) // 2
            report.item(west <= middle <= east and box.yMax() >= core.yMax() - keep_out,
                        f"{inst.getName()} stands at the north edge of column {lane.group(1)} "
                        f"({west / dbu:.2f} to {east / dbu:.2f} um)")

    centre_pins = target.get("centre_pins")
    if centre_pins:
        half = centre_pins["span_um"] * dbu / 2
        outside = []
        for bterm in block.getBTerms():
            name = bterm.getName()
            if not any(fnmatch.fnmatch(name, pattern) for pattern in centre_pins["names"]):
                continue
            if any(fnmatch.fnmatch(name, pattern) for pattern in centre_pins["except"]):
                continue
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if abs((box.xMin() + box.xMax()) / 2 - centre_x) > half:
                        outside.append(name)
        report.item(not outside, f"AXI control, doorbell and completion pins within {centre_pins['span_um']:g} um "
                    "of the north edge's centre" + (f", not {len(outside)} such as {outside[:3]}" if outside else ""))
    clock_pin = target.get("clock_pin")
    if clock_pin:
        bterm = block.findBTerm(clock_pin)
        pin_boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()] if bterm else []
        off = [abs((box.xMin() + box.xMax()) / 2 - centre_x) / dbu for box in pin_boxes]
        report.item(bool(off) and max(off) <= 2.16, f"{clock_pin} within 2.16 um of the north edge's centre"
                    + (f", not {max(off):.2f} um from it" if off and max(off) > 2.16 else ""))

    # ROUTING LAYERS
    top = layer_number(tech, target["max_layer"])
    top_supply = layer_number(tech, target["max_supply_layer"])
    setting = block.getMaxRoutingLayer()
    report.item(0 < setting <= top, f"routing layers end at level {setting}, planned {target['max_layer']} ({top})")
    high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer().getRoutingLevel() > top]
    report.item(not high_pins, f"signal pins at or below {target['max_layer']}" + (f", not {high_pins[:5]}" if high_pins else ""))
    high_supply = {box.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
                   for wire in net.getSWires() for box in wire.getWires()
                   if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > top_supply}
    report.item(not high_supply, f"supply wires at or below {target['max_supply_layer']}"
                + (f", not on {sorted(high_supply)}" if high_supply else ""))

    # SCAN
    flops = {inst.getName() for inst in cells if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")}
    plain = [name for name in flops if not block.findInst(name).getMaster().getName().startswith("SDF")]
    report.item(not plain, f"{len(flops)} flops are scan flops" + (f", not {plain[:5]}" if plain else ""))
    chained = set()
    chain_count = 0
    for bterm in block.getBTerms():
        if not fnmatch.fnmatch(bterm.getName(), "scan_in*") or bterm.getNet() is None:
            continue
        visited = set()
        net = bterm.getNet()
        length = 0
        while True:
            found = next_in_chain(net, visited)
            flops_found = [inst for kind, inst in found if kind == "flop"]
            ports = [port for kind, port in found if kind == "port" and fnmatch.fnmatch(port.getName(), "scan_out*")]
            if len(flops_found) == 1:
                inst = flops_found[0]
                if inst.getName() in chained:
                    report.item(False, f"{inst.getName()} appears twice in the chains")
                    break
                chained.add(inst.getName())
                length += 1
                net = inst.findITerm("QN").getNet()
                continue
            if not flops_found and len(ports) == 1 and length:
                chain_count += 1
                print(f"      chain {bterm.getName()} to {ports[0].getName()}: {length} flops")
            elif length or flops_found:
                report.item(False, f"chain from {bterm.getName()} breaks after {length} flops")
            break
    planned = sum(target["chains"].values())
    report.item(chain_count == planned, f"{chain_count} scan chains, planned {planned}")
    report.item(chained == flops, f"{len(chained)} of {len(flops)} flops on a chain")

    # Scan ports join only scan pins: each scan_in reaches, through buffers,
    # only flops' SI pins and slices' scan_in pins, and each scan_out comes
    # only from a flop's or lockup latch's output or a slice's scan_out pin.
    # The top's functional constraints rest on this to make the slice chains'
    # paths false while scan_en is held low.
    def through_buffers(net, forward):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if (bterm.getIoType() == "OUTPUT") == forward:
                    found.append(("port", bterm.getName()))
            for iterm in current.getITerms():
                inst = iterm.getInst()
                wanted = iterm.isInputSignal() if forward else iterm.isOutputSignal()
                if not wanted:
                    continue
                if inst.getMaster().getName().startswith(BUFFERS):
                    for other in inst.getITerms():
                        turn = other.isOutputSignal() if forward else other.isInputSignal()
                        if turn and other.getNet() is not None:
                            pending.append(other.getNet())
                else:
                    found.append((inst.getMaster().getName(), iterm.getMTerm().getName()))
        return found

    strays = []
    scan_ports = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getNet() is None or not fnmatch.fnmatch(name, "scan_in*") and not fnmatch.fnmatch(name, "scan_out*"):
            continue
        scan_ports += 1
        forward = name.startswith("scan_in")
        for master, pin in through_buffers(bterm.getNet(), forward):
            if forward:
                ok = (master.startswith("SDF") and pin == "SI") or (master == "qsr_slice" and pin.startswith("scan_in"))
            else:
                ok = ((master.startswith("SDF") and pin in ("QN", "Q")) or (master.startswith("DLL") and pin == "Q")
                      or (master == "qsr_slice" and pin.startswith("scan_out")))
            if not ok:
                strays.append(f"{name} {'to' if forward else 'from'} {master}/{pin}")
    report.item(scan_ports and not strays, f"{scan_ports} scan ports join only scan pins"
                + (f", not {len(strays)} such as {strays[:3]}" if strays else ""))

    scan_en = block.findBTerm("scan_en")
    reached = set()
    if scan_en is not None and scan_en.getNet() is not None:
        pending = [scan_en.getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SE" and inst.getName() in flops:
                    reached.add(inst.getName())
                elif iterm.isInputSignal() and inst.getMaster().getName().startswith(BUFFERS) and inst.getName() not in seen:
                    seen.add(inst.getName())
                    pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
    report.item(reached == flops, f"scan_en reaches SE of {len(reached)} of {len(flops)} flops")

    print(f"check_floorplan {args.level}: {report.failures} failed, {report.open} open")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
