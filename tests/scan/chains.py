#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# chains.py
# Scan chains traced through both placed or routed netlists
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_clamps  # noqa: E402

TOP_CHAINS = 12
PARTITION_CHAINS = 4
CHAINS = TOP_CHAINS + PARTITION_CHAINS
PARTITION = check_clamps.PARTITION
HOLD_SCOPE = check_clamps.ISO_SCOPE
HOLD_CELL = check_clamps.CLAMP_CELL
HOLD_DATA_PIN = check_clamps.CLAMP_DATA_PIN

# The hold enable, the clamps' isolation flop and the partition reset
# synchronizer stay plain flops, so that a scan load cannot open the holds or
# the clamps or release the partition reset
PLAIN_FLOPS = {"orc_top": ("u_iso.pass_late*", "u_iso.iso_open*", "u_iso.u_rst_sync.*"), "orc_cal": ()}

# The loads that precede a fall of test_mode set this flop to 0, because a
# partition reset still owed keeps the clamps closed and would hide the others
CLEARED_BY_LOAD = check_clamps.OWED_FLOP

# Spare flops are on no chain: exactly those of the level's spare map
SPARE_FLOP = re.compile(r"^spare_g\d\d_flop\d+$")
SPARE_MAP_HEADER = ["instance", "cell", "group", "x_um", "y_um", "tied", "networks"]

CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_")
MISSES_SHOWN = 20


class ChainError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist walks
# -----------------------------------------------------------------------------

def is_hold(netlist, instance):
    return instance.startswith(HOLD_SCOPE) and netlist.master(instance) == HOLD_CELL


def output_net(netlist, instance):
    cell = netlist.cell(instance)
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    return netlist.pin_net(instance, outputs[0]) if len(outputs) == 1 else None


