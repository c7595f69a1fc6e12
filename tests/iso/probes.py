#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# probes.py
# Isolation testbench probes taken from a netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests" / "scan"))

import chains  # noqa: E402
import check_clamps  # noqa: E402

ALWAYS_ON_CHAINS = 12
HELD_BITS = 121
DUT = "orc_iso_tb.dut"
REGISTERS = (check_clamps.ON_FLAG, check_clamps.ISOLATION_FLOP, check_clamps.REQUEST_FLOP, check_clamps.OWED_FLOP,
             check_clamps.HOLD_FLOP)


def reference(name):
    """Hierarchical name of a netlist object below the testbench's dut."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"{DUT}.{name}"
    return f"{DUT}.\\{name} "


def output_pin(netlist, instance):
    cell = netlist.cell(instance)
    if cell is None:
        return None
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    return outputs[0] if outputs else None


def port_reference(port):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return f"{DUT}.{found.group(1)}[{found.group(2)}]" if found else f"{DUT}.{port}"


def chain_stitched(netlist, chain):
    """A chain is stitched when its scan_in has a load and its scan_out a live driver."""
    scan_in = netlist.find(f"scan_in[{chain}]")
    scan_out = netlist.find(f"scan_out[{chain}]")
    if not netlist.loads.get(scan_in):
        return False
    net, driver, inverted = check_clamps.through_buffers(netlist, scan_out)
    if driver is None or net is None or net.startswith("1'b"):
        return False
    if driver[0] == "cell":
        cell = netlist.cell(driver[1])
        if cell is not None and driver[2] in cell.functions and cell.functions[driver[2]] in ("0", "1"):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--partition", default=ROOT / "rtl" / "orc_cal.sv")
    arguments = parser.parse_args()

    cells = {}
    for path in check_clamps.default_liberty():
        if not Path(path).is_file():
            print(f"probes: missing {path}")
            return 1
        check_clamps.read_liberty(path, cells)
    if not cells:
        print("probes: PDK_ROOT is not set")
        return 1
    ports = check_clamps.partition_ports(arguments.partition)
    boxes = {"orc_cal": {re.sub(r"\[\d+\]$", "", port): direction for port, direction in ports.items()}}
    netlist = check_clamps.Netlist(arguments.netlist, "orc_top", cells, boxes)
    partition = check_clamps.PARTITION

    # Every load of every partition output
    probes = []
    diodes = 0
    for port, direction in ports.items():
        if direction != "output":
            continue
        net = netlist.bit_net(partition, port)
        if net is None:
            continue
        for load in netlist.loads.get(net, []):
            if load[0] == "port":
                probes.append((port_reference(load[1]), port, f"port {load[1]}"))
            elif load[1] != partition and netlist.is_antenna(load[1]):
                diodes += 1
            elif load[1] != partition:
                pin = output_pin(netlist, load[1])
                if pin is None:
                    print(f"probes: {load[1]} has no output to probe")
                    return 1
                probes.append((f"{reference(load[1])}.{pin}", port, f"{load[1]}/{pin}"))
    if not probes:
        print(f"probes: no load of {partition} found in {arguments.netlist}")
        return 1
    print(f"probes: {len(probes)} loads of {partition}'s outputs; {diodes} antenna diodes, which have no output, left out")

    # Enable of every hold, the partition's reset hold included, the clock
    # gate's enables and the power registers
    holds = []
    for port, direction in ports.items():
        net = netlist.bit_net(partition, port) if direction == "input" else None
        hold = check_clamps.hold_of(netlist, net)[0] if net is not None else None
        if hold is not None:
            holds.append((hold, port))
    holds += [(name, "rst_n") for name in netlist.instances
              if name.startswith("u_iso.u_rst_hold") and check_clamps.is_clamp_cell(netlist, name)]
    if len(holds) != HELD_BITS + 1:
        print(f"probes: {len(holds)} holds found, not {HELD_BITS} and the reset hold")
        return 1
    gates = [name for name in netlist.instances if name.startswith(check_clamps.CLOCK_GATE)
             and netlist.cell(name) is not None and "GATE" in netlist.cell(name).directions]
    if len(gates) != 1:
        print(f"probes: {len(gates)} clock gates in {check_clamps.CLOCK_GATE}, not one")
        return 1
    power_flops = {}
    for name in netlist.instances:
        register = check_clamps.flop_name(name)
        if register in REGISTERS and netlist.cell(name) is not None and netlist.cell(name).sequential:
            power_flops.setdefault(register, []).append(name)
    if any(len(power_flops.get(register, [])) != 1 for register in REGISTERS):
        print(f"probes: the power registers are not one flop each: {power_flops}")
        return 1

    stitched = [chain_stitched(netlist, chain) for chain in range(ALWAYS_ON_CHAINS)]

    # Place of the flop that the load before the fall of test_mode clears
    level = chains.Level("orc_top", arguments.netlist, cells, boxes, set())
    traced = [chains.Chain(index) for index in range(chains.CHAINS)]
    chains.trace_top(level, traced)
    try:
        cleared = level.place(chains.CLEARED_BY_LOAD)
    except chains.ChainError as error:
        print(f"probes: {error}")
        cleared = (-1, -1, False)
    registers = sum(1 for name in netlist.instances if netlist.cell(name) is not None
                    and netlist.cell(name).sequential)

    memories = []
    for name, (master, pins) in netlist.instances.items():
        size = re.match(r"RM_IHPSG13_1P_(\d+)x\d+", master)
        if size:
            memories.append((name, int(size.group(1))))

    lines = [
        f"// Generated by tests/iso/probes.py from {Path(arguments.netlist).name}",
        "",
        "module orc_iso_probes;",
        "",
        f"  int    count         = {len(probes)};",
        f"  int    chains_linked = {sum(stitched)};",
        f"  int    shift_limit   = {registers};",
        f"  int    cleared_chain    = {cleared[0]};",
        f"  int    cleared_position = {cleared[1]};",
        f"  bit    cleared_phase    = {int(cleared[2])};",
        f"  wire   [{len(probes) - 1}:0] probe_value;",
        f"  wire   [{len(probes) - 1}:0] probe_source;",
        f"  string probe_name [{len(probes)}];",
        "",
    ]
    for index, (value, port, name) in enumerate(probes):
        lines.append(f"  assign probe_value[{index}] = {value};")
        lines.append(f"  assign probe_source[{index}] = {DUT}.{partition}.{port};")
    lines += ["", f"  int    hold_count    = {len(holds)};",
              f"  wire   [{len(holds) - 1}:0] hold_enable;",
              f"  string hold_name [{len(holds)}];",
              "  wire   gate_enable;",
              "  wire   gate_test_enable;"]
    lines += [f"  wire   {register.split('.')[-1]};" for register in REGISTERS]
    lines.append("")
    for index, (hold, port) in enumerate(holds):
        lines.append(f"  assign hold_enable[{index}] = {reference(hold)}.{check_clamps.CLAMP_ENABLE_PIN};")
    lines.append(f"  assign gate_enable = {reference(gates[0])}.GATE;")
    lines.append(f"  assign gate_test_enable = {reference(gates[0])}.SCE;")
    for register in REGISTERS:
        lines.append(f"  assign {register.split('.')[-1]} = {reference(power_flops[register][0])}.Q;")
    lines.append("")
    lines.append("  initial begin")
    for index, (value, port, name) in enumerate(probes):
        lines.append(f'    probe_name[{index}] = "{name} from {partition}/{port}";')
    for index, (hold, port) in enumerate(holds):
        lines.append(f'    hold_name[{index}] = "{hold} to {partition}/{port}";')

    # SRAMs start cleared, because the frames would read words never written
    for name, words in memories:
        lines.append(f"    for (int i = 0; i < {words}; i++) {reference(name)}.i_SRAM_1P_behavioral_bm_bist.memory[i] = '0;")
    lines += ["  end", "", "endmodule"]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"probes: {len(probes)} probes, {len(holds)} hold enables, {sum(stitched)} of {ALWAYS_ON_CHAINS} "
          f"always-on chains stitched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
