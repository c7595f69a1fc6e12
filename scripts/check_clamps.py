#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_clamps.py
# Clamps, holds and clamp enable at the partition boundary
# -----------------------------------------------------------------------------

import argparse
import itertools
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PARTITION = "u_cal"
CLAMP_CELL = "sg13g2_and2_1"
CLAMP_DATA_PIN = "A"
CLAMP_ENABLE_PIN = "B"
CLOCK_PIN = "clk"
RESET_PIN = "rst_n"

# Sources of the clamp enable and the partition reset. In function mode the
# enable reads the power controls only through the three power registers,
# which alone sample the ports. The flop of a partition reset still owed
# after a close only ever closes the clamps, so it may stay on a chain: the
# enable's truth table shows that a loaded value can't open them.
ENABLE_PORTS = ("pmu_cal_iso", "test_mode")
CONTROL_PORTS = ("pmu_cal_iso", "pmu_cal_rst_n", "pmu_cal_ack")
ON_FLAG = "u_iso.on_flag"
ISOLATION_FLOP = "u_iso.iso_open"
REQUEST_FLOP = "u_iso.rst_request"
OWED_FLOP = "u_iso.reset_owed"
ENABLE_FLOPS = (ON_FLAG, ISOLATION_FLOP, REQUEST_FLOP, OWED_FLOP)
HOLD_FLOP = "u_iso.pass_late"
RESET_SYNC = "u_iso.u_rst_sync"
CLOCK_GATE = "u_iso.u_clock_gate"
ISO_SCOPE = "u_iso."

MISSES_SHOWN = 40

# Antenna diodes that the layout puts beside the partition's pins. They have
# one input and no output, so they pass no value; they are counted apart
# from the loads that the rules below judge.
ANTENNA_CELLS = ("sg13g2_antennanp",)


def enable_function(values):
    if values["test_mode"]:
        return not values["pmu_cal_iso"]
    return values[ISOLATION_FLOP] and values[ON_FLAG] and values[REQUEST_FLOP] and not values[OWED_FLOP]


# Each power register's input, from the ports alone
REGISTER_FUNCTIONS = {
    ON_FLAG: lambda values: values["pmu_cal_ack"] and not values["pmu_cal_iso"],
    ISOLATION_FLOP: lambda values: not values["pmu_cal_iso"],
    REQUEST_FLOP: lambda values: values["pmu_cal_rst_n"],
}

# Flops that a scan load must never set: the hold enable, and the isolation
# flop, which keeps the clamps closed when test_mode falls after a load
PLAIN_FLOPS = (HOLD_FLOP, ISOLATION_FLOP)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(re.sub(r"\[\d+\]$", "", pin))


def read_liberty(path, cells):
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^",)]*)[^{]*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    stack = []
    cell = None
    with open(path) as file:
        for line in file:
            opened = group.match(line)
            if opened:
                kind, name = opened.groups()
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory") and cell:
                    cell.sequential = True
            else:
                found = attribute.match(line)
                if found and cell and stack and stack[-1][0] in ("pin", "bus"):
                    key, value = found.groups()
                    pin = stack[-1][1]
                    if key == "direction":
                        cell.directions[pin] = value.strip()
                    elif key == "function":
                        cell.functions[pin] = value.strip()

            # Groups that open and close on one line
            for _ in range(line.count("{") - (1 if opened else 0)):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                if stack and stack.pop()[0] == "cell":
                    cell = None


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = ("not", inner)
        elif token == "(":
            node = either()
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return either()


def evaluate_function(node, inputs):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return inputs(node[1])
    if kind == "not":
        return not evaluate_function(node[1], inputs)
    left = evaluate_function(node[1], inputs)
    right = evaluate_function(node[2], inputs)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "").replace("/", ".").strip()


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|\S")
    return pattern.findall(text)


