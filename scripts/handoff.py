#!/usr/bin/env python3
"""Gather the hand-off set of both levels and write its manifest.

usage: handoff.py BUILD OUTPUT [--top FOLDER]
"""
import argparse
import csv
import datetime
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "scan_shift", "scan_capture")
SHARED_PARASITICS = "one extraction: the kit's rules hold a single RC corner"


def contents(build, level, folder):
    """(source, name in the set, view, corner or mode, note) of one level from its layout folder."""
    files = [
        (folder / f"{level}.gds", f"{level}.gds", "GDS", "", "cells and macros merged"),
        (folder / "11_final.v", f"{level}.v", "netlist", "", ""),
    ]
    files += [(folder / f"{level}.spef", f"{level}_{corner}.spef", "SPEF", corner.upper(), SHARED_PARASITICS)
              for corner in CORNERS]
    files.append((folder / "views" / f"{level}.lef", f"{level}.lef", "LEF abstract", "", ""))
    if level == "omx_lane":
        note = "rx_clk counts from the mean arrival at the lane's registers"
    else:
        note = "the lanes by the views of their sign-off"
    files += [(folder / "views" / f"{level}_{corner}.lib", f"{level}_{corner}.lib", "Liberty", corner.upper(), note)
              for corner in CORNERS]
    for mode in MODES:
        if level == "omx_lane" and mode == "scan_capture":
            files += [(folder / "handoff" / f"{level}_{mode}_{corner}.sdc", f"{level}_{mode}_{corner}.sdc", "SDC",
                       mode, f"resolved on the final layout, with the top's clock budget at {corner.upper()}")
                      for corner in CORNERS]
        else:
            files.append((folder / "handoff" / f"{level}_{mode}.sdc", f"{level}_{mode}.sdc", "SDC", mode,
                          "resolved on the final layout"))
    files.append((folder / "reports" / "pin_order.txt", f"{level}_pin_order.txt", "pin order", "", ""))
    if level == "omx":
        files.append((folder / "reports" / "gray_spread.txt", "omx_gray_spread.txt", "Gray-bus spread", "SS, FF",
                      "timed flat over the top and the lanes"))
        files.append((build / "checks" / f"capture_{folder.name}" / "macro_dependent.txt",
                      "omx_capture_macro_dependent.txt",
                      "capture registers fed by SRAM outputs", "scan_capture",
                      "from the capture simulation of the final netlists"))
    return files


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            hashed.update(block)
    return hashed.hexdigest()


def commit():
    """The commit of a clean tree; a set built from uncommitted files has none."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
    state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True, check=True)
    if state.stdout.strip():
        sys.exit("handoff: the tree holds uncommitted changes; commit them (the recorded figures too) first:\n"
                 + state.stdout)
    return head.stdout.strip()


def signoff_state(build, folder, hashes):
    """The verdict of the last sign-off run of a layout folder, its time, and whether it read this layout."""
    report = build / "signoff" / folder.name / "report.json"
    if not report.is_file():
        return lambda sources: "no sign-off run"
    data = json.loads(report.read_text())
    stamp = datetime.datetime.fromtimestamp(report.stat().st_mtime, datetime.timezone.utc)
    failed = [name for name, check in data.get("checks", {}).items() if check.get("status") == "fail"]
    verdict = data.get("verdict", "no verdict") + (f" in {' '.join(failed)}" if failed else "")
    heading = f"{verdict}, run of {stamp:%Y-%m-%d %H:%M} UTC"
    read = {}
    for name, value in data.get("inputs", {}).items():
        path = pathlib.Path(name)
        read[(path if path.is_absolute() else ROOT / path).resolve()] = value

    def state(sources):
        for source in sources:
            source = source.resolve()
            if source not in read:
                return f"{heading}, which did not read {source.name}"
            if read[source] != hashes(source):
                return f"{heading} on another {source.name}"
        return f"{heading} on this layout"
    return state


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--top", type=pathlib.Path,
                        help="folder of the top's final layout, such as an ECO's, if not omx/ of the build")
    arguments = parser.parse_args()

    folders = {"omx_lane": arguments.build / "omx_lane", "omx": arguments.top or arguments.build / "omx"}
    missing = [str(source) for level, folder in folders.items()
               for source, *_ in contents(arguments.build, level, folder) if not source.is_file()]
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))

    known = {}

    def hashes(path):
        if path not in known:
            known[path] = digest(path)
        return known[path]

    revision = commit()
    if arguments.output.exists():
        shutil.rmtree(arguments.output)
    rows = []
    for level, folder in folders.items():
        layout = [folder / "11_final.def", folder / f"{level}.gds"]
        database = f"{folder.name}/11_final.odb"
        signed = signoff_state(arguments.build, folder, hashes)
        (arguments.output / level).mkdir(parents=True)
        for source, name, view, condition, note in contents(arguments.build, level, folder):
            target = arguments.output / level / name
            shutil.copyfile(source, target)
            sources = layout
            if view == "SDC":
                sources = layout + [ROOT / "constraints" / f"{level}_{condition}.sdc"]
            rows.append([f"{level}/{name}", level, database, view, condition, target.stat().st_size,
                         hashes(source.resolve()), revision, signed(sources), note])

    manifest = arguments.output / "manifest.csv"
    with open(manifest, "w", newline="") as handle:
        now = datetime.datetime.now(datetime.timezone.utc)
        handle.write(f"# generated by scripts/handoff.py at {now:%Y-%m-%d %H:%M} UTC\n")
        writer = csv.writer(handle)
        writer.writerow(["file", "level", "database", "view", "corner or mode", "bytes", "sha256", "commit", "sign-off",
                         "note"])
        writer.writerows(rows)
    print(f"{manifest}: {len(rows)} files from {revision}")


if __name__ == "__main__":
    main()