def scan_loads(netlist, net):
    """Scan inputs, scan outputs and partition scan pins that a net reaches
    through buffers, inverters and the partition's holds."""
    found = []
    stack = [(net, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for kind, name, pin in netlist.loads.get(net, []):
            if kind == "port":
                if name.startswith("scan_out["):
                    found.append(("port", name, inverted))
                continue
            cell = netlist.cell(name)
            if cell is None:
                if pin.startswith("scan_in["):
                    found.append(("partition", pin, inverted))
                continue
            if pin == "SCD":
                found.append(("flop", name, inverted))
                continue
            stage = check_clamps.single_input(cell)
            if stage is not None:
                stack.append((output_net(netlist, name), inverted ^ stage[1]))
            elif pin == HOLD_DATA_PIN and is_hold(netlist, name):
                stack.append((output_net(netlist, name), inverted))
    return found


class Source:
    """Port behind a net, through buffers, inverters, clock gates and holds."""

    def __init__(self, netlist, net):
        self.port = None
        self.inverted = False
        self.gates = []
        self.holds = 0
        for _ in range(256):
            driver = netlist.driver(net) if net is not None else None
            if driver is None:
                return
            if driver[0] == "port":
                self.port = driver[1]
                return
            instance = driver[1]
            cell = netlist.cell(instance)
            if cell is None:
                return
            if CLOCK_GATES.match(netlist.master(instance)):
                self.gates.append(instance)
                net = netlist.pin_net(instance, "CLK")
            elif is_hold(netlist, instance):
                self.holds += 1
                net = netlist.pin_net(instance, HOLD_DATA_PIN)
            else:
                stage = check_clamps.single_input(cell)
                if stage is None:
                    return
                net = netlist.pin_net(instance, stage[0])
                self.inverted ^= stage[1]

    def reaches(self, port, holds=0):
        return self.port == port and not self.inverted and self.holds == holds


def is_flop(cell):
    return cell is not None and cell.sequential and "CLK" in cell.directions and "Q" in cell.directions


# -----------------------------------------------------------------------------
# Chains of one level
# -----------------------------------------------------------------------------

class Level:
    def __init__(self, name, path, cells, boxes, spare_flops):
        self.name = name
        self.path = path
        self.spare_flops = spare_flops
        self.netlist = check_clamps.Netlist(path, name, cells, boxes)
        self.gate_enables = {}
        self.flops = {instance for instance in self.netlist.instances if is_flop(self.netlist.cell(instance))}
        self.scan_flops = {instance for instance in self.flops if "SCD" in self.netlist.instances[instance][1]}
        self.on_chain = {}
        self.position = {}
        self.phase = {}

    def port_net(self, port):
        return self.netlist.find(port)

    def trace(self, chain, start_net):
        """Flops from a net to the first scan output or partition scan pin."""
        netlist = self.netlist
        order = []
        inverted = False
        net = start_net
        while True:
            loads = scan_loads(netlist, net)
            where = order[-1] if order else f"scan_in[{chain}]"
            if not loads:
                raise ChainError(f"ends at {where}, which feeds no scan input or scan output")
            if len(loads) > 1:
                shown = ", ".join(name for _, name, _ in loads[:4])
                raise ChainError(f"{where} feeds {len(loads)} scan inputs ({shown})")
            kind, name, stage_inverted = loads[0]
            inverted ^= stage_inverted
            if kind != "flop":
                return order, (kind, name), inverted
            if name in self.on_chain:
                raise ChainError(f"{name} is reached twice (also on chain {self.on_chain[name]})")
            self.on_chain[name] = chain
            self.position[name] = len(order)
            self.phase[name] = inverted
            order.append(name)
            net = netlist.pin_net(name, "Q")
            if net is None:
                raise ChainError(f"{name} has no Q net")

    def place(self, register):
        """Chain, place from scan_in and inversion from scan_in of a register's one flop."""
        found = [name for name in self.on_chain if name == register or name.startswith(register + "$")]
        if len(found) != 1:
            raise ChainError(f"{len(found)} flops of {register} on the chains, not one")
        return self.on_chain[found[0]], self.position[found[0]], self.phase[found[0]]

    def gate_faults(self, gates, holds=0):
        """Clock gates whose test enable is not scan_en."""
        faults = []
        for gate in gates:
            if gate not in self.gate_enables:
                enable = Source(self.netlist, self.netlist.pin_net(gate, "SCE"))
                self.gate_enables[gate] = enable.reaches("scan_en", holds)
            if not self.gate_enables[gate]:
                faults.append(f"clock gate {gate}: test enable is not {'the held ' if holds else ''}scan_en")
        return faults

    def check_flops(self, order):
        """Clock of a chain, and faults of its flops' clocks and scan enables."""
        faults = []
        clocks = {}
        for instance in order:
            clock = Source(self.netlist, self.netlist.pin_net(instance, "CLK"))
            if clock.port is None or clock.holds:
                faults.append(f"{instance}: clock reaches no clock port")
                continue
            clocks.setdefault((clock.port, clock.inverted), []).append(instance)
            faults += self.gate_faults(clock.gates)
            if not Source(self.netlist, self.netlist.pin_net(instance, "SCE")).reaches("scan_en"):
                faults.append(f"{instance}: SCE is not scan_en")
        if len(clocks) > 1:
            shown = ", ".join(f"{len(flops)} on {'~' if inverted else ''}{port}"
                              for (port, inverted), flops in clocks.items())
            faults.append(f"flops of more than one clock edge: {shown}")
        falling = sum(len(flops) for (port, inverted), flops in clocks.items() if inverted)
        clock = next(iter(clocks))[0] if clocks else "none"
        return clock, falling, list(dict.fromkeys(faults))

    def kept_plain(self, instance):
        return any(fnmatch.fnmatchcase(instance, pattern) for pattern in PLAIN_FLOPS[self.name])

    def spares_off(self):
        return {instance for instance in self.flops
                if instance not in self.on_chain and SPARE_FLOP.match(instance) and instance in self.spare_flops}

    def spare_fault(self):
        exempt = len(self.spares_off())
        if exempt == len(self.spare_flops):
            return ""
        return f"{self.name}: {exempt} spare flops off the chains, the spare map holds {len(self.spare_flops)}"

    def off_chain(self):
        spares = self.spares_off()
        return sorted(instance for instance in self.flops
                      if instance not in self.on_chain and not self.kept_plain(instance) and instance not in spares)

    # Kept apart from the trace faults, so that a simulation still loads the
    # chain and shows what the flop does once set
    def plain_on_chain(self, chains, offset):
        for instance, chain in self.on_chain.items():
            if self.kept_plain(instance):
                chains[offset + chain].plain.append(f"{instance} is on the chain but must stay a plain flop")


# -----------------------------------------------------------------------------
# Chain reports of the layout flow
# -----------------------------------------------------------------------------

def read_report(path):
    rows = {}
    if path is None or not Path(path).is_file():
        return None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit():
            continue
        chain, clock, flops, first, last = fields
        rows[int(chain)] = (clock, int(flops), first.replace("\\", ""), last.replace("\\", ""))
    return rows


def read_spare_flops(path):
    lines = Path(path).read_text().splitlines() if path and Path(path).is_file() else []
    if not lines or lines[0].split("\t") != SPARE_MAP_HEADER:
        return None
    return {line.split("\t")[0] for line in lines[1:] if SPARE_FLOP.match(line.split("\t")[0])}


# -----------------------------------------------------------------------------
# Both levels
# -----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.clock = "none"
        self.falling = 0
        self.inverted = False
        self.reported = -1
        self.first = ""
        self.last = ""
        self.faults = []
        self.plain = []


def trace_top(top, chains):
    for index in range(TOP_CHAINS):
        chain = chains[index]
        try:
            order, end, inverted = top.trace(index, top.port_net(f"scan_in[{index}]"))
        except ChainError as error:
            chain.faults.append(str(error))
            continue
        if end != ("port", f"scan_out[{index}]"):
            chain.faults.append(f"ends at {end[1]} after {len(order)} flops")
        chain.length = len(order)
        chain.inverted = inverted
        chain.first, chain.last = (order[0], order[-1]) if order else ("", "")
        chain.clock, chain.falling, faults = top.check_flops(order)
        chain.faults += faults


def trace_partition(top, partition, chains):
    netlist = top.netlist
    pins = netlist.instances.get(PARTITION, (None, {}))[1]
    if not pins:
        for chain in chains[TOP_CHAINS:]:
            chain.faults.append(f"no {PARTITION} instance in {top.path}")
        return

    # Partition clock through its clock gate, and the held scan_en
    boundary = []
    clock = Source(netlist, netlist.bit_net(PARTITION, "clk"))
    if not clock.reaches("clk") or len(clock.gates) != 1:
        boundary.append(f"{PARTITION} is not clocked by clk through one clock gate")
    boundary += top.gate_faults(clock.gates, holds=1)
    if not Source(netlist, netlist.bit_net(PARTITION, "scan_en")).reaches("scan_en", holds=1):
        boundary.append(f"{PARTITION}/scan_en is not the held scan_en")

    for part in range(PARTITION_CHAINS):
        index = TOP_CHAINS + part
        chain = chains[index]
        try:
            order, end, entry_inverted = top.trace(index, top.port_net(f"scan_in[{index}]"))
            if order or end != ("partition", f"scan_in[{part}]"):
                raise ChainError(f"scan_in[{index}] reaches {end[1]} after {len(order)} flops, "
                                 f"not {PARTITION}/scan_in[{part}]")
            order, end, inverted = partition.trace(part, partition.port_net(f"scan_in[{part}]"))
            if end != ("port", f"scan_out[{part}]"):
                raise ChainError(f"{PARTITION} chain ends at {end[1]} after {len(order)} flops")
            exit_net = netlist.bit_net(PARTITION, f"scan_out[{part}]")
            loads = scan_loads(netlist, exit_net) if exit_net else []
            if [(kind, name) for kind, name, _ in loads] != [("port", f"scan_out[{index}]")]:
                shown = ", ".join(name for _, name, _ in loads) or "nothing"
                raise ChainError(f"{PARTITION}/scan_out[{part}] reaches {shown}, not scan_out[{index}]")
        except ChainError as error:
            chain.faults.append(str(error))
            continue
        chain.length = len(order)
        chain.inverted = entry_inverted ^ inverted ^ loads[0][2]
        chain.first, chain.last = (order[0], order[-1]) if order else ("", "")
        inner, chain.falling, faults = partition.check_flops(order)
        chain.faults += faults + boundary
        if inner != "clk":
            chain.faults.append(f"{PARTITION} chain is clocked by {inner}")
        chain.clock = "clk, gated"


def compare_report(chains, rows, offset, count, what):
    if rows is None:
        for chain in chains[offset:offset + count]:
            chain.faults.append(f"no chain report of {what}")
        return
    for part in range(count):
        chain = chains[offset + part]
        row = rows.get(part)
        if row is None:
            chain.faults.append(f"chain {part} missing from the report of {what}")
            continue
        clock, flops, first, last = row
        chain.reported = flops
        if chain.length and flops != chain.length:
            chain.faults.append(f"report of {what} gives {flops} flops, the netlist {chain.length}")
        if chain.length and (first, last) != (chain.first, chain.last):
            chain.faults.append(f"report of {what} runs {first} to {last}, the netlist "
                                f"{chain.first} to {chain.last}")
        traced = chain.clock.split(",")[0]
        if chain.length and clock != traced:
            chain.faults.append(f"report of {what} gives clock {clock}, the netlist {traced}")


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_package(path, chains, sources, off_chain, spares, spare_fault, cleared):
    def table(kind, name, values):
        return f"  localparam {kind} {name} [{CHAINS}] = '{{{', '.join(values)}}};"

    lines = [
        f"// Generated by tests/scan/chains.py from {' and '.join(sources)}",
        "",
        "package orc_scan_chains;",
        "",
        f"  localparam int CHAINS = {CHAINS};",
        "",
        table("int   ", "TRACED_LENGTH  ", [str(chain.length) for chain in chains]),
        table("int   ", "REPORTED_LENGTH", [str(chain.reported) for chain in chains]),
        table("bit   ", "INVERTED       ", [str(int(chain.inverted)) for chain in chains]),
        table("string", "CLOCK          ", [sv_string(chain.clock) for chain in chains]),
        table("string", "TRACE_FAULT    ", [sv_string(chain.faults[0] if chain.faults else "")
                                            for chain in chains]),
        table("string", "PLAIN_FAULT    ", [sv_string(chain.plain[0] if chain.plain else "")
                                            for chain in chains]),
        "",
        f"  localparam int OFF_CHAIN_FLOPS = {len(off_chain)};",
        f"  localparam int SPARE_FLOPS     = {spares};",
        f"  localparam string SPARE_FAULT  = {sv_string(spare_fault)};",
        "",
        f"  localparam int CLEARED_CHAIN    = {cleared[0]};",
        f"  localparam int CLEARED_POSITION = {cleared[1]};",
        f"  localparam bit CLEARED_PHASE    = {int(cleared[2])};",
        "",
        "endpackage",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="orc_top netlist with u_cal as a black box")
    parser.add_argument("partition", help="orc_cal netlist")
    parser.add_argument("output", help="SystemVerilog package to write")
    parser.add_argument("--top-report", help="chain report of the top level's layout")
    parser.add_argument("--partition-report", help="chain report of the partition's layout")
    parser.add_argument("--top-spares", required=True, help="spare map of the top level")
    parser.add_argument("--partition-spares", required=True, help="spare map of the partition")
    arguments = parser.parse_args()

    spare_flops = {}
    for level, path in (("orc_top", arguments.top_spares), ("orc_cal", arguments.partition_spares)):
        spare_flops[level] = read_spare_flops(path)
        if spare_flops[level] is None:
            print(f"chains: {path} is no spare map of {level}")
            return 1

    # Cell views
    cells = {}
    for path in check_clamps.default_liberty():
        if not Path(path).is_file():
            print(f"chains: missing {path}")
            return 1
        check_clamps.read_liberty(path, cells)
    if not cells:
        print("chains: PDK_ROOT is not set")
        return 1
    ports = check_clamps.partition_ports(ROOT / "rtl" / "orc_cal.sv")
    boxes = {"orc_cal": {re.sub(r"\[\d+\]$", "", port): direction for port, direction in ports.items()}}

    # Netlists
    top = Level("orc_top", arguments.top, cells, boxes, spare_flops["orc_top"])
    partition = Level("orc_cal", arguments.partition, cells, {}, spare_flops["orc_cal"])

    # Chains
    chains = [Chain(index) for index in range(CHAINS)]
    trace_top(top, chains)
    trace_partition(top, partition, chains)
    compare_report(chains, read_report(arguments.top_report), 0, TOP_CHAINS, "orc_top")
    compare_report(chains, read_report(arguments.partition_report), TOP_CHAINS, PARTITION_CHAINS, "orc_cal")

    # Flops that no chain reaches, and plain flops that one does
    top.plain_on_chain(chains, 0)
    partition.plain_on_chain(chains, TOP_CHAINS)
    off_chain = [f"orc_top {name}" for name in top.off_chain()]
    off_chain += [f"orc_cal {name}" for name in partition.off_chain()]

    for chain in chains:
        print(f"chain {chain.index:2d}  {chain.clock:10s}  {chain.length:4d} flops  "
              f"{chain.falling} on the falling edge  {'inverted' if chain.inverted else 'in phase'}")
        for fault in (chain.faults + chain.plain)[:MISSES_SHOWN]:
            print(f"  fault: {fault}")
    total = sum(chain.length for chain in chains)
    print(f"{total} flops on chains, {len(top.scan_flops) + len(partition.scan_flops)} scan flops, "
          f"{len(top.flops) + len(partition.flops)} flops in both netlists, {len(off_chain)} off every chain")
    for name in off_chain[:MISSES_SHOWN]:
        print(f"  off every chain: {name}")
    spares = len(top.spares_off()) + len(partition.spares_off())
    spare_faults = [fault for fault in (top.spare_fault(), partition.spare_fault()) if fault]
    print(f"{spares} spare flops off the chains by the spare maps "
          f"({len(top.spare_flops)} at the top, {len(partition.spare_flops)} in the partition)")
    for fault in spare_faults:
        print(f"  fault: {fault}")

    try:
        cleared = top.place(CLEARED_BY_LOAD)
        print(f"{CLEARED_BY_LOAD} on chain {cleared[0]}, {cleared[1]} flops from scan_in"
              f"{', inverted' if cleared[2] else ''}")
    except ChainError as error:
        print(f"  fault: {error}")
        cleared = (-1, -1, False)

    write_package(arguments.output, chains, [Path(arguments.top).name, Path(arguments.partition).name],
                  off_chain, spares, "; ".join(spare_faults), cleared)
    return 0


if __name__ == "__main__":
    sys.exit(main())
