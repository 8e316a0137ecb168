#!/usr/bin/env python3
# Run as: scripts/ir_estimate.py sources CONFIG OUT_DIR, then scripts/ir_estimate.py report OUT_DIR NET
import csv
import os
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
VOLTS = 0.7                     # typical corner, which the sign-off's power and drop use
SQUARE = float(os.environ.get("IR_SQUARE_UM", 2.0))   # um, the M9 straps' width
BIN = 20.0                      # um, squares of the drop map


def fail(message):
    print(f"IR ESTIMATE FAIL: {message}")
    sys.exit(1)


def read_config(path):
    # An included file adds its tables, as in the sign-off's own reading
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    power = dict(config.get("power", {}))
    include = config.get("include")
    if include:
        with open(ROOT / include, "rb") as handle:
            for key, value in tomllib.load(handle).get("power", {}).items():
                if isinstance(value, dict) and isinstance(power.get(key), dict):
                    power[key] = {**value, **power[key]}
                else:
                    power.setdefault(key, value)
    return power


def block_power():
    # A hardened block counts with its own run's power, as recorded
    figures = {}
    with open(ROOT / "runs/signoff.csv") as handle:
        for row in csv.reader(handle):
            if len(row) >= 3 and row[1] == "power_mw":
                figures[row[0]] = float(row[2])
    return figures


def sources(config_path, out_dir):
    power = read_config(config_path)
    points = power.get("sources", {})
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    # PSM takes a square around each point, on the net's top layer. Each
    # square is as wide as a strap, so that a point covers the strap under
    # the pad and no neighbour of the other net.
    for net, volts in (("VDD", VOLTS), ("VSS", 0.0)):
        listed = points.get(net, [])
        if not listed:
            fail(f"{config_path} gives no power.sources.{net}")
        layers = {point[0] for point in listed}
        if len(layers) != 1:
            fail(f"power.sources.{net} spans layers {sorted(layers)}, and a PSM source file holds one")
        with open(out / f"{net}.vsrc", "w") as handle:
            for _, x, y in listed:
                handle.write(f"{x:.3f},{y:.3f},{SQUARE:.3f},{volts}\n")
        print(f"{net}: {len(listed)} source points on {layers.pop()}, {SQUARE:g} um squares")

    macros = power.get("macro_mw", {})
    blocks = block_power()
    with open(out / "power.tcl", "w") as handle:
        handle.write(f"set volts {VOLTS}\n")
        handle.write("set macro_mw [dict create" + "".join(f" {name} {mw}" for name, mw in macros.items()) + "]\n")
        handle.write("set block_mw [dict create" + "".join(f" {name} {mw}" for name, mw in blocks.items()) + "]\n")
    print(f"macros: {macros}; hardened blocks: {blocks}")


def report(out_dir, net):
    out = Path(out_dir)
    path = out / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    ground = net == "VSS"
    worst = {}
    grid = {}
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows, None)
        for row in rows:
            instance, layer = row[0], row[2]
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = volts if ground else VOLTS - volts
            if drop > worst.get(instance, (-1.0,))[0]:
                worst[instance] = (drop, x, y, layer)
            square = (int(x // BIN), int(y // BIN))
            grid[square] = max(grid.get(square, 0.0), drop)
    if not worst:
        fail(f"{path} has no voltages")

    ranked = sorted(worst.items(), key=lambda item: -item[1][0])
    drop, x, y, layer = ranked[0][1]
    print(f"{net}: worst drop {100 * drop / VOLTS:.3f}% ({1000 * drop:.2f} mV) at {ranked[0][0]} ({x:.2f}, {y:.2f}) on {layer}")
    listed = out / f"{net}.macros.txt"
    if not listed.is_file():
        fail(f"{listed} is missing")
    names = set(listed.read_text().split())
    macros = [item for item in ranked if item[0].replace("\\", "") in names]
    for name, (drop, x, y, layer) in macros:
        print(f"{net}:   {name:45s} {100 * drop / VOLTS:6.3f}% at ({x:.2f}, {y:.2f})")
    with open(out / f"{net}.map.txt", "w") as handle:
        handle.write(f"# worst drop in mV of each {BIN:g} um square, north at the top\n")
        columns = max(column for column, _ in grid) + 1
        for row in range(max(row for _, row in grid), -1, -1):
            cells = [grid.get((column, row)) for column in range(columns)]
            handle.write(f"{row * BIN:6.0f} " + " ".join("   ." if cell is None else f"{1000 * cell:4.1f}" for cell in cells) + "\n")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "sources":
        sources(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "report":
        report(sys.argv[2], sys.argv[3])
    else:
        fail("usage: scripts/ir_estimate.py sources CONFIG OUT_DIR | report OUT_DIR NET")


if __name__ == "__main__":
    main()
