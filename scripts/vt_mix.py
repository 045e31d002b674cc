#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_mix.py : threshold-voltage mix of the final netlists
# -----------------------------------------------------------------------------
"""Counts the standard cells of each level's final netlist by threshold
voltage (taps, fill and decap are left out), and of the whole block, with
eight tile copies and the top's own cells, with leakage at SS and TT and the
slack of the paths that lose most to RVT, before and after the recovery.
Fails when SLVT is over 35% or RVT under 30% at either level, when one of
those paths has negative slack after the recovery, or when a netlist holds
no cell."""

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


def recovery(path):
    """Slack of the named path groups and leakage, from recovery_report.tcl."""
    slacks, leakage = {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if fields[:1] in (["design"], ["stage"]):
            continue
        if len(fields) == 5 and fields[0] == "slack":
            slacks[(fields[1], fields[2], fields[3])] = float(fields[4])
        elif len(fields) == 4 and fields[0] == "leakage" and fields[3] == "uW":
            leakage[fields[1]] = float(fields[2])
        else:
            sys.exit(f"vt_mix: line {number} of {path} not understood: {line.rstrip()}")
    if set(leakage) != {"SS", "TT"} or not slacks:
        sys.exit(f"vt_mix: {path} lacks SS and TT leakage or path slacks")
    return slacks, leakage


def shares(counts):
    total = sum(counts.values())
    return total, {vt: 100.0 * n / total for vt, n in counts.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's final netlist")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    for level in ("tile", "top"):
        for side in ("before", "after"):
            parser.add_argument(f"--{level}-{side}", required=True,
                                help=f"recovery_report.tcl's output for the {level}, {side} recovery")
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
    for name, before_path, after_path in (("tks_tile", args.tile_before, args.tile_after),
                                          ("tks_top", args.top_before, args.top_after)):
        slacks_before, leakage_before = recovery(before_path)
        slacks_after, leakage_after = recovery(after_path)
        if set(slacks_before) != set(slacks_after):
            sys.exit(f"vt_mix: {name}'s path groups differ before and after recovery")
        lines.append("")
        lines.append(f"{name + ', leakage in uW':<40} {'before':>10} {'after':>10}")
        for corner in ("SS", "TT"):
            lines.append(f"{corner:<40} {leakage_before[corner]:10.2f} {leakage_after[corner]:10.2f}")
        lines.append("")
        lines.append(f"{name + ', worst slack in ps':<40} {'before':>10} {'after':>10}")
        for key in sorted(slacks_before):
            lines.append(f"{' '.join(key):<40} {slacks_before[key]:10.1f} {slacks_after[key]:10.1f}")
            if slacks_after[key] < 0.0:
                failures.append(f"{name}: {' '.join(key)} slack {slacks_after[key]:.1f} ps after recovery")
    lines.append("")
    lines.append("Counted: standard cells of the final netlists, without taps, fill and decap. "
                 "Before is the routed database ahead of the Vt recovery, after is the final one "
                 "(at the top, after its timing ECO). Setup in functional mode, hold with scan_en at 0.")
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    if failures:
        print("vt_mix: FAIL " + "; ".join(failures))
        sys.exit(1)
    print("vt_mix: PASS, SLVT at most 35 % and RVT at least 30 % at both levels, named paths met")


if __name__ == "__main__":
    main()
