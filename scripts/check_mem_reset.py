#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_mem_reset.py
# Reset of the registers in front of the SRAM pins
# -----------------------------------------------------------------------------

import argparse
import itertools
import re
import sys
from pathlib import Path

from check_clamps import (Netlist, default_liberty, evaluate_function, parse_function, partition_ports,
                          read_liberty, through_buffers)

ROOT = Path(__file__).resolve().parent.parent

PARTITION = "u_cal"
MACROS = 8
RESET_PORT = "rst_n"
TEST_PORT = "test_mode"
RELEASED_FLOP = "u_core_rst_sync.released"
HELD_FLOP = "u_core_rst_sync.g_memory.held"
ENABLE_CELL = "u_core_rst_sync.g_memory.u_enable_mux.u_cell"
LEAVES = ("released", "held", RESET_PORT, TEST_PORT)


# Both synchronized resets bypass to rst_n in test mode. The memory reset
# also waits for the held copy of the released stage, so in function mode it
# asserts only after a clk edge.
RESETS = (
    ("memory reset", lambda values: values[RESET_PORT] if values[TEST_PORT] else values["held"] or values["released"]),
    ("core reset", lambda values: values[RESET_PORT] if values[TEST_PORT] else values["released"]),
    ("rst_n port", lambda values: values[RESET_PORT]),
)


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty roles
# -----------------------------------------------------------------------------

CELL_HEAD = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
PIN_HEAD = re.compile(r'\bpin\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{')
ASYNCHRONOUS = re.compile(r'\b(?:clear|preset)\s*:\s*"([^"]*)"\s*;')
CLOCK = re.compile(r'\bclock\s*:\s*"?true"?\s*;')
MEMORY = re.compile(r"\bmemory\s*\(\s*\)\s*\{")


def read_roles(path, cells):
    """Asynchronous pins with the expression that makes each active, clock
    pins, and whether the cell is a memory."""
    text = Path(path).read_text()
    heads = list(CELL_HEAD.finditer(text))
    for index, head in enumerate(heads):
        cell = cells.get(head.group(1))
        if cell is None:
            continue
        body = text[head.end():heads[index + 1].start() if index + 1 < len(heads) else len(text)]
        for expression in ASYNCHRONOUS.findall(body):
            for pin in re.findall(r"[A-Za-z_]\w*", expression):
                cell.asynchronous[pin] = parse_function(expression)
        pins = list(PIN_HEAD.finditer(body))
        for found in CLOCK.finditer(body):
            owner = [pin for pin in pins if pin.start() < found.start()]
            if owner:
                cell.clocks.add(re.sub(r"\[.*$", "", owner[-1].group(1)))
        cell.memory = cell.memory or MEMORY.search(body) is not None


def active(tree, level):
    """Whether an asynchronous pin at this level holds its flop."""
    return evaluate_function(tree, lambda _: level)


# -----------------------------------------------------------------------------
# Netlist walks
# -----------------------------------------------------------------------------

def find_flop(netlist, register):
    found = [name for name in netlist.instances
             if (name == register or name.startswith(register + "$"))
             and netlist.cell(name) is not None and netlist.cell(name).sequential]
    return (found[0] if len(found) == 1 else None), len(found)


def register_name(instance):
    """The RTL register and bit of a flop, as synthesis names it."""
    name = instance.split("$")[0]
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def driver_of(netlist, net):
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        raise CheckError(f"net {net} has {len(drivers)} drivers")
    return drivers[0]


def is_logic(netlist, instance, pin):
    cell = netlist.cell(instance)
    return cell is not None and not cell.sequential and pin in cell.functions


def input_nets(netlist, instance):
    """Each input pin of a cell with its net, or with its constant."""
    cell = netlist.cell(instance)
    pins = netlist.instances[instance][1]
    found = []
    for pin, direction in cell.directions.items():
        if direction != "input":
            continue
        nets = pins.get(pin)
        if not nets:
            raise CheckError(f"{netlist.master(instance)} {instance}: input {pin} is open")
        net = netlist.find(nets[0])
        found.append((pin, None, net == "1'b1") if net.startswith("1'b") else (pin, net, None))
    return found


