#!/usr/bin/env python3
# Run as: openroad -exit -no_init -python scripts/check_targets.py --odb LEVEL DATABASE ... (see the Makefile)
import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

import odb

# TARGETS
# Skew, and insertion where no limit is given, have no target in the plan.
# They are printed for the record and fail only when they cannot be measured.
SLVT_SHARE = 0.35
GATED_SHARE = 0.85
INSERTION_PS = {("qsr_slice", "core_clk", "slow"): 250.0}
GATE_SLACK_PS = 0.0

# Taps, fill, decap and antenna diodes carry no logic, and the kit has them in
# every flavour, so counting them would let the free area decide the share
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
TREE_CELLS = ("BUF", "INV", "HB")
LATCHES = ("DHL", "DLL")

HERE = Path(__file__).resolve().parent


class Report:
    def __init__(self):
        self.failures = []

    def line(self, name, measured, limit, ok, note=""):
        print(f"{name:40s} {measured:>12s} {limit:>8s} {'PASS' if ok else 'FAIL'}" + (f"  {note}" if note else ""))
        if not ok:
            self.failures.append(name)

    def fail(self, name, reason):
        self.line(name, "-", "-", False, reason)


def pairs(values, what):
    found = {}
    for key, value in values or []:
        if key in found:
            sys.exit(f"check_targets: {what} {key} is given twice")
        found[key] = value
    return found


# NETLIST COUNTS
def is_flop(master):
    name = master.getName()
    return master.isSequential() and not name.startswith("ICG") and not name.startswith(LATCHES)


def count_level(report, level, path):
    db = odb.dbDatabase.create()
    if not Path(path).is_file() or odb.read_db(db, path) is None:
        report.fail(f"slvt_share/{level}", f"cannot read {path}")
        report.fail(f"gated_flops/{level}", f"cannot read {path}")
        return
    block = db.getChip().getBlock()

    cells = [inst for inst in block.getInsts()
             if inst.getMaster().isCore() and not inst.getMaster().getType().startswith(PHYSICAL_ONLY)]
    physical = sum(1 for inst in block.getInsts() if inst.getMaster().getType().startswith(PHYSICAL_ONLY))
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    if cells:
        share = slvt / len(cells)
        report.line(f"slvt_share/{level}", f"{100 * share:.1f}%", f"{100 * SLVT_SHARE:.0f}%", share <= SLVT_SHARE,
                    f"{slvt} of {len(cells)} standard cells; {physical} taps, fill and decap left out")
    else:
        report.fail(f"slvt_share/{level}", "no standard cell in the database")

    # A flop is gated when its clock pin hangs below a clock gate's output,
    # through the buffers and inverters of the tree
    flops = {inst.getName() for inst in cells if is_flop(inst.getMaster())}
    latches = sum(1 for inst in cells if inst.getMaster().getName().startswith(LATCHES))
    gates = [inst for inst in cells if inst.getMaster().getName().startswith("ICG")]
    gated = set()
    no_clock = []
    for gate in gates:
        output = gate.findITerm("GCLK")
        pending = [output.getNet()] if output is not None and output.getNet() is not None else []
        seen = set()
        while pending:
            net = pending.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getName() in flops and iterm.getMTerm().getName() == "CLK":
                    gated.add(inst.getName())
                elif inst.getMaster().getName().startswith(TREE_CELLS):
                    pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
    for name in flops:
        if block.findInst(name).findITerm("CLK") is None:
            no_clock.append(name)
    if no_clock:
        report.fail(f"gated_flops/{level}", f"{len(no_clock)} flops have no CLK pin, such as {no_clock[:3]}")
    elif flops:
        share = len(gated) / len(flops)
        report.line(f"gated_flops/{level}", f"{100 * share:.1f}%", f"{100 * GATED_SHARE:.0f}%", share >= GATED_SHARE,
                    f"{len(gated)} of {len(flops)} flops below {len(gates)} gates; {latches} latches left out")
    else:
        report.fail(f"gated_flops/{level}", "no flop in the database")


# CLOCKS
# One OpenROAD session for each level and corner, run side by side
def clock_session(level, corner, args, libs, spefs, sdcs):
    tag = f"{level}/{corner}"
    spef = spefs.get(f"{level}:{corner}")
    missing = [what for what, value in (("--spef", spef), ("--sdc", sdcs.get(level))) if value is None]
    files = [path for path in [args.odb_paths[level], sdcs.get(level), spef] if path] + libs
    missing += [path for path in files if not Path(path).is_file()]
    if missing:
        return {"tag": tag, "level": level, "corner": corner, "missing": missing}
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    environment = dict(os.environ, PLATFORM_DIR=platform, CLOCKS_LIBS=" ".join(libs), CLOCKS_ODB=args.odb_paths[level],
                       CLOCKS_SDC=sdcs[level], CLOCKS_SPEF=spef)
    log = Path(args.log_dir) / f"clocks_{level}_{corner}.log"
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), str(HERE / "check_clocks.tcl")]
    return {"tag": tag, "level": level, "corner": corner, "log": log, "command": command, "environment": environment}


