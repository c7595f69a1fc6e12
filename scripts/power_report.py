#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_report.py
# Sign-off power by unit, group, register bank and repair
# -----------------------------------------------------------------------------

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}
REGISTER = re.compile(r"_(s?df\w*|dl[hl]\w*)_\d+$")
BUFFER = re.compile(r"_(buf|dlygate\w*|inv)_\d+$")
INSERTED = re.compile(r"^([A-Za-z]+(?:_[A-Za-z]+)*?)_?\d+(?:_\d+)*$")
LOGS = ["place.log", "clock.log", "route.log", "eco.log"]

# Name prefixes of inserted cells
REPAIRS = {
    "rebuffer":     ("setup repair", "rebuffer"),
    "split":        ("setup repair", "split load"),
    "clone":        ("setup repair", "clone"),
    "remap":        ("setup repair", "rebuilt logic"),
    "load_slew":    ("design repair", "slew"),
    "fanout":       ("design repair", "fanout"),
    "max_cap":      ("design repair", "capacitance"),
    "max_length":   ("design repair", "wire length"),
    "hold":         ("hold repair", "hold"),
    "input":        ("port buffers", "input"),
    "output":       ("port buffers", "output"),
    "port_buffer":  ("port buffers", "port"),
    "scan_en_tree": ("design repair", "scan enable tree"),
}

GROUPS = [
    "registers, clock pin", "registers, data", "clock tree", "clock gates",
    "setup repair", "design repair", "hold repair", "port buffers", "ties",
    "logic", "SRAMs", "partition", "fill and antenna",
]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def need(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def read_power(path):
    rows = []
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}:1: header {header} is not {HEADER}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsable power in {line.strip()!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as text:
        lines = text.read().splitlines()
    body = True
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = pattern.match(line)
        if match and body:
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsable activity in {line!r}")
            continue
        # The file ends with the loop that applies the figures.
        if line.startswith("foreach"):
            body = False
            continue
        if body:
            raise InputError(f"{path}:{number}: unparsable line {line!r}")
    if "clk" not in activity:
        raise InputError(f"{path}: no activity for clk")
    return activity


def read_netlist(path):
    text = need(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    instances = {}
    for module in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)endmodule", text, re.S):
        name = module.group(1)
        directions = {}
        for statement in module.group(2).split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(.+)$", statement, re.S)
            if declaration:
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
                continue
            if not statement or re.match(r"(wire|assign|reg|supply[01])\b", statement):
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+|\{[^}]*\}|[^()\s]*)\s*\)", instance.group(3)):
                pins[pin.group(1)] = pin.group(2).lstrip("\\").strip()
            instances[instance.group(2).lstrip("\\")] = (instance.group(1), pins)
        modules[name] = directions
    if not instances:
        raise InputError(f"{path}: no instances")
    return modules, instances


def read_def_components(path):
    names = set()
    inside = False
    with open(need(path)) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return names
            if inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    raise InputError(f"{path}: no COMPONENTS section")


def read_logs(folder):
    lines = []
    for name in LOGS:
        path = need(folder / name)
        for line in path.read_text().splitlines():
            if re.search(r"\[INFO (RSZ|CTS)-\d+\].*\b(Inserted|Removed|Resized|Found|Created|Tie cells|Leaf buffers|Rebuilt)\b", line):
                lines.append(f"{name:10s} {line.strip()}")
    return lines


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def unit_of(instance, depth):
    parts = re.split(r"\.(?![^\[]*\])", instance)
    if len(parts) == 1:
        return "top"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def prefix_of(instance):
    if "." in instance:
        return None
    match = INSERTED.match(instance)
    return match.group(1) if match else None