class Netlist:
    def __init__(self, path, top, cells, boxes):
        self.cells = cells
        self.boxes = boxes
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self._read(path, top)
        self._connect()

    # Declarations, assignments and instances of the top module
    def _read(self, path, top):
        tokens = tokenize(Path(path).read_text())
        start = None
        for index in range(len(tokens) - 1):
            if tokens[index] == "module" and plain(tokens[index + 1]) == top:
                start = index
                break
        if start is None:
            raise ValueError(f"{path}: no module {top}")
        self.tokens = tokens
        self.position = tokens.index(";", start) + 1
        self.assigns = []
        while True:
            token = self.tokens[self.position]
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self._declaration()
            elif token == "assign":
                self._assign()
            else:
                self._instance()

    def _next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _expect(self, text):
        token = self._next()
        if token != text:
            raise ValueError(f"netlist: expected {text!r}, found {token!r}")

    def _range(self):
        self._expect("[")
        msb = int(self._next())
        self._expect(":")
        lsb = int(self._next())
        self._expect("]")
        return msb, lsb

    def _declaration(self):
        kind = self._next()
        bits = None
        while self.tokens[self.position] in ("wire", "logic", "reg", "signed"):
            self._next()
        if self.tokens[self.position] == "[":
            bits = self._range()
        while True:
            name = plain(self._next())
            if name not in self.widths or bits is not None:
                self.widths[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            separator = self._next()
            if separator == ";":
                break

    def _bits(self, name, selected=None):
        if selected is not None:
            msb, lsb = selected
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        bits = self.widths.get(name)
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _expression(self):
        token = self._next()
        if token == "{":
            nets = []
            while True:
                nets += self._expression()
                separator = self._next()
                if separator == "}":
                    return nets
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            digits = value[1:].replace("_", "")
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            number = 0 if re.search("[xXzZ]", digits) else int(digits, radix)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        name = plain(token)
        if self.tokens[self.position] == "[":
            self._next()
            msb = int(self._next())
            if self.tokens[self.position] == ":":
                self._next()
                lsb = int(self._next())
                self._expect("]")
                return self._bits(name, (msb, lsb))
            self._expect("]")
            return [f"{name}[{msb}]"]
        return self._bits(name)

    def _assign(self):
        self._next()
        left = self._expression()
        self._expect("=")
        right = self._expression()
        self._expect(";")
        self.assigns.append((left, right))

    def _instance(self):
        master = plain(self._next())
        if self.tokens[self.position] == "#":
            depth = 0
            while True:
                token = self._next()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = plain(self._next())
        self._expect("(")
        pins = {}
        while self.tokens[self.position] != ")":
            if self.tokens[self.position] == ",":
                self._next()
                continue
            self._expect(".")
            pin = plain(self._next())
            self._expect("(")
            nets = [] if self.tokens[self.position] == ")" else self._expression()
            self._expect(")")
            pins[pin] = nets
        self._expect(")")
        self._expect(";")
        self.instances[name] = (master, pins)

    # Nets joined by assignments share one representative
    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def _connect(self):
        for left, right in self.assigns:
            for a, b in zip(left, right):
                root_a, root_b = self.find(a), self.find(b)
                if root_a != root_b:
                    self.parent[root_a] = root_b
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            for bit in self._bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit, None))
                else:
                    self.loads.setdefault(net, []).append(("port", bit, None))
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, nets in pins.items():
                direction = cell.direction(pin) if cell else self.boxes.get(master, {}).get(pin)
                width = len(nets)
                for offset, bit in enumerate(nets):
                    if bit.startswith("1'b"):
                        continue
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    entry = ("cell", name, pin_bit)
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)

    def pin_net(self, instance, pin):
        master, pins = self.instances[instance]
        nets = pins.get(pin)
        if not nets or len(nets) != 1 or nets[0].startswith("1'b"):
            return None
        return self.find(nets[0])

    def bit_net(self, instance, port):
        """Net on one bit of a vector pin, declared [N-1:0]."""
        found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if found is None:
            return self.pin_net(instance, port)
        nets = self.instances[instance][1].get(found.group(1), [])
        index = len(nets) - 1 - int(found.group(2))
        if index < 0 or nets[index].startswith("1'b"):
            return None
        return self.find(nets[index])

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def master(self, instance):
        return self.instances[instance][0]

    def cell(self, instance):
        return self.cells.get(self.master(instance))

    def is_antenna(self, instance):
        """An antenna diode: a listed master whose Liberty cell has no output."""
        cell = self.cell(instance)
        return (self.master(instance) in ANTENNA_CELLS and cell is not None
                and "output" not in cell.directions.values())


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

class ConeError(Exception):
    pass


