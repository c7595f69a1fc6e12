#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# base_copies.py
# Altered copies of a base layout for its checks
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# The cell moved and how far, in database units (nm)
MOVED_MASTER = "sg13g2_nand2_1"
OFFSET_X = 10000

# A spare moved one site east, and a clock wire one Metal2 track north
SITE = 480
TRACK = 420

# Wiring edits: a top-level Metal2 shape taken out, a Metal3 wire and a
# Via2 added, and a TopMetal2 strap added for the copy that must fail
METAL2 = (10, 0)
METAL3 = (30, 0)
TOPMETAL2 = (134, 0)
VIA2_CELL = "VIA_Via2_YX"
NEW_WIRE = (400000, 1200000, 420000, 1200200)
NEW_VIA = (400100, 1200100)
NEW_STRAP = (400000, 1300000, 430000, 1310000)

# GDS record types
BGNLIB = 0x01
BGNSTR = 0x05
STRNAME = 0x06
ENDSTR = 0x07
SREF = 0x0A
AREF = 0x0B
XY = 0x10
ENDEL = 0x11
SNAME = 0x12
ENDLIB = 0x04


class CaseError(Exception):
    pass


def def_moved(source, target):
    """The DEF with the first placed MOVED_MASTER shifted by OFFSET_X."""
    text = Path(source).read_text()
    pattern = re.compile(r"^(\s*-\s+(\S+)\s+" + MOVED_MASTER + r"\s.*?\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))",
                         re.MULTILINE)
    found = pattern.search(text)
    if found is None:
        raise CaseError(f"{source}: no placed {MOVED_MASTER}")
    x = int(found.group(3))
    text = text[:found.start(3)] + str(x + OFFSET_X) + text[found.end(3):]
    Path(target).write_text(text)
    return f"{found.group(2)} ({MOVED_MASTER}) moved from x {x} to {x + OFFSET_X}"


def def_spare_clock(source, target):
    """The DEF with the first spare cell moved one site east and the first
    point of the first routed clock net one track north."""
    lines = Path(source).read_text().splitlines(keepends=True)
    spare = clock = None
    in_nets = False
    entry = None
    for index, line in enumerate(lines):
        if spare is None:
            found = re.match(r"^\s*-\s+(spare_g\d+_\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s", line)
            if found:
                lines[index] = line[:found.start(2)] + str(int(found.group(2)) + SITE) + line[found.end(2):]
                spare = f"{found.group(1)} from x {found.group(2)} to {int(found.group(2)) + SITE}"
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        if not in_nets or clock is not None:
            continue
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start:
            entry = [start.group(1), False]
        if entry is not None and "USE CLOCK" in line:
            entry[1] = True
        found = re.match(r"^(\s*\+\s+ROUTED\s+\S+(?:\s+TAPER)?\s+\(\s*-?\d+\s+)(-?\d+)", line)
        if entry is not None and entry[1] and found:
            y = int(found.group(2))
            lines[index] = line[:found.start(2)] + str(y + TRACK) + line[found.end(2):]
            clock = f"{entry[0]} wire from y {y} to {y + TRACK}"
    if spare is None or clock is None:
        raise CaseError(f"{source}: no {'placed spare' if spare is None else 'routed clock net'}")
    Path(target).write_text("".join(lines))
    return f"spare {spare}, clock net {clock}"


def records(data):
    """(offset, length, type) of every record up to ENDLIB."""
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4:
            raise CaseError(f"bad record length {length} at byte {position}")
        yield position, length, kind
        position += length
        if kind == ENDLIB:
            return
    raise CaseError("no ENDLIB record")