def start_points(netlist, net, memo, depth=0):
    """Where a net's combinational cone starts, as (kind, instance, pin)."""
    if net in memo:
        return memo[net]
    if net.startswith("1'b"):
        return frozenset({("constant", net, None)})
    if depth > 500:
        raise CheckError(f"a loop or a cone deeper than 500 cells at net {net}")
    kind, instance, pin = driver_of(netlist, net)
    if kind == "port":
        found = {("port", instance, None)}
    elif instance.lstrip("\\").strip() == ENABLE_CELL:
        found = {("memory enable", instance, pin)}
    elif instance == PARTITION:
        found = {("partition", instance, pin)}
    elif netlist.cell(instance) is None:
        raise CheckError(f"{netlist.master(instance)} {instance} is not a library cell")
    elif netlist.cell(instance).sequential:
        found = {("memory" if netlist.cell(instance).memory else "register", instance, pin)}
    elif not is_logic(netlist, instance, pin):
        raise CheckError(f"{netlist.master(instance)} {instance}/{pin} has no function")
    else:
        found = set()
        sources = input_nets(netlist, instance)
        if not sources:
            found.add(("constant", instance, pin))
        for _, source, constant in sources:
            if source is None:
                found.add(("constant", f"1'b{int(constant)}", None))
            else:
                found |= start_points(netlist, source, memo, depth + 1)
    memo[net] = frozenset(found)
    return memo[net]


# -----------------------------------------------------------------------------
# Reset sources
# -----------------------------------------------------------------------------

class Resets:
    """Names the reset on a net by its function of the synchronizer's two
    flops and the ports rst_n and test_mode."""

    def __init__(self, netlist, released, held):
        self.netlist = netlist
        self.leaves = {netlist.find(port): (port, False) for port in (RESET_PORT, TEST_PORT)}
        for name, flop in (("released", released), ("held", held)):
            if flop is None:
                continue
            for pin, inverted in (("Q", False), ("Q_N", True)):
                net = netlist.pin_net(flop, pin)
                if net is not None:
                    self.leaves[net] = (name, inverted)
        self.memo = {}

    def value(self, net, values, memo):
        if net not in memo:
            if net.startswith("1'b"):
                memo[net] = net == "1'b1"
            elif net in self.leaves:
                name, inverted = self.leaves[net]
                memo[net] = values[name] != inverted
            else:
                _, instance, pin = driver_of(self.netlist, net)
                inputs = {name: (source, constant) for name, source, constant in input_nets(self.netlist, instance)}

                def input_value(name):
                    source, constant = inputs[name]
                    return constant if source is None else self.value(source, values, memo)

                tree = parse_function(self.netlist.cell(instance).functions[pin])
                memo[net] = evaluate_function(tree, input_value)
        return memo[net]

    def reach(self, net, found, seen):
        """Leaves of the cone, or the first start that is not one."""
        if net in seen or net.startswith("1'b"):
            return None
        seen.add(net)
        if net in self.leaves:
            found.add(self.leaves[net][0])
            return None
        kind, instance, pin = driver_of(self.netlist, net)
        if kind == "port":
            return f"port {instance}"
        if not is_logic(self.netlist, instance, pin):
            return f"{self.netlist.master(instance)} {instance}/{pin}"
        for _, source, _ in input_nets(self.netlist, instance):
            if source is not None:
                problem = self.reach(source, found, seen)
                if problem:
                    return problem
        return None

    def source(self, net, tree):
        """One of RESETS, none when tied inactive, or other with the reason."""
        key = (net, str(tree))
        if key not in self.memo:
            found = set()
            problem = self.reach(net, found, set())
            if problem:
                self.memo[key] = f"other, from {problem}"
                return self.memo[key]
            table = []
            for bits in itertools.product((False, True), repeat=len(LEAVES)):
                values = dict(zip(LEAVES, bits))
                table.append((values, self.value(net, values, {})))
            result = None
            if not found:
                result = "other, tied active" if active(tree, table[0][1]) else "none, tied inactive"
            for name, function in RESETS:
                if result is None and all(level == function(values) for values, level in table):
                    result = name
            self.memo[key] = result or f"other, a function of {', '.join(sorted(found))}"
        return self.memo[key]

    def of_flop(self, instance):
        """The reset of a flop over all its asynchronous pins."""
        cell = self.netlist.cell(instance)
        sources = set()
        for pin, tree in cell.asynchronous.items():
            connected = self.netlist.instances[instance][1].get(pin)
            if not connected:
                sources.add(f"other, {pin} open")
                continue
            net = self.netlist.find(connected[0])
            sources.add(self.source(net, tree))
        return "; ".join(sorted(sources)) if sources else "none, no asynchronous pin"