def group_of(instance, cell, levels):
    prefix = prefix_of(instance)
    if cell in levels:
        return "partition"
    if not cell.startswith("sg13g2_"):
        return "SRAMs"
    if re.search(r"fill|decap|antenna", cell):
        return "fill and antenna"
    if "gcp" in cell:
        return "clock gates"
    if instance.startswith("clkbuf") or instance.startswith("clkload"):
        return "clock tree"
    if REGISTER.search(cell):
        return "registers"
    if "tiel" in cell or "tieh" in cell:
        return "ties"
    if prefix in REPAIRS:
        return REPAIRS[prefix][0]
    return "logic"


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, modules, instances):
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            directions = modules.get(cell, {})
            for pin, net in pins.items():
                if not net or net.startswith("{") or "'" in net:
                    continue
                output = directions.get(pin) == "output" if directions else (pin in OUTPUT_PINS or "DOUT" in pin)
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def input_net(self, name):
        pins = self.instances[name][1]
        if "A" in pins:
            return pins["A"]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                return net
        return None

    def output_net(self, name):
        cell, pins = self.instances[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                return net
        return None

    def is_inserted_buffer(self, name):
        cell = self.instances.get(name, ("", {}))[0]
        return prefix_of(name) in REPAIRS and BUFFER.search(cell) is not None

    def root(self, name):
        # Walk up through inserted buffers to the net that the design itself drives
        steps = 0
        net = self.input_net(name)
        while net in self.driver and self.is_inserted_buffer(self.driver[net][0]) and steps < 10000:
            net = self.input_net(self.driver[net][0])
            steps += 1
        return net

    def clock_unit(self, name, depth):
        # Unit of every register and gate below a clock buffer
        units = set()
        frontier = [self.output_net(name)]
        seen = set()
        while frontier and len(units) < 2:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load.startswith("clkbuf") or self.is_inserted_buffer(load):
                    frontier.append(self.output_net(load))
                else:
                    units.add(unit_of(load, depth))
        return units.pop() if len(units) == 1 else "clock root"

    def clock_source(self, name):
        # Walk a flop's clock back through tree buffers and gates to its port
        gated = None
        net = self.instances[name][1].get("CLK")
        for _ in range(200):
            if net not in self.driver:
                return net, gated
            source, pin = self.driver[net]
            cell = self.instances[source][0]
            if "gcp" in cell:
                gated = gated or source
                net = self.instances[source][1].get("CLK")
            elif BUFFER.search(cell):
                net = self.instances[source][1].get("A")
            else:
                return net, gated
        return net, gated


# ----------------------------------------------------------------------------
# Level analysis
# ----------------------------------------------------------------------------

def bank_of(instance):
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name)


def analyse(level, signoff, design, logs, depth, parsed, levels):
    rows = read_power(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    modules, instances = parsed
    placed = read_def_components(design / "final.def")
    log_lines = read_logs(logs)

    cells = {row[0]: row[1] for row in rows}
    missing = sorted(name for name, cell in cells.items()
                     if name not in placed and not re.search(r"fill|decap", cell))[:5]
    if missing:
        raise InputError(f"{level}: power instances not in the DEF, such as {missing}")
    missing = [name for name, cell in cells.items()
               if name not in instances and not re.search(r"fill|decap|antenna", cell)][:5]
    if missing:
        raise InputError(f"{level}: power instances not in the netlist, such as {missing}")
    netlist = Netlist(modules, instances)

    def toggles(pin):
        return activity.get(pin, (0.0, 0.0))[0]

    # Clock-pin energy per register cell from flops whose data never moves
    quiet = defaultdict(list)
    for name, cell, internal, switching, leakage, total in rows:
        if REGISTER.search(cell):
            if f"{name}.CLK" not in activity:
                raise InputError(f"{level}: no activity for {name}.CLK")
            clock = toggles(f"{name}.CLK")
            if clock > 0 and all(toggles(f"{name}.{pin}") == 0 for pin in ("D", "Q", "SCD", "SCE")):
                quiet[cell].append(internal / clock)
    if not quiet:
        raise InputError(f"{level}: no register with a still D and Q to price its clock pin")
    energy = {cell: statistics.median(values) for cell, values in quiet.items()}
    fallback = statistics.median([value for values in quiet.values() for value in values])

    groups = defaultdict(lambda: [0, 0.0, 0.0])
    units = defaultdict(lambda: defaultdict(float))
    banks = defaultdict(lambda: {"flops": 0, "clock_w": 0.0, "data_w": 0.0, "open": [],
                                 "change": [], "source": None, "gate": None})
    census = defaultdict(lambda: [0, 0.0])
    by_cell = defaultdict(lambda: [0, 0.0])
    roots = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    clock_rate = {}
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell, levels)
        unit = unit_of(name, depth)
        prefix = prefix_of(name)
        if prefix in REPAIRS and name in instances:
            root = netlist.root(name)
            driver = netlist.driver.get(root)
            unit = unit_of(driver[0], depth) if driver else "ports"
            reason = REPAIRS[prefix][1]
            census[(REPAIRS[prefix][0], reason)][0] += 1
            census[(REPAIRS[prefix][0], reason)][1] += total
            by_cell[(prefix, cell)][0] += 1
            by_cell[(prefix, cell)][1] += total
            if BUFFER.search(cell):
                roots[root][prefix][0] += 1
                roots[root][prefix][1] += total
        if group == "clock tree" and name in instances:
            unit = netlist.clock_unit(name, depth)
        parts = [(group, internal + switching)]
        if group == "registers":
            clock = toggles(f"{name}.CLK")
            clock_w = min(energy.get(cell, fallback) * clock, internal + switching)
            parts = [("registers, clock pin", clock_w), ("registers, data", internal + switching - clock_w)]
            bank = banks[bank_of(name)]
            source, gate = netlist.clock_source(name) if name in instances else (None, None)
            if source not in clock_rate:
                clock_rate[source] = toggles(source) if source in activity else toggles("clk")
            reference = clock_rate[source] or toggles("clk")
            bank["flops"] += 1
            bank["clock_w"] += clock_w
            bank["data_w"] += internal + switching - clock_w
            bank["open"].append(clock / reference)
            bank["change"].append(2 * toggles(f"{name}.Q") / reference)
            bank["source"] = source
            bank["gate"] = gate
        for part, power in parts:
            groups[part][1] += power
            units[unit][part] += power
        counted = GROUPS[0] if group == "registers" else group
        groups[counted][0] += 1
        groups[counted][2] += leakage
        units[unit]["leakage"] += leakage
        units[unit]["total"] += total

    total = sum(row[5] for row in rows)
    return {
        "level": level, "total": total, "leakage": sum(row[4] for row in rows), "groups": groups,
        "units": units, "banks": banks, "census": census, "by_cell": by_cell, "roots": roots,
        "netlist": netlist, "logs": log_lines, "quiet": {cell: len(values) for cell, values in quiet.items()},
    }


# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------

def tree(netlist, root):
    buffers = 0
    sinks = 0
    deepest = 0
    frontier = [(root, 0)]
    seen = set()
    while frontier:
        net, level = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if netlist.is_inserted_buffer(name):
                buffers += 1
                deepest = max(deepest, level + 1)
                frontier.append((netlist.output_net(name), level + 1))
            else:
                sinks += 1
    return buffers, sinks, deepest


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def mw(watts):
    return f"{watts * 1e3:.3f}"


def write_tables(results, folder, top_nets):
    folder.mkdir(parents=True, exist_ok=True)
    text = []

    with open(folder / "groups.tsv", "w") as table:
        table.write("level\tgroup\tcells\tdynamic_mw\tleakage_mw\n")
        for result in results:
            for group in GROUPS:
                cells, dynamic, leakage = result["groups"].get(group, [0, 0.0, 0.0])
                table.write(f"{result['level']}\t{group}\t{cells}\t{mw(dynamic)}\t{mw(leakage)}\n")
        for group in GROUPS:
            sums = [sum(result["groups"].get(group, [0, 0.0, 0.0])[index] for result in results) for index in range(3)]
            table.write(f"total\t{group}\t{sums[0]}\t{mw(sums[1])}\t{mw(sums[2])}\n")

    with open(folder / "units.tsv", "w") as table:
        table.write("level\tunit\t" + "\t".join(f"{group}_mw" for group in GROUPS) + "\tleakage_mw\ttotal_mw\n")
        for result in results:
            for unit, parts in sorted(result["units"].items(), key=lambda item: -item[1]["total"]):
                values = "\t".join(mw(parts.get(group, 0.0)) for group in GROUPS)
                table.write(f"{result['level']}\t{unit}\t{values}\t{mw(parts['leakage'])}\t{mw(parts['total'])}\n")

    with open(folder / "banks.tsv", "w") as table:
        table.write("level\tbank\tflops\tclock\tgate\tgate_open\tchange_low\tchange_high\tclock_pin_mw\tdata_mw\n")
        for result in results:
            for bank, value in sorted(result["banks"].items(), key=lambda item: -item[1]["clock_w"] - item[1]["data_w"]):
                opened = statistics.mean(value["open"])
                table.write(f"{result['level']}\t{bank}\t{value['flops']}\t{value['source']}\t{value['gate'] or '-'}\t"
                            f"{opened:.4f}\t{max(value['change']):.4f}\t{min(1.0, sum(value['change'])):.4f}\t"
                            f"{mw(value['clock_w'])}\t{mw(value['data_w'])}\n")

    with open(folder / "repairs.tsv", "w") as table:
        table.write("level\tprefix\tcell\tcount\ttotal_mw\n")
        for result in results:
            for (prefix, cell), (count, power) in sorted(result["by_cell"].items()):
                table.write(f"{result['level']}\t{prefix}\t{cell}\t{count}\t{mw(power)}\n")

    with open(folder / "repair_nets.tsv", "w") as table:
        table.write("level\tnet\tdriver\tbuffers\tsinks\tdepth\ttotal_mw\tprefixes\n")
        for result in results:
            roots = result["roots"]
            by_count = sorted(roots, key=lambda net: -sum(count for count, _ in roots[net].values()))
            by_power = sorted(roots, key=lambda net: -sum(power for _, power in roots[net].values()))
            for net in dict.fromkeys(by_count[:top_nets] + by_power[:top_nets]):
                netlist = result["netlist"]
                buffers, sinks, depth = tree(netlist, net)
                power = sum(value[1] for value in roots[net].values())
                names = ",".join(f"{prefix}:{count}" for prefix, (count, _) in sorted(roots[net].items()))
                driver = netlist.driver.get(net)
                driver = f"{driver[0]} ({netlist.instances[driver[0]][0]})" if driver else "port"
                table.write(f"{result['level']}\t{net}\t{driver}\t{buffers}\t{sinks}\t{depth}\t{mw(power)}\t{names}\n")

    grand = sum(result["total"] for result in results)
    for result in results:
        text.append(f"{result['level']}: {mw(result['total'])} mW, leakage {mw(result['leakage'])} mW")
        text.append(f"  {'group':24s} {'cells':>7s} {'dynamic mW':>11s} {'leakage mW':>11s}")
        for group in GROUPS:
            cells, dynamic, leakage = result["groups"].get(group, [0, 0.0, 0.0])
            if cells or dynamic:
                shown = f"{cells:7d}" if cells or group != GROUPS[1] else f"{'':7s}"
                text.append(f"  {group:24s} {shown} {mw(dynamic):>11s} {mw(leakage):>11s}")
        text.append(f"  {'unit':28s} {'reg clk':>8s} {'reg data':>8s} {'clock':>8s} {'repair':>8s} {'logic':>8s} {'total mW':>8s}")
        for unit, parts in sorted(result["units"].items(), key=lambda item: -item[1]["total"])[:12]:
            clock = parts["clock tree"] + parts["clock gates"]
            repair = sum(parts[group] for group in ("setup repair", "design repair", "hold repair", "port buffers"))
            text.append(f"  {unit:28s} {mw(parts['registers, clock pin']):>8s} {mw(parts['registers, data']):>8s} "
                        f"{mw(clock):>8s} {mw(repair):>8s} {mw(parts['logic']):>8s} {mw(parts['total']):>8s}")
        text.append(f"  {'repair':16s} {'reason':14s} {'cells':>7s} {'mW':>8s}")
        for (repair, reason), (count, power) in sorted(result["census"].items()):
            text.append(f"  {repair:16s} {reason:14s} {count:7d} {mw(power):>8s}")
        text.append("  quiet flops for the clock-pin energy: " +
                    ", ".join(f"{cell} {count}" for cell, count in sorted(result["quiet"].items())))
        text.append("  layout log lines:")
        text.extend(f"    {line}" for line in result["logs"])
        text.append("")
    text.append(f"total: {mw(grand)} mW over {len(results)} level(s)")
    (folder / "summary.txt").write_text("\n".join(text) + "\n")
    return text