def gds_moved(source, target, top):
    """The GDS with the first reference to MOVED_MASTER in the top cell
    shifted by OFFSET_X, every other byte as it was."""
    data = bytearray(Path(source).read_bytes())
    structure = None
    in_reference = False
    reference_name = None
    for position, length, kind in records(data):
        payload = bytes(data[position + 4:position + length])
        if kind == STRNAME:
            structure = payload.rstrip(b"\0").decode()
        elif kind == ENDSTR:
            structure = None
        elif kind in (SREF, AREF):
            in_reference = kind == SREF
            reference_name = None
        elif kind == SNAME and in_reference:
            reference_name = payload.rstrip(b"\0").decode()
        elif kind == XY and in_reference and structure == top and reference_name == MOVED_MASTER:
            x = int.from_bytes(payload[0:4], "big", signed=True)
            y = int.from_bytes(payload[4:8], "big", signed=True)
            data[position + 4:position + 8] = (x + OFFSET_X).to_bytes(4, "big", signed=True)
            Path(target).write_bytes(data)
            return f"{MOVED_MASTER} at ({x}, {y}) in {top} moved to x {x + OFFSET_X}"
        elif kind == ENDEL:
            in_reference = False
    raise CaseError(f"{source}: no reference to {MOVED_MASTER} in {top}")


def gds_restamped(source, target):
    """The GDS with every date of its headers set to 1 January 2030, the
    layout untouched."""
    data = bytearray(Path(source).read_bytes())
    date = b"".join(value.to_bytes(2, "big") for value in (2030, 1, 1, 0, 0, 0))
    stamped = 0
    for position, length, kind in records(data):
        if kind in (BGNLIB, BGNSTR) and length == 28:
            data[position + 4:position + 28] = date + date
            stamped += 1
    Path(target).write_bytes(data)
    return f"{stamped} headers dated 2030-01-01"


def top_of(layout, top):
    cell = layout.cell(top)
    if cell is None:
        raise CaseError(f"no cell {top}")
    return cell


def gds_rewired(source, target, top, strap):
    """The GDS with wiring changed on Metal2, Via2 and Metal3 of the top
    cell, and with a TopMetal2 strap as well when strap is set."""
    layout = db.Layout()
    layout.read(source)
    cell = top_of(layout, top)
    shapes = cell.shapes(layout.layer(*METAL2))
    removed = next(iter(shapes.each()), None)
    if removed is None:
        raise CaseError(f"{source}: no Metal2 shape in {top}")
    note = [f"Metal2 shape {removed.box if removed.is_box() else removed.polygon} taken out"]
    shapes.erase(removed)
    cell.shapes(layout.layer(*METAL3)).insert(db.Box(*NEW_WIRE))
    via = layout.cell(VIA2_CELL)
    if via is None:
        raise CaseError(f"{source}: no cell {VIA2_CELL}")
    cell.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(*NEW_VIA))))
    note.append(f"Metal3 wire {NEW_WIRE} and {VIA2_CELL} at {NEW_VIA} added")
    if strap:
        cell.shapes(layout.layer(*TOPMETAL2)).insert(db.Box(*NEW_STRAP))
        note.append(f"TopMetal2 strap {NEW_STRAP} added")
    layout.write(target)
    return ", ".join(note)


def main():
    parser = argparse.ArgumentParser(description="Writes an altered copy of a base layout.")
    parser.add_argument("case", choices=("def-moved", "def-spare-clock", "gds-moved", "gds-restamped",
                                         "gds-rewired", "gds-topmetal2"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="orc_top")
    args = parser.parse_args()
    try:
        if args.case == "def-moved":
            note = def_moved(args.source, args.target)
        elif args.case == "def-spare-clock":
            note = def_spare_clock(args.source, args.target)
        elif args.case == "gds-moved":
            note = gds_moved(args.source, args.target, args.top)
        elif args.case == "gds-restamped":
            note = gds_restamped(args.source, args.target)
        else:
            note = gds_rewired(args.source, args.target, args.top, args.case == "gds-topmetal2")
    except (CaseError, OSError) as error:
        sys.exit(f"base_copies: {error}")
    print(f"{args.case}: {note}")


if __name__ == "__main__":
    main()