def single_input(cell):
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    if cell.sequential or len(outputs) != 1 or len(inputs) != 1 or outputs[0] not in cell.functions:
        return None
    text = cell.functions[outputs[0]].replace(" ", "")
    if text in (inputs[0], f"({inputs[0]})"):
        return inputs[0], False
    if text in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        return inputs[0], True
    return None


def through_buffers(netlist, net):
    """Driver of a net behind buffers and inverter pairs, with its net."""
    inverted = False
    for _ in range(64):
        driver = netlist.driver(net)
        if driver is None or driver[0] == "port":
            return net, driver, inverted
        cell = netlist.cell(driver[1])
        stage = single_input(cell) if cell else None
        if stage is None:
            return net, driver, inverted
        net = netlist.pin_net(driver[1], stage[0])
        inverted ^= stage[1]
        if net is None:
            return None, driver, inverted
    return net, None, inverted


def evaluate(netlist, net, leaf_of, values, memo):
    if net in memo:
        return memo[net]
    leaf = leaf_of(net)
    if leaf is not None:
        result = values[leaf]
    else:
        driver = netlist.driver(net)
        if driver is None:
            raise ConeError(f"net {net} has {len(netlist.drivers.get(net, []))} drivers")
        if driver[0] == "port":
            raise ConeError(f"port {driver[1]}")
        instance, pin = driver[1], driver[2]
        cell = netlist.cell(instance)
        if cell is None or cell.sequential or pin not in cell.functions:
            raise ConeError(f"{netlist.master(instance)} {instance}")
        tree = parse_function(cell.functions[pin])

        def input_value(name):
            source = netlist.pin_net(instance, name)
            if source is None:
                constant = netlist.instances[instance][1].get(name, ["1'b0"])[0]
                return constant == "1'b1"
            return evaluate(netlist, source, leaf_of, values, memo)

        result = evaluate_function(tree, input_value)
    memo[net] = result
    return result


def leaves_of(netlist, net, leaf_of, found, seen):
    """Names of the leaves a cone reaches, and the first disallowed source."""
    if net in seen:
        return None
    seen.add(net)
    leaf = leaf_of(net)
    if leaf is not None:
        found.add(leaf)
        return None
    driver = netlist.driver(net)
    if driver is None:
        return f"net {net} with {len(netlist.drivers.get(net, []))} drivers"
    if driver[0] == "port":
        return f"port {driver[1]}"
    cell = netlist.cell(driver[1])
    if cell is None or cell.sequential or driver[2] not in cell.functions:
        return f"{netlist.master(driver[1])} {driver[1]}"
    for pin, direction in cell.directions.items():
        if direction == "input":
            source = netlist.pin_net(driver[1], pin)
            if source is not None:
                fault = leaves_of(netlist, source, leaf_of, found, seen)
                if fault:
                    return fault
    return None


def truth_table(netlist, net, leaf_of, required, expected):
    """Compares a cone with a function of named leaves; None when equal."""
    found = set()
    fault = leaves_of(netlist, net, leaf_of, found, set())
    if fault:
        return f"reaches {fault}"
    extra = found - set(required)
    if extra:
        return f"depends on {', '.join(sorted(extra))}"
    for bits in itertools.product((False, True), repeat=len(required)):
        values = dict(zip(required, bits))
        if evaluate(netlist, net, leaf_of, values, {}) != expected(values):
            shown = " ".join(f"{name}={int(value)}" for name, value in values.items())
            return f"differs from the specified enable at {shown}"
    return None


# -----------------------------------------------------------------------------
# Power intent
# -----------------------------------------------------------------------------

UPF_COMMANDS = """
upf_version set_scope set_design_top load_upf create_supply_port create_supply_net connect_supply_net
connect_supply_set create_supply_set associate_supply_set create_power_domain add_power_state
add_port_state add_supply_state create_pst add_pst_state set_isolation set_isolation_control
use_interface_cell map_isolation_cell set_level_shifter map_level_shifter_cell set_retention
set_port_attributes set_domain_supply_net create_power_switch create_logic_port create_logic_net
connect_logic_net set_design_attributes add_state_transition describe_state_transition
""".split()

UPF_FLAGS = "-include_scope -no_isolation -force_isolation -update -no_shift -force_shift -transitive".split()

