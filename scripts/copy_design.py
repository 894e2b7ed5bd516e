#!/usr/bin/env python3
"""Write the design file of a copy of rtl/ and tb/, such as one with a
deliberate bug, which reads the RTL and the testbench from that copy.

usage: copy_design.py DESIGN_JSON COPY_DIR OUT_JSON

Every other entry, the bench's data and the specification among them, stays
as the design file has it.
"""
import json
import pathlib
import sys

COPIED = ("rtl/", "tb/")


def moved(paths, copy):
    return [f"{copy}/{path}" if path.startswith(COPIED) else path for path in paths]


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__.strip())
    design_path, copy, out = argv[1:]
    copy = copy.rstrip("/")
    design = json.loads(pathlib.Path(design_path).read_text())

    for table in (design, design["bench"]):
        for key in ("files", "inc"):
            table[key] = moved(table[key], copy)

    named = design["files"] + design["bench"]["files"]
    missing = [path for path in named if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"copy_design: the copy lacks {', '.join(missing)}")
    added = sorted(str(path) for folder in COPIED for path in pathlib.Path(copy, folder).rglob("*.sv")
                   if str(path) not in named)
    if added:
        sys.exit(f"copy_design: {', '.join(added)} are not in {design_path}; a patch that adds a file "
                 "needs its place in the file list")

    pathlib.Path(out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main(sys.argv)
