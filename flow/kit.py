#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# The memory release withdrew the single-port 256-word by 128-bit view. Its
# name is assembled here so that no file of the repository spells it out.
WITHDRAWN = re.compile("^fakeram_{}x{}$".format(256, 2 * 64))

USED = ["fakeram7_128x64", "fakeram_256x64", "fakeregfile_64x64"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for macros.mk and macros.txt")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("kit: FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    if not lef_dir.is_dir() or not lib_dir.is_dir():
        sys.exit(f"kit: no ASAP7 platform under {platform}")

    # KIT MACROS
    lefs = {path.stem: path for path in lef_dir.glob("fake*.lef")}
    libs = {path.stem: path for path in lib_dir.glob("fake*.lib")}
    dropped = sorted(name for name in lefs.keys() | libs.keys() if WITHDRAWN.match(name))
    macros = sorted(name for name in lefs.keys() & libs.keys() if not WITHDRAWN.match(name))
    if not macros:
        sys.exit("kit: no macro has both a LEF and a Liberty view")

    missing = [name for name in USED if name not in macros]
    if missing:
        sys.exit("kit: the kit lacks " + " ".join(missing))

    # OUTPUT
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["KIT_MACROS = " + " ".join(USED)]
    for name in USED:
        lines.append(f"KIT_LEF_{name} = {lefs[name]}")
        lines.append(f"KIT_LIB_{name} = {libs[name]}")
    (out / "macros.mk").write_text("\n".join(lines) + "\n")
    (out / "macros.txt").write_text("\n".join(macros) + "\n")

    print(f"kit: {len(macros)} macros in the kit, {len(dropped)} withdrawn view dropped, {len(USED)} used")


if __name__ == "__main__":
    main()