UPF_READER = r"""
proc upf_options {arguments} {
    set options {}
    set names {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $::upf_flags} {
            dict set options $word 1
        } elseif {[string index $word 0] eq "-"} {
            incr index
            dict lappend options $word [lindex $arguments $index]
        } else {
            lappend names $word
        }
    }
    return [list $names $options]
}

proc upf_emit {args} {
    puts [join $args "\t"]
}

foreach command $upf_commands {
    proc $command {args} [format {
        lassign [upf_options $args] names options
        upf_record %s $names $options
    } $command]
}

proc upf_record {command names options} {
    set name [lindex $names 0]
    switch $command {
        create_power_domain {
            set elements {}
            if {[dict exists $options -elements]} {
                set elements [join [dict get $options -elements]]
            }
            upf_emit domain $name {*}$elements
        }
        set_isolation {
            foreach key {-domain -applies_to -clamp_value -isolation_signal -isolation_sense
                         -location -isolation_supply -no_isolation} {
                if {[dict exists $options $key]} {
                    upf_emit isolation $name [string range $key 1 end] [join [dict get $options $key]]
                }
            }
            if {[dict exists $options -elements]} {
                upf_emit isolation $name elements {*}[join [dict get $options -elements]]
            }
            if {[dict exists $options -instance]} {
                foreach pair [join [dict get $options -instance]] {
                    upf_emit instance $name {*}$pair
                }
            }
        }
        use_interface_cell {
            upf_emit interface $name [join [dict get $options -strategy]] [join [dict get $options -lib_cells]]
        }
    }
}

source [lindex $argv 0]
"""


def read_upf(path):
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        raise RuntimeError("tclsh is not on the PATH")
    prelude = (f"set upf_commands {{{' '.join(UPF_COMMANDS)}}}\n"
               f"set upf_flags {{{' '.join(UPF_FLAGS)}}}\n" + UPF_READER)
    result = subprocess.run([tclsh, "/dev/stdin", str(path)], input=prelude, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{path}: {result.stderr.strip() or 'tclsh failed'}")
    intent = {"domains": {}, "isolation": {}, "instances": {}, "interfaces": {}}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "domain":
            intent["domains"][fields[1]] = fields[2].split() if len(fields) > 2 else []
        elif kind == "isolation":
            strategy = intent["isolation"].setdefault(fields[1], {})
            strategy[fields[2]] = fields[3] if len(fields) == 4 else " ".join(fields[3:])
        elif kind == "instance":
            intent["instances"].setdefault(fields[1], []).append((plain(fields[2]), plain(fields[3])))
        elif kind == "interface":
            for strategy in fields[2].split():
                intent["interfaces"][strategy] = fields[3].split()
    return intent


def partition_ports(path):
    text = Path(path).read_text()
    ports = {}
    declaration = re.compile(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
    for direction, msb, lsb, name in declaration.findall(text):
        if msb:
            bits = [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) - 1, -1)]
        else:
            bits = [name]
        for bit in bits:
            ports[bit] = direction
    return ports


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = []
        self.counts = {}
        self.diodes = 0

    def miss(self, text):
        self.misses.append(text)

    def count(self, item, passed):
        total, good = self.counts.get(item, (0, 0))
        self.counts[item] = (total + 1, good + (1 if passed else 0))


def is_clamp_cell(netlist, instance):
    return netlist.master(instance) == CLAMP_CELL and instance.startswith(ISO_SCOPE)


def check_intent(report, intent):
    domain = intent["domains"].get("PD_CAL")
    if domain != [PARTITION]:
        report.miss(f"UPF: PD_CAL holds {domain}, not {PARTITION}")
    for strategy, applies, signal in (("ISO_CAL_OUT", "outputs", "u_iso/pass"),
                                      ("ISO_CAL_IN", "inputs", "u_iso/pass_late")):
        options = intent["isolation"].get(strategy)
        if options is None:
            report.miss(f"UPF: no isolation strategy {strategy}")
            continue
        wanted = {"domain": "PD_CAL", "applies_to": applies, "clamp_value": "0",
                  "isolation_signal": signal, "isolation_sense": "low", "location": "parent"}
        for key, value in wanted.items():
            if options.get(key) != value:
                report.miss(f"UPF: {strategy} has {key} {options.get(key)}, not {value}")
        if intent["interfaces"].get(strategy) != [CLAMP_CELL]:
            report.miss(f"UPF: {strategy} is not mapped to {CLAMP_CELL} alone")
        if not intent["instances"].get(strategy):
            report.miss(f"UPF: {strategy} names no existing clamp instances")

    # Clock and reset are held by the clock gate and the reset path instead
    unclamped = {f"{PARTITION}/{CLOCK_PIN}", f"{PARTITION}/{RESET_PIN}"}
    covered = set()
    for options in intent["isolation"].values():
        if options.get("domain") == "PD_CAL" and options.get("no_isolation") == "1":
            covered |= set(options.get("elements", "").split())
    if covered != unclamped:
        report.miss(f"UPF: the strategy without isolation covers {sorted(covered)}, not {sorted(unclamped)}")


