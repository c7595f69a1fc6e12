#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# share_state.py
# Shared start state and boxes for a mutant miter
# -----------------------------------------------------------------------------

import argparse
import re
import sys

STATE_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
               "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
FIRST = "\\share_first_step"

# The kit's SRAM model stores A_DIN under A_BM only in a write (A_MEN and
# A_WEN high), and loads its output at an edge with A_MEN and A_REN high,
# from the word or, in a write, from the word as written.
SRAM_PREFIX = "RM_IHPSG13_"
SRAM_READ = {"\\A_MEN", "\\A_REN"}
SRAM_WRITTEN = {"\\A_ADDR", "\\A_DIN", "\\A_BM"}
STALE_PROBE = "sram_stale_"

# Data inputs that a box samples only through a clock gate, with the gate's
# enables. The front end's sums take a beat's pixels and weights while its
# valid or scan_en is high, and hold the products otherwise.
SAMPLED = {"orc_frontend_sums": ({"\\pixels", "\\weights"}, ("\\beat_valid", "\\scan_en"))}


def fail(message):
    print(f"share_state: {message}")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("state", help="flattened miter before clk2fflogic")
    parser.add_argument("logic", help="the same miter after clk2fflogic")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--leader", required=True)
    parser.add_argument("--follower", required=True)
    parser.add_argument("--prefix", required=True, help="module prefix of the follower's copy")
    parser.add_argument("--box", action="append", default=[], help="module name or prefix shared as a box")
    return parser.parse_args()


# ---- RTLIL reading ----------------------------------------------------------

def modules_of(lines):
    found = {}
    name = None
    for number, line in enumerate(lines):
        if line.startswith("module "):
            name, first = line.split()[1], number
        elif line == "end" and name is not None:
            found[name] = (first, number)
            name = None
    return found


def cells_of(lines, first, last):
    cells = {}
    number = first
    while number < last:
        text = lines[number].strip()
        if text.startswith("cell "):
            _, kind, name = text.split(None, 2)
            start = number
            while lines[start - 1].strip().startswith("attribute "):
                start -= 1
            cell = {"type": kind, "parameters": {}, "connections": {}}
            number += 1
            while lines[number].strip() != "end":
                words = lines[number].strip().split(None, 2)
                if words[0] == "connect":
                    cell["connections"][words[1]] = words[2]
                elif words[0] == "parameter":
                    cell["parameters"][words[1]] = words[-1]
                number += 1
            cell["span"] = (start, number)
            cells[name] = cell
        number += 1
    return cells


def directions_of(lines, first, last):
    ports = {}
    for line in lines[first:last]:
        words = line.split()
        if not words or words[0] != "wire":
            continue
        width = int(words[words.index("width") + 1]) if "width" in words else 1
        for direction in ("input", "output", "inout"):
            if direction in words:
                ports[words[-1]] = (direction, width)
    return ports


def split_connect(text):
    """Target and source of a module-level connect statement."""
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


def read(path, top):
    lines = open(path).read().split("\n")
    modules = modules_of(lines)
    if "\\" + top not in modules:
        fail(f"{path} has no module {top}")
    return lines, modules, cells_of(lines, *modules["\\" + top])


# ---- Copies -----------------------------------------------------------------

class Copies:
    def __init__(self, leader, follower):
        self.leader, self.follower = leader, follower
        self.marks = {leader: leader + ".", follower: follower + "."}

    def owner(self, text):
        owners = [copy for copy, mark in self.marks.items() if mark in text]
        if len(owners) == 1 and text.count(self.marks[owners[0]]) == 1:
            return owners[0]
        return None

    def neutral(self, text, copy):
        return text.replace(self.marks[copy], "COPY.")

    def other(self, name):
        return name.replace(self.marks[self.follower], self.marks[self.leader], 1)


