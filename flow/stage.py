#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def digest(inputs):
    total = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        total.update(name.encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("check", "record"):
        sys.exit("usage: stage.py check|record OUTPUT INPUT...")
    action, output, inputs = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
    stamp = output.with_name(output.name + ".hash")
    pending = output.with_name(output.name + ".pending")

    # Exit 0 only when the output exists and its inputs hash as they did. The
    # hash is kept from the check, so that an input edited while the stage
    # runs makes it run again.
    if action == "check":
        value = digest(inputs)
        same = output.is_file() and stamp.is_file() and stamp.read_text().strip() == value
        if same:
            print(f"{output}: inputs unchanged")
        else:
            pending.parent.mkdir(parents=True, exist_ok=True)
            pending.write_text(value + "\n")
        sys.exit(0 if same else 1)

    if not output.is_file():
        sys.exit(f"stage: {output} was not written")
    if pending.is_file():
        pending.replace(stamp)
    else:
        stamp.write_text(digest(inputs) + "\n")


if __name__ == "__main__":
    main()
