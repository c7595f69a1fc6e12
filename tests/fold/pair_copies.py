#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pair_copies.py
# One start state and shared SRAMs for two copies
# -----------------------------------------------------------------------------

import argparse
import re
import sys

STATE_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
               "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
FIRST_STEP = "\\pair_first_step"


def fail(message):
    print(f"pair_copies: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("state", help="the flattened design before its registers are rewritten")
    parser.add_argument("logic", help="the same design with its registers rewritten as logic")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--leader", required=True, help="instance of the copy whose start state both take")
    parser.add_argument("--follower", required=True, help="instance of the other copy")
    parser.add_argument("--shared", default="RM_IHPSG13_", help="type prefix of the boxes the copies share")
    parser.add_argument("--own", action="store_true",
                        help="let registers of the top outside both copies keep their own start values")
    return parser.parse_args()


# ---- RTLIL ------------------------------------------------------------------

def read_modules(lines):
    """First and last line of each module."""
    modules = {}
    name = None
    for number, line in enumerate(lines):
        if line.startswith("module "):
            name = line.split()[1]
            start = number
        elif line == "end" and name is not None:
            modules[name] = (start, number)
            name = None
    return modules


def read_cells(lines, start, end):
    """Type, parameters, connections and lines of each cell of a module."""
    cells = {}
    number = start
    while number < end:
        line = lines[number].strip()
        if line.startswith("cell "):
            _, kind, name = line.split(None, 2)
            first = number
            while lines[first - 1].strip().startswith("attribute "):
                first -= 1
            cell = {"type": kind, "parameters": {}, "connections": {}}
            number += 1
            while lines[number].strip() != "end":
                words = lines[number].strip().split(None, 2)
                if words[0] == "connect":
                    cell["connections"][words[1]] = words[2]
                elif words[0] == "parameter":
                    cell["parameters"][words[1]] = words[-1]
                number += 1
            cell["lines"] = (first, number)
            cells[name] = cell
        number += 1
    return cells


def port_directions(lines, start, end):
    directions = {}
    for line in lines[start:end]:
        words = line.split()
        if words and words[0] == "wire":
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            for direction in ("input", "output", "inout"):
                if direction in words:
                    directions[words[-1]] = (direction, width)
    return directions


def split_connect(text):
    """The two signals of a connect statement."""
    if text.startswith("{"):
        depth = 0
        for index, character in enumerate(text):
            depth += {"{": 1, "}": -1}.get(character, 0)
            if depth == 0:
                return text[:index + 1], text[index + 2:]
    words = text.split(" ")
    if len(words) > 1 and words[1].startswith("["):
        return " ".join(words[:2]), " ".join(words[2:])
    return words[0], " ".join(words[1:])


def read_design(path, top):
    lines = open(path).read().split("\n")
    modules = read_modules(lines)
    if "\\" + top not in modules:
        fail(f"{path}: no module {top}")
    return lines, modules, read_cells(lines, *modules["\\" + top])


# ---- Pairs ------------------------------------------------------------------

class Copies:
    def __init__(self, leader, follower):
        self.marks = {leader: f"{leader}.", follower: f"{follower}."}
        self.leader, self.follower = leader, follower

    def owner(self, text):
        """The copy that a name or signal belongs to, where exactly one mark is in it."""
        found = [copy for copy, mark in self.marks.items() if mark in text]
        if len(found) == 1 and text.count(self.marks[found[0]]) == 1:
            return found[0]
        return None

    def neutral(self, text, copy):
        return text.replace(self.marks[copy], "COPY.")


def state_pairs(cells, copies, own=False):
    """Registers and latches of the two copies, paired by name.

    A numeric suffix is the tool's and is not compared. A cell with a name of
    the tool's alone is known by the signal at its output, or else at its input.
    """
    keyed = {copies.leader: {}, copies.follower: {}}
    problems = []
    for name, cell in sorted(cells.items()):
        if cell["type"] not in STATE_CELLS:
            continue
        key = None
        for text in (re.sub(r"\$\d+$", "", name), cell["connections"].get("\\Q", ""),
                     cell["connections"].get("\\D", "")):
            copy = copies.owner(text)
            if copy is not None:
                key = (copy, copies.neutral(text, copy))
                break
        if key is None:
            if not own:
                problems.append(f"{name} belongs to neither copy")
        elif key[1] in keyed[key[0]]:
            problems.append(f"{name} and {keyed[key[0]][key[1]]} have one name")
        else:
            keyed[key[0]][key[1]] = name

    pairs = []
    for key in sorted(set(keyed[copies.leader]) | set(keyed[copies.follower])):
        leader = keyed[copies.leader].get(key)
        follower = keyed[copies.follower].get(key)
        if leader is None or follower is None:
            problems.append(f"{leader or follower} has no counterpart")
            continue
        if (cells[leader]["type"], cells[leader]["parameters"]) != (cells[follower]["type"], cells[follower]["parameters"]):
            problems.append(f"{leader} and {follower} differ in type or parameters")
            continue
        pairs.append((cells[leader]["connections"]["\\Q"], cells[follower]["connections"]["\\Q"],
                      int(cells[leader]["parameters"].get("\\WIDTH", "1"))))
    if problems:
        for problem in problems[:20]:
            print(f"pair_copies: {problem}")
        fail(f"{len(problems)} registers or latches not paired")
    return pairs


# ---- Main -------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    copies = Copies(arguments.leader, arguments.follower)
    _, _, before = read_design(arguments.state, arguments.top)
    pairs = state_pairs(before, copies, arguments.own)

    lines, modules, cells = read_design(arguments.logic, arguments.top)
    start, end = modules["\\" + arguments.top]
    wires = []
    added = []
    dropped = set()
    serial = 0

    def new_wire(stem, width=1):
        nonlocal serial
        serial += 1
        name = f"\\pair_{stem}_{serial}"
        wires.append(f"  wire width {width} {name}")
        return name

    # ---- Start state --------------------------------------------------------

    # The follower's registers and latches show the leader's values in the
    # first step and keep their own from then on. Their sampled values are
    # taken from what they show, so one start state holds for both copies.
    wires += ["  attribute \\init 1'1", f"  wire {FIRST_STEP}"]
    added += [
        "  cell $ff \\pair_first_step_register",
        "    parameter \\WIDTH 1",
        "    connect \\D 1'0",
        f"    connect \\Q {FIRST_STEP}",
        "  end",
    ]

    # A signal is driven by a connect statement or by a cell's output
    drivers = {}
    for number in range(start, end):
        line = lines[number]
        if line.startswith("  connect "):
            target, source = split_connect(line[len("  connect "):])
            drivers.setdefault(target, []).append((number, f"  connect {{}} {source}"))
        elif line.startswith("    connect \\Y ") or line.startswith("    connect \\Q "):
            port = line.split()[1]
            drivers.setdefault(line[len(f"    connect {port} "):], []).append((number, f"    connect {port} {{}}"))
    for leader, follower, width in pairs:
        found = drivers.get(follower, [])
        if len(found) != 1:
            fail(f"{follower}: {len(found)} drivers after the registers were rewritten, not one")
        number, template = found[0]
        own = new_wire("own", width)
        lines[number] = template.format(own)
        added += [
            f"  cell $mux \\pair_start_{serial}",
            f"    parameter \\WIDTH {width}",
            f"    connect \\A {own}",
            f"    connect \\B {leader}",
            f"    connect \\S {FIRST_STEP}",
            f"    connect \\Y {follower}",
            "  end",
        ]

    # ---- Shared boxes -------------------------------------------------------

    # The follower's box is taken out, its outputs are driven by the
    # leader's, and every input of the two must be equal in every step.
    boxes = 0
    for name, cell in sorted(cells.items()):
        if not cell["type"].lstrip("\\").startswith(arguments.shared):
            continue
        if copies.owner(name) != copies.follower:
            continue
        other = name.replace(copies.marks[copies.follower], copies.marks[copies.leader], 1)
        if other not in cells or cells[other]["type"] != cell["type"]:
            fail(f"no box {other} for {name}")
        if cell["type"] not in modules:
            fail(f"no ports known for {cell['type']}")
        directions = port_directions(lines, *modules[cell["type"]])
        if not set(directions) == set(cell["connections"]) == set(cells[other]["connections"]):
            fail(f"{name} and {other} do not connect every port of {cell['type']}")
        for port, (direction, width) in sorted(directions.items()):
            mine = cell["connections"][port]
            theirs = cells[other]["connections"][port]
            if direction == "output":
                added.append(f"  connect {mine} {theirs}")
                continue
            if direction != "input":
                fail(f"{name}: port {port} is {direction}")
            same = new_wire("same")
            label = "\\" + other.lstrip("\\").replace(copies.marks[copies.leader], "", 1) + "." + port.lstrip("\\")
            added += [
                f"  cell $eq \\pair_compare_{serial}",
                "    parameter \\A_SIGNED 0",
                "    parameter \\B_SIGNED 0",
                f"    parameter \\A_WIDTH {width}",
                f"    parameter \\B_WIDTH {width}",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {theirs}",
                f"    connect \\B {mine}",
                f"    connect \\Y {same}",
                "  end",
                f"  cell $assert {label}",
                f"    connect \\A {same}",
                "    connect \\EN 1'1",
                "  end",
            ]
        low, high = cell["lines"]
        dropped.update(range(low, high + 1))
        boxes += 1
    for name, cell in cells.items():
        if cell["type"].lstrip("\\").startswith(arguments.shared) and copies.owner(name) == copies.leader:
            if name.replace(copies.marks[copies.leader], copies.marks[copies.follower], 1) not in cells:
                fail(f"box {name} has no counterpart")

    # ---- Output -------------------------------------------------------------

    result = [line for number, line in enumerate(lines[:end]) if number not in dropped]
    result[start + 1:start + 1] = wires
    open(arguments.output, "w").write("\n".join(result + added + lines[end:]))
    print(f"pair_copies: {len(pairs)} registers and latches start equal, {boxes} SRAMs shared")


if __name__ == "__main__":
    main()