def pair_state(cells, copies):
    """Registers of the two copies matched by name; the rest is reported."""
    keyed = {copies.leader: {}, copies.follower: {}}
    for name, cell in sorted(cells.items()):
        if cell["type"] not in STATE_TYPES:
            continue
        for text in (re.sub(r"\$\d+$", "", name), cell["connections"].get("\\Q", ""),
                     cell["connections"].get("\\D", "")):
            copy = copies.owner(text)
            if copy is not None:
                key = copies.neutral(text, copy)
                if key in keyed[copy]:
                    fail(f"{name} and {keyed[copy][key]} have one name")
                keyed[copy][key] = name
                break
    pairs = []
    free = []
    changed = []
    for key in sorted(set(keyed[copies.leader]) | set(keyed[copies.follower])):
        leader = keyed[copies.leader].get(key)
        follower = keyed[copies.follower].get(key)
        if leader is None or follower is None:
            free.append(f"{leader or follower} has no counterpart")
            continue
        width = cells[leader]["parameters"].get("\\WIDTH", "1")
        if width != cells[follower]["parameters"].get("\\WIDTH", "1"):
            fail(f"{leader} and {follower} differ in width")
        if cells[leader]["type"] != cells[follower]["type"]:
            changed.append(f"{follower} is {cells[follower]['type']}, {leader} is {cells[leader]['type']}")
        pairs.append((cells[leader]["connections"]["\\Q"], cells[follower]["connections"]["\\Q"],
                      int(cells[leader]["parameters"].get("\\WIDTH", "1"))))
    return pairs, free, changed


def is_box(kind, boxes, prefix):
    kind = kind.lstrip("\\")
    if kind.startswith(prefix):
        kind = kind[len(prefix):]
    return kind.startswith(SRAM_PREFIX) or kind in boxes


# ---- Main -------------------------------------------------------------------

