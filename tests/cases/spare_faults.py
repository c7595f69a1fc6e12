#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_faults.py
# Bad copies of a placed level for the spare checks
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")

# The group taken out, the pin left open and the pin moved onto a full tie
REMOVED_GROUP = 6
OPEN_PIN = ("spare_g00_nand0", "A")
MOVED_PIN = ("spare_g00_oai1", "A2")
FULL_TIE_NET = "spare_g00_low0"

CASES = ("group_removed", "input_open", "tie_overloaded", "flop_off_chain")


class CaseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ---- DEF --------------------------------------------------------------------

class Def:
    """Components and nets of a DEF as statements, edited in place."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.components = self.section("COMPONENTS")
        self.nets = self.section("NETS")

    def section(self, name):
        found = re.search(rf"^{name}\s+\d+\s*;\n(.*?)^END {name}\n", self.text, re.M | re.S)
        if found is None:
            raise CaseError(f"no {name} section")
        statements = re.findall(r"^\s*-\s.*?;\s*$", found.group(1), re.M | re.S)
        return [statement.strip() for statement in statements]

    def write(self, path):
        text = self.text
        for name, statements in (("COMPONENTS", self.components), ("NETS", self.nets)):
            body = "".join(f"    {statement}\n" for statement in statements)
            text = re.sub(rf"^{name}\s+\d+\s*;\n.*?^END {name}\n",
                          lambda _: f"{name} {len(statements)} ;\n{body}END {name}\n", text, flags=re.M | re.S)
        Path(path).write_text(text)

    def masters(self):
        return {plain(found.group(1)): found.group(2)
                for found in (re.match(r"-\s+(\S+)\s+(\S+)", statement) for statement in self.components)}

    @staticmethod
    def parse_net(statement):
        name, rest = re.match(r"-\s+(\S+)(.*);$", statement, re.S).groups()
        listed, _, options = rest.partition(" + ")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", listed)
        return name, pins, f"+ {options}" if options else ""

    @staticmethod
    def format_net(name, pins, options):
        listed = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        return f"- {name} {listed} {options} ;".replace("  ", " ")

    def net_of(self, inst, pin):
        for index, statement in enumerate(self.nets):
            name, pins, options = self.parse_net(statement)
            if any(plain(a) == inst and b == pin for a, b in pins):
                return index
        return None

    def connections(self):
        """Every (instance, pin) with its net, by plain names."""
        found = {}
        for statement in self.nets:
            name, pins, _ = self.parse_net(statement)
            for inst, pin in pins:
                found[(plain(inst), pin)] = plain(name)
        return found

    def move_pin(self, inst, pin, net):
        """Take a pin off its net and put it on another, by plain names."""
        source = self.net_of(inst, pin)
        if source is None:
            raise CaseError(f"{inst}/{pin} is on no net")
        name, pins, options = self.parse_net(self.nets[source])
        raw = next((a, b) for a, b in pins if plain(a) == inst and b == pin)
        pins.remove(raw)
        self.nets[source] = self.format_net(name, pins, options)
        if net is None:
            return
        target = next((index for index, statement in enumerate(self.nets)
                       if plain(self.parse_net(statement)[0]) == net), None)
        if target is None:
            raise CaseError(f"no net {net}")
        name, pins, options = self.parse_net(self.nets[target])
        self.nets[target] = self.format_net(name, pins + [raw], options)

    def remove_instances(self, names):
        self.components = [statement for statement in self.components
                           if plain(re.match(r"-\s+(\S+)", statement).group(1)) not in names]
        kept = []
        for statement in self.nets:
            name, pins, options = self.parse_net(statement)
            left = [(inst, pin) for inst, pin in pins if plain(inst) not in names]
            if left and any(inst != "PIN" for inst, _ in left):
                kept.append(self.format_net(name, left, options))
        self.nets = kept


def chain_link(masters, connections, chosen=None):
    """A function flop whose Q feeds exactly one other flop's scan input:
    the flop, the one after it, and the nets on its SCD and Q."""
    scan_loads = {}
    for (inst, pin), net in connections.items():
        if pin == "SCD":
            scan_loads.setdefault(net, []).append(inst)
    for inst, master in sorted(masters.items()):
        if chosen not in (None, inst) or not SCAN_FLOP.match(master) or inst.startswith("spare_"):
            continue
        shift_net, output_net = connections.get((inst, "SCD")), connections.get((inst, "Q"))
        following = scan_loads.get(output_net, [])
        if shift_net and output_net and len(following) == 1 and following[0] != inst:
            return inst, following[0], shift_net, output_net
    raise CaseError(f"no flop{' ' + chosen if chosen else ''} whose output feeds one scan input alone")


# ---- Netlist ----------------------------------------------------------------

def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


class Netlist:
    """Instance statements of a flat Verilog netlist, edited by text."""

    PIN = r"\.{pin}\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)"

    def __init__(self, path):
        self.text = Path(path).read_text()

    def statement(self, inst):
        found = re.search(rf"^\s*\w+\s+{re.escape(verilog_name(inst))}\s*\((.*?)\);\s*$", self.text, re.M | re.S)
        if found is None:
            raise CaseError(f"no instance {inst} in the netlist")
        return found

    def pin(self, inst, pin):
        found = re.search(self.PIN.format(pin=pin), self.statement(inst).group(1))
        if found is None:
            raise CaseError(f"{inst}/{pin} is not connected in the netlist")
        return found.group(1)

    def set_pin(self, inst, pin, net):
        statement = self.statement(inst)
        net = f"{net} " if net.startswith("\\") else net
        body = re.sub(self.PIN.format(pin=pin), lambda _: f".{pin}({net})", statement.group(1), count=1)
        self.text = self.text[:statement.start(1)] + body + self.text[statement.end(1):]

    def flops(self):
        """Masters of the scan flops, and the nets on their SCD and Q."""
        masters, connections = {}, {}
        for found in re.finditer(r"^\s*(sg13g2_sdfrbpq?_\d)\s+(\\\S+\s|\S+)\s*\((.*?)\);", self.text, re.M | re.S):
            name = plain(found.group(2)).strip()
            masters[name] = found.group(1)
            for pin in ("SCD", "Q"):
                net = re.search(self.PIN.format(pin=pin), found.group(3))
                if net:
                    connections[(name, pin)] = net.group(1).strip()
        return masters, connections

    def write(self, path):
        Path(path).write_text(self.text)


# ---- Cases ------------------------------------------------------------------

def make_def(case, path, output):
    design = Def(path)
    masters = design.masters()
    if case == "group_removed":
        group = {name for name in masters if name.startswith(f"spare_g{REMOVED_GROUP:02d}_")}
        if not group:
            raise CaseError(f"no spare group {REMOVED_GROUP}")
        design.remove_instances(group)
        note = f"group {REMOVED_GROUP:02d} removed, {len(group)} cells"
    elif case == "input_open":
        design.move_pin(*OPEN_PIN, None)
        note = f"{OPEN_PIN[0]}/{OPEN_PIN[1]} taken off its tie"
    elif case == "tie_overloaded":
        design.move_pin(*MOVED_PIN, FULL_TIE_NET)
        note = f"{MOVED_PIN[0]}/{MOVED_PIN[1]} moved onto {FULL_TIE_NET}"
    else:
        flop, following, shift_net, output_net = chain_link(masters, design.connections())
        design.move_pin(following, "SCD", shift_net)
        design.move_pin(flop, "SCD", output_net)
        note = f"{flop} taken off its chain"
    design.write(output)
    return note


def make_map(case, path, output):
    lines = Path(path).read_text().splitlines()
    if case == "group_removed":
        prefix = f"spare_g{REMOVED_GROUP:02d}_"
        lines = [line for line in lines if not line.startswith(prefix)]
    Path(output).write_text("\n".join(lines) + "\n")


def make_netlist(case, path, output, flop=None):
    netlist = Netlist(path)
    if case == "input_open":
        netlist.pin(*OPEN_PIN)
        netlist.set_pin(*OPEN_PIN, "")
        note = f"{OPEN_PIN[0]}/{OPEN_PIN[1]} left open"
    elif case == "flop_off_chain":
        flop, following, shift_net, output_net = chain_link(*netlist.flops(), chosen=flop)
        netlist.set_pin(following, "SCD", shift_net)
        netlist.set_pin(flop, "SCD", output_net)
        note = f"{flop} taken off its chain"
    else:
        raise CaseError(f"no netlist form of {case}")
    netlist.write(output)
    return note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=CASES)
    parser.add_argument("--def", dest="design", help="placed DEF of the level")
    parser.add_argument("--spares", help="spare map of the level")
    parser.add_argument("--netlist", help="placed netlist of the level")
    parser.add_argument("--out", required=True, help="folder for the copies")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        flop = None
        if arguments.design:
            note = make_def(arguments.case, arguments.design, out / Path(arguments.design).name)
            print(f"spare_faults: {arguments.case}: {note}")
            if arguments.case == "flop_off_chain":
                flop = note.split(" ")[0]
        if arguments.spares:
            make_map(arguments.case, arguments.spares, out / Path(arguments.spares).name)
        if arguments.netlist:
            note = make_netlist(arguments.case, arguments.netlist, out / Path(arguments.netlist).name, flop)
            print(f"spare_faults: {arguments.case}: {note}")
    except CaseError as error:
        print(f"spare_faults: {arguments.case}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