def check_synchronizer(netlist, resets, released, held):
    problems = []
    shift, driver, inverted = through_buffers(netlist, netlist.pin_net(held, "D"))
    if shift != netlist.pin_net(released, "Q") or inverted:
        problems.append(f"{held}/D does not copy {released}/Q")
    if resets.of_flop(held) != "none, tied inactive":
        problems.append(f"{held} has a reset ({resets.of_flop(held)})")
    if resets.of_flop(released) != "rst_n port":
        problems.append(f"{released} is not reset by port {RESET_PORT} ({resets.of_flop(released)})")

    # The memory enable must be the memory reset's function on a cell of its own
    enables = [name for name in netlist.instances if name.lstrip("\\").strip() == ENABLE_CELL]
    if len(enables) != 1:
        problems.append(f"{len(enables)} memory enable cells {ENABLE_CELL}, not 1")
        return problems
    cell = netlist.cell(enables[0])
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"] if cell else []
    net = netlist.pin_net(enables[0], outputs[0]) if len(outputs) == 1 else None
    if net is None:
        problems.append(f"{enables[0]} has no single connected output")
        return problems
    memory_reset = dict(RESETS)["memory reset"]
    for bits in itertools.product((False, True), repeat=len(LEAVES)):
        values = dict(zip(LEAVES, bits))
        if resets.value(net, values, {}) != memory_reset(values):
            problems.append(f"{enables[0]} does not give the memory reset's function")
            break
    return problems


# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

def pin_groups(netlist, macro, memo, problems):
    """Start points of each input pin group of a macro other than its clocks."""
    cell = netlist.cell(macro)
    pins = netlist.instances[macro][1]
    groups = {}
    for pin, direction in cell.directions.items():
        if direction != "input" or pin in cell.clocks or "[" in pin:
            continue
        nets = pins.get(pin)
        if not nets:
            problems.append(f"{macro}/{pin} is not connected")
            continue
        points = set()
        for bit in nets:
            points |= start_points(netlist, netlist.find(bit), memo)
        groups[pin] = (len(nets), points)
    return groups


def describe(netlist, resets, macro, group, points, registers):
    """Lines naming each register with a reset by its reset, and counts of
    the other start points."""
    counts = {}
    flops = {}
    for kind, instance, _ in sorted(points, key=lambda point: (point[0], str(point[1]))):
        if kind != "register":
            counts[kind] = counts.get(kind, 0) + 1
            continue
        source = resets.of_flop(instance)
        if source.startswith("none"):
            counts["no reset"] = counts.get("no reset", 0) + 1
            continue
        name, bit = register_name(instance)
        entry = registers.setdefault(name, {"bits": set(), "sources": set(), "pins": set(), "flops": set()})
        entry["bits"].add(bit)
        entry["sources"].add(source)
        entry["pins"].add(f"{macro}/{group}")
        entry["flops"].add(instance)
        flops.setdefault((name, source), set()).add(bit)
    lines = [f"{name}{bit_span(bits)} {source}" for (name, source), bits in sorted(flops.items())]
    lines += [f"{counts[kind]} {kind}" for kind in ("memory enable", "no reset", "constant", "port", "partition",
                                                    "memory")
              if kind in counts]
    return lines


def bit_span(bits):
    bits = sorted(bit for bit in bits if bit is not None)
    if not bits:
        return ""
    if len(bits) > 1 and bits == list(range(bits[0], bits[-1] + 1)):
        return f"[{bits[-1]}:{bits[0]}]"
    return "[" + ",".join(str(bit) for bit in bits) + "]"


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level orc_top netlist, synthesized or final")
    parser.add_argument("--top", default="orc_top")
    parser.add_argument("--partition", default=ROOT / "rtl" / "orc_cal.sv", help="orc_cal source for its port list")
    parser.add_argument("--liberty", nargs="+", default=None, help="default: the kit's slow Liberty")
    parser.add_argument("--macros", type=int, default=MACROS, help="number of always-on SRAM macros")
    return parser.parse_args()


