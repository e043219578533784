#!/usr/bin/env python3
"""Copy of the sources with the release 1.3 patch applied, and its design description."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patch of the RTL, model and bench, for patch -p1")
    parser.add_argument("tree", help="folder that gets the patched copy, emptied first")
    args = parser.parse_args()
    tree = Path(args.tree)
    root = Path.cwd()

    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for name in COPIED:
        source = root / name
        if source.is_dir():
            shutil.copytree(source, tree / name)
        else:
            shutil.copy2(source, tree / name)
    with open(args.patch) as patch:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(tree)], stdin=patch,
                                capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode:
        sys.exit(f"patched_tree: the patch does not apply: {result.stderr.strip()}")
    rejects = list(tree.rglob("*.rej")) + list(tree.rglob("*.orig"))
    if rejects:
        sys.exit(f"patched_tree: the patch left {', '.join(map(str, rejects))}")

    # Paths in the design description and the file list count from the
    # project's root, as sign-off and synthesis read them.
    prefix = tree.relative_to(root) if tree.is_relative_to(root) else tree
    def moved(path):
        return str(prefix / path) if (tree / path).exists() else path

    design = json.loads((tree / "design.json").read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    (tree / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    listed = [line.split("//")[0].strip() for line in (tree / "rtl" / "files.f").read_text().splitlines()]
    (tree / "rtl" / "files.f").write_text("".join(f"{moved(path)}\n" for path in listed if path))
    print(f"patched_tree: {tree} holds the patched sources")


if __name__ == "__main__":
    main()