def main():
    options = arguments()
    copies = Copies(options.leader, options.follower)
    _, _, before = read(options.state, options.top)
    pairs, free, changed = pair_state(before, copies)
    if free:
        for line in free:
            print(f"share_state: {line}")
        fail(f"{len(free)} registers not paired")

    lines, modules, cells = read(options.logic, options.top)
    first, last = modules["\\" + options.top]
    wires = ["  attribute \\init 1'1", f"  wire {FIRST}"]
    added = ["  cell $ff \\share_first_step_register", "    parameter \\WIDTH 1", "    connect \\D 1'0",
             f"    connect \\Q {FIRST}", "  end"]
    dropped = set()
    serial = 0

    def wire(stem, width=1):
        nonlocal serial
        serial += 1
        name = f"\\share_{stem}_{serial}"
        wires.append(f"  wire width {width} {name}")
        return name

    def cell(kind, connections, parameters=()):
        nonlocal serial
        serial += 1
        added.append(f"  cell {kind} \\share_{kind.lstrip('$')}_{serial}")
        added.extend(f"    parameter \\{key} {value}" for key, value in parameters)
        added.extend(f"    connect \\{port} {signal}" for port, signal in connections)
        added.append("  end")

    # Start state
    # Every register of both copies shows one free value in the first step,
    # the same in both, and its own after it. The clocks are held low in the
    # first step, so no edge samples what the registers of the proof's own
    # step hold then, and these all start at 0. The two copies are then equal
    # register by register from the first step on, which signal
    # correspondence needs for its base case.
    drivers = {}
    for number in range(first, last):
        line = lines[number]
        if line.startswith("  connect "):
            target, source = split_connect(line[len("  connect "):])
            drivers.setdefault(target, []).append((number, f"  connect {{}} {source}"))
        elif line.startswith("    connect \\Y ") or line.startswith("    connect \\Q "):
            port = line.split()[1]
            drivers.setdefault(line[len(f"    connect {port} "):], []).append((number, f"    connect {port} {{}}"))
    for leader, follower, width in pairs:
        start = wire("start", width)
        for signal in (leader, follower):
            found = drivers.get(signal, [])
            if len(found) != 1:
                fail(f"{signal} has {len(found)} drivers after clk2fflogic, not one")
            number, template = found[0]
            own = wire("own", width)
            lines[number] = template.format(own)
            cell("$mux", [("A", own), ("B", start), ("S", FIRST), ("Y", signal)], [("WIDTH", width)])

    def gate(kind, left, right=None, width=1):
        result = wire(kind.lstrip("$"))
        widths = [("A_SIGNED", 0), ("A_WIDTH", width), ("Y_WIDTH", 1)]
        pins = [("A", left)]
        if right is not None:
            widths += [("B_SIGNED", 0), ("B_WIDTH", width)]
            pins.append(("B", right))
        cell(kind, pins + [("Y", result)], widths)
        return result

    def register(data, stem):
        state = wire(stem)
        wires[-1:-1] = ["  attribute \\init 1'0"]
        cell("$ff", [("D", data), ("Q", state)], [("WIDTH", 1)])
        return state

    # SRAM output
    # The copies' SRAMs hold one content, since their writes are compared.
    # The follower's output is the leader's until an edge at which only one
    # of them loads its output, or both load from other words or writes,
    # and it is free from then on, until both load alike. Each register
    # below samples its input in the step before an edge, as clk2fflogic
    # has the design's registers do.
    def sram_reads(mine, theirs, ports, written):
        loads = gate("$and", theirs["\\A_MEN"], theirs["\\A_REN"])
        mine_loads = gate("$and", mine["\\A_MEN"], mine["\\A_REN"])
        either = gate("$or", loads, mine_loads)
        alike = gate("$and", loads, mine_loads)
        mine_written = gate("$and", mine["\\A_MEN"], mine["\\A_WEN"])
        alike = gate("$and", alike, gate("$eq", written, mine_written))
        for port in ("\\A_ADDR", "\\A_DIN", "\\A_BM"):
            equal = gate("$eq", theirs[port], mine[port], ports[port][1])
            if port != "\\A_ADDR":
                equal = gate("$or", equal, gate("$not", written))
            alike = gate("$and", alike, equal)
        clock = theirs["\\A_CLK"]
        edge = gate("$and", clock, gate("$not", register(clock, "clock_before")))
        loaded_before = register(either, "loaded_before")
        alike_before = register(alike, "alike_before")
        stale = wire("stale")
        stale_before = register(stale, "stale_before")
        at_edge = wire("at_edge")
        cell("$mux", [("A", stale_before), ("B", gate("$not", alike_before)), ("S", loaded_before),
                      ("Y", at_edge)], [("WIDTH", 1)])
        cell("$mux", [("A", stale_before), ("B", at_edge), ("S", edge), ("Y", stale)], [("WIDTH", 1)])
        return stale

    # Shared boxes
    # The follower's box is taken out and its outputs are the leader's, or
    # for an SRAM as above. Every input of the two must be equal in every
    # step in which the box reads it, and an SRAM's writes must match. An
    # input of the miter named for a shared SRAM, such as
    # sram_stale_u_fe_u_wt0_u_mem, becomes a wire that carries the
    # follower's stale flag, so that a lemma can state when it is clear.
    probes = set()
    for number in range(first, last):
        words = lines[number].split()
        if words[:1] == ["wire"] and words[-1].startswith("\\" + STALE_PROBE):
            if "input" not in words:
                fail(f"{words[-1]} must be an input of the miter")
            index = words.index("input")
            lines[number] = "  " + " ".join(words[:index] + words[index + 2:])
            probes.add(words[-1].lstrip("\\"))
    shared = 0
    compared = 0
    for name, box in sorted(cells.items()):
        if not is_box(box["type"], options.box, options.prefix) or copies.owner(name) != copies.follower:
            continue
        other = copies.other(name)
        if other not in cells or not is_box(cells[other]["type"], options.box, options.prefix):
            fail(f"no box {other} for {name}")
        theirs = cells[other]["connections"]
        kind = cells[other]["type"]
        if kind not in modules:
            fail(f"no ports known for {kind}")
        ports = directions_of(lines, *modules[kind])
        if not set(ports) == set(box["connections"]) == set(theirs):
            fail(f"{name} and {other} do not connect every port of {kind}")
        sram = kind.lstrip("\\").startswith(SRAM_PREFIX)
        if sram:
            written = gate("$and", theirs["\\A_MEN"], theirs["\\A_WEN"])
            stale = sram_reads(box["connections"], theirs, ports, written)
            probe = STALE_PROBE + name.lstrip("\\").replace(copies.marks[copies.follower], "", 1).replace(".", "_")
            if probe in probes:
                added.append(f"  connect \\{probe} {stale}")
                probes.remove(probe)
        for port, (direction, width) in sorted(ports.items()):
            mine = box["connections"][port]
            if direction == "output" and sram:
                free = wire("free", width)
                cell("$anyseq", [("Y", free)], [("WIDTH", width)])
                cell("$mux", [("A", theirs[port]), ("B", free), ("S", stale), ("Y", mine)], [("WIDTH", width)])
                continue
            if direction == "output":
                added.append(f"  connect {mine} {theirs[port]}")
                continue
            if direction != "input":
                fail(f"{name}: port {port} is {direction}")
            if sram and port in SRAM_READ:
                continue
            enable = "1'1"
            leading, following = theirs[port], mine
            sampled, enables = SAMPLED.get(kind.lstrip("\\"), (set(), ()))
            if port in sampled:
                enable = gate("$or", theirs[enables[0]], theirs[enables[1]])
            elif sram and port in SRAM_WRITTEN:
                enable = written
            elif sram and port == "\\A_WEN":
                leading = written
                following = gate("$and", box["connections"]["\\A_MEN"], mine)
            same = wire("same")
            cell("$eq", [("A", leading), ("B", following), ("Y", same)],
                 [("A_SIGNED", 0), ("B_SIGNED", 0), ("A_WIDTH", width), ("B_WIDTH", width), ("Y_WIDTH", 1)])
            label = "\\" + other.lstrip("\\").replace(copies.marks[copies.leader], "", 1) + "." + port.lstrip("\\")
            added.extend([f"  cell $assert {label}", f"    connect \\A {same}", f"    connect \\EN {enable}",
                          "  end"])
            compared += 1
        low, high = box["span"]
        dropped.update(range(low, high + 1))
        shared += 1
    if probes:
        fail(f"no shared SRAM for {', '.join(sorted(probes))}")
    for name, box in cells.items():
        if is_box(box["type"], options.box, options.prefix) and copies.owner(name) == copies.leader:
            if name.replace(copies.marks[copies.leader], copies.marks[copies.follower], 1) not in cells:
                fail(f"box {name} has no counterpart")

    # Registers of the proof's own step start at 0, where no start value is
    # given, as the miter's own flags have
    stepped = set()
    for name, state in cells.items():
        if state["type"] != "$ff" or name in dropped:
            continue
        low, high = state["span"]
        targets = [line.split(None, 2)[2] for line in lines[low:high] if line.startswith("    connect \\Q ")]
        if len(targets) != 1 or not re.fullmatch(r"[^\s{]\S*", targets[0]):
            fail(f"{name} does not drive one whole wire")
        stepped.add(targets[0])

    def zero(declarations, indices):
        found = []
        for index in indices:
            words = declarations[index].split()
            if words and words[0] == "wire" and words[-1] in stepped:
                width = int(words[words.index("width") + 1]) if "width" in words else 1
                found.append((index, width, declarations[index - 1].strip().startswith("attribute \\init")))
        for index, width, initialised in found:
            if not initialised:
                declarations[index] = f"  attribute \\init {width}'{'0' * width}\n" + declarations[index]
            stepped.discard(declarations[index].split()[-1])

    zero(lines, range(first, last))
    zero(wires, range(len(wires)))
    if stepped:
        fail(f"no wire declared for {len(stepped)} registers")

    result = [line for number, line in enumerate(lines[:last]) if number not in dropped]
    result[first + 1:first + 1] = wires
    open(options.output, "w").write("\n".join(result + added + lines[last:]))
    for line in changed:
        print(f"share_state: changed by the mutant: {line}")
    print(f"share_state: {len(pairs)} registers start equal, {shared} boxes shared with {compared} inputs compared")


if __name__ == "__main__":
    main()
