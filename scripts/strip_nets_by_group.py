import argparse
import collections
import re
import sys

import odb

FLOP_MASTERS = re.compile(r"^(SDF|DFF|DHL|DLL)")
AUTO_NET = re.compile(r"^(_\d+_|net\d+|split\d+|wire\d+|max_length\d+|rebuffer\d+|place\d+|.*_\d+_$)")


def group_of(name):
    """Name of a register, net or pin with its bit index folded into a column
    (512-bit beats) or dropped."""
    name = name.replace("\\", "").split("$")[0]
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if not match:
        return name
    base, bit = match.group(1), int(match.group(2))
    if re.search(r"(held_data|broadcast_data|merged|merged_data|broadcast|stage_data|skid_data|m_axi_wdata|"
                 r"m_axi_rdata|beat_data|save_data|staging_write_data|staging_read_data)$", base):
        if base.startswith("u_msix.") or base.endswith(("held_data", "broadcast_data", "merged", "stage_data",
                                                        "skid_data", "m_axi_wdata", "m_axi_rdata", "beat_data")):
            return "%s[col %d]" % (base, bit // 64)
    return base


def source_of(net, depth):
    """Names that drive a net, through buffers and inverters and then through
    up to depth levels of other logic."""
    found = collections.Counter()
    frontier = [net]
    seen = set()
    level = 0
    while frontier and level <= depth:
        following = []
        for current in frontier:
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            if not AUTO_NET.match(current.getName()):
                found["net " + group_of(current.getName())] += 1
                if level == 0:
                    return found
                continue
            for bterm in current.getBTerms():
                if bterm.getIoType() == "INPUT":
                    found["port " + group_of(bterm.getName())] += 1
            for iterm in current.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                mname = master.getName()
                if master.isBlock():
                    found["%s/%s" % (inst.getName(), group_of(iterm.getMTerm().getName()))] += 1
                elif FLOP_MASTERS.match(mname) or mname.startswith("ICG"):
                    found[("gate " if mname.startswith("ICG") else "") + group_of(inst.getName())] += 1
                else:
                    for other in inst.getITerms():
                        if other.isInputSignal() and other.getNet() is not None:
                            following.append(other.getNet())
        frontier = following[:400]
        level += 1
    return found


def sinks_of(net, depth):
    found = collections.Counter()
    frontier = [net]
    seen = set()
    level = 0
    while frontier and level <= depth:
        following = []
        for current in frontier:
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    found["port " + group_of(bterm.getName())] += 1
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                mname = master.getName()
                if master.isBlock():
                    found["%s/%s" % (inst.getName(), group_of(iterm.getMTerm().getName()))] += 1
                elif FLOP_MASTERS.match(mname) or mname.startswith("ICG"):
                    pin = iterm.getMTerm().getName()
                    if pin in ("SI", "SE"):
                        continue
                    found[("gate " if mname.startswith("ICG") else "") + group_of(inst.getName())] += 1
                else:
                    for other in inst.getITerms():
                        if other.isOutputSignal() and other.getNet() is not None:
                            following.append(other.getNet())
        frontier = following[:400]
        level += 1
    return found


PASS = re.compile(r"^(BUF|HB|INV)")

# Categories in order of precedence, matched on "source -> destination"
CATEGORIES = [
    ("CRC partial inputs", r"->.*u_crc\.g_column"),
    ("CRC fold and check", r"u_crc\."),
    ("MSI-X", r"u_msix\.|msix"),
    ("records", r"record_route|slice_doorbell|slice_completion|doorbell|completion"),
    ("AXI W path (staging read to stage, skid, wdata)", r"->.*u_axi_master\.(stage_data|skid_data|m_axi_wdata)|u_axi_master\.(stage_data|skid_data)"),
    ("AXI R beat register to the merge columns", r"u_axi_master\.beat_data|m_axi_rdata"),
    ("restore broadcast (staging read to slice stage)", r"(g_column\[\d\]\.broadcast|read_data).*->.*broadcast_data|->.*restore_data"),
    ("save: slice stage or pair to column register", r"(held_data|broadcast_data|g_pair).*->.*merged_data"),
    ("save: slot select to column register", r"u_merge\.(record_slice|body_position|phase|read_entry|beats_of_slice).*->.*merged_data"),
    ("save: lane pins to slice stage", r"save_data.*->.*(held_data|broadcast_data)"),
    ("staging write (column register to file)", r"merged_data.*->.*(regfile|wd_in|write_data)|staging_write"),
    ("sequencer and AXI address", r"u_seq\.|u_axi_master\.(aw|ar|m_axi_a)"),
    ("APB", r"u_apb_regs"),
]


def root_of(net):
    """Net ahead of the buffers and inverters that drive this one."""
    while True:
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None or not PASS.match(driver.getInst().getMaster().getName()):
            return net
        inputs = [other.getNet() for other in driver.getInst().getITerms() if other.isInputSignal() and other.getNet() is not None]
        if not inputs:
            return net
        net = inputs[0]


def leaves_of(net):
    count = 0
    frontier = [net]
    while frontier:
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if PASS.match(inst.getMaster().getName()):
                    following += [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet() is not None]
                elif iterm.getMTerm().getName() not in ("SI", "SE"):
                    count += 1
            count += sum(1 for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        frontier = following
    return count


def main():
    parser = argparse.ArgumentParser(description="Nets across vertical lines of the top's strip, by the registers "
                                                 "and pins that drive them and that they reach")
    parser.add_argument("database")
    parser.add_argument("--line", type=float, action="append", help="x of a line in um (default: core centre)")
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--rows", type=int, default=40)
    parser.add_argument("--control-fanout", type=int, default=24)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None:
        sys.exit("cannot read " + args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "qsr_slice"]
    strip_bottom = max(inst.getBBox().yMax() for inst in slices)
    lines = [round(x * dbu) for x in args.line] if args.line else [(core.xMin() + core.xMax()) // 2]

    for line in lines:
        by_source = collections.Counter()
        by_pair = collections.Counter()
        scan_only = 0
        by_control = collections.Counter()
        by_other = collections.Counter()
        total = 0
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            points = []
            top = 0
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if inst.getMaster().isBlock():
                    ok, x, y = iterm.getAvgXY()
                    if not ok:
                        continue
                else:
                    box = inst.getBBox()
                    x = (box.xMin() + box.xMax()) // 2
                    y = (box.yMin() + box.yMax()) // 2
                scan = iterm.getMTerm().getName() in ("SI", "SE")
                points.append((x, scan))
                top = max(top, y)
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    box = bpin.getBBox()
                    points.append(((box.xMin() + box.xMax()) // 2, False))
                    top = max(top, box.yMax())
            if len(points) < 2 or top < strip_bottom:
                continue
            xs = [x for x, _ in points]
            if not (min(xs) <= line < max(xs)):
                continue
            total += 1
            functional = [x for x, scan in points if not scan]
            if len(functional) < 2 or not (min(functional) <= line < max(functional)):
                by_source["scan chain or scan enable"] += 1
                by_pair[("scan chain or scan enable", "")] += 1
                scan_only += 1
                continue
            root = root_of(net)
            sources = source_of(root, args.depth)
            source = ", ".join(name for name, _ in sources.most_common(2)) or "(none)"
            fanout = leaves_of(root)
            if any(name.startswith("gate ") for name in sources) and fanout >= 8 and re.search(r"clk|clock", root.getName() + source):
                category = "gated clock nets"
            elif fanout >= args.control_fanout:
                category = "controls of %d or more registers (select, enable, zero fill)" % args.control_fanout
            else:
                sinks = sinks_of(net, args.depth)
                sink = ", ".join(name for name, _ in sinks.most_common(2)) or "(none)"
                text = source + " -> " + sink
                category = next((name for name, pattern in CATEGORIES if re.search(pattern, text)), "other")
                by_pair[(source, sink)] += 1
                if category == "other":
                    by_other[text] += 1
            if category.startswith("controls"):
                by_control[source] += 1
            by_source[category] += 1
        print("line x = %.2f um: %d nets (scan only %d)" % (line / dbu, total, scan_only))
        print("\nby group")
        for name, count in by_source.most_common(args.rows):
            print("%6d  %s" % (count, name))
        print("\ncontrols by source")
        for name, count in by_control.most_common(args.rows):
            print("%6d  %s" % (count, name))
        print("\nother")
        for name, count in by_other.most_common(args.rows):
            print("%6d  %s" % (count, name))
        print("\ndata nets by source and destination")
        for (source, sink), count in by_pair.most_common(args.rows):
            print("%6d  %s  ->  %s" % (count, source, sink))
        print()


main()