def flop_name(instance):
    """The RTL register a flop instance stands for, by its name."""
    for name in ENABLE_FLOPS + (HOLD_FLOP,):
        if instance == name or instance.startswith(name + "$") or instance.startswith(name + "_reg"):
            return name
    return None


def check_enable(report, netlist, instance, what, pin=CLAMP_ENABLE_PIN):
    def leaf_of(net):
        driver = netlist.driver(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1] if driver[1] in ENABLE_PORTS else None
        cell = netlist.cell(driver[1])
        name = flop_name(driver[1])
        if cell is not None and cell.sequential and name in ENABLE_FLOPS and driver[2] == "Q":
            return name
        return None

    net = netlist.pin_net(instance, pin)
    if net is None:
        report.miss(f"{what} {instance}: enable pin unconnected")
        return False
    fault = truth_table(netlist, net, leaf_of, list(ENABLE_PORTS) + list(ENABLE_FLOPS), enable_function)
    if fault:
        report.miss(f"{what} {instance}: enable {fault}")
        return False
    return True


def check_power_registers(report, netlist):
    """The flag, the isolation flop and the reset request: one flop each, its
    input a function of the power-control ports alone, cleared by a reset,
    and the isolation flop kept off the scan chains."""
    def leaf_of(net):
        driver = netlist.driver(net)
        if driver is not None and driver[0] == "port" and driver[1] in CONTROL_PORTS:
            return driver[1]
        return None

    for name, function in REGISTER_FUNCTIONS.items():
        flops = [instance for instance in netlist.instances
                 if flop_name(instance) == name and netlist.cell(instance) is not None
                 and netlist.cell(instance).sequential]
        good = len(flops) == 1
        if not good:
            report.miss(f"{name}: {len(flops)} flops found, not one")
        else:
            flop = flops[0]
            cell = netlist.cell(flop)
            data = netlist.pin_net(flop, "D")
            fault = truth_table(netlist, data, leaf_of, list(CONTROL_PORTS), function) if data else "D unconnected"
            if fault:
                report.miss(f"{name} {flop}: input {fault.replace('specified enable', 'specified input')}")
                good = False
            if "RESET_B" not in cell.directions or "SET_B" in cell.directions \
                    or netlist.pin_net(flop, "RESET_B") is None:
                report.miss(f"{name} {flop}: not a flop cleared by a connected reset")
                good = False
            if name in PLAIN_FLOPS and "SCD" in cell.directions:
                report.miss(f"{name} {flop}: is a scan flop, which a scan load could set")
                good = False
        report.count("power registers", good)


def check_hold_enable(report, netlist, instance):
    """A hold's enable is the clamp enable one cycle late, from a plain flop."""
    net = netlist.pin_net(instance, CLAMP_ENABLE_PIN)
    if net is None:
        report.miss(f"hold {instance}: enable pin unconnected")
        return False
    _, driver, inverted = through_buffers(netlist, net)
    if driver is None or driver[0] != "cell" or not driver[1].startswith(HOLD_FLOP):
        report.miss(f"hold {instance}: enable from {describe(netlist, driver)}, not {HOLD_FLOP}")
        return False
    flop = driver[1]
    cell = netlist.cell(flop)
    if inverted or cell is None or not cell.sequential or driver[2] != "Q":
        report.miss(f"hold {instance}: enable is not the true output of flop {flop}")
        return False
    if "SCD" in cell.directions:
        report.miss(f"hold {instance}: enable flop {flop} is a scan flop, which a scan load could set")
        return False
    return check_enable(report, netlist, flop, "hold enable flop", "D")


