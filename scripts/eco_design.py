"""Writes the design description of a patched copy: every listed file that
the copy holds is named there, every other path is kept."""
import json
import os
import sys


def relocate(path, root):
    copied = os.path.join(root, path)
    return copied if os.path.exists(copied) else path


def main():
    source, root = sys.argv[1], sys.argv[2]
    design = json.load(open(source))
    design["files"] = [relocate(path, root) for path in design["files"]]
    design["inc"] = [relocate(path, root) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [relocate(path, root) for path in bench["files"]]
    bench["inc"] = [relocate(path, root) for path in bench["inc"]]
    moved = sum(path.startswith(root) for path in design["files"] + bench["files"])
    if moved == 0:
        sys.exit(f"eco_design: {root} holds none of the design's files")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


main()