def read_design(arguments, liberty):
    cells = {}
    for path in liberty:
        read_liberty(path, cells)
    for cell in cells.values():
        cell.asynchronous, cell.clocks, cell.memory = {}, set(), False
    for path in liberty:
        read_roles(path, cells)
    ports = partition_ports(arguments.partition)
    boxes = {"orc_cal": {re.sub(r"\[\d+\]$", "", port): direction for port, direction in ports.items()}}
    return Netlist(arguments.netlist, arguments.top, cells, boxes)


def main():
    sys.setrecursionlimit(20000)
    arguments = parse_arguments()
    liberty = arguments.liberty if arguments.liberty is not None else default_liberty()
    missing = [str(path) for path in [arguments.netlist, arguments.partition, *liberty] if not Path(path).is_file()]
    if not liberty or missing:
        print(f"check_mem_reset: missing {', '.join(missing) or 'Liberty, PDK_ROOT is not set'}")
        print("MEM RESET FAIL")
        return 1
    try:
        netlist = read_design(arguments, liberty)
    except (ValueError, IndexError, KeyError) as error:
        print(f"check_mem_reset: unparsed netlist: {error}")
        print("MEM RESET FAIL")
        return 1

    # Core reset synchronizer
    problems = []
    if PARTITION not in netlist.instances or netlist.cell(PARTITION) is not None:
        problems.append(f"no black box {PARTITION}")
    for port in (RESET_PORT, TEST_PORT):
        if netlist.ports.get(port) != "input":
            problems.append(f"no input port {port}")
    released, count = find_flop(netlist, RELEASED_FLOP)
    if released is None:
        problems.append(f"{count} flops of {RELEASED_FLOP}, not one")
    held, count = find_flop(netlist, HELD_FLOP)
    if held is None:
        problems.append(f"{count} flops of {HELD_FLOP}, not one")
    resets = Resets(netlist, released, held)
    print(f"netlist  {arguments.netlist}")
    print(f"released {released or '-'}")
    print(f"held     {held or '-'}")

    # Start points of every macro input
    macros = sorted(name for name in netlist.instances
                    if netlist.cell(name) is not None and netlist.cell(name).memory
                    and not name.startswith(PARTITION + "."))
    print(f"macros   {len(macros)} always-on, {arguments.macros} expected")
    if len(macros) != arguments.macros:
        problems.append(f"{len(macros)} always-on macros found, not {arguments.macros}")
    registers = {}
    try:
        if released is not None and held is not None:
            problems += check_synchronizer(netlist, resets, released, held)
        memo = {}
        print("")
        print(f"{'macro':<22} {'pin group':<12} {'bits':>4}  start points")
        for macro in macros:
            for group, (bits, points) in pin_groups(netlist, macro, memo, problems).items():
                lines = describe(netlist, resets, macro, group, points, registers) or ["-"]
                print(f"{macro:<22} {group:<12} {bits:>4}  {lines[0]}")
                for line in lines[1:]:
                    print(f"{'':<22} {'':<12} {'':>4}  {line}")
    except CheckError as error:
        problems.append(f"cone not traced: {error}")

    # Registers with a reset, by RTL name
    print("")
    print(f"{'register':<36} {'flops':>5}  {'reset':<14} macro pins")
    for name, entry in sorted(registers.items()):
        source = "; ".join(sorted(entry["sources"]))
        reached = sorted(entry["pins"])
        shown = ", ".join(reached[:3]) + (f" and {len(reached) - 3} more" if len(reached) > 3 else "")
        print(f"{name:<36} {len(entry['flops']):>5}  {source:<14} {shown}")
        if source != "memory reset":
            further = f" and {plural(len(reached) - 1, 'more pin group')}" if len(reached) > 1 else ""
            problems.append(f"{name} ({plural(len(entry['flops']), 'flop')}) has the {source}, "
                            f"and reaches {reached[0]}{further}")
    if not registers and not problems:
        problems.append("no register with a reset reaches an always-on macro")

    print("")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"MEM RESET FAIL: {plural(len(problems), 'problem')}")
        return 1
    flops = sum(len(entry["flops"]) for entry in registers.values())
    print(f"MEM RESET PASS: {len(macros)} always-on macros, {len(registers)} registers ({flops} flops) "
          f"with a reset reach their pins, all on the memory reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
