#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_revision.py
# Revision tie cell pairs and their read logic
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_clamps import Netlist, default_liberty, read_liberty

ROOT = Path(__file__).resolve().parent.parent

WRAPPER = "u_apb.u_bridge.u_revision"
BITS = 8
HIGH_CELL = ("sg13g2_tiehi", "L_HI")
LOW_CELL = ("sg13g2_tielo", "L_LO")


def package_revision(path):
    """REVISION of the released base layers, the low byte of ID_VALUE."""
    found = re.search(r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", Path(path).read_text())
    if found is None:
        raise ValueError(f"{path}: no ID_VALUE")
    return int(found.group(1).replace("_", ""), 16) & 0xFF


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level orc_top netlist")
    parser.add_argument("--top", default="orc_top")
    parser.add_argument("--wrapper", default=WRAPPER, help="instance path of orc_revision")
    parser.add_argument("--revision", type=lambda text: int(text, 0), default=None,
                        help="expected REVISION; default: the low byte of ID_VALUE in the package")
    parser.add_argument("--package", default=ROOT / "rtl" / "orc_apb_pkg.sv")
    parser.add_argument("--liberty", nargs="+", default=None, help="default: the kit's slow Liberty")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    liberty = arguments.liberty if arguments.liberty is not None else default_liberty()
    if not liberty:
        print("check_revision: no Liberty given and PDK_ROOT is not set")
        return 1
    for path in [arguments.netlist, arguments.package, *liberty]:
        if not Path(path).is_file():
            print(f"check_revision: missing {path}")
            return 1

    cells = {}
    for path in liberty:
        read_liberty(path, cells)
    try:
        expected = arguments.revision if arguments.revision is not None else package_revision(arguments.package)
        netlist = Netlist(arguments.netlist, arguments.top, cells, {})
    except (ValueError, IndexError) as error:
        print(f"check_revision: {error}")
        return 1
    problems = []

    # Cells of the wrapper
    prefix = arguments.wrapper + "."
    names = {f"{prefix}u_bit{bit}_{side}" for bit in range(BITS) for side in ("high", "low")}
    inside = sorted(name for name in netlist.instances if name.startswith(prefix))
    for name in inside:
        if name not in names:
            problems.append(f"{name}: {netlist.master(name)} is not a tie cell of a revision bit")
    masters = [netlist.master(name) for name in inside if name in names]
    print(f"netlist  {arguments.netlist}")
    print(f"wrapper  {arguments.wrapper}: {len(inside)} cells, {masters.count(HIGH_CELL[0])} {HIGH_CELL[0]}, "
          f"{masters.count(LOW_CELL[0])} {LOW_CELL[0]}")

    # Each bit: exactly one cell of its pair drives a net, and that net has
    # loads and no other driver
    revision = 0
    undecided = []
    print(f"{'bit':>3}  {'cell':<6} {'net':<40} {'loads':>5}")
    for bit in range(BITS):
        used = []
        for side, (master, pin) in (("high", HIGH_CELL), ("low", LOW_CELL)):
            name = f"{prefix}u_bit{bit}_{side}"
            if name not in netlist.instances:
                problems.append(f"bit {bit}: no cell {name}")
                continue
            if netlist.master(name) != master:
                problems.append(f"bit {bit}: {name} is {netlist.master(name)}, not {master}")
                continue
            net = netlist.pin_net(name, pin)
            if net is None:
                continue
            drivers = netlist.drivers.get(net, [])
            if len(drivers) != 1:
                problems.append(f"bit {bit}: net {net} of {name} has {len(drivers)} drivers")
            loads = netlist.loads.get(net, [])
            for kind, load, load_pin in loads:
                cell = netlist.cell(load) if kind == "cell" else None
                if cell is None or cell.direction(load_pin) != "input":
                    problems.append(f"bit {bit}: load {load} {load_pin or ''} of net {net} is not a known input pin")
            if loads:
                used.append((side, net, len(loads)))
        if len(used) != 1:
            problems.append(f"bit {bit}: {len(used)} cells of its pair feed read logic, not exactly one")
            undecided.append(str(bit))
            print(f"{bit:>3}  {'-':<6} {'-':<40} {'-':>5}")
            continue
        side, net, count = used[0]
        revision |= (side == "high") << bit
        print(f"{bit:>3}  {side:<6} {net:<40} {count:>5}")

    # The value the pairs give
    if undecided:
        print(f"REVISION not read, bits {', '.join(undecided)} undecided; expected 0x{expected:02X}")
    else:
        print(f"REVISION 0x{revision:02X}, expected 0x{expected:02X}")
        if revision != expected:
            problems.append(f"REVISION is 0x{revision:02X}, not 0x{expected:02X}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"check_revision: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print("check_revision: PASS, 16 tie cells, each bit fed by one cell of its pair")
    return 0


if __name__ == "__main__":
    sys.exit(main())
