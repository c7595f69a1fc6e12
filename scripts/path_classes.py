#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_classes.py
# Table of path classes from the timing sessions
# -----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

# Ends listed under a class of kind ends, worst first; the session's report
# keeps them all
SHOWN_ENDS = 10


def read_rows(files):
    rows = []
    for path in files:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 8:
                sys.exit(f"path_classes: {path} line {number} has {len(fields)} fields, 8 expected")
            index, name, mode, corner, kind, value, start, end = fields
            rows.append((int(index), name, mode, corner, kind, value, start, end))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description="Writes the table of path classes")
    parser.add_argument("--title", required=True)
    parser.add_argument("--expect", type=int, required=True, help="number of classes in the class file")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    rows = read_rows(args.reports)
    found = {row[0] for row in rows}
    missing = sorted(set(range(1, args.expect + 1)) - found)
    if missing or len(rows) != args.expect:
        sys.exit(f"path_classes: {len(rows)} rows for {args.expect} classes, missing {missing}")

    width = max(len(row[1]) for row in rows)
    print(args.title)
    print()
    print(f"{'Class':<{width}}  {'Mode':<9} {'Corner':<6} {'Kind':<8} {'Value':>11}  Worst path")
    print("-" * (width + 48))
    for index, name, mode, corner, kind, value, start, end in rows:
        path = "" if start == "-" else start if end == "-" else f"{start} -> {end}"
        if kind == "ends":
            path = start
        print(f"{name:<{width}}  {mode:<9} {corner:<6} {kind:<8} {value:>11}  {path}")
        if kind == "ends" and end != "-":
            ends = end.split("; ")
            for item in ends[:SHOWN_ENDS]:
                print(f"{'':<{width}}  {'':<9} {'':<6} {'':<8} {'':>11}    {item}")
            if len(ends) > SHOWN_ENDS:
                print(f"{'':<{width}}  {'':<9} {'':<6} {'':<8} {'':>11}    and {len(ends) - SHOWN_ENDS} more")


if __name__ == "__main__":
    main()