def check_outputs(report, netlist, outputs, intent_pairs):
    named = {pin.split(".", 1)[1]: instance for instance, pin in intent_pairs}
    for pin in sorted(set(named) - set(outputs)):
        report.miss(f"UPF: clamp named for {PARTITION}/{pin}, which is no output")
    for port in outputs:
        net = netlist.bit_net(PARTITION, port)
        if net is None:
            report.miss(f"{PARTITION}/{port}: not connected")
            report.count("outputs clamped", False)
            continue
        loads = [load for load in netlist.loads.get(net, [])
                 if not (load[0] == "cell" and load[1] == PARTITION)]
        diodes = [load for load in loads if load[0] == "cell" and netlist.is_antenna(load[1])]
        loads = [load for load in loads if load not in diodes]
        report.diodes += len(diodes)
        good = True
        if len(loads) != 1:
            shown = ", ".join(f"{load[1]}/{load[2]}" if load[2] else f"port {load[1]}" for load in loads)
            report.miss(f"{PARTITION}/{port}: reaches {len(loads)} loads ({shown or 'none'}), not one clamp")
            good = False
        for load in loads:
            if load[0] == "port":
                report.miss(f"{PARTITION}/{port}: reaches port {load[1]} without a clamp")
                good = False
                continue
            instance, pin = load[1], load[2]
            master = netlist.master(instance)
            if master != CLAMP_CELL:
                kind = "an inverting-input cell" if pin.endswith("_N") else "not a clamp"
                report.miss(f"{PARTITION}/{port}: reaches {master} {instance}/{pin}, {kind}")
                good = False
            elif pin != CLAMP_DATA_PIN:
                report.miss(f"{PARTITION}/{port}: on pin {pin} of clamp {instance}, not {CLAMP_DATA_PIN}")
                good = False
            elif not instance.startswith(ISO_SCOPE):
                report.miss(f"{PARTITION}/{port}: clamp {instance} is not in u_iso")
                good = False
            elif not check_enable(report, netlist, instance, "clamp"):
                good = False
            elif named.get(port) is None:
                report.miss(f"UPF: no clamp named for {PARTITION}/{port}")
            elif named[port] != instance:
                report.miss(f"UPF: {PARTITION}/{port} names {named[port]}, netlist has {instance}")
        report.count("outputs clamped", good)


def hold_of(netlist, net):
    """The hold instance that drives a net, through buffers."""
    source, driver, inverted = through_buffers(netlist, net)
    if driver is None or driver[0] != "cell" or inverted:
        return None, driver
    instance = driver[1]
    if not is_clamp_cell(netlist, instance) or driver[2] != "X":
        return None, driver
    return instance, driver


def describe(netlist, driver):
    if driver is None:
        return "no single driver"
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"{netlist.master(driver[1])} {driver[1]}/{driver[2]}"


def check_inputs(report, netlist, inputs, intent_pairs):
    named = {pin.split(".", 1)[1]: instance for instance, pin in intent_pairs}
    held = [port for port in inputs if port not in (CLOCK_PIN, RESET_PIN)]
    for pin in sorted(set(named) - set(held)):
        report.miss(f"UPF: hold named for {PARTITION}/{pin}, which is no held input")
    for port in held:
        net = netlist.bit_net(PARTITION, port)
        if net is None:
            report.miss(f"{PARTITION}/{port}: not connected")
            report.count("inputs held", False)
            continue
        hold, driver = hold_of(netlist, net)
        if hold is None:
            report.miss(f"{PARTITION}/{port}: driven by {describe(netlist, driver)}, not a hold")
            good = False
        else:
            good = check_hold_enable(report, netlist, hold)
            if named.get(port) is None:
                report.miss(f"UPF: no hold named for {PARTITION}/{port}")
            elif named[port] != hold:
                report.miss(f"UPF: {PARTITION}/{port} names {named[port]}, netlist has {hold}")
        report.count("inputs held", good)