def run_sessions(sessions, parallel, timeout):
    waiting = [session for session in sessions if "command" in session]
    running = []
    while waiting or running:
        while waiting and len(running) < parallel:
            session = waiting.pop(0)
            session["stream"] = open(session["log"], "w")
            session["started"] = time.monotonic()
            session["process"] = subprocess.Popen(session["command"], env=session["environment"], stdout=session["stream"],
                                                  stderr=subprocess.STDOUT)
            running.append(session)
        time.sleep(2)
        for session in list(running):
            process = session["process"]
            elapsed = time.monotonic() - session["started"]
            if process.poll() is None and elapsed > timeout:
                process.kill()
                process.wait()
                session["timed_out"] = True
            if process.poll() is not None:
                session["stream"].close()
                session["seconds"] = elapsed
                running.remove(session)
                print(f"clock session {session['tag']} ended after {elapsed / 60:.1f} min", flush=True)


def clock_results(report, session):
    tag, level, corner = session["tag"], session["level"], session["corner"]
    if "missing" in session:
        report.fail(f"clock_insertion/{tag}", f"missing {', '.join(session['missing'][:3])}")
        return
    log = session["log"]
    if session.get("timed_out"):
        report.fail(f"clock_insertion/{tag}", f"no result within {session['seconds']:.0f} s, see {log}")
        return
    output = log.read_text() if log.is_file() else ""
    code = session["process"].returncode
    clocks = re.findall(r"^CLOCK (\S+) flops (\d+)(?: min (\S+) mean (\S+) max (\S+))?$", output, re.M)
    gates = re.search(r"^GATES (\d+) setup (\S+)$", output, re.M)
    if code != 0 or not clocks or gates is None or re.search(r"^\[ERROR", output, re.M):
        report.fail(f"clock_insertion/{tag}", f"the timing session failed, see {log}")
        return
    annotation = re.search(r"^PARASITICS unannotated (\d+) partially (\d+)$", output, re.M)
    if annotation is None:
        report.fail(f"parasitics/{tag}", f"no annotation count in {log}")
    elif int(annotation.group(1)) or int(annotation.group(2)):
        report.fail(f"parasitics/{tag}", f"{annotation.group(1)} loaded drivers have no parasitics "
                    f"and {annotation.group(2)} have them for some loads only")

    for name, count, low, mean, high in clocks:
        if int(count) == 0:
            report.fail(f"clock_insertion/{level}/{name}/{corner}", "the clock reaches no flop")
            continue
        limit = INSERTION_PS.get((level, name, corner))
        report.line(f"clock_insertion/{level}/{name}/{corner}", f"{float(high):.1f}ps",
                    f"{limit:.0f}ps" if limit is not None else "-", limit is None or float(high) <= limit,
                    f"mean {float(mean):.1f} ps over {count} flops")
        report.line(f"clock_skew/{level}/{name}/{corner}", f"{float(high) - float(low):.1f}ps", "-", True,
                    f"from {float(low):.1f} ps")

    # DR-11: the slice's root gate must open in time with the tree built
    if corner == "slow" and int(gates.group(1)):
        slack = gates.group(2)
        if slack == "none":
            report.fail(f"gate_enable_setup/{tag}", "no timed path ends at a gate enable")
        else:
            report.line(f"gate_enable_setup/{tag}", f"{float(slack):.1f}ps", f"{GATE_SLACK_PS:.0f}ps",
                        float(slack) >= GATE_SLACK_PS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", nargs=2, action="append", metavar=("LEVEL", "DATABASE"), required=True)
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("LEVEL", "SDC"))
    parser.add_argument("--libs", nargs=2, action="append", metavar=("[LEVEL:]CORNER", "LIBERTY"),
                        help="Liberty files of a corner, for every level or for one")
    parser.add_argument("--spef", nargs=2, action="append", metavar=("LEVEL:CORNER", "SPEF"))
    parser.add_argument("--log-dir", default=".")
    parser.add_argument("--threads", type=int, default=2, help="threads of each timing session")
    parser.add_argument("--parallel", type=int, default=2, help="timing sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each timing session")
    args = parser.parse_args()
    args.odb_paths = pairs(args.odb, "--odb")
    sdcs = pairs(args.sdc, "--sdc")
    spefs = pairs(args.spef, "--spef")
    lib_lists = pairs(args.libs, "--libs")
    corners = [key for key in lib_lists if ":" not in key]
    Path(args.log_dir).mkdir(parents=True, exist_ok=True)
    report = Report()

    # The largest level's sessions start first
    sessions = []
    for level in reversed(list(args.odb_paths)):
        for corner in corners:
            libs = lib_lists[corner].split() + lib_lists.get(f"{level}:{corner}", "").split()
            sessions.append(clock_session(level, corner, args, libs, spefs, sdcs))
    runner = threading.Thread(target=run_sessions, args=(sessions, args.parallel, args.timeout))
    runner.start()

    for level, path in args.odb_paths.items():
        count_level(report, level, path)

    runner.join()
    if not corners:
        report.fail("clock_insertion", "no --libs CORNER given")
    for session in sorted(sessions, key=lambda session: (list(args.odb_paths).index(session["level"]), session["corner"] != "slow")):
        clock_results(report, session)

    print(f"check_targets: {len(report.failures)} failed" + (f" ({', '.join(report.failures)})" if report.failures else ""))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
