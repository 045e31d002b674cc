#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stream.py : GDS of a routed DEF with the kit's cells
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="hardened blocks' GDS, each with a top cell named as its master")
    parser.add_argument("--empty", nargs="*", default=[],
                        help="masters that may stay empty, as patterns")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Reader options
    # The .lyt names its LEF relative to the DEF's folder, and a DEF read from
    # elsewhere then loses its vias with only a warning. The LEF files are
    # given here by absolute path instead.
    technology = db.Technology()
    technology.load(options.tech)
    reader = technology.load_layout_options
    reader.lefdef_config.lef_files = [os.path.abspath(path) for path in options.lef]
    reader.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(options.def_file, reader)
    top = layout.cell(options.top)

    # Cells from the kit's GDS
    # The cells that the DEF reader drew from LEF are emptied and then filled
    # by name from the cell layouts. Generated vias keep their geometry.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in options.gds:
        layout.read(path)

    # Hardened blocks
    # A block's top cell is copied with its own wiring. Its cell instances are
    # mapped by name onto the cells read above, so that no cell is drawn
    # twice; only cells that the top does not use are copied from the block.
    for path in options.blocks:
        block = db.Layout()
        block.read(path)
        source = block.top_cell()
        target = layout.cell(source.name)
        if target is None:
            sys.exit(f"stream.py: {path} holds {source.name}, which the DEF does not place")
        if abs(block.dbu - layout.dbu) > 1e-9:
            sys.exit(f"stream.py: {path} has a database unit of {block.dbu}, the DEF {layout.dbu}")
        target.copy_shapes(source)

        # Each child cell is mapped once. A bounding box is read before any
        # instance goes in, since every read after an insertion updates the
        # whole layout and made the top's stream take over half an hour.
        mapping = {}
        for inst in source.each_inst():
            child = block.cell(inst.cell_index)
            if child.name in mapping:
                continue
            mapped = layout.cell(child.name)
            if mapped is None:
                mapped = layout.create_cell(child.name)
                mapped.copy_tree(child)
            elif mapped.bbox() != child.bbox():
                sys.exit(f"stream.py: {child.name} differs between {path} and the top")
            mapping[child.name] = mapped.cell_index()
        for inst in source.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping[block.cell(inst.cell_index).name]
            target.insert(array)

    # Top cell and its tree only
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(options.top).copy_tree(top)

    empty = [cell.name for cell in output.each_cell()
             if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in options.empty)]
    if empty:
        sys.exit(f"stream.py: cells without layout: {' '.join(sorted(empty))}")
    orphans = [cell.name for cell in output.top_cells() if cell.name != options.top]
    if orphans:
        sys.exit(f"stream.py: cells outside {options.top}: {' '.join(sorted(orphans))}")

    # No timestamps, so that the same layout streams to the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    output.write(options.out, save)
    print(f"{options.out}: {sum(1 for _ in output.each_cell())} cells")


if __name__ == "__main__":
    main()
