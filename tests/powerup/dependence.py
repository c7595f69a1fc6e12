#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# dependence.py
# Miters of the top's next state on the partition's clamps
# -----------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

CLOCK_GATE = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"
CLOCK_PORTS = ("clk", "pclk")
REGISTER = "$dff"
NO_OUTPUT = {"$scopeinfo", "$assert", "$assume", "$cover", "$check", "$print"}
STATE_TYPES = ("$dff", "$adff", "$sdff", "$aldff", "$dlatch", "$adlatch", "$sr", "$ff", "$mem",
               "$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR", "$_FF")
GATE_PORTS = {"$_AND_": "AB", "$_OR_": "AB", "$_XOR_": "AB", "$_MUX_": "ABS"}


def fail(message):
    print(f"dependence: {message}")
    sys.exit(1)


def directions(cell, wanted):
    given = cell.get("port_directions", {})
    return [port for port in cell["connections"] if given.get(port) == wanted]


def gate(kind, inputs, output):
    ports = GATE_PORTS[kind]
    connections = {port: [bit] for port, bit in zip(ports, inputs)}
    connections["Y"] = [output]
    port_directions = {port: "input" for port in ports}
    port_directions["Y"] = "output"
    return {"hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
            "port_directions": port_directions, "connections": connections}


class Design:
    """The flattened top read as next-state logic."""

    def __init__(self, module, args):
        self.args = args
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.ports = module["ports"]
        self.last = 2 + max(bit for cell in self.cells.values()
                            for bits in cell["connections"].values()
                            for bit in bits if isinstance(bit, int))
        self.logic = {}
        self.stored = {}
        self.compared = {}
        self.read_clamps()
        self.free_constants()
        self.read_state()
        self.read_names()

    def allocate(self):
        self.last += 1
        return self.last

    def net(self, name):
        if name in self.netnames:
            return self.netnames[name]["bits"]
        if name in self.ports:
            return self.ports[name]["bits"]
        fail(f"no signal {name} in the design")

    def add(self, cells, kind, inputs):
        out = self.allocate()
        cells[f"${kind[2:-1].lower()}{out}"] = gate(kind, inputs, out)
        return out

    def combine(self, cells, kind, bits):
        bits = list(bits)
        while len(bits) > 1:
            bits = bits[2:] + [self.add(cells, kind, bits[:2])]
        return bits[0]

    # ---- Clamps --------------------------------------------------------------

    # Each clamp is a box with the partition output on A and pass on B. A
    # miter drives the clamps of one group from free bits instead of A.
    def read_clamps(self):
        self.clamped = self.net(self.args.clamped)
        found = {}
        for name, cell in self.cells.items():
            if cell["type"] == self.args.clamp:
                pins = cell["connections"]
                found[pins["X"][0]] = (pins["A"][0], pins["B"][0])
        if sorted(map(str, found)) != sorted(map(str, self.clamped)):
            fail(f"the {self.args.clamp} cells do not drive exactly {self.args.clamped}")
        self.clamps = [found[bit] for bit in self.clamped]

    def clamp_logic(self, freed):
        cells = {}
        inputs = {}
        for index, (partition, enable) in enumerate(self.clamps):
            if index in freed:
                partition = inputs[index] = self.allocate()
            cells[f"$clamp{index}"] = gate("$_AND_", [partition, enable], self.clamped[index])
        return cells, inputs

    # An undefined constant becomes a free bit that both copies share,
    # because both copies stand for the same hardware.
    def free_constants(self):
        for cell in self.cells.values():
            for port in directions(cell, "input"):
                bits = cell["connections"][port]
                for index, bit in enumerate(bits):
                    if bit in ("x", "z"):
                        bits[index] = self.allocate()

    # ---- Next state ----------------------------------------------------------

    # A register takes D where its clock gates are open and keeps Q elsewhere.
    # Copy A's next state is stored for the registers of the step clock, so
    # both copies start the compared cycle from a state that the design
    # reaches with the freed clamps at any value. Registers of other clocks
    # are free in every cycle, which covers any order of their edges. A macro
    # acts where its clock gates are open and its enable is high, and its
    # read data is free in every cycle.
    def read_state(self):
        cells = self.cells
        roots = {bit for name in CLOCK_PORTS for bit in self.ports[name]["bits"]}
        gates = {}
        for cell in cells.values():
            if cell["type"] == CLOCK_GATE:
                pins = cell["connections"]
                gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0], pins["SCE"][0])
        added = {}
        enables = {}

        def clock_enable(clock, owner):
            if clock in roots:
                return None
            if clock not in enables:
                if clock not in gates:
                    fail(f"the clock of {owner} comes from neither a clock port nor a clock gate")
                parent, gate_in, test_in = gates[clock]
                enable = self.add(added, "$_OR_", [gate_in, test_in])
                upper = clock_enable(parent, owner)
                if upper is not None:
                    enable = self.add(added, "$_AND_", [upper, enable])
                enables[clock] = enable
            return enables[clock]

        def root(clock):
            while clock in gates:
                clock = gates[clock][0]
            return clock

        step = self.ports[self.args.step_clock]["bits"][0]

        def masked(bits, select):
            return [self.add(added, "$_AND_", [bit, select]) for bit in bits]

        for name, cell in cells.items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind == REGISTER:
                enable = clock_enable(pins["CLK"][0], name)
                rising = cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") == "1"
                if not rising:
                    fail(f"{name} is a falling-edge register")
                following = list(pins["D"])
                if enable is not None:
                    following = [self.add(added, "$_MUX_", [state, data, enable])
                                 for data, state in zip(pins["D"], pins["Q"])]
                if root(pins["CLK"][0]) == step:
                    self.stored[name] = dict(cell, connections=dict(pins, D=following, CLK=["0"]))
                self.compared[name] = ("register", following)
            elif kind.startswith(MACRO_PREFIX):
                if pins["A_BIST_EN"] != ["0"]:
                    fail(f"{name} has its test port enabled")
                enable = clock_enable(pins["A_CLK"][0], name)
                active = pins["A_MEN"][0]
                if enable is not None:
                    active = masked([active], enable)[0]
                writing = masked(pins["A_WEN"], active)[0]
                reading = masked(pins["A_REN"], active)[0]
                mask = masked(pins["A_BM"], writing)
                data = [masked([bit], select)[0] for bit, select in zip(pins["A_DIN"], mask)]
                self.compared[name] = ("macro", [writing, reading]
                                       + masked(pins["A_ADDR"], active) + mask + data)
            elif kind in (CLOCK_GATE, self.args.clamp) or kind in NO_OUTPUT:
                pass
            elif kind.startswith("$") and cell.get("port_directions") and not kind.startswith(
                    STATE_TYPES):
                self.logic[name] = cell
            else:
                fail(f"{name} is a {kind}, which this check does not model")
        self.logic.update(added)

        # Gated clocks drive clock pins alone
        for name, cell in cells.items():
            for port in directions(cell, "input"):
                if port in ("CLK", "A_CLK") and (cell["type"] in (REGISTER, CLOCK_GATE)
                                                 or cell["type"].startswith(MACRO_PREFIX)):
                    continue
                if any(bit in gates for bit in cell["connections"][port]):
                    fail(f"a gated clock reaches {name} port {port}")

        for name, port in self.ports.items():
            if port["direction"] == "output":
                self.compared[name] = ("port", port["bits"])

    # ---- Names ---------------------------------------------------------------

    # The frontend names a register's cell after its signal. A register made
    # by the reset conversion is named by what its output feeds.
    def read_names(self):
        public = {}
        for name, entry in self.netnames.items():
            if not entry.get("hide_name"):
                for bit in entry["bits"]:
                    if isinstance(bit, int):
                        public.setdefault(bit, set()).add(name)
        self.loads = {}
        for name, cell in self.logic.items():
            for port in directions(cell, "input"):
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        self.loads.setdefault(bit, []).append(name)

        self.labels = {}
        for name, (kind, _) in self.compared.items():
            if kind != "register":
                self.labels[name] = name
                continue
            if name.startswith("$driver$"):
                self.labels[name] = name[len("$driver$"):]
                continue
            found = set()
            for bit in self.cells[name]["connections"]["Q"]:
                found |= public.get(bit, set())
                for load in self.loads.get(bit, []):
                    for port in directions(self.logic[load], "output"):
                        for out in self.logic[load]["connections"][port]:
                            found |= public.get(out, set())
            self.labels[name] = min(found) if found else name
        ports = {name for name, (kind, _) in self.compared.items() if kind == "port"}
        for name, label in self.labels.items():
            if label in ports and name not in ports:
                fail(f"register {name} is named like the port {label}")

    # ---- Miters --------------------------------------------------------------

    def cone(self, logic, start):
        loads = dict(self.loads)
        for name, cell in logic.items():
            if name not in self.logic:
                for port in directions(cell, "input"):
                    for bit in cell["connections"][port]:
                        loads.setdefault(bit, []).append(name)
        bits = set(start)
        cells = set()
        order = list(start)
        while order:
            for load in loads.get(order.pop(), []):
                if load in cells:
                    continue
                cells.add(load)
                for port in directions(logic[load], "output"):
                    for out in logic[load]["connections"][port]:
                        if isinstance(out, int) and out not in bits:
                            bits.add(out)
                            order.append(out)
        return bits, cells

    def condition(self, cone_bits, owner, names):
        bits = []
        for name in names:
            found = self.net(name)
            if any(bit in cone_bits for bit in found):
                fail(f"{name} depends on {owner}")
            bits.extend(bit for bit in found if isinstance(bit, int))
        return bits

    def dependence(self, group, skipped):
        members = self.net(group)
        freed = {self.clamped.index(bit) for bit in members if bit in self.clamped}
        if len(freed) != len(members):
            fail(f"{group} is not driven by the clamps")
        logic = dict(self.logic)
        clamps, inputs = self.clamp_logic(freed)
        logic.update(clamps)
        start = [inputs[index] for index in sorted(freed)]
        cone_bits, cone_cells = self.cone(logic, start)
        condition = self.condition(cone_bits, group, self.args.condition + self.args.function)

        labelled = {}
        for name, (_, bits) in self.compared.items():
            labelled.setdefault(self.labels[name], []).extend(bits)
        for name in skipped:
            if name not in labelled:
                fail(f"{name} is neither an output port nor a register")
            del labelled[name]

        # Copy B repeats the cone on its own freed bits and shares everything
        # else with copy A, so only signals in the cone can differ.
        twin = {bit: self.allocate() for bit in cone_bits}
        miter = dict(logic)
        for name in cone_cells:
            pins = {port: [twin.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
                    for port, bits in logic[name]["connections"].items()}
            miter[f"{name}$twin"] = dict(logic[name], connections=pins)
        miter.update(self.stored)

        shown = {}
        for label, bits in sorted(labelled.items()):
            flags = [self.add(miter, "$_XOR_", [bit, twin[bit]]) for bit in bits
                     if bit in cone_bits]
            if flags:
                shown[f"differs.{label}"] = self.combine(miter, "$_OR_", flags)
        self.write(group.split(".")[-1], miter, shown, condition, self.args.steps,
                   {"freed_a": start, "freed_b": [twin[bit] for bit in start]})
        return (f"{group}: {len(labelled)} registers, macros and ports compared, "
                f"{len(shown)} in its cone of {len(cone_cells)} cells")

    def values(self, name, expected):
        logic = dict(self.logic)
        logic.update(self.clamp_logic(set())[0])
        shown = {}
        for signal, value in expected:
            bits = self.net(signal)
            target = [value] * len(bits) if value in ("0", "1") else self.net(value)
            if len(target) != len(bits):
                fail(f"{signal} and {value} differ in width")
            flags = [self.add(logic, "$_XOR_", [bit, want]) for bit, want in zip(bits, target)]
            shown[f"differs.{signal}"] = self.combine(logic, "$_OR_", flags)
        self.write(name, logic, shown, self.condition(set(), name, self.args.condition), 1, {})
        return f"{name}: {len(shown)} clamped signals against their reset values"

    # Keep what the trigger and the conditions read within the solver's
    # steps. A register further back is left free in every step, which can
    # only add behaviour.
    def write(self, stem, cells, shown, condition, steps, named_inputs):
        trigger = self.add(cells, "$_OR_", [self.combine(cells, "$_OR_", shown.values())
                                            if shown else "0", "0"])
        driver = {}
        for name, cell in cells.items():
            for port in directions(cell, "output"):
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name
        needed = set()
        level = [trigger] + condition
        seen = set(level)
        for depth in range(steps):
            following = []
            while level:
                name = driver.get(level.pop())
                if name is None or name in needed:
                    continue
                if name in self.stored and depth == steps - 1:
                    continue
                needed.add(name)
                for port in directions(cells[name], "input"):
                    for source in cells[name]["connections"][port]:
                        if isinstance(source, int) and source not in seen:
                            seen.add(source)
                            (following if name in self.stored else level).append(source)
            level = following
        kept = {name: cell for name, cell in cells.items() if name in needed}
        driven = {bit for bit, name in driver.items() if name in needed}

        ports = {}
        inputs = set()
        for name, bits in named_inputs.items():
            ports[name] = {"direction": "input", "bits": bits}
            inputs |= set(bits)
        shared = sorted(bit for bit in seen if bit not in driven and bit not in inputs)
        if shared:
            ports["shared"] = {"direction": "input", "bits": shared}
        ports["trigger"] = {"direction": "output", "bits": [trigger]}
        nets = {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}}
                for name, port in ports.items()}
        for name, flag in shown.items():
            nets[name] = {"hide_name": 0, "bits": [flag], "attributes": {}}
        for name, entry in self.netnames.items():
            bits = [bit for bit in entry["bits"] if isinstance(bit, int)]
            if (not entry.get("hide_name") and bits and all(bit in seen for bit in bits)) or (
                    name in self.args.condition + self.args.function):
                nets.setdefault(name, {"hide_name": 0, "bits": entry["bits"], "attributes": {}})

        path = Path(self.args.folder) / stem
        module = {"attributes": {"top": "00000000000000000000000000000001"},
                  "ports": ports, "cells": kept, "netnames": nets}
        path.with_suffix(".json").write_text(json.dumps({"modules": {"miter": module}}))
        path.with_suffix(".list").write_text("".join(name + "\n" for name in shown))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flattened netlist in JSON")
    parser.add_argument("folder", help="folder for the miters")
    parser.add_argument("--top", default="orc_top")
    parser.add_argument("--clamp", required=True, help="cell type of the clamps")
    parser.add_argument("--clamped", required=True, help="clamp outputs")
    parser.add_argument("--condition", action="append", required=True,
                        help="signal that every proof holds at 0 in every cycle")
    parser.add_argument("--function", action="append", default=[],
                        help="test control that the dependence proofs hold at 0")
    parser.add_argument("--step-clock", default="clk", help="clock port of one solver step")
    parser.add_argument("--steps", type=int, default=2,
                        help="cycles of the run that ends in the compared cycle")
    parser.add_argument("--group", action="append", default=[],
                        help="clamped signal, then registers and ports left out: NAME[:SKIP,...]")
    parser.add_argument("--expect", action="append", default=[],
                        help="clamped signal and its value under the conditions: NAME=VALUE")
    parser.add_argument("--values", default="values", help="name of the reset value miter")
    parser.add_argument("--complete", action="store_true",
                        help="fail unless the groups cover every clamp")
    args = parser.parse_args()

    modules = json.loads(Path(args.design).read_text())["modules"]
    if args.top not in modules:
        fail(f"no module {args.top}")
    design = Design(modules[args.top], args)
    if args.complete:
        covered = [bit for entry in args.group for bit in design.net(entry.partition(":")[0])]
        for index, bit in enumerate(design.clamped):
            if covered.count(bit) != 1:
                fail(f"clamp {index} is in {covered.count(bit)} groups")
    if args.expect:
        pairs = [entry.partition("=")[::2] for entry in args.expect]
        print(design.values(args.values, pairs))
    for entry in args.group:
        group, _, skip = entry.partition(":")
        print(design.dependence(group, [name for name in skip.split(",") if name]))


if __name__ == "__main__":
    main()
