#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_views.py : tile pin slack, views against flat timing
# -----------------------------------------------------------------------------
"""Reads the two tables of view_agreement.tcl (or top_agreement.tcl) and fails
when a pin's setup or hold slack differs by more than the tolerance, on pins
within a window of zero slack, or when the netlist times a pin that the view
does not. The views are written with scan_en free, so they also time the
scan paths that the mode's case analysis turns off in the netlist. Such pins
are counted and left out."""

import argparse
import sys


def read(path):
    table = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"compare_views: unparsed line in {path}: {line!r}")
        table[fields[0]] = [None if value == "" else float(value) for value in fields[1:]]
    if not table:
        sys.exit(f"compare_views: {path} holds no pin")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--window", type=float, default=100.0, help="ps above zero slack that are compared")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    view, flat = read(args.view), read(args.flat)
    if set(view) != set(flat):
        sys.exit("compare_views: the two tables hold different pins")
    worst = {0: (0.0, ""), 1: (0.0, "")}
    compared = 0
    view_only = 0
    misses = []
    with open(args.report, "w") as report:
        report.write(f"{'pin':<40} {'check':<6} {'view':>8} {'flat':>8} {'flat-view':>10}\n")
        for pin in sorted(view):
            for index, check in ((0, "setup"), (1, "hold")):
                a, b = view[pin][index], flat[pin][index]
                if a is None and b is None:
                    continue
                if b is None:
                    view_only += 1
                    continue
                if a is None:
                    misses.append(f"{pin} {check}: timed in the netlist only")
                    continue
                if min(a, b) > args.window:
                    continue
                compared += 1
                difference = b - a
                report.write(f"{pin:<40} {check:<6} {a:8.1f} {b:8.1f} {difference:10.1f}\n")
                if abs(difference) > abs(worst[index][0]):
                    worst[index] = (difference, pin)
                if abs(difference) > args.tolerance:
                    misses.append(f"{pin} {check}: view {a:.1f} ps, flat {b:.1f} ps")
    print(f"compare_views: {compared} pin checks within {args.window:.0f} ps of zero slack; "
          f"largest difference setup {worst[0][0]:+.1f} ps ({worst[0][1]}), hold {worst[1][0]:+.1f} ps ({worst[1][1]}); "
          f"{view_only} timed through the view only")
    if not compared:
        sys.exit("compare_views: no pin within the window")
    if misses:
        print(f"compare_views: {len(misses)} pin checks differ by more than {args.tolerance:.1f} ps, for example")
        for line in misses[:10]:
            print("  " + line)
        sys.exit(1)


if __name__ == "__main__":
    main()
