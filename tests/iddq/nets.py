#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# nets.py
# Net lists of both netlists for the IDDQ testbench
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_clamps  # noqa: E402

PARTITION = check_clamps.PARTITION
DUT = "orc_iddq_tb.dut"
SRAM = re.compile(r"RM_IHPSG13_1P_(\d+)x(\d+)_")
SRAM_CORE = "i_SRAM_1P_behavioral_bm_bist"
SPARE_MAP_HEADER = ["instance", "cell", "group", "x_um", "y_um", "tied", "networks"]
HELD_BITS = 121
CLAMPED_BITS = 74


def reference(scope, name, vector=False):
    """Hierarchical name of a net or instance below a scope. Only a vector's
    bit keeps its brackets unescaped."""
    base = re.sub(r"\[\d+\]$", "", name) if vector else name
    if re.fullmatch(r"[A-Za-z_]\w*", base):
        return f"{scope}.{name}"
    return f"{scope}.\\{name} "


def declared_nets(netlist):
    """Every bit of every port and wire, in the order of declaration, with
    whether it is a bit of a vector."""
    nets = []
    for name, bits in netlist.widths.items():
        nets += [(net, bits is not None) for net in netlist._bits(name)]
    return nets


def memories(netlist):
    found = []
    for name, (master, _) in netlist.instances.items():
        size = SRAM.match(master)
        if size:
            found.append((name, int(size.group(1)), int(size.group(2))))
    return found


