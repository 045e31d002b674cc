#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# block_wrapper.py : wrapper module holding one instance of a block
# -----------------------------------------------------------------------------
"""Writes a module <design>_wrapper whose ports are the block's own, each
wired straight to one instance u_block, from the port declarations of the
block's Verilog netlist. Supply ports are left out."""

import argparse
import re
import sys


def ports(netlist, design):
    text = open(netlist).read()
    start = re.search(rf"^module\s+{re.escape(design)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"block_wrapper: no module {design} in {netlist}")
    end = text.find("endmodule", start.end())
    found = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                             text[start.end():end], re.M):
        direction, width, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if name and name not in ("VDD", "VSS"):
                found.append((direction, (width or "").replace(" ", ""), name))
    if not found:
        sys.exit(f"block_wrapper: module {design} in {netlist} declares no port")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    declared = ports(args.netlist, args.design)
    names = [name for _, _, name in declared]
    with open(args.output, "w") as file:
        file.write(f"module {args.design}_wrapper ({', '.join(names)});\n")
        for direction, width, name in declared:
            file.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        file.write(f"  {args.design} u_block (\n    {connections});\nendmodule\n")


if __name__ == "__main__":
    main()
