#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_layout.py
# Metal change DEF against its base
# -----------------------------------------------------------------------------
"""Compares the DEF of a metal-only change with the DEF of its base.

Every section before the nets (cells, pins, rows, tracks, vias, special
nets) must be equal line for line, every net outside the touched list must
keep its entry exactly, clock nets included, and the nets that differ must be
exactly the touched ones. The wire and vias that the change adds are written
by layer.
"""

import argparse
import re
import sys
from collections import Counter

from splice_nets import net_entries, sections

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
VIA_LAYER = re.compile(r"^(Via\d|TopVia\d)")


def header(lines, start):
    """Lines before the nets, less comments and the net count."""
    return [line for line in lines[:start] if not line.startswith("#")]


def wiring(entry):
    """Wire length in microns by layer and via count by via layer of one net."""
    text = " ".join(line.strip() for line in entry)
    lengths = Counter()
    vias = Counter()
    for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", text)[1:]:
        words = part.split()
        layer = words[0]
        points = []
        x = y = None
        rest = part[len(layer):]
        for match in POINT.finditer(rest):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
        tail = POINT.sub(" ", rest).split()
        for word in tail:
            match = VIA_LAYER.match(word)
            if match:
                vias[match.group(1)] += 1
    return lengths, vias


def clock_nets(entries):
    return {name for name, entry in entries.items() if "USE CLOCK" in "".join(entry)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--change", required=True, help="routed DEF of the change")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--report", required=True, help="comparison report")
    arguments = parser.parse_args()

    with open(arguments.nets) as file:
        touched = {line.strip() for line in file if line.strip()}

    base, base_start, base_end = sections(arguments.base)
    change, change_start, change_end = sections(arguments.change)
    faults = []

    # Cells, pins, rows, tracks, vias and special nets
    base_head = header(base, base_start)
    change_head = header(change, change_start)
    if len(base_head) != len(change_head):
        faults.append(f"the sections before the nets have {len(base_head)} lines in the base "
                      f"and {len(change_head)} in the change")
    else:
        for before, after in zip(base_head, change_head):
            if before != after:
                faults.append(f"line differs before the nets: {after.strip()[:100]}")
    if base[base_end:] != change[change_end:]:
        faults.append("lines after the nets differ")

    # Nets
    base_nets = net_entries(base, base_start, base_end)
    change_nets = net_entries(change, change_start, change_end)
    added = sorted(set(change_nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(change_nets))
    differing = sorted(name for name in set(base_nets) & set(change_nets)
                       if base_nets[name] != change_nets[name])
    changed = set(added) | set(differing)
    for name in sorted(changed - touched):
        faults.append(f"net {name} changed but is not listed as touched")
    for name in sorted(touched - changed):
        faults.append(f"net {name} is listed as touched but kept its entry")

    clocks = clock_nets(base_nets) | clock_nets(change_nets)
    clock_faults = sorted(name for name in clocks
                          if name in changed or name in removed)
    for name in clock_faults:
        faults.append(f"clock net {name} differs from the base")

    # Wire by layer of the touched nets, before and after
    before_length, before_vias = Counter(), Counter()
    after_length, after_vias = Counter(), Counter()
    for name in touched:
        if name in base_nets:
            length, vias = wiring(base_nets[name])
            before_length.update(length)
            before_vias.update(vias)
        if name in change_nets:
            length, vias = wiring(change_nets[name])
            after_length.update(length)
            after_vias.update(vias)
    for name in removed:
        length, vias = wiring(base_nets[name])
        before_length.update(length)
        before_vias.update(vias)

    lines = [
        f"base      {arguments.base}",
        f"change    {arguments.change}",
        f"nets      {len(base_nets)} in the base, {len(change_nets)} in the change",
        f"touched   {len(touched)} listed, {len(differing)} changed, {len(added)} added, "
        f"{len(removed)} removed ({' '.join(removed) or 'none'})",
        f"untouched {len(set(base_nets) & set(change_nets)) - len(differing)} nets equal to the base",
        f"clocks    {len(clocks)} clock nets, {len(clock_faults)} differ from the base",
        "",
        f"{'layer':<10} {'base um':>10} {'change um':>10} {'added um':>10}",
    ]
    layers = sorted(set(before_length) | set(after_length),
                    key=lambda name: (not name.startswith("Metal"), name))
    for layer in layers:
        lines.append(f"{layer:<10} {before_length[layer]:>10.1f} {after_length[layer]:>10.1f} "
                     f"{after_length[layer] - before_length[layer]:>10.1f}")
    lines.append(f"{'total':<10} {sum(before_length.values()):>10.1f} {sum(after_length.values()):>10.1f} "
                 f"{sum(after_length.values()) - sum(before_length.values()):>10.1f}")
    lines.append("")
    lines.append(f"{'via':<10} {'base':>10} {'change':>10} {'added':>10}")
    for layer in sorted(set(before_vias) | set(after_vias)):
        lines.append(f"{layer:<10} {before_vias[layer]:>10} {after_vias[layer]:>10} "
                     f"{after_vias[layer] - before_vias[layer]:>10}")
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("FAIL" if faults else "PASS")

    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
