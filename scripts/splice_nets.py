#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# splice_nets.py
# Routed nets spliced into a patched DEF
# -----------------------------------------------------------------------------
"""Copies the wiring of the named nets from a routed DEF into a patched one.

Both files must come from one design: the same sections before the nets, the
same nets with the same pins. Only the named nets' entries are taken from the
routed file; every other line of the patched file is kept as it is.
"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def sections(path):
    """The file's lines, and the first and last line of its NETS section."""
    with open(path) as file:
        lines = file.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    return lines, start, end


def net_entries(lines, start, end):
    """Each net's lines, by name, in the order of the file."""
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if name is None:
            if not match:
                raise ValueError(f"unexpected line in NETS: {line.rstrip()}")
            name = match.group(1)
            entries[name] = []
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    return entries


def pins(entry):
    """The net's connections, from the lines before its wiring."""
    text = "".join(entry)
    head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def block(lines, name):
    """The lines of one section, such as VIAS or NONDEFAULTRULES."""
    start = [i for i, line in enumerate(lines) if line.startswith(name + " ")]
    if not start:
        return []
    end = next(i for i in range(start[0], len(lines)) if lines[i].startswith("END " + name))
    return lines[start[0]:end + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the new connections, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="file of the touched nets, one a line")
    parser.add_argument("--out", required=True, help="spliced DEF")
    arguments = parser.parse_args()

    with open(arguments.nets) as file:
        touched = [line.strip() for line in file if line.strip()]

    patched, patched_start, patched_end = sections(arguments.patched)
    routed, routed_start, routed_end = sections(arguments.routed)

    faults = []
    for name in ("VIAS", "NONDEFAULTRULES"):
        if block(patched, name) != block(routed, name):
            faults.append(f"{name} differ between the patched and the routed DEF")

    patched_nets = net_entries(patched, patched_start, patched_end)
    routed_nets = net_entries(routed, routed_start, routed_end)
    for name in touched:
        if name not in patched_nets or name not in routed_nets:
            faults.append(f"net {name} is missing from a DEF")
            continue
        if pins(patched_nets[name]) != pins(routed_nets[name]):
            faults.append(f"net {name} has other pins in the routed DEF")
    if faults:
        for fault in faults:
            print(f"splice: {fault}")
        return 1

    replaced = 0
    with open(arguments.out, "w") as file:
        file.writelines(patched[:patched_start + 1])
        for name, entry in patched_nets.items():
            if name in touched:
                entry = routed_nets[name]
                replaced += 1
            file.writelines(entry)
        file.writelines(patched[patched_end:])
    print(f"splice: wiring of {replaced} nets taken from {arguments.routed} into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