def main():
    parser = argparse.ArgumentParser(description="Break down the sign-off power of each level.")
    parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("NAME", "SIGNOFF", "DESIGN", "LOGS"),
                        help="level name, its sign-off folder (power/, activity/), the folder of the netlist and DEF "
                             "that sign-off read (final.v, final.def) and the folder of the layout logs")
    parser.add_argument("--out", required=True, type=Path, help="folder for the tables and the summary")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--nets", type=int, default=25, help="repair nets listed")
    parser.add_argument("--max-total-mw", type=float, help="bound on the levels' summed power")
    arguments = parser.parse_args()

    parsed = {}
    levels = {}
    for name, signoff, design, logs in arguments.level:
        parsed[name] = read_netlist(Path(design) / "final.v")
        if name in parsed[name][0]:
            levels[name] = parsed[name][0][name]
    for modules, _ in parsed.values():
        modules.update(levels)

    results = [analyse(name, Path(signoff), Path(design), Path(logs), arguments.depth, parsed[name], levels)
               for name, signoff, design, logs in arguments.level]
    for line in write_tables(results, arguments.out, arguments.nets):
        print(line)

    # Bound on both levels together
    if arguments.max_total_mw is not None:
        grand = sum(result["total"] for result in results) * 1e3
        verdict = "PASS" if grand <= arguments.max_total_mw else "FAIL"
        print(f"power_report: {verdict} {grand:.3f} mW summed over the levels, bound {arguments.max_total_mw:.3f} mW")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_report: FAIL {error}", file=sys.stderr)
        sys.exit(1)
