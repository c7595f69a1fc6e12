#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# copy_design.py
# Design description of a source copy, paths from the root
# -----------------------------------------------------------------------------

import argparse
import json
import os
import sys
from pathlib import Path

# Keys that hold one path or a list of paths
TOP_KEYS = ("files", "inc", "verilog", "spec", "model")
BENCH_KEYS = ("files", "inc", "data")
FLOW_KEYS = ("config", "sdc")
LINEAGE_KEYS = ("documents",)


def relocate(value, copy, missing):
    """A path inside the copy gets the copy's folder in front of it; any other
    path must name a file of the project and stays as it is."""
    if value is None:
        return None
    if isinstance(value, list):
        return [relocate(item, copy, missing) for item in value]
    if (copy / value).exists():
        return os.path.relpath(copy / value)
    if not Path(value).exists():
        missing.append(value)
    return value


def relocate_table(table, keys, copy, missing):
    for key in keys:
        if isinstance(table, dict) and key in table:
            table[key] = relocate(table[key], copy, missing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, type=Path, help="folder of the source copy")
    parser.add_argument("design", type=Path, help="design description inside the copy, rewritten in place")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    missing = []
    relocate_table(design, TOP_KEYS, args.copy, missing)
    relocate_table(design.get("bench"), BENCH_KEYS, args.copy, missing)
    relocate_table(design.get("flow"), FLOW_KEYS, args.copy, missing)
    relocate_table(design.get("lineage"), LINEAGE_KEYS, args.copy, missing)
    if missing:
        print(f"copy_design.py: {args.design} names files that neither the copy nor the project holds:",
              file=sys.stderr)
        for path in missing:
            print(f"  {path}", file=sys.stderr)
        return 1

    args.design.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
