#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_excerpts.py : worst setup and hold path of each mode and corner
# -----------------------------------------------------------------------------
"""Writes, for each level, mode, corner and check, the start point, end point
and slack of the worst path in the sign-off command's timing reports, so that
a run record can carry them. Fails on a missing report or one without a
path."""

import argparse
import pathlib
import re
import sys

PATH = re.compile(r"Startpoint: (\S+).*?Endpoint: (\S+).*?(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the run's name, for the heading")
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off output folders, one a level")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [f"Worst path of each mode, corner and check, run {args.run}",
             f"written by scripts/path_excerpts.py from the sign-off command's timing reports",
             "",
             f"{'level':<9} {'mode':<6} {'corner':<6} {'check':<6} {'slack ns':>10}  start -> end"]
    for folder in args.signoff:
        level = pathlib.Path(folder).name
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                for check in ("setup", "hold"):
                    report = pathlib.Path(folder) / "timing" / mode / corner / f"{check}.rpt"
                    if not report.is_file():
                        sys.exit(f"path_excerpts: missing {report}")
                    paths = PATH.findall(report.read_text())
                    if not paths:
                        sys.exit(f"path_excerpts: no path in {report}")
                    start, end, slack, _ = min(paths, key=lambda path: float(path[2]))
                    lines.append(f"{level:<9} {mode:<6} {corner:<6} {check:<6} {float(slack):>10.4f}  {start} -> {end}")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
