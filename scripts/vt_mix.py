#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_mix.py : threshold-voltage mix of the final netlists
# -----------------------------------------------------------------------------
"""Counts the standard cells of each level's final netlist by threshold
voltage (taps, fill and decap are left out), and of the whole block, with
eight tile copies and the top's own cells. Fails when SLVT is over 35% or RVT
under 30% at either level, or when a netlist holds no cell."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\S+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
LIMITS = {"SL": ("max", 35.0), "R": ("min", 30.0)}


def count(path):
    counts = {"L": 0, "R": 0, "SL": 0}
    for master, vt in CELL.findall(open(path).read()):
        if master.startswith(PHYSICAL):
            continue
        counts[vt] += 1
    if not sum(counts.values()):
        sys.exit(f"vt_mix: no standard cell found in {path}")
    return counts


def leakage(path):
    """SS and FF leakage before and after recovery, from the recovery's report."""
    found = {}
    text = open(path).read()
    block = text.split("Leakage in uW", 1)
    if len(block) != 2:
        sys.exit(f"vt_mix: no leakage table in {path}")
    for line in block[1].splitlines()[2:]:
        fields = line.split()
        if len(fields) != 3:
            break
        found[fields[0]] = (float(fields[1]), float(fields[2]))
    if "SS" not in found:
        sys.exit(f"vt_mix: no SS leakage in {path}")
    return found


def shares(counts):
    total = sum(counts.values())
    return total, {vt: 100.0 * n / total for vt, n in counts.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's final netlist")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--tile-leakage", required=True)
    parser.add_argument("--top-leakage", required=True)
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    levels = {"tks_tile": count(args.tile), "tks_top": count(args.top)}
    block = {vt: args.copies * levels["tks_tile"][vt] + levels["tks_top"][vt] for vt in ("L", "R", "SL")}
    failures = []
    lines = [f"{'level':<28} {'cells':>8} {'LVT':>14} {'RVT':>14} {'SLVT':>14}"]
    for name, counts in list(levels.items()) + [(f"block ({args.copies} tiles and top)", block)]:
        total, share = shares(counts)
        lines.append(f"{name:<28} {total:>8} " + " ".join(
            f"{counts[vt]:>6} {share[vt]:5.1f} %" for vt in ("L", "R", "SL")))
        if name in levels:
            for vt, (kind, limit) in LIMITS.items():
                if (kind == "max" and share[vt] > limit) or (kind == "min" and share[vt] < limit):
                    failures.append(f"{name}: {vt}VT {share[vt]:.1f} % ({kind} {limit:.0f} %)")

    lines.append("")
    lines.append(f"{'leakage, uW':<28} {'before':>10} {'after':>10}")
    for name, path in (("tks_tile", args.tile_leakage), ("tks_top", args.top_leakage)):
        for corner, (before, after) in sorted(leakage(path).items()):
            lines.append(f"{name + ' ' + corner:<28} {before:10.2f} {after:10.2f}")
    lines.append("")
    lines.append("Counted: standard cells of the final netlists, without taps, fill and decap. "
                 "Leakage is the recovery stage's, before the top's timing ECO.")
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    if failures:
        print("vt_mix: FAIL " + "; ".join(failures))
        sys.exit(1)
    print("vt_mix: PASS, SLVT at most 35 % and RVT at least 30 % at both levels")


if __name__ == "__main__":
    main()