def check_clock(report, netlist):
    net = netlist.pin_net(PARTITION, CLOCK_PIN)
    source, driver, inverted = through_buffers(netlist, net) if net else (None, None, False)
    good = False
    if driver is None or driver[0] != "cell" or inverted or driver[2] != "GCLK":
        report.miss(f"{PARTITION}/{CLOCK_PIN}: driven by {describe(netlist, driver)}, not a clock gate")
    elif not driver[1].startswith(CLOCK_GATE):
        report.miss(f"{PARTITION}/{CLOCK_PIN}: clock gate {driver[1]} is not {CLOCK_GATE}")
    else:
        gate = driver[1]
        good = check_enable(report, netlist, gate, "clock gate", "GATE")
        test_net = netlist.pin_net(gate, "SCE")
        hold, test_driver = hold_of(netlist, test_net) if test_net else (None, None)
        if hold is None:
            report.miss(f"clock gate {gate}: test enable from {describe(netlist, test_driver)}, not a hold")
            good = False
        elif not check_hold_enable(report, netlist, hold):
            good = False
    report.count("clock gated", good)


def check_reset(report, netlist):
    def hold_at(net):
        driver = netlist.driver(net)
        if driver and driver[0] == "cell" and is_clamp_cell(netlist, driver[1]) and driver[2] == "X":
            return driver[1]
        return None

    def leaf_of(net):
        driver = netlist.driver(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1] if driver[1] == "test_mode" else None
        if hold_at(net):
            return "hold"
        cell = netlist.cell(driver[1])
        if cell is not None and cell.sequential and driver[1].startswith(RESET_SYNC):
            return "sync"
        return None

    def expected(values):
        return values["hold"] if values["test_mode"] else values["sync"]

    net = netlist.pin_net(PARTITION, RESET_PIN)
    good = False
    found = set()
    fault = leaves_of(netlist, net, leaf_of, found, set()) if net else "nothing"
    if fault or found != {"test_mode", "hold", "sync"}:
        shown = fault or "reaches " + ", ".join(sorted(found))
        report.miss(f"{PARTITION}/{RESET_PIN}: not a test-mode choice of a hold and the synchronizer ({shown})")
    else:
        fault = truth_table(netlist, net, leaf_of, ["test_mode", "hold", "sync"], expected)
        if fault:
            report.miss(f"{PARTITION}/{RESET_PIN}: {fault.replace('specified enable', 'test-mode choice')}")
        else:
            holds = set()
            leaves_of(netlist, net, lambda n: hold_at(n) or leaf_of(n), holds, set())
            good = all(check_hold_enable(report, netlist, hold)
                       for hold in holds - {"test_mode", "sync"})
            good = good and check_reset_sync(report, netlist)
    report.count("reset held", good)