def model_widths(master):
    """Port widths of a macro from the kit's simulation model."""
    path = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog" / f"{master}.v"
    if not path.is_file():
        return None
    widths = {}
    for msb, lsb, name in re.findall(r"\binput\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", path.read_text()):
        widths[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    return widths


def open_inputs(netlist, cells, ports):
    """Input pins of a level's cells, macros and partition that no net
    drives. A literal constant counts as open, because the layout has no
    driver for it."""
    partition_widths = {}
    for port, direction in ports.items():
        if direction == "input":
            base = re.sub(r"\[\d+\]$", "", port)
            partition_widths[base] = partition_widths.get(base, 0) + 1
    macro_widths = {}
    checked = 0
    found = []
    for name, (master, pins) in netlist.instances.items():
        if master == "orc_cal":
            expected = partition_widths
        elif SRAM.match(master):
            if master not in macro_widths:
                macro_widths[master] = model_widths(master)
            expected = macro_widths[master]
            if expected is None:
                found.append(f"{name}: no simulation model of {master}")
                continue
        else:
            cell = cells[master]
            expected = {pin: 1 for pin, direction in cell.directions.items() if direction == "input"}
        for pin, width in expected.items():
            checked += width
            nets = pins.get(pin, [])
            literals = sum(1 for net in nets if net.startswith("1'b"))
            if len(nets) != width or literals:
                found.append(f"{name}/{pin}: {len(nets) - literals} of {width} bits connected")
    return checked, found


def spare_inputs(path, netlist, cells, level):
    """Input pins of every spare that a spare map lists, checked against the
    netlist's instances."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != SPARE_MAP_HEADER:
        raise ValueError(f"{path} is no spare map")
    if len(lines) < 2:
        raise ValueError(f"{path} lists no spares")
    pins = []
    for line in lines[1:]:
        instance, cell = line.split("\t")[:2]
        if instance not in netlist.instances:
            raise ValueError(f"{level} has no spare {instance}, which {path} lists")
        if netlist.master(instance) != cell or cell not in cells:
            raise ValueError(f"{level} spare {instance} is {netlist.master(instance)}, {path} gives {cell}")
        pins += [(instance, pin) for pin, direction in cells[cell].directions.items() if direction == "input"]
    return pins


def boundary_pins(netlist, ports):
    """Output pins of the clamps, enable pins of the holds, the partition
    clock gate's enable pins and the power registers' outputs."""
    clamps = []
    holds = []
    for port, direction in ports.items():
        net = netlist.bit_net(PARTITION, port)
        if net is None:
            continue
        if direction == "output":
            clamps += [(load[1], "X", port) for load in netlist.loads.get(net, [])
                       if load[0] == "cell" and check_clamps.is_clamp_cell(netlist, load[1])
                       and load[2] == check_clamps.CLAMP_DATA_PIN]
        else:
            hold = check_clamps.hold_of(netlist, net)[0]
            if hold is not None:
                holds.append((hold, check_clamps.CLAMP_ENABLE_PIN, port))
    holds += [(name, check_clamps.CLAMP_ENABLE_PIN, "rst_n") for name in netlist.instances
              if name.startswith("u_iso.u_rst_hold") and check_clamps.is_clamp_cell(netlist, name)]
    if len(clamps) != CLAMPED_BITS or len(holds) != HELD_BITS + 1:
        raise ValueError(f"{len(clamps)} clamps and {len(holds)} holds found, not {CLAMPED_BITS} and {HELD_BITS + 1}")
    gates = [name for name in netlist.instances if name.startswith(check_clamps.CLOCK_GATE)
             and netlist.cell(name) is not None and "GATE" in netlist.cell(name).directions]
    if len(gates) != 1:
        raise ValueError(f"{len(gates)} clock gates in {check_clamps.CLOCK_GATE}, not one")
    registers = {}
    for register in check_clamps.ENABLE_FLOPS:
        found = [name for name in netlist.instances if check_clamps.flop_name(name) == register
                 and netlist.cell(name) is not None and netlist.cell(name).sequential]
        if len(found) != 1:
            raise ValueError(f"{len(found)} flops of {register}, not one")
        registers[register.split(".")[-1]] = found[0]
    return clamps, holds, gates[0], registers


def random_word(width):
    words = (width + 31) // 32
    return "{" + ", ".join(["$urandom()"] * words) + "}" if words > 1 else "$urandom()"


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_module(path, top, partition, ports, sources, pins_checked, open_pins, spares, partition_pins, boundary):
    # Always-on nets, and which of them the partition drives
    always_on = declared_nets(top)
    index = {net: position for position, (net, _) in enumerate(always_on)}
    driven = []
    held = []
    for port, direction in ports.items():
        net = top.bit_net(PARTITION, port)
        if net is None:
            raise ValueError(f"{PARTITION}/{port} is not connected to a net")
        if net not in index:
            raise ValueError(f"{PARTITION}/{port} reaches {net}, which is not declared")
        if direction == "output":
            driven.append((index[net], port))
        else:
            held.append((index[net], port))
    inner = declared_nets(partition)
    partition_checked, partition_open = partition_pins
    clamps, holds, gate, registers = boundary

    lines = [
        f"// Generated by tests/iddq/nets.py from {' and '.join(sources)}",
        "",
        "module orc_iddq_nets;",
        "",
        f"  localparam int ALWAYS_ON_NETS    = {len(always_on)};",
        f"  localparam int PARTITION_NETS    = {len(inner)};",
        f"  localparam int PARTITION_INPUTS  = {len(held)};",
        f"  localparam int PARTITION_OUTPUTS = {len(driven)};",
        f"  localparam int INPUT_PINS        = {pins_checked};",
        f"  localparam int OPEN_INPUTS       = {len(open_pins)};",
        f"  localparam int PARTITION_PINS    = {partition_checked};",
        f"  localparam int PARTITION_OPEN    = {len(partition_open)};",
        f"  localparam int TOP_SPARE_PINS    = {len(spares['orc_top'])};",
        f"  localparam int CAL_SPARE_PINS    = {len(spares['orc_cal'])};",
        "",
        "  wire   [ALWAYS_ON_NETS-1:0]   always_on;",
        "  bit    [ALWAYS_ON_NETS-1:0]   from_partition;",
        "  logic  [ALWAYS_ON_NETS-1:0]   snapshot;",
        "  string                        always_on_name [ALWAYS_ON_NETS];",
        "  wire   [PARTITION_NETS-1:0]   partition_net;",
        "  logic  [PARTITION_NETS-1:0]   partition_snapshot;",
        "  string                        partition_name [PARTITION_NETS];",
        "  wire   [PARTITION_INPUTS-1:0] partition_input;",
        "  string                        partition_input_name [PARTITION_INPUTS];",
        "  string                        open_input_name [$];",
        "  string                        partition_open_name [$];",
        "  wire   [TOP_SPARE_PINS-1:0]   top_spare_pin;",
        "  string                        top_spare_pin_name [TOP_SPARE_PINS];",
        "  wire   [CAL_SPARE_PINS-1:0]   cal_spare_pin;",
        "  string                        cal_spare_pin_name [CAL_SPARE_PINS];",
        f"  localparam int CLAMPS            = {len(clamps)};",
        f"  localparam int HOLDS             = {len(holds)};",
        "  wire   [CLAMPS-1:0]           clamp_out;",
        "  string                        clamp_name [CLAMPS];",
        "  wire   [HOLDS-1:0]            hold_enable;",
        "  string                        hold_name [HOLDS];",
        "  wire                          gate_enable;",
        "  wire                          gate_test_enable;",
        "  wire                          partition_reset;",
    ] + [f"  wire                          {register};" for register in registers] + [
        "",
        "  // Every net of orc_top, the partition's output pins included",
    ]
    lines += [f"  assign always_on[{i}] = {reference(DUT, net, vector)};"
              for i, (net, vector) in enumerate(always_on)]
    lines += ["", "  // Every net inside the partition, which the rail-down stand-in lacks", "`ifndef IDDQ_RAIL_DOWN"]
    lines += [f"  assign partition_net[{i}] = {reference(DUT + '.' + PARTITION, net, vector)};"
              for i, (net, vector) in enumerate(inner)]
    lines += ["`endif"]
    lines += ["", "  // Input pins of the spares, read inside each cell so that an open pin shows"]
    lines += [f"  assign top_spare_pin[{i}] = {reference(DUT, instance)}.{pin};"
              for i, (instance, pin) in enumerate(spares["orc_top"])]
    lines += ["`ifndef IDDQ_RAIL_DOWN"]
    lines += [f"  assign cal_spare_pin[{i}] = {reference(DUT + '.' + PARTITION, instance)}.{pin};"
              for i, (instance, pin) in enumerate(spares["orc_cal"])]
    lines += ["`endif"]
    lines += ["", "  // Clamp outputs, hold enables, the partition clock gate and the power registers"]
    lines += [f"  assign clamp_out[{i}] = {reference(DUT, instance)}.{pin};" for i, (instance, pin, _) in enumerate(clamps)]
    lines += [f"  assign hold_enable[{i}] = {reference(DUT, instance)}.{pin};" for i, (instance, pin, _) in enumerate(holds)]
    lines.append(f"  assign gate_enable = {reference(DUT, gate)}.GATE;")
    lines.append(f"  assign gate_test_enable = {reference(DUT, gate)}.SCE;")
    lines.append(f"  assign partition_reset = always_on[{index[top.bit_net(PARTITION, 'rst_n')]}];")
    lines += [f"  assign {register} = {reference(DUT, instance)}.Q;" for register, instance in registers.items()]
    lines += ["", "  // Nets on the partition's input pins"]
    lines += [f"  assign partition_input[{i}] = always_on[{position}];" for i, (position, _) in enumerate(held)]

    lines += ["", "  initial begin"]
    lines += [f"    always_on_name[{i}] = {sv_string(net)};" for i, (net, _) in enumerate(always_on)]
    lines += [f"    from_partition[{position}] = 1'b1;" for position, _ in driven]
    lines += [f"    partition_name[{i}] = {sv_string(net)};" for i, (net, _) in enumerate(inner)]
    lines += [f"    partition_input_name[{i}] = {sv_string(f'{PARTITION}/{port}')};"
              for i, (_, port) in enumerate(held)]
    lines += [f"    clamp_name[{i}] = {sv_string(f'{instance} from {PARTITION}/{port}')};"
              for i, (instance, _, port) in enumerate(clamps)]
    lines += [f"    hold_name[{i}] = {sv_string(f'{instance} to {PARTITION}/{port}')};"
              for i, (instance, _, port) in enumerate(holds)]
    lines += [f"    open_input_name.push_back({sv_string(text)});" for text in open_pins]
    lines += [f"    partition_open_name.push_back({sv_string(text)});" for text in partition_open]
    lines += [f"    top_spare_pin_name[{i}] = {sv_string(f'{instance}/{pin}')};"
              for i, (instance, pin) in enumerate(spares["orc_top"])]
    lines += [f"    cal_spare_pin_name[{i}] = {sv_string(f'{PARTITION}/{instance}/{pin}')};"
              for i, (instance, pin) in enumerate(spares["orc_cal"])]
    lines += ["  end", ""]

    # SRAM contents and read registers hold definite values in silicon, which
    # the kit's model starts as unknown; they are given random words instead.
    lines += ["  task automatic fill_memories();"]
    for scope, netlist in ((DUT, top), (f"{DUT}.{PARTITION}", partition)):
        if netlist is partition:
            lines.append("`ifndef IDDQ_RAIL_DOWN")
        for name, words, width in memories(netlist):
            core = f"{reference(scope, name)}.{SRAM_CORE}"
            lines.append(f"    for (int i = 0; i < {words}; i++) {core}.memory[i] = {random_word(width)};")
            lines.append(f"    {core}.dr_r = {random_word(width)};")
    lines += ["`endif", "  endtask", "", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")
    return len(always_on), len(driven), len(held), len(inner)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="orc_top netlist with u_cal as a black box")
    parser.add_argument("partition", help="orc_cal netlist")
    parser.add_argument("output", help="SystemVerilog module to write")
    parser.add_argument("--partition-source", default=ROOT / "rtl" / "orc_cal.sv")
    parser.add_argument("--top-spares", required=True, help="spare map of the top level")
    parser.add_argument("--partition-spares", required=True, help="spare map of the partition")
    arguments = parser.parse_args()

    cells = {}
    for path in check_clamps.default_liberty():
        if not Path(path).is_file():
            print(f"nets: missing {path}")
            return 1
        check_clamps.read_liberty(path, cells)
    if not cells:
        print("nets: PDK_ROOT is not set")
        return 1
    ports = check_clamps.partition_ports(arguments.partition_source)
    boxes = {"orc_cal": {re.sub(r"\[\d+\]$", "", port): direction for port, direction in ports.items()}}

    top = check_clamps.Netlist(arguments.top, "orc_top", cells, boxes)
    partition = check_clamps.Netlist(arguments.partition, "orc_cal", cells, {})
    if PARTITION not in top.instances:
        print(f"nets: no {PARTITION} instance in {arguments.top}")
        return 1

    # Masters without a view would leave nets undriven in the netlist's reading
    unknown = sorted({master for master, _ in list(top.instances.values()) + list(partition.instances.values())
                      if master not in cells and master != "orc_cal"})
    if unknown:
        print(f"nets: no Liberty view of {', '.join(unknown)}")
        return 1

    pins_checked, open_pins = open_inputs(top, cells, ports)
    partition_pins = open_inputs(partition, cells, {})
    try:
        spares = {"orc_top": spare_inputs(arguments.top_spares, top, cells, "orc_top"),
                  "orc_cal": spare_inputs(arguments.partition_spares, partition, cells, "orc_cal")}
        counts = write_module(arguments.output, top, partition, ports,
                              [Path(arguments.top).name, Path(arguments.partition).name], pins_checked, open_pins,
                              spares, partition_pins, boundary_pins(top, ports))
    except ValueError as error:
        print(f"nets: {error}")
        return 1
    print(f"nets: {counts[0]} always-on nets, {counts[1]} driven by {PARTITION}, {counts[2]} on its inputs; "
          f"{counts[3]} nets inside {PARTITION}; "
          f"{len(memories(top)) + len(memories(partition))} SRAMs; "
          f"{pins_checked} input pins at the top level, {len(open_pins)} open; "
          f"{partition_pins[0]} in {PARTITION}, {len(partition_pins[1])} open; "
          f"spare input pins {len(spares['orc_top'])} at the top, {len(spares['orc_cal'])} in {PARTITION}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
