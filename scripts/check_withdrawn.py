#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

# Assembled from parts so that this file passes its own check
NAME = "_".join(["fakeram", "256x" + "128"])


def repository_files(root):
    listing = subprocess.run(
        ["git", "-C", str(root), "ls-files", "--cached", "--others", "--exclude-standard", "-z"],
        check=True, capture_output=True,
    ).stdout.decode()
    return [root / name for name in listing.split("\0") if name]


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path.cwd()
    files = repository_files(root)
    if not files:
        sys.exit(f"check_withdrawn: no files listed under {root}")

    hits = []
    for path in files:
        if path.is_symlink() or not path.is_file():
            continue
        text = path.read_bytes()
        if NAME.encode() in text or NAME.encode() in path.name.encode():
            for number, line in enumerate(text.decode(errors="replace").splitlines(), 1):
                if NAME in line:
                    hits.append(f"{path.relative_to(root)}:{number}: {line.strip()}")
            if NAME in path.name:
                hits.append(f"{path.relative_to(root)}: file name")

    for hit in hits:
        print(hit)
    print(f"check_withdrawn: {len(files)} files read, {len(hits)} mentions of the withdrawn macro")
    sys.exit(1 if hits else 0)


if __name__ == "__main__":
    main()
