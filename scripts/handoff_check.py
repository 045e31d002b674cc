#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_check.py : hand-off GDS and reports of one level read back
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

# Lines that each kind of report must hold
SECTIONS = {
    "setup": ["Startpoint:", "slack"],
    "hold": ["Startpoint:", "slack"],
    "flat": ["setup worst slack ps", "hold worst slack ps"],
    "ir": ["Worstcase IR drop", "Percentage drop"],
}


def fail(message):
    sys.exit(f"handoff_check: FAIL {message}")


def lef_size(path, design):
    """SIZE of the design's macro in its LEF, in um."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    match = re.search(rf"^MACRO {design}\s*\n(?:.*\n)*?\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(path).read(), re.M)
    if not match:
        fail(f"{path} gives no SIZE for {design}")
    return float(match.group(1)), float(match.group(2))


def check_gds(path, design, blocks, size):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"{path} has top cells {tops}, not {design} alone")
    top = layout.top_cell()
    if top.is_empty():
        fail(f"{path}: {design} is empty")
    for block, copies in blocks:
        cell = layout.cell(block)
        if cell is None:
            fail(f"{path} holds no cell {block}")
        if cell.is_empty() or not cell.child_cells():
            fail(f"{path}: {block} has no layout of its own")
        placed = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        if placed != copies:
            fail(f"{path}: {design} places {block} {placed} times, not {copies}")
    # The outline is the LEF's, since the abstract is written from the same die
    box = top.dbbox()
    if abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
        fail(f"{path}: {design} is {box.width():.3f} x {box.height():.3f} um, its LEF {size[0]:.3f} x {size[1]:.3f} um")
    print(f"handoff_check: {os.path.basename(path)} top cell {design}, {box.width():.3f} x {box.height():.3f} um"
          + "".join(f", {copies} x {block}" for block, copies in blocks))


def check_report(path, kind):
    text = open(path, errors="replace").read()
    missing = [line for line in SECTIONS[kind] if line not in text]
    if missing:
        fail(f"{path} lacks {', '.join(repr(line) for line in missing)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the level's hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "COPIES"),
                        help="a hardened block that the GDS must hold, placed COPIES times")
    parser.add_argument("--flat", action="store_true", help="the level carries flat timing reports")
    options = parser.parse_args()
    folder, design = options.folder, options.design

    check_gds(os.path.join(folder, f"{design}.gds"), design,
              [(block, int(copies)) for block, copies in options.block],
              lef_size(os.path.join(folder, f"{design}.lef"), design))

    # Reports by kind, every mode and corner present
    reports = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                reports.append((os.path.join(folder, "timing", f"{mode}_{corner}_{check}.rpt"), check))
        if options.flat:
            for corner in ("SS", "FF"):
                reports.append((os.path.join(folder, "timing", f"flat_{mode}_{corner}.rpt"), "flat"))
    for net in ("VDD", "VSS"):
        reports.append((os.path.join(folder, f"{design}_ir_{net}.rpt"), "ir"))
    for path, kind in reports:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        check_report(path, kind)

    # The Vt mix report counts this level
    path = os.path.join(folder, "vt_mix.rpt")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if not any(line.split()[:1] == [design] for line in open(path)):
        fail(f"{path} has no line for {design}")

    print(f"handoff_check: {folder}: GDS, {len(reports)} timing and IR reports and the Vt mix read")


if __name__ == "__main__":
    main()