def check_reset_sync(report, netlist):
    registers = sorted(name for name in netlist.instances
                       if name.startswith(RESET_SYNC) and netlist.cell(name) is not None
                       and netlist.cell(name).sequential)
    first = [name for name in registers if ".meta" in name]
    if len(first) != 1:
        report.miss(f"{RESET_SYNC}: first stage not found among {registers}")
        return False
    data = netlist.pin_net(first[0], "D")

    def leaf_of(net):
        driver = netlist.driver(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        cell = netlist.cell(driver[1])
        if cell is None or cell.sequential:
            return driver[1]
        return None

    found = set()
    fault = leaves_of(netlist, data, leaf_of, found, set())
    flags = [name for name in found if name.startswith(ON_FLAG)]
    if fault or len(flags) != 1:
        report.miss(f"{first[0]}: input does not come from the partition-on flag ({fault or sorted(found)})")
        return False
    names = sorted(found)
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        if not values[flags[0]] and evaluate(netlist, data, leaf_of, values, {}):
            report.miss(f"{first[0]}: releases the partition reset while the partition-on flag is low")
            return False
    return True


def check_clamp_cells(report, netlist):
    """The kit cell of every clamp and hold wrapper is the AND gate. Synthesis
    may name another cell inside a hold's wrapper where it pushed logic of
    the always-on side into it, so such a cell may drive that hold's data pin
    alone; any other cell in a wrapper is a miss."""
    wrapper = re.compile(r"(u_iso\.g_clamp\[\d+\]\.u_clamp|u_iso\.g_hold\[\d+\]\.u_hold|u_iso\.u_rst_hold)\.")
    for name, (master, pins) in netlist.instances.items():
        scope = wrapper.match(name)
        if scope is None:
            continue
        kit_cell = scope.group(1) + ".u_cell"
        if name == kit_cell:
            if master != CLAMP_CELL:
                report.miss(f"{name}: is {master}, not {CLAMP_CELL}")
            continue
        cell = netlist.cell(name)
        outputs = [pin for pin, direction in (cell.directions.items() if cell else []) if direction == "output"]
        loads = [load for pin in outputs for load in netlist.loads.get(netlist.pin_net(name, pin), [])]
        if "clamp" in scope.group(1) or not outputs or loads != [("cell", kit_cell, CLAMP_DATA_PIN)]:
            shown = ", ".join(f"{load[1]}/{load[2]}" for load in loads) or "nothing"
            report.miss(f"{name}: {master} in the wrapper of {kit_cell}, driving {shown}, not that hold's "
                        f"data pin alone")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def default_liberty():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        return []
    ref = Path(kit) / "ihp-sg13g2" / "libs.ref"
    files = [ref / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"]
    for size in ("512x64", "256x64", "256x32", "512x32"):
        files.append(ref / "sg13g2_sram" / "lib" / f"RM_IHPSG13_1P_{size}_c2_bm_bist_slow_1p08V_125C.lib")
    return files


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level orc_top netlist with u_cal as a black box")
    parser.add_argument("--upf", default=ROOT / "upf" / "orc_top.upf")
    parser.add_argument("--partition", default=ROOT / "rtl" / "orc_cal.sv", help="orc_cal source for its port list")
    parser.add_argument("--liberty", nargs="+", default=None, help="default: the kit's slow Liberty")
    parser.add_argument("--top", default="orc_top")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    liberty = arguments.liberty if arguments.liberty is not None else default_liberty()
    if not liberty:
        print("check_clamps: no Liberty given and PDK_ROOT is not set")
        return 1
    for path in [arguments.netlist, arguments.upf, arguments.partition, *liberty]:
        if not Path(path).is_file():
            print(f"check_clamps: missing {path}")
            return 1

    cells = {}
    for path in liberty:
        read_liberty(path, cells)
    try:
        intent = read_upf(arguments.upf)
        ports = partition_ports(arguments.partition)
        boxes = {"orc_cal": {re.sub(r"\[\d+\]$", "", port): direction for port, direction in ports.items()}}
        netlist = Netlist(arguments.netlist, arguments.top, cells, boxes)
    except (RuntimeError, ValueError, IndexError) as error:
        print(f"check_clamps: {error}")
        return 1
    if PARTITION not in netlist.instances:
        print(f"check_clamps: {arguments.netlist} has no instance {PARTITION}")
        return 1
    if netlist.master(PARTITION) in cells:
        print(f"check_clamps: {PARTITION} is a library cell, not the partition's black box")
        return 1

    outputs = [port for port, direction in ports.items() if direction == "output"]
    inputs = [port for port, direction in ports.items() if direction == "input"]
    if not outputs or not inputs:
        print(f"check_clamps: no port list read from {arguments.partition}")
        return 1
    connected = netlist.instances[PARTITION][1]
    missing = sorted({re.sub(r"\[\d+\]$", "", port) for port in ports} - set(connected))
    report = Report()
    if missing:
        report.miss(f"{PARTITION}: pins {', '.join(missing)} not connected")

    check_intent(report, intent)
    try:
        check_outputs(report, netlist, outputs, intent["instances"].get("ISO_CAL_OUT", []))
        check_inputs(report, netlist, inputs, intent["instances"].get("ISO_CAL_IN", []))
        check_power_registers(report, netlist)
        check_clock(report, netlist)
        check_reset(report, netlist)
        check_clamp_cells(report, netlist)
    except ConeError as error:
        report.miss(f"cone reaches {error}")

    print(f"netlist  {arguments.netlist}")
    print(f"upf      {arguments.upf}")
    print(f"{'item':<18} {'checked':>8} {'good':>6}")
    for item, (total, good) in report.counts.items():
        print(f"{item:<18} {total:>8} {good:>6}")
    print(f"note: {report.diodes} antenna diodes on partition outputs, loads without an output, not judged as clamps")
    for text in report.misses[:MISSES_SHOWN]:
        print(f"miss: {text}")
    if len(report.misses) > MISSES_SHOWN:
        print(f"miss: {len(report.misses) - MISSES_SHOWN} more")
    if report.misses:
        print(f"CLAMPS FAIL: {len(report.misses)} misses")
        return 1
    print("CLAMPS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
